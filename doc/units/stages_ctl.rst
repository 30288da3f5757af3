.. ======================================================================
.. stages_ctl.rst : sequencer, capture, buffers and reset behaviour
.. ======================================================================

Sequencer and retry schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tac_sequencer`` runs on the free-running ``clk``. It holds the core
state of the interface description (section 4), issues the raw read
addresses and the pass strobes, and keeps the status, the performance
counters and the event toggles. Its registers carry the prefix ``seq_``.

``cmd_toggle`` and ``cmd_code`` are registered once in ``seq_cmd_s1`` and
``seq_code_s1``. A command is pending while ``seq_cmd_s1`` differs from
``seq_cmd_seen`` and is taken or refused in that cycle, so the state
changes two ``clk`` cycles after the ``csr_clk`` edge that flipped the
toggle. In the cycle in which a capture reports its end, commands wait
one cycle, because the end changes what may be taken. While ``rst`` or the
registered ``csr_rst`` is asserted, ``seq_cmd_seen`` follows
``seq_cmd_s1`` and nothing is taken. The states and their transitions are
listed in the following table.

.. table::

   ========= ====== ======================================== ==============================
   State     Code   Entered on                               Left on
   ========= ====== ======================================== ==============================
   idle      0      reset, DISARM                            ARM
   armed     1      ARM                                      flagged beat, window end,
                                                             DISARM
   triggered 2      flagged beat                             window end, DISARM
   held      3      window end                               ARM, RETRY
   retry     4      RETRY                                    last write of pass 4
   done      5      last write of pass 4                     ARM, RETRY
   ========= ====== ======================================== ==============================

The pass timing is given in the following table. Cycle 0 is the
``cfg_load`` cycle, the cycle after RETRY is taken. S is the
``pass_start`` cycle of the pass, and M = L / 8 is the number of words.
The residual unit gives ``pt_last`` 10 cycles after the last word is on
``rw_*``, and the solver gives ``solve_done`` 9 ``LANES`` + 38 cycles
after ``solve_start``.

.. table::

   ===================================== =========================== ==================
   Event                                 Cycle                       Signal
   ===================================== =========================== ==================
   RETRY taken                           -1                          ``take_retry``
   shadows loaded                        0                           ``cfg_load``
   pass 1 starts                         S = 1                       ``pass_start``
   read address of word k                S + 2 k, k < M              ``rd_word``
   word k on the sample path             S + 2 + 2 k                 ``rw_valid``
   pad words on the sample path          S + 2 M + 2, S + 2 M + 4    ``rw_pad``
   last point                            S + 2 M + 10                ``pt_last``
   fit drain ends, solve starts          S + 2 M + 18                ``solve_start``
   estimate updated                      S + 2 M + 56 + 9 LANES      ``solve_done``
   next pass starts                      S + 2 M + 57 + 9 LANES      ``pass_start``
   ===================================== =========================== ==================

A pass of passes 1 to 3 therefore takes 2 M + 57 + 9 ``LANES`` cycles. The lanes' clock
gate is open from ``pass_start`` to ``solve_start`` and the solver's from
``solve_start`` to ``solve_done``, each cycle included. Pass 4 starts in
the same way. If the drain of the previous retry is still running, pass 4
waits for ``st_draining`` to fall, and its ``pass_start`` comes in the
second cycle after the drain's last beat is taken. The tail of pass 4 is given in the
following table, with S the ``pass_start`` cycle of pass 4 and the
correction latency LAT = 14.

.. table::

   ===================================== =========================== ==================
   Event                                 Cycle                       Signal
   ===================================== =========================== ==================
   read address of the last word         S + 2 M - 2                 ``rd_last``
   last output word written              S + 2 M + 11                ``out_we``
   SRAM write edge, retry ends           S + 2 M + 12                ``drain_start``
   ``PERF_RETRY`` and ``PERF_LATENCY``   S + 2 M + 13                ``ev_done``
   ===================================== =========================== ==================

