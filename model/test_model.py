#!/usr/bin/env python3
# ======================================================================
# test_model.py : checks of the reference model and the vectors
# ======================================================================

import filecmp
import math
import os
import shutil
import sys
import tempfile
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as gc
import tac_model as tm

SCRATCH = os.environ.get("TAC_MODEL_SCRATCH") or tempfile.gettempdir()

failures = []


def check(name, passed, figures=""):
    print("%-4s %-44s %s" % ("ok" if passed else "FAIL", name, figures))
    if not passed:
        failures.append(name)


def case_named(name):
    case = next(case for case in gc.CASES if case["name"] == name)
    return gc.resolve_case(case, LANES)


def lanes_of_vectors():
    """LANES recorded in the first line of the committed vectors."""
    path = os.path.join(gc.DEFAULT_OUT, gc.CASES[0]["name"] + ".cfg.hex")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        words = handle.readline().split()
    if "--lanes" not in words:
        return None
    return int(words[words.index("--lanes") + 1].rstrip(","))


LANES = lanes_of_vectors() or 6

# ======================================================================
# Rounding and saturation
# ======================================================================


def reference_rne(value, shift):
    return round(Fraction(value, 1 << shift))


def test_rounding():
    ties = [(5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (-1, 1, 0), (-3, 1, -2),
            (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2), (9, 2, 2), (-11, 2, -3),
            (96, 6, 2), (-96, 6, -2), (160, 6, 2), (-160, 6, -2)]
    check("rne ties and negatives", all(tm.rne(v, k) == want for v, k, want in ties),
          "%d cases" % len(ties))

    values = np.arange(-4096, 4097, dtype=np.int64)
    mismatches = 0
    for shift in range(1, 19):
        wanted = [reference_rne(int(v), shift) for v in values]
        mismatches += sum(tm.rne(int(v), shift) != w for v, w in zip(values, wanted))
        mismatches += int(np.sum(tm.rne(values, shift) != np.array(wanted)))
    check("rne against exact rounding", mismatches == 0,
          "%d values x 18 shifts, %d mismatches" % (len(values), mismatches))

    ties = [(5, 2, 2), (7, 2, 4), (-5, 2, -2), (-7, 2, -4), (3, 6, 0), (9, 6, 2),
            (-3, 6, 0), (-9, 6, -2), (1, 3, 0), (-2, 3, -1)]
    exhaustive = all(tm.rnediv(a, b) == round(Fraction(a, b))
                     for a in range(-300, 301) for b in range(1, 41))
    check("rnediv ties and negatives",
          all(tm.rnediv(a, b) == want for a, b, want in ties) and exhaustive,
          "%d ties, 601 x 40 exhaustive" % len(ties))

    big = (1 << 90) + (1 << 44)
    check("rnediv on wide operands",
          tm.rnediv(big, 1 << 45) == round(Fraction(big, 1 << 45))
          and tm.rnediv(-big, 3 << 43) == round(Fraction(-big, 3 << 43)))

    saturating = [(600, 10, 511), (-600, 10, -512), (511, 10, 511), (-512, 10, -512),
                  (-513, 10, -512), (40, 6, 31), (-33, 6, -32), (200, 8, 127),
                  (-129, 8, -128), (40000, 16, 32767), (-40000, 16, -32768)]
    array = tm.sat(np.array([600, -600, 511, -513]), 10)
    check("saturation", all(tm.sat(v, b) == want for v, b, want in saturating)
          and list(array) == [511, -512, 511, -512], "%d cases" % len(saturating))

# ======================================================================
# Sum widths
# ======================================================================


def test_sum_widths():
    config = tm.decode_config({
        tm.REG_EQ_TAPS_LO:    0x4040_4040, tm.REG_EQ_TAPS_HI: 0x40,
        tm.REG_PULSE_TAPS_LO: 0x8080_8080, tm.REG_PULSE_TAPS_HI: 0x80,
        tm.REG_DECAY0: 2 ** 18 - 1, tm.REG_DECAY0 + 4: gc.decay_of(2048.0),
        tm.REG_DECAY0 + 8: gc.decay_of(64.0), tm.REG_DECAY0 + 12: 0,
    }, 4)
    bound = 8 * (128 + 5 * 128)
    worst = []
    for sample in (-128, 127):
        x = np.full(8192, sample, dtype=np.int64)
        _, _, a, _ = tm.sample_path(x, 0, (0, 0, 0), config)
        v = tm.points_of(x, a, config)
        worst.append(int(np.abs(v).max()))
        for decay in config["decays"]:
            sums = tm.lane_sums(v, 0, decay)
            n, s_y = len(v), int(v.sum())
            det = n * sums["S_ee"] - sums["S_e"] ** 2
            sxy = n * sums["S_ey"] - sums["S_e"] * s_y
            widths = [sums["S_e"] < 2 ** 39, sums["S_ee"] < 2 ** 39,
                      abs(sums["S_ey"]) < 2 ** 39, abs(s_y) < 2 ** 23,
                      int((v * v).sum()) < 2 ** 40, 0 <= det <= 2 ** 42, abs(sxy) < 2 ** 45]
            worst.append(all(widths))
    values = [w for w in worst if not isinstance(w, bool)]
    check("|v| of full-scale points", max(values) <= bound, "max |v| %d, bound %d" % (max(values), bound))
    check("1,024 full-scale points fit 40-bit sums", all(w for w in worst if isinstance(w, bool)))

    s_ey = 2 ** 11 * bound * 1024
    s_yy = bound ** 2 * 1024
    check("analytic bounds of the sums",
          s_ey < 2 ** 35 and s_yy <= 2 ** 36 and 2 ** 22 * 1024 <= 2 ** 32 and bound * 1024 < 2 ** 23,
          "|S_ey| <= 2^%.2f, S_yy <= 2^%.2f" % (math.log2(s_ey), math.log2(s_yy)))

# ======================================================================
# Independent scalar reference
# ======================================================================


def scalar_retry(x, onset, config, lanes):
    """Per-sample loops written straight from the formulas."""
    length = len(x)
    points = length // 8

    def at(values, index):
        return values[index] if 0 <= index < length else 0

    def basis_list(decay):
        e, out = 1 << 17, []
        for p in range(points):
            if p < onset:
                out.append(0)
            else:
                out.append(e)
                e = tm.rne(e * decay, 18)
        return out

    estimate = (0, 0, 0)
    history = []
    for number in range(1, 5):
        offset, amplitude, decay = estimate
        e = basis_list(decay)
        c = []
        for n in range(length):
            b = offset + tm.rne(amplitude * e[n // 8], 17)
            c.append(tm.sat(int(x[n]) - tm.rne(b, 4), 10))
        y = [sum(config["eq_taps"][j] * at(c, n + j - 2) for j in range(5)) for n in range(length)]
        a = [1 if value >= 0 else -1 for value in y]
        if number == 4:
            q = [tm.sat(tm.rne(y[m] - a[m] * config["slice_level"] * 64, 6), 8) for m in range(length)]
            out = []
            for n in range(length):
                energy = sum(q[m] * q[m] for m in range(n - 8, n + 8) if 0 <= m < length)
                mark = 1 if energy > config["erase_thr"] else 0
                out.append(mark << 6 | (tm.sat(tm.rne(y[n], 8), 6) & 0x3F))
            return history, out

        r = [sum(config["pulse_taps"][j] * at(a, n + j - 2) for j in range(5)) for n in range(length)]
        v = [sum(int(x[8 * p + i]) - r[8 * p + i] for i in range(8)) for p in range(points)]
        best, best_row = None, None
        s_y = sum(v)
        for lane in range(lanes):
            e_f = [tm.rne(value, 6) for value in basis_list(config["decays"][lane])]
            s_e, s_ee = sum(e_f), sum(f * f for f in e_f)
            s_ey = sum(f * value for f, value in zip(e_f, v))
            det = points * s_ee - s_e * s_e
            sxy = points * s_ey - s_e * s_y
            if det <= config["det_floor"] * 4096:
                continue
            if best is None or sxy * sxy * best_row[0] > best_row[1] ** 2 * det:
                best, best_row = lane, (det, sxy, s_e, s_ee, s_ey)
        if best is not None:
            det, sxy, s_e, s_ee, s_ey = best_row
            estimate = (tm.sat(tm.rnediv(2 * (s_ee * s_y - s_e * s_ey), det), 16),
                        tm.sat(tm.rnediv(sxy * 4096, det), 16),
                        config["decays"][best])
        history.append((best, estimate))


def test_scalar_reference():
    for name in ("short", "win_1k", "lost", "eqsat", "after"):
        registers, beats, _, result = gc.build_case(case_named(name), LANES)
        captured = result["capture"]
        history, out = scalar_retry(captured["window"], captured["onset"], result["config"], LANES)
        model = [(record["lane"] if record["fit"] else None, record["estimate"])
                 for record in result["retry"]["passes"]]
        same = history == model and out == [int(b) for b in result["retry"]["out_bytes"]]
        check("scalar reference, case %s" % name, same, "%d samples" % len(out))

# ======================================================================
# Capture rules
# ======================================================================


def test_capture_rules():
    results = {case["name"]: gc.build_case(case, LANES)[3] for case in gc.CASES}

    captured = results["early"]["capture"]
    check("early flag extends to a multiple of 64",
          (captured["length"], captured["first_sample"], captured["onset"]) == (2112, 0, 1),
          "L %d, first sample %d, P0 %d" % (captured["length"], captured["first_sample"], captured["onset"]))

    captured = results["short"]["capture"]
    check("W 1,024, PT 40, flag on beat 0",
          (captured["length"], captured["onset"], captured["PT"]) == (64, 0, 40),
          "L %d, P0 %d" % (captured["length"], captured["onset"]))

    captured = results["wrap"]["capture"]
    end_word = captured["start_word"] + captured["length"] // 8
    check("ring wrap past word 1,023", end_word > tm.RING_WORDS and captured["stop_count"] > 8192,
          "start word %d, last word %d" % (captured["start_word"], (end_word - 1) % tm.RING_WORDS))

    captured = results["lost"]["capture"]
    check("beats after the stop are counted", captured["lost"] == 37, "LOST_BEATS %d" % captured["lost"])

    _, beats, _, _ = gc.build_case(case_named("flag2"), LANES)
    single = list(beats)
    single[500] &= 0xFFFF_FFFF
    again = tm.capture(single, 32, 128)
    captured = results["flag2"]["capture"]
    check("second flag ignored",
          np.array_equal(again["window"], captured["window"]) and again["onset"] == captured["onset"],
          "P0 %d" % captured["onset"])

    captured = results["after"]["capture"]
    check("PT 0 puts the onset in the last point",
          captured["onset"] == captured["length"] // 8 - 1, "P0 %d of M %d" % (captured["onset"], captured["length"] // 8))

    passes = results["tie"]["retry"]["passes"]
    rows = passes[0]["lanes"]
    equal = all(rows[1][key] == rows[2][key] for key in ("S_e", "S_ee", "S_ey", "DET", "SXY"))
    check("two equal lanes, tie to the lower lane", equal and all(p["lane"] == 1 and p["fit"] for p in passes),
          "winners %s" % [p["lane"] for p in passes])

    for name in ("nofit", "after"):
        status = results[name]["status"]
        kept = (status[tm.REG_EST_OFFSET], status[tm.REG_EST_AMPLITUDE], status[tm.REG_EST_DECAY]) == (0, 0, 0)
        check("no qualifying lane, case %s" % name, kept and status[tm.REG_FIT_STATUS] & 0x888 == 0,
              "FIT_STATUS 0x%03X" % status[tm.REG_FIT_STATUS])

    passes = results["decay1"]["retry"]["passes"]
    check("decay 2^18 - 1 holds the basis at 1.0",
          tm.basis(4, 0, 2 ** 18 - 1).tolist() == [1 << 17] * 4 and passes[-1]["lane"] == LANES - 1,
          "winner lane %d" % passes[-1]["lane"])

    rows = results["fullscale"]["retry"]["passes"][0]["lanes"]
    step = rows[LANES - 1]
    check("full-scale step lane has DET 0", step["DET"] == 0 and step["S_ee"] == 2 ** 32 and not step["qualifies"],
          "S_ee 2^%d" % int(math.log2(step["S_ee"])))

# ======================================================================
# DR-01 onset-anchored basis
# ======================================================================


def baseline_error(case, captured, estimate):
    """Per-sample error of the corrected baseline, in LSB."""
    start = captured["first_sample"]
    truth = gc.true_baseline(case, captured["stop_count"])[start:start + captured["length"]]
    points = captured["length"] // 8
    model = np.repeat(tm.baseline(points, captured["onset"], estimate), 8) / 16.0
    return truth - model


def rms(values):
    return float(np.sqrt(np.mean(np.square(values)))) if len(values) else 0.0


def nearest_lane(tau, lanes, shift):
    taus = gc.lane_taus(lanes, shift)
    return min(range(lanes), key=lambda lane: abs(math.log(taus[lane] / tau)))


def test_onset_anchor():
    for name in ("on_early", "on_mid", "on_late"):
        case = case_named(name)
        _, _, _, result = gc.build_case(case, LANES)
        captured = result["capture"]
        split = 4 * case["flag_beat"] - captured["first_sample"]

        anchored = result["retry"]
        error = baseline_error(case, captured, anchored["estimate"])
        before, after = rms(error[:split]), rms(error[split:])

        zero = tm.retry(captured["window"], 0, result["config"], LANES)
        zero_captured = dict(captured, onset=0)
        zero_error = baseline_error(case, zero_captured, zero["estimate"])
        zero_before, zero_after = rms(zero_error[:split]), rms(zero_error[split:])

        lane = anchored["passes"][-1]["lane"]
        shift = gc.grid_shift(case)
        want = nearest_lane(case["ta_tau"], LANES, shift)
        check("DR-01 %s nearest decay lane" % name, lane == want,
              "tau %.0f, lane %d (tau %.0f), nearest %d" % (case["ta_tau"], lane, gc.lane_taus(LANES, shift)[lane], want))
        check("DR-01 %s anchored error small" % name, before < 1.5 and after < 1.5,
              "rms before %.2f after %.2f LSB" % (before, after))
        check("DR-01 %s point-0 basis worse" % name,
              rms(zero_error) > 2.0 * rms(error) and max(zero_before, zero_after) > 2.0,
              "point 0: rms before %.2f after %.2f LSB" % (zero_before, zero_after))

# ======================================================================
# DR-02 convergence over passes
# ======================================================================


def test_convergence():
    for name in ("work_a", "work_b", "on_early", "on_mid", "on_late", "wrap"):
        case = case_named(name)
        _, _, _, result = gc.build_case(case, LANES)
        captured = result["capture"]
        passes = result["retry"]["passes"]
        true_offset, true_amplitude = 16 * case["ta_offset"], 16 * case["ta_amplitude"]

        errors = [rms(baseline_error(case, captured, p["estimate"])) for p in passes]
        offsets = [p["estimate"][0] - true_offset for p in passes]
        amplitudes = [p["estimate"][1] - true_amplitude for p in passes]
        figures = "rms %s LSB, ofs err %s, amp err %s (1/16 LSB)" % (
            "/".join("%.2f" % e for e in errors),
            "/".join("%+.0f" % o for o in offsets),
            "/".join("%+.0f" % a for a in amplitudes))
        check("DR-02 %s error does not grow" % name,
              errors[1] <= errors[0] + 0.02 and errors[2] <= errors[1] + 0.02
              and abs(amplitudes[2]) <= abs(amplitudes[0]) + 8, figures)
        check("DR-02 %s pass 3 close to the truth" % name,
              abs(offsets[2]) <= 24 and abs(amplitudes[2]) <= 0.1 * true_amplitude and errors[2] < 1.5)
        check("DR-02 %s points carry the whole baseline" % name,
              all(abs(p["estimate"][1]) >= 0.5 * true_amplitude for p in passes[1:]),
              "amp %s of %d" % ("/".join(str(p["estimate"][1]) for p in passes), true_amplitude))

# ======================================================================
# Rounding edges
# ======================================================================


def soft_with_product_error(result, error):
    """Pass 4 soft samples with the amplitude product moved by error."""
    captured = result["capture"]
    offset, amplitude, decay = result["retry"]["estimate"]
    x = np.asarray(captured["window"], dtype=np.int64)
    e = tm.basis(len(x) // 8, captured["onset"], decay)
    b = np.repeat(offset + tm.rne(amplitude * e + error, 17), 8)
    c = tm.sat(x - tm.rne(b, 4), 10)
    return tm.sat(tm.rne(tm.fir5(c, result["config"]["eq_taps"]), 8), 6)


def test_rounding_edges():
    _, _, _, result = gc.build_case(case_named("gain"), LANES)
    top = int(result["retry"]["corrected"].max())
    check("gain corrected samples above +127", top > 127, "largest %d" % top)

    _, _, _, result = gc.build_case(case_named("carry"), LANES)
    moved = int(np.sum(soft_with_product_error(result, -1024) != result["retry"]["soft"]))
    check("carry product error of 2^10 reaches output", moved > 0, "%d soft samples" % moved)

    for name, up in (("half_up", True), ("half_down", False)):
        _, _, _, result = gc.build_case(case_named(name), LANES)
        first = result["retry"]["passes"][0]
        row = first["lanes"][first["lane"]]
        twice = 2 * (row["SXY"] << 12)
        exact = Fraction(twice, 2 * row["DET"])
        amplitude = first["estimate"][1]
        on_half = first["fit"] and twice % row["DET"] == 0 and (twice // row["DET"]) % 2 == 1
        check("%s pass 1 amplitude on a half" % name,
              on_half and amplitude % 2 == 0 and (abs(amplitude) > abs(exact)) == up,
              "%s rounded to %d" % (float(exact), amplitude))

# ======================================================================
# Erasure count
# ======================================================================


def marks_by_word(beats):
    """Marks (bit 6 of each byte) per window word, from the detector beats."""
    bits = [(beat >> (8 * i + 6)) & 1 for beat in beats for i in range(4)]
    return [sum(bits[8 * word:8 * word + 8]) for word in range(len(bits) // 8)]


def erase_count_matches(result, beats):
    words = marks_by_word(beats)
    prefix = [int(value) for value in result["erase_prefix"]]
    return (result["erase_count"] == sum(words)
            and prefix == list(np.cumsum(words))
            and result["erase_count"] < 2 ** 14)


def test_erase_count():
    for name in ("short", "win_1k", "nofit", "eqsat", "gain", "work_a", "fullscale"):
        _, _, _, result = gc.build_case(case_named(name), LANES)
        count = result["reads"][tm.REG_ERASE_COUNT]
        check("erase count, case %s" % name,
              count == result["retry"]["erase_count"]
              and erase_count_matches(result["retry"], result["det"]),
              "%d of %d samples marked" % (count, result["capture"]["length"]))
        if name == "fullscale":
            check("erase count 0 without marks", count == 0 and not any(marks_by_word(result["det"])))

    _, _, _, result = gc.build_case(case_named("work_a"), LANES)
    config = dict(result["config"], erase_thr=0)
    full = tm.retry(result["capture"]["window"], result["capture"]["onset"], config, LANES)
    check("erase count, 8,192 samples all marked",
          full["erase_count"] == 8192 and erase_count_matches(full, tm.drain_beats(full["out_bytes"])),
          "count %d" % full["erase_count"])

    check("ID of release 1.4", result["reads"][tm.REG_ID] == 0x5441_4302,
          "0x%08X" % result["reads"][tm.REG_ID])

# ======================================================================
# Committed vectors
# ======================================================================


def test_vectors():
    committed = gc.DEFAULT_OUT
    # Sub-folders hold cases of their own generators (the ECO's, for one).
    names = sorted(name for name in os.listdir(committed)
                   if os.path.isfile(os.path.join(committed, name))) if os.path.isdir(committed) else []
    check("committed vectors present", len(names) == 4 * len(gc.CASES),
          "%d files, LANES %d" % (len(names), LANES))

    os.makedirs(SCRATCH, exist_ok=True)
    fresh = tempfile.mkdtemp(prefix="regen_", dir=SCRATCH)
    try:
        gc.write_cases(fresh, LANES)
        wanted = sorted(os.listdir(fresh))
        _, mismatch, errors = filecmp.cmpfiles(committed, fresh, wanted, shallow=False)
        extra = sorted(set(names) - set(wanted))
        check("committed vectors match the generator", not mismatch and not errors and not extra,
              "%d stale, %d missing, %d extra" % (len(mismatch), len(errors), len(extra)))
    finally:
        shutil.rmtree(fresh, ignore_errors=True)

    size = sum(os.path.getsize(os.path.join(committed, name)) for name in names)
    check("vector size", 0 < size < 3_000_000, "%.2f MB" % (size / 1e6))

    for name in names:
        with open(os.path.join(committed, name)) as handle:
            first = handle.readline()
        if not first.startswith("// generated by model/gen_cases.py"):
            check("generated header in %s" % name, False)
            break
    else:
        check("generated header in every file", bool(names))

# ======================================================================
# Main
# ======================================================================


def main():
    for test in (test_rounding, test_sum_widths, test_scalar_reference, test_capture_rules,
                 test_onset_anchor, test_convergence, test_rounding_edges, test_erase_count,
                 test_vectors):
        try:
            test()
        except Exception as error:
            check(test.__name__, False, "%s: %s" % (type(error).__name__, error))
    print("%d failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
