#!/usr/bin/env python3
# ======================================================================
# lane_reset_vectors.py : generates fit lane vectors across core resets
# ======================================================================
"""Windows for lane_reset_tb, each after a core reset with the lane gated off.

Usage: lane_reset_vectors.py FILE [SEED]
The expected sums come from lane_sums of the reference model.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import numpy as np
import tac_model as tm

MASK40 = (1 << 40) - 1
TOP    = (1 << 18) - 1

# ======================================================================
# Windows
# ======================================================================

# Each row is (load, decay, onset, start, delay, phase, count).
# start 0 opens the gate with cfg_load or pass_start ahead of the points,
# start 1 opens it with pass_start and the first point in one cycle.
# delay counts clk cycles from the rising edge of rst_n to the gate opening,
# phase is the fall of rst_n in picoseconds after a falling clk edge.
WINDOWS = [
    (1, TOP - 100, 0, 0, 6,  0,   24),
    (0, TOP - 100, 0, 1, 4,  0,   24),
    (0, TOP - 100, 0, 1, 5,  250, 16),
    (1, 200000,    5, 0, 4,  700, 24),
    (0, 200000,    5, 1, 4,  454, 16),
    (1, TOP,       0, 1, 12, 100, 24),
    (0, TOP,       0, 1, 4,  800, 16),
]


def points(rng, count, onset):
    offset = rng.randrange(-3000, 3000)
    amplitude = rng.randrange(-12000, 12000)
    values = []
    for point in range(count):
        value = offset + rng.randrange(-500, 500)
        if point >= onset:
            value += int(amplitude * 0.97 ** (point - onset))
        values.append(max(-16384, min(16383, value)))
    values[0] = rng.choice([16383, -16384])
    return values


def main():
    path = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    with open(path, "w") as out:
        for load, decay, onset, start, delay, phase, count in WINDOWS:
            values = points(rng, count, onset)
            sums = tm.lane_sums(np.array(values, dtype=np.int64), onset, decay)
            out.write("%d %05x %d %d %d %d %d %010x %010x %010x\n"
                      % (load, decay, onset, start, delay, phase, count,
                         sums["S_e"] & MASK40, sums["S_ee"] & MASK40, sums["S_ey"] & MASK40))
            for value in values:
                out.write("%04x %d\n" % (value & 0x7FFF, rng.choice([2, 2, 3])))


if __name__ == "__main__":
    main()
