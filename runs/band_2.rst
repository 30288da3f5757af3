.. ======================================================================
.. band_2.rst : stage band, attempt 2
.. ======================================================================

Stage band, attempt 2
~~~~~~~~~~~~~~~~~~~~~

1 Starting point
^^^^^^^^^^^^^^^^

Attempt 1 left er_s9 and rs_s13 at 75 ps, because the encoder copies had
been merged back into the register they copy, and moved the floor of the
baseline from bl_s1 to bl_s2 (114.3 ps). Its worst paths at placement:

.. code-block:: text

   er_s9   75.0  15 cells  756.3 ps  fanout 13 + 7   square[1].row[3].hi -> er_s9_square[28]
   rs_s13  74.0  13 cells  758.5 ps  fanout 12 + 18  square.row[2].hi -> rs_s13_square_sum[11]
   bl_s2  114.3  15 cells  709.9 ps  fanout 36       bl_s1_first -> bl_s2_top[2]

2 Change
^^^^^^^^

* Erasure and residual. ``er_s8_error`` and ``rs_s12_point`` are kept as
  well, so that no copy is merged into another.
* Baseline, stage 2. Three kept copies ``bl_s1_first_p`` drive the
  word-0 select, six bits each, and the clamp flags are written as
  compares on b[13:8] instead of an increment followed by a range test.
* Baseline, stages 0 and 1. Stage 0 stops after three 3:2 levels and
  registers three rows (``bl_s0_scale_third`` added), and stage 1 adds the
  last 3:2 level ahead of its 34-bit add.
* Fit lane, stage 1. The carries of e + 32 for e_f = rne(e, 6) come from
  a kept four-level prefix tree. Synthesis had built the increment as a
  ripple of six OR3 gates (about 400 ps at SS).

3 Result at placement
^^^^^^^^^^^^^^^^^^^^^

During this attempt the band record was extended: it
now places registers named after an alias (for example ``phase[*].rest``
for ``eq_s6_part``) by a map, and adds er_s8, er_s13, rs_s11, rs_s14 and
lane_s3 to the band. The table gives both earlier databases under the
extended record, so the three columns compare like with like.

.. table::

   ======= ======== ========= =========
   Stage   final-1  attempt 1 attempt 2
   ======= ======== ========= =========
   bl_s0   133.5     87.0      114.3    
   bl_s1   141.7     268.4     242.5    
   bl_s2   371.8     114.3     169.3    
   bl_s3   215.8     264.2     220.1    
   bl_s4   118.9     143.3     138.5    
   eq_s5   314.3     317.4     367.7    
   eq_s6   124.8     134.1     126.4    
   eq_s7   201.3     218.7     198.7    
   sl_s8   272.5     279.4     283.5    
   er_s8   116.7     100.0     103.6    
   er_s9   91.4      75.0      87.0     
   er_s10  237.1     205.6     235.3    
   er_s11  321.3     351.3     375.6    
   er_s12  249.3     215.1     189.0    
   er_s13  282.6     305.2     287.7    
   rs_s9   264.8     301.4     258.6    
   rs_s11  123.7     105.8     120.7    
   rs_s12  178.5     183.2     154.8    
   rs_s13  107.4     74.0      85.8     
   rs_s14  243.7     208.8     219.9    
   lane_s0 296.6     394.8     297.9    
   lane_s1 180.2     174.5     150.7    
   lane_s2 185.6     166.6     161.1    
   lane_s3 138.4     150.8     157.6    
   Span    280.4     320.8     289.8    
   ======= ======== ========= =========

The record reads ``BAND FAIL: arithmetic stages span 85.8 ps (rs_s13) to
375.6 ps (er_s11), 289.8 ps against a 150 ps band``.

4 Cause
^^^^^^^

bl_s2 recovered 55 ps (169.3 ps) and lane_s1's digit path no longer has
the ripple, though lane_s1 as a whole fell to 150.7 ps on another path of
the same stage. Under the extended record bl_s0 is set by the decay loop
(``bl_loop_sum``, 114.3 ps), which this attempt does not touch, not by the
amplitude product that lost a 3:2 level. er_s9 (87.0 ps)
and rs_s13 (85.8 ps) barely moved: the copies now survive, but the
encoder copy still drives 13 loads and a buffer of 10 (er_s9), or a
buffer of 27 (rs_s13), because synthesis folds the Booth encoder into
every row bit it selects, so each bit of the copy reaches the rows
directly. The new floor stages of the extended record, er_s8 (103.6 ps),
the decay loop in bl_s0 (114.3 ps), rs_s11 (120.7 ps) and eq_s6
(126.4 ps), are untouched by this attempt. The top (er_s11 375.6 ps, eq_s5
367.7 ps) is the reset tree again.

5 Size and other stages
^^^^^^^^^^^^^^^^^^^^^^^

.. table::

   ======================== ========= =========
   Quantity                 final-1   attempt 2
   ======================== ========= =========
   Cells after synthesis    103,213   103,434
   Area after synthesis     17,470.9  17,528.2
   Placed design area       15,692    15,796
   Placed instances         71,819    72,501
   Worst setup slack (ps)   28.0      31.6
   sol_s4 (ps)              137.3     143.8
   sol_s5 (ps)              145.7     183.3
   sol_s6 (ps)              92.5      101.1
   ======================== ========= =========

The bench passed 14 of 14 design and 14 of 14 bench
items with a correction latency of 14. The path chain unit test passed
4,912 checks, the fit lane unit test 48 passes bit-exact, and
``model/test_model.py`` passed all checks.
