#!/usr/bin/env python3
"""Bus plan of Wildebeest-MEAS: repeater spacing and stage budgets, and a layout measured against them."""

import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

EPILOG = """\
plan (the default) reads the kit's wire RC (setRC.tcl, rcx_patterns.rules and
the technology LEF) and the slow Liberty of the repeaters, the scan flop and the
tone bank, and prints the tables of the bus plan. --rst prints them as the
list-tables of the specification.

measure reads a layout DEF, times every bus stage at the slow corner in openroad
(with the SPEF when one is given, else with placement estimates), and follows
each stage's nets from driver to driver. It prints each bus's worst slack and
longest run, and fails when a stage misses or a run is longer than allowed.
measure has been run only on a placed layout of an earlier netlist whose
registers had other names (given with --buses). It has not yet run on a routed
layout of this design, so its register patterns are unproven until then. A
pattern that matches nothing fails the run.

Exit status: 0 plan met, 1 a stage or run misses, 2 a missing or bad input."""

LAYERS = ("M4", "M5", "M6", "M7")
REPEATERS = ("BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L")
PLAN_REPEATER = "BUFx6f_ASAP7_75t_L"
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
FLOP = "SDFHx2_ASAP7_75t_L"
BANK = "fakeram_256x64"
HISTORY = "fakeram7_128x64"
BUFFER_LIBRARY = "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
FLOP_LIBRARY = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

# Timing (ps, fF)
PERIOD = 1000.0
SETUP_UNCERTAINTY = 30.0
DERATE = 0.05
MACRO_DERATE = 0.10
SKEW_TARGET = 40.0
INSERTION_TARGET = 300.0
TONE_INPUT_DELAY = 400.0
REPORT_DELAY = 450.0
PORT_LOAD = 10.0
REPEATER_INPUT_SLEW = 40.0
SLEW_LIMIT = 100.0
HOLD_BUFFERS = 100.0

