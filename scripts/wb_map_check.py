#!/usr/bin/env python3
"""Check the working-buffer bank map and the read orders of the transform at LANES = 1 or 2."""

import argparse
import random
import sys

LATENCY = 7


def bank(a, broken):
    if broken == "map":
        return a & 3
    return (a ^ (a >> 2) ^ (a >> 4) ^ (a >> 6)) & 3


def place(b, c, n, lane, half):
    """Address with bit b = half, bit c = lane (none at one lane), other bits = n in descending order."""
    a = half << b
    taken = (b,)
    if c is not None:
        a |= lane << c
        taken = (b, c)
    rest = [i for i in range(7, -1, -1) if i not in taken]
    for pos, bit in enumerate(rest):
        a |= ((n >> (len(rest) - 1 - pos)) & 1) << bit
    return a


def bitrev8(x):
    return int(f"{x:08b}"[::-1], 2)


def group(kind, stage, n, broken, lanes):
    """Addresses read (or written) by one slot, in the order lane0 x, lane0 y, lane1 x, lane1 y."""
    if kind == "capture":
        return [bitrev8(n)]
    if kind in ("load", "threshold", "fused"):
        return [place(0, 1, n, lane, half) for lane in (0, 1) for half in (0, 1)]
    if kind == "forward":
        b = 7 - stage
        c = b - 1 if b else 1
        if broken == "order" and stage == 1:
            n = 64 * lanes - 1 - n
    else:
        b = stage
        c = stage + 1 if stage < 7 else 0
    if lanes == 1:
        return [place(b, None, n, 0, half) for half in (0, 1)]
    return [place(b, c, n, lane, half) for lane in (0, 1) for half in (0, 1)]


def timeline(kind_after, load_gaps, broken, rng, lanes):
    """(slot, kind, stage, n, writes) for one resource, then what follows stage 7.

    At one lane a stage has 128 two-word slots, and the four-word slots of the load, the threshold
    pass and the fused stage come every second cycle."""
    slots = 128 // lanes
    spacing = 3 - lanes
    phases = []
    slot = 0
    for g in range(64):
        slot += rng.randint(0, 2) if load_gaps else 0
        phases.append((slot, "load", 0, g, True))
        slot += spacing
    start = slot
    for s in range(8):
        for n in range(slots):
            phases.append((start + slots * s + n, "forward", s, n, True))
    after = start + 8 * slots
    if kind_after == "threshold":
        for n in range(64):
            phases.append((after + spacing * n, "threshold", 0, n, False))
            phases.append((after + spacing * n, "load", 1, n, True))
    elif kind_after == "capture":
        for t in range(256):
            phases.append((after + t, "capture", 0, t, False))
    else:
        for n in range(64):
            phases.append((after + spacing * n, "fused", 0, n, True))
        for s in range(2, 8):
            for n in range(slots):
                phases.append((after + 64 * spacing + slots * (s - 2) + n, "inverse", s, n, s < 7))
    return phases


PRODUCER = {
    ("forward", 0): ("load", 0),
    ("threshold", 0): ("forward", 7),
    ("capture", 0): ("forward", 7),
    ("fused", 0): ("forward", 7),
    ("inverse", 2): ("fused", 0),
}


def producer(kind, stage):
    if (kind, stage) in PRODUCER:
        return PRODUCER[(kind, stage)]
    return (kind, stage - 1)


def check(kind_after, load_gaps, broken, seed, lanes):
    rng = random.Random(seed)
    events = timeline(kind_after, load_gaps, broken, rng, lanes)
    errors = []
    reads_at = {}
    writes_at = {}
    for slot, kind, stage, n, writes in events:
        addrs = group(kind, stage, n, broken, lanes)
        if kind != "load":
            reads_at.setdefault(slot, []).extend(addrs)
        if writes:
            writes_at.setdefault(slot + LATENCY, []).extend(addrs)
    covered = {}
    for slot, kind, stage, n, writes in events:
        covered.setdefault((kind, stage), []).extend(group(kind, stage, n, broken, lanes))
    for key, addrs in covered.items():
        if sorted(addrs) != list(range(256)):
            errors.append(f"{key} does not visit every address once")
    for edge, addrs in list(reads_at.items()) + list(writes_at.items()):
        banks = [bank(a, broken) for a in addrs]
        if len(set(banks)) != len(banks):
            errors.append(f"edge {edge}: banks {banks} repeat for addresses {addrs}")

    # Replay in edge order. A write lands at its edge and a read presented at edge r samples at r + 1, so
    # a word written by the slot at edge c is seen from the slot at edge c + 7 on.
    owner = {}
    margin = None
    timed = []
    for slot, kind, stage, n, writes in events:
        for a in group(kind, stage, n, broken, lanes):
            if kind != "load":
                timed.append((slot + 1, 0, kind, stage, a, slot))
            if writes:
                timed.append((slot + LATENCY, 1, kind, stage, a, slot))
    timed.sort(key=lambda e: (e[0], e[1]))
    for edge, is_write, kind, stage, a, slot in timed:
        if is_write:
            owner[a] = (kind, stage, slot)
            continue
        want = producer(kind, stage)
        got = owner.get(a)
        if got is None or got[:2] != want:
            errors.append(f"{kind} {stage} at edge {slot} reads {a} holding {got}, wants {want}")
            continue
        distance = slot - got[2]
        margin = distance if margin is None else min(margin, distance)
    return errors, margin


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--broken", choices=["map", "order"],
                        help="check a bank map without the upper bits, or forward stage 1 read backwards")
    parser.add_argument("--seeds", type=int, default=20, help="load gap patterns to try")
    parser.add_argument("--lanes", type=int, choices=[1, 2], default=2, help="butterfly lanes")
    args = parser.parse_args()

    failed = False
    for kind_after in ("threshold", "capture", "cancel"):
        for seed in range(args.seeds):
            errors, margin = check(kind_after, seed > 0, args.broken, seed, args.lanes)
            if errors:
                failed = True
                print(f"FAIL {kind_after} seed {seed}: {len(errors)} errors")
                for line in errors[:5]:
                    print("  " + line)
                break
            if seed == 0:
                print(f"ok   {kind_after} at {args.lanes} lanes: no bank twice in a cycle, shortest write-to-read distance {margin} edges")
    if failed:
        sys.exit(1)
    print(f"ok   load gap patterns: {args.seeds - 1} per case")


if __name__ == "__main__":
    main()
