import argparse
import subprocess
import sys
import pathlib

import numpy as np

import chest_model as cm
import gen_cases

MODEL_DIR = pathlib.Path(__file__).resolve().parent

# segments 1 to 6 of each repetition, for the failing run of the sidelobe check
SEGMENTS_ONE_TO_SIX = {j: cm.REPETITION[j] for j in range(1, 7)}

# largest relative weight error against float64 for bins with cond(A) <= WELL_CONDITIONED
WEIGHT_TOLERANCE = 2e-3
WELL_CONDITIONED = 100.0

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


# GOLAY AND CORRELATOR

def test_golay():
    autocorrelation = np.correlate(cm.GA, cm.GA, "full") + np.correlate(cm.GB, cm.GB, "full")
    sidelobe = int(np.abs(np.delete(autocorrelation, 127)).max())
    check(autocorrelation[127] == 256 and sidelobe == 0,
          f"Ga/Gb complementary: peak {autocorrelation[127]}, sidelobe {sidelobe}")


def test_correlator(results):
    rng = np.random.default_rng(7)
    streams = [rng.integers(-128, 128, 2048), np.full(2048, -128), np.full(2048, 127)]
    for result in results.values():
        streams += [result["x"][p, :, c] for p in range(2) for c in range(2)]
    mismatches = 0
    for stream in streams:
        for direct, efficient in zip(cm.correlate_direct(stream), cm.correlate_efficient(stream)):
            mismatches += not np.array_equal(direct, efficient)
    check(mismatches == 0, f"efficient correlator equals direct on {len(streams)} streams "
                           f"({mismatches} mismatches)")


# STANDARD PAIR

# IEEE 802.11ad-2012, 21.11: Ga128 and Gb128, chip 1 in the most significant bit, 1 for +1
GA128_HEX = "c059cf563fa6cf56c059cf56c05930a9"
GB128_HEX = "3fa630a9c05930a9c059cf56c05930a9"


def chips_from_hex(text):
    value = int(text, 16)
    return np.array([1 if (value >> (127 - m)) & 1 else -1 for m in range(128)], dtype=np.int64)


def test_standard_pair(reverse=False):
    ga = chips_from_hex(GA128_HEX)
    gb = chips_from_hex(GB128_HEX)
    if reverse:
        ga, gb = ga[::-1], gb[::-1]
    check(np.array_equal(cm.GA, ga) and np.array_equal(cm.GB, gb), "model pair equals the standard's Ga128 and Gb128")

    # field of transmit 0 from the typed pair, 40 times, 5 chips late, into receive 0
    table = {"a": ga, "b": gb}
    repetition = np.concatenate([sign * table[kind] for kind, sign in cm.REPETITION])
    field = np.concatenate((repetition, repetition))
    x = np.zeros((2, 2048, 2), dtype=np.int64)
    x[0, 5:, 0] = 40 * field[:2048 - 5]
    taps = cm.accumulate_taps(cm.correlate(x))
    expected = np.zeros_like(taps)
    expected[0, 0, 5, 0] = 128 * 40
    error = int(np.abs(taps - expected).max())
    check(error == 0, f"standard-pair field, one path of 40 at tap 5: taps equal 128 h (largest error {error}, "
                      f"T_00 I at tap 5 is {taps[0, 0, 5, 0]})")


# SIDELOBES

def test_sidelobes(segments, results):
    # unit impulse channel, unrounded correlator sums
    field = cm.field_waveform()
    for t in range(2):
        ca, cb = cm.correlate_direct(field[t])
        zero = np.zeros_like(ca)
        outputs = {"a": np.stack((ca, zero), axis=1), "b": np.stack((cb, zero), axis=1)}
        taps = cm.accumulate_taps([outputs, outputs], segments)[0, :, :, 0]
        peak = int(taps[t, 0])
        rest = taps.copy()
        rest[t, 0] = 0
        sidelobe = int(np.abs(rest).max())
        check(peak == 1024 and sidelobe == 0,
              f"unit path from transmit {t}: peak {peak} (expected 1024), largest other tap {sidelobe}")

    # single_path case through the rounded outputs
    y = results["single_path"]["y"]
    taps = cm.accumulate_taps(y, segments)
    expected = np.zeros_like(taps)
    for p in range(2):
        for t in range(2):
            expected[p, t, 0] = [128 * v for v in gen_cases.SINGLE_PATH_GAINS[p][t]]
    difference = int(np.abs(taps - expected).max())
    check(difference == 0, f"single_path taps equal 128 h at tap 0 and 0 elsewhere (largest error {difference})")


