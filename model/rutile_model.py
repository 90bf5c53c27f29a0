"""Bit-exact reference model of the Rutile-MPA datapath and controller arithmetic.

Integers are plain Python ints or int64 numpy arrays. Every right shift of a
signed value is arithmetic (floor), as in the RTL.
"""

import numpy as np

PATHS = 8
LANES = 4
WINDOW = 512

BEAM_BITS = 12
PATH_BITS = 15
WEIGHT_BITS = 10
DAC_BITS = 12
LANE_BITS = 15
ACC_BITS = 44
POWER_BITS = 32

WEIGHT_UNITY = 256
PRODUCT_SHIFT = 11
TWIDDLE_SCALE = 131071
POWER_PRESHIFT = 20

# galois form of the 16-stage generator with taps 16, 14, 13 and 5 given in
# the reference thesis "Hybrid wave-pipelined LFSR", Appendix A
LFSR_MASK = 0xB010
LFSR_SEED = 0xACE1
LFSR_STEPS_PER_UPDATE = 16


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def wrap(value, bits):
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((value + half) & mask) - half


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def round_half_up(value):
    return np.floor(np.asarray(value, dtype=np.float64) + 0.5).astype(np.int64)


# dither lfsr

def lfsr_step(state):
    out = state & 1
    state >>= 1
    if out:
        state ^= LFSR_MASK
    return state, out


class DitherLfsr:
    def __init__(self, seed=LFSR_SEED):
        self.state = seed

    def advance(self):
        """Take 16 steps and return the signs s_0..s_15 as +1 or -1."""
        signs = []
        for _ in range(LFSR_STEPS_PER_UPDATE):
            self.state, out = lfsr_step(self.state)
            signs.append(1 if out else -1)
        return signs


def signs_to_bits(signs):
    return sum(1 << i for i, s in enumerate(signs) if s > 0)


# hybrid network

def hybrid_network(beam_i, beam_q):
    """Three stages of 2x2 hybrids on the last axis (8 elements)."""
    x_i = np.array(beam_i, dtype=np.int64)
    x_q = np.array(beam_q, dtype=np.int64)
    for stage in range(3):
        span = 4 >> stage
        y_i = x_i.copy()
        y_q = x_q.copy()
        for a in range(PATHS):
            if a & span:
                continue
            b = a + span
            # y_a = x_a + j x_b, y_b = j x_a + x_b, with j (I + jQ) = -Q + jI
            y_i[..., a] = x_i[..., a] - x_q[..., b]
            y_q[..., a] = x_q[..., a] + x_i[..., b]
            y_i[..., b] = x_i[..., b] - x_q[..., a]
            y_q[..., b] = x_q[..., b] + x_i[..., a]
        x_i = y_i
        x_q = y_q
    return x_i, x_q


def hybrid_matrix():
    """Complex 8x8 matrix H of the network, path = H @ beam."""
    unit = np.eye(PATHS, dtype=np.int64)
    columns_i, columns_q = hybrid_network(unit, np.zeros_like(unit))
    return (columns_i + 1j * columns_q).T


# dithered weights and multipliers

def dither_up(signs, polarity):
    """Per-path bits of weight_mult's dither_up_i and dither_up_q (1 = +d now)."""
    up = [1 if (s > 0) == (polarity > 0) else 0 for s in signs]
    return up[0::2], up[1::2]


def effective_from_up(weight_i, weight_q, up_i, up_q, d):
    weight_i = np.asarray(weight_i, dtype=np.int64)
    weight_q = np.asarray(weight_q, dtype=np.int64)
    delta_i = np.where(np.asarray(up_i) > 0, d, -d)
    delta_q = np.where(np.asarray(up_q) > 0, d, -d)
    return saturate(weight_i + delta_i, WEIGHT_BITS), saturate(weight_q + delta_q, WEIGHT_BITS)


def effective_weights(weight_i, weight_q, signs=None, d=0, polarity=1):
    if signs is None:
        d = 0
        signs = [1] * 16
    up_i, up_q = dither_up(signs, polarity)
    return effective_from_up(weight_i, weight_q, up_i, up_q, d)


def round_product(value):
    return saturate((value + (1 << (PRODUCT_SHIFT - 1))) >> PRODUCT_SHIFT, DAC_BITS)


def weight_multiply(path_i, path_q, eff_i, eff_q):
    path_i = np.asarray(path_i, dtype=np.int64)
    path_q = np.asarray(path_q, dtype=np.int64)
    eff_i = np.asarray(eff_i, dtype=np.int64)
    eff_q = np.asarray(eff_q, dtype=np.int64)
    real = path_i * eff_i - path_q * eff_q
    imag = path_i * eff_q + path_q * eff_i
    return round_product(real), round_product(imag)


def transmit(beam_i, beam_q, eff_i, eff_q):
    path_i, path_q = hybrid_network(beam_i, beam_q)
    return weight_multiply(path_i, path_q, eff_i, eff_q)


