.. ======================================================================
.. route_1.rst : first routed run and its sign-off
.. ======================================================================

==========================================
Run route-1: first routed design, sign-off
==========================================

Run route-1 took the placed database of run place-5 through the clock
tree, global and detailed routing, fill and GDS, with the flow of commit
b51e44f at NUM_CORES = 8. The RTL was that of place-5, so the later RTL
changes (the lane valid clones, the write-response reset and the event
toggles) are not in it. The full sign-off command then ran on its final
database at ``-j 6``.

Clock tree
----------

The SRAM clock pins were taken off the tree before it was built and given
one buffer each, fed from one level above the nearest register leaf. The
first attempt hung them on the leaf itself, where they and the leaf's
registers saw up to 187 ps of slew at SS. Eight buffers at the
``csr_clk`` root brought its mean arrival to that of ``clk``.

.. table::

   ============================== ============ =============
   Figure (SS, flow estimate)     Earlier trial route-1
   ============================== ============ =============
   clk latency, registers         up to 573 ps 360 to 428 ps
   SRAM clock pin slew            n/a          28 to 30 ps
   hold buffers after the tree    8,872        2,160
   ============================== ============ =============

Global routing reported no overflow (GRT-0096), with M2 at 37.7% of its
capacity, M3 at 26.9% and M4 at 18.7%. Detailed routing ended with no
violation after five iterations in 47 minutes, at a peak of 23.6 GB.

Sign-off
--------

The run reached SIGNOFF FAIL with 23 checks passed. Setup slack was
+16.8 ps at SS in func, and the extracted clock tree gave 66 ps of skew,
29 ps of port skew and 31.6 ps of clock slew at TT, all within their
limits. Static IR drop was 1.33% (limit 2%) at 57.1 mW of workload power.
The failures and their causes were these.

.. table::

   ============ =========================================== =====================================================
   Check        Figure                                      Cause and fix
   ============ =========================================== =====================================================
   drc          5,850 V8.S.1-2 markers, 63 of 315 windows   pdngen's V8 cuts 78 nm apart in the M2 to M9 stacks;
                                                            every stack now uses a 114 nm cut pitch
   electrical   93 SE pins up to 374 ps against 320 ps      a scan-enable net of 76 loads repaired at 100% of the
                                                            limit; repair now aims at 75% (SLEW_MARGIN 25)
   slack        hold -6.5 ps func FF (4 SRAM wd_in pins),   15 ps hold margin too small for the SRAM inputs, now
                -11.5 ps shift FF (5 endpoints)             25 ps; shift timed scan_in[15] against clk though
                                                            chain 15 shifts on csr_clk, now on csr_clk
   exceptions   2 shift-mode reset exceptions               they matched no path in shift and are removed
   rtl          u_csr.csr_s3_b_error differs                expected, the RTL had moved on since place-5
   record       no row in runs/signoff.csv                  to be recorded from the frozen design's run
   ============ =========================================== =====================================================

The project's records on the same database: the band spans 69.9 ps
(``rs_s13``) to 372.3 ps (``bl_s2``), and ``lane_s2_valid`` of lane 2
still drives 25 loads, both as at placement. The four-state simulation of
the placed netlist had found ``csr_bresp[1]`` and IRQ_STATUS.DONE unknown
after reset, which led to the RTL changes of commit 9e7bcff.

Not judged in this run: the scan and four-state simulations on the routed
netlist, since its RTL was already superseded.
