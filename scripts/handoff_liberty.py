#!/usr/bin/env python3
# ======================================================================
# handoff_liberty.py : latest and earliest views from the raw model
# ======================================================================

import argparse
import re
import sys

TABLES = {"cell_rise": ("delay", "rise"), "rise_transition": ("slew", "rise"),
          "cell_fall": ("delay", "fall"), "fall_transition": ("slew", "fall")}
LAUNCH = {"rising_edge": "rise", "falling_edge": "fall"}
CHECKS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
TREES = ("min_clock_tree_path", "max_clock_tree_path")
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}

# Largest difference allowed between a writer's figure and the same
# figure measured without derates (ps). The writer prints five decimals.
AGREEMENT_PS = 0.01


def fail(message):
    print(f"handoff_liberty: {message}", file=sys.stderr)
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced group at offset {start}")


def read_arcs(path):
    """Loads, output arcs and the plain and derated checks and clock insertions measured on the flat block."""
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} ends early")
    head = lines[0].split()
    if len(head) < 3 or head[0] != "template":
        fail(f"{path} does not begin with the load template")
    template = head[1]
    loads = [float(value) for value in head[2:]]
    arcs = {}
    measured = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        if fields[:1] == ["check"] and len(fields) == 7 and fields[3] in CHECKS and fields[4] in ("rise", "fall"):
            measured[("check", *fields[1:5])] = (float(fields[5]), float(fields[6]))
            continue
        if fields[:1] == ["tree"] and len(fields) == 6 and fields[2] in TREES and fields[3] in ("rise", "fall"):
            measured[("tree", fields[1], "", *fields[2:4])] = (float(fields[4]), float(fields[5]))
            continue
        if (len(fields) != 9 or fields[0] != "arc" or fields[3] not in ("rise", "fall")
                or fields[5] not in ("max", "min") or fields[6] not in ("rise", "fall")):
            fail(f"unparsed line {number} of {path}: {line}")
        port, related, launch = fields[1:4]
        load, delay, slew = (float(value) for value in (fields[4], fields[7], fields[8]))
        arcs.setdefault((port, related, launch), {}).setdefault((fields[5], fields[6]), []).append((load, delay, slew))
    return template, loads, arcs, measured


