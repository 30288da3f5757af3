.. ======================================================================
.. release_1_3.rst : release 1.3 build, band trace and timing ECO
.. ======================================================================

==========================================
Run release-1.3: release 1.3 of the block
==========================================

Release 1.3 closes the stage slack band on the routed database. The
release-1.2 database was traced first, stage by stage, from the clock
tree to the sign-off extraction. The trace found one cause in the tree
and one in the placement recovery, and both are fixed in the flow. A
scripted timing ECO then acts on the routed database with the sign-off
extraction. The Liberty views gain an earliest-arrival view beside each
latest one. The RTL is unchanged. Every figure below names the run that
made it.

1. Trace of release-1.2
=======================

1.1 Method
----------

``scripts/band_trace.tcl`` times one database at SS in mode func with
propagated clocks and gives, for every stage of the band, the worst
slack, the clock arrivals at the launch and capture registers of the
worst path, their difference (skew), and the slack with the skew taken
out. It also gives the clock arrival at every register by unit. It was
run on the databases of run release-1.2 with these parasitics:

* ``4_3_cts_recover``, placement estimate (the last stage that moves
  cells on its own estimate);
* ``5_1_grt``, global-route estimate;
* ``5_2_route``, placement estimate;
* ``6_final``, the sign-off SPEF of run release-1.2 (``5_2_route`` with
  fill, which adds no signal net).

The estimates use the platform's wire RC and ``set_wire_rc -clock
-layer M5``, as every stage before routing does.

1.2 Stage slack
---------------

The following table gives the worst slack of each arithmetic stage (ps)
with the skew of its worst path in parentheses (capture less launch).

.. table::

   ======== ================ ================ ================ ================
   Stage    4_3 estimate     5_1 global route 5_2 estimate     5_2 extracted
   ======== ================ ================ ================ ================
   bl_s0    142.1 (+2.5)     107.7 (+3.1)     142.1 (+2.5)     130.8 (+4.4)
   bl_s1    163.3 (-0.4)     131.0 (-1.3)     163.3 (-0.4)     157.8 (-1.7)
   bl_s2    151.6 (+10.8)    121.9 (+9.9)     151.6 (+10.8)    145.6 (+7.5)
   bl_s4    142.7 (-2.1)     107.8 (-4.2)     142.7 (-2.1)     143.9 (-0.9)
   eq_s6    141.1 (+1.6)     110.7 (+1.9)     141.1 (+1.6)     119.7 (-7.5)
   eq_s7    140.1 (-2.4)     118.3 (-2.8)     140.1 (-2.4)     156.6 (-8.7)
   sl_s8    200.9 (+3.5)     220.2 (+3.2)     245.0 (+3.5)     267.6 (+3.6)
   er_s8    75.4 (-25.4)     35.6 (-22.4)     75.4 (-25.4)     78.1 (-27.2)
   er_s9    146.8 (+2.0)     113.8 (+0.8)     146.8 (+2.0)     144.5 (+2.6)
   er_s10   165.5 (-0.9)     148.5 (-0.3)     165.5 (-0.9)     162.9 (-1.0)
   er_s12   154.8 (+4.2)     129.6 (-2.1)     154.8 (+4.2)     157.6 (+2.8)
   er_s13   177.7 (+0.1)     148.5 (-1.3)     177.7 (+0.1)     184.4 (-0.6)
   rs_s11   142.1 (-6.8)     116.8 (-7.5)     142.1 (-6.8)     130.4 (-8.0)
   rs_s12   146.9 (+10.8)    133.8 (+15.0)    146.9 (+10.8)    155.8 (+12.2)
   rs_s13   140.9 (+1.6)     113.1 (-12.9)    140.9 (+1.6)     130.9 (+2.3)
   rs_s14   184.3 (-0.8)     152.2 (-0.3)     184.3 (-0.8)     178.4 (-1.3)
   lane_s0  145.7 (-30.7)    120.2 (-25.1)    145.7 (-30.7)    159.0 (-32.0)
   lane_s1  152.7 (+1.8)     134.9 (+3.1)     152.7 (+1.8)     150.3 (+3.1)
   lane_s2  144.0 (-1.3)     107.6 (-0.9)     144.0 (-1.3)     138.3 (-1.3)
   lane_s3  143.1 (+0.3)     116.0 (-1.1)     143.1 (+0.3)     136.4 (+0.8)
   ======== ================ ================ ================ ================

