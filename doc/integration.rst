.. ======================================================================
.. integration.rst : placing hawkbit_tac in the SoC
.. ======================================================================

=============================
Hawkbit-TAC integration notes
=============================

.. sectnum::

Outline and pins
================

Outline
-------

``hawkbit_tac`` is a hard macro for the ASAP7 PDK with one flat netlist.
The SoC places two instances, one per actuator. The outline below is that
of run close-1, read from its routed database.

.. table::

   =============================== =====================================
   Quantity                        Value
   =============================== =====================================
   die                             207.63 x 139.86 um
   core                            203.31 x 135.54 um, origin (2.16, 2.16)
   core margin on each side        2.16 um, free of cells
   signal routing inside           M2 to M7
   supply routing inside           M8 and M9
   signal pins                     M4 (west, east), M5 (north)
   supply pins                     M9 straps
   =============================== =====================================

Signal pins
-----------

Every signal pin is a rectangle flush with the die edge, 0.084 x 0.024 um
on M4 and 0.024 x 0.084 um on M5, placed on a 0.096 um pitch at the
closest. The table gives each bus with the span of its pin centres, in x
on the north edge and in y on the west and east edges, measured from the
die origin in run close-1. The buses of the north edge are interleaved by
the pin placer, so the LEF of the hand-off (section 9) gives the position
of every bit.

.. table::

   ==================== ====== ======= ======= =========== ===========
   Bus                  Pins   Edge    Layer   From (um)   To (um)
   ==================== ====== ======= ======= =========== ===========
   ``scan_in``          16     north   M5      23.820      179.820
   ``scan_out``         16     north   M5      32.652      187.500
   ``csr_arvalid``      1      north   M5      86.796
   ``csr_arready``      1      north   M5      87.564
   ``csr_araddr``       12     north   M5      87.948      206.796
   ``csr_rready``       1      north   M5      88.620
   ``csr_rvalid``       1      north   M5      88.716
   ``csr_rdata``        32     north   M5      96.876      133.356
   ``csr_irq``          1      north   M5      107.052
   ``csr_wdata``        32     north   M5      108.684     142.188
   ``csr_awaddr``       12     north   M5      110.220     206.604
   ``rst_n``            1      north   M5      111.948
   ``csr_rst_n``        1      north   M5      112.524
   ``scan_mode``        1      north   M5      112.908
   ``csr_bresp``        2      north   M5      115.788     121.164
   ``csr_awvalid``      1      north   M5      115.884
   ``csr_awready``      1      north   M5      116.652
   ``csr_wstrb``        4      north   M5      116.748     119.436
   ``csr_bready``       1      north   M5      116.844
   ``csr_bvalid``       1      north   M5      117.228
   ``csr_wvalid``       1      north   M5      119.052
   ``csr_wready``       1      north   M5      120.300
   ``csr_rresp``        2      north   M5      121.260     121.356
   ``csr_clk``          1      north   M5      142.092
   ``clk``              1      north   M5      187.596
   ``scan_en``          1      north   M5      204.780
   ``cap_tdata``        32     west    M4      97.260      100.524
   ``cap_tready``       1      west    M4      100.236
   ``cap_tuser``        1      west    M4      100.332
   ``cap_tvalid``       1      west    M4      100.428
   ``det_tvalid``       1      east    M4      97.260
   ``det_tdata``        32     east    M4      97.356      100.524
   ``det_tlast``        1      east    M4      98.124
   ``det_tready``       1      east    M4      99.852
   ==================== ====== ======= ======= =========== ===========

The south edge carries no pins.

Supply pins
-----------

The supply pins are the vertical M9 straps of the block's grid, which
span the core. VDD and VSS alternate 5.4 um apart. The straps of run
close-1 are listed below.

.. table::

   ====== ======= ======== ========= ============= ============ ========= ==================
   Net    Layer   Straps   Width     First x (um)  Last x (um)  Pitch     y span (um)
   ====== ======= ======== ========= ============= ============ ========= ==================
   VDD    M9      19       0.32 um   10.26         204.66       10.8 um   2.15 to 137.71
   VSS    M9      19       0.32 um   4.86          199.26       10.8 um   2.12 to 137.74
   ====== ======= ======== ========= ============= ============ ========= ==================

