#!/usr/bin/env python3
# ======================================================================
# scan_sdf_prepare.py : netlist, SDF and SI windows for Icarus
# ======================================================================
"""Usage: scan_sdf_prepare.py SDF min|max SCOPE NETLIST OUT_DIR"""

import os
import re
import sys

# Icarus splits an SDF port path at every dot, escaped or not, so the
# flat netlist's names (u_csr.ar_open_d$_SDFF_PP0_) cannot be reached.
# The run-time copies of the netlist and the SDF spell the dot inside a
# name as DOT, and the check below proves that this maps no two names
# onto one.
DOT = "_dot_"

# Icarus reads the SDF TIMESCALE but applies the numbers in the time unit
# of each annotated module (1 ns), so the copy is written in ns.
#
# Icarus annotates INTERCONNECT at about 50 entries a second on this flat
# netlist, which would take an hour for one corner, and cells at about 80
# a second. Only the shift paths are therefore given delays: the scan
# flops and every cell behind their SI and CLK pins, through the clock
# gates' CLK pins only. Their cell delays go through $sdf_annotate, and
# each net delay into them becomes a delayed assignment in front of its
# load pin in the netlist copy. The functional logic stays at zero delay,
# which in shift cannot reach an SI or CLK pin.
#
# Icarus also drops SDF timing checks, so the scan flop models take the
# SI window as parameters and check it themselves. The worst of the
# rising, falling and conditional checks is used for each flop.
TRIPLE = re.compile(r"\(\s*([-0-9.eE]*)\s*:\s*([-0-9.eE]*)\s*:\s*([-0-9.eE]*)\s*\)")
ESCAPED = re.compile(r"\\\S+")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)\)")
PIN_PATH = re.compile(r"^(.*?)(?<!\\)\.([A-Za-z_]\w*(?:\[\d+\])?)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    print(f"ERROR  {message}")
    sys.exit(1)


def in_ns(match):
    return "(" + ":".join(f"{float(value) / 1000.0:.7g}" if value else "" for value in match.groups()) + ")"


def plain(name):
    return name.replace("\\", "")


# ======================================================================
# SDF
# ======================================================================

# Icarus skips COND entries, and OpenSTA writes only COND entries for the
# cells whose Liberty arcs are conditional (XOR2, XNOR2, MAJ, FA). The
# copy therefore holds one unconditional path per pin pair, the latest of
# its conditions at SS and the earliest at FF, in the chosen column only.
IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)$")
GROUP = re.compile(r"\(([^()]*)\)")


def cell_block(cell_type, instance, paths):
    lines = [" (CELL\n", f'  (CELLTYPE "{cell_type}")\n', f"  (INSTANCE {instance})\n",
             "  (DELAY\n", "   (ABSOLUTE\n"]
    for (source, sink), (rise, fall) in paths.items():
        rise = fall if rise is None else rise
        fall = rise if fall is None else fall
        lines.append(f"    (IOPATH {source} {sink} ({rise / 1000.0:.7g}) ({fall / 1000.0:.7g}))\n")
    return lines + ["   )\n", "  )\n", " )\n"]


