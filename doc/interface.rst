.. ======================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ======================================================================

=====================
Hawkbit-TAC interface
=====================

.. sectnum::

Ports
=====

All ports are listed below by interface. Every output is driven straight
from a register. Every input goes straight to a register, except the ready
inputs (``det_tready``, ``csr_bready``, ``csr_rready``), which also drive
the load enables of their output registers and skid buffers. Budgets count
from the mean clock arrival over all registers of the port's clock, taken
at the register whose arrival is nearest that mean.

.. table::

   ==================== ===== ====== ========= ================================
   Port                 Dir   Bits   Clock     Function
   ==================== ===== ====== ========= ================================
   ``clk``              in    1                core clock, 909 ps
   ``csr_clk``          in    1                register clock, 1,818 ps
   ``rst_n``            in    1                core reset, active low
   ``csr_rst_n``        in    1                register reset, active low
   ``cap_tdata``        in    32     clk       four raw samples, sample 0 in 7:0
   ``cap_tvalid``       in    1      clk       beat offered
   ``cap_tuser``        in    1      clk       asperity flag on this beat
   ``cap_tready``       out   1      clk       capture armed and out of reset
   ``det_tdata``        out   32     clk       four bytes {0, mark, soft[5:0]}
   ``det_tvalid``       out   1      clk       beat valid
   ``det_tlast``        out   1      clk       last beat of the window
   ``det_tready``       in    1      clk       detector takes the beat
   ``csr_awaddr``       in    12     csr_clk   write address
   ``csr_awvalid``      in    1      csr_clk
   ``csr_awready``      out   1      csr_clk
   ``csr_wdata``        in    32     csr_clk
   ``csr_wstrb``        in    4      csr_clk
   ``csr_wvalid``       in    1      csr_clk
   ``csr_wready``       out   1      csr_clk
   ``csr_bresp``        out   2      csr_clk   OKAY (0) or SLVERR (2)
   ``csr_bvalid``       out   1      csr_clk
   ``csr_bready``       in    1      csr_clk
   ``csr_araddr``       in    12     csr_clk   read address
   ``csr_arvalid``      in    1      csr_clk
   ``csr_arready``      out   1      csr_clk
   ``csr_rdata``        out   32     csr_clk
   ``csr_rresp``        out   2      csr_clk   always OKAY
   ``csr_rvalid``       out   1      csr_clk
   ``csr_rready``       in    1      csr_clk
   ``csr_irq``          out   1      csr_clk   level, active high
   ``scan_en``          in    1                scan shift enable
   ``scan_mode``        in    1                scan test mode
   ``scan_in``          in    16               chain inputs
   ``scan_out``         out   16               chain outputs
   ==================== ===== ====== ========= ================================

The budgets of the interfaces are given in the following table.

.. table::

   ============ ======= ============= ==========================
   Interface    Edge    Clock         Budget in and out (func)
   ============ ======= ============= ==========================
   ``cap_``     west    ``clk``       400 ps
   ``det_``     east    ``clk``       480 ps
   ``csr_``     north   ``csr_clk``   730 ps
   ``scan_``    north   both          4.0 ns in ``shift``
   clocks,      north                 resets asynchronous
   resets
   ============ ======= ============= ==========================

Streams
=======

Capture
-------

``cap_tready`` is high while capture is armed and the core is out of
reset. The read channel cannot stall, so a beat offered while
``cap_tready`` is low is dropped. Beats dropped while a window is held are
counted in ``LOST_BEATS``. The first beat with ``cap_tuser`` set after the
arm command starts the post-trigger count; later flags in the same capture
are ignored. Window rules are given in the specification, section 3.2.

Detector
--------

After pass 4 has written its last word, the window drains from word 0 as
2 L / 8 beats, the earlier half of each word first. ``det_tlast`` is set on
the last beat. ``det_tvalid`` stays high until the beat is taken and the
beat does not change while it waits. An ``rst_n`` during the drain drops
``det_tvalid`` and ends the packet without ``det_tlast``; a later retry
drains the window again from word 0.

Registers
=========

The register file is a 32-bit AXI4-Lite slave with a 12-bit byte address.
Registers are word aligned, and the two low address bits are ignored.
Byte strobes apply to the RW registers and to ``IRQ_STATUS``. Reads of unlisted addresses return
0, and writes to them are ignored, both with OKAY.

