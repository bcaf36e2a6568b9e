#!/usr/bin/env python3
"""Workload power of a sign-off run, by unit and by kind of cell."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

EPILOG = """\
Exit status: 0 done, 1 a line that cannot be parsed or a sum that misses the run's
power_mw by more than 0.5%, 2 a missing file."""

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.005

# Names that the clock tree builder and flow/cts.tcl give the tree's buffers
CLOCK_TREE = re.compile(r"(clkbuf_|sram_clock_leaf_)")

KINDS = [
    (re.compile(r"SDF"), "scan flops"),
    (re.compile(r"(DFF|DHL|DLL)"), "other registers"),
    (re.compile(r"ICG"), "clock gates"),
    (re.compile(r"HB\d"), "hold buffers"),
    (re.compile(r"(BUF|INV|CKINV)"), "other buffers and inverters"),
    (re.compile(r"(FILLER|TAPCELL|DECAP)"), "fill, tap and decap"),
]


class Unreadable(Exception):
    pass


def unit_of(instance):
    first, dot, rest = instance.partition(".")
    if not dot:
        return "top"
    if first == "u_tone_buffer" and rest.startswith("g_channel["):
        return f"{first}.{rest.partition('.')[0]}"
    return first


def kind_of(instance, cell, macros):
    if cell in macros:
        return f"SRAM {cell}"
    if CLOCK_TREE.match(instance):
        return "clock tree buffers"
    if "_ASAP7_" not in cell:
        return f"macro {cell}"
    for pattern, kind in KINDS:
        if pattern.match(cell):
            return kind
    return "logic"


def need(path):
    if not path.is_file():
        print(f"power_breakdown: {path} is missing", file=sys.stderr)
        sys.exit(2)
    return path


def read_instances(path, macros):
    """Sums in mW as {(unit, kind): [cells, internal, switching, leakage, fixed]}."""
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    seen = set()
    with open(path) as table:
        for number, line in enumerate(table, 1):
            where = f"{path}:{number}"
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    raise Unreadable(f"{where}: unknown header: {line.strip()}")
                continue
            if len(fields) != len(HEADER):
                raise Unreadable(f"{where}: {len(fields)} fields, not {len(HEADER)}: {line.strip()}")
            instance, cell = fields[:2]
            if not instance or not cell:
                raise Unreadable(f"{where}: no instance or cell name")
            if instance in seen:
                raise Unreadable(f"{where}: {instance} is listed twice")
            seen.add(instance)
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f"{where}: a power is not a number: {line.strip()}") from None
            if not all(math.isfinite(value) for value in watts):
                raise Unreadable(f"{where}: a power is not finite: {line.strip()}")
            internal, switching, leakage, total = watts
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Unreadable(f"{where}: the total is not the sum of its parts")

            entry = sums[unit_of(instance), kind_of(instance, cell, macros)]
            entry[0] += 1
            for index, value in enumerate(watts[:3], 1):
                entry[index] += value * 1e3
            entry[4] += macros.get(cell, 0.0)
    if not seen:
        raise Unreadable(f"{path} lists no instance")
    return sums


def group(sums, by):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for key, entry in sums.items():
        target = totals[key[by]] if by is not None else totals[key]
        for index, value in enumerate(entry):
            target[index] += value
    return sorted(totals.items(), key=lambda item: (-round(sum(item[1][1:]), 3), item[0]))


def print_table(title, heading, rows, rst, labels=1):
    """A table whose first columns are labels and the rest figures."""
    if rst:
        print(f".. list-table:: {title}\n   :header-rows: 1\n")
        for row in [heading] + rows:
            for column, cell in enumerate(row):
                if row is not heading and cell.startswith("u_"):
                    cell = f"``{cell}``"
                print(f"   {'*' if column == 0 else ' '} - {cell}")
        print()
        return
    print(title)
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading))]
    for row in [heading] + rows:
        cells = [cell.ljust(width) if column < labels else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG)
    parser.add_argument("run", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--rst", action="store_true", help="print list-tables for a run record")
    arguments = parser.parse_args()

    report_path = need(arguments.run / "report.json")
    table_path = need(arguments.run / "power" / "instances.tsv")
    limits_path = need(arguments.limits)

    try:
        try:
            figures = json.loads(report_path.read_text())["figures"]
            power = figures["power_mw"]
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            raise Unreadable(f"{report_path}: no power figures ({error})") from None
        try:
            macros = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{limits_path}: {error}") from None
        sums = read_instances(table_path, macros)
    except Unreadable as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    # Sum check
    table = sum(sum(entry[1:4]) for entry in sums.values())
    fixed = sum(entry[4] for entry in sums.values())
    error = (table + fixed - power) / power
    check = (f"instances {table:.3f} mW + fixed macro power {fixed:.3f} mW = {table + fixed:.3f} mW, "
             f"power_mw {power:.3f} mW ({error:+.2%})")
    if abs(error) > TOLERANCE:
        print(f"power_breakdown: {check}, more than {TOLERANCE:.1%} apart", file=sys.stderr)
        return 1

    def share(value):
        return f"{value / power:.1%}"

    def columns(entry):
        return [f"{entry[0]:,}", *(f"{value:.3f}" for value in entry[1:]), f"{sum(entry[1:]):.3f}",
                share(sum(entry[1:]))]

    macro_total = figures.get("macro_power_mw", 0.0)
    rows = [["total", f"{power:.3f}", share(power)]]
    for name in ("clock", "sequential", "combinational", "macro"):
        value = figures.get(f"{name}_power_mw", 0.0)
        rows.append([name, f"{value:.3f}", share(value)])
    rows += [["macro, Liberty views", f"{macro_total - fixed:.3f}", share(macro_total - fixed)],
             ["macro, fixed power", f"{fixed:.3f}", share(fixed)]]
    for name in ("pad", "leakage", "internal", "switching"):
        value = figures.get(f"{name}_power_mw", 0.0)
        rows.append([name, f"{value:.3f}", share(value)])
    if not arguments.rst:
        print(f"{arguments.run}: {check}\n")
    print_table("Figures of the run", ["figure", "power (mW)", "share"], rows, arguments.rst)

    heading = ["cells", "internal (mW)", "switching (mW)", "leakage (mW)", "fixed (mW)", "total (mW)", "share"]
    print_table("Power by unit", ["unit"] + heading,
                [[unit] + columns(entry) for unit, entry in group(sums, 0)], arguments.rst)
    print_table("Power by kind of cell", ["kind"] + heading,
                [[kind] + columns(entry) for kind, entry in group(sums, 1)], arguments.rst)
    largest = [[unit, kind] + columns(entry)[:1] + columns(entry)[-2:]
               for (unit, kind), entry in group(sums, None)[:10]]
    print_table("Ten largest consumers by unit and kind", ["unit", "kind", "cells", "total (mW)", "share"],
                largest, arguments.rst, labels=2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