def read_sdf(sdf_path, out_path, pick, keep):
    """Cell delays copied in ns, net delays and SI windows returned."""
    worse = max if pick == 2 else min
    summary = {"cells": {}, "leaves": 0, "iopaths": 0, "conditional": 0, "nets": 0}
    checks = {}
    nets = {}
    header = []
    blocks = []
    cell_type = None
    instance = None
    paths = None
    condition = False
    scaled = False
    with open(sdf_path) as sdf:
        for line in sdf:
            text = line.strip()
            if cell_type is None and not text.startswith("(CELL"):
                if text == ")":
                    continue
                if text == "(TIMESCALE 1ps)":
                    line = line.replace("1ps", "1ns")
                    scaled = True
                elif text.startswith("(VOLTAGE") or text.startswith("(TEMPERATURE"):
                    line = re.sub(r"[-0-9.]*:[-0-9.]*:[-0-9.]*", lambda match: match.group(0).split(":")[pick], line)
                header.append(line)
                continue

            if text.startswith("(CELLTYPE"):
                cell_type = text.split('"')[1]
                summary["cells"][cell_type] = summary["cells"].get(cell_type, 0) + 1
                paths = {}
            elif text.startswith("(INSTANCE"):
                instance = text[len("(INSTANCE"):].rstrip(")").strip()
                summary["leaves"] += instance != ""
            after_condition = condition
            condition = text.startswith("(COND") and "(IOPATH" not in text
            if text.startswith("(INTERCONNECT"):
                fields = text[1:-1].split(None, 3)
                values = [group.split(":")[pick] for group in GROUP.findall(fields[3])]
                if len(values) not in (1, 2) or "" in values:
                    fail(f"net delay not read: {text}")
                delays = [float(value) / 1000.0 for value in values]
                nets[(plain(fields[1]), fields[2])] = delays * 2 if len(delays) == 1 else delays
                summary["nets"] += 1
            elif "(IOPATH" in text:
                match = IOPATH.search(text)
                values = [group.split(":")[pick] if group else "" for group in GROUP.findall(match.group(3))]
                values = [float(value) if value else None for value in values] + [None]
                key = (match.group(1), match.group(2))
                old = paths.get(key, [None, None])
                paths[key] = [value if old[index] is None else old[index] if value is None
                              else worse(value, old[index]) for index, value in enumerate(values[:2])]
                summary["iopaths"] += 1
                summary["conditional"] += after_condition
            elif (text.startswith("(SETUP") or text.startswith("(HOLD")) and "edge SI)" in text \
                    and "posedge CLK)" in text and cell_type.startswith("SDFH"):
                values = GROUP.findall(text)
                if not values or values[-1].split(":")[pick] == "":
                    fail(f"no value in: {text}")
                kind = "setup" if text.startswith("(SETUP") else "hold"
                value = float(values[-1].split(":")[pick])
                window = checks.setdefault(plain(instance), {})
                window[kind] = max(window.get(kind, value), value)
            elif text == ")" and line.startswith(" )") and cell_type is not None:
                if instance and paths and plain(instance) in keep:
                    blocks.append(cell_block(cell_type, instance.replace("\\.", DOT), paths))
                cell_type = None

    if not summary["cells"]:
        fail(f"no cells in {sdf_path}")
    if not scaled:
        fail(f"{sdf_path} is not in ps")
    with open(out_path, "w") as out:
        out.writelines(header)
        for block in blocks:
            out.writelines(block)
        out.write(")\n")
    return summary, checks, nets


# ======================================================================
# Netlist
# ======================================================================

def shift_cone(source):
    """Scan flops and every cell behind their SI and CLK pins."""
    drivers = {}
    inputs = {}
    masters = {}
    current = None
    with open(source) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current = plain(match.group(2).strip())
                masters[current] = match.group(1)
                inputs[current] = {}
            if current is not None:
                for pin, net in CONNECTION.findall(line):
                    if pin in OUTPUTS:
                        drivers[net.strip()] = current
                    else:
                        inputs[current][pin] = net.strip()
                if ";" in line:
                    current = None

    flops = [name for name, master in masters.items() if master.startswith("SDFH")]
    cone = set(flops)
    waiting = [inputs[flop][pin] for flop in flops for pin in ("SI", "CLK") if pin in inputs[flop]]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        cell = drivers[net]
        if cell in cone:
            continue
        cone.add(cell)
        pins = ["CLK"] if masters[cell].startswith("ICG") else list(inputs[cell])
        waiting.extend(inputs[cell][pin] for pin in pins if pin in inputs[cell])
    return cone, len(masters)


def load_pins(nets, cone):
    """Net delays into the shift paths, keyed by load instance and pin."""
    pins = {}
    skipped = {"off the shift paths": 0, "output ports": 0, "bus pins": 0}
    for (driver, load), delays in nets.items():
        match = PIN_PATH.match(load)
        if not match:
            skipped["output ports"] += 1
        elif "[" in match.group(2):
            skipped["bus pins"] += 1
        elif plain(match.group(1)) not in cone:
            skipped["off the shift paths"] += 1
        else:
            pins[(plain(match.group(1)), match.group(2))] = delays
    return pins, skipped


