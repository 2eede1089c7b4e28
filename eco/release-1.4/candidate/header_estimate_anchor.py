#!/usr/bin/env python3
# Lock frame carrier estimate from W1 and the identification field
import math
import os
import sys
import numpy as np
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import coding
import transmitter as tx

ATAN = [2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3]
RATE = 28.86e6
BURST_RATE = RATE / 207
SYNC = 1 - 2 * tx.SYNC_BITS.astype(np.int64)
IDENTIFICATION = 1 - 2 * tx.SUPERFRAME_BITS.astype(np.int64)


def cordic(x, y, base, negate=None):
    # vectorized over trials, 14-bit x/y, 14-bit z, z starts at -base (plus a half turn where negate)
    x = x.astype(np.int64).copy(); y = y.astype(np.int64).copy()
    fold = x < 0
    if negate is not None:
        fold_turn = fold ^ negate
    else:
        fold_turn = fold
    x = np.where(fold, -x, x); y = np.where(fold, -y, y)
    z = ((-base) ^ (fold_turn.astype(np.int64) << 13)) & 0x3FFF
    for i in range(11):
        sx = x >> i; sy = y >> i
        neg = y < 0
        x, y, z = (np.where(neg, x - sy, x + sy), np.where(neg, y + sx, y - sx),
                   np.where(neg, z - ATAN[i], z + ATAN[i]) & 0x3FFF)
        assert np.all(np.abs(x) < 8192) and np.all(np.abs(y) < 8192)
    return z


def signed(v, bits):
    v = v & ((1 << bits) - 1)
    return np.where(v >= 1 << (bits - 1), v - (1 << bits), v)


def estimate(sym_i, sym_q, w2_seen):
    """sym_* (trials, 192) 8-bit header symbols, w2_seen (trials,) frame_sync's decision;
    returns the 14-bit phase at symbol 0, the 20-bit slope and the 19-bit loop frequency"""
    w = SYNC[None, :]
    si = sym_i[:, :32] * w; sq = sym_q[:, :32] * w
    h1i, h1q = si[:, :16].sum(1), sq[:, :16].sum(1)
    h2i, h2q = si[:, 16:].sum(1), sq[:, 16:].sum(1)
    a1 = cordic(h1i, h1q, np.zeros_like(h1i))
    d = signed(cordic(h2i, h2q, a1), 14)
    centre = (a1 + (d >> 1)) & 0x3FFF                      # W1 phase at symbol 15.5
    v = IDENTIFICATION[None, :]
    ii = (sym_i[:, 172:192] * v).sum(1); iq = (sym_q[:, 172:192] * v).sum(1)
    assert np.all(np.abs(ii) < 4096) and np.all(np.abs(iq) < 4096)
    span = signed(cordic(ii, iq, centre, negate=~w2_seen), 14)   # 166 symbols of rotation
    # span x 128 / 166 in 2^-21 turn a symbol, as 3/4 + 1/64 + 1/256 + 1/512
    rate = signed((span - (span >> 2)) + ((span >> 6) + (span >> 8)) + (span >> 9), 14)
    # phase at symbol 0: centre less 15.5 x rate / 128
    phase = (centre - (rate >> 3) + (rate >> 8)) & 0x3FFF
    return phase, rate << 5, rate << 5


def derotator(phase, slope, count):
    n = np.arange(count)
    acc = (phase[:, None] << 12) + slope[:, None] * n[None, :]
    top = (acc >> 16) & 0x3FF
    return ((top + 1) >> 1) & 0x1FF     # 1/512 turn


def wrap_probability(advance, esn0):
    """probability that the loop's second burst measures the advance wrapped: relative advance
    per burst (turn) plus the phase noise of two 4-symbol bursts beyond half a turn"""
    if esn0 is None:
        return (np.abs(advance) >= 0.5).astype(float)
    sigma = math.sqrt(2.0) / math.sqrt(2 * 4 * 10 ** (esn0 / 10)) / (2 * math.pi)
    upper = np.array([0.5 * math.erfc((0.5 - a) / sigma / math.sqrt(2)) for a in advance])
    lower = np.array([0.5 * math.erfc((0.5 + a) / sigma / math.sqrt(2)) for a in advance])
    return upper + lower


