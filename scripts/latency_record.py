#!/usr/bin/env python3
# ======================================================================
# latency_record.py : correction latency of the last sign-off run
# ======================================================================
"""Usage: latency_record.py REPORT_JSON DESIGN_JSON [BASE_DESIGN]"""

import csv
import hashlib
import json
import os
import sys

FIGURE = "bench_correction_latency"
RECORD = "runs/signoff.csv"


def fail(message):
    print(f"LATENCY FAIL: {message}")
    sys.exit(1)


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__)
    report_path, design_path = sys.argv[1:3]
    base = sys.argv[3] if len(sys.argv) == 4 else None

    # ------------------------------------------------------------------
    # Run and figure
    # ------------------------------------------------------------------

    try:
        with open(report_path) as source:
            report = json.load(source)
        with open(design_path) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {error}")

    # The sign-off command writes into a folder named after its
    # configuration, so the folder names the run that is wanted.
    wanted = os.path.basename(os.path.dirname(os.path.abspath(report_path)))
    name = report.get("name")
    if name != wanted:
        fail(f"{report_path} holds run {name}, not {wanted}")
    figures = report.get("figures", {})
    if FIGURE not in figures:
        fail(f"run {name} gives no {FIGURE} (verdict {report.get('verdict')}, not run: "
             f"{', '.join(report.get('not_run') or []) or 'none'})")
    latency = float(figures[FIGURE])
    checks = report.get("checks", {})
    source = [check for check, result in checks.items() if FIGURE in result.get("figures", {})]
    status = checks[source[0]].get("status") if source else "unknown"

    # ------------------------------------------------------------------
    # Sources of the run
    # ------------------------------------------------------------------

    # The figure counts only for the RTL and bench that the run read, so
    # every one of them must still hold the content it had then.
    inputs = report.get("inputs", {})
    sources = list(design.get("files", [])) + list(design.get("bench", {}).get("files", []))
    if not sources:
        fail(f"{design_path} names no RTL or bench file")
    stale = []
    for path in sources:
        if path not in inputs:
            stale.append(f"{path} not read by the run")
        elif not os.path.isfile(path):
            stale.append(f"{path} is gone")
        elif digest(path) != inputs[path]:
            stale.append(f"{path} changed since the run")
    if stale:
        fail(f"{len(stale)} of {len(sources)} sources differ from run {name}, first: {stale[0]}")

    print(f"report     {report_path}")
    print(f"run        {name}, verdict {report.get('verdict')}")
    print(f"sources    {len(sources)} RTL and bench files of {design_path}, as the run read them")
    print(f"latency    {latency:g} cycles ({FIGURE}, check {source[0] if source else '-'} {status})")

    # ------------------------------------------------------------------
    # Base release
    # ------------------------------------------------------------------

    # A functional change that moves no pipeline register keeps the
    # signed-off latency of the release it was made on.
    if base is None:
        print(f"LATENCY PASS: correction latency {latency:g} cycles in run {name}")
        return
    try:
        with open(RECORD) as source:
            rows = [row for row in csv.DictReader(source) if row["name"] == base and row["figure"] == FIGURE]
    except (OSError, KeyError) as error:
        fail(f"cannot read {RECORD} ({error})")
    if len(rows) != 1:
        fail(f"{RECORD} holds {len(rows)} rows of {FIGURE} for {base}")
    signed = float(rows[0]["value"])
    print(f"base       {base}, {signed:g} cycles in {RECORD}")
    if latency != signed:
        fail(f"correction latency {latency:g} cycles in run {name}, {signed:g} signed off for {base}")
    print(f"LATENCY PASS: correction latency {latency:g} cycles in run {name}, as signed off for {base}")


if __name__ == "__main__":
    main()
