"""Bit-exact model of Wildebeest-MEAS, after *Wildebeest-MEAS specification*."""

import math
from dataclasses import dataclass

import numpy as np

SIZE = 256
MAP_ENTRIES = 128
MEASURED_ENTRIES = 96
TONES = 2048
NC = 1600

ADDRESS_CTRL = 0x001
ADDRESS_KCOEF = 0x002
ADDRESS_KCOEF_SINR = 0x003
ADDRESS_REVISION = 0x004
ADDRESS_CAPTURE = 0x017
ADDRESS_MAP = 0x100

REVISION = 0x0000_0301
VARIANTS = {2: 0, 1: 1}


def revision(lanes=2):
    """REVISION of the block with this many butterfly lanes, the variant in bits 23:16."""
    return VARIANTS[lanes] << 16 | REVISION


FILTER_COEFFICIENTS = (32768, 27554, 23170, 19484)


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def saturate(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev8(t):
    return int(f"{t:08b}"[::-1], 2)


BITREV = np.array([bitrev8(t) for t in range(SIZE)])


# Reference sequence

def c_init(n_id, slot, symbol):
    return ((1 << 10) * (14 * slot + symbol + 1) * (2 * n_id + 1) + n_id) % (1 << 31)


def gold(init, length):
    x1 = [1] + [0] * 30
    x2 = [(init >> i) & 1 for i in range(31)]
    for n in range(NC + length - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + NC] ^ x2[n + NC] for n in range(length)]


def reference(n_id, slot, symbol, start, stride, count):
    """QPSK signs (a, b) of estimates 0 to count-1, each +1 or -1."""
    first = start // stride
    bits = gold(c_init(n_id, slot, symbol), 2 * (first + count))
    pairs = np.array(bits[2 * first:], dtype=np.int64).reshape(count, 2)
    return 1 - 2 * pairs[:, 0], 1 - 2 * pairs[:, 1]


# Twiddles

