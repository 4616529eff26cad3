import sys

import numpy as np

import tracker_model as tm


def check_transform(width, rng):
    limit = (1 << (width - 1)) * 0.7
    frames = 64
    x_re = rng.integers(-int(limit), int(limit), size=(frames, tm.FRAME))
    x_im = rng.integers(-int(limit), int(limit), size=(frames, tm.FRAME))
    y_re, y_im = tm.fft256(x_re, x_im, width)
    reference = np.fft.fft(x_re + 1j * x_im, axis=-1) / tm.FRAME
    error = np.maximum(np.abs(y_re - reference.real), np.abs(y_im - reference.imag))

    # each of the eight halvings adds up to half a unit, and a difference of two
    # rounded values keeps the larger error, so four units is the bound
    worst = error.max()
    if worst > 4.5:
        raise AssertionError("transform at width %d is %.2f units from numpy" % (width, worst))

    # a tone on one bin lands on that bin
    n = np.arange(tm.FRAME)
    amplitude = limit / 2
    tone = amplitude * np.exp(2j * np.pi * 37 * n / tm.FRAME)
    y_re, y_im = tm.fft256(np.round(tone.real).astype(np.int64),
                           np.round(tone.imag).astype(np.int64), width)
    if int(np.argmax(y_re ** 2 + y_im ** 2)) != 37:
        raise AssertionError("tone not on bin 37 at width %d" % width)
    return worst


def check_mixer(width):
    n = np.arange(tm.FRAME)
    for partition in range(tm.PARTITIONS):
        offset = 8 * partition - 12
        i = np.full(tm.FRAME, 100)
        q = np.full(tm.FRAME, -50)
        re, im = tm.quarter_mix(i, q, partition, width)
        scale = (1 << (width - 2)) / 128
        reference = (100 - 50j) * np.exp(-2j * np.pi * offset * n / tm.FRAME) * scale
        # half a unit of each twiddle part on both inputs, and the final rounding
        bound = (100 + 50) * 0.5 / 128 + 0.5
        error = np.maximum(np.abs(re - reference.real), np.abs(im - reference.imag))
        if error.max() > bound:
            raise AssertionError("mixer of partition %d" % partition)


def direct_correlation(samples, code, frequency):
    """Float |r| over lags 0 to 127 for a Doppler of frequency bins."""
    n = np.arange(tm.FRAME)
    mixed = samples * np.exp(-2j * np.pi * frequency * n / tm.FRAME)
    return np.abs(np.array([np.sum(mixed[lag:lag + tm.LAGS] * np.conj(code))
                            for lag in range(tm.LAGS)]))


