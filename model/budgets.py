# Rates, throughput and step FIFO occupancy

import numpy as np

import stream_memory as sm
import transmitter as tx

CORE_PERIOD_NS = 12.0
ADC_RATE = 57.72e6
TS_DIVIDE = 8
TRACE_DEPTH = 88
DECODE_BLOCK = 56

# Trellis steps completed by each symbol of a QPSK 7/8 period (X1 Y1, Y2 Y3, Y4 X5, Y6 X7)
STEPS_PER_SYMBOL_7_8 = (1, 2, 2, 2)

# Samples from a strobe to the sample after which its symbol leaves timing recovery
SYMBOL_SAMPLES = 6


def stream_memory_figures():
    """Words that the deinterleaver addresses, and its writes and reads of one frame."""
    tmcc_per_frame = sm.TMCC_FRAME_BYTES
    return {
        "stream_memory_bytes": tx.FRAMES_PER_SUPERFRAME * sm.FRAME_BYTES,
        "stream_memory_words": sm.top_word() + 1,
        "stream_writes_per_frame": sm.FRAME_BYTES // 4 + tmcc_per_frame // 4 + sm.slot_end_writes(),
        "stream_reads_per_frame": sm.FRAME_BYTES + tmcc_per_frame,
    }


def frame_steps(code):
    name, k, n, rate = tx.MODULATIONS[code]
    groups = tx.SLOTS // k
    per_slot = tx.SLOT_BITS // 2 if code == tx.TC8PSK else tx.SLOT_BITS
    return groups * n * per_slot


def rates():
    """Rates per second and per core cycle, derived from the frame."""
    core = 1e3 / CORE_PERIOD_NS * 1e6
    frame_seconds = tx.FRAME_SYMBOLS / tx.SYMBOL_RATE
    frame_cycles = frame_seconds * core
    figures = {
        "core_hz": core,
        "frame_seconds": frame_seconds,
        "frame_cycles": frame_cycles,
        "samples_per_cycle": ADC_RATE / core,
        "symbols_per_cycle": tx.SYMBOL_RATE / core,
        "data_symbols_per_frame": tx.SLOTS * tx.SLOT_SYMBOLS,
        "rs_bytes_per_frame": tx.SLOTS * 204,
        "rs_bytes_per_second": tx.SLOTS * 204 / frame_seconds,
        "rs_bytes_per_cycle": tx.SLOTS * 204 / frame_cycles,
        "stream_bytes_per_frame": tx.SLOTS * tx.SLOT_BYTES,
        "ts_bits_per_frame": tx.SLOTS * tx.PACKET_BYTES * 8,
        "ts_rate": tx.SLOTS * tx.PACKET_BYTES * 8 / frame_seconds,
        "ts_clock_hz": core / TS_DIVIDE,
        "ts_capacity": core / TS_DIVIDE * 8,
        "packet_interval_cycles": frame_cycles / tx.SLOTS,
        "packet_cycles": tx.PACKET_BYTES * TS_DIVIDE,
    }
    figures.update(stream_memory_figures())
    for way in ("writes", "reads"):
        figures["stream_%s_per_second" % way] = figures["stream_%s_per_frame" % way] / frame_seconds
        figures["stream_%s_per_cycle" % way] = figures["stream_%s_per_frame" % way] / frame_cycles
    figures["packet_gap_cycles"] = figures["packet_interval_cycles"] - figures["packet_cycles"]
    figures["packet_gap_ts_clocks"] = figures["packet_gap_cycles"] / TS_DIVIDE
    steps = {}
    for code in range(7):
        count = frame_steps(code)
        steps[code] = {
            "steps_per_frame": count,
            "with_tmcc": count + tx.TMCC_STEPS,
            "per_cycle_frame": (count + tx.TMCC_STEPS) / frame_cycles,
            "per_symbol": count / (tx.SLOTS * tx.SLOT_SYMBOLS),
            "per_cycle_block": count / (tx.SLOTS * tx.SLOT_SYMBOLS) * tx.SYMBOL_RATE / core,
        }
    figures["steps"] = steps
    figures["acs32_steps_per_frame"] = frame_cycles / 2
    fastest = steps[5]["per_cycle_block"]
    figures["block_cycles_fastest"] = DECODE_BLOCK / fastest
    return figures


