#!/usr/bin/env python3
# ======================================================================
# handoff_band.py : stage slack table with the arithmetic stages marked
# ======================================================================

import argparse
import os
import re
import sys


def fail(message):
    print(f"handoff_band: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="band_record.tcl, for the stage list and the limit")
    parser.add_argument("--status", required=True, type=int, help="exit status of the record")
    parser.add_argument("log")
    parser.add_argument("out")
    args = parser.parse_args()

    stages = os.path.join(os.path.dirname(args.record), "band_stages.tcl")
    script = open(stages).read()
    match = re.search(r"set band_arithmetic \{([^}]*)\}", script)
    if not match:
        fail(f"no arithmetic stage list in {stages}")
    arithmetic = set(match.group(1).split())

    lines = open(args.log).read().splitlines()
    header = next((at for at, line in enumerate(lines) if line.startswith("stage ")), None)
    verdict = next((line for line in lines if re.match(r"^BAND (PASS|FAIL): ", line)), None)
    if header is None or verdict is None:
        fail(f"{args.log} holds no stage table and band verdict (exit status {args.status})")
    if verdict.startswith("BAND PASS") != (args.status == 0):
        fail(f"the verdict '{verdict}' disagrees with exit status {args.status}")
    source = lines[header - 1] if header > 0 else ""

    rows = []
    for line in lines[header + 1:]:
        fields = line.split()
        if not fields or not re.match(r"^[a-z]+_s\d+$", fields[0]):
            break
        rows.append((fields[0], fields[1:]))
    if not rows:
        fail("the stage table is empty")

    text = [
        "Stage slack of hawkbit_tac at SS, worst setup slack of each pipeline stage",
        f"Timed on {source}",
        "Stages marked A are arithmetic and form the band. Data and reset give",
        "the worst data path and the worst path from a reset source apart.",
        "",
        f"{'stage':<10} {'':1} {'WNS (ps)':>9} {'endpoints':>9} {'failing':>9} {'TNS (ps)':>9} "
        f"{'data':>9} {'reset':>9}  worst endpoint",
    ]
    for stage, fields in rows:
        if len(fields) < 8:
            fail(f"stage row of {stage} has {len(fields)} fields, 8 expected")
        mark = "A" if stage in arithmetic else ""
        wns, endpoints, failing, tns, data, reset = fields[0], fields[1], fields[2], fields[3], fields[5], fields[6]
        worst = " ".join(fields[7:])
        text.append(f"{stage:<10} {mark:1} {wns:>9} {endpoints:>9} {failing:>9} {tns:>9} {data:>9} {reset:>9}  {worst}")
    missing = sorted(arithmetic - {stage for stage, _ in rows})
    if missing:
        text.append(f"arithmetic stages without a timed endpoint: {' '.join(missing)}")
    text += ["", verdict]
    open(args.out, "w").write("\n".join(text) + "\n")
    print(verdict)


if __name__ == "__main__":
    main()
