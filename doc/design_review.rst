.. ======================================================================
.. design_review.rst : review findings and the tests that cover them
.. ======================================================================

===============================
Hawkbit-TAC design review record
===============================

.. sectnum::

Findings
========

The plan was read against the requirements for ordinary operation, for
limits and mode changes, and for its budgets. Each finding below is a
failing case worked through the plan, with its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``); model checks are those of the model's own
test script.

.. table::

   ======= ========== ============================================= ============================================== ==================================
   Finding Severity   Failing case                                  Fix                                            Covered by
   ======= ========== ============================================= ============================================== ==================================
   DR-01   high       window of 4,096 samples, onset at point 128:  the basis is zero before the onset point and    model check of early, central and
                      a basis started at point 0 fits a rising      starts at 1.0 there, in lanes and baseline     late onsets; bench cases with
                      shape and leaves 11.8 LSB rms of error                                                       the onset early, central, late
   DR-02   high       points built from corrected samples make      points are raw samples minus the pulse         model convergence check over
                      pass 2 fit noise and pass 3 subtract nothing  rebuild; solved values scaled by 2^-3          passes 1 to 3; bench compares
                                                                                                                   ``PASS1_EST`` to ``PASS3_EST``
   DR-03   medium     latency counted for the earlier quad only,    latency counted for the later quad, one        bench ``PERF_LATENCY`` figure and
                      19 cycles with a second write register        output write register                          its limit of 18
   DR-04   high       reset from a random state with the drain      each gate's enable is ORed with the reset;     bench reset run from random
                      gate closed leaves ``det_tvalid`` high        reset length counts the latch cycle            states at minimum length
   DR-05   high       ``csr_rst_n`` alone replays a command;        the core's toggle copy follows during either   bench reset run, each reset alone
                      ``rst_n`` alone invents one                   reset; CMD in core reset gets SLVERR           in each operation and transfer
   DR-06   high       S_ee overflows 40 bits for decays above       products enter the sums within 26 bits; DET    model bound check; bench cases
                      0.968; DET rounds to zero or below            and SXY exact; det floor; ties to the lower     full scale, decay near 1.0, equal
                                                                    lane; no division without a qualifying lane   lanes, every lane under the floor
   DR-07   medium     with ready inputs reaching only their own     ready inputs drive the load enables of the     bench handshake run with random
                      register, beats are lost or taken twice       output registers and skid buffers              ``det_tready``, bready, rready
   DR-08   medium     an early flag lets stale samples into the     the window never starts before the arming      bench cases early flag, second
                      window                                        point and is extended to a multiple of 64      flag, ring wrap, W of 1,024 and
                                                                                                                   8,192
   DR-09   high       stage slacks spread 235 to 325 ps             arithmetic stages cut to 500 to 650 ps of      band script on placed timing
                                                                    logic, spread closed by sizing and Vt          (runs record)
   DR-10   high       the middle column cannot hold the logic at    core sized from the scan-replaced netlist,     floorplan check in CI; placement
                      56%, and the outline sat near 62%             logic in a U-shaped region                     density and congestion record
   DR-11   medium     the solver needs 125 to 130 cycles of 128     two dividers, schedule with at least 16        solver unit test at eight lanes;
                      at eight lanes                                spare cycles at eight lanes                    bench ``PERF_RETRY`` figure
   ======= ========== ============================================= ============================================== ==================================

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

.. table::

   ==== ============================================ ============================================ ==================================
   Case Failing case                                 Fix                                          Covered by
   ==== ============================================ ============================================ ==================================
   1    W = 1,024, PT = 40, flag on the first beat:  when fewer than W samples exist, capture      bench case short window; model
        rounding down leaves 0 samples, or drops     continues to the next multiple of 64, so the window rules
        the onset                                    onset always stays in the window
   2    the estimate of pass 1 is undefined or       offset, amplitude and decay are cleared       bench no-fit case directly after
        carried over from the previous window        when RETRY is taken                          a corrected window
   3    ``csr_clk`` arriving 40 ps late fails hold   a 20 ps pin-to-pin skew limit for the SoC,   constraints (inter-clock
        on paths repaired to zero slack              added to the inter-clock uncertainty         uncertainty); integration note
   4    capture used the post-trigger count of the   W and PT are loaded into capture when ARM    bench handshake run (register
        previous window                              is taken                                     writes between windows)
   ==== ============================================ ============================================ ==================================
