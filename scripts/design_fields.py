#!/usr/bin/env python3
"""Print one field of a design file for the Makefile: the bench's runs, its defines, the
clk period, the bench's top, or the source list of the bench."""

import argparse
import json
import sys


def bench_defines(bench):
    defines = bench.get("defines") or {}
    if isinstance(defines, dict):
        return [f"-D{name}={value}" for name, value in defines.items()]
    return [f"-D{define}" for define in defines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file, such as design.json")
    parser.add_argument("field", choices=("tests", "defines", "period_ns", "period_ps", "bench_top", "sources"))
    args = parser.parse_args()
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        period = float(design["clocks"][0]["period_ns"])
        if args.field == "tests":
            words = [plusarg.split("=", 1)[1] for plusarg in bench["plusargs"]]
        elif args.field == "defines":
            words = bench_defines(bench)
        elif args.field == "period_ns":
            words = [repr(period)]
        elif args.field == "period_ps":
            words = [str(round(period * 1000))]
        elif args.field == "bench_top":
            words = [bench["top"]]
        else:
            words = design["files"] + bench["files"]
    except OSError as error:
        print(f"design_fields.py: cannot read {args.design}: {error.strerror}", file=sys.stderr)
        return 2
    except (ValueError, KeyError, IndexError, TypeError) as error:
        print(f"design_fields.py: {args.design} has no usable {args.field}: {error}", file=sys.stderr)
        return 2
    print("\n".join(words) if args.field == "sources" else " ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
