#!/usr/bin/env python3
"""Four-state reset check of the RTL and of a netlist."""

import argparse
import re
import sys
from pathlib import Path

from scan_shift import InputError, read, write_cells

EPILOG = """\
files writes the list that runs tb/four_state_tb.sv on a gate-level netlist with the
kit's cell models. check reads the log of a run and fails when a control output was
unknown after reset, or when the log is incomplete.

Exit status: 0 pass, 1 an output was unknown, 2 a missing or unreadable input."""

CONTROL_OUTPUTS = ("rpt_valid", "reg_ack", "reg_rdata")


def files(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    read(args.netlist)
    cells = write_cells(args.platform, work)
    listed = [str(Path(path).resolve()) for path in cells + args.model + [args.netlist, args.bench]]
    (work / "files.f").write_text("\n".join(listed) + "\n")
    return 0


def check(args):
    states = {}
    done = False
    start = None
    for line in read(args.log).splitlines():
        line = line.strip()
        if not line.startswith("FOUR_STATE "):
            continue
        words = line.split()
        if words[1] == "start":
            start = " ".join(words[2:])
        elif words[1] == "data":
            print(line[len("FOUR_STATE "):])
        elif words[1] == "done" and re.fullmatch(r"FOUR_STATE done [1-9]\d* samples", line):
            done = True
        elif words[1] in CONTROL_OUTPUTS and (line.endswith(" known") or re.search(r" unknown from \d+ ps$", line)):
            states[words[1]] = " ".join(words[2:])
        else:
            raise InputError(f"{args.log}: cannot read the line '{line}'")
    if start is None or not done or sorted(states) != sorted(CONTROL_OUTPUTS):
        raise InputError(f"{args.log}: the run did not finish")

    misses = 0
    print(f"{args.label}, {start}")
    for name in CONTROL_OUTPUTS:
        print(f"  {name:10} {states[name]}")
        if states[name] != "known":
            print(f"MISS {args.label}: {name} is {states[name]}")
            misses += 1
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    files_parser = commands.add_parser("files")
    files_parser.add_argument("--netlist", required=True)
    files_parser.add_argument("--platform", required=True)
    files_parser.add_argument("--model", action="append", default=[], help="a macro model or package")
    files_parser.add_argument("--bench", default="tb/four_state_tb.sv")
    files_parser.add_argument("--work", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--log", required=True)
    check_parser.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        return files(args) if args.command == "files" else check(args)
    except InputError as error:
        print(f"four_state: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
