<!-- ====================================================================== -->
<!-- README.md : what the block is, targets and status                       -->
<!-- ====================================================================== -->

# Hawkbit-TAC

Hawkbit-TAC is the thermal-asperity cancellation engine of a hard-disk read
channel, built as one flat ASAP7 macro (`hawkbit_tac`) at 1.1 GHz. When the
front end flags an asperity, the block captures up to 8,192 raw samples into
four 256x64 SRAMs, runs four retry passes that fit and subtract an offset
plus one exponential baseline, equalizes, slices and marks erasures, and
drains 6-bit soft samples with their marks to the LDPC detector from four
more SRAMs. Control and configuration sit behind AXI4-Lite.

![routed block](runs/route.png)

The picture is the routed design of run `release-1.5r` drawn from its GDS (M2
blue, M3 green, M4 yellow, M5 orange, M6 violet, M7 cyan, the M9 supply
straps red), made by `scripts/gds_picture.py`. The routed metal density of
each layer of run `close-1` is in `runs/density.png`
(`scripts/density_map.py`). The ECO design of run `release-1.4`, drawn the same way, is
`runs/route_eco.png`.

## Status

The RTL was frozen at commit 9e7bcff. Commit c917bef and the changes of
release 1.1 (a registered core reset in each datapath unit, the word-0
basis step as a prefix tree, launch copies for the squarers and the
erasure unit, and two registers kept apart from their twins) moved or
copied logic for the stage slack band and leave every port cycle-exact.
Releases 1.2 and 1.3 changed no RTL. Release 1.4 added the erasure count
as a functional ECO, whose RTL was release 1.3's with
`eco/patches/rtl.patch` applied. `rtl/` holds release 1.5's RTL: release
1.4's, with the register file's mend for a core reset just after the
register reset and the lanes' copies of the point. A later change to
`rtl/` needs a reason from a report, a review finding or a failing test.

A release is signed off only when the sign-off command gives SIGNOFF
PASS and every record of the project's own passes too. `signoff/pending`
lists nothing. Release 1.3 is signed off: in run `release-1.3` a clean
`make signoff` gave SIGNOFF PASS with 29 checks, the record compared, and
every record passed, the stage slack band among them (117.3 ps against
150). Its fanout figure came from a record that counted stage-named
registers on their own output nets only. Releases 1.0 to 1.2 are not
signed off, since their band records failed.

Release 1.5 is release 1.4 laid out anew, with the register file's
reset-order mend, fanout clones and the lanes' delayed point copies. It
is signed off: in run `release-1.5r`, one `make signoff` with
`SIGNOFF_ARGS=--release` at NUM_CORES = 12, from a clean checkout of
292491d, rebuilt every stage to GDS with the timing ECO and the route
repair, gave SIGNOFF PASS with 29 checks (lock and record compared), and
every record passed, the band at 141.2 ps and the largest datapath
fanout at 21 loads (`runs/release_1_5.rst`).

Release 1.4 (commit e4543cc), which adds `ERASE_COUNT` (0x0B4) and moves `ID`
to 0x5441_4302 as a functional ECO on release 1.3's database, is signed
off: in run `release-1.4`, one clean clone rebuilt release 1.3 (SIGNOFF
PASS, `records: all passed`), ran the ECO, and its sign-off with
`--release` gave SIGNOFF PASS with 30 checks, the frozen check and the
ECO's goals among them; every record of the ECO design passed
(`runs/release_1_4.rst`).

Not signed off as exact figures: every path through the SRAMs rests on
their typical-only timing view.

## Release 1.5

Release 1.5 is release 1.4 laid out anew from its RTL, with three changes
and no new function. The register map, `ID` (0x5441_4302) included, is
release 1.4's.

* A core reset that falls just as the register reset ends no longer sets
  an `IRQ_STATUS` bit for an event that did not happen. The register file
  takes the core's clear of the event toggles without a report
  (`ev_cleared`), and an event after the release still sets its bit.
  Bench run `+test=resetorder` fails on release 1.4's RTL at exactly the
  two `rst_n` cycles around the release and passes on release 1.5's.