.. table::

   ======= ================= ====== ============ ========================================
   Offset  Name              Access Reset        Fields
   ======= ================= ====== ============ ========================================
   0x000   ``ID``            RO     0x5441_4302  block identifier and version
   0x004   ``CMD``           WO     0            0 ARM, 1 RETRY, 2 DISARM
   0x008   ``STATUS``        RO     see below    state of the core
   0x00C   ``IRQ_STATUS``    W1C    0            0 CAPTURED, 1 DONE, 2 DRAINED, 3 REFUSED
   0x010   ``IRQ_ENABLE``    RW     0            same bits as ``IRQ_STATUS``
   0x014   ``WINDOW``        RW     128          7:0 W / 64
   0x018   ``POST_TRIGGER``  RW     512          9:0 PT / 8
   0x020   ``EQ_TAPS_LO``    RW     0x0040_0000  t0 7:0, t1 15:8, t2 23:16, t3 31:24
   0x024   ``EQ_TAPS_HI``    RW     0            t4 7:0
   0x028   ``PULSE_TAPS_LO`` RW     0            g0 7:0, g1 15:8, g2 23:16, g3 31:24
   0x02C   ``PULSE_TAPS_HI`` RW     0            g4 7:0
   0x030   ``SLICE_LEVEL``   RW     32           7:0 lambda
   0x034   ``ERASE_THR``     RW     0xF_FFFF     19:0 theta
   0x038   ``DET_FLOOR``     RW     1            31:0 floor
   0x040   ``DECAY0``        RW     0            17:0 d_0; ``DECAY1`` to ``DECAY7`` follow at 4-byte steps
   0x080   ``WIN_LENGTH``    RO     0            13:0 L in samples
   0x084   ``WIN_START``     RO     0            9:0 start ring word
   0x088   ``WIN_ONSET``     RO     0            9:0 P0
   0x08C   ``LOST_BEATS``    RO     0            31:0, saturating, cleared when ARM is taken; no beat offered before the capture starts is counted after the clear
   0x090   ``EST_OFFSET``    RO     0            ofs, sign-extended
   0x094   ``EST_AMPLITUDE`` RO     0            amp, sign-extended
   0x098   ``EST_DECAY``     RO     0            17:0 d
   0x09C   ``FIT_STATUS``    RO     0            pass k (1 to 3) in bits 4k-1:4k-4, {fit, lane[2:0]}, lane 0 when fit is 0
   0x0A0   ``FIT_SYY_LO``    RO     0            S_yy 31:0 of pass 3 of the last retry
   0x0A4   ``FIT_SYY_HI``    RO     0            S_yy 39:32
   0x0A8   ``PERF_RETRY``    RO     0            cycles of the last retry (specification 4.11)
   0x0AC   ``PERF_LATENCY``  RO     0            correction latency of pass 4's last word
   0x0B0   ``LANES``         RO     LANES        number of fit lanes
   0x0B4   ``ERASE_COUNT``   RO     0            13:0 marks written in pass 4 (section 3.1)
   0x0C0   ``PASS1_EST``     RO     0            estimate after pass 1: ofs 15:0, amp 31:16
   0x0C4   ``PASS2_EST``     RO     0            estimate after pass 2, as ``PASS1_EST``
   0x0C8   ``PASS3_EST``     RO     0            estimate after pass 3, as ``PASS1_EST``
   ======= ================= ====== ============ ========================================

``DECAYl`` for l at or above ``LANES`` reads 0 and ignores writes. The
capture settings are used as W = 64 max(16, min(128, ``WINDOW``)) and
PT = 8 min(``POST_TRIGGER``, W / 8 - 1), so PT is always less than W.

``WIN_LENGTH``, ``WIN_START`` and ``WIN_ONSET`` hold the last captured
window until the next window ends or ``rst_n``, also across ARM and
DISARM. ``FIT_STATUS``, ``FIT_FAILED`` and ``PASSk_EST`` are cleared one
cycle after RETRY is taken. ``FIT_SYY``, ``PERF_RETRY`` and
``PERF_LATENCY`` keep their values until pass 3 and the end of pass 4
rewrite them.

The ``STATUS`` fields are:

.. table::

   ====== ================ ===================================================
   Bits   Field            Meaning
   ====== ================ ===================================================
   0      ``CORE_RESET``   the core is in reset; commands are refused
   3:1    ``STATE``        0 idle, 1 armed, 2 triggered, 3 held, 4 retry, 5 done
   4      ``WINDOW_VALID`` a captured window is held
   5      ``DRAINING``     the output buffer is draining
   6      ``FIT_FAILED``   no lane qualified in some pass of the last retry
   ====== ================ ===================================================

Release 1.3 of the block reads ``ID`` as 0x5441_4301 and 0 at 0x0B4.

Erasure count
-------------

``ERASE_COUNT`` holds the number of samples n, 0 <= n < L, with
mark[n] = 1 in pass 4 of the last retry (specification, section 4.6). The
count is at most 8,192 and never wraps. Bits 13:0 hold it and bits 31:14
read 0. A write to ``ERASE_COUNT`` changes nothing and is answered with
OKAY, as for the other RO registers.

