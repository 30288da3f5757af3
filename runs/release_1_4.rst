.. ======================================================================
.. release_1_4.rst : erasure-count ECO on release 1.3's database
.. ======================================================================

=================================================
Run release-1.4: the erasure-count functional ECO
=================================================

Release 1.4 adds ``ERASE_COUNT`` (0x0B4) and moves ``ID`` to 0x5441_4302
as a functional ECO on the final database of release 1.3. Release 1.3's
RTL, constraints, flow settings and flow scripts are unchanged, so that
``make signoff`` still rebuilds it. The RTL, model and testbench changes
are patches in ``eco/patches``, and the layout change is the script
``eco/erase_count.tcl``. Every figure below names the run that made it.

1. Runs
=======

All runs were made at NUM_CORES = 7 from committed files.

.. table::

   ============ ============================================================
   Run          What it built
   ============ ============================================================
   pre-1.4      clean clone of 29c5a10 (tag ``v1.3``): ``make signoff``,
                release 1.3 from synthesis to GDS, sign-off and records
   eco-run-1    second clone at the first ECO commits, its
                ``build/hawkbit_tac`` linked to pre-1.4's: ``make eco`` and
                the ECO's sign-off
   eco-run-2    the same clone at f2df307 (the script's fixes of aa411c2):
                ``make eco``, the ECO's sign-off with ``--record``, ``make
                eco-records``, ``make eco-handoff`` at three threads
   release-1.4  one clean clone, first of f2df307: ``make signoff
                NUM_CORES=7`` (release 1.3 rebuilt from synthesis), then,
                in the same folder pulled to @R15_COMMIT@, ``make eco``,
                ``make eco-route-trial``, ``make eco-signoff`` with
                ``SIGNOFF_ARGS=--release`` (sign-off and records) and
                ``make eco-handoff``
   ============ ============================================================

The pull in run release-1.4 changed no input of release 1.3's stages
(``rtl``, ``constraints``, ``flow``, ``design.json`` and the stage
scripts equal those of 29c5a10, checked by ``git diff`` before the ECO
target) and, between the ECO target and its sign-off, no input of the
ECO's layout. Every figure of release 1.4 in the README comes from this
one build.

2. Patch netlist
================

``make eco-synth`` applies the patches to a copy and synthesizes it with
release 1.3's settings. In eco-run-2 the patched netlist had 102,125
cells. ``eco/patch_cells.py`` compares it with release 1.3's netlist
register by register and finds 15 new registers (the 14 bits of the
count, ``u_erasure.st_erase_count``, and the read select
``u_csr.csr_s2_rd_select[45]``) and 14 registers of release 1.3 whose
next state now reads a new register (``u_csr.csr_rdata[13:0]``). Three
lane registers are merged pairs whose kept alias differs between the two
runs, and are taken as renamed. The cones of the new registers, down to
registers and ports, hold 129 cells.

The ECO adds these cells (eco-run-2 and release-1.4):

.. table::

   ================================== ======
   Cells                              Count
   ================================== ======
   new registers (scan flip-flops)    15
   cone cells from the patch netlist  129
   read enable and read terms         15
   OR inputs at ``csr_rdata[13:0]``   14
   ``ID`` bit 1 term                  1
   ``ID`` bit 0                       0
   hold buffers                       0
   **total**                          174
   ================================== ======

The netlist of release 1.3 forms the word-0 read term once and shares it
among the nine bits that ``ID`` sets, so no gate input carries it to bit
0 alone (the AND gate that forms it reaches nine endpoints). eco-run-1
masked bit 0's next state while word 0 was read (two cells), which the
equivalence check rejected (section 5). Since eco-run-2 the shared AND
gate stays, and its one load inside bit 0's cone takes the gate's other
input, the read strobe, which is the gate's value with the select low
(its cofactor). That needs no new cell:

.. code-block:: text

   ID bit 0: _117193_ carries the word-0 select to 9 endpoints
   ID bit 0 cleared: _117193_ (AND2x2_ASAP7_75t_R) is shared, 1 of its loads in the bit's cone take net6007

3. Route trial
==============

The trial script ``eco/route_trial.tcl`` (``make eco-route-trial``) adds
one buffer on the output of ``u_csr.csr_s2_rd_select[44]`` and routes its
two nets in one session: ``remove_fillers``, ``global_route
-start_incremental``, the buffer, legalization with every other cell
locked, ``odb::dbWire_destroy`` on the two nets, ``global_route
-end_incremental``, ``detailed_route``. ``eco/route_diff.py`` then
compares the DEFs before and after, net by net.

The first trial ran in pre-1.4 on ``5_2_route.odb`` at seven threads:

.. code-block:: text

   route_trial: 2 nets lose their wires: trial_net8152 _003458_
   route_trial: incremental global route done after 10 s
   [INFO DRT-0267] cpu time = 00:50:07, elapsed time = 00:07:13   (pin access)
       Completing 30% with 63 violations.
       Completing 90% with 93 violations.
       elapsed time = 00:21:38, memory = 22801.81 (MB).
   ... Killed   (Maximum resident set size 23714244 kB)

The router kept the routed nets: its first iteration stayed below 100
violations, where the full route of the same database had 25,674 after
its first iteration. It still visits every routing window, so an
iteration takes about as long as in a full route. The kernel killed it
for memory at 90% of that iteration, beside the sign-off run of release
1.3.

@R15_TRIAL@

4. ECO runs
===========

``make eco`` runs ``eco/erase_count.tcl`` on release 1.3's final
database in one session at seven threads. The report of eco-run-2
(``build/hawkbit_tac_eco/reports/erase_count.txt``):

.. code-block:: text

   fillers removed: 90341
   patch cells: 15 registers, 129 cone cells
   changed registers: 14
   scan: 1 flip-flops on leaf clknet_leaf_16_csr_clk between u_csr.csr_s2_rd_select\[40\]$_DFFE_PP_ and u_csr.ev_seen\[1\]$_DFF_P_, 1.4 um from their cone
   scan: 14 flip-flops on leaf clknet_leaf_8_gated_erasure between u_erasure.er_limit\[3\]$_DFFE_PP_ and u_erasure.er_limit\[6\]$_DFFE_PP_, 11.8 um from their cone
   legalized 174 new cells, largest move 6.48 um, cells of release 1.3 moved: 0
   hold round 1: 47 new paths, worst setup 129.970703 ps, worst hold 14.339169 ps, 0 below their hold margin
   hold buffers added: 0
   nets touched: 224, wires taken off: 50
   incremental global route done after 143 s
   detailed route done after 3624 s
   antenna check 1: 0 nets
   cells added: 174 (registers 15, hold buffers 0, ties 0)

The 15 new flip-flops went as two runs into existing chain segments, each
between two flip-flops of one leaf: the 14 count bits on a leaf of the
erasure gate (chain 9, 574 to 588 flip-flops), the read select on a
``csr_clk`` leaf (chain 15, 452 to 453). The 47 new paths (data and scan
inputs of the new flip-flops, the read and ``ID`` terms into
``csr_rdata``, the scan inputs after each run) were timed on the
placement estimate with the flow's SDC at SS and FF, each corner on its
own. They met their hold margins (12 ps, 25 ps from ``clk`` to
``csr_clk``), so no hold buffer was added. The setup estimate, +130 ps,
is that of the SLVT cone; the sign-off figure of the count's paths is in
the band record (section 7).

The detailed router took 60 minutes and 25 GB in eco-run-2 (44 in
eco-run-1): pin access 9.5 minutes, two iterations over the whole block
(21.6 and 22.2 minutes, 861 and 318 violations), then three on their
windows only (under 2 minutes each) down to 0.

@R15_ECO@

5. Sign-off, frozen check and goals
===================================

eco-run-1 (``signoff run signoff/hawkbit_tac_eco.toml --record``, 30
minutes) gave SIGNOFF FAIL with 24 checks passed and five failed:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   fail setup/func/SS: -0.1088 ns (at least 0), u_erasure.out_wdata[14]$_DFF_P_/QN
        to u_erasure.st_erase_count[9]$_SDFFE_PP0P_/D; 10 of 18711 endpoints miss
   fail listed: 1 frozen.except names that match no change: FILLER*
   fail registers: 1 of 9072 registers' next states differ from the
        synthesised netlist: u_csr.csr_rdata[0]
   (rtl failed on the same register)

The causes, each fixed in aa411c2:

* ``rst_n``: the copied reset multiplexer took the port net itself. Port
  leaves now connect behind the port's input buffer.
* Setup: the copied popcount and add is the patch synthesis's RVT
  mapping without the flow's repair, about 825 ps of logic. The script's
  estimate read +480 ps because ``find_timing_paths`` gave the fast
  corner's path only. The script now times each corner, stops below 30
  ps of setup, and gives the cone cells their SLVT flavour.
* Frozen: the fill came back with the same names, so the exception was
  dropped.
* Equivalence: the mask equals the patched RTL only while the read
  selects are one-hot, which the check does not assume. The cofactor of
  section 2 is equal in every state.

eco-run-2 (``--record``, 22 minutes) gave SIGNOFF PASS with 29 checks,
equivalence and rtl against the patched RTL's synthesis among them, and
wrote the ECO's 15 figures to ``runs/signoff.csv``. Its frozen check and
goals:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
      placement 0 changes, pins 0 changes, pin_order 0 changes,
      outline 0 changes, ports 0 changes
   PASS  goals        6 of 6 items passed
      cells_moved 0 (at most 0), cells_added 174 (at most 174 since 570712b,
      176 before), nets_rerouted 360 (at most 387), die_area_um2 29039,
      bench_retry_cycles 8484, bench_correction_latency 14
   cells_removed 0, cells_resized 0

@R15_SIGNOFF@

6. Timing by mode and corner
============================

Worst slack in ps from the sign-off command. Hold of ``shift`` equals
that of ``func`` at each corner, and setup of ``shift`` is over 5 ns at
each.

.. table::

   ============== ========= =========== ========== ============
   Mode, corner   pre-1.4   eco-run-1   eco-run-2  release-1.4
   ============== ========= =========== ========== ============
   func SS setup  +19.5     -108.8      +20.1      @S_SS@
   func TT setup  +128.6    +129.3      +127.1     @S_TT@
   func FF setup  +185.8    +184.7      +185.2     @S_FF@
   shift SS setup +5,026.9  +4,993.5    +5,024.4   @SH_SS@
   func SS hold   +33.7     +33.7       +33.6      @H_SS@
   func TT hold   +16.6     +16.4       +16.7      @H_TT@
   func FF hold   +4.1      +3.3        +3.3       @H_FF@
   ============== ========= =========== ========== ============

The worst setup path of the ECO design is release 1.3's (``det_tready``
to ``u_out_buffer.det_tdata[14]``). Its worst hold path at FF is
``u_capture.cap_wr_word[7]`` to an SRAM address pin, 0.8 ps below release
1.3's: the new loads on nets of release 1.3 (read data, ``rst_n`` behind
its buffer, the scan links) change neighbours' parasitics slightly.

