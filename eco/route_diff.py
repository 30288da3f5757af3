#!/usr/bin/env python3
# ======================================================================
# route_diff.py : nets whose wiring differs between two DEFs
# ======================================================================
"""usage: route_diff.py BEFORE.def AFTER.def [OUT.tsv]

Prints the number of nets whose routing statements differ, added and
removed nets, and exits 1 if either file has no NETS section.
"""
import sys


def read_nets(path):
    """Each net's whole statement, connections and wiring, by name."""
    nets = {}
    inside = False
    name = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if name is None and stripped.startswith("- "):
                name = stripped.split()[1]
                statement = []
            if name is not None:
                statement.append(stripped)
                if stripped.endswith(";"):
                    nets[name] = " ".join(statement)
                    name = None
    if not inside:
        sys.exit(f"route_diff: {path} has no NETS section")
    return nets


def main():
    before = read_nets(sys.argv[1])
    after = read_nets(sys.argv[2])
    changed = sorted(name for name in before.keys() & after.keys() if before[name] != after[name])
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    unrouted = sorted(name for name, text in after.items() if "ROUTED" not in text)
    print(f"route_diff: {len(before)} nets before, {len(after)} after")
    print(f"route_diff: {len(changed)} rerouted, {len(added)} added, {len(removed)} removed, "
          f"{len(unrouted)} without wires after")
    if len(sys.argv) > 3:
        with open(sys.argv[3], "w") as out:
            for kind, names in (("rerouted", changed), ("added", added), ("removed", removed)):
                for name in names:
                    out.write(f"{kind}\t{name}\n")
    for name in (changed + added)[:20]:
        print(f"  {name}")


if __name__ == "__main__":
    main()