The M8 straps inside the block run horizontally at an 11.34 um pitch and
are not pins. The SoC connects by landing its own M9 straps on the
block's straps, so its M9 pitch and offset must match them over the
instance. The SoC's M8 must stop at the halo.

Halo and routing blockage
-------------------------

The floorplan keeps a 2 um halo around each SRAM inside the block and
sets none outside it. The block needs the halo below from the SoC.

.. table::

   ============================ ========= ==============================================
   Edge or layer                Value     Reason
   ============================ ========= ==============================================
   west, east, north            5 um      fan-out of pins on every second M4 or M5 track
   south                        2 um      no pins, as around the block's own SRAMs
   M1 to M8 over the outline    blocked   the block's signals use M2 to M7, its grid M8
   M9 over the outline          straps    only the SoC straps that land on the block's
   ============================ ========= ==============================================

The 35 pins of each stream stand in 3.3 um of edge, on every second M4
track. The 5 um halo gives the SoC the room to spread them and change
layer before its own cells begin, which is also the margin that the pin
placement keeps from the block's north corners.

Clocks
======

Functional clocks
-----------------

``clk`` clocks the whole core and the SRAMs. ``csr_clk`` clocks the
AXI4-Lite slave and the register file. It is divided by two from ``clk``
upstream of the block, with its rising edges aligned to every second
rising edge of ``clk``. The two clocks are timed as synchronous with no
synchronizer, so the skew between the two pins is part of every path
between them. The figures the SoC must meet are listed below.

.. table::

   ===================================== =========================================
   Figure                                Value
   ===================================== =========================================
   ``clk`` period                        909 ps (1.1 GHz)
   ``csr_clk`` period                    1,818 ps (550 MHz), rising with ``clk``
   skew between the two clock pins       at most 20 ps, checked by the SoC
   uncertainty within a clock            30 ps setup, 10 ps hold
   uncertainty between the clocks        50 ps setup, 30 ps hold (the 20 ps added)
   ===================================== =========================================

Insertion delay
---------------

The block's clock trees were measured on the routed database of run
close-1 with the sign-off parasitics and Liberty, one corner per
OpenROAD run, by ``scripts/clock_insertion.tcl``. Every arrival counts
from the clock edge at the pin, driven as in the sign-off constraints by
a ``BUFx4_ASAP7_75t_R`` with 10 fF on the pin, and is taken midway between
the early and the late path of the 5% derates. The figures agree with
those of the sign-off run.

.. table::

   ======= =========== =========== =========== =========== =========== ============
   Corner  Clock       Registers   Min (ps)    Mean (ps)   Max (ps)    SRAMs (ps)
   ======= =========== =========== =========== =========== =========== ============
   SS      ``clk``     8,400       290.1       320.4       347.4       346.1
   SS      ``csr_clk`` 454         341.5       347.6       355.0
   TT      ``clk``     8,400       212.8       237.4       261.8       259.6
   TT      ``csr_clk`` 454         249.7       255.2       262.2
   FF      ``clk``     8,400       171.2       192.6       215.6       212.7
   FF      ``csr_clk`` 454         196.9       202.2       209.3
   ======= =========== =========== =========== =========== =========== ============

The SRAM column is the mean arrival at the eight SRAM clock pins. The
pin's own net, from the driver model to the first cells of the tree,
takes 63.7, 45.0 and 35.8 ps of the ``clk`` figures and 20.9, 13.2 and
9.2 ps of the ``csr_clk`` figures at SS, TT and FF. A driver of another
strength in the SoC changes that part. The extraction of run close-1 uses
one set of RC rules, so the same parasitics serve all three corners.

