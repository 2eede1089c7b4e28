# Deinterleaver in the stream memory

import numpy as np

import transmitter as tx

# 78 KB of 32-bit words
MEMORY_WORDS = 19968

FRAME_BYTES = tx.SLOTS * tx.SLOT_BYTES
TMCC_BASE = tx.FRAMES_PER_SUPERFRAME * FRAME_BYTES
TMCC_FRAME_BYTES = tx.TMCC_BYTES // tx.FRAMES_PER_SUPERFRAME


def data_address(buffer, slot, index):
    """Byte address of byte index of a slot in the frame buffer of a frame position."""
    return buffer * FRAME_BYTES + slot * tx.SLOT_BYTES + index


def tmcc_address(superframe, position, index):
    """Byte address of a TMCC byte, in one of two superframe buffers above the frame buffers."""
    return TMCC_BASE + (superframe & 1) * tx.TMCC_BYTES + position * TMCC_FRAME_BYTES + index


def top_word():
    return tmcc_address(1, tx.FRAMES_PER_SUPERFRAME - 1, TMCC_FRAME_BYTES - 1) // 4


def slot_end_writes():
    """Slots of a frame whose last byte is not in lane 3, each of which costs one extra write."""
    return sum(1 for s in range(tx.SLOTS) if data_address(0, s, tx.SLOT_BYTES - 1) % 4 != 3)


class StreamMemory:
    """Writes bytes four to a word as they arrive and reads one byte a word, as the RTL does."""

    def __init__(self, seed=7):
        rng = np.random.default_rng(seed)
        self.words = rng.integers(0, 1 << 32, MEMORY_WORDS, dtype=np.uint64).astype(np.uint32)
        self.history = [0, 0, 0]
        self.writes = 0
        self.reads = 0

    def word(self, address):
        if not 0 <= address < MEMORY_WORDS:
            raise IndexError("stream memory word %d outside the %d-word memory" % (address, MEMORY_WORDS))
        return address

    # Write a word on its lane 3 byte or on the last byte of a slot
    def put(self, address, value, slot_end=False):
        lane = address % 4
        if lane == 3 or slot_end:
            lanes = [value] + self.history
            packed = 0
            for j in range(lane + 1):
                packed |= int(lanes[lane - j]) << (8 * j)
            self.words[self.word(address // 4)] = packed
            self.writes += 1
        self.history = [int(value)] + self.history[:2]

    def get(self, address):
        self.reads += 1
        return int(self.words[self.word(address // 4)]) >> (8 * (address % 4)) & 0xFF

    def write_frame(self, buffer, slots):
        """Bytes of the data slots of one frame, slot times in order."""
        for s in sorted(slots):
            for b, value in enumerate(slots[s]):
                self.put(data_address(buffer, s, b), value, b == tx.SLOT_BYTES - 1)

    def write_tmcc(self, superframe, position, values):
        for i, value in enumerate(values):
            self.put(tmcc_address(superframe, position, i), value)

    def codeword(self, buffer, slot):
        """Codeword of a slot of the frame in a buffer, once the seven frames after it are written."""
        return np.array([self.get(data_address((buffer + b) % 8, slot, b)) for b in range(tx.SLOT_BYTES)],
                        dtype=np.uint8)

    def tmcc_codeword(self, superframe):
        return np.array([self.get(tmcc_address(superframe, j // 8, j % 8)) for j in range(tx.TMCC_BYTES)],
                        dtype=np.uint8)


def check_map(rng, frames=20):
    """Deinterleave random frames with dummy slots through the memory; returns (mismatches, memory)."""
    memory = StreamMemory()
    dummy = {5, 6, 17, 30, 31, 32, 46}
    sent = {}
    mismatches = 0
    for g in range(frames):
        slots = {s: rng.integers(0, 256, tx.SLOT_BYTES, dtype=np.uint8) for s in range(tx.SLOTS) if s not in dummy}
        sent[g] = slots
        tmcc = rng.integers(0, 256, TMCC_FRAME_BYTES, dtype=np.uint8)
        sent[("tmcc", g)] = tmcc
        memory.write_tmcc(g // 8, g % 8, tmcc)
        memory.write_frame(g % 8, slots)
        f = g - 7
        if f >= 0:
            for s in slots:
                expected = np.array([sent[f + b % 8][s][b] for b in range(tx.SLOT_BYTES)], dtype=np.uint8)
                mismatches += int(np.any(memory.codeword(f % 8, s) != expected))
        if g % 8 == 7:
            expected = np.concatenate([sent[("tmcc", g - 7 + p)] for p in range(8)])
            mismatches += int(np.any(memory.tmcc_codeword(g // 8) != expected))
    return mismatches, memory
