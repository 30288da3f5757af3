.. ======================================================================
.. release_1_5.rst : release 1.5 build, reset mend, fanout and band
.. ======================================================================

==========================================
Run release-1.5: release 1.5 of the block
==========================================

Release 1.5 is release 1.4 laid out anew from its RTL, with three
changes. The register file no longer reports an event for a clear of the
core's event toggles at its own release from reset. Every datapath
register with more than 20 loads is cloned after the first placement,
and the fanout record counts every datapath register past repeaters.
The lanes read delayed copies of the point, which keeps ``lane_s0`` in
the band once the clones have shortened the broadcast. Run
release-1.5r, one ``make signoff`` from a clean checkout of the release
commit, signed it off (section 10). Every figure below names the run
that made it.

1. Runs
=======

All three runs were made at NUM_CORES = 12 from committed files.

.. table::

   ============ ============================================================
   Run          What it built
   ============ ============================================================
   layout-1     ``make final NUM_CORES=12`` in the working clone at f35dff2
                (register file mended, fanout clones): synthesis to
                detailed routing. The timing ECO aborted in OpenSTA, and
                the RTL changed under the build, so it was stopped there.
   release-1.5  ``make final NUM_CORES=12`` in a clean clone of 7dffd87
                (lane point copies), pulled to 04f93f9 during placement,
                to 660b448 after the clock tree stage stopped on its check
                of the copies, and on through the ECO's commits to 21759cc;
                its sign-off with ``--record`` failed on one routing
                violation. The clone with its build was then copied, pulled
                to 45817d2 (route repair), and ``make final NUM_CORES=12``
                redid the fill stage and the final stage. On that database:
                ``signoff run signoff/hawkbit_tac.toml --record``, ``make
                records NUM_CORES=12``, the same sign-off with
                ``--release`` and ``make handoff``
   release-1.5r ``SIGNOFF_ARGS=--release make signoff NUM_CORES=12`` in a
                clean checkout of 292491d, the release commit: every stage
                from synthesis to GDS, the sign-off command with the
                release bars and the records, in one pass; then
                ``make handoff NUM_CORES=12`` with ``HANDOFF_RUN``
                set to ``release-1.5r`` (section 10)
   ============ ============================================================

Each pull changed only the inputs of the stage that was then redone
(the clock tree stage's ``cts_budgets.tcl``, the ECO's ``eco.tcl`` and
``eco.mk``, the fill stage's ``route_repair.tcl``, ``fill.tcl`` and
``Makefile``), besides documents, tests and records, and no stage was
redone from a changed input of an earlier one. Every stage of the run was
thus built from the inputs that the release commit holds. Run
release-1.5r repeated it in one pass and gave the same layout and
figures (section 10); sections 2 to 9 give the figures of run
release-1.5, which equal release-1.5r's. Runs that failed or were stopped
are described where they belong below. The sign-off of the database
before the route repair and the records on it (all passed, 38 minutes)
are not the release's figures.

2. Register file and the reset order
====================================

2.1 Cause
---------

The core clears its event toggles while ``rst`` and its registered copy
of ``csr_rst`` are both asserted. The register file copies each toggle
at every ``csr_clk`` edge (``ev_seen``) and sets an ``IRQ_STATUS`` bit
when toggle and copy differ, from the first edge after ``csr_rst``
falls. With ``rst_n`` falling three or four ``clk`` cycles after
``csr_rst_n`` rises, the clear acts at the ``csr_clk`` edge E at which
the register file leaves reset, after ``ev_seen`` has taken the old
toggle, or one ``clk`` cycle later, because the core's copy of
``csr_rst`` is one cycle late. The next compare then reports an event
that did not happen. A live ``csr_rst`` in the clear removes only the
second case, and holding ``IRQ_STATUS`` in reset one more cycle loses a
real event in the first cycle after the release.

2.2 Mend
--------

The sequencer keeps a two-cycle history of its clear and sends it as
``ev_cleared``. While it is high, the register file's copies take the
toggles without setting a bit. A clear shows in the toggles at the next
``csr_clk`` edge, one or two ``clk`` cycles later, so no clear is ever
reported. No event can toggle in those cycles, because a clear needs the
core reset and an event needs a command or a running pass. The drained
toggle of the output buffer takes the same clear and is masked the same
way. The command toggle, the only other crossing that a reset clears, is
cleared by ``csr_rst`` alone, several ``csr_clk`` edges before its
release, while the core's copy follows it.

