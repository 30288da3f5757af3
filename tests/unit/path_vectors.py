#!/usr/bin/env python3
# ======================================================================
# path_vectors.py : generates correction-path unit test vectors
# ======================================================================
import random
import sys


def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------
# Reference of the sample path
# ----------------------------------------------------------------------

def reference(raw, eq_taps, pulse_taps, level, limit, offset, amplitude, decay, onset):
    length = len(raw)
    points = length // 8
    basis = []
    current = 0
    for point in range(points):
        if point < onset:
            current = 0
        elif point == onset:
            current = 1 << 17
        else:
            current = rne(current * decay, 18)
        basis.append(current)

    corr = []
    for n, x in enumerate(raw):
        base = offset + rne(amplitude * basis[n // 8], 17)
        corr.append(sat(x - rne(base, 4), 10))

    def c_at(m):
        return corr[m] if 0 <= m < length else 0

    y = [sum(eq_taps[j] * c_at(n + j - 2) for j in range(5)) for n in range(length)]
    a = [1 if value >= 0 else -1 for value in y]
    soft = [sat(rne(value, 8), 6) for value in y]
    square = []
    for n in range(length):
        error = y[n] - a[n] * level * 64
        q = sat(rne(error, 6), 8)
        square.append(q * q)

    def sq_at(m):
        return square[m] if 0 <= m < length else 0

    def a_at(m):
        return a[m] if 0 <= m < length else 0

    words = []
    for w in range(points):
        word = 0
        for i in range(8):
            n = 8 * w + i
            energy = sum(sq_at(m) for m in range(n - 8, n + 8))
            mark = 1 if energy > limit else 0
            word |= ((mark << 6) | (soft[n] & 0x3F)) << (8 * i)
        words.append(word)

    values = []
    for w in range(points):
        total = 0
        for i in range(8):
            n = 8 * w + i
            rebuild = sum(pulse_taps[j] * a_at(n + j - 2) for j in range(5))
            total += raw[n] - rebuild
        values.append(total)
    return words, values


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def make_case(rng, length, style):
    if style == "full":
        raw = [rng.choice([-128, 127]) for _ in range(length)]
        eq_taps = [rng.choice([-128, 127]) for _ in range(5)]
        pulse_taps = [rng.choice([-128, 127]) for _ in range(5)]
        level = rng.choice([0, 255])
        offset = rng.choice([-32768, 32767])
        amplitude = rng.choice([-32768, 32767])
        decay = (1 << 18) - 1
    else:
        raw = [rng.randint(-128, 127) for _ in range(length)]
        eq_taps = [rng.randint(-128, 127) for _ in range(5)]
        eq_taps[2] = rng.randint(32, 127)
        pulse_taps = [rng.randint(-128, 127) for _ in range(5)]
        level = rng.randint(0, 255)
        offset = rng.randint(-32768, 32767)
        amplitude = rng.randint(-32768, 32767)
        decay = rng.randint(0, (1 << 18) - 1)
    points = length // 8
    onset = rng.choice([0, 1, points - 1, rng.randrange(points)])
    limit = rng.choice([0, (1 << 20) - 1, rng.randrange(1 << 20), rng.randrange(1 << 17)])
    return raw, eq_taps, pulse_taps, level, limit, offset, amplitude, decay, onset


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    plan = [(64, "random"), (64, "full"), (1024, "random"), (1024, "full"),
            (8192, "random"), (64, "random"), (1024, "random"), (8192, "full")]
    for number, (length, style) in enumerate(plan):
        raw, eq_taps, pulse_taps, level, limit, offset, amplitude, decay, onset = make_case(rng, length, style)
        words, values = reference(raw, eq_taps, pulse_taps, level, limit, offset, amplitude, decay, onset)
        points = length // 8
        sum_y = sum(values)
        sum_yy = sum(value * value for value in values)
        lines = [points, pack_bytes(eq_taps), pack_bytes(pulse_taps), level, limit,
                 offset & 0xFFFF, amplitude & 0xFFFF, decay, onset,
                 points, sum_y & 0xFFFFFF, sum_yy & ((1 << 40) - 1), 0, 0, 0, 0]
        lines += [pack_bytes(raw[8 * w:8 * w + 8]) for w in range(points)]
        lines += words
        lines += [value & 0x7FFF for value in values]
        with open(f"{folder}/case_{number}.hex", "w") as handle:
            handle.write("\n".join(f"{value:016x}" for value in lines) + "\n")
    print(len(plan))


if __name__ == "__main__":
    main()
