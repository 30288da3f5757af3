.. ======================================================================
.. stages_path.rst : pipeline stages of the correction path
.. ======================================================================

Correction path
~~~~~~~~~~~~~~~

The correction path is built from ``tac_baseline``, ``tac_equalizer``,
``tac_slicer``, ``tac_residual`` and ``tac_erasure``. After the baseline
unit has split each raw word into its two quads, one quad of four samples
moves through the path every cycle. The earlier quad of a word (samples 0
to 3) enters one cycle ahead of the later quad (samples 4 to 7). A register
named ``sN`` holds the later quad of word w in cycle N + 2 w and the
earlier quad one cycle before. Cycle 0 of word w is cycle 2 w of the pass,
counted from ``pass_start``.

Outside the window the stream carries zeros. The baseline unit forces c to
zero for pad words and idle cycles, the slicer clears both decision bits,
and the erasure unit clears the squared error, so the look-ahead and
look-behind of every stage read zeros there.

Wide carry-propagate adds are written as Kogge-Stone prefix trees and
carry-save levels as explicit 3:2 rows, with their level wires kept.
Without the kept wires, area recovery in synthesis folds them back into
ripple chains, and a 40-bit add then takes about 1,100 ps at SS instead of
about 420 ps. Products use radix-4 Booth digits as one-hot selects of
{+x, +2x, -x, -2x}. Digits of a constant operand (taps, decay, amplitude)
are recoded into registers. The +1 of every inverted row is added as one
correction vector, which also carries the rounding half where a product is
rounded.

Latency
^^^^^^^

The correction latency is LAT = 14 cycles. The later quad of word w is
written into the output SRAM at the edge that starts cycle 14 + 2 w, and
``out_we`` is high in cycle 13 + 2 w. The following table gives the cycle
of each step for both quads of a word, counted from the word's cycle 0.

.. table::

   ===================================== ============ ============
   Step (register holding the result)    Earlier quad Later quad
   ===================================== ============ ============
   raw read address registered           0            0
   word on ``rw_*``                      2            2
   later quad held (``bl_s3_raw``)       -            3
   corrected quad (``bl_s4_corr``)       3            4
   quad copies (``eq_s5_corr_p*``)       4            5
   carry-save products (``eq_s6_part``)  5            6
   equalizer output y (``eq_s7_y_q``)    6            7
   a, s and q (``sl_s8_*``, ``er_s8_*``) 7            8
   squared error (``er_s9_square``)      8            9
   quad sums (``er_s10_part``)           9            10
   window sums less head (``er_s12_*``)  11           12
   earlier bytes held (``er_s12_early``) 12           -
   output word (``er_s13_word``)         -            13
   SRAM write edge                       -            14
   ===================================== ============ ============

Points follow the same stream. The point of word w is in ``pt_value`` in
cycle 12 + 2 w, ``sum_y`` and ``sum_n`` include it from cycle 13 + 2 w and
``sum_yy`` from cycle 14 + 2 w, two cycles after ``pt_last`` at most.

Signals inside the path
^^^^^^^^^^^^^^^^^^^^^^^

The units exchange the signals in the following table. A tag holds
{write, fit, last, first, later, live} in bits 5 to 0, where live marks a
quad of a window word, later the later quad, first and last the word flags
from the raw buffer, fit the level of ``fit_enable`` and write the level of
``pass_last`` when the word arrived.

.. table::

   ================= ====== ============ ==========================================
   Signal            Bits   From         Meaning
   ================= ====== ============ ==========================================
   ``bl_s4_corr``    40     baseline     c of the quad, sample j at 10 j
   ``bl_s4_ahead``   20     baseline     copy of samples 0 and 1 for the look-ahead
   ``bl_s4_raw``     32     baseline     raw quad, zero outside the window
   ``bl_s4_tag``     6      baseline     tag of the quad
   ``bl_s4_index``   10     baseline     window word index
   ``eq_s7_y``       80     equalizer    y of the quad, 20 bits a sample
   ``eq_s7_erase``   80     equalizer    copy of y for the erasure unit
   ``eq_s7_tag``     6      equalizer    tag
   ``eq_s7_index``   10     equalizer    word index
   ``sl_s8_dec``     8      slicer       {minus, plus} a sample, both low outside
   ``sl_s8_soft``    24     slicer       s of the quad, 6 bits a sample
   ``sl_s8_tag``     6      slicer       tag
   ================= ====== ============ ==========================================

Stage estimates
^^^^^^^^^^^^^^^

The figures below are data arrival times at the slow corner from the
project's estimate script, run on the five units as one netlist so that
every stage starts at a real launch register. They include about 100 ps
of clock to output and no wire load. The required time is 860 ps.

Baseline
^^^^^^^^

The basis loop steps once per word, and its registers hold e[w] in cycles
2 w - 1 and 2 w. Word 0 and the first step are formed from the estimate
inputs in the ``pass_start`` cycle, because the shadow copies are loaded
at the end of it. The rounding increment of the first step is a prefix
tree with kept levels, since the plain add maps to a ripple of OR gates
behind the estimate register. The scale of word 0 is held in
``bl_s1_start`` and picked in stage 2 while ``bl_s1_first`` is set, so
that ``pass_start`` drives no data input of ``bl_s1_scale``.

Stage 4 adds only the low byte of b to the sample. With the carry c out
of that byte and the sample's sign bit r7, the high part of x - b is
u = b[13:8] + k with k = c - r7 in {-1, 0, +1}, and the result saturates
high for u >= 2 and low for u <= -3. Stage 2 forms the two clamp flags
and bits 9:8 of u for all three values of k, so stage 4 only picks one
set by k. The quad register ``bl_s4_corr_q`` is kept beside its
look-ahead copy ``bl_s4_ahead_q``, because synthesis otherwise merges the
two and the copy then drives the quad copies of the equalizer as well.

