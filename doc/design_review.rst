.. ======================================================================
.. design_review.rst : review findings and the tests that cover them
.. ======================================================================

================================
Hawkbit-TAC design review record
================================

.. sectnum::

Findings
========

The plan was read against the requirements for ordinary operation, for
limits and mode changes, and for its budgets. Each finding below is a
failing case worked through the plan, with its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``); model checks are those of the model's own
test script.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - Window of 4,096 samples with the onset at point 128: a basis started at point 0 fits a rising shape and leaves 11.8 LSB rms of error.
     - The basis is zero before the onset point and starts at 1.0 there, in the lanes and in the baseline generator.
     - Model checks DR-01 (on_early, on_mid, on_late); bench ``test=cases group=1``.
   * - DR-02
     - high
     - Points built from corrected samples make pass 2 fit noise and pass 3 subtract nothing.
     - Points are raw samples minus the pulse rebuild, and the solved values are scaled by 2^-3.
     - Model convergence check over passes 1 to 3; every bench case compares ``PASS1_EST`` to ``PASS3_EST``.
   * - DR-03
     - medium
     - Latency counted for the earlier quad only, 19 cycles with a second write register.
     - Latency counted for the later quad, with one output write register.
     - Path unit test (both quads of every word); bench ``test=workload`` latency figure.
   * - DR-04
     - high
     - Reset from a random state with the drain gate closed leaves ``det_tvalid`` high.
     - Each gate's enable is ORed with the reset, and the reset length counts the latch cycle.
     - Bench ``test=reset`` (random states, minimum lengths).
   * - DR-05
     - high
     - ``csr_rst_n`` alone replays a command, and ``rst_n`` alone invents one.
     - The core's toggle copy follows the toggle during either reset, a CMD in core reset gets SLVERR, and a retry whose shadow load meets a register reset is dropped.
     - Bench ``test=reset`` (each reset alone in each operation and in each cycle of a command).
   * - DR-06
     - high
     - S_ee overflows 40 bits for decays above 0.968, and DET rounds to zero or below.
     - Products enter the sums within 26 bits, DET and SXY are exact, a det floor, ties to the lower lane, and no division without a qualifying lane.
     - Model bound checks; solver unit test; bench ``test=cases`` groups 2 and 3 (fullscale, decay1, tie, nofit).
   * - DR-07
     - medium
     - With ready inputs reaching only their own register, beats are lost or taken twice.
     - Ready inputs drive the load enables of the output registers and skid buffers.
     - Bench ``test=handshake`` and ``test=workload`` (random readies).
   * - DR-08
     - medium
     - An early flag lets stale samples into the window.
     - The window never starts before the arming point and is extended to a multiple of 64.
     - Bench ``test=cases`` (early, short, flag2, wrap, win_1k, win_8k).
   * - DR-09
     - high
     - Stage slacks spread 235 to 325 ps.
     - Arithmetic stages cut to 500 to 650 ps of logic, the spread closed by sizing and Vt.
     - ``scripts/band_record.tcl``, which maps every register of the arithmetic units to its stage and times mode ``func`` on the extracted, propagated-clock timing of the routed design. Release-1: 39.2 to 286.4 ps (``runs/band_4.rst``); release-1.1 in ``runs/release_1_1.rst``.
   * - DR-10
     - high
     - The middle column cannot hold the logic at 56%, and the outline sat near 62%.
     - The core is sized from the scan-replaced netlist, and the logic fills a U-shaped region.
     - ``scripts/check_floorplan.tcl`` in CI, which fails on any outline but the fixed one; the run record of close-1 gives starting (56.5%) and final (58.5%) utilization and the global-route usage, and the routed density map and the layout picture are those of close-1.
   * - DR-11
     - medium
     - The solver needs 125 to 130 cycles of 128 at eight lanes.
     - Two dividers and a schedule with at least 16 spare cycles at eight lanes.
     - Solver unit test (110 cycles at eight lanes, fails above 112); bench retry figure.

Lesser observations
===================