The SoC balances its tree to the pins. Inside the block ``csr_clk``
arrives 27.2, 17.8 and 9.6 ps after ``clk`` at SS, TT and FF, and this
difference is timed in the block's sign-off, so the SoC must not
compensate for it. Note that the port budgets of section 4 count from the
mean register arrival, so an SoC register that talks to the block sees
the full budget when its clock arrives with that mean.

Shift clocks
------------

In ``shift`` the tester drives both clocks at 100 MHz (10 ns, 50% duty)
and the upstream divider of ``csr_clk`` must be bypassed, so that both
pins carry the same waveform with aligned rising edges. The 20 ps limit
between the pins still applies, because the shift constraints add it to
the paths between the clocks as in functional mode. The trees are the
same, and the sign-off of run close-1 gave the same insertion delays in
both modes.

Resets
======

Both resets are active low. Each is asserted asynchronously at its pin
and released through a two-stage synchronizer of its own clock inside the
block, so the SoC needs no timing between a release and the clock. In
functional mode the path from each pin to its synchronizer is bounded to
909 ps with no hold or removal check. In ``scan_mode`` the synchronizers
are bypassed and the pins act directly on the registers. The minimum
lengths are those of the design specification, section 2.2.

.. table::

   ============== ============= ================================ ==================
   Reset          Clock         Minimum length                   SRAM contents
   ============== ============= ================================ ==================
   ``rst_n``      ``clk``       8 ``clk`` cycles (7.3 ns)        kept
   ``csr_rst_n``  ``csr_clk``   8 ``csr_clk`` cycles (14.5 ns)   kept
   ============== ============= ================================ ==================

Either reset can be asserted alone. The behaviour at the ports is given
below.

.. table::

   ===================== ========================================= ====================================
   Ports                 ``rst_n`` alone                           ``csr_rst_n`` alone
   ===================== ========================================= ====================================
   ``cap_tready``        falls, capture ends and no window is      unchanged, and a capture in progress
                         held                                      completes
   ``det_`` stream       ``det_tvalid`` falls in the cycle after   unchanged, and a drain in progress
                         the synchronized reset, and the packet    completes
                         ends without ``det_tlast``
   AXI4-Lite channels    keep working, but a write to ``CMD`` is   cleared, and a transfer in progress
                         answered with SLVERR while                is dropped with no response
                         ``STATUS.CORE_RESET`` is 1
   RW registers          kept, and the core copies them again at   returned to their reset values, as
                         the next ARM or RETRY                     is ``IRQ_STATUS``
   RO registers          0, as the core's state reads              show the core's state, unchanged
   ``csr_irq``           kept                                      cleared
   ===================== ========================================= ====================================

Port budgets
============

Each budget is an input or output delay of the block's constraints,
counted from the mean register arrival of the port's clock (section 2.2).
An input must reach its pin no later than the maximum after that edge and
must not change before the minimum. An output leaves the block in time
for the SoC to use the maximum from the pin to the setup of its capturing
register, and it does not change before the minimum. Every input is
modelled as driven by a ``BUFx4_ASAP7_75t_R`` and every pin with a 10 fF
load, and the SoC must stay within that drive and load. The budgets below
are those of the func and shift constraints, which match the locked
sign-off limits.

.. table::

   ===================== ======================================== =========== ======= ================== ============
   Interface             Ports                                    Clock       Mode    Input (ps)         Output (ps)
   ===================== ======================================== =========== ======= ================== ============
   capture               ``cap_tdata``, ``cap_tvalid``,           ``clk``     func    0 to 400           0 to 400
                         ``cap_tuser`` in, ``cap_tready`` out
   detector              ``det_tready`` in, ``det_tdata``,        ``clk``     func    0 to 480           0 to 480
                         ``det_tvalid``, ``det_tlast`` out
   AXI4-Lite             the AXI4-Lite ports and ``csr_irq``      ``csr_clk`` func    0 to 730           0 to 730
   scan chains 0 to 14   ``scan_in[14:0]``, ``scan_out[14:0]``    ``clk``     func    0 to 400           0 to 400
   scan chain 15         ``scan_in[15]``, ``scan_out[15]``        ``csr_clk`` func    0 to 400           0 to 400
   test controls         ``scan_en``, ``scan_mode``, held at 0    ``clk``     func    0 to 400
   resets                ``rst_n``, ``csr_rst_n``                 none        func    at most 909 from
                                                                                      pin to register
   all other ports       AXI4-Lite, ``csr_irq`` and chain 15 on   both        shift   0 to 4,000         0 to 4,000
                         ``csr_clk``, the rest on ``clk``
   resets                ``rst_n`` on ``clk``, ``csr_rst_n`` on   both        shift   0 to 4,000, and
                         ``csr_clk``                                                  at most 10,000
                                                                                      from the tester's
                                                                                      edge to register
   ===================== ======================================== =========== ======= ================== ============