def run(offsets, phases, esn0, trials, rng, decode=False):
    rows = []
    n = np.arange(192)
    for f in offsets:
        step = 2 * np.pi * f / RATE
        errs = []; byte_err = 0; frames = 0; hist = np.zeros(9, int); ideal_err = 0
        ferr = []; wraps = []
        for p in phases:
            carrier = p + step * n
            ideal = np.zeros((trials, 192))
            ideal[:, :32] = 64.0 * SYNC
            bits = rng.integers(0, 2, (trials, 64)).astype(np.uint8)
            coded = np.zeros((trials, 140), dtype=np.int64)
            for t in range(trials):
                x, y, _ = coding.conv_encode(np.concatenate([bits[t], np.zeros(6, np.uint8)]), 0)
                coded[t] = np.stack([x, y], 1).reshape(-1)
            ideal[:, 32:172] = 64.0 * (1 - 2 * coded)
            # frames 0 carry W2, the others its complement
            w2_seen = rng.integers(0, 2, trials).astype(bool)
            ideal[:, 172:] = 64.0 * np.where(w2_seen[:, None], IDENTIFICATION[None, :], -IDENTIFICATION[None, :])
            z = ideal * np.exp(1j * carrier)[None, :]
            if esn0 is not None:
                sigma = np.sqrt(64.0 ** 2 / 10 ** (esn0 / 10) / 2)
                z = z + sigma * (rng.standard_normal(z.shape) + 1j * rng.standard_normal(z.shape))
            zi = np.clip(np.round(z.real), -128, 127).astype(np.int64)
            zq = np.clip(np.round(z.imag), -128, 127).astype(np.int64)
            phase, slope, frequency = estimate(zi, zq, w2_seen)
            index = derotator(phase, slope, 192)
            error = np.angle(np.exp(1j * (carrier[None, :] - 2 * np.pi * index / 512)))
            errs.append(np.degrees(error[:, 32:172]))
            f_estimate = frequency * RATE / 2 ** 26
            ferr.append(f - f_estimate)
            wraps.append(wrap_probability((f - f_estimate) / BURST_RATE, esn0))
            if decode:
                rot = (zi + 1j * zq) * np.exp(-1j * 2 * np.pi * index / 512)
                soft = np.clip(np.round(rot.real), -128, 127)[:, 32:172].reshape(trials, 70, 2)
                metrics = coding.branch_metrics_from_soft(soft).transpose(1, 0, 2)
                out = coding.viterbi_decode(metrics, start_state=0, end_state=0)[:64].T
                wrong = (out != bits).reshape(trials, 8, 8).any(2).sum(1)
                byte_err += int((wrong > 0).sum()); frames += trials
                hist += np.bincount(wrong, minlength=9)
                rot = (zi + 1j * zq) * np.exp(-1j * carrier)[None, :]
                soft = np.clip(np.round(rot.real), -128, 127)[:, 32:172].reshape(trials, 70, 2)
                out = coding.viterbi_decode(coding.branch_metrics_from_soft(soft).transpose(1, 0, 2), start_state=0, end_state=0)[:64].T
                ideal_err += int(((out != bits).reshape(trials, 8, 8).any(2).sum(1) > 0).sum())
        e = np.concatenate(errs)
        ferr = np.concatenate(ferr)
        rows.append(dict(f=f, worst=np.abs(e).max(), rms=np.sqrt((e ** 2).mean()), last=np.sqrt((e[:, -1] ** 2).mean()),
                         last_worst=np.abs(e[:, -1]).max(), byte_err=byte_err, frames=frames, hist=hist, ideal=ideal_err,
                         ferr_rms=np.sqrt((ferr ** 2).mean()), ferr_worst=np.abs(ferr).max(),
                         wrap=np.concatenate(wraps).mean()))
    return rows


if __name__ == "__main__":
    rng = np.random.default_rng(1)
    offsets = [-69.7e3, -68e3, -60e3, -45e3, -20e3, 0.0, 15e3, 20e3, 45e3, 60e3, 69.7e3]
    phases = np.linspace(0, 2 * np.pi, 72, endpoint=False)
    print("no noise, 41 offsets from -69.7 to +69.7 kHz x 72 phases")
    rows = run(np.linspace(-69.7e3, 69.7e3, 41), phases + 0.0123, None, 4, rng, decode=True)
    print("  worst |phase error| over the TMCC field %.2f deg, worst rms %.2f deg, worst frequency error %.0f Hz, wrapped %d,"
          " TMCC byte wrong in %d of %d lock frames"
          % (max(r["worst"] for r in rows), max(r["rms"] for r in rows), max(r["ferr_worst"] for r in rows),
             sum(r["wrap"] > 0 for r in rows), sum(r["byte_err"] for r in rows), sum(r["frames"] for r in rows)))
    print("Es/N0 8 dB: offset kHz, phase error over TMCC rms / at symbol 171 rms, worst, frequency error rms / worst Hz,"
          " first measurement wraps, lock frames with a TMCC byte wrong")
    total_wrap = []; total_bad = 0; total_frames = 0; total_ideal = 0; worst_all = 0.0
    for r in run(offsets, phases[::6], 8.0, 100, rng, decode=True):
        total_wrap.append(r["wrap"]); total_bad += r["byte_err"]; total_frames += r["frames"]; total_ideal += r["ideal"]
        worst_all = max(worst_all, r["worst"])
        print("  %+6.1f  rms %4.2f  at 171 %4.2f  worst %5.2f  f error %5.0f / %5.0f Hz  wrap %.1e  TMCC %d of %d (true carrier %d) %s"
              % (r["f"] / 1e3, r["rms"], r["last"], r["worst"], r["ferr_rms"], r["ferr_worst"], r["wrap"],
                 r["byte_err"], r["frames"], r["ideal"], r["hist"]))
    print("Es/N0 8 dB overall: worst |phase error| %.1f deg, first measurement wraps %.1e, TMCC byte wrong in %d of %d lock frames"
          " (%d with the true carrier)" % (worst_all, max(total_wrap), total_bad, total_frames, total_ideal))
    # The loop without the estimate starts from frequency 0 after a reset
    advance = np.array([-68e3, 60e3, 69.7e3]) / BURST_RATE
    print("from frequency 0 at Es/N0 8 dB, first measurement wraps at -68, +60, +69.7 kHz: %s"
          % ", ".join("%.2f" % w for w in wrap_probability(advance, 8.0)))