The following table gives the clock arrival at the register clock pins
of three units (ps, median) on the same databases, and in rel-1.1r and
cts-1 after the tree.

.. table::

   =============== ========= ========= ========= ========= ===========
   Unit            rel-1.1r  cts-1     4_3       5_1       5_2
                   tree      tree      estimate  estimate  extracted
   =============== ========= ========= ========= ========= ===========
   u_equalizer     386.3     396.4     394.5     406.5     354.8
   u_erasure       387.6     387.6     369.9     386.2     328.3
   u_slicer        390.2     396.9     389.6     401.2     352.8
   =============== ========= ========= ========= ========= ===========

1.3 Findings
------------

``er_s8`` did not move between the estimate and the extraction. Its
worst path has 25.4 ps of adverse skew after the tree and 27.2 ps after
extraction, and its slack without the skew is 100.7 and 105.4 ps. The
tree put the whole erasure unit 24.6 ps (median) before the equalizer
in release-1.2, where it was 1.3 ps after it in rel-1.1r and 8.8 ps
before it in cts-1 (the SRAM clock change alone). The placement of
release 1.2 differs from release 1.1's because of the cell list. Why the
tree builder gave the erasure leaves less delay on it was not traced
further. The launch and capture clocks of ``er_s8`` also share no buffer below
the root (no reconvergence credit), where ``er_s9`` gets 39.7 ps. The
worst path starts at an equalizer register whose output buffer drives
44 loads (32.6 fF, 76.5 ps).

``sl_s8`` gained 44.1 ps between ``4_3_cts_recover`` and ``5_2_route`` on
the same placement estimate, because the netlist changed at global
route. The placement recovery stage had taken ``_063544_`` from
``NOR4xp75`` to ``NOR4xp25``, which then drove six loads at 296 ps of
slew. That is within Liberty's 320 ps but over the 240 ps target of
``repair_design`` (SLEW_MARGIN = 25), so the repair at global route split
the net with three buffers. The NOR4 delay fell from 165.3 to 58.4 ps
and the next gate's from 84.0 to 36.5 ps, against 112.6 ps for the
buffers. The recovery after the tree read the path at 200.9 ps and
never saw it at 245. The extraction added 22.6 ps, of which 21.5 ps on
the data path (the ``AOI32xp33`` load of 4.1 fF is 3.6 fF extracted)
and the rest in the clock.

The placement estimate agrees with the extraction on signal nets. Over
the 35,712 signal nets above 0.2 fF, the extracted capacitance is 0.975
of the estimate (0.906 on the 675 nets above 10 fF). The clock estimate
on M5 is about 40 ps (10%) later than the extraction at every register,
evenly, so it moves no skew. The global-route estimate is 20 to 40 ps
pessimistic on every stage and is read only by the flow's own repair.
No stage of the band moved by more than 22 ps between the estimate and
the extraction except through a netlist change (``sl_s8``) or the skew
already present after the tree (``er_s8``).

2. Means
========

2.1 Erasure error clock
-----------------------

``flow/scripts/cts_budgets.tcl`` now splits the clock pins of the 113
``er_s8`` registers off their 14 leaves after the tree is built, behind
one ``BUFx4f_ASAP7_75t_L`` on each leaf, and adds levels until their
median arrival is within half a level of ``TAC_ERASURE_CLOCK_DELAY``
(30 ps) later than the tree gave. One level gave 23.3 ps in run cts-2,
which took release-1.2's placed database through the tree with it. The
next stage ``er_s9`` launches from these registers and gives the same
amount back. The following table gives both stages on the tree-stage
estimate, before and after the band swap.

.. table::

   ========= ============== ============== ============== ==============
   Stage     release-1.2    release-1.2    cts-2          cts-2
             before swap    after swap     before swap    after swap
   ========= ============== ============== ============== ==============
   er_s8     40.3           75.4           57.9           92.6
   er_s9     110.8          146.8          84.0           140.7
   ========= ============== ============== ============== ==============

The first version of the step matched the registers by their database
names, in which the brackets are escaped, so the stage map placed only
the 77 registers named ``er_s8_error``. The worst path of the stage then
ended at a ``square`` register that kept its leaf, and the stage read
36.8 ps against 40.3 ps without the step. The step now matches the STA
names.

2.2 Recovery within the repair slew
-----------------------------------

