# ======================================================================
# tac_model.py : bit-exact model of the correction engine
# ======================================================================

import numpy as np

# ======================================================================
# Register map
# ======================================================================

REG_ID            = 0x000
REG_CMD           = 0x004
REG_WINDOW        = 0x014
REG_POST_TRIGGER  = 0x018
REG_EQ_TAPS_LO    = 0x020
REG_EQ_TAPS_HI    = 0x024
REG_PULSE_TAPS_LO = 0x028
REG_PULSE_TAPS_HI = 0x02C
REG_SLICE_LEVEL   = 0x030
REG_ERASE_THR     = 0x034
REG_DET_FLOOR     = 0x038
REG_DECAY0        = 0x040
REG_WIN_LENGTH    = 0x080
REG_WIN_START     = 0x084
REG_WIN_ONSET     = 0x088
REG_LOST_BEATS    = 0x08C
REG_EST_OFFSET    = 0x090
REG_EST_AMPLITUDE = 0x094
REG_EST_DECAY     = 0x098
REG_FIT_STATUS    = 0x09C
REG_FIT_SYY_LO    = 0x0A0
REG_FIT_SYY_HI    = 0x0A4
REG_LANES         = 0x0B0
REG_ERASE_COUNT   = 0x0B4
REG_PASS1_EST     = 0x0C0
REG_PASS2_EST     = 0x0C4
REG_PASS3_EST     = 0x0C8

BLOCK_ID = 0x5441_4302

RESET_VALUES = {
    REG_WINDOW:        128,
    REG_POST_TRIGGER:  512,
    REG_EQ_TAPS_LO:    0x0040_0000,
    REG_EQ_TAPS_HI:    0,
    REG_PULSE_TAPS_LO: 0,
    REG_PULSE_TAPS_HI: 0,
    REG_SLICE_LEVEL:   32,
    REG_ERASE_THR:     0xF_FFFF,
    REG_DET_FLOOR:     1,
}
for _lane in range(8):
    RESET_VALUES[REG_DECAY0 + 4 * _lane] = 0

CONFIG_REGISTERS = sorted(RESET_VALUES)

STATUS_REGISTERS = [
    REG_WIN_LENGTH, REG_WIN_START, REG_WIN_ONSET, REG_LOST_BEATS,
    REG_EST_OFFSET, REG_EST_AMPLITUDE, REG_EST_DECAY, REG_FIT_STATUS,
    REG_FIT_SYY_LO, REG_FIT_SYY_HI,
    REG_PASS1_EST, REG_PASS2_EST, REG_PASS3_EST,
]

# ======================================================================
# Fixed sizes
# ======================================================================

RING_WORDS   = 1024
WORD_SAMPLES = 8
BEAT_SAMPLES = 4
MIN_LANES    = 4
MAX_LANES    = 8
SUM_BITS     = 40
BASIS_ONE    = 1 << 17

# ======================================================================
# Rounding and saturation
# ======================================================================


