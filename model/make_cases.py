#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/ from the reference model."""

import argparse
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

import case_files
import channel
import leakage
import wildebeest_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
NOISE_DB = 40.0


@dataclass
class Case:
    name: str
    entries: dict
    occasions: list
    kcoef: int = 0
    kcoef_sinr: int = None
    capture: int = None
    check_history: bool = False
    rewrites: dict = field(default_factory=dict)
    verify: object = None
    engine_type: type = None
    engine: model.Engine = None
    reports: list = field(default_factory=list)
    cleaned: list = field(default_factory=list)

    def setup(self):
        writes = []
        for index in sorted(set(range(model.MEASURED_ENTRIES)) | set(self.entries)):
            word = self.entries.get(index, model.MapEntry()).encode()
            writes.append((model.ADDRESS_MAP + 2 * index, word & 0xFFFFFFFF))
            writes.append((model.ADDRESS_MAP + 2 * index + 1, word >> 32))
        writes.append((model.ADDRESS_KCOEF, self.kcoef))
        if self.kcoef_sinr is not None:
            writes.append((model.ADDRESS_KCOEF_SINR, self.kcoef_sinr))
        if self.capture is not None:
            writes.append((model.ADDRESS_CAPTURE, 1 << 8 | self.capture))
        writes.append((model.ADDRESS_CTRL, 1))
        return writes

    def run(self):
        self.engine = (self.engine_type or model.Engine)()
        for address, data in self.setup():
            self.engine.write(address, data)
        self.reports = []
        self.cleaned = []
        for number, occasion in enumerate(self.occasions):
            for address, data in self.rewrites.get(number, []):
                self.engine.write(address, data)
            tone_i, tone_q = occasion.tones()
            self.reports.append(self.engine.occasion(tone_i, tone_q, occasion.layer,
                                                     occasion.slot, occasion.symbol))
            self.cleaned.append((tone_i, tone_q))
        if self.verify:
            self.verify(self)
        return self

    def data(self):
        occasions = [(*occasion.tones(), occasion.layer, occasion.slot, occasion.symbol)
                     for occasion in self.occasions]
        words = [report.word for reports in self.reports for report in reports]
        taps = self.engine.tap_store if self.capture is not None else []
        if taps and taps[0] is None:
            raise RuntimeError(f"{self.name}: capture was armed but never taken")
        history = []
        if self.check_history:
            history = [self.engine.history_word(index) for index in range(model.MEASURED_ENTRIES)]
        writes = [(number, address, data) for number in sorted(self.rewrites)
                  for address, data in self.rewrites[number]]
        return case_files.CaseData(self.setup(), occasions, words, taps, history, writes)


def entry(n_id, start, stride, count, delay, guard, threshold, layer, group=0, cancel=0, enable=1):
    return model.MapEntry(enable=enable, cancel=cancel, n_id=n_id, start=start,
                          stride12=int(stride == 12), count=count, delay=delay, guard=guard,
                          threshold=threshold, layer=layer, group=group)


def transmission(item, power_db, paths):
    """A cell sending on the tones of a map entry, paths given in taps of that entry."""
    return channel.Transmission(item.n_id, item.start, item.stride, item.count, power_db,
                                [channel.Path(power, channel.tap_delay(taps, item.stride))
                                 for power, taps in paths])


# Cases

def basic():
    entries = {
        0: entry(17, 0, 4, 256, 64, 4, 3, layer=0),
        1: entry(301, 1, 4, 200, 32, 8, 2, layer=0),
        2: entry(1000, 1026, 4, 64, 16, 2, 4, layer=0),
        3: entry(55, 3, 4, 128, 32, 4, 3, layer=1),
        5: entry(56, 3, 4, 128, 32, 4, 3, layer=0, enable=0),
    }
    cells = [(0, 60, [(0, 3), (-6, 10.3), (-12, 25.7)]),
             (1, 50, [(0, 0), (-3, 5.5)]),
             (2, 65, [(0, 1)])]
    occasions = []
    for number, (slot, symbol) in enumerate([(7, 4), (8, 4)]):
        transmissions = [transmission(entries[index], power, paths) for index, power, paths in cells]
        occasions.append(channel.Occasion(0, slot, symbol, transmissions, NOISE_DB,
                                          seed=100 + number, data_db=55))
    return Case("basic", entries, occasions, kcoef=4, check_history=True)


CANCEL_STRONG = 9
CANCEL_WEAK = 4
CANCEL_STRONG_DB = 70.0
CANCEL_WEAK_DB = 50.0


def cancel_transmissions(entries):
    strong = transmission(entries[CANCEL_STRONG], CANCEL_STRONG_DB, [(0, 2), (-4, 7.4), (-10, 15.5)])
    weak = transmission(entries[CANCEL_WEAK], CANCEL_WEAK_DB, [(0, 4), (-3, 11)])
    return [strong, weak]


