#!/usr/bin/env python3
"""Mask change list of a patched GDS against its base: the XOR of every layer of the flat
layouts, and a check that only the layers a metal ECO may touch differ."""

import argparse
import collections
import multiprocessing
import os
import queue
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
# Signal routing and its vias, with the pin and label datatypes that the layer map gives
# each metal. M8 and M9 carry the power grid and stay out.
METALS = [f"M{number}" for number in range(1, 8)]
VIAS = [f"V{number}" for number in range(1, 7)]
SUFFIXES = ("", ".PIN", ".LABEL")


class InputError(Exception):
    pass


def read_layer_names(tech, properties):
    """Return ({name: (layer, datatype)} of the layer map, {(layer, datatype): name})."""
    try:
        tech_root = ElementTree.parse(tech).getroot()
        properties_root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the layer names: {error}")

    mapped = {}
    for element in tech_root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            mapped[name] = (int(layer), int(datatype))
    if not mapped:
        raise InputError(f"{tech} has no layer map")

    # The map names the routing layers. The layer properties name the base layers, in
    # entries such as '1    / 0     well drawing'.
    names = {}
    for entry in properties_root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    for name, key in mapped.items():
        names[key] = name
    return mapped, names


def resolve(spec, mapped):
    """Return {(layer, datatype)} for a comma list of map names and layer/datatype pairs."""
    keys = set()
    for word in filter(None, (part.strip() for part in spec.split(","))):
        pair = re.fullmatch(r"(\d+)/(\d+)", word)
        if pair:
            keys.add((int(pair.group(1)), int(pair.group(2))))
        elif word in mapped:
            keys.add(mapped[word])
        else:
            raise InputError(f"the layer map names no layer {word}")
    return keys


def default_may_change(mapped):
    names = [metal + suffix for metal in METALS for suffix in SUFFIXES if metal + suffix in mapped] + VIAS
    return ",".join(names)


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"cannot read the GDS {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read the GDS {path}: {error}")
    if top_name:
        if not layout.has_cell(top_name):
            raise InputError(f"{path} has no cell {top_name}")
        top = layout.cell(top_name)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells, so give the one to compare with --top")
        top = tops[0]
    if top.bbox().empty():
        raise InputError(f"{path} is empty under its top cell {top.name}")
    return layout, top


# Both layouts are read once, before the workers fork, so that every worker shares them.
LAYOUTS = {}


def compare_layer(key, store):
    """Return (area in um2, polygons, labels) of the XOR of one layer."""
    regions = []
    labels = []
    for side in ("base", "patched"):
        layout, top = LAYOUTS[side]
        index = layout.find_layer(db.LayerInfo(*key))
        if index is None:
            regions.append(None)
            labels.append(collections.Counter())
            continue
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts = db.Texts(top.begin_shapes_rec(index))
        labels.append(collections.Counter((text.string, text.x, text.y) for text in texts.each()))

    if regions[0] is None or regions[1] is None:
        xor = regions[0] if regions[1] is None else regions[1]
    else:
        xor = regions[0] ^ regions[1]
    xor.flatten()
    merged = xor.merged()
    scale = LAYOUTS["base"][0].dbu ** 2
    label_changes = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
    return merged.area() * scale, merged.count(), label_changes


def worker(tasks, results):
    store = db.DeepShapeStore()
    store.threads = 1
    while True:
        key = tasks.get()
        if key is None:
            return
        try:
            results.put((key, compare_layer(key, store)))
        except Exception as error:
            results.put((key, f"{type(error).__name__}: {error}"))


