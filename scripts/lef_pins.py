#!/usr/bin/env python3
"""Check the north pins of the block's LEF against flow/north_pins.csv and the final DEF,
every pin and the outline against a reference LEF (--match), or the edges and the order
of the pins of a LEF or DEF of another outline against a reference LEF (--edges)."""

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


# Orientations of a DEF pin as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_def_all_pins(path):
    """Return ((width, height), {pin: (direction, use, {(layer, x1, y1, x2, y2)})}) in um, as read_all_pins."""
    text = "\n".join(read_lines(path, "DEF"))
    units = 1000.0
    die = None
    begin = text.find("\nPINS ")
    end = text.find("\nEND PINS", begin)
    for statement in text[:begin if begin >= 0 else len(text)].split(";"):
        words = statement.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in words[1:] if word not in ("(", ")")]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    if begin < 0 or end < 0:
        raise InputError(f"{path} has no PINS section")
    if die is None:
        raise InputError(f"{path} has no DIEAREA")
    pins = {}
    for statement in text[text.index("\n", begin + 1):end].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name, direction, use, shapes, pending = words[1], None, "SIGNAL", set(), []
        k = 2
        while k < len(words):
            word = words[k]
            if word == "DIRECTION":
                direction = words[k + 1]
            elif word == "USE":
                use = words[k + 1]
            elif word == "LAYER":
                at = words.index(")", words.index(")", k) + 1)
                numbers = [float(value) for value in words[k + 2:at] if value not in ("(", ")")]
                pending.append((words[k + 1], numbers))
                k = at
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = float(words[k + 2]), float(words[k + 3])
                a, b, c, d = ORIENTATIONS[words[k + 5]]
                for layer, (x1, y1, x2, y2) in pending:
                    xs = [x + a * px + b * py for px, py in ((x1, y1), (x2, y2))]
                    ys = [y + c * px + d * py for px, py in ((x1, y1), (x2, y2))]
                    shapes.add((layer,) + tuple(round(value / units, 3) for value in
                                                (min(xs) - die[0], min(ys) - die[1], max(xs) - die[0], max(ys) - die[1])))
                pending = []
                k += 5
            k += 1
        pins[name] = (direction, use, shapes)
    return (round((die[2] - die[0]) / units, 3), round((die[3] - die[1]) / units, 3)), pins


def pin_edges(size, pins):
    """Signal pins by edge, each as (position along the edge, name, direction); north and south west to
    east, west and east south to north. Supply pins, and pins on no edge, are listed apart."""
    width, height = size
    edges = {"north": [], "south": [], "west": [], "east": []}
    supplies, nowhere = [], []
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        for layer, x1, y1, x2, y2 in sorted(shapes):
            if abs(y2 - height) < TOLERANCE_UM:
                edges["north"].append(((x1 + x2) / 2, name, direction))
            elif abs(y1) < TOLERANCE_UM:
                edges["south"].append(((x1 + x2) / 2, name, direction))
            elif abs(x1) < TOLERANCE_UM:
                edges["west"].append(((y1 + y2) / 2, name, direction))
            elif abs(x2 - width) < TOLERANCE_UM:
                edges["east"].append(((y1 + y2) / 2, name, direction))
            else:
                continue
            break
        else:
            nowhere.append(name)
    return {edge: sorted(found) for edge, found in edges.items()}, sorted(supplies), sorted(nowhere)