# CASE PROPERTIES

def test_tx1_silent(results):
    taps = results["tx1_silent"]["taps"]
    largest = int(np.abs(taps[:, 1]).max())
    check(largest == 0, f"tx1_silent: taps of transmit 1 exactly 0 (largest {largest})")
    words = results["tx1_silent"]["weights"]
    silent = sum(cm.unpack_weight(word)[1] == ((0, 0, 0, 0), 15) for word in words)
    check(silent == 512, f"tx1_silent: row 1 is the beta <= 0 row in {silent} of 512 bins")


def test_full_scale(results):
    result = results["full_scale"]
    case = gen_cases.CASES["full_scale"]

    # largest correlator output reachable from 8-bit samples
    reachable = 0
    for sequence in (cm.GA, cm.GB):
        plus = int(np.count_nonzero(sequence == 1))
        minus = 128 - plus
        for c in (127 * plus + 128 * minus, -(128 * plus + 127 * minus)):
            reachable = max(reachable, abs(int(cm.round_output(np.array([c]))[0])))
    y_peak = max(int(np.abs(result["y"][p][kind]).max()) for p in range(2) for kind in "ab")
    check(y_peak == reachable,
          f"full_scale: largest |y| {y_peak} equals the largest reachable from 8-bit input ({reachable})")

    t_peak = int(np.abs(result["taps"]).max())
    check(t_peak <= 16384, f"full_scale: max |T| {t_peak} <= 16384")
    raw = cm.noise_covariance_raw(result["taps"], case["noise_start"], case["fft_shift"])
    check(all(cm.fits(v, 34) for v in raw), f"full_scale: Rn {raw} fits 34 bits before saturation")


def test_zero_input(results):
    row = 15 << 48
    words = results["zero_input"]["weights"]
    check(all(word == row | (row << 52) for word in words), "zero_input: every row is mantissa 0, exponent 15")


def test_bins(results):
    for name, result in results.items():
        case = gen_cases.CASES[name]
        unsaturated = cm.fft_unsaturated(result["taps"], case["fft_shift"])
        largest = int(np.abs(unsaturated).max())
        check(np.array_equal(unsaturated, result["bins"]) and largest <= 32767,
              f"{name}: FFT_SHIFT {case['fft_shift']} keeps bins unsaturated (max |H| {largest})")


def test_noise_level(results):
    for name in ("multipath_a", "multipath_b", "multipath_c"):
        case = gen_cases.CASES[name]
        sigma = case["sigma"]

        # tap noise: 8 addends of (128 chips * 2 sigma^2) / 64, plus the output rounding
        tap_variance = 8 * (128 * 2 * sigma ** 2 / 64 + 2 / 12)
        expected = 1024 * 2.0 ** (-2 * case["fft_shift"]) * tap_variance
        r00, r11 = results[name]["rn"][:2]
        check(all(0.7 < r / expected < 1.3 for r in (r00, r11)),
              f"{name}: r00 {r00}, r11 {r11} against {expected:.0f} expected from the noise level")


# WEIGHTS AGAINST FLOAT

def float_weights(h, rn, delta):
    H = np.array([[complex(*h[p][t]) for t in range(2)] for p in range(2)])
    r01 = complex(rn[2], rn[3])
    A = H @ H.conj().T + np.array([[rn[0], r01], [r01.conjugate(), rn[1]]]) + delta * np.eye(2)
    adjugate = np.array([[A[1, 1], -A[0, 1]], [-A[1, 0], A[0, 0]]])
    G = H.conj().T @ adjugate
    rows = []
    for t in range(2):
        beta = (G[t] @ H[:, t]).real
        rows.append(G[t] / beta if beta > 0 else None)
    return rows, np.linalg.cond(A)