``PERF_RETRY`` counts from the ``cfg_load`` cycle to the write edge, and
``PERF_LATENCY`` from the read address cycle of the last word to the same
edge. Both counters are read in the cycle that starts at that edge, so no
offset is added. A retry without a drain wait takes

.. code-block:: text

   PERF_RETRY = 1 + 3 (2 M + 57 + 9 LANES) + 2 M - 2 + LAT
              = 8 M + 184 + 27 LANES

For L = 8,192 (M = 1,024) at the built ``LANES`` = 4 this gives 8,484
cycles. The solver may take up to 127 cycles from ``solve_start`` to
``solve_done``, 89 - 9 ``LANES`` more than it does, which adds at most
3 (89 - 9 ``LANES``) cycles and gives 8 M + 451 = 8,643 cycles at any
``LANES``. Both fit within the limit of 8,800 cycles with a margin of at
least 157 cycles.

Capture and raw buffer
~~~~~~~~~~~~~~~~~~~~~~

``tac_capture`` runs behind ``u_gate_capture``, which is open in the ARM
cycle and while ``cap_busy`` is set (from ARM to the cycle after the last
ring write). Its registers carry the prefix ``cap_``. The port pins go to
``cap_s1_*`` without logic in front. The window rules are applied to the
beat in s1, and the ring write is made from ``cap_s2_*``.

``cap_tready`` must fall in the cycle after the last beat, before that beat
reaches s1. The capture therefore forms, from registers only, whether the
beat now on the port would be the last one, for each of the three cases of
s1 (no beat, a beat, the first flagged beat). ``cap_tvalid`` and
``cap_tuser`` then pass one gate into the ``cap_ready`` register. The
capture pipeline is given in the following table for a beat on the port in
cycle t.

.. table::

   ===== ============================ =============================================
   Cycle Registers                    Function
   ===== ============================ =============================================
   t     ``cap_ready``                beat taken, next ``cap_tready`` decided
   t + 1 ``cap_s1_*``                 window rules, flag, stop count, word packing
   t + 2 ``cap_s2_wr_*``              ring write of a full word, at the end of t + 2
   t + 2 ``cap_s2_end``               window end, core state set to held
   t + 3 ``cap_win_*``                ``WIN_LENGTH``, ``WIN_START``, ``WIN_ONSET``
   ===== ============================ =============================================

The stop count is kept as a count of beats still to come after the
flagged beat, R = PT / 4 + 1 when F is a multiple of 8 and PT / 4
otherwise. When R reaches zero below W, capture continues to the next
multiple of 16 beats. The onset is formed for both outcomes when the
flag is taken: F / 8 for a window from the arming point, and
(W / 4 - 1 - R) / 2 for a window of W samples ending at T. ``LOST_BEATS``
is counted in the sequencer, because the capture's clock is stopped while
a window is held. A beat offered while the capture has stopped after its
last beat, or while a window is held, is counted one cycle later.

``tac_raw_buffer`` runs on ``clk``. Capture writes and pass reads share the
bank address, because ARM is refused while a retry runs. The read pipeline
is given in the following table for word k of a pass.

.. table::

   ========= ============================ ==========================================
   Cycle     Registers                    Function
   ========= ============================ ==========================================
   S + 2 k   ``seq_rd_*``                 ring word, tags, bank chip enable
   S + 2 k+1 ``rb_s1_*``                  SRAM output, one-hot bank select copies
   S + 2 k+2 ``rb_s2_*`` (``rw_*``)       4:1 AND-OR bank select into the word
   ========= ============================ ==========================================

The SRAM output sees only the AND-OR select before ``rb_s2_data``. Pad
words select no bank, so they read zero. Each bank select has four
copies, one for each 16 bits of the word.

Output buffer and drain
~~~~~~~~~~~~~~~~~~~~~~~