# Floorplan (um)
CORE_MARGIN = 2.16
HALO = 2.0
STACK_PITCH = 2.16
SITE = 0.054
CHANNEL_ROWS = 14.0
PIN_PITCH = 0.576
TONE_PINS = 145
REPORT_PINS = 66
READ_PINS = (0.05, 18.2)
WRITE_PINS = (19.1, 37.3)


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file: {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def positive(value, what):
    if not math.isfinite(value) or value <= 0:
        raise InputError(f"{what} is {value}, it must be positive")
    return value


def field(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise InputError(f"no {what}")
    return match.group(1)


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    k = 0
    while k < len(axis) - 2 and x > axis[k + 1]:
        k += 1
    return values[k] + (x - axis[k]) / (axis[k + 1] - axis[k]) * (values[k + 1] - values[k])


# Wire RC

def wire_rc(platform, rc_file):
    """Per-um r (kohm) and c (fF) of M4 to M7, the larger of the flow's figure and a dense bus's."""
    lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    tech = {}
    for name, body in re.findall(r"^LAYER (M\d)\s*\n(.*?)^END \1", read_text(lef), re.S | re.M):
        if name in LAYERS:
            tech[name] = {
                "pitch": float(field(r"^\s*PITCH ([\d.]+)", body, f"{lef}: {name} pitch")),
                "spacing": float(field(r"^\s*SPACING ([\d.]+)", body, f"{lef}: {name} spacing")),
                "direction": field(r"DIRECTION (\w+)", body, f"{lef}: {name} direction").lower(),
            }
    flow = {}
    pattern = r"set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)"
    for layer, resistance, capacitance in re.findall(pattern, read_text(rc_file)):
        try:
            flow[layer] = (float(resistance), float(capacitance))
        except ValueError:
            raise InputError(f"{rc_file}: {layer} has RC '{resistance} {capacitance}'")

    # A bus wire has neighbours at the least spacing on both sides and the layers below and above it,
    # so it takes the ground part and both couplings of the OVER n-1 UNDER n+1 pattern at that spacing.
    rules = read_text(platform / "rcx_patterns.rules")
    wires = {}
    for layer in LAYERS:
        number = int(layer[1:])
        resistance = re.search(rf"^Metal {number} RESOVER 0\nDIST count \d+ width \S+\n\S+ \S+ \S+ (\S+)", rules, re.M)
        dense = re.search(rf"^Metal {number} OVER {number - 1} UNDER {number + 1}\nDIST count \d+ width \S+\n(.*?)END DIST",
                          rules, re.M | re.S)
        if layer not in flow or layer not in tech or not resistance or not dense:
            raise InputError(f"no RC for {layer} in {rc_file} or the extraction rules")
        rows = [[float(value) for value in line.split()] for line in dense.group(1).strip().splitlines()]
        spacing = tech[layer]["spacing"]
        coupling = interpolate([row[0] for row in rows], [row[1] for row in rows], spacing) * 1000.0
        ground = interpolate([row[0] for row in rows], [row[2] for row in rows], spacing) * 1000.0
        found = {"flow": flow[layer], "rules": (float(resistance.group(1)), ground + 2 * coupling)}
        for source, (r, c) in found.items():
            positive(r, f"{layer} resistance ({source})")
            positive(c, f"{layer} capacitance ({source})")
        wires[layer] = {"r": max(found["flow"][0], found["rules"][0]), "c": max(found["flow"][1], found["rules"][1]),
                        **tech[layer]}
    return wires


# Liberty

def group(text, kind, name):
    """Body of the Liberty group KIND (NAME) { ... }; name None gives every group of that kind."""
    label = r"[^)]*" if name is None else r"\s*\"?" + re.escape(name) + r"\"?\s*"
    bodies = []
    for match in re.finditer(rf"\b{kind}\s*\(({label})\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise InputError(f"unbalanced Liberty group {kind} ({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        if name is not None:
            return text[match.end():position - 1]
        bodies.append(text[match.end():position - 1])
    if name is not None:
        raise InputError(f"no Liberty group {kind} ({name})")
    return bodies


def table(body, name):
    match = re.search(rf"\b{name}\s*\([^)]*\)\s*\{{(.*?)\}}", body, re.S)
    if not match:
        raise InputError(f"no Liberty table {name}")
    index_1 = [float(x) for x in field(r'index_1\s*\("([^"]*)"', match.group(1), f"index_1 of {name}").split(",")]
    index_2 = [float(x) for x in field(r'index_2\s*\("([^"]*)"', match.group(1), f"index_2 of {name}").split(",")]
    values = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1).split("values")[1])]
    return index_1, index_2, values


def lookup(found, x, y):
    index_1, index_2, values = found
    return interpolate(index_1, [interpolate(index_2, row, y) for row in values], x)


class Library:
    def __init__(self, path):
        self.text = read_text(path)
        self.time = {"ps": 1.0, "ns": 1000.0}[field(r'time_unit\s*:\s*"1(ps|ns)"', self.text, f"{path}: time unit")]
        self.cap = {"ff": 1.0, "pf": 1000.0}[field(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)", self.text,
                                                   f"{path}: capacitance unit")]

    def arc(self, cell, pin, related, kind, bus=False):
        body = group(group(self.text, "cell", cell), "bus" if bus else "pin", pin)
        for timing in group(body, "timing", None):
            if re.search(rf'related_pin\s*:\s*"?{related}"?\s*;', timing) and re.search(rf"timing_type\s*:\s*{kind}\s*;", timing):
                return timing
        raise InputError(f"{cell}: no {kind} arc from {related} to {pin}")

    def delay(self, timing, names, slew, load):
        return max(lookup(table(timing, name), slew / self.time, load / self.cap) * self.time for name in names)

    def constraint(self, timing, names, data_slew, clock_slew):
        return max(lookup(table(timing, name), data_slew / self.time, clock_slew / self.time) * self.time for name in names)

    def pin_cap(self, cell, pin):
        body = group(group(self.text, "cell", cell), "pin", pin)
        return float(field(r"\bcapacitance\s*:\s*([\d.]+)", body, f"{cell} {pin} capacitance")) * self.cap


def repeater(library, name):
    """Intrinsic delay and drive resistance of a line through the delay table, the worse of rise and fall."""
    timing = library.arc(name, "Y", "A", "combinational")
    loads = [x for x in table(timing, "cell_rise")[1] if x <= 50.0]
    fits = []
    for edge in ("cell_rise", "cell_fall"):
        points = [(load, lookup(table(timing, edge), REPEATER_INPUT_SLEW, load)) for load in loads]
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
        fits.append((mean_y - slope * mean_x, slope))
    return {
        "name": name.split("_")[0],
        "intrinsic": positive(max(f[0] for f in fits), f"{name} intrinsic delay"),
        "resistance": positive(max(f[1] for f in fits), f"{name} drive resistance"),
        "input": positive(library.pin_cap(name, "A"), f"{name} input capacitance"),
        "slew": lambda load: library.delay(timing, ("rise_transition", "fall_transition"), REPEATER_INPUT_SLEW, load),
    }


# Repeated wire

def segment(model, wire, length, load=None):
    load = model["input"] if load is None else load
    r, c = wire["r"], wire["c"]
    return (model["intrinsic"] + model["resistance"] * (c * length + load)
            + 0.38 * r * c * length ** 2 + 0.69 * r * length * load)


def optimum(model, wire):
    spacing = math.sqrt((model["intrinsic"] + model["resistance"] * model["input"]) / (0.38 * wire["r"] * wire["c"]))
    return spacing, segment(model, wire, spacing) / spacing


def longest_run(model, wire):
    """Longest segment whose far end sees no more than SLEW_LIMIT."""
    def far_slew(length):
        spread = math.log(9) * wire["r"] * length * (wire["c"] * length / 2 + model["input"])
        return math.hypot(model["slew"](wire["c"] * length + model["input"]), spread)

    low, high = 1.0, 2000.0
    if far_slew(low) > SLEW_LIMIT:
        raise InputError(f"{model['name']} misses the slew limit within 1 um")
    for _ in range(50):
        middle = (low + high) / 2
        low, high = (middle, high) if far_slew(middle) <= SLEW_LIMIT else (low, middle)
    return math.floor(low)


def repeated(model, wire, length, limit):
    count = max(1, math.ceil(length / limit))
    return count * segment(model, wire, length / count), count


# Stage lengths at the planned places

def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def stage_lengths(platform, die_width, die_height):
    sizes = {}
    for macro in (BANK, HISTORY):
        size = field(r"SIZE ([\d.]+ BY [\d.]+)", read_text(platform / "lef" / f"{macro}.lef"), f"{macro} size")
        sizes[macro] = tuple(float(x) for x in size.split(" BY "))
    bank_width, bank_height = sizes[BANK]
    x0 = y0 = CORE_MARGIN
    x1, y1 = die_width - CORE_MARGIN, die_height - CORE_MARGIN

    # Tone field: column 1 on the west core edge, channel 1, columns 2 and 3 back to back
    rows_x0 = x0 + snap_up(bank_width + HALO, SITE)
    rows_x1 = rows_x0 + snap_up(CHANNEL_ROWS, SITE)
    field_x1 = rows_x1 + HALO + 2 * bank_width + HALO
    pitch = snap_up(bank_height, STACK_PITCH)
    rows = [y0 + k * pitch for k in range(3)]
    field_y1 = rows[2] + bank_height + HALO
    if field_y1 > y1 - 4.0:
        raise InputError(f"the tone field needs a die height of {field_y1 + 4.0 + CORE_MARGIN:.2f} um")

    channel = (rows_x0 + rows_x1) / 2
    strip = (field_y1 + y1) / 2
    middle = (y0 + field_y1 - HALO) / 2
    crossing = field_x1 + 3.0 - channel
    tone_x0 = x0 + 1.0
    tone_x1 = tone_x0 + (TONE_PINS - 1) * PIN_PITCH
    report_x1 = x1 - 1.0
    report_x0 = report_x1 - (REPORT_PINS - 1) * PIN_PITCH
    if report_x0 < tone_x1 + 10.0:
        raise InputError("the north edge has no room for both pin groups")
    history_width, history_height = sizes[HISTORY]
    fifo_x = x1 - history_width - 6.0
    fifo_y = y0 + 0.55 * (y1 - y0) + history_height / 2
    report_y = y1 - 3.0

    def reach(pins, bank_rows):
        return max(max(abs(rows[k] + pins[1] - middle), abs(middle - rows[k] - pins[0])) for k in bank_rows)

    # Banks 0 to 5 face channel 1, banks 6 and 7 (rows 0 and 1 of column 3) face the main field.
    # Select pairs 2 and 3 sit beside column 3 and take banks 2 and 3 (rows 2 and 0) from channel 1.
    beside_pins = HALO + CHANNEL_ROWS / 2 + (READ_PINS[1] - READ_PINS[0]) / 2
    canceller = field_x1 + 20.0 - channel + reach(WRITE_PINS, (0, 1, 2))
    return {
        "tone pin to port register": die_height - strip,
        "port register to station A": max(tone_x1 - x0, field_x1 - tone_x0),
        "station A to station B": max(channel - x0, field_x1 - channel) + strip - middle,
        "station B to bank write register": max(reach(WRITE_PINS, (0, 1, 2)), crossing + reach(WRITE_PINS, (0, 1))),
        "bank write register to bank": beside_pins,
        "bank to read register": beside_pins,
        "read register to select": max(reach(READ_PINS, (0, 1, 2)), crossing + reach(READ_PINS, (0, 2))),
        "select to descrambler input register": field_x1 + 8.0 - channel,
        "remodulator output to bank access register": canceller,
        "write-back ready, there and back": 2 * canceller,
        "bank access register to bank": beside_pins,
        "FIFO to report port register": report_y - fifo_y + max(fifo_x - report_x0, report_x1 - fifo_x),
        "report port register to pin": die_height - report_y,
        "rpt_ready to FIFO and port register": die_height - fifo_y + abs(fifo_x - report_x0),
        "working buffer read": 30.0,
        "working buffer write": 30.0,
    }


# Stages: bus, stage, launch, capture, layer, logic allowance (ps)
STAGES = (
    ("tone input", "tone pin to port register", "port", "flop", "M5", 0.0),
    ("tone input", "port register to station A", "flop", "flop", "M6", 0.0),
    ("tone input", "station A to station B", "flop", "flop", "M5", 0.0),
    ("tone input", "station B to bank write register", "flop", "flop", "M5", 40.0),
    ("tone input", "bank write register to bank", "flop", "sram", "M4", 40.0 + HOLD_BUFFERS),
    ("tone-buffer read", "bank to read register", "sram", "flop", "M4", 40.0),
    ("tone-buffer read", "read register to select", "flop", "flop", "M6", 60.0),
    ("tone-buffer read", "select to descrambler input register", "flop", "flop", "M6", 60.0),
    ("canceller write-back", "remodulator output to bank access register", "flop", "flop", "M6", 150.0),
    ("canceller write-back", "write-back ready, there and back", "flop", "flop", "M6", 250.0),
    ("canceller write-back", "bank access register to bank", "flop", "sram", "M4", 40.0 + HOLD_BUFFERS),
    ("reports", "FIFO to report port register", "flop", "flop", "M5", 100.0),
    ("reports", "report port register to pin", "flop", "port", "M5", 0.0),
    ("reports", "rpt_ready to FIFO and port register", "port", "flop", "M5", 160.0),
    ("working-buffer loop", "working buffer read", "sram", "flop", "M4", 40.0),
    ("working-buffer loop", "working buffer write", "flop", "sram", "M4", 40.0 + HOLD_BUFFERS),
)


def derive(platform, rc_file, die):
    wires = wire_rc(platform, rc_file)
    buffers = Library(platform / "lib" / "NLDM" / BUFFER_LIBRARY)
    models = {name: repeater(buffers, name) for name in REPEATERS + (PORT_BUFFER,)}
    plan = models[PLAN_REPEATER]
    runs = {layer: longest_run(plan, wires[layer]) for layer in LAYERS}

    flops = Library(platform / "lib" / "NLDM" / FLOP_LIBRARY)
    bank = Library(platform / "lib" / "NLDM" / f"{BANK}.lib")
    figures = {
        "clock_to_q": flops.delay(flops.arc(FLOP, "QN", "CLK", "rising_edge"), ("cell_rise", "cell_fall"), 20.0, 5.76),
        "setup": flops.constraint(flops.arc(FLOP, "D", "CLK", "setup_rising"), ("rise_constraint", "fall_constraint"),
                                  REPEATER_INPUT_SLEW, 20.0),
        "sram_clock_to_q": bank.delay(bank.arc(BANK, "rd_out", "clk", "rising_edge", bus=True), ("cell_rise", "cell_fall"),
                                      20.0, 5.0),
        "sram_setup": bank.constraint(bank.arc(BANK, "wd_in", "clk", "setup_rising", bus=True),
                                      ("rise_constraint", "fall_constraint"), 20.0, 20.0),
        "clock_allowance": SKEW_TARGET + 2 * DERATE * INSERTION_TARGET,
    }
    cycle = PERIOD - SETUP_UNCERTAINTY - figures["clock_allowance"]
    figures["logic"] = (cycle - figures["setup"]) / (1 + DERATE) - figures["clock_to_q"]

    port = models[PORT_BUFFER]
    lengths = stage_lengths(platform, *die)
    stages = []
    for bus, stage, launch, capture, layer, logic in STAGES:
        wire, count = repeated(plan, wires[layer], lengths[stage], runs[layer])
        required = cycle
        arrival = (1 + DERATE) * (wire + logic)
        if launch == "flop":
            arrival += (1 + DERATE) * figures["clock_to_q"]
        elif launch == "sram":
            arrival += (1 + MACRO_DERATE) * figures["sram_clock_to_q"]
        else:
            required -= TONE_INPUT_DELAY if stage.startswith("tone") else REPORT_DELAY
            arrival += (1 + DERATE) * segment(port, wires[layer], 0.0)
        if capture == "flop":
            required -= figures["setup"]
        elif capture == "sram":
            required -= (1 + MACRO_DERATE) * figures["sram_setup"]
        else:
            required -= REPORT_DELAY
            arrival += (1 + DERATE) * segment(port, wires[layer], 0.0, PORT_LOAD)
        stages.append({"bus": bus, "stage": stage, "layer": layer, "length": lengths[stage], "repeaters": count,
                       "wire": wire, "logic": logic, "arrival": arrival, "required": required,
                       "slack": required - arrival})
    return wires, models, runs, stages, figures


def print_table(title, header, rows, rst):
    print()
    if rst:
        print(f".. list-table:: {title}\n   :header-rows: 1\n")
        for row in [header] + rows:
            for k, cell in enumerate(row):
                print(f"   {'* -' if k == 0 else '  -'} {cell}")
        return
    print(title)
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def plan(args):
    platform = Path(args.platform)
    wires, models, runs, stages, figures = derive(platform, args.rc or platform / "setRC.tcl", args.die)

    print_table("Wire RC, the kit's one set taken at the slow corner (per um)",
                ["layer", "direction", "pitch (um)", "r (ohm)", "c (fF)"],
                [[layer, w["direction"], f"{w['pitch']:.3f}", f"{1000 * w['r']:.1f}", f"{w['c']:.3f}"]
                 for layer, w in wires.items()], args.rst)
    print_table("Repeaters, LVT at the slow corner", ["cell", "intrinsic (ps)", "drive (kohm)", "input (fF)"],
                [[m["name"], f"{m['intrinsic']:.1f}", f"{m['resistance']:.2f}", f"{m['input']:.2f}"]
                 for m in (models[name] for name in REPEATERS)], args.rst)
    rows = []
    for layer in LAYERS:
        cells = ["{:.0f}, {:.2f}".format(*optimum(models[name], wires[layer])) for name in REPEATERS]
        rows.append([layer] + cells + [runs[layer]])
    print_table("Repeater spacing: optimal spacing (um) and delay (ps/um)",
                ["layer"] + [models[name]["name"] for name in REPEATERS]
                + [f"longest run with {models[PLAN_REPEATER]['name']} (um)"], rows, args.rst)
    print_table("Stage budgets (ps)",
                ["bus", "stage", "layer", "length (um)", "repeaters", "wire", "logic", "arrival", "required", "slack"],
                [[s["bus"], s["stage"], s["layer"], f"{s['length']:.0f}", s["repeaters"], f"{s['wire']:.0f}",
                  f"{s['logic']:.0f}", f"{s['arrival']:.0f}", f"{s['required']:.0f}", f"{s['slack']:.0f}"]
                 for s in stages], args.rst)

    print()
    print("flop clock to output {clock_to_q:.0f} ps, setup {setup:.0f} ps; SRAM clock to output {sram_clock_to_q:.0f} ps, "
          "setup {sram_setup:.0f} ps (typical view); clock allowance {clock_allowance:.0f} ps; "
          "logic between two flops with no long wire {logic:.0f} ps".format(**figures))
    print(f"longest runs at {SLEW_LIMIT:.0f} ps far-end slew with {models[PLAN_REPEATER]['name']}")
    missed = [s for s in stages if s["slack"] < 0]
    for s in missed:
        print(f"MISS {s['bus']}: {s['stage']} short by {-s['slack']:.0f} ps")
    return 1 if missed else 0


# Measuring a layout: each stage runs from the instances (or port:NAMES) that match its first
# pattern to those that match its second, by name with the DEF's escapes taken out.

BANKS = r"^u_tone_buffer\.g_bank\[\d+\]\..*u_macro$"
WORKING_BUFFER = r"^u_fft_engine\..*u_macro$"
BUSES = {
    "tone input": [
        ("port:tone_*", r"^u_tone_ingress\.port_(data|tag|valid)"),
        (r"^u_tone_ingress\.port_data", r"^u_tone_ingress\.station_a"),
        (r"^u_tone_ingress\.station_a", r"^u_tone_ingress\.station_b"),
        (r"^u_tone_ingress\.station_b", r"^u_tone_ingress\.ingress_bank_data"),
        (r"^u_tone_ingress\.ingress_bank_(data|addr|we)", BANKS),
    ],
    "tone-buffer read": [
        (BANKS, r"^u_tone_buffer\.read_data"),
        (r"^u_tone_buffer\.read_data", r"^u_tone_buffer\.slot_word"),
        (r"^u_tone_buffer\.slot_word", r"^u_tone_buffer\.desc_tones"),
    ],
    "canceller write-back": [
        (r"^u_canceller\.queue\[", r"^u_tone_buffer\.access_(data|addr)"),
        (r"^u_tone_buffer\.read_data", r"^u_tone_buffer\.access_data"),
        (r"^u_tone_buffer\.access_(data|addr|valid|write)", BANKS),
    ],
    "reports": [
        (r"^u_report_if\.entries", r"^u_report_if\.rpt_data"),
        (r"^u_report_if\.rpt_(data|valid)", "port:rpt_data* rpt_valid"),
        ("port:rpt_ready", r"^u_report_if\."),
    ],
    "working-buffer loop": [
        (WORKING_BUFFER, r"^u_fft_engine\."),
        (r"^u_fft_engine\.", WORKING_BUFFER),
    ],
}

MEASURE_TCL = r"""
set platform $::env(BUS_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(BUS_DEF)
set ::clock_tree_built $::env(BUS_PROPAGATED)
read_sdc $::env(BUS_SDC)
source $platform/setRC.tcl
if {$::env(BUS_SPEF) ne ""} {
    read_spef $::env(BUS_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_port {object} {
    string match *dbBTerm $object
}

proc matching {pattern} {
    global block
    set found {}
    if {[string match port:* $pattern]} {
        foreach bterm [$block getBTerms] {
            foreach name [string range $pattern 5 end] {
                if {[string match $name [$bterm getName]]} {
                    lappend found $bterm
                    break
                }
            }
        }
        return $found
    }
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# Launching side by instance (its clock pin), capturing side by data pin
proc timing_points {objects side} {
    set found {}
    foreach object $objects {
        if {[is_port $object]} {
            lappend found [get_ports [$object getName]]
        } elseif {$side eq "from"} {
            lappend found [get_cells [$object getName]]
        } else {
            foreach pin [get_pins -quiet -of_objects [get_cells [$object getName]] -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] ni {SI SE CLK clk rclk wclk}} {
                    lappend found $pin
                }
            }
        }
    }
    return $found
}

proc location {object} {
    if {[is_port $object]} {
        lassign [$object getFirstPinLocation] ok x y
    } else {
        lassign [$object getAvgXY] ok x y
    }
    list $x $y
}

# Longest distance from a driver to one of its sinks, forward through every cell that holds no
# state, from the launching registers up to the capturing ones. Scan inputs are no sinks.
proc longest_run {starts ends} {
    set stop [dict create]
    foreach end $ends {
        dict set stop $end 1
    }
    set drivers {}
    foreach start $starts {
        if {[is_port $start]} {
            lappend drivers $start
            continue
        }
        foreach iterm [$start getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend drivers $iterm
            }
        }
    }
    set seen [dict create]
    set worst 0
    set where ""
    for {set depth 0} {$depth < 40 && [llength $drivers]} {incr depth} {
        set next {}
        foreach driver $drivers {
            set net [$driver getNet]
            if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            dict set seen $net 1
            lassign [location $driver] driver_x driver_y
            set sinks [$net getITerms]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend sinks $bterm
                }
            }
            foreach sink $sinks {
                if {$sink eq $driver} {
                    continue
                }
                if {![is_port $sink] && (![$sink isInputSignal] || [[$sink getMTerm] getName] in {SI SE})} {
                    continue
                }
                lassign [location $sink] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$distance > $worst} {
                    set worst $distance
                    set where [$net getName]
                }
                if {[is_port $sink]} {
                    continue
                }
                set inst [$sink getInst]
                set master [$inst getMaster]
                if {[dict exists $stop $inst] || [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set drivers $next
    }
    list [expr {$worst / double([[ord::get_db_tech] getDbUnitsPerMicron])}] $where
}

set stages [open $::env(BUS_STAGES)]
while {[gets $stages line] >= 0} {
    lassign [split $line \t] bus index from to
    set starts [matching $from]
    set ends [matching $to]
    if {![llength $starts] || ![llength $ends]} {
        puts "STAGE\t$bus\t$index\tunmatched\t[llength $starts]\t[llength $ends]\t0\t"
        continue
    }
    sta::redirect_string_begin
    report_checks -path_delay max -from [timing_points $starts from] -to [timing_points $ends to] -format slack_only
    set slack none
    foreach {line value} [regexp -all -inline -line {^\S+\s+(-?[\d.]+)\s*$} [sta::redirect_string_end]] {
        if {$slack eq "none" || $value < $slack} {
            set slack $value
        }
    }
    lassign [longest_run $starts $ends] run net
    puts "STAGE\t$bus\t$index\t$slack\t[llength $starts]\t[llength $ends]\t$run\t$net"
}
close $stages
"""


def measure(args):
    platform = Path(args.platform)
    for path in (args.def_file, args.sdc, args.spef):
        if path and not Path(path).is_file():
            raise InputError(f"missing file: {path}")
    buses = BUSES
    if args.buses:
        try:
            buses = {bus: [tuple(pair) for pair in pairs] for bus, pairs in json.loads(read_text(args.buses)).items()}
            if not all(len(pair) == 2 and all(isinstance(p, str) for p in pair) for pairs in buses.values() for pair in pairs):
                raise ValueError
        except (ValueError, TypeError, AttributeError):
            raise InputError(f"{args.buses}: give a JSON object of bus names, each a list of [from, to] patterns")
    wires = wire_rc(platform, platform / "setRC.tcl")
    model = repeater(Library(platform / "lib" / "NLDM" / BUFFER_LIBRARY), PLAN_REPEATER)
    bus_layers = {}
    for bus, _, _, _, layer, _ in STAGES:
        bus_layers.setdefault(bus, set()).add(layer)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "bus_measure.tcl").write_text(MEASURE_TCL)
    with (work / "bus_stages.tsv").open("w") as handle:
        for bus, pairs in buses.items():
            for index, (source, sink) in enumerate(pairs):
                handle.write(f"{bus}\t{index}\t{source}\t{sink}\n")
    environment = dict(os.environ, BUS_PLATFORM=str(platform), BUS_DEF=str(args.def_file), BUS_SDC=str(args.sdc),
                       BUS_SPEF=str(args.spef or ""), BUS_STAGES=str(work / "bus_stages.tsv"),
                       BUS_PROPAGATED="1" if args.propagated else "0")
    log = work / "bus_measure.log"
    with log.open("w") as handle:
        result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", str(work / "bus_measure.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    lines = [line.split("\t") for line in log.read_text().splitlines() if line.startswith("STAGE\t")]
    if result.returncode != 0 or len(lines) != sum(len(pairs) for pairs in buses.values()):
        raise InputError(f"openroad stopped (exit {result.returncode}), see {log}")

    misses = 0
    print(f"{'bus':22} {'worst slack (ps)':>16} {'longest run (um)':>16} {'allowed (um)':>12}")
    for bus in buses:
        allowed = min(longest_run(model, wires[layer]) for layer in bus_layers.get(bus, LAYERS))
        rows = [line for line in lines if line[1] == bus]
        faults = []
        for _, _, index, slack, starts, ends, run, net in rows:
            if slack == "unmatched":
                faults.append(f"stage {index} matches {starts} drivers and {ends} receivers")
            elif slack == "none":
                faults.append(f"stage {index} has no timed path")
            elif float(slack) < 0:
                faults.append(f"stage {index} misses by {-float(slack):.0f} ps")
            if float(run) > allowed:
                faults.append(f"stage {index} has a run of {float(run):.1f} um on net {net}")
        timed = [float(row[3]) for row in rows if row[3] not in ("unmatched", "none")]
        worst = f"{min(timed):.0f}" if timed else "-"
        print(f"{bus:22} {worst:>16} {max(float(row[6]) for row in rows):16.1f} {allowed:12d}")
        for fault in faults:
            print(f"MISS {bus}: {fault}")
        misses += len(faults)
    print(f"parasitics: {args.spef or 'placement estimate'}")
    return 1 if misses else 0


