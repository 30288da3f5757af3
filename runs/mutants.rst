.. ======================================================================
.. mutants.rst : surviving mutants of the sign-off check
.. ======================================================================

=============================
Hawkbit-TAC mutant survivors
=============================

.. sectnum::

Summary
=======

The mutant check of run final-1 drew 30 mutants over all modules and 20 in
control logic from the frozen RTL. Two and four of them survived the
testbench. Mutant 102 is now caught by a new bench run, ``+test=powerup``.
The other five change nothing that a sequence at the ports can observe in
function mode (``scan_mode`` and ``scan_en`` held at 0), and each is
argued below from the RTL and the interface description.

The survivors and their verdicts are listed in the following table.

.. table::

   ====== ============================== ================================== ===========================
   Mutant Place                          Change                             Verdict
   ====== ============================== ================================== ===========================
   13     ``hawkbit_tac``, capture gate  reset term of the enable at 1      equivalent at the ports
   24     ``tac_sequencer``              ``seq_perf_latency[7]`` at 0       equivalent at the ports
   93     ``tac_sequencer``              fit gate request kept at solve     equivalent at the ports
   102    ``hawkbit_tac``, lane gates    reset term of the enable at 0      caught by ``+test=powerup``
   103    ``tac_csr``                    W valid at 1 in ``w_take``         equivalent at the ports
   107    ``tac_solver``                 Q load strobe set in reset         equivalent at the ports
   ====== ============================== ================================== ===========================

The sign-off figures before and after the new run are given in the
following table.

.. table::

   ========================= =========== =========== ========
   Draw                      final-1     with test   Bar
   ========================= =========== =========== ========
   all modules, caught       28 of 30    28 of 30    26 of 30
   control logic, caught     16 of 20    17 of 20    14 of 20
   ========================= =========== =========== ========

The runs with the test used the current RTL, which carries later pipeline
changes of the sample path. They left the same five survivors, with mutant
24 numbered 25 in the newer draw, and again replaced two mutants of the draw
over all modules as proved equivalent. All bench runs together take about
4 s.

Method
======