7. Band and records
===================

``make eco-records`` in eco-run-2 passed every record:

.. code-block:: text

   BAND PASS: arithmetic stages span 127.8 ps (eq_s6) to 245.3 ps (sl_s8), 117.5 ps against a 150 ps band
   status                        WNS (ps) endpoints  worst endpoint
   erase_count                      129.3        14  u_erasure.st_erase_count[13]$_SDFFE_PP0P_/D
   LATENCY PASS: correction latency 14 cycles in run hawkbit_tac_eco, as signed off for hawkbit_tac
   FANOUT PASS: no datapath register drives more than 24 loads
   CLOCK PASS: both trees built and apart, every sink timed
   VT PASS: SLVT holds 0.6% of the cells, limit 25.0%
   UTILIZATION PASS: final utilization 57.4%, every pin on its edge
   CHECK PASS: floorplan, pins, scan chains and layers
   HOLD PASS: 1253 hold buffers classified
   SCAN CENSUS PASSED  9072 registers, 9068 on chains, 4 off with reasons
   SCAN TRACE PASS: 9068 flops on 16 chains, no flow record beside 6_final.odb
   SCAN FLUSH PASSED  16 chains, 1262 clk cycles
@R14E_SDF@

The 14 count registers are printed as the status class ``erase_count``
and stay out of the band, as the specification sets them. Their worst
setup at SS is 129.3 ps. The hold buffers are release 1.3's 1,253; the
ECO added none. SLVT went from 291 to 420 cells (0.4% to 0.6%), the 129
cone cells.

@R15_RECORDS@

8. Hand-off
===========

@HANDOFF@

9. What failed and what was not checked
=======================================

* eco-run-1 failed five sign-off checks (section 5).
* The first route trial was killed for memory (section 3).
* The patched testbench cannot see the clk edge at which RETRY is taken,
  so its bound on a read during pass 4 spans about six words: a count
  that reached the register file one or two cycles late would pass. A
  delay of four cycles fails.
* The specification gives the take of a command as "within 4 clk
  cycles" without its reference edge; on this RTL RETRY is taken six clk
  edges after the write handshake.
* None of the 50 mutants that the sign-off command draws fell in the new
  logic (28 of 30 and 15 of 20 killed, as for release 1.3). Sixty-three
  mutants of the counter and its read path, made by hand in scratch
  copies, were all killed by the patched testbench.
