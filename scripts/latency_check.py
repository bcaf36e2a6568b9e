#!/usr/bin/env python3
"""Fixed latencies as the testbench measures them."""

import argparse
import re
import sys
from pathlib import Path

EPILOG = """\
Reads the log of the bench's workload test and fails unless the run passed and the
bench reports both fixed latencies, checked on at least one write each:

    LATENCY ingress 4 edges, N writes checked
    LATENCY loop 7 edges, N writes checked

Exit status: 0 pass, 1 a latency or the run misses, 2 a missing or unreadable log."""

# Specification, section "Fixed latencies" (the macro write is edge 4 of tone ingress)
# and section "Working-buffer loop" (seven stages)
EXPECTED = {"ingress": 4, "loop": 7}
LINE = re.compile(r"LATENCY (\w+) (\d+) edges, (\d+) writes checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--log", required=True, help="log of the bench's workload test")
    args = parser.parse_args()

    path = Path(args.log)
    if not path.is_file():
        print(f"latency_check: missing file: {path}", file=sys.stderr)
        return 2
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines()]

    found = {}
    for line in lines:
        if not line.startswith("LATENCY"):
            continue
        match = LINE.fullmatch(line)
        if not match or match.group(1) not in EXPECTED or match.group(1) in found:
            print(f"latency_check: cannot read the line '{line}'", file=sys.stderr)
            return 2
        found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    verdicts = [line for line in lines if line == "BENCH PASS" or line.startswith("BENCH FAIL")]

    misses = []
    if verdicts != ["BENCH PASS"]:
        misses.append(f"the run did not pass ({verdicts[-1] if verdicts else 'no verdict in the log'})")
    print(f"{'latency':8} {'expected':>8} {'measured':>8} {'checked':>8}")
    for name, edges in EXPECTED.items():
        if name not in found:
            print(f"{name:8} {edges:8d} {'-':>8} {'-':>8}")
            misses.append(f"the bench does not report the {name} latency "
                          f"(it must print 'LATENCY {name} {edges} edges, N writes checked')")
            continue
        measured, checked = found[name]
        print(f"{name:8} {edges:8d} {measured:8d} {checked:8d}")
        if measured != edges:
            misses.append(f"{name} latency is {measured} edges, not {edges}")
        if checked == 0:
            misses.append(f"no {name} write was checked")
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        return 1
    print("latency check: both fixed latencies checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