The reset paths carry no hold or removal check in either mode. In run
final-1 the least setup slack of the block, +10.7 ps at SS, lay on the
path from ``det_tready`` to the load enables of the ``det_tdata``
registers, so the 480 ps of ``det_tready`` leave little margin to spare.
Run close-1 has +17.2 ps of setup slack at SS.

Power and IR drop
=================

Power
-----

The power of one instance was taken by the sign-off of run close-1 at TT
in functional mode over the workload testbench (42.9 us of activity from
a zero-delay simulation, so glitch power is left out). The figures are
listed below.

.. table::

   ============================== ==================
   Group                          Power (mW)
   ============================== ==================
   SRAMs, eight                   40.81
   sequential cells               7.09
   clock tree                     4.99
   combinational cells            4.32
   total                          57.21
   of which leakage               1.06
   ============================== ==================

At 0.7 V one instance therefore draws 81.7 mA on average, and two
instances 163 mA.

SRAM supply load
----------------

The SRAM's Liberty view is typical only and gives 3.10 mW per SRAM for
this workload. The locked sign-off limits add 2.0 mW to every SRAM
instance, and all eight are counted as active, so 16.0 mW of the SRAM
figure is this allowance. The same load is used in the IR analysis.

Static IR drop
--------------

The static IR drop was analysed at 0.7 V with ideal supplies on the 19 M9
straps of each net. The limit is 2% per rail from the SoC's supply to the
cells, so the rest of the 2% is left for the SoC's own grid up to the
block's straps.

.. table::

   ====== =========== ========== ================== ===============================
   Rail   Drop (mV)   Drop (%)   Left for the SoC   Worst point in the block
   ====== =========== ========== ================== ===============================
   VSS    9.44        1.35       0.65% (4.56 mV)    SRAM clock buffer (35.37, 43.74)
   VDD    5.08        0.73       1.27% (8.92 mV)    ``clk`` tree buffer (79.22, 60.21)
   ====== =========== ========== ================== ===============================

Note that the VSS share governs when the SoC budgets both rails alike.

Scan
====

The block holds 16 scan chains with 9,560 flip-flops. The four flip-flops
of the two reset synchronizers have an asynchronous reset and are on no
chain. Every stage of a chain inverts what it shifts, because the scan
flip-flop has only an inverted output, so a chain inverts exactly when
its length is odd. The chains of run release-1.5r, as traced on its final
database, are listed below.

.. table::

   ============== ========================= =========== ========= ===========
   Chain          Ports                     Clock       Length    Inverting
   ============== ========================= =========== ========= ===========
   0, 2, 4, 6,    ``scan_in[i]``,           ``clk``     605       yes
   8, 10, 12      ``scan_out[i]``
   1, 3, 5, 7,    ``scan_in[i]``,           ``clk``     606       no
   9, 11, 13, 14  ``scan_out[i]``
   15             ``scan_in[15]``,          ``csr_clk`` 477       yes
                  ``scan_out[15]``
   ============== ========================= =========== ========= ===========

Shift runs at 100 MHz, so a load of the longest chain takes 606 cycles
(6.06 us). The tester must hold the following during shift.

.. table::

   ========================== ==========================================================
   Signal                     Value in shift
   ========================== ==========================================================
   ``scan_mode``              1, for the whole test
   ``scan_en``                1
   ``rst_n``, ``csr_rst_n``   1 (deasserted)
   ``clk``, ``csr_clk``       10 ns from the tester, rising edges within 20 ps, divider
                              bypassed
   ========================== ==========================================================

