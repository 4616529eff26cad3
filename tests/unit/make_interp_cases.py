#!/usr/bin/env python3
import os
import random

from interp_ref import (FULL_SCALE, Predictor, interpolate, make_record, pack,
                        record_fields)

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")


def absent_to_zero(record):
    f = record_fields(record)
    global_bin = 8 * f["partition"] + f["bin"]
    if f["lag"] == 0:
        f["lag_lower"] = 0
    if f["lag"] == 127:
        f["lag_higher"] = 0
    if global_bin == 0:
        f["bin_lower"] = 0
    if global_bin == 31:
        f["bin_higher"] = 0
    return make_record(f["value"], f["lag"], f["bin"], f["partition"], f["lag_lower"],
                       f["lag_higher"], f["bin_lower"], f["bin_higher"])


def place(rng, centre, lag_lower, lag_higher, bin_lower, bin_higher, lag=None, global_bin=None):
    lag = rng.randrange(128) if lag is None else lag
    global_bin = rng.randrange(32) if global_bin is None else global_bin
    return absent_to_zero(make_record(centre, lag, global_bin % 8, global_bin // 8, lag_lower,
                                      lag_higher, bin_lower, bin_higher))


def directed_records(rng):
    records = []
    inner = dict(lag=64, global_bin=13)

    # curvature zero and symmetric neighbours
    records.append(place(rng, 0, 0, 0, 0, 0, **inner))
    records.append(place(rng, 1000, 1000, 1000, 1000, 1000, **inner))
    records.append(place(rng, 1000, 500, 500, 700, 700, **inner))
    records.append(place(rng, 1000, 1000, 1000, 200, 300, **inner))
    records.append(place(rng, 1000, 200, 300, 1000, 1000, **inner))

    # largest offsets
    records.append(place(rng, 1000, 1000, 0, 0, 1000, **inner))
    records.append(place(rng, 1000, 0, 1000, 1000, 0, **inner))
    records.append(place(rng, 65534, 65534, 0, 0, 65534, **inner))
    records.append(place(rng, 65534, 0, 65534, 65534, 0, **inner))
    records.append(place(rng, 65534, 65534, 65533, 65533, 65534, **inner))
    records.append(place(rng, 65534, 0, 0, 0, 0, **inner))
    records.append(place(rng, 1, 0, 1, 1, 0, **inner))
    records.append(place(rng, 2, 1, 0, 0, 1, **inner))
    records.append(place(rng, 1, 1, 1, 0, 0, **inner))

    # equal values
    records.append(place(rng, 40000, 40000, 39999, 39999, 40000, **inner))
    records.append(place(rng, 40000, 12345, 12345, 40000, 40000, **inner))

    # saturation
    records.append(place(rng, FULL_SCALE, 1000, 2000, 3000, 4000, **inner))
    records.append(place(rng, FULL_SCALE, FULL_SCALE, 2000, 3000, FULL_SCALE, **inner))
    records.append(place(rng, FULL_SCALE, FULL_SCALE, FULL_SCALE, FULL_SCALE, FULL_SCALE, **inner))
    records.append(place(rng, 65534, 65534, 65534, 65534, 65533, **inner))
    # a saturated neighbour next to a smaller peak cannot come from the map, but must still flag
    records.append(place(rng, 60000, FULL_SCALE, 100, 200, 300, **inner))
    records.append(place(rng, 60000, 100, FULL_SCALE, 200, 300, **inner))
    records.append(place(rng, 60000, 100, 200, FULL_SCALE, 300, **inner))
    records.append(place(rng, 60000, 100, 200, 300, FULL_SCALE, **inner))

    # every edge, with the neighbours that are present at full curvature
    for lag in (0, 1, 63, 126, 127):
        for global_bin in (0, 1, 7, 8, 15, 16, 23, 24, 30, 31):
            records.append(place(rng, 5000, 1000, 4000, 3000, 2500, lag, global_bin))
            records.append(place(rng, 5000, 4000, 1000, 2500, 3000, lag, global_bin))
    return records


def halfway_records(rng, count):
    # (2 N + D) a multiple of 2 D, so the offset is exactly k + 1/2 before rounding
    records = []
    while len(records) < count:
        centre = rng.randrange(1, 300)
        lower = rng.randrange(centre + 1)
        higher = rng.randrange(centre + 1)
        curvature = 2 * centre - lower - higher
        numerator = 128 * abs(higher - lower)
        if curvature and (2 * numerator + curvature) % (2 * curvature) == 0 and numerator:
            if rng.randrange(2):
                records.append(place(rng, centre, lower, higher, rng.randrange(centre + 1),
                                     rng.randrange(centre + 1), lag=rng.randrange(1, 127)))
            else:
                records.append(place(rng, centre, rng.randrange(centre + 1), rng.randrange(centre + 1),
                                     lower, higher, global_bin=rng.randrange(1, 31)))
    return records


def random_records(rng, count):
    records = []
    for index in range(count):
        kind = index % 4
        if kind == 0:
            centre = rng.randrange(FULL_SCALE)
            cells = [rng.randrange(centre + 1) for _ in range(4)]
        elif kind == 1:
            centre = rng.randrange(FULL_SCALE)
            cells = [max(0, centre - rng.randrange(64)) for _ in range(4)]
        elif kind == 2:
            centre = rng.randrange(1 << rng.randrange(1, 17))
            centre = min(centre, FULL_SCALE)
            cells = [rng.randrange(centre + 1) for _ in range(4)]
        else:
            centre = rng.choice([FULL_SCALE, FULL_SCALE - 1, rng.randrange(FULL_SCALE)])
            cells = [rng.choice([centre, 0, rng.randrange(centre + 1)]) for _ in range(4)]
        records.append(place(rng, centre, *cells))
    return records


