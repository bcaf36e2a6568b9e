#!/usr/bin/env python3
"""Bus plan of Wildebeest-MEAS: repeater spacing and stage budgets, and a routed layout measured against them."""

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
the technology LEF), the slow Liberty of the repeaters, the scan flop and the
tone bank, and the north pin order. It lays out the tone row for the given die
as the floorplan stage does and prints the tables of the bus plan. --rst prints
them as the list-tables of the specification.

measure reads a routed DEF, times every bus stage at the slow corner in
openroad (with the SPEF when one is given, else with placement estimates) and
follows each stage's nets from driver to driver. For each bus it prints the
worst slack and the longest run of every stage, and the routed wire of the
bus's nets by layer next to the layers of the plan. It fails when a stage
misses, a run is longer than allowed or a pattern matches no register. The
layer shares are printed for comparison and fail nothing.

Exit status: 0 plan met, 1 a stage or run misses, 2 a missing or bad input."""

LAYERS = ("M4", "M5", "M6", "M7")
ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
REPEATERS = ("BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L")
PLAN_REPEATER = "BUFx6f_ASAP7_75t_L"
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
FLOP = "SDFHx2_ASAP7_75t_L"
BANK = "fakeram_256x64"
BUFFER_LIBRARY = "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
FLOP_LIBRARY = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

# Timing (ps, fF). The clk period is release 3.1's unless --period gives another.
PERIOD = 832.0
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
HOLD_BUFFERS = 150.0

# Floorplan (um)
CORE_MARGIN = 2.16
HALO = 2.0
STACK_PITCH = 2.16
SITE = 0.054
ROW_HEIGHT = 0.27
STRIP_ROWS = 24
CHANNEL_ROWS = 14.0
PIN_PITCH = 0.576
PIN_GRID = 0.048
READ_PINS = (0.05, 18.2)
WRITE_PINS = (19.1, 37.3)
CONTROL_PINS = 41.7
FROZEN_DIE = (222.75, 148.50)

# Planned places under the row, below the top of the main field
SLOT_DEPTH = 1.0
REPORT_DEPTH = 2.0
CENTRAL_DEPTH = 5.0
FIFO_REACH = 20.0
WORKING_BUFFER_REACH = 30.0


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

def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def north_pins(path):
    groups = {}
    for line in read_text(path).splitlines():
        if not line or line.startswith("#") or line.startswith("position,"):
            continue
        fields = line.split(",")
        if len(fields) != 3:
            raise InputError(f"{path}: cannot read '{line}'")
        groups.setdefault(fields[1], []).append(fields[2])
    if sorted(groups) != ["rpt", "tone"] or "rpt_ready" not in groups["rpt"]:
        raise InputError(f"{path}: expected a tone group and an rpt group with rpt_ready")
    return groups["tone"], groups["rpt"]


def tone_row(platform, pins, die_width, die_height):
    """Places of the bus stations, laid out from the die size as the floorplan stage does."""
    size = field(r"SIZE ([\d.]+ BY [\d.]+)", read_text(platform / "lef" / f"{BANK}.lef"), f"{BANK} size")
    bank_width, bank_height = (float(x) for x in size.split(" BY "))
    x0 = y0 = CORE_MARGIN
    x1, y1 = die_width - CORE_MARGIN, die_height - CORE_MARGIN

    # Four pin-facing pairs across the core, each a quarter of its width
    channel = snap_down((x1 - x0) / 4 - 2 * bank_width - 2 * HALO, SITE)
    if channel < CHANNEL_ROWS - 1e-6:
        least = 4 * (2 * bank_width + 2 * HALO + CHANNEL_ROWS) + 2 * CORE_MARGIN
        raise InputError(f"the tone row needs a die width of {least:.2f} um")
    pair = 2 * bank_width + 2 * HALO + channel
    row_y = y0 + snap_down(y1 - STRIP_ROWS * ROW_HEIGHT - HALO - bank_height - y0, STACK_PITCH)
    if row_y - HALO - y0 < bank_height:
        raise InputError(f"a die height of {die_height:.2f} um leaves no main field under the tone row")
    row_top = row_y + bank_height

    # North pins, the tone group from the west end and the report group to the east end
    tone, report = pins
    tone_x0 = snap(x0 + 1.0, PIN_GRID)
    tone_x1 = tone_x0 + (len(tone) - 1) * PIN_PITCH
    report_x0 = snap(x1 - 1.0 - (len(report) - 1) * PIN_PITCH, PIN_GRID)
    if report_x0 < tone_x1 + 10.0:
        raise InputError("the north edge has no room for both pin groups")
    field_top = row_y - HALO
    return {
        "channel": channel,
        "pair": pair,
        "row_y": row_y,
        "row_top": row_top,
        "strip": y1 - row_top - HALO,
        "strip_y": (row_top + HALO + y1) / 2,
        "middles": [x0 + k * pair + bank_width + HALO + channel / 2 for k in range(4)],
        "station_a_x": (tone_x0 + tone_x1) / 2,
        "tone_pins": (tone_x0, tone_x1),
        "report_pins": (report_x0, report_x0 + (len(report) - 1) * PIN_PITCH),
        "ready_x": report_x0 + report.index("rpt_ready") * PIN_PITCH,
        "central": (snap((x0 + x1) / 2, SITE), field_top - CENTRAL_DEPTH),
        "slot_y": field_top - SLOT_DEPTH,
        "fifo": (x0 + 4 * pair - bank_width / 2, field_top - REPORT_DEPTH),
        "report": (report_x0 + (len(report) - 1) * PIN_PITCH / 2, (row_top + HALO + y1) / 2),
    }


def stage_lengths(row, die_height):
    channel, row_y, row_top = row["channel"], row["row_y"], row["row_top"]
    central_x, central_y = row["central"]
    report_x, report_y = row["report"]
    fifo_x, fifo_y = row["fifo"]

    # A bank register stands in its bank's half of the channel and spreads along its pins.
    # A wire to it from the channel's middle runs up to half the channel across and to the
    # far end of the pins, and one to its own pins a halo, half the channel and half the span.
    beside = HALO + channel / 2
    write_span = WRITE_PINS[1] - WRITE_PINS[0]
    read_span = READ_PINS[1] - READ_PINS[0]
    control_y = row_y + CONTROL_PINS
    widest = max(abs(x - central_x) for x in row["middles"])
    head_to_centre = widest + control_y - central_y

    return {
        "tone pin to port register": die_height - row["strip_y"],
        "port register to station A": (row["tone_pins"][1] - row["tone_pins"][0]) / 2,
        "station A to channel station": max(abs(x - row["station_a_x"]) for x in row["middles"])
                                        + row["strip_y"] - row_top,
        "channel station to bank write register": channel / 2 + row_top - (row_y + WRITE_PINS[0]),
        "bank write register to bank": beside + write_span / 2,
        "load issue, there and back": 2 * head_to_centre,
        "bank to read register": beside + read_span / 2,
        "read register to group slot": channel / 2 + row_y + READ_PINS[1] - row["slot_y"],
        "group slot to descrambler input register": widest + row["slot_y"] - central_y,
        "queue head to bank access register": head_to_centre,
        "write-back acceptance, there and back": 2 * head_to_centre,
        "read register to bank access register": channel / 2 + WRITE_PINS[0] - READ_PINS[0],
        "bank access register to bank": beside + write_span / 2,
        "FIFO to report port register": FIFO_REACH + abs(report_x - fifo_x) + report_y - fifo_y,
        "report port register to pin": die_height - report_y
                                       + max(report_x - row["report_pins"][0], row["report_pins"][1] - report_x),
        "rpt_ready to FIFO and port register": die_height - report_y + abs(report_x - row["ready_x"]),
        "working buffer read": WORKING_BUFFER_REACH,
        "working buffer write": WORKING_BUFFER_REACH,
    }


# Stages: bus, stage, launch, capture, layer, logic allowance (ps)
STAGES = (
    ("tone input", "tone pin to port register", "port", "flop", "M5", 0.0),
    ("tone input", "port register to station A", "flop", "flop", "M4", 0.0),
    ("tone input", "station A to channel station", "flop", "flop", "M6", 0.0),
    ("tone input", "channel station to bank write register", "flop", "flop", "M5", 40.0),
    ("tone input", "bank write register to bank", "flop", "sram", "M4", 40.0 + HOLD_BUFFERS),
    ("tone-buffer read", "load issue, there and back", "flop", "flop", "M6", 250.0),
    ("tone-buffer read", "bank to read register", "sram", "flop", "M4", 150.0),
    ("tone-buffer read", "read register to group slot", "flop", "flop", "M5", 60.0),
    ("tone-buffer read", "group slot to descrambler input register", "flop", "flop", "M6", 60.0),
    ("canceller write-back", "queue head to bank access register", "flop", "flop", "M6", 250.0),
    ("canceller write-back", "write-back acceptance, there and back", "flop", "flop", "M6", 250.0),
    ("canceller write-back", "read register to bank access register", "flop", "flop", "M5", 40.0),
    ("canceller write-back", "bank access register to bank", "flop", "sram", "M4", 40.0 + HOLD_BUFFERS),
    ("reports", "FIFO to report port register", "flop", "flop", "M5", 100.0),
    ("reports", "report port register to pin", "flop", "port", "M5", 0.0),
    ("reports", "rpt_ready to FIFO and port register", "port", "flop", "M5", 160.0),
    ("working-buffer loop", "working buffer read", "sram", "flop", "M4", 40.0),
    ("working-buffer loop", "working buffer write", "flop", "sram", "M4", 40.0 + HOLD_BUFFERS),
)


def bus_layers():
    layers = {}
    for bus, _, _, _, layer, _ in STAGES:
        layers.setdefault(bus, set()).add(layer)
    return layers


def derive(platform, rc_file, pins, die, period=PERIOD):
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
    cycle = period - SETUP_UNCERTAINTY - figures["clock_allowance"]
    figures["logic"] = (cycle - figures["setup"]) / (1 + DERATE) - figures["clock_to_q"]

    # A run may be no longer than the shortest allowed on any layer of its bus
    allowed = {bus: min(runs[layer] for layer in layers) for bus, layers in bus_layers().items()}
    port = models[PORT_BUFFER]
    row = tone_row(platform, pins, *die)
    lengths = stage_lengths(row, die[1])
    stages = []
    for bus, stage, launch, capture, layer, logic in STAGES:
        wire, count = repeated(plan, wires[layer], lengths[stage], allowed[bus])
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
    return wires, models, runs, stages, figures, row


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
    pins = north_pins(args.pins)
    wires, models, runs, stages, figures, row = derive(platform, args.rc or platform / "setRC.tcl", pins, args.die,
                                                        args.period)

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
    print(f"clk period {args.period:.0f} ps")
    print(f"die {args.die[0]:.2f} x {args.die[1]:.2f} um, tone row at y = {row['row_y']:.2f} um with channels of "
          f"{row['channel']:.2f} um at a pair pitch of {row['pair']:.2f} um and a strip of {row['strip']:.2f} um above")
    print(f"station A at x = {row['station_a_x']:.2f} um, channel middles at x = "
          + ", ".join(f"{x:.2f}" for x in row["middles"]) + " um")
    print("flop clock to output {clock_to_q:.0f} ps, setup {setup:.0f} ps; SRAM clock to output {sram_clock_to_q:.0f} ps, "
          "setup {sram_setup:.0f} ps (typical view); clock allowance {clock_allowance:.0f} ps; "
          "logic between two flops with no long wire {logic:.0f} ps".format(**figures))
    print(f"longest runs at {SLEW_LIMIT:.0f} ps far-end slew with {models[PLAN_REPEATER]['name']}, "
          "each stage repeated at the shortest on its bus's layers")
    missed = [s for s in stages if s["slack"] < 0]
    for s in missed:
        print(f"MISS {s['bus']}: {s['stage']} short by {-s['slack']:.0f} ps")
    return 1 if missed else 0


# Measuring a layout: each stage runs from the registers (or port:NAMES) that match its first
# pattern to those that match its second, by name with the DEF's escapes taken out.

CHANNEL = r"^u_tone_buffer\.g_channel\[\d\]\.u_channel\."
BANKS = CHANNEL + r"g_bank\[\d\]\.u_sram\.u_macro$"
WORKING_BUFFER = r"^u_fft_engine\.g_bank\[\d\]\.u_bank\.u_macro$"
BUSES = {
    "tone input": [
        ("tone pin to port register", "port:tone_*", r"^u_tone_ingress\.port_(data|tag|valid)"),
        ("port register to station A", r"^u_tone_ingress\.port_",
         r"^u_tone_ingress\.(station_a|a_(write|beat|pair|half|last))"),
        ("station A to channel station", r"^u_tone_ingress\.(station_a|a_(write|beat|pair|half))", CHANNEL + "station_"),
        ("channel station to bank write register", CHANNEL + "station_", CHANNEL + "write_"),
        ("bank write register to bank", CHANNEL + "write_", BANKS),
    ],
    "tone-buffer read": [
        ("load issue, there and back", CHANNEL + "(station|write|access)_valid", CHANNEL + "access_(row|data)"),
        ("bank to read register", BANKS, CHANNEL + "read_data"),
        ("read register to group slot", CHANNEL + "read_(data|slot|valid|load)", r"^u_tone_buffer\.slot_(word|full)"),
        ("group slot to descrambler input register", r"^u_tone_buffer\.slot_(word|full)",
         r"^u_tone_buffer\.desc_(tones|valid)"),
    ],
    "canceller write-back": [
        ("queue head to bank access register", r"^u_canceller\.queue(\[|_head|_count)", CHANNEL + "access_"),
        ("write-back acceptance, there and back",
         CHANNEL + "(station_valid|access_(valid|write|load)|flight_(valid|load)|read_(valid|load))",
         r"^u_canceller\.queue_(head|count)|" + CHANNEL + "access_(valid|write|load)"),
        ("read register to bank access register", CHANNEL + "read_(data|row)", CHANNEL + "access_(data|row)"),
        ("bank access register to bank", CHANNEL + "access_", BANKS),
    ],
    "reports": [
        ("FIFO to report port register", r"^u_report_if\.(entries|count|read_pointer)",
         r"^u_report_if\.rpt_(data|valid)"),
        ("report port register to pin", r"^u_report_if\.rpt_(data|valid)", "port:rpt_data* rpt_valid"),
        ("rpt_ready to FIFO and port register", "port:rpt_ready", r"^u_report_if\."),
    ],
    "working-buffer loop": [
        ("working buffer read", WORKING_BUFFER, r"^u_fft_engine\."),
        ("working buffer write", r"^u_fft_engine\.", WORKING_BUFFER),
    ],
}

# Stations and layers of each bus in the plan
BUS_PLAN = {
    "tone input": ("port register and station A in the strip, a channel station at the head of each channel, "
                   "bank write registers beside the write pins", ("M4", "M5", "M6", "M7")),
    "tone-buffer read": ("read registers beside the read pins, group slots under each channel, read select and "
                         "descrambler input register under the middle of the row", ("M3", "M4", "M5", "M6", "M7")),
    "canceller write-back": ("queue head register, bank access registers with the read-modify-write adders in the "
                             "channels", ("M4", "M5", "M6", "M7")),
    "reports": ("FIFO entries under bank 7, report port register in the strip at the report pins", ("M4", "M5", "M6", "M7")),
    "working-buffer loop": ("working buffer banks and the lane registers beside them", ()),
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
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc is_port {object} {
    string match *dbBTerm $object
}

proc is_register {master} {
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}

# Registers and macros by name, without the DEF's escapes
set registers {}
foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]]} {
        lappend registers [string map {\\ {}} [$inst getName]] $inst
    }
}

proc matching {pattern} {
    global block registers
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
    foreach {name inst} $registers {
        if {[regexp $pattern $name]} {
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
# The nets walked go to the layer count.
proc longest_run {starts ends nets_file bus index} {
    global units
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
            puts $nets_file "$bus\t$index\t[$net getName]"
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
                if {[dict exists $stop $inst] || [is_register [$inst getMaster]]} {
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
    list [expr {$worst / $units}] $where
}

proc point_name {point} {
    string map {\\ {}} [get_full_name $point]
}

set nets_file [open $::env(BUS_NETS) w]
set stages [open $::env(BUS_STAGES)]
while {[gets $stages line] >= 0} {
    lassign [split $line \t] bus index from to
    set starts [matching $from]
    set ends [matching $to]
    if {![llength $starts] || ![llength $ends]} {
        puts "STAGE\t$bus\t$index\tunmatched\t[llength $starts]\t[llength $ends]\t0\t\t\t"
        continue
    }
    set slack none
    set start_point ""
    set end_point ""
    foreach path_end [find_timing_paths -path_delay max -from [timing_points $starts from] \
                          -to [timing_points $ends to] -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path_end slack]
        if {$slack eq "none" || $value < $slack} {
            set slack $value
            set start_point [point_name [get_property $path_end startpoint]]
            set end_point [point_name [get_property $path_end endpoint]]
        }
    }
    if {$slack ne "none"} {
        set slack [format %.1f $slack]
    }
    lassign [longest_run $starts $ends $nets_file $bus $index] run net
    puts "STAGE\t$bus\t$index\t$slack\t[llength $starts]\t[llength $ends]\t$run\t$net\t$start_point\t$end_point"
}
close $stages
close $nets_file
"""


