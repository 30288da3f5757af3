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

The picture is the routed design of run `final-1` drawn from its GDS (M2
blue, M3 green, M4 yellow, M5 orange, M6 violet, M7 cyan, the M9 supply
straps red), made by `scripts/gds_picture.py`. The routed metal density of
each layer is in `runs/density.png` (`scripts/density_map.py`).

## Status

The RTL is frozen at commit 9e7bcff; a later change to `rtl/` needs a
reason from a report, a review finding or a failing test. Run `final-1`
built the block from a clean clone to GDS with `make signoff` and ran the
sign-off command and the project's records on it (see `runs/final_1.rst`).
The sign-off command gave **SIGNOFF PASS** on `final-1`, in both modes at
SS, TT and FF. The block does not yet meet every target, though: the stage
slack band, which the command does not measure, misses its 150 ps and
stands open in `signoff/pending` with its figure. `runs/signoff.csv`, the
figures that the record check compares, was written by
`signoff run signoff/hawkbit_tac.toml --record` on `final-1`.

The table gives each target of the specification against the figure of
run `final-1` (the closing `make signoff` at commit 01dd8ac), unless
another source is named (see `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Four passes of a full window | at most 8,800 cycles | 8,484 | bench `test=workload` |
| Correction latency | at most 18 cycles | 14 | bench `test=workload` |
| Setup and hold, func and shift, SS/TT/FF | not negative | setup +10.7 ps (func SS), hold +10.3 ps (FF) | `final-1` sign-off |
| Static IR drop | at most 2% | 1.35% at 57.3 mW | `final-1` sign-off |
| DRC beyond a stock block's rules | none | 0 (31,025 markers in stock rules) | `final-1` sign-off |
| Cells | planned 52,000 (corrected, see `runs/first_synthesis.rst`) | 103,205 after synthesis (LANES = 4) | `final-1` |
| Starting utilization | 56% on a 3:2 core | 56.1%, core 203.31 x 135.54 um; 59.3% routed | `final-1` |
| Stage slack band | 150 ps | 74.9 ps (`er_s9`) to 348.2 ps (`bl_s2`), not met | `final-1` records |
| Datapath register fanout | at most 24 loads | 18 | `final-1` records |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `final-1` records |
| Clock trees | csr_clk matched to clk | clk 347 ps mean at SS, 40 ps spread; csr_clk +24 ps | `final-1` records |
| Scan | 16 chains of about 500 flops | 15 of 551 or 552 on clk, 1 of 452 on csr_clk, all shift | `final-1` records |
| No control output unknown after reset | four-state simulation | passes | `final-1` records |
| Coverage | 90% of lines and branches | 99.9% lines, 98.8% branches | sign-off, CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 in control | sign-off, CI |

## Running

The project's test command is

    .ci/run

which installs what it needs and runs `make ci`: the sign-off command's
lock, design, bench, coverage and mutant checks, the model's own checks,
and the flow through global placement with the floorplan, constraint and
early sign-off checks. A run from a clean clone took about 18 minutes.

`make signoff` builds every stage from the committed files into
`build/hawkbit_tac/` (synthesis, floorplan, placement, clock tree, global
and detailed routing, fill and GDS), runs the sign-off command and then
`make records`, the project's own scripts on the final design: the stage
slack band, register fanout, clock trees, Vt mix, utilization and pin
edges, floorplan and chains, a scan shift through every chain and a
four-state reset simulation. The target fails when either fails, as it
does now on the band record. Single stages run with `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route` and `final`; a stage is redone
when the content of its inputs changes. The stages of final-1 took 75 minutes
on eight threads (47 of them in detailed routing, at 24 GB), the sign-off
command about 13 minutes and the records 7. Unit testbenches of
single modules are in `tests/unit/` and are run by hand (their scripts
there say how).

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
| `tb/` | top-level testbench |
| `model/` | NumPy model, channel generator and model checks |
| `tests/` | vectors (`cases/`, generated) and unit testbenches (`unit/`) |
| `constraints/` | SDC of the flow and of the sign-off modes `func` and `shift` |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review record |
| `runs/` | run table and records |