def rewrite_netlist(source, target, pins):
    names = {}
    declarations = []
    assignments = []
    placed = 0
    current = None
    body = []
    with open(source) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current = plain(match.group(2).strip())
            if current is not None:
                def delayed(connection):
                    nonlocal placed
                    key = (current, connection.group(1))
                    if key not in pins:
                        return connection.group(0)
                    wire = f"sdf_net_{placed}"
                    placed += 1
                    rise, fall = pins[key]
                    declarations.append(f"  wire {wire};\n")
                    assignments.append(f"  assign #({rise:.7g}, {fall:.7g}) {wire} = {connection.group(2)};\n")
                    return f".{connection.group(1)}({wire})"
                line = CONNECTION.sub(delayed, line)
                if ";" in line:
                    current = None
            if "\\" in line:
                for name in ESCAPED.findall(line):
                    names.setdefault(name.replace(".", DOT), set()).add(name)
                line = ESCAPED.sub(lambda escaped: escaped.group(0).replace(".", DOT), line)
            body.append(line)

    clashes = [name for name, originals in names.items() if len(originals) > 1]
    if clashes:
        fail(f"renaming maps several names onto {clashes[0]}")
    taken = [name for name in names if DOT in name and name.replace(DOT, ".") not in names[name]]
    if taken:
        fail(f"{taken[0]} held {DOT} before the renaming")

    # Wires go after the module header and assignments before its end
    header = next(index for index, line in enumerate(body) if line.rstrip().endswith(");"))
    end = max(index for index, line in enumerate(body) if line.startswith("endmodule"))
    assignments = [ESCAPED.sub(lambda escaped: escaped.group(0).replace(".", DOT), line) for line in assignments]
    with open(target, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.writelines(body[:header + 1] + declarations + body[header + 1:end] + assignments + body[end:])
    return len(names), placed


# ======================================================================
# Run
# ======================================================================

def main():
    if len(sys.argv) != 6 or sys.argv[2] not in ("min", "max"):
        print(__doc__)
        sys.exit(1)
    sdf_path, column, scope, netlist, out_dir = sys.argv[1:]
    pick = 0 if column == "min" else 2

    cone, instances = shift_cone(netlist)
    summary, checks, nets = read_sdf(sdf_path, os.path.join(out_dir, "shift.sdf"), pick, cone)
    pins, skipped = load_pins(nets, cone)
    renamed, placed = rewrite_netlist(netlist, os.path.join(out_dir, "netlist.v"), pins)
    if placed != len(pins):
        fail(f"{len(pins) - placed} net delays found no load pin in {netlist}")

    missing = [name for name, window in checks.items() if set(window) != {"setup", "hold"}]
    if missing:
        fail(f"{len(missing)} scan flops without both SI checks, first {missing[0]}")
    with open(os.path.join(out_dir, "windows.v"), "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("module scan_sdf_windows;\n")
        for name in sorted(checks):
            flop = name.replace(".", DOT)
            out.write(f"defparam {scope}.\\{flop} .si_setup = {checks[name]['setup']:.4f};\n")
            out.write(f"defparam {scope}.\\{flop} .si_hold  = {checks[name]['hold']:.4f};\n")
        out.write("endmodule\n")

    # ------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------

    setups = [window["setup"] for window in checks.values()]
    holds = [window["hold"] for window in checks.values()]
    print(f"sdf        {sdf_path}")
    print(f"netlist    {renamed} escaped names, dots spelt {DOT}")
    print(f"cells      {summary['leaves']:7d} instances of {len(summary['cells']) - 1} cell types, "
          f"{len(cone)} of the {instances} in the netlist on the shift paths")
    print(f"iopaths    {summary['iopaths']:7d}, {summary['conditional']} of them COND, merged per pin pair")
    print(f"nets       {summary['nets']:7d} interconnect entries, {placed} placed in the netlist, left out "
          f"{skipped['off the shift paths']} off the shift paths, {skipped['output ports']} to output ports, "
          f"{skipped['bus pins']} to SRAM bus pins")
    print(f"scan flops {len(checks):7d} with SI checks ({column}), setup {min(setups):.1f} to {max(setups):.1f} ps, "
          f"hold {min(holds):.1f} to {max(holds):.1f} ps")


if __name__ == "__main__":
    main()
