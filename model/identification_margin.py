#!/usr/bin/env python3
# Superframe identification margin of frame_sync
import sys
import numpy as np

SYNC_WORD = 0x1ACFFC1D
W2 = 0x72B4D
BAUD = 28.86e6
RADIUS = 64.0


def header_bits(rng, trials, frame0):
    bits = np.zeros((trials, 192), dtype=np.int64)
    for k in range(32):
        bits[:, k] = (SYNC_WORD >> (31 - k)) & 1
    bits[:, 32:172] = rng.integers(0, 2, size=(trials, 140))
    for k in range(20):
        bits[:, 172 + k] = ((W2 >> (19 - k)) & 1) ^ (0 if frame0 else 1)
    return bits


def symbols(bits, offset_hz, phase, esn0_db, rng):
    n = np.arange(192)
    angle = phase[:, None] + 2 * np.pi * offset_hz[:, None] / BAUD * n[None, :]
    amplitude = RADIUS * (1 - 2 * bits)
    i = amplitude * np.cos(angle)
    q = amplitude * np.sin(angle)
    if esn0_db is not None:
        sigma = RADIUS / np.sqrt(2 * 10 ** (esn0_db / 10))
        i = i + rng.normal(0, sigma, i.shape)
        q = q + rng.normal(0, sigma, q.shape)
    i = np.clip(np.round(i), -128, 127).astype(np.int64)
    q = np.clip(np.round(q), -128, 127).astype(np.int64)
    return i, q


def projection(x_i, x_q, use_i, use_q, neg_i, neg_q):
    # pair = I term with its carry, Q carry left to the accumulator (exact sum = pair + cq)
    term_i = np.where(use_i, np.where(neg_i, -x_i - 1, x_i), 0)
    term_q = np.where(use_q, np.where(neg_q, -x_q - 1, x_q), 0)
    pair = term_i + term_q + (use_i & neg_i)
    carry_q = (use_q & neg_q).astype(np.int64)
    return pair, pair + carry_q


def gain(use_i, use_q):
    return np.where(use_i & use_q, np.sqrt(2.0), np.where(use_i | use_q, 1.0, 0.0))


def w2_weight(k):
    return (W2 >> (19 - k)) & 1


def sync_sum(x_i, x_q):
    sign = np.array([1 - 2 * ((SYNC_WORD >> (31 - k)) & 1) for k in range(32)])
    return (x_i[:, :32] * sign).sum(1), (x_q[:, :32] * sign).sum(1)


def old_design(x_i, x_q):
    s_i, s_q = sync_sum(x_i, x_q)
    m_i, m_q = np.abs(s_i), np.abs(s_q)
    use_i = ~(5 * m_i < 2 * m_q)
    use_q = ~(5 * m_q < 2 * m_i)
    neg_i, neg_q = s_i < 0, s_q < 0
    total = np.zeros(len(s_i), dtype=np.int64)
    ideal = np.zeros(len(s_i))
    for k in range(20):
        _, p = projection(x_i[:, 172 + k], x_q[:, 172 + k], use_i, use_q, neg_i, neg_q)
        total += -p if w2_weight(k) else p
        ideal += RADIUS * gain(use_i, use_q)
    return total, ideal