def rne(value, shift):
    """Divide by 2^shift, round to nearest, ties to even (int or int64 array)."""
    if shift < 1:
        raise ValueError("rne needs shift >= 1")
    if isinstance(value, np.ndarray):
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
        return quotient + up.astype(value.dtype)
    value = int(value)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rnediv(numerator, denominator):
    """numerator / denominator for denominator > 0, nearest, ties to even."""
    numerator, denominator = int(numerator), int(denominator)
    if denominator <= 0:
        raise ValueError("rnediv needs a positive divisor")
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    """Clamp to the two's complement range of the given width."""
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_up(value, step):
    return -(-value // step) * step

# ======================================================================
# Configuration decode
# ======================================================================


def window_settings(window_reg, post_trigger_reg):
    """Clamped window length W and post-trigger count PT, in samples."""
    window = 64 * max(16, min(128, window_reg & 0xFF))
    post_trigger = 8 * min(post_trigger_reg & 0x3FF, window // 8 - 1)
    return window, post_trigger


def decode_config(registers, lanes):
    """Register writes (address -> data) to the settings a retry loads."""
    if not MIN_LANES <= lanes <= MAX_LANES:
        raise ValueError("LANES must be 4 to 8")
    regs = dict(RESET_VALUES)
    regs.update({address & 0xFFC: data for address, data in registers.items()})

    def fields(low, high):
        word = regs[low] | (regs[high] & 0xFF) << 32
        return [signed(word >> (8 * j), 8) for j in range(5)]

    window, post_trigger = window_settings(regs[REG_WINDOW], regs[REG_POST_TRIGGER])
    return {
        "window":       window,
        "post_trigger": post_trigger,
        "eq_taps":      fields(REG_EQ_TAPS_LO, REG_EQ_TAPS_HI),
        "pulse_taps":   fields(REG_PULSE_TAPS_LO, REG_PULSE_TAPS_HI),
        "slice_level":  regs[REG_SLICE_LEVEL] & 0xFF,
        "erase_thr":    regs[REG_ERASE_THR] & 0xF_FFFF,
        "det_floor":    regs[REG_DET_FLOOR] & 0xFFFF_FFFF,
        "decays":       [regs[REG_DECAY0 + 4 * lane] & 0x3_FFFF for lane in range(lanes)],
    }

# ======================================================================
# Capture
# ======================================================================


def capture(beats, window_reg, post_trigger_reg):
    """Run one capture from ARM over consecutive beats (bit 32 = cap_tuser).

    Returns None when no flag arrives, since capture then never stops.
    """
    window, post_trigger = window_settings(window_reg, post_trigger_reg)
    ring = np.zeros((RING_WORDS, WORD_SAMPLES), dtype=np.int64)
    count = 0
    flag = None
    stop = None
    taken = 0
    lost = 0

    for beat in beats:
        if stop is not None and count >= stop:
            lost += 1
            continue

        data = int(beat) & 0xFFFF_FFFF
        word = (count // WORD_SAMPLES) % RING_WORDS
        lane = count % WORD_SAMPLES
        for i in range(BEAT_SAMPLES):
            ring[word, lane + i] = signed(data >> (8 * i), 8)

        if flag is None and (int(beat) >> 32) & 1:
            flag = count
            stop = round_up(flag + BEAT_SAMPLES + post_trigger, WORD_SAMPLES)
            if stop < window:
                stop = round_up(stop, 64)

        count += BEAT_SAMPLES
        taken += 1

    if stop is None or count < stop:
        return None

    length = window if stop >= window else stop
    first = stop - length
    start_word = (first // WORD_SAMPLES) % RING_WORDS
    rows = (start_word + np.arange(length // WORD_SAMPLES)) % RING_WORDS
    return {
        "window":       ring[rows].reshape(-1),
        "length":       length,
        "start_word":   start_word,
        "onset":        (flag - first) // WORD_SAMPLES,
        "taken":        taken,
        "lost":         min(lost, 0xFFFF_FFFF),
        "flag_count":   flag,
        "first_sample": first,
        "stop_count":   stop,
        "W":            window,
        "PT":           post_trigger,
    }

# ======================================================================
# Sample path
# ======================================================================


def basis(points, onset, decay):
    """Basis e[p] with 17 fraction bits, zero before the onset point."""
    values = [0] * points
    e = BASIS_ONE
    for p in range(onset, points):
        values[p] = e
        e = rne(e * decay, 18)
    return np.array(values, dtype=np.int64)


def baseline(points, onset, estimate):
    """Baseline b per point, 4 fraction bits."""
    offset, amplitude, decay = estimate
    e = basis(points, onset, decay)
    return offset + rne(amplitude * e, 17)


def fir5(values, taps):
    """sum over j of taps[j] * values[n + j - 2], zeros outside."""
    padded = np.concatenate([np.zeros(2, np.int64), values, np.zeros(2, np.int64)])
    total = np.zeros(len(values), dtype=np.int64)
    for j, tap in enumerate(taps):
        total += tap * padded[j:j + len(values)]
    return total


def sample_path(x, onset, estimate, config):
    """Baseline subtraction, equalizer and slicer for one pass."""
    points = len(x) // WORD_SAMPLES
    b = np.repeat(baseline(points, onset, estimate), WORD_SAMPLES)
    c = sat(x - rne(b, 4), 10)
    y = fir5(c, config["eq_taps"])
    a = np.where(y >= 0, 1, -1).astype(np.int64)
    s = sat(rne(y, 8), 6)
    return c, y, a, s


def erasure(y, a, config):
    """Pass 4 marks from the 16-sample error energy."""
    err = y - a * config["slice_level"] * 64
    q = sat(rne(err, 6), 8)
    sq = q * q
    padded = np.concatenate([np.zeros(8, np.int64), sq, np.zeros(8, np.int64)])
    running = np.concatenate([[0], np.cumsum(padded)])
    energy = running[16:16 + len(y)] - running[0:len(y)]
    return q, energy, (energy > config["erase_thr"]).astype(np.int64)

# ======================================================================
# Points, lane sums and solver
# ======================================================================


def points_of(x, a, config):
    r = fir5(a, config["pulse_taps"])
    u = x - r
    return u.reshape(-1, WORD_SAMPLES).sum(axis=1)


def lane_sums(v, onset, decay):
    e_f = rne(basis(len(v), onset, decay), 6)
    s_e = int(e_f.sum())
    s_ee = int((e_f * e_f).sum())
    s_ey = int((e_f * v).sum())
    return {"decay": decay, "S_e": s_e, "S_ee": s_ee, "S_ey": s_ey}


def solve(lanes_sums, n, s_y, det_floor):
    """Lane ranking and estimate. Returns (fit, lane, estimate or None, rows)."""
    threshold = det_floor << 12
    rows = []
    best = None
    for index, sums in enumerate(lanes_sums):
        det = n * sums["S_ee"] - sums["S_e"] ** 2
        sxy = n * sums["S_ey"] - sums["S_e"] * s_y
        qualifies = det > threshold
        rows.append({"DET": det, "SXY": sxy, "qualifies": qualifies})
        if not qualifies:
            continue
        if best is None:
            best = index
            continue
        if sxy * sxy * rows[best]["DET"] > rows[best]["SXY"] ** 2 * det:
            best = index

    if best is None:
        return False, 0, None, rows

    sums = lanes_sums[best]
    det = rows[best]["DET"]
    offset = sat(rnediv(2 * (sums["S_ee"] * s_y - sums["S_e"] * sums["S_ey"]), det), 16)
    amplitude = sat(rnediv(rows[best]["SXY"] << 12, det), 16)
    return True, best, (offset, amplitude, sums["decay"]), rows

# ======================================================================
# Retry
# ======================================================================


def retry(window, onset, config, lanes):
    """Passes 1 to 4 over one window. The estimate starts cleared."""
    x = np.asarray(window, dtype=np.int64)
    length = len(x)
    if length % 64 or not 64 <= length <= 8192:
        raise ValueError("window length must be a multiple of 64, 64 to 8,192")
    points = length // WORD_SAMPLES
    if not 0 <= onset < points:
        raise ValueError("onset point outside the window")
    decays = config["decays"][:lanes]

    estimate = (0, 0, 0)
    passes = []
    for number in (1, 2, 3):
        c, y, a, s = sample_path(x, onset, estimate, config)
        v = points_of(x, a, config)
        sums = [lane_sums(v, onset, decay) for decay in decays]
        n = points
        s_y = int(v.sum())
        s_yy = int((v * v).sum())
        fit, lane, new_estimate, rows = solve(sums, n, s_y, config["det_floor"])
        if fit:
            estimate = new_estimate
        passes.append({
            "pass":     number,
            "v":        v,
            "decisions": a,
            "N":        n,
            "S_y":      s_y,
            "S_yy":     s_yy,
            "lanes":    [dict(sums[i], **rows[i]) for i in range(len(sums))],
            "fit":      fit,
            "lane":     lane,
            "estimate": estimate,
        })

    c, y, a, s = sample_path(x, onset, estimate, config)
    q, energy, mark = erasure(y, a, config)
    out_bytes = (mark << 6) | (s & 0x3F)

    # erasure count after each output word, in write order
    erase_prefix = np.cumsum(mark.reshape(-1, WORD_SAMPLES).sum(axis=1))

    return {
        "passes":       passes,
        "estimate":     estimate,
        "syy":          passes[-1]["S_yy"],
        "corrected":    c,
        "soft":         s,
        "energy":       energy,
        "marks":        mark,
        "out_bytes":    out_bytes.astype(np.int64),
        "erase_prefix": erase_prefix.astype(np.int64),
        "erase_count":  int(erase_prefix[-1]),
    }

# ======================================================================
# Top level
# ======================================================================


def drain_beats(out_bytes):
    """Detector beats: four bytes each, sample 0 in bits 7:0, tlast on the last."""
    quads = np.asarray(out_bytes, dtype=np.int64).reshape(-1, BEAT_SAMPLES)
    words = quads[:, 0] | quads[:, 1] << 8 | quads[:, 2] << 16 | quads[:, 3] << 24
    beats = [int(word) for word in words]
    beats[-1] |= 1 << 32
    return beats


def pack_estimate(estimate):
    offset, amplitude, _ = estimate
    return (offset & 0xFFFF) | (amplitude & 0xFFFF) << 16


def run(config_registers, beats, lanes):
    """Capture, retry and drain for one case, as the testbench sees them."""
    config = decode_config(config_registers, lanes)
    regs = dict(RESET_VALUES)
    regs.update(config_registers)
    captured = capture(beats, regs[REG_WINDOW], regs[REG_POST_TRIGGER])
    if captured is None:
        raise ValueError("no flag in the capture beats")
    result = retry(captured["window"], captured["onset"], config, lanes)

    offset, amplitude, decay = result["estimate"]
    fit_status = 0
    for number, record in enumerate(result["passes"], start=1):
        fit_status |= (int(record["fit"]) << 3 | record["lane"]) << (4 * number - 4)
    syy = result["syy"]

    status = {
        REG_WIN_LENGTH:    captured["length"],
        REG_WIN_START:     captured["start_word"],
        REG_WIN_ONSET:     captured["onset"],
        REG_LOST_BEATS:    captured["lost"],
        REG_EST_OFFSET:    offset & 0xFFFF_FFFF,
        REG_EST_AMPLITUDE: amplitude & 0xFFFF_FFFF,
        REG_EST_DECAY:     decay,
        REG_FIT_STATUS:    fit_status,
        REG_FIT_SYY_LO:    syy & 0xFFFF_FFFF,
        REG_FIT_SYY_HI:    (syy >> 32) & 0xFF,
        REG_PASS1_EST:     pack_estimate(result["passes"][0]["estimate"]),
        REG_PASS2_EST:     pack_estimate(result["passes"][1]["estimate"]),
        REG_PASS3_EST:     pack_estimate(result["passes"][2]["estimate"]),
    }

    # Keep ID and ERASE_COUNT out of status, because status is written to
    # the .st.hex vectors of release 1.3, which must not change.
    reads = {
        REG_ID:          BLOCK_ID,
        REG_ERASE_COUNT: result["erase_count"],
    }
    return {
        "config":   config,
        "capture":  captured,
        "retry":    result,
        "status":   status,
        "reads":    reads,
        "det":      drain_beats(result["out_bytes"]),
    }
