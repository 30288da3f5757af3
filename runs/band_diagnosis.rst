.. ======================================================================
.. band_diagnosis.rst : worst path of each arithmetic stage on final-1
.. ======================================================================

Stage paths of final-1 at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1 Method
^^^^^^^^

The worst endpoint of every stage in the band list was taken as the band
record takes it, from ``6_final.odb`` with the sign-off extraction
(``SS.spef``), the flow SDC and propagated clocks, in one OpenROAD session
with the slow Liberty set only. Its path was then split by
``scripts/stage_paths.tcl``: cells on the data path (the launch register
included), the sum of cell delays, the sum of wire delays into input pins,
the largest fanout on the path and the skew, taken as the capture clock
arrival less the launch clock arrival before pessimism removal.

2 Results
^^^^^^^^^

The following table gives the figures. A start marked port is an input
port (``scan_mode`` or ``rst_n``) that reaches the synchronous reset of a
tag or select register through the reset multiplexer and its buffer tree.

.. table::

   ======= ====== ===== ======= ======= ====== ====== ======================== =========
   Stage   Slack  Cells Cell ps Wire ps Fanout Skew   Start                    Limit
   ======= ====== ===== ======= ======= ====== ====== ======================== =========
   bl_s0   171.5  9     650.7   7.0     12     -49.3  ``bl_scale_digit``       logic
   bl_s1   116.9  7     631.2   89.5    26     -48.5  ``pass_start``           fanout
   bl_s2   348.2  8     469.4   7.1     4      -51.9  ``bl_offset``            logic
   bl_s3   211.4  8     480.8   74.4    45     port   ``scan_mode``            reset
   bl_s4   105.5  13    716.1   8.9     12     -56.3  ``bl_s3_pick_3``         logic
   eq_s5   285.4  8     396.2   75.5    37     port   ``scan_mode``            reset
   eq_s6   279.5  8     398.8   76.1    27     port   ``scan_mode``            reset
   eq_s7   184.5  14    626.5   13.9    3      -46.8  ``eq_s6_part``           logic
   sl_s8   258.6  8     437.4   60.6    17     port   ``scan_mode``            reset
   er_s9   74.9   15    744.0   7.0     15     -55.4  ``er_s8_error``          logic
   er_s10  223.6  12    603.2   7.2     8      -49.4  ``er_s9_square``         logic
   er_s11  279.8  8     379.5   91.3    37     port   ``scan_mode``            reset
   er_s12  242.6  14    594.6   4.4     10     -49.1  ``er_s12_tail``          logic
   rs_s9   239.6  8     417.2   92.4    37     port   ``scan_mode``            reset
   rs_s12  174.0  13    641.3   11.6    5      -54.8  ``rs_s11_half``          logic
   rs_s13  75.2   11    728.6   16.2    27     -59.4  ``rs_s12_point_sq``      logic
   lane_s0 220.3  11    504.9   49.1    24     port   ``scan_mode``            reset
   lane_s1 164.1  9     643.1   7.8     10     -66.5  ``lane_s2_basis``        logic
   lane_s2 185.9  9     634.7   13.5    12     -49.7  ``lane_s1_eydigit``      logic
   ======= ====== ===== ======= ======= ====== ====== ======================== =========

3 Stages limited by logic
^^^^^^^^^^^^^^^^^^^^^^^^^

Wire delay is below 17 ps on every logic-limited path, so these stages are
set by their depth and by the fanout of their launch register, not by
placement. Two of the tightest lose most of their time at the launch.

* er_s9 (74.9 ps). Bit 1 of q drives 11 loads and a buffer with 15 more,
  and the clock to output and the buffer take 245 ps before the first
  Booth encoder gate. The path then runs through the encoder, the row
  select, three 3:2 levels and the 15-bit add.
