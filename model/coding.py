# Codes of the ISDB-S signal

import numpy as np

FIELD_POLYNOMIAL = 0x11D
PARITY_BYTES = 16
DATA_CODEWORD_BYTES = 204
PRBS_SEED = 0b100101010000000
GENERATOR_X = 0o171
GENERATOR_Y = 0o133
STATES = 64

# Puncturing: kept X and Y bits of each step in one period
PUNCTURE = {
    "1/2": ("1", "1"),
    "2/3": ("10", "11"),
    "3/4": ("101", "110"),
    "5/6": ("10101", "11010"),
    "7/8": ("1000101", "1111010"),
}


# GF(256) tables
def _build_field():
    exp = np.zeros(512, dtype=np.int32)
    log = np.zeros(256, dtype=np.int32)
    value = 1
    for i in range(255):
        exp[i] = value
        log[value] = i
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLYNOMIAL
    exp[255:510] = exp[0:255]
    product = np.zeros((256, 256), dtype=np.uint8)
    nonzero = np.arange(1, 256)
    product[1:, 1:] = exp[(log[nonzero][:, None] + log[nonzero][None, :])]
    return exp, log, product


GF_EXP, GF_LOG, GF_MUL = _build_field()


def gf_mul(a, b):
    return int(GF_MUL[a, b])


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(256)")
    return int(GF_EXP[255 - GF_LOG[a]])


def gf_pow(exponent):
    return int(GF_EXP[exponent % 255])


# Generator (x + a^0)(x + a^1)...(x + a^15), highest degree first
def _rs_generator():
    generator = [1]
    for root in range(PARITY_BYTES):
        factor = gf_pow(root)
        shifted = generator + [0]
        for i in range(1, len(shifted)):
            shifted[i] ^= gf_mul(generator[i - 1], factor)
        generator = shifted
    return np.array(generator, dtype=np.uint8)


RS_GENERATOR = _rs_generator()


def rs_encode(messages):
    """Systematic RS encoding of each row; returns rows of message then 16 parity bytes."""
    messages = np.atleast_2d(np.asarray(messages, dtype=np.uint8))
    remainder = np.zeros((messages.shape[0], PARITY_BYTES), dtype=np.uint8)
    taps = RS_GENERATOR[1:]
    for k in range(messages.shape[1]):
        feedback = messages[:, k] ^ remainder[:, 0]
        remainder[:, :-1] = remainder[:, 1:]
        remainder[:, -1] = 0
        remainder ^= GF_MUL[feedback[:, None], taps[None, :]]
    return np.concatenate([messages, remainder], axis=1)


def rs_syndromes(codewords):
    codewords = np.atleast_2d(np.asarray(codewords, dtype=np.uint8))
    roots = GF_EXP[np.arange(PARITY_BYTES)].astype(np.uint8)
    syndromes = np.zeros((codewords.shape[0], PARITY_BYTES), dtype=np.uint8)
    for k in range(codewords.shape[1]):
        syndromes = GF_MUL[syndromes, roots[None, :]] ^ codewords[:, k][:, None]
    return syndromes


def _poly_eval(coefficients, x):
    # Coefficients lowest degree first
    result = 0
    for c in reversed(coefficients):
        result = gf_mul(result, x) ^ c
    return result


