.. ======================================================================
.. specification.rst : Hawkbit-TAC design specification
.. ======================================================================

================================
Hawkbit-TAC design specification
================================

.. sectnum::

Design
======

Hawkbit-TAC removes thermal-asperity baseline shifts from a captured
read-channel window before the LDPC detector sees it. The block
``hawkbit_tac`` is one flat ASAP7 macro clocked at 1.1 GHz (909 ps), with
four 8-bit samples per cycle (4.4 GS/s). The SoC places two copies, one per
actuator.

When the front end flags an asperity, up to 8,192 raw samples around the
flag are captured into four raw SRAMs. A retry runs four passes over the
captured window. Each pass subtracts the current baseline estimate,
equalizes with five taps and slices. In passes 1 to 3 the decisions rebuild
the pulse response, the rebuild is removed from the raw samples, and the
remainder is summed eight samples to a point. The points carry the whole
baseline, not the error left by the previous estimate. They feed ``LANES``
fit lanes, each of which accumulates least-squares sums for one candidate
decay. At the end of the pass the solver picks the lane with the least
residual energy and solves its offset and amplitude, which replace the
estimate for the next pass. Pass 4 runs the same sample path with erasure
marking and writes 6-bit soft samples and marks into four output SRAMs,
which drain to the detector on an AXI4-Stream. The marks written in pass 4
are also counted, and the count is read as ``ERASE_COUNT``.

The baseline model is an offset over the whole window plus one exponential
that is zero before the onset point and starts at 1.0 there. The onset
point is the point that holds the flagged beat.

The following figures are fixed by this specification.

.. table::

   =================================== ===============================
   Figure                              Value
   =================================== ===============================
   Core clock ``clk``                  909 ps (1.1 GHz)
   Register clock ``csr_clk``          1,818 ps, synchronous to ``clk``
   Samples per cycle                   4 (one capture beat)
   Window length W                     1,024 to 8,192, multiple of 64
   Fit lanes ``LANES``                 4 to 8, set from the first synthesis
   Correction latency                  section 4.10, at most 18 cycles
   Four passes of a full window        at most 8,800 cycles
   Solver                              at most 128 cycles per pass
   =================================== ===============================

Clocks, resets and modes
========================

Clocks
------

``clk`` clocks every core unit: capture, the sample path, the fit lanes,
the solver, both buffers and the sequencer. ``csr_clk`` clocks the AXI4-Lite
slave and the register file. It is divided from ``clk`` upstream, and its
rising edges are aligned with every second rising edge of ``clk``. The two
clocks are timed as synchronous, so every path between them is a single
``clk`` cycle (909 ps) with no synchronizer. The skew between the two clock
pins at the block boundary must stay within the limit given in the
integration notes of the interface description; the block's constraints add
it to the uncertainty of every path between the clocks.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer (``tac_reset_sync``) clocked by its own domain.
Every other flip-flop uses a synchronized reset synchronously. Datapath
registers carry no reset, and their tag and valid bits do. SRAM contents
survive every reset.

The register file, capture, both buffers, the sequencer and the solver
take the synchronized reset directly, so the reset timing at every port is
set by the synchronizer alone. Each datapath unit instead takes it through
its own registered copy (``tac_reset_copy``, instance ``u_reset_copy``),
which is placed with the unit. No reset path then crosses the block in one
cycle, and these units enter and leave reset one ``clk`` cycle after the
others.

.. table::

   ================= =============== ===============================
   Unit              Copy clocked by Unit clocked by
   ================= =============== ===============================
   ``tac_baseline``  ``clk``         ``clk``
   ``tac_equalizer`` ``clk``         ``clk``
   ``tac_slicer``    ``clk``         ``clk``
   ``tac_residual``  ``clk``         ``clk``
   ``tac_erasure``   ``clk``         ``clk`` through the erasure gate
   ``tac_fit_lane``  ``clk``         ``clk`` through the lane's gate
   ================= =============== ===============================

