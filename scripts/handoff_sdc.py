#!/usr/bin/env python3
# ======================================================================
# handoff_sdc.py : SoC constraints with the clock arrivals as numbers
# ======================================================================

import argparse
import pathlib
import re
import sys
import textwrap

EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
              "set_multicycle_path", "set_disable_timing", "set_clock_groups")
RULE = "# " + "-" * 70
BANNER = "# " + "=" * 70

ARRIVAL_HELPER = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
ARRIVAL_CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
SOURCE = re.compile(r"^\s*source\s+(\S+\.sdc)\s*$")
PORT_DELAY = re.compile(r"^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+)(-?\d+(?:\.\d+)?)(\s.*)$")


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def body(path):
    """Lines of an SDC without its banner."""
    if not path.is_file():
        fail(f"cannot read {path}")
    lines = path.read_text().splitlines()
    while lines and (lines[0].startswith("# ====") or re.match(r"^# \S+\.sdc : ", lines[0])):
        lines.pop(0)
    return lines


def inline(path, root):
    """The SDC with every sourced SDC of the project written in."""
    lines = []
    for line in body(path):
        match = SOURCE.match(line)
        if match and not ARRIVAL_HELPER.match(line):
            lines.extend(inline(root / match.group(1), root))
        else:
            lines.append(line)
    return lines


def read_arrivals(path):
    arrivals = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip():
            clock, value = line.split()
            arrivals[clock] = float(value)
    return arrivals


# ----------------------------------------------------------------------
# Port delays from the clock pin
# ----------------------------------------------------------------------

def with_numbers(lines, arrivals, corner, view):
    """Replace the arrival helper by numbers and count each port delay from the clock pin."""
    clocks = {}
    out = []
    for line in lines:
        if ARRIVAL_HELPER.match(line):
            out.append(f"# Mean register clock arrivals at {corner} on the routed database (ps).")
            out.append("# Input delays add them to the budget, output delays take them off.")
            for clock, value in sorted(arrivals.items()):
                out.append(f"set {clock}_arrival {value:.3f}")
            continue
        match = ARRIVAL_CALL.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                fail(f"no arrival measured for {clock}")
            clocks[variable] = clock
            out.append(f"set {variable} {{-clock {clock}}}")
            continue
        match = PORT_DELAY.match(line)
        if match:
            head, direction, variable, _side, value, tail = match.groups()
            if variable not in clocks:
                fail(f"${variable} is used before it is set: {line.strip()}")
            sign = "+" if direction == "input" else "-"
            out.append(f"{head}[expr {{{value} {sign} ${clocks[variable]}_arrival}}]{tail}")
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|^\s*source\s", line):
            fail(f"cannot rewrite: {line.strip()}")
        if any(f"{{*}}${variable}" in line for variable in clocks):
            fail(f"a port delay in an unexpected form: {line.strip()}")
        if view and line.lstrip().startswith("set_driving_cell"):
            out.append("# The port drivers are left out, since the timing model would count")
            out.append("# the clock port's driver into every arc. The SoC times its own.")
            continue
        out.append(line)
    if not clocks:
        fail("the SDC sets no port delay from the mean clock arrival")
    return out


# ----------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------

def exceptions(lines):
    """Each exception command with the comment paragraph that gives its reason."""
    found = []
    reason = []
    in_comment = False
    for line in lines:
        text = line.strip()
        if not text:
            in_comment = False
            continue
        if text.startswith("#"):
            if text.startswith("# ---") or text.startswith("# ==="):
                reason = []
                continue
            if not in_comment:
                reason = []
            reason.append(text.lstrip("#").strip())
            in_comment = True
            continue
        in_comment = False
        if text.split()[0] in EXCEPTIONS:
            if not reason:
                fail(f"no reason given above: {text}")
            found.append((text, " ".join(reason)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--view", action="store_true")
    parser.add_argument("--exceptions", type=pathlib.Path)
    args = parser.parse_args()

    lines = with_numbers(inline(args.sdc, args.root), read_arrivals(args.arrivals), args.corner, args.view)
    purpose = "timing model" if args.view else "SoC"
    title = f"# {args.out.name} : {args.mode} mode at {args.corner} for the {purpose}"
    args.out.write_text("\n".join([BANNER, title, BANNER, ""] + lines) + "\n")

    if args.exceptions:
        rows = exceptions(lines)
        text = [f"{args.mode} mode", ""]
        for command, reason in rows:
            text.append(f"  {command}")
            text.extend(textwrap.wrap(reason, 72, initial_indent="      ", subsequent_indent="      ",
                                       break_on_hyphens=False))
            text.append("")
        with args.exceptions.open("a") as notes:
            notes.write("\n".join(text) + "\n")
        print(f"{args.out.name}: {len(rows)} exceptions")


if __name__ == "__main__":
    main()
