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

![placed block](runs/place.png)

The picture is the placed design of run `place-4` (standard cells blue, the
eight SRAMs orange, the M9 supply pins red), made by
`scripts/dump_layout.tcl` and `scripts/layout_picture.py`.

## Status

The RTL, the NumPy model, the testbench and the flow through placement are
in place, and the placed design meets 909 ps at the slow corner. The block
is **not signed off**: clock tree, routing, GDS and the full sign-off run
have not been made yet, and the RTL is not frozen. Open items, each with
its figure, are in `signoff/pending`.

The table gives each target of the specification against the latest
measured figure, with the run that measured it (see `runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Four passes of a full window | at most 8,800 cycles | 8,484 | bench `test=workload` |
| Correction latency | at most 18 cycles | 14 | bench `test=workload` |
| Placed setup slack at SS | within about 45 ps of zero | WNS 0, worst slack +28.8 ps | `place-4` |
| Cells | planned 52,000 (corrected, see `runs/first_synthesis.rst`) | 103,761 after synthesis (LANES = 4) | `place-4` |
| Starting utilization | 56% on a 3:2 core | 56.00%, core 203.7 x 135.8 um | `place-4` |
| Stage slack band | 150 ps | 97 to 384 ps, not met | `place-4` |
| Datapath register fanout | at most 24 loads | 25 on one valid bit, not met | `place-4` |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `place-4` |
| Scan | 16 chains of about 500 flops | 16 chains, 452 to 552 flops | `place-4` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 in control | bench, CI |

## Running

The project's test command is

    .ci/run

which installs what it needs and runs `make ci`: the sign-off command's
lock, design, bench and mutant checks, the model's own checks, and the flow
through global placement with the floorplan, constraint and early sign-off
checks. A run from a clean clone took about 18 minutes on six cores. Flow
stages run one at a time with `make synth`, `make floorplan`, `make place`
into `build/hawkbit_tac/`, and `make band` prints the stage slack record.
Unit testbenches of single modules are in `tests/unit/` and are run by
hand (their scripts there say how).

## Tools

The sign-off command `signoff` (installed on the machine) is required; it is
the project's sign-off, and only its SIGNOFF PASS counts as signed off.
Besides it the flow needs OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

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