Every clock gate opens on ``scan_en``, so every chain shifts on each
edge. In capture (``scan_mode`` 1, ``scan_en`` 0) the reset pins act
directly on the registers and are ordinary tester inputs. Capture has no
constraints of its own and was not timed in runs final-1 or close-1.

Estimates from the SRAM view
============================

The SRAM ``fakeram_256x64`` has a typical view only, which serves the SS,
TT and FF corners alike with a 10% derate instead of 5%. The figures
below rest on it and are therefore estimates.

* Every timing path into and out of the SRAMs at SS and FF. The least
  hold slack of run close-1, +0.3 ps at FF, is on the SRAM write data
  (``u_erasure.out_wdata[29]`` to ``u_out_bank[0]``).
* The SRAM pin loads at SS and FF, among them the clock pins on the
  ``clk`` tree, and the SRAM column of the insertion delays.
* The SRAM power and with it 40.8 of the 57.2 mW and both IR drops.
* The timing inside the block's Liberty views at SS and FF, wherever it
  passes an SRAM.

No port path passes an SRAM, because every output is driven from a
register and every input ends at registers or their load enables. The
port budgets therefore do not rest on the SRAM view, and the register
insertion delays rest on it only through the SRAM clock-pin loads.

Two instances
=============

The two instances share no signal and have no path between them. What
the SoC must keep apart is listed below.

.. table::

   ================ =============================================================
   Item             Requirement
   ================ =============================================================
   clocks           each pair within 20 ps at its own pins. Both pairs may come
                    from one source and divider, and no skew limit applies
                    between the instances.
   resets           separate pins. Separate sources let one actuator recover
                    alone, and a shared source resets both.
   CSR space        a 4 KiB window each, at different base addresses. ``ID``
                    reads the same in both, so the address tells them apart.
   interrupts       one ``csr_irq`` each
   streams          each instance has its own capture and detector streams
   scan             16 chains each, 32 in all, on separate tester channels
                    unless the SoC concatenates chains and allows for the
                    inversions of chains 0, 2, 4, 6, 8, 10, 12 and 15
   supply           one VDD and one VSS for both. The SoC grid carries twice
                    the current of section 5 and must keep each instance
                    within its IR share.
   spacing          halos of section 1.4 do not overlap, so pin edges that face
                    each other stand at least 10 um apart
   orientation      both in R0, so that the clock pins, the strap offsets and
                    the insertion delays are those of this document
   ================ =============================================================

Hand-off views
==============

``make handoff`` collects the views of a run into
``build/hawkbit_tac/handoff/`` with a manifest that names the run and the
commit it was built from. The views are listed below.

.. table::

   ============================== =============================================
   View                           Contents
   ============================== =============================================
   GDS                            the routed and filled layout
   LEF                            outline, pins, M9 supply straps, blockages
   Liberty at SS, TT and FF       latest derated timing of each mode (``.lib``)
   earliest Liberty, same corners earliest derated timing (``.min.lib``)
   netlist                        gate-level Verilog without supply pins
   netlist with supply pins       gate-level Verilog with VDD and VSS
   SPEF at SS, TT and FF          extracted parasitics of the routed design
   SDC of func and shift          the sign-off constraints of both modes
   stage slack record             slack of every pipeline stage
   ============================== =============================================

The ECO design of release 1.4 has a set of its own, which ``make
eco-handoff`` writes at commit e4543cc. The cell, its ports and the file and
library names are the same in every release, so the manifest tells the
sets apart.

The figures of this document are those of run close-1, unless a section
names run final-1. Runs close-1 and release-1 were built from the same
inputs at the same thread count.

