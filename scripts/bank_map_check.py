#!/usr/bin/env python3
"""Check the tone bank map against every access pattern of the tone buffer.

For every start tone, both strides and every rotation of the half, the load must read the
four estimates of a group from four distinct banks, and the write-back must read the four
estimates of a group (k, k+1, k+128, k+129) from four distinct banks while it writes the
group it read one or three groups earlier into the other four. Ingress must write two banks
of one pair a beat, and the map must be a bijection within a half. A model of the occasion
logic then runs sequences of whole, gapped, back-to-back and abandoned occasions and checks
that no pair is written twice within four cycles and that every beat lands where the map
says. Exits 1 on any failure.
"""

import argparse
import random
import sys

TONES = 2048
ESTIMATES = 256
GROUPS = 64
BEATS = 512
WRITE_BEHIND = (1, 3)
ROTATIONS = range(4)
PAIR_SPACING = 4


def place(beat, word, half, rotation, broken):
    """Bank and address of word `word` of beat `beat` in half `half` with rotation `rotation`."""
    pair = beat % 4 if broken == "rotation" else (beat + rotation) % 4
    fold = 0 if broken == "fold" else (beat >> 7) & 1
    bank = pair + 4 * (((beat >> 2) & 1) ^ word ^ fold)
    address = 128 * half + 64 * word + (beat >> 3)
    return bank, address


def tone_bank(tone, rotation, broken):
    return place(tone >> 2, (tone >> 1) & 1, 0, rotation, broken)[0]


def check_map(broken, errors):
    for rotation in ROTATIONS:
        for half in (0, 1):
            seen = {}
            for beat in range(BEATS):
                banks = []
                for word in (0, 1):
                    spot = place(beat, word, half, rotation, broken)
                    if spot in seen:
                        errors.append(f"map: rotation {rotation} beat {beat} word {word} "
                                      f"half {half} lands on bank {spot[0]} address {spot[1]} "
                                      f"of beat {seen[spot][0]}")
                    seen[spot] = (beat, word)
                    banks.append(spot[0])
                if banks[1] != (banks[0] + 4) % 8:
                    errors.append(f"map: rotation {rotation} beat {beat} writes banks {banks}, "
                                  f"not a pair k, k+4")


