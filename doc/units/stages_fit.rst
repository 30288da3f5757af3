.. ======================================================================
.. stages_fit.rst : pipeline stages of the fit lanes and the solver
.. ======================================================================

Fit lane
~~~~~~~~

Each lane registers the point on entry and finishes its sums in three
arithmetic stages, so the sums of the last point are final in the fourth
cycle after the ``pt_last`` cycle. The basis recursion is a two-cycle loop
from ``lane_s2_basis`` through stage 1 and back through stage 2, which is
why a point may arrive at most every second cycle. The decay is taken with
its Booth digits (``lane_cfg_one``, ``lane_cfg_two``, ``lane_cfg_neg``) on
``cfg_load``, so the loop carries no encoder. ``pass_start`` clears the
count and the sums and sets the basis of point 0 (1.0 when P0 = 0, zero
otherwise). Every Booth row is formed with its sign bit inverted, so all
sign extensions of a product collapse into one constant row, and the
rounding half of rne(e d, 18) is placed in that row too. A zero remainder
after the carry-propagate add then marks a tie, and the result's LSB is
cleared.

The stages are listed in the following table. Depths are the worst data
arrival per register group from the unit estimate script (ASAP7 RVT, SS,
no wire load).

.. table::

   ===== ========================================= ===================================== ==========
   Stage Registers                                 Function                              Depth (ps)
   ===== ========================================= ===================================== ==========
   0     ``lane_s0_valid``, ``lane_s0_first``,     point entry, one load on each         155
         ``lane_s0_value``, ``lane_p0_zero``       residual output
   1     ``lane_s1_rrow0`` to ``lane_s1_rrow3``    Booth rows of e d, three 3:2 levels   641
                                                   to four rows
   1     ``lane_s1_fit``, ``lane_s1_eydigit``,     e_f = rne(e, 6) and its Booth digits, 534
         ``lane_s1_eedigit``                       one copy per product
   1     ``lane_count``, ``lane_s1_onset``         point count, next point is P0         632
   2     ``lane_s2_basis``                         two 3:2 levels, 40-bit Kogge-Stone    656
                                                   add, tie fix, onset select
   2     ``lane_s2_eyrow0`` to ``lane_s2_eyrow2``, e_f v and e_f^2 rows, three 3:2       615
         ``lane_s2_eerow0`` to ``lane_s2_eerow2``  levels to three rows each
   3     ``lane_s3_se``, ``lane_s3_see``,          two 3:2 levels with the sum, 40-bit   683
         ``lane_s3_sey``                           Kogge-Stone add
   ===== ========================================= ===================================== ==========

The arithmetic stages end between 615 and 683 ps, within a band of 68 ps.
One lane maps to 5,192 cells. The prefix levels of every adder are kept
through synthesis, because area recovery otherwise folds a 40-bit
Kogge-Stone adder into a ripple chain of about 1,150 ps.

Solver
~~~~~~

The solver works with exact integers on one pipelined 48 x 48 signed
multiplier, a 136-bit accumulator and two radix-2 dividers. The lane sums
are read in place, because they hold until the next ``pass_start``. The
operand widths follow from the bounds of section 4.7 and are given in the
following table.

.. table::

   ================ ====== ===============================================
   Quantity         Bits   Format and use
   ================ ====== ===============================================
   N                11     unsigned, ``sum_n``
   S_e, S_ee        22, 33 unsigned, read from the lane sums
   S_ey, S_y        36, 24 signed, read from the sums
   DET              44     signed, kept for the current and best lane
   SXY              47     signed, kept for the new, current and best lane
   Q = SXY^2        92     unsigned, split into two 46-bit halves
   cross difference 136    signed, Q_i DET_b - Q_b DET_i
   numerators       59     signed, 2 (S_ee S_y - S_e S_ey) and SXY 2^12
   ================ ====== ===============================================

The ratio SXY^2 / DET orders the qualified lanes totally, so the sign of
the cross difference decides exactly what the visit in lane order decides.
A lane replaces the best one when it qualifies and either no lane has
qualified yet or the difference is positive.

The stages are listed in the following table, with depths from the unit
estimate script.