``flow/scripts/recover.tcl`` sets back every recovered cell whose output
net reaches more than 240 ps of slew at SS (``TAC_REPAIR_SLEW``, the
target of ``repair_design`` at SLEW_MARGIN = 25), and the top moves of
``flow/scripts/band_vt.tcl`` keep the same limit. On release-1.2's
placement the pass set back 52 of the recovered cells (run rec-1). The
placement is therefore new in release 1.3, and the figures of section 3
come from it.

2.3 Timing ECO on the routed database
-------------------------------------

Stage ``5_3_eco`` (``flow/scripts/eco.tcl``, settings in
``flow/eco.mk``) reads ``5_2_route.odb``, extracts it with the sign-off
rules and via resistances, and times mode func at SS and FF with
propagated clocks. It records every register input, SRAM input and
output port with its setup and hold slack. The floor of an endpoint is
the lower of its slack before and 125 ps for setup, or 12 ps for hold.

* Stages below 125 ps are raised in rounds. The cells on their worst 40
  paths below the floor go one flavour faster (RVT to LVT, else LVT to
  SLVT within the 20% cap), and a stage whose round gains nothing is set
  back.
* Stages above 270 ps give slack back. Cells on their paths go back to
  RVT one at a time while every path through the cell keeps 273 ps and
  its net keeps the repair slew.
* Any endpoint below its floor has the moves of its fan-in set back
  (the faster ones for hold, the slower ones for setup). The stage stops
  with the endpoint named if no move of the ECO lies in its fan-in.
* Mode shift is held to the same floors by ``flow/scripts/eco_check.tcl``
  on tables of the routed and the ECO database. A miss removes
  ``5_3_eco.odb``.

The ECO session writes only its moves (``5_3_eco.swaps.tsv``) and the
SPEF. ``flow/scripts/eco_apply.tcl`` then puts the moves on
``5_2_route.odb`` in a session of its own and writes ``5_3_eco.odb``,
after checking each instance's master and that the new master keeps the
footprint. The fill (``flow/scripts/fill.tcl``) is placed on that
database. The stage has a key of its own and is rebuilt by ``make
signoff``. The split was made after the first build of release 1.3 (see
section 3.1).

The first version also gave a driver of eight or more loads on a floor
path the next drive, placed it with every other cell locked, and routed
its nets again incrementally. On release-1.2's routed database (run
eco-1) the detailed router took up the whole block again and was still
in the first half of its first pass after 8.5 minutes, at 26 GB, when it
was stopped. A flavour swap keeps the footprint, the pins and the wires,
so it needs no routing and the extraction before the moves stays valid
after them. Drive changes were therefore taken out of the ECO.

Run eco-2 applied the first version, with drive changes off, to
release-1.2's routed database.

.. code-block:: text

   eco: eq_s6     119.7 to  127.4 ps, round 1, 2 to SLVT, 14 to LVT
   eco: er_s8      78.1 to   95.3 ps, round 1, 32 to SLVT, 3 to LVT
   eco: er_s8      95.3 to  105.7 ps, round 2, 6 to LVT, 23 to SLVT
   eco: er_s8     105.7 to  112.1 ps, round 3, 13 to SLVT, 5 to LVT
   eco: er_s8     112.1 to  125.4 ps, round 4, 9 to SLVT, 3 to LVT
   LVT to SLVT                 79
   RVT to LVT                  31
   set back for floors          0
   worst setup            27.8 to 27.8 ps (func, SS and FF)
   worst hold             5.3 to 5.3 ps (func, SS and FF)
   eco: band 125.4 ps (er_s8) to 267.6 ps (sl_s8), 142.3 ps; route violations 0 to 0
   eco_check: PASS, 14281 checks of 27856 endpoints keep their floors (shift.sdc, SS and FF)

3. Run release-1.3
==================

3.1 Build
---------

Run release-1.3 is a clean clone of commit 2d231e2 with the lock beside
it, built by ``make signoff`` at NUM_CORES = 7. The recovery slew pass
set back 52 cells at placement and 21 after the tree. The tree was the
same as release-1.2's, and the ``er_s8`` step gave one level:

.. code-block:: text

   cts_budgets: 113 er_s8 registers
   cts_budgets: er_s8 clock level 1 on 14 leaves, median arrival 390.9 ps (tree 367.6, target 397.6)

