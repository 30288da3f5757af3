.. ======================================================================
.. mutants.rst : surviving mutants of the sign-off check
.. ======================================================================

=============================
Hawkbit-TAC mutant survivors
=============================

.. sectnum::

Summary
=======

The last mutant check drew 30 mutants over all modules and 20 in control
logic from the current RTL. Two and five of them survived the testbench.
Mutant 103 is now caught by a new lane reset test, which ends the bench
run ``+test=resetorder`` (and runs alone as ``+test=lanereset``). The
other six change nothing that a sequence at the ports can observe in
function mode (``scan_mode`` and ``scan_en`` held at 0), and each is argued
below from the RTL and the interface description. For mutant 100 this
holds only for resets of at least the specified minimum length.

Five of the survivors match survivors of the draw of run final-1 and keep
their arguments, checked against today's RTL. Mutant 103 matches the
earlier mutant 102. The power-up test caught that one, and mutant 103
passes it. Mutant 100 is new.

The survivors and their verdicts are listed in the following table.

.. table::

   ====== ======= ============================== ================================== ================================
   Mutant final-1 Place                          Change                             Verdict
   ====== ======= ============================== ================================== ================================
   14     13      ``hawkbit_tac``, capture gate  reset term of the enable at 1      equivalent at the ports
   26     24      ``tac_sequencer``              ``seq_perf_latency[7]`` at 0       equivalent at the ports
   93     93      ``tac_sequencer``              fit gate request kept at solve     equivalent at the ports
   100    \-      ``tac_reset_copy``, lane 1     lane reset copy at 0               equivalent for legal resets
   103    102     ``hawkbit_tac``, lane gates    reset term of the enable at 0      caught by the lane reset test
   104    103     ``tac_csr``                    W valid at 1 in ``w_take``         equivalent at the ports
   108    107     ``tac_solver``                 Q load strobe set in reset         equivalent at the ports
   ====== ======= ============================== ================================== ================================

The sign-off figures before and after the new run are given in the
following table. The column with the test is the sign-off command's own
mutant check, run with the function checks of CI on the bench that ends
``+test=resetorder`` with the lane reset test. It drew the same mutants,
caught 103 and left the other six.

.. table::

   ========================= =========== =========== ========
   Draw                      last run    with test   Bar
   ========================= =========== =========== ========
   all modules, caught       28 of 30    28 of 30    26 of 30
   control logic, caught     15 of 20    16 of 20    14 of 20
   ========================= =========== =========== ========

The draw over all modules again replaced two mutants that the check proved
equivalent (1 and 21).

Method
======

Each survivor was applied by hand to a copy of the RTL outside the
repository. Mutant 100 acts on lane 1 alone, so the copy passes a parameter
down to that lane's ``tac_reset_copy``. The netlist mutant 108 acts on copy
0 of ``sol_s4_get_q_copy`` (the strobe of ``sol_s5_q_cur[22:0]``), and the
hand copy does the same.

Two RTL files changed while this work ran. ``hawkbit_tac.v`` and
``tac_residual.v`` now feed the lanes from their own copies of the point
and its flags (``lane_pt_*``), with the same timing and reset as before,
and the gate enables now sit one line lower. The unmutated RTL and
mutants 100 and 103 were built and run on both versions with the same
results. Mutants 14, 26, 93, 104 and 108 were run on the earlier version
only. The change touches none of their logic.

The bench was built with Verilator with the switches and cell and SRAM
models of the sign-off's bench build. Each build ran every plusarg entry of
``design.json`` and ``+test=lanereset``, from an all-ones start
(``+verilator+rand+reset+1``, the start of the sign-off mutant runs) and
from a zero start. Random starts (``+verilator+rand+reset+2``, seeds 1 to
8) were added for the new run on the unmutated RTL and on mutant 103. A
build took about 4 minutes and a set of 13 runs about 6 s.

The reruns gave the results in the following table. Each cell covers the
zero and the all-ones start.