Each clock gate's enable is ORed with the core reset, so that registers
behind a closed gate still see the reset. The copies of the erasure unit
and the fit lanes must be clocked by the ungated ``clk`` (their
``free_clk`` input). A copy on the gated clock would still hold 1 when the
gate closes at the end of a reset, and the first gated edge of the next
pass would reset the unit again and drop its first point.

In ``scan_mode`` the synchronizers and the copies are bypassed, and the
raw pins reset every register so that the tester controls them.

The minimum length of ``rst_n`` covers the delays in the following table,
6 of its 8 cycles. ``csr_rst_n`` reaches no copy.

.. table::

   ========================================== ==============
   Delay                                      ``clk`` cycles
   ========================================== ==============
   Synchronizer                               2
   Reset copy                                 1
   Clock gate latch                           1
   Crossing of the reset state to ``csr_clk`` 2
   Total                                      6
   ========================================== ==============

.. table::

   ============= ============================== =============================
   Reset         Minimum length                 Clears
   ============= ============================== =============================
   ``rst_n``     8 ``clk`` cycles               core state, capture, passes,
                                                solver, drain, ``det_`` stream
   ``csr_rst_n`` 8 ``csr_clk`` cycles           register file, AXI4-Lite
                                                channels, interrupt
   ============= ============================== =============================

A reset of one domain alone behaves as follows.

* ``rst_n`` alone ends capture, any pass or solve, and the drain. The window
  held and the output buffer's contents are lost (the SRAMs keep their
  data, but no window is marked valid). The estimate and every RO status
  register (``WIN_*``, ``LOST_BEATS``, ``EST_*``, ``FIT_*``,
  ``PASSk_EST``, ``PERF_*``, ``ERASE_COUNT``) read 0. ``det_tvalid`` falls in the cycle after the synchronized
  reset is asserted, so a packet in progress ends without ``det_tlast``. Configuration registers keep their
  values, and the core copies them again at the next arm or retry command.
  While the core is in reset, ``STATUS.CORE_RESET`` reads 1 and a write to
  ``CMD`` is answered with SLVERR and has no effect. Until
  ``STATUS.CORE_RESET`` reads 1, at most two ``clk`` cycles after ``rst_n``
  falls, a write to ``CMD`` can be answered with OKAY, and the reset then
  drops the command.
* ``csr_rst_n`` alone returns every RW register and ``IRQ_STATUS`` to its
  reset value and clears the AXI4-Lite channels and ``csr_irq``. The RO
  registers show the core's state, which it does not change. The core
  carries on: a capture, retry or drain in progress completes with the
  shadow values it loaded. No command is replayed or invented, because
  while either reset is asserted the core's copy of each command toggle
  follows the toggle.

The core's event toggles are cleared only while both resets are asserted.
The register file's copies follow them through its reset, and through any
clear of the last two ``clk`` cycles without reporting it, so that no
event is invented however the two resets overlap and no event after the
release of ``csr_rst_n`` is lost.

Modes
-----

.. table::

   ========= =========== ============= =====================================
   Mode      ``scan_en`` ``scan_mode`` Clocks
   ========= =========== ============= =====================================
   ``func``  0           0             ``clk`` 909 ps, ``csr_clk`` 1,818 ps
   ``shift`` 1           1             both at 100 MHz (10 ns)
   ========= =========== ============= =====================================

In ``shift`` the upstream divider of ``csr_clk`` must be bypassed, so that
both clocks run at the tester's rate.

Memories and addressing
=======================

Banks
-----

The eight memories are the platform's ``fakeram_256x64`` (single port,
256 words of 64 bits, 218 ps clock to output in its typical view), each
behind the wrapper ``tac_sram_256x64``. A 64-bit word holds eight samples,
sample 0 in bits 7:0.

