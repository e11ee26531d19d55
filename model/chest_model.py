import numpy as np


# NUMBER HELPERS

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return min(max(x, low), high)


def mag1(x):
    return x if x >= 0 else -x - 1


def bitlen(v):
    assert v >= 0
    return v.bit_length()


def fits(x, n):
    return -(1 << (n - 1)) <= x < (1 << (n - 1))


def fits_unsigned(x, n):
    return 0 <= x < (1 << n)


def to_unsigned(x, n):
    assert fits(x, n), (x, n)
    return x & ((1 << n) - 1)


# COMPLEX PAIRS

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def abs2(a):
    return a[0] * a[0] + a[1] * a[1]


def cmap(function, a):
    return (function(a[0]), function(a[1]))


# TABLES

# RTAB[idx] = floor(2^16 / (1 + (idx + 0.5) / 128) + 1/2) = floor(2^24 / (257 + 2 idx) + 1/2)
RTAB = tuple((2 ** 25 + (257 + 2 * idx)) // (2 * (257 + 2 * idx)) for idx in range(128))

# RECIP[m] = floor(65536 / m + 1/2)
RECIP = {m: (2 ** 17 + m) // (2 * m) for m in range(1, 129)}


# WEIGHT LANE

def reciprocal_trace(beta):
    nb = bitlen(beta)
    if nb >= 18:
        mb = beta >> (nb - 18)
    else:
        mb = beta << (18 - nb)
    assert (1 << 17) <= mb < (1 << 18)
    idx = (mb >> 10) & 127
    t0 = RTAB[idx]
    p = mb * t0
    assert fits_unsigned(p, 35)
    e = (1 << 34) - p
    e_rounded = rnd(e, 16)
    assert fits_unsigned(e_rounded, 19)
    r1 = t0 * e_rounded
    assert fits_unsigned(r1, 36)
    q = min(rnd(r1, 15), (1 << 18) - 1)
    return {"nb": nb, "mb": mb, "idx": idx, "T0": t0, "p": p, "e": e, "e'": e_rounded,
            "r1": r1, "q": q}


def normalize_shift(values, width):
    merged = 0
    for v in values:
        merged |= mag1(v)
    return max(0, bitlen(merged) - width)


def lane_trace(h, rn, delta):
    (h00, h01), (h10, h11) = [[tuple(x) for x in row] for row in h]
    r00, r11, r01_i, r01_q = rn
    trace = {}

    # covariance with loading
    a00 = abs2(h00) + abs2(h01) + r00 + delta
    a11 = abs2(h10) + abs2(h11) + r11 + delta
    a01 = cadd(cadd(cmul(h00, conj(h10)), cmul(h01, conj(h11))), (r01_i, r01_q))
    for v in (a00, a11) + a01:
        assert fits(v, 36)
    trace.update(a00=a00, a11=a11, a01=a01)

    # normalize A
    s_a = normalize_shift((a00, a11) + a01, 17)
    a00n = sat(rnd(a00, s_a), 18)
    a11n = sat(rnd(a11, s_a), 18)
    a01n = cmap(lambda v: sat(rnd(v, s_a), 18), a01)
    trace["sA"] = s_a
    trace["a'"] = {"a00": a00n, "a11": a11n, "a01": a01n}

    # adjugate
    adj00 = a11n
    adj11 = a00n
    adj01 = (sat(-a01n[0], 18), sat(-a01n[1], 18))
    adj10 = (sat(-a01n[0], 18), a01n[1])
    trace["adj"] = {"adj00": adj00, "adj01": adj01, "adj10": adj10, "adj11": adj11}

    column = ((h00, h10), (h01, h11))
    rows = {key: [] for key in ("g", "sG", "g'", "beta", "nb", "mb", "idx", "T0", "p", "e", "e'",
                                "r1", "q", "P", "sP", "e_raw", "exp", "S", "mant")}
    word = 0
    for t in range(2):
        h0t, h1t = column[t]

        # G = H^H adj, row t
        g_t0 = cadd(cmul(conj(h0t), (adj00, 0)), cmul(conj(h1t), adj10))
        g_t1 = cadd(cmul(conj(h0t), adj01), cmul(conj(h1t), (adj11, 0)))
        for v in g_t0 + g_t1:
            assert fits(v, 36)
        s_g = normalize_shift(g_t0 + g_t1, 17)
        g_t0n = cmap(lambda v: sat(rnd(v, s_g), 18), g_t0)
        g_t1n = cmap(lambda v: sat(rnd(v, s_g), 18), g_t1)

        # stream gain
        beta = cmul(g_t0n, h0t)[0] + cmul(g_t1n, h1t)[0]
        assert fits(beta, 36)
        rows["g"].append((g_t0, g_t1))
        rows["sG"].append(s_g)
        rows["g'"].append((g_t0n, g_t1n))
        rows["beta"].append(beta)

        if beta <= 0:
            for key in ("nb", "mb", "idx", "T0", "p", "e", "e'", "r1", "q", "P", "sP", "e_raw", "S"):
                rows[key].append(None)
            exponent = 15
            mant = (0, 0, 0, 0)
        else:
            recip = reciprocal_trace(beta)
            for key, value in recip.items():
                rows[key].append(value)
            q = recip["q"]
            nb = recip["nb"]

            # unbiased row and its exponent
            product = (g_t0n[0] * q, g_t0n[1] * q, g_t1n[0] * q, g_t1n[1] * q)
            for v in product:
                assert fits(v, 37)
            s_p = normalize_shift(product, 11)
            e_raw = nb + 4 - s_p
            exponent = min(max(e_raw, 0), 15)
            shift = nb + 4 - exponent
            assert shift >= 0
            mant = tuple(sat(rnd(v, shift), 12) for v in product)
            rows["P"].append(product)
            rows["sP"].append(s_p)
            rows["e_raw"].append(e_raw)
            rows["S"].append(shift)
        rows["exp"].append(exponent)
        rows["mant"].append(mant)

        # pack row t
        row_word = exponent << 48
        for i, v in enumerate(mant):
            row_word |= to_unsigned(v, 12) << (12 * i)
        word |= row_word << (52 * t)

    trace.update(rows)
    trace["word"] = word
    return trace


def lane(h, rn, delta):
    return lane_trace(h, rn, delta)["word"]


def unpack_weight(word):
    rows = []
    for t in range(2):
        row_word = (word >> (52 * t)) & ((1 << 52) - 1)
        mant = []
        for i in range(4):
            v = (row_word >> (12 * i)) & 0xFFF
            mant.append(v - 0x1000 if v & 0x800 else v)
        rows.append((tuple(mant), row_word >> 48))
    return rows


# GOLAY SEQUENCES

GOLAY_DELAYS = (1, 8, 2, 4, 16, 32, 64)
GOLAY_WEIGHTS = (-1, -1, -1, -1, 1, -1, -1)


def golay():
    """Ga128 and Gb128: Ga(n) = A_7(128 - n) and Gb(n) = B_7(128 - n), n = 1..128."""
    a = np.zeros(128, dtype=np.int64)
    a[0] = 1
    b = a.copy()
    for d, w in zip(GOLAY_DELAYS, GOLAY_WEIGHTS):
        b_delayed = np.concatenate((np.zeros(d, dtype=np.int64), b[:-d]))
        a, b = w * a + b_delayed, w * a - b_delayed
    return a[::-1].copy(), b[::-1].copy()


GA, GB = golay()


# FIELD

# one repetition: -Gb -Ga +Gb -Ga -Gb +Ga -Gb -Ga
REPETITION = (("b", -1), ("a", -1), ("b", 1), ("a", -1), ("b", -1), ("a", 1), ("b", -1), ("a", -1))

# segment j of each repetition that feeds the taps: (correlator type, sign)
SEGMENTS = {1: ("a", -1), 3: ("a", -1), 4: ("b", -1), 6: ("b", -1)}

COVER = ((1, 1), (1, -1))  # COVER[t][r]


def repetition():
    chips = [sign * (GA if kind == "a" else GB) for kind, sign in REPETITION]
    return np.concatenate(chips)


def field_waveform():
    rep = repetition()
    return np.array([np.concatenate((COVER[t][0] * rep, COVER[t][1] * rep)) for t in range(2)])


# CHANNEL AND CAPTURE

def receive(channel, noise_sigma=0.0, rng=None):
    """channel[p][t] is a list of (delay, complex gain); returns x[p] as int64 (2048, 2) I/Q."""
    s = field_waveform().astype(np.float64)
    x = np.zeros((2, 2048, 2), dtype=np.int64)
    for p in range(2):
        v = np.zeros(2048, dtype=np.complex128)
        for t in range(2):
            for delay, gain in channel[p][t]:
                v[delay:] += gain * s[t][:2048 - delay]
        if noise_sigma > 0:
            v = v + noise_sigma * (rng.standard_normal(2048) + 1j * rng.standard_normal(2048))
        for c, part in enumerate((v.real, v.imag)):
            x[p, :, c] = np.clip(np.floor(part + 0.5), -128, 127).astype(np.int64)
    return x


def capture_beats(x):
    beats = []
    for m in range(1024):
        word = 0
        for lane_index, (p, chip) in enumerate(((0, 2 * m), (0, 2 * m + 1), (1, 2 * m), (1, 2 * m + 1))):
            sample = (int(x[p, chip, 0]) & 0xFF) | ((int(x[p, chip, 1]) & 0xFF) << 8)
            word |= sample << (16 * lane_index)
        beats.append(word)
    return beats


def signed(v, n):
    return v - (1 << n) if v & (1 << (n - 1)) else v


def beats_to_samples(beats):
    x = np.zeros((2, 2048, 2), dtype=np.int64)
    for m, word in enumerate(beats):
        for lane_index, (p, chip) in enumerate(((0, 2 * m), (0, 2 * m + 1), (1, 2 * m), (1, 2 * m + 1))):
            sample = (word >> (16 * lane_index)) & 0xFFFF
            x[p, chip, 0] = signed(sample & 0xFF, 8)
            x[p, chip, 1] = signed(sample >> 8, 8)
    return x


# CORRELATION

def correlate_direct(stream):
    """Ca(n), Cb(n) = sum_m G[m] x(n + m) for every window inside the stream (n = 0..1920)."""
    return np.correlate(stream, GA, "valid"), np.correlate(stream, GB, "valid")


def correlate_efficient(stream):
    # stage k: a_k(n) = W_k a_{k-1}(n) + b_{k-1}(n - D_k), b_k(n) = W_k a_{k-1}(n) - b_{k-1}(n - D_k)
    a = stream.astype(np.int64)
    b = a.copy()
    for d, w in zip(GOLAY_DELAYS, GOLAY_WEIGHTS):
        b_delayed = np.concatenate((np.zeros(d, dtype=np.int64), b[:-d]))
        a, b = w * a + b_delayed, w * a - b_delayed

    # the output for the window starting at n leaves after the last chip, 127 chips later
    return a[127:], b[127:]


def round_output(c):
    return np.clip((c + 4) >> 3, -2048, 2047)


def correlate(x):
    """Rounded correlator outputs y[p][kind] as int64 (1921, 2) per polarization."""
    y = []
    for p in range(2):
        outputs = {"a": np.zeros((1921, 2), dtype=np.int64), "b": np.zeros((1921, 2), dtype=np.int64)}
        for c in range(2):
            ca, cb = correlate_efficient(x[p, :, c])
            outputs["a"][:, c] = round_output(ca)
            outputs["b"][:, c] = round_output(cb)
        y.append(outputs)
    return y


# TAP ACCUMULATION

def accumulate_taps(y, segments=SEGMENTS):
    """T[p][t] as int64 (128, 2)."""
    taps = np.zeros((2, 2, 128, 2), dtype=np.int64)
    for p in range(2):
        for r in range(2):
            for j, (kind, sign) in segments.items():
                start = 1024 * r + 128 * j
                window = y[p][kind][start:start + 128]
                for t in range(2):
                    taps[p, t] += COVER[t][r] * sign * window
    return taps


def pack_complex16(value):
    return to_unsigned(int(value[0]), 16) | (to_unsigned(int(value[1]), 16) << 16)


def beat_words(values):
    """Pack values[p][t] (16-bit I/Q) into 128-bit beats: [31:0] 00, [63:32] 01, [95:64] 10, [127:96] 11."""
    count = values.shape[2]
    words = []
    for k in range(count):
        word = 0
        for lane_index, (p, t) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
            word |= pack_complex16(values[p, t, k]) << (32 * lane_index)
        words.append(word)
    return words


def unpack_beats(words):
    values = np.zeros((2, 2, len(words), 2), dtype=np.int64)
    for k, word in enumerate(words):
        for lane_index, (p, t) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
            value = (word >> (32 * lane_index)) & 0xFFFFFFFF
            values[p, t, k] = (signed(value & 0xFFFF, 16), signed(value >> 16, 16))
    return values


# NOISE COVARIANCE

def noise_sums(taps, noise_start):
    s00 = 0
    s11 = 0
    s01 = (0, 0)
    for k in range(noise_start, 128):
        for t in range(2):
            t0 = tuple(int(v) for v in taps[0, t, k])
            t1 = tuple(int(v) for v in taps[1, t, k])
            s00 += abs2(t0)
            s11 += abs2(t1)
            s01 = cadd(s01, cmul(t0, conj(t1)))
    for v in (s00, s11) + s01:
        assert fits(v, 40)
    return s00, s11, s01


def noise_covariance_raw(taps, noise_start, fft_shift):
    """Rn = (r00, r11, r01_i, r01_q) before the 34-bit saturation."""
    s00, s11, s01 = noise_sums(taps, noise_start)
    recip = RECIP[128 - noise_start]
    shift = 7 + 2 * fft_shift
    return tuple(rnd(v * recip, shift) for v in (s00, s11, s01[0], s01[1]))


def noise_covariance(taps, noise_start, fft_shift):
    return tuple(sat(v, 34) for v in noise_covariance_raw(taps, noise_start, fft_shift))


def loading_delta(loading):
    return loading << 12


# FFT STAND-IN

def fft_unsaturated(taps, fft_shift):
    """2^-FFT_SHIFT * DFT512 of the taps, rounded half-up in float64, as int64 (2, 2, 512, 2)."""
    bins = np.zeros((2, 2, 512, 2), dtype=np.int64)
    for p in range(2):
        for t in range(2):
            spectrum = np.fft.fft(taps[p, t, :, 0] + 1j * taps[p, t, :, 1], 512) * 2.0 ** -fft_shift
            for c, part in enumerate((spectrum.real, spectrum.imag)):
                # A value within float error of a half integer is an exact tie (bins 0, 128, 256, 384),
                # so it is snapped before rounding to keep the vectors independent of the FFT library.
                doubled = np.round(2.0 * part)
                part = np.where(np.abs(2.0 * part - doubled) < 1e-6, doubled / 2.0, part)
                bins[p, t, :, c] = np.floor(part + 0.5).astype(np.int64)
    return bins


def fft_standin(taps, fft_shift):
    return np.clip(fft_unsaturated(taps, fft_shift), -32768, 32767)


# SMOOTHING

def smooth(bins):
    total = np.roll(bins, 1, axis=2) + 2 * bins + np.roll(bins, -1, axis=2)
    return (total + 2) >> 2


# FIELD PROCESSING

def bin_matrix(values, b):
    return [[(int(values[p, t, b, 0]), int(values[p, t, b, 1])) for t in range(2)] for p in range(2)]


def weights(smoothed, rn, delta):
    return [lane(bin_matrix(smoothed, b), rn, delta) for b in range(512)]


def process_field(beats, noise_start, loading, fft_shift):
    x = beats_to_samples(beats)
    y = correlate(x)
    taps = accumulate_taps(y)
    rn = noise_covariance(taps, noise_start, fft_shift)
    bins = fft_standin(taps, fft_shift)
    smoothed = smooth(bins)
    delta = loading_delta(loading)
    return {
        "x": x,
        "y": y,
        "taps": taps,
        "tap_words": beat_words(taps),
        "rn": rn,
        "bins": bins,
        "bin_words": beat_words(bins),
        "smoothed": smoothed,
        "delta": delta,
        "weights": weights(smoothed, rn, delta),
    }
