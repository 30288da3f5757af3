#!/usr/bin/env python3
# ======================================================================
# gen_cases.py : read-channel generator and test vector writer
# ======================================================================

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tac_model as tm

REPO_ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPO_ROOT, "tests", "cases")

# ======================================================================
# Channel settings
# ======================================================================

PULSE_TAPS   = [4, 14, 36, 14, 4]
EQ_TAPS      = [4, -43, 122, -43, 4]
SLICE_LEVEL  = 50
ERASE_THR    = 4096
DET_FLOOR    = 0x4_0000
NOISE_SIGMA  = 2.5
TAU_SHORTEST = 64.0
TAU_LONGEST  = 2048.0
UNUSED_DECAY = 0x3_FFFF
TAU_MISMATCH = 1.04

# At onset point 63 of a 1,024-sample window this decay gives DET = 11,775 x
# 2^20, and every weight N e_f[p] - S_e shares the factor 32. SXY can then be
# set to an odd multiple of DET / 2^13, which puts the amplitude exactly
# halfway between two integers.
HALF_DECAY   = 260_656
HALF_STEP    = 3
HALF_POINTS  = 24
HALF_REACH   = 40


def decay_of(tau):
    """Per-point decay for a time constant in samples."""
    return min(round(2 ** 18 * math.exp(-8.0 / tau)), 2 ** 18 - 1)


def grid_shift(case):
    """Per-case factor on the time constants of the lane grid.

    The grid moves by up to a third of an octave from case to case, so that
    the shadow decays, and with them the basis recursions, see other digits
    in every case.
    """
    return 2.0 ** (((case["seed"] * 37) % 11 - 5) / 15.0)


def lane_taus(lanes, shift=1.0):
    ratio = TAU_LONGEST / TAU_SHORTEST
    return [shift * TAU_SHORTEST * ratio ** (lane / (lanes - 1)) for lane in range(lanes)]


def lane_decays(lanes, shift=1.0):
    return [decay_of(tau) for tau in lane_taus(lanes, shift)]


def resolve_case(case, lanes):
    """Place the asperity decay just off the nearest lane of the grid.

    A nominal time constant between two lanes would leave a decay mismatch
    that depends on LANES, so the checks would measure the grid rather than
    the fit.
    """
    if ("ta_tau" not in case or case.get("tie_lanes") or case.get("step_lane") or case.get("pattern")
            or case.get("half")):
        return dict(case)
    taus = lane_taus(lanes, grid_shift(case))
    nearest = min(taus, key=lambda tau: abs(math.log(tau / case["ta_tau"])))
    return dict(case, ta_tau=nearest * TAU_MISMATCH, nominal_tau=case["ta_tau"])

# ======================================================================
# Cases
# ======================================================================
# Times are in samples counted from ARM. The asperity starts on the first
# sample of the flagged beat, unless "ta_start" moves it.

