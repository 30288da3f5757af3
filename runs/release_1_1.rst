.. ======================================================================
.. release_1_1.rst : release 1.1 build, band closure and release bars
.. ======================================================================

=========================================
Run release-1.1: release 1.1 of the block
=========================================

Run release-1.1 built the block for release 1.1 in a clean clone of
commit 795156f at NUM_CORES = 7 with ``make final``. Detailed routing
finished, and fill then stopped with DPL-0050 (no fillers for SLVTN),
since the detailed placer fills each gap with cells of its neighbours'
implant. Commit 0472aa1 made fill a stage of its own that reads
``flow/fill.mk`` with the SLVT fill added. The clone was brought to that
commit, whose change leaves every earlier stage key as it was, so
``make final`` went on from the routed database. The release commands
then ran on that database:

1. ``signoff run signoff/hawkbit_tac.toml --record``, which renewed
   ``runs/signoff.csv``, then ``make records``. These are the two steps of
   ``make signoff``, with the record written instead of compared.
2. ``make handoff`` with ``HANDOFF_RUN=release-1.1``.
3. ``signoff run signoff/hawkbit_tac.toml --release`` into a folder of
   its own.

An earlier clone, run rel-1.1a (commit eda7620, without the kept output
word and the whole-cone top moves), was routed too and stopped at the same fill
step. Its tree-stage figures are quoted below where they decided a
change.

Changes since release-1
-----------------------

* RTL. One registered copy of the core reset in each of the baseline,
  equalizer, slicer, residual, erasure and fit-lane units, clocked by the
  ungated clock (DR-16, DR-18). The word-0 basis step as a kept
  prefix-tree increment. Launch copies for the erasure unit
  (``eq_s7_erase``, ``er_s8_error_p0`` and ``_p1``) and for the point
  square (``rs_s12_point_sq_p0`` and ``_p1``). The corrected quad kept
  apart from its look-ahead copy, and the output word kept apart from
  ``er_s12_early``. Bench, coverage and mutants pass, and the model is
  unchanged.
* Flow. SLVT is loaded but kept from synthesis, repair and the tree
  (``make vt-setup``). ``flow/scripts/band_vt.tcl`` runs as a stage after
  detailed placement (floor 120 ps) and after the tree (floor 140 ps, top
  260 ps), and fill has SLVT cells beside the swapped ones.
* Records. The band is timed in mode ``func`` on the sign-off extraction
  with stage classes (``runs/band_4.rst``).

Band swap
---------

The two swap stages printed the following lines.

.. code-block:: text

   3_6_place_vt   RVT to LVT 77, LVT to SLVT 11, RVT to SLVT 1, hold set back 0
                  SLVT share 0.00% to 0.02% of 69740 logic cells
                  leakage at TT 1048.924 to 1049.072 uW, cell area 10213.7 um2 unchanged
   4_2_cts_vt     RVT to LVT 411, LVT to SLVT 38, RVT to SLVT 1, LVT to RVT 1, smaller drive 35
                  SLVT share 0.02% to 0.07% of 72278 logic cells
                  leakage at TT 1052.138 to 1052.846 uW, cell area 10545.7 to 10545.5 um2
                  worst hold 12.0 ps (24.2 ps at the SRAM inputs) before and after
                  er_s8 80.5 ps, round 6 gained nothing and was undone
                  lane_s0 295.0 to 278.4 ps, 77 cells in its cones, 36 moved

After the tree the swap raised every floor stage but ``er_s8`` to 140 ps
or more (placement estimate). ``er_s8`` stopped at 80.5 ps.

Band by stage
-------------

The following table gives each stage's worst slack (ps) at SS in mode
``func``: release-1 and release-1.1 routed on the sign-off extraction,
release-1.1 at global route on the flow's estimate, and the worst reset
path of release-1.1.

   ======== ====== ========== ========== ========== ==========
   Stage    Class  release-1  1.1 GRT    1.1 routed 1.1 reset
   ======== ====== ========== ========== ========== ==========
   bl_s0    arith        39.2      116.0      133.9      465.7
   bl_s1    arith       166.6      205.2      219.8      429.2
   bl_s2    arith       123.7      123.9      144.3          -
   bl_s3    copy        282.2      357.6      376.4      419.8
   bl_s4    arith       152.9      145.3      160.1      508.1
   eq_s5    copy        346.9      497.5      498.4      582.4
   eq_s6    arith        80.4      131.7      144.3      581.4
   eq_s7    arith       167.4      143.8      171.9      581.4
   sl_s8    arith       259.4      241.6      271.6      550.5
   er_s8    arith        48.2       55.6       84.3      528.3
   er_s9    arith        73.0       91.6      116.9      559.6
   er_s10   arith       173.9      212.6      231.1      558.5
   er_s11   copy        335.9      537.4      557.0      557.0
   er_s12   arith       202.2      193.2      208.6      558.2
   er_s13   arith       286.4      222.9      243.3      527.8
   rs_s9    copy        260.5      447.7      455.0      455.0
   rs_s10   copy        286.9      439.8      450.2      450.2
   rs_s11   arith        81.5      121.0      138.7      467.8
   rs_s12   arith       141.7      135.1      164.9      555.0
   rs_s13   arith        62.8      118.6      138.9      607.0
   rs_s14   arith       185.7      177.0      197.6          -
   lane_s0  arith       244.2      277.4      295.4      488.5
   lane_s1  arith       165.8      142.7      167.8      410.1
   lane_s2  arith       148.1      148.3      164.2      411.5
   lane_s3  arith       113.3      132.3      152.3          -
   ======== ====== ========== ========== ========== ==========

The record reads:

.. code-block:: text

   release-1    BAND FAIL: arithmetic stages span 39.2 ps (bl_s0) to 286.4 ps (er_s13), 247.2 ps
   1.1 GRT      BAND FAIL: arithmetic stages span 55.6 ps (er_s8) to 277.4 ps (lane_s0), 221.8 ps
   release-1.1  BAND FAIL: arithmetic stages span 84.3 ps (er_s8) to 295.4 ps (lane_s0), 211.1 ps

The band is still missed, by 61.1 ps. Without ``er_s8`` and ``er_s9`` the
arithmetic stages would span 133.9 to 295.4 ps. The reset copies lifted
every reset path to 410 ps or more, so no stage's figure is a reset path
any longer.

Floor: ``er_s8`` (84.3 ps) is launched from ``eq_s7_erase[79]``, whose
output drives 10 loads (143 ps clock to output), through 13 gates into
``er_s8_error_p1``, and the capture clock of the erasure leaf arrives 70
ps before the launch clock of the equalizer leaf with no common path
credit. Its last gates are already LVT, and the swap found no path that
gained. Its partner ``er_s9`` (116.9 ps) still starts at a squarer copy
bit with a BUFx2 of 23 loads, because synthesis merged the duplicated
last gates of the copies (see below).

Top: ``lane_s0`` (295.4 ps) is set by ``pt_value`` into the lanes'
``lane_s0_value``, a broadcast through four buffers. It is a copy path in
an arithmetic stage, so neither a move of work nor sizing lowers it
without a delay, which the plan rules out. ``sl_s8`` (271.6 ps) follows.

Timing and layout
-----------------

The following table gives the sign-off figures (ps) of both runs.

.. table::

   ===================== ========================== ==============================
   Figure                release-1                  release-1.1
   ===================== ========================== ==============================
   setup func SS/TT/FF   +19.6/+132.9/+191.0        +16.1/+134.6/+189.2
   hold func SS/TT/FF    +37.8/+18.5/+0.3           +26.3/+15.0/+2.5
   setup shift SS/TT/FF  +5,016.3/+5,276.2/+5,416.9 +4,980.7/+5,275.3/+5,418.8
   hold shift SS/TT/FF   +37.8/+18.5/+0.3           +26.3/+15.0/+2.5
   worst hold path (FF)  SRAM write data            cap_tdata[8] to cap_s1_data[8]
   SLVT share            0.0%                       0.1% (51 of 72,514)
   LVT share             18.4%                      19.8%
   leakage (TT)          1.0568 mW                  1.0588 mW
   power (workload)      57.2 mW                    57.8 mW
   IR drop               1.35%                      1.38%
   hold buffers          1,519 (110.7 um2)          1,702 (124.1 um2)
   cells after synthesis 103,564                    104,460
   placed logic cells    71,599                     72,514
   cell area             10,411 um2                 10,565 um2
   utilization           56.5% / 58.5%              57.0% / 59.1%
   DRC (stock markers)   0 (31,111)                 0 (30,366)
   ===================== ========================== ==============================

Utilization is starting and final. The starting figure is now 57.01%,
0.01 points outside the floorplan check's one point around 56%, and it is
listed in ``signoff/pending``.

Sign-off, records and hand-off
------------------------------

``signoff run --record`` gave ``SIGNOFF PASS hawkbit_tac: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. The
lock was not compared in that run, since no lock folder lay beside the
clone. The ``--release`` run, with the lock folder in place, gave
``SIGNOFF PASS hawkbit_tac: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, the lock and the record compared.

The first ``make records`` ran on the clone as built. Its band, fanout,
clock, Vt, utilization and hold records passed or gave the figures
above, and three failed: the floorplan check on the starting
utilization of 57.01%, and the scan flush, SDF shift and four-state
simulations, whose cell models had no SLVT cells. The commit after
0472aa1 listed the utilization in ``signoff/pending`` (the floorplan
check keeps such an item open) and added the SLVT models. Those files
were copied into the clone, which left its tree different from commit
0472aa1 in these five files and ``runs/signoff.csv``, and ``make
records`` was run again:

.. code-block:: text

   BAND FAIL: arithmetic stages span 84.3 ps (er_s8) to 295.4 ps (lane_s0), 211.1 ps against a 150 ps band
   FANOUT PASS: no datapath register drives more than 24 loads
   CLOCK PASS: both trees built and apart, every sink timed
   VT PASS: SLVT holds 0.1% of the cells, limit 25.0%
   UTILIZATION PASS: final utilization 59.1%, every pin on its edge
   CHECK OPEN: starting utilization 57.01%, planned 56%, listed in signoff/pending
   HOLD PASS: 1702 hold buffers classified
   SCAN CENSUS PASSED  9057 registers, 9053 on chains, 4 off with reasons
   SCAN FLUSH PASSED  16 chains, 1245 clk cycles
   SCAN SDF PASSED  SS 16 chains in 1296 s, FF 16 chains in 1405 s
   XPROP PASSED  13 outputs, 845 samples, 64 reads
   records: failed: band

``make handoff`` wrote 21 views and the manifest from the database that
sign-off judged. The manifest notes the tree as not clean, for the files
above. The views are the same kinds as in release 1.0 (GDS of 98.0 MB,
LEF, both netlists, three SPEF, twelve Liberty and SDC files,
``exceptions.txt`` and ``band.txt``, now timed in mode ``func``).

What did not work or was not checked
------------------------------------

* The duplicated last gate of each launch copy (DR-17) was not achieved:
  flat synthesis merged the duplicated gates whatever keep attribute they
  carried, so the copies of one bit share one D net.
* The word-0 launch register was not moved to the baseline's clock leaf.
* The band is not run at FF. Capture mode is not timed.
* The first swap stage after the tree stopped the flow, because its check
  that no stage falls also caught the stage being recovered; this was
  fixed before the build (commit eda7620).