def cancel():
    entries = {
        CANCEL_WEAK: entry(731, 2, 4, 240, 48, 4, 3, layer=2, group=3, cancel=1),
        CANCEL_STRONG: entry(200, 2, 4, 240, 48, 4, 3, layer=2, group=3, cancel=1),
    }
    occasions = [channel.Occasion(2, slot, 9, cancel_transmissions(entries), NOISE_DB,
                                  seed=200 + number, data_db=60)
                 for number, slot in enumerate([20, 21, 22])]
    return Case("cancel", entries, occasions, kcoef=4 << 8, check_history=True)


def stride12():
    entries = {
        10: entry(402, 0, 12, 171, 96, 8, 3, layer=3),
        11: entry(403, 5, 12, 100, 32, 4, 2, layer=3),
        12: entry(404, 1400, 12, 54, 20, 2, 5, layer=3),
        13: entry(405, 7, 12, 171, 64, 6, 3, layer=3),
    }
    cells = [(10, 55, [(0, 5), (-5, 40.5)]),
             (11, 48, [(0, 0.25), (-2, 3)]),
             (12, 62, [(0, 12)]),
             (13, 52, [(-1, 1.5), (0, 20), (-6, 47.2)])]
    occasions = []
    for number, (slot, symbol) in enumerate([(40, 0), (41, 13)]):
        transmissions = [transmission(entries[index], power, paths) for index, power, paths in cells]
        occasions.append(channel.Occasion(3, slot, symbol, transmissions, NOISE_DB, seed=300 + number))
    return Case("stride12", entries, occasions, kcoef=8 << 12)


LEAK_GUARDS = (0, 4, 8)
LEAK_SNR_DB = 20.0


def leak_entries():
    entries = {}
    for number, guard in enumerate(LEAK_GUARDS):
        entries[20 + number] = entry(77, 0, 4, 256, 32, guard, 3, layer=4)
        entries[23 + number] = entry(78, 2, 12, 171, 32, guard, 3, layer=4)
    return entries


def leak_half_tap():
    entries = leak_entries()
    occasions = []
    for number, slot in enumerate([60, 61]):
        transmissions = [transmission(entries[20], NOISE_DB + LEAK_SNR_DB, [(0, 0.5)]),
                         transmission(entries[23], NOISE_DB + LEAK_SNR_DB, [(0, 0.5)])]
        occasions.append(channel.Occasion(4, slot, 2, transmissions, NOISE_DB, seed=400 + number))
    return Case("leak_half_tap", entries, occasions)


CAPTURED = 32


def capture():
    entries = {
        30: entry(600, 3, 4, 256, 40, 6, 2, layer=5),
        31: entry(601, 2, 12, 150, 64, 4, 3, layer=5),
        CAPTURED: entry(602, 1, 4, 128, 40, 6, 2, layer=5),
    }
    cells = [(30, 58, [(0, 1.5), (-2, 6), (-8, 20.25)]),
             (31, 52, [(0, 9)]),
             (CAPTURED, 60, [(-2, -1.5), (0, 2), (-5, 9.5), (-9, 33)])]
    occasions = []
    for number, (slot, symbol) in enumerate([(90, 5), (91, 5)]):
        transmissions = [transmission(entries[index], power, paths) for index, power, paths in cells]
        occasions.append(channel.Occasion(5, slot, symbol, transmissions, NOISE_DB, seed=500 + number))
    return Case("capture", entries, occasions, kcoef=8 << 20, capture=CAPTURED)


def workload():
    entries = {
        40: entry(811, 0, 4, 256, 64, 4, 3, layer=6, group=1, cancel=1),
        41: entry(812, 0, 4, 256, 64, 4, 3, layer=6, group=1, cancel=1),
        42: entry(813, 2, 12, 170, 48, 8, 3, layer=6, group=2, cancel=1),
        43: entry(814, 2, 12, 170, 48, 8, 3, layer=6, group=2, cancel=1),
        44: entry(815, 1, 4, 256, 96, 8, 3, layer=6),
        45: entry(816, 3, 4, 128, 32, 4, 2, layer=6),
        46: entry(817, 6, 12, 160, 64, 4, 3, layer=6),
        47: entry(818, 1, 4, 256, 96, 8, 3, layer=6),
        48: entry(819, 10, 12, 150, 128, 0, 4, layer=6),
        49: entry(1023, 515, 4, 64, 16, 4, 3, layer=6),
    }
    cells = [(40, 80, [(0, 1), (-3, 4.6), (-9, 30)]),
             (41, 58, [(0, 6), (-2, 14.5)]),
             (42, 48, [(0, 3.5)]),
             (43, 68, [(0, 0.5), (-6, 22)]),
             (44, 60, [(0, 2), (-4, 50), (-8, 81.3)]),
             (45, 55, [(0, 7)]),
             (46, 57, [(0, 1), (-3, 2.5)]),
             (47, 54, [(0, 0), (-1, 8)]),
             (48, 52, [(0, 60), (-2, 126.5)]),
             (49, 93, [(0, 3), (-3, 9)])]
    occasions = []
    for number, (slot, symbol) in enumerate([(156, 12), (157, 12), (158, 13), (159, 13)]):
        transmissions = [transmission(entries[index], power, paths) for index, power, paths in cells]
        occasions.append(channel.Occasion(6, slot, symbol, transmissions, NOISE_DB,
                                          seed=600 + number, data_db=62))
    return Case("workload", entries, occasions, kcoef=4 << 24, check_history=True)