CASES = [
    dict(name="work_a", text="workload window A, central onset",
         window=8192, post_trigger=4088, flag_beat=1024, seed=101,
         ta_offset=5.0, ta_amplitude=85.0, ta_tau=300.0),
    dict(name="work_b", text="workload window B, central onset",
         window=8192, post_trigger=3784, flag_beat=1100, seed=102,
         ta_offset=-4.0, ta_amplitude=70.0, ta_tau=900.0),
    dict(name="on_early", text="onset early in a 4,096-sample window",
         window=4096, post_trigger=3768, flag_beat=160, seed=103,
         ta_offset=3.0, ta_amplitude=80.0, ta_tau=150.0),
    dict(name="on_mid", text="onset central in a 4,096-sample window",
         window=4096, post_trigger=2048, flag_beat=600, seed=104,
         ta_offset=-2.0, ta_amplitude=90.0, ta_tau=600.0),
    dict(name="on_late", text="onset late in a 4,096-sample window",
         window=4096, post_trigger=240, flag_beat=1050, seed=105,
         ta_offset=4.0, ta_amplitude=90.0, ta_tau=128.0),
    dict(name="win_1k", text="W = 1,024, flag in the second beat of a word",
         window=1024, post_trigger=512, flag_beat=251, seed=106,
         ta_offset=2.0, ta_amplitude=60.0, ta_tau=200.0),
    dict(name="win_8k", text="W = 8,192 with pre-trigger, ring wraps",
         window=8192, post_trigger=6000, flag_beat=1500, seed=107,
         ta_offset=10.0, ta_amplitude=-50.0, ta_tau=1800.0),
    dict(name="fullscale", text="samples and pulse taps at full scale, 1,024 points",
         window=8192, post_trigger=8184, flag_beat=0, seed=108,
         pattern="fullscale", step_lane=True),
    dict(name="decay1", text="near-step asperity, lane with d = 2^18 - 1",
         window=4096, post_trigger=2048, flag_beat=600, seed=109,
         ta_offset=1.0, ta_amplitude=30.0, ta_tau=60000.0, step_lane=True),
    dict(name="tie", text="two equal lanes, the lower lane wins",
         window=2048, post_trigger=1024, flag_beat=400, seed=110,
         ta_offset=3.0, ta_amplitude=60.0, ta_tau=160.0, tie_lanes=(1, 2)),
    dict(name="nofit", text="every lane under the det floor",
         window=2048, post_trigger=1024, flag_beat=410, seed=111,
         ta_offset=4.0, ta_amplitude=60.0, ta_tau=250.0, det_floor=0xFFFF_FFFF),
    dict(name="early", text="flag in the first beats, window extended from ARM",
         window=8192, post_trigger=2048, flag_beat=2, seed=112,
         ta_offset=2.0, ta_amplitude=70.0, ta_tau=400.0),
    dict(name="short", text="W = 1,024, PT = 40, flag on the first beat",
         window=1024, post_trigger=40, flag_beat=0, seed=113,
         ta_offset=3.0, ta_amplitude=40.0, ta_tau=100.0, det_floor=1),
    dict(name="flag2", text="second flag in one capture is ignored",
         window=2048, post_trigger=1024, flag_beat=420, seed=114,
         ta_offset=15.0, ta_amplitude=-75.0, ta_tau=350.0, more_flags=(500,)),
    dict(name="wrap", text="late flag, the window wraps past ring word 1,023",
         window=4096, post_trigger=2048, flag_beat=2250, seed=115,
         ta_offset=3.0, ta_amplitude=75.0, ta_tau=500.0),
    dict(name="lost", text="beats and a flag offered after the stop",
         window=1024, post_trigger=256, flag_beat=300, seed=116,
         ta_offset=-8.0, ta_amplitude=-45.0, ta_tau=120.0,
         extra_beats=37, more_flags=(380,)),
    dict(name="after", text="onset in the last point, no lane qualifies",
         window=1024, post_trigger=0, flag_beat=375, seed=117,
         ta_offset=3.0, ta_amplitude=60.0, ta_tau=300.0),
    dict(name="eqsat", text="equalizer, soft samples and marks at the rails",
         window=1024, post_trigger=512, flag_beat=200, seed=118,
         ta_offset=20.0, ta_amplitude=90.0, ta_tau=200.0, pattern="rails"),
    dict(name="gain", text="channel gain 1.8, corrected samples above +127",
         window=1024, post_trigger=512, flag_beat=155, seed=263,
         ta_offset=11.0, ta_amplitude=-114.0, ta_tau=800.0, pulse_gain=1.8),
    dict(name="carry", text="one unit of basis or scale reaches the soft samples",
         window=1024, post_trigger=512, flag_beat=218, seed=310,
         ta_offset=11.0, ta_amplitude=-127.0, ta_tau=800.0),
    dict(name="half_up", text="pass 1 amplitude on a half, magnitude rounded up",
         window=1024, post_trigger=512, flag_beat=200, seed=150,
         ta_offset=8.0, ta_amplitude=-100.0, ta_tau=1406.0, half="up"),
    dict(name="half_down", text="pass 1 amplitude on a half, magnitude rounded down",
         window=1024, post_trigger=512, flag_beat=200, seed=154,
         ta_offset=8.0, ta_amplitude=-100.0, ta_tau=1406.0, half="down"),
]

# The seeds of "gain" and "carry" were picked from a search in which the
# model was run with one unit added to a basis step or to the amplitude
# product. In most windows such an error is lost in the rounding of the
# baseline, and in these two it changes the soft samples.