def round_half_away(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


TWIDDLE_RE = np.array([round_half_away(2**22 * math.cos(2 * math.pi * k / SIZE))
                       for k in range(SIZE // 2)], dtype=np.int64)
TWIDDLE_IM = np.array([round_half_away((2**22) * math.sin(2 * math.pi * k / SIZE))
                       for k in range(SIZE // 2)], dtype=np.int64)


# Transform

def forward(real, imag):
    """Decimation in frequency with 1/2 per stage, natural in, bit-reversed out."""
    real = real.astype(np.int64).copy()
    imag = imag.astype(np.int64).copy()
    for stage in range(8):
        span = 128 >> stage
        upper = np.array([p for p in range(SIZE) if p % (2 * span) < span])
        lower = upper + span
        k = (upper % span) << stage
        w_re = TWIDDLE_RE[k]
        w_im = TWIDDLE_IM[k]

        sum_re = real[upper] + real[lower]
        sum_im = imag[upper] + imag[lower]
        d_re = real[upper] - real[lower]
        d_im = imag[upper] - imag[lower]

        real[upper] = rnd(sum_re, 1)
        imag[upper] = rnd(sum_im, 1)
        real[lower] = rnd(d_re * w_re - d_im * w_im, 23)
        imag[lower] = rnd(d_re * w_im + d_im * w_re, 23)

    limit = 1 << 23
    if np.any(np.abs(real) >= limit) or np.any(np.abs(imag) >= limit):
        raise OverflowError("forward transform left the 24-bit range")
    return real, imag


def inverse(real, imag):
    """Decimation in time without scaling, bit-reversed in, natural out."""
    real = real.astype(np.int64).copy()
    imag = imag.astype(np.int64).copy()
    for stage in range(8):
        span = 1 << stage
        upper = np.array([q for q in range(SIZE) if q % (2 * span) < span])
        lower = upper + span
        k = (upper % span) << (7 - stage)
        w_re = TWIDDLE_RE[k]
        w_im = -TWIDDLE_IM[k]

        b_re = real[lower]
        b_im = imag[lower]
        t_re = rnd(b_re * w_re - b_im * w_im, 22)
        t_im = rnd(b_re * w_im + b_im * w_re, 22)

        a_re = real[upper]
        a_im = imag[upper]
        real[upper] = saturate(a_re + t_re, 24)
        imag[upper] = saturate(a_im + t_im, 24)
        real[lower] = saturate(a_re - t_re, 24)
        imag[lower] = saturate(a_im - t_im, 24)
    return real, imag


# dB conversion

LOG_TABLE = [round_half_away(256 * math.log2(1 + f / 256)) for f in range(256)]


def log2_q8(x):
    if x <= 0:
        return 0
    e = x.bit_length() - 1
    f = (x >> (e - 8)) & 0xFF if e >= 8 else (x << (8 - e)) & 0xFF
    return 256 * e + LOG_TABLE[f]


def db_q8(log_value):
    return (log_value * 771 + 128) >> 8


def rsrp_db(rsrp_lin):
    if rsrp_lin == 0:
        return -32768
    return saturate(db_q8(log2_q8(rsrp_lin)), 16)


def sinr_db(rsrp_lin, floor):
    if rsrp_lin == 0:
        return -32768
    return saturate(db_q8(log2_q8(rsrp_lin) - log2_q8(floor) - 2048), 16)


# Layer-3 filter

def filter_k(code):
    """k of a filter code. Codes 12 and 14, which the network never sends, carry fc17 and fc19."""
    return {12: 17, 14: 19}.get(code, code)


def filter_step(state, measurement, code, valid):
    target = measurement << 8
    if not valid:
        return target
    k = filter_k(code)
    return state + rnd((target - state) * FILTER_COEFFICIENTS[k & 3], 15 + (k >> 2))


def filter_output(state):
    return saturate(rnd(state, 8), 16)


# Resource map

@dataclass
class MapEntry:
    enable: int = 0
    cancel: int = 0
    n_id: int = 0
    start: int = 0
    stride12: int = 0
    count: int = 1
    delay: int = 1
    guard: int = 0
    threshold: int = 0
    layer: int = 0
    group: int = 0
    reserved: int = 0

    @property
    def stride(self):
        return 12 if self.stride12 else 4

    @property
    def valid(self):
        return (self.enable == 1
                and self.delay + self.guard <= 128
                and self.start + self.stride * (self.count - 1) <= TONES - 1)

    def encode(self):
        return (self.enable
                | self.cancel << 1
                | self.n_id << 2
                | self.start << 12
                | self.stride12 << 23
                | (self.count - 1) << 24
                | (self.delay - 1) << 32
                | self.guard << 39
                | self.threshold << 45
                | self.layer << 48
                | self.group << 51
                | self.reserved << 55)

    @classmethod
    def decode(cls, word):
        return cls(enable=word & 1,
                   cancel=(word >> 1) & 1,
                   n_id=(word >> 2) & 0x3FF,
                   start=(word >> 12) & 0x7FF,
                   stride12=(word >> 23) & 1,
                   count=((word >> 24) & 0xFF) + 1,
                   delay=((word >> 32) & 0x7F) + 1,
                   guard=(word >> 39) & 0x3F,
                   threshold=(word >> 45) & 7,
                   layer=(word >> 48) & 7,
                   group=(word >> 51) & 0xF,
                   reserved=(word >> 55) & 0x1FF)


# One resource

@dataclass
class Measurement:
    index: int
    cancelled: bool
    rsrp_lin: int
    floor: int
    taps_re: np.ndarray
    taps_im: np.ndarray
    kept_re: np.ndarray
    kept_im: np.ndarray
    survivors: np.ndarray


def estimates(tone_i, tone_q, entry, slot, symbol):
    a, b = reference(entry.n_id, slot, symbol, entry.start, entry.stride, entry.count)
    tones = entry.start + entry.stride * np.arange(entry.count)
    y_i = tone_i[tones]
    y_q = tone_q[tones]
    return tones, a, b, a * y_i + b * y_q, a * y_q - b * y_i


def measure_resource(tone_i, tone_q, entry, slot, symbol, cancel, index=0):
    """Measure one resource. With cancel set, tone_i and tone_q are cleaned in place."""
    tones, a, b, e_re, e_im = estimates(tone_i, tone_q, entry, slot, symbol)

    work_re = np.zeros(SIZE, dtype=np.int64)
    work_im = np.zeros(SIZE, dtype=np.int64)
    work_re[:entry.count] = e_re << 4
    work_im[:entry.count] = e_im << 4
    work_re, work_im = forward(work_re, work_im)
    taps_re = work_re[BITREV]
    taps_im = work_im[BITREV]

    power = taps_re * taps_re + taps_im * taps_im
    t = np.arange(SIZE)
    window = (t >= 128 - entry.guard) & (t < 256 - entry.guard)
    signal = (t < entry.delay) | (t >= 256 - entry.guard)
    noise_sum = int(power[window].sum())
    floor = noise_sum >> 7
    tau = floor << entry.threshold
    survivors = signal & (power > tau)
    rsrp_lin = int((power[survivors] - floor).sum())
    kept_re = np.where(survivors, taps_re, 0)
    kept_im = np.where(survivors, taps_im, 0)

    if cancel:
        h_re, h_im = inverse(kept_re[BITREV], kept_im[BITREV])
        h_re = h_re[:entry.count]
        h_im = h_im[:entry.count]
        z_re = a * h_re - b * h_im
        z_im = a * h_im + b * h_re
        tone_i[tones] = saturate(tone_i[tones] - rnd(z_re, 5), 16)
        tone_q[tones] = saturate(tone_q[tones] - rnd(z_im, 5), 16)

    return Measurement(index, cancel, rsrp_lin, floor, taps_re, taps_im,
                       kept_re, kept_im, survivors)


def tap_word(re, im):
    return (int(re) & 0xFFFFFFFF) | (int(im) & 0xFFFFFFFF) << 32


def report_word(index, layer, cancelled, first, occasion, sinr, rsrp, rsrp_now):
    return ((index & 0x7F) << 57
            | (layer & 7) << 54
            | int(cancelled) << 53
            | int(first) << 52
            | (occasion & 0xF) << 48
            | (sinr & 0xFFFF) << 32
            | (rsrp & 0xFFFF) << 16
            | (rsrp_now & 0xFFFF))


@dataclass
class Report:
    index: int
    layer: int
    cancelled: bool
    first: bool
    occasion: int
    sinr: int
    rsrp: int
    rsrp_now: int
    sinr_now: int
    measurement: Measurement

    @property
    def word(self):
        return report_word(self.index, self.layer, self.cancelled, self.first,
                           self.occasion, self.sinr, self.rsrp, self.rsrp_now)


# Whole block

class Engine:
    def __init__(self):
        self.map = [None] * MAP_ENTRIES
        self.held_low = 0
        self.enable = 0
        self.kcoef = 0
        self.kcoef_sinr = 0
        self.capture_resource = 0
        self.capture_armed = False
        self.capture_full = False
        self.tap_store = [None] * SIZE
        self.f_rsrp = [0] * MEASURED_ENTRIES
        self.f_sinr = [0] * MEASURED_ENTRIES
        self.history_valid = [False] * MEASURED_ENTRIES
        self.occasion_count = 0
        self.config_errors = 0

    def write(self, address, data):
        if address == ADDRESS_CTRL:
            self.enable = data & 1
        elif address == ADDRESS_KCOEF:
            # A KCOEF write sets the SINR codes as well, so that software written for release 3.0,
            # which never writes KCOEF_SINR, filters both fields with one code as before
            self.kcoef = data & 0xFFFFFFFF
            self.kcoef_sinr = self.kcoef
        elif address == ADDRESS_KCOEF_SINR:
            self.kcoef_sinr = data & 0xFFFFFFFF
        elif address == ADDRESS_CAPTURE:
            self.capture_resource = data & 0x7F
            if (data >> 8) & 1:
                self.capture_armed = True
                self.capture_full = False
        elif ADDRESS_MAP <= address < ADDRESS_MAP + 2 * MAP_ENTRIES:
            index = (address - ADDRESS_MAP) >> 1
            if address & 1:
                self.map[index] = (data & 0xFFFFFFFF) << 32 | self.held_low
            else:
                self.held_low = data & 0xFFFFFFFF
            if index < MEASURED_ENTRIES:
                self.history_valid[index] = False

    def entry(self, index):
        if self.map[index] is None:
            raise ValueError(f"map entry {index} was never written")
        return MapEntry.decode(self.map[index])

    def layer_codes(self, layer):
        """Filter codes of a layer for F_rsrp and F_sinr, as sampled when an occasion starts."""
        return (self.kcoef >> (4 * layer)) & 0xF, (self.kcoef_sinr >> (4 * layer)) & 0xF

    def schedule(self, layer):
        """Scan the map for one occasion. Returns [(index, entry, cancel)] in measurement order."""
        measured = []
        for index in range(MEASURED_ENTRIES):
            entry = self.entry(index)
            if not entry.enable or entry.layer != layer:
                continue
            if not entry.valid:
                self.config_errors = min(self.config_errors + 1, 0xFFFF)
                continue
            measured.append((index, entry))

        leaders = []
        for group in range(1, 16):
            candidates = [index for index, entry in measured
                          if entry.group == group and entry.cancel and self.history_valid[index]]
            if candidates:
                leaders.append(max(candidates, key=lambda i: (self.f_rsrp[i], -i)))

        entries = dict(measured)
        order = [(index, entries[index], True) for index in leaders]
        order += [(index, entry, False) for index, entry in measured if index not in leaders]
        return order

    def occasion(self, tone_i, tone_q, layer, slot, symbol):
        """Measure one occasion. The tone arrays are cleaned in place by cancellation."""
        if not self.enable:
            return []
        number = self.occasion_count & 0xF
        self.occasion_count = (self.occasion_count + 1) & 0xFFFF
        rsrp_code, sinr_code = self.layer_codes(layer)

        reports = []
        for index, entry, cancel in self.schedule(layer):
            result = measure_resource(tone_i, tone_q, entry, slot, symbol, cancel, index)

            if (not cancel and self.capture_armed and not self.capture_full
                    and self.capture_resource == index):
                self.tap_store = [tap_word(re, im) for re, im in zip(result.kept_re, result.kept_im)]
                self.capture_armed = False
                self.capture_full = True

            rsrp_now = rsrp_db(result.rsrp_lin)
            sinr_now = sinr_db(result.rsrp_lin, result.floor)
            first = not self.history_valid[index]
            f_rsrp = filter_step(self.f_rsrp[index], rsrp_now, rsrp_code, not first)
            f_sinr = filter_step(self.f_sinr[index], sinr_now, sinr_code, not first)

            # A missed detection is reported but never enters the filter
            if result.rsrp_lin == 0:
                if not first:
                    f_rsrp = self.f_rsrp[index]
                    f_sinr = self.f_sinr[index]
            else:
                self.f_rsrp[index] = f_rsrp
                self.f_sinr[index] = f_sinr
                self.history_valid[index] = True

            reports.append(Report(index, layer, cancel, first, number,
                                  filter_output(f_sinr),
                                  filter_output(f_rsrp),
                                  rsrp_now, sinr_now, result))
        return reports

    def history_word(self, index):
        """{valid[63], F_sinr[47:24], F_rsrp[23:0]}, F fields zero when not valid."""
        if not self.history_valid[index]:
            return 0
        return (1 << 63
                | (self.f_sinr[index] & 0xFFFFFF) << 24
                | (self.f_rsrp[index] & 0xFFFFFF))
