.. ======================================================================
.. paths_final_1.rst : worst setup paths of final-1, SRAM spines
.. ======================================================================

================================================
Worst setup paths of final-1 and the SRAM spines
================================================

.. sectnum::

Method
======

The routed database of run final-1 (``6_final.odb``) was timed with
``scripts/worst_paths.tcl``, one corner and one mode per OpenROAD session.
Each session read the Liberty files that the sign-off command loads at
that corner (its own copies of the SEQ libraries included), the sign-off
extraction (``SS.spef``, ``TT.spef`` and ``FF.spef`` hold the same
content), and ``constraints/func.sdc`` or ``constraints/shift.sdc`` from
the project root, with clocks propagated and on-chip variation analysis.
The SRAM derate comes from the SDC itself. The worst slack of every
session equals the sign-off figure, as the following table shows.

.. table::

   ===== ======== ======== ======== ======== ======== ========
   Mode  SS here  SS       TT here  TT       FF here  FF
                  sign-off          sign-off          sign-off
   ===== ======== ======== ======== ======== ======== ========
   func  +10.7    +10.687  +114.6   +114.619 +168.9   +168.893
   shift +4,961.2 +4,961.2 +5,276.2 +5,276.2 +5,437.4 +5,437.4
   ===== ======== ======== ======== ======== ======== ========

All figures are in ps. In the path tables, depth counts the cells after
the launching register or port, cell and wire split the rest of the data
arrival, and skew is the capture clock arrival (early) less the launch
clock arrival (late), so a negative skew takes time from the path. For a
port the launch arrival is that of the reference register that the port
budgets count from. The skew holds the derates and no reconvergence
credit. A reset bound set with ``-ignore_clock_latency`` has no skew. The
stage is the endpoint register's stage, or its base name where the name
holds no stage. The cell-type suffix of register names is left out.

Worst setup paths
=================

Functional mode
---------------

The ten worst setup paths of ``func`` at SS are listed in the following
table.

.. table::

   == ===== ========== ============================ ====================== ===== ===== ==== =====
   #  Slack Startpoint Endpoint                     Stage                  Depth Cell  Wire Skew
   == ===== ========== ============================ ====================== ===== ===== ==== =====
   1  10.7  det_tready u_out_buffer.det_tdata[13]/D u_out_buffer.det_tdata 5     226.3 25.7 -57.2
   2  15.4  det_tready u_out_buffer.det_tdata[10]/D u_out_buffer.det_tdata 5     225.3 23.5 -55.2
   3  15.6  det_tready u_out_buffer.det_tdata[0]/D  u_out_buffer.det_tdata 5     213.4 31.9 -58.2
   4  16.1  det_tready u_out_buffer.det_tdata[6]/D  u_out_buffer.det_tdata 5     213.2 31.7 -58.3
   5  16.4  det_tready u_out_buffer.det_tdata[4]/D  u_out_buffer.det_tdata 5     224.3 21.9 -56.7
   6  16.5  det_tready u_out_buffer.det_tdata[11]/D u_out_buffer.det_tdata 5     224.6 22.5 -55.8
   7  18.0  det_tready u_out_buffer.det_tdata[21]/D u_out_buffer.det_tdata 5     212.4 31.4 -57.8
   8  18.5  det_tready u_out_buffer.det_tdata[1]/D  u_out_buffer.det_tdata 5     214.3 30.8 -56.0
   9  18.9  det_tready u_out_buffer.det_tlast/D     u_out_buffer.det_tlast 5     196.1 32.0 -58.1
   10 19.0  det_tready u_out_buffer.det_tdata[17]/D u_out_buffer.det_tdata 5     213.6 30.7 -55.7
   == ===== ========== ============================ ====================== ===== ===== ==== =====

The same ten endpoints lead at TT and FF, as the next two tables show.