The first sign-off run failed on this build:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 330 s
         fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at 91.194 20.943 um, ...
   FAIL  drc          2 of 8 items passed, 678 s
         fail rule/M2.S.2: 1 of 'Min. spacing between two M2' ...
         fail rule/M2.S.6: 417 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
   ERROR routing      5 of 6 items passed, 679 s
   SIGNOFF FAIL hawkbit_tac (not signed off): 25 passed; failed: routing, ir, drc, lvs

The routing and IR runs were stopped by hand (exit -15) while the
records of that build were being stopped, so they give no finding. The
LVS and DRC findings are M2 shapes.

The five named places are at unchanged RVT flops. The ECO session had
written its database after the extraction, which rewrites the wires: the
routed database holds 3,271,931 wire entries and the ECO database
602,391, and 15 M2 shapes of it did not reach the GDS. The ECO now
writes only its moves and applies them in a session of its own (section
2.3, commit 5de47c5). The clone took that commit by ``git pull`` and was
built again from the ECO stage, whose key alone had changed, and its
moves gave the same 88 swaps and the same band. The routed database
keeps its 3,271,931 wire entries through the ECO.

3.2 Estimate against extraction
-------------------------------

The trace of section 1 was repeated on the databases of release-1.3. The
following table gives the worst slack of each arithmetic stage (ps) with
the skew of its worst path, on the placement estimate after the tree and
after routing, on the sign-off rules' extraction of the routed database,
and on the ECO database. The last two columns are the ECO's own
extractions.

.. table::

   ======== ================ ================ ================ ================
   Stage    4_3 estimate     5_2 estimate     5_2 extracted    5_3_eco extracted
   ======== ================ ================ ================ ================
   bl_s0    142.1 (+2.5)     142.1 (+2.5)     132.3 (+4.3)     132.3 (+4.3)
   bl_s1    163.3 (-0.4)     163.3 (-0.4)     160.7 (-1.9)     160.7 (-1.9)
   bl_s2    151.6 (+10.8)    151.6 (+10.8)    147.0 (+6.9)     147.0 (+6.9)
   bl_s4    142.7 (-2.1)     142.7 (-2.1)     145.5 (+1.2)     145.5 (+1.2)
   eq_s6    141.1 (+1.6)     141.1 (+1.6)     117.4 (-7.3)     128.0 (-13.2)
   eq_s7    140.1 (-2.4)     140.1 (-2.4)     145.4 (-11.1)    145.4 (-11.1)
   sl_s8    245.9 (-1.0)     245.9 (-1.0)     245.3 (-0.6)     245.3 (-0.6)
   er_s8    92.6 (-4.4)      92.7 (-4.4)      95.5 (-7.5)      132.3 (-2.7)
   er_s9    140.7 (-21.1)    140.7 (-21.1)    139.0 (-21.3)    139.0 (-21.3)
   er_s10   165.5 (-0.9)     165.5 (-0.9)     168.4 (-1.4)     168.4 (-1.4)
   er_s12   154.8 (+4.2)     154.8 (+4.2)     156.3 (+2.1)     156.3 (+2.1)
   er_s13   177.7 (+0.1)     177.7 (+0.1)     186.1 (-0.6)     186.1 (-0.6)
   rs_s11   142.1 (-6.8)     142.1 (-6.8)     130.8 (-7.4)     130.8 (-7.4)
   rs_s12   146.9 (+10.8)    146.9 (+10.8)    154.7 (+12.9)    154.7 (+12.9)
   rs_s13   140.9 (+1.6)     140.9 (+1.6)     134.1 (+2.1)     134.1 (+2.1)
   rs_s14   184.3 (-0.8)     184.3 (-0.8)     176.3 (-1.4)     176.3 (-1.4)
   lane_s0  145.7 (-30.7)    145.7 (-30.7)    154.7 (-31.2)    154.7 (-31.2)
   lane_s1  152.7 (+1.8)     152.7 (+1.8)     151.4 (+3.1)     151.4 (+3.1)
   lane_s2  144.0 (-1.3)     144.0 (-1.3)     134.2 (+0.0)     134.2 (+0.0)
   lane_s3  143.1 (+0.3)     143.1 (+0.3)     132.6 (+0.8)     132.6 (+0.8)
   ======== ================ ================ ================ ================

