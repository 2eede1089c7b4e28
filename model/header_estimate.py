#!/usr/bin/env python3
# Lock frame header derotation from W1
import os
import sys
import numpy as np
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coding
import transmitter as tx

ATAN = [2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3]
RATE = 28.86e6
SYNC = 1 - 2 * tx.SYNC_BITS.astype(np.int64)


def cordic(x, y, base):
    # vectorized over trials, 12-bit x/y, 14-bit z, z starts at -base
    x = x.astype(np.int64).copy(); y = y.astype(np.int64).copy()
    fold = x < 0
    x = np.where(fold, -x, x); y = np.where(fold, -y, y)
    z = ((-base) ^ (fold.astype(np.int64) << 13)) & 0x3FFF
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


def estimate(sym_i, sym_q):
    """sym_* (trials, 32) 8-bit W1 symbols; returns 14-bit phase at symbol 0 and 20-bit slope"""
    w = SYNC[None, :]
    si = sym_i * w; sq = sym_q * w
    h1i, h1q = si[:, :16].sum(1), sq[:, :16].sum(1)
    h2i, h2q = si[:, 16:].sum(1), sq[:, 16:].sum(1)
    a1 = cordic(h1i, h1q, np.zeros_like(h1i))
    d = signed(cordic(h2i, h2q, a1), 14)
    phase = (a1 - (d >> 1) + (d >> 5)) & 0x3FFF
    slope = np.clip(d, -2048, 2047) << 8
    return phase, slope


def derotator(phase, slope, count):
    n = np.arange(count)
    acc = (phase[:, None] << 12) + slope[:, None] * n[None, :]
    top = (acc >> 16) & 0x3FF
    return ((top + 1) >> 1) & 0x1FF     # 1/512 turn


def run(offsets, phases, esn0, trials, rng, decode=False):
    rows = []
    n = np.arange(192)
    for f in offsets:
        step = 2 * np.pi * f / RATE
        errs = []; byte_err = 0; frames = 0; hist = np.zeros(9, int); ideal_err = 0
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
            ideal[:, 172:] = 64.0 * (1 - 2 * tx.SUPERFRAME_BITS)[None, :]
            z = ideal * np.exp(1j * carrier)[None, :]
            if esn0 is not None:
                sigma = np.sqrt(64.0 ** 2 / 10 ** (esn0 / 10) / 2)
                z = z + sigma * (rng.standard_normal(z.shape) + 1j * rng.standard_normal(z.shape))
            zi = np.clip(np.round(z.real), -128, 127).astype(np.int64)
            zq = np.clip(np.round(z.imag), -128, 127).astype(np.int64)
            phase, slope = estimate(zi[:, :32], zq[:, :32])
            index = derotator(phase, slope, 192)
            error = np.angle(np.exp(1j * (carrier[None, :] - 2 * np.pi * index / 512)))
            errs.append(np.degrees(error[:, 32:172]))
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
        rows.append((f, np.abs(e).max(), np.sqrt((e ** 2).mean()), np.sqrt((e[:, -1] ** 2).mean()),
                     byte_err, frames, hist, ideal_err))
    return rows


if __name__ == "__main__":
    rng = np.random.default_rng(1)
    offsets = [-69.7e3, -60e3, -45e3, -20e3, 0.0, 15e3, 20e3, 45e3, 60e3, 69.7e3]
    phases = np.linspace(0, 2 * np.pi, 72, endpoint=False)
    print("clean: offset kHz, worst |error| deg over TMCC, rms deg")
    worst = 0
    for f, w, r, last, *_ in run(np.linspace(-69.7e3, 69.7e3, 41), phases + 0.0123, None, 1, rng):
        worst = max(worst, w)
    for f, w, r, last, *_ in run(offsets, phases, None, 1, rng):
        print("  %+7.1f  %5.2f  %5.2f" % (f / 1e3, w, r))
    print("clean worst over 41 offsets x 72 phases: %.2f deg" % worst)
    print("Es/N0 8 dB: offset, rms over TMCC, rms at symbol 171, frames with a TMCC byte error")
    for f, w, r, last, be, fr, hist, ideal in run(offsets, phases[::6], 8.0, 100, rng, decode=True):
        print("  %+7.1f  rms %5.2f  at 171 %5.2f  frames with wrong bytes %d of %d (true carrier %d), wrong bytes 0..8: %s"
              % (f / 1e3, r, last, be, fr, ideal, hist))