.. table::

   == ===== ========== ============================ ====================== ===== ===== ==== =====
   #  Slack Startpoint Endpoint                     Stage                  Depth Cell  Wire Skew
   == ===== ========== ============================ ====================== ===== ===== ==== =====
   1  114.6 det_tready u_out_buffer.det_tdata[0]/D  u_out_buffer.det_tdata 5     153.5 32.5 -41.3
   2  115.0 det_tready u_out_buffer.det_tdata[6]/D  u_out_buffer.det_tdata 5     153.3 32.3 -41.3
   3  115.5 det_tready u_out_buffer.det_tdata[13]/D u_out_buffer.det_tdata 5     161.3 26.1 -39.9
   4  116.7 det_tready u_out_buffer.det_tdata[21]/D u_out_buffer.det_tdata 5     152.7 32.0 -40.9
   5  118.1 det_tready u_out_buffer.det_tdata[1]/D  u_out_buffer.det_tdata 5     153.9 31.3 -39.1
   6  118.9 det_tready u_out_buffer.det_tlast/D     u_out_buffer.det_tlast 5     141.8 32.6 -41.2
   7  119.0 det_tready u_out_buffer.det_tdata[17]/D u_out_buffer.det_tdata 5     153.4 31.3 -38.8
   8  119.2 det_tready u_out_buffer.det_tdata[5]/D  u_out_buffer.det_tdata 5     152.8 30.0 -40.0
   9  119.7 det_tready u_out_buffer.det_tdata[7]/D  u_out_buffer.det_tdata 5     152.3 30.9 -39.4
   10 119.9 det_tready u_out_buffer.det_tdata[20]/D u_out_buffer.det_tdata 5     152.3 29.9 -39.9
   == ===== ========== ============================ ====================== ===== ===== ==== =====

.. table::

   == ===== ========== ============================ ====================== ===== ===== ==== =====
   #  Slack Startpoint Endpoint                     Stage                  Depth Cell  Wire Skew
   == ===== ========== ============================ ====================== ===== ===== ==== =====
   1  168.9 det_tready u_out_buffer.det_tdata[0]/D  u_out_buffer.det_tdata 5     119.0 33.8 -32.4
   2  169.3 det_tready u_out_buffer.det_tdata[6]/D  u_out_buffer.det_tdata 5     118.9 33.6 -32.4
   3  169.8 det_tready u_out_buffer.det_tlast/D     u_out_buffer.det_tlast 5     110.3 33.9 -32.3
   4  170.8 det_tready u_out_buffer.det_tdata[21]/D u_out_buffer.det_tdata 5     118.4 33.2 -31.9
   5  172.8 det_tready u_out_buffer.det_tdata[1]/D  u_out_buffer.det_tdata 5     119.2 32.5 -29.9
   6  173.4 det_tready u_out_buffer.det_tdata[17]/D u_out_buffer.det_tdata 5     118.7 32.5 -29.6
   7  173.7 det_tready u_out_buffer.det_tdata[23]/D u_out_buffer.det_tdata 5     119.0 32.9 -29.0
   8  173.8 det_tready u_out_buffer.det_tdata[13]/D u_out_buffer.det_tdata 5     123.1 27.1 -30.7
   9  173.9 det_tready u_out_buffer.det_tdata[5]/D  u_out_buffer.det_tdata 5     118.1 31.1 -30.9
   10 174.0 det_tready u_out_buffer.det_tdata[7]/D  u_out_buffer.det_tdata 5     117.9 32.1 -30.4
   == ===== ========== ============================ ====================== ===== ===== ==== =====

Every one of these paths starts at the ``det_tready`` port, so the
register-to-register paths (the SRAMs included) are listed apart in the
following three tables, for SS, TT and FF in that order.

.. table::

   == ===== ===================================== ===================================== ===================== ===== ===== ==== =====
   #  Slack Startpoint                            Endpoint                              Stage                 Depth Cell  Wire Skew
   == ===== ===================================== ===================================== ===================== ===== ===== ==== =====
   1  54.6  u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[1]/D            u_erasure.square[0].q 12    555.8 12.5 -61.5
   2  59.6  u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[6]/D            u_erasure.square[0].q 12    552.2 11.8 -62.4
   3  59.8  u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[0]/D            u_erasure.square[0].q 12    552.1 12.3 -61.8
   4  60.5  u_solver.divider[1].sol_s6_down[0]/QN u_solver.divider[1].sol_s6_ones[8]/D  sol_s6                14    636.9 31.4 -48.3
   5  61.5  u_solver.divider[1].sol_s6_down[0]/QN u_solver.divider[1].sol_s6_zero[10]/D sol_s6                15    637.1 30.1 -50.6
   6  61.8  u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[3]/D            u_erasure.square[0].q 12    549.8 12.2 -61.8
   7  62.0  u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[2]/D            u_erasure.square[0].q 12    549.6 12.3 -61.7
   8  62.5  u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[4]/D            u_erasure.square[0].q 12    549.2 12.1 -62.0
   9  63.1  u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[5]/D            u_erasure.square[0].q 12    549.2 11.3 -62.2
   10 63.4  u_solver.divider[1].sol_s6_zero[6]/QN u_solver.est_offset[12]/D             u_solver.est_offset   11    639.8 23.0 -60.1
   == ===== ===================================== ===================================== ===================== ===== ===== ==== =====

