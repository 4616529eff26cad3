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
    if failures:
        print("MODEL TEST FAIL")
        return 1
    print("MODEL TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
