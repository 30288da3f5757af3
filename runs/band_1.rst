.. ======================================================================
.. band_1.rst : stage band, attempt 1
.. ======================================================================

Stage band, attempt 1
~~~~~~~~~~~~~~~~~~~~~

1 Starting point
^^^^^^^^^^^^^^^^

On final-1 at SS the arithmetic stages spanned 74.9 ps (er_s9) to
348.2 ps (bl_s2). The worst paths that set the two ends were these
(routed, propagated clocks, ``SS.spef``):

.. code-block:: text

   er_s9   74.9  15 cells  744.0 ps cell   7.0 ps wire  fanout 15  square[2].q[1] -> er_s9_square[43]
   rs_s13  75.2  11 cells  728.6 ps cell  16.2 ps wire  fanout 27  square.row[3].mid -> rs_s13_square_sum[12]
   bl_s4  105.5  13 cells  716.1 ps cell   8.9 ps wire  fanout 12  bl_s3_pick_3 -> bl_s4_corr[31]
   bl_s1  116.9   7 cells  631.2 ps cell  89.5 ps wire  fanout 26  pass_start -> bl_s1_scale[15]
   bl_s2  348.2   8 cells  469.4 ps cell   7.1 ps wire  fanout  4  bl_offset[3] -> bl_s2_base[12]

2 Change
^^^^^^^^

* Baseline. Stage 4 adds only the low byte of b. The clamp flags and
  bits 9:8 of the high part b[13:8] + k, k in {-1, 0, +1}, are formed in
  stage 2 and picked in stage 4 by the carry and the sample sign. The
  word-0 scale moves out of ``bl_s1_scale`` into ``bl_s1_start`` and is
  picked in stage 2 by the registered flag ``bl_s1_first``, so that
  ``pass_start`` drives no data input of stage 1.
* Erasure. A copy ``er_s8_code`` of q feeds the Booth encoders of the
  squares.
* Residual. A copy ``rs_s12_point_code`` of the point feeds the Booth
  encoders of v squared.

3 Result at placement
^^^^^^^^^^^^^^^^^^^^^

``make band`` on ``3_place.odb`` (ideal clocks, placement parasitics)
gave the following figures against the placed final-1 database.

.. table::

   ======= ======== =========
   Stage   final-1  attempt 1
   ======= ======== =========
   bl_s0   188.5    179.1
   bl_s1   141.7    268.4
   bl_s2   371.8    114.3
   bl_s3   215.8    264.2
   bl_s4   118.9    143.3
   eq_s5   314.3    317.4
   eq_s6   314.1    307.1
   eq_s7   201.3    218.7
   sl_s8   272.5    279.4
   er_s9   91.4     75.0
   er_s10  237.1    205.6
   er_s11  321.3    351.3
   er_s12  249.3    215.1
   rs_s9   264.8    301.5
   rs_s12  185.9    183.2
   rs_s13  107.4    74.0
   lane_s0 296.6    394.8
   lane_s1 180.2    174.5
   lane_s2 203.6    200.3
   Span    280.4    320.8
   ======= ======== =========

The band record reads ``BAND FAIL: arithmetic stages span 74.0 ps
(rs_s13) to 394.8 ps (lane_s0), 320.8 ps against a 150 ps band``. The
extended record of attempt 2 gives the same span and ends on this
database, and 280.4 ps on final-1.

4 Cause
^^^^^^^

The copies did not survive synthesis. ``er_s8_error`` and ``rs_s12_point``
carried no keep, so equal-register merging folded them into the kept
copies, and the encoder copy again drove every load (the er_s9 path starts
at a register with a fanout of 13 and a buffer of 7 more, the rs_s13 path
at one with 12 and a buffer of 18). The same merge caused the fanout of
67 on final-1: the lane and S_y loads of ``rs_s12_point`` had been hung on
``rs_s12_point_sq``.

bl_s1 gained 127 ps as intended. bl_s2 lost 258 ps, more than planned: the
``bl_s1_first`` select goes through a buffer of 36 loads (190 ps to the
multiplexer), and the flags were built from an incremented high part after
the full 18-bit add. bl_s4 gained only 24 ps, because the 8-bit add was
mapped as a ripple of majority gates and the pick and clamp follow it.
lane_s0 rose by 98 ps with no change to the lane: its worst path is the
reset tree, whose buffering differs from run to run.

5 Size and other stages
^^^^^^^^^^^^^^^^^^^^^^^

.. table::

   ======================== ========= =========
   Quantity                 final-1   attempt 1
   ======================== ========= =========
   Cells after synthesis    103,213   103,160
   Area after synthesis     17,470.9  17,480.2
   Placed design area       15,692    15,729
   Placed instances         71,819    72,039
   Worst setup slack (ps)   28.0      38.9
   sol_s4 (ps)              137.3     151.3
   sol_s5 (ps)              145.7     136.6
   sol_s6 (ps)              92.5      77.8
   ======================== ========= =========

The solver RTL is unchanged, so the solver figures move with the
placement only. The bench (``signoff run ... --only design,bench``) passed 14 of 14 design and 14 of 14 bench items with a
correction latency of 14. The path chain unit test passed 4,912 checks.
