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

The picture is the routed design of run `close-1` drawn from its GDS (M2
blue, M3 green, M4 yellow, M5 orange, M6 violet, M7 cyan, the M9 supply
straps red), made by `scripts/gds_picture.py`. The routed metal density of
each layer is in `runs/density.png` (`scripts/density_map.py`).

## Status

The RTL was frozen at commit 9e7bcff. Commit c917bef moved logic between
pipeline stages for the stage slack band and leaves every port
cycle-exact; a later change to `rtl/` needs a reason from a report, a
review finding or a failing test. Run `close-1` built that RTL from a
clean clone to GDS, with the fixed outline and the clock-tree hold flow,
and the sign-off command gave **SIGNOFF PASS** on it in both modes at SS,
TT and FF (`runs/close_1.rst`). `runs/signoff.csv`, which the record check
compares, was written on `close-1` by `signoff run --record`.

Closed: sign-off on the fixed outline, latency, fanout, SLVT share,
utilization, scan (every flop but the four synchronizer stages on a
chain, shifted with SDF delays at SS and FF), hold buffers cut from 5,723
to 1,519, and the surviving mutants each tested or argued
(`runs/mutants.rst`).

Open, and listed in `signoff/pending`:

- The stage slack band, which the sign-off command does not measure,
  misses its 150 ps: 39.1 ps (`bl_s0`) to 283.0 ps (`er_s11`), 243.9 ps in
  `close-1` and 247.0 ps in `release-1`, after three RTL attempts (`runs/band_1.rst` to `band_3.rst`). The low
  end is the decay loop's word-0 basis step and the two squarers, the high
  end the copy and tag stages, whose worst path is the scan-mode reset
  tree.

Not signed off as exact figures: every path through the SRAMs rests on
their typical-only timing view, and hold at the SRAM write data is
+0.3 ps at FF on that view.

## Release 1.0

Release 1.0 is commit 321db03. Run `release-1` rebuilt it from a clean
clone and ran the three release commands (`runs/release_1.rst`):

| Command | Result |
|---|---|
| `make signoff` | SIGNOFF PASS, 28 checks, record compared; every own record passes but the band, so the target exits non-zero |
| `HANDOFF_RUN=release-1 make handoff` | 21 views and the manifest (section Hand-off views) |
| `signoff run signoff/hawkbit_tac.toml --release` | SIGNOFF PASS, 28 checks |

Release 1.0 is not signed off. The sign-off command passes on it, but
the block is signed off only when the command passes and every record of
the project's own passes too, and the stage slack band record fails. Its
SRAM paths also rest on a typical-only view (above).

The table gives each target of the specification against the figure of
run `release-1`, unless another source is named (see `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Four passes of a full window | at most 8,800 cycles | 8,484 | bench `test=workload` |
| Correction latency | at most 18 cycles | 14 | bench `test=workload` |
| Setup and hold, func and shift, SS/TT/FF | not negative | setup +19.6 ps (func SS), hold +0.3 ps (FF, SRAM write data) | `release-1` sign-off |
| Static IR drop | at most 2% | 1.35% at 57.2 mW | `release-1` sign-off |
| DRC beyond a stock block's rules | none | 0 (31,111 markers in stock rules) | `release-1` sign-off |
| Die area | at most 29,040 um2 | 29,039 um2 (207.63 x 139.86 um, fixed) | `release-1` sign-off |
| Cells | planned 52,000 (corrected, see `runs/first_synthesis.rst`) | 103,564 after synthesis (LANES = 4) | `release-1` |
| Starting utilization | 56% on a 3:2 core | 56.5% on the fixed core of 203.31 x 135.54 um; 58.5% routed | `release-1` records |
| Stage slack band | 150 ps | 39.2 ps (`bl_s0`) to 286.2 ps (`er_s11`), 247.0 ps, not met | `release-1` records |
| Datapath register fanout | at most 24 loads | 18 | `release-1` records |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `release-1` records |
| Clock trees | csr_clk matched to clk | clk 320 ps mean at SS, 57 ps spread; csr_clk +27 ps | `release-1` records |
| Hold buffers | at the cause | 1,519 (110.7 um2), 5,723 in `final-1` | `release-1` records |
| Scan | 16 chains of about 500 flops | 15 of 559 or 560 on clk, 1 of 452 on csr_clk; 8,850 of 8,854 flops | `release-1` records |
| No control output unknown after reset | four-state simulation | passes | `release-1` records |
| Coverage | 90% of lines and branches | 99.9% lines, 98.8% branches | sign-off, CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 in control | sign-off, CI |

## Running

The project's test command is

    .ci/run

which installs what it needs and runs `make ci`: the sign-off command's
lock, design, bench, coverage and mutant checks, the model's own checks,
and the flow through global placement with the floorplan, constraint and
early sign-off checks. A run from a clean clone took about 19 minutes.

`make signoff` builds every stage from the committed files into
`build/hawkbit_tac/` (synthesis, floorplan, placement, clock tree, global
and detailed routing, fill and GDS), runs the sign-off command and then
`make records`, the project's own scripts on the final design: the stage
slack band, register fanout, clock trees, Vt mix, utilization and pin
edges, floorplan and chains, hold buffers by class, a scan census and
shift through every chain, the same shift with SDF delays at SS and FF,
and a four-state reset simulation. The target fails when either fails,
as it does now on the band record. Single stages run with `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route` and `final`; a stage is redone
when the content of its inputs changes. The stages of close-1 took 75
minutes on eight threads (46 of them in detailed routing, at 24.5 GB), the
sign-off command about 12 minutes and the records about 35, most of it
the SDF shift. Unit testbenches of single modules are in `tests/unit/`
and are run by hand (their scripts there say how).

## Hand-off views

`make handoff`, run after `make signoff`, writes the views for the SoC
into `build/hawkbit_tac/handoff/` from the routed database and the last
sign-off run (set `HANDOFF_RUN` in the environment to name the run, not on
make's command line, which would enter the stage keys):

| View | Files |
|---|---|
| layout | `hawkbit_tac.gds` |
| abstract | `hawkbit_tac.lef` (pins by edge, supply pins on M9, M1 to M7 blocked) |
| timing | `hawkbit_tac.{func,shift}.{SS,TT,FF}.lib`, each corner written in a session of its own |
| netlist | `hawkbit_tac.v`, and `hawkbit_tac.pg.v` with supply pins |
| parasitics | `hawkbit_tac.{SS,TT,FF}.spef` (one set of RC rules, so the three are equal) |
| constraints | `hawkbit_tac.{func,shift}.{SS,TT,FF}.sdc` with the mean clock arrivals as numbers, `exceptions.txt` |
| stage slack record | `band.txt`, every pipeline stage at SS, arithmetic stages marked |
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