def die_size(text):
    match = re.fullmatch(r"([\d.]+)x([\d.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError("give the die as WIDTHxHEIGHT in um")
    return float(match.group(1)), float(match.group(2))


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7"))
    commands = parser.add_subparsers(dest="command")

    plan_parser = commands.add_parser("plan", help="derive the spacing and the stage budgets")
    plan_parser.add_argument("--rc", help="a set_layer_rc file in place of the platform's setRC.tcl")
    plan_parser.add_argument("--die", type=die_size, default=(216.0, 144.0), help="WIDTHxHEIGHT in um (216x144)")
    plan_parser.add_argument("--rst", action="store_true", help="print list-tables")

    measure_parser = commands.add_parser("measure", help="hold a layout to the plan")
    measure_parser.add_argument("--def", dest="def_file", required=True)
    measure_parser.add_argument("--spef")
    measure_parser.add_argument("--sdc", default="constraints/wildebeest_meas.func.sdc")
    measure_parser.add_argument("--propagated", action="store_true", help="the layout has its clock tree")
    measure_parser.add_argument("--buses", help="a JSON object of bus stages, in place of the built-in patterns")
    measure_parser.add_argument("--work", default="build/busplan")
    measure_parser.add_argument("--openroad", default="openroad")

    args = parser.parse_args()
    if args.command is None:
        args = parser.parse_args(sys.argv[1:] + ["plan"])
    try:
        return plan(args) if args.command == "plan" else measure(args)
    except InputError as error:
        print(f"bus_plan: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
