.. ======================================================================
.. release_1.rst : release 1.0 build, hand-off and release bars
.. ======================================================================

=======================================
Run release-1: release 1.0 of the block
=======================================

Run release-1 rebuilt the block for release 1.0 in a clean clone of
commit 8090e89 at NUM_CORES = 8, with ``make final``. The clone was then
brought to commit 321db03, whose commits changed only records and
documents and added ``runs/signoff.csv`` of run close-1. The stage keys
were checked and stayed the same, so the three commands of the release
ran on the database built from the clean checkout:

1. ``make signoff``: the sign-off command and the project's records.
2. ``make handoff`` with ``HANDOFF_RUN=release-1``: the views for the SoC.
3. ``signoff run signoff/hawkbit_tac.toml --release``, into a folder of
   its own so that the views and records kept reading the first run's
   extraction.

The inputs of release-1 equal those of close-1, at the same thread count.
The two builds were the same up to detailed routing, whose result
differed in a few nets (363,015 um of wire against 363,029 um), so the
figures differ by a few picoseconds.

Sign-off
--------

``make signoff`` gave SIGNOFF PASS with 28 checks passed, the record
check comparing the figures with ``runs/signoff.csv`` of close-1. The
slack figures are listed below.

.. table::

   ========================= ============ ============ ============
   Figure (ps)               SS           TT           FF
   ========================= ============ ============ ============
   setup, func               +19.6        +132.9       +191.0
   hold, func                +37.8        +18.5        +0.3
   setup, shift              +5,016.3     +5,276.2     +5,416.9
   hold, shift               +37.8        +18.5        +0.3
   ========================= ============ ============ ============

The least hold slack is again on the SRAM write data at FF
(``u_erasure.out_wdata[29]`` to ``u_out_bank[0]``), on the typical-only
SRAM view. Power is 57.2 mW, the static IR drop 1.35% (9.44 mV), DRC
finds nothing beyond the stock rules (31,111 stock markers), coverage is
99.9% of lines and 98.8% of branches, and 28 of 30 mutants and 17 of 20
in control are caught.

Records
-------

``make records`` passed every record but the band, so ``make signoff``
exited non-zero, as intended while the band is open. The band spans
39.2 ps (bl_s0) to 286.2 ps (er_s11), 247.0 ps against 150 (close-1:
243.9 ps). Fanout (at most 18 loads), clock, Vt (SLVT 0%), utilization
(58.5% final), floorplan, hold (1,519 buffers), chains (8,850 flops on 16
chains), the SDF-annotated shift at SS and FF (14 minutes each) and the
four-state reset simulation passed.

Hand-off views
--------------

``make handoff`` wrote 21 views and the manifest into
``build/hawkbit_tac/handoff/`` in about 16 minutes. The manifest names run
release-1, commit 321db03 with a clean tree, the database that sign-off
judged (by checksum) and its SIGNOFF PASS, and records the band failure.
The views and their sizes are listed in the following table.

.. table::

   ======================================= ============== =========================================
   File                                    Size (bytes)   Contents
   ======================================= ============== =========================================
   ``hawkbit_tac.gds``                     96,825,164     routed and filled layout
   ``hawkbit_tac.lef``                     2,197,806      abstract, 217 pins, supply pins on M9
   ``hawkbit_tac.v``                       9,790,772      netlist without supply pins
   ``hawkbit_tac.pg.v``                    18,217,693     netlist with supply pins
   ``hawkbit_tac.{SS,TT,FF}.spef``         109,585,928    extraction, equal at the three corners
   ``hawkbit_tac.func.{SS,TT,FF}.lib``     167,916 to     timing model, func
                                           168,327
   ``hawkbit_tac.shift.{SS,TT,FF}.lib``    168,301 to     timing model, shift
                                           168,716
   ``hawkbit_tac.func.{SS,TT,FF}.sdc``     6,461          constraints with the mean clock arrivals
   ``hawkbit_tac.shift.{SS,TT,FF}.sdc``    5,609          constraints with the mean clock arrivals
   ``exceptions.txt``                      1,917          every exception with its reason
   ``band.txt``                            4,184          stage slack record at SS
   ``MANIFEST``                            5,958          run, commit, sizes and checksums
   ======================================= ============== =========================================

Release bars
------------

``signoff run signoff/hawkbit_tac.toml --release`` on the same database
gave SIGNOFF PASS with 28 checks passed, the record check comparing. The
band row of ``signoff/pending`` is the project's own and is not judged by
the command, so the release bars pass while the band target is missed.

Not run here: timing in capture mode, the band at the fast corner, the
gate-level simulations at TT, and a check of the Liberty views against
flat timing at an SoC top.