.. table::

   ===================== ===================== ===================================
   Instances             Contents              Word mapping
   ===================== ===================== ===================================
   ``u_raw_bank[0:3]``   raw samples, 8 bits   ring word r: bank r mod 4, row r / 4
   ``u_out_bank[0:3]``   soft sample and mark  window word w: bank w mod 4, row w / 4
   ===================== ===================== ===================================

Capture and the ring
--------------------

The raw buffer is a ring of 1,024 words (8,192 samples). When the arm
command is taken, capture loads the programmed window length W and
post-trigger count PT into its own registers, sets the ring write pointer
to word 0 and the sample count T to 0, and raises ``cap_tready``. Every
beat offered while armed is written; two beats form one 64-bit word, which
is written when its second beat arrives.

The first beat with ``cap_tuser`` = 1 is the flagged beat. Its first sample
has the count F (a multiple of 4). Later flags in the same capture are
ignored. Capture then takes PT more samples and stops at the next word
boundary, so the stop count is T = F + 4 + PT, rounded up to a multiple of
8. If T is less than W at that point, capture continues to the next
multiple of 64 samples (none when T is one). The window is then:

.. table::

   ============ ======================= ===============================
   Case         Length L                First sample (count since arm)
   ============ ======================= ===============================
   T >= W       W                       T - W
   T < W        T (a multiple of 64)    0
   ============ ======================= ===============================

The window therefore never starts before the arming point, never drops the
flagged beat, and is at least 64 samples long. The start ring word is
(first sample / 8) mod 1,024, and the onset point is
P0 = (F - first sample) / 8, rounded down. L, the start word and P0 are
held and reported in ``WIN_LENGTH``, ``WIN_START`` and ``WIN_ONSET``. PT
must be a multiple of 8 and less than W; the register file enforces this
(section 3 of the interface description). ``cap_tready`` falls in the cycle
after the last beat of the window has been taken.

Beats offered with ``cap_tready`` low are lost, because the read channel
cannot stall. Those offered while a window is held (captured, in a retry or
waiting for a retry) are counted in ``LOST_BEATS``. A window is held from
the cycle after its last beat is taken, so every beat offered after the
stop is counted, flagged or not.

Passes and the output buffer
----------------------------

Each pass reads the window's words in order, starting at the start ring
word and wrapping at word 1,024, one word every second cycle. Window word
w is written to the output buffer at bank w mod 4, row w / 4. Samples
beyond either end of the window read as zero in every look-ahead and
look-behind. The drain reads the output buffer from word 0 after pass 4 has
written its last word. Pass 4 of the next window waits while a drain is
still running.

Sample path and fit arithmetic
==============================

Notation
--------

x[n] is the raw sample n of the window (8-bit two's complement,
0 <= n < L). Points are indexed p = n / 8, so a window has M = L / 8
points. rne(v, k) is v / 2^k rounded to the nearest integer, ties to even,
for a signed integer v and k >= 1:

.. code-block:: text

   q = floor(v / 2^k)
   r = v - q * 2^k
   rne(v, k) = q + 1   if r > 2^(k-1), or r = 2^(k-1) and q is odd
             = q       otherwise

sat_b(v) clamps v to the b-bit two's complement range
[-2^(b-1), 2^(b-1) - 1]. Every narrowing below is one of these two.

Formats
-------

.. table::

   ===================== ========== =========================== ===================
   Quantity              Bits       Format                      Range
   ===================== ========== =========================== ===================
   raw sample x          8          signed integer              -128 to 127
   offset ``ofs``        16         signed, 4 fraction bits     +-2,048 LSB
   amplitude ``amp``     16         signed, 4 fraction bits     +-2,048 LSB
   decay d               18         unsigned, 18 fraction bits  0 to 1 - 2^-18
   basis e               18         unsigned, 17 fraction bits  0 to 1.0
   corrected sample c    10         signed integer              -512 to 511
   equalizer tap t       8          signed, 6 fraction bits     -2.0 to 1.98
   equalizer output y    20         signed, 6 fraction bits
   pulse tap g           8          signed integer              -128 to 127
   residual u            12         signed integer
   point v               15         signed integer
   fit basis e_f         12         unsigned, 11 fraction bits  0 to 1.0
   soft sample s         6          signed integer              -32 to 31
   error q               8          signed integer              -128 to 127
   window energy E16     19         unsigned integer
   lane sums             40         see section 4.8
   ===================== ========== =========================== ===================

