.. ======================================================================
.. release_1_2.rst : release 1.2 build, area and leakage recovery
.. ======================================================================

==========================================
Run release-1.2: release 1.2 of the block
==========================================

Release 1.2 brings the block back to its planned starting utilization
on the fixed outline, without a change to the RTL. Synthesis may now use
the kit's complex gates that exist only in fractional drives, two
scripted stages take cells back to RVT and smaller drives where the
slack allows, and the SRAM clock buffers are fed one level higher in the
tree. Every figure below names the run that made it.

1. Measurement before the change
================================

1.1 Runs measured
-----------------

The databases of release-1 and release-1.1 were not kept, so both were
rebuilt from clean clones for this measurement:

* run rel-1.1r, commit 109a744 (tag ``v1.1``) at NUM_CORES = 7 with ``make
  final``, then the sign-off command;
* release-1, commit 8090e89 at NUM_CORES = 8, to the floorplan only.

Run rel-1.1r repeated release-1.1's synthesis (104,460 cells) and its
hold buffers (1,702) exactly. Its sign-off figures are in section 4.
The tables come from ``scripts/area_record.tcl``, which charges a cell
without a unit of its own (a synthesis or repair cell) to the unit of
the cells that it drives, and from ``scripts/hold_record.tcl``.

1.2 Area
--------

The following table gives the standard-cell area by class (um2, with
cells in parentheses) at the floorplan and after routing.

.. table::

   ========================= ================ ================ ================
   Class                     release-1 start  rel-1.1r start   rel-1.1r routed
   ========================= ================ ================ ================
   flip-flops                3,227.4 (8,854)  3,301.4 (9,057)  3,301.4 (9,057)
   clock gates               2.1 (8)          2.1 (8)          2.1 (8)
   clock tree                0                0                224.4 (1,066)
   hold buffers              0                0                124.1 (1,702)
   buffers and inverters     306.1            310.6            538.1 (9,689)
   combinational logic       6,319.4          6,372.9          6,373.2
   taps (fill at routing)    105.2            105.2            9,864.1
   starting utilization      56.53%           57.01%
   ========================= ================ ================ ================

Release 1.1 added 203 flip-flops (the launch and reset copies, 74 um2)
and 58 um2 of logic and buffers, which took the starting utilization
from 56.53% to 57.01%. The largest units after routing in rel-1.1r were
the solver (2,716.6 um2), the equalizer (1,363.9), the erasure unit
(932.9), the baseline (732.2) and each of the four lanes (726 to 732).

1.3 Slack at placement
----------------------

At placement (rel-1.1r, SS, mode ``func``, ideal clocks), 8,335 of the
9,057 register data pins had more than 200 ps of setup slack, with a
median of 381 ps. By the worst slack at their outputs, 44,280 logic cells
(5,536 um2, 87% of the logic area) and 8,574 buffers and inverters
(455 um2) lay on paths with more than 200 ps. The least slack was in the
capture and output buffer units (30.8 and 38.2 ps, port paths). The
recoverable area is therefore the mapping of the combinational logic,
not its registers or buffers.

1.4 Leakage
-----------

The following table gives the leakage at TT of rel-1.1r after routing.

.. table::

   ============== ======== ============ =======
   Source         Cells    Leakage (uW) Share
   ============== ======== ============ =======
   SRAMs          8        1,031.2      97.9%
   RVT logic      58,041   6.75         0.6%
   LVT logic      14,381   14.54        1.4%
   SLVT logic     51       0.50         0.05%
   ============== ======== ============ =======

The SRAM figure is the typical view's fixed value of 128.9 uW a macro. LVT
is 20% of the logic cells and two thirds of the logic leakage, so Vt
recovery can take back at most a few microwatts of the block's 1.05 mW.

1.5 Hold buffers and clock skew
-------------------------------

The following table gives the 1,702 hold buffers of rel-1.1r by the path
that they serve (``scripts/hold_record.tcl``).