def check_correlation(width, rng):
    code = rng.choice([-1.0, 1.0], size=tm.LAGS)
    padded = np.concatenate([code, np.zeros(tm.FRAME - tm.LAGS)])
    spectrum = np.conj(np.fft.fft(padded)) * 512
    code_re = np.round(spectrum.real).astype(np.int64)
    code_im = np.round(spectrum.imag).astype(np.int64)
    failures = 0
    for delay, frequency in ((17, -3), (0, -16), (127, 15), (64, 5), (90, 0)):
        n = np.arange(tm.FRAME)
        chips = np.zeros(tm.FRAME)
        chips[delay:delay + tm.LAGS] = code
        signal = 40 * chips * np.exp(2j * np.pi * frequency * n / tm.FRAME)
        noise = rng.normal(0, 4, size=(2, tm.FRAME))
        sample_i = np.clip(np.round(signal.real + noise[0]), -128, 127).astype(np.int64)
        sample_q = np.clip(np.round(signal.imag + noise[1]), -128, 127).astype(np.int64)
        cells = tm.correlate_block(sample_i, sample_q, code_re, code_im, 2, 4, width)
        peak = tm.find_peak(cells)
        found = (8 * peak["partition"] + peak["bin"] - 16, peak["lag"])

        # float correlation at every Doppler bin of the map
        best = None
        for bin_ in range(-16, 16):
            magnitude = direct_correlation(sample_i + 1j * sample_q, code, bin_)
            lag = int(np.argmax(magnitude))
            if best is None or magnitude[lag] > best[0]:
                best = (magnitude[lag], bin_, lag)
        if found != (frequency, delay) or found != best[1:]:
            failures += 1
            print("correlation peak at width %d: model %s, float %s, signal %s"
                  % (width, found, best[1:], (frequency, delay)))
        magnitude = direct_correlation(sample_i + 1j * sample_q, code, frequency)
        model_row = cells[(frequency + 16) // 8, (frequency + 16) % 8]
        scale = np.sqrt(model_row.max() / magnitude.max() ** 2)
        error = np.abs(np.sqrt(model_row) - scale * magnitude).max() / np.sqrt(model_row.max())
        if error > 0.1:
            failures += 1
            print("correlation shape at width %d differs by %.3f of the peak" % (width, error))
    return failures


def check_interpolation():
    cases = [
        ((100, 50, 50), (0, 0)),
        ((100, 60, 80), (43, 0)),
        ((100, 80, 60), (-43, 0)),
        ((100, 100, 100), (0, 1)),
        ((100, None, 50), (0, 1)),
        ((65535, 10, 20), (0, 1)),
        ((1000, 0, 1000), (128, 0)),
    ]
    for (centre, lower, higher), expected in cases:
        result = tm.interpolate(centre, lower, higher)
        if result != expected:
            raise AssertionError("interpolate%s gave %s" % ((centre, lower, higher), result))


def check_predictor():
    predictor = tm.Predictor()
    results = [predictor.update(1000 * k, 10 * k, 4 * k) for k in range(4)]
    if results[2] != (3000, 30, 0) or results[3] != (4000, 40, 0):
        raise AssertionError("predictor on a ramp gave %s" % results)
    if results[0][2] != 1 or results[1][2] != 1:
        raise AssertionError("predictor restart flags %s" % results)
    result = predictor.update(5000, 50, 20)
    if result != (6000, 60, 1):
        raise AssertionError("predictor after a gap gave %s" % (result,))


def check_status_flags():
    """STATUS[3:1] cycle by cycle: set, write 1 to clear with axi_wstrb[0], an event in the
    cycle of the clearing write leaves its flag set, writing 0 leaves it."""
    lost = tm.STATUS_MEAS_LOST
    flags = tm.StatusFlags()
    steps = [
        # events, write data, write strobe, flags after
        (lost, 0, 0, lost),
        (0, 0, 0, lost),
        (0, 0x00000000, 0xF, lost),
        (0, 0xFFFFFFF7, 0xF, lost),
        (0, 0x00000008, 0xE, lost),
        (0, 0xFFFFFFFF, 0xE, lost),
        (0, 0x00000008, 0x1, 0),
        (lost, 0x00000008, 0xF, lost),
        (0, 0x00000008, 0xF, 0),
        (0, 0x00000008, 0xF, 0),
        (tm.STATUS_SAMPLE_OVERRUN | lost, 0, 0, tm.STATUS_SAMPLE_OVERRUN | lost),
        (0, 0x00000002, 0x1, lost),
        (tm.STATUS_BLOCK_OVERRUN, 0x0000000E, 0x1, tm.STATUS_BLOCK_OVERRUN),
        (lost, 0x0000000E, 0x1, lost),
        (0, 0xFFFFFFFF, 0x1, 0),
    ]
    for index, (events, data, strobe, expected) in enumerate(steps):
        if flags.cycle(events, data, strobe) != expected:
            raise AssertionError("STATUS flags step %d gave %x, expected %x" % (index, flags.value, expected))
    flags.cycle(lost)
    flags.reset_axi()
    if flags.value != lost:
        raise AssertionError("axi_rst_n changed the STATUS flags")
    flags.reset_core()
    if flags.value != 0:
        raise AssertionError("rst_n left STATUS flags set")


def status(tracker):
    return tracker.read(tm.REG_STATUS)[0]


def check_lost_count():
    """MEAS_COUNT[31:16] stops at 65,535 with MEAS_LOST set on every loss, [15:0] wraps,
    and only a core reset clears the count and the flag."""
    tracker = tm.Tracker()
    tracker.meas_ready = 0
    tracker.forming = [(0, word) for word in range(3)]
    tracker.deliver()
    if tracker.meas_lost != 1 or status(tracker) != tm.STATUS_MEAS_LOST or len(tracker.queue) != 2:
        raise AssertionError("one loss: count %d, STATUS %x" % (tracker.meas_lost, status(tracker)))
    if tracker.meas_count() != 1 << 16:
        raise AssertionError("one loss: MEAS_COUNT %08x" % tracker.meas_count())
    tracker.write(tm.REG_STATUS, 0x00000000)
    tracker.write(tm.REG_STATUS, 0x00000008, strobe=0xE)
    if status(tracker) != tm.STATUS_MEAS_LOST:
        raise AssertionError("a write of 0 or without strobe 0 cleared MEAS_LOST")
    tracker.write(tm.REG_STATUS, 0x00000008, strobe=0x1)
    if status(tracker) != 0:
        raise AssertionError("the clearing write left MEAS_LOST set")

    # a loss in the cycle of the clearing write leaves it set
    tracker.lose_measurement(write_data=0x8, write_strobe=0xF)
    if tracker.meas_lost != 2 or status(tracker) != tm.STATUS_MEAS_LOST:
        raise AssertionError("a loss in the cycle of the clearing write: STATUS %x" % status(tracker))

    # up to the saturation and past it
    tracker.forming = [(0, word) for word in range(tm.LOST_MAX - 3)]
    tracker.deliver()
    if tracker.meas_lost != tm.LOST_MAX - 1:
        raise AssertionError("count %d short of saturation" % tracker.meas_lost)
    tracker.write(tm.REG_STATUS, 0x8)
    tracker.forming = [(0, 0)]
    tracker.deliver()
    if tracker.meas_count() >> 16 != 65535 or status(tracker) != tm.STATUS_MEAS_LOST:
        raise AssertionError("the 65,535th loss: MEAS_COUNT %08x" % tracker.meas_count())
    for _ in range(3):
        tracker.write(tm.REG_STATUS, 0x8)
        if status(tracker) != 0:
            raise AssertionError("MEAS_LOST not cleared at saturation")
        tracker.forming = [(0, 0), (0, 0)]
        tracker.deliver()
        if tracker.meas_count() >> 16 != 65535 or status(tracker) != tm.STATUS_MEAS_LOST:
            raise AssertionError("a loss past saturation: MEAS_COUNT %08x, STATUS %x"
                                 % (tracker.meas_count(), status(tracker)))
    tracker.lose_measurement(write_data=0x8, write_strobe=0x1)
    if tracker.meas_count() >> 16 != 65535 or status(tracker) != tm.STATUS_MEAS_LOST:
        raise AssertionError("a loss past saturation in the cycle of the clearing write")

    # the formed count wraps
    tracker.meas_formed = 65537
    if tracker.meas_count() != 0xFFFF0001:
        raise AssertionError("MEAS_COUNT %08x with 65,537 formed" % tracker.meas_count())

    # an AXI reset keeps both, a core reset clears both
    tracker.reset_axi()
    if tracker.meas_count() != 0xFFFF0001 or status(tracker) != tm.STATUS_MEAS_LOST:
        raise AssertionError("axi_rst_n changed MEAS_COUNT or MEAS_LOST")
    tracker.reset_core()
    if tracker.meas_count() != 0 or status(tracker) != 0:
        raise AssertionError("rst_n left MEAS_COUNT %08x, STATUS %x" % (tracker.meas_count(), status(tracker)))


def check_peak_sat():
    """STATUS.PEAK_SAT of release 2.1: set as a saturated measurement is formed, delivered or
    lost, under the clear and reset rules of STATUS[3:1], and the ID that tells release 2.1."""
    sat = tm.STATUS_PEAK_SAT
    lost = tm.STATUS_MEAS_LOST
    flags = tm.StatusFlags()
    steps = [
        # events, write data, write strobe, flags after
        (sat, 0, 0, sat),
        (0, 0x00000000, 0xF, sat),
        (0, 0xFFFFFFEF, 0xF, sat),
        (0, 0x00000010, 0xE, sat),
        (0, 0xFFFFFFFF, 0xE, sat),
        (0, 0x00000010, 0x1, 0),
        (sat, 0x00000010, 0x1, sat),
        (sat | lost, 0x00000008, 0xF, sat | lost),
        (0, 0x00000008, 0xF, sat),
        (lost, 0x00000010, 0xF, lost),
        (sat, 0x00000018, 0x1, sat),
        (0, 0x00000018, 0x1, 0),
    ]
    for index, (events, data, strobe, expected) in enumerate(steps):
        if flags.cycle(events, data, strobe) != expected:
            raise AssertionError("PEAK_SAT step %d gave %x, expected %x" % (index, flags.value, expected))

    saturated = tm.MEAS_PEAK_SAT | 1
    plain = ((1 << 128) - 1) ^ tm.MEAS_PEAK_SAT
    tracker = tm.Tracker()
    if tracker.read(tm.REG_ID) != (0x0DD70002, tm.OKAY):
        raise AssertionError("ID reads %08x" % tracker.read(tm.REG_ID)[0])

    # delivered, unsaturated and saturated
    tracker.forming = [(0, plain)]
    tracker.deliver()
    if status(tracker) != 0:
        raise AssertionError("an unsaturated measurement set STATUS %x" % status(tracker))
    tracker.forming = [(0, saturated)]
    tracker.deliver()
    if status(tracker) != sat or tracker.delivered != [plain, saturated]:
        raise AssertionError("a delivered saturated measurement: STATUS %x" % status(tracker))

    # unmapped words beside the register region and their aliases, while PEAK_SAT is set
    for address in (0x0030, 0x0040, 0x0054, 0x0094, 0x0414, 0x0FD4, 0x0FFC):
        if tracker.read(address) != (0, tm.SLVERR) or tracker.write(address, 0xFFFFFFFF) != tm.SLVERR:
            raise AssertionError("access at %04x answered OKAY" % address)
    if status(tracker) != sat:
        raise AssertionError("a write outside the register region changed STATUS to %x" % status(tracker))

    # a saturated measurement formed between a read of STATUS and its clear shows only in bit 116
    tracker.write(tm.REG_STATUS, 0x10)
    tracker.forming = [(0, saturated)]
    tracker.deliver()
    if status(tracker) != sat:
        raise AssertionError("the second saturated measurement left STATUS %x" % status(tracker))
    tracker.forming = [(0, saturated)]
    tracker.deliver()
    tracker.write(tm.REG_STATUS, 0x10)
    if status(tracker) != 0 or not tracker.delivered[-1] & tm.MEAS_PEAK_SAT:
        raise AssertionError("after the clear: STATUS %x" % status(tracker))

    # lost, unsaturated and saturated
    tracker.meas_ready = 0
    tracker.forming = [(0, plain)] * 3
    tracker.deliver()
    if status(tracker) != lost:
        raise AssertionError("an unsaturated loss gave STATUS %x" % status(tracker))
    tracker.write(tm.REG_STATUS, 0x8)
    tracker.forming = [(0, saturated)]
    tracker.deliver()
    if status(tracker) != sat | lost or tracker.meas_lost != 2:
        raise AssertionError("a saturated loss gave STATUS %x" % status(tracker))

    # an AXI reset keeps it, a core reset clears it
    tracker.reset_axi()
    if status(tracker) != sat | lost:
        raise AssertionError("axi_rst_n changed STATUS to %x" % status(tracker))
    tracker.reset_core()
    if status(tracker) != 0:
        raise AssertionError("rst_n left STATUS %x" % status(tracker))

    # reads and clears too close to a saturated measurement are refused
    tracker.saturated_times = [100]
    for action in (lambda: tracker.read(tm.REG_STATUS, 95), lambda: tracker.write(tm.REG_STATUS, 0x10)):
        tracker.sample_count = 92
        try:
            action()
        except ValueError:
            continue
        raise AssertionError("an access 5 samples from a saturated measurement was taken")
    tracker.read(tm.REG_STATUS, 80)
    tracker.write(tm.REG_STATUS, 0x8)


def check_sequence_with_losses():
    """Lost measurements use their sequence numbers, modulo 1,024, and the formed count."""
    tracker = tm.Tracker()
    tracker.meas_ready = 0
    dwells = 1030
    for block in range(dwells):
        tracker.finish_dwell(block)
        tracker.deliver()
    if tracker.meas_lost != dwells - 2 or tracker.meas_count() != ((dwells - 2) << 16) | dwells:
        raise AssertionError("after %d dwells: MEAS_COUNT %08x" % (dwells, tracker.meas_count()))
    tracker.meas_ready = 1
    tracker.delivered.extend(tracker.queue)
    tracker.queue = []
    tracker.finish_dwell(dwells)
    tracker.deliver()
    seqs = [tm.unpack_measurement(word)["SEQ"] for word in tracker.delivered]
    if seqs != [0, 1, dwells % 1024]:
        raise AssertionError("sequence numbers %s" % seqs)
    blocks = [tm.unpack_measurement(word)["BLOCK"] for word in tracker.delivered]
    if blocks != [0, 1, dwells]:
        raise AssertionError("blocks %s" % blocks)


def main():
    rng = np.random.default_rng(5)
    failures = 0
    for width in range(12, 17):
        worst = check_transform(width, rng)
        check_mixer(width)
        failures += check_correlation(width, rng)
        print("width %d: transform within %.2f units of numpy" % (width, worst))
    check_interpolation()
    check_predictor()
    check_status_flags()
    check_lost_count()
    check_sequence_with_losses()
    print("STATUS flags, lost count and sequence numbers as in release 1.1")
    check_peak_sat()
    print("STATUS.PEAK_SAT and ID as in release 2.1")
    if failures:
        print("MODEL TEST FAIL")
        return 1
    print("MODEL TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
