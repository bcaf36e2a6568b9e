"""Leakage of a fractional-delay path into the noise window, and the floor error it causes."""

import argparse

import numpy as np

import wildebeest_model as model

FULL_COUNT = {4: 256, 12: 171}


def leak_fraction(count, delay, guard):
    """Share of a path's tap energy that falls in the noise window."""
    phase = np.exp(2j * np.pi * np.arange(count) * delay / model.SIZE)
    power = np.abs(np.fft.fft(phase, model.SIZE)) ** 2
    t = np.arange(model.SIZE)
    window = (t >= 128 - guard) & (t < 256 - guard)
    return power[window].sum() / power.sum()


def worst_leak(count, guard):
    """Largest share for a path between tap 0 and tap 1."""
    return max(leak_fraction(count, delay, guard) for delay in np.linspace(0, 1, 101))


def floor_error_db(snr_db, fraction):
    # The path puts 2N times its tone power into the taps, while the floor of
    # a tap is N/128 times the noise power, so the window mean rises by 2 rho L.
    return 10 * np.log10(1 + 2 * 10 ** (snr_db / 10) * fraction)


def table(snr_db, guards):
    rows = []
    for guard in guards:
        row = {"guard": guard}
        for stride, count in FULL_COUNT.items():
            half = leak_fraction(count, 0.5, guard)
            worst = worst_leak(count, guard)
            row[stride] = (half, worst, floor_error_db(snr_db, half), floor_error_db(snr_db, worst))
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--snr", type=float, default=20.0, help="path power per tone over the noise, dB")
    args = parser.parse_args()

    print(f"path {args.snr:.0f} dB above the noise per tone, N = 256 at stride 4, 171 at stride 12")
    print("guard | stride 4: half tap, worst, floor error half, worst "
          "| stride 12: half tap, worst, floor error half, worst")
    for row in table(args.snr, range(9)):
        cells = []
        for stride in FULL_COUNT:
            half, worst, error_half, error_worst = row[stride]
            cells.append(f"{100 * half:6.3f}% {100 * worst:6.3f}% {error_half:5.2f} dB {error_worst:5.2f} dB")
        print(f"{row['guard']:5d} | " + " | ".join(cells))


if __name__ == "__main__":
    main()
