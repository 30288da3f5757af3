.. ======================================================================
.. release_1_4.rst : erasure-count ECO on release 1.3's database
.. ======================================================================

=================================================
Run release-1.4: the erasure-count functional ECO
=================================================

Release 1.4 adds ``ERASE_COUNT`` (0x0B4) and moves ``ID`` to 0x5441_4302
as a functional ECO on the final database of release 1.3. Release 1.3's
RTL, constraints, flow settings and flow scripts are unchanged, so that
``make signoff`` still rebuilds it. The RTL, model and testbench changes
are patches in ``eco/patches``, and the layout change is the script
``eco/erase_count.tcl``. Every figure below names the run that made it.

1. Builds
=========

Run release-1.4 was made at NUM_CORES = 7 in two folders. A clean clone
of 29c5a10 (the commit tagged ``v1.3``) ran ``make signoff``, which built
release 1.3 from synthesis to GDS and gave SIGNOFF PASS with 29 checks,
the record compared. Its setup, hold, IR and DRC figures equal those of
run release-1.3 (setup +19.5 ps at func SS, hold +4.1 ps at FF, 1.39% of
IR drop, 32,269 stock DRC markers), so the build repeats at seven
threads.

A second clone of the release-1.4 commits then ran the ECO targets, with
its ``build/hawkbit_tac`` folder linked to the first clone's. No stage of
release 1.3 was redone there, because every stage key is a hash of files
that the ECO commits leave unchanged. Release 1.4 was therefore not built
in one pass from one clean clone, as was asked. Both clones hold
committed files only.

2. Patch netlist
================

``make eco-synth`` applies the patches to a copy and synthesizes it with
release 1.3's settings. The patched netlist has 102,133 cells against
101,920 (213 more). ``eco/patch_cells.py`` compares the two netlists
register by register and finds 15 new registers (the 14 bits of the
count, ``u_erasure.st_erase_count``, and the rebuilt read select
``u_csr.csr_s2_rd_select[45]``) and 14 registers of release 1.3 whose
next state now reads a new register (``u_csr.csr_rdata[13:0]``). Three
lane registers are merged pairs whose kept alias differs between the two
runs, and are taken as renamed. The cones of the new registers, down to
registers and ports, hold 129 cells.

The ECO adds these cells, from the patch netlist and the script:

.. table::

   ================================== ======
   Cells                              Count
   ================================== ======
   new registers (scan flip-flops)    15
   cone cells from the patch netlist  129
   read enable and read terms         15
   OR inputs at ``csr_rdata[13:0]``   14
   ``ID`` bit 1 term                  1
   ``ID`` bit 0 mask (first run)      2
   hold buffers                       0
   **total**                          176
   ================================== ======

The netlist of release 1.3 forms the word-0 read term once and shares it
among the nine bits that ``ID`` sets, so no gate input carries it to bit
0 alone (the AND gate that forms it reaches nine endpoints). The first
run therefore masked bit 0's next state while word 0 was read, which the
equivalence check rejected (section 5). The second run leaves the shared
AND gate in place and moves its one load inside bit 0's cone to the
gate's other input, the read strobe, which is the gate's value with the
select low. That needs no tie cell and no new cell.

3. Route trial
==============

The trial script ``eco/route_trial.tcl`` (run as ``make eco-route-trial``
runs it, with the same settings) adds one buffer on the output of
``u_csr.csr_s2_rd_select[44]`` and routes its two nets in one session:
``remove_fillers``, ``global_route -start_incremental``, the buffer,
legalization with every other cell locked, ``odb::dbWire_destroy`` on the
two nets, ``global_route -end_incremental``, ``detailed_route``. It ran on
release 1.3's routed database (``5_2_route.odb`` of the first clone) at
seven threads.

.. code-block:: text

   route_trial: 2 nets lose their wires: trial_net8152 _003458_
   route_trial: incremental global route done after 10 s
   [INFO DRT-0267] cpu time = 00:50:07, elapsed time = 00:07:13   (pin access)
       Completing 30% with 63 violations.
       Completing 60% with 82 violations.
       Completing 90% with 93 violations.
       elapsed time = 00:21:38, memory = 22801.81 (MB).
   ... Killed   (Maximum resident set size 23714244 kB)

The router kept the routed nets: the first iteration stayed below 100
violations, where the full route of the same database had 25,674 after
its first iteration and eco-1 had 752,779 at 30%. It still visits every
routing window, so the first iteration takes about as long as it does in
a full route (25 minutes here). The trial was killed by the kernel for
memory at 90% of that iteration, while the sign-off run of release 1.3
took about 15 GB beside it, so its count of rerouted nets was not
measured. The ECO itself (section 4) completed the same steps and gives
the count. The fallback of a full route from the kept guides was not
needed.

4. ECO run
==========

``make eco`` ran ``eco/erase_count.tcl`` on the final database of the
first clone, in one session at seven threads. Its report
(``build/hawkbit_tac_eco/reports/erase_count.txt``) gives:

.. code-block:: text

   fillers removed: 90341
   patch cells: 15 registers, 129 cone cells
   ID bit 0: _117193_ carries the word-0 select to 9 endpoints
   ID bit 1 set: OR input on u_csr.csr_rdata\[1\]$_DFFE_PP_ from u_csr.csr_s2_rd_select\[0\]$_DFFE_PP_
   scan: 1 flip-flops on leaf clknet_leaf_16_csr_clk between u_csr.csr_s2_rd_select\[40\]$_DFFE_PP_ and u_csr.ev_seen\[1\]$_DFF_P_, 2.4 um from their cone
   scan: 14 flip-flops on leaf clknet_leaf_8_gated_erasure between u_erasure.er_limit\[3\]$_DFFE_PP_ and u_erasure.er_limit\[6\]$_DFFE_PP_, 8.2 um from their cone
   legalized 176 new cells, largest move 6.48 um, cells of release 1.3 moved: 0
   hold round 1: 47 new paths, worst setup 480.406158 ps, worst hold 17.528090 ps, 0 below their hold margin
   hold buffers added: 0
   nets touched: 224, wires taken off: 48
   incremental global route done after 189 s
   detailed route done after 3403 s
   antenna check 1: 0 nets

The 15 new flip-flops went as two runs into existing chain segments, each
between two flip-flops of one leaf: the 14 count bits on a leaf of the
erasure gate, the read select on a ``csr_clk`` leaf. The 47 new paths
(data and scan inputs of the new flip-flops, the read terms and ``ID``
terms into ``csr_rdata``, and the scan inputs after each run) were timed
on the placement estimate with the flow's SDC at SS and FF and all met
their hold margins (12 ps, 25 ps from ``clk`` to ``csr_clk``), so no hold
buffer was added.

The detailed router took 44 minutes and 25 GB. Its iterations went from
737 violations after the first to 0 after the fifth. Its first two
iterations visited the whole block (18.6 and 20.4 minutes), the last three
only their windows (under 3 minutes each). A comparison of the DEFs of
release 1.3 and of the ECO (``eco/route_diff.py``) gives 176 new nets and
211 nets of release 1.3 with new wiring: the 48 touched nets whose wires
were taken off and 163 neighbours that the router moved. No net is left
without wires beyond the four unread address pins of release 1.3.

5. Frozen check and goals
=========================

The sign-off command on the first ECO database (``signoff run
signoff/hawkbit_tac_eco.toml --record``, 30 minutes) gave SIGNOFF FAIL
with 24 checks passed and five failed:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   fail setup/func/SS: -0.1088 ns (at least 0), u_erasure.out_wdata[14]$_DFF_P_/QN
        to u_erasure.st_erase_count[9]$_SDFFE_PP0P_/D; 10 of 18711 endpoints miss
   fail listed: 1 frozen.except names that match no change: FILLER*
   fail registers: 1 of 9072 registers' next states differ from the
        synthesised netlist: u_csr.csr_rdata[0]
   (rtl failed on the same register)

Its figures: cells added 176, moved 0, removed 0, resized 0; nets
rerouted 383; DRC 0 beyond stock (32,394 stock markers against 32,269);
LVS, routing, IR (1.39%), gate simulation of the patched testbench,
coverage and mutants passed. The causes and the changes made for the
second run:

* ``rst_n``: the copied reset multiplexer took the port net itself. Port
  leaves now connect behind the port's input buffer (``input154``).
* Setup: the copied popcount and add is the patch synthesis's mapping at
  RVT without the flow's repair, about 825 ps of logic. The script's
  estimate read +480 ps, because ``find_timing_paths`` gave the fast
  corner's path only; the script now times each corner and stops below
  30 ps of setup. The cone cells take their SLVT flavour, which reads
  +130 ps on the estimate.
* Frozen: the fill came back with the same names, so the exception is
  dropped.
* Equivalence: the mask is equal to the patched RTL only while the read
  selects are one-hot, which the check does not assume. The cofactor of
  section 2 is equal in every state.

The second run was started at 20:05 with these changes. Its figures are
not in this record.

6. Timing by mode and corner
============================

The following table gives the worst slack (ps) of release 1.3 rebuilt in
this run and of the first ECO database, from the sign-off command.

.. table::

   ============== ======================= ======================
   Mode, corner   Release 1.3 (rebuilt)   First ECO database
   ============== ======================= ======================
   func SS setup  +19.5                   -108.8
   func TT setup  +128.6                  +129.3
   func FF setup  +185.8                  +184.7
   shift SS setup +5,026.9                +4,993.5
   func SS hold   +33.7                   +33.7
   func TT hold   +16.6                   +16.4
   func FF hold   +4.1                    +3.3
   shift FF hold  +4.1                    +3.3
   ============== ======================= ======================

7. Band and records
===================

The project's records of release 1.3 in the first clone ran after its
sign-off. The records of the ECO design (``make eco-records``) and its
hand-off (``make eco-handoff``) were not run, because no ECO database has
passed the sign-off yet.

8. What failed and what was not checked
=======================================

* The route trial was killed for memory before it finished (section 3).
* Release 1.4 is not signed off: the first ECO database failed five
  sign-off checks (section 5) and the second had not finished when this
  record was written.
* The patched testbench cannot see the clk edge at which RETRY is taken,
  so its bound on a read during pass 4 spans about six words: a count
  that reached the register file one or two cycles late would pass. A
  delay of four cycles fails.
* The specification gives the take of a command as "within 4 clk
  cycles" without its reference edge; on this RTL RETRY is taken six clk
  edges after the write handshake.
* None of the 50 mutants that the sign-off command draws fell in the new
  logic (28 of 30 killed, as for release 1.3). Sixty-three mutants of
  the counter and its read path, made by hand in scratch copies, were all
  killed by the patched testbench.
