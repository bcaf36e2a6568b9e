#!/usr/bin/env python3
"""Check the north pins of the block's LEF against flow/north_pins.csv and the final DEF,
or every pin and the outline against a reference LEF (--match)."""

import argparse
import csv
import sys

# Positions must agree to a nanometre, the DEF's own grid.
TOLERANCE_UM = 0.001


class InputError(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")


def read_lef(path):
    """Return (width, height, {pin: [(layer, x1, y1, x2, y2)]}) of signal pins, in um."""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = use = layer = None
    shapes = []
    for line in read_lines(path, "LEF"):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin, use, layer, shapes = words[1], "SIGNAL", None, []
        elif pin is None:
            continue
        elif keyword == "USE":
            use = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            shapes.append((layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]))
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                pins[pin] = shapes
            pin = None
    if size is None:
        raise InputError(f"{path} has no SIZE, so it is no LEF of a block")
    return size[0], size[1], pins


def read_all_pins(path):
    """Return ((width, height), {pin: (direction, use, {(layer, x1, y1, x2, y2)})}) in um."""
    size = None
    pins = {}
    pin = None
    for line in read_lines(path, "LEF"):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin, direction, use, layer, shapes = words[1], None, "SIGNAL", None, set()
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            direction = words[1]
        elif keyword == "USE":
            use = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            shapes.add((layer,) + tuple(round(float(word), 3) for word in words[1:5]))
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pins[pin] = (direction, use, shapes)
            pin = None
    if size is None:
        raise InputError(f"{path} has no SIZE, so it is no LEF of a block")
    return size, pins


def describe(shapes):
    return ", ".join(f"{layer} ({x1:g} {y1:g} {x2:g} {y2:g})" for layer, x1, y1, x2, y2 in sorted(shapes))


def match(args):
    size, pins = read_all_pins(args.lef)
    reference_size, reference = read_all_pins(args.match)
    misses = []
    if size != reference_size:
        misses.append(f"outline: {size[0]:g} x {size[1]:g} um, the reference has {reference_size[0]:g} x {reference_size[1]:g} um")
    for name in sorted(set(reference) - set(pins)):
        misses.append(f"pin {name}: missing, the reference has it at {describe(reference[name][2])}")
    for name in sorted(set(pins) - set(reference)):
        misses.append(f"pin {name}: not in the reference")
    for name in sorted(set(pins) & set(reference)):
        direction, use, shapes = pins[name]
        want_direction, want_use, want_shapes = reference[name]
        if (direction, use) != (want_direction, want_use):
            misses.append(f"pin {name}: {direction} {use}, the reference has {want_direction} {want_use}")
        if shapes != want_shapes:
            misses.append(f"pin {name}: {describe(shapes - want_shapes)} where the reference has "
                          f"{describe(want_shapes - shapes)}")
    for miss in misses[:args.limit]:
        print(f"MISS {miss}")
    if len(misses) > args.limit:
        print(f"MISS and {len(misses) - args.limit} more")
    if misses:
        print(f"lef_pins.py: {args.lef} differs from {args.match} in {len(misses)} pins or the outline")
        return 1
    print(f"ok: {len(pins)} pins and the outline of {size[0]:g} x {size[1]:g} um match {args.match} pin for pin")
    return 0


def north_pins(height, pins):
    """Signal pins with a shape on the top edge, as (x, name, layer), west to east."""
    found = []
    for name, shapes in pins.items():
        for layer, x1, y1, x2, y2 in shapes:
            if abs(max(y1, y2) - height) < 1e-6:
                found.append(((x1 + x2) / 2, name, layer))
                break
    return sorted(found)


def read_table(path):
    rows = [line for line in read_lines(path, "pin table") if not line.startswith("#")]
    try:
        return [row["pin"] for row in csv.DictReader(rows)]
    except (KeyError, csv.Error):
        raise InputError(f"{path} has no pin column")


def read_def_pins(path):
    """Return {pin: x} of the DEF's pins, the middle of the first shape, in um from the die's west edge."""
    flips = {"N": (1, 0), "S": (-1, 0), "FN": (-1, 0), "FS": (1, 0),
             "W": (0, -1), "E": (0, 1), "FW": (0, -1), "FE": (0, 1)}
    units = 1000.0
    west = 0.0
    positions = {}
    inside = False
    pin = shape = None
    for line in read_lines(path, "DEF"):
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                west = float(words[2]) / units
            elif words[0] == "PINS":
                inside = True
            continue
        if words[:2] == ["END", "PINS"]:
            break
        if words[0] == "-":
            pin, shape = words[1], None
        if "LAYER" in words and shape is None:
            at = words.index("LAYER")
            numbers = [float(word) for word in words[at + 2:] if word not in ("(", ")")][:4]
            shape = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words and pin is not None and shape is not None:
                at = words.index(keyword)
                x = float(words[at + 2])
                along, across = flips[words[at + 5]]
                positions[pin] = (x + along * shape[0] + across * shape[1]) / units - west
                pin = None
    if not inside:
        raise InputError(f"{path} has no PINS section")
    return positions


def check(args):
    width, height, pins = read_lef(args.lef)
    found = north_pins(height, pins)
    table = read_table(args.table)

    for position in range(max(len(found), len(table))):
        wanted = table[position] if position < len(table) else None
        if position >= len(found):
            print(f"MISS north pin {position}: the table has {wanted}, the LEF has no more north pins")
            return 1
        x, name, layer = found[position]
        if wanted is None:
            print(f"MISS north pin {position}: the LEF has {name} at x = {x:.3f} um beyond the table's last pin")
            return 1
        if name != wanted:
            print(f"MISS north pin {position}: the LEF has {name} at x = {x:.3f} um where the table has {wanted}")
            return 1

    if args.def_file:
        placed = read_def_pins(args.def_file)
        for position, (x, name, layer) in enumerate(found):
            if name not in placed:
                print(f"MISS north pin {position}: {name} is not among the DEF's pins")
                return 1
            if abs(x - placed[name]) > TOLERANCE_UM:
                print(f"MISS north pin {position}: {name} is at x = {x:.3f} um in the LEF and {placed[name]:.3f} um in the DEF")
                return 1

    layers = ", ".join(sorted({layer for x, name, layer in found}))
    against = " and the DEF's x positions" if args.def_file else ""
    print(f"ok: {len(found)} north pins of {width:g} x {height:g} um on {layers}, "
          f"in the table's order{against}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--table", default="flow/north_pins.csv", help="north pin order, west to east")
    parser.add_argument("--def", dest="def_file", help="final DEF, whose pin positions the LEF must keep")
    parser.add_argument("--match", metavar="REFERENCE", help="LEF whose outline and pins the LEF must equal")
    parser.add_argument("--limit", type=int, default=20, help="differences to list with --match")
    args = parser.parse_args()
    try:
        return match(args) if args.match else check(args)
    except InputError as error:
        print(f"lef_pins.py: {error}")
        return 2
    except (ValueError, IndexError) as error:
        print(f"lef_pins.py: cannot parse the input: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