.. table::

   ============= ======================= ======================
   Build         12 runs of design.json  ``+test=lanereset``
   ============= ======================= ======================
   unmutated     pass                    pass
   mutant 14     pass                    pass
   mutant 26     pass                    pass
   mutant 93     pass                    pass
   mutant 100    pass                    pass
   mutant 103    pass                    fail
   mutant 104    pass                    pass
   mutant 108    pass                    pass
   ============= ======================= ======================

Power-up test
=============

Every other run asserts both resets at time zero, so the first reset meets a
block that has never been clocked. In ``+test=powerup`` both resets are
released at time zero and the clocks run for 24 ``clk`` cycles from the
initial state of the flip-flops. Both resets are then asserted for the usual
length, and the bench checks ``STATUS`` and ``IRQ_STATUS`` and runs the
existing case ``win_1k`` against the model. Nothing is judged before the
reset has acted. The run takes about 2,300 cycles (0.03 s).

The test follows the reset rules of the specification (section 2.2): every
flip-flop other than the synchronizers uses the synchronized reset, and each
clock gate's enable is ORed with the reset so that registers behind a closed
gate still see it. A block that comes up running, with some gates closed,
must therefore behave after its first reset exactly as after any other.

Lane reset test
===============

The lane reset test runs case ``win_1k`` twice. Each time it captures the
window, issues RETRY and asserts ``rst_n`` for its minimum length a few
points after the onset of pass 1, at ``2 * WIN_ONSET + 24`` cycles after
the RETRY response. It then checks that the core is idle and runs the
whole case again against the model.

The two runs differ in the ``clk`` phase at which ``rst_n`` falls. The
first falls while ``csr_clk`` is low, the second while it is high. The
other reset runs use the second phase only, because ``pulse_reset`` aligns
every reset to a ``csr_clk`` step. A RETRY is taken at a fixed ``clk``
phase to ``csr_clk``, and a point reaches the lanes every second cycle, so
the phase decides which lane valid bits are set when the reset arrives.
The reset falls after the onset, because a point ahead of it has a zero
basis and adds nothing to the lane sums.

The run takes about 6,600 cycles (0.05 to 0.09 s).

Mutants
=======

Mutant 14, capture gate held open
---------------------------------

``capture_enable`` becomes constant 1, so ``u_gate_capture`` never closes.
The reset still reaches the capture unit, because the gate is open. The only
effect is that ``tac_capture`` is clocked while it is idle, and that changes
none of its state:

* The state registers (``cap_ready``, ``cap_live``, ``cap_ended``,
  ``cap_flagged``, ``cap_count``, ``cap_remain``, the held window) have their
  own enables, or hold their value while no beat is taken. A beat counts only
  when ``cap_s1_ready`` is high, and this is low whenever the gate is closed
  and is loaded with the old ``cap_ready`` (low) at the ARM edge.
* The event and write registers (``cap_s2_wr_en``, ``cap_s2_flag``,
  ``cap_s2_end``, ``cap_busy_r``) are loaded with 0 while idle.
* The limits ``cap_lim_*`` follow ``cap_cfg_*``, which change only at ARM,
  and the gate is open for that edge and the next in both designs.
* The arm and disarm pulses find the gate open in both designs. ARM opens
  it itself, and DISARM is taken only in states armed and triggered, while
  the unit is busy. A command that arrives in the cycle in which a capture
  ends waits one cycle, so DISARM never reaches a unit that has just gone
  idle.
* The port samples and the packed word (``cap_s1_data``, ``cap_s2_wr_data``,
  ``cap_s2_wr_word``) follow their inputs. They reach only the data pins of
  the raw SRAMs while the write enable is low, and the ring address uses
  ``cap_wr_word`` only while ``cap_wr_en`` is high.

From the ARM edge on, both designs clock the unit in every cycle until it is
idle again, so its outputs are identical at every port.

Mutant 26, PERF_LATENCY bit 7 at 0
----------------------------------

