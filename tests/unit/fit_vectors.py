#!/usr/bin/env python3
# ======================================================================
# fit_vectors.py : generates fit lane and solver test vectors
# ======================================================================
"""Reference vectors for tac_fit_lane_tb and tac_solver_tb.

Usage: fit_vectors.py OUTDIR [SEED]
Writes lane.txt and solver_l4.txt, solver_l6.txt, solver_l8.txt into OUTDIR.
"""

import os
import random
import sys

# ======================================================================
# Formulas
# ======================================================================

MASK40 = (1 << 40) - 1


def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def rnediv(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        return quotient + 1
    return quotient


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def basis(decay, onset, count):
    values = []
    current = 0
    for point in range(count):
        if point < onset:
            current = 0
        elif point == onset:
            current = 1 << 17
        else:
            current = rne(current * decay, 18)
        values.append(current)
    return values


def lane_sums(decay, onset, points):
    sum_e = 0
    sum_ee = 0
    sum_ey = 0
    for e, v in zip(basis(decay, onset, len(points)), points):
        fit = rne(e, 6)
        sum_e += fit
        sum_ee += fit * fit
        sum_ey += fit * v
    return sum_e, sum_ee, sum_ey


def solve(floor, count, sum_y, lanes, previous):
    """lanes: list of (S_e, S_ee, S_ey, decay). Returns fit, lane, estimate."""
    best = None
    for index, (se, see, sey, _) in enumerate(lanes):
        det = count * see - se * se
        sxy = count * sey - se * sum_y
        if det <= floor << 12:
            continue
        if best is None:
            best = (index, det, sxy)
            continue
        _, det_b, sxy_b = best
        if sxy * sxy * det_b > sxy_b * sxy_b * det:
            best = (index, det, sxy)
    if best is None:
        return 0, 0, previous
    index, det, sxy = best
    se, see, sey, decay = lanes[index]
    offset = sat(rnediv(2 * (see * sum_y - se * sey), det), 16)
    amplitude = sat(rnediv(sxy << 12, det), 16)
    return 1, index, (offset, amplitude, decay)


# ======================================================================
# Point sequences
# ======================================================================

def baseline_points(rng, count, onset, limit):
    offset = rng.uniform(-0.3, 0.3) * limit
    amplitude = rng.uniform(-0.6, 0.6) * limit
    rate = rng.uniform(0.9, 0.9999)
    noise = rng.choice([0.0, 0.01, 0.1, 0.5]) * limit
    points = []
    for point in range(count):
        value = offset + rng.gauss(0.0, noise)
        if point >= onset:
            value += amplitude * rate ** (point - onset)
        points.append(max(-limit, min(limit, int(round(value)))))
    return points


def random_decay(rng):
    choice = rng.random()
    if choice < 0.15:
        return (1 << 18) - 1
    if choice < 0.25:
        return rng.randrange(0, 1 << 18)
    return rng.randrange((1 << 18) - (1 << 14), 1 << 18)


# ======================================================================
# Lane vectors
# ======================================================================

def lane_cases(rng):
    top = (1 << 18) - 1
    cases = [
        (top, 0, [16383] * 1024, 1),
        (top, 0, [-16384] * 1024, 0),
        (top, 0, [16383 if p % 2 else -16384 for p in range(1024)], 1),
        (top, 1023, [-16384] * 1024, 1),
        (0, 0, [100, -200, 300, -400, 5, 6, 7, 8], 1),
        (1 << 17, 3, list(range(-32, 32)), 1),
        (top, 512, [6143] * 1024, 1),
        (123457, 0, [rng.randrange(-16384, 16384) for _ in range(1024)], 1),
    ]
    for _ in range(40):
        count = 8 * rng.randrange(1, 129)
        onset = rng.randrange(0, count)
        points = baseline_points(rng, count, onset, 16383)
        cases.append((random_decay(rng), onset, points, rng.choice([0, 1, 1])))
    return cases


def write_lane(path, rng):
    with open(path, "w") as out:
        decay = 0
        for new_decay, onset, points, load in lane_cases(rng):
            if load:
                decay = new_decay
            se, see, sey = lane_sums(decay, onset, points)
            out.write("%d %05x %d %d %010x %010x %010x\n"
                      % (load, new_decay, onset, len(points),
                         se & MASK40, see & MASK40, sey & MASK40))
            for v in points:
                out.write("%04x %d\n" % (v & 0x7FFF, rng.choice([2, 2, 2, 3, 5])))


# ======================================================================
# Solver vectors
# ======================================================================

def solver_case(rng, lanes, kind):
    top = (1 << 18) - 1
    count = 8 * rng.randrange(1, 129)
    onset = rng.randrange(0, count)
    decays = [random_decay(rng) for _ in range(lanes)]
    floor = rng.choice([0, 1, 1, 100, rng.randrange(0, 1 << 20)])
    points = baseline_points(rng, count, onset, 6143)
    if kind == "full":
        count = 1024
        onset = 0
        decays = [top] * lanes
        decays[-1] = top - 1
        points = [6143 if p < 512 else -6143 for p in range(count)]
        floor = 0
    elif kind == "flat":
        count = 1024
        onset = 0
        decays[0] = top
        points = [-6143] * count
        floor = 0
    elif kind == "tie":
        twin = rng.randrange(0, lanes - 1)
        decays[twin + 1] = decays[twin]
        floor = 0
    elif kind == "floor":
        floor = (1 << 32) - 1
    elif kind == "tiny":
        count = 8
        onset = rng.randrange(0, 8)
        points = [rng.randrange(-6143, 6144) for _ in range(count)]
        floor = 0
    elif kind == "late":
        onset = count - 1
        floor = 0
    elif kind == "unit":
        return 0, 1, rng.choice([16383, 16384, -16384, -16385, rng.randrange(-99999, 99999)]), \
            [unit_lane(rng, d) for d in decays]
    elif kind == "wide":
        count = rng.randrange(1, 1025)
        return 0, count, log_uniform(rng, 1 << 23), [wide_lane(rng, count, d) for d in decays]
    sums = [lane_sums(d, onset, points) for d in decays]
    return floor, count, sum(points), [s + (d,) for s, d in zip(sums, decays)]


def log_uniform(rng, limit):
    value = int(2 ** rng.uniform(0, limit.bit_length() - 1))
    return rng.choice([-1, 1]) * min(value, limit - 1)


def unit_lane(rng, decay):
    """N = 1: DET = S_ee - S_e^2, amplitude S_ey 2^12 / DET, rounding ties and limits."""
    se = rng.choice([0, 1])
    det = rng.choice([8192, 8192, 4096, rng.randrange(1, 1 << 32 - 1)])
    sey = rng.choice([65535, 65537, -65537, -65539, 2 * rng.randrange(-40000, 40000) + 1,
                      log_uniform(rng, 1 << 35)])
    return se, det + se, sey, decay


def wide_lane(rng, count, decay):
    """Sums at the bounds of the specification with DET > 0."""
    se = min(log_uniform(rng, 1 << 21), 1 << 21) & ((1 << 22) - 1)
    while se * se // count >= 1 << 32:
        se //= 2
    det = abs(log_uniform(rng, 1 << 42)) + 1
    see = min((det + se * se + count - 1) // count, 1 << 32)
    return se, see, log_uniform(rng, 1 << 35), decay


def write_solver(path, rng, lanes):
    kinds = ["full", "flat", "tie", "tie", "floor", "tiny", "late"]
    kinds += ["unit"] * 20 + ["wide"] * 20 + ["random"] * 60
    previous = (0, 0, 0)
    floor_now = 0
    with open(path, "w") as out:
        for number, kind in enumerate(kinds):
            floor, count, sum_y, sums = solver_case(rng, lanes, kind)
            load = 1 if number % 5 == 0 or kind in ("full", "floor") else 0
            if load:
                previous = (0, 0, 0)
                floor_now = floor
            fit, lane, estimate = solve(floor_now, count, sum_y, sums, previous)
            previous = estimate
            out.write("%d %08x %d %06x\n" % (load, floor_now, count, sum_y & 0xFFFFFF))
            for se, see, sey, decay in sums:
                out.write("%010x %010x %010x %05x\n"
                          % (se & MASK40, see & MASK40, sey & MASK40, decay))
            out.write("%d %d %04x %04x %05x\n"
                      % (fit, lane, estimate[0] & 0xFFFF, estimate[1] & 0xFFFF, estimate[2]))


def main():
    outdir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(outdir, exist_ok=True)
    rng = random.Random(seed)
    write_lane(os.path.join(outdir, "lane.txt"), rng)
    write_solver(os.path.join(outdir, "solver_l6.txt"), rng, 6)
    write_solver(os.path.join(outdir, "solver_l8.txt"), rng, 8)
    write_solver(os.path.join(outdir, "solver_l4.txt"), rng, 4)


if __name__ == "__main__":
    main()