Nothing changed between the tree stage and detailed routing on the same
estimate, where ``sl_s8`` had gained 44.1 ps in release-1.2. ``sl_s8``
reads 245.9 ps on the estimate and 245.3 ps extracted, against 200.9 and
267.6 ps in release-1.2, and ``er_s8`` 92.6 and 95.5 ps. The estimate
still reads ``eq_s6`` 23.7 ps high and the lanes' last two stages about
10 ps high, as in release-1.2, and the cause of that was not traced. The
ECO reads the extraction, so that difference does not reach the band.
The FF hold of the ``er_s8`` registers is 20.4 ps after the ECO (12.2 ps
on the tree-stage estimate), and of ``er_s9`` 19.4 ps.

3.3 Timing ECO
--------------

The ECO of run release-1.3 gave the following lines.

.. code-block:: text

   eco: eq_s6     117.4 to  128.0 ps, round 1, 4 to SLVT, 20 to LVT
   eco: er_s8      95.5 to  115.2 ps, round 1, 33 to SLVT, 4 to LVT
   eco: er_s8     115.2 to  132.3 ps, round 2, 6 to LVT, 21 to SLVT
   LVT to SLVT                 58
   RVT to LVT                  30
   set back for floors          0
   SLVT cells                 291 of 69341 logic cells, cap 20%
   worst setup            20.4 to 20.4 ps (func, SS and FF)
   worst hold             4.1 to 4.1 ps (func, SS and FF)
   eco: band 128.0 ps (eq_s6) to 245.3 ps (sl_s8), 117.3 ps
   eco: 88 moves written to 5_3_eco.swaps.tsv in 135 s
   eco_apply: 88 moves on 5_2_route.odb, 5_3_eco.odb written
   eco_check: PASS, 14277 checks of 27856 endpoints keep their floors (shift.sdc, SS and FF)

No stage lay above 270 ps, so the ECO made no recovery move.

3.4 Band by stage
-----------------

The band record (``scripts/band_record.tcl``, mode func, sign-off
extraction, SS) gives the following worst slack of each arithmetic stage
(ps) on the signed-off databases of both releases.

.. table::

   ======== ============ ============
   Stage    release-1.2  release-1.3
   ======== ============ ============
   bl_s0    130.8        132.3
   bl_s1    157.8        160.7
   bl_s2    145.6        147.0
   bl_s4    143.9        145.5
   eq_s6    119.7        128.0
   eq_s7    156.6        145.4
   sl_s8    267.6        245.3
   er_s8    78.1         132.3
   er_s9    144.5        139.0
   er_s10   162.9        168.4
   er_s12   157.6        156.3
   er_s13   184.4        186.1
   rs_s11   130.4        130.8
   rs_s12   155.8        154.7
   rs_s13   130.9        134.1
   rs_s14   178.4        176.3
   lane_s0  159.0        154.7
   lane_s1  150.3        151.4
   lane_s2  138.3        134.2
   lane_s3  136.4        132.6
   span     189.5        117.3
   ======== ============ ============

.. code-block:: text

   BAND PASS: arithmetic stages span 128.0 ps (eq_s6) to 245.3 ps (sl_s8), 117.3 ps against a 150 ps band

The span fell by 72.2 ps. The floor rose 49.9 ps, from ``er_s8`` (now
132.3 ps, 54.2 ps up by the clock level and the ECO) to ``eq_s6`` (128.0
ps, 8.3 ps up by the ECO), and the top fell 22.3 ps at ``sl_s8`` (the
recovery slew pass). Without the ECO the routed database of release-1.3 spans 95.5 ps
(``er_s8``) to 245.3 ps, 149.8 ps.

4. Sign-off figures
===================

After the ECO change, ``signoff run --record`` gave SIGNOFF PASS with 28
checks and renewed ``runs/signoff.csv`` (commit 551fe34). The clone took
that commit, and ``make signoff`` then gave SIGNOFF PASS with 29 checks,
the record compared, and ran the records. ``signoff run --release``,
with its own output folder, gave SIGNOFF PASS with 29 checks. The
following table gives the slack of both modes (ps).

.. table::

   ======= ============ ============ ============ ============ ============ ============
   Mode    setup SS     setup TT     setup FF     hold SS      hold TT      hold FF
   ======= ============ ============ ============ ============ ============ ============
   func    +19.5        +128.6       +185.8       +33.7        +16.6        +4.1
   shift   +5,026.9     +5,318.1     +5,471.4     +33.7        +16.6        +4.1
   ======= ============ ============ ============ ============ ============ ============

