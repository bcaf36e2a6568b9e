#!/usr/bin/env python3
"""Endpoints of scripts/path_classes.tcl by class and by floorplan region."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from worst_paths import Floorplan, Unreadable, read_def, read_sizes

# Classes in the order in which they claim a path
MULTIPLIER = re.compile(r"^u_fft_engine\.(partial_|product|square)")
THRESHOLD = re.compile(r"^u_fft_engine\.u_threshold\.")
WORKING_BUFFER = re.compile(r"^u_fft_engine\.")
TONE_INGRESS = re.compile(r"^u_tone_ingress\.|\.u_channel\.(station|bank_write|write_)")
WRITE_BACK = re.compile(r"^u_canceller\.|\.u_channel\.")


def instance(point):
    return point.rpartition("/")[0] or point


def classify(check, start, end, floorplan, core=""):
    if check == "gating":
        return "clock-gate enables"
    if start in floorplan.ports or end in floorplan.ports:
        return "port paths"
    start_cell, end_cell = instance(start), instance(end)
    start_entry = floorplan.instances.get(start_cell, (None, None, None, False))
    # The units of a derivative stand one level down, under the instance of the core.
    if core:
        start_cell, end_cell = (cell[len(core) + 1:] if cell.startswith(core + ".") else cell
                                for cell in (start_cell, end_cell))
    if start_entry[3]:
        return f"SRAM reads, {start_entry[0]}"
    if MULTIPLIER.search(end_cell):
        return "multiplier stages"
    if THRESHOLD.search(end_cell):
        return "threshold unit"
    if WORKING_BUFFER.search(end_cell):
        return "working-buffer loop"
    if TONE_INGRESS.search(end_cell) and TONE_INGRESS.search(start_cell):
        return "tone ingress stations"
    if WRITE_BACK.search(end_cell):
        return "tone channels and write-back"
    return "other, " + (re.match(r"^(u_[a-z0-9_]+)", end_cell) or re.match(r"^(\S+?)[.\[]", end_cell + ".")).group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", type=Path, help="endpoint list of scripts/path_classes.tcl")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="the DEF of the timed database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of every cell and macro")
    parser.add_argument("--rst", action="store_true", help="print a list-table for a run record")
    parser.add_argument("--core", default="", help="instance of the two-lane top inside the layout's top, such as u_core")
    arguments = parser.parse_args()

    try:
        if not arguments.endpoints.is_file():
            raise Unreadable(f"{arguments.endpoints} is missing")
        if not arguments.def_path.is_file():
            raise Unreadable(f"{arguments.def_path} is missing")
        floorplan = Floorplan(*read_def(arguments.def_path, read_sizes(arguments.lef)))
        lines = arguments.endpoints.read_text().splitlines()
        if not lines or not lines[0].startswith("# "):
            raise Unreadable(f"{arguments.endpoints} has no heading line")
        heading = lines[0][2:]
        classes = defaultdict(list)
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("setup", "gating"):
                raise Unreadable(f"{arguments.endpoints}:{number}: line not parsed: {line}")
            slack, check, start, end = float(fields[0]), fields[1], fields[2], fields[3]
            point = end if end in floorplan.ports else instance(end)
            region = floorplan.place(point)[2]
            classes[classify(check, start, end, floorplan, arguments.core)].append((slack, start, end, region))
    except (Unreadable, OSError, ValueError) as error:
        sys.exit(f"path_classes: {error}")

    rows = []
    for name, paths in sorted(classes.items(), key=lambda entry: min(path[0] for path in entry[1])):
        worst = min(paths)
        regions = Counter(path[3] for path in paths).most_common(3)
        where = "; ".join(f"{region} ({count})" for region, count in regions)
        rows.append([name, str(len(paths)), f"{worst[0]:+.1f}", f"{worst[1]} to {worst[2]}", where])

    print(heading)
    total = sum(len(paths) for paths in classes.values())
    if arguments.rst:
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for row in [["class", "endpoints", "worst (ps)", "worst path", "regions (endpoints)"]] + rows:
            print("   * - " + "\n     - ".join(cell.replace("*", r"\*") for cell in row))
    else:
        for row in rows:
            print(" | ".join(row))
    print(f"path_classes: {total} endpoints in {len(rows)} classes")


if __name__ == "__main__":
    main()
