#!/usr/bin/env python3
"""Port arcs of Liberty timing models, read at one transition and one load."""

import argparse
import re
import sys
from pathlib import Path

EPILOG = """\
Each FILE is a Liberty model of the block, given as LABEL=PATH. For every port the
table gives the worst bit of a bus at TRANSITION ps on the clock and data pins and
LOAD fF on the outputs: the largest setup and hold requirement, the latest clock to
output, and the clock insertion of the clock pins, late and early. Values between
the table points are interpolated, and values outside them extrapolated, along each
index.

Every line of each file must be a group, an attribute, a complex attribute, a
comment or a closing brace, and every table must have as many values as its
indices give. Anything else stops the script.

Exit status: 0 done, 1 a file that does not read as a timing model, 2 a missing
file or a wrong argument."""

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
CLOSE = re.compile(r'^\}$')
BIT = re.compile(r'^(.*)\[(\d+)\]$')
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
KINDS = {
    "setup_rising": ("setup", max),
    "hold_rising": ("hold", max),
    "rising_edge": ("clock to output, late", max),
    "max_clock_tree_path": ("clock insertion, late", max),
    "min_clock_tree_path": ("clock insertion, early", min),
}


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []


def numbers(text, where):
    try:
        return [float(value) for value in re.findall(r'[^",\s]+', text)]
    except ValueError:
        raise ModelError(f"{where}: a value is not a number") from None


def parse(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    lines = text.split("\n")
    root = Group("file", path.name, 0)
    stack = [root]
    index = 0
    while index < len(lines):
        number = index + 1
        line = lines[index].strip()
        index += 1
        while line.endswith("\\") and index < len(lines):
            line = line[:-1] + lines[index].strip()
            index += 1
        if not line:
            continue
        where = f"{path}:{number}"
        if match := GROUP.match(line):
            group = Group(match.group(1), match.group(2), number)
            stack[-1].children.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                raise ModelError(f"{where}: a closing brace with no group open")
            stack.pop()
        elif match := SIMPLE.match(line):
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
        elif match := COMPLEX.match(line):
            stack[-1].complex[match.group(1)] = (match.group(2), where)
        else:
            raise ModelError(f"{where}: line not parsed: {line[:60]}")
    if len(stack) != 1:
        raise ModelError(f"{path}: group {stack[-1].kind}({stack[-1].name}) of line {stack[-1].line} is not closed")
    libraries = [child for child in root.children if child.kind == "library"]
    if len(libraries) != 1:
        raise ModelError(f"{path}: {len(libraries)} library groups, not 1")
    return libraries[0]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    k = 0
    while k < len(axis) - 2 and point > axis[k + 1]:
        k += 1
    x0, x1 = axis[k], axis[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (point - x0) / (x1 - x0)


def evaluate(table, template, transition, load, where):
    indices = []
    for n in (1, 2):
        key = f"index_{n}"
        source = table.complex.get(key) or template.complex.get(key)
        if source:
            variable = template.attributes.get(f"variable_{n}", "")
            axis = numbers(source[0], where)
            if any(b <= a for a, b in zip(axis, axis[1:])):
                raise ModelError(f"{where}: {key} does not rise")
            point = load if "capacitance" in variable else transition
            if not variable:
                raise ModelError(f"{where}: template {template.name} has no variable_{n}")
            indices.append((axis, point))
    if "values" not in table.complex:
        raise ModelError(f"{where}: table {table.kind} has no values")
    values = numbers(table.complex["values"][0], table.complex["values"][1])
    size = 1
    for axis, _ in indices:
        size *= len(axis)
    if len(values) != size:
        raise ModelError(f"{where}: {len(values)} values for indices of {size}")
    if not indices:
        return values[0]
    if len(indices) == 1:
        return interpolate(indices[0][0], values, indices[0][1])
    (rows, row_point), (columns, column_point) = indices
    width = len(columns)
    by_row = [interpolate(columns, values[r * width:(r + 1) * width], column_point) for r in range(len(rows))]
    return interpolate(rows, by_row, row_point)


def arcs(path, transition, load):
    library = parse(path)
    templates = {group.name: group for group in library.children if group.kind == "lu_table_template"}
    cells = [group for group in library.children if group.kind == "cell"]
    if len(cells) != 1:
        raise ModelError(f"{path}: {len(cells)} cells, not 1")
    pins = []
    for child in cells[0].children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins.extend(group for group in child.children if group.kind == "pin")
    result = {}
    for pin in pins:
        match = BIT.match(pin.name)
        port = match.group(1) if match else pin.name
        for timing in (group for group in pin.children if group.kind == "timing"):
            where = f"{path}:{timing.line}"
            values = []
            # Every table of the arc is read, so that a broken one stops the script even
            # where the arc is not printed.
            for table in timing.children:
                if table.name == "scalar":
                    template = Group("lu_table_template", "scalar", 0)
                elif table.name in templates:
                    template = templates[table.name]
                else:
                    raise ModelError(f"{where}: table {table.kind} names the unknown template {table.name}")
                value = evaluate(table, template, transition, load, f"{path}:{table.line}")
                if table.kind in TABLES:
                    values.append(value)
            kind = KINDS.get(timing.attributes.get("timing_type"))
            if not kind:
                continue
            name, pick = kind
            if not values:
                raise ModelError(f"{where}: a {timing.attributes['timing_type']} arc with no table")
            key = (port, name)
            value = pick(values)
            result[key] = pick(result[key], value) if key in result else value
    if not result:
        raise ModelError(f"{path}: no arc found")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("files", nargs="+", metavar="LABEL=PATH")
    parser.add_argument("--transition", type=float, default=20.0, help="ps, on clock and data pins")
    parser.add_argument("--load", type=float, default=10.0, help="fF, on the outputs")
    parser.add_argument("--ports", help="comma-separated ports to print, in this order; all by default")
    args = parser.parse_args()
    columns = []
    for item in args.files:
        label, sep, name = item.partition("=")
        if not sep or not label or not name:
            print(f"lib_arcs: {item} is not LABEL=PATH", file=sys.stderr)
            return 2
        path = Path(name)
        if not path.is_file():
            print(f"lib_arcs: {path} is missing", file=sys.stderr)
            return 2
        columns.append((label, path))
    try:
        tables = [(label, arcs(path, args.transition, args.load)) for label, path in columns]
    except ModelError as error:
        print(f"lib_arcs: {error}", file=sys.stderr)
        return 1
    keys = sorted(set().union(*(table.keys() for _, table in tables)))
    if args.ports:
        order = [port.strip() for port in args.ports.split(",")]
        missing = [port for port in order if not any(key[0] == port for key in keys)]
        if missing:
            print(f"lib_arcs: no arc of {', '.join(missing)}", file=sys.stderr)
            return 1
        keys = [key for port in order for key in keys if key[0] == port]
    print(f"{'port':14} {'arc':24} " + " ".join(f"{label:>10}" for label, _ in tables))
    for key in keys:
        cells = [f"{table[key]:10.1f}" if key in table else f"{'-':>10}" for _, table in tables]
        print(f"{key[0]:14} {key[1]:24} " + " ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
