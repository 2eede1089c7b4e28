#!/usr/bin/env python3
# Vitrel-DEM reference model

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import budgets
import coding
import depth_loss
import receiver as rx
import stream_memory as sm
import transmitter as tx


def log(message):
    print(message, flush=True)


def mixed_map():
    """Every modulation in one map, two streams."""
    codes = [5] * 8 + [4] * 6 + [3] * 4 + [2] * 3 + [1] * 2 + [0] * 4 + [6] * 21
    streams = [0] * 8 + [1] * 6 + [0] * 4 + [1] * 3 + [0] * 2 + [1] * 4 + [0] * 11 + [1] * 10
    return tx.SlotMap(codes, streams)


def single_map(code):
    return tx.SlotMap([code] * tx.SLOTS, [0] * tx.SLOTS)


def run_chain(slot_map, frames, es_n0_db, carrier_hz, symbol_ppm, timing, carrier, depth, start, select,
              corrupt=None, seed=1):
    """Transmit frames 0 to frames - 1 (starting late in frame -1), receive, and match packets."""
    started = time.time()
    transmitter = tx.Transmitter({0: slot_map})
    transmitter.corrupt = corrupt or {}
    symbols = np.concatenate([transmitter.frame_symbols(f) for f in range(-1, frames + 1)])
    log("chain: %d frames of symbols built (%.1f s)" % (frames + 2, time.time() - started))

    # Sample from late in frame -1 to early in the last frame
    first_position = tx.FRAME_SYMBOLS - 5000.25
    last_position = (frames + 1) * tx.FRAME_SYMBOLS + 2000
    count = int((last_position - first_position) / (0.5 * (1 + symbol_ppm * 1e-6)))
    clean = tx.shape(symbols, first_position, count, symbol_ppm)
    adc_i, adc_q = tx.channel(clean, es_n0_db, carrier_hz=carrier_hz, phase_degrees=30.0, seed=seed + 1)
    clipped = int(np.sum(np.abs(adc_i) >= 127) + np.sum(np.abs(adc_q) >= 127))
    log("chain: %d ADC samples, Es/N0 %s dB, carrier %+.0f Hz, symbol clock %+.0f ppm, %d clipped (%.1f s)"
        % (count, es_n0_db, carrier_hz, symbol_ppm, clipped, time.time() - started))

    receiver = rx.Receiver(timing=timing, carrier=carrier, depth=depth, start=start, select=select, log=log)
    packets = receiver.receive(adc_i, adc_q, first_position, symbol_ppm, carrier_hz, 30.0)

    # Frame offset between receiver and transmitter from the packet contents
    by_content = {bytes(p): key for key, (stream, p) in transmitter.packets.items()}
    offsets = {}
    for (frame, s), (stream, packet, corrected, ok) in packets.items():
        key = by_content.get(bytes(packet))
        if ok and key is not None and key[1] == s:
            offsets[key[0] - frame] = offsets.get(key[0] - frame, 0) + 1
    offset = max(offsets, key=offsets.get) if offsets else 0

    results = {"matched": 0, "wrong": 0, "corrected": 0, "failed": 0, "flagged": 0, "missing": 0, "selected": 0}
    for (frame, s), (stream, packet, corrected, ok) in sorted(packets.items()):
        sent_stream, sent = transmitter.packets[(frame + offset, s)]
        results["corrected"] += corrected
        if not ok:
            results["failed"] += 1

            # Expect the received bytes, damage included, with transport_error_indicator set
            expected = sent.copy()
            for position, value in (corrupt or {}).get((frame + offset, s), []):
                if position + 1 < tx.PACKET_BYTES:
                    expected[position + 1] ^= value
            expected[1] |= 0x80
            if (packet == expected).all():
                results["flagged"] += 1
            continue
        if (packet == sent).all():
            results["matched"] += 1
        else:
            results["wrong"] += 1
    decoded_frames = sorted({frame for frame, s in packets})
    for frame in decoded_frames:
        for s in slot_map.data_slots():
            if (frame, s) not in packets:
                results["missing"] += 1
    results["selected"] = len(receiver.stream(packets))
    results["frames"] = [f + offset for f in decoded_frames]
    results["tmcc"] = receiver.tmcc_results
    log("chain: codewords of frames %s: %d matched, %d wrong, %d uncorrectable (%d flagged), "
        "%d bytes corrected, %d missing, %d packets of stream %d (%.1f s)"
        % (results["frames"], results["matched"], results["wrong"], results["failed"], results["flagged"],
           results["corrected"], results["missing"], results["selected"], select, time.time() - started))
    return results