* rs_s13 (75.2 ps). A bit of ``rs_s12_point_sq`` feeds both the Booth
  encoders and the sixteen row selects. Two buffers (10 and 27 loads) take
  183 ps ahead of the encoder, and at placement one buffer drove 67 loads.
* bl_s4 (105.5 ps). The quad select ``bl_s3_pick_3`` drives 12 multiplexers
  whose outputs fan out 12 ways into the sign extension of the 15-bit add,
  and the clamp detection follows the full add.
* bl_s2 (348.2 ps) holds only one 3:2 level and an 18-bit add, which makes
  it the stage that can take work from bl_s4.

4 Stages limited by fanout or reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* bl_s1 (116.9 ps). The worst path is not the 34-bit add but the load of
  word 0: ``pass_start`` leaves the sequencer with a fanout of 25, and an
  inverter and three buffers (26, 21 and 23 loads) take another 505 ps to
  bring it to the ``bl_s1_scale`` multiplexers. Only the last two gates
  (84 ps) are logic.
* bl_s3, eq_s5, eq_s6, sl_s8, er_s11, rs_s9 and lane_s0 (211 to 285 ps).
  Their worst paths start at ``scan_mode`` and go through the reset
  multiplexer and four buffer levels (up to 37 loads) into the synchronous
  reset of a tag register, about 500 ps. Their own logic is a delay or a
  copy, so their figure is that of the reset tree. These stages set the
  top of the band, and moving arithmetic into them lowers it only when the
  new logic is deeper than the reset path.

5 Clock tree
^^^^^^^^^^^^

Every register-to-register path sees a capture clock about 47 to 67 ps
earlier than its launch clock before pessimism removal, and about 39 ps
of that comes back as common-path credit. This net loss of 10 to 25 ps is
the drop from placement (ideal clocks) to the routed figures.

6 Registers the band record does not see
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Synthesis names some pipeline registers after a kept wire they drive,
so their D pins carry no stage name and the band record skips them. On
the placed final-1 database (ideal clocks) the largest of them are:

.. table::

   ================================ =============================== =========
   Register in the RTL              Name in the netlist             Slack ps
   ================================ =============================== =========
   ``eq_s6_part``                   ``phase[*].rest``               124.8
   ``er_s8_error``                  ``square[*].q``                 116.7
   ``er_s9_square`` of sample 3     ``part[3].pro``                 127.9
   ``rs_s12_point_sq``              ``square.row[*].hi``, ``.mid``  178.5
   ``rs_s13_sum_y``, ``_count``     ``sum_y``, ``sum_n``            132.6
   ``rs_s14_sum_yy``                ``sum_yy``                      243.7
   ``lane_s2_basis``                ``basis``                       185.6
   ================================ =============================== =========

The real worst path of eq_s6 is therefore its 21-to-5 compression at
124.8 ps, not the tag register at 314 ps, and er_s8, which is not in the
band list, is tighter than er_s9 once its name is restored. Neither
stage can take work without becoming the floor of the band.

7 Later observations
^^^^^^^^^^^^^^^^^^^^

During the attempts the band record was extended by a
map for such registers and by the stages er_s8, er_s13, rs_s11, rs_s14 and
lane_s3. Under it the placed final-1 database spans 91.4 ps (er_s9) to
371.8 ps (bl_s2). The three placements of the attempts also show the
following.

* The reset-tree stages (eq_s5, sl_s8, er_s11, rs_s9, lane_s0, and the
  tag registers of eq_s7 and er_s10) moved by up to 145 ps between
  placements of nearly the same netlist, so they set the top of the band
  by placement alone.
* lane_s1 is wire-limited in attempt 2: its worst path (150.7 ps) holds
  three repeaters (about 124 ps) on one net.
* ``pass_start`` reaches the baseline through a chain of buffers that the
  RTL cannot shorten. Its loads in stage 1 were moved off the data path
  (attempt 1), and the remaining loads (shadow enables, basis select) are
  for placement to buffer.
