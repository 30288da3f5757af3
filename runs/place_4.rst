.. ======================================================================
.. place_4.rst : placement with the pipelined solver
.. ======================================================================

======================================
Run place-4: placement at 909 ps
======================================

This run took the RTL with the pipelined solver (four lanes) through
synthesis, floorplan, scan replacement, global placement with timing
repair, detailed placement and the CI checks. It decides that the placed
design meets 909 ps at the slow corner and that the floorplan holds the
logic at the planned starting utilization.

Synthesis gave 103,761 cells. The floorplan check reported:

.. code-block:: text

   starting utilization 56.00%, core 203.742 x 135.810 um, 8722 scan flops, longest chain 552
   CHECK PASS: floorplan, pins, scan chains and layers

The flow's placement report:

.. code-block:: text

   global place  report_wns   wns max -18.54
   global place  report_tns   tns max -214.06
   detailed place report_wns  wns max 0.00
   detailed place report_worst_slack  worst slack max 28.80
   clk period_min = 880.20 fmax = 1136.11

The early sign-off run on the global placement gave SIGNOFF PARTIAL with
lock, placement (taps), constrained, exceptions and sdc passing.

The stage-by-stage worst slack of the correction path and the fit lanes,
from ``scripts/band_record.tcl`` on the placed database, is the start of
the band record:

.. table::

   ========= ========== ========= ========== ========= ==========
   Stage     Slack (ps) Stage     Slack (ps) Stage     Slack (ps)
   ========= ========== ========= ========== ========= ==========
   bl_s0     165.0      eq_s5     270.4      rs_s9     247.3
   bl_s1     243.6      eq_s6     271.2      rs_s12    170.7
   bl_s2     384.1      eq_s7     171.0      rs_s13    96.7
   bl_s3     226.7      sl_s8     167.4      lane_s0   222.0
   bl_s4     120.2      er_s9     103.4      lane_s1   163.5
   er_s10    230.0      er_s11    279.5      lane_s2   218.4
   er_s12    147.2      sol_s5    157.9      sol_s6    83.7
   ========= ========== ========= ========== ========= ==========

The groups span 97 to 384 ps, so the 150 ps band is not met. The shallow
baseline stages (bl_s1, bl_s2) and the equalizer's first two stages carry
the most spare slack, which is where sizing and Vt recovery go next. The
datapath fanout record (``scripts/fanout_record.tcl``) found one register
over 24 loads, the lane valid bit ``lane_s2_valid`` with 25.

The picture ``place.png`` shows the U-shaped logic region above and between
the two SRAM groups. The spines between the SRAM columns are almost empty,
so the write-data and bank-select registers sit at the edge of the middle
column rather than in the spines as planned; routing will show whether
that costs the raw read path. Not checked in this run: clock tree, hold,
routing, parasitics and power.