2.3 Test
--------

``+test=resetorder`` sets every toggle with one event of each kind after
both resets, clears ``IRQ_STATUS``, holds ``csr_rst_n`` for 18 ``clk``
cycles and lets ``rst_n`` fall in each ``clk`` cycle from 6 before to 8
after its rise, early and late in the cycle, with the rise on a
``csr_clk`` edge and between two. ``IRQ_STATUS`` must read 0 and
``csr_irq`` stay low with every bit enabled. A drained beat taken from
E - 2 to E + 3 and a window that ends in ``csr_clk`` cycle -1, 0 or 1
after the release check that an event after the release sets its bit.
On the RTL before the mend the test failed at exactly the two cycles
that end and start at E, at LANES = 4, 6 and 8:

.. code-block:: text

   phase 0 (rise on a csr_clk edge, E = R + 4): rst_n at R + 3 and R + 4, early and late
   phase 1 (rise between edges,    E = R + 3): rst_n at R + 2 and R + 3, early and late
   IRQ_STATUS 0xF and csr_irq high at each, 16 errors, BENCH FAIL

On the mended RTL it passes. Each run takes about 1 s of wall clock.

3. Fanout
=========

3.1 Record
----------

The old record counted only stage-named registers, and only the loads on
the register's own output net, so the inverter after a scan flip-flop's
QN or a repair buffer counted as one load. ``scripts/fanout_record.tcl``
now takes every register that the band record places in a stage, among
the shadows or in a status class, and counts its loads past every buffer
and inverter up to the first cell that is neither, with output ports.
It was seen to fail on the synthesized netlist of f35dff2, before any
clone:

.. code-block:: text

   2_1_floorplan.odb: 7460 datapath registers (6694 in stages, 752 shadows, 14 status), 7460 outputs, 4784 without repeaters
     over 24:  124  u_baseline.bl_odd$_SDFF_PP0_ (1 repeaters)
     over 24:  110  u_solver.divider\[0\].sol_s6_down\[1\]$_DFF_P_ (1 repeaters)
     over 24:   95  u_baseline.bl_s3_pick_raw$_DFF_P_ (1 repeaters)
     over 24:   80  u_residual.rs_s13_valid$_SDFF_PP0_ (1 repeaters)
   FANOUT FAIL: 205 datapath register outputs drive more than 24 loads, largest fanout 124 loads (u_baseline.bl_odd$_SDFF_PP0_, through 1 repeaters)

3.2 Clones
----------

After the first global placement (without pins), the hook
``flow/scripts/clone_stitch.tcl`` runs ``fanout_clone.tcl`` and then the
scan stitch. Every datapath register with more than 20 loads, counted as
the record counts them, has its loads cut by place, in halves across the
longer side, into parts of at most 20. The part nearest the register
keeps it, and every other part gets a clone on the same D, clock and scan
enable at the part's centre, with one inverter for loads that saw the
register through an odd number of inverters. The global placement with
pins then places the clones among their loads. In release-1.5:

.. code-block:: text

   Fanout clones: 380 registers over 20 loads (largest 122), 474 clones, 45 idle repeaters removed
   3_place.odb: 7950 datapath registers (7096 in stages, 840 shadows, 14 status), 7950 outputs, 4203 without repeaters
   FANOUT PASS: largest fanout 21 loads (u_residual.rs_s13_valid$_SDFF_PP0__clone3, through 1 repeaters), limit 24

The final database of release-1.5 gives the same figure: 21 loads at
most (``u_residual.rs_s13_valid``'s third clone, 20 logic loads and its
scan link), against the limit of 24. The 17 lane point copies are among
the 7,950 registers counted.

4. Band
=======

In layout-1, with the clones, ``lane_s0`` reached global routing at 314
ps of slack at SS against a bottom of 99.3 ps (``lane_s3``), a span of
214.7 ps against the 150 ps band. In release 1.3 the same stage sat at
120 ps at global route, because the point and its tags reached the
lanes through repair buffer trees across the block. With clones beside
the lanes, ``lane_s0`` holds a copy and a compare (worst path from
``pt_value[12]``: one inverter and two buffers, 310 ps). The band swap's
top moves could not slow it (68 cells in its cones, 10 kept).

