#!/usr/bin/env python3
# Carrier loop acquisition in noise: how often the loop settles on the alias one burst rate away
#
# The loop of carrier recovery as its "Phase measurement" and "Loop" sections give it: the four
# burst symbols at radius 64 with Gaussian noise, summed, their angle rounded to 2^-14 turn, the
# phase error against the prediction taken modulo one turn and truncated to 12 bits, the first
# burst after a restart setting the phase, then gains g = 2^-8, h = 2^-9 for bursts 2 to 8 and
# g = 2^-10, h = 2^-13 from burst 9, starting from zero frequency as after a core reset. It is a
# model of the loop's equations in floating point, not of the RTL's arithmetic bit for bit: the
# split sums, the NCO word widths and the headers between frames are left out, and the
# acquisition is judged at burst 60, long after carrier_lock.
import sys
import numpy as np

RATE = 28.86e6
BURST = 207
RADIUS = 64.0
ALIAS = RATE / BURST


def acquire(offset_hz, esn0_db, trials, rng, bursts=60):
    """Loop frequency in Hz after the given number of bursts, one value a trial"""
    advance = offset_hz / RATE
    start = rng.uniform(0.0, 1.0, trials)
    sigma = RADIUS / np.sqrt(2 * 10 ** (esn0_db / 10))
    phase = np.zeros(trials)
    frequency = np.zeros(trials)
    for m in range(bursts):
        centre = start + advance * BURST * m
        total = 4 * RADIUS * np.exp(2j * np.pi * centre)
        total = total + 2 * sigma * (rng.standard_normal(trials) + 1j * rng.standard_normal(trials))
        measured = np.round(np.angle(total) / (2 * np.pi) * 2 ** 14) / 2 ** 14
        if m == 0:
            phase = measured
            continue
        prediction = phase + BURST * frequency
        error = np.floor(((measured - prediction + 0.5) % 1.0 - 0.5) * 2 ** 12) / 2 ** 12
        g, h = (2.0 ** -8, 2.0 ** -9) if m < 8 else (2.0 ** -10, 2.0 ** -13)
        phase = prediction + BURST * g * error
        frequency = frequency + h * error
    return frequency * RATE


def aliased(offset_hz, esn0_db, trials, rng, chunk=100000):
    """Trials whose loop frequency ends more than 20 kHz from the offset"""
    count = 0
    for first in range(0, trials, chunk):
        found = acquire(offset_hz, esn0_db, min(chunk, trials - first), rng)
        count += int((np.abs(found - offset_hz) > 20e3).sum())
    return count


def main():
    bound = float(sys.argv[sys.argv.index("--range") + 1]) if "--range" in sys.argv else 50.0
    rng = np.random.default_rng(34)
    print("pull_in: loop model from zero frequency, Es/N0 8 dB, alias %.1f kHz away" % (ALIAS / 1e3))
    print("pull_in: offset kHz, acquisitions, on the alias, fraction")
    rows = [(k, 100000) for k in (0.0, 20.0, 40.0, 45.0, 50.0, 55.0, 60.0, 64.0, 66.0, 68.0, 69.7) if k != bound]
    rows.append((bound, 1000000))
    worst_inside = 0.0
    for khz, trials in sorted(rows):
        for sign in (1, -1):
            count = aliased(sign * khz * 1e3, 8.0, trials, rng)
            fraction = count / trials
            print("pull_in: %+6.1f  %8d  %7d  %.6f" % (sign * khz, trials, count, fraction))
            if khz <= bound:
                worst_inside = max(worst_inside, fraction)
    # Without noise the loop must take the true frequency up to the half-turn bound
    clean = [aliased(s * 69.0e3, 60.0, 1000, rng) for s in (1, -1)]
    print("pull_in: +-69.0 kHz at Es/N0 60 dB, 1000 acquisitions each: %d and %d on the alias" % tuple(clean))
    print("pull_in: worst fraction within +-%.1f kHz at 8 dB: %.6f (limit 0.00001)" % (bound, worst_inside))
    if sum(clean) or worst_inside > 1e-5:
        print("pull_in: FAIL")
        return 1
    print("pull_in: ok")
    return 0


if __name__ == "__main__":
    sys.exit(main())