These were settled in the plan or in the specification as the table gives.

.. table::

   ===================================================== =============================================
   Observation                                           Outcome
   ===================================================== =============================================
   Booth-recoded taps move the fanout onto the           the corrected-sample register is cloned
   corrected-sample bits
   the shared sums N, S_y and S_yy had no owner          kept in the residual unit
   the flagged beat can fall in the middle of a point    the onset point is the point that holds the
                                                         flagged beat's first sample
   a macro grid on M5 to M7 would break the power        via stacks only, no straps below M8
   layer rule
   the two clock trees share no path                     hold buffers expected on the shadow loads
   with ``scan_en`` held at 1 gated registers go         the flow's constraints leave the scan inputs
   untimed in the flow                                   free
   ``csr_clk`` at 100 MHz in shift needs the divider     integration note
   bypassed
   ``rst_n`` during a drain ends the packet without      stated in the interface description
   ``det_tlast``
   the lost-beat counter counted every idle cycle        counts beats offered while a window is held
   a stop on an odd beat left a half-written word        capture stops at word boundaries
   look-ahead past the window end wrapped to its start   samples beyond either end read zero
   sizing to the nearest 52,000 cells may select seven   the rule stands and is applied after the
   lanes                                                 first synthesis
   ===================================================== =============================================

Second reading of the plan
==========================

A second reading found four more cases. Each is settled in the
specification and has a test.

.. list-table::
   :header-rows: 1
   :widths: 6 32 32 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - 1
     - W = 1,024, PT = 40 and the flag on the first beat: rounding down leaves no samples, or drops the onset.
     - When fewer than W samples exist, capture continues to the next multiple of 64, so the onset always stays in the window.
     - Bench case ``short`` (64-sample window) and ``early``; model checks of the window rules.
   * - 2
     - The estimate of pass 1 is undefined, or carried over from the previous window.
     - Offset, amplitude and decay are cleared when RETRY is taken.
     - Bench case ``after`` (no qualifying lane) run directly after the corrected case ``lost``.
   * - 3
     - ``csr_clk`` arriving 40 ps late fails hold on paths repaired to zero slack.
     - A 20 ps pin-to-pin skew limit for the SoC, added to the inter-clock uncertainty.
     - Flow and sign-off constraints (inter-clock uncertainty); integration note of the interface description.
   * - 4
     - Capture used the post-trigger count of the previous window.
     - W and PT are loaded into capture when ARM is taken.
     - Bench ``test=workload`` (each window programs its own PT before ARM).

Band closure
============

The band closure of release 1.1 was read against the requirements, the
band records of final-1 and of the three RTL attempts, and the reset
section of the specification. The reset length (6 of 8 cycles), the
latency, the outline, the fanout limit and the SLVT share were recomputed
and hold. Five more cases were found.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-16
     - high
     - ``sl_s8`` captures the rounded, saturated soft sample, so it is arithmetic, and on final-1 its worst path was the reset from ``scan_mode`` at 258.6 ps. Removing a reset path only raises a stage's worst slack, so reset copies alone cannot lower the top (``rs_s9`` 239.6 ps, ``bl_s3`` 211.4 ps).
     - The band is recorded in mode ``func`` with data and reset paths apart, the floor target is set from that top, and each unit's tag and valid registers take a registered copy of the core reset.
     - Band record of release-1 in mode ``func`` (``runs/band_4.rst``) and of release-1.1 (``runs/release_1_1.rst``), where every reset path lies at 410 ps or more and the top is a data path.
   * - DR-17
     - medium
     - Four clones of a squarer launch bit put four D pins, placed among the Booth encoders, on the last gate of the error logic, so the squarer stage loses what the Booth stage gains.
     - Each clone is to duplicate the last gate of its D cone, and a stage and the stage that launches into it are judged together. Flat synthesis merged the duplicated gates, so in release 1.1 the copies of one bit still share one D net, and the fix stays open.
     - Band record of ``er_s8`` with ``er_s9`` (84.3 and 116.9 ps) and of ``rs_s12`` with ``rs_s13`` (164.9 and 138.9 ps) in ``runs/release_1_1.rst``.
   * - DR-18
     - medium
     - A core reset of 8 cycles while the lanes are gated off: a reset copy clocked behind the gate captures 1 and stays at 1, so the next window drops its first point at ``lane_s0``.
     - Each reset copy is clocked by the unit's ungated clock.
     - Bench ``test=reset`` runs, and the lane reset unit test (``tests/unit/reset_run.sh``, ``make ci-unit`` in CI), which fails in four of seven windows with the copy on the gated clock.
   * - DR-19
     - medium
     - Release 1.0 was described as signed off while the band record failed.
     - The README says that a release is signed off only when the sign-off command and every own record pass, and that release 1.0 is not.
     - README, sections Status and Release 1.0.
   * - DR-20
     - low
     - The starting figure of 247.0 ps had ``er_s11``, a copy stage, at its top, measured with ``scan_mode`` live.
     - The band is measured in mode ``func`` under the stage classes of the specification (section 6).
     - ``runs/band_4.rst``: 39.2 ps (``bl_s0``) to 286.4 ps (``er_s13``), 247.2 ps.

