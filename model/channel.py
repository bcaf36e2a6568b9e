"""Synthetic occasions: CSI-RS of several cells through multipath, noise and 16-bit tones."""

from dataclasses import dataclass, field

import numpy as np

import wildebeest_model as model

SAMPLES_PER_SYMBOL = 4096


def tap_delay(taps, stride):
    """Delay in samples of a path that lands at the given tap of a resource."""
    return taps * SAMPLES_PER_SYMBOL / (model.SIZE * stride)


@dataclass
class Path:
    power_db: float
    delay: float


@dataclass
class Transmission:
    n_id: int
    start: int
    stride: int
    count: int
    power_db: float
    paths: list = field(default_factory=lambda: [Path(0.0, 0.0)])

    @property
    def tones(self):
        return self.start + self.stride * np.arange(self.count)


def channel(paths, tones, rng):
    """Frequency response on the given tones, total power one."""
    gains = np.array([10 ** (path.power_db / 10) for path in paths])
    gains = np.sqrt(gains / gains.sum())
    phases = rng.uniform(0, 2 * np.pi, len(paths))
    response = np.zeros(len(tones), dtype=complex)
    for gain, phase, path in zip(gains, phases, paths):
        response += gain * np.exp(1j * (phase - 2 * np.pi * tones * path.delay / SAMPLES_PER_SYMBOL))
    return response


class Occasion:
    def __init__(self, layer, slot, symbol, transmissions, noise_db, seed, data_db=None):
        self.layer = layer
        self.slot = slot
        self.symbol = symbol
        self.transmissions = transmissions
        self.noise_power = 10 ** (noise_db / 10)
        rng = np.random.RandomState(seed)

        self.parts = []
        used = np.zeros(model.TONES, dtype=bool)
        for transmission in transmissions:
            tones = transmission.tones
            a, b = model.reference(transmission.n_id, slot, symbol, transmission.start,
                                   transmission.stride, transmission.count)
            amplitude = np.sqrt(10 ** (transmission.power_db / 10))
            part = np.zeros(model.TONES, dtype=complex)
            part[tones] = amplitude * channel(transmission.paths, tones, rng) * (a + 1j * b) / np.sqrt(2)
            self.parts.append(part)
            used[tones] = True

        self.data = np.zeros(model.TONES, dtype=complex)
        if data_db is not None and transmissions:
            tones = np.flatnonzero(~used)
            qpsk = (rng.choice([-1, 1], len(tones)) + 1j * rng.choice([-1, 1], len(tones))) / np.sqrt(2)
            amplitude = np.sqrt(10 ** (data_db / 10))
            self.data[tones] = amplitude * channel(transmissions[0].paths, tones, rng) * qpsk

        scale = np.sqrt(self.noise_power / 2)
        self.noise = scale * (rng.standard_normal(model.TONES) + 1j * rng.standard_normal(model.TONES))

    def tones(self, parts=None, noise=True, data=True):
        """Quantized tones (I, Q) as int64, from the chosen transmissions."""
        total = np.zeros(model.TONES, dtype=complex)
        for number, part in enumerate(self.parts):
            if parts is None or number in parts:
                total += part
        if noise:
            total += self.noise
        if data:
            total += self.data
        tone_i = np.clip(np.rint(total.real), -32768, 32767).astype(np.int64)
        tone_q = np.clip(np.rint(total.imag), -32768, 32767).astype(np.int64)
        return tone_i, tone_q
