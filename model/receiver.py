# ISDB-S receiver reference

import numpy as np

import coding
import stream_memory as sm
import transmitter as tx

SYMBOL_RADIUS = 64.0


def matched_filter(adc_i, adc_q, span=10):
    """Root-raised-cosine filter at two samples a symbol, scaled to put a nominal symbol at radius 64."""
    taps = tx.rrc(np.arange(-2 * span, 2 * span + 1) / 2.0)
    taps = taps * SYMBOL_RADIUS / (tx.NOMINAL_AMPLITUDE * np.sum(taps ** 2))
    samples = adc_i.astype(np.float64) + 1j * adc_q.astype(np.float64)
    return np.convolve(samples, taps, mode="same")


def cubic(samples, index):
    """Cubic Lagrange interpolation at fractional sample indices."""
    index = np.asarray(index, dtype=np.float64)
    base = np.floor(index).astype(np.int64)
    mu = index - base
    base = np.clip(base, 1, samples.size - 3)
    weights = (-mu * (mu - 1) * (mu - 2) / 6.0,
               (mu + 1) * (mu - 1) * (mu - 2) / 2.0,
               -(mu + 1) * mu * (mu - 2) / 2.0,
               (mu + 1) * mu * (mu - 1) / 6.0)
    return sum(w * samples[base - 1 + i] for i, w in enumerate(weights))


def ideal_timing(filtered, first_position, symbol_ppm):
    """Symbols at the known instants; returns (symbols, their fractional sample indices)."""
    step = 0.5 * (1.0 + symbol_ppm * 1e-6)
    first = int(np.ceil(first_position + 2 * step))
    last = int(np.floor(first_position + step * (filtered.size - 3)))
    k = np.arange(first, last)
    index = (k - first_position) / step
    return cubic(filtered, index), index


def gardner_timing(filtered, proportional=2e-3, integral=2e-6):
    """Gardner detector with a proportional and integral loop on the strobe position."""
    values = filtered.tolist()
    limit = len(values) - 3

    def interpolate(index):
        base = int(index)
        mu = index - base
        a, b, c, d = values[base - 1:base + 3]
        return (-mu * (mu - 1) * (mu - 2) / 6.0 * a + (mu + 1) * (mu - 1) * (mu - 2) / 2.0 * b
                - (mu + 1) * mu * (mu - 2) / 2.0 * c + (mu + 1) * mu * (mu - 1) / 6.0 * d)

    power = np.abs(filtered[:4000]) ** 2
    position = 3.0 + (0 if power[0::2].mean() >= power[1::2].mean() else 1)
    rate = 0.0
    scale = 1.0 / SYMBOL_RADIUS ** 2
    symbols = []
    indices = []
    previous = interpolate(position - 2.0)
    while position < limit:
        current = interpolate(position)
        middle = interpolate(position - 1.0)
        error = ((previous - current) * middle.conjugate()).real * scale
        symbols.append(current)
        indices.append(position)
        rate += integral * error
        position += 2.0 + rate + proportional * error
        previous = current
    return np.array(symbols), np.array(indices)


def find_frames(symbols, threshold=0.7):
    """Frame starts from differential correlation on the sync word."""
    reference = 1.0 - 2.0 * tx.SYNC_BITS
    pattern = reference[1:] * reference[:-1]
    differential = symbols[1:] * np.conj(symbols[:-1])
    correlation = np.abs(np.correlate(differential, pattern.astype(np.complex128), mode="valid"))
    energy = np.convolve(np.abs(differential), np.ones(pattern.size), mode="valid")
    score = correlation / np.maximum(energy, 1e-9)
    candidates = np.flatnonzero(score > threshold)
    if candidates.size == 0:
        return []
    start = int(candidates[0] + np.argmax(score[candidates[0]:candidates[0] + 64]))
    starts = []
    while start + tx.FRAME_SYMBOLS <= symbols.size:
        if score[start] > threshold:
            starts.append(start)
        start += tx.FRAME_SYMBOLS
    return starts