.. table::

   ======================== ======= ==========
   Class                    Buffers Area (um2)
   ======================== ======= ==========
   SRAM inputs              811     59.1
   scan links               317     23.1
   crossings clk, csr_clk   295     21.5
   ports                    225     16.4
   functional, clk          54      3.9
   ======================== ======= ==========

Skew between communicating units sets few of them. After routing the
registers of the equalizer and the erasure unit had median clock
arrivals at SS of 347.8 and 348.5 ps, and no capture register of the
erasure unit was clocked more than 27.9 ps before a launch register of
the equalizer. The 70 ps that release 1.1 gave for ``er_s8`` counted the
5% early and late derates on the two clock paths, which have no common
path after the root. The SRAM inputs are the cause. At global route
(FF) each SRAM clock pin was reached 16 to 26 ps after the median
register that writes it, and the SRAM's hold time is 50 ps at every
corner.

2. Changes
==========

2.1 Cell list
-------------

The platform keeps every fractional drive (xp33 to xp67, x1p5) out of
synthesis and repair, to ease congestion. That also removes every
function that exists only in such a drive, among them NAND4, the three-
and four-input AOI and OAI gates, MAJI and HA, so ABC builds each of
them from two or three simpler cells. Two cell lists were tried from
synthesis to the floorplan.

.. table::

   ========= ============================================ ============ =============
   Run       Cells allowed                                Start (um2)  Utilization
   ========= ============================================ ============ =============
   rel-1.1r  platform list                                10,092.2     57.01%
   lib-1     every fractional drive                       8,785.9      52.27%
   lib-2     functions that exist only in fractional      9,622.1      55.30%
             drives, HB delay cells excluded
   ========= ============================================ ============ =============

Run lib-1 (commit 1f062ed) was placed as well, with the worst setup slack
at +37.3 ps, and it took 1,306 um2 of logic out of every unit. Its
starting utilization lies 3.7 points under the plan, outside the
floorplan check's one point, so the outline would have been too large
for it. Run lib-2 keeps the platform's reason for the fractional drives
of functions that have a full drive and admits only the functions that
have none. It is the list of ``flow/config.mk``. The HB delay cells are
kept out of synthesis, which used 3,607 HB1xp67 as buffers in lib-1.

2.2 Recovery stages
-------------------

``flow/scripts/recover.tcl`` runs after each band swap stage, as
``3_7_place_recover`` (floor 200 ps, ideal clocks) and
``4_3_cts_recover`` (floor 150 ps, propagated clocks), each saving a
database. It fixes the registers, clock-tree cells and hold buffers,
lets ``repair_timing -recover_power`` take cells to RVT and smaller
drives, and then sets back every moved cell whose own paths fell under
the floor, every moved cell in the fan-in of an endpoint under the floor
that lost more than 1 ps (side loads included), and, after the tree,
every moved cell in the fan-in of a hold endpoint at FF that fell under
its repair margin. The resizer does not keep the margin that it is
given. On release-1.1's placement it took the worst setup slack from
30.8 to 15.4 ps, and on the first build of this release the side loads
of moved cells took it from 32.9 to 24.5 ps, which the stage's own check
stopped. The fan-in rule was added for that.

2.3 SRAM clock
--------------

``flow/scripts/cts_budgets.tcl`` now feeds each SRAM's clock buffer from
two levels above the nearest register leaf (``TAC_SRAM_CLOCK_LEVELS``),
one buffer stage earlier than before. Run cts-1 took rel-1.1r's placed
database through the clock tree and global route with only this change.

.. table::

   ================================= =========== ===========
   Figure (global route)             rel-1.1r    cts-1
   ================================= =========== ===========
   hold buffers after the tree       1,482       1,035
   hold buffers in all               1,702       1,147
   SRAM inputs                       811         442
   crossings clk, csr_clk            295         132
   worst hold at FF (SRAM, others)   24.2, 12.0  24.8, 11.9
   worst setup (flow, SS)            +1.2        +1.1
   band after the tree               197.9       192.6
   ================================= =========== ===========

The skew between the equalizer and erasure leaves was left as it is,
since it sets 54 of the hold buffers at most and its median is under
1 ps.