.. table::

   == ===== ===================================== ==================================== =========================== ===== ===== ==== =====
   #  Slack Startpoint                            Endpoint                             Stage                       Depth Cell  Wire Skew
   == ===== ===================================== ==================================== =========================== ===== ===== ==== =====
   1  315.0 u_sequencer.pass_start/QN             u_lane[1].u_fit.lane_sey[23]/D       u_lane[1].u_fit.lane_sey    5     350.7 83.0 -29.7
   2  317.1 u_sequencer.pass_start/QN             u_lane[1].u_fit.lane_sey[25]/D       u_lane[1].u_fit.lane_sey    5     350.3 81.1 -29.7
   3  319.5 u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[1]/D           u_erasure.square[0].q       12    372.4 13.2 -47.6
   4  320.9 u_solver.divider[1].sol_s6_down[0]/QN u_solver.divider[1].sol_s6_ones[8]/D sol_s6                      15    424.1 31.9 -36.5
   5  321.5 u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[6]/D           u_erasure.square[0].q       12    370.0 12.4 -48.6
   6  321.8 u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[0]/D           u_erasure.square[0].q       12    370.0 13.0 -47.9
   7  322.0 u_solver.est_decay[1]/QN              u_baseline.bl_loop_basis_p1[17]/D    u_baseline.bl_loop_basis_p1 13    420.0 19.8 -37.6
   8  323.4 u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[3]/D           u_erasure.square[0].q       12    368.4 12.8 -47.9
   9  323.4 u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[2]/D           u_erasure.square[0].q       12    368.2 13.0 -47.9
   10 323.6 u_equalizer.eq_s7_y[19]/QN            u_erasure.square[0].q[4]/D           u_erasure.square[0].q       12    368.0 12.8 -48.2
   == ===== ===================================== ==================================== =========================== ===== ===== ==== =====

.. table::

   == ===== ====================================== ============================== ======================== ===== ===== ==== =====
   #  Slack Startpoint                             Endpoint                       Stage                    Depth Cell  Wire Skew
   == ===== ====================================== ============================== ======================== ===== ===== ==== =====
   1  439.7 u_out_bank[0].u_ram.u_macro/rd_out[36] u_out_buffer.ob_word_1[36]/D   u_out_buffer.ob_word_1   3     107.2 19.1 -62.4
   2  439.8 u_out_bank[0].u_ram.u_macro/rd_out[36] u_out_buffer.ob_word_0[36]/D   u_out_buffer.ob_word_0   3     106.9 19.1 -62.7
   3  444.7 u_sequencer.pass_start/QN              u_lane[1].u_fit.lane_sey[23]/D u_lane[1].u_fit.lane_sey 5     253.5 86.1 -23.7
   4  445.9 u_out_bank[0].u_ram.u_macro/rd_out[34] u_out_buffer.ob_word_0[34]/D   u_out_buffer.ob_word_0   3     101.9 17.9 -62.6
   5  446.9 u_sequencer.pass_start/QN              u_lane[1].u_fit.lane_sey[25]/D u_lane[1].u_fit.lane_sey 5     253.1 84.2 -23.7
   6  447.0 u_out_bank[0].u_ram.u_macro/rd_out[34] u_out_buffer.ob_word_1[34]/D   u_out_buffer.ob_word_1   3     101.5 17.6 -62.6
   7  449.6 u_out_bank[0].u_ram.u_macro/rd_out[32] u_out_buffer.ob_word_0[32]/D   u_out_buffer.ob_word_0   3     101.3 16.4 -61.8
   8  449.6 u_out_bank[0].u_ram.u_macro/rd_out[32] u_out_buffer.ob_word_1[32]/D   u_out_buffer.ob_word_1   3     101.2 16.2 -62.0
   9  451.9 u_out_bank[0].u_ram.u_macro/rd_out[48] u_out_buffer.ob_word_0[48]/D   u_out_buffer.ob_word_0   3     99.7  13.4 -63.7
   10 452.8 u_out_bank[0].u_ram.u_macro/rd_out[48] u_out_buffer.ob_word_1[48]/D   u_out_buffer.ob_word_1   3     99.8  13.5 -62.6
   == ===== ====================================== ============================== ======================== ===== ===== ==== =====

