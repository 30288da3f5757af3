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

The picture is the routed design of run `release-1.2` drawn from its GDS (M2
blue, M3 green, M4 yellow, M5 orange, M6 violet, M7 cyan, the M9 supply
straps red), made by `scripts/gds_picture.py`. The routed metal density of
each layer of run `close-1` is in `runs/density.png`
(`scripts/density_map.py`).

## Status

The RTL was frozen at commit 9e7bcff. Commit c917bef and the changes of
release 1.1 (a registered core reset in each datapath unit, the word-0
basis step as a prefix tree, launch copies for the squarers and the
erasure unit, and two registers kept apart from their twins) moved or
copied logic for the stage slack band and leave every port cycle-exact.
Release 1.2 changed no RTL. A later change to `rtl/` needs a reason from
a report, a review finding or a failing test.

A release is signed off only when the sign-off command gives SIGNOFF
PASS and every record of the project's own passes too. No release is
signed off yet: the sign-off command passes on releases 1.0 to 1.2, and
the stage slack band record fails on all three.

Open, and listed in `signoff/pending`:

- The stage slack band, which the sign-off command does not measure,
  misses its 150 ps. In run `release-1.2`, timed in mode `func` on the
  sign-off extraction, the arithmetic stages span 78.1 ps (`er_s8`) to
  267.6 ps (`sl_s8`), 189.5 ps, against 211.1 ps in `release-1.1` and
  247.2 ps in `release-1` (`runs/release_1_2.rst`). Without `er_s8`, the
  erasure unit's error rounding, the other stages span 147.9 ps.
- The hand-off Liberty views agree with the flat block on every input
  check, but 13 output checks at SS and FF differ by up to 32.6 ps
  against a 5 ps tolerance, since the model writer gives each output one
  arc, its latest. `make handoff` keeps the item open while it is listed
  (`doc/integration.rst`, section on the views against the flat block).

Not signed off as exact figures: every path through the SRAMs rests on
their typical-only timing view.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`. It recovers area and leakage
with the same RTL: synthesis may use the kit's complex gates that exist
only in fractional drives, recovery stages after placement and after the
tree take cells back to RVT and smaller drives where the slack allows,
and the SRAM clock buffers are fed one level higher in the tree, which
removed a third of the hold buffers. Run `release-1.2` built it from a
clean clone at NUM_CORES = 7 and ran the release commands
(`runs/release_1_2.rst`):

| Command | Result |
|---|---|
| `make signoff` | SIGNOFF FAIL on the record alone (cell area, synthesized cells, wire length and excepted endpoints moved from release 1.1's record), 28 checks passed; every own record passes but the band |
| `signoff run signoff/hawkbit_tac.toml --record` | SIGNOFF PASS, 28 checks, `runs/signoff.csv` renewed |
| `signoff run signoff/hawkbit_tac.toml`, then `HANDOFF_RUN=release-1.2 make handoff` | SIGNOFF PASS, 29 checks; 22 views and the manifest from a clean tree, the Liberty comparison open (section Hand-off views) |
| `signoff run signoff/hawkbit_tac.toml --release` | SIGNOFF PASS, 29 checks, lock and record compared |

The table gives each target of the specification against the figure of
run `release-1.2`, unless another source is named (see `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Four passes of a full window | at most 8,800 cycles | 8,484 | bench `test=workload` |
| Correction latency | at most 18 cycles | 14 | bench `test=workload` |
| Setup and hold, func and shift, SS/TT/FF | not negative | setup +27.2 ps (func SS), hold +5.3 ps (FF) | `release-1.2` sign-off |
| Static IR drop | at most 2% | 1.39% at 57.4 mW | `release-1.2` sign-off |
| DRC beyond a stock block's rules | none | 0 (32,172 markers in stock rules) | `release-1.2` sign-off |
| Die area | at most 29,040 um2 | 29,039 um2 (207.63 x 139.86 um, fixed) | `release-1.2` sign-off |
| Cells | planned 52,000 (corrected, see `runs/first_synthesis.rst`) | 101,912 after synthesis (LANES = 4) | `release-1.2` |
| Starting utilization | 56% on a 3:2 core | 55.3% on the fixed core of 203.31 x 135.54 um; 57.3% routed | `release-1.2` records |
| Stage slack band | 150 ps | 78.1 ps (`er_s8`) to 267.6 ps (`sl_s8`), 189.5 ps, not met | `release-1.2` records |
| Datapath register fanout | at most 24 loads | 19 | `release-1.2` records |
| SLVT share | at most 25% of cells | 0.1% (98 of 69,313) | `release-1.2` records |
| Clock trees | csr_clk matched to clk | clk 342 ps mean at SS, 47 ps spread; csr_clk +29 ps | `release-1.2` records |
| Hold buffers | at the cause | 1,198 (87.3 um2), 1,702 in release 1.1 | `release-1.2` records |
| Leakage at TT | recovered where slack allows | 1.0569 mW, 98% in the SRAM views; LVT 19.2% of cells | `release-1.2` sign-off and records |
| Liberty views against the flat block | within the integration notes' tolerance | inputs within 0.01 ps; 13 output checks over 5 ps, up to 32.6 ps (one arc per output), open | `release-1.2` hand-off |
| Scan, four-state reset | 16 chains, no control output unknown | 15 of 573 or 574 on clk, 1 of 452 on csr_clk; 9,053 of 9,057 flops; shifted with SDF at SS and FF; no control output unknown | `release-1.2` records |
| Coverage | 90% of lines and branches | 99.9% lines, 98.7% branches | sign-off, CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 in control | sign-off, CI |

