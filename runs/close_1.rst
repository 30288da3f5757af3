.. ======================================================================
.. close_1.rst : closing build with the band RTL and hold flow
.. ======================================================================

==========================================
Run close-1: band RTL, hold flow, sign-off
==========================================

Run close-1 was built in a clean clone of commit c917bef at NUM_CORES = 8.
``make final`` built every stage from synthesis to GDS. The clone was then
brought to commit 8090e89, whose commits changed only records and
documents (the stage keys were checked and stayed the same), and
``signoff run signoff/hawkbit_tac.toml --record`` and ``make records``
were run on the result. Against run final-1 it holds the RTL of attempt 3
of the band work (``band_3.rst``), the hold margins and the scan relink of
run hold-3 (``hold.rst``) and the fixed outline.

Implementation
--------------

The figures of the build are listed in the following table.

.. table::

   ================================ =========================== ===========================
   Figure                           close-1                     final-1
   ================================ =========================== ===========================
   cells after synthesis            103,564 (9,017 registers)   103,205 (8,897 registers)
   placed standard cells            71,599, 10,411 um2          75,049, 10,613 um2
   starting utilization             56.5%                       56.1%
   final utilization                58.5%                       59.3%
   hold buffers, tree / GRT         1,379 / 140                 5,415 / 308
   global-route overflow            0 (M2 38.4%, M3 27.6%)      0 (M2 38.3%, M3 27.9%)
   detailed-route violations        0 after eight passes        0 after six passes
   wire length, vias                363,029 um, 726,203         359,677 um, 736,517
   detailed routing                 46 min, 24.5 GB             47 min, 24 GB
   ================================ =========================== ===========================

Synthesis took 4 minutes, floorplan 1, placement 5, the clock tree 5,
global routing 6 and the final report 3. The outline is the fixed one,
and the floorplan check passed on it.

Sign-off
--------

The sign-off command gave SIGNOFF PASS with 27 checks passed. Lock,
frozen, antenna, rebuilt, levels and faults had nothing to judge, and the
record check wrote ``runs/signoff.csv`` instead of comparing. The slack
figures of both modes at each corner are listed below. A second pass with
``--release`` on the same database, once ``signoff.csv`` was written, gave
SIGNOFF PASS with 28 checks, the record check comparing.

.. table::

   ========================= ============ ============ ============
   Figure (ps)               SS           TT           FF
   ========================= ============ ============ ============
   setup, func               +17.2        +133.4       +191.0
   hold, func                +37.8        +18.1        +0.3
   setup, shift              +5,012.8     +5,276.4     +5,416.7
   hold, shift               +37.8        +18.1        +0.3
   ========================= ============ ============ ============

The least hold slack is on the SRAM write data at FF
(``u_erasure.out_wdata[29]`` through three hold buffers to
``u_out_bank[0].u_ram.u_macro/wd_in[29]``, +0.3 ps). The 25 ps margin at
global route covered the gap to the extracted timing there with nothing
to spare, as the gap of 23.4 ps in final-1 had suggested. These paths rest
on the typical-only SRAM view.

.. table::

   ===================================== ==========================
   Figure                                Value
   ===================================== ==========================
   clock arrival at SS, clk / csr_clk    320.4 / 347.6 ps (mean)
   clock skew, port skew, clock slew     57.3 ps, 29.1 ps, 26.6 ps
   workload power                        57.2 mW (40.8 mW in SRAMs)
   static IR drop                        1.35% (9.44 mV), limit 2%
   DRC beyond stock rules                0 (31,116 stock markers)
   coverage                              99.9% lines, 98.8% branches
   mutants                               28 of 30, 17 of 20 in control
   ===================================== ==========================

Records
-------

The project's records on the routed database are listed below.

.. table::

   ============== ========== =========================================================
   Record         Result     Figure
   ============== ========== =========================================================
   band           FAIL       39.1 ps (bl_s0) to 283.0 ps (er_s11), 243.9 ps against 150
   fanout         PASS       at most 18 loads
   clock          PASS       clk 290 to 347 ps at SS, csr_clk +27.2 ps
   vt             PASS       SLVT 0%
   utilization    PASS       56.5% starting, 58.5% final, pins on their edges
   floorplan      PASS       fixed outline, keep-outs, pins, chains, layers
   hold           PASS       1,519 hold buffers, 110.7 um2, 106.5 nW at TT
   chains         PASS       8,850 flops on 16 chains, 4 synchronizer flops off
   scan_sdf       PASS       16 chains at SS and FF, 9,797 cells annotated, no window miss
   xprop          PASS       13 outputs known after reset in 845 samples
   ============== ========== =========================================================

The band record on final-1's routed database, with the same register
map, spans 54.6 ps (er_s8) to 348.2 ps (bl_s2), 293.5 ps. Close-1 narrows
that by 50 ps and still misses the 150 ps band. Its low end is the
word-0 basis step of the decay loop in bl_s0 (rne(d, 1) from the solver's
decay estimate, a ripple of nine OR gates, with the solver's clock 68 ps
later than the baseline's), then er_s8 (48.2 ps) and rs_s13 (62.8 ps),
the squarer stages. Its high end is er_s11 and the other copy and tag
stages (lane_s0 244.2, eq_s5 266.0), whose worst path is the reset from
``scan_mode`` through the reset multiplexer and its buffer tree, and which
hold no arithmetic to take.

The hold buffers by class are given in the following table.

.. table::

   ======================== ======= ========== ============
   Class                    Buffers Area (um2) Leakage (nW)
   ======================== ======= ========== ============
   SRAM inputs              843     61.45      58.42
   ports                    170     12.39      11.62
   scan links (SI)          268     19.54      18.98
   crossings clk, csr_clk   169     12.32      12.75
   functional, clk          69      5.03       4.77
   total                    1,519   110.74     106.54
   ======================== ======= ========== ============

Final-1 held 5,723 hold buffers (417.2 um2, 405.4 nW), 4,214 of them on
scan links.

The SDF-annotated shift took 26 and 28 minutes at SS and FF. Its least
SI hold margin was 73.7 ps at SS and 29.3 ps at FF, without derates or
uncertainty. Every record but the band passed, so ``make records`` exited
with the band as its one failure.

Not run here: the band at the fast corner, timing in capture mode, and
the gate-level simulations at TT.