def config_errors():
    entries = {
        50: entry(900, 0, 4, 256, 120, 8, 3, layer=7),
        51: entry(901, 1, 4, 256, 121, 8, 3, layer=7),
        52: entry(902, 1100, 4, 256, 32, 4, 3, layer=7),
        53: entry(903, 1027, 4, 256, 32, 4, 3, layer=7),
        54: entry(904, 100, 12, 171, 32, 4, 3, layer=7),
        55: entry(905, 1100, 4, 256, 121, 8, 3, layer=7, enable=0),
        56: entry(906, 1100, 4, 256, 32, 4, 3, layer=6),
        57: entry(907, 2047, 4, 1, 1, 0, 7, layer=7),
        100: entry(908, 2, 4, 256, 32, 4, 3, layer=7),
    }
    cells = [(50, 60, [(0, 0), (-10, 110.5)]),
             (53, 55, [(0, 2)]),
             (57, 55, [(0, 0)])]
    transmissions = [transmission(entries[index], power, paths) for index, power, paths in cells]
    occasions = [channel.Occasion(7, 130, 7, transmissions, NOISE_DB, seed=700)]
    return Case("config_errors", entries, occasions, kcoef=4 << 28)


FILTER_K = (0, 5, 10, 15)


def filter_case():
    entries = {
        60: entry(120, 0, 4, 256, 32, 4, 3, layer=0),
        61: entry(121, 1201, 4, 192, 32, 4, 3, layer=1),
        62: entry(122, 2, 4, 256, 32, 4, 3, layer=2),
        63: entry(123, 3, 4, 256, 32, 4, 3, layer=3),
        64: entry(124, 4, 12, 160, 32, 4, 2, layer=3),
    }
    kcoef = sum(k << (4 * layer) for layer, k in enumerate(FILTER_K))
    fading = np.random.RandomState(800).uniform(-6, 6, size=(3, 4))
    occasions = []
    for round_number in range(3):
        for layer in range(4):
            members = [index for index, item in entries.items() if item.layer == layer]
            transmissions = [transmission(entries[index], 55 + fading[round_number, layer] + 3 * (index - 60),
                                          [(0, 1 + layer), (-5, 9.5)])
                             for index in members]
            occasions.append(channel.Occasion(layer, 10 * round_number + layer, 3, transmissions, NOISE_DB,
                                              seed=810 + 4 * round_number + layer))
    return Case("filter", entries, occasions, kcoef=kcoef, check_history=True)


# Layer codes of KCOEF before and after the rewrite, every code once. Layer 1 goes from fc17 to
# code 13 and layer 3 from code 15 to fc19.
FILTER_CODES = ((0, 12, 2, 15, 4, 10, 6, 8),
                (1, 13, 3, 14, 5, 11, 7, 9))
FILTER_CODES_ROUNDS = (3, 2)
FILTER_CODES_UPDATES = 2
FILTER_HALVED = {12: 13777, 14: 9742}


def kcoef_word(codes):
    return sum(code << (4 * layer) for layer, code in enumerate(codes))


def release21_step(state, measurement, code):
    target = measurement << 8
    return state + model.rnd((target - state) * model.FILTER_COEFFICIENTS[code & 3], 15 + (code >> 2))


def layer_code(word, layer):
    return (word >> (4 * layer)) & 0xF


def register_replay(case):
    """KCOEF and KCOEF_SINR in force at each occasion, and what KCOEF_SINR would hold without the
    copy that a KCOEF write makes."""
    enable = 0
    kcoef = kcoef_sinr = unmirrored = 0
    registers = []
    for number in range(len(case.occasions)):
        writes = (case.setup() if number == 0 else []) + case.rewrites.get(number, [])
        for address, data in writes:
            if address in (model.ADDRESS_KCOEF, model.ADDRESS_KCOEF_SINR) and enable:
                raise RuntimeError(f"{case.name}: a filter code is written before occasion {number} "
                                   "with CTRL.enable set")
            if address == model.ADDRESS_CTRL:
                enable = data & 1
            elif address == model.ADDRESS_KCOEF:
                kcoef = kcoef_sinr = data
            elif address == model.ADDRESS_KCOEF_SINR:
                kcoef_sinr = unmirrored = data
        registers.append((kcoef, kcoef_sinr, unmirrored))
    return registers


