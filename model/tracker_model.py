import math

import numpy as np

FRAME = 256
LAGS = 128
BINS = 8
PARTITIONS = 4
PASSES = 8
CELL_MAX = 65535
SETTLE_BLOCKS = 3

REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_DWELL = 0x0008
REG_SCALE = 0x000C
REG_SEGMENT = 0x0010
REG_STATUS = 0x0014
REG_BLOCK_COUNT = 0x0018
REG_HELD_COUNT = 0x001C
REG_MEAS_COUNT = 0x0020
REG_MAP_COUNT = 0x0024
REG_CARRIER = 0x0028
REG_CODE_PHASE = 0x002C

ID_VALUE = 0x0DD70002
CONTROL_RESET = 0x00000A00
SCALE_RESET = 0x00000807

CODE_BASE = 0x1000
CODE_END = 0x2000
MAP_BASE = 0x4000
MAP_END = 0x8000

OKAY = 0
SLVERR = 2

# STATUS[4:1], set by their events and cleared by a write with axi_wstrb[0] and a 1 in the bit
STATUS_SAMPLE_OVERRUN = 1 << 1
STATUS_BLOCK_OVERRUN = 1 << 2
STATUS_MEAS_LOST = 1 << 3
STATUS_PEAK_SAT = 1 << 4
STATUS_FLAGS = STATUS_SAMPLE_OVERRUN | STATUS_BLOCK_OVERRUN | STATUS_MEAS_LOST | STATUS_PEAK_SAT

# measurement bit that sets STATUS.PEAK_SAT when the measurement is formed
MEAS_PEAK_SAT = 1 << 116

# MEAS_COUNT[31:16] stops here and holds until a core reset; [15:0] wraps
LOST_MAX = 65535

# sample positions, counted from the block's completion, after which the
# broadcast has finished and the measurement has been formed at 21 cycles a sample
BROADCAST_DONE = 126
MEAS_FORMED = 145


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def bitrev8(index):
    result = 0
    for bit in range(8):
        if index & (1 << bit):
            result |= 1 << (7 - bit)
    return result


BITREV = np.array([bitrev8(p) for p in range(FRAME)])


def twiddle_table(width):
    scale = 1 << (width - 2)
    re = np.array([math.floor(math.cos(2 * math.pi * k / FRAME) * scale + 0.5)
                   for k in range(FRAME)], dtype=np.int64)
    im = np.array([math.floor(-math.sin(2 * math.pi * k / FRAME) * scale + 0.5)
                   for k in range(FRAME)], dtype=np.int64)
    return re, im


def check_range(name, width, *arrays):
    limit = 1 << (width - 1)
    for array in arrays:
        if array.size and (array.max() >= limit or array.min() < -limit):
            raise OverflowError("%s leaves %d bits" % (name, width))


def twiddle_multiply(re, im, t_re, t_im, width):
    out_re = rnd(re * t_re - im * t_im, width - 2)
    out_im = rnd(re * t_im + im * t_re, width - 2)
    return out_re, out_im