def derated_scalars(text, measured):
    """Input checks and clock insertions of the model, replaced by the derated figures."""
    # Each of the writer's figures must first agree with the one measured
    # without derates, or the measurement is not the writer's.
    pieces = []
    position = 0
    used = set()
    worst = 0.0
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\) \{', text, re.M):
        end = group_end(text, pin.start())
        body = text[pin.start():end]
        for timing in re.finditer(r"^\s*timing\(\) \{", body, re.M):
            timing_start = pin.start() + timing.start()
            group = text[timing_start:group_end(text, timing_start)]
            kind = re.search(r"^\s*timing_type : (\w+);", group, re.M)
            if not kind or kind.group(1) not in CHECKS + TREES:
                continue
            if kind.group(1) in CHECKS:
                related = re.search(r'^\s*related_pin : "([^"]+)";', group, re.M)
                if not related:
                    fail(f"the {kind.group(1)} arc of {pin.group(1)} has no related pin")
                key = ("check", pin.group(1), related.group(1), kind.group(1))
                names = CONSTRAINTS
            else:
                key = ("tree", pin.group(1), "", kind.group(1))
                names = DELAYS
            tables = list(re.finditer(r'(\w+)\(scalar\) \{\s*values\("([^"]+)"\);\s*\}', group))
            if not tables or any(table.group(1) not in names for table in tables):
                fail(f"the {kind.group(1)} arc of {pin.group(1)} is not scalar")
            for table in tables:
                transition = names[table.group(1)]
                figure = key + (transition,)
                if figure not in measured:
                    fail(f"no measurement of the {transition} {kind.group(1)} arc of {pin.group(1)}")
                plain, derated = measured[figure]
                writer = float(table.group(2))
                if abs(writer - plain) > AGREEMENT_PS:
                    fail(f"{transition} {kind.group(1)} of {pin.group(1)}: the writer gives {writer:.5f} ps, "
                         f"the flat block without derates {plain:.5f} ps")
                worst = max(worst, abs(writer - plain))
                used.add(figure)
                start = timing_start + table.start(2)
                pieces += [text[position:start], f"{derated:.5f}"]
                position = timing_start + table.end(2)
    pieces.append(text[position:])
    extra = sorted(set(measured) - used)
    if extra:
        fail(f"{len(extra)} measured checks or insertions have no arc in the model, first {' '.join(extra[0])}")
    if not used:
        fail("the model has no input checks")
    print(f"derates: {len(used)} input checks and clock insertions replaced, the writer's within {worst:.4f} ps "
          "of the same figures without derates")
    return "".join(pieces)


def output_arcs(text, template, loads, arcs):
    """Spans of the writer's output tables and their values in the latest and earliest views."""
    edits = []
    used = set()
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\) \{', text, re.M):
        end = group_end(text, pin.start())
        body = text[pin.start():end]
        if not re.search(r"^\s*direction : output;", body, re.M):
            continue
        port = pin.group(1)
        match = re.search(r"^\s*capacitance : ([\d.]+);", body, re.M)
        if not match:
            fail(f"output {port} has no capacitance")
        capacitance = float(match.group(1))

        for timing in re.finditer(r"^\s*timing\(\) \{", body, re.M):
            timing_start = pin.start() + timing.start()
            timing_end = group_end(text, timing_start)
            group = text[timing_start:timing_end]
            kind = re.search(r"^\s*timing_type : (\w+);", group, re.M)
            related = re.search(r'^\s*related_pin : "([^"]+)";', group, re.M)
            if not kind or not related or kind.group(1) not in LAUNCH:
                fail(f"output {port} has an arc the views cannot carry: {' '.join(group.split())[:120]}")
            key = (port, related.group(1), LAUNCH[kind.group(1)])
            if key not in arcs:
                fail(f"no measurement of the {kind.group(1)} arc from {key[1]} to {port}")
            used.add(key)

            tables = list(re.finditer(r'^(\s*)(\w+)\((\w+)\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);\s*\}',
                                      group, re.M))
            if sorted(table.group(2) for table in tables) != sorted(TABLES):
                fail(f"the arc from {key[1]} to {port} does not hold the four load tables")
            for table in tables:
                name, table_template, index = table.group(2), table.group(3), table.group(4)
                if table_template != template or [float(value) for value in index.split(",")] != loads:
                    fail(f"{name} of {port} is not indexed by the loads {loads}")
                quantity, transition = TABLES[name]
                values = {}
                for delay in ("max", "min"):
                    points = sorted(arcs[key].get((delay, transition), []))
                    if [load for load, *_ in points] != loads:
                        fail(f"{delay} {transition} of {port} from {key[1]} was not measured at every load")
                    values[delay] = [point[1] if quantity == "delay" else point[2] for point in points]
                # Slews are merged per pin, so only the delays must keep their order.
                for latest, earliest in zip(values["max"], values["min"]):
                    if quantity == "delay" and earliest > latest + 1e-3:
                        fail(f"{name} of {port}: earliest {earliest:.3f} ps after latest {latest:.3f} ps")
                # The view's pin capacitance is the block's own output net,
                # which STA adds to the SoC load before the lookup.
                shifted = ",  ".join(f"{capacitance + load:.5f}" for load in loads)
                indent = table.group(1).lstrip("\n")
                spans = (timing_start + table.start(), timing_start + table.end())
                edits.append((spans, {
                    delay: f'{table.group(1)}{name}({table_template}) {{\n'
                           f'{indent}  index_1("{shifted}");\n'
                           f'{indent}  values("{",".join(f"{value:.5f}" for value in values[delay])}");\n'
                           f'{indent}}}'
                    for delay in ("max", "min")}))
    extra = sorted(set(arcs) - used)
    if extra:
        port, related, launch = extra[0]
        fail(f"{len(extra)} measured arcs have no arc in the model, first {launch} {related} to {port}")
    if not edits:
        fail("the model has no output arcs")
    return edits


def finish(text, library, area, supplies):
    """Library name, area and supply pins of one view."""
    text, count = re.subn(r"^library \(\S+\) \{", f"library ({library}) {{", text, count=1, flags=re.M)
    if count != 1:
        fail("no library group in the model")

    match = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    if not match:
        fail("the model gives no nom_voltage")
    voltage = float(match.group(1))

    # Outline area. The writer gives the cell area, without a semicolon.
    text, count = re.subn(r"^(\s*)area : [\d.]+\s*;?\s*$", rf"\g<1>area : {area:.3f} ;", text,
                          count=1, flags=re.M)
    if count != 1:
        fail("no area attribute in the model")

    # The writer lists the supplies as signal inputs.
    maps = []
    names = []
    for entry in supplies.split(","):
        name, kind = entry.split(":")
        pattern = re.compile(r'^(\s*)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n\s*\}\n'
                             % re.escape(name), re.M)
        pg_type = "primary_power" if kind == "power" else "primary_ground"
        level = voltage if kind == "power" else 0.0
        text, count = pattern.subn(lambda found: f'{found.group(1)}pg_pin("{name}") {{\n'
                                                 f'{found.group(1)}  voltage_name : {name};\n'
                                                 f'{found.group(1)}  pg_type : {pg_type};\n'
                                                 f'{found.group(1)}}}\n', text)
        if count != 1:
            fail(f"no plain pin {name} to turn into a pg_pin")
        maps.append(f"  voltage_map ({name}, {level:.2f});")
        names.append(name)

    text, count = re.subn(r"^(\s*nom_voltage\s*:.*\n)", lambda found: found.group(1) + "\n".join(maps) + "\n",
                          text, count=1, flags=re.M)
    if count != 1:
        fail("cannot place the voltage maps")
    return text, names, voltage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", required=True)
    parser.add_argument("--min-library", required=True)
    parser.add_argument("--area", required=True, type=float)
    parser.add_argument("--supplies", required=True, help="NAME:power or NAME:ground, comma separated")
    parser.add_argument("--arcs", required=True, help="output arcs measured on the flat block")
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("min_out")
    args = parser.parse_args()

    template, loads, arcs, measured = read_arcs(args.arcs)
    raw = derated_scalars(open(args.raw).read(), measured)
    edits = output_arcs(raw, template, loads, arcs)

    for delay, library, out in (("max", args.library, args.out), ("min", args.min_library, args.min_out)):
        pieces = []
        position = 0
        for (start, end), tables in edits:
            pieces += [raw[position:start], tables[delay]]
            position = end
        pieces.append(raw[position:])
        text, names, voltage = finish("".join(pieces), library, args.area, args.supplies)
        open(out, "w").write(text)
        print(f"{out}: {delay} output arcs, area {args.area:.3f} um2, pg_pins {', '.join(names)}, {voltage:.2f} V")
    print(f"{len(edits) // 4} output arcs at {len(loads)} loads from the flat block")


if __name__ == "__main__":
    main()