Pass 4 writes the window's words into the output buffer from word 0
upward, one word every two ``clk`` cycles. Each write adds the marks of the
word's eight samples (bit 6 of each byte {0, mark, soft[5:0]}) at the
``clk`` edge at which the output SRAM takes the word. The count therefore
grows during pass 4 as a sum over words 0 to k, in write order, and
reaches its final value with the last word.

A read whose AR handshake completes at the ``csr_clk`` edge T returns the
count as it stands after the ``clk`` edge at T + 3 ``clk`` cycles (a
``csr_clk`` edge coincides with a ``clk`` edge). Every word written at or
before that edge is included, and no word written later. A read during
pass 4 thus returns the marks of words 0 to k, where k is the last word
written at or before T + 3 cycles, and a read issued after
``IRQ_STATUS.DONE`` has been seen returns the whole count.

The count changes only as the following table gives.

.. table::

   ========================================= ===================================================
   Event                                     Effect on ``ERASE_COUNT``
   ========================================= ===================================================
   output word written in pass 4             the marks of the word are added
   RETRY taken                               cleared in the ``clk`` cycle in which the core
                                             loads its shadow registers, one cycle after the
                                             command is taken
   RETRY taken, then dropped by              unchanged, like the shadow registers
   ``csr_rst_n`` before the shadow load
   RETRY refused, ARM, DISARM                unchanged
   ``rst_n``                                 cleared from the second ``clk`` edge after the pin
                                             falls, and 0 while the core is in reset
   ``csr_rst_n`` alone                       unchanged
   ========================================= ===================================================

A testbench can check the clearing at the register interface as follows.
A read whose AR handshake completes after the write response of a RETRY
that the core takes returns 0 until pass 4 writes a word that holds a
mark. Once a read of ``STATUS`` has returned ``CORE_RESET`` = 1, every
later read of ``ERASE_COUNT`` returns 0 until pass 4 of a later retry
writes a mark. ``csr_rst_n`` alone neither clears nor stops the count, so
reads after it return what they would have returned without the reset.

Commands
========

A write to ``CMD`` with ``wstrb[0]`` set and exactly one command bit set
issues that command. The command crosses to the core as a toggle and is
taken there within 4 ``clk`` cycles. Its outcome depends on the state of
the core when it is taken.

.. table::

   ========== ============================== ===============================================
   Command    Taken in state                 Effect
   ========== ============================== ===============================================
   ARM        idle, held, done               load W and PT, clear ``LOST_BEATS``,
                                             drop the held window, start capture
   RETRY      held, done                     load all other settings, clear the estimate,
                                             run passes 1 to 4
   DISARM     armed, triggered               stop capture, no window held
   ========== ============================== ===============================================

A command taken in any other state is ignored and sets ``IRQ_STATUS.REFUSED``.
A write to ``CMD`` while ``STATUS.CORE_RESET`` is 1, or with no or several
command bits set, is answered with SLVERR and issues nothing. Until
``STATUS.CORE_RESET`` reads 1, at most two ``clk`` cycles after ``rst_n``
falls, a write to ``CMD`` can be answered with OKAY, and the reset then
drops the command.

Ordering rules
==============

Where requests meet on one register or resource, the outcome is as follows.

.. table::

   ============================================= =====================================================
   Case                                          Outcome
   ============================================= =====================================================
   write and read of one register in one cycle   the read returns the value before the write
   write address before data, or after           either order; the response follows the later one
   ``CMD`` while the core is in reset            SLVERR, no command
   register writes during capture or passes      stored and read back at once; the core uses them
                                                 from the next ARM (W, PT) or RETRY (all others)
   flag while a window is held                   beat dropped and counted, flag ignored
   second flag in one capture                    ignored
   RETRY while pass 4 waits for a drain          refused, as the core is in state retry
   RETRY during pass 4                           refused, ``ERASE_COUNT`` keeps counting
   pass 4 while a drain runs                     pass 4 starts in the second cycle after the
                                                 drain's last beat is taken
   ARM while the drain of the last window runs   taken; the drain continues from the output buffer
   W1C write and a new event in one cycle        the event wins, the bit stays set
   ``csr_rst_n`` in mid-transfer                 the transfer is dropped, no response follows
   ``rst_n`` in mid-drain                        ``det_tvalid`` falls, no ``det_tlast``
   ``rst_n`` in mid-capture, pass or solve       the core returns to idle, no window held
   ============================================= =====================================================

Integration notes
=================

* The skew between the ``clk`` and ``csr_clk`` pins must stay within
  20 ps. The block's constraints add this to the uncertainty of every path
  between the two clocks, and the SoC must check it at its level.
* In ``shift`` mode the upstream divider of ``csr_clk`` must be bypassed.
* Both resets are asserted asynchronously and released synchronously inside
  the block. Their minimum lengths are given in the specification,
  section 2.2.