def fft256(re, im, width):
    """Transform frames along the last axis, result in natural order."""
    t_re, t_im = twiddle_table(width)
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    lead = re.shape[:-1]
    check_range("fft input", width, re, im)
    for stage in range(4):
        size = FRAME >> (2 * stage)
        quarter = size // 4
        half = size // 2
        x_re = re.reshape(lead + (FRAME // size, size))
        x_im = im.reshape(lead + (FRAME // size, size))

        # first butterfly
        a_re, b_re = x_re[..., :half], x_re[..., half:]
        a_im, b_im = x_im[..., :half], x_im[..., half:]
        u_re = np.concatenate([rnd(a_re + b_re, 1), rnd(a_re - b_re, 1)], axis=-1)
        u_im = np.concatenate([rnd(a_im + b_im, 1), rnd(a_im - b_im, 1)], axis=-1)

        # times -j on the last quarter
        last_re = u_re[..., 3 * quarter:].copy()
        u_re[..., 3 * quarter:] = u_im[..., 3 * quarter:]
        u_im[..., 3 * quarter:] = -last_re

        # second butterfly
        v_re = np.empty_like(u_re)
        v_im = np.empty_like(u_im)
        for base in (0, half):
            a_re = u_re[..., base:base + quarter]
            b_re = u_re[..., base + quarter:base + half]
            a_im = u_im[..., base:base + quarter]
            b_im = u_im[..., base + quarter:base + half]
            v_re[..., base:base + quarter] = rnd(a_re + b_re, 1)
            v_re[..., base + quarter:base + half] = rnd(a_re - b_re, 1)
            v_im[..., base:base + quarter] = rnd(a_im + b_im, 1)
            v_im[..., base + quarter:base + half] = rnd(a_im - b_im, 1)

        # twiddles
        if stage < 3:
            position = np.arange(size)
            group = position // quarter
            offset = position % quarter
            ratio = np.array([0, 2, 1, 3])[group]
            k = (offset * ratio * (4 ** stage)) % FRAME
            v_re, v_im = twiddle_multiply(v_re, v_im, t_re[k], t_im[k], width)

        re = v_re.reshape(lead + (FRAME,))
        im = v_im.reshape(lead + (FRAME,))
        check_range("fft stage %d" % stage, width, re, im)

    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[..., BITREV] = re
    out_im[..., BITREV] = im
    return out_re, out_im


def quarter_mix(sample_i, sample_q, partition, width):
    t_re, t_im = twiddle_table(width)
    offset = 8 * partition - 12
    n = np.arange(FRAME)
    k = (offset * n) % FRAME
    i = np.asarray(sample_i, dtype=np.int64)
    q = np.asarray(sample_q, dtype=np.int64)
    re = rnd(i * t_re[k] - q * t_im[k], 7)
    im = rnd(i * t_im[k] + q * t_re[k], 7)
    return re, im


def correlate_block(sample_i, sample_q, code_re, code_im, prod_shift, mag_shift, width):
    """Magnitudes v[partition, bin, lag] of one block."""
    mixed = [quarter_mix(sample_i, sample_q, p, width) for p in range(PARTITIONS)]
    spec_re, spec_im = fft256(np.stack([m[0] for m in mixed]),
                              np.stack([m[1] for m in mixed]), width)

    k = np.arange(FRAME)
    shift = 8 + prod_shift
    limit = 5 * (1 << (width - 4))
    code_re = np.asarray(code_re, dtype=np.int64)
    code_im = np.asarray(code_im, dtype=np.int64)
    frames_re = np.empty((PARTITIONS, PASSES, FRAME), dtype=np.int64)
    frames_im = np.empty((PARTITIONS, PASSES, FRAME), dtype=np.int64)
    for d in range(PASSES):
        index = (k + d - 4) % FRAME
        x_re = spec_re[:, index]
        x_im = spec_im[:, index]
        p_re = np.clip(rnd(x_re * code_re - x_im * code_im, shift), -limit, limit)
        p_im = np.clip(rnd(x_re * code_im + x_im * code_re, shift), -limit, limit)
        frames_re[:, d, :] = p_re
        frames_im[:, d, :] = -p_im

    y_re, y_im = fft256(frames_re, frames_im, width)
    y_re = y_re[..., :LAGS]
    y_im = y_im[..., :LAGS]
    power = (y_re * y_re + y_im * y_im) >> mag_shift
    return np.minimum(power, CELL_MAX)


def accumulate(cells, values, first):
    if first:
        return values.copy()
    return np.minimum(cells + values, CELL_MAX)


def find_peak(cells):
    """Peak record over the whole map: value, partition, bin, lag and neighbours."""
    flat = cells.reshape(-1)
    index = int(np.argmax(flat))
    partition, rest = divmod(index, BINS * LAGS)
    bin_, lag = divmod(rest, LAGS)
    value = int(flat[index])
    lag_lower = int(cells[partition, bin_, lag - 1]) if lag > 0 else None
    lag_higher = int(cells[partition, bin_, lag + 1]) if lag < LAGS - 1 else None
    global_bin = BINS * partition + bin_
    if global_bin > 0:
        lower = global_bin - 1
        bin_lower = int(cells[lower // BINS, lower % BINS, lag])
    else:
        bin_lower = None
    if global_bin < PARTITIONS * BINS - 1:
        higher = global_bin + 1
        bin_higher = int(cells[higher // BINS, higher % BINS, lag])
    else:
        bin_higher = None
    return {
        "value": value, "partition": partition, "bin": bin_, "lag": lag,
        "lag_lower": lag_lower, "lag_higher": lag_higher,
        "bin_lower": bin_lower, "bin_higher": bin_higher,
    }


def interpolate(centre, lower, higher):
    """Offset in 1/256 and the forced-zero flag."""
    if lower is None or higher is None:
        return 0, 1
    if CELL_MAX in (centre, lower, higher):
        return 0, 1
    denominator = 2 * centre - lower - higher
    if denominator == 0:
        return 0, 1
    numerator = 128 * abs(higher - lower)
    magnitude = (2 * numerator + denominator) // (2 * denominator)
    if higher < lower:
        return -magnitude, 0
    return magnitude, 0


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


class Predictor:
    def __init__(self):
        self.history = []
        self.rate_carrier = 0
        self.rate_phase = 0

    def update(self, carrier, phase, block):
        self.history.append((carrier, phase, block))
        if len(self.history) > 3:
            self.history.pop(0)
        if len(self.history) == 3:
            t0, t1, t2 = (entry[2] for entry in self.history)
            if ((t2 - t1) & 0xFFFF) != ((t1 - t0) & 0xFFFF):
                self.history = self.history[2:]
        last_carrier, last_phase, _ = self.history[-1]
        if len(self.history) == 3:
            a0, a1, a2 = (entry[0] for entry in self.history)
            q0, q1, q2 = (entry[1] for entry in self.history)
            next_carrier = (3 * a2 - 3 * a1 + a0) & 0xFFFFFFFF
            next_phase = (3 * q2 - 3 * q1 + q0) & 0xFFFF
            self.rate_carrier = (next_carrier - a2) & 0xFFFFFFFF
            self.rate_phase = (next_phase - q2) & 0xFFFF
            restart = 0
        else:
            next_carrier = (last_carrier + self.rate_carrier) & 0xFFFFFFFF
            next_phase = (last_phase + self.rate_phase) & 0xFFFF
            restart = 1
        return next_carrier, next_phase, restart


def pack_measurement(fields):
    word = fields["block"] & 0xFFFF
    word |= (fields["peak"] & 0xFFFF) << 16
    word |= (fields["lag"] & 0x7F) << 32
    word |= (fields["bin"] & 0x1F) << 39
    word |= (fields["lag_offset"] & 0x1FF) << 44
    word |= (fields["bin_offset"] & 0x1FF) << 53
    word |= (fields["lag_flag"] & 1) << 62
    word |= (fields["bin_flag"] & 1) << 63
    word |= (fields["carrier"] & 0xFFFFFFFF) << 64
    word |= (fields["code_phase"] & 0xFFFF) << 96
    word |= (fields["dwell_m1"] & 0xF) << 112
    word |= (fields["peak_sat"] & 1) << 116
    word |= (fields["restart"] & 1) << 117
    word |= (fields["seq"] & 0x3FF) << 118
    return word


MEAS_FIELDS = [
    ("BLOCK", 0, 16), ("PEAK", 16, 16), ("LAG", 32, 7), ("BIN", 39, 5),
    ("LAG_OFFSET", 44, 9), ("BIN_OFFSET", 53, 9), ("LAG_FLAG", 62, 1),
    ("BIN_FLAG", 63, 1), ("CARRIER", 64, 32), ("CODE_PHASE", 96, 16),
    ("DWELL_M1", 112, 4), ("PEAK_SAT", 116, 1), ("RESTART", 117, 1),
    ("SEQ", 118, 10),
]


def unpack_measurement(word):
    return {name: (word >> low) & ((1 << bits) - 1) for name, low, bits in MEAS_FIELDS}


def measure(cells, block, carrier, code_phase, dwell_m1, seq):
    peak = find_peak(cells)
    lag_offset, lag_flag = interpolate(peak["value"], peak["lag_lower"], peak["lag_higher"])
    bin_offset, bin_flag = interpolate(peak["value"], peak["bin_lower"], peak["bin_higher"])
    return {
        "block": block, "peak": peak["value"], "lag": peak["lag"],
        "bin": BINS * peak["partition"] + peak["bin"],
        "lag_offset": lag_offset, "bin_offset": bin_offset,
        "lag_flag": lag_flag, "bin_flag": bin_flag,
        "carrier": carrier, "code_phase": code_phase, "dwell_m1": dwell_m1,
        "peak_sat": int(peak["value"] == CELL_MAX), "restart": 0, "seq": seq,
    }


class StatusFlags:
    """STATUS[4:1] over core cycles.

    In each cycle a flag is set by its event and cleared by a write to STATUS with axi_wstrb[0]
    high and a 1 in its bit, served in that cycle. An event in the cycle of the clearing write
    leaves its flag set, and writing 0 to a bit leaves it as it is. rst_n and por_n clear the
    flags, and axi_rst_n leaves them as they are.
    """

    def __init__(self):
        self.value = 0

    def reset_core(self):
        self.value = 0

    def reset_axi(self):
        pass

    def cycle(self, events=0, data=0, strobe=0):
        """One core cycle with the given events and, with strobe not 0, the write served in it."""
        clear = data & STATUS_FLAGS if strobe & 1 else 0
        self.value = ((self.value & ~clear) | (events & STATUS_FLAGS)) & STATUS_FLAGS
        return self.value


class Tracker:
    """The tracker seen from its ports, one block at a time."""

    def __init__(self, width=14):
        self.width = width
        self.code_re = np.zeros((4, FRAME), dtype=np.int64)
        self.code_im = np.zeros((4, FRAME), dtype=np.int64)
        self.cells = np.zeros((PARTITIONS, BINS, LAGS), dtype=np.int64)
        self.delivered = []
        self.nco_words = []
        self.blocks = []
        self.meas_ready = 1
        self.reset_core()

    # resets
    def reset_core(self):
        self.control = CONTROL_RESET
        self.dwell = 0
        self.scale = SCALE_RESET
        self.segment = 0
        self.flags = StatusFlags()
        self.window_i = []
        self.window_q = []
        self.sample_count = 0
        self.block_count = 0
        self.held_count = 0
        self.map_blocks = []
        self.meas_times = []
        self.saturated_times = []
        self.meas_formed = 0
        self.meas_lost = 0
        self.queue = []
        self.forming = []
        self.carrier = 0
        self.code_phase = 0
        self.predictor = Predictor()
        self.in_dwell = False
        self.dwell_position = 0
        self.dwell_m1 = 0
        self.settle = 0
        self.busy_until = 0
        self.last_kind = None

    def reset_axi(self):
        """axi_rst_n resets the AXI domain alone: configuration, counters and flags are kept."""
        self.flags.reset_axi()

    # samples and blocks
    def sample(self, sample_i, sample_q):
        self.window_i.append(int(sample_i))
        self.window_q.append(int(sample_q))
        if len(self.window_i) > FRAME:
            del self.window_i[0]
            del self.window_q[0]
        self.sample_count += 1
        if self.sample_count >= FRAME and (self.sample_count - FRAME) % LAGS == 0:
            self.block()

    def block(self):
        number = self.block_count & 0xFFFF
        self.block_count += 1
        hold = self.control & 1
        record = {"number": number, "segment_sample": self.sample_count}
        busy = self.sample_count < self.busy_until
        if self.in_dwell:
            kind = "written"
        elif hold and not busy:
            kind = "held"
            self.held_count += 1
            if self.settle:
                self.settle -= 1
        elif self.settle:
            kind = "settling"
            self.settle -= 1
        else:
            kind = "written"
            self.in_dwell = True
            self.dwell_position = 0
            self.dwell_m1 = self.dwell & 0xF
        record["kind"] = kind
        self.last_kind = kind
        if kind == "held":
            self.blocks.append(record)
            return

        self.map_blocks.append(self.sample_count)
        segment = (number + (self.segment & 3)) % 4
        record["segment"] = segment
        write = kind == "written"
        first = write and self.dwell_position == 0
        last = write and self.dwell_position == self.dwell_m1
        record.update(write=int(write), first=int(first), last=int(last))
        self.blocks.append(record)
        if not write:
            return

        values = correlate_block(self.window_i, self.window_q,
                                 self.code_re[segment], self.code_im[segment],
                                 self.scale & 0xF, (self.scale >> 8) & 0x1F, self.width)
        self.cells = accumulate(self.cells, values, first)
        self.dwell_position += 1
        if last:
            self.in_dwell = False
            self.settle = SETTLE_BLOCKS
            self.busy_until = self.sample_count + MEAS_FORMED
            self.finish_dwell(number)

    def finish_dwell(self, number):
        fields = measure(self.cells, number, self.carrier, self.code_phase,
                         self.dwell_m1, self.meas_formed & 0x3FF)
        carrier_meas = (self.carrier + (((256 * (fields["bin"] - 16) + fields["bin_offset"])
                                         << 16))) & 0xFFFFFFFF
        phase_meas = (self.code_phase + 256 * (fields["lag"] - 64) + fields["lag_offset"]) & 0xFFFF
        next_carrier, next_phase, restart = self.predictor.update(carrier_meas, phase_meas, number)
        fields["restart"] = restart
        self.meas_formed += 1
        self.meas_times.append(self.sample_count + MEAS_FORMED)
        if fields["peak_sat"]:
            self.saturated_times.append(self.sample_count + MEAS_FORMED)
        self.forming.append((self.sample_count + MEAS_FORMED, pack_measurement(fields)))

        aiding = (self.control >> 8) & 0xF
        code_freq = (to_signed(next_carrier, 32) >> aiding) & 0xFFFFFFFF
        self.carrier = next_carrier
        self.code_phase = next_phase
        self.nco_words.append((number, next_carrier, code_freq, next_phase))

    def deliver(self, now=None):
        """Offers the measurements formed by now at the output. A saturated one sets
        STATUS.PEAK_SAT as it is formed, whether it then leaves or is lost."""
        while self.forming and (now is None or self.forming[0][0] <= now):
            _, word = self.forming.pop(0)
            if word & MEAS_PEAK_SAT:
                self.flags.cycle(events=STATUS_PEAK_SAT)
            if self.meas_ready and not self.queue:
                self.delivered.append(word)
            elif len(self.queue) < 2:
                self.queue.append(word)
            else:
                self.lose_measurement()

    def lose_measurement(self, write_data=0, write_strobe=0):
        """A measurement that finds the output and holding registers full. It is counted in
        MEAS_COUNT[31:16], which stops at 65,535, and sets STATUS.MEAS_LOST, also once the count
        has stopped. A clearing write to STATUS served in the same cycle, given by write_data and
        write_strobe, leaves the flag set."""
        self.meas_lost = min(self.meas_lost + 1, LOST_MAX)
        self.flags.cycle(events=STATUS_MEAS_LOST, data=write_data, strobe=write_strobe)

    def set_meas_ready(self, level):
        for formed, _ in self.forming:
            if abs(formed - self.sample_count) < 12:
                raise ValueError("meas_ready changes too close to a measurement")
        self.deliver(self.sample_count)
        self.meas_ready = level
        if level:
            self.delivered.extend(self.queue)
            self.queue = []

    # register access
    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        mask = 0
        for byte in range(4):
            if strobe & (1 << byte):
                mask |= 0xFF << (8 * byte)

        def merge(old, writable):
            return ((old & ~mask) | (data & mask)) & writable

        if address == REG_CONTROL:
            self.control = merge(self.control, 0x00000F01)
        elif address == REG_DWELL:
            self.dwell = merge(self.dwell, 0xF)
        elif address == REG_SCALE:
            self.scale = merge(self.scale, 0x00001F0F)
        elif address == REG_SEGMENT:
            self.segment = merge(self.segment, 0x3)
        elif address == REG_STATUS:
            if strobe & 1 and data & STATUS_PEAK_SAT:
                self.check_saturated_times(self.sample_count, "clearing write of STATUS")
            self.flags.cycle(data=data, strobe=strobe)
        elif address in (REG_ID, REG_BLOCK_COUNT, REG_HELD_COUNT, REG_MEAS_COUNT,
                         REG_MAP_COUNT, REG_CARRIER, REG_CODE_PHASE):
            pass
        elif CODE_BASE <= address < CODE_END:
            segment, bin_ = divmod((address - CODE_BASE) // 4, FRAME)
            old = self.code_word(segment, bin_)
            self.set_code_word(segment, bin_, (old & ~mask) | (data & mask))
        else:
            return SLVERR
        return OKAY

    def check_saturated_times(self, now, what):
        # a saturated measurement formed this close sets PEAK_SAT before or after the access
        for done in self.saturated_times:
            if abs(done - now) < 12:
                raise ValueError("%s too close to a saturated measurement" % what)

    def meas_count(self):
        """MEAS_COUNT: [15:0] measurements formed, wrapping, [31:16] lost, up to 65,535."""
        return (self.meas_formed & 0xFFFF) | (min(self.meas_lost, LOST_MAX) << 16)

    def code_word(self, segment, bin_):
        re = int(self.code_re[segment, bin_]) & 0xFFFF
        im = int(self.code_im[segment, bin_]) & 0xFFFF
        return re | (im << 16)

    def set_code_word(self, segment, bin_, word):
        self.code_re[segment, bin_] = to_signed(word, 16)
        self.code_im[segment, bin_] = to_signed(word >> 16, 16)

    def read(self, address, at_sample=None):
        """Register value as read with at_sample samples written since reset."""
        address &= 0xFFFC
        now = self.sample_count if at_sample is None else at_sample
        broadcast = sum(1 for done in self.map_blocks if done + BROADCAST_DONE <= now)
        formed = sum(1 for done in self.meas_times if done <= now)
        for done in self.map_blocks:
            if abs(done + BROADCAST_DONE - now) < 12:
                raise ValueError("MAP_COUNT read too close to a broadcast end")
        if address == REG_STATUS:
            self.check_saturated_times(now, "STATUS read")
        if address == REG_STATUS and not self.meas_ready:
            for done in self.meas_times:
                if abs(done - now) < 12:
                    raise ValueError("STATUS read too close to a measurement that can be lost")
        if address in (REG_MEAS_COUNT, REG_CARRIER, REG_CODE_PHASE):
            for done in self.meas_times:
                if abs(done - now) < 12:
                    raise ValueError("read too close to a measurement")
            if formed != self.meas_formed:
                raise ValueError("read before the last measurement is formed")
        if address == REG_ID:
            return ID_VALUE, OKAY
        if address == REG_CONTROL:
            return self.control, OKAY
        if address == REG_DWELL:
            return self.dwell, OKAY
        if address == REG_SCALE:
            return self.scale, OKAY
        if address == REG_SEGMENT:
            return self.segment, OKAY
        if address == REG_STATUS:
            held = int(bool(self.control & 1) and not self.in_dwell and now >= self.busy_until)
            return held | self.flags.value, OKAY
        if address == REG_BLOCK_COUNT:
            return self.block_count & 0xFFFF, OKAY
        if address == REG_HELD_COUNT:
            return self.held_count & 0xFFFF, OKAY
        if address == REG_MEAS_COUNT:
            return self.meas_count(), OKAY
        if address == REG_MAP_COUNT:
            return broadcast & 0xFFFF, OKAY
        if address == REG_CARRIER:
            return self.carrier, OKAY
        if address == REG_CODE_PHASE:
            return self.code_phase, OKAY
        if CODE_BASE <= address < CODE_END:
            segment, bin_ = divmod((address - CODE_BASE) // 4, FRAME)
            return self.code_word(segment, bin_), OKAY
        if MAP_BASE <= address < MAP_END:
            cell = (address - MAP_BASE) // 4
            partition, rest = divmod(cell, BINS * LAGS)
            bin_, lag = divmod(rest, LAGS)
            return int(self.cells[partition, bin_, lag]), OKAY
        return 0, SLVERR