def print_rates(log=print):
    figures = rates()
    log("core clock %.3f MHz, frame %.4f ms = %.1f core cycles"
        % (figures["core_hz"] / 1e6, figures["frame_seconds"] * 1e3, figures["frame_cycles"]))
    log("samples %.4f, symbols %.4f a core cycle"
        % (figures["samples_per_cycle"], figures["symbols_per_cycle"]))
    log("%-11s %14s %12s %15s %15s" % ("modulation", "steps a frame", "a symbol", "a cycle (frame)", "a cycle (block)"))
    for code, row in figures["steps"].items():
        log("%-11s %14d %12.3f %15.4f %15.4f" % (tx.MODULATIONS[code][0], row["steps_per_frame"], row["per_symbol"],
                                                row["per_cycle_frame"], row["per_cycle_block"]))
    log("ACS_WIDTH 32 capacity %.0f steps a frame" % figures["acs32_steps_per_frame"])
    log("RS bytes %.3f MB/s, %.4f a cycle" % (figures["rs_bytes_per_second"] / 1e6, figures["rs_bytes_per_cycle"]))
    log("stream memory %d bytes for eight frames, %d words up to word %d of %d"
        % (figures["stream_memory_bytes"], figures["stream_memory_words"], figures["stream_memory_words"] - 1,
           sm.MEMORY_WORDS))
    for way in ("writes", "reads"):
        log("stream memory %s %d a frame, %.3f M/s, %.4f a cycle"
            % (way, figures["stream_%s_per_frame" % way], figures["stream_%s_per_second" % way] / 1e6,
               figures["stream_%s_per_cycle" % way]))
    log("TS %.3f Mb/s nominal, capacity %.3f Mb/s, packet every %.1f cycles, gap %.1f cycles (%.1f TS clocks)"
        % (figures["ts_rate"] / 1e6, figures["ts_capacity"] / 1e6, figures["packet_interval_cycles"],
           figures["packet_gap_cycles"], figures["packet_gap_ts_clocks"]))
    log("decode block of %d steps takes %.1f cycles at the fastest block rate"
        % (DECODE_BLOCK, figures["block_cycles_fastest"]))
    return figures


def sample_read_cycles(count, phase_ns, ppm, metastable_ns, rng):
    """Core cycles in which the sample FIFO's read side delivers each sample.

    A write becomes visible at the first core edge after it, or one edge later when it
    falls within metastable_ns of that edge. The read side takes one sample a cycle.
    """
    period = 1e9 / ADC_RATE * (1.0 - ppm * 1e-6)
    writes = phase_ns + period * np.arange(count)
    edge = np.ceil(writes / CORE_PERIOD_NS)
    close = edge * CORE_PERIOD_NS - writes < metastable_ns
    late = close & (rng.random(count) < 0.5)
    visible = (edge + late).astype(np.int64)
    reads = np.maximum.accumulate(visible - np.arange(count)) + np.arange(count)
    return reads


def symbol_cycles(read_cycles, ppm, jitter, rng):
    """Core cycles in which timing recovery delivers its symbols.

    A symbol lies between its strobe sample and the next one. Each symbol period is
    two samples less the rate offset, varied at random by up to 2 * jitter samples.
    The symbol leaves in a fixed number of cycles after the sample 6 samples after
    its strobe, so two strobes on consecutive samples can give symbols one cycle apart.
    """
    count = int(read_cycles.size * 0.49)
    period = 2.0 * (1.0 - ppm * 1e-6) + 2.0 * jitter * (2.0 * rng.random(count) - 1.0)
    position = rng.random() + np.cumsum(period)
    strobe = np.floor(position).astype(np.int64)
    strobe = strobe[strobe + SYMBOL_SAMPLES < read_cycles.size]
    return read_cycles[strobe + SYMBOL_SAMPLES] + 1


def step_fifo(symbol_times, pattern_offset):
    """Maximum step FIFO occupancy and the shortest time for a decode block of steps."""
    last = int(symbol_times[-1]) + 4
    arrivals = np.zeros(last + 1, dtype=np.int64)
    per_symbol = np.array(STEPS_PER_SYMBOL_7_8)[(np.arange(symbol_times.size) + pattern_offset) % 4]
    np.add.at(arrivals, symbol_times, per_symbol)
    occupancy = 0
    worst = 0
    departures = []
    for cycle in range(last + 1):
        if occupancy:
            occupancy -= 1
            departures.append(cycle)
        occupancy += arrivals[cycle]
        worst = max(worst, occupancy)
    departures = np.array(departures)
    block = departures[DECODE_BLOCK - 1:] - departures[:-(DECODE_BLOCK - 1)]
    return worst, int(block.min()) + 1


def window_counts(times, windows):
    """Largest number of events in any window of 1 to `windows` cycles."""
    times = np.asarray(times, dtype=np.int64)
    per_cycle = np.bincount(times - times[0], minlength=times[-1] - times[0] + windows + 1)
    total = np.concatenate([[0], np.cumsum(per_cycle)])
    return [int((total[w:] - total[:-w]).max()) for w in range(1, windows + 1)]