def filter_codes_verify(case):
    """Replays the reports with the KCOEF and KCOEF_SINR in force at each occasion."""
    registers = register_replay(case)
    state = {}
    updates = {}
    layers = {}
    flipped = {12: set(), 14: set()}
    for number, reports in enumerate(case.reports):
        kcoef, kcoef_sinr, _ = registers[number]
        layer = case.occasions[number].layer
        code = layer_code(kcoef, layer)
        sinr_code = layer_code(kcoef_sinr, layer)
        layers.setdefault(code, set()).add(layer)

        for report in reports:
            if report.measurement.rsrp_lin == 0:
                raise RuntimeError(f"filter_codes: entry {report.index} keeps no tap in occasion {number}")
            if report.first:
                state[report.index] = (report.rsrp_now << 8, report.sinr_now << 8)
                continue
            old = state[report.index]
            new = (model.filter_step(old[0], report.rsrp_now, code, True),
                   model.filter_step(old[1], report.sinr_now, sinr_code, True))
            if (code in (12, 14) and new[0] == release21_step(old[0], report.rsrp_now, code)
                    or sinr_code in (12, 14) and new[1] == release21_step(old[1], report.sinr_now, sinr_code)):
                raise RuntimeError(f"filter_codes: entry {report.index} in occasion {number} filters to the same F "
                                   f"with code {code} as release 2.1 does")
            if code in flipped:
                half = FILTER_HALVED[code]
                target = report.rsrp_now << 8
                flipped[code].update(bit for bit in range(16)
                                     if old[0] + model.rnd((target - old[0]) * (half ^ (1 << bit)), 18) != new[0])
            state[report.index] = new
            updates[code, report.index] = updates.get((code, report.index), 0) + 1

    # Properties of the case as a whole
    for code in range(16):
        measured = [index for index, item in case.entries.items() if item.layer in layers.get(code, ())]
        if not measured or min(updates.get((code, index), 0) for index in measured) < FILTER_CODES_UPDATES:
            raise RuntimeError(f"filter_codes: code {code} must update every entry of its layer "
                               f"{FILTER_CODES_UPDATES} times at least")
    for code, bits in flipped.items():
        if len(bits) < 16:
            raise RuntimeError(f"filter_codes: no F_rsrp update with code {code} shows bits "
                               f"{sorted(set(range(16)) - bits)} of c / 2 flipped")
    if layers[12] & layers[14]:
        raise RuntimeError("filter_codes: codes 12 and 14 must be on different layers")
    if not any(len([code for code in layers if layer in layers[code]]) > 1 for layer in range(8)):
        raise RuntimeError("filter_codes: no layer changes its code between occasions")
    for index, (f_rsrp, f_sinr) in state.items():
        if (case.engine.f_rsrp[index], case.engine.f_sinr[index]) != (f_rsrp, f_sinr):
            raise RuntimeError(f"filter_codes: entry {index} ends apart from the replay of its reports")


def filter_codes():
    entries = {}
    for layer in range(8):
        entries[12 * layer] = entry(210 + 2 * layer, layer % 4, 4, 256, 32, 4, 3, layer=layer)
        entries[12 * layer + 5] = entry(211 + 2 * layer, 8 + (layer + 2) % 4, 4, 160, 24, 4, 3, layer=layer)
    rounds = sum(FILTER_CODES_ROUNDS)
    swing = np.random.RandomState(1200).uniform(-8, 8, size=(rounds, 8, 2))
    occasions = []
    for round_number in range(rounds):
        for layer in range(8):
            members = [index for index, item in sorted(entries.items()) if item.layer == layer]
            transmissions = [transmission(entries[index], 56 + 4 * number + swing[round_number, layer, number],
                                          [(0, 1 + layer % 3), (-5, 9.5)])
                             for number, index in enumerate(members)]
            occasions.append(channel.Occasion(layer, 20 * round_number + 2 * layer + 1, 4 + round_number % 3,
                                              transmissions, NOISE_DB, seed=1200 + 8 * round_number + layer))

    # The second codes are written with CTRL.enable clear, once the first rounds are measured
    rewrite = 8 * FILTER_CODES_ROUNDS[0]
    rewrites = {rewrite: [(model.ADDRESS_CTRL, 0), (model.ADDRESS_KCOEF, kcoef_word(FILTER_CODES[1])),
                          (model.ADDRESS_CTRL, 1)]}
    return Case("filter_codes", entries, occasions, kcoef=kcoef_word(FILTER_CODES[0]), check_history=True,
                verify=filter_codes_verify, rewrites=rewrites)


