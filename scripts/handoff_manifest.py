#!/usr/bin/env python3
# ======================================================================
# handoff_manifest.py : manifest of the hand-off views
# ======================================================================

import argparse
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
ARRIVAL_TOLERANCE_PS = 0.5


def fail(message):
    print(f"handoff_manifest: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(root):
    """HEAD of a checkout and the state of its tree, without touching its index."""
    def git(*words):
        result = subprocess.run(["git", "--no-optional-locks", "-C", str(root), *words],
                                capture_output=True, text=True)
        if result.returncode:
            fail(f"git {' '.join(words)} failed in {root}: {result.stderr.strip()}")
        return result.stdout
    head = git("rev-parse", "HEAD").strip()
    status = git("status", "--porcelain").splitlines()
    changed = sum(1 for line in status if not line.startswith("??"))
    untracked = len(status) - changed
    if not status:
        return head, "clean"
    return head, f"not clean, {changed} tracked files changed and {untracked} untracked"


def expected_views(design):
    """File name, contents, corner and mode of every view."""
    views = [
        (f"{design}.gds", "final layout", "", ""),
        (f"{design}.lef", "abstract", "", ""),
        (f"{design}.v", "netlist", "", ""),
        (f"{design}.pg.v", "netlist with supply pins", "", ""),
    ]
    for corner in CORNERS:
        views.append((f"{design}.{corner}.spef", "extracted parasitics", corner, ""))
    for mode in MODES:
        for corner in CORNERS:
            views.append((f"{design}.{mode}.{corner}.lib", "timing model, latest arcs (-max)", corner, mode))
            views.append((f"{design}.{mode}.{corner}.min.lib", "timing model, earliest arcs (-min)", corner, mode))
    for mode in MODES:
        for corner in CORNERS:
            views.append((f"{design}.{mode}.{corner}.sdc", "constraints", corner, mode))
    views.append(("exceptions.txt", "timing exceptions and reasons", "", "func, shift"))
    views.append(("band.txt", "stage slack record", "SS", "mode func"))
    views.append(("liberty_compare.txt", "Liberty views against the flat block", "all", "func, shift"))
    return views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--project", required=True, type=pathlib.Path)
    parser.add_argument("--tools", required=True, type=pathlib.Path)
    args = parser.parse_args()

    views = expected_views(args.design)
    missing = [name for name, *_ in views if not (args.out / name).is_file()]
    if missing:
        fail(f"views missing: {', '.join(missing)}")
    sums = {name: sha256(args.out / name) for name, *_ in views}

    # ------------------------------------------------------------------
    # The run and what sign-off judged
    # ------------------------------------------------------------------

    report = json.loads((args.signoff / "report.json").read_text())
    judged = report.get("inputs", {})

    # An ECO's report also names the database that it started from, so
    # an input is matched by its path when the name alone is not enough.
    def judged_sum(path):
        found = {key: value for key, value in judged.items() if key.endswith("/" + path.name)}
        if len(found) > 1:
            found = {key: value for key, value in found.items()
                     if (args.project / key).resolve() == path.resolve()}
        if len(found) != 1:
            fail(f"sign-off's report names {len(found)} inputs that can be {path}")
        return next(iter(found.values()))

    odb_sum = sha256(args.odb)
    if odb_sum != judged_sum(args.odb):
        fail(f"{args.odb} is not the database that sign-off judged")
    if sums[f"{args.design}.gds"] != judged_sum(args.odb.with_name("6_final.gds")):
        fail("the GDS is not the one that sign-off judged")

    rules_script = (args.signoff / "parasitics" / "SS.tcl").read_text()
    match = re.search(r'set ::so::rules "([^"]+)"', rules_script)
    if not match:
        fail("cannot find the extraction rules in the sign-off's parasitics script")
    rules = pathlib.Path(match.group(1)).name
    spef_sums = {sums[f"{args.design}.{corner}.spef"] for corner in CORNERS}

    band = (args.out / "band.txt").read_text().splitlines()[-1]
    liberty = (args.out / "liberty_compare.txt").read_text().splitlines()[-1]

    # ------------------------------------------------------------------
    # Clock arrivals against sign-off's own figures
    # ------------------------------------------------------------------

    figures = report.get("figures", {})
    arrival_rows = []
    for mode in MODES:
        for corner in CORNERS:
            measured = {}
            for line in (args.out / "work" / f"arrival.{mode}.{corner}").read_text().splitlines():
                clock, value = line.split()
                measured[clock] = float(value)
            row = [mode, corner]
            for clock in ("clk", "csr_clk"):
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"sign-off's report has no {key}")
                theirs = figures[key] * 1000.0
                if abs(theirs - measured[clock]) > ARRIVAL_TOLERANCE_PS:
                    fail(f"{clock} arrival {measured[clock]:.3f} ps at {mode} {corner}, sign-off read {theirs:.3f} ps")
                row += [measured[clock], theirs]
            arrival_rows.append(row)

    # ------------------------------------------------------------------
    # Port slack under sign-off's SDC and under the hand-off SDC
    # ------------------------------------------------------------------

    def port_slack(kind, mode, corner):
        found = {}
        for line in (args.out / "work" / f"ports.{kind}.{mode}.{corner}").read_text().splitlines():
            ports, check, value = line.split()
            found[f"{ports} {check}"] = float(value)
        return found

    columns = ("inputs setup", "inputs hold", "outputs setup", "outputs hold")
    slack_rows = []
    for mode in MODES:
        for corner in CORNERS:
            theirs = port_slack("signoff", mode, corner)
            ours = port_slack("handoff", mode, corner)
            slack_rows.append([mode, corner] + [f"{theirs[column]:.1f} / {ours[column]:.1f}" for column in columns])

    tools_head, tools_state = commit(args.tools)
    text = [
        f"{args.design} hand-off views",
        "",
        f"Run           {args.run}",
        f"Database      {args.odb}",
        f"              sha256 {odb_sum}, the database that sign-off judged",
        f"Sign-off      {args.signoff}",
        f"              SIGNOFF {report.get('verdict', '?')} (signoff {report.get('version', '?')})",
        f"Commit        {tools_head}, tree {tools_state}",
    ]
    if args.project.resolve() != args.tools.resolve():
        project_head, project_state = commit(args.project)
        text.append(f"Constraints   {args.project} at {project_head}, tree {project_state}")
    text += [
        f"Written       {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        f"Band          {band}",
        f"Liberty       {liberty}",
        "",
        "Notes",
        "",
        f"* The SPEF of every corner is the one extraction that sign-off made with {rules},",
        "  the only rule set of the kit, so the three files are "
        + ("identical." if len(spef_sums) == 1 else "not identical (check the extraction)."),
        "* Each timing model was written by an openroad run with its corner alone, from the routed",
        "  database with that SPEF and sign-off's Liberty list for the corner (its own",
        "  copies of the sequential libraries included), with the mode's SDC less",
        "  set_driving_cell. Its arcs carry the clock insertion and no port driver.",
        "* Every arc carries sign-off's derates (5% on cells and nets, 10% on the SRAMs).",
        "  write_timing_model sets them aside, so its input checks and clock insertions",
        "  were timed again on the flat block with them, after the same figures without",
        "  derates had given back the writer's. The SoC must exempt the block's cell from",
        "  its own derates (set_timing_derate -cell_delay 1.0 on the cell, early and late).",
        "* Each mode and corner has a latest model (.lib, for read_liberty -max) and an",
        "  earliest one (.min.lib, for read_liberty -min) of the same cell and input checks.",
        "  Their output arcs were timed on the flat block with the SPEF and the derates at",
        "  each load of the table, so they carry the output net's wire delay. A table's",
        "  index is the pin's capacitance, the block's own output net, plus the SoC load,",
        "  which the constraints set to 10 fF. liberty_compare.txt sets each pair against",
        "  the flat block, both timed with the derates.",
        "* scan_en and scan_mode have no arcs in either model, because each mode holds",
        "  them by case analysis. The reset pins carry only the setup arc of their",
        "  one-period bound, and no hold arc (exceptions.txt).",
        "* The SDC files count port delays from the clock pins. Each holds the mean register",
        "  clock arrival of its corner as a number, added to the input and taken off the",
        "  output budgets. Sign-off's SDC counts from a register clock pin instead, whose",
        "  early and late arrivals carry the derates, so port slack moves by that spread",
        "  (table below).",
        "",
        "Mean register clock arrival (ps), measured here and by sign-off",
        "",
        f"{'mode':<6} {'corner':<6} {'clk':>9} {'sign-off':>9} {'csr_clk':>9} {'sign-off':>9}",
    ]
    for mode, corner, clk, clk_theirs, csr, csr_theirs in arrival_rows:
        text.append(f"{mode:<6} {corner:<6} {clk:9.3f} {clk_theirs:9.3f} {csr:9.3f} {csr_theirs:9.3f}")
    text += [
        "",
        "Worst port slack (ps), under sign-off's SDC / under the hand-off SDC",
        "",
        f"{'mode':<6} {'corner':<6} " + " ".join(f"{column:>17}" for column in columns),
    ]
    for row in slack_rows:
        text.append(f"{row[0]:<6} {row[1]:<6} " + " ".join(f"{cell:>17}" for cell in row[2:]))
    text += [
        "",
        "Files",
        "",
        f"{'file':<30} {'bytes':>11}  {'sha256':<64}  {'corner':<6} {'mode':<11} contents",
    ]
    for name, contents, corner, mode in views:
        size = (args.out / name).stat().st_size
        text.append(f"{name:<30} {size:>11}  {sums[name]}  {corner or '-':<6} {mode or '-':<11} {contents}")
    (args.out / "MANIFEST").write_text("\n".join(text) + "\n")
    print(f"MANIFEST: {len(views)} views, {band}")


if __name__ == "__main__":
    main()
