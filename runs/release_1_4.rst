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
                in the same folder pulled to b82629b, ``make eco``,
                ``make eco-route-trial``, ``make eco-signoff`` with
                ``SIGNOFF_ARGS=--release`` (sign-off and records) and
                ``HANDOFF_RUN=release-1.4 make eco-handoff NUM_CORES=3``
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

The second trial ran in release-1.4 as ``make eco-route-trial`` on the
final database of release 1.3 as rebuilt there, at seven threads, beside
the ECO's sign-off, and finished:

.. code-block:: text

   route_trial: 2 nets lose their wires: trial_net8152 _003458_
   route_trial: incremental global route done after 9 s
   [INFO DRT-0267] elapsed time = 00:12:40   (pin access)
   iteration 0: 100 violations, 24.5 min; 1: 95, 16.9 min; 2: 95, 1.2 min; 3: 0, 1.0 min
   route_trial: detailed route done after 3442 s
   route_diff: 69523 nets before, 69524 after
   route_diff: 48 rerouted, 1 added, 0 removed, 4 without wires after

One buffer thus rerouted 49 nets: its two nets and 47 neighbours, 12 of
them clock nets (the roots of the gated trees among them), in 57
minutes, 44 of them in the detailed router and nearly all of that in
its first two iterations over the whole block. The four nets without
wires are the unread address pins of release 1.3. The router keeps the
routed nets, so the ECO could route in place and the fallback of DR-21
(a full route from the kept guides) was not needed; its time is that of
a full route's first iterations, whatever the size of the change, and it
moves neighbours and clock nets. The ECO's 368 rerouted nets in
release-1.4 hold its 224 touched nets (174 new, 50 unwired), so about 144
are neighbours; the figure is within the goal
of 387.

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

In release-1.4 the script's report was the same line for line, on
release 1.3 as rebuilt in that run (placement is unchanged from any build
of release 1.3, since the ECO keeps it), except for the times: global
route 140 s, detailed route 3,077 s. The detailed router took 40 minutes:
pin access 8.2 minutes, two iterations over the whole block (17.4 and
17.8 minutes, 853 and 306 violations), then 300, 4 and 0 violations in
under 5 minutes. ``make eco`` as a whole, from the synthesis of the patch
(made ahead) to the GDS, took 59 minutes.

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