def routed_wire(def_file, wanted):
    """Routed length (um) of each wanted net by layer, from the DEF's NETS section."""
    if not wanted:
        return {}
    text = read_text(def_file)
    units = float(field(r"^UNITS DISTANCE MICRONS (\d+)", text, f"{def_file}: units"))
    begin = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", begin.end() if begin else 0)
    if not begin or end < 0:
        raise InputError(f"{def_file}: no NETS section")
    lengths = {}
    for statement in text[begin.end():end].split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in wanted:
            continue
        layers = lengths.setdefault(tokens[1], {})
        layer = previous = None
        k = 2
        while k < len(tokens):
            token = tokens[k]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer, previous = tokens[k + 1], None
                k += 2
            elif token == "+":
                layer = None
                k += 1
            elif token in ("TAPER", "TAPERRULE", "STYLE"):
                k += 1 if token == "TAPER" else 2
            elif token in ("RECT", "VIRTUAL", "MASK") or token == "(" and layer is None:
                # Patches, virtual points, masks and the pin list carry no wire
                k = tokens.index(")", k) + 1 if token != "MASK" else k + 2
            elif token == "(":
                x, y = tokens[k + 1:k + 3]
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                if previous:
                    step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    layers[layer] = layers.get(layer, 0.0) + step / units
                previous = point
                k = tokens.index(")", k) + 1
            else:
                # A via. The DEF writer starts a new segment after every via, so nothing
                # further is counted until the next NEW.
                layer = None
                k += 1
    return lengths


