# -----------------------------------------------------------------------------
# test_model.py : quick self-checks of the reference model
# -----------------------------------------------------------------------------
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import uic_model as model          # noqa: E402
from stimulus import PortStimulus  # noqa: E402

TABLE = model.twiddle_table()


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
def block_of(stimulus, blocks=1):
    words = stimulus.pairs(blocks * model.BLOCK_PAIRS)
    return model.remove_dc(words).reshape(blocks, model.BLOCK_PAIRS, 2)


def samples_of(words):
    flat = []
    for word in words:
        flat.extend(model.unpack_pair(word))
    return np.asarray(flat, dtype=np.float64)


def mean_power(samples):
    return float(np.mean(samples * samples))


def decibels(ratio):
    return 10.0 * np.log10(ratio)


def behavioural_notch(free, increment, step, lag=6):
    """One notch channel over DC-free pairs, weights lagging by lag pairs."""
    weight_re = 0
    weight_im = 0
    pending = []
    errors = []
    for pair, (free0, free1) in enumerate(free):
        while pending and pending[0][0] <= pair:
            _, step_re, step_im = pending.pop(0)
            weight_re = model.sat(weight_re + step_re, 25)
            weight_im = model.sat(weight_im + step_im, 25)
        phase0 = (2 * increment * pair) & 0xFFFFFF
        phase1 = (phase0 + increment) & 0xFFFFFF
        cosine = [model.COSINE9[phase0 >> 15], model.COSINE9[phase1 >> 15]]
        sine = [model.SINE9[phase0 >> 15], model.SINE9[phase1 >> 15]]
        pair_errors = []
        for i, sample in enumerate((free0, free1)):
            estimate = ((weight_re >> 12) * cosine[i] - (weight_im >> 12) * sine[i]) >> 9
            pair_errors.append(model.sat(int(sample) - estimate, 13))
        step_re = (pair_errors[0] * cosine[0] + pair_errors[1] * cosine[1]) >> step
        step_im = -((pair_errors[0] * sine[0] + pair_errors[1] * sine[1]) >> step)
        pending.append((pair + lag, step_re, step_im))
        errors.extend(pair_errors)
    return np.asarray(errors, dtype=np.float64)