# KCOEF and KCOEF_SINR codes of the three phases, one layer per column. In the first phase codes
# 12 and 14 are on the SINR field alone, and layer 7 has one code for both fields. The second
# phase writes KCOEF after KCOEF_SINR, so its KCOEF codes hold for both fields and its SINR
# codes are overridden before any occasion sees them.
FILTER_SINR_PHASES = (((4, 8, 1, 11, 6, 13, 3, 9), (12, 2, 14, 5, 10, 7, 15, 9)),
                      ((7, 5, 9, 2, 13, 4, 11, 6), (1, 14, 3, 12, 8, 15, 5, 10)),
                      ((2, 12, 6, 14, 0, 9, 8, 5), (11, 4, 13, 1, 7, 14, 10, 3)))
FILTER_SINR_ROUNDS = (2, 1, 1)
FILTER_SINR_MIRRORED = 1
FILTER_SINR_SPLIT = 6


class SharedCodeEngine(model.Engine):
    """Filters F_sinr with the KCOEF code, as release 3.0 did."""

    def layer_codes(self, layer):
        code = super().layer_codes(layer)[0]
        return code, code


class UnmirroredEngine(model.Engine):
    """Leaves KCOEF_SINR unchanged on a KCOEF write."""

    def write(self, address, data):
        kcoef_sinr = self.kcoef_sinr
        super().write(address, data)
        if address == model.ADDRESS_KCOEF:
            self.kcoef_sinr = kcoef_sinr


FAULTY_ENGINES = {"sinr": SharedCodeEngine, "mirror": UnmirroredEngine}


def fault_differences(case):
    """Per fault, the occasions whose reports change and the history words that change."""
    history = [case.engine.history_word(index) for index in range(model.MEASURED_ENTRIES)]
    differences = {}
    for name, engine_type in FAULTY_ENGINES.items():
        faulty = replace(case, engine_type=engine_type, verify=None).run()
        occasions = [number for number, (good, bad) in enumerate(zip(case.reports, faulty.reports))
                     if [report.word for report in good] != [report.word for report in bad]]
        words = [index for index in range(model.MEASURED_ENTRIES)
                 if faulty.engine.history_word(index) != history[index]]
        differences[name] = (occasions, words)
    return differences


def filter_sinr_verify(case):
    """Replays the reports with the codes of both registers and checks that both faults show."""
    registers = register_replay(case)
    state = {}
    steps = {}
    expose = {"sinr": set(), "mirror": set()}
    for number, reports in enumerate(case.reports):
        kcoef, kcoef_sinr, unmirrored = registers[number]
        layer = case.occasions[number].layer
        code = layer_code(kcoef, layer)
        sinr_code = layer_code(kcoef_sinr, layer)
        for report in reports:
            if report.measurement.rsrp_lin == 0:
                raise RuntimeError(f"filter_sinr: entry {report.index} keeps no tap in occasion {number}")
            if report.first:
                state[report.index] = (report.rsrp_now << 8, report.sinr_now << 8)
            else:
                old = state[report.index]
                state[report.index] = (model.filter_step(old[0], report.rsrp_now, code, True),
                                       model.filter_step(old[1], report.sinr_now, sinr_code, True))
                steps.setdefault(report.index, set()).add((kcoef, kcoef_sinr))
                if sinr_code != code:
                    expose["sinr"].add(number)
                if sinr_code != layer_code(unmirrored, layer):
                    expose["mirror"].add(number)
            f_rsrp, f_sinr = state[report.index]
            if (report.rsrp, report.sinr) != (model.filter_output(f_rsrp), model.filter_output(f_sinr)):
                raise RuntimeError(f"filter_sinr: entry {report.index} in occasion {number} reports apart "
                                   "from the replay")
    for index, (f_rsrp, f_sinr) in state.items():
        if (case.engine.f_rsrp[index], case.engine.f_sinr[index]) != (f_rsrp, f_sinr):
            raise RuntimeError(f"filter_sinr: entry {index} ends apart from the replay of its reports")

    # Properties of the case as a whole
    phases = {(kcoef, kcoef_sinr) for kcoef, kcoef_sinr, _ in registers}
    for layer in range(8):
        members = [index for index, item in case.entries.items() if item.layer == layer]
        if len(members) < 2:
            raise RuntimeError(f"filter_sinr: layer {layer} has {len(members)} entries, not two or more")
        for index in members:
            if steps.get(index, set()) != phases:
                raise RuntimeError(f"filter_sinr: entry {index} is not updated in every phase of the codes")
    for kcoef, kcoef_sinr in phases:
        split = sum(layer_code(kcoef, layer) != layer_code(kcoef_sinr, layer) for layer in range(8))
        if kcoef != kcoef_sinr and split < FILTER_SINR_SPLIT:
            raise RuntimeError(f"filter_sinr: KCOEF {kcoef:08x} and KCOEF_SINR {kcoef_sinr:08x} differ on "
                               f"{split} layers, fewer than {FILTER_SINR_SPLIT}")
    if not any({12, 14} <= {layer_code(kcoef_sinr, layer) for layer in range(8)}
               and not {12, 14} & {layer_code(kcoef, layer) for layer in range(8)}
               for kcoef, kcoef_sinr in phases):
        raise RuntimeError("filter_sinr: no phase has codes 12 and 14 in KCOEF_SINR and neither in KCOEF")

    # Both faults must change the reports of every occasion in which they change a code, and the history
    for name, (occasions, words) in fault_differences(case).items():
        if not expose[name]:
            raise RuntimeError(f"filter_sinr: no updated entry depends on the {name} rule")
        missed = sorted(expose[name] - set(occasions))
        if missed:
            raise RuntimeError(f"filter_sinr: with the {name} fault occasions {missed} still report the same")
        if not words:
            raise RuntimeError(f"filter_sinr: with the {name} fault the history ends the same")


