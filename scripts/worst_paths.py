#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner of a sign-off run, placed on the floorplan."""

import argparse
import json
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# Paths of the timer's reports (report_checks, full_clock_expanded)
STARTPOINT = re.compile(r"Startpoint: (\S+)(?: \((.*)\))?$")
ENDPOINT = re.compile(r"Endpoint: (\S+)(?: \((.*)\))?$")
GROUP = re.compile(r"Path Group: (\S.*)$")
TYPE = re.compile(r"Path Type: (max|min)$")
NOTE = re.compile(r"\s+\((.*)\)$")
HEADER = re.compile(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"-+$")
ROW = re.compile(r"\s*(?:-?\d+\.\d+|\d+)(?:\s+-?\d+\.\d+)*\s+\S.*$")
SLACK = re.compile(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def read_paths(report, path_type):
    """Every path of a report as (slack in ns, start, end), each line accounted for."""
    if not report.is_file():
        raise Unreadable(f"{report} is missing")
    paths = []
    path = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        where = f"{report}:{number}"
        if not line.strip():
            continue
        if match := STARTPOINT.match(line):
            if path:
                raise Unreadable(f"{where}: a new path starts before the slack of the one at line {path['line']}")
            path = {"line": number, "start": match[1]}
        elif path is None:
            raise Unreadable(f"{where}: cannot parse outside a path: {line.strip()}")
        elif match := ENDPOINT.match(line):
            path["end"] = match[1]
        elif match := TYPE.match(line):
            if match[1] != path_type:
                raise Unreadable(f"{where}: a {match[1]} path in a report of {path_type} paths")
            path["type"] = match[1]
        elif match := SLACK.match(line):
            missing = [key for key in ("end", "type") if key not in path]
            if missing:
                raise Unreadable(f"{where}: the path at line {path['line']} has no {' or '.join(missing)}")
            paths.append((float(match[1]), path["start"], path["end"]))
            path = None
        elif not (GROUP.match(line) or NOTE.match(line) or HEADER.match(line) or RULE.match(line) or ROW.match(line)):
            raise Unreadable(f"{where}: cannot parse: {line.strip()}")
    if path:
        raise Unreadable(f"{report} ends inside the path at line {path['line']}, before its slack")
    if not paths:
        raise Unreadable(f"{report} holds no path")
    return paths


def timed_views(run):
    """The run's figures, and (mode, corner) of each of its slack items and each folder of its reports."""
    report = run / "report.json"
    if not report.is_file():
        raise Unreadable(f"{report} is missing")
    summary = json.loads(report.read_text())
    checks = summary.get("checks", {})
    if "slack" not in checks:
        raise Unreadable(f"{report} has no slack check, so the run timed nothing")
    views = set()
    for item in checks["slack"].get("items", []):
        parts = item["name"].split("/")
        if len(parts) != 3:
            raise Unreadable(f"{report}: cannot parse the slack item {item['name']}")
        views.add(tuple(parts[1:]))
    timing = run / "timing"
    views |= {(corner.parent.name, corner.name) for corner in timing.glob("*/*") if corner.is_dir()}
    if not views:
        raise Unreadable(f"{run} holds no mode or corner")
    return summary.get("figures", {}), sorted(views)


# Floorplan
def read_sizes(lefs):
    """{master: (width, height, whether it is a block)} in um."""
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]), re.search(r"CLASS BLOCK\b", body) is not None)
    return sizes


def statements(handle, section):
    """The statements of a DEF section up to its END, each as one string without its ';'."""
    text = ""
    for line in handle:
        if line.startswith("END " + section):
            return
        text += " " + line.strip()
        while ";" in text:
            statement, text = text.split(";", 1)
            if statement.strip():
                yield statement.strip()
    raise Unreadable(f"the DEF's {section} section has no END")


PLACED = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(def_path, sizes):
    """Die, instances {name: (master, box, halo, block)} and ports {name: (x, y)} of a DEF, in um."""
    unit = die = None
    instances, ports = {}, {}
    sections = set()
    with open(def_path) as handle:
        for line in handle:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                unit = float(match[1])
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = [int(value) for value in match.groups()]
            elif line.startswith("PINS "):
                sections.add("PINS")
                for statement in statements(handle, "PINS"):
                    if match := PLACED.search(statement):
                        ports[statement.split()[1].replace("\\", "")] = (int(match[1]), int(match[2]))
            elif line.startswith("COMPONENTS "):
                sections.add("COMPONENTS")
                for statement in statements(handle, "COMPONENTS"):
                    words = statement.split()
                    if match := PLACED.search(statement):
                        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
                        instances[words[1].replace("\\", "")] = (words[2], match, halo)
            if len(sections) == 2:
                break
    if unit is None or die is None or len(sections) < 2:
        raise Unreadable(f"{def_path} lacks UNITS, DIEAREA, PINS or COMPONENTS")

    placed = {}
    for name, (master, match, halo) in instances.items():
        if master not in sizes:
            raise Unreadable(f"no LEF gives the size of {master}")
        width, height, block = sizes[master]
        if match[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match[1]) / unit, int(match[2]) / unit
        placed[name] = (master, (x, y, x + width, y + height),
                        tuple(int(value) / unit for value in halo.groups()) if halo else (0, 0, 0, 0), block)
    return [value / unit for value in die], placed, {name: (x / unit, y / unit) for name, (x, y) in ports.items()}