def interp_word(record):
    result = interpolate(record)
    assert abs(result["lag_offset"]) <= 128 and abs(result["bin_offset"]) <= 128
    expected = pack([
        (result["saturated"], 1),
        (result["bin_flag"], 1),
        (result["lag_flag"], 1),
        (result["bin_offset"], 9),
        (result["lag_offset"], 9),
        (result["bin"], 5),
        (result["lag"], 7),
        (result["value"], 16),
    ])
    return pack([(1, 4), (record, 92), (expected, 64)])


def write_interp_cases(rng):
    records = directed_records(rng) + halfway_records(rng, 200) + random_records(rng, 4000)
    folder = os.path.join(ROOT, "peak_interp")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cases.hex"), "w") as file:
        for record in records:
            file.write(f"{interp_word(record):040x}\n")
    return len(records)


def random_result(rng):
    value = rng.choice([FULL_SCALE, rng.randrange(FULL_SCALE)])
    return {
        "value": value,
        "lag": rng.randrange(128),
        "bin": rng.randrange(32),
        "lag_offset": rng.randrange(-128, 129),
        "bin_offset": rng.randrange(-128, 129),
        "lag_flag": rng.randrange(2),
        "bin_flag": rng.randrange(2),
        "saturated": int(value == FULL_SCALE),
    }


def predictor_steps(rng):
    steps = []

    def add(block, carrier, code_phase, dwell_m1=3, shift=10, reset=0, result=None, gap=None):
        steps.append(dict(reset=reset, gap=rng.randrange(6, 40) if gap is None else gap,
                          result=result or random_result(rng), block=block % 2**16,
                          carrier=carrier % 2**32, code_phase=code_phase % 2**16,
                          dwell_m1=dwell_m1, shift=shift))

    # steady spacing from reset
    for index in range(8):
        add(4 * index + 3, 0x01000000 * index, 300 * index, reset=int(index == 0), gap=6)

    # spacing changes
    for index, block in enumerate([100, 104, 108, 113, 118, 123, 127, 131, 135, 135, 139]):
        add(block, rng.randrange(2**32), rng.randrange(2**16), reset=int(index == 0))

    # block numbers, carrier and code phase wrap
    for index in range(8):
        add(65530 + 5 * index, 0xFFFFF000 + 0x00800000 * index, 65000 + 200 * index,
            dwell_m1=4, reset=int(index == 0),
            result=dict(random_result(rng), bin=31, bin_offset=128, lag=127, lag_offset=128))

    # negative carrier, shifts 0 and 15
    for index in range(8):
        add(7 * index, -0x00400000 * index, 100, dwell_m1=6, shift=(0, 15)[index % 2],
            reset=int(index == 0), result=dict(random_result(rng), bin=0, bin_offset=-128,
                                                lag=0, lag_offset=-128))

    # reset in the middle of a steady run
    for index in range(10):
        add(2 * index, 0x10000 * index * index, 17 * index, dwell_m1=1, shift=rng.randrange(16),
            reset=int(index in (0, 5)))

    # long random run
    block = rng.randrange(2**16)
    interval = rng.randrange(1, 17)
    carrier = rng.randrange(2**32)
    for index in range(600):
        if rng.randrange(8) == 0:
            interval = rng.randrange(1, 17)
        block += interval
        if rng.randrange(4):
            carrier += rng.randrange(-2**20, 2**20)
        else:
            carrier = rng.randrange(2**32)
        add(block, carrier, rng.randrange(2**16), dwell_m1=interval - 1 if interval <= 16 else 15,
            shift=rng.randrange(16), reset=int(index == 0 or rng.randrange(100) == 0),
            gap=rng.choice([6, 7, rng.randrange(6, 60)]))
    return steps


def write_predict_cases(rng):
    steps = predictor_steps(rng)
    predictor = Predictor()
    folder = os.path.join(ROOT, "track_predict")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "inputs.hex"), "w") as inputs, \
            open(os.path.join(folder, "expected.hex"), "w") as expected:
        for step in steps:
            if step["reset"]:
                predictor.reset()
            result = step["result"]
            words = predictor.update(result, step["block"], step["carrier"], step["code_phase"],
                                     step["dwell_m1"], step["shift"])
            carrier_word, code_freq_word, code_phase_word, measurement = words
            word = pack([
                (1, 1),
                (step["reset"], 1),
                (step["gap"], 6),
                (step["shift"], 4),
                (step["dwell_m1"], 4),
                (step["code_phase"], 16),
                (step["carrier"], 32),
                (step["block"], 16),
                (result["value"], 16),
                (result["lag"], 7),
                (result["bin"], 5),
                (result["lag_offset"], 9),
                (result["bin_offset"], 9),
                (result["lag_flag"], 1),
                (result["bin_flag"], 1),
                (result["saturated"], 1),
            ])
            inputs.write(f"{word:036x}\n")
            expected.write(f"{pack([(measurement, 118), (code_phase_word, 16), (code_freq_word, 32), (carrier_word, 32)]):050x}\n")
    return len(steps)


if __name__ == "__main__":
    generator = random.Random(20241)
    print("peak_interp cases:", write_interp_cases(generator))
    print("track_predict cases:", write_predict_cases(generator))