Basis recursion
---------------

The basis for decay d over points p of the window is

.. code-block:: text

   e[p] = 0                      p < P0
   e[P0] = 2^17                  (1.0)
   e[p+1] = rne(e[p] * d, 18)    p >= P0

The product is 36 bits. Because d < 1.0 the basis never exceeds 2^17. The
baseline generator runs this recursion with the estimate's decay, and each
fit lane runs it with its own candidate decay.

Baseline subtraction
--------------------

For every sample n in point p:

.. code-block:: text

   b[n] = ofs + rne(amp * e[p], 17)          (4 fraction bits)
   c[n] = sat_10(x[n] - rne(b[n], 4))

The estimate (``ofs``, ``amp``, d) is set to zero when the shadow registers
are loaded, so pass 1 always sees c[n] = x[n]. It is replaced after passes 1 to 3
by the solver (section 4.9), or kept when no lane qualifies. A previous
window's estimate therefore never reaches a new window.

Equalizer and slicer
--------------------

.. code-block:: text

   y[n] = sum over j = 0..4 of t_j * c[n + j - 2]      c[m] = 0 outside 0 <= m < L
   a[n] = +1 if y[n] >= 0, else -1
   s[n] = sat_6(rne(y[n], 8))

The equalizer output carries 6 fraction bits, so s[n] counts steps of
4 LSB. t_2 is the main tap.

Erasure marks (pass 4)
----------------------

With the slicer level lambda (8-bit unsigned, in LSB) and the erasure
threshold theta (20-bit unsigned):

.. code-block:: text

   err[n] = y[n] - a[n] * lambda * 64
   q[n]   = sat_8(rne(err[n], 6))
   sq[n]  = q[n] * q[n]                              (15 bits)
   E16[n] = sum over m = n-8..n+7 of sq[m]           sq[m] = 0 outside 0 <= m < L
   mark[n] = 1 if E16[n] > theta, else 0

The output byte of sample n is {0, mark[n], s[n]}. In passes 1 to 3 the
output buffer is not written.

Pulse rebuild and points (passes 1 to 3)
----------------------------------------

.. code-block:: text

   r[n] = sum over j = 0..4 of g_j * a[n + j - 2]      a[m] = 0 outside 0 <= m < L
   u[n] = x[n] - r[n]
   v[p] = sum over i = 0..7 of u[8p + i]

The point uses the raw sample, not the corrected one, so it holds the whole
baseline and the fit in every pass is of the full model. The magnitude of v is at most
8 x 768 = 6,144, so 15 bits hold it.

Fit lanes
---------

Lane l holds the candidate decay d_l. For each point of the pass it forms
its basis e[p] (section 4.3), rounds it to the fit basis and accumulates:

.. code-block:: text

   e_f[p] = rne(e[p], 6)                      (12 bits, at most 2^11)
   S_e   = sum of e_f[p]                      at most 2^21
   S_ee  = sum of e_f[p]^2                    at most 2^32
   S_ey  = sum of e_f[p] * v[p]               |S_ey| < 2^35

The products enter the sums exact, at 23 and 26 bits, so the rounding to
at most 30 bits before accumulation costs nothing here. All three sums are
40-bit registers, and 1,024 points at full scale cannot overflow them. The
residual unit keeps the shared sums, identical for all lanes:

.. code-block:: text

   N    = M                                   at most 1,024
   S_y  = sum of v[p]                         |S_y| < 2^23
   S_yy = sum of v[p]^2                       at most 2^36, reported only