def weight_errors(h, rn, delta):
    trace = cm.lane_trace(h, rn, delta)
    reference, condition = float_weights(h, rn, delta)
    errors = []
    for t, (mant, exponent) in enumerate(cm.unpack_weight(trace["word"])):
        if trace["beta"][t] <= 0 or not 0 <= trace["e_raw"][t] <= 15:
            continue
        fixed = np.array([complex(mant[0], mant[1]), complex(mant[2], mant[3])]) * 2.0 ** -(exponent + 13)
        errors.append(np.abs(fixed - reference[t]).max() / np.abs(reference[t]).max())
    return errors, condition


def test_weights(results):
    for name, result in results.items():
        if name == "zero_input":
            continue
        worst = 0.0
        rows = 0
        for b in range(512):
            errors, condition = weight_errors(cm.bin_matrix(result["smoothed"], b), result["rn"], result["delta"])
            if condition <= WELL_CONDITIONED:
                rows += len(errors)
                worst = max([worst] + errors)
        check(worst <= WEIGHT_TOLERANCE,
              f"{name}: weights within {WEIGHT_TOLERANCE} of float64 in {rows} rows (worst {worst:.2e})")


def test_lane_ranges():
    # random magnitudes over every width; the lane asserts each stated width internally
    rng = np.random.default_rng(11)
    worst = 0.0
    rows = 0
    clamped = 0
    for _ in range(3000):
        bits = int(rng.integers(1, 17))
        h = [[tuple(int(v) for v in rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), 2)) for t in range(2)]
             for p in range(2)]
        noise_bits = int(rng.integers(0, 34))
        r00 = int(rng.integers(0, 1 << noise_bits)) if noise_bits else 0
        r11 = int(rng.integers(0, 1 << noise_bits)) if noise_bits else 0
        limit = int(np.sqrt(float(r00) * r11))
        rn = (r00, r11, int(rng.integers(-limit, limit + 1)) // 2, int(rng.integers(-limit, limit + 1)) // 2)
        delta = int(rng.integers(0, 1 << 16)) << 12
        errors, condition = weight_errors(h, rn, delta)
        trace = cm.lane_trace(h, rn, delta)
        clamped += sum(e is not None and not 0 <= e <= 15 for e in trace["e_raw"])
        if condition <= WELL_CONDITIONED:
            rows += len(errors)
            worst = max([worst] + errors)

    # extreme corners
    extreme = [[(-32768, -32768), (-32768, 32767)], [(32767, -32768), (-32768, -32768)]]
    top = (1 << 33) - 1
    for rn in ((top, top, top, top), (top, top, -top - 1, -top - 1), (0, 0, 0, 0)):
        cm.lane(extreme, rn, 65535 << 12)
    check(worst <= WEIGHT_TOLERANCE,
          f"random lane inputs: widths hold, {rows} rows within {WEIGHT_TOLERANCE} of float64 "
          f"(worst {worst:.2e}), {clamped} rows with a clamped exponent")


# GENERATED FILES

def test_regeneration():
    completed = subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--check"],
                               capture_output=True, text=True)
    summary = (completed.stdout.strip().splitlines() or ["no output"])[-1]
    check(completed.returncode == 0, f"gen_cases.py --check: {summary}")


def test_capture_round_trip(results):
    mismatches = 0
    for result in results.values():
        mismatches += not np.array_equal(cm.beats_to_samples(cm.capture_beats(result["x"])), result["x"])
    check(mismatches == 0, f"capture beats unpack to the samples ({mismatches} mismatches)")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutate", choices=["segments", "pair"],
                        help="run the sidelobe check with segments 1 to 6, or the standard-pair check "
                             "with the time-reversed pair, either of which must fail")
    arguments = parser.parse_args()

    results = {name: gen_cases.build_case(name) for name in gen_cases.CASES}
    if arguments.mutate == "segments":
        test_sidelobes(SEGMENTS_ONE_TO_SIX, results)
    elif arguments.mutate == "pair":
        test_standard_pair(reverse=True)
    else:
        test_golay()
        test_standard_pair()
        test_correlator(results)
        test_sidelobes(cm.SEGMENTS, results)
        test_capture_round_trip(results)
        test_tx1_silent(results)
        test_full_scale(results)
        test_zero_input(results)
        test_bins(results)
        test_noise_level(results)
        test_weights(results)
        test_lane_ranges()
        test_regeneration()

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