# bus packing

def pack_bus(element_i, element_q, bits=BEAM_BITS):
    word = 0
    for index, (part_i, part_q) in enumerate(zip(element_i, element_q)):
        field = (to_unsigned(part_i, bits) << bits) | to_unsigned(part_q, bits)
        word |= field << (2 * bits * index)
    return word


def unpack_bus(word, count=PATHS, bits=BEAM_BITS):
    element_i = []
    element_q = []
    for index in range(count):
        field = (word >> (2 * bits * index)) & ((1 << (2 * bits)) - 1)
        element_i.append(wrap(field >> bits, bits))
        element_q.append(wrap(field & ((1 << bits) - 1), bits))
    return element_i, element_q


# twiddle rom

def _table(function):
    r = np.arange(WINDOW // 4)
    return round_half_up(TWIDDLE_SCALE * function(2 * np.pi * r / WINDOW))


COS_TABLE = _table(np.cos)
SIN_TABLE = _table(np.sin)


def twiddle(phase):
    """Return (cos, sin) of 2 pi phase / 512 from the quarter-wave tables."""
    phase = int(phase) % WINDOW
    quadrant = phase >> 7
    c = int(COS_TABLE[phase & 0x7F])
    s = int(SIN_TABLE[phase & 0x7F])
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


TWIDDLE_COS = np.array([twiddle(p)[0] for p in range(WINDOW)], dtype=np.int64)
TWIDDLE_SIN = np.array([twiddle(p)[1] for p in range(WINDOW)], dtype=np.int64)


def twiddle_product(d_i, d_q, phase):
    c, s = twiddle(phase)
    return d_i * c + d_q * s, d_q * c - d_i * s


# window memory and fill rule

class WindowStore:
    """One lane's 512-word window and its fill counter."""

    def __init__(self, contents=None):
        if contents is None:
            contents = [(0, 0)] * WINDOW
        self.memory = list(contents)
        self.filled = 0

    def step(self, index, x_i, x_q, start):
        if start:
            self.filled = 0
        old_i, old_q = self.memory[index % WINDOW]
        if self.filled < WINDOW:
            old_i, old_q = 0, 0
            self.filled += 1
        self.memory[index % WINDOW] = (x_i, x_q)
        return old_i, old_q


# modulated sliding dft

class BinEngine:
    """One engine: per-lane phase, bin index and 44-bit accumulator."""

    def __init__(self, lanes=LANES):
        self.phase = [0] * lanes
        self.bin = [0] * lanes
        self.acc_i = [0] * lanes
        self.acc_q = [0] * lanes

    def step(self, lane, start, new_i, new_q, old_i, old_q, bin_index=None):
        if start:
            self.phase[lane] = 0
            if bin_index is not None:
                self.bin[lane] = bin_index % WINDOW
        d_i = new_i - old_i
        d_q = new_q - old_q
        product_i, product_q = twiddle_product(d_i, d_q, self.phase[lane])
        if start:
            self.acc_i[lane] = wrap(product_i, ACC_BITS)
            self.acc_q[lane] = wrap(product_q, ACC_BITS)
        else:
            self.acc_i[lane] = wrap(self.acc_i[lane] + product_i, ACC_BITS)
            self.acc_q[lane] = wrap(self.acc_q[lane] + product_q, ACC_BITS)
        self.phase[lane] = (self.phase[lane] + self.bin[lane]) % WINDOW
        return self.acc_i[lane], self.acc_q[lane]


def window_sum(samples_i, samples_q, bin_index, first_offset):
    """Accumulator value for a full window, samples_* holding its 512 samples.

    first_offset is the count of samples from the fill start to the first
    sample of the window, which sets the phase of every product.
    """
    offsets = first_offset + np.arange(len(samples_i))
    phase = (bin_index * offsets) % WINDOW
    c = TWIDDLE_COS[phase]
    s = TWIDDLE_SIN[phase]
    x_i = np.asarray(samples_i, dtype=np.int64)
    x_q = np.asarray(samples_q, dtype=np.int64)
    acc_i = int(np.sum(x_i * c + x_q * s))
    acc_q = int(np.sum(x_q * c - x_i * s))
    return wrap(acc_i, ACC_BITS), wrap(acc_q, ACC_BITS)


# bin power

def bin_power(acc_i, acc_q, power_shift=0):
    top_i = int(acc_i) >> POWER_PRESHIFT
    top_q = int(acc_q) >> POWER_PRESHIFT
    power = (top_i * top_i + top_q * top_q) >> power_shift
    return min(power, (1 << POWER_BITS) - 1)


# controller update

def leakage_difference(power_plus, power_minus):
    """D over the active lanes and slots, 38-bit signed."""
    return wrap(sum(power_plus) - sum(power_minus), 38)


def update_weights(weight_i, weight_q, signs, difference, d, step_shift, step_max, carry_i, carry_q):
    """One update of all 16 parts.

    Returns new weights, the zero-mean steps and the new carries.
    """
    limited = max(-step_max, min(step_max, difference >> step_shift))
    raw = [-limited if s > 0 else limited for s in signs]
    raw_i = raw[0::2]
    raw_q = raw[1::2]

    def zero_mean(steps, carry):
        total = sum(steps) + carry
        mean = total >> 3
        return [u - mean for u in steps], total - 8 * mean

    step_i, carry_i = zero_mean(raw_i, carry_i)
    step_q, carry_q = zero_mean(raw_q, carry_q)

    limit = 511 - d
    new_i = [max(-limit, min(limit, w + u)) for w, u in zip(weight_i, step_i)]
    new_q = [max(-limit, min(limit, w + u)) for w, u in zip(weight_q, step_q)]
    return new_i, new_q, step_i, step_q, carry_i, carry_q


class Controller:
    """Stored weights, dither signs and the update arithmetic of the nulling loop."""

    def __init__(self, d, step_shift, step_max):
        self.d = d
        self.step_shift = step_shift
        self.step_max = step_max
        self.weight_i = [WEIGHT_UNITY] * PATHS
        self.weight_q = [0] * PATHS
        self.carry_i = 0
        self.carry_q = 0
        self.lfsr = DitherLfsr()
        self.signs = [1] * 16
        self.update_count = 0

    def load(self, weight_i, weight_q):
        self.weight_i = list(weight_i)
        self.weight_q = list(weight_q)

    def start_pair(self):
        self.signs = self.lfsr.advance()
        return self.signs

    def effective(self, polarity):
        return effective_weights(self.weight_i, self.weight_q, self.signs, self.d, polarity)

    def finish_pair(self, power_plus, power_minus):
        difference = leakage_difference(power_plus, power_minus)
        result = update_weights(self.weight_i, self.weight_q, self.signs, difference, self.d,
                                self.step_shift, self.step_max, self.carry_i, self.carry_q)
        self.weight_i, self.weight_q, step_i, step_q, self.carry_i, self.carry_q = result
        self.update_count += 1
        return difference, step_i, step_q


# bin index rotation

ROTATION_STEPS = 7


def rotation_pattern(lane, step):
    """Pattern x_l that lane l tracks at rotation step u."""
    return (step + 2 * lane) % ROTATION_STEPS + 1


def rotation_beam(lane, step):
    return lane ^ rotation_pattern(lane, step)


class BinRotation:
    """ROTATE, BEAM_BIN and the rotation step u beside the update logic.

    u is 0 while run or rotate is 0 and after a core reset. It advances by one,
    modulo 7, when an update commits. A dropped update, an abandoned pair and a
    loss of alignment have no commit, so they keep u.
    """

    def __init__(self, beam_bin=None):
        self.beam_bin = list(beam_bin) if beam_bin is not None else [0] * PATHS
        self.rotate = False
        self.run = False
        self.step = 0

    def set_run(self, run):
        self.run = bool(run)
        if not self.run:
            self.step = 0

    def set_rotate(self, rotate):
        self.rotate = bool(rotate)
        if not self.rotate:
            self.step = 0

    def core_reset(self):
        self.step = 0

    def cfg_reset(self):
        self.beam_bin = [0] * PATHS
        self.set_rotate(False)
        self.set_run(False)

    def commit(self):
        if self.run and self.rotate:
            self.step = (self.step + 1) % ROTATION_STEPS

    def indices(self, bin_index):
        """Bin indices in use, bin_index[lane][slot] with slot 0 taken from BEAM_BIN while rotate is 1."""
        table = [list(slots) for slots in bin_index]
        if self.rotate:
            for lane, slots in enumerate(table):
                slots[0] = self.beam_bin[rotation_beam(lane, self.step)] % WINDOW
        return table


# how a pair ends
PAIR_COMMIT = 0
PAIR_ABANDONED = 1
PAIR_DROPPED = 2
PAIR_LOST = 3
PAIR_CUT = 4


def pair_steps(outcomes):
    """Step taken by the sample point of each pair of a running loop with rotate at 1.

    Back to back, the update of a pair commits after the next pair's sample
    point. An abandoned pair ends in mid-dwell, so its successor starts at a new
    alignment after the commit of the pair before it. A dropped update has no
    commit. A lost update is one whose successor is cut at its first plus frame
    by a change of the lane set, and the loop starts again at a new alignment.
    """
    rotation = BinRotation()
    rotation.set_run(True)
    rotation.set_rotate(True)
    steps = []
    waiting = False
    for outcome in outcomes:
        steps.append(rotation.step)
        if waiting:
            rotation.commit()
            waiting = False
        if outcome == PAIR_COMMIT:
            waiting = True
        elif outcome not in (PAIR_ABANDONED, PAIR_DROPPED, PAIR_LOST, PAIR_CUT):
            raise ValueError("unknown pair outcome %r" % outcome)
    return steps