The views of release 1.1 come from run release-1.1, whose netlist holds
the band swap's SLVT cells (51 of 72,514) and one registered reset copy
in each datapath unit. The views of release 1.2 come from run
release-1.2, whose netlist also uses the kit's complex gates in
fractional drives and whose SRAM clocks arrive about 10 ps before the
mean register clock at SS. The views of release 1.3 come from run
release-1.3, in which the timing ECO took 88 cells to faster flavours
and the erasure unit's error registers have clock buffers of their own.
The views of release 1.4 come from run release-1.4, whose ECO design is
release 1.3 rebuilt in that run with the 174 cells of the erasure count
added and no cell moved. The views of release 1.5 come from run
release-1.5r, one ``make signoff`` of the release commit, laid out anew
from its RTL with 474 fanout clones, the lanes' delayed point copies and
one cell mirrored by the route repair.
Pins, outline, straps and budgets are unchanged. The figures that moved
are given in the following table.

.. table::

   ================================== ============== =============== =============== =============== ================ ================
   Figure                             close-1        release-1.1     release-1.2     release-1.3     release-1.4      release-1.5r
   ================================== ============== =============== =============== =============== ================ ================
   setup slack, func SS               +17.2 ps       +16.1 ps        +27.2 ps        +19.5 ps        +19.0 ps         +30.8 ps
   hold slack, func FF                +0.3 ps        +2.5 ps         +5.3 ps         +4.1 ps         +3.4 ps          +7.8 ps
   mean clk arrival at SS             320 ps         344 ps          342 ps          342 ps          343 ps           349 ps
   csr_clk against clk at SS          +27 ps         +19 ps          +29 ps          +29 ps          +29 ps           +21 ps
   power of one instance (workload)   57.2 mW        57.8 mW         57.4 mW         57.4 mW         57.4 mW          58.3 mW
   static IR drop                     1.35%          1.38%           1.39%           1.39%           1.39%            1.34%
   utilization, start and routed      56.5%, 58.5%   57.0%, 59.1%    55.3%, 57.3%    55.3%, 57.3%    55.3%, 57.4%     55.4%, 58.2%
   scan flops on clk chains           559 or 560     573 or 574      573 or 574      573 or 574      573 to 588       605 or 606
   ================================== ============== =============== =============== =============== ================ ================

The Liberty views of releases 1.1 to 1.5 need the SLVT Liberty of the kit beside
the RVT and LVT sets at an SoC top that reads the netlist.

Liberty views against the flat block
------------------------------------

Each mode and corner has two Liberty views of the one cell
``hawkbit_tac``, which the SoC reads as a pair. OpenSTA ties the earliest
view to the latest by the cell name. The files are listed in the
following table.

.. table::

   ===================================== ================================= =======================
   File                                  Library                           Read with
   ===================================== ================================= =======================
   ``hawkbit_tac.MODE.CORNER.lib``       ``hawkbit_tac_MODE_CORNER``       ``read_liberty -max``
   ``hawkbit_tac.MODE.CORNER.min.lib``   ``hawkbit_tac_MODE_CORNER_min``   ``read_liberty -min``
   ===================================== ================================= =======================

Every arc of both views carries the block's on-chip variation, which is
the 5% derate on cells and nets and the 10% derate on the SRAMs of the
sign-off constraints. ``write_timing_model`` sets the derates aside while
it writes, so its input checks and clock insertion arcs are timed again
on the flat block in the same openroad run, with the derates, and put in
place of the writer's figures. An input check is the largest margin over
the registers that one clock edge captures, which is the late data delay
less the early clock insertion plus the setup time, or the late
insertion less the early data delay plus the hold time. The insertion
arcs give the earliest and the latest derated arrival at the register
clock pins. The same figures are first timed without derates and must
give back the writer's within 0.01 ps, otherwise the view is not
written.

The output arcs are timed on the flat block as well, because the writer
takes each output arc from the driving cell's table alone and keeps only
the latest arrival. With the sign-off SPEF, propagated clocks and the
derates, each of the writer's seven loads (1.44 to 92.16 fF) is set on
every output in turn, and the latest and earliest arrival and slew at
each port are taken from the clock pin. The arcs therefore include the
wire delay of the output net. The index of an output table is the pin's
capacitance plus the load, because the pin's capacitance is the block's
own output net and STA adds it to the SoC load. The constraints assume
10 fF on every output, and the SoC must stay within that load. Like the
writer's, the tables depend on the load only, so they hold for the ideal
clock edge at the clock pin with which they were timed.