def new_design(x_i, x_q, delay, weight_shift=3):
    # delay[k] = 2 when symbol k follows k-1 in the next cycle, 1 after a gap
    trials = x_i.shape[0]
    zero = np.zeros(trials, dtype=np.int64)
    false = np.zeros(trials, dtype=bool)
    ref_i, ref_q = zero.copy(), zero.copy()
    step_i, step_q = zero.copy(), zero.copy()
    held_i, held_q = zero.copy(), zero.copy()
    scaled_i, scaled_q = zero.copy(), zero.copy()
    held_neg_i, held_neg_q = false.copy(), false.copy()
    flags = (false.copy(), false.copy(), false.copy(), false.copy())
    history = {-1: flags, -2: flags}
    total = zero.copy()
    ideal = np.zeros(trials)
    sign_errors = 0
    for k in range(192):
        x, y = x_i[:, k], x_q[:, k]
        # pair of symbol k, formed with the flags of reference edge k - delay
        use_i, use_q, neg_i, neg_q = history[k - delay[k]]
        pair, exact = projection(x, y, use_i, use_q, neg_i, neg_q)
        negative = pair < 0
        if k >= 172:
            j = k - 172
            total += -exact if w2_weight(j) else exact
            ideal += RADIUS * gain(use_i, use_q)

        # reference edge k, all from the values before the edge
        new_step_i = np.where(negative, -x, x) - (ref_i >> weight_shift)
        new_step_q = np.where(negative, -y, y) - (ref_q >> weight_shift)
        if k < 32:
            sign = 1 - 2 * ((SYNC_WORD >> (31 - k)) & 1)
            new_ref_i = (0 if k == 0 else ref_i) + sign * x
            new_ref_q = (0 if k == 0 else ref_q) + sign * y
        elif k == 32:
            new_ref_i, new_ref_q = ref_i, ref_q
        else:
            new_ref_i, new_ref_q = ref_i + step_i, ref_q + step_q
        # ones' complement magnitude, two bits dropped
        mag_i = ((ref_i ^ (ref_i >> 63)) >> 2) & 0x7FF
        mag_q = ((ref_q ^ (ref_q >> 63)) >> 2) & 0x7FF
        flags = (~(scaled_i < 2 * held_q), ~(scaled_q < 2 * held_i), held_neg_i, held_neg_q)
        held_neg_i, held_neg_q = ref_i < 0, ref_q < 0
        held_i, held_q = mag_i, mag_q
        scaled_i, scaled_q = 5 * mag_i, 5 * mag_q
        step_i, step_q = new_step_i, new_step_q
        ref_i, ref_q = new_ref_i, new_ref_q
        history[k] = flags
        assert np.all(np.abs(ref_i) < 8192) and np.all(np.abs(ref_q) < 8192)
        assert np.all(np.abs(step_i) < 2048) and np.all(np.abs(step_q) < 2048)
        assert np.all(scaled_i < 16384)
    return total, ideal


def run(design, esn0_db, spacing, seeds=1):
    offsets = np.concatenate([np.arange(-69.7, 69.71, 0.5), [-69.7, 69.7, -68.0, 60.0, 48.9, -33.0]]) * 1e3
    phases = np.deg2rad(np.arange(0, 360, 3.0))
    off, ph = np.meshgrid(offsets, phases, indexing="ij")
    off, ph = off.ravel(), ph.ravel()
    wrong = 0
    count = 0
    worst = np.inf
    worst_at = None
    for seed in range(seeds):
        rng = np.random.default_rng(seed + 17 * (esn0_db is not None))
        for frame0 in (True, False):
            bits = header_bits(rng, len(off), frame0)
            x_i, x_q = symbols(bits, off, ph, esn0_db, rng)
            if design == "old":
                total, ideal = old_design(x_i, x_q)
            else:
                if spacing == "every":
                    delay = [2] * 192
                elif spacing == "gaps":
                    delay = [1] * 192
                else:
                    delay = list(rng.integers(1, 3, 192))
                total, ideal = new_design(x_i, x_q, delay)
            decided0 = total > 0
            wrong += int(np.sum(decided0 != frame0))
            count += len(off)
            fraction = (total if frame0 else -total) / ideal
            k = np.argmin(fraction)
            if fraction[k] < worst:
                worst = fraction[k]
                worst_at = (off[k] / 1e3, np.rad2deg(ph[k]), frame0)
    return wrong, count, worst, worst_at


if __name__ == "__main__":
    noisy_seeds = int(sys.argv[1]) if len(sys.argv) > 1 else 20
    for design in ("old", "new"):
        for spacing in (("every", "gaps", "mixed") if design == "new" else ("-",)):
            for esn0, seeds in ((None, 1), (8.0, noisy_seeds)):
                wrong, count, worst, at = run(design, esn0, spacing, seeds)
                label = "clean" if esn0 is None else f"{esn0:.0f} dB"
                print(f"{design:3s} spacing {spacing:5s} {label:6s}: {wrong} wrong of {count}, "
                      f"worst amplitude fraction {worst:.3f} at {at[0]:.1f} kHz {at[1]:.0f} deg frame0={at[2]}",
                      flush=True)