``tac_out_buffer`` runs behind ``u_gate_drain``, which is open in pass 4,
in the ``drain_start`` cycle and while ``st_draining`` is set. Its
registers carry the prefix ``ob_``. Pass 4 writes go straight from
``out_we``, ``out_waddr`` and ``out_wdata`` to the bank pins. The drain
starts in the cycle after the last write of pass 4 and reads the words
in order from word 0. Reads are issued only when a FIFO entry is free for
the returning word, so that at most two words are read or held at a time.
The drain pipeline is given in the following table, with cycle X the
``drain_start`` cycle.

.. table::

   ========= ============================ ==========================================
   Cycle     Registers                    Function
   ========= ============================ ==========================================
   X + 1     ``ob_reading``               read issued when a FIFO entry is free
   X + 2     ``ob_rd_*``                  word address and bank chip enable
   X + 3     ``ob_s1_*``                  SRAM output, bank select, FIFO entry load
   X + 4     ``ob_word_*``                two-word FIFO, earlier half first
   X + 5     ``ob_out_*`` (``det_*``)     first beat on the stream
   ========= ============================ ==========================================

With ``det_tready`` held high, the last beat is on the stream in cycle
X + 2 M + 4. The output register and a one-beat skid register hold every
beat. ``det_tready`` acts only on their load enables and on those of
``st_draining`` and the ``ev_drained`` toggle, and the internal ready is
the registered skid state.

Reset behaviour
~~~~~~~~~~~~~~~

Every gate enable includes ``rst``, so every unit sees the core reset on
its clock. Datapath registers and the SRAM contents are kept. The effect
of each reset on the units of this section is given in the following
table.

.. table::

   ==================== =================================== ======================================
   Unit                 ``rst`` (core reset)                ``csr_rst`` alone
   ==================== =================================== ======================================
   ``tac_capture``      capture stopped, ``cap_tready``     capture continues with its shadows
                        low from the next cycle,
                        ``WIN_*`` cleared
   ``tac_raw_buffer``   read tags invalid                   no effect
   ``tac_sequencer``    state idle, no window held, passes  passes, retry and counters continue,
                        and solve stopped, status and       command copy follows ``cmd_toggle``
                        counters cleared, command copy
                        follows ``cmd_toggle``
   ``tac_out_buffer``   drain stopped, ``det_tvalid`` low   drain continues
                        from the next cycle, no
                        ``det_tlast``
   ==================== =================================== ======================================

The event toggles are cleared only while both resets are asserted. A
reset of one domain leaves them as they are, so the register file, which
compares them with its own copies, sees no event that did not happen. The
clear (``events_clear``, from ``rst`` and the registered ``csr_rst``) can
still act at the ``clk`` edge at which the register file leaves reset, or
one cycle later. ``ev_cleared`` is high for the two cycles after every
clear, and the register file takes the toggles without a report while it
is high. No event toggles in those cycles, because a clear needs the core
reset and an event needs a command or a running pass.

Logic depth
~~~~~~~~~~~

The estimates of the following table are taken with the unit timing
script at the slow corner, without wire load or buffering. Arrival times
include the clock-to-output delay of the launching register.

.. table::

   ==================== ======= ================ =====================================
   Unit                 Cells   Worst arrival    Worst path
   ==================== ======= ================ =====================================
   ``tac_capture``      795     563 ps           window shadow to clamped PT
   ``tac_raw_buffer``   283     203 ps           read tags to bank select copies
   ``tac_sequencer``    1,376   668 ps           ``cfg_load`` to status clear
   ``tac_out_buffer``   1,194   594 ps           skid state to read issue and address
   ==================== ======= ================ =====================================

The sequencer path is dominated by the unbuffered fan-out of
``seq_cfg_load`` to about 100 status flip-flops, which buffering in layout
shortens. The SRAM output path of the raw buffer is not a register path in
this estimate. It holds the 218 ps clock-to-output of the macro and the
AND-OR select.
