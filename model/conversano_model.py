# Conversano-USBL reference model

import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_tables  # noqa: E402

SYMBOL_CYCLES = 4608
FRAME_CYCLES = 256
HALF_SYMBOL = 2304
FRAMES_PER_SYMBOL = 18
AMPLITUDE = 4096
FLOOR_POWER = 1 << 8
SAMPLE_RATE = 450000.0
DETECT_SUM_BITS = 21
# two nine-frame integrations in series, ending a frame before the dump
WINDOW = [1, 2, 3, 4, 5, 6, 7, 8, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0]
WINDOW_FRAMES = len(WINDOW)
WINDOW_SHIFT = 7
FEEDBACK_SHIFT = 13

# Event times only order words of different carriers, so they need not be
# cycle-exact. The bearing word of a pass is placed ahead of the service of
# the same pass.
BEARING_DELAY = 996
SERVICE_DELAY = 1000

ADDR_CONTROL = 0x01
ADDR_EQ_CTRL = 0x04
ADDR_BURST_CTRL = 0x05
ADDR_BEARING_CTRL = 0x06
ADDR_FREQ = 0x08
ADDR_SPACING = 0x10

TRAIN_LIMIT = 95
RESET_FREQ = [0x1C71C71C, 0x38E38E39, 0x55555555, 0x71C71C72, 0x0E38E38E]
RESET_SPACING = [0x20, 0x40, 0x60, 0x80, 0x10]

BASE = gen_tables.sine_base()
ATAN = gen_tables.cordic_atan()
SYNC_DELTAS = [gen_tables.sync_deltas(c) for c in range(gen_tables.MAX_CARRIERS)]
WAIT_TRAINS = True
# services before this burst symbol acquire, with twice mu
ACQUIRE_SYMBOLS = 96
# taps that a training step moves, relative to the cursor; it clears the others
TRAIN_WINDOW = (-2, 5)
# decisions of each other carrier that the cross section takes
CROSS_DECISIONS = 3


def _sin10_table():
    table = []
    for p in range(1024):
        quarter, index = p >> 8, p & 255
        magnitude = BASE[255 - index] if quarter & 1 else BASE[index]
        table.append(-magnitude if quarter & 2 else magnitude)
    return table


SIN10 = _sin10_table()
COS10 = [SIN10[(p + 256) % 1024] for p in range(1024)]
SIN10_ARRAY = np.array(SIN10, dtype=np.int64)
COS10_ARRAY = np.array(COS10, dtype=np.int64)

IDLE, WAIT, TRAIN, PAYLOAD = "idle", "wait", "train", "payload"


class WidthError(AssertionError):
    pass


def check_width(value, bits, what):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if np.any(np.asarray(value) < low) or np.any(np.asarray(value) > high):
        raise WidthError("%s exceeds %d bits" % (what, bits))