The lanes now read copies of the point and its tags
(``rs_s12_lane_*``), kept apart from the registers that feed S_y, S_n and
the sequencer, whose S_y paths (157 ps in layout-1) must keep their
clock. Synthesis merged the copy of the last tag with the sequencer's
register, so 17 copies remain. The clock tree stage splits their clock
pins off their leaves behind ``BUFx4f`` levels until their median clock
is 100 ps later than the tree gives:

.. code-block:: text

   cts_budgets: 17 lane point copies
   cts_budgets: rs_s12_lane clock level 6 on 6 leaves, median arrival 477.2 ps (tree 374.5, target 474.5)

The band at each stage of release-1.5 is given in the following table
(ps, SS, mode func).

.. table::

   ========================================= ==================== ==================== =========
   Database, parasitics                      Bottom               Top                  Span
   ========================================= ==================== ==================== =========
   layout-1, global route, estimate          99.3 (``lane_s3``)   314.0 (``lane_s0``)  214.7
   global route, estimate                    95.1 (``er_s8``)     235.7 (``lane_s0``)  140.6
   ECO, floor 125 ps, ECO's extraction       129.1 (``eq_s6``)    281.5 (``lane_s0``)  152.4
   ECO, floor 140 ps, ECO's extraction       140.5 (``lane_s2``)  281.5 (``lane_s0``)  141.0
   final, sign-off extraction (band record)  140.5 (``eq_s6``)     281.7 (``lane_s0``)  141.2
   ========================================= ==================== ==================== =========

5. Timing ECO
=============

In layout-1 the timing ECO aborted in its first rounds, inside OpenSTA:

.. code-block:: text

   eco: bl_s0     120.4 to  125.7 ps, round 1, 9 to SLVT, 6 to LVT
   eco: lane_s3   118.0 to  126.4 ps, round 1, 3 to LVT, 9 to SLVT
   stl_vector.h:1149: ... operator[] ... Signal 6 received
    6# sta::Path::prevArc(sta::StaState const*) const
    9# sta::Properties::getProperty(sta::PathEnd*, ...)

In release-1.5 it aborted at the same point, after the rounds of two
stages (``eq_s6``, ``eq_s7``), on the third path search of the session,
four times: with the cells of every path read before the first swap
(04f93f9), with XOR2, XNOR2 and HA kept out of the swaps (78ff122,
reverted), with delays declared invalid before each search (ef21913),
and on one thread. The ECO therefore no longer expands paths (50a20c9).
A round takes the 40 worst endpoints of a stage below the floor, walks
their fan-in through logic, and swaps the cells whose own worst slack
is below the floor.

With the floor at 125 ps the ECO then ended at a band of 152.4 ps:

.. code-block:: text

   eco: eq_s6     122.7 to  129.1 ps, round 1, 25 to LVT, 3 to SLVT
   eco: eq_s7     118.2 to  174.6 ps, round 1, 9 to LVT, 5 to SLVT
   eco: lane_s0   281.5 to  281.5 ps, 57 cells on its paths, 2 moved
   eco: band 129.1 ps (eq_s6) to 281.5 ps (lane_s0), 152.4 ps

``lane_s0``'s worst path after extraction is its own compare, from the
sequencer's ``onset_point`` to ``lane_p0_zero``, all RVT, which the top
moves cannot slow. The floor was raised to 140 ps and the top to 285 ps
(21759cc):

.. code-block:: text

   eco: bl_s0     132.3 to  140.9 ps, round 1, 39 to LVT, 7 to SLVT
   eco: eq_s6     122.7 to  140.7 ps, round 1, 12 to SLVT, 121 to LVT
   eco: eq_s7     118.2 to  174.4 ps, round 1, 9 to SLVT, 13 to LVT
   eco: rs_s11    134.0 to  141.0 ps, round 1, 8 to LVT, 26 to SLVT
   eco: rs_s13    135.9 to  140.5 ps, round 1, 6 to SLVT, 15 to LVT
   eco: lane_s2   133.2 to  140.5 ps, round 1, 15 to LVT, 31 to SLVT
   eco: lane_s3   131.6 to  142.4 ps, round 1, 32 to LVT, 27 to SLVT
   eco: band 140.5 ps (lane_s2) to 281.5 ps (lane_s0), 141.0 ps
   eco: 361 moves written to 5_3_eco.swaps.tsv in 121 s