* Every datapath register with more than 20 loads, counted past buffers
  and inverters, is cloned from the first placement
  (`flow/scripts/fanout_clone.tcl`), and the fanout record counts every
  datapath register that way.
* The lanes read copies of the point whose clock the tree delays by
  100 ps, which keeps `lane_s0` in the band once the clones have removed
  the broadcast's buffer trees.

Run `release-1.5r` built and signed it off from a clean checkout of
292491d (`runs/release_1_5.rst`):

| Command (run `release-1.5r`) | Result |
|---|---|
| `SIGNOFF_ARGS=--release make signoff NUM_CORES=12` | every stage from synthesis to GDS (105 minutes, 39 in detailed routing), the route repair mirroring one NAND5xp2 and routing six nets again; SIGNOFF PASS, 29 checks, lock and record compared (17 of 17 figures), setup +30.8 ps, hold +7.8 ps; `records: all passed`, band 141.2 ps, latency 14, fanout 21 loads, SLVT 0.4%, utilization 58.2%, 1,360 hold buffers, 9,560 flops on 16 chains, shift with SDF at SS and FF, four-state reset; exit 0 after 142 minutes |
| `HANDOFF_RUN=release-1.5r make handoff NUM_CORES=12` | 28 views and the manifest from the signed-off database and its sign-off extraction (12 minutes); Liberty views with the 5% OCV PASS against the flat block in func and shift at SS, TT and FF, within 0.23 ps; the band record of the views passes |

The table gives each target of the specification for release 1.5, from
run `release-1.5r` unless another source is named.