Solver
------

For each lane the solver forms, exactly and in integers,

.. code-block:: text

   DET = N * S_ee - S_e^2                     (>= 0, at most 2^42)
   SXY = N * S_ey - S_e * S_y                 (|SXY| < 2^45)

The least-squares fit of v[p] by O + A e_f[p] explains
S_y^2 / N + SXY^2 / (N DET) of the energy. The first term is the same for
every lane, so the lane with the least residual energy is the one with the
largest SXY^2 / DET. A lane qualifies when DET > floor * 2^12, where floor
is the 32-bit ``DET_FLOOR`` register. Lanes are visited in order 0 to
LANES - 1, and lane i replaces the best lane b only when

.. code-block:: text

   SXY_i^2 * DET_b > SXY_b^2 * DET_i

so a tie goes to the lower lane. If a lane qualifies, the estimate for the
next pass is, with division rounded half to even:

.. code-block:: text

   ofs = sat_16(rnediv(2 * (S_ee * S_y - S_e * S_ey), DET))
   amp = sat_16(rnediv(SXY * 2^12, DET))
   d   = d_b

Here rnediv(a, b) is a / b for b > 0 rounded to the nearest integer with
ties to even, and the factors scale point units (eight samples, basis
2^-11) to per-sample units with 4 fraction bits. If no lane qualifies, the
estimate is kept unchanged, ``FIT_STATUS`` records it, and no division is
made. Because DET > 0 for any qualifying lane, no division by zero can
occur.

Correction latency
------------------

Cycle 0 is the cycle in which the raw read address register holds a word's
address, so the SRAM takes the address at the edge that starts cycle 1 and
the word register after the bank select is loaded at the edge that starts
cycle 2. The word's soft samples and marks are written into the output
SRAM at the clock edge that starts cycle LAT (``out_we`` is high in cycle
LAT - 1), counted for the later quad of the word. LAT is fixed. The
stage tables of section 6 give its value, and it must not exceed 18.

Retry schedule
--------------

.. table::

   =============== =================================== ==================
   Step            Duration (cycles)                   Notes
   =============== =================================== ==================
   pass 1 to 3     2 L / 8 reads + tail + fit drain    lanes active
   solve           at most 128                         after passes 1 to 3
   pass 4          2 L / 8 reads + LAT                 erasure active
   =============== =================================== ==================

For L = 8,192 four passes must finish within 8,800 cycles, measured from
the ``cfg_load`` cycle, one cycle after the retry command is taken, to the
output-buffer write of the last word of pass 4. ``PERF_RETRY`` reports the measured figure and
``PERF_LATENCY`` the latency of the last word of pass 4.

Erasure count
-------------

The erasure count of a retry is the number of samples n, 0 <= n < L, with
mark[n] = 1 in pass 4. It is at most 8,192, so a 14-bit counter holds it
without wrapping.

.. code-block:: text

   count = sum over w = 0..M-1 of sum over i = 0..7 of mark[8w + i]

The counter ``er_count`` is a register of ``tac_erasure`` in the ``clk``
domain, clocked like the rest of the unit through the erasure gate. It
sits one register stage after the output write register. At the end of
each cycle in which ``er_s13_write`` is high, at the same edge at which the
output SRAM takes ``er_s13_word``, it adds the number of marks among the
word's eight samples (bit 6 of each byte). Pass 4 writes the words from
word 0 upward, one every second cycle, so after any edge the count is the
sum over the words written so far, in write order. The output
``st_erase_count`` goes to the register file on a single-cycle path to
``csr_clk``, like the other status signals, and is read word 45
(``ERASE_COUNT``, 0x0B4).