def sat(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def sgn(value):
    return -1 if value < 0 else 1


def quadrant(i_part, q_part):
    if q_part >= 0:
        return 0 if i_part >= 0 else 1
    return 2 if i_part < 0 else 3


def wrap32(value):
    return value & 0xFFFFFFFF


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def freq_word(hertz):
    return int(round(hertz / SAMPLE_RATE * (1 << 32))) & 0xFFFFFFFF


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rotate(value, p):
    """value times e^(-j theta) for phase index p, as the service and bearing unit use it"""
    co, si = COS10[p], SIN10[p]
    return (round_shift(value[0] * co + value[1] * si, 15),
            round_shift(value[1] * co - value[0] * si, 15))


def rotate_back(value, p):
    co, si = COS10[p], SIN10[p]
    return (sat(round_shift(value[0] * co - value[1] * si, 15), 16),
            sat(round_shift(value[0] * si + value[1] * co, 15), 16))


def loop_update(theta, nu, pd, kp_shift, ki_shift):
    check_width(pd, 18, "pd")
    nu = signed32(nu + ((pd << 16) >> ki_shift))
    theta = wrap32(theta + ((pd << 16) >> kp_shift) + nu)
    return theta, nu


def nlms_step(error, span_power, power_floor, mu):
    """Feed-forward step s, normalized by the span power"""
    check_width(error[0], 17, "err")
    check_width(error[1], 17, "err")
    power = span_power + power_floor + FLOOR_POWER
    log2 = power.bit_length() - 1
    reciprocal = (1 << (log2 + 15)) // power
    scale = (mu * reciprocal) >> 8
    return (sat(round_shift(error[0] * scale, log2 - 1), 16),
            sat(round_shift(error[1] * scale, log2 - 1), 16))


def feedback_step(error, mu):
    return round_shift(error[0] * mu, FEEDBACK_SHIFT), round_shift(error[1] * mu, FEEDBACK_SHIFT)


def tap_correction(step, x_i, x_q):
    """round16(s * conj(x)) for arrays of samples"""
    s_i, s_q = step
    return (round_shift(s_i * x_i + s_q * x_q, 16), round_shift(s_q * x_i - s_i * x_q, 16))


def span_power_of(x_i, x_q):
    return int(np.sum(sat(x_i >> 6, 8) ** 2 + sat(x_q >> 6, 8) ** 2))


def feedback_section(fb_i, fb_q, step, history):
    """Feedback taps updated with step, and y_fb; history[k] is d[n-1-k], k = 0..32"""
    d_i = np.array([d[0] for d in history], dtype=np.int64)
    d_q = np.array([d[1] for d in history], dtype=np.int64)
    s_i, s_q = step
    fb_i = sat(fb_i + ((s_i * d_i[1:] + s_q * d_q[1:] + 8) >> 4), 16)
    fb_q = sat(fb_q + ((s_q * d_i[1:] - s_i * d_q[1:] + 8) >> 4), 16)
    y_fb = (int(np.sum(fb_i * d_i[:32] - fb_q * d_q[:32])),
            int(np.sum(fb_i * d_q[:32] + fb_q * d_i[:32])))
    check_width(y_fb[0], 22, "y_fb")
    check_width(y_fb[1], 22, "y_fb")
    return fb_i, fb_q, y_fb


def train_window(cursor):
    return max(cursor + TRAIN_WINDOW[0], 0), min(cursor + TRAIN_WINDOW[1], 31)


def cross_output(x_i, x_q, inputs):
    d_i = np.array([d[0] for d in inputs], dtype=np.int64)
    d_q = np.array([d[1] for d in inputs], dtype=np.int64)
    y_x = (int(np.sum(x_i * d_i - x_q * d_q)), int(np.sum(x_i * d_q + x_q * d_i)))
    check_width(y_x[0], 21, "y_x")
    check_width(y_x[1], 21, "y_x")
    return y_x


def cross_update(x_i, x_q, step, inputs):
    """Cross taps moved by half the feedback step times the conjugate of each input decision"""
    d_i = np.array([d[0] for d in inputs], dtype=np.int64)
    d_q = np.array([d[1] for d in inputs], dtype=np.int64)
    s_i, s_q = step
    return (sat(x_i + ((s_i * d_i + s_q * d_q + 1) >> 1), 16),
            sat(x_q + ((s_q * d_i - s_i * d_q + 1) >> 1), 16))


class Lfsr:
    def __init__(self, state):
        self.state = state

    def step(self):
        out, self.state = gen_tables.lfsr_step(self.state)
        return out

    def symbol(self):
        bit_i = self.step()
        bit_q = self.step()
        return (-1 if bit_i else 1, -1 if bit_q else 1)


def burst_symbols(carrier, train_len, count=None):
    """Sync and training symbols of a burst on a carrier, (a_I, a_Q) with parts +1 or -1"""
    lfsr = Lfsr(gen_tables.sync_seed(carrier))
    total = 32 + min(max(train_len, 1), TRAIN_LIMIT) if count is None else count
    return [lfsr.symbol() for _ in range(total)]


@dataclass
class Registers:
    num_lanes: int = 4
    mu: int = 0x60
    power_floor: int = 0x0100
    kp_shift: int = 3
    ki_shift: int = 8
    detect_level: int = 0x16
    cursor: int = 0x0C
    train_len: int = 0x5F
    payload_words: int = 4
    bearing_level: int = 8
    freq: list = field(default_factory=list)
    spacing: list = field(default_factory=list)
    lane_enable: int = -1

    def __post_init__(self):
        if not self.freq:
            self.freq = RESET_FREQ[:self.num_lanes]
        if not self.spacing:
            self.spacing = RESET_SPACING[:self.num_lanes]
        if self.lane_enable < 0:
            self.lane_enable = (1 << self.num_lanes) - 1

    @property
    def eq_ctrl(self):
        return (self.mu & 0xFF) | (self.power_floor & 0xFFFF) << 8 | \
            (self.kp_shift & 15) << 24 | (self.ki_shift & 15) << 28

    @property
    def burst_ctrl(self):
        return (self.detect_level & 31) | (self.cursor & 31) << 8 | \
            (self.train_len & 0xFF) << 16 | (self.payload_words & 0xFF) << 24

    @property
    def cursor_used(self):
        return min(self.cursor, 29)

    @property
    def train_len_used(self):
        return min(max(self.train_len, 1), TRAIN_LIMIT)

    def writes(self):
        """Register writes before a start: hold the datapath, configure, release"""
        writes = [(ADDR_CONTROL, 1),
                  (ADDR_EQ_CTRL, self.eq_ctrl),
                  (ADDR_BURST_CTRL, self.burst_ctrl),
                  (ADDR_BEARING_CTRL, self.bearing_level & 63)]
        for c in range(self.num_lanes):
            writes.append((ADDR_FREQ + c, self.freq[c]))
        for c in range(self.num_lanes):
            writes.append((ADDR_SPACING + c, self.spacing[c] & 0xFF))
        writes.append((ADDR_CONTROL, (self.lane_enable & 31) << 8))
        return writes


@dataclass(frozen=True)
class LaneTiming:
    carrier: int
    start: int
    slot: int
    dump_phase: int
    dump_frame: int
    parity_offset: int
    newest_offset: int


def lane_timing(num_lanes, carrier):
    start = carrier * (SYMBOL_CYCLES // num_lanes)
    slot = (start + 32 * carrier) % FRAME_CYCLES
    dump_phase = (start + 1288 + 32 * carrier) % HALF_SYMBOL
    parity_phase = (start + 1288 + 32 * carrier) % SYMBOL_CYCLES
    assert slot + 8 + 15 < FRAME_CYCLES
    assert dump_phase % FRAME_CYCLES == slot + 8
    return LaneTiming(
        carrier=carrier,
        start=start,
        slot=slot,
        dump_phase=dump_phase,
        dump_frame=dump_phase // FRAME_CYCLES,
        parity_offset=1 if parity_phase >= HALF_SYMBOL else 0,
        newest_offset=(start - dump_phase - 1) // HALF_SYMBOL)


def frame_samples(sets, first_frame, frame_count):
    """Sample sets of main-clock frames first_frame onwards, zero past the end"""
    samples = np.zeros((frame_count, 16), dtype=np.int64)
    first_set = first_frame - 2
    available = max(0, min(frame_count, len(sets) - first_set))
    if available > 0:
        samples[:available] = sets[first_set:first_set + available]
    return samples


def down_convert(sets, first_frame, frame_count, freq, timing):
    """Dumps of one carrier, (I, Q) arrays of shape (dumps, 16)"""
    samples = frame_samples(sets, first_frame, frame_count)
    frames = np.arange(frame_count, dtype=np.int64)
    phase = ((frames * freq) & 0xFFFFFFFF) >> 22
    cos = COS10_ARRAY[phase][:, None]
    sin = SIN10_ARRAY[phase][:, None]
    mix_i = (samples * cos) >> 16
    mix_q = (samples * -sin) >> 16

    # weigh the 18 frames up to each dump
    first = timing.dump_frame
    if frame_count <= first:
        empty = np.zeros((0, 16), dtype=np.int64)
        return empty, empty
    count = (frame_count - 1 - first) // 9 + 1
    last = first + 9 * np.arange(count)
    pad = np.zeros((WINDOW_FRAMES - 1, 16), dtype=np.int64)
    padded_i = np.vstack([pad, mix_i])
    padded_q = np.vstack([pad, mix_q])
    sum_i = np.zeros((count, 16), dtype=np.int64)
    sum_q = np.zeros((count, 16), dtype=np.int64)
    for n, weight in enumerate(WINDOW):
        sum_i += weight * padded_i[last + n]
        sum_q += weight * padded_q[last + n]

        # the first nine frames are the previous block, which acc_next held
        if n == 8:
            check_width(sum_i, 21, "down-converter next accumulator")
            check_width(sum_q, 21, "down-converter next accumulator")
    check_width(sum_i, 22, "down-converter accumulator")
    check_width(sum_q, 22, "down-converter accumulator")
    return sum_i >> WINDOW_SHIFT, sum_q >> WINDOW_SHIFT


def phase_step(sample, previous):
    """Quadrant of the sum over elements of sample times conj(previous), turned by 45 degrees

    sample and previous are (I, Q) pairs of equal-length arrays, one entry per element.
    """
    a = np.clip(np.asarray(sample[0], dtype=np.int64) >> 6, -128, 127)
    b = np.clip(np.asarray(sample[1], dtype=np.int64) >> 6, -128, 127)
    a_old = np.clip(np.asarray(previous[0], dtype=np.int64) >> 6, -128, 127)
    b_old = np.clip(np.asarray(previous[1], dtype=np.int64) >> 6, -128, 127)
    v_i = int(np.sum(a * a_old + b * b_old))
    v_q = int(np.sum(b * a_old - a * b_old))
    check_width(v_i, DETECT_SUM_BITS, "detector sum")
    check_width(v_q, DETECT_SUM_BITS, "detector sum")
    return quadrant(v_i - v_q, v_i + v_q)


def detect_bursts(dump_i, dump_q, parity_offset, detect_level, carrier):
    """Detections on all elements against the carrier's sync pattern, {dump index: (count, parity)}"""
    deltas = SYNC_DELTAS[carrier]
    zero = np.zeros(dump_i.shape[1], dtype=np.int64)
    previous = [(zero, zero), (zero, zero)]
    history = [[0] * 31, [0] * 31]
    detections = {}
    for k in range(len(dump_i)):
        parity = (k + parity_offset) & 1
        sample = (dump_i[k], dump_q[k])
        history[parity] = [phase_step(sample, previous[parity])] + history[parity][:30]
        previous[parity] = sample
        count = sum(1 for m in range(31) if history[parity][m] == deltas[31 - m])
        if count >= detect_level:
            detections[k] = (count, parity)
    return detections


def cordic_vector(x, y):
    """Angle (2^16 a turn) and magnitude of a 16-bit vector"""
    check_width(x, 16, "CORDIC input")
    check_width(y, 16, "CORDIC input")
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        check_width(x, 20, "CORDIC X")
        check_width(y, 20, "CORDIC Y")
    return z % 65536, x


def to_signed16(value):
    return value - 65536 if value >= 32768 else value


def fit16(real, imag):
    shift = 0
    while not (-32768 <= real >> shift <= 32767 and -32768 <= imag >> shift <= 32767):
        shift += 1
    return real >> shift, imag >> shift


def bearing_fields(correlation, spacing):
    """(azimuth, elevation, magnitude) from the 16 element correlations"""
    c16 = [(sat(int(ci) >> 6, 16), sat(int(cq) >> 6, 16)) for ci, cq in correlation]

    def pair(newer, older):
        (ai, aq), (bi, bq) = c16[newer], c16[older]
        return ai * bi + aq * bq, aq * bi - ai * bq

    h_i = h_q = v_i = v_q = 0
    for row in range(4):
        for col in range(3):
            pi, pq = pair(4 * row + col + 1, 4 * row + col)
            h_i, h_q = h_i + pi, h_q + pq
    for col in range(4):
        for row in range(3):
            pi, pq = pair(4 * (row + 1) + col, 4 * row + col)
            v_i, v_q = v_i + pi, v_q + pq
    magnitude = max(abs(h_i), abs(h_q), abs(v_i), abs(v_q)).bit_length()

    psi_x, _ = cordic_vector(*fit16(h_i, h_q))
    psi_y, _ = cordic_vector(*fit16(v_i, v_q))
    azimuth, radius = cordic_vector(to_signed16(psi_x), to_signed16(psi_y))
    rho = (radius * 19898) >> 15
    above = sum(1 for i in range(256) if BASE[i] * spacing <= 128 * rho)
    elevation = min(255, 256 - above)
    return azimuth, elevation, magnitude


def bearing_tap(cursor, parity):
    """Tap whose sample goes to the bearing unit, for the used cursor and the start parity

    Where the start parity plus the cursor is even, the equalizer settles
    with the main path one tap later, so the tap after the usual one is
    taken. Tap 31 is the last that a pass reads.
    """
    tap = cursor + 2
    if (parity + cursor) % 2 == 0 and tap < 31:
        tap += 1
    return tap


def burst_start_word(carrier, count, parity, symbol):
    return (carrier & 7) << 28 | (count & 31) << 21 | (parity & 1) << 20 | (symbol & 0xFFFFF)


def bearing_word(carrier, azimuth, elevation, magnitude, level):
    valid = 1 if magnitude >= level else 0
    return (carrier & 7) << 28 | 1 << 26 | valid << 25 | ((azimuth >> 6) & 1023) << 15 | \
        (elevation & 255) << 7 | (magnitude & 127)


def decision_code(decision):
    return (1 if decision[0] < 0 else 0) << 1 | (1 if decision[1] < 0 else 0)


def payload_word(carrier, decisions):
    word = 1 << 31 | (carrier & 7) << 28
    for index, decision in enumerate(decisions):
        word |= decision_code(decision) << (26 - 2 * index)
    return word


@dataclass
class Event:
    time: int
    carrier: int
    order: int
    word: int
    kind: str
    symbol: int


@dataclass
class Service:
    symbol: int
    state: str
    index: int
    y: tuple
    y_fb: tuple
    z: tuple
    decision: tuple
    error: tuple
    theta: int
    span_power: int
    step: tuple
    step_ff: tuple
    step_fb: tuple


class Carrier:
    """Lane, decision unit state, feedback section and bearing of one carrier"""

    def __init__(self, timing, regs, dump_i, dump_q, detections, run_start_cycle, trace=False):
        self.timing = timing
        self.carrier = timing.carrier
        self.regs = regs
        self.detections = detections
        self.run_start_cycle = run_start_cycle
        self.pad = 64
        pad = np.zeros((16, self.pad), dtype=np.int64)
        self.ring_i = np.hstack([pad, dump_i.T.astype(np.int64)])
        self.ring_q = np.hstack([pad, dump_q.T.astype(np.int64)])
        self.dump_count = dump_i.shape[0]

        self.taps_i = np.zeros((16, 32), dtype=np.int64)
        self.taps_q = np.zeros((16, 32), dtype=np.int64)
        self.fb_i = np.zeros(32, dtype=np.int64)
        self.fb_q = np.zeros(32, dtype=np.int64)
        self.decisions = []
        self.correlation_i = np.zeros(16, dtype=np.int64)
        self.correlation_q = np.zeros(16, dtype=np.int64)

        self.theta = 0
        self.nu = 0
        self.state = IDLE
        self.index = 0
        self.lfsr = Lfsr(0)
        self.packed = []
        self.decided = 0
        self.step_fb = (0, 0)
        self.step_ff = (0, 0)
        self.step_train = False
        self.cross_i = np.zeros(0, dtype=np.int64)
        self.cross_q = np.zeros(0, dtype=np.int64)
        self.recent = [(0, 0)] * CROSS_DECISIONS
        self.others = []
        self.phase_index = 0
        self.burst_parity = 0
        self.bearing_add = False
        self.bearing_last = False
        self.newest = -1
        self.order = 0
        self.trace = [] if trace else None
        self.events = []

    def window(self, newest, taps):
        index = newest + self.pad - np.arange(taps)
        return self.ring_i[:, index], self.ring_q[:, index]

    def decision(self, symbol):
        return self.decisions[symbol] if symbol >= 0 else (1, 1)

    def emit(self, time, word, kind, symbol):
        self.events.append(Event(time, self.carrier, self.order, word, kind, symbol))
        self.order += 1

    def update_taps(self, columns, step, x_i, x_q):
        corr_i, corr_q = tap_correction(step, x_i, x_q)
        new_i = sat(self.taps_i[:, columns] + corr_i, 16)
        new_q = sat(self.taps_q[:, columns] + corr_q, 16)

        # a training step clears the taps outside the window
        if self.step_train:
            first, last = train_window(self.regs.cursor_used)
            outside = [k < first or k > last for k in range(32)[columns]]
            new_i[:, outside] = 0
            new_q[:, outside] = 0
        self.taps_i[:, columns] = new_i
        self.taps_q[:, columns] = new_q

    def run_symbol(self, n):
        regs = self.regs
        pass_start = self.run_start_cycle + n * SYMBOL_CYCLES + self.timing.start
        newest = 2 * n + self.timing.newest_offset
        assert newest < self.dump_count, "pass reads a sample not yet dumped"
        previous_newest = self.newest
        self.newest = newest
        cursor = regs.cursor_used

        # update taps 0..29 with the previous step
        x_i, x_q = self.window(newest, 32)
        old_i, old_q = self.window(newest - 2, 30)
        self.update_taps(slice(0, 30), self.step_ff, old_i, old_q)

        # correlate cursor samples of the previous symbol
        if self.bearing_add:
            tap = bearing_tap(cursor, self.burst_parity)
            cur_i, cur_q = x_i[:, tap], x_q[:, tap]
            d_i, d_q = self.decision(n - 1)
            v_i = cur_i * d_i + cur_q * d_q
            v_q = cur_q * d_i - cur_i * d_q
            u_i, u_q = rotate((v_i, v_q), self.phase_index)
            self.correlation_i = sat(self.correlation_i + ((u_i + 2) >> 2), 22)
            self.correlation_q = sat(self.correlation_q + ((u_q + 2) >> 2), 22)
        if self.bearing_last:
            correlation = list(zip(self.correlation_i, self.correlation_q))
            azimuth, elevation, magnitude = bearing_fields(correlation, regs.spacing[self.carrier])
            word = bearing_word(self.carrier, azimuth, elevation, magnitude, regs.bearing_level)
            self.emit(pass_start + BEARING_DELAY, word, "bearing", n - 1)

        # filter and span power
        acc_i = int(np.sum(self.taps_i * x_i - self.taps_q * x_q))
        acc_q = int(np.sum(self.taps_i * x_q + self.taps_q * x_i))
        check_width(acc_i, 43, "acc_ff")
        check_width(acc_q, 43, "acc_ff")
        span_power = span_power_of(x_i, x_q)
        y = (sat(round_shift(acc_i, 12), 17), sat(round_shift(acc_q, 12), 17))

        # feedback section
        history = [self.decision(n - 1 - k) for k in range(33)]
        self.fb_i, self.fb_q, y_fb = feedback_section(self.fb_i, self.fb_q, self.step_fb, history)

        self.service(n, pass_start + SERVICE_DELAY, y, span_power, y_fb, previous_newest)

        # tail: taps 30 and 31 with the new step
        tail_i, tail_q = x_i[:, 30:32], x_q[:, 30:32]
        self.update_taps(slice(30, 32), self.step_ff, tail_i, tail_q)

    def cross_inputs(self):
        return [d for other in self.others for d in other.recent]

    def first_detection(self, previous_newest):
        for k in range(previous_newest + 1, self.newest + 1):
            if k in self.detections:
                return self.detections[k]
        return None

    def service(self, n, time, y, span_power, y_fb, previous_newest):
        regs = self.regs
        acquiring = self.state in (WAIT, TRAIN) and self.index < ACQUIRE_SYMBOLS
        if self.state == PAYLOAD:
            mu = regs.mu >> 1
        elif acquiring:
            mu = min(2 * regs.mu, 255)
        else:
            mu = regs.mu
        p = (self.theta >> 22) & 1023
        r = rotate(y, p)
        inputs = self.cross_inputs()
        y_x = cross_output(self.cross_i, self.cross_q, inputs)
        z = (sat(r[0] + y_fb[0] + y_x[0], 16), sat(r[1] + y_fb[1] + y_x[1], 16))
        decision = (sgn(z[0]), sgn(z[1]))

        # burst state
        detection = self.first_detection(previous_newest)
        self.burst_begun = False
        if self.state == IDLE and detection is not None:
            self.burst_begun = True
            count, parity = detection
            self.theta = 0
            self.nu = 0
            self.lfsr = Lfsr(gen_tables.training_seed(self.carrier))
            self.index = 31 + (1 - parity - regs.cursor_used) // 2
            self.burst_parity = parity
            self.correlation_i[:] = 0
            self.correlation_q[:] = 0
            self.cross_i[:] = 0
            self.cross_q[:] = 0
            self.packed = []
            self.decided = 0
            self.emit(time, burst_start_word(self.carrier, count, parity, n), "start", n)
            self.state = WAIT
        sync = None
        if self.state == WAIT:
            if self.index >= 32:
                self.state = TRAIN
            elif WAIT_TRAINS and not self.burst_begun:
                sync = burst_symbols(self.carrier, 1, 32)[self.index]
                self.index += 1
                if self.index >= 32:
                    self.state = TRAIN
            else:
                self.index += 1

        adapt = False
        last = False
        index = self.index
        mode = self.state
        if sync is not None:
            decision = sync
            adapt = True
        elif self.state == TRAIN:
            decision = self.lfsr.symbol()
            adapt = True
            self.index += 1
            if self.index >= 32 + regs.train_len_used:
                if regs.payload_words == 0:
                    last = True
                    self.state = IDLE
                else:
                    self.state = PAYLOAD
                    self.packed = []
                    self.decided = 0
        elif self.state == PAYLOAD:
            adapt = True
            self.packed.append(decision)
            self.decided += 1
            if len(self.packed) == 14:
                self.emit(time, payload_word(self.carrier, self.packed), "payload", n)
                self.packed = []
            if self.decided >= 14 * regs.payload_words:
                last = True
                self.state = IDLE

        error = (AMPLITUDE * decision[0] - z[0], AMPLITUDE * decision[1] - z[1])
        if adapt:
            pd = z[1] * decision[0] - z[0] * decision[1]
            self.theta, self.nu = loop_update(self.theta, self.nu, pd, regs.kp_shift, regs.ki_shift)
            step = nlms_step(error, span_power, regs.power_floor, mu)
            step_ff = rotate_back(step, p)
            step_fb = feedback_step(error, mu)
            self.cross_i, self.cross_q = cross_update(self.cross_i, self.cross_q, step_fb, inputs)
        else:
            step = (0, 0)
            step_ff = (0, 0)
            step_fb = (0, 0)

        # the decision enters the other carriers' cross sections only from an adapting service
        self.recent = [decision if adapt else (0, 0)] + self.recent[:CROSS_DECISIONS - 1]
        self.step_train = adapt and mode in (WAIT, TRAIN)

        self.step_fb = step_fb
        self.step_ff = step_ff
        self.decisions.append(decision)
        self.phase_index = p
        self.bearing_add = adapt and sync is None
        self.bearing_last = last
        if self.trace is not None:
            self.trace.append(Service(n, mode, index, y, y_fb, z, decision, error, self.theta,
                                      span_power, step, step_ff, step_fb))


def run_datapath(sets, regs, start_frame, stop_frame, trace=False):
    """Events of one datapath run from its start frame until stop_frame"""
    assert start_frame % FRAMES_PER_SYMBOL == 0
    start_cycle = start_frame * FRAME_CYCLES
    stop_cycle = stop_frame * FRAME_CYCLES
    frame_count = stop_frame - start_frame
    events = []
    carriers = {}
    for c in range(regs.num_lanes):
        if not (regs.lane_enable >> c) & 1:
            continue
        timing = lane_timing(regs.num_lanes, c)
        dump_i, dump_q = down_convert(sets, start_frame, frame_count, regs.freq[c], timing)
        detections = detect_bursts(dump_i, dump_q, timing.parity_offset, regs.detect_level, c)
        carriers[c] = Carrier(timing, regs, dump_i, dump_q, detections, start_cycle, trace)

    # every other enabled carrier feeds the cross section, in carrier order
    for c, carrier in carriers.items():
        carrier.others = [carriers[o] for o in carriers if o != c]
        size = CROSS_DECISIONS * len(carrier.others)
        carrier.cross_i = np.zeros(size, dtype=np.int64)
        carrier.cross_q = np.zeros(size, dtype=np.int64)

    # passes in time order, so a service sees the decisions served before it
    n = 0
    while True:
        due = [c for c, carrier in carriers.items()
               if start_cycle + n * SYMBOL_CYCLES + carrier.timing.start + SERVICE_DELAY < stop_cycle]
        if not due:
            break
        for c in due:
            carriers[c].run_symbol(n)
        n += 1
    for carrier in carriers.values():
        events.extend(e for e in carrier.events if e.time < stop_cycle)
    events.sort(key=lambda e: (e.time, e.carrier, e.order))
    return events, carriers


@dataclass
class CaseRun:
    words: list
    events: list
    carriers: list


def run_case(sets, regs, start_frame, stop_frame, reset_frame=0, restart_frame=0,
             restart_regs=None, trace=False):
    """FIFO words of a case, with an optional datapath reset and restart

    With a reset, the datapath must be held in reset from some point of the
    symbol before reset_frame; no word may fall due in that symbol.
    """
    runs = []
    if reset_frame:
        assert start_frame < reset_frame - FRAMES_PER_SYMBOL and restart_frame >= reset_frame
        events, carriers = run_datapath(sets, regs, start_frame, reset_frame, trace)
        cut = (reset_frame - FRAMES_PER_SYMBOL) * FRAME_CYCLES
        late = [e for e in events if e.time >= cut]
        assert not late, "a word falls due in the symbol of the datapath reset"
        runs.append((events, carriers))
        events, carriers = run_datapath(sets, restart_regs or regs, restart_frame, stop_frame, trace)
        runs.append((events, carriers))
    else:
        runs.append(run_datapath(sets, regs, start_frame, stop_frame, trace))
    events = [e for run in runs for e in run[0]]
    return CaseRun(words=[e.word for e in events], events=events, carriers=[run[1] for run in runs])