Because the views carry the derates, the SoC must exempt the block's
cell from its own, for example with the following commands.

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */hawkbit_tac]
   set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */hawkbit_tac]

STA derates the delay arcs of a view and not its check arcs. An SoC that
derates the block's cell like any other therefore counts the outputs'
derates twice, which costs up to 32.6, 22.8 and 18.1 ps of output slack
at SS, TT and FF, and leaves the input checks as they are.

``make handoff`` checks the views of both modes at SS, TT and FF against
the flat block with ``scripts/handoff_compare.tcl``. A miss does not stop
the hand-off, whose manifest carries the result, but fails it at the end
unless ``signoff/pending`` lists it. A missing earliest view, or a
library name that does not match the file name, fails the check. The
flat block is timed from the routed database with the sign-off SPEF and
Liberty list of the corner. The view is timed alone, as the only
instance of a wrapper whose ports connect straight to its pins, with both
files read as above. Both take the view SDC of the mode and corner, which
is the SoC SDC less its port drivers and holds the sign-off derates. The
view's cell is exempt from them, as above. The clocks are propagated, in
the wrapper from its pins with no driver, because with ideal clocks STA
takes the view's clock tree arcs off every arc. For every port the worst
setup and hold slack of an input, and the worst slack of an output under
its maximum and minimum output delay, are compared. The result is
written to ``liberty_compare.txt`` in the hand-off folder, with a line
for each mode and corner, and is named in the manifest.

The view must give every port the flat block's slack within 5 ps, which
is half the 10 ps hold uncertainty that the constraints leave at the
pins. Ports that the block leaves unconnected (``csr_araddr[1:0]``,
``csr_awaddr[1:0]``) or ties off (``csr_bresp[0]``, ``csr_rresp[1:0]``)
have no path on either side. The reset pins are listed without a
verdict, because the view counts their bound from the clock pin and so
adds the clock insertion to it.

The views were written and checked on the release-1.3 database, built
again from its commit (29c5a10) at the release thread count. Its sign-off
passed and its band record gives the release's 117.3 ps. Without derates
the measured input checks and insertions gave back the writer's within
0.0011 ps. The derates add up to 26.6 ps to an input setup check and
22.9 ps to a hold check at SS, and 15.7 and 13.5 ps at FF. The largest
differences of the check are given in the following table, as the view's
slack less the block's.

.. table::

   ====== ======== ================= ================ ================ ========
   Mode   Corner   Inputs (ps)       Output max (ps)  Output min (ps)  Result
   ====== ======== ================= ================ ================ ========
   func   SS       0.00              -0.47            +0.31            PASS
   func   TT       0.00              -0.18            +0.17            PASS
   func   FF       0.00              -0.13            -0.13            PASS
   shift  SS       0.00              -0.47            +0.31            PASS
   shift  TT       0.00              -0.18            +0.17            PASS
   shift  FF       0.00              -0.13            -0.13            PASS
   ====== ======== ================= ================ ================ ========

The inputs agree within 0.005 ps and the outputs within 0.5 ps, the
largest at ``det_tvalid`` at SS. The func and shift views differ only at
the reset pins, and elsewhere by less than 0.01 ps, so the library name
(for example ``hawkbit_tac_func_FF``) tells the mode of a view. The check
compares it with the file name.

The views of releases 1.1 to 1.3 carry no derates. Against the derated
block, views of func at SS written that way read up to 26.2 ps optimistic
at the inputs and 31.0 ps at the outputs, and fail the check. They
should be replaced by views written as above.

Two cases are left unchecked. The views are written without port
drivers, and with the SoC SDC's drivers on both sides the view differs
from the block by up to 14.6 ps at SS. The clock insertion arcs serve
STA with ideal clocks, which the check does not use, so they are not
compared.