Setup at SS fell from +27.2 ps (release-1.2) to +19.5 ps and hold at FF
from +5.3 to +4.1 ps. Both stay above release-1.1's +16.1 and +2.5 ps.
The ECO moved neither figure: it read +20.4 ps setup and +4.1 ps hold on
its own extraction before and after its moves, so the change of setup
was there before the ECO.

The other figures of run release-1.3, against release-1.2, are given in
the following table.

.. table::

   ================================ ================== ==================
   Figure                           release-1.2        release-1.3
   ================================ ================== ==================
   cell area (sign-off)             10,074.1 um2       10,073.3 um2
   logic, buffers and inverters     5,968.9, 491.9     5,969.0, 485.4
   clock tree, hold buffers         220.6, 87.3        222.2, 91.3
   hold buffers                     1,198              1,253
   LVT, SLVT share of cells         19.2%, 0.1% (98)   19.1%, 0.4% (291)
   leakage at TT                    1.0569 mW          1.0587 mW
   logic leakage at TT              20.4 uW            21.95 uW
   workload power                   57.4 mW            57.4 mW
   static IR drop                   1.39%              1.39%
   stock DRC markers                32,172             32,269
   start and routed utilization     55.30%, 57.3%      55.3%, 57.3%
   register fanout                  19                 19
   ================================ ================== ==================

Of the 291 SLVT cells, 58 come from the ECO and 233 from the swap stages
after placement and after the tree (98 in release-1.2). The swaps cost
1.5 uW of logic leakage at TT, against 1,031 uW in the SRAM views.

5. Liberty views
================

Each mode and corner now has a latest view (``.lib``, read with
``read_liberty -max``) and an earliest view (``.min.lib``, read with
``-min``) of the cell ``hawkbit_tac``. Their output arcs are timed on the
flat block with the sign-off SPEF at each load of the tables, so they
carry the output net's wire delay and the earliest arrival
(``scripts/handoff_liberty.tcl`` and ``handoff_liberty.py``). The
comparison of ``make handoff`` gave the following largest differences,
the view's slack less the block's (ps), on the views of run release-1.3.

.. table::

   ========================== ========== ==========
   Check                      SS         FF
   ========================== ========== ==========
   input setup and hold       0.00       0.00
   output, maximum delay      -0.45      -0.13
   output, minimum delay      +0.33      -0.14
   ========================== ========== ==========

.. code-block:: text

   Liberty views PASS against the flat block at SS, FF, within 5.0 ps
   MANIFEST: 28 views, BAND PASS: arithmetic stages span 128.0 ps (eq_s6) to 245.3 ps (sl_s8), 117.3 ps against a 150 ps band

The manifest names commit 551fe34 with a clean tree and SIGNOFF PASS.
The ``liberty`` row has left ``signoff/pending``. The views carry no
derates. With derates on both sides, the input checks of the release-1.2
views read up to 25.8 ps (SS) and 15.4 ps (FF) optimistic, because STA
does not derate check arcs (``doc/integration.rst``). The shift and TT
views were written and read back but not compared with the flat block.
Each Liberty session now reads the SPEF once for each of the seven
loads, so the hand-off took about 45 minutes.

6. What failed or was not checked
=================================

* The first sign-off run of release-1.3 failed LVS and DRC on M2,
  because the ECO wrote a database whose wires its own extraction had
  rewritten (section 3.1). The DRC markers were not traced one by one;
  they were gone on the rebuilt database. The flow was fixed and the
  clone was built again from the ECO stage.
* Drive changes in the ECO were tried (run eco-1) and taken out, because
  the incremental detailed route that they need went over the whole
  block. The ECO therefore sizes nothing, and a stage above the top could
  only be lowered by flavour swaps. No stage was above the top in
  release-1.3.
* The estimate still reads ``eq_s6`` about 24 ps and the last two lane
  stages about 10 ps above the extraction. The cause was not traced, and
  the pre-route RC was not changed. The ECO reads the extraction, so the
  band is judged on it.
* Why the tree put the erasure unit's leaves 25 ps early on the placement
  of release 1.2 was not traced. The fix is a fixed clock level on the
  ``er_s8`` registers, which the tree step measures and reports.
* DR-17's duplicated last gate and the word-0 leaf are still not done.
  The band is not run at FF, and capture mode is not timed. SRAM figures
  rest on the typical-only view.