MACRO_NAMES = [(r"\.u_tap_store\.", "tap store"), (r"\.u_map\.", "resource map"),
               (r"\.u_history\.", "filter history"), (r"(^|\.)u_fft_engine\.", "working buffer")]


class Floorplan:
    """Regions by name, from the macros' positions: the tone row with its banks and
    channels, the north strip above it and the main field below it."""

    def __init__(self, die, instances, ports):
        self.die, self.instances, self.ports = die, instances, ports
        macros = {name: entry[:3] for name, entry in instances.items() if entry[3]}
        if not macros:
            raise Unreadable("the DEF places no macro, so the floorplan has no regions")
        top = max(box[1] for _, box, _ in macros.values())
        row = sorted((box[0], name) for name, (_, box, _) in macros.items() if box[1] == top)
        if len(row) < 2 or len(row) % 2:
            raise Unreadable(f"the top row of macros has {len(row)} of them, not pairs of banks")
        pairs = len(row) // 2
        self.banks = []
        for index, (_, name) in enumerate(row):
            pair, east = divmod(index, 2)
            self.banks.append((pair + east * pairs, macros[name][1]))
        self.channels = [(pair, self.banks[2 * pair][1][2], self.banks[2 * pair + 1][1][0]) for pair in range(pairs)]
        self.row_bottom = min(box[1] - halo[1] for _, box, halo in (macros[name] for _, name in row))
        self.row_top = max(box[3] + halo[3] for _, box, halo in (macros[name] for _, name in row))
        self.field = []
        for name, (master, box, halo) in macros.items():
            if box[1] == top:
                continue
            label = next((label for pattern, label in MACRO_NAMES if re.search(pattern, name)), master)
            self.field.append((label, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))

    def column(self, x):
        """The bank or channel of the tone row above or at x."""
        for bank, box in self.banks:
            if box[0] <= x <= box[2]:
                return f"bank {bank}"
        for channel, west, east in self.channels:
            if west <= x <= east:
                return f"channel {channel}"
        bank, _ = min(self.banks, key=lambda entry: min(abs(x - entry[1][0]), abs(x - entry[1][2])))
        return f"bank {bank}"

    def region(self, x, y):
        if y > self.row_top:
            return "north strip"
        if y >= self.row_bottom:
            return f"tone row, {self.column(x)}"
        for label, box in self.field:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return f"main field, {label}"
        return f"main field, under {self.column(x)}"

    def place(self, point):
        """Where a start or end point sits: (x, y, region)."""
        if point in self.ports:
            x, y = self.ports[point]
            edges = {"south": y - self.die[1], "north": self.die[3] - y, "west": x - self.die[0], "east": self.die[2] - x}
            return x, y, f"{min(edges, key=edges.get)} edge pin"
        name = point if point in self.instances else point.rpartition("/")[0]
        if name not in self.instances:
            raise Unreadable(f"{point} is neither an instance nor a port of the DEF")
        box = self.instances[name][1]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return x, y, self.region(x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="the final DEF that the run judged")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of every cell and macro")
    parser.add_argument("--rst", action="store_true", help="print a list-table for a run record")
    arguments = parser.parse_args()

    try:
        figures, views = timed_views(arguments.run)
        worst = []
        for mode, corner in views:
            folder = arguments.run / "timing" / mode / corner
            for check, report, path_type in (("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min")):
                path = min(read_paths(folder / report, path_type), key=lambda path: path[0])
                # The report gives each path group's few worst paths only, so its worst must be
                # the run's own, to within the report's four decimals.
                figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                if figure is None:
                    raise Unreadable(f"the run gives no {check} slack for {mode} at {corner}")
                if abs(path[0] - figure) > 0.0001:
                    raise Unreadable(f"{folder / report}: the worst path has {path[0]} ns, the run's worst {check} slack is {figure} ns")
                worst.append((mode, corner, check, path))
        if not arguments.def_path.is_file():
            raise Unreadable(f"{arguments.def_path} is missing")
        floorplan = Floorplan(*read_def(arguments.def_path, read_sizes(arguments.lef)))
        rows = []
        for mode, corner, check, (slack, start, end) in worst:
            row = [mode, corner, check, f"{slack * 1000:+.1f}"]
            for point in (start, end):
                x, y, region = floorplan.place(point)
                row += [point, f"{x:.2f}, {y:.2f} ({region})"]
            rows.append(row)
    except (Unreadable, OSError, json.JSONDecodeError, KeyError) as error:
        sys.exit(f"worst_paths: {error}")

    heading = ["mode", "corner", "check", "slack (ps)", "start point", "start at (um)", "end point", "end at (um)"]
    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in [heading] + rows:
            for column, cell in enumerate(row):
                if row is not heading and column in (4, 6):
                    cell = f"``{cell}``"
                print(f"   {'*' if column == 0 else ' '} - {cell}")
        return
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading))]
    for row in [heading] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
