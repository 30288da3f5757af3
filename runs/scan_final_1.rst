.. ======================================================================
.. scan_final_1.rst : scan chain census and SDF shift of final-1
.. ======================================================================

Scan records on final-1
-----------------------

The chain census and the SDF-annotated shift were run on the files of
run final-1 (RTL 9e7bcff, flow 01dd8ac): the final netlist, the chain
list written at stitching, the routed database and the sign-off
extraction. The scripts were called directly, as ``make records`` calls
them, with the output under the scratch folder. No stage was rebuilt.

Flops on chains
~~~~~~~~~~~~~~~

Every cell of the final netlist was classed by the function groups of
its Liberty view, so a flop, latch or state element of any kind is
counted whether or not it is on a chain. The counts are given in the
following table.

.. table::

   ===================================== ========
   Quantity                              Count
   ===================================== ========
   registers in the synthesis netlist    8,897
   removed at floorplan as unused        163
   registers in the final netlist        8,734
   scan flops (SDFHx1 8,727, SDFHx3 3)   8,730
   on the 16 chains                      8,730
   off every chain                       4
   latches                               0
   clock gates (ICGx1, not counted)      8
   SRAMs (not counted)                   8
   ===================================== ========

The chain list holds 8,730 flops (15 chains on ``clk`` of 551 and 552,
chain 15 on ``csr_clk`` of 452), and every one of them is a scan flop of
the final netlist. The difference to the 8,897 registers of synthesis is
made up exactly of the 163 registers that the floorplan step removed
with the unused logic ("Removed 29710 unused instances"), because no
port or register reads them. No register was added after synthesis. The
removed registers are listed in the next table.

.. table::

   ========================================== =====
   Registers removed at floorplan             Bits
   ========================================== =====
   ``u_lane[0..3].u_fit.lane_se[39:22]``      72
   ``u_lane[0..3].u_fit.lane_see[39:33]``     28
   ``u_lane[0..3].u_fit.lane_sey[39:36]``     16
   ``u_equalizer.eq_s5_corr_p0[39:30]``       10
   ``u_equalizer.eq_s5_corr_p3[9:0]``         10
   ``u_equalizer.eq_s5_flip_p0[39:30]``       10
   ``u_equalizer.eq_s5_flip_p3[9:0]``         10
   ``u_residual.rs_s9_ahead[7:4]``            4
   ``u_solver.sol_s0_sel_a[9:8]``             2
   ``u_solver.sol_s0_sel_b[15]``              1
   ========================================== =====

The four flops off the chains are both stages of the two reset
synchronizers, all DFFASRHQN. That cell has no scan twin, so scan
replacement leaves it alone, and the first stage must stay off a chain
in any case because it samples an asynchronous pin. In ``scan_mode`` the
raw reset pins replace the synchronized resets, so the second stages
drive nothing that shift or capture depends on. No other flop is off a
chain, and the census found no fault. It took 7 s, and the zero-delay
flush of the chain record with it 201 s.

.. table::

   ======================================== ========================== =========================
   Flop                                     Cell                       Reason
   ======================================== ========================== =========================
   ``u_core_reset.sync_stage1$_DFF_PN0_``   DFFASRHQNx1_ASAP7_75t_R    ``rst_n`` synchronizer
   ``u_core_reset.sync_stage2$_DFF_PN0_``   DFFASRHQNx1_ASAP7_75t_L    ``rst_n`` synchronizer
   ``u_csr_reset.sync_stage1$_DFF_PN0_``    DFFASRHQNx1_ASAP7_75t_R    ``csr_rst_n`` synchronizer
   ``u_csr_reset.sync_stage2$_DFF_PN0_``    DFFASRHQNx1_ASAP7_75t_R    ``csr_rst_n`` synchronizer
   ======================================== ========================== =========================

SDF-annotated shift
~~~~~~~~~~~~~~~~~~~