3. Build
========

Run release-1.2 is a clean clone of the release, built by ``make final``
at NUM_CORES = 7 with the lock folder beside it. The clone was taken at
commit 4703a7d, whose first placement stopped in the recovery stage's
own check (section 2.2), and it was brought forward by ``git pull`` to
commits 5639130 (the fan-in rule) and 3437f58 (the SRAM clock) before
its placement and clock tree were built. Synthesis, floorplan and
global placement kept their stage keys, so they were not rebuilt. Later
commits changed only scripts, records and documents that no stage reads,
and ``make signoff``, the release commands and the hand-off ran in the
clone at those commits with nothing copied into its tree.

The stages printed the following lines.

.. code-block:: text

   3_6_place_vt       RVT to LVT 162; er_s8 42.8 to 120.0 ps
   3_7_place_recover  LVT to RVT and smaller drives kept after 1,858 set back
                      LVT share 19.05% to 18.36%, cell area 9763.5 to 9754.2 um2
                      leakage at TT 1047.892 to 1047.526 uW, worst setup 32.9 to 32.9 ps
   4_1_cts            Inserted 1013 hold buffers
   4_2_cts_vt         RVT to LVT 533, LVT to SLVT 96; er_s8 40.3 to 75.4 ps, round 5 undone
   4_3_cts_recover    LVT to RVT 248, other drive 25, 1,603 set back
                      LVT share 19.64% to 19.28%, cell area 10048.3 to 10047.6 um2
                      leakage at TT 1051.610 to 1051.447 uW, worst hold at FF 10.7 to 10.7 ps
   5_1_grt            Inserted 185 hold buffers, no overflow on any layer
   5_2_route          0 violations

At global route the band was 35.6 ps (``er_s8``) to 220.2 ps (``sl_s8``),
184.5 ps, with no overflow. Detailed routing was started from there.

4. Results
==========

The following table sets run release-1.2 against release-1.1. Timing,
power, IR drop and DRC are the sign-off command's; the rest are the
project's records. The figures of release-1.1 are those of its own run,
which rel-1.1r repeated exactly.

.. table::

   ============================== ========================== ==========================
   Figure                         release-1.1                release-1.2
   ============================== ========================== ==========================
   starting utilization           57.01%                     55.30%
   routed utilization             59.1%                      57.3%
   cell area (sign-off)           10,565 um2                 10,074 um2
   cells after synthesis          104,460                    101,912
   placed logic cells             72,514                     69,313
   flip-flops                     3,301.4 um2 (9,057)        3,301.4 um2 (9,057)
   combinational logic            6,373.2 um2                5,968.9 um2
   buffers and inverters          538.1 um2                  491.9 um2
   clock tree                     224.4 um2 (1,066)          220.6 um2 (1,024)
   hold buffers                   1,702 (124.1 um2)          1,198 (87.3 um2)
   leakage at TT (sign-off)       1.0588 mW                  1.0569 mW
   logic leakage at TT            21.8 uW                    20.4 uW
   workload power                 57.8 mW                    57.4 mW
   LVT share                      19.8%                      19.2%
   SLVT share                     0.1% (51)                  0.1% (98)
   setup func SS/TT/FF            +16.1/+134.6/+189.2 ps     +27.2/+134.8/+192.1 ps
   hold func SS/TT/FF             +26.3/+15.0/+2.5 ps        +33.7/+17.9/+5.3 ps
   setup shift SS/TT/FF           +4,980.7/+5,275.3/+5,418.8 +5,030.1/+5,320.7/+5,478.8
   hold shift SS/TT/FF            +26.3/+15.0/+2.5 ps        +33.7/+17.9/+5.3 ps
   band                           84.3 to 295.4 ps, 211.1    78.1 to 267.6 ps, 189.5
   largest datapath fanout        21                         19
   static IR drop                 1.38%                      1.39%
   wire length                    366,547 um                 357,945 um
   DRC (stock markers)            0 (30,366)                 0 (32,172)
   ============================== ========================== ==========================