The counter is cleared at the edge that ends the cycle in which the core
loads its shadow registers for a retry, one cycle after RETRY is taken.
When ``csr_rst_n`` is asserted between the command and the shadow load,
the retry is dropped, the shadows are not loaded, the window stays held
and the count keeps its value, because the load strobe that clears it is
the same one that opens the erasure gate. STATE returns to held (from
done as well), ``FIT_STATUS``, ``FIT_FAILED`` and ``PASSk_EST`` are
cleared, and the estimate and ``ERASE_COUNT`` keep their values. The core reset clears it
through the unit's reset copy. The erasure gate must be open at each of
these edges. ``csr_rst_n`` alone leaves the count unchanged. The clearing
rules and the read timing at the interface are given in section 3.1 of
the interface description.

The count is a status tap. It feeds no soft sample, mark or write address,
so it is not a stage of the correction path and does not change LAT. Its
registers form a status class of the stage band record, whose slack is
recorded but which is not in the band of section 6.

Units
=====

The units below are instantiated by ``hawkbit_tac``. Each is one module
in one file. Stage tables and logic depth estimates are given per unit in
section 6.

.. table::

   ====================== ======================================================
   Module                 Function
   ====================== ======================================================
   ``tac_capture``        stream intake, word packing, flag, window rules
   ``tac_raw_buffer``     ring addressing, bank writes, bank select, word register
   ``tac_sequencer``      command handling, pass control, read addresses, tags
   ``tac_baseline``       basis recursion and baseline subtraction
   ``tac_equalizer``      five taps, four phases, twenty multipliers
   ``tac_slicer``         decisions and soft samples
   ``tac_residual``       pulse rebuild, points, shared sums
   ``tac_erasure``        squared error, 16-sample energy, marks, output word,
                          erasure count
   ``tac_fit_lane``       basis recursion and three 40-bit sums, one per lane
   ``tac_solver``         lane ranking and division for the estimate
   ``tac_out_buffer``     bank writes, drain reads, skid buffer, stream master
   ``tac_csr``            AXI4-Lite slave, registers, status, interrupt
   ``tac_sram_256x64``    SRAM wrapper
   ``tac_clock_gate``     ICG wrapper, test enable on ``scan_en``
   ``tac_reset_sync``     two-stage reset synchronizer
   ``tac_reset_copy``     registered core reset, one per datapath unit
   ====================== ======================================================

.. include:: units/interfaces.rst

Implementation
==============

The RTL was frozen at commit 9e7bcff. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, given in its
commit. Commit c917bef moved logic between pipeline stages of the
baseline, erasure, residual and lane units for the stage slack band.
The changes of release 1.1 gave each datapath unit its own copy of the
core reset (section 2.2), built the word-0 basis step as a prefix tree,
and gave the squarers and the equalizer their own launch copies (section
6). All leave every port cycle-exact. Releases 1.2 and 1.3 changed no RTL.

Release 1.4 adds the erasure count (section 4.12) and a new ``ID`` value
as a functional ECO on the signed-off database of release 1.3. No port,
latency, SRAM content or other register changes. At commit e4543cc
(release 1.4), release 1.3's RTL, constraints and flow are unchanged, and
the RTL of release 1.4 is release 1.3's with the change applied as a
patch. Release 1.5 takes that change into the RTL. The new cells are placed beside the erasure
unit on its clock. Their flip-flops are linked as one run inside the scan
chain segment of their own clock leaf, and the select register of 0x0B4
joins a ``csr_clk`` chain. Modes ``func`` and ``shift`` are timed at SS and
FF before routing, and new paths are repaired with the hold margins of
section 7.4.

