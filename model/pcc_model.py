import math

import numpy as np

POINTS = 512
BLOCK = 256
WINDOW_LEAD = 448
WINDOW_OFFSET = 128
FULL_SCALE_POWER = 0xFFFF

ZERO_NONE = 0
ZERO_LOW = 1    # addresses 0..255 read as zero (error FFT)
ZERO_HIGH = 2   # addresses 256..511 read as zero (constraint FFT)

ADAPT_RESET = 0x0044

# Only revision pcc_eco has the threshold field ADAPT[15:12]
REVISIONS = ("pcc", "pcc_eco")


# ARITHMETIC PRIMITIVES

def rnd(v, n):
    v = np.asarray(v, dtype=np.int64)
    n = np.asarray(n, dtype=np.int64)
    if n.ndim == 0:
        if n <= 0:
            return v.copy()
        return (v + (np.int64(1) << (n - 1))) >> n
    bias = np.where(n > 0, np.int64(1) << np.maximum(n - 1, 0), 0)
    return np.where(n > 0, (v + bias) >> np.maximum(n, 0), v)


saturations = {}


def _clip(v, low, high, unit):
    v = np.asarray(v, dtype=np.int64)
    if unit is not None:
        count = int(np.count_nonzero((v < low) | (v > high)))
        if count:
            saturations[unit] = saturations.get(unit, 0) + count
    return np.clip(v, low, high)


def sat16(v, unit=None):
    return _clip(v, -32768, 32767, unit)


def sat24(v, unit=None):
    return _clip(v, -(1 << 23), (1 << 23) - 1, unit)


def align(v, a):
    v = np.asarray(v, dtype=np.int64)
    if a >= 0:
        return v << np.int64(a)
    return rnd(v, -a)


def peakbits(values):
    v = np.asarray(values, dtype=np.int64)
    if v.size == 0:
        return 0
    folded = v ^ (v >> 15)
    return int(folded.max()).bit_length()


