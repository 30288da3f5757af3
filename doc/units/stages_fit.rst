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
   1     ``lane_s1_fit``, ``lane_s1_eydigit``,     e_f = rne(e, 6) with a prefix tree    419
         ``lane_s1_eedigit``                       for the carries of e + 32, and its
                                                   Booth digits, one copy per product
   1     ``lane_count``, ``lane_s1_onset``         point count, next point is P0         632
   2     ``lane_s2_basis``                         two 3:2 levels, 40-bit Kogge-Stone    656
                                                   add, tie fix, onset select
   2     ``lane_s2_eyrow0`` to ``lane_s2_eyrow2``, e_f v and e_f^2 rows, three 3:2       615
         ``lane_s2_eerow0`` to ``lane_s2_eerow2``  levels to three rows each
   3     ``lane_s3_se``, ``lane_s3_see``,          two 3:2 levels with the sum, 40-bit   683
         ``lane_s3_sey``                           Kogge-Stone add
   ===== ========================================= ===================================== ==========

The arithmetic stages end between 615 and 683 ps, within a band of 68 ps.
One lane maps to 5,213 cells. The prefix levels of every adder are kept
through synthesis, because area recovery otherwise folds a 40-bit
Kogge-Stone adder into a ripple chain of about 1,150 ps. The increment
e + 32 of the fit basis has a kept prefix tree of its own for the same
reason, since the flow had built it as a ripple of about 400 ps.

Solver
~~~~~~

The solver works with exact integers on one pipelined 48 x 48 signed
multiplier, a 136-bit carry-save accumulator and two radix-2
non-restoring dividers. The lane sums are picked into stage-0 registers
every cycle, because they hold from four cycles after ``pt_last`` until
the next ``pass_start``. The operand widths follow from the bounds of
section 4.7 and are given in the following table.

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
   numerators       58     signed, 2 (S_ee S_y - S_e S_ey) and SXY 2^12
   ================ ====== ===============================================

The ratio SXY^2 / DET orders the qualified lanes totally, so the sign of
the cross difference decides exactly what the visit in lane order decides.
A lane replaces the best one when it qualifies and either no lane has
qualified yet or the difference is positive.

A subtracted product is formed by negating its Booth digits. The Booth
rows are summed as unsigned values, so every product enters the
accumulator as P + 2^96. The offset lies above the 92 bits read for SXY,
Q, DET and the numerators. In a comparison the two high-half products are
shifted out of the 136 bits with the accumulator, so the register holds
the cross difference plus 2^97, and the decision subtracts that constant.

The stages are listed in the following table, with depths from the unit
estimate script.

.. table::

   ===== ======================================= ==================================== ==========
   Stage Registers                               Function                             Depth (ps)
   ===== ======================================= ==================================== ==========
   0     ``sol_s0_se``, ``sol_s0_see``,          lane pick from the one-hot lane      498
         ``sol_s0_sey``, ``sol_s0_sel_a``,       select in four copies, strobes
         ``sol_s0_sel_b``, ``sol_s0_sub``        decoded from the next slot
   1     ``sol_s1_a0`` to ``sol_s1_a2``,         one-hot operand select, Booth        447
         ``sol_s1_digit0`` to ``sol_s1_digit2``  encode of B with the subtract, three
                                                 copies each
   2     ``sol_s2_rows``                         25 rows, three 3:2 levels to eight   518
   3     ``sol_s3_sum``, ``sol_s3_carry``        keep, shift by 46 or clear the       669
                                                 accumulator rows, five 3:2 levels
   4     ``sol_s4_sum``                          136-bit Kogge-Stone add              535
   5     ``sol_s5_q_cur``, ``sol_s5_det_cur``,   lane values from the sum, DET >      616
         ``sol_s5_qual_cur``, ``sol_s5_take``,   floor 2^12, decision in nine copies
         best copies
   6     ``divider[k].sol_s6_rem``,              one non-restoring step, 46-bit       590
         ``sol_s6_low``, ``sol_s6_zero``,        Kogge-Stone add, nibble flags,
         ``sol_s6_ones``, ``sol_s6_plus``        quotient shift, increment
   7     ``sol_s7_offset``,                      round half to even, saturation,      597
         ``sol_s7_amplitude``,                   sign, estimate update
         ``sol_s7_decay``
   \-    ``sol_period``, ``sol_slot``,           schedule counters, one-hot slot      390
         ``sol_busy``, ``sol_tail``
   ===== ======================================= ==================================== ==========

Every stage ends within 669 ps, which leaves 210 ps of the 879 ps budget
for placement and wiring. The strobes are registered one cycle ahead of
use, and every wide enable is a register copy with at most 36 loads. The
solver maps to 16,468 cells.

The divider runs 17 steps, and the first step subtracts DET from the
numerator's upper 42 bits, so its quotient bit marks an overflow. A
negative numerator enters the divider as its one's complement, which is
its magnitude minus one, and the rounding step shifts in the sign bit so
that the missing one is added back. The divider therefore needs no
negation. The quotient is final one cycle before the estimate is taken,
and its increment and saturation terms are registered in that cycle.

Solver schedule
~~~~~~~~~~~~~~~

A product is prepared (operands selected) in one cycle and its group
result is in ``sol_s4_sum`` four cycles later. Every lane takes one
period of nine slots, and period p starts in cycle 1 + 9p. The slots of a
period are given in the following table.

.. table::

   ==== ================================ ================== ====================================
   Slot Product                          Accumulator        Result
   ==== ================================ ================== ====================================
   0    N S_ey of lane p                 load               decision for lane p - 2 registered
   1    S_e S_y of lane p                add                best lane updated, Q_(p-1) taken
   2    Q_hi of lane p - 1 x DET_b       load
   3    Q_hi of best x DET of lane p - 1 add                DET_(p-1) taken from the sum and
                                                            qualified
   4    Q_lo of lane p - 1 x DET_b       shift 46, add
   5    Q_lo of best x DET of lane p - 1 add                SXY_p taken, difference in slot 0
                                                            of period p + 1
   6    SXY_p x SXY_p                    load
   7    N S_ee of lane p                 load
   8    S_e^2 of lane p                  add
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
   82 to 83  decision for lane 7, winner known, lane select set
   84        winner's sums picked
   85 to 86  S_ee S_y and S_e S_ey of the winner
   90        offset numerator in the sum, both dividers load
   91 to 107 17 quotient steps, the first for the overflow
   108       rounding step, increment registered
   109       saturation and sign, estimate registers loaded
   110       ``solve_done``
   ========= =======================================================

``solve_done`` comes 110 cycles after ``solve_start``, which leaves 18
cycles of the 128 allowed. In general it comes after 9 LANES + 38 cycles
(74 at LANES = 4, 92 at LANES = 6). When no lane qualifies, the dividers
are not loaded and the estimate registers keep their values.