# Asperities of either sign and of every size, so that the estimates reach
# the digits and carries of the baseline arithmetic that the cases above
# leave alone.
VARIED = [
    # offset  amplitude  tau   flag  post-trigger
    (  -35.0,    -118.0,  260,  230,   512),
    (   40.0,     -96.0,  700,  260,   640),
    (  -20.0,     124.0,  150,  200,   768),
    (   12.0,    -125.0, 1400,  300,   448),
    (   30.0,     110.0,   90,  220,   576),
    (  -45.0,      64.0, 2000,  250,   704),
    (    8.0,    -70.0,   420,  280,   512),
    (  -10.0,    100.0,   330,  240,   640),
]
for number, (offset, amplitude, tau, flag, post) in enumerate(VARIED):
    CASES.append(dict(name="vary%d" % number, text="varied asperity %d" % number,
                      window=1024, post_trigger=post, flag_beat=flag, seed=130 + number,
                      ta_offset=offset, ta_amplitude=amplitude, ta_tau=float(tau)))

# ======================================================================
# Capture length
# ======================================================================


def capture_beats(case):
    """Beats up to the stop of the capture, by the window rules."""
    window, post_trigger = tm.window_settings(case["window"] // 64,
                                              case["post_trigger"] // 8)
    flag = 4 * case["flag_beat"]
    stop = tm.round_up(flag + 4 + post_trigger, 8)
    if stop < window:
        stop = tm.round_up(stop, 64)
    return stop // 4

# ======================================================================
# Channel
# ======================================================================


def channel_samples(case, count, rng):
    """Raw 8-bit samples: NRZ data, pulse, noise and asperity."""
    bits = rng.choice(np.array([-1, 1]), size=count + 4)
    signal = np.zeros(count)
    gain = case.get("pulse_gain", 1.0)
    for j, tap in enumerate(PULSE_TAPS):
        signal += gain * tap * bits[j:j + count]

    if case.get("pattern") == "fullscale":
        high = count - count // 8
        return np.concatenate([np.full(high, 127), np.full(count - high, -128)]).astype(np.int64)

    if case.get("pattern") == "rails":
        signal = 200.0 * bits[2:count + 2]

    time = np.arange(count, dtype=float)
    onset = case.get("ta_start", 4 * case["flag_beat"])
    decay = np.exp(-np.maximum(time - onset, 0.0) / case["ta_tau"])
    asperity = case["ta_offset"] + np.where(time >= onset, case["ta_amplitude"] * decay, 0.0)
    noise = rng.normal(0.0, NOISE_SIGMA, size=count)
    return np.clip(np.round(signal + asperity + noise), -128, 127).astype(np.int64)


def true_baseline(case, count):
    """Asperity without data or noise, in LSB per sample."""
    time = np.arange(count, dtype=float)
    onset = case.get("ta_start", 4 * case["flag_beat"])
    decay = np.exp(-np.maximum(time - onset, 0.0) / case["ta_tau"])
    return case["ta_offset"] + np.where(time >= onset, case["ta_amplitude"] * decay, 0.0)

# ======================================================================
# Registers and beats
# ======================================================================


def pack_taps(taps):
    word = 0
    for j, tap in enumerate(taps):
        word |= (tap & 0xFF) << (8 * j)
    return word & 0xFFFF_FFFF, word >> 32


def case_decays(case, lanes):
    decays = lane_decays(lanes, grid_shift(case))
    if case.get("step_lane"):
        decays[-1] = 2 ** 18 - 1
    if case.get("half"):
        decays = [HALF_DECAY] * lanes
    if case.get("tie_lanes"):
        low, high = case["tie_lanes"]
        decays[low] = decays[high] = decay_of(case["ta_tau"])
    return decays + [UNUSED_DECAY] * (tm.MAX_LANES - lanes)


def case_registers(case, lanes):
    eq_taps, pulse_taps = EQ_TAPS, PULSE_TAPS
    slice_level, erase_thr = SLICE_LEVEL, ERASE_THR
    if case.get("pattern") == "fullscale":
        eq_taps, pulse_taps = [0] * 5, [-128] * 5
        slice_level, erase_thr = 255, 0xF_FFFF
    if case.get("pattern") == "rails":
        eq_taps, pulse_taps = [-128, 127, -128, 127, -128], [127, -128, 127, -128, 127]
        slice_level, erase_thr = 255, 100000

    eq_lo, eq_hi = pack_taps(eq_taps)
    pulse_lo, pulse_hi = pack_taps(pulse_taps)
    registers = {
        tm.REG_WINDOW:        case["window"] // 64,
        tm.REG_POST_TRIGGER:  case["post_trigger"] // 8,
        tm.REG_EQ_TAPS_LO:    eq_lo,
        tm.REG_EQ_TAPS_HI:    eq_hi,
        tm.REG_PULSE_TAPS_LO: pulse_lo,
        tm.REG_PULSE_TAPS_HI: pulse_hi,
        tm.REG_SLICE_LEVEL:   slice_level,
        tm.REG_ERASE_THR:     erase_thr,
        tm.REG_DET_FLOOR:     case.get("det_floor", DET_FLOOR),
    }
    for lane, decay in enumerate(case_decays(case, lanes)):
        registers[tm.REG_DECAY0 + 4 * lane] = decay
    return registers


def case_beats(case):
    """Capture beats with the flag bits, and the samples behind them."""
    count = capture_beats(case) + case.get("extra_beats", 0)
    rng = np.random.default_rng(case["seed"])
    samples = channel_samples(case, 4 * count, rng)
    quads = (samples & 0xFF).reshape(-1, 4)
    words = quads[:, 0] | quads[:, 1] << 8 | quads[:, 2] << 16 | quads[:, 3] << 24
    beats = [int(word) for word in words]
    for index in (case["flag_beat"],) + tuple(case.get("more_flags", ())):
        beats[index] |= 1 << 32
    return beats, samples


# ======================================================================
# Exact halves in the amplitude division
# ======================================================================


def first_pass(registers, beats, lanes):
    config = tm.decode_config(registers, lanes)
    regs = dict(tm.RESET_VALUES)
    regs.update(registers)
    captured = tm.capture(beats, regs[tm.REG_WINDOW], regs[tm.REG_POST_TRIGGER])
    x = np.asarray(captured["window"], dtype=np.int64)
    _, y, a, _ = tm.sample_path(x, captured["onset"], (0, 0, 0), config)
    v = tm.points_of(x, a, config)
    sums = [tm.lane_sums(v, captured["onset"], decay) for decay in config["decays"]]
    solved = tm.solve(sums, len(v), int(v.sum()), config["det_floor"])
    return captured, x, y, a, v, solved


def half_changes(weights, unit, sxy, odd):
    """Point changes of at most HALF_STEP that move SXY to -(2q + 1) unit.

    q is odd for "up" and even for "down". Of all reachable q near the
    present fit, the one needing the fewest sample steps is taken.
    """
    common = int(np.gcd.reduce(np.abs(weights)))
    points = [p for p in range(len(weights)) if weights[p] != 0]
    points = points[::max(1, len(points) // HALF_POINTS)][:HALF_POINTS]
    steps = [int(weights[p]) // common for p in points]

    span = HALF_STEP * sum(abs(step) for step in steps)
    size = 2 * span + 1
    cost = np.full(size, -1, dtype=np.int64)
    cost[span] = 0
    choices = []
    for step in steps:
        best = np.full(size, -1, dtype=np.int64)
        choice = np.zeros(size, dtype=np.int8)
        for change in [0] + [sign * k for k in range(1, HALF_STEP + 1) for sign in (1, -1)]:
            moved = np.full(size, -1, dtype=np.int64)
            shift = change * step
            if shift >= 0:
                moved[shift:] = cost[:size - shift]
            else:
                moved[:shift] = cost[-shift:]
            total = np.where(moved >= 0, moved + abs(change), -1)
            better = (total >= 0) & ((best < 0) | (total < best))
            best = np.where(better, total, best)
            choice = np.where(better, change, choice)
        choices.append(choice)
        cost = best

    centre = int(round(-sxy / unit / 2))
    found = []
    for q in range(centre - HALF_REACH, centre + HALF_REACH + 1):
        if q % 2 != int(odd):
            continue
        delta = -(2 * q + 1) * unit - sxy
        index = delta // common + span
        if delta % common == 0 and 0 <= index < size and cost[index] >= 0:
            found.append((int(cost[index]), -(2 * q + 1) * unit, index))
    if not found:
        raise RuntimeError("no exact half within reach")

    _, _, index = min(found)
    changes = {}
    for k in range(len(steps) - 1, -1, -1):
        change = int(choices[k][index])
        index -= change * steps[k]
        if change:
            changes[points[k]] = change
    return changes


def place_half(case, registers, beats, samples, lanes):
    """Move a few samples so that the pass 1 amplitude lands on a half.

    Every lane holds HALF_DECAY, so lane 0 wins for any LANES. Each changed
    sample is the one of its point with the largest equalizer output, so
    that no decision, and with it no rebuild, changes.
    """
    lane = 0
    captured, x, y, a, v, (fit, best, _, rows) = first_pass(registers, beats, lanes)
    if not fit or best != lane:
        raise RuntimeError("%s: lane %d does not win pass 1" % (case["name"], lane))

    e_f = tm.rne(tm.basis(len(v), captured["onset"], HALF_DECAY), 6)
    weights = len(v) * e_f - int(e_f.sum())
    det = rows[lane]["DET"]
    if det % (1 << 13):
        raise RuntimeError("%s: DET %d is not a multiple of 2^13" % (case["name"], det))
    changes = half_changes(weights, det >> 13, rows[lane]["SXY"], case["half"] == "up")

    beats, samples = list(beats), samples.copy()
    for point, change in sorted(changes.items()):
        inner = range(8 * point + 2, 8 * point + 6)
        for n in sorted(inner, key=lambda n: -abs(int(y[n]))):
            if -128 <= x[n] + change <= 127:
                break
        else:
            raise RuntimeError("%s: no room in point %d" % (case["name"], point))
        count = captured["first_sample"] + n
        shift = 8 * (count % 4)
        value = (tm.signed(beats[count // 4] >> shift, 8) + change) & 0xFF
        beats[count // 4] = beats[count // 4] & ~(0xFF << shift) | value << shift
        samples[count] += change

    _, _, _, moved, _, (fit, best, _, rows) = first_pass(registers, beats, lanes)
    twice = 2 * (rows[lane]["SXY"] << 12)
    if best != lane or not (moved == a).all() or twice % det or (twice // det) % 2 == 0:
        raise RuntimeError("%s: the amplitude did not land on a half" % case["name"])
    return beats, samples

# ======================================================================
# Case build
# ======================================================================


def build_case(case, lanes):
    case = resolve_case(case, lanes)
    registers = case_registers(case, lanes)
    beats, samples = case_beats(case)
    if case.get("half"):
        beats, samples = place_half(case, registers, beats, samples, lanes)
    result = tm.run(registers, beats, lanes)
    return registers, beats, samples, result

# ======================================================================
# Vector files
# ======================================================================


def header(case, lanes):
    return [
        "// generated by model/gen_cases.py --lanes %d, must not be edited" % lanes,
        "// %s : %s" % (case["name"], case["text"]),
    ]


def register_lines(registers):
    lines = ["%03X%08X" % (address, data & 0xFFFF_FFFF) for address, data in registers.items()]
    return lines + ["FFFFFFFFFFF"]


def write_file(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def write_cases(out_dir, lanes, names=None):
    os.makedirs(out_dir, exist_ok=True)
    written = []
    for case in CASES:
        if names and case["name"] not in names:
            continue
        registers, beats, _, result = build_case(case, lanes)
        base = os.path.join(out_dir, case["name"])
        top = header(case, lanes)

        write_file(base + ".cfg.hex", top + register_lines(registers))
        write_file(base + ".in.hex", top + ["%09X" % beat for beat in beats] + ["800000000"])
        write_file(base + ".out.hex", top + ["%09X" % beat for beat in result["det"]] + ["800000000"])
        write_file(base + ".st.hex", top + register_lines(result["status"]))
        written.append((case, result))
    return written


def summary_line(case, result):
    captured = result["capture"]
    winners = []
    for record in result["retry"]["passes"]:
        winners.append(str(record["lane"]) if record["fit"] else "-")
    offset, amplitude, decay = result["retry"]["estimate"]
    return "%-10s W %5d  L %5d  start %4d  P0 %4d  lost %3d  lanes %s  est %6d %6d %6d" % (
        case["name"], captured["W"], captured["length"], captured["start_word"],
        captured["onset"], captured["lost"], "/".join(winners), offset, amplitude, decay)


def main():
    parser = argparse.ArgumentParser(description="write the Hawkbit-TAC test vectors")
    parser.add_argument("--lanes", type=int, default=4, help="fit lanes, 4 to 8")
    parser.add_argument("--out", default=DEFAULT_OUT, help="output folder")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()
    if not tm.MIN_LANES <= args.lanes <= tm.MAX_LANES:
        parser.error("--lanes must be 4 to 8")

    for case, result in write_cases(args.out, args.lanes):
        if not args.quiet:
            print(summary_line(case, result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