def filter_sinr():
    entries = {}
    for layer in range(8):
        entries[12 * layer + 2] = entry(230 + 2 * layer, layer % 4, 4, 256, 32, 4, 3, layer=layer)
        entries[12 * layer + 9] = entry(231 + 2 * layer, 4 + (layer + 2) % 4, 12, 150, 32, 4, 3, layer=layer)
    rounds = sum(FILTER_SINR_ROUNDS)
    rng = np.random.RandomState(1300)
    swing = rng.uniform(-8, 8, size=(rounds, 8, 2))
    noise = rng.uniform(-3, 3, size=(rounds, 8))
    occasions = []
    for round_number in range(rounds):
        for layer in range(8):
            members = [index for index, item in sorted(entries.items()) if item.layer == layer]
            transmissions = [transmission(entries[index], 56 + 4 * number + swing[round_number, layer, number],
                                          [(0, 1 + layer % 3), (-5, 9.5)])
                             for number, index in enumerate(members)]
            occasions.append(channel.Occasion(layer, 24 * round_number + 3 * layer + 2, 7 + round_number % 3,
                                              transmissions, NOISE_DB + noise[round_number, layer],
                                              seed=1300 + 8 * round_number + layer))

    # Every phase after the first is written with CTRL.enable clear, KCOEF first as software does,
    # except in the mirrored phase, where KCOEF comes last and overrides the SINR codes
    rewrites = {}
    for phase, (rsrp_codes, sinr_codes) in enumerate(FILTER_SINR_PHASES[1:], 1):
        codes = [(model.ADDRESS_KCOEF, kcoef_word(rsrp_codes)),
                 (model.ADDRESS_KCOEF_SINR, kcoef_word(sinr_codes))]
        if phase == FILTER_SINR_MIRRORED:
            codes.reverse()
        first = 8 * sum(FILTER_SINR_ROUNDS[:phase])
        rewrites[first] = [(model.ADDRESS_CTRL, 0), *codes, (model.ADDRESS_CTRL, 1)]
    rsrp_codes, sinr_codes = FILTER_SINR_PHASES[0]
    return Case("filter_sinr", entries, occasions, kcoef=kcoef_word(rsrp_codes),
                kcoef_sinr=kcoef_word(sinr_codes), check_history=True, verify=filter_sinr_verify,
                rewrites=rewrites)


LONE_LEADER = 70
LONE_OCCASIONS = 12
LONE_SILENT = 10


def lone_leader_verify(case):
    for number, reports in enumerate(case.reports):
        if len(reports) != 1 or reports[0].index != LONE_LEADER or reports[0].cancelled != (number > 0):
            raise RuntimeError(f"lone_leader: occasion {number} must measure entry {LONE_LEADER} alone, "
                               "cancelled from the second occasion on")
        if (reports[0].measurement.rsrp_lin == 0) != (number == LONE_SILENT):
            raise RuntimeError(f"lone_leader: occasion {number} must keep taps, except occasion {LONE_SILENT}, "
                               "which must keep none")


def lone_leader():
    # k = 0 on layer 1 keeps F = M, so that a restarted filter reports the same fields
    entries = {LONE_LEADER: entry(333, 1, 4, 256, 64, 4, 5, layer=1, group=5, cancel=1)}
    fading = np.random.RandomState(900).uniform(-4, 4, size=LONE_OCCASIONS)
    occasions = []
    for number in range(LONE_OCCASIONS):
        transmissions = []
        if number != LONE_SILENT:
            transmissions = [transmission(entries[LONE_LEADER], 66 + fading[number],
                                          [(0, 2), (-5, 9.5), (-11, 31)])]
        occasions.append(channel.Occasion(1, 30 + number, 5, transmissions, NOISE_DB,
                                          seed=900 + number, data_db=58))
    return Case("lone_leader", entries, occasions, verify=lone_leader_verify)


SATURATE_WEAK = 80
SATURATE_STRONG = 81


