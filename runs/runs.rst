.. ======================================================================
.. runs.rst : table of flow runs
.. ======================================================================

====================
Hawkbit-TAC runs
====================

Every run below was made from committed files with the flow of
``flow/config.mk`` at NUM_CORES = 7, 8 or 12. Up to place-5, slack is setup
slack at the slow corner (SS) from the flow's own report, with ideal
clocks, 30 ps of uncertainty and 5% derates. From route-1 on, WNS, TNS and
hold are the sign-off command's, on extracted parasitics with propagated
clocks over both modes and all three corners, and DRC counts the markers
of rules that stock blocks do not break, on the windows that the command
checks. Figures that time the SRAM rest on its typical-only view and are
estimates.

.. table::

   ============ ======= ============== ========== ========= =========== ========== ========= ============== ====================================
   Run          LANES   Stage reached  WNS (ps)   TNS (ps)  Hold (ps)   Overflow   DRC       Area (um2)     Note
   ============ ======= ============== ========== ========= =========== ========== ========= ============== ====================================
   synth-1      6       synthesis      n/a        n/a       n/a         n/a        n/a       17,577         112,435 cells; sets LANES = 4
   place-2      4       placement      -5.9       -147      not run     not run    not run   15,623         only scan_en paths to SE pins fail
   place-3      4       placement      0.0        0         not run     not run    not run   15,723         worst slack +31 ps
   place-4      4       placement      0.0        0         not run     not run    not run   15,716         new solver; worst slack +28.8 ps
   place-5      4       placement      0.0        0         not run     not run    not run   15,716         scan chain 15 on csr_clk; as place-4
   route-1      4       sign-off       0.0        0         -11.5       0          5,850     16,013         setup +16.8 ps; see route_1.rst
   final-1      4       sign-off       0.0        0         +10.3       0          0         16,231         frozen RTL; setup +10.7 ps; final_1.rst
   eco-1        4       ECO route      n/a        n/a       +10.2       n/a        n/a       16,231         stopped; whole block rerouted; eco_1.rst
   hold-2       4       global route   -2.6       -17       +12.0       0          not run   n/a            1,354 hold buffers; hold.rst
   hold-3       4       global route   -2.6       n/a       +12.0       0          not run   n/a            1,501 hold buffers; closing flow; hold.rst
   band-1       4       placement      +38.9      0         not run     not run    not run   15,729         band 320.8 ps at placement; band_1.rst
   band-2       4       placement      +31.6      0         not run     not run    not run   15,796         band 289.8 ps at placement; band_2.rst
   band-3       4       global route   +30.6      0         not run     0          not run   15,801         band 210.1 ps placed, 241.9 ps GRT; band_3.rst
   close-1      4       sign-off       0.0        0         +0.3        0          0         16,029         band RTL, hold flow; setup +17.2 ps; close_1.rst
   release-1    4       sign-off       0.0        0         +0.3        0          0         16,029         release 1.0; setup +19.6 ps; release_1.rst
   rel-1.1a     4       fill (stopped) n/a        n/a       n/a         not read   not run   n/a            eda7620; fill DPL-0050; release_1_1.rst
   release-1.1  4       sign-off       0.0        0         +2.5        0          0         16,183         release 1.1; band 211.1 ps; release_1_1.rst
   rel-1.1r     4       sign-off       0.0        0         +2.5        0          0         16,183         v1.1 rebuilt; equal figures; release_1_2.rst
   lib-1        4       placement      +37.3      0         not run     not run    not run   14,654         every xp drive; start 52.27%; release_1_2.rst
   lib-2        4       floorplan      n/a        n/a       n/a         n/a        n/a       15,240         complex xp gates only; start 55.30%
   cts-1        4       global route   +1.1       0         +12.0       0          not run   n/a            SRAM clock raised; 1,147 hold buffers
   release-1.2  4       sign-off       0.0        0         +5.3        0          0         15,692         release 1.2; band 189.5 ps; release_1_2.rst
   cts-2        4       tree swap      n/a        n/a       n/a         not run    not run   n/a            er_s8 clock +23.3 ps; release_1_3.rst
   rec-1        4       placement      n/a        n/a       n/a         not run    not run   n/a            recovery slew pass, 52 set back
   eco-1        4       ECO (stopped)  n/a        n/a       n/a         not read   not run   n/a            drive changes; full reroute, stopped
   eco-2        4       ECO            +27.8      0         +5.3        0          0 (route) n/a            release-1.2 routed; band 142.3 ps
   release-1.3  4       sign-off       0.0        0         +4.1        0          0         15,691         release 1.3; band 117.3 ps; release_1_3.rst
   pre-1.4      4       sign-off       0.0        0         +4.1        0          0         15,691         release 1.3 rebuilt; release_1_4.rst
   eco-run-1    4       sign-off       -108.8     -719      +3.3        0          0         15,712         ECO, 5 checks fail; release_1_4.rst
   eco-run-2    4       sign-off       0.0        0         +3.3        0          0         15,711         ECO on pre-1.4; PASS; release_1_4.rst
   release-1.4  4       sign-off       0.0        0         +3.4        0          0         15,712         ECO --release PASS; release_1_4.rst
   layout-1     4       detailed route n/a        n/a       n/a         0          not run   n/a            clones; band 214.7 ps at global route
   release-1.5  4       sign-off       0.0        0         +7.8        0          0         15,944         release 1.5; band 141.2 ps; release_1_5.rst
   release-1.5r 4       sign-off       0.0        0         +7.8        0          0         15,944         clean make signoff --release; PASS
   ============ ======= ============== ========== ========= =========== ========== ========= ============== ====================================

