.. ======================================================================
.. checks.rst : the project's own checks seen to fail
.. ======================================================================

=================================
Own checks on a bad input
=================================

Each of the project's own checks was run once on a database or netlist
of the flow as it is, and once with one input made wrong, to show that it
fails. The floorplan, global-place and fanout checks were shown on run
place-4; the records of the clock tree, Vt mix, utilization and band on
scratch copies of the clock-tree and global-route databases of run
route-1; the scan and four-state simulations on netlists written from the
placed and clock-tree databases of that run.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - planned utilization set to 60%
     - CHECK FAIL (starting utilization 56.0%, planned 60%), exit 1; exit 0 and CHECK PASS at 56%
   * - ``scripts/check_floorplan.tcl``, fixed outline (final-1 databases)
     - core top set to 137.97 um; die top set to 140.40 um; no die setting
     - CHECK FAIL ("core is (2.160 2.160 205.470 137.700) um, fixed at (2.160 2.160 205.470 137.970)", "die is ... fixed at (0.000 0.000 207.630 140.400)", "no fixed die outline in the settings"), exit 1; CHECK PASS with the committed outline
   * - ``scripts/check_global_place.tcl``
     - an SDC line naming a missing pin
     - CHECK FAIL (SDC query matches nothing: get_pins u_nothing_here/D), exit 1; exit 0 and CHECK PASS with the committed SDC
   * - ``scripts/fanout_record.tcl``
     - load limit set to 3
     - FANOUT FAIL (1638 datapath registers drive more than 3 loads), exit 1
   * - ``scripts/band_record.tcl``
     - a SPEF file that is missing, or written from another database
     - BAND FAIL on the missing file and on the read warnings, exit 1; with a band of 1,000 ps BAND PASS, exit 0
   * - ``scripts/clock_record.tcl``
     - the placed database (no tree); one SRAM clock pin moved onto a ``csr_clk`` leaf; a SPEF from an older database
     - CLOCK FAIL ("holds no clock tree", "not clocked from the clk tree", 3,003 read warnings), exit 1
   * - ``scripts/vt_record.tcl``
     - a copy with every third RVT cell swapped to SLVT
     - VT FAIL (27.2% SLVT against 25%), exit 1
   * - ``scripts/utilization_record.tcl``
     - a copy with ``cap_tvalid`` moved off the west edge
     - UTILIZATION FAIL ("on no edge, not the west"), exit 1
   * - ``scripts/scan_flush.sh``
     - two scan links swapped (chains 3 and 7); the last row of chain 15 removed from the chain list; one chain-15 flop moved onto ``clk``
     - chains 3 and 7, or chain 15, FAIL and SCAN FLUSH FAILED, exit 1
   * - ``scripts/xprop.sh``
     - resets never asserted (``+reset_cycles=0``); both stages of the register reset synchronizer with RESETN tied high
     - XPROP FAILED with 41 unknown outputs, or with X on ``cap_tready``, the AXI4-Lite handshakes and ``csr_irq``, exit 1
   * - ``scripts/hold_record.tcl`` (final-1 databases)
     - the first 100 kB of ``6_final.odb``; a missing file; a copy with an unconnected buffer named ``hold900001``
     - HOLD FAIL ("cannot read ... (ORD-0054)", "cannot read ...", "1 hold buffers could not be classified"), exit 1; HOLD PASS with 5,723 buffers classified on ``6_final.odb``
   * - ``scripts/clock_insertion.tcl`` (final-1)
     - a truncated SPEF; a missing database; the Liberty list without the SRAM view; SS and FF views mixed; an SDC with a clock on ``scan_en``
     - INSERTION FAIL ("syntax error", "cannot read", "1 masters have no Liberty view", "mixes the corners FF, SS", "no registers timed on scan"), exit 1
   * - ``scripts/worst_paths.tcl`` (final-1)
     - a missing database, SPEF or SDC; the corner variable unset
     - exit 1 with the missing file named; the six corner and mode runs give sign-off's worst slack
   * - ``scripts/band_record.tcl``, register map (final-1)
     - a copy with the map entry of ``u_erasure square[*]`` removed
     - BAND FAIL ("32 registers of the correction path and fit lanes have no class, first u_erasure.square[*].q"), exit 1
   * - ``scripts/scan_census.py`` (in ``scripts/scan_flush.sh``)
     - the last row of chain 15 removed from the chain list
     - SCAN CENSUS FAILED ("u_csr.cfg_det_floor[12]$_SDFFE_PP0P_: SDFHx1_ASAP7_75t_R off every chain with no reason", 8,729 on chains), exit 1
   * - ``scripts/scan_census.py``
     - ``u_csr_reset.sync_stage1`` added to the end of chain 15
     - SCAN CENSUS FAILED ("DFFASRHQNx1_ASAP7_75t_R is not a scan flop", "csr_rst_n synchronizer, first stage, yet on chain 15"), exit 1
   * - ``scripts/scan_census.py``
     - the LVT sequential Liberty file left out
     - SCAN CENSUS FAILED ("DFFASRHQNx1_ASAP7_75t_L: no Liberty view, so its class is not known", and the three SDFHx3 flops "not a scan flop"), exit 1
   * - ``scripts/scan_flush.sh``
     - ``SLOW_LIB_FILES`` unset
     - SCAN FLUSH FAILED ("SLOW_LIB_FILES is not set, so no register can be told from logic"), exit 1
   * - ``scripts/scan_sdf.sh``
     - FF SDF with 2,000 ps added to the clock net of ``u_baseline.bl_s2_base[7]`` (chain 3) and 60 ps to that of ``u_residual.reduce[0].tree[1]`` (chain 7)
     - chains 3 and 7 FAIL (measured 551 and 550 flops, 308 and 314 of 584 bits wrong), 440 SI window violations at ``u_residual.reduce[0].tree[1]`` (worst -5.5 ps), clock arrival up to 2,206 ps, SCAN SDF FAILED, exit 1; SCAN SDF PASSED at SS and FF with the SDF as written
   * - ``scripts/scan_sdf.sh``
     - SS SDF with every delay set to zero, as if the annotation had not taken
     - all 16 chains shift correctly and Icarus reports no SDF message, yet SCAN SDF FAILED ("SS: earliest clock arrival 0.0 ps, so the SDF delays did not take"), exit 1
   * - ``scripts/band_record.tcl`` (mode ``func``, stage classes), release-1 database
     - the map entry of the erasure squarer registers removed; the reset-source pattern set to a name that matches nothing
     - BAND FAIL ("32 registers of the correction path and fit lanes have no class, first u_erasure.square[*].row[*].hi (12, ...)"), exit 1; BAND FAIL ("no reset source register matches no_such_register"), exit 1
   * - ``tests/unit/reset_run.sh`` (lane across minimum core resets)
     - the fit lane's reset copy clocked by the gated clock (DR-18); the copy's output stuck at 0
     - FAIL in windows 1, 2, 4 and 6 ("FAIL window 1: se 000000b73b/000000bf29 ..."), exit 1; with the copy stuck at 0, FAIL in 7 of 7 windows, exit 1
   * - ``make vt-setup``
     - ``ASAP7_USE_VT = RVT LVT``
     - VT FAIL ("no SLVT Liberty in LIB_FILES"), exit 1
   * - ``flow/scripts/band_vt.tcl``, fast-corner check
     - ``FAST_LIB_FILES`` set to the SS Liberty
     - the stage stops with a failure, since the fast corner gives no FF delays
   * - ``flow/scripts/recover.tcl``, setup check
     - the first placement of run release-1.2, before the fan-in rule (moves that slowed other paths through their input pins)
     - "recover: worst setup fell from 32.9 to 24.5 ps", exit 1, and the placement stopped
   * - ``scripts/area_record.tcl``
     - missing database; a database without a block; ``RECORD_SLACK=1`` on the floorplan; ``RECORD_SKEW=1`` on a placement without a tree
     - AREA FAIL ("cannot read", "holds no block", "67040 instances of 2_floorplan.odb are not placed", "3_place.odb holds no clock tree"), exit 1
   * - ``scripts/handoff_compare.tcl`` (release-1.1 hand-off)
     - the SS view given as the FF view; the shift FF view as the func FF view; the LEF missing; ``csr_irq`` taken out of the view; a sign-off script without its Liberty list
     - FAIL ("view hawkbit_tac.func.FF.lib holds library hawkbit_tac_func_SS", 24 findings; "holds library hawkbit_tac_shift_FF"; "missing input"; "the view lacks 1 LEF pins, first csr_irq"; "no Liberty list"), exit 1
   * - ``scripts/band_trace.tcl``
     - a SPEF path that does not exist
     - TRACE FAIL ("cannot read .../missing.spef"), exit 1
   * - ``flow/scripts/eco.tcl``
     - an input database that does not exist
     - "eco: STOP cannot read .../missing.odb", exit 1, and the ORFS run fails
   * - ``flow/scripts/eco_apply.tcl`` (release-1.3 data)
     - a move whose entry master is not the instance's
     - "eco_apply: STOP _067111_ is INVx1_ASAP7_75t_L, not INVx1_ASAP7_75t_R", exit 1
   * - ``flow/scripts/eco_check.tcl`` (run eco-2)
     - a table of the routed database with a line of two fields added
     - "eco_check: STOP unparsed line in .../bad_before.tsv: u_bad.pin 1.0", exit 1
   * - ``scripts/handoff_compare.tcl``, earliest views (release-1.2 data)
     - the SS earliest view left out; the FF earliest view given as the SS one
     - FAIL ("missing input .../hawkbit_tac.func.SS.min.lib"; "view hawkbit_tac.func.SS.min.lib holds library hawkbit_tac_func_FF_min, not hawkbit_tac_func_SS_min", and 8 findings with SS hold slack up to 105 ps and minimum-delay output slack up to 263 ps off), exit 1; PASS within 0.4 ps with the views as written

The chain census and the SDF-annotated shift were shown on the files of
run final-1. The zero-delay run shows why the clock arrival is checked,
since the shift itself still passes without delays. Each script also stops
with a failure when its tool, netlist, chain list, database, Liberty list
or sign-off extraction is missing.

The model checks fail when a vector file is edited or an extra file is
added. Each script also stops with a failure when its tool, database,
netlist or chain list is missing. The four-state simulation failed on the
real netlists of route-1 as well (``csr_bresp[1]`` and IRQ_STATUS.DONE
unknown after reset), which led to the RTL changes of commit 9e7bcff.