def cancel_saturations(case):
    """Parts of y - rnd(z, 5) beyond 16 bits in all cancellations: I high, I low, Q high, Q low."""
    arms = [0, 0, 0, 0]
    for number, occasion in enumerate(case.occasions):
        tone_i, tone_q = occasion.tones()
        for report in case.reports[number]:
            if not report.cancelled:
                continue
            item = case.engine.entry(report.index)
            kept = report.measurement
            h_re, h_im = model.inverse(kept.kept_re[model.BITREV], kept.kept_im[model.BITREV])
            tones, a, b, _, _ = model.estimates(tone_i, tone_q, item, occasion.slot, occasion.symbol)
            h_re = h_re[:item.count]
            h_im = h_im[:item.count]
            raw_i = tone_i[tones] - model.rnd(a * h_re - b * h_im, 5)
            raw_q = tone_q[tones] - model.rnd(a * h_im + b * h_re, 5)
            for arm, raw in enumerate((raw_i, raw_q)):
                arms[2 * arm] += int(np.sum(raw > 32767))
                arms[2 * arm + 1] += int(np.sum(raw < -32768))
            tone_i[tones] = model.saturate(raw_i, 16)
            tone_q[tones] = model.saturate(raw_q, 16)

        # The replay must clean the tones exactly as the model did
        cleaned_i, cleaned_q = case.cleaned[number]
        if not (np.array_equal(tone_i, cleaned_i) and np.array_equal(tone_q, cleaned_q)):
            raise RuntimeError(f"{case.name}: occasion {number} replays its cancellations differently")
    return arms


def saturate_verify(case):
    arms = cancel_saturations(case)
    if min(arms) == 0:
        raise RuntimeError(f"saturate: the cancellations saturate I high, I low, Q high, Q low {arms} times, "
                           "and every arm needs at least one")


def saturate():
    # The weak cell leads group 1 and is cancelled first. What remains of the strong one exceeds
    # the 16-bit range on some tones, so the subtraction saturates there.
    entries = {
        SATURATE_WEAK: entry(501, 2, 4, 256, 48, 4, 2, layer=2, group=1, cancel=1),
        SATURATE_STRONG: entry(502, 2, 4, 256, 48, 4, 3, layer=2, group=2, cancel=1),
        82: entry(503, 2, 4, 256, 32, 4, 3, layer=2),
        83: entry(504, 6, 12, 170, 32, 4, 3, layer=2),
    }
    cells = [(SATURATE_WEAK, 84, [(0, 1), (-4, 6.5)]),
             (SATURATE_STRONG, 92, [(0, 3), (-3, 12.5), (-9, 27)]),
             (82, 80, [(0, 2)]),
             (83, 78, [(0, 1.5), (-2, 4)])]
    occasions = []
    for number, (slot, symbol) in enumerate([(50, 1), (51, 1), (52, 8)]):
        transmissions = [transmission(entries[index], power, paths) for index, power, paths in cells]
        occasions.append(channel.Occasion(2, slot, symbol, transmissions, NOISE_DB, seed=1000 + number))
    return Case("saturate", entries, occasions, kcoef=6 << 8, check_history=True, verify=saturate_verify)


WB_TAIL_LEADER = 90
WB_TAIL_FOLLOWER = 91
WB_TAIL_OCCASIONS = 3


def wb_tail_verify(case):
    for number, reports in enumerate(case.reports):
        order = [(report.index, report.cancelled) for report in reports]
        if order != [(WB_TAIL_LEADER, number > 0), (WB_TAIL_FOLLOWER, False)]:
            raise RuntimeError(f"wb_tail: occasion {number} must measure entry {WB_TAIL_LEADER}, cancelled "
                               f"from the second occasion on, and then entry {WB_TAIL_FOLLOWER}, not {order}")


def wb_tail():
    # With 200 tones from tone 8, the last write-back group keeps estimates 126 and 127 only, on beats
    # 128 and 129, so its last words land in bank 4 (pair 0) and bank 5 (pair 1). The follower starts in
    # the other word of the beats.
    entries = {
        WB_TAIL_LEADER: entry(611, 8, 4, 200, 48, 4, 3, layer=3, group=2, cancel=1),
        WB_TAIL_FOLLOWER: entry(612, 10, 4, 128, 32, 4, 3, layer=3),
    }
    cells = [(WB_TAIL_LEADER, 62, [(0, 2), (-5, 9.5)]),
             (WB_TAIL_FOLLOWER, 54, [(0, 1)])]
    occasions = []
    for number in range(WB_TAIL_OCCASIONS):
        transmissions = [transmission(entries[index], power, paths) for index, power, paths in cells]
        occasions.append(channel.Occasion(3, 70 + number, 6, transmissions, NOISE_DB, seed=1100 + number))
    return Case("wb_tail", entries, occasions, verify=wb_tail_verify)


BUILDERS = [basic, cancel, stride12, leak_half_tap, capture, workload, config_errors, filter_case,
            filter_codes, filter_sinr, lone_leader, saturate, wb_tail]


def build(names=None):
    cases = [builder() for builder in BUILDERS]
    return [case.run() for case in cases if not names or case.name in names]


# Numbers for the documents