The registers ``u_erasure.square[k].q`` hold the clipped error q of
stage 8 (``er_s8_error`` in the stage table). Their names hold no stage,
so the band record does not count them, although at +54.6 ps (SS) they are
the tightest register endpoints of the block. The SRAM outputs lead at
FF only because their timing view is typical at every corner.

Shift mode
----------

The ten worst setup paths of ``shift`` at SS, TT and FF follow. All of
them are the reset bound from ``rst_n`` (10 ns from the tester's edge,
which holds the 4 ns input delay) through the scan-mode reset mux. The
register-to-register paths of ``shift`` are those of ``func`` with
9,091 ps more, because the period is 10 ns.

.. table::

   == ====== ========== =============================== ========================= ===== ===== ==== ====
   #  Slack  Startpoint Endpoint                        Stage                     Depth Cell  Wire Skew
   == ====== ========== =============================== ========================= ===== ===== ==== ====
   1  4961.2 rst_n      u_sequencer.st_lost_beats[24]/D u_sequencer.st_lost_beats 8     526.6 72.9 -
   2  4962.9 rst_n      u_sequencer.st_lost_beats[25]/D u_sequencer.st_lost_beats 8     525.7 72.8 -
   3  4963.2 rst_n      u_sequencer.st_lost_beats[29]/D u_sequencer.st_lost_beats 8     525.5 72.0 -
   4  4965.4 rst_n      u_sequencer.st_lost_beats[22]/D u_sequencer.st_lost_beats 8     525.1 70.5 -
   5  4971.7 rst_n      u_raw_buffer.rb_s1_sel[3]/D     rb_s1                     8     507.2 75.0 -
   6  4972.3 rst_n      u_raw_buffer.rb_s1_sel[5]/D     rb_s1                     8     507.3 75.1 -
   7  4972.3 rst_n      u_raw_buffer.rb_s1_sel[7]/D     rb_s1                     8     507.3 75.0 -
   8  4972.4 rst_n      u_raw_buffer.rb_s1_sel[0]/D     rb_s1                     8     507.2 74.9 -
   9  4972.4 rst_n      u_raw_buffer.rb_s1_sel[1]/D     rb_s1                     8     507.2 75.0 -
   10 4972.5 rst_n      u_sequencer.st_lost_beats[0]/D  u_sequencer.st_lost_beats 8     524.3 63.8 -
   == ====== ========== =============================== ========================= ===== ===== ==== ====

.. table::

   == ====== ========== =============================== ========================= ===== ===== ==== ====
   #  Slack  Startpoint Endpoint                        Stage                     Depth Cell  Wire Skew
   == ====== ========== =============================== ========================= ===== ===== ==== ====
   1  5276.2 rst_n      u_sequencer.st_lost_beats[24]/D u_sequencer.st_lost_beats 8     333.5 74.2 -
   2  5277.0 rst_n      u_raw_buffer.rb_s1_sel[3]/D     rb_s1                     8     326.4 75.4 -
   3  5277.1 rst_n      u_raw_buffer.rb_s1_sel[5]/D     rb_s1                     8     326.5 75.4 -
   4  5277.1 rst_n      u_raw_buffer.rb_s1_sel[7]/D     rb_s1                     8     326.5 75.4 -
   5  5277.2 rst_n      u_raw_buffer.rb_s1_sel[1]/D     rb_s1                     8     326.4 75.3 -
   6  5277.2 rst_n      u_raw_buffer.rb_s1_sel[0]/D     rb_s1                     8     326.4 75.3 -
   7  5277.6 rst_n      u_raw_buffer.rb_s1_sel[4]/D     rb_s1                     8     326.5 74.9 -
   8  5277.6 rst_n      u_sequencer.st_lost_beats[25]/D u_sequencer.st_lost_beats 8     332.9 74.1 -
   9  5277.9 rst_n      u_sequencer.st_lost_beats[29]/D u_sequencer.st_lost_beats 8     332.7 73.2 -
   10 5278.2 rst_n      u_raw_buffer.rb_s1_sel[2]/D     rb_s1                     8     326.4 74.5 -
   == ====== ========== =============================== ========================= ===== ===== ==== ====