.. table::

   ===== ======================================= ==================================== ==========
   Stage Registers                               Function                             Depth (ps)
   ===== ======================================= ==================================== ==========
   0     ``sol_s0_a0`` to ``sol_s0_a2``,         slot decode, lane select, operand    1,257
         ``sol_s0_b``, ``sol_s0_ctl``            select, operand A in three copies
   1     ``sol_s1_rows``                         Booth encode of B, 24 rows in two    1,066
                                                 halves, four 3:2 levels to three
                                                 rows each
   2     ``sol_s2_prod``, ``sol_s2_enable``,     three 3:2 levels, 96-bit Kogge-Stone 790
         ``sol_s2_load``, ``sol_s2_sub``,        add, controls in seven copies
         ``sol_s2_shift``
   3     ``sol_s3_acc``                          load, add or subtract the product at 779
                                                 shift 0 or 46, 137-bit Kogge-Stone
                                                 add
   4     ``sol_s4_sxy_new``, ``sol_s4_det_cur``, lane values from the accumulator,    1,379
         ``sol_s4_q_cur``, ``sol_s4_qual_cur``,  DET > floor 2^12, decision in eight
         ``sol_s4_take``, best copies            copies
   5     ``divider[k].sol_s5_rem``,              one restoring step, 45-bit subtract, 1,216
         ``sol_s5_low``, ``sol_s5_ovf``          remainder select, quotient shift
   6     ``divider[k].sol_s6_mag``               round half to even, 17-bit increment 1,503
   7     ``sol_est_offset``,                     saturation, sign, estimate update    861
         ``sol_est_amplitude``,
         ``sol_est_decay``
   \-    ``sol_period``, ``sol_slot``,           schedule counters                    1,545
         ``sol_busy``, ``sol_tail``
   ===== ======================================= ==================================== ==========

Stages 2 and 3 meet the cycle, and stage 7 misses it by a few
picoseconds. The schedule counters, the operand select, the lane-value enables and the
divider's rounding path do not meet it in the estimate. Their paths are
dominated by decoded slot strobes and compare results that drive 80 to 270
loads without buffering, and they need registered one-hot slot strobes.
The solver maps to 17,801 cells.

A negative numerator enters the divider as its one's complement, which
is its magnitude minus one, and the rounding step shifts in the sign bit
so that the missing one is added back. The divider therefore needs no
negation, and a quotient of 2^16 or more sets the overflow flag in the
first step.

Solver schedule
~~~~~~~~~~~~~~~

A product is prepared (operands selected) in one cycle and is in the
accumulator four cycles later. Every lane takes one period of nine slots,
and period p starts in cycle 1 + 9p. The slots of a period are given in
the following table.

.. table::

   ==== ================================ ================== ====================================
   Slot Product                          Accumulator        Result
   ==== ================================ ================== ====================================
   0    N S_ey of lane p                 load               decision for lane p - 2 registered
   1    S_e S_y of lane p                subtract           best lane updated, SXY_p in slot 5
   2    Q_hi of lane p - 1 x DET_b       load, shift 46
   3    Q_lo of lane p - 1 x DET_b       add
   4    Q_hi of best x DET of lane p - 1 subtract, shift 46
   5    Q_lo of best x DET of lane p - 1 subtract           difference in slot 0 of period p + 1
   6    SXY_p x SXY_p                    load               Q_p in slot 1 of period p + 1
   7    N S_ee of lane p                 load
   8    S_e^2 of lane p                  subtract           DET_p and its qualification in
                                                            slot 3 of period p + 1
   ==== ================================ ================== ====================================

The cycles of a solve at LANES = 8, counted from the ``solve_start`` cycle,
are given in the following table.

.. table::

   ========= =======================================================
   Cycles    Step
   ========= =======================================================
   0         ``solve_start``
   1 to 72   periods 0 to 7, products of lanes 0 to 7 and
             comparisons of lanes 0 to 6
   73 to 81  period 8, comparison of lane 7
   82 to 83  decision for lane 7, winner known
   84 to 85  S_ee S_y and S_e S_ey of the winner
   89        offset numerator in the accumulator, both dividers load
   90 to 105 16 quotient steps, overflow check in the first
   106       rounding step
   107       saturation and sign, estimate registers loaded
   108       ``solve_done``
   ========= =======================================================

``solve_done`` comes 108 cycles after ``solve_start``, which leaves 20
cycles of the 128 allowed. In general it comes after 9 LANES + 36 cycles
(72 at LANES = 4, 90 at LANES = 6). When no lane qualifies, the dividers
are not loaded and the estimate registers keep their values.