def db(value):
    return 10 * np.log10(value)


def q8(value):
    return value / 256


def expected_rsrp_db(count, power_db):
    # e is y (a - jb), so |e << 4|^2 is 512 |y|^2, and the 1/256 of the forward
    # leaves 2N times the tone power in the taps.
    return db(2 * count) + power_db


def cancel_numbers(case):
    weak_entry = case.entries[CANCEL_WEAK]
    strong_entry = case.entries[CANCEL_STRONG]
    truth = expected_rsrp_db(weak_entry.count, CANCEL_WEAK_DB)
    print("cancel: weak resource", CANCEL_WEAK, "20 dB under resource", CANCEL_STRONG,
          "on shared tones")
    print(f"  expected RSRP of the weak resource {truth:.2f} dB, SINR {CANCEL_WEAK_DB - NOISE_DB:.2f} dB")
    for number, reports in enumerate(case.reports):
        for report in reports:
            print(f"  occasion {number} resource {report.index:2d} cancelled {int(report.cancelled)} "
                  f"rsrp_now {q8(report.rsrp_now):8.2f} dB sinr_now {q8(report.sinr_now):7.2f} dB "
                  f"survivors {int(report.measurement.survivors.sum()):3d}")

    occasion = case.occasions[-1]
    tone_i, tone_q = occasion.tones(parts=[1], noise=False, data=False)
    alone = model.measure_resource(tone_i, tone_q, weak_entry, occasion.slot, occasion.symbol, False)
    print(f"  weak resource alone without noise: rsrp {q8(model.rsrp_db(alone.rsrp_lin)):.2f} dB")

    strong_tones = case.occasions[-1].transmissions[0].tones
    strong_part = occasion.parts[0][strong_tones]
    others_i, others_q = occasion.tones(parts=[1])
    cleaned_i, cleaned_q = case.cleaned[-1]
    residual = (cleaned_i - others_i + 1j * (cleaned_q - others_q))[strong_tones]
    depth = db(np.sum(np.abs(strong_part) ** 2) / np.sum(np.abs(residual) ** 2))
    print(f"  cancellation depth on the shared tones {depth:.1f} dB")


def leak_numbers(case):
    print(f"leak_half_tap: one path at half a tap, {LEAK_SNR_DB:.0f} dB above the noise per tone")
    print("  resource stride guard   floor   noise-only floor  error  bound (worst delay)")
    for number, occasion in enumerate(case.occasions):
        tone_i, tone_q = occasion.tones(parts=[], data=False)
        for report in case.reports[number]:
            item = case.entries[report.index]
            noise = model.measure_resource(tone_i.copy(), tone_q.copy(), item, occasion.slot,
                                           occasion.symbol, False)
            error = db(report.measurement.floor / noise.floor)
            bound = leakage.floor_error_db(LEAK_SNR_DB, leakage.worst_leak(item.count, item.guard))
            print(f"  {report.index:8d} {item.stride:6d} {item.guard:5d} {report.measurement.floor:7d} "
                  f"{noise.floor:11d} {error:11.2f} dB {bound:6.2f} dB")


def filter_sinr_numbers(case):
    print("filter_sinr: the same case with SINR filtered by the KCOEF code, and without the copy of a "
          "KCOEF write into KCOEF_SINR")
    for name, (occasions, words) in fault_differences(case).items():
        print(f"  {name:6s} reports differ in {len(occasions):2d} of {len(case.occasions)} occasions "
              f"(first {occasions[0]}), history in {len(words)} entries")


def summary(case):
    saturated = 0
    for occasion in case.occasions:
        tone_i, tone_q = occasion.tones()
        saturated += int(np.sum(np.abs(tone_i) >= 32767) + np.sum(np.abs(tone_q) >= 32767))
    reports = sum(len(item) for item in case.reports)
    arms = cancel_saturations(case)
    print(f"{case.name:14s} occasions {len(case.occasions):2d} reports {reports:3d} "
          f"saturated parts {saturated:3d} CONFIG_ERRORS {case.engine.config_errors}")
    if sum(arms):
        print(f"  cancellation saturated {sum(arms)} parts (I high {arms[0]}, I low {arms[1]}, "
              f"Q high {arms[2]}, Q low {arms[3]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()

    cases = build(args.only)
    failures = 0
    for case in cases:
        texts = case_files.case_texts(case.data())
        folder = args.out / case.name
        if args.check:
            on_disk = {path.name: path.read_text() for path in folder.glob("*.hex")}
            if on_disk != texts:
                print(f"{case.name}: differs from {folder}")
                failures += 1
            continue

        case_files.write_case(folder, texts)
        summary(case)
        if case.name == "cancel":
            cancel_numbers(case)
        if case.name == "leak_half_tap":
            leak_numbers(case)
        if case.name == "filter_sinr":
            filter_sinr_numbers(case)

    if args.check:
        print(f"make_cases: {len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