Area by unit after routing moved most in the solver (2,716.6 to 2,594.2
um2), the equalizer (1,363.9 to 1,296.2) and the erasure unit (932.9 to
885.0), all of it in their combinational logic. The logic leakage is the
sum of the RVT, LVT and SLVT rows of ``scripts/area_record.tcl``.

The following table gives the band by stage (ps, SS, mode ``func``,
sign-off extraction).

.. table::

   ======== ========== ==========     ======== ========== ==========
   Stage    1.1        1.2            Stage    1.1        1.2
   ======== ========== ==========     ======== ========== ==========
   bl_s0    133.9      130.8          er_s12   208.6      157.6
   bl_s1    219.8      157.8          er_s13   243.3      184.4
   bl_s2    144.3      145.6          rs_s11   138.7      130.4
   bl_s4    160.1      143.9          rs_s12   164.9      155.8
   eq_s6    144.3      119.7          rs_s13   138.9      130.9
   eq_s7    171.9      156.6          rs_s14   197.6      178.4
   sl_s8    271.6      267.6          lane_s0  295.4      159.0
   er_s8    84.3       78.1           lane_s1  167.8      150.3
   er_s9    116.9      144.5          lane_s2  164.2      138.3
   er_s10   231.1      162.9          lane_s3  152.3      136.4
   ======== ========== ==========     ======== ========== ==========

The recovery after the tree lowered the stages above 150 ps, and the
faster mapping moved the point broadcast of ``lane_s0`` off the top.
Without ``er_s8`` the arithmetic stages span 119.7 to 267.6 ps, 147.9
ps. Two stages still lie apart. ``er_s8`` is the erasure unit's error
rounding, whose capture registers are now clocked 26.5 ps (median) and
up to 45.3 ps before the equalizer registers that launch into them, so
it lost what the swap gave it after the tree (75.4 ps estimated, 78.1 ps
extracted). ``sl_s8`` rose from 200.9 ps on the estimate after the tree,
where recovery holds every moved cell at 150 ps, to 267.6 ps extracted,
so the recovery floor after the tree did not reach it.

5. Sign-off, records and hand-off
=================================

The release commands ran in the clone in this order.

1. ``make signoff`` at commit 8d9133c. The sign-off command gave
   ``SIGNOFF FAIL hawkbit_tac (not signed off): 28 passed; failed:
   record``, because four figures moved from release 1.1's record by
   more than 2% (cell area 10,074 against 10,565 um2, synthesized cells
   101,912 against 104,460, wire length 357,945 against 366,547 um, and
   2,058 excepted endpoints against 2,056). Every other check passed.
   The records then ran on the same database.
2. ``signoff run --record`` at commit 1c6d468, into a folder of its own:
   ``SIGNOFF PASS hawkbit_tac: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record``. Its ``runs/signoff.csv``
   was committed (643b069), and the clone took that commit by ``git
   pull`` with the file restored first, so its tree stayed clean.
3. ``signoff run --release`` at 643b069, into a folder of its own:
   ``SIGNOFF PASS hawkbit_tac: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults``, the lock and the record compared.
4. ``signoff run`` at 643b069 into the default folder, which the hand-off
   reads, and ``HANDOFF_RUN=release-1.2 make handoff``.

``make records`` ran once, inside ``make signoff``, on the database that
every later command judged. It was not repeated after the ``--record``
run, whose extraction it would have read in place of an equal one.

