#!/usr/bin/env python3
"""Write a copy of a GDS with one standard cell instance, or one shape of the top cell,
moved, for the planted failures of the mask change list."""

import argparse
import re
import sys

import klayout.db as db


class InputError(Exception):
    pass


def read_component(path, name):
    """Return (cell, x, y) in um of one placed DEF component."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read the DEF {path}: {error.strerror}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    entry = re.search(r"^\s*-\s+" + re.escape(name) + r"\s+(\S+)\s[^;]*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      text, re.M)
    if not units or not entry:
        raise InputError(f"{path} has no placed component {name}")
    scale = float(units.group(1))
    return entry.group(1), int(entry.group(2)) / scale, int(entry.group(3)) / scale


def find_instance(layout, top, cell_name, x, y, boundary):
    """The instance of cell_name whose boundary shape starts at (x, y), as the DEF places it."""
    if not layout.has_cell(cell_name):
        raise InputError(f"the GDS has no cell {cell_name}")
    layer = layout.find_layer(db.LayerInfo(*boundary))
    if layer is None:
        raise InputError(f"the GDS has no layer {boundary[0]}/{boundary[1]} to find cells by")
    probe = db.DBox(x + 0.001, y + 0.001, x + 0.002, y + 0.002)
    found = []
    for instance in top.each_overlapping_inst(probe.to_itype(layout.dbu)):
        if instance.cell.name != cell_name or instance.is_regular_array():
            continue
        box = instance.cell.dbbox_per_layer(layer).transformed(instance.dcplx_trans)
        if abs(box.left - x) < 0.0005 and abs(box.bottom - y) < 0.0005:
            found.append(instance)
    if len(found) != 1:
        raise InputError(f"{len(found)} instances of {cell_name} start at {x:.3f} {y:.3f} um, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS to copy")
    parser.add_argument("out", help="GDS to write")
    parser.add_argument("--instance", help="DEF component whose cell is moved")
    parser.add_argument("--def", dest="def_file", help="DEF that places the component")
    parser.add_argument("--shape", metavar="LAYER/DATATYPE", help="move the top cell's lowest, then leftmost shape on this layer")
    parser.add_argument("--dx", type=float, default=0.0, help="move east, um")
    parser.add_argument("--dy", type=float, default=0.0, help="move north, um")
    parser.add_argument("--boundary", default="100/0", help="layer of the cells' outlines")
    args = parser.parse_args()
    if bool(args.instance) == bool(args.shape) or (args.instance and not args.def_file):
        parser.error("give either --instance with --def, or --shape")
    try:
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            raise InputError(f"cannot read the GDS {args.gds}: {error}")
        if len(layout.top_cells()) != 1:
            raise InputError(f"{args.gds} has {len(layout.top_cells())} top cells, not one")
        top = layout.top_cell()
        move = db.DTrans(args.dx, args.dy).to_itype(layout.dbu)
        if move.disp == db.Vector(0, 0):
            raise InputError("the move is shorter than a database unit")

        if args.instance:
            cell_name, x, y = read_component(args.def_file, args.instance)
            boundary = tuple(int(part) for part in args.boundary.split("/"))
            instance = find_instance(layout, top, cell_name, x, y, boundary)
            instance.transform(move)
            what = f"{args.instance} ({cell_name} at {x:.3f} {y:.3f} um)"
        else:
            layer_number, datatype = (int(part) for part in args.shape.split("/"))
            layer = layout.find_layer(db.LayerInfo(layer_number, datatype))
            shapes = [shape for shape in top.shapes(layer).each()] if layer is not None else []
            if not shapes:
                raise InputError(f"the top cell has no shape on {args.shape}")
            shape = min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
            box = shape.dbbox()
            shape.transform(move)
            what = f"the {args.shape} shape at ({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}) um"
        layout.write(args.out)
    except (InputError, ValueError) as error:
        print(f"gds_move.py: {error}")
        return 2
    print(f"moved {what} by {args.dx:g} {args.dy:g} um into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