| Target | Limit | Release 1.5 (`release-1.5r`) | Source |
|---|---|---|---|
| Four passes of a full window | at most 8,800 cycles | 8,484 | bench `test=workload` |
| Correction latency | at most 18 cycles | 14 | bench `test=workload`, latency record |
| Setup and hold, func and shift, SS/TT/FF | not negative, and not below release 1.1 (+16.1 ps, +2.5 ps) | setup +30.8 ps (func SS), hold +7.8 ps (FF) | sign-off |
| Static IR drop | at most 2% | 1.34% at 58.3 mW | sign-off |
| DRC beyond a stock block's rules | none | 0 (31,925 markers in stock rules) | sign-off |
| Routing | no violation | 0 after the route repair | sign-off |
| LVS | clean | clean | sign-off |
| Die area | at most 29,040 um2 | 29,039 um2 (207.63 x 139.86 um, fixed) | sign-off |
| Cells | planned 52,000 (corrected, see `runs/first_synthesis.rst`) | 102,198 after synthesis (LANES = 4), 74,279 logic cells placed | synthesis, sign-off |
| Starting utilization | 56% on a 3:2 core | 55.4% on the fixed core of 203.31 x 135.54 um; 58.2% routed | records |
| Stage slack band | 150 ps | 140.5 ps (`eq_s6`, `lane_s2`) to 281.7 ps (`lane_s0`), 141.2 ps, met; status class `erase_count` apart, 47.5 ps | records |
| Datapath register fanout | at most 24 loads | 21 (`u_residual.rs_s13_valid`'s third clone), 7,950 registers counted past repeaters | records |
| SLVT share | at most 25% of cells | 0.4% (290 of 70,569) | records |
| Clock trees | csr_clk matched to clk | clk 349 ps mean at SS, 131 ps spread with the lane copies' 100 ps delay; csr_clk +21.5 ps | records |
| Hold buffers | at the cause | 1,360 (99.1 um2), 1,253 in release 1.3 | records |
| Leakage at TT | recovered where slack allows | 1.058 mW | sign-off |
| Liberty views against the flat block | within 5 ps, inputs and outputs | func and shift at SS, TT and FF, with the 5% OCV in the views: within 0.23 ps | hand-off |
| Scan, four-state reset | 16 chains, no control output unknown | 15 on clk (605 or 606), 1 of 477 on csr_clk; 9,560 of 9,564 flops; shifted with SDF at SS and FF; no control output unknown | records |
| Coverage | 90% of lines and branches | 99.9% lines, 98.7% branches | sign-off, CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 in control (`runs/mutants.rst`) | sign-off, CI |

## Release 1.4

Release 1.4 is commit e4543cc, built at b82629b (the commits
after it change documents and records only): release 1.3 with the erasure
count, made as a functional ECO on release 1.3's signed-off database.
At that commit release 1.3's RTL, constraints and flow are unchanged, and
`make signoff` rebuilds it. The ECO's patches, scripts and sign-off
configuration stay in `eco/` (the configuration is now
`eco/hawkbit_tac_eco.toml`), but the targets below and `make ci-eco` run
only at commit e4543cc, since release 1.5 takes their changes into `rtl/` and
is laid out anew. The RTL, model and testbench changes are patches in
`eco/patches`. `make eco` applies them to a copy, synthesizes it with
release 1.3's settings, and runs `eco/erase_count.tcl` on release 1.3's
final database: new cells from the patch netlist, connected by query,
placed with every cell of release 1.3 locked, linked into the scan
chains of their own leaf, timed for hold at SS and FF in both modes, and
routed incrementally in one session. `make eco-signoff` runs the
sign-off command with `signoff/hawkbit_tac_eco.toml` and the records
(`make eco-records`), and `make eco-handoff` writes the views.
`make eco-route-trial` is the one-buffer route trial. Run `release-1.4`
built it in one clean clone at NUM_CORES = 7 (`runs/release_1_4.rst`):

| Command (run `release-1.4`) | Result |
|---|---|
| `git clone`, at f2df307; `make signoff NUM_CORES=7` | release 1.3 rebuilt from synthesis (stages 224 minutes, 104 in detailed routing): SIGNOFF PASS, 29 checks, release 1.3's record compared, setup +20.3 ps, hold +3.8 ps; `records: all passed`, band 115.7 ps |
| `git pull` to b82629b (no input of release 1.3's stages changed); `make eco NUM_CORES=7` | 174 cells added, 0 moved, 0 removed, 0 hold buffers; 224 nets touched, 50 of them unwired; detailed route 40 minutes to 0 violations; 59 minutes in all |
| `SIGNOFF_ARGS=--release make eco-signoff NUM_CORES=7` | SIGNOFF PASS, 30 checks, lock and record compared; frozen 0 changes; 368 nets rerouted; setup +19.0 ps, hold +3.4 ps; `records: all passed`, band 115.7 ps with the count's status class apart, latency 14, SDF shift at SS and FF, four-state reset |
| `make eco-route-trial NUM_CORES=7` | one buffer: 48 nets rerouted and 1 added, 12 of them clock nets; 57 minutes, 44 in the detailed router |
| `HANDOFF_RUN=release-1.4 make eco-handoff NUM_CORES=3` | 28 views and the manifest from a clean tree; Liberty views with the 5% OCV PASS against the flat block in func and shift at SS, TT and FF, within 0.47 ps |

The table gives each target of the specification for both designs:
release 1.3 from run `release-1.3`, release 1.4 (the ECO design) from run
`release-1.4`, unless another source is named (see `runs/runs.rst`).

| Target | Limit | Release 1.3 (`release-1.3`) | Release 1.4, ECO design (`release-1.4`) | Source |
|---|---|---|---|---|
| Four passes of a full window | at most 8,800 cycles | 8,484 | 8,484 | bench `test=workload` |
| Correction latency | at most 18 cycles | 14 | 14 | bench `test=workload`, latency record |
| Setup and hold, func and shift, SS/TT/FF | not negative, and not below release 1.1 (+16.1 ps, +2.5 ps) | setup +19.5 ps (func SS), hold +4.1 ps (FF) | setup +19.0 ps (func SS), hold +3.4 ps (FF); release 1.3 as rebuilt in the same run +20.3 ps, +3.8 ps | sign-off |
| Static IR drop | at most 2% | 1.39% at 57.4 mW | 1.39% at 57.4 mW | sign-off |
| DRC beyond a stock block's rules | none | 0 (32,269 markers in stock rules) | 0 (32,389 markers in stock rules) | sign-off |
| LVS | clean | clean | clean | sign-off |
| Die area | at most 29,040 um2, unchanged by the ECO | 29,039 um2 (207.63 x 139.86 um, fixed) | 29,039 um2, outline, pins and ports unchanged (frozen check) | sign-off |
| ECO size | cells moved 0; cells added and nets rerouted at most what the patch and the trials give (174, 387) | n/a | 174 cells added, 0 moved, 0 removed, 0 resized; 368 nets rerouted | ECO sign-off goals |
| Cells | planned 52,000 (corrected, see `runs/first_synthesis.rst`) | 101,912 after synthesis (LANES = 4) | 102,125 after synthesis of the patched RTL; the ECO adds 174 cells to release 1.3's layout | synthesis |
| Starting utilization | 56% on a 3:2 core | 55.3% on the fixed core of 203.31 x 135.54 um; 57.3% routed | 55.3% (release 1.3's placement); 57.4% routed | records |
| Stage slack band | 150 ps | 128.0 ps (`eq_s6`) to 245.3 ps (`sl_s8`), 117.3 ps, met | 129.5 ps (`eq_s6`) to 245.2 ps (`sl_s8`), 115.7 ps, met; status class `erase_count` apart, 133.9 ps | records |
| Datapath register fanout | at most 24 loads | not measured: the record of that run gave 19 for stage-named registers on their own output nets only | not measured, as for release 1.3 | records |
| SLVT share | at most 25% of cells | 0.4% (291 of 69,341) | 0.6% (422 of 69,515) | records |
| Clock trees | csr_clk matched to clk | clk 342 ps mean at SS, 49 ps spread; csr_clk +29 ps | clk 343 ps mean at SS, 49 ps spread; csr_clk +29 ps | records |
| Hold buffers | at the cause | 1,253 (91.3 um2), 1,198 in release 1.2 | 1,253 (91.3 um2), none added by the ECO | records |
| Leakage at TT | recovered where slack allows | 1.0587 mW, 98% in the SRAM views; LVT 19.1% of cells | 1.0600 mW | sign-off and records |
| Liberty views against the flat block | within 5 ps, inputs and outputs | func at SS and FF: inputs within 0.01 ps, outputs within 0.45 ps (views without derates) | func and shift at SS, TT and FF, with the 5% OCV in the views: within 0.47 ps | hand-off |
| Scan, four-state reset | 16 chains, no control output unknown | 15 of 573 or 574 on clk, 1 of 452 on csr_clk; 9,053 of 9,057 flops; shifted with SDF at SS and FF; no control output unknown | 15 on clk (573 or 574, 588 on chain 9 with the count), 1 of 453 on csr_clk; 9,068 of 9,072 flops; shifted with SDF at SS and FF; no control output unknown | records |
| Coverage | 90% of lines and branches | 99.9% lines, 98.7% branches | 99.9% lines, 98.7% branches (patched RTL) | sign-off, CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 in control | 28 of 30, 15 of 20 in control (patched RTL) | sign-off, CI |

## Release 1.3

Release 1.3 is commit 29c5a10. It closes the stage slack band
on the routed database with the same RTL. A trace of release-1.2 found
the erasure unit's error registers clocked 25 ps before the equalizer
by the tree, and a recovered gate whose slew the flow's repair later
buffered, which took `sl_s8` 44 ps up after the last stage that read
it. The `er_s8` registers now get a clock buffer level of their own, the
recovery stages keep every net within the repair slew, and a scripted
timing ECO (`flow/scripts/eco.tcl`) swaps flavours on the floor stages
with the sign-off extraction of the routed database. The Liberty views
now carry the earliest output arcs beside the latest. Run `release-1.3`
built it from a clean clone at NUM_CORES = 7 and ran the release
commands (`runs/release_1_3.rst`):

| Command | Result |
|---|---|
| `make signoff`, first build | SIGNOFF FAIL: LVS and DRC (15 M2 shapes missing from the GDS and 418 M2 spacing markers, from a database written after the ECO's extraction), and routing and IR, whose runs were stopped by hand; the ECO now applies its moves in a session of its own, and the build was redone from the ECO stage |
| `signoff run signoff/hawkbit_tac.toml --record` | SIGNOFF PASS, 28 checks, `runs/signoff.csv` renewed |
| `make signoff` | SIGNOFF PASS, 29 checks, record compared; every own record passes (`records: all passed`), the band at 117.3 ps |
| `signoff run signoff/hawkbit_tac.toml --release` | SIGNOFF PASS, 29 checks, lock and record compared |
| `HANDOFF_RUN=release-1.3 make handoff` | 28 views and the manifest from a clean tree at 551fe34 (SIGNOFF PASS, BAND PASS); Liberty views PASS against the flat block at SS and FF within 5 ps |

Release 1.3's figure for each target of the specification is in the
table of release 1.4 above.

## Release 1.2

Release 1.2 is commit 643b069 and the documents after it (record in
`runs/release_1_2.rst`). It recovered area and leakage with the same RTL
(starting utilization 55.30%). Its sign-off runs passed, with setup
+27.2 ps at SS and hold +5.3 ps at FF, and its band record failed at
78.1 ps (`er_s8`) to 267.6 ps (`sl_s8`), 189.5 ps. Its Liberty views
carried one output arc each, and the comparison with the flat block
failed on the outputs by up to 32.6 ps. It is not signed off.

## Release 1.1

Release 1.1 is commit 109a744 (record in
`runs/release_1_1.rst`). Its sign-off runs passed, with setup +16.1 ps
at SS and hold +2.5 ps at FF, and its band record failed at 84.3 ps
(`er_s8`) to 295.4 ps (`lane_s0`) in mode `func`, with a starting
utilization of 57.01%. Rebuilt from a clean clone at NUM_CORES = 7 (run
`rel-1.1r`), it gave the same sign-off figures. It is not signed off.

## Release 1.0

Release 1.0 is commit 321db03 (record in
`runs/release_1.rst`). Its sign-off runs passed, with setup +19.6 ps at
SS and hold +0.3 ps at FF on the SRAM write data, and its band record
failed at 39.2 ps (`bl_s0`) to 286.4 ps (`er_s13`) in mode `func`. It is
not signed off.

## Running

The project's test command is

    .ci/run

which installs what it needs and runs `make ci`: the sign-off command's
lock, design, bench, coverage and mutant checks on the release's
testbench (the locked top-level testbench with `tb/hawkbit_tac_tb.patch`,
applied to a copy by `make bench-source`), the model's own checks and the
lane reset unit test, and beside them the flow through global placement
with the floorplan, constraint and early sign-off checks. A run from a
clean clone of f07ae24 with an empty HOME took 13 minutes at the
Makefile's twelve threads on an otherwise idle machine.

`make signoff NUM_CORES=12` builds every stage from the committed files into
`build/hawkbit_tac/` (synthesis, floorplan, placement, clock tree, global
and detailed routing, fill and GDS), runs the sign-off command and then
`make records`, the project's own scripts on the final design: the stage
slack band, register fanout, clock trees, Vt mix, utilization and pin
edges, floorplan and chains, hold buffers by class, a scan census and
shift through every chain, the same shift with SDF delays at SS and FF,
and a four-state reset simulation. The target fails when either fails.
`SIGNOFF_ARGS=--release` in the environment applies the release bars.
Single stages run with `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `eco` and `final`; a stage is
redone when the content of its inputs changes. `place` and `cts` end with
the band swap (`flow/scripts/band_vt.tcl`) and the leakage and area
recovery (`flow/scripts/recover.tcl`). After detailed routing, the timing
ECO (`flow/scripts/eco.tcl`, settings in `flow/eco.mk`) acts on the
routed database with the sign-off extraction and writes `5_3_eco.odb`.
The route repair (`flow/scripts/route_repair.tcl`) then mends the
router's last violations, if any, and the fill is placed on its result;
ECO and fill have keys of their own. In
run `release-1.5r` on twelve threads, the stages took 105 minutes (39 in
detailed routing, 21 in the clock tree stage, 15 in the route repair),
the sign-off command 10 and the records 28, most of it the SDF shift.
`BAND_STAGE=5_1_grt make band NUM_CORES=12` records the band on any
stage's database. Releases are built at NUM_CORES = 12, the Makefile's
default, and release 1.5 was built with the count named on the command
line (`make signoff NUM_CORES=12`). Placement and routing depend on the
thread count, and a count named on make's command line enters the stage
keys, so a rebuild must name it the same way.
The lane reset unit test runs in CI (`make ci-unit`); the other unit
testbenches in `tests/unit/` are run by hand (their scripts there say
how).

## Hand-off views

The Liberty views carry the block's 5% OCV: every input check, clock
insertion and output arc is timed on the flat block with the sign-off
derates, so the SoC must not derate the block's cell again (the
integration notes give the commands). Views of releases 1.1 to 1.3 carry
no derates and are up to 26 ps optimistic at their inputs.

`make handoff`, run after `make signoff`, writes the views for the SoC
into `build/hawkbit_tac/handoff/` from the routed database and the last
sign-off run (set `HANDOFF_RUN` in the environment to name the run, not on
make's command line, which would enter the stage keys):

| View | Files |
|---|---|
| layout | `hawkbit_tac.gds` |
| abstract | `hawkbit_tac.lef` (pins by edge, supply pins on M9, M1 to M7 blocked) |
| timing | `hawkbit_tac.{func,shift}.{SS,TT,FF}.lib` (latest arcs, `read_liberty -max`) and `.min.lib` beside each (earliest arcs, `-min`), each corner written in a session of its own |
| netlist | `hawkbit_tac.v`, and `hawkbit_tac.pg.v` with supply pins |
| parasitics | `hawkbit_tac.{SS,TT,FF}.spef` (one set of RC rules, so the three are equal) |
| constraints | `hawkbit_tac.{func,shift}.{SS,TT,FF}.sdc` with the mean clock arrivals as numbers, `exceptions.txt` |
| stage slack record | `band.txt`, every pipeline stage at SS, arithmetic stages marked |
| Liberty check | `liberty_compare.txt`, the views of both modes at SS, TT and FF against the flat block's port paths, both with the 5% derates |
| manifest | `MANIFEST`, the run, the commit, each file's size and checksum |

The integration notes (`doc/integration.rst`) describe the outline, pins,
clocks, resets, budgets, power, scan and the use of two instances.

## Tools

The sign-off command `signoff` (installed on the machine) is required; it is
the project's sign-off, and only its SIGNOFF PASS counts as signed off.
Besides it the flow needs OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout (GDS and pictures) and
Python 3 with NumPy.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench (locked), the release's tests as a patch on it, and the scan, SDF and four-state testbenches |
| `model/` | NumPy model, channel generator and model checks |
| `tests/` | vectors (`cases/`, generated) and unit testbenches (`unit/`) |
| `constraints/` | SDC of the flow and of the sign-off modes `func` and `shift` |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | the project's own checks and records, the hand-off views and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table and records |
| `eco/` | the functional ECO of release 1.4 (patches, scripts, sign-off configuration), run at commit e4543cc |
