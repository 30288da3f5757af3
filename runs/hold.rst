.. ======================================================================
.. hold.rst : hold buffers of the clock tree and global route
.. ======================================================================

=======================================================
Runs hold-2 and hold-3: hold buffers by the path served
=======================================================

Run final-1 carried 5,723 hold buffers (5,415 from the clock-tree stage,
308 from global routing), repaired to 25 ps of margin everywhere. Run
hold-2 took the placed database of final-1 (``3_place.odb``) through the
clock tree and global routing again with the flow described below, at
NUM_CORES = 4. Nothing was routed in detail, so every figure of hold-2 is
the global-route estimate. The classes come from
``scripts/hold_record.tcl``, which traces each ``hold<N>`` buffer forward
to the register, SRAM or port pins that it serves and back to its
startpoints.

1. Classes before the change
============================

The classes of final-1 are given in the following table. A buffer whose
cone reaches several classes is counted once, in the first class of the
order SRAM, port, scan, crossing, functional. Leakage is at TT.

.. table::

   ======================== ======= ========== ============
   Class (final-1)          Buffers Area (um2) Leakage (nW)
   ======================== ======= ========== ============
   SRAM inputs              818     59.63      56.44
   ports                    332     24.20      22.76
   scan links (SI)          4,214   307.20     298.99
   crossings clk, csr_clk   289     21.07      22.19
   functional, clk          69      5.03       4.92
   functional, csr_clk      1       0.07       0.07
   total                    5,723   417.21     405.37
   ======================== ======= ========== ============

Every hold buffer is a ``BUFx2_ASAP7_75t_R``.

2. Causes
=========

2.1 Margin
----------

The estimate at global route was compared with the sign-off timing of
final-1 (FF, func, extracted SPEF), one corner per session, endpoint by
endpoint. The figure is sign-off slack less estimated slack, so a negative
value is a miss that the margin must cover. The table is restricted to the
endpoints within 40 ps of hold slack at global route, since repair leaves
those near its margin.

.. table::

   ========================== ========= ========= =========
   Endpoint kind              Endpoints Median    Worst
   ========================== ========= ========= =========
   register D, clk            1,020     -0.9 ps   -7.6 ps
   register D, csr_clk        81        -0.1 ps   -10.9 ps
   scan SI, clk               6,495     -1.0 ps   -12.3 ps
   scan SI, csr_clk           314       -0.4 ps   -4.7 ps
   SRAM inputs                357       -6.9 ps   -21.2 ps
   crossing clk to csr_clk    25        -16.5 ps  -19.8 ps
   crossing csr_clk to clk    275       +18.1 ps  -1.7 ps
   ========================== ========= ========= =========

Over all endpoints within 150 ps the SRAM inputs reach -23.4 ps and the
paths from clk to csr_clk -21.9 ps. The 25 ps margin is therefore needed
at the SRAM inputs and on paths into csr_clk, while 12 ps covers every
other register input to within 0.3 ps. Route-1 had 15 ps at the SRAM inputs and missed by 6.5 ps,
which agrees with these figures.

2.2 Scan links
--------------

Scan was stitched by location after global placement, in strips that
ignore the clock tree. In final-1, 3,690 of the 8,714 scan links joined
flops on different leaves, often of different gated trees, and repair put
up to six buffers on such a link. With 25 ps of margin even a link within
one leaf failed, because an SDFHx1 has about 35 ps from clock to QN at FF
and its SI hold time and the 10 ps of uncertainty leave about 15 ps.

.. table::

   ============================= ============= ==========
   Scan links (final-1)          Same leaf     Other leaf
   ============================= ============= ==========
   no buffer                     3,690         1,731
   one buffer                    1,275         1,318
   two to six buffers            59            641
   ============================= ============= ==========

The estimate error at SI pins also follows the leaf. Within 40 ps of the
margin it was at worst -6.0 ps on links within one leaf and -12.3 ps on
links between leaves.

2.3 Crossings
-------------

``csr_clk`` rises with every second edge of ``clk``, so every crossing has
a hold check on the shared edge, and the constraints add the 20 ps of pin
skew that the SoC may leave (30 ps of hold uncertainty). The crossings
therefore need hold cover, and most are direct register-to-register paths
with only clock to Q as delay. Of the 289 crossing buffers, 247 served
paths from ``csr_clk`` to ``clk``, which sign-off found 18 ps better than
the estimate, and 40 served paths from ``clk`` to ``csr_clk``, which it
found 17 ps worse. The cause is the insertion of ``csr_clk``: the flow
matches it to ``clk`` on its placement estimate (384 against 385 ps at
SS), while sign-off has it 24 ps later (372 against 347 ps).

3. Changes
==========

The following settings and hooks were changed.

.. table::

   ================================ ===================================================
   File                             Change
   ================================ ===================================================
   ``flow/stages.mk``               HOLD_SLACK_MARGIN 12 (was 25); TAC_SRAM_HOLD_MARGIN
                                    and TAC_CSR_CAPTURE_HOLD_MARGIN 25
   ``flow/scripts/cts_budgets.tcl`` scan chains relinked by clock leaf after the tree;
                                    the SRAM inputs and paths from clk to csr_clk get
                                    the rest of their 25 ps as ``set_min_delay``
   ``scripts/hold_record.tcl``      new, counts hold buffers by class
   ================================ ===================================================

The extra margin is a minimum delay of 13 ps on the SRAM inputs and from
``clk`` to ``csr_clk``. Unlike a pin uncertainty, which OpenSTA did not
apply to the SRAM clock pins, it adds to the uncertainty and the library
hold time, and it leaves setup alone. The 4_cts.sdc written after the hook
carries it to the repair at global route. Sign-off reads its own
constraints, so it is not affected.

