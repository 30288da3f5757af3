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

The ECO writes ``5_3_eco.odb``, and ``flow/scripts/fill.tcl`` places the
fill on it. The stage has a key of its own and is rebuilt by ``make
signoff``.

The first version also gave a driver of eight or more loads on a floor
path the next drive, placed it with every other cell locked, and routed
its nets again incrementally. On release-1.2's routed database (run
eco-1) the detailed router took up the whole block again and was still
in the first half of its first pass after 8.5 minutes, at 26 GB, when it
was stopped. A flavour swap keeps the footprint and the pins, so it
needs no routing. Drive changes are therefore off (``TAC_ECO_DRIVES =
0``). The code that places and routes them stays, and it stops the stage
if the router leaves more violations than the routed database had.

Run eco-2 applied the ECO as released to release-1.2's routed database.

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
   eco: 5_3_eco.odb written in 153 s
   eco_check: PASS, 14281 checks of 27856 endpoints keep their floors (shift.sdc, SS and FF)
