.. ======================================================================
.. band_3.rst : stage band, attempt 3
.. ======================================================================

Stage band, attempt 3
~~~~~~~~~~~~~~~~~~~~~

1 Starting point
^^^^^^^^^^^^^^^^

After attempt 2 the floor was still the two squarers, whose encoder copies
reached every row bit through a buffer (placement, ideal clocks):

.. code-block:: text

   rs_s13  85.8  14 cells  749.7 ps  fanout 3 + 27 + 10  square.row[5].mid -> rs_s13_square_sum[17]
   er_s9   87.0  15 cells  743.5 ps  fanout 13 + 10      square[1].row[2].hi -> er_s9_square[29]
   bl_s4  138.5  14 cells  692.5 ps  fanout 4 + 8        bl_s3_pick_3 -> bl_s4_corr[33]

2 Change
^^^^^^^^

* Erasure and residual. The Booth encoder outputs (``once``, ``twice``,
  ``minus``) of the q and v squarers are kept wires, so that synthesis
  cannot fold an encoder into each row bit it selects.
* Baseline, stage 4. The raw quad output reads its own select copy
  ``bl_s3_pick_raw``, so that the four lane copies drive only the
  multiplexers in front of the adders.

3 Result at placement
^^^^^^^^^^^^^^^^^^^^^

All four columns use the extended band record.

.. table::

   ======= ======== ========= ========= =========
   Stage   final-1  attempt 1 attempt 2 attempt 3
   ======= ======== ========= ========= =========
   bl_s0   133.5     87.0      114.3     114.1    
   bl_s1   141.7     268.4     242.5     181.1    
   bl_s2   371.8     114.3     169.3     138.5    
   bl_s3   215.8     264.2     220.1     244.1    
   bl_s4   118.9     143.3     138.5     175.8    
   eq_s5   314.3     317.4     367.7     228.1    
   eq_s6   124.8     134.1     126.4     101.4    
   eq_s7   201.3     218.7     198.7     140.1    
   sl_s8   272.5     279.4     283.5     139.7    
   er_s8   116.7     100.0     103.6     100.7    
   er_s9   91.4      75.0      87.0      94.5     
   er_s10  237.1     205.6     235.3     137.0    
   er_s11  321.3     351.3     375.6     230.8    
   er_s12  249.3     215.1     189.0     219.8    
   er_s13  282.6     305.2     287.7     200.2    
   rs_s9   264.8     301.4     258.6     138.8    
   rs_s11  123.7     105.8     120.7     122.6    
   rs_s12  178.5     183.2     154.8     159.2    
   rs_s13  107.4     74.0      85.8      92.3     
   rs_s14  243.7     208.8     219.9     211.1    
   lane_s0 296.6     394.8     297.9     302.4    
   lane_s1 180.2     174.5     150.7     175.7    
   lane_s2 185.6     166.6     161.1     168.0    
   lane_s3 138.4     150.8     157.6     130.4    
   Span    280.4     320.8     289.8     210.1    
   ======= ======== ========= ========= =========

The record reads ``BAND FAIL: arithmetic stages span 92.3 ps (rs_s13) to
302.4 ps (lane_s0), 210.1 ps against a 150 ps band``.

4 Cause
^^^^^^^

bl_s4 gained 37 ps (175.8 ps) and the squarers 6 to 8 ps (er_s9 94.5 ps,
rs_s13 92.3 ps). The kept encoders stop the folding, but in row 0 the
encoder output equals a bit of the copy (lo is zero), so that register
takes the kept name and still drives 12 loads and a buffer of 33 in
rs_s13, and in er_s9 a copy bit drives 11 loads and a buffer of 13. The
bl_s2 fell by 31 ps to 138.5 ps. Its select copy ``bl_s1_first_p[2]``
drives 20 loads, most likely because the unkept ``bl_s1_first`` was merged
into it as in attempt 1, so ``bl_s1_first`` should carry keep as well. The
figures of the stages limited by the reset tree moved by up to 145 ps
against attempt 2 with no change to their logic (sl_s8 283.5 to 139.7 ps,
rs_s9 258.6 to 138.8 ps, er_s11 375.6 to 230.8 ps), which is what narrowed
the span from 289.8 to 210.1 ps more than the RTL did. lane_s0 (302.4 ps)
is the top, and er_s8, eq_s6, rs_s11 and the decay loop of bl_s0 (100 to
123 ps) sit next to the floor.

5 Size and other stages
^^^^^^^^^^^^^^^^^^^^^^^

.. table::

   ======================== ========= =========
   Quantity                 final-1   attempt 3
   ======================== ========= =========
   Cells after synthesis    103,213   103,572
   Area after synthesis     17,470.9  17,532.0
   Placed design area       15,692    15,801
   Placed instances         71,819    72,580
   Worst setup slack (ps)   28.0      30.6
   sol_s4 (ps)              137.3     152.1
   sol_s5 (ps)              145.7     200.8
   sol_s6 (ps)              92.5      105.8
   ======================== ========= =========

The bench passed 14 of 14 design and 14 of 14 bench
items with a correction latency of 14, and the path chain unit test
passed 4,912 checks. The fit lane is that of attempt 2 (48 passes
bit-exact), and the model is unchanged (all checks passed). This attempt
is the RTL of the closing run.

6 After the clock tree
^^^^^^^^^^^^^^^^^^^^^^

The clock tree and global routing were run on this placement (ORFS
``do-4_1_cts do-4_cts do-5_1_grt``), and the band record on
``5_1_grt.odb`` (global-route parasitics, propagated clocks) reads
``BAND FAIL: arithmetic stages span 11.1 ps (bl_s0) to 253.0 ps (er_s11),
241.9 ps against a 150 ps band``. The other low stages are er_s8 24.1,
rs_s13 41.3, er_s9 41.8, eq_s6 50.8 and rs_s11 57.2 ps. The bl_s0 figure
is the word-0 basis of the decay loop, rne(d, 1) from ``est_decay``, whose
increment is mapped as a ripple of nine OR gates (about 430 ps), with the
solver's launch clock 68 ps later than the baseline's capture clock. That
logic is unchanged from final-1. Detailed routing was not run.