After the tree, the interior flops of each clock are dealt out to that
clock's chains leaf by leaf, west to east, and each chain visits its
leaves down its west half and up its east half, walking each leaf from
the flop nearest the last one. Every chain keeps its length, its clock and
its two end flops, so the scan ports and the chain lengths that the flush
test reads are unchanged.
The placement record ``scan_chains.tsv`` is left as it is, because the
floorplan check traces the chains on the placed database against it, and
the order after the tree is written to ``scan_chains_cts.tsv``.

No lockup latch was placed. After relinking, 493 links cross leaves, and
at global route 410 of them had no hold buffer, 73 had one or two, nine
had three and one had four. A DLLx1 takes the area of three BUFx2, and the
floorplan check traces chains through buffers and inverters only.

A first trial (hold-1) ordered the flops of each leaf by height alone. It
gave 1,322 hold buffers but 27,137 um of scan links, against 22,161 um in
final-1. The walk from the nearest flop brought that to 17,876 um with the
same 493 links between leaves.

4. Results
==========

The classes of hold-2 at global route are given below, against final-1's
at the same stage.

.. table::

   ======================== ============== ================ ================
   Class                    Buffers        Area (um2)       Leakage (nW)
   ======================== ============== ================ ================
   SRAM inputs              818 / 784      59.63 / 57.15    56.44 / 54.08
   ports                    332 / 217      24.20 / 15.82    22.76 / 14.80
   scan links (SI)          4,214 / 124    307.20 / 9.04    298.99 / 8.74
   crossings clk, csr_clk   289 / 183      21.07 / 13.34    22.19 / 13.50
   functional, clk          69 / 46        5.03 / 3.35      4.92 / 3.21
   functional, csr_clk      1 / 0          0.07 / 0.00      0.07 / 0.00
   total                    5,723 / 1,354  417.21 / 98.71   405.37 / 94.34
   ======================== ============== ================ ================

Timing was measured on each ``5_1_grt.odb`` with global-route parasitics
and the sign-off constraints, one Liberty corner per session.

.. table::

   ============================ ==================== ====================
   Figure (global route)        final-1              hold-2
   ============================ ==================== ====================
   hold, FF, func               +25.01 ps            +11.97 ps
   hold, FF, shift              +25.01 ps            +11.97 ps
   setup, SS, func              -0.33 ps             -2.61 ps
   setup endpoints below zero   1                    13
   hold buffers, tree / route   5,415 / 308          1,219 / 135
   scan link length             22,161 um            17,876 um
   M2 / M3 / M4 usage           38.3 / 27.9 / 18.8 % 38.3 / 28.2 / 18.7 %
   ============================ ==================== ====================

The setup misses of both runs are the paths from ``det_tready`` to the
output registers of ``u_out_buffer``, which carry no hold buffer. In
hold-2 the repair sized the port's input buffer up (BUFx12f for BUFx6f),
which slowed the port by 3 ps, and the rest is wire. Final-1's worst setup
of -0.33 ps at global route was +10.7 ps at sign-off.

Final-1's hold estimate of +25.0 ps became +10.3 ps at sign-off. Adding
final-1's per-endpoint difference to the hold-2 estimate predicts at
least +6.1 ps at sign-off (``u_csr.csr_s1_w_data[31]``, csr_clk), +9.0 ps
at the SRAM inputs and +14.4 ps from clk to csr_clk. The SI links cannot
be predicted that way, since they are new. Their estimate is at least
+12.1 ps, and 8,221 of the 8,714 lie within one leaf, where the error was
at most -6.0 ps. These are predictions, not measurements.

All 16 chains shifted in a zero-delay simulation of the hold-2 netlist
(``scripts/scan_flush.sh`` with ``scan_chains_cts.tsv``). Its register
census failed only on the tap cells that the exported netlist kept.

5. Run hold-3: a margin for links between leaves
=================================================

Hold-2 left 12 ps of margin on every scan link, while the links between
two leaves had read up to 12.3 ps worse at sign-off than at global route
in final-1. Run hold-3 repeated hold-2 from the same placed database with
the 493 scan inputs of those links held a further 8 ps
(``TAC_SCAN_LEAF_HOLD_MARGIN`` = 20, a minimum delay set in
``cts_budgets.tcl`` beside the SRAM one). Its figures, measured as above,
are given in the following table. Hold-3 is the flow of the closing run.

.. table::

   ============================ ============== ==============
   Figure (global route)        hold-2         hold-3
   ============================ ============== ==============
   hold buffers, tree / route   1,219 / 135    1,359 / 142
   scan-link buffers            124            271
   all hold buffers, area       98.71 um2      109.42 um2
   leakage at TT                94.34 nW       104.77 nW
   hold, FF, func and shift     +11.97 ps      +12.00 ps
   setup, SS, func              -2.61 ps       -2.56 ps
   ============================ ============== ==============

The class counts of hold-3 are those of hold-2 except for the scan links
(271 against 124).

6. Not run
==========

Detailed routing, extraction and the sign-off command were not run on
hold-2 or hold-3, so its hold and setup at sign-off are not known. The records were
not run on it, and the scan flush ran on the global-route netlist only.
The insertion of ``csr_clk`` was left as it is, so 123 crossing buffers
on paths from ``csr_clk`` to ``clk`` remain (52 serve paths into
``csr_clk``), although sign-off would find those
paths about 18 ps better than the flow does.
