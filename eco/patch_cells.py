#!/usr/bin/env python3
# ======================================================================
# patch_cells.py : new registers and their cones from the patch netlist
# ======================================================================
"""Compare the patched synthesis with release 1.3's and write the cells
that the ECO creates, as Tcl data for eco/erase_count.tcl.

usage: patch_cells.py PATCH_NETLIST BASE_NETLIST OUT_TCL
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")
CONSTANT = {"1'h0": 0, "1'h1": 1, "1'b0": 0, "1'b1": 1}


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    driver = {}
    for master, name, pins in CELL_RE.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        name = unescape(name)
        connections = {}
        for pin, net in PIN_RE.findall(pins):
            net = unescape(net.strip())
            connections[pin] = net
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
        cells[name] = (master, connections)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+(?:\s*\])?)\s*=\s*(\S+?)\s*;", body, re.M):
        assigns[unescape(left)] = unescape(right)
    ports = set()
    for kind, rest in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M):
        width = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest)
        if width:
            high, low, port = int(width.group(1)), int(width.group(2)), unescape(width.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{port}[{bit}]")
        else:
            ports.add(unescape(rest.strip()))
    return cells, driver, assigns, ports


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def main():
    patch_path, base_path, out_path = sys.argv[1:4]
    cells, driver, assigns, ports = read_netlist(patch_path)
    base_cells, _, _, _ = read_netlist(base_path)
    base_registers = {name for name, (master, _) in base_cells.items() if is_register(master)}
    registers = {name for name, (master, _) in cells.items() if is_register(master)}

    new_registers = sorted(registers - base_registers)
    lost_registers = sorted(base_registers - registers)

    # Synthesis merges equal registers and keeps one alias as the name,
    # and the alias it keeps can differ between the two runs. A lost
    # register is taken as renamed when exactly one unmatched register of
    # the same module and master stands against it in each netlist.
    def module_of(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    renamed = []
    for lost in lost_registers:
        candidates = [name for name in new_registers
                      if module_of(name) == module_of(lost) and cells[name][0] == base_cells[lost][0]]
        rivals = [name for name in lost_registers
                  if module_of(name) == module_of(lost) and base_cells[name][0] == base_cells[lost][0]]
        if len(candidates) != 1 or len(rivals) != 1:
            sys.exit(f"patch_cells: register {lost} of release 1.3 has no single match in the patch")
        renamed.append((lost, candidates[0]))
        new_registers.remove(candidates[0])
    if not new_registers:
        sys.exit("patch_cells: the patch netlist has no new register")

    # Cones of the new registers, down to registers, ports and constants
    cone = []
    leaves = {}
    seen = set()
    work = []
    for register in new_registers:
        master, pins = cells[register]
        work.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "CLK")
    while work:
        net = work.pop()
        while net in assigns and net not in driver:
            net = assigns[net]
        if net in seen:
            continue
        seen.add(net)
        if net in CONSTANT:
            leaves[net] = ("constant", str(CONSTANT[net]), "")
            continue
        if net not in driver:
            if net in ports:
                leaves[net] = ("port", net, "")
                continue
            sys.exit(f"patch_cells: net {net} has no driver")
        cell, pin = driver[net]
        master, pins = cells[cell]
        if is_register(master):
            kind = "new" if cell in new_registers else "register"
            leaves[net] = (kind, cell, pin)
            continue
        if cell not in cone:
            cone.append(cell)
        work.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)

    # Clock of each new register, named by the cell or port that drives it
    clocks = {}
    for register in new_registers:
        net = cells[register][1]["CLK"]
        while net in assigns and net not in driver:
            net = assigns[net]
        if net in driver:
            clocks[register] = ("cell", driver[net][0], driver[net][1])
        elif net in ports:
            clocks[register] = ("port", net, "")
        else:
            sys.exit(f"patch_cells: clock net {net} of {register} has no source")

    # Registers of release 1.3 whose next state reads a new register
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
    changed = {}
    for register in new_registers:
        outputs = [net for pin, net in cells[register][1].items() if pin in OUTPUT_PINS]
        visited = set()
        while outputs:
            net = outputs.pop()
            if net in visited:
                continue
            visited.add(net)
            for load in loads.get(net, []):
                master, pins = cells[load]
                if is_register(master):
                    if load not in new_registers:
                        changed.setdefault(load, set()).add(register)
                    continue
                outputs.extend(n for p, n in pins.items() if p in OUTPUT_PINS)

    with open(out_path, "w") as out:
        out.write("# Generated by eco/patch_cells.py from the patch netlist; do not edit.\n")
        out.write(f"# new registers {len(new_registers)}, cone cells {len(cone)}\n")
        for lost, name in renamed:
            out.write(f"# renamed by synthesis: {lost} -> {name}\n")
        out.write("set patch_registers {\n")
        for register in new_registers:
            master, pins = cells[register]
            kind, source, pin = clocks[register]
            out.write(f"  {{{{{register}}} {master} {kind} {{{source}}} {pin}}}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for cell in cone:
            out.write(f"  {{{{{cell}}} {cells[cell][0]}}}\n")
        out.write("}\n")
        out.write("# cell pin net\n")
        out.write("set patch_pins {\n")
        for cell in list(new_registers) + cone:
            for pin, net in sorted(cells[cell][1].items()):
                if pin == "CLK" and cell in new_registers:
                    continue
                while net in assigns and net not in driver:
                    net = assigns[net]
                out.write(f"  {{{{{cell}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("# register of release 1.3, new registers that its next state reads\n")
        out.write("set patch_changed {\n")
        for register in sorted(changed):
            reached = " ".join("{" + name + "}" for name in sorted(changed[register]))
            out.write(f"  {{{{{register}}} {{{reached}}}}}\n")
        out.write("}\n")
        out.write("# name in release 1.3, name in the patch\n")
        out.write("set patch_renamed {\n")
        for lost, name in renamed:
            out.write(f"  {{{{{lost}}} {{{name}}}}}\n")
        out.write("}\n")
        out.write("# net kind source pin\n")
        out.write("set patch_leaves {\n")
        for net, (kind, source, pin) in sorted(leaves.items()):
            out.write(f"  {{{{{net}}} {kind} {{{source}}} {{{pin}}}}}\n")
        out.write("}\n")
    print(f"patch_cells: {len(new_registers)} new registers, {len(cone)} cone cells, "
          f"{len(leaves)} leaves, {len(changed)} registers of release 1.3 changed, "
          f"{len(renamed)} registers renamed by synthesis")


if __name__ == "__main__":
    main()
