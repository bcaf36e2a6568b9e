#!/usr/bin/env python3
"""Self-test of the reference model and of the committed cases."""

import argparse
import math
import sys

import numpy as np

import case_files
import leakage
import make_cases
import wildebeest_model as model

FAULTS = ("gold", "lut", "tone", "leak", "code", "sinr", "mirror")


# Gold sequence by state vectors and jump-ahead, written apart from model.gold

def step_x1(state):
    return (state >> 1) | (((state >> 3) ^ state) & 1) << 30


def step_x2(state):
    return (state >> 1) | (((state >> 3) ^ (state >> 2) ^ (state >> 1) ^ state) & 1) << 30


def apply(matrix, vector):
    result = 0
    for bit in range(31):
        if (vector >> bit) & 1:
            result ^= matrix[bit]
    return result


def matrix_power(step, exponent):
    result = [1 << bit for bit in range(31)]
    base = [step(1 << bit) for bit in range(31)]
    while exponent:
        if exponent & 1:
            result = [apply(base, column) for column in result]
        base = [apply(base, column) for column in base]
        exponent >>= 1
    return result


JUMP_X1 = matrix_power(step_x1, model.NC)
JUMP_X2 = matrix_power(step_x2, model.NC)


def gold_by_jump(init, length):
    x1 = apply(JUMP_X1, 1)
    x2 = apply(JUMP_X2, init)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = step_x1(x1)
        x2 = step_x2(x2)
    return bits


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# Tests

def test_gold():
    for n_id, slot, symbol in [(0, 0, 0), (17, 7, 4), (511, 80, 6), (1023, 159, 13)]:
        init = model.c_init(n_id, slot, symbol)
        check(model.gold(init, 1534) == gold_by_jump(init, 1534), f"Gold sequences differ for c_init {init}")

    # LTE Toolbox reference, ltePRBS, examples (same generator as TS 38.211, 5.2.1)
    check(model.gold(162, 4) == [1, 0, 1, 1], "c_init 162 does not start 1 0 1 1")
    check(model.gold(0, 5) == [0] * 5, "c_init 0 does not start with five zeros")


def test_c_init():
    check(model.c_init(0, 0, 0) == 1024, "c_init(0, 0, 0)")
    check(model.c_init(1, 0, 0) == 3 * 1024 + 1, "c_init(1, 0, 0)")
    check(model.c_init(1023, 159, 13) == (1024 * 2240 * 2047 + 1023) % 2**31, "c_init wraps modulo 2^31")
    check(model.c_init(1023, 159, 13) == 400360447, "c_init(1023, 159, 13)")


def test_descrambler():
    item = model.MapEntry(enable=1, n_id=300, start=5, stride12=0, count=100)
    a, b = model.reference(item.n_id, 3, 2, item.start, item.stride, item.count)
    tone_i = np.zeros(model.TONES, dtype=np.int64)
    tone_q = np.zeros(model.TONES, dtype=np.int64)
    tones = item.start + 4 * np.arange(item.count)
    tone_i[tones] = 1000 * a - 700 * b
    tone_q[tones] = 1000 * b + 700 * a
    _, _, _, e_re, e_im = model.estimates(tone_i, tone_q, item, 3, 2)
    check(np.all(e_re == 2000) and np.all(e_im == 1400), "y (a - jb) of a tone (1000 + 700j)(a + jb)")


def test_twiddles():
    check(model.TWIDDLE_RE[0] == 2**22 and model.TWIDDLE_IM[0] == 0, "W(0)")
    check(model.TWIDDLE_RE[64] == 0 and model.TWIDDLE_IM[64] == 2**22, "W(64)")
    check(model.TWIDDLE_RE[32] == 2965821 and model.TWIDDLE_IM[32] == 2965821, "W(32)")
    for k in range(128):
        for value in (2**22 * math.cos(2 * math.pi * k / 256), 2**22 * math.sin(2 * math.pi * k / 256)):
            distance = abs(abs(value) % 1 - 0.5)
            check(distance > 1e-6, f"twiddle {k} lies too near a rounding tie")


def random_estimates(rng, count=256, scale=60000):
    real = np.zeros(model.SIZE, dtype=np.int64)
    imag = np.zeros(model.SIZE, dtype=np.int64)
    real[:count] = rng.randint(-scale, scale + 1, count)
    imag[:count] = rng.randint(-scale, scale + 1, count)
    return real << 4, imag << 4