def measure(args):
    platform = Path(args.platform)
    for path in (args.def_file, args.sdc, args.spef):
        if path and not Path(path).is_file():
            raise InputError(f"missing file: {path}")
    buses = BUSES
    if args.buses:
        try:
            buses = {}
            for bus, stages in json.loads(read_text(args.buses)).items():
                buses[bus] = []
                for index, stage in enumerate(stages):
                    if not isinstance(stage, list) or len(stage) not in (2, 3) \
                            or not all(isinstance(pattern, str) for pattern in stage):
                        raise ValueError
                    buses[bus].append(tuple(stage) if len(stage) == 3 else (f"stage {index}", *stage))
        except (ValueError, TypeError, AttributeError):
            raise InputError(f"{args.buses}: give a JSON object of bus names, each a list of [name, from, to] patterns")
    if args.core:
        # Every instance pattern is anchored at the two-lane top, which then stands one level down.
        inside = "^" + re.escape(args.core) + r"\."
        buses = {bus: [(name, *(pattern if pattern.startswith("port:") else re.sub(r"(?<!\[)\^", lambda _: inside, pattern)
                                for pattern in (source, sink)))
                       for name, source, sink in stages] for bus, stages in buses.items()}
    wires = wire_rc(platform, platform / "setRC.tcl")
    model = repeater(Library(platform / "lib" / "NLDM" / BUFFER_LIBRARY), PLAN_REPEATER)
    stage_layers = bus_layers()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "bus_measure.tcl").write_text(MEASURE_TCL)
    with (work / "bus_stages.tsv").open("w") as handle:
        for bus, stages in buses.items():
            for index, (_, source, sink) in enumerate(stages):
                handle.write(f"{bus}\t{index}\t{source}\t{sink}\n")
    nets_file = work / "bus_nets.tsv"
    environment = dict(os.environ, BUS_PLATFORM=str(platform), BUS_DEF=str(args.def_file), BUS_SDC=str(args.sdc),
                       BUS_SPEF=str(args.spef or ""), BUS_STAGES=str(work / "bus_stages.tsv"),
                       BUS_NETS=str(nets_file), BUS_PROPAGATED="1" if args.propagated else "0")
    log = work / "bus_measure.log"
    with log.open("w") as handle:
        command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                   str(work / "bus_measure.tcl")]
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    lines = [line.split("\t") for line in log.read_text().splitlines() if line.startswith("STAGE\t")]
    if result.returncode != 0 or len(lines) != sum(len(stages) for stages in buses.values()):
        raise InputError(f"openroad stopped (exit {result.returncode}), see {log}")

    bus_nets = {}
    for line in nets_file.read_text().splitlines():
        bus, _, net = line.split("\t")
        bus_nets.setdefault(bus, set()).add(net)
    wire = routed_wire(args.def_file, set().union(*bus_nets.values()) if bus_nets else set())

    print(f"Bus plan measured on {args.def_file}")
    print(f"parasitics: {args.spef or 'placement estimate'}, clocks {'propagated' if args.propagated else 'ideal'}, "
          f"slow corner")
    misses = []
    flags = []
    summary = []
    for bus, stages in buses.items():
        stations, planned = BUS_PLAN.get(bus, ("not in the plan", ()))
        allowed = min(longest_run(model, wires[layer]) for layer in stage_layers.get(bus, LAYERS))
        rows = [line for line in lines if line[1] == bus]
        table = []
        for (name, _, _), (_, _, _, slack, starts, ends, run, net, start, end) in zip(stages, rows):
            net = net.replace("\\", "")
            if slack == "unmatched":
                misses.append(f"{bus}: {name} matches {starts} drivers and {ends} receivers")
            elif slack == "none":
                misses.append(f"{bus}: {name} has no timed path")
            elif float(slack) < 0:
                misses.append(f"{bus}: {name} misses by {-float(slack):.0f} ps, from {start} to {end}")
            if float(run) > allowed:
                misses.append(f"{bus}: {name} has a run of {float(run):.1f} um on net {net}")
            table.append([name, starts, ends, slack if slack in ("unmatched", "none") else f"{float(slack):.0f}",
                          f"{float(run):.1f}", net or "-", end or "-"])

        print()
        print(bus)
        print("=" * len(bus))
        print(f"stations: {stations}")
        print_table("Stages at the slow corner", ["stage", "drivers", "receivers", "slack (ps)", "longest run (um)",
                                                  "net of the run", "worst endpoint"], table, False)
        timed = [float(row[3]) for row in rows if row[3] not in ("unmatched", "none")]
        worst = f"{min(timed):.0f}" if timed else "-"
        worst_text = f"{worst} ps" if timed else "none timed"
        longest = max(float(row[6]) for row in rows)

        lengths = {}
        for net in bus_nets.get(bus, ()):
            for layer, length in wire.get(net, {}).items():
                lengths[layer] = lengths.get(layer, 0.0) + length
        total = sum(lengths.values())
        layer_rows = []
        for layer in ROUTING_LAYERS + tuple(sorted(set(lengths) - set(ROUTING_LAYERS))):
            share = 100 * lengths.get(layer, 0.0) / total if total else 0.0
            layer_rows.append([layer, f"{lengths.get(layer, 0.0):.0f}", f"{share:.1f}",
                               "yes" if layer in planned else "-"])
        print_table(f"Routed wire of {len(bus_nets.get(bus, ()))} nets by layer", ["layer", "wire (um)", "share (%)",
                                                                                   "planned"], layer_rows, False)
        off_plan = 100 * sum(v for k, v in lengths.items() if k not in planned) / total if total else 0.0
        if not planned:
            verdict = "the plan gives no layers for this bus"
        elif not total:
            verdict = "no routed wire found for these nets"
        else:
            verdict = f"{100 - off_plan:.0f}% of the wire on the planned layers ({', '.join(planned)})"
            if off_plan > 50:
                flags.append(f"{bus}: {off_plan:.0f}% of the wire is on layers that the plan does not give")
        print(f"worst slack {worst_text}, longest run {longest:.1f} um against {allowed} um allowed, {verdict}")
        summary.append([bus, worst, f"{longest:.1f}", allowed, f"{100 - off_plan:.0f}" if planned and total else "-"])

    print_table("Summary", ["bus", "worst slack (ps)", "longest run (um)", "allowed (um)", "on planned layers (%)"],
                summary, False)
    print()
    print("The layer shares compare the routing with the plan's layers and fail nothing.")
    for flag in flags:
        print(f"FLAG {flag}")
    for miss in misses:
        print(f"MISS {miss}")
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
    plan_parser.add_argument("--die", type=die_size, default=FROZEN_DIE,
                             help="WIDTHxHEIGHT in um (the frozen outline, {:.2f}x{:.2f})".format(*FROZEN_DIE))
    plan_parser.add_argument("--period", type=float, default=PERIOD, help=f"clk period in ps ({PERIOD:.0f})")
    plan_parser.add_argument("--pins", default=Path(__file__).resolve().parent.parent / "flow" / "north_pins.csv",
                             help="the north pin order (flow/north_pins.csv)")
    plan_parser.add_argument("--rst", action="store_true", help="print list-tables")

    measure_parser = commands.add_parser("measure", help="hold a routed layout to the plan")
    measure_parser.add_argument("--def", dest="def_file", required=True)
    measure_parser.add_argument("--spef")
    measure_parser.add_argument("--sdc", default="constraints/wildebeest_meas.func.sdc")
    measure_parser.add_argument("--propagated", action="store_true", help="the layout has its clock tree")
    measure_parser.add_argument("--buses", help="a JSON object of bus stages, in place of the built-in patterns")
    measure_parser.add_argument("--core", help="instance of the two-lane top inside the layout's top, such as u_core")
    measure_parser.add_argument("--work", default="build/busplan")
    measure_parser.add_argument("--openroad", default="openroad")
    measure_parser.add_argument("--threads", type=int, default=2)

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