Each survivor was applied by hand to a copy of the RTL outside the
repository. The bench was built with Verilator as the sign-off check builds
it (``--x-initial unique``, the kit's cell and SRAM models) and run with
every plusarg entry of ``design.json``, from an all-ones start
(``+verilator+rand+reset+1``, the start of the sign-off mutant runs) and
from a zero start. Random starts (``+verilator+rand+reset+2``) were added
for mutant 102.

Power-up test
=============

Every other run asserts both resets at time zero, so the first reset meets a
block that has never been clocked. In ``+test=powerup`` both resets are
released at time zero and the clocks run for 24 ``clk`` cycles from the
initial state of the flip-flops. Both resets are then asserted for the usual
length, and the bench checks ``STATUS`` and ``IRQ_STATUS`` and runs the
existing case ``win_1k`` against the model. Nothing is judged before the reset has
acted. The run takes about 2,300 cycles (0.03 s).

The test follows the reset rules of the specification (section 2.2): every
flip-flop other than the synchronizers uses the synchronized reset, and each
clock gate's enable is ORed with the reset so that registers behind a closed
gate still see it. A block that comes up running, with some gates closed,
must therefore behave after its first reset exactly as after any other.

Mutants
=======

Mutant 13, capture gate held open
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

Mutant 24, PERF_LATENCY bit 7 at 0
----------------------------------

``PERF_LATENCY`` counts from the cycle in which the read address of the
last word of pass 4 is registered to the output-buffer write of that word.
That path is a fixed pipeline: pass 4 starts only after a running drain has
ended (interface description, section 5), and ``det_tready`` acts on the
drain alone, so no backpressure or window length lengthens it. The register
therefore always reads LAT, which is 14 with four lanes and may not exceed 18
(specification, section 4.10). Bit 7 would need a count of at least 128. The
bench checks the value after every retry, so a design in which it ever
reached 128 would already fail on the unmutated RTL.

Mutant 93, fit gate kept open through the solve
-----------------------------------------------

The clear of ``seq_fit_active`` at ``solve_start`` becomes a set. The request
then stays high from the start of pass 1 until the start of pass 4 clears it,
so ``u_lane[l].u_gate`` stays open during the three solves and while pass 4
waits for a drain. ``fit_active`` drives nothing but the lane gates. No point
arrives in that time (points come only from the reads of passes 1 to 3, and
the solve starts 8 cycles after ``pt_last``). The lane sums, the point count
and the basis load only on ``pt_valid`` stages or ``pass_start``, so they hold
the values that the solver reads. The remaining lane registers are pipeline
data that are reloaded from their inputs in every clocked cycle, and the
first point of the next pass enters several cycles after ``pass_start``
opens the gate in both designs.

Mutant 102, lane gates closed during reset
------------------------------------------

``lane_enable`` loses its reset term, so a reset reaches the fit lanes only
while ``fit_active`` or ``cfg_load`` is high. After the block has once been
reset, this hides nothing. In a fit pass ``fit_active`` is still high in the
cycle of the first reset edge, so the gate passes that edge and the lanes are
reset. Outside a fit pass the lane pipeline has drained, and its valid bits
are already 0.

The power-up state is the exception. The new test lets the block run from
its initial state before the first reset. From the all-ones start, the stale
``solve_start`` clears ``fit_active`` after the first edge, while the three
valid bits of the lane pipeline are still set, and the mutant carries them
through the reset. At the first RETRY the gate opens for ``cfg_load`` and
``pass_start``, and the stale bits add one point of basis 1.0 to the sums of
pass 1. ``S_e`` of lane 0 ends pass 1 at 20,246 and passes 2 and 3 at
18,198, and ``PASS1_EST`` differs from the model:

.. code-block:: text

   ERROR cycle 2327: win_1k status register: register 0c0 reads 03360035, expected 0387002b (mask ffffffff)
   BENCH FAIL: 1 errors in test=powerup

The unmutated RTL passes the test from the zero, all-ones and random starts.

The runs of the power-up test are listed in the following table.

.. table::

   ================== ================= ================= =================================
   Start              Unmutated RTL     Mutant 102        Notes
   ================== ================= ================= =================================
   zeros              pass              pass              lane valid bits at reset value
   all ones           pass              fail              start of the sign-off mutant runs
   random, seeds 1-8  pass (8 of 8)     fail (2 of 8)     seeds 4 and 8 fail
   ================== ================= ================= =================================

Mutant 103, W valid at 1 in w_take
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

Mutant 107, Q load strobe set during reset
------------------------------------------

The reset value of one copy of ``sol_s4_get_q_copy`` becomes 1, so while
``rst`` is high the copy loads its part of ``sol_s5_q_cur`` or
``sol_s5_sxy_cur`` with the current accumulator value. These are datapath
registers with no reset. In a solve, lane i is compared in period i + 1, and
both registers are loaded in slot 1 of that period before the comparison
reads ``sol_s5_q_cur`` in slots 2 to 5. ``sol_s5_sxy_cur`` is read only by the
replace step of period i + 2, at the edge that loads the next lane. A solve
begins only with ``solve_start`` after a RETRY, so every value loaded during
a reset is overwritten before anything reads it.

Open items
==========

* The five mutants argued above stay survivors in the sign-off figures,
  because the check has no proof that finishes on this design within its
  time limit. Both bars (26 of 30 and 14 of 20) are met with them counted as
  survivors.
* No formal proof beyond the sign-off check's own was attempted for the
  five, so their verdicts rest on the RTL review above and on the
  simulations of section 2.
* The power-up test catches mutant 102 only from a start that leaves lane
  valid bits set with ``fit_active`` low. The all-ones start of the mutant
  runs is one. From the zero start of the plain bench runs it passes.
* The power-up test was run on the RTL with Verilator only. The gate-level
  runs of the sign-off check (``gatesim``) were not repeated with it.