def test_forward():
    rng = np.random.RandomState(1)
    for count in (256, 171, 64, 1):
        real, imag = random_estimates(rng, count)
        out_re, out_im = model.forward(real, imag)
        exact = np.fft.ifft(real + 1j * imag)
        error = np.abs(out_re[model.BITREV] + 1j * out_im[model.BITREV] - exact)
        # Eight roundings of at most half a unit per part, none of them scaled up later
        check(error.max() <= 8 * math.sqrt(0.5), f"forward differs from the DFT by {error.max():.2f} with N = {count}")


def test_round_trip():
    rng = np.random.RandomState(2)
    errors = []
    for _ in range(20):
        real, imag = random_estimates(rng)
        out_re, out_im = model.inverse(*model.forward(real, imag))
        errors.append(np.concatenate([out_re - real, out_im - imag]))
    errors = np.concatenate(errors)

    # The forward leaves about one unit of rounding per tap, half up and so
    # slightly biased, and the unscaled inverse adds 256 taps. Errors of some
    # tens of Q.4 units are therefore normal. A wrong index or twiddle gives
    # errors near full scale (2^20).
    check(np.abs(errors).max() <= 256, f"forward then inverse is off by {np.abs(errors).max()} Q.4 units")
    check(errors.std() <= 16, f"forward then inverse has an rms error of {errors.std():.1f} Q.4 units")


def test_db():
    check(model.LOG_TABLE[0] == 0 and model.LOG_TABLE[128] == 150 and model.LOG_TABLE[255] == 255, "lut ends")
    check(all(b >= a for a, b in zip(model.LOG_TABLE, model.LOG_TABLE[1:])), "lut not monotonic")
    for f in range(256):
        check(abs(model.LOG_TABLE[f] - 256 * math.log2(1 + f / 256)) <= 0.5, f"lut[{f}]")
    check(model.log2_q8(1) == 0 and model.log2_q8(2) == 256 and model.log2_q8(3) == 406, "L(1), L(2), L(3)")
    check(model.db_q8(256) == 771, "db(256)")
    rng = np.random.RandomState(3)
    samples = list(range(1, 4096)) + [int(x) for x in rng.randint(1, 2**62, 2000)] + [2**55 - 1]
    for x in samples:
        error = model.log2_q8(x) - 256 * math.log2(x)
        check(-2.0 < error <= 0.5, f"L({x}) is off by {error:.2f}")
        # 771/256 is 0.047% above 10 log10(2), on top of two L units and the output rounding
        db_error = model.db_q8(model.log2_q8(x)) / 256 - 10 * math.log10(x)
        check(abs(db_error) < 0.00047 * 10 * math.log10(x) + 0.03, f"db(L({x})) is off by {db_error:.3f} dB")
    check(model.rsrp_db(0) == -32768 and model.sinr_db(0, 5) == -32768, "zero rsrp_lin")
    check(model.rsrp_db(2**55) == 32767, "rsrp saturates")


def test_filter():
    for k in list(range(16)) + [17, 19]:
        a = model.FILTER_COEFFICIENTS[k & 3] / 2**15 / 2 ** (k >> 2)
        check(abs(a - 2 ** (-k / 4)) < 1e-4, f"coefficient for k = {k}")
    state = model.filter_step(0, 1000, 4, False)
    check(state == 1000 << 8, "first measurement sets F = M")
    check(model.filter_step(state, -500, 0, True) == -500 << 8, "k = 0 follows M")
    for code in (4, 8, 15, 12, 14):
        k = model.filter_k(code)
        state = model.filter_step(0, -2000, code, False)
        for _ in range(400):
            state = model.filter_step(state, 3000, code, True)
        check(abs(state - (3000 << 8)) < 2 ** (3 + (k >> 2)), f"k = {k} does not settle on M")
    check(model.filter_output((1 << 23) - 1) == 32767, "report saturates")


# Release 2.1 took k = code for every KCOEF code
RELEASE_21_COEFFICIENTS = (32768, 27554, 23170, 19484)
RELEASE_21_CODES = tuple(code for code in range(16) if code not in (12, 14))
HALVED = {12: (17, 13777), 14: (19, 9742)}


def release21_step(state, measurement, code):
    return state + model.rnd(((measurement << 8) - state) * RELEASE_21_COEFFICIENTS[code & 3], 15 + (code >> 2))