.. table::

   == ====== ========== ============================= ======================= ===== ===== ==== ====
   #  Slack  Startpoint Endpoint                      Stage                   Depth Cell  Wire Skew
   == ====== ========== ============================= ======================= ===== ===== ==== ====
   1  5437.4 rst_n      u_sequencer.st_pass_est[48]/D u_sequencer.st_pass_est 7     234.4 81.1 -
   2  5437.4 rst_n      u_sequencer.st_pass_est[86]/D u_sequencer.st_pass_est 7     234.5 81.1 -
   3  5437.8 rst_n      u_sequencer.st_pass_est[85]/D u_sequencer.st_pass_est 7     234.3 80.8 -
   4  5438.1 rst_n      u_sequencer.st_pass_est[21]/D u_sequencer.st_pass_est 7     234.1 80.6 -
   5  5438.7 rst_n      u_sequencer.st_pass_est[19]/D u_sequencer.st_pass_est 7     234.0 80.4 -
   6  5438.7 rst_n      u_sequencer.st_pass_est[80]/D u_sequencer.st_pass_est 7     234.0 80.2 -
   7  5439.5 rst_n      u_sequencer.st_pass_est[49]/D u_sequencer.st_pass_est 7     233.7 79.8 -
   8  5439.9 rst_n      u_raw_buffer.rb_s1_sel[3]/D   rb_s1                   8     226.3 77.4 -
   9  5440.0 rst_n      u_raw_buffer.rb_s1_sel[5]/D   rb_s1                   8     226.3 77.4 -
   10 5440.0 rst_n      u_raw_buffer.rb_s1_sel[7]/D   rb_s1                   8     226.3 77.4 -
   == ====== ========== ============================= ======================= ===== ===== ==== ====

What limits the setup slack at SS
=================================

The +10.7 ps at SS is held by the stream-ready path from the
``det_tready`` port into the load enables of the output register and the
skid register (``det_tdata``, ``det_tlast``, ``ob_skid_*``). It is a port
path with a 480 ps input budget and five cells, not a register path and
not an SRAM path. The lines of the worst one, from the full report, are
these:

.. code-block:: text

                            480.0000  856.6776 v input external delay
     1   26.2762   85.0376   56.2401  912.9177 v det_tready (in)
     2    2.2968   14.2451   38.1097  951.0273 v input153/Y (BUFx6f_ASAP7_75t_L)
     3    3.0778   15.0106   26.2574  977.2848 v place6070/Y (BUFx3_ASAP7_75t_L)
    34   24.4178   51.7889   41.2255 1018.5103 v _120163_/Y (OR2x6_ASAP7_75t_L)
     1    0.6148   20.9289  110.7198 1129.2301 v _127697_/Y (OA211x2_ASAP7_75t_R)
     1    0.5350   14.0137   35.6670 1164.8971 v _127698_/Y (AO21x1_ASAP7_75t_R)
                   14.0140    0.0319 1164.9290 v u_out_buffer.det_tdata[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   ...
                   18.1970    1.5241 1228.4802 ^ u_out_buffer.det_tdata[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                            -30.0000 1198.4802   clock uncertainty
                              0.0000 1198.4802   clock reconvergence pessimism
                            -22.8644 1175.6158   library setup time

The budget of the path is set out in the following table.

.. table::

   ================================================= ========
   Item                                              ps
   ================================================= ========
   period                                            909.0
   ``det_`` input budget                             -480.0
   setup uncertainty                                 -30.0
   setup time of SDFHx1                              -22.9
   skew, drain tree against the reference register   -57.2
   left for the port path                            318.9
   driving cell model at the pin                     56.2
   five cells                                        226.3
   wire                                              25.7
   slack                                             +10.7
   ================================================= ========

The input budget counts from the reference register
``u_solver.sol_s1_digit2[25]``, whose late clock arrival is 376.7 ps. The
endpoints sit behind ``u_gate_drain``, whose leaves arrive at 319.5 ps
early. With the derates set to 1.0 in a separate session, the two arrivals are
358.7 and 336.3 ps, so 22.4 ps of the 57.2 ps is the drain tree running
ahead of the reference and 34.8 ps is the 5% derate of both clock paths.
The derate earns no reconvergence credit, because the launch is a port
delay counted from a reference pin. Without derates the path has
+60.1 ps. Of the cells, the OR2x6 that drives the load enables
(34 loads) and the RVT OA211x2 behind it (86 ps) carry most of the
delay. The slack therefore moves with the port logic (sizing and Vt of
the two cells, fewer loads on the OR) or with a drain tree matched to the
reference, and not with the SRAM placement. The same paths limit TT
(+114.6 ps) and FF (+168.9 ps).

SRAM paths and the spines
=========================

None of the ten worst setup paths of any corner or mode touches an SRAM,
and no path through an SRAM holds one of the tight band stages. The worst
slack of each SRAM interface is given in the following table (``func``,
timed as above).

.. table::

   ============================================================= ====== ====== ======
   Path                                                          SS     TT     FF
   ============================================================= ====== ====== ======
   raw read, SRAM ``rd_out`` to the word register ``rw_data``    +395.9 +466.6 +503.9
   bank select ``rb_s1_sel`` to ``rw_data``                      +420.9 +578.5 +662.0
   ``rw_data`` to ``bl_s4_corr`` (earlier quad)                  +163.0 +397.6 +526.2
   capture write, ``cap_wr_en`` to the raw SRAM pins             +286.2 +469.8 +570.0
   output write, ``out_we`` to ``addr_in``, ``we_in``, ``ce_in`` +248.9 +452.2 +551.6
   output write data, ``er_s12_early`` to ``wd_in``              +330.4 +506.6 +603.7
   into ``out_we`` and ``er_s13_word``                           +270.8 +438.5 +529.4
   drain read, SRAM ``rd_out`` to ``ob_word_*``                  +264.1 +379.1 +439.7
   ============================================================= ====== ====== ======

Every SRAM output is registered before any band stage, and the only
band-stage register on an SRAM input is ``er_s12_early``, which drives
``wd_in`` with +330.4 ps and has +283.4 ps at its own inputs (+242.6 ps
for the whole stage). The worst paths of the tightest band stages start
inside their own units, as the following table shows (SS).

.. table::

   ====== ====== ================================== ===========================
   Stage  Slack  Startpoint                         Endpoint
   ====== ====== ================================== ===========================
   er_s9  +74.9  ``u_erasure.square[2].q[1]``       ``er_s9_square[43]``
   rs_s13 +75.2  ``u_residual.square.row[3].mid``   ``rs_s13_square_sum[12]``
   bl_s4  +105.5 ``u_baseline.bl_s3_pick_3``        ``bl_s4_corr[31]``
   bl_s1  +116.9 ``u_sequencer.pass_start``         ``bl_s1_scale[15]``
   ====== ====== ================================== ===========================

In final-1 the raw SRAM pins face the west spine at x = 18.88 and
38.88 um, and the 78 raw word registers lie at x = 61.6 to 116.3 um (mean
71.5), beside the 88 ``bl_s4`` registers (mean 75.3). The output SRAM pins
face the east spine at x = 168.75 and 188.75 um, and ``out_we`` with the
word registers lies at x = 97.0 to 176.7 um (mean 135.4). The spines hold
no register, only what the soft blockage admits: 254 buffers, 24
inverters and 13 AO22/AO221 in the west spine, and 111 buffers, 32 tie
cells, 27 AO22/AO221 and 3 inverters in the east one.

Moving the raw word and bank-select registers into the west spine would
shorten the SRAM side, which has 396 ps to spare, and lengthen the
``rw_data`` to ``bl_s4_corr`` path by about 45 um, which has 163 ps and
ends in a tight band stage. The output side has 249 ps on the SRAM side
and 271 ps ahead of the registers, so it has nothing to gain either.
Neither move reaches the port path that sets the SS slack.

The spine placement was therefore left unchanged, and
``flow/scripts/macro_place.tcl`` keeps its soft blockages.

Not run
=======

No placement build was made, because no placement change was made, so
the band record, the placement-estimate path tables and the congestion
of a new placement do not exist. As a check of the script's estimate mode
only, final-1's ``3_place.odb`` was timed at SS in ``func`` on placement
estimates with ideal clocks. It gave +28.0 ps on the same ``det_tready``
paths and +91.4 ps from ``u_erasure.square[2].q[1]`` to ``er_s9``
between registers. Hold paths were not listed. Global and detailed
routing were not run.