def selftest():
    started = time.time()
    failures = []

    def check(condition, message):
        log("selftest: %s %s" % ("ok  " if condition else "FAIL", message))
        if not condition:
            failures.append(message)

    # Outer code
    rng = np.random.default_rng(11)
    message = rng.integers(0, 256, 188, dtype=np.uint8)
    codeword = coding.rs_encode(message)[0]
    check(not coding.rs_syndromes(codeword).any(), "RS(204,188) codeword has zero syndromes")
    for errors, correctable in ((8, True), (9, False), (16, False)):
        damaged = codeword.copy()
        where = rng.choice(204, errors, replace=False)
        damaged[where] ^= rng.integers(1, 256, errors, dtype=np.uint8)
        data, corrected, ok = coding.rs_decode(damaged)
        if correctable:
            check(ok and corrected == errors and (data == codeword).all(), "RS corrects %d byte errors" % errors)
        else:
            check(not ok, "RS reports %d byte errors as uncorrectable" % errors)
    tmcc = coding.rs_encode(rng.integers(0, 256, 48, dtype=np.uint8))[0]
    damaged = tmcc.copy()
    damaged[[0, 9, 33, 50, 63]] ^= 0x5A
    data, corrected, ok = coding.rs_decode(damaged)
    check(ok and (data == tmcc).all(), "RS(64,48) corrects 5 byte errors")

    # Energy dispersal
    sequence = coding.prbs_bits(2 * 32767 + 10)
    check((sequence[:32767 + 10] == sequence[32767:2 * 32767 + 10]).all() and not (sequence[:20000] == sequence[1:20001]).all(),
          "PRBS 1 + x^14 + x^15 repeats after 32767 bits")
    check(list(coding.prbs_bytes(2)) == [0x03, 0xF6], "PRBS from 100101010000000 starts 0x03 0xF6")

    # Inner code at every rate, noise-free
    for rate in coding.PUNCTURE:
        period = len(coding.PUNCTURE[rate][0])
        bits = rng.integers(0, 2, 400 * period, dtype=np.uint8)
        x, y, _ = coding.conv_encode(bits, 0)
        soft = 1.0 - 2.0 * coding.puncture(x, y, rate)
        metrics = coding.branch_metrics_from_soft(coding.depuncture(soft, bits.size, rate))
        decoded = coding.viterbi_decode(metrics, start_state=0, depth=88)[:, 0]
        check((decoded == bits).all(), "Viterbi depth 88 decodes rate %s without noise" % rate)

    # Rates
    figures = budgets.rates()
    check(abs(figures["ts_rate"] / 1e6 - 52.17) < 0.005, "nominal TS rate %.3f Mb/s" % (figures["ts_rate"] / 1e6))
    check(round(figures["packet_gap_cycles"]) == 898, "gap between packets %.1f cycles" % figures["packet_gap_cycles"])
    check(figures["steps"][5]["steps_per_frame"] == 68208, "QPSK 7/8 gives 68,208 steps a frame")
    check(figures["stream_memory_words"] == 19520 and figures["stream_memory_words"] <= sm.MEMORY_WORDS,
          "deinterleaver addresses stream memory words 0 to 19,519 of 19,968")
    check(figures["stream_writes_per_frame"] == 2474 and figures["stream_reads_per_frame"] == 9752,
          "deinterleaver writes 2,474 and reads 9,752 stream memory words a frame")

    # Stream memory map, with dummy slots
    mismatches, memory = sm.check_map(rng)
    check(mismatches == 0, "stream memory map deinterleaves 20 frames and 2 TMCC codewords exactly, "
          "%d writes and %d reads" % (memory.writes, memory.reads))

    # Symbol spacing and step FIFO, two short trials
    study = budgets.spacing_study(trials=2, samples=60000, log=lambda message: None)
    check(study["min_spacing"] >= 1 and study["windows"][2] <= 2, "at most 2 symbols in any 3 core cycles")
    check(study["worst"] <= study["bound_backlog"] <= 3 and study["loose_backlog"] <= 3,
          "step FIFO holds at most %d entries, bound %d" % (study["worst"], study["bound_backlog"]))

    # End to end, with an 8-error and a 10-error codeword
    corrupt = {(8, 0): [(19 + 3 * e, 0x5A + e) for e in range(8)],
               (9, 27): [(19 + 3 * e, 0x5A + e) for e in range(10)]}
    results = run_chain(mixed_map(), 17, 12.0, 25e3, 30.0, "gardner", "bursts", 88, "best", 0, corrupt)
    slots = len(mixed_map().data_slots())
    check(results["frames"] == [8, 9], "deinterleaver output starts at frame 8, after a superframe of TMCC "
          "and eight frames of fill")
    check(all(r[0] and r[2] for r in results["tmcc"].values()) and len(results["tmcc"]) >= 2,
          "TMCC of every superframe decoded")
    check(results["matched"] == 2 * slots - 1 and results["wrong"] == 0 and results["missing"] == 0,
          "every other codeword recovered exactly (%d of %d)" % (results["matched"], 2 * slots - 1))
    check(results["failed"] == 1 and results["flagged"] == 1, "uncorrectable codeword marked with "
          "transport_error_indicator")
    check(results["corrected"] >= 8, "8 corrupted bytes corrected")

    elapsed = time.time() - started
    if failures:
        log("selftest: FAIL, %d checks failed (%.1f s)" % (len(failures), elapsed))
        return 1
    log("selftest: PASS (%.1f s)" % elapsed)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Vitrel-DEM reference model")
    parser.add_argument("--selftest", action="store_true", help="quick end-to-end check")
    commands = parser.add_subparsers(dest="command")
    commands.add_parser("rates", help="rates per core cycle, TS rate and packet gap")
    spacing = commands.add_parser("spacing", help="symbol spacing and step FIFO occupancy")
    spacing.add_argument("--trials", type=int, default=24)
    spacing.add_argument("--samples", type=int, default=200000)
    spacing.add_argument("--jitter", type=float, default=0.01)
    depth = commands.add_parser("depth", help="decoded-error loss of traceback depth 88")
    depth.add_argument("--streams", type=int, default=256)
    depth.add_argument("--steps", type=int, default=16000)
    depth.add_argument("--workers", type=int, default=4)
    chain = commands.add_parser("chain", help="transmit, receive and match packets")
    chain.add_argument("--frames", type=int, default=17)
    chain.add_argument("--es-n0", type=float, default=12.0)
    chain.add_argument("--carrier-hz", type=float, default=25e3)
    chain.add_argument("--ppm", type=float, default=30.0)
    chain.add_argument("--timing", choices=["ideal", "gardner"], default="gardner")
    chain.add_argument("--carrier", choices=["ideal", "bursts"], default="bursts")
    chain.add_argument("--depth", type=int, default=88)
    chain.add_argument("--start", choices=["best", "zero"], default="best")
    chain.add_argument("--modulation", type=int, choices=range(7), default=None,
                       help="one modulation code in every slot (default: mixed map)")
    chain.add_argument("--select", type=int, default=0)
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest()
    if arguments.command == "rates":
        budgets.print_rates(log)
        return 0
    if arguments.command == "spacing":
        budgets.spacing_study(arguments.trials, arguments.samples, arguments.jitter, log=log)
        return 0
    if arguments.command == "depth":
        plan = {"5/6": [6.5, 6.75, 7.0, 7.25, 7.5, 7.75], "7/8": [7.0, 7.25, 7.5, 7.75, 8.0, 8.25, 8.5, 8.75, 9.0]}
        rows, ratios, losses = depth_loss.measure(plan, arguments.streams, arguments.steps,
                                                  workers=arguments.workers, log=log)
        depth_loss.report(rows, ratios, losses, log)
        return 0
    if arguments.command == "chain":
        slot_map = mixed_map() if arguments.modulation is None else single_map(arguments.modulation)
        results = run_chain(slot_map, arguments.frames, arguments.es_n0, arguments.carrier_hz, arguments.ppm,
                            arguments.timing, arguments.carrier, arguments.depth, arguments.start, arguments.select)
        return 0 if results["wrong"] == 0 and results["missing"] == 0 and results["failed"] == 0 else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