def bitrev9(a):
    a = np.asarray(a, dtype=np.int64)
    r = np.zeros_like(a)
    for bit in range(9):
        r |= ((a >> bit) & 1) << (8 - bit)
    return r


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_word(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def unpack_word(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def pack_array(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return ((samples[:, 0] & 0xFFFF) << 16) | (samples[:, 1] & 0xFFFF)


def unpack_array(words):
    words = np.asarray(words, dtype=np.int64)
    re = ((words >> 16) & 0xFFFF) ^ 0x8000
    im = (words & 0xFFFF) ^ 0x8000
    return np.stack([re - 0x8000, im - 0x8000], axis=-1)


# TABLES

def _round_half_up(x):
    return math.floor(x + 0.5)


_TWIDDLES = None
_SINES = None


def twiddle_table():
    global _TWIDDLES
    if _TWIDDLES is None:
        c = [_round_half_up(16384 * math.cos(2 * math.pi * j / 512)) for j in range(256)]
        s = [_round_half_up(16384 * math.sin(2 * math.pi * j / 512)) for j in range(256)]
        _TWIDDLES = np.array([c, s], dtype=np.int64).T
    return _TWIDDLES.copy()


def sine_table():
    global _SINES
    if _SINES is None:
        _SINES = np.array([_round_half_up(32767 * math.sin(2 * math.pi * r / 1024))
                           for r in range(256)], dtype=np.int64)
    return _SINES.copy()


# ROTATOR

def rotator_coefficients(phase10):
    p = np.asarray(phase10, dtype=np.int64) & 0x3FF
    table = sine_table()
    q = p >> 8
    r = p & 0xFF
    t = table[r]
    c = np.where(r == 0, 32767, table[(256 - r) & 0xFF])
    sn = np.select([q == 0, q == 1, q == 2], [t, c, -t], -c)
    cs = np.select([q == 0, q == 1, q == 2], [c, -t, -c], t)
    return sn, cs


def rotate(sample, phase10):
    x = np.asarray(sample, dtype=np.int64)
    sn, cs = rotator_coefficients(phase10)
    xr = x[..., 0]
    xi = x[..., 1]
    re = sat16(rnd(xr * cs - xi * sn, 15), "rotator")
    im = sat16(rnd(xr * sn + xi * cs, 15), "rotator")
    out = np.stack([re, im], axis=-1)
    if isinstance(sample, tuple):
        return int(out[0]), int(out[1])
    return out


# TRANSFORM ENGINE

def cmul(x, w):
    xr = x[..., 0]
    xi = x[..., 1]
    wr = w[..., 0]
    wi = w[..., 1]
    return np.stack([rnd(xr * wr - xi * wi, 14), rnd(xr * wi + xi * wr, 14)], axis=-1)


def _forward_stage(x, t, table):
    span = POINTS >> t
    half = span // 2
    groups = x.reshape(POINTS // span, span, 2)
    a = groups[:, :half, :].copy()
    b = groups[:, half:, :].copy()
    j = np.arange(half) << t
    w = np.stack([table[j, 0], -table[j, 1]], axis=-1)
    groups[:, :half, :] = a + b
    groups[:, half:, :] = cmul(a - b, w[np.newaxis, :, :])
    return groups.reshape(POINTS, 2)


def _inverse_stage(x, t, table):
    span = 2 << t
    half = span // 2
    groups = x.reshape(POINTS // span, span, 2)
    a = groups[:, :half, :].copy()
    b = groups[:, half:, :].copy()
    j = np.arange(half) * (POINTS // span)
    w = np.stack([table[j, 0], table[j, 1]], axis=-1)
    u = cmul(b, w[np.newaxis, :, :])
    groups[:, :half, :] = a + u
    groups[:, half:, :] = a - u
    return groups.reshape(POINTS, 2)


def _transform(x, input_peak, zero_half, stage):
    table = twiddle_table()
    data = np.array(x, dtype=np.int64).reshape(POINTS, 2).copy()
    if zero_half == ZERO_LOW:
        data[:256] = 0
    elif zero_half == ZERO_HIGH:
        data[256:] = 0
    peak = int(input_peak)
    shift_total = 0
    for p in range(3):
        for t in range(3 * p, 3 * p + 3):
            data = stage(data, t, table)
        shift = max(0, peak - 11)
        data = sat16(rnd(data, shift), "engine")
        shift_total += shift
        peak = peakbits(data)
    return data, shift_total, peak


def fft_forward(x, input_peak, zero_half=ZERO_NONE):
    return _transform(x, input_peak, zero_half, _forward_stage)


def fft_inverse(x, input_peak, zero_half=ZERO_NONE):
    return _transform(x, input_peak, zero_half, _inverse_stage)


# POWER FORMAT

def power_value(p16):
    p = np.asarray(p16, dtype=np.int64) & 0xFFFF
    return (p & 0xFFF) << (2 * (p >> 12))


def power_encode(v):
    v = np.asarray(v, dtype=np.int64)
    result = np.full(v.shape, FULL_SCALE_POWER, dtype=np.int64)
    done = np.zeros(v.shape, dtype=bool)
    for e in range(16):
        m = rnd(v, 2 * e)
        chosen = ~done & (m < 4096)
        result = np.where(chosen, (e << 12) | m, result)
        done |= chosen
    if result.ndim == 0:
        return int(result)
    return result


def leading_one(v):
    v = np.asarray(v, dtype=np.int64)
    position = np.full(v.shape, -1, dtype=np.int64)
    for bit in range(63):
        position = np.where((v >> bit) > 0, bit, position)
    return position


# BIN PROCESSOR

def ramp_phase(address, frac):
    bins = bitrev9(address)
    signed_bins = np.where(bins < 256, bins, bins - 512)
    frac = to_signed(frac, 8)
    return ((-signed_bins * frac) % (1 << 17)) >> 7


def pass_a(x_mem, w_r, w_i, p16, frac, smooth, exp_x):
    x = np.asarray(x_mem, dtype=np.int64)
    w_r = np.asarray(w_r, dtype=np.int64)
    w_i = np.asarray(w_i, dtype=np.int64)
    addresses = np.arange(POINTS)
    xp = rotate(x, ramp_phase(addresses, frac))

    power = xp[:, 0] * xp[:, 0] + xp[:, 1] * xp[:, 1]
    v = rnd(align(power, 2 * exp_x), 13)
    v_p = power_value(p16)
    v_n = np.where(v >= v_p, v, v_p - rnd(v_p - v, smooth))
    p16_new = power_encode(v_n)

    y_r = sat16(rnd(w_r * xp[:, 0] - w_i * xp[:, 1], 24), "pass_a")
    y_i = sat16(rnd(w_r * xp[:, 1] + w_i * xp[:, 0], 24), "pass_a")
    y = np.stack([y_r, y_i], axis=-1)
    return xp, y, p16_new, peakbits(y)


def pass_b(e_mem, xp_mem, p16, exp_r):
    e = np.asarray(e_mem, dtype=np.int64)
    xp = np.asarray(xp_mem, dtype=np.int64)
    lead = leading_one(power_value(p16))
    n = np.maximum(lead - 2 * exp_r, 9)
    g_r = sat16(rnd(e[:, 0] * xp[:, 0] + e[:, 1] * xp[:, 1], n), "pass_b")
    g_i = sat16(rnd(e[:, 1] * xp[:, 0] - e[:, 0] * xp[:, 1], n), "pass_b")
    g = np.stack([g_r, g_i], axis=-1)
    return g, peakbits(g)


def weight_skip(p16, threshold):
    """Bins that pass C leaves unchanged in revision pcc_eco: the leading one
    of value(P) lies below bit THRESHOLD, and a zero P has none."""
    lead = leading_one(power_value(p16))
    return (threshold > 0) & (lead < threshold)


def pass_c(gc_mem, w_r, w_i, exp_gc, step, freeze, leak, p16=None, threshold=0):
    w_r = np.asarray(w_r, dtype=np.int64)
    w_i = np.asarray(w_i, dtype=np.int64)
    if freeze:
        return w_r.copy(), w_i.copy()
    gc = np.asarray(gc_mem, dtype=np.int64)
    a = exp_gc + 22 - step
    leak_r = rnd(w_r, 10 + leak) if leak else 0
    leak_i = rnd(w_i, 10 + leak) if leak else 0
    sum_r = w_r + align(gc[:, 0], a) - leak_r
    sum_i = w_i + align(gc[:, 1], a) - leak_i
    if threshold:
        skip = weight_skip(p16, threshold)
        sum_r = np.where(skip, w_r, sum_r)
        sum_i = np.where(skip, w_i, sum_i)
    return sat24(sum_r, "pass_c"), sat24(sum_i, "pass_c")


# SUBTRACTOR

def subtract(d, y_upper, exp_y):
    d = np.asarray(d, dtype=np.int64)
    return sat16(d - sat16(align(y_upper, exp_y), "subtractor"), "subtractor")


# CONFIGURATION

class Config:
    def __init__(self, revision="pcc"):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %s" % revision)
        self.revision = revision
        self.adapt = ADAPT_RESET
        self.threshold = 0
        self.doppler = 0
        self.delay = 0
        self.frac = 0

    def copy(self):
        other = Config(self.revision)
        other.adapt = self.adapt
        other.threshold = self.threshold
        other.doppler = self.doppler
        other.delay = self.delay
        other.frac = self.frac
        return other

    @property
    def step(self):
        return self.adapt & 0xF

    @property
    def smooth(self):
        return (self.adapt >> 4) & 0xF

    @property
    def freeze(self):
        return (self.adapt >> 8) & 1

    @property
    def leak(self):
        return (self.adapt >> 9) & 7

    @property
    def delay_signed(self):
        return to_signed(self.delay, 16)

    @property
    def frac_signed(self):
        return to_signed(self.frac, 8)

    def write(self, address, value):
        if address == 0:
            self.adapt = value & 0x0FFF
            if self.revision == "pcc_eco":
                self.threshold = (value >> 12) & 0xF
        elif address == 1:
            self.doppler = (self.doppler & 0xFFFF0000) | value
        elif address == 2:
            self.doppler = (self.doppler & 0x0000FFFF) | (value << 16)
        elif address == 3:
            self.delay = value
        elif address == 4:
            self.frac = value & 0xFF


def write_accepted(address, value):
    if address == 0:
        return (value & 0xF) != 0 and ((value >> 4) & 0xF) <= 8
    return 0 <= address <= 4


def header_word(count):
    return 0xC3000000 | (count << 16)


def write_word(address, value):
    return (address << 16) | (value & 0xFFFF)


def packet(writes):
    return [header_word(len(writes))] + [write_word(a, v) for a, v in writes]


class Parser:
    """Packet parser and staging buffer; events are reported by word index."""

    def __init__(self):
        self.count = None
        self.writes = []
        self.staged = []
        self.drops = []

    def word(self, tag, data, index):
        if not tag:
            if self.count is not None:
                self.count = None
                self.writes = []
                self.drops.append(index)
            return None
        if self.count is None:
            count = (data >> 16) & 0xF
            good = ((data >> 24) & 0xFF) == 0xC3 and ((data >> 20) & 0xF) == 0 \
                and 1 <= count <= 4 and (data & 0xFFFF) == 0
            if good:
                self.count = count
                self.writes = []
            else:
                self.drops.append(index)
            return None
        address = (data >> 16) & 0xF
        value = data & 0xFFFF
        if (data >> 20) != 0 or not write_accepted(address, value):
            self.count = None
            self.writes = []
            self.drops.append(index)
            return None
        self.writes.append((address, value))
        if len(self.writes) < self.count:
            return None
        writes = self.writes
        self.count = None
        self.writes = []
        if len(self.staged) + len(writes) > 4:
            self.drops.append(index)
            return None
        self.staged.extend(writes)
        return writes

    def apply(self, config):
        for address, value in self.staged:
            config.write(address, value)
        self.staged = []


# STREAM SCHEDULE

DELAY_PACING_CYCLES = 5   # a DELAY applied at t(k) enters the ready rule at t(k) + 5


class Schedule:
    """Cycle-exact transfers of both input streams under the ref_ready rule.

    Cycle 0 is the first cycle with ref_ready high after the sweep.
    rx_cycles[n] is the cycle that offers received sample n (rising).
    release[i] is the first cycle that offers reference word i; a word is
    offered until it is taken, and never before the previous one was taken.
    """

    def __init__(self, rx_cycles, ref_words, release, tail=4096):
        self.rx_cycles = [int(c) for c in rx_cycles]
        self.ref_words = list(ref_words)
        self.release = [int(c) for c in release]
        blocks = len(self.rx_cycles) // BLOCK
        self.boundaries = [self.rx_cycles[BLOCK * k + BLOCK - 1] for k in range(blocks)]
        self.take = []
        self.delays = []
        self.ready = []
        self._run(tail)

    def _run(self, tail):
        parser = Parser()
        config = Config()
        rx_count = 0
        ref_count = 0
        word = 0
        rx_index = 0
        boundary = 0
        last = (self.rx_cycles[-1] if self.rx_cycles else 0) + tail
        pacing_delay = 0
        pending = None
        for cycle in range(last + 1):
            if pending is not None and cycle >= pending[0]:
                pacing_delay = pending[1]
                pending = None
            limit = rx_count - pacing_delay + WINDOW_LEAD
            ready = ((ref_count - limit) & 0xFFFFFFFF) >= 0x80000000
            self.ready.append(ready)
            if boundary < len(self.boundaries) and cycle == self.boundaries[boundary]:
                parser.apply(config)
                self.delays.append(config.delay_signed)
                pending = (cycle + DELAY_PACING_CYCLES, config.delay_signed)
                boundary += 1
            if ready and word < len(self.ref_words) and cycle >= self.release[word]:
                tag, data = self.ref_words[word]
                parser.word(tag, data, word)
                self.take.append(cycle)
                if not tag:
                    ref_count += 1
                word += 1
            if rx_index < len(self.rx_cycles) and self.rx_cycles[rx_index] == cycle:
                rx_count += 1
                rx_index += 1
        self.words_taken = word
        self.drops = list(parser.drops)

    def period(self, cycle):
        """Index k of the first boundary t(k) strictly after the cycle."""
        for k, t in enumerate(self.boundaries):
            if t > cycle:
                return k
        return len(self.boundaries)


# CANCELLER

class BlockResult:
    def __init__(self, index):
        self.index = index
        self.errors = None
        self.status = [0, 0, 0, 0]
        self.status_mask = [0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF]

    def words(self):
        return [int(w) for w in pack_array(self.errors)] + list(self.status)

    def masks(self):
        return [0xFFFFFFFF] * BLOCK + list(self.status_mask)


class Canceller:
    """Block-level model of pcc from the end of the reset sweep.

    rx: received samples (N, 2). ref_words: (tag, data) in stream order,
    each taken in the period given by word_periods (index k of the first
    boundary t(k) strictly after the cycle that took it). late and overrun
    give each block's expected flag: 0, 1 or None when it is not certain.
    """

    def __init__(self, revision="pcc"):
        self.config = Config(revision)
        self.parser = Parser()
        self.weights_r = np.zeros(POINTS, dtype=np.int64)
        self.weights_i = np.zeros(POINTS, dtype=np.int64)
        self.power = np.full(POINTS, FULL_SCALE_POWER, dtype=np.int64)
        self.r_mem = np.zeros((POINTS, 2), dtype=np.int64)
        self.exp_r = 0
        self.y_mem = np.zeros((POINTS, 2), dtype=np.int64)
        self.exp_y = 0
        self.exp_e = 0
        self.exp_gc = 0
        self.phase = 0
        self.reference = []
        self.trace = []

    def _window_available(self, block, config):
        return BLOCK * block - config.delay_signed - WINDOW_OFFSET + POINTS <= len(self.reference)

    def window(self, block, config):
        start = BLOCK * block - config.delay_signed - WINDOW_OFFSET
        samples = np.zeros((POINTS, 2), dtype=np.int64)
        for i in range(POINTS):
            j = start + i
            if 0 <= j:
                if j >= len(self.reference):
                    raise ValueError("window %d needs reference sample %d" % (block, j))
                samples[i] = self.reference[j]
        rate = config.doppler
        phases = (self.phase + np.arange(POINTS, dtype=np.int64) * rate) & 0xFFFFFFFF
        self.phase = (self.phase + BLOCK * rate) & 0xFFFFFFFF
        return rotate(samples, phases >> 22)

    def run(self, rx, ref_words, word_periods, late=None, overrun=None, drop_unknown=(),
            blocks=None):
        rx = np.asarray(rx, dtype=np.int64).reshape(-1, 2)
        if blocks is None:
            blocks = len(rx) // BLOCK
        self.reference = [unpack_word(data) for tag, data in ref_words if not tag]
        words_by_period = {}
        for index, ((tag, data), period) in enumerate(zip(ref_words, word_periods)):
            words_by_period.setdefault(period, []).append((index, tag, data))
        results = []
        frozen_previous = 0
        for k in range(blocks):
            dropped = 0
            for index, tag, data in words_by_period.get(k, []):
                before = len(self.parser.drops)
                self.parser.word(tag, data, index)
                if len(self.parser.drops) > before:
                    dropped = 1
            if k in drop_unknown:
                dropped = None
            self.parser.apply(self.config)
            config = self.config.copy()

            result = BlockResult(k)
            d = rx[BLOCK * k:BLOCK * k + BLOCK]
            result.errors = subtract(d, self.y_mem[256:], self.exp_y)
            self._status(result, k, config, dropped, frozen_previous, late, overrun)
            frozen_previous = config.freeze
            if k + 1 < blocks or self._window_available(k + 1, config):
                self._period(k, result.errors, config)
            results.append(result)
        return results

    def _status(self, result, k, config, dropped, frozen_previous, late, overrun):
        result.status[0] = 0x5A030000 | (k & 0xFFFF)
        result.status[1] = ((self.exp_r & 0xFF) << 24) | ((self.exp_y & 0xFF) << 16) \
            | ((self.exp_e & 0xFF) << 8) | (self.exp_gc & 0xFF)
        flags = 0
        mask = 0xFFFFFFFF
        if k > 0:
            late_k = late[k] if late is not None else 0
            overrun_k = overrun[k] if overrun is not None else 0
            if overrun_k is None:
                mask &= ~(1 << 24)
            elif overrun_k:
                flags |= 1
            if late_k is None:
                mask &= ~(1 << 25)
            elif late_k:
                flags |= 2
            if dropped is None:
                mask &= ~(1 << 26)
            elif dropped:
                flags |= 4
            if frozen_previous:
                flags |= 8
            if overrun_k == 1:
                busy = 0xFFFF
            else:
                busy = 0
                mask &= ~0xFFFF
        else:
            busy = 0
        result.status[2] = (flags << 24) | busy
        result.status_mask[2] = mask
        result.status[3] = (config.adapt << 16) | (config.delay & 0xFFFF)

    def _period(self, k, errors, config):
        trace = {"block": k}
        x = self.window(k + 1, config)
        x_mem, shift_x, _ = fft_forward(x, 15)
        exp_x = shift_x
        trace["exp_x"] = exp_x

        error_block = np.zeros((POINTS, 2), dtype=np.int64)
        error_block[256:] = errors
        e_mem, shift_e, _ = fft_forward(error_block, peakbits(errors), ZERO_LOW)
        exp_e = shift_e

        g_mem, g_peak = pass_b(e_mem, self.r_mem, self.power, self.exp_r)
        exp_g = exp_e - self.exp_r - 13

        xp, y, power, y_peak = pass_a(x_mem, self.weights_r, self.weights_i, self.power,
                                      config.frac, config.smooth, exp_x)
        self.r_mem = xp
        self.exp_r = exp_x
        self.power = power
        y_time, shift_y, _ = fft_inverse(y, y_peak)
        self.y_mem = y_time
        self.exp_y = exp_x + 2 + shift_y - 9

        g_time, shift_g, g_time_peak = fft_inverse(g_mem, g_peak)
        exp_g_time = exp_g + shift_g - 9
        gc, shift_gc, _ = fft_forward(g_time, g_time_peak, ZERO_HIGH)
        exp_gc = exp_g_time + shift_gc
        self.weights_r, self.weights_i = pass_c(gc, self.weights_r, self.weights_i, exp_gc,
                                                config.step, config.freeze, config.leak,
                                                self.power, config.threshold)
        self.exp_e = exp_e
        self.exp_gc = exp_gc
        trace.update(exp_e=exp_e, exp_g=exp_g, exp_gc=exp_gc, exp_y=self.exp_y)
        self.trace.append(trace)