Review of the erasure-count ECO (release 1.4)
=============================================

The erasure-count ECO was read against the register definition of the
interface description (section 3.1), the routed database of release 1.3
and the record of run eco-1. The count against the marks for every window
length, commands refused during pass 4, the core reset, the unit's clock
gate, the mark fanout of five loads and the free area were worked through
and hold. Three cases were found.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-21
     - high
     - The incremental route has already failed on this block. Run eco-1 took the wires off 28 nets of a routed database read from disk, finished global routing incrementally and called the detailed router, which routed the whole block again (752,779 violations at 30%, 26.6 GB) and was stopped.
     - The ECO is routed in one session: ``global_route -start_incremental``, the wires of the touched nets destroyed, ``global_route -end_incremental`` and ``detailed_route``. This is tried first on release 1.3's database with one added buffer, and the trial is recorded. If the router still takes the whole block, the fallback is a full detailed route from the kept guides with every cell fixed, and the goal for rerouted nets is set from that run.
     - Route trial in the run record of release 1.4 (section Route trial); the ``nets_rerouted`` figure of the ECO's sign-off.
   * - DR-22
     - high
     - The ECO had no hold timing or repair. A new counter flip-flop linked into a scan chain between flip-flops of another clock leaf fails hold in ``shift`` when that leaf is clocked more than about 15 ps earlier. The counter's read path is a short path from ``clk`` to ``csr_clk``, where release 1.3 has +4.1 ps of hold at FF.
     - The counter is placed beside the erasure unit on its clock. The new flip-flops are linked as one run inside their own leaf's chain segment, and the select register of 0x0B4 joins a ``csr_clk`` chain. Modes ``func`` and ``shift`` are timed at SS and FF before routing, and new paths are repaired with the flow's margins (12 ps, 20 ps on chain links between leaves, 25 ps from ``clk`` to ``csr_clk``).
     - Sign-off timing of both modes at FF on the ECO database; the SDF simulation of ``shift`` through every chain of the ECO database.
   * - DR-23
     - medium
     - The new ``ID`` needs a removal as well as an addition. Cells added on existing nets can add the bit-1 term but cannot remove bit 0, so ``ID`` would read 0x5441_4303 and equivalence would fail at ``csr_rdata[0]``.
     - The bit-0 term of the word-0 select is tied to its inactive value by a tie cell, and bit 1 gets an OR input. Both nets are on the touched list. Release 1.3's netlist shares the word-0 term among the nine set bits of ``ID``, so a tie would clear all of them. The ECO instead moves the loads of the shared gate that serve bit 0 alone to the gate's value with word 0 unselected, its cofactor (specification, section 6).
     - Equivalence of the ECO netlist with the synthesis of the patched RTL; the patched testbench, which reads ``ID`` and ``ERASE_COUNT`` in the first cycle after each reset.