## Release 1.1

Release 1.1 is commit 109a744 (tag `v1.1`, record in
`runs/release_1_1.rst`). Its sign-off runs passed, with setup +16.1 ps
at SS and hold +2.5 ps at FF, and its band record failed at 84.3 ps
(`er_s8`) to 295.4 ps (`lane_s0`) in mode `func`, with a starting
utilization of 57.01%. Rebuilt from a clean clone at NUM_CORES = 7 (run
`rel-1.1r`), it gave the same sign-off figures. It is not signed off.

## Release 1.0

Release 1.0 is commit 321db03 (tag `v1.0`, record in
`runs/release_1.rst`). Its sign-off runs passed, with setup +19.6 ps at
SS and hold +0.3 ps at FF on the SRAM write data, and its band record
failed at 39.2 ps (`bl_s0`) to 286.4 ps (`er_s13`) in mode `func`. It is
not signed off.

## Running

The project's test command is

    .ci/run

which installs what it needs and runs `make ci`: the sign-off command's
lock, design, bench, coverage and mutant checks, the model's own checks,
and the flow through global placement with the floorplan, constraint and
early sign-off checks, and the lane reset unit test. A run from a clean clone with an empty HOME took about 25 minutes on a loaded machine.

`make signoff` builds every stage from the committed files into
`build/hawkbit_tac/` (synthesis, floorplan, placement, clock tree, global
and detailed routing, fill and GDS), runs the sign-off command and then
`make records`, the project's own scripts on the final design: the stage
slack band, register fanout, clock trees, Vt mix, utilization and pin
edges, floorplan and chains, hold buffers by class, a scan census and
shift through every chain, the same shift with SDF delays at SS and FF,
and a four-state reset simulation. The target fails when either fails,
as it does now on the band record. Single stages run with `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `eco` and `final`; a stage is
redone when the content of its inputs changes. `place` and `cts` end with
the band swap (`flow/scripts/band_vt.tcl`) and the leakage and area
recovery (`flow/scripts/recover.tcl`). After detailed routing, the timing
ECO (`flow/scripts/eco.tcl`, settings in `flow/eco.mk`) acts on the
routed database with the sign-off extraction and writes `5_3_eco.odb`,
on which the fill is placed; ECO and fill have keys of their own. The stages of release-1.2 took about 100 minutes on
seven threads (46 of them in detailed routing and 24 in the swap and
recovery stages), the sign-off command about 11 minutes and the records
about 35, most of it the SDF shift.
`BAND_STAGE=5_1_grt make band` records the band on any stage's database.
Releases are built at NUM_CORES = 7, the Makefile's default. Placement
and routing depend on the thread count, so a build at another count
gives other figures, and a count named on make's command line enters the
stage keys.
The lane reset unit test runs in CI (`make ci-unit`); the other unit
testbenches in `tests/unit/` are run by hand (their scripts there say
how).

## Hand-off views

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
| Liberty check | `liberty_compare.txt`, the func views at SS and FF against the flat block's port paths |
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
| `tb/` | top-level testbench and the SDF scan-shift testbench |
| `model/` | NumPy model, channel generator and model checks |
| `tests/` | vectors (`cases/`, generated) and unit testbenches (`unit/`) |
| `constraints/` | SDC of the flow and of the sign-off modes `func` and `shift` |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | the project's own checks and records, the hand-off views and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table and records |
