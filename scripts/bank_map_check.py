#!/usr/bin/env python3
"""Check the tone bank map against every access pattern of the tone buffer.

For every start tone and both strides, the load must read the four estimates of a group
from four distinct banks, and the write-back must read the four estimates of a group
(k, k+1, k+128, k+129) from four distinct banks while it writes the group it read three
groups earlier into the other four. Ingress must write two distinct banks a beat, and the
map must be a bijection within a half. Exits 1 on the first kind of failure it finds.
"""

import argparse
import sys

TONES = 2048
ESTIMATES = 256
GROUPS = 64
WRITE_BEHIND = (1, 3)


def place(beat, word, half, broken):
    """Bank and address of word `word` of beat `beat` in half `half`."""
    fold = 0 if broken else 4 * ((beat >> 7) & 1)
    bank = (beat + 4 * word + fold) % 8
    address = 128 * half + 64 * word + (beat >> 3)
    return bank, address


def tone_bank(tone, broken):
    return place(tone >> 2, (tone >> 1) & 1, 0, broken)[0]


def check_ingress(broken, errors):
    for half in (0, 1):
        seen = {}
        for beat in range(512):
            banks = []
            for word in (0, 1):
                spot = place(beat, word, half, broken)
                if spot in seen:
                    errors.append(f"ingress: beat {beat} word {word} half {half} lands on "
                                  f"bank {spot[0]} address {spot[1]} of beat {seen[spot][0]}")
                seen[spot] = (beat, word)
                banks.append(spot[0])
            if banks[1] != (banks[0] + 4) % 8:
                errors.append(f"ingress: beat {beat} writes banks {banks}, not a pair k, k+4")


def estimate_count(start, stride):
    return min(ESTIMATES, (TONES - 1 - start) // stride + 1)


def check_accesses(broken, errors):
    bank = [tone_bank(t, broken) for t in range(TONES)]
    load_groups = 0
    writeback_groups = 0
    for stride in (4, 12):
        for start in range(TONES):
            count = estimate_count(start, stride)

            def banks_of(estimates):
                return [bank[start + stride * i] for i in estimates if i < count]

            for group in range(GROUPS):
                reads = banks_of(range(4 * group, 4 * group + 4))
                load_groups += 1
                if len(set(reads)) != len(reads):
                    errors.append(f"load: stride {stride} start {start} group {group} "
                                  f"reads banks {reads}")

            wb = []
            for k in range(0, 128, 2):
                wb.append(banks_of((k, k + 1, k + 128, k + 129)))
            for index, reads in enumerate(wb):
                writeback_groups += 1
                if len(set(reads)) != len(reads):
                    errors.append(f"write-back: stride {stride} start {start} k {2 * index} "
                                  f"reads banks {reads}")
                for behind in WRITE_BEHIND:
                    if index < behind:
                        continue
                    writes = wb[index - behind]
                    both = reads + writes
                    if len(set(both)) != len(both):
                        errors.append(f"write-back: stride {stride} start {start} k {2 * index} "
                                      f"reads banks {reads} while writing {writes} "
                                      f"(written {behind} behind)")
    return load_groups, writeback_groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--broken", action="store_true",
                        help="check the map without the 4*b[7] term, which must fail")
    args = parser.parse_args()

    errors = []
    check_ingress(args.broken, errors)
    load_groups, writeback_groups = check_accesses(args.broken, errors)

    label = "map without 4*b[7]" if args.broken else "map"
    print(f"{label}: {load_groups} load groups, {writeback_groups} write-back groups, "
          f"write-back {' and '.join(map(str, WRITE_BEHIND))} groups behind the reads")
    if errors:
        for line in errors[:10]:
            print("FAIL " + line)
        print(f"FAIL {len(errors)} conflicts")
        return 1
    print("PASS no bank is used twice in a cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