The version change of ``ID`` sets read-data bit 1 and clears bit 0 for
word 0. Bit 1 gets an OR input that is high while a read of word 0 is
taken. Release 1.3's netlist forms the word-0 term once (read taken and
word 0 selected) and shares it among the nine bits that ``ID`` sets (0,
8, 9, 14, 16, 22, 26, 28 and 30), so no gate input carries it to bit 0
alone and a tie cell would clear all nine. The ECO therefore keeps that
gate and moves those loads of its output that serve bit 0 alone to the
value the gate has while word 0 is not selected (its cofactor: a constant
or the gate's other input, inverted for a NAND or NOR). The other eight
bits keep the term. The script ties the select input of a gate that
serves bit 0 alone, and takes the cofactor only where the gate is shared.

Synthesis maps to RVT and LVT cells of every function of the kit. The
platform's list of excluded cells also drops the fractional drives
(xp33 to xp67, x1p5), and with them every function that exists in no
other drive, such as the three- and four-input AOI and OAI gates, MAJI,
HA and NAND4. Those functions are used. The fractional drives of
functions that have a full drive, the HB delay cells and every SLVT cell
stay excluded from synthesis, repair and the clock tree. SLVT is used
only by the band swap stages after placement and after the clock tree.
Each swap stage is followed by a recovery stage, which takes cells back
to RVT and to smaller drives on paths whose setup slack at SS stays above
a floor of 200 ps before the tree and 150 ps after it, and undoes any
move that takes an endpoint under that floor or, after the tree, a hold
endpoint at FF under its repair margin. It also undoes any move whose
output net reaches a slew over 240 ps at SS, the target of the flow's
own slew repair, because that repair would buffer the net at global
route and speed its paths past what the recovery read.

No datapath register may drive more than 24 loads, counted past buffers
and inverters. After the first global placement, which places the cells
without the pins, every register of a stage, the shadows or a status
class with more than 20 such loads is cloned. Its loads are cut by
place, in halves across the longer side, into parts of at most 20. The
part nearest the register keeps it, and each other part gets a scan
flip-flop on the same D, clock and scan enable, named after the register
with the suffix ``_cloneN`` and placed at the part's centre, with one
inverter where its loads saw the register through an odd number of
inverters. The clones are stitched into the chains like every other
flip-flop. The four loads below the limit leave room for the scan link
and for gates that timing repair later clones.

A timing ECO stage follows detailed routing, before fill. It extracts
the routed database with the sign-off rules and times mode func at SS
and FF. Arithmetic stages below 125 ps get faster cells on their worst
paths (RVT to LVT, LVT to SLVT within the cap). Stages above 270 ps give
slack back by recovery alone (back to RVT), never by added cells or load.
No endpoint may end below the lower of its slack before the ECO and the
floor (125 ps for setup, 12 ps for hold), in mode func or shift. Moves
that break a floor are undone. Only flavour swaps are made, which keep
footprint, pins and wires, so no routing follows and the extraction
stays valid. The moves are put on the routed database in a session of
their own, because the extraction rewrites the wires of the database
that it reads. The stage writes ``5_3_eco.odb``, which the fill reads.

.. include:: units/stages.rst

Floorplan, clocking and power
=============================

Outline
-------

The outline was sized once, at the RTL freeze, from the synthesized
netlist after scan replacement and tap insertion. The core was made a 3:2
rectangle whose area holds the standard cells, taps and SRAMs at 56%
(counted as sign-off counts it), rounded to whole rows of 0.27 um and
sites of 0.054 um, with a margin of 2.16 um on each side. That gave 502
rows of 3,765 sites. The die and core are now fixed settings of the flow,
and the floorplan check fails on any other outline, so later netlists are
judged by the starting utilization that they reach on it. The figures
below are those of run final-1, which set the outline. On it, run
close-1 started at 56.5% and ended at 58.5% after routing.

.. table::

   =============================== =====================================
   Quantity                        Value
   =============================== =====================================
   die                             207.63 x 139.86 um
   core                            203.31 x 135.54 um (ratio 1.50)
   core area                       27,557 um2
   SRAMs, eight of 16.72 x 42.0    5,618 um2
   starting utilization            56.1%
   utilization after routing       59.3%
   core margin on each side        2.16 um
   =============================== =====================================

SRAM groups
-----------

Each buffer is a 2 x 2 group in a south corner of the core. A group is two
columns of 16.72 um with a spine of 20 um between them, and two rows of
42.0 um with 4.032 um between them, so it takes 53.44 x 88.03 um. The outer
column is flush with the core edge. Both columns face their pins into the
spine, so the outer raw column and the inner output column are mirrored
(MY), and the east group is the mirror image of the west one. Every SRAM
has a 2 um halo. A soft placement blockage covers each spine during global
placement, so that the channel stays open for the SRAM pins.

The logic fills a U-shaped region: the middle column of 96.86 um between
the groups and the two strips of 47.78 um above them. ``cap_`` pins lie on
the west edge above the raw group and ``det_`` pins on the east edge above
the output group. AXI4-Lite, clocks, resets and scan pins lie on the north
edge.

Clocking
--------

``clk`` and ``csr_clk`` enter on the north edge, where the pin placer
puts them among the other north pins (in run close-1 at x = 187.6 and
142.1 um). The tree of ``clk`` is built from the register
sinks, and the SRAM clock pins join it after the tree is built. ``csr_clk``
drives a small tree matched to the insertion delay of ``clk``. The two
trees share no path. Each SRAM clock pin has a buffer of its own, fed from
two levels above the nearest register leaf, so that it sees a sharp edge
one buffer stage ahead of the registers that write it. This shortens the
hold need of the paths into the SRAMs, whose hold time is 50 ps at every
corner, and gives the read paths out of them the same time more.

The erasure unit's error registers (stage ``er_s8``) capture from the
equalizer and launch into the erasure unit's own ``er_s9``. Their clock
pins are split off their leaves behind one level of ``BUFx4f`` buffers,
one on each leaf that holds them, which makes their clock about 22 ps
later at SS than the tree gives. ``er_s9`` gives up the same amount.
In run release-1.2 the tree put these registers 25 ps before the
equalizer's, which took ``er_s8`` to the bottom of the band.

The lanes read the point and its tags from copies of the residual unit's
``rs_s12`` registers (``rs_s12_lane_*``), which the fanout clones place
beside the lanes. Without buffer trees across the block, ``lane_s0``
holds only a copy and a compare, and it sat about 310 ps above zero
slack at SS, over the band. The copies' clock pins are therefore split
off their leaves behind ``BUFx4f`` levels until their median clock is
100 ps later than the tree gives. ``lane_s0`` gives up that amount and
the copies' inputs in ``rs_s12`` gain it. In run close-1 the mean register clock
arrival at SS was 320 ps on ``clk`` and 348 ps on ``csr_clk``, with 57 ps of
skew and 26.6 ps of clock slew at TT.

Power grid and margins
----------------------

Signals route on M2 to M7. The supplies use M8 straps (horizontal, pitch
11.34 um) and M9 straps (vertical, pitch 10.8 um) only, joined to the
followpin rails on M1 and M2 and to the SRAMs' M4 supply pins by via
stacks, whose cuts stand 114 nm apart at every level. The block's supply
pins are the M9 straps. Run close-1 gave 1.35% of static IR drop against
the 2% limit, at 57.2 mW of workload power.

Setup is timed with 30 ps of uncertainty (50 ps between the two clocks),
5% derates on cells and nets and 10% on the SRAMs, whose timing view is
typical only. Placement repairs timing with a further 30 ps of setup
margin, which the clock tree and routing are expected to use. From the
clock tree on, hold is repaired with 12 ps of margin, and with 25 ps at the
SRAM inputs and on paths from ``clk`` to ``csr_clk`` and 20 ps on scan
links between two clock leaves. These margins are the largest differences
between the global-route estimate and the extracted FF timing of run
final-1 for each kind of endpoint (10.9, 23.4, 21.9 and 12.3 ps). After
the tree the scan chains are relinked leaf by leaf, so that a link crosses
between leaves only where its chain moves to the next leaf.
