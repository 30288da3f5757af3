#!/usr/bin/env python3
# ======================================================================
# scan_census.py : scan chains against every register of a netlist
# ======================================================================
"""Usage: scan_census.py [--synthesis NETLIST] NETLIST CHAINS_TSV LIBERTY..."""

import gzip
import re
import sys

# ======================================================================
# Registers allowed off the chains
# ======================================================================

# Each entry is an instance name pattern and the reason it stays off.
# Both stages of a reset synchronizer are DFFASRHQN, which has no scan
# twin. The first stage must stay off in any case, because it samples
# the asynchronous reset pin, and in scan_mode the second stage drives
# nothing, as the raw pins replace the synchronized resets.
OFF_CHAIN = [
    (r"u_core_reset\.sync_stage1\$", "rst_n synchronizer, first stage"),
    (r"u_core_reset\.sync_stage2\$", "rst_n synchronizer, second stage"),
    (r"u_csr_reset\.sync_stage1\$",  "csr_rst_n synchronizer, first stage"),
    (r"u_csr_reset\.sync_stage2\$",  "csr_rst_n synchronizer, second stage"),
]

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}


def fail(message):
    print(f"SCAN CENSUS FAILED  {message}")
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ======================================================================
# Liberty classes
# ======================================================================

def cell_classes(paths):
    """Class of every cell in the Liberty files, by its function groups."""
    classes = {}
    cell = None
    for path in paths:
        with open_text(path) as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    classes.setdefault(cell, "logic")
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    classes[cell] = "clock gate"
                elif re.match(r"\s*memory\s*\(", line):
                    classes[cell] = "memory"
                elif re.match(r"\s*(ff|ff_bank)\s*\(", line) and classes[cell] == "logic":
                    classes[cell] = "flop"
                elif re.match(r"\s*(latch|latch_bank)\s*\(", line) and classes[cell] == "logic":
                    classes[cell] = "latch"
                elif re.match(r"\s*statetable\s*\(", line) and classes[cell] == "logic":
                    classes[cell] = "state"
    return classes


# ======================================================================
# Netlist instances
# ======================================================================

def instances(path):
    """Master of every instance, and the pins it connects."""
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2).lstrip("\\")
                current = found.setdefault(name, [match.group(1), set()])
            if current is not None:
                current[1].update(re.findall(r"\.(\w+)\s*\(", line))
                if ";" in line:
                    current = None
    return found


# ======================================================================
# Census
# ======================================================================

def main():
    arguments = sys.argv[1:]
    synthesis = None
    if arguments[:1] == ["--synthesis"]:
        synthesis, arguments = arguments[1], arguments[2:]
    if len(arguments) < 3:
        fail(__doc__)
    netlist, chains_path, libraries = arguments[0], arguments[1], arguments[2:]

    classes = cell_classes(libraries)
    cells = instances(netlist)
    if not cells:
        fail(f"no instances read from {netlist}")

    chained = {}
    with open(chains_path) as chains:
        for line in chains.read().splitlines()[1:]:
            chain, position, clock, name = line.split("\t")
            name = name.replace("\\[", "[").replace("\\]", "]")
            if name in chained:
                fail(f"{name} listed twice in {chains_path}")
            chained[name] = (int(chain), int(position), clock)

    faults = []
    unknown = sorted({master for master, _ in cells.values() if master not in classes})
    for master in unknown:
        faults.append(f"{master}: no Liberty view, so its class is not known")

    registers = {name: master for name, (master, _) in cells.items()
                 if classes.get(master) in ("flop", "latch", "state")}
    gates = sorted(name for name, (master, _) in cells.items() if classes.get(master) == "clock gate")
    memories = sorted(name for name, (master, _) in cells.items() if classes.get(master) == "memory")

    # Chain members must be scan flops of the netlist
    for name, (chain, position, _) in sorted(chained.items()):
        if name not in cells:
            faults.append(f"{name}: chain {chain} position {position}, not in the netlist")
        elif name not in registers or not {"SI", "SE"} <= cells[name][1]:
            faults.append(f"{name}: chain {chain} position {position}, {cells[name][0]} is not a scan flop")

    # Every register off the chains needs a reason
    off = []
    for name in sorted(set(registers) - set(chained)):
        reasons = [reason for pattern, reason in OFF_CHAIN if re.match(pattern, name)]
        if reasons:
            off.append((name, registers[name], reasons[0]))
        else:
            faults.append(f"{name}: {registers[name]} off every chain with no reason")

    for pattern, reason in OFF_CHAIN:
        if not any(re.match(pattern, name) for name in registers):
            faults.append(f"{reason}: no register matches {pattern}")
        for name in chained:
            if re.match(pattern, name):
                faults.append(f"{name}: {reason}, yet on chain {chained[name][0]}")

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------

    kinds = {}
    for master in registers.values():
        kinds[master] = kinds.get(master, 0) + 1
    print(f"netlist    {netlist}")
    print(f"chains     {chains_path}")
    for master in sorted(kinds):
        print(f"register   {master:28s} {kinds[master]:6d}")
    print(f"registers  {len(registers):6d}")
    print(f"on chains  {len(set(registers) & set(chained)):6d}")
    print(f"off chains {len(off):6d}")
    for name, master, reason in off:
        print(f"off        {name:44s} {master:26s} {reason}")
    print(f"clock gates {len(gates):5d}  (transparent in shift, not scan elements)")
    print(f"memories    {len(memories):5d}  (no scan)")
    if synthesis:
        report_removed(synthesis, classes, registers)
    for fault in faults:
        print(f"FAULT      {fault}")

    if faults:
        fail(f"{len(faults)} faults, {len(registers)} registers, {len(set(registers) & set(chained))} on chains")
    print(f"SCAN CENSUS PASSED  {len(registers)} registers, {len(set(registers) & set(chained))} on chains, "
          f"{len(off)} off with reasons")


# ======================================================================
# Registers removed after synthesis
# ======================================================================

def report_removed(path, classes, registers):
    """Synthesis registers missing from the final netlist, by bus."""
    synthesized = {name for name, (master, _) in instances(path).items()
                   if classes.get(master) in ("flop", "latch", "state")}
    removed = sorted(synthesized - set(registers))
    added = sorted(set(registers) - synthesized)
    buses = {}
    for name in removed:
        match = re.match(r"(.*)\[(\d+)\]\$", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name.split("$")[0], None)
        buses.setdefault(bus, []).append(bit)
    print(f"synthesis  {len(synthesized):6d} registers in {path}")
    print(f"removed    {len(removed):6d} after synthesis, {len(added)} added")
    for bus in sorted(buses):
        bits = sorted(bit for bit in buses[bus] if bit is not None)
        span = f"[{bits[-1]}:{bits[0]}]" if bits else ""
        print(f"removed    {bus}{span}  {len(buses[bus])} bits")
    for name in added:
        print(f"added      {name}")


if __name__ == "__main__":
    main()