``PERF_LATENCY`` counts from the cycle in which the read address of the
last word of pass 4 is registered to the output-buffer write of that word.
That path is a fixed pipeline. Pass 4 starts only after a running drain
has ended (interface description, section 5), and ``det_tready`` acts on
the drain alone, so no backpressure or window length lengthens it. The
register therefore always reads LAT, which is 14 with four lanes and may
not exceed 18 (specification, section 4.10). Bit 7 would need a count of
at least 128. The bench checks the value after every retry, so a design in
which it ever reached 128 would already fail on the unmutated RTL.

Mutant 93, fit gate kept open through the solve
-----------------------------------------------

The clear of ``seq_fit_active`` at ``solve_start`` becomes a set. The
request then stays high from the start of pass 1 until the start of pass 4
clears it, so ``u_lane[l].u_gate`` stays open during the three solves and
while pass 4 waits for a drain. ``fit_active`` drives nothing but the lane
gates. No point arrives in that time (points come only from the reads of
passes 1 to 3, and the solve starts 8 cycles after ``pt_last``). The lane
sums, the point count and the basis load only on the lane's valid stages
or on ``pass_start``, so they hold the values that the solver reads. The
remaining lane registers are pipeline data that are reloaded from their
inputs in every clocked cycle, and the first point of the next pass enters
several cycles after ``pass_start`` opens the gate in both designs.

Mutant 100, lane 1 reset copy at 0
----------------------------------

In function mode ``rst_out`` of lane 1's ``tac_reset_copy`` becomes constant
0, so that lane never resets its valid bits (``lane_s0_valid``,
``lane_s0_first``, ``lane_s1_valid``, the three ``lane_s2_valid_*``) or its
point count. A legal reset flushes them anyway:

* ``rst_n`` is held low for at least 8 cycles, so ``rst`` is high at 9 or
  more ``clk`` edges, and the lane gate is open at each of them through its
  reset term.
* The residual unit's copy rises after the first of those edges, and
  ``lane_pt_valid`` is 0 after the second. The lane's valid bits are then 0
  after the fifth edge, as in the unmutated lane.
* Points taken during the reset may leave other values in ``lane_count``,
  ``lane_s2_basis`` and the sums. ``pass_start`` clears or sets all of them
  at the start of every pass, with the gate open, before the first point
  and before the solver reads a sum.

The difference becomes visible only when ``rst`` is high at just two
edges, the fewest the synchronizer allows. That needs an ``rst_n`` pulse
that covers no rising ``clk`` edge, far below the minimum of 8 cycles.
The unmutated lane is then reset at the second edge by its copy, and the
mutant keeps ``lane_s0_valid`` from that edge. A scratch run (not added to
the bench) placed such pulses after the onset of pass 1 on both
``csr_clk`` phases. It showed the difference for one phase of the pulse
between edges, and none for pulses over one or two edges:

.. code-block:: text

   short core reset in pass 1, csr_clk 1, extra 0
   ERROR cycle 6431: win_1k status register: register 0c0 reads 039e0021, expected 0387002b (mask ffffffff)
   BENCH FAIL: 1 errors in test=shortreset

The unmutated RTL passed the same scratch run from the zero and all-ones
starts. A test of pulses that the specification excludes is left out.

Mutant 103, lane gates closed during reset
------------------------------------------

``lane_enable`` loses its reset term, so the lane gates open during a reset
only while ``fit_active`` or ``cfg_load`` is high. In a fit pass
``fit_active`` is high before the first reset edge, and the gate passes
that edge, but the lanes' reset copy (clocked by ``free_clk``) is still 0
there. It rises after that edge, when the sequencer has already cleared
``fit_active`` and the gate is closed. The lanes therefore never see the
reset. They take one ordinary step and keep their valid bits until the next
RETRY. The argument for the earlier mutant 102, that the first reset edge
resets the lanes, no longer holds since the reset copies were added.