.. table::

   ====== ========================================= ======================================= ======
   Cycle  Registers                                 Function                                ps
   ====== ========================================= ======================================= ======
   -1, 0  ``bl_loop_basis_p*``, ``bl_loop_flip_p*`` e[w], four copies with inverses         680
   0      ``bl_loop_sum``, ``bl_loop_carry``        e d, Booth rows and five 3:2 levels     723
   0      ``bl_s0_scale_sum``, ``_carry``,          amp e, Booth rows and three 3:2 levels  521
          ``_third``                                to three rows
   1      ``bl_s1_scale``                           3:2 level, 34-bit add, rne(amp e, 17)   575
   1, 2   ``bl_s1_start``, ``bl_s1_first``          scale of word 0 and its select          274
   2, 3   ``bl_s2_base``                            scale pick, rne(-(ofs + scale), 4),     577
                                                    low byte of b
   2, 3   ``bl_s2_high``, ``bl_s2_low``,            clamp flags and bits 9:8 of u for       694
          ``bl_s2_top``                             k = -1, 0, +1
   3      ``bl_s3_raw``, ``bl_s3_pick_*``           later quad and select copies, one per   -
                                                    adder and one for the raw quad
   4      ``bl_s4_corr_q``, ``bl_s4_ahead_q``       quad select, 8-bit add, pick by k,      619
                                                    clamp, zero fill
   ====== ========================================= ======================================= ======

Equalizer
^^^^^^^^^

Each of the four phases has its own copy of the tap digits and of the
quad, true and inverted, so that a sample bit drives eight selects. The
result y is held twice: ``eq_s7_y_q`` feeds the slicer and ``eq_s7_erase_q``
the erasure unit.

.. table::

   ====== ==================================== ===================================== ======
   Cycle  Registers                            Function                              ps
   ====== ==================================== ===================================== ======
   5      ``eq_s5_corr_p*``, ``eq_s5_flip_p*`` quad copies                           181
   6      ``eq_s6_part``, ``eq_s6_tail``       20 Booth rows and correction, 21 to 5 705
   7      ``eq_s7_y_q``, ``eq_s7_erase_q``     5 to 2, 20-bit add, two copies        665
   ====== ==================================== ===================================== ======

Slicer
^^^^^^

.. table::

   ====== ================ ========================== ======
   Cycle  Registers        Function                   ps
   ====== ================ ========================== ======
   8      ``sl_s8_dec_q``  a = y >= 0, masked by live 233
   8      ``sl_s8_soft_q`` sat6(rne(y, 8))            494
   ====== ================ ========================== ======

Erasure
^^^^^^^

The window sum of sample 4 k + j is the tail j to 3 of quad k - 2, quads
k - 1 to k + 1 and the head 0 to j - 1 of quad k + 2. Stage 12 adds all
but the head, and stage 13 adds the head and compares in one step.
Stage 8 reads ``eq_s7_erase``. In stage 9, rows 0 and 1 of each square
read ``er_s8_error_p0`` and rows 2 and 3 read ``er_s8_error_p1``. Their
Booth encoders read ``er_s8_code_p0`` (bits 3 to 0 of q) and
``er_s8_code_p1`` (bits 7 to 3), and the encoder outputs are kept as for
the point square of the residual unit. All four copies are kept
registers.

.. table::

   ====== ================================== =================================== ======
   Cycle  Registers                          Function                            ps
   ====== ================================== =================================== ======
   8      ``er_s8_error_p*``,                sat8(rne(y -+ 64 lambda, 6)), row   737
          ``er_s8_code_p*``                  and encoder copies per row pair
   9      ``er_s9_square``                   q squared, zero outside the window  829
   10     ``er_s10_part``                    quad sum, tails and heads of a quad 686
   11     ``er_s11_tail``                    delay                               -
   12     ``er_s12_level``, ``er_s12_early`` tail + three quad sums              650
   13     ``er_s13_word``, ``er_s13_write``  mark = E16 > theta, word packing    515
   ====== ================================== =================================== ======

Residual
^^^^^^^^

The decisions are copied into ``rs_s9_ahead``, ``rs_s9_dec`` and two
``rs_s10_dec`` copies, so that no decision bit drives more than 24 loads.
The point is held in seven kept copies. Rows 0 to 3 of v squared read
``rs_s12_point_sq_p0`` and ``rs_s12_point_flip_p0``, rows 4 to 7 read
the ``_p1`` pair, and the Booth encoders of each half read
``rs_s12_point_code_p0`` (bits 7 to 0) or ``rs_s12_point_code_p1`` (bits
14 to 7). ``rs_s12_point`` drives the lanes and S_y. The encoder outputs
are kept wires, because synthesis otherwise folds each encoder into the
rows and the copy again drives every row bit.

.. table::

   ====== ==================================== ========================================= ======
   Cycle  Registers                            Function                                  ps
   ====== ==================================== ========================================= ======
   5-10   ``rs_s5_raw`` to ``rs_s10_raw``      raw quad delay                            -
   9, 10  ``rs_s9_*``, ``rs_s10_dec_*``        decision copies                           -
   11     ``rs_s11_resid``                     u = x - sum g_j a[n+j-2]                  699
   11     ``rs_s11_half``                      sum of the earlier quad's u               559
   12     ``rs_s12_point``, ``_sq_p*``,        v, point flags                            727
          ``_flip_p*``, ``_code_p*``
   13     ``rs_s13_sum_y``, ``rs_s13_count``   S_y, N                                    490
   13     ``rs_s13_square_sum``, ``_carry``    v squared in carry-save form              744
   14     ``rs_s14_sum_yy``                    S_yy                                      639
   ====== ==================================== ========================================= ======