The shift test of the chain record was repeated with the delays of the
routed design. For each corner an OpenROAD session (one Liberty corner)
read the routed database, the sign-off extraction and ``shift.sdc`` with
propagated clocks and wrote an SDF file. The testbench drives both
clocks at 100 MHz, as the tester does in shift, with ``csr_clk`` missing
every eighth pulse. SS was simulated with its late delays and FF with its
early ones.

The ASAP7 cell models carry specify paths, and the run-time copies keep
them. Icarus needed four workarounds. It splits SDF paths at every dot,
escaped or not, so the copies of the netlist and the SDF spell the dots
inside the flat names differently. It applies SDF numbers in the time
unit of the annotated module and not in the TIMESCALE of the file, so the
copy it reads is written in ns. It skips COND entries, which OpenSTA
writes alone for XOR, XNOR and other conditional arcs, so each pin pair
gets one path with the latest (SS) or earliest (FF) of its conditions. It
annotates so slowly on this flat netlist (about 50 nets and 80 cells a
second, an hour or more per corner) that only the shift paths are given
delays: the 8,730 scan flops and the 6,118 cells behind their SI and CLK
pins (clock trees, clock gates and hold buffers). Their cell delays go
through ``$sdf_annotate``, and the 41,054 net delays into them are
delayed assignments in the netlist copy. The functional logic stays at
zero delay, which in shift cannot reach an SI or CLK pin. Icarus also
runs no timing checks, so each scan flop model checks its own SI window
against the setup and hold times of its SDF entry.

Both corners passed. Every chain shifted its pattern with the measured
length equal to the listed one, Icarus reported no SDF error or warning
for the 14,848 annotated cells, and no SI window was violated. The
results are given in the following table.

.. table::

   =================================== ================== ==================
   Figure                              SS (late)          FF (early)
   =================================== ================== ==================
   chains passed                       16 of 16           16 of 16
   cells annotated                     14,848             14,848
   scan flop clock arrival             339 to 381 ps      186 to 224 ps
   worst SI hold margin                88.2 ps            34.9 ps
   worst SI setup margin               5,099 ps           5,093 ps
   SI window violations                0                  0
   clock edges checked                 10,581,896         10,581,896
   run time (both corners at once)     1,521 s            1,574 s
   =================================== ================== ==================

The clock arrival at SS agrees with the 347 ps (``clk``) and 372 ps
(``csr_clk``) means of the specification. The worst FF hold margin lies
at ``u_erasure.er_s12_level[45]``. It is larger than the 22.7 ps that
OpenSTA reports on the worst shift link at FF, because the simulation
uses one delay per arc, without the derates and the 10 ps of hold
uncertainty of ``shift.sdc``. The worst setup margin belongs to a chain
head, whose SI follows ``scan_in`` from the falling edge. The record adds
about 27 minutes to ``make records`` and needs the extraction of the
last sign-off run.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

TT was not simulated. The shift paths alone carry delays, and net delays
to the 93 output-port loads and the 576 SRAM bus pins were left out
(the testbench samples ``scan_out`` 5 ns after the edge). An SI change
after the end of a negative hold window but before the clock edge is
counted as a setup violation, which is pessimistic. Annotation of the whole design was
tried twice and stopped. With the nets in the SDF, Icarus had read 2 MB
of 76 MB after five minutes. With all 75,016 cells in the SDF and the nets
in the netlist, it had read 7 MB of 14 MB after nine minutes. Capture cycles, the scan-mode reset path and the SRAMs are
not exercised by a shift. OpenSTA reported 454 drivers without
parasitics when it read the extraction. They are the outputs of the 450
dummy clock loads (``clkload*``), which drive nothing, and the four
unused address inputs ``csr_araddr[1:0]`` and ``csr_awaddr[1:0]``, so no
shift path lacks parasitics.

Each new check was also run once on a bad input. A 2,000 ps and a 60 ps
clock skew added to the FF SDF broke chains 3 and 7 and gave 440 SI
window violations, and an SDF with every delay at zero, on which all 16
chains still shifted, was failed by the clock arrival check. The census
failed on a flop dropped from the chain list, on a synchronizer stage
added to a chain and on a missing Liberty file.
