.. ======================================================================
.. final_1.rst : full build and sign-off of the frozen RTL
.. ======================================================================

=====================================
Run final-1: frozen RTL, GDS, sign-off
=====================================

Run final-1 was built in a clean clone of the repository at NUM_CORES = 8:
``make grt`` and then ``make signoff`` built every stage from synthesis to
GDS from the committed files and ran the sign-off command and the
project's records on the result. The flow's inputs are those of commit
c28d92e, with the RTL frozen at 9e7bcff. Later commits changed only the
sign-off constraints of shift mode, documents and the record, so the later
``make signoff`` calls in the same clone redid no stage. The shift-mode constraints, which only sign-off reads,
were revised twice on this database before the closing runs, as described
below. The closing runs were ``signoff run --record``, which wrote
``signoff.csv``, and then ``make signoff`` once more with that file
committed, so that the record check compares.

Implementation
--------------

.. table::

   ================================ ==========================================
   Figure                           Value
   ================================ ==========================================
   die                              207.63 x 139.86 um
   core                             203.31 x 135.54 um (27,557 um2)
   starting utilization             56.1% (standard cells, taps, SRAMs)
   final utilization                59.3%
   cells after synthesis            103,205 (75,243 logic, 8,897 registers)
   placed standard cells            75,049, 10,613 um2, SRAMs 5,618 um2
   hold buffers, clock tree / GRT   5,415 / 308 (25 ps margin)
   global-route overflow            0 (M2 38.3%, M3 27.9%, M4 18.8% used)
   detailed-route violations        0 after six iterations
   wire length, vias                359,677 um, 736,517
   ================================ ==========================================

The routed metal density map (``density.png``, from the GDS) shows the
densest 10 um tiles at 26% on M2 (rails included), 24% on M3 and 28% on
M4, with M5 to M7 almost empty. Routing is not what limits this outline.

Sign-off
--------

In the closing ``make signoff`` at commit 01dd8ac the sign-off command gave
SIGNOFF PASS: 28 checks passed, the record check among them, and lock,
frozen, antenna, rebuilt, levels and faults had nothing to judge (the lock
is compared only in the project's own working copy, which holds it, and
passes there). Both
modes were timed at SS, TT and FF with extracted parasitics. Paths that
touch the SRAMs rest on its typical-only view and are estimates.

.. table::

   ===================================== ==========================
   Figure                                Value
   ===================================== ==========================
   setup slack, func SS / TT / FF        +10.7 / +114.6 / +168.9 ps
   hold slack, func SS / TT / FF         +57.2 / +30.6 / +10.3 ps
   setup slack, shift SS                 +4,961 ps
   clock arrival at SS, clk / csr_clk    347 / 372 ps (mean)
   clock skew, port skew, clock slew     40 ps, 14 ps, 32.7 ps (TT)
   workload power                        57.3 mW (40.8 mW in SRAMs)
   static IR drop                        1.35% (9.4 mV), limit 2%
   DRC beyond stock rules                0 (31,025 stock markers)
   coverage                              99.9% lines, 98.8% branches
   mutants                               28 of 30, 16 of 20 in control
   ===================================== ==========================

The first pass of the sign-off command on this database failed slack in
shift only: removal from ``rst_n`` to the core synchronizer was -38 ps at
SS, because the shift constraints timed the reset pins like data inputs.
A second pass with a 4 ns bound counted from the tester's edge failed
setup by up to 1.04 ns, since that bound holds the 4 ns input delay as
well. The shift constraints now bound the resets to one shift period and
cut their hold, as func does, and the closing run passed slack.

Records
-------

.. table::

   ============== ========== ================================================
   Record         Result     Figure
   ============== ========== ================================================
   band           FAIL       74.9 ps (er_s9) to 348.2 ps (bl_s2), 150 ps band
   fanout         PASS       at most 18 loads (lane clones in place)
   clock          PASS       clk 330 to 370 ps at SS, csr_clk +24 ps
   vt             PASS       SLVT 0%, LVT and RVT only
   utilization    PASS       56.1% starting, 59.3% final, pins on their edges
   floorplan      PASS       outline, keep-outs, pins, chains, layers
   chains         PASS       16 chains shifted (551, 552 and 452 flops)
   xprop          PASS       13 outputs known after reset in 845 samples
   ============== ========== ================================================

The band is the one target missed. The squaring stages ``er_s9`` and
``rs_s13`` hold the least slack, and the shallow baseline and equalizer
stages (``bl_s2``, ``eq_s5``, ``eq_s6``) the most; sizing cannot close a
spread of 273 ps, so the stages must be rebalanced in the RTL.

Not run here: the shift and four-state simulations at any corner other
than zero delay, and the band at the fast corner.