6. Route repair
===============

Detailed routing ended with one violation that its last iterations did
not move, and the sign-off routing check failed on it:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_018118_ net:_018119_
       bbox = (132.9310, 68.2460) - (132.9480, 68.2470) on Layer M1
   fail rules/Metal_Spacing/M1: 1 in build/signoff/hawkbit_tac/routing/violations.txt: _018118_ and _018119_ at 132.940 68.246 um

It lies at the west edge of a NAND5xp2 (``_122589_``), whose input E is on
one net and output Y on the other, against the output of its neighbour
(a MAJIxp5). A repair step before the fill (``route_repair.tcl``) first
took the wires off the two nets and routed them again in one
incremental session, which left the same violation. It now mirrors the
cell on both nets in its site (R0 to MY) and routes its six nets again.

In release-1.5 the router's first pass over the whole block after the
change left 106 violations and its later iterations 0:

.. code-block:: text

   route_repair: 1 violations in the router's report: {_018118_ _018119_}
   route_repair: _122589_ mirrored to MY in place
   route_repair: 6 nets routed again: {u_erasure.er_s13_word\[6\]} {u_erasure.er_s13_word\[38\]} _018093_ _018113_ _018118_ _018119_
   [INFO DRT-0199]   Number of violations = 0.
   route_repair: no violation left

The step took about 17 minutes, nearly all in the detailed router, which
visits the whole block even for six nets.

7. Sign-off
===========

The sign-off of the database before the route repair (``--record``, 14
minutes) gave SIGNOFF FAIL with 27 checks passed and one failed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 830 s
         fail rules/Metal_Spacing/M1: 1 in build/signoff/hawkbit_tac/routing/violations.txt: _018118_ and _018119_ at 132.940 68.246 um

After the route repair, ``signoff run signoff/hawkbit_tac.toml --record``
(14 minutes) gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: 31925 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
         28 of 30 caught (2 others proved equivalent), 16 of 20 in control
   SIGNOFF PASS hawkbit_tac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence and rtl pass with the 474 clones and the 17 lane copies,
which the check takes as cloned registers. ``runs/signoff.csv`` holds the
run's 15 figures. Against release 1.3 the cell area rose from 10,073 to
10,326 um2 and the workload power from 57.4 to 58.3 mW.

The same database was then signed off with the release bars
(``signoff run signoff/hawkbit_tac.toml --release --out
build/signoff/release``, 25 minutes beside the records and the
hand-off):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hawkbit_tac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives the worst slack in ps of each mode and corner,
beside release 1.3 as built in run pre-1.4 (``release_1_4.rst``). Hold of
``shift`` equals that of ``func`` at each corner.

.. table::

   ============== ============ ===========
   Mode, corner   pre-1.4      release-1.5
                  (1.3)
   ============== ============ ===========
   func SS setup  +19.5        +30.8
   func TT setup  +128.6       +135.4
   func FF setup  +185.8       +188.7
   shift SS setup +5,026.9     +4,953.7
   func SS hold   +33.7        +35.5
   func TT hold   +16.6        +18.4
   func FF hold   +4.1         +7.8
   ============== ============ ===========

The worst setup path at SS runs from ``u_sequencer.seq_csr_rst`` to the
enable of the solver's clock gate, and the worst hold path at FF from
``csr_araddr[4]`` to ``u_csr.csr_s1_ar_index[2]``. The static IR drop is
1.34% (9.35 mV on VSS), the leakage at TT 1.058 mW.

8. Records
==========

``make records NUM_CORES=12`` on the final database, with the
extraction of the ``--record`` sign-off, took 37 minutes:

.. code-block:: text

   BAND PASS: arithmetic stages span 140.5 ps (lane_s2) to 281.7 ps (lane_s0), 141.2 ps against a 150 ps band
   LATENCY PASS: correction latency 14 cycles in run hawkbit_tac, as signed off for hawkbit_tac
   FANOUT PASS: largest fanout 21 loads (u_residual.rs_s13_valid$_SDFF_PP0__clone3, through 1 repeaters), limit 24
   CLOCK PASS: both trees built and apart, every sink timed
   VT PASS: SLVT holds 0.4% of the cells, limit 25.0%
   UTILIZATION PASS: final utilization 58.2%, every pin on its edge
   CHECK PASS: floorplan, pins, scan chains and layers
   HOLD PASS: 1360 hold buffers classified
   SCAN TRACE PASS: 9560 flops on 16 chains, equal to scan_chains_cts.tsv
   SCAN FLUSH PASSED  16 chains, 1310 clk cycles
   SCAN SDF PASSED  SS 16 chains in 1207 s, FF 16 chains in 1251 s
   XPROP PASSED  13 outputs, 845 samples, 64 reads
   records: all passed

The status class ``erase_count`` stands apart from the band at 47.5 ps.
The starting utilization is 55.4% on the fixed core. The clock record
gives ``clk`` a mean insertion of 349.0 ps at SS with a spread of
131.3 ps, which holds the 100 ps of the lane copies, and ``csr_clk``
+21.5 ps against it. Chains 0 to 14 hold 605 or 606 flip-flops and chain
15 (``csr_clk``) 477, as the integration notes list. The hold buffers
number 1,360 (99.1 um2), against 1,253 in release 1.3.

9. Hand-off
===========

``scripts/handoff.sh``, run as ``make handoff`` runs it but at four
threads, beside the records and the ``--release`` sign-off, wrote the 28
views and the manifest in 20 minutes from the final database and the
extraction of the ``--record`` sign-off:

.. code-block:: text

   mode   corner result difference  at port        check
   func   SS     PASS        +0.18  det_tdata[0]   min
   func   TT     PASS        -0.23  csr_rdata[3]   max
   func   FF     PASS        -0.17  csr_rdata[2]   min
   shift  SS     PASS        +0.18  det_tdata[0]   min
   shift  TT     PASS        -0.23  csr_rdata[3]   max
   shift  FF     PASS        -0.17  csr_rdata[2]   min
   Liberty views PASS against the flat block in func, shift at SS, TT, FF, within 5.0 ps
   MANIFEST: 28 views, BAND PASS: arithmetic stages span 140.5 ps (lane_s2) to 281.7 ps (lane_s0), 141.2 ps against a 150 ps band

The views need the kit's SLVT Liberty beside the RVT and LVT sets at an
SoC top that reads the netlist, as for releases 1.1 to 1.4.

10. Run release-1.5r: one clean ``make signoff``
================================================

A clean checkout of 292491d, the release commit, in an empty folder
with no build, ran

.. code-block:: text

   SIGNOFF_ARGS=--release make signoff NUM_CORES=12

which rebuilt every stage from synthesis to GDS, ran the sign-off
command with the release bars and then ``make records``, and ended with
exit 0 after 142 minutes on twelve threads. The stages took 105 minutes:
synthesis 4, floorplan 2, placement 13, clock tree 21, global route 5,
detailed routing 39, timing ECO 2, route repair 15, fill and final 4.
The route repair met the same single router violation as run
release-1.5 (``_018118_`` and ``_018119_``), mirrored the same NAND5xp2
(``_122589_``) and routed its six nets again. The sign-off command took
10 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  routing      6 of 6 items passed, 470 s
   PASS  ir           2 of 2 items passed, 509 s
   PASS  drc          3 of 3 items passed, 509 s
         note: 31925 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 571 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_retry_cycles=8484 bench_correction_latency=14 synth_cells=1.022e+05 die_area_um2=29039 core_area_um2=27557 cell_area_um2=10326 wire_length_um=3.6685e+05 power_mw=58.289 period_ns=0.909 setup_slack_ns=0.030785 hold_slack_ns=0.00776 timed_endpoints=39572 exceptions=8 excepted_endpoints=2422 max_delays_ns=10.909
   SIGNOFF PASS hawkbit_tac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The records took 28 minutes:

.. code-block:: text

   BAND PASS: arithmetic stages span 140.5 ps (lane_s2) to 281.7 ps (lane_s0), 141.2 ps against a 150 ps band
   LATENCY PASS: correction latency 14 cycles in run hawkbit_tac, as signed off for hawkbit_tac
   FANOUT PASS: largest fanout 21 loads (u_residual.rs_s13_valid$_SDFF_PP0__clone3, through 1 repeaters), limit 24
   CLOCK PASS: both trees built and apart, every sink timed
   VT PASS: SLVT holds 0.4% of the cells, limit 25.0%
   UTILIZATION PASS: final utilization 58.2%, every pin on its edge
   CHECK PASS: floorplan, pins, scan chains and layers
   HOLD PASS: 1360 hold buffers classified
   SCAN TRACE PASS: 9560 flops on 16 chains, equal to scan_chains_cts.tsv
   SCAN FLUSH PASSED  16 chains, 1310 clk cycles
   SCAN SDF PASSED  SS 16 chains in 911 s, FF 16 chains in 964 s
   XPROP PASSED  13 outputs, 845 samples, 64 reads
   records: all passed

Against run release-1.5, the final DEF and the final netlist are equal
once the folder name that Yosys writes into some net names is taken out,
and the sign-off reports give all 94 figures equal but the RTL
simulation time. The metrics that the flow writes for synthesis, floorplan,
placement, clock tree, global and detailed routing, fill and the final
report read the same in both runs. The layout
picture ``route.png`` was drawn from this run's GDS.

Then ``make handoff NUM_CORES=12``, with ``HANDOFF_RUN`` set to
``release-1.5r`` in the environment, rebuilt no stage and wrote the 28
views and the manifest in 12 minutes from the signed-off database and
its sign-off extraction (manifest: commit 292491d, tree clean, SIGNOFF
PASS):

.. code-block:: text

   mode   corner result difference  at port        check
   func   SS     PASS        +0.18  det_tdata[0]   min
   func   TT     PASS        -0.23  csr_rdata[3]   max
   func   FF     PASS        -0.17  csr_rdata[2]   min
   shift  SS     PASS        +0.18  det_tdata[0]   min
   shift  TT     PASS        -0.23  csr_rdata[3]   max
   shift  FF     PASS        -0.17  csr_rdata[2]   min
   Liberty views PASS against the flat block in func, shift at SS, TT, FF, within 5.0 ps
   MANIFEST: 28 views, BAND PASS: arithmetic stages span 140.5 ps (lane_s2) to 281.7 ps (lane_s0), 141.2 ps against a 150 ps band

The Liberty views and the LEF equal those of run release-1.5 line for
line. The views delivered with release 1.5 are this run's.

11. What failed and what was not checked
========================================

* ``ID`` still reads 0x5441_4302, release 1.4's value, although the RTL
  changed. A driver cannot tell release 1.5 from release 1.4 by it.
* That no event can toggle in the two cycles after a clear of the
  toggles rests on the argument of section 2.2 and on the bench. No
  formal proof was run.
* Weaknesses of ``+test=resetorder``: the ``csr_clk`` phase is varied by
  moving the stimulus, not the clock generator; early and late pin edges
  give the same result in a simulation without delays; the events after
  the release cover CAPTURED and DRAINED, not DONE or REFUSED (no CMD
  write can be taken during the reset); the reset lengths are fixed; the
  test writes the capture player's memory while it runs.
* The lane reset test catches mutant 103 through ``PASS1_EST`` only. Six
  mutants survive, argued in ``mutants.rst`` without a formal proof;
  mutant 100 shows only with a core reset shorter than the minimum.
* The band holds 8.8 ps inside its limit. Its top is ``lane_s0``'s own
  compare, which no flow setting slows, so the bottom is held by the
  ECO's floor of 140 ps.
* The clock record's spread of ``clk`` at SS is 131 ps, against 49 ps in
  release 1.3, because the lane copies are delayed by design.
* The route repair mirrors the cell on both nets of each violation the
  router leaves. It was needed for one violation here, and its reroute
  visits the whole block (17 minutes).
* The OpenSTA fault in path expansion was not reduced to a small case.
  The ECO avoids path expansion instead.
* Carried over from release 1.4: a count 1 to 2 cycles late in pass 4
  still passes the bench, DR-17 (duplicated last gate), the word-0 leaf,
  the band at FF, why the tree put the erasure leaves early, and the
  ``eq_s6`` estimate gap. The Liberty views of releases 1.1 to 1.3 carry
  no OCV.