def edges(args):
    """The reference's pins on the same edges, in the same order along each, with the tone group at the
    reference's distance from the west edge, the report group at its distance from the east edge within a
    48 nm track, and the south pins at its spacing, their middle off the die's as in the reference."""
    layout = args.lef
    size, pins = read_def_all_pins(layout) if layout.endswith(".def") else read_all_pins(layout)
    reference_size, reference = read_all_pins(args.edges)
    found, supplies, nowhere = pin_edges(size, pins)
    wanted, reference_supplies, _ = pin_edges(reference_size, reference)
    misses = []
    for name in sorted(set(reference) - set(pins)):
        misses.append(f"pin {name}: missing")
    for name in sorted(set(pins) - set(reference)):
        misses.append(f"pin {name}: not in the reference")
    for name in nowhere:
        misses.append(f"pin {name}: on no edge of the {size[0]:g} x {size[1]:g} um outline")
    if supplies != reference_supplies:
        misses.append(f"supply pins {' '.join(supplies) or 'none'}, the reference has {' '.join(reference_supplies)}")
    for edge in wanted:
        have, want = found[edge], wanted[edge]
        for position in range(max(len(have), len(want))):
            if position >= len(have) or position >= len(want):
                extra = have[position:] if len(have) > len(want) else want[position:]
                where = "the layout" if len(have) > len(want) else "the reference"
                misses.append(f"{edge} pin {position}: {where} has {len(extra)} more, from {extra[0][1]}")
                break
            if have[position][1] != want[position][1]:
                misses.append(f"{edge} pin {position}: {have[position][1]} at {have[position][0]:.3f} um "
                              f"where the reference has {want[position][1]}")
                break
            if have[position][2] != want[position][2]:
                misses.append(f"{edge} pin {position}: {have[position][1]} is {have[position][2]}, "
                              f"the reference's is {want[position][2]}")
    # Places along the edges are judged once the order stands.
    if not misses:
        for (x, name, _), (reference_x, _, _) in zip(found["north"], wanted["north"]):
            if name.startswith("tone_") and abs(x - reference_x) > TOLERANCE_UM:
                misses.append(f"north pin {name}: {x:.3f} um from the west edge, the reference has {reference_x:.3f} um")
                break
        report = [pin for pin in found["north"] if pin[1].startswith("rpt_")]
        reference_report = [pin for pin in wanted["north"] if pin[1].startswith("rpt_")]
        if report and reference_report:
            east, reference_east = size[0] - report[-1][0], reference_size[0] - reference_report[-1][0]
            if abs(east - reference_east) > 0.048 + TOLERANCE_UM:
                misses.append(f"north pin {report[-1][1]}: {east:.3f} um from the east edge, "
                              f"the reference has {reference_east:.3f} um")
        south, reference_south = found["south"], wanted["south"]
        for previous, pin, reference_previous, reference_pin in zip(south, south[1:], reference_south, reference_south[1:]):
            if abs((pin[0] - previous[0]) - (reference_pin[0] - reference_previous[0])) > TOLERANCE_UM:
                misses.append(f"south pin {pin[1]}: {pin[0] - previous[0]:.3f} um from {previous[1]}, "
                              f"the reference has {reference_pin[0] - reference_previous[0]:.3f} um")
                break
        if south and reference_south:
            offset = south[0][0] - size[0] / 2
            reference_offset = reference_south[0][0] - reference_size[0] / 2
            if abs(offset - reference_offset) > 0.024 + TOLERANCE_UM:
                misses.append(f"south pin {south[0][1]}: {offset:.3f} um from the die's middle, "
                              f"the reference has {reference_offset:.3f} um")
    for miss in misses[:args.limit]:
        print(f"MISS {miss}")
    if len(misses) > args.limit:
        print(f"MISS and {len(misses) - args.limit} more")
    if misses:
        places = "place" if len(misses) == 1 else "places"
        print(f"lef_pins.py: the pins of {layout} differ from those of {args.edges} in {len(misses)} {places}")
        return 1
    counts = ", ".join(f"{len(found[edge])} {edge}" for edge in found if found[edge])
    print(f"ok: {len(pins)} pins of {layout} ({counts}, {len(supplies)} supplies) on the edges of {args.edges}, "
          f"in its order, with its tone pins from the west edge, its report group from the east edge and its "
          f"south spacing, on an outline of {size[0]:g} x {size[1]:g} um")
    return 0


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
    parser.add_argument("lef", help="abstract of the block, or with --edges its DEF")
    parser.add_argument("--table", default="flow/north_pins.csv", help="north pin order, west to east")
    parser.add_argument("--def", dest="def_file", help="final DEF, whose pin positions the LEF must keep")
    parser.add_argument("--match", metavar="REFERENCE", help="LEF whose outline and pins the LEF must equal")
    parser.add_argument("--edges", metavar="REFERENCE",
                        help="LEF whose pins, edges and order the LEF or DEF (by its suffix) must keep")
    parser.add_argument("--limit", type=int, default=20, help="differences to list with --match")
    args = parser.parse_args()
    try:
        if args.edges:
            return edges(args)
        return match(args) if args.match else check(args)
    except InputError as error:
        print(f"lef_pins.py: {error}")
        return 2
    except (ValueError, IndexError) as error:
        print(f"lef_pins.py: cannot parse the input: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