The area is the design area (standard cells and the eight SRAMs).
Run place-4 was made at commit ceaba6a; its record is ``place_4.rst``, and
the first synthesis has its own record in ``first_synthesis.rst``. Run
place-5 repeated place-4 at commit 6cde429, after the scan ports of chain 15
were moved to ``csr_clk`` in the constraints, and gave the same figures
(the same placement and band record). Run route-1 took place-5 to GDS and
through the first sign-off run (``route_1.rst``). Run final-1 is
``make signoff`` from a clean clone with the RTL frozen at 9e7bcff
(``final_1.rst``). Its worst paths per mode and corner are analysed in
``paths_final_1.rst``.

Runs eco-1, hold-2 and hold-3 started from final-1's routed or placed
database and show the figures at the stage they reached; hold-2 and
hold-3 give setup at SS and hold at FF with global-route parasitics
(``hold.rst``). Runs band-1 to band-3 built the three RTL attempts for
the stage slack band from synthesis; their WNS is the flow's setup slack
at placement, and the band figures use the band record that maps every
register of the arithmetic units (``band_1.rst`` to ``band_3.rst``, with
the diagnosis of final-1 in ``band_diagnosis.rst``). Area in these rows
is the placed design area.

Run close-1 is the closing build: the RTL of band-3 with the flow of
hold-3 on the fixed outline, built by ``make final`` in a clean clone and
signed off with ``--record`` (``close_1.rst``). Run release-1 rebuilt
the same inputs from a clean clone for release 1.0 and ran ``make
signoff``, ``make handoff`` and the release bars (``release_1.rst``).

Run rel-1.1a was a clean clone of commit eda7620 with the band swap
stages, routed and stopped at fill (DPL-0050). Run release-1.1 is the
clean clone of the release, whose record ``release_1_1.rst`` gives the
band by stage against release-1.

Run rel-1.1r rebuilt tag ``v1.1`` from a clean clone at NUM_CORES = 7
and gave release-1.1's sign-off figures exactly. Runs lib-1 and lib-2
tried two cell lists from synthesis (lib-2 by ORFS alone, to the
floorplan), and run cts-1 took rel-1.1r's placed database through the
clock tree and global route with the SRAM clock buffers fed one level
higher. All four are recorded in ``release_1_2.rst``, whose run
release-1.2 is the clean clone of the release.

Runs cts-2, rec-1, eco-1 and eco-2 started from release-1.2's databases:
cts-2 took its placement through the clock tree with the delayed
``er_s8`` clock, rec-1 repeated its placement recovery with the slew
pass, and eco-1 and eco-2 applied the timing ECO to its routed database,
with drive changes (stopped in the detailed router) and without them.
The WNS and hold of eco-2 are the ECO's own figures at SS and FF on the
sign-off extraction in mode func. Run cts-2 was stopped after the band
swap of the tree stage.
All four are recorded in ``release_1_3.rst``, whose run release-1.3 is
the clean clone of the release. Its first build failed sign-off LVS
and was built again from the ECO stage (``release_1_3.rst``, section
3.1).

Run layout-1 built the first layout of release 1.5 with the fanout
clones at twelve threads. At global route its band spanned 214.7 ps, with
``lane_s0`` on top, and its timing ECO aborted in OpenSTA, so it was
stopped. Run release-1.5 built the release in stages, with the route
repair redone in a copy of its folder. Run release-1.5r is one ``make
signoff`` with the release bars from a clean checkout of the release
commit, which gave the same layout and figures and signed the release
off. All three are recorded in ``release_1_5.rst``.