def behavioural_predictor(errors, delay, step, lag=5):
    """Sign-data predictor over a fixed error sequence, weights lagging by lag pairs."""
    taps = [0] * model.PREDICTOR_TAPS
    pending = []
    outputs = []
    for pair in range(len(errors) // 2):
        while pending and pending[0][0] <= pair:
            _, update = pending.pop(0)
            taps = [model.sat(taps[k] + update[k], 20) for k in range(model.PREDICTOR_TAPS)]
        results = []
        signs = []
        for i in range(2):
            n = 2 * pair + i
            inputs = [errors[n - delay - k] if n - delay - k >= 0 else 0 for k in range(model.PREDICTOR_TAPS)]
            prediction = sum((taps[k] >> 6) * inputs[k] for k in range(model.PREDICTOR_TAPS)) >> 12
            results.append(model.sat(errors[n] - prediction, 14))
            signs.append([model.sign(x) for x in inputs])
        update = [(results[0] * signs[0][k] + results[1] * signs[1][k]) >> step
                  for k in range(model.PREDICTOR_TAPS)]
        pending.append((pair + lag, update))
        outputs.extend(results)
    return np.asarray(outputs, dtype=np.float64)


# -----------------------------------------------------------------------------
# Spectrum
# -----------------------------------------------------------------------------
def test_tone_at_bin_256():
    block = block_of(PortStimulus(tones=[[256, 500.0, 0.7]], noise=[4, 0x1357]))[0]
    power = model.block_power(block, TABLE)
    assert power[256] > 3_000_000
    assert power[0] < power[256] // 10_000
    assert int(np.argmax(power)) == 256


def test_dc_in_bin_0():
    block = np.full((model.BLOCK_PAIRS, 2), 300, dtype=np.int64)
    power = model.block_power(block, TABLE)
    expected = (300 * 1024 * 8 // 512) ** 2 // 4
    assert abs(int(power[0]) - expected) < expected // 100
    assert int(power[1:].max()) == 0


def test_fft_against_numpy():
    rng = np.random.default_rng(2024)
    for _ in range(4):
        samples = rng.integers(-2048, 2048, size=2 * model.BLOCK_PAIRS)
        x_re, x_im = model.spectrum(samples.reshape(model.BLOCK_PAIRS, 2), TABLE)
        reference = np.fft.rfft(samples * 8.0)[:model.BINS] / 512.0
        error = np.abs(x_re + 1j * x_im - reference)
        assert error.max() < 16.0
        assert np.sqrt(np.mean(error ** 2)) < 3.0


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------
def test_passthrough_is_dc_removal():
    words = PortStimulus(tones=[[12, 1500.0, 0.0]], noise=[2, 0x4321], dc=250).pairs(2048)
    cleaned = model.Lane().run(words)
    free = model.remove_dc(words)
    assert cleaned == [model.pack_pair(int(a), int(b)) for a, b in free]


def test_notch_cancels_centred_tone():
    for bin_b in (100, 101):
        words = PortStimulus(tones=[[bin_b, 500.0, 0.3]]).pairs(6144)
        lane = model.Lane()
        lane.configure([(model.NOTCH_INC, bin_b << 14), (model.NOTCH_CFG, 4 | 1 << 4 | 1 << 5)])
        cleaned = lane.run(words)
        before = mean_power(samples_of(words[-2048:]))
        after = mean_power(samples_of(cleaned[-2048:]))
        assert decibels(before / max(after, 1e-12)) > 30.0


def test_notch_loop_delay():
    bin_b = 77
    step = 3
    words = PortStimulus(tones=[[bin_b, 900.0, 1.2]], noise=[3, 0x0F0F], dc=40).pairs(3000)
    lane = model.Lane()
    lane.configure([(model.NOTCH_INC, bin_b << 14), (model.NOTCH_CFG, step | 1 << 4 | 1 << 5)])

    # The apply is sampled with the first idle pair, and the pair sampled
    # three edges later is the first one at phase 0.
    idle = 3
    cleaned = lane.run([0] * idle + words, [False] * idle + [True] * len(words))[idle:]
    expected = behavioural_notch(model.remove_dc(words), bin_b << 14, step)
    assert np.array_equal(np.clip(expected, -2048, 2047), samples_of(cleaned))


def test_predictor_delay_keeps_wanted_channel():
    step = 4
    words = PortStimulus(channel=[150, 600.0, 0x2C5F]).pairs(8192)
    lane = model.Lane()
    lane.configure([(model.PRED_CFG, step | 1 << 4)])
    cleaned = lane.run(words)
    before = mean_power(samples_of(words[-2048:]))
    after = mean_power(samples_of(cleaned[-2048:]))
    assert abs(decibels(after / before)) < 0.5

    # the behavioural form with the same delay matches the lane bit for bit
    errors = [int(v) for v in model.remove_dc(words).reshape(-1)]
    delayed = behavioural_predictor(errors, model.PREDICTOR_DELAY, step)
    assert np.array_equal(np.clip(delayed, -2048, 2047), samples_of(cleaned))

    # Contrast only: with inputs one clock (two samples) old, the taps learn
    # the channel's own carrier and remove a large part of the wanted signal.
    short = behavioural_predictor(errors, 2, step)
    assert decibels(mean_power(short[-4096:]) / before) < -3.0


# -----------------------------------------------------------------------------
# Detector
# -----------------------------------------------------------------------------
def test_peak_guard_and_ties():
    averages = np.zeros(model.BINS, dtype=np.int64)
    averages[[99, 100, 101]] = [200, 500, 300]
    averages[[300, 400]] = [500, 400]
    peaks = model.find_peaks(averages, 100, 2)
    assert peaks == [(100, 500), (300, 500)]


def test_peak_hysteresis():
    averages = np.zeros(model.BINS, dtype=np.int64)
    averages[[100, 300, 400]] = [500, 300, 90]
    assert model.find_peaks(averages, 100, 1, [300]) == [(300, 600)]
    assert model.find_peaks(averages, 100, 1, [299]) == [(100, 500)]

    # a held bin below the threshold stays out, whatever its doubled value
    assert model.find_peaks(averages, 100, 2, [400]) == [(100, 500), (300, 300)]


def test_tone_pair_keeps_channel():
    stimulus = PortStimulus(tones=[[100, 350.0, 0.0], [300, 350.0, 1.0]], noise=[3, 0x7777])
    blocks = block_of(stimulus, 11)
    detector = model.Detector(TABLE, channels=1)
    first = detector.refresh(0, blocks[0])
    kept = first.assigned[0]
    assert kept in (100, 300)
    assert first.cleared == [True]
    other = 400 - kept
    overtaken = 0
    for block in blocks[1:]:
        result = detector.refresh(0, block)
        assert result.assigned == [kept]
        assert result.cleared == [False]
        overtaken += int(result.averages[other] > result.averages[kept])

    # the other tone's average passes the kept one, so the hysteresis is exercised
    assert overtaken > 0


# -----------------------------------------------------------------------------
# Plain run
# -----------------------------------------------------------------------------
if __name__ == "__main__":
    failures = 0
    for name, function in list(globals().items()):
        if not name.startswith("test_") or not callable(function):
            continue
        try:
            function()
            print(f"pass  {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL  {name} {error}")
    sys.exit(1 if failures else 0)
