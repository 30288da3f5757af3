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