def carrier_from_bursts(frame):
    """Frequency from burst-to-burst rotation, phase interpolated between bursts."""
    burst_reference = 1.0 - 2.0 * tx.BURST_BITS
    bursts = (frame[tx.BURST_INDEX] * burst_reference).reshape(tx.BLOCKS, tx.BURST_LENGTH).sum(axis=1)
    frequency = np.angle(np.sum(bursts[1:] * np.conj(bursts[:-1]))) / tx.BLOCK_SYMBOLS
    burst_centre = tx.BURST_INDEX.reshape(tx.BLOCKS, tx.BURST_LENGTH).mean(axis=1)

    sync = np.sum(frame[0:32] * (1.0 - 2.0 * tx.SYNC_BITS)) * np.exp(-1j * frequency * 15.5)
    identification = np.sum(frame[172:192] * (1.0 - 2.0 * tx.SUPERFRAME_BITS)) * np.exp(-1j * frequency * 181.5)
    first_frame = (identification * np.conj(sync)).real > 0
    if not first_frame:
        identification = -identification

    anchors = np.concatenate([[15.5, 181.5], burst_centre])
    phasors = np.concatenate([[sync, identification], bursts * np.exp(-1j * frequency * burst_centre)])
    phases = np.unwrap(np.angle(phasors))
    n = np.arange(tx.FRAME_SYMBOLS)
    phase = frequency * n + np.interp(n, anchors, phases)
    return frame * np.exp(-1j * phase), first_frame


def frame_position_flag(frame):
    identification = np.sum(frame[172:192] * (1.0 - 2.0 * tx.SUPERFRAME_BITS))
    return identification.real > 0


def tmcc_metrics(frame):
    soft = frame[32:172].real.reshape(tx.TMCC_STEPS, 2)
    return coding.branch_metrics_from_soft(soft)


def data_metrics(frame, slot_map):
    """Branch metrics of the frame's data steps, with the TC8PSK steps marked."""
    data = frame[tx.DATA_INDEX]
    metrics = []
    eight_psk = []
    for first, code in slot_map.groups():
        name, k, n, rate = tx.MODULATIONS[code]
        symbols = data[first * tx.SLOT_SYMBOLS:(first + k) * tx.SLOT_SYMBOLS]
        if code == tx.TC8PSK:
            angles = np.exp(-1j * np.pi / 4.0 * np.arange(4))
            metrics.append(np.abs((symbols[:, None] * angles[None, :]).real))
            eight_psk.append(np.ones(symbols.size, dtype=bool))
            continue
        if code == tx.BPSK:
            soft = symbols.real
        else:
            soft = np.stack([symbols.real, symbols.imag], axis=1).reshape(-1) / np.sqrt(2.0)
        steps = n * tx.SLOT_BITS
        metrics.append(coding.branch_metrics_from_soft(coding.depuncture(soft, steps, rate)))
        eight_psk.append(np.zeros(steps, dtype=bool))
    return np.concatenate(metrics) / SYMBOL_RADIUS, np.concatenate(eight_psk)


def slot_bytes_from_bits(frame, slot_map, decoded):
    """Split a frame's decoded inputs into the bytes of each data slot."""
    x, y, _ = coding.conv_encode(decoded, 0)
    data = frame[tx.DATA_INDEX]
    result = {}
    step = 0
    for first, code in slot_map.groups():
        name, k, n, rate = tx.MODULATIONS[code]
        if code == tx.TC8PSK:
            count = tx.SLOT_BITS // 2
            symbols = data[first * tx.SLOT_SYMBOLS:(first + 1) * tx.SLOT_SYMBOLS]
            pair = 2 * x[step:step + count] + y[step:step + count]
            uncoded = ((symbols * np.exp(-1j * np.pi / 4.0 * pair)).real < 0).astype(np.uint8)
            bits = np.stack([uncoded, decoded[step:step + count]], axis=1).reshape(-1)
            result[first] = np.packbits(bits)
            step += count
            continue
        for i in range(n):
            result[first + i] = np.packbits(decoded[step:step + tx.SLOT_BITS])
            step += tx.SLOT_BITS
    return result