def _berlekamp_massey(syndromes):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(len(syndromes)):
        discrepancy = syndromes[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syndromes[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_mul(discrepancy, gf_inv(previous_discrepancy))
        candidate = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, c in enumerate(previous):
            candidate[i + shift] ^= gf_mul(scale, c)
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def rs_decode(codeword):
    """Decode one codeword (highest degree first). Returns (data, corrected bytes, ok)."""
    received = np.array(codeword, dtype=np.uint8)
    n = received.size
    syndromes = [int(s) for s in rs_syndromes(received)[0]]
    if not any(syndromes):
        return received, 0, True
    locator, length = _berlekamp_massey(syndromes)
    degree = len(locator) - 1
    if degree != length or degree > PARITY_BYTES // 2:
        return received, 0, False

    # Chien search over the positions of the shortened code
    positions = []
    for position in range(n):
        if _poly_eval(locator, gf_pow(-position)) == 0:
            positions.append(position)
    if len(positions) != degree:
        return received, 0, False

    # Fail a root at byte 0 of a data codeword. That byte is the sync byte, which the receiver
    # puts back before decoding, so correcting it can only be a miscorrection.
    if n == DATA_CODEWORD_BYTES and n - 1 in positions:
        return received, 0, False

    # Forney with the first root at a^0
    evaluator = [0] * PARITY_BYTES
    for i, s in enumerate(syndromes):
        for j, c in enumerate(locator):
            if i + j < PARITY_BYTES:
                evaluator[i + j] ^= gf_mul(s, c)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = received.copy()
    for position in positions:
        x = gf_pow(position)
        x_inverse = gf_pow(-position)
        denominator = _poly_eval(derivative, x_inverse)
        if denominator == 0:
            return received, 0, False
        magnitude = gf_mul(gf_mul(x, _poly_eval(evaluator, x_inverse)), gf_inv(denominator))
        corrected[n - 1 - position] ^= magnitude
    if any(rs_syndromes(corrected)[0]):
        return received, 0, False
    return corrected, degree, True


# PRBS 1 + x^14 + x^15, stage 1 first
def prbs_bits(count, seed=PRBS_SEED):
    state = [(seed >> (14 - i)) & 1 for i in range(15)]
    bits = np.zeros(count, dtype=np.uint8)
    for i in range(count):
        out = state[13] ^ state[14]
        bits[i] = out
        state = [out] + state[:14]
    return bits


def prbs_bytes(count, seed=PRBS_SEED):
    bits = prbs_bits(8 * count, seed).reshape(count, 8)
    return np.packbits(bits, axis=1).reshape(count)


# Convolutional code, K = 7: state bit 5 holds the most recent input
def _tap_parity(register, generator):
    return bin(register & generator).count("1") & 1


def conv_encode(bits, state=0):
    """Encode input bits; returns (X, Y, final state)."""
    bits = np.asarray(bits, dtype=np.uint8)
    history = np.concatenate([[(state >> k) & 1 for k in range(6)], bits]).astype(np.uint8)
    # history[6 + t - d] is the input d steps before step t
    count = bits.size
    outputs = []
    for generator in (GENERATOR_X, GENERATOR_Y):
        value = np.zeros(count, dtype=np.uint8)
        for delay in range(7):
            if (generator >> (6 - delay)) & 1:
                value ^= history[6 - delay:6 - delay + count]
        outputs.append(value)
    final = state
    for b in bits[-6:]:
        final = (int(b) << 5) | (final >> 1)
    return outputs[0], outputs[1], final


def _trellis():
    predecessor = np.zeros((STATES, 2), dtype=np.int64)
    output = np.zeros((STATES, 2), dtype=np.int64)
    for next_state in range(STATES):
        bit = next_state >> 5
        for oldest in range(2):
            state = ((next_state & 31) << 1) | oldest
            register = (bit << 6) | state
            predecessor[next_state, oldest] = state
            output[next_state, oldest] = 2 * _tap_parity(register, GENERATOR_X) + _tap_parity(register, GENERATOR_Y)
    return predecessor, output


PREDECESSOR, BRANCH_OUTPUT = _trellis()


def puncture(x_bits, y_bits, rate):
    """Transmitted bits of a group, the pattern starting at its first step."""
    keep_x, keep_y = PUNCTURE[rate]
    period = len(keep_x)
    steps = x_bits.size
    if steps % period:
        raise ValueError("group of %d steps is not a whole number of periods at rate %s" % (steps, rate))
    pair = np.stack([x_bits, y_bits], axis=1)
    mask = np.array([[keep_x[i] == "1", keep_y[i] == "1"] for i in range(period)])
    mask = np.tile(mask, (steps // period, 1))
    return pair[mask]


def depuncture(soft, steps, rate):
    """Soft values (positive for bit 0) of X and Y per step, zero where punctured."""
    keep_x, keep_y = PUNCTURE[rate]
    period = len(keep_x)
    mask = np.array([[keep_x[i] == "1", keep_y[i] == "1"] for i in range(period)])
    mask = np.tile(mask, (steps // period, 1))
    values = np.zeros((steps, 2), dtype=np.float64)
    if mask.sum() != soft.size:
        raise ValueError("%d soft values for %d kept bits" % (soft.size, mask.sum()))
    values[mask] = soft
    return values


def branch_metrics_from_soft(values):
    """Metrics of the four (X, Y) hypotheses from soft X and Y values."""
    x = values[..., 0]
    y = values[..., 1]
    return np.stack([x + y, x - y, -x + y, -x - y], axis=-1)


def viterbi_decisions(metrics, start_state=None, chunk=256):
    """Add-compare-select over steps; metrics has shape (steps, batch, 4).

    Returns packed decisions (steps, batch) as uint64, the best state of each step
    (steps, batch) and the final path metrics (batch, 64).
    """
    steps, batch, _ = metrics.shape
    path = np.zeros((batch, STATES), dtype=np.float32)
    if start_state is not None:
        path[:] = -1.0e6
        path[:, start_state] = 0.0
    decisions = np.zeros((steps, batch), dtype=np.uint64)
    best = np.zeros((steps, batch), dtype=np.int8)

    # Next states j and j + 32 both come from states 2j and 2j + 1
    low = np.arange(32)
    outputs = np.array([[BRANCH_OUTPUT[low, 0], BRANCH_OUTPUT[low, 1]],
                        [BRANCH_OUTPUT[low + 32, 0], BRANCH_OUTPUT[low + 32, 1]]])
    choose = np.zeros((chunk, batch, 2, 32), dtype=bool)
    candidates = np.empty((batch, 2, 2, 32), dtype=np.float32)
    for first in range(0, steps, chunk):
        count = min(chunk, steps - first)
        branch = metrics[first:first + count].astype(np.float32)[:, :, outputs]
        for i in range(count):
            pairs = path.reshape(batch, 1, 32, 2).transpose(0, 1, 3, 2)
            np.add(pairs, branch[i], out=candidates)
            np.greater(candidates[:, :, 1], candidates[:, :, 0], out=choose[i])
            path = candidates.max(axis=2).reshape(batch, STATES)
            best[first + i] = path.argmax(axis=1)
            if i % 32 == 31:
                path -= path.max(axis=1, keepdims=True)
        packed = np.packbits(choose[:count].reshape(count, batch, STATES), axis=2, bitorder="little")
        decisions[first:first + count] = packed.view(np.uint64)[:, :, 0]
    return decisions, best, path


def _trace(decisions, start_steps, start_states, length):
    """Trace back from each (step, state) for length steps; returns the states visited.

    start_steps and start_states have shape (count, batch). Output states[i] is the
    state after step start_steps - i, and bits[i] the input decided at that step.
    """
    count, batch = start_steps.shape
    columns = np.broadcast_to(np.arange(batch), (count, batch))
    state = start_states.astype(np.int64).copy()
    bits = np.zeros((length, count, batch), dtype=np.uint8)
    for i in range(length):
        step = start_steps - i
        valid = step >= 0
        word = decisions[np.where(valid, step, 0), columns]
        oldest = ((word >> state.astype(np.uint64)) & np.uint64(1)).astype(np.int64)
        bits[i] = (state >> 5).astype(np.uint8)
        state = np.where(valid, ((state & 31) << 1) | oldest, state)
    return bits, state


def traceback(decisions, best, path, end_state=None, depth=None, block=56, start="best"):
    """Decoded inputs (steps, batch) from add-compare-select decisions.

    With depth None the whole sequence is traced back from its end. Otherwise each
    block of `block` steps is decoded from a trace of `depth` steps that starts at
    the best state (start="best") or at state 0 (start="zero"), as the traceback
    unit's trace and decode pointers do; steps too close to the end are decoded
    from the end.
    """
    steps, batch = decisions.shape
    if end_state is None:
        final = path.argmax(axis=1)
    else:
        final = np.full(batch, end_state)
    output = np.zeros((steps, batch), dtype=np.uint8)

    # Tail from the end
    if depth is None:
        tail_start = 0
    else:
        tail_start = max(0, (steps - depth) // block) * block
    tail_length = steps - tail_start
    if tail_length:
        bits, _ = _trace(decisions, np.full((1, batch), steps - 1), final[None, :], tail_length)
        output[tail_start:] = bits[::-1, 0, :]

    # Blocks from their own traces
    if depth is not None and tail_start:
        first = np.arange(0, tail_start, block)
        trace_from = first + block - 1 + depth
        start_steps = np.broadcast_to(trace_from[:, None], (first.size, batch))
        if start == "best":
            start_states = best[trace_from, :]
        else:
            start_states = np.zeros((first.size, batch), dtype=np.int64)
        bits, _ = _trace(decisions, start_steps, start_states, depth + block)
        decoded = bits[depth:][::-1]
        for i, a in enumerate(first):
            output[a:a + block] = decoded[:, i, :]
    return output


def viterbi_decode(metrics, start_state=None, end_state=None, depth=None, block=56, start="best"):
    """Decode (steps, batch, 4) metrics to input bits (steps, batch)."""
    metrics = np.asarray(metrics, dtype=np.float64)
    if metrics.ndim == 2:
        metrics = metrics[:, None, :]
    decisions, best, path = viterbi_decisions(metrics, start_state)
    return traceback(decisions, best, path, end_state, depth, block, start)
