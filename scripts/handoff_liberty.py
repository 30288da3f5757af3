#!/usr/bin/env python3
# ======================================================================
# handoff_liberty.py : library name, supply pins and area of the model
# ======================================================================

import argparse
import re
import sys


def fail(message):
    print(f"handoff_liberty: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", required=True)
    parser.add_argument("--area", required=True, type=float)
    parser.add_argument("--supplies", required=True, help="NAME:power or NAME:ground, comma separated")
    parser.add_argument("raw")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.raw).read()

    text, count = re.subn(r"^library \(\S+\) \{", f"library ({args.library}) {{", text, count=1, flags=re.M)
    if count != 1:
        fail("no library group in the model")

    match = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    if not match:
        fail("the model gives no nom_voltage")
    voltage = float(match.group(1))

    # Outline area. The writer gives the cell area, without a semicolon.
    text, count = re.subn(r"^(\s*)area : [\d.]+\s*;?\s*$", rf"\g<1>area : {args.area:.3f} ;", text,
                          count=1, flags=re.M)
    if count != 1:
        fail("no area attribute in the model")

    # The writer lists the supplies as signal inputs.
    maps = []
    names = []
    for entry in args.supplies.split(","):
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

    open(args.out, "w").write(text)
    print(f"{args.out}: area {args.area:.3f} um2, pg_pins {', '.join(names)}, {voltage:.2f} V")


if __name__ == "__main__":
    main()
