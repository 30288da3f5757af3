.. ======================================================================
.. stages.rst : pipeline stages of each unit
.. ======================================================================

Pipeline stages
---------------

Stage registers are named after their unit and stage, for example
``eq_s6_sum``, so that endpoints can be grouped by stage. Logic depths are
estimates at the slow corner before layout.

Stage classes
~~~~~~~~~~~~~

The specification's band of 150 ps applies to the arithmetic stages of
the correction path and the fit lanes. A stage is arithmetic when any of
its registers captures the result of an add, subtract, multiply, square,
compare, round or saturate. A stage whose registers only delay, duplicate,
invert or broadcast values is a copy stage. A copy stage holds no logic
that sizing or a move of work could balance, so its slack is recorded but
it is not in the band. The class is set from the RTL and does not change
with a figure. The stage record (``scripts/band_record.tcl``) reads the
classes from ``scripts/band_stages.tcl``, which must match the following
table.

.. table::

   ======== ========== ===================================================
   Stage    Class      Registers that set the class
   ======== ========== ===================================================
   bl_s0    arithmetic basis step e d and amp e rows (multiply, round)
   bl_s1    arithmetic scale, 34-bit add and rounding
   bl_s2    arithmetic baseline rounding, clamp flags (add, compare)
   bl_s3    copy       later quad, select copies, tag
   bl_s4    arithmetic 8-bit add, pick, clamp (add, saturate)
   eq_s5    copy       quad copies, true and inverted, tag
   eq_s6    arithmetic Booth rows and carry-save sums (multiply)
   eq_s7    arithmetic 20-bit add
   sl_s8    arithmetic decision (compare), soft sample (round, saturate)
   er_s8    arithmetic q = sat8(rne(y -+ 64 lambda, 6))
   er_s9    arithmetic q squared
   er_s10   arithmetic quad sums
   er_s11   copy       tails, soft samples, tag
   er_s12   arithmetic window sums less the head
   er_s13   arithmetic mark (compare), output word
   rs_s5    copy       raw quad delay (also ``rs_s6`` to ``rs_s8``)
   rs_s9    copy       decision copies, raw quad, tag
   rs_s10   copy       decision copies, raw quad, tag
   rs_s11   arithmetic u = x - sum g_j a[n+j-2], half sums
   rs_s12   arithmetic point v (add)
   rs_s13   arithmetic S_y, N, v squared
   rs_s14   arithmetic S_yy
   lane_s0  arithmetic ``lane_p0_zero`` (compare of the onset point)
   lane_s1  arithmetic Booth rows, e_f rounding, point count
   lane_s2  arithmetic basis add, product rows
   lane_s3  arithmetic lane sums
   ======== ========== ===================================================

The registers of each unit's reset copy and the shadow registers, which
load once per window, belong to no stage.

.. include:: stages_path.rst

.. include:: stages_fit.rst

.. include:: stages_ctl.rst

.. include:: stages_csr.rst