def strobes_in_samples(samples, shortest_period):
    """Largest number of strobes among `samples` consecutive samples.

    j + 1 strobes whose symbols are at least `shortest_period` samples apart span
    at least floor(j * shortest_period) + 1 samples.
    """
    if samples <= 0:
        return 0
    j = 0
    while np.floor((j + 1) * shortest_period) + 1 <= samples:
        j += 1
    return j + 1


def arrival_bound(samples, shortest_period):
    """Step arrival curve composed from the sample arrival curve, and its FIFO bound.

    samples[w] is the most samples that the read side delivers in any w cycles.
    Symbols follow their strobe samples at a fixed delay, at most one a cycle and
    at most 2 in any 3 cycles.
    """
    windows = samples.size - 1
    cycles = np.arange(windows + 1)
    spaced = 2 * (cycles // 3) + np.minimum(cycles % 3, 2)
    strobes = np.array([strobes_in_samples(int(s), shortest_period) for s in samples], dtype=np.int64)
    symbols = np.minimum(spaced, strobes)
    steps = 2 * symbols - symbols // 4

    # A step can leave in the cycle after it arrives
    backlog = int(max(steps[w] - (w - 1) for w in range(1, windows + 1)))
    block = next(w for w in range(1, windows + 1) if steps[w] + backlog >= DECODE_BLOCK)
    return steps, backlog, block


def spacing_study(trials=24, samples=200000, jitter=0.01, metastable_ns=0.5, seed=7, log=print):
    """Symbol spacing and step FIFO occupancy in QPSK 7/8 over random clock phases and offsets."""
    rng = np.random.default_rng(seed)
    spacing = {}
    windows = [0] * 8
    worst = 0
    shortest = None
    bound = None
    for trial in range(trials):
        adc_ppm = rng.uniform(-200, 200)
        symbol_ppm = rng.uniform(-200, 200)
        reads = sample_read_cycles(samples, rng.uniform(0, CORE_PERIOD_NS), adc_ppm, metastable_ns, rng)
        cycles = symbol_cycles(reads, symbol_ppm, jitter, rng)
        gaps, counts = np.unique(np.diff(cycles), return_counts=True)
        for g, c in zip(gaps, counts):
            spacing[int(g)] = spacing.get(int(g), 0) + int(c)
        windows = [max(a, b) for a, b in zip(windows, window_counts(cycles, 8))]
        occupancy, block = step_fifo(cycles, trial % 4)
        worst = max(worst, occupancy)
        shortest = block if shortest is None else min(shortest, block)
        trial_samples = np.array([0] + window_counts(reads, 1200), dtype=np.int64)
        trial_bound = arrival_bound(trial_samples, 2.0 * (1.0 - 200e-6) - 2.0 * jitter)
        if bound is None or trial_bound[1] > bound[1] or trial_bound[2] < bound[2]:
            bound = trial_bound
            samples_curve = trial_samples
    log("symbol spacing in core cycles over %d trials of %d samples:" % (trials, samples))
    total = sum(spacing.values())
    for gap in sorted(spacing):
        log("  %2d cycles: %9d (%.4f%%)" % (gap, spacing[gap], 100.0 * spacing[gap] / total))
    log("most symbols in any 1..8 cycles: %s" % windows)
    log("step FIFO, QPSK 7/8, one step a cycle out: simulated maximum %d entries, "
        "shortest decode block %d cycles" % (worst, shortest))
    steps_curve, backlog, block = bound
    log("arrival-curve bound: samples in 1..6 cycles %s, steps %s, backlog %d entries, "
        "shortest decode block %d cycles" % ([int(v) for v in samples_curve[1:7]], [int(v) for v in steps_curve[1:7]],
                                             backlog, block))

    # Repeat the bound with the shortest symbol period that the NCO step limit allows
    loose = arrival_bound(samples_curve, 2.0 * 8.0 / 9.0)
    log("arrival-curve bound at the step limit (symbols 16/9 samples apart): steps %s, backlog %d entries"
        % ([int(v) for v in loose[0][1:7]], loose[1]))

    # Lag of a trace behind block completion, over up to twelve blocks
    lags = {}
    for trace in range(88, 93):
        lag = 0
        for blocks in range(1, 13):
            need = blocks * DECODE_BLOCK
            window = next((w for w in range(1, steps_curve.size) if steps_curve[w] + backlog >= need), None)
            if window is None:
                raise RuntimeError("arrival curve too short for %d blocks" % blocks)
            lag = max(lag, blocks * trace - window)
        lags[trace] = lag
    log("trace lag behind block completion for a trace of 88 to 92 cycles: %s"
        % ", ".join("%d" % lags[t] for t in sorted(lags)))
    return {"spacing": spacing, "windows": windows, "worst": worst, "lags": lags, "shortest_block": shortest,
            "bound_backlog": backlog, "bound_block": block, "loose_backlog": loose[1],
            "min_spacing": min(spacing)}