At the next RETRY the gate opens for ``cfg_load`` and ``pass_start``. A held
``lane_s0_valid`` reaches the accumulators in the cycle after
``pass_start`` has cleared them and adds one stale point to the sums of
pass 1 in every lane. When the reset falls while ``csr_clk`` is low,
``lane_s0_valid`` is held at 1 and ``PASS1_EST`` differs from the model:

.. code-block:: text

   core reset in pass 1, csr_clk 0
   ERROR cycle 3169: win_1k status register: register 0c0 reads 039e0021, expected 0387002b (mask ffffffff)
   core reset in pass 1, csr_clk 1
   BENCH FAIL: 1 errors in test=lanereset

A scratch probe of lane 0 (outside the bench) showed ``lane_s0_valid``
held at 1 through the reset on the low phase and at 0 on the high phase.
The final estimate and the detector stream match, because passes 2 and 3
start from cleared sums with no stale point. The resets of ``+test=reset``
that fall in a fit pass all assert ``rst_n`` with ``csr_clk`` high. There
the held ``lane_s0_valid`` is 0, and the one stale point further down the
lane reaches the accumulators together with ``pass_start``, which takes
priority.

The runs of the lane reset test are listed in the following table.

.. table::

   ================== ================= ================= ===========================
   Start              Unmutated RTL     Mutant 103        Notes
   ================== ================= ================= ===========================
   zeros              pass              fail              fails at ``csr_clk`` 0
   all ones           pass              fail              start of the mutant runs
   random, seeds 1-8  pass (8 of 8)     fail (8 of 8)     same error in each
   ================== ================= ================= ===========================

Mutant 104, W valid at 1 in w_take
----------------------------------

``w_take`` becomes ``w_open_d`` alone, so a cycle in which ``csr_wready``
was high counts as a W handshake even if ``csr_wvalid`` was low. The ready
is raised for one cycle only after ``csr_wvalid`` has been sampled high, and
it stays low in the two cycles after a handshake. If ``csr_wready`` is high
in cycle k, ``csr_wvalid`` was high in cycle k - 2 with no handshake in
cycles k - 2 and k - 1. An AXI4-Lite master must then keep ``csr_wvalid``
high until the handshake, so it is high in cycle k as well, and the two
designs take the same beats. This holds for W before AW, W after AW and any
delay between them.

A master may drop ``csr_wvalid`` only while ``csr_rst_n`` is low. The
synchronizer asserts ``csr_rst`` at once with the pin, so the whole register
domain is reset at the next ``csr_clk`` edge in both designs. Only a master
that withdraws ``csr_wvalid`` before the handshake, which the protocol
forbids and the interface description does not cover, can tell the mutant
apart. No test of that is added.

Mutant 108, Q load strobe set during reset
------------------------------------------

The reset value of copy 0 of ``sol_s4_get_q_copy`` becomes 1, so while
``rst`` is high, and at the first solver edge after it, the copy loads
``sol_s5_q_cur[22:0]`` with the current accumulator value. This is a
datapath register with no reset. In a solve, lane i is compared in period
i + 1, and ``sol_s5_q_cur`` is loaded in slot 1 of that period before the
comparison reads it in slots 2 to 5. A solve begins only with
``solve_start`` after a RETRY, so every value loaded during or just after
a reset is overwritten before anything reads it.

Open items
==========

* The design check allows at most 12 bench runs, and ``design.json``
  lists 12, so the lane reset test runs at the end of
  ``+test=resetorder`` rather than as an entry of its own.
* The six mutants argued above stay survivors in the sign-off figures,
  because the check has no proof that finishes on this design within its
  time limit. Both bars (26 of 30 and 14 of 20) are met with them counted as
  survivors.
* No formal proof beyond the sign-off check's own was attempted for the
  six, so their verdicts rest on the RTL review above and on the
  simulations of section 2.
* The lane reset test catches mutant 103 only through ``PASS1_EST``, and
  only with the reset after the onset and off the ``csr_clk`` step.
* The new test was run on the RTL with Verilator only. The gate-level runs
  of the sign-off check (``gatesim``) were not repeated with it.