In release-1.4, release 1.3 rebuilt by ``make signoff`` gave SIGNOFF
PASS with 29 checks, the record of release 1.3 compared (setup +20.3 ps
at func SS, hold +3.8 ps at FF; 91 timing-ECO moves against 88 in
pre-1.4, so the routed database differs slightly from pre-1.4's, as
between earlier rebuilds), and ``records: all passed`` with the band at
115.7 ps. The sign-off command took 28 minutes and the records about an hour,
beside the ECO. The ECO's sign-off with ``--release`` (30 minutes, beside
the route trial and release 1.3's records) gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
      placement 0 changes, pins 0 changes, pin_order 0 changes,
      outline 0 changes, ports 0 changes
   PASS  goals        6 of 6 items passed
      cells_moved 0 (at most 0), cells_added 174 (at most 174),
      nets_rerouted 368 (at most 387), die_area_um2 29039 (at most 29040),
      bench_retry_cycles 8484, bench_correction_latency 14
   PASS  record       17 of 17 items passed   (against eco-run-2's figures)
   cells_removed 0, cells_resized 0
   drc: 0 beyond stock, 32,389 stock markers (32,236 in release 1.3 as rebuilt)
   ir: 1.39%, power 57.42 mW, leakage at TT 1.060 mW (1.059 in release 1.3)
   SIGNOFF PASS hawkbit_tac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Equivalence and rtl compare the ECO netlist with the patched RTL's
synthesis and with the patched RTL; gate simulation runs the patched
testbench on the ECO netlist; coverage (99.92% of lines, 98.71% of
branches) and mutants (28 of 30, 15 of 20 in control) run on the patched
RTL.

6. Timing by mode and corner
============================

Worst slack in ps from the sign-off command. Hold of ``shift`` equals
that of ``func`` at each corner, and setup of ``shift`` is over 5 ns at
each.

.. table::

   ============== ========= =========== ========== ============= =============
   Mode, corner   pre-1.4   eco-run-1   eco-run-2  release-1.4,  release-1.4,
                  (1.3)     (ECO)       (ECO)      1.3 rebuilt   ECO design
   ============== ========= =========== ========== ============= =============
   func SS setup  +19.5     -108.8      +20.1      +20.3         +19.0
   func TT setup  +128.6    +129.3      +127.1     +127.7        +128.1
   func FF setup  +185.8    +184.7      +185.2     +184.7        +184.7
   shift SS setup +5,026.9  +4,993.5    +5,024.4   +5,027.4      +5,022.2
   func SS hold   +33.7     +33.7       +33.6      +33.4         +33.3
   func TT hold   +16.6     +16.4       +16.7      +16.4         +16.5
   func FF hold   +4.1      +3.3        +3.3       +3.8          +3.4
   ============== ========= =========== ========== ============= =============

In release-1.4 the ECO design's worst setup path is release 1.3's
(``det_tready`` to ``u_out_buffer.det_tdata[14]``), 1.3 ps below its
figure before the ECO, and its worst hold path at FF is
``u_capture.cap_wr_word[7]`` to an SRAM address pin, 0.4 ps below. The
new cells take no part in either path; the rerouted neighbours and the
new loads on nets of release 1.3 (read data, ``rst_n`` behind its
buffer, the scan links) change parasitics slightly. Both stay above the
margins of release 1.1 (+16.1 ps and +2.5 ps).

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
   SCAN SDF PASSED  SS 16 chains in 1421 s, FF 16 chains in 1553 s
   XPROP PASSED  13 outputs, 845 samples, 64 reads
   records: all passed

The 14 count registers are printed as the status class ``erase_count``
and stay out of the band, as the specification sets them. Their worst
setup at SS is 129.3 ps. The hold buffers are release 1.3's 1,253; the
ECO added none. SLVT went from 291 to 420 cells (0.4% to 0.6%), the 129
cone cells.

In release-1.4, ``make eco-signoff`` ran the records after the sign-off
with ``--release``, on the ECO database of that run, and every record
passed:

.. code-block:: text

   BAND PASS: arithmetic stages span 129.5 ps (eq_s6) to 245.2 ps (sl_s8), 115.7 ps against a 150 ps band
   erase_count                      133.9        14  u_erasure.st_erase_count[13]$_SDFFE_PP0P_/D
   LATENCY PASS: correction latency 14 cycles in run hawkbit_tac_eco, as signed off for hawkbit_tac
   FANOUT PASS: no datapath register drives more than 24 loads   (largest 19)
   CLOCK PASS: both trees built and apart, every sink timed      (clk 342.8 ps mean at SS, csr_clk +28.8 ps)
   VT PASS: SLVT holds 0.6% of the cells, limit 25.0%            (422 of 69,515)
   UTILIZATION PASS: final utilization 57.4%, every pin on its edge
   CHECK PASS: floorplan, pins, scan chains and layers
   HOLD PASS: 1253 hold buffers classified
   SCAN CENSUS PASSED  9072 registers, 9068 on chains, 4 off with reasons
   SCAN TRACE PASS: 9068 flops on 16 chains, no flow record beside 6_final.odb
   SCAN FLUSH PASSED  16 chains, 1262 clk cycles
   SCAN SDF PASSED  SS 16 chains in 1634 s, FF 16 chains in 1788 s
   XPROP PASSED  13 outputs, 845 samples, 64 reads
   records: all passed

The band's ends are those of release 1.3 as rebuilt in the same run
(129.5 to 245.2 ps, 115.7 ps).

8. Hand-off
===========

``HANDOFF_RUN=release-1.4 make eco-handoff NUM_CORES=3`` wrote 28 views
and the manifest from a clean tree at b82629b (SIGNOFF PASS, BAND PASS)
in 33 minutes. Every Liberty view carries the 5% OCV: the input checks
and clock insertions (462 in each view) were timed again with the
derates, after the same figures without derates had given back the
writer's within 0.001 ps. Compared with the flat block, in both modes at
each corner:

.. code-block:: text

   mode   corner result difference  at port        check
   func   SS     PASS        -0.47  det_tvalid     max
   func   TT     PASS        +0.30  cap_tready     max
   func   FF     PASS        -0.13  csr_rdata[1]   min
   shift  SS     PASS        -0.47  det_tvalid     max
   shift  TT     PASS        +0.30  cap_tready     max
   shift  FF     PASS        -0.13  det_tdata[17]  max
   Liberty views PASS against the flat block in func, shift at SS, TT, FF, within 5.0 ps

No Liberty miss is listed. eco-run-2's hand-off, at f2df307 on its own
database, gave the same verdict within 0.47 ps.

9. What failed and what was not checked
=======================================

* eco-run-1 failed five sign-off checks (section 5).
* The first route trial was killed for memory (section 3); the second,
  in release-1.4, finished.
* Release-1.4 is one build from one clean clone, but not of one commit:
  release 1.3 was built at f2df307 and the ECO at b82629b, after a pull
  that changed no input of release 1.3's stages (section 1). The commits
  after b82629b change documents and records only.
* Release 1.3 rebuilt in release-1.4 differs slightly from pre-1.4 (91
  timing-ECO moves against 88, setup +20.3 against +19.5 ps), as earlier
  rebuilds did; each is signed off on its own figures.
* The ECO's record (``runs/signoff.csv``) was written by eco-run-2 and
  compared in release-1.4 (all 17 figures within 2%).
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