class Receiver:
    def __init__(self, timing="ideal", carrier="bursts", depth=88, block=56, start="best", select=0, log=print):
        self.timing = timing
        self.carrier = carrier
        self.depth = depth
        self.block = block
        self.start = start
        self.select = select
        self.log = log

    def receive(self, adc_i, adc_q, first_position=0.0, symbol_ppm=0.0, carrier_hz=0.0, phase_degrees=0.0):
        filtered = matched_filter(adc_i, adc_q)
        if self.timing == "ideal":
            symbols, indices = ideal_timing(filtered, first_position, symbol_ppm)
        else:
            symbols, indices = gardner_timing(filtered)
        self.log("receiver: %d symbols from %d samples (%s timing)" % (symbols.size, filtered.size, self.timing))

        starts = find_frames(symbols)
        self.log("receiver: %d frames found" % len(starts))
        frames = []
        for start in starts:
            frame = symbols[start:start + tx.FRAME_SYMBOLS]
            if self.carrier == "ideal":
                angle = 2 * np.pi * carrier_hz * indices[start:start + tx.FRAME_SYMBOLS] / tx.SAMPLE_RATE
                frame = frame * np.exp(-1j * (angle + np.deg2rad(phase_degrees)))
                first = frame_position_flag(frame)
            else:
                frame, first = carrier_from_bursts(frame)
            frames.append((frame, first))

        # Frame positions from the superframe identification
        positions = []
        position = None
        for frame, first in frames:
            if first:
                position = 0
            elif position is not None:
                position += 1
            positions.append(position)

        # TMCC of each frame, then the slot map of each following superframe
        tmcc_bits = coding.viterbi_decode(np.stack([tmcc_metrics(f) for f, _ in frames], axis=1), end_state=0)
        superframe_of = []
        superframe = 0
        for i, p in enumerate(positions):
            if p == 0 and i > 0:
                superframe += 1
            superframe_of.append(superframe if p is not None else None)
        maps = {}
        tmcc_results = {}
        for i, p in enumerate(positions):
            if p != 7 or i < 7 or positions[i - 7] != 0:
                continue
            codeword = np.concatenate([np.packbits(tmcc_bits[:64, j]) for j in range(i - 7, i + 1)])
            data, corrected, ok = coding.rs_decode(codeword)
            following = tx.SlotMap.from_tmcc(data[:48])
            valid = ok and following.groups() is not None
            tmcc_results[superframe_of[i]] = (ok, corrected, valid)
            if valid:
                maps[superframe_of[i] + 1] = following
        self.log("receiver: TMCC decoded for %d superframes, all correct: %s"
                 % (len(tmcc_results), all(r[0] and r[2] for r in tmcc_results.values())))

        # Data of every frame with a slot map, batched by superframe
        received = {}
        frame_maps = {}
        for superframe, slot_map in sorted(maps.items()):
            members = [i for i, s in enumerate(superframe_of) if s == superframe]
            terminated = [i for i in members if i + 1 < len(frames)]
            open_ended = [i for i in members if i + 1 >= len(frames)]
            for group, with_tail in ((terminated, True), (open_ended, False)):
                if not group:
                    continue
                batch = []
                eight_psk = None
                for i in group:
                    metrics, eight_psk = data_metrics(frames[i][0], slot_map)
                    if with_tail:
                        metrics = np.concatenate([metrics, tmcc_metrics(frames[i + 1][0])])
                    batch.append(metrics)
                decoded = coding.viterbi_decode(np.stack(batch, axis=1), start_state=0,
                                                end_state=0 if with_tail else None,
                                                depth=self.depth, block=self.block, start=self.start)
                steps = eight_psk.size
                for j, i in enumerate(group):
                    received[i] = slot_bytes_from_bits(frames[i][0], slot_map, decoded[:steps, j])
                    frame_maps[i] = slot_map
            if members:
                self.log("receiver: superframe %d decoded, %d frames, %d trellis steps a frame"
                         % (superframe, len(members), slot_map.steps()))

        # Deinterleave through the stream memory, descramble and correct
        packets = {}
        memory = sm.StreamMemory()
        for g in sorted(received):
            memory.write_frame(g % 8, received[g])
            f = g - 7
            window = list(range(f, f + 8))
            if any(h not in received or frame_maps[h] != frame_maps[f] for h in window):
                continue
            for s in sorted(received[f]):
                codeword = memory.codeword(f % 8, s)
                codeword ^= tx.SCRAMBLE
                full = np.concatenate([[0x47], codeword]).astype(np.uint8)
                data, corrected, ok = coding.rs_decode(full)
                packet = data[:tx.PACKET_BYTES].copy()
                if not ok:
                    packet[1] |= 0x80
                packets[(f, s)] = (frame_maps[f].streams[s], packet, corrected, ok)
        self.log("receiver: %d codewords out of the deinterleaver" % len(packets))
        self.frame_starts = starts
        self.positions = positions
        self.maps = maps
        self.tmcc_results = tmcc_results
        return packets

    def stream(self, packets):
        """Packets of the selected stream in output order."""
        return [(key, value[1]) for key, value in sorted(packets.items()) if value[0] == self.select]
