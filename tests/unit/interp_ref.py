FULL_SCALE = 65535


def record_fields(record):
    return {
        "value": record & 0xFFFF,
        "lag": (record >> 16) & 0x7F,
        "bin": (record >> 23) & 0x7,
        "partition": (record >> 26) & 0x3,
        "lag_lower": (record >> 28) & 0xFFFF,
        "lag_higher": (record >> 44) & 0xFFFF,
        "bin_lower": (record >> 60) & 0xFFFF,
        "bin_higher": (record >> 76) & 0xFFFF,
    }


def make_record(value, lag, bin_, partition, lag_lower, lag_higher, bin_lower, bin_higher):
    return (value | lag << 16 | bin_ << 23 | partition << 26 | lag_lower << 28
            | lag_higher << 44 | bin_lower << 60 | bin_higher << 76)


def axis_offset(centre, lower, higher, absent):
    if absent or FULL_SCALE in (centre, lower, higher):
        return 0, 1
    curvature = 2 * centre - lower - higher
    if curvature == 0:
        return 0, 1
    numerator = 128 * abs(higher - lower)
    magnitude = (2 * numerator + curvature) // (2 * curvature)
    sign = (higher > lower) - (higher < lower)
    return sign * magnitude, 0


def interpolate(record):
    f = record_fields(record)
    global_bin = 8 * f["partition"] + f["bin"]
    lag_offset, lag_flag = axis_offset(f["value"], f["lag_lower"], f["lag_higher"],
                                       f["lag"] in (0, 127))
    bin_offset, bin_flag = axis_offset(f["value"], f["bin_lower"], f["bin_higher"],
                                       global_bin in (0, 31))
    return {
        "value": f["value"],
        "lag": f["lag"],
        "bin": global_bin,
        "lag_offset": lag_offset,
        "bin_offset": bin_offset,
        "lag_flag": lag_flag,
        "bin_flag": bin_flag,
        "saturated": int(f["value"] == FULL_SCALE),
    }


def pack(fields):
    # first pair in the highest bits
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def measurement_word(result, block, carrier, code_phase, dwell_m1, restart):
    return pack([
        (restart, 1),
        (result["saturated"], 1),
        (dwell_m1, 4),
        (code_phase, 16),
        (carrier, 32),
        (result["bin_flag"], 1),
        (result["lag_flag"], 1),
        (result["bin_offset"], 9),
        (result["lag_offset"], 9),
        (result["bin"], 5),
        (result["lag"], 7),
        (result["value"], 16),
        (block, 16),
    ])


class Predictor:
    def __init__(self):
        self.reset()

    def reset(self):
        self.history = []
        self.carrier_rate = 0
        self.code_rate = 0
        self.carrier_word = 0
        self.code_phase_word = 0
        self.code_freq_word = 0

    def update(self, result, block, carrier, code_phase, dwell_m1, aiding_shift):
        carrier_measured = (carrier + ((256 * (result["bin"] - 16) + result["bin_offset"]) << 16)) % 2**32
        code_measured = (code_phase + 256 * (result["lag"] - 64) + result["lag_offset"]) % 2**16
        self.history.append((carrier_measured, code_measured, block))
        self.history = self.history[-3:]
        if len(self.history) == 3:
            t0, t1, t2 = (entry[2] for entry in self.history)
            if (t2 - t1) % 2**16 != (t1 - t0) % 2**16:
                self.history = self.history[-1:]
        last_carrier, last_code, _ = self.history[-1]
        if len(self.history) == 3:
            (a0, q0, _), (a1, q1, _), (a2, q2, _) = self.history
            carrier_next = (3 * a2 - 3 * a1 + a0) % 2**32
            code_next = (3 * q2 - 3 * q1 + q0) % 2**16
            self.carrier_rate = (carrier_next - a2) % 2**32
            self.code_rate = (code_next - q2) % 2**16
            restart = 0
        else:
            carrier_next = (last_carrier + self.carrier_rate) % 2**32
            code_next = (last_code + self.code_rate) % 2**16
            restart = 1
        signed_carrier = carrier_next - 2**32 if carrier_next >= 2**31 else carrier_next
        self.carrier_word = carrier_next
        self.code_phase_word = code_next
        self.code_freq_word = (signed_carrier >> aiding_shift) % 2**32
        measurement = measurement_word(result, block, carrier, code_phase, dwell_m1, restart)
        return self.carrier_word, self.code_freq_word, self.code_phase_word, measurement