.. code-block:: text

   BAND FAIL: arithmetic stages span 78.1 ps (er_s8) to 267.6 ps (sl_s8), 189.5 ps against a 150 ps band
   FANOUT PASS: no datapath register drives more than 24 loads
   CLOCK PASS: both trees built and apart, every sink timed
   VT PASS: SLVT holds 0.1% of the cells, limit 25.0%
   UTILIZATION PASS: final utilization 57.3%, every pin on its edge
   CHECK PASS: floorplan, pins, scan chains and layers
   HOLD PASS: 1198 hold buffers classified
   AREA PASS: 2_floorplan.odb, 67636 cells in 31 units, table equal to the block
   AREA PASS: 3_place.odb, 70547 cells in 30 units, table equal to the block, 9055 of 9057 register data pins timed
   AREA PASS: 6_final.odb, 163175 cells in 30 units, table equal to the block, 9057 register clock pins timed
   SCAN CENSUS PASSED  9057 registers, 9053 on chains, 4 off with reasons
   SCAN FLUSH PASSED  16 chains, 1245 clk cycles
   SCAN SDF PASSED  SS 16 chains in 1018 s, FF 16 chains in 1030 s
   XPROP PASSED  13 outputs, 845 samples, 64 reads
   records: failed: band

The floorplan check now passes at 55.30%, so the utilization item left
``signoff/pending``. The hold buffers of release-1.2 serve the SRAM inputs
(409), the ports (226), the scan links (257), the crossings (273) and
functional paths on ``clk`` (33).

The hand-off wrote 22 views and the manifest, which names commit 643b069
with a clean tree:

.. code-block:: text

   Run           release-1.2
   Sign-off      SIGNOFF PASS (signoff 1.6d)
   Commit        643b069e3da730292fe0deb444e7cc8166c60000, tree clean
   Band          BAND FAIL: arithmetic stages span 78.1 ps (er_s8) to 267.6 ps (sl_s8), 189.5 ps against a 150 ps band
   Liberty       Liberty views FAIL against the flat block, 13 findings
   handoff: Liberty comparison open, listed in signoff/pending

 Its new Liberty check (``scripts/handoff_compare.tcl``)
timed the func views at SS and FF alone and the flat block on the
sign-off extraction. Every input check agreed to 0.01 ps, and 13 output
checks differed by more than 5 ps:

.. code-block:: text

   FAIL SS det outputs min: view +146.54 ps, block +126.46 ps, largest difference +25.20 ps at det_tdata[15]
   FAIL SS scan outputs min: view +92.17 ps, block +66.46 ps, largest difference +32.57 ps at scan_out[9]
   FAIL FF det outputs max: view +253.27 ps, block +252.57 ps, largest difference +13.64 ps at det_tlast
   Liberty views FAIL against the flat block, 13 findings

The model writer gives each output one arc, its latest, and understates
the wire delay and slew of the longer output nets. The item is listed in
``signoff/pending``, which the hand-off reads before it ends. The check
fails on the view of another corner or mode: given the SS view as the FF
view of release-1.1's hand-off, it printed ``FAIL FF view
hawkbit_tac.func.FF.lib holds library hawkbit_tac_func_SS`` and 24
findings, and given the shift view it failed on the library name.

6. What did not work or was not checked
=======================================

* The band still fails, at 189.5 ps. ``er_s8`` and ``sl_s8`` lie apart
  from the other stages, for the causes in section 4. The erasure unit's
  leaves moved from +0.8 ps (median, rel-1.1r) to -26.5 ps against the
  equalizer's in release-1.2, and the cause of that move was not traced.
* The recovery stages took back little: 0.37 and 0.16 uW of leakage and
  9.3 and 0.7 um2 of area. Logic is 2% of the block's leakage, and most
  of what the resizer moved fell under the floor and was set back. The
  area came from the cell list.
* The stock DRC markers rose from 30,366 to 32,172 with the complex
  gates. None is of a rule that stock blocks keep.
* Run lib-2 was made by ORFS alone with the cell list on its command
  line, to the floorplan. Run lib-1 was placed, and a later ``make band
  BAND_STAGE=3_place`` in its clone rebuilt part of its placement,
  because a variable on make's command line enters the stage keys. The
  target now takes the stage from the environment.
* The Liberty views fail their new check on the outputs and carry no
  derates (``doc/integration.rst``). They were not checked at an SoC top.
* The duplicated last gate of each launch copy (DR-17) and the word-0
  launch register on the baseline's leaf are still not done. The band is
  not run at FF, capture mode is not timed, and every SRAM path rests on
  the typical-only view.