def estimate_count(start, stride):
    return min(ESTIMATES, (TONES - 1 - start) // stride + 1)


def check_accesses(broken, errors):
    load_groups = 0
    writeback_groups = 0
    for rotation in ROTATIONS:
        bank = [tone_bank(t, rotation, broken) for t in range(TONES)]
        for stride in (4, 12):
            for start in range(TONES):
                count = estimate_count(start, stride)
                where = f"rotation {rotation} stride {stride} start {start}"

                def banks_of(estimates):
                    return [bank[start + stride * i] for i in estimates if i < count]

                for group in range(GROUPS):
                    reads = banks_of(range(4 * group, 4 * group + 4))
                    load_groups += 1
                    if len(set(reads)) != len(reads):
                        errors.append(f"load: {where} group {group} reads banks {reads}")

                wb = [banks_of((k, k + 1, k + 128, k + 129)) for k in range(0, 128, 2)]
                for index, reads in enumerate(wb):
                    writeback_groups += 1
                    if len(set(reads)) != len(reads):
                        errors.append(f"write-back: {where} k {2 * index} reads banks {reads}")
                    for behind in WRITE_BEHIND:
                        if index < behind:
                            continue
                        writes = wb[index - behind]
                        both = reads + writes
                        if len(set(both)) != len(both):
                            errors.append(f"write-back: {where} k {2 * index} reads banks "
                                          f"{reads} while writing {writes} "
                                          f"(written {behind} behind)")
    return load_groups, writeback_groups


class Ingress:
    """The occasion logic of tone_ingress on the port register, one call a cycle."""

    def __init__(self, broken, rng):
        self.broken = broken
        self.rng = rng
        self.open = False
        self.open_half = 0
        self.next_beat = 0
        self.owned = [False, False]
        self.release_at = [None, None]
        self.rotation = [0, 0]
        self.write_phase = 0
        self.cycle = 0
        self.last_write = [None] * 4
        self.writes = 0
        self.takes = 0
        self.abandons = 0
        self.repeats = []
        self.misplaced = []

    def step(self, valid, start, enable=True):
        release = [self.release_at[h] == self.cycle for h in (0, 1)]
        free = [not self.owned[h] or release[h] for h in (0, 1)]
        abandon = valid and start and self.open
        if abandon:
            free[self.open_half] = True
            self.abandons += 1
        take = valid and start and enable and any(free)
        take_half = 0 if free[0] else 1
        data_beat = valid and not start and self.open

        for h in (0, 1):
            if release[h]:
                self.owned[h] = False
                self.release_at[h] = None
        if abandon:
            self.owned[self.open_half] = False
            self.release_at[self.open_half] = None
            self.open = False

        if take or data_beat:
            beat = 0 if take else self.next_beat
            half = take_half if take else self.open_half
            if take:
                self.rotation[half] = self.write_phase
                self.takes += 1
            pair = beat % 4 if self.broken == "rotation" else self.write_phase
            self.write(beat, half, pair)
            self.write_phase = (self.write_phase + 1) % 4

        if take:
            self.owned[take_half] = True
            self.open = True
            self.open_half = take_half
            self.next_beat = 1
        elif data_beat:
            if self.next_beat == BEATS - 1:
                self.open = False
                self.release_at[self.open_half] = self.cycle + self.rng.randint(4, 700)
            self.next_beat += 1
        self.cycle += 1

    def write(self, beat, half, pair):
        self.writes += 1
        expected = place(beat, 0, half, self.rotation[half], self.broken)[0] % 4
        if pair != expected:
            self.misplaced.append(f"cycle {self.cycle}: beat {beat} of half {half} written "
                                  f"into pair {pair}, the map gives {expected}")
        last = self.last_write[pair]
        if last is not None and self.cycle - last < PAIR_SPACING:
            self.repeats.append(f"cycle {self.cycle}: pair {pair} written {self.cycle - last} "
                                f"cycles after its last write (beat {beat} of half {half})")
        self.last_write[pair] = self.cycle


def occasion(beats, gap):
    """Cycles of one occasion of `beats` beats, each followed by up to `gap` idle cycles."""
    def cycles(rng):
        for beat in range(beats):
            yield (True, beat == 0)
            for _ in range(rng.randint(0, gap)):
                yield (False, False)
    return cycles


def sequences():
    """Named beat patterns, each a function of a random generator yielding (valid, start)."""
    def whole(rng):
        for _ in range(4):
            yield from occasion(BEATS, 0)(rng)
            for _ in range(rng.randint(0, 600)):
                yield (False, False)

    def gapped(rng):
        for _ in range(4):
            yield from occasion(BEATS, rng.choice((1, 2, 5)))(rng)

    def back_to_back(rng):
        for _ in range(6):
            yield from occasion(BEATS, 0)(rng)
            for _ in range(rng.randint(0, 4)):
                yield (False, False)

    def start_every_cycle(rng):
        for _ in range(rng.randint(2, 40)):
            yield (True, True)
        yield from occasion(BEATS, 0)(rng)

    def start_every_few(rng):
        spacing = rng.randint(2, 33)
        for _ in range(60):
            yield from occasion(spacing, rng.choice((0, 0, 1)))(rng)
        yield from occasion(BEATS, 0)(rng)

    def random_starts(rng):
        for _ in range(80):
            yield from occasion(rng.randint(1, 33), rng.choice((0, 1, 3)))(rng)
        yield from occasion(BEATS, 0)(rng)

    def abandon_late(rng):
        for _ in range(6):
            yield from occasion(rng.randint(400, BEATS), 0)(rng)

    return {"whole": whole, "gapped": gapped, "back-to-back": back_to_back,
            "start beats every cycle": start_every_cycle,
            "start beats every 2 to 33 beats": start_every_few,
            "random starts": random_starts, "abandoned late": abandon_late}


def check_ingress(broken, errors, runs):
    rng = random.Random(1)
    kinds = sequences()
    stats = {"runs": 0, "writes": 0, "takes": 0, "abandons": 0}
    for name, pattern in kinds.items():
        for run in range(runs):
            ingress = Ingress(broken, rng)
            # Start the count anywhere, as after earlier traffic
            for _ in range(rng.randint(0, 3)):
                ingress.step(True, False)
            for valid, start in pattern(rng):
                ingress.step(valid, start)
            for _ in range(2000):
                ingress.step(False, False)
            stats["runs"] += 1
            stats["writes"] += ingress.writes
            stats["takes"] += ingress.takes
            stats["abandons"] += ingress.abandons
            for line in ingress.repeats[:2] + ingress.misplaced[:2]:
                errors.append(f"ingress ({name}, run {run}): {line}")
    return stats


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--broken", nargs="?", const="fold", choices=("fold", "rotation"),
                        help="check a map that must fail: without the b[7] term (fold, the "
                             "default) or with the pair from b[1:0] alone (rotation)")
    parser.add_argument("--runs", type=int, default=40,
                        help="ingress runs of each sequence kind")
    args = parser.parse_args()

    errors = []
    check_map(args.broken, errors)
    load_groups, writeback_groups = check_accesses(args.broken, errors)
    stats = check_ingress(args.broken, errors, args.runs)

    labels = {None: "map", "fold": "map without the b[7] term",
              "rotation": "map with the pair from b[1:0]"}
    print(f"{labels[args.broken]}: {load_groups} load groups, {writeback_groups} write-back "
          f"groups over {len(ROTATIONS)} rotations, write-back "
          f"{' and '.join(map(str, WRITE_BEHIND))} groups behind the reads")
    print(f"ingress: {stats['runs']} runs, {stats['writes']} beats written, "
          f"{stats['takes']} occasions taken, {stats['abandons']} abandoned")
    if errors:
        for line in errors[:10]:
            print("FAIL " + line)
        print(f"FAIL {len(errors)} conflicts")
        return 1
    print(f"PASS no bank is used twice in a cycle and no pair is written twice within "
          f"{PAIR_SPACING} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