def run_xor(keys, processes, time_limit):
    """Return {key: (area, polygons, labels)}, or raise InputError when the XOR does not finish."""
    context = multiprocessing.get_context("fork")
    tasks = context.Queue()
    results = context.Queue()
    for key in keys:
        tasks.put(key)
    workers = [context.Process(target=worker, args=(tasks, results)) for _ in range(processes)]
    for process in workers:
        tasks.put(None)
        process.start()

    found = {}
    deadline = time.monotonic() + time_limit
    try:
        while len(found) < len(keys):
            left = deadline - time.monotonic()
            if left <= 0:
                raise InputError(f"the XOR did not finish within {time_limit:g} s "
                                 f"({len(found)} of {len(keys)} layers done)")
            try:
                key, result = results.get(timeout=min(5, left))
            except queue.Empty:
                dead = [process.exitcode for process in workers if process.exitcode not in (None, 0)]
                if dead:
                    raise InputError(f"the XOR did not finish: a worker ended with status {dead[0]}")
                if all(process.exitcode == 0 for process in workers) and results.empty():
                    raise InputError("the XOR did not finish: the workers ended with layers left")
                continue
            if isinstance(result, str):
                raise InputError(f"the XOR of layer {key[0]}/{key[1]} did not finish: {result}")
            found[key] = result
    finally:
        for process in workers:
            if process.is_alive():
                process.kill()
            process.join()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the signed-off layout")
    parser.add_argument("patched", help="GDS of the ECO")
    parser.add_argument("--top", help="top cell to compare (default: the single top cell of each)")
    parser.add_argument("--out", required=True, help="mask change list to write")
    parser.add_argument("--may-change", help="comma list of layer map names or layer/datatype pairs that may "
                        "differ (default: M1 to M7 with their pins and labels, V1 to V6)")
    parser.add_argument("--tech", default=os.path.join(PLATFORM, "asap7.lyt"), help="KLayout technology with the layer map")
    parser.add_argument("--layer-properties", default=os.path.join(PLATFORM, "asap7.lyp"),
                        help="KLayout layer properties that name the other layers")
    parser.add_argument("--threads", type=int, default=4, help="worker processes")
    parser.add_argument("--time-limit", type=float, default=900, help="seconds the XOR may take")
    args = parser.parse_args()
    started = time.monotonic()
    try:
        mapped, names = read_layer_names(args.tech, args.layer_properties)
        may_change = resolve(args.may_change or default_may_change(mapped), mapped)
        LAYOUTS["base"] = read_layout(args.base, args.top)
        LAYOUTS["patched"] = read_layout(args.patched, args.top)
        if LAYOUTS["base"][0].dbu != LAYOUTS["patched"][0].dbu:
            raise InputError(f"the database units differ: {LAYOUTS['base'][0].dbu:g} um in the base, "
                             f"{LAYOUTS['patched'][0].dbu:g} um in the patched layout")
        keys = set()
        for layout, top in LAYOUTS.values():
            keys |= {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
        keys = sorted(keys)
        unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
        if unnamed:
            raise InputError(f"no layer name for {', '.join(unnamed)} in {args.tech} or {args.layer_properties}")
        results = run_xor(keys, max(1, args.threads), args.time_limit)
    except InputError as error:
        print(f"mask_diff.py: {error}")
        return 2

    # List
    base_top, patched_top = LAYOUTS["base"][1].name, LAYOUTS["patched"][1].name
    lines = [
        "# Mask change list written by scripts/mask_diff.py",
        f"# base:    {args.base} (top cell {base_top})",
        f"# patched: {args.patched} (top cell {patched_top})",
        "# XOR of the flattened layouts, layer by layer, and the text labels that only one of them holds",
        "",
        f"{'layer':<8} {'name':<18} {'may change':<11} {'differs':<8} {'XOR (um2)':>12} {'polygons':>9} {'labels':>7}",
    ]
    misses = []
    changed = []
    for key in keys:
        area, polygons, labels = results[key]
        differs = area > 0 or polygons > 0 or labels > 0
        allowed = key in may_change
        layer = f"{key[0]}/{key[1]}"
        lines.append(f"{layer:<8} {names[key]:<18} {'yes' if allowed else 'no':<11} {'yes' if differs else 'no':<8} "
                     f"{area:>12.6f} {polygons:>9d} {labels:>7d}")
        if differs:
            changed.append(f"{layer} {names[key]}")
            if not allowed:
                parts = []
                if polygons:
                    parts.append(f"{area:.6f} um2 of XOR in {polygons} polygon{'s' if polygons > 1 else ''}")
                if labels:
                    parts.append(f"{labels} label{'s' if labels > 1 else ''} found in one layout only")
                misses.append(f"layer {layer} ({names[key]}) differs, with {' and '.join(parts)}, and a metal ECO must keep it")
    if base_top != patched_top:
        misses.append(f"the patched top cell is {patched_top}, the base's is {base_top}")
    lines.append("")
    lines.append(f"changed: {', '.join(changed) if changed else 'none'}")
    lines.append(f"result: {'FAIL, ' + str(len(misses)) + ' changes outside the ECO layers' if misses else 'PASS'}")
    try:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"mask_diff.py: cannot write {args.out}: {error.strerror}")
        return 2

    print("\n".join(lines))
    print()
    for miss in misses:
        print(f"MISS {miss}")
    elapsed = time.monotonic() - started
    if misses:
        print(f"mask_diff.py: {len(misses)} changes outside the ECO layers, list in {args.out} ({elapsed:.0f} s)")
        return 1
    found = f"{len(changed)} of {len(keys)} layers differ, all of them ECO layers" if changed else f"none of {len(keys)} layers differs"
    print(f"ok: {found}, list in {args.out} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
