#!/usr/bin/env python3
"""Feed points for the IR-drop analysis at the M9 supply pins of a DEF.

The power grid makes every M9 strap a supply pin along its full length. The supply
enters such a pin where the package meets it, so each pin gets a feed point every
10.8 um (the mesh pitch) along its length, at the middle of each pitch. With --check
the [power] sources of a sign-off configuration must equal those of the DEF.
"""

import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
LAYER = "M9"
PITCH = 10.8


def pin_points(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    points = {net: [] for net in NETS}
    for entry in pins.split("\n    - ")[1:]:
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        if net not in NETS:
            continue
        for port in entry.split("+ PORT")[1:]:
            origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", port)
            x0, y0 = int(origin.group(1)), int(origin.group(2))
            for layer, *box in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                xl, yl, xh, yh = map(int, box)
                # The small end shapes at the die edge lie within the full-length one.
                if layer != LAYER or yh - yl <= units:
                    continue
                x = (x0 + (xl + xh) / 2) / units
                bottom = (y0 + yl) / units
                length = (yh - yl) / units
                for step in range(int(length / PITCH)):
                    y = bottom + (step + 0.5) * PITCH
                    points[net].append([LAYER, round(x, 3), round(y, 3)])
    for net in NETS:
        points[net].sort(key=lambda point: (point[1], point[2]))
        if not points[net]:
            sys.exit(f"power_sources: no {LAYER} pins of {net} in {def_path}")
    return points


def as_toml(points):
    lines = []
    for net in NETS:
        rows = ",\n".join(f'    ["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [\n{rows},\n]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="TOML",
                        help="fail unless this configuration's [power] sources match")
    args = parser.parse_args()
    points = pin_points(args.def_file)
    if not args.check:
        print(as_toml(points))
        return
    with open(args.check, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in NETS:
        given = sorted(([layer, round(x, 3), round(y, 3)] for layer, x, y in sources.get(net, [])),
                       key=lambda point: (point[1], point[2]))
        if given != points[net]:
            sys.exit(f"power_sources: {args.check} has {len(given)} sources for {net}, "
                     f"the DEF's {LAYER} pins give {len(points[net])} elsewhere; "
                     f"rerun flow/power_sources.py {args.def_file}")
    print(f"power_sources: {args.check} matches the {LAYER} pins of {args.def_file}")


if __name__ == "__main__":
    main()
