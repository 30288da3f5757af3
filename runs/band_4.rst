.. ======================================================================
.. band_4.rst : release-1 stage band in mode func
.. ======================================================================

==========================================
Stage band of release-1, timed in mode func
==========================================

1 Method
--------

The band record (``scripts/band_record.tcl``) was changed to time the
band as sign-off times mode ``func``: ``constraints/func.sdc`` with both
scan controls at 0, the sign-off extraction (``SS.spef`` of the release-1
sign-off run), propagated clocks and the slow Liberty set. Each stage's
worst slack is taken over all of its registers. The record also prints
the worst data path and the worst path from a reset source (the second
synchronizer stage, and later the units' reset copies) apart. Stage
classes follow the RTL (``scripts/band_stages.tcl`` and the class table
in the specification, section 6): only arithmetic stages form the band.

It was run on the routed database of release-1
(``6_final.odb``, commit 321db03) without rebuilding anything:

.. code-block:: text

   6_final.odb, SPEF SS.spef, propagated clocks, func.sdc
   BAND FAIL: arithmetic stages span 39.2 ps (bl_s0) to 286.4 ps (er_s13), 247.2 ps against a 150 ps band

2 Stage table
-------------

The following table gives every stage of the correction path and the fit
lanes (slack in ps, a dash where no such path exists).

.. table::

   ======== ====== ======= ======= =======
   Stage    Class  Worst   Data    Reset
   ======== ====== ======= ======= =======
   bl_s0    arith     39.2    39.2   300.1
   bl_s1    arith    166.6   166.6   312.0
   bl_s2    arith    123.7   123.7       -
   bl_s3    copy     282.2   397.1   282.2
   bl_s4    arith    152.9   152.9   284.6
   eq_s5    copy     346.9   474.4   346.9
   eq_s6    arith     80.4    80.4   269.4
   eq_s7    arith    167.4   167.4   269.7
   sl_s8    arith    259.4   265.5   259.4
   er_s8    arith     48.2    48.2   216.4
   er_s9    arith     73.0    73.0   243.8
   er_s10   arith    173.9   173.9   240.6
   er_s11   copy     335.9   627.7   335.9
   er_s12   arith    202.2   202.2   335.6
   er_s13   arith    286.4   286.4   303.1
   rs_s5    copy     699.7   699.7       -
   rs_s6    copy     698.4   698.4       -
   rs_s7    copy     693.7   693.7       -
   rs_s8    copy     700.1   700.1       -
   rs_s9    copy     260.5   614.4   260.5
   rs_s10   copy     286.9   682.3   286.9
   rs_s11   arith     81.5    81.5   294.5
   rs_s12   arith    141.7   141.7   298.1
   rs_s13   arith     62.8    62.8   399.5
   rs_s14   arith    185.7   185.7       -
   lane_s0  arith    244.2   244.2   348.1
   lane_s1  arith    165.8   165.8   287.9
   lane_s2  arith    148.1   148.1   328.3
   lane_s3  arith    113.3   113.3       -
   ======== ====== ======= ======= =======

3 Findings
----------

Without ``scan_mode`` as a live input the reset paths lie between 216 and
400 ps, and only ``sl_s8`` still has its reset path as its worst (259.4
against 265.5 ps of data). The copy stages that set the top on the flow
SDC (``er_s11``, ``eq_s5``, ``rs_s10``) leave the band by class.

The top is now ``er_s13`` at 286.4 ps, a data path: the threshold shadow
``er_limit`` through the 21-bit compare of the mark into
``out_wdata[62]``, about 550 ps of logic. Below it lie ``sl_s8`` (265.5
ps of data) and ``lane_s0`` (244.2 ps, the compare ``onset_point == 0``
into ``lane_p0_zero``, broadcast to the four lanes through two buffers).

The floor is unchanged by the measurement. With the top at 286.4 ps the
floor must reach 136.4 ps. The stages below that are listed with their
worst paths.

.. table::

   ======= ====== ===================================================================
   Stage   Slack  Worst path
   ======= ====== ===================================================================
   bl_s0   39.2   ``est_decay`` of the solver (gated clock, 58 ps late) through a
                  ripple of nine OR gates (about 400 ps) into ``bl_loop_basis_p2``
   er_s8   48.2   ``eq_s7_y[79]`` through a BUFx5 (12 loads) and a BUFx3 (29 loads,
                  107 ps) into the error rounding, ``square[3].row[1].mid``
   rs_s13  62.8   ``square.row[4].hi`` through a BUFx3 of 32 loads and an XNOR of 13
                  loads (223 ps) ahead of the 3:2 levels
   er_s9   73.0   ``square[0].row[1].hi``, 15 loads (164 ps clock to output) and a
                  BUFx5 of 17, then encoder, rows, 3:2 levels and the add
   eq_s6   80.4   ``bl_s4_ahead[9]`` through a BUFx5 of 15 loads into the Booth rows
   rs_s11  81.5   the decision window into the reduction tree
   lane_s3 113.3  the 40-bit lane sums
   bl_s2   123.7  the scale pick and rounding
   ======= ====== ===================================================================

The gap to 136.4 ps is 97.2 ps at ``bl_s0`` and 88.2 ps at ``er_s8``, and
12.7 ps at ``bl_s2``. Most cells on these paths are RVT, a few LVT, so a
faster flavour on the worst paths has room to act. The squarer and
equalizer paths lose 100 to 220 ps at their launch fanout, which clones
address.