def filter_operands(rng):
    """(F, M) pairs: the corners of Q8.16 and Q8.8, and random ones."""
    states = [-(1 << 23), -(1 << 23) + 1, -1, 0, 1, (1 << 23) - 1]
    measurements = [-32768, -32767, -1, 0, 1, 32767]
    pairs = [(state, measurement) for state in states for measurement in measurements]
    pairs += zip(rng.randint(-(1 << 23), 1 << 23, 5000).tolist(), rng.randint(-32768, 32768, 5000).tolist())
    return pairs


def test_filter_codes():
    check([model.filter_k(code) for code in range(16)] == [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 17, 13, 19, 15],
          "k of the 16 KCOEF codes")

    # Halved coefficient with the shift of codes 12 to 15 (18) against the formula for k (shift 19),
    # over every Mx - F that 24-bit F and 16-bit M give
    for code, (k, half) in HALVED.items():
        full = model.FILTER_COEFFICIENTS[k & 3]
        check(15 + (k >> 2) == 19 and full == 2 * half, f"k = {k} is not c / 2 with a shift of 18")
        for low in range(-(1 << 24), 1 << 24, 1 << 22):
            difference = np.arange(low, low + (1 << 22) + 1, dtype=np.int64)
            halved = model.rnd(difference * half, 18)
            formula = model.rnd(difference * full, 19)
            wrong = np.flatnonzero(halved != formula)
            check(wrong.size == 0, f"k = {k}: c / 2 with shift 18 differs from the formula at Mx - F = "
                                   f"{difference[wrong[0]] if wrong.size else 0}")

    rng = np.random.RandomState(4)
    pairs = filter_operands(rng)
    for code, (k, half) in HALVED.items():
        moved = 0
        for state, measurement in pairs:
            new = model.filter_step(state, measurement, code, True)
            check(new == state + model.rnd(((measurement << 8) - state) * half, 18),
                  f"code {code} from F = {state} with M = {measurement} is not the halved form of k = {k}")
            moved += new != release21_step(state, measurement, code)
        check(moved > len(pairs) // 2, f"code {code} gives release 2.1's F in {len(pairs) - moved} of {len(pairs)} steps")
    for code in RELEASE_21_CODES:
        for state, measurement in pairs:
            check(model.filter_step(state, measurement, code, True) == release21_step(state, measurement, code),
                  f"code {code} from F = {state} with M = {measurement} differs from release 2.1")


def test_filter_registers():
    engine = model.Engine()
    check((engine.kcoef, engine.kcoef_sinr) == (0, 0), "KCOEF or KCOEF_SINR does not reset to 0")
    engine.write(model.ADDRESS_KCOEF_SINR, 0x89ABCDEF)
    check((engine.kcoef, engine.kcoef_sinr) == (0, 0x89ABCDEF), "a KCOEF_SINR write changes KCOEF")
    engine.write(model.ADDRESS_KCOEF, 0x01234567)
    check((engine.kcoef, engine.kcoef_sinr) == (0x01234567, 0x01234567),
          "a KCOEF write leaves KCOEF_SINR alone")
    engine.write(model.ADDRESS_KCOEF_SINR, 0xE0C0A000)
    fields = [(7, 0), (6, 0), (5, 0), (4, 10), (3, 0), (2, 12), (1, 0), (0, 14)]
    check([engine.layer_codes(layer) for layer in range(8)] == fields, "layer fields of KCOEF and KCOEF_SINR")
    before = [engine.kcoef, engine.kcoef_sinr, engine.enable]
    engine.write(model.ADDRESS_REVISION, 0)
    check([engine.kcoef, engine.kcoef_sinr, engine.enable] == before, "a REVISION write changes a register")
    check(model.REVISION == 0x301, "REVISION is not release 3.1")
    check((model.revision(2), model.revision(1)) == (0x0000_0301, 0x0001_0301),
          "REVISION of the two-lane block or of derivative L1")

    # Two occasions of one resource on layer 5, which has code 2 for F_rsrp and code 12 for F_sinr
    item = model.MapEntry(enable=1, n_id=90, start=1, count=256, delay=16, threshold=3, layer=5)
    for index in range(model.MEASURED_ENTRIES):
        word = (item if index == 7 else model.MapEntry()).encode()
        engine.write(model.ADDRESS_MAP + 2 * index, word & 0xFFFFFFFF)
        engine.write(model.ADDRESS_MAP + 2 * index + 1, word >> 32)
    engine.write(model.ADDRESS_CTRL, 1)
    rng = np.random.RandomState(5)
    reports = []
    for slot, amplitude in [(2, 3000), (3, 600)]:
        a, b = model.reference(item.n_id, slot, 0, item.start, item.stride, item.count)
        tones = item.start + 4 * np.arange(item.count)
        tone_i = rng.randint(-40, 41, model.TONES)
        tone_q = rng.randint(-40, 41, model.TONES)
        tone_i[tones] += amplitude * a
        tone_q[tones] += amplitude * b
        reports += engine.occasion(tone_i, tone_q, 5, slot, 0)
    check([report.first for report in reports] == [True, False], "resource 7 is not measured once an occasion")
    first, second = reports
    expected = (model.filter_step(first.rsrp_now << 8, second.rsrp_now, 2, True),
                model.filter_step(first.sinr_now << 8, second.sinr_now, 12, True))
    check((engine.f_rsrp[7], engine.f_sinr[7]) == expected,
          "F_rsrp and F_sinr are not filtered with their own codes (2 and 12)")


def test_map_entry():
    item = model.MapEntry(enable=1, cancel=1, n_id=1023, start=2047, stride12=1, count=256, delay=128,
                          guard=63, threshold=7, layer=7, group=15, reserved=0x1FF)
    check(model.MapEntry.decode(item.encode()) == item, "encode and decode")
    check(item.encode() == 0xFFFF_FFFF_FFFF_FFFF, "all fields at their maxima fill 64 bits")
    edges = [(dict(delay=120, guard=8), True), (dict(delay=121, guard=8), False),
             (dict(start=1027, count=256), True), (dict(start=1028, count=256), False),
             (dict(start=7, stride12=1, count=171), True), (dict(start=8, stride12=1, count=171), False),
             (dict(enable=0), False)]
    for fields, valid in edges:
        values = dict(enable=1, start=0, count=1, delay=1, guard=0)
        values.update(fields)
        check(model.MapEntry(**values).valid == valid, f"valid rule for {fields}")


def test_order():
    engine = model.Engine()
    for index in range(model.MEASURED_ENTRIES):
        item = model.MapEntry()
        if index in (3, 5, 8, 10, 12):
            item = model.MapEntry(enable=1, cancel=int(index != 12), start=index, count=10,
                                  delay=8, layer=1, group=2 if index < 10 else 1)
        word = item.encode()
        engine.write(model.ADDRESS_MAP + 2 * index, word & 0xFFFFFFFF)
        engine.write(model.ADDRESS_MAP + 2 * index + 1, word >> 32)
    check([index for index, _, _ in engine.schedule(1)] == [3, 5, 8, 10, 12], "no history, index order")

    for index, rsrp in [(3, 100), (5, 300), (8, 300), (10, 50), (12, 900)]:
        engine.history_valid[index] = True
        engine.f_rsrp[index] = rsrp
    order = [(index, cancel) for index, _, cancel in engine.schedule(1)]
    check(order == [(10, True), (5, True), (3, False), (8, False), (12, False)],
          f"leaders first in group order, lower index on a tie, then index order: {order}")

    engine.write(model.ADDRESS_MAP + 2 * 10, model.MapEntry().encode() & 0xFFFFFFFF)
    check(not engine.history_valid[10], "a map write clears the valid bit")


def test_cancellation():
    item = model.MapEntry(enable=1, n_id=44, start=0, count=256, delay=16, threshold=3)
    a, b = model.reference(item.n_id, 1, 1, 0, 4, 256)
    tones = 4 * np.arange(256)
    response = 4000 * np.exp(-2j * np.pi * np.arange(256) * 3 / 256 + 0.3j)
    signal = response * (a + 1j * b)
    tone_i = np.zeros(model.TONES, dtype=np.int64)
    tone_q = np.zeros(model.TONES, dtype=np.int64)
    tone_i[tones] = np.rint(signal.real)
    tone_q[tones] = np.rint(signal.imag)
    others = np.setdiff1d(np.arange(model.TONES), tones)
    tone_i[others] = 1234
    model.measure_resource(tone_i, tone_q, item, 1, 1, True)
    residual = np.hypot(tone_i[tones], tone_q[tones])
    check(residual.max() <= 4, f"an integer-delay path leaves {residual.max():.1f} after cancellation")
    check(np.all(tone_i[others] == 1234), "tones outside the resource were touched")


def test_cases(fault):
    folders = sorted(path for path in make_cases.CASES.iterdir() if (path / "meta.hex").exists()) \
        if make_cases.CASES.is_dir() else []
    check(folders, f"no cases under {make_cases.CASES}")
    misses = []
    for folder in folders:
        for path in folder.glob("*.hex"):
            check(path.read_text().startswith(case_files.HEADER), f"{path} has no generator line")
        data = case_files.read_case(folder)
        if fault == "tone":
            tone_i = data.occasions[0][0]
            tone_i[8] ^= 1 << 14
        engine = model.Engine()
        for address, value in data.setup:
            engine.write(address, value)
        reports = []
        for number, (tone_i, tone_q, layer, slot, symbol) in enumerate(data.occasions):
            for occasion, address, value in data.writes:
                if occasion == number:
                    engine.write(address, value)
            reports += [report.word for report in engine.occasion(tone_i, tone_q, layer, slot, symbol)]
        if reports != data.reports:
            misses.append(f"{folder.name}: reports differ")
        if data.taps and engine.tap_store != data.taps:
            misses.append(f"{folder.name}: taps differ")
        history = [engine.history_word(index) for index in range(model.MEASURED_ENTRIES)]
        if data.history and history != data.history:
            misses.append(f"{folder.name}: history differs")
    check(not misses, ", ".join(misses))


def test_leak(fault):
    case = make_cases.build(["leak_half_tap"])[0]
    for number, occasion in enumerate(case.occasions):
        tone_i, tone_q = occasion.tones(parts=[], data=False)
        for report in case.reports[number]:
            item = case.entries[report.index]
            noise = model.measure_resource(tone_i.copy(), tone_q.copy(), item, occasion.slot,
                                           occasion.symbol, False)
            error = 10 * math.log10(report.measurement.floor / noise.floor)
            guard = item.guard + 4 if fault == "leak" else item.guard
            bound = leakage.floor_error_db(make_cases.LEAK_SNR_DB, leakage.worst_leak(item.count, guard))
            # A 128-tap floor estimate spreads by 1/sqrt(128), so allow three of those
            spread = 10 * math.log10(1 + 3 / math.sqrt(128))
            check(error <= bound + spread, f"resource {report.index}: floor {error:.2f} dB high, bound {bound:.2f}")


def test_cancel_case():
    case = make_cases.build(["cancel"])[0]
    weak = make_cases.CANCEL_WEAK
    item = case.entries[weak]
    truth = make_cases.expected_rsrp_db(item.count, make_cases.CANCEL_WEAK_DB)
    before = [report for report in case.reports[0] if report.index == weak][0]
    after = [report for report in case.reports[1] if report.index == weak][0]
    check(case.reports[1][0].index == make_cases.CANCEL_STRONG and case.reports[1][0].cancelled,
          "the strong resource leads the second occasion")
    check(abs(after.rsrp_now / 256 - truth) < 2.0, f"weak RSRP {after.rsrp_now / 256:.2f} dB, expected {truth:.2f}")
    check(abs(before.rsrp_now / 256 - truth) > 6.0, "the weak resource was measurable before cancellation")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--break", dest="fault", choices=FAULTS,
                        help="run with a deliberate fault, which must make the test fail")
    args = parser.parse_args()

    if args.fault == "gold":
        serial = model.gold

        def wrong_gold(init, length):
            return serial(init ^ 1, length)
        model.gold = wrong_gold
    if args.fault == "lut":
        model.LOG_TABLE[100] += 1
    if args.fault == "code":
        model.filter_k = lambda code: code
    if args.fault in make_cases.FAULTY_ENGINES:
        model.Engine = make_cases.FAULTY_ENGINES[args.fault]

    tests = [test_gold, test_c_init, test_descrambler, test_twiddles, test_forward, test_round_trip,
             test_db, test_filter, test_filter_codes, test_filter_registers, test_map_entry, test_order,
             test_cancellation, lambda: test_cases(args.fault), lambda: test_leak(args.fault), test_cancel_case]
    names = ["gold", "c_init", "descrambler", "twiddles", "forward", "round_trip", "db", "filter",
             "filter_codes", "filter_registers", "map_entry", "order", "cancellation", "cases", "leak",
             "cancel_case"]
    failed = 0
    for name, test in zip(names, tests):
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"selftest: {len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
