# -----------------------------------------------------------------------------
# uic_model.py : bit-accurate model of lanes and detector
# -----------------------------------------------------------------------------
import math
import pathlib
import re
from collections import deque

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------
def read_notch_channels(package=REPOSITORY / "rtl" / "uic_pkg.sv"):
    text = pathlib.Path(package).read_text()
    match = re.search(r"localparam\s+int\s+NOTCH_CHANNELS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"NOTCH_CHANNELS not found in {package}")
    return int(match.group(1))


NOTCH_CHANNELS = read_notch_channels()

LATENCY          = 5
PREDICTOR_TAPS   = 4
PREDICTOR_DELAY  = 33
BLOCK_PAIRS      = 512
BINS             = 512
PEAK_GUARD       = 2
FEEDBACK_WINDOW  = 256

# settings addresses
NOTCH_INC        = 0x0
NOTCH_CFG        = 0x4
PRED_CFG         = 0x8
DC_CFG           = 0x9

# register reset values
CTRL_RESET       = 0x00000A80
THRESHOLD_RESET  = 0x00010000
TRIM_CFG_RESET   = 0x00000A14
TRIM_HI_RESET    = 0x00000400
TRIM_LO_RESET    = 0x00000040
DC_SHIFT_RESET   = 10


# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------
def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sign(value):
    return 1 if value >= 0 else -1


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def pack_pair(sample0, sample1):
    return (sample0 & 0xFFF) | ((sample1 & 0xFFF) << 12)


def unpack_pair(word):
    return wrap(word, 12), wrap(word >> 12, 12)


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
# No entry of either table lies within 0.001 of a half, so the rounding rule
# chosen here does not change any value.
SINE_QUARTER = [round_half_away(511 * math.sin(math.pi * n / 256)) for n in range(129)]


def sin9(phase):
    phase &= 511
    index = phase & 127
    if phase < 128:
        return SINE_QUARTER[index]
    if phase < 256:
        return SINE_QUARTER[128 - index]
    if phase < 384:
        return -SINE_QUARTER[index]
    return -SINE_QUARTER[128 - index]


SINE9 = [sin9(p) for p in range(512)]
COSINE9 = [sin9(p + 128) for p in range(512)]


def twiddle_table():
    table = []
    for k in range(256):
        cosine = round_half_away(32767 * math.cos(2 * math.pi * k / 1024))
        sine = round_half_away(32767 * math.sin(2 * math.pi * k / 1024))
        table.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return table


def twiddle_parts(table):
    words = np.asarray(table, dtype=np.int64)
    cosine = ((words >> 16) & 0xFFFF).astype(np.int64)
    sine = (words & 0xFFFF).astype(np.int64)
    cosine = np.where(cosine >= 0x8000, cosine - 0x10000, cosine)
    sine = np.where(sine >= 0x8000, sine - 0x10000, sine)
    return cosine, sine


# -----------------------------------------------------------------------------
# DC removal
# -----------------------------------------------------------------------------
def dc_step(estimate, sample0, sample1, dc_shift):
    offset = estimate >> 12
    free0 = sat(sample0 - offset, 12)
    free1 = sat(sample1 - offset, 12)
    estimate = wrap(estimate + ((((sample0 + sample1) << 11) - estimate) >> dc_shift), 24)
    return estimate, free0, free1


def remove_dc(words, dc_shift=DC_SHIFT_RESET):
    """DC-free pairs of a stream of valid pairs from reset, as an (N, 2) array."""
    estimate = 0
    free = np.empty((len(words), 2), dtype=np.int64)
    for index, word in enumerate(words):
        sample0, sample1 = unpack_pair(word)
        estimate, free[index, 0], free[index, 1] = dc_step(estimate, sample0, sample1, dc_shift)
    return free


# -----------------------------------------------------------------------------
# Lane settings
# -----------------------------------------------------------------------------
class LaneSettings:
    def __init__(self, channels=NOTCH_CHANNELS):
        self.increment = [0] * channels
        self.notch_step = [4] * channels
        self.notch_enable = [False] * channels
        self.notch_clear = [False] * channels
        self.predictor_step = 8
        self.predictor_enable = False
        self.dc_shift = DC_SHIFT_RESET

    def write(self, address, data):
        channels = len(self.increment)
        data &= 0xFFFFFF
        if NOTCH_INC <= address < NOTCH_INC + min(channels, 4):
            self.increment[address - NOTCH_INC] = data
        elif NOTCH_CFG <= address < NOTCH_CFG + min(channels, 4):
            channel = address - NOTCH_CFG
            self.notch_step[channel] = data & 0xF
            self.notch_enable[channel] = bool(data >> 4 & 1)
            self.notch_clear[channel] = bool(data >> 5 & 1)
        elif address == PRED_CFG:
            self.predictor_step = data & 0xF
            self.predictor_enable = bool(data >> 4 & 1)
        elif address == DC_CFG:
            self.dc_shift = data & 0xF

    def copy(self):
        other = LaneSettings(len(self.increment))
        other.increment = list(self.increment)
        other.notch_step = list(self.notch_step)
        other.notch_enable = list(self.notch_enable)
        other.notch_clear = list(self.notch_clear)
        other.predictor_step = self.predictor_step
        other.predictor_enable = self.predictor_enable
        other.dc_shift = self.dc_shift
        return other


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------
class Lane:
    """One port, clocked once per pair.

    clock() models one rising edge of clk and returns (cln_data, cln_valid)
    as registered by that edge. The pair given to the call is sampled by
    the same edge, so it leaves after the fifth call counting this one.
    apply() acts at the next edge, so the pair sampled by that edge still
    takes its reference and estimate from the old settings.
    """

    def __init__(self, channels=NOTCH_CHANNELS):
        self.channels = channels
        self.reset()

    def reset(self):
        channels = self.channels
        self.shadow = LaneSettings(channels)
        self.active = LaneSettings(channels)
        self.apply_pending = False

        # DC removal
        self.dc_estimate = 0

        # notch state
        self.phase = [0] * channels
        self.weight_re = [0] * channels
        self.weight_im = [0] * channels

        # predictor state
        self.taps = [0] * PREDICTOR_TAPS
        self.errors = deque([0] * 40, maxlen=40)

        # input stage, estimate products
        self.s1_valid = False
        self.s1_samples = (0, 0)
        self.s1_reference = [(0, 0, 0, 0)] * channels
        self.s1_estimate_products = [(0, 0, 0, 0)] * channels

        # DC-free pair, estimate, prediction products
        self.s2_valid = False
        self.s2_free = (0, 0)
        self.s2_reference = [(0, 0, 0, 0)] * channels
        self.s2_estimate = [(0, 0)] * channels
        self.s2_prediction_products = ((0,) * PREDICTOR_TAPS, (0,) * PREDICTOR_TAPS)
        self.s2_signs = ((1,) * PREDICTOR_TAPS, (1,) * PREDICTOR_TAPS)

        # error pair, prediction
        self.s3_valid = False
        self.s3_error = (0, 0)
        self.s3_reference = [(0, 0, 0, 0)] * channels
        self.s3_prediction = (0, 0)
        self.s3_signs = ((1,) * PREDICTOR_TAPS, (1,) * PREDICTOR_TAPS)

        # predictor output, error products
        self.s4_valid = False
        self.s4_output = (0, 0)
        self.s4_signs = ((1,) * PREDICTOR_TAPS, (1,) * PREDICTOR_TAPS)
        self.s4_error_products = [(0, 0, 0, 0)] * channels

        # output register, weight steps, tap steps
        self.cln_valid = False
        self.cln_data = 0
        self.s5_valid = False
        self.s5_weight_step = [(0, 0)] * channels
        self.s5_tap_step = (0,) * PREDICTOR_TAPS

    # settings bus
    def write(self, address, data):
        self.shadow.write(address, data)

    def apply(self):
        self.apply_pending = True

    def configure(self, words):
        for address, data in words:
            self.write(address, data)
        self.apply()

    # one rising edge
    def clock(self, adc_data, adc_valid):
        active = self.active
        channels = self.channels

        # weights, from the steps registered at the previous edge
        weight_re = list(self.weight_re)
        weight_im = list(self.weight_im)
        for c in range(channels):
            if not active.notch_enable[c]:
                weight_re[c] = 0
                weight_im[c] = 0
            elif self.s5_valid:
                step_re, step_im = self.s5_weight_step[c]
                weight_re[c] = sat(weight_re[c] + step_re, 25)
                weight_im[c] = sat(weight_im[c] + step_im, 25)

        taps = list(self.taps)
        if not active.predictor_enable:
            taps = [0] * PREDICTOR_TAPS
        elif self.s5_valid:
            taps = [sat(taps[k] + self.s5_tap_step[k], 20) for k in range(PREDICTOR_TAPS)]

        # weight and tap steps
        weight_step = []
        for c in range(channels):
            product_c0, product_c1, product_s0, product_s1 = self.s4_error_products[c]
            step_re = (product_c0 + product_c1) >> active.notch_step[c]
            step_im = -((product_s0 + product_s1) >> active.notch_step[c])
            weight_step.append((step_re, step_im))
        output0, output1 = self.s4_output
        signs0, signs1 = self.s4_signs
        tap_step = tuple((output0 * signs0[k] + output1 * signs1[k]) >> active.predictor_step
                         for k in range(PREDICTOR_TAPS))

        # output register
        cln_valid = self.s4_valid
        cln_data = pack_pair(sat(output0, 12), sat(output1, 12))

        # predictor output, error products
        error0, error1 = self.s3_error
        prediction0, prediction1 = self.s3_prediction
        output = (sat(error0 - prediction0, 14), sat(error1 - prediction1, 14))
        error_products = []
        for c in range(channels):
            cosine0, sine0, cosine1, sine1 = self.s3_reference[c]
            error_products.append((error0 * cosine0, error1 * cosine1, error0 * sine0, error1 * sine1))

        # error pair
        free0, free1 = self.s2_free
        estimate0 = 0
        estimate1 = 0
        for c in range(channels):
            estimate0 += self.s2_estimate[c][0]
            estimate1 += self.s2_estimate[c][1]
        error = (sat(free0 - estimate0, 13), sat(free1 - estimate1, 13))
        products0, products1 = self.s2_prediction_products
        prediction = (sum(products0) >> 12, sum(products1) >> 12)

        # DC-free pair, estimate
        sample0, sample1 = self.s1_samples
        offset = self.dc_estimate >> 12
        free = (sat(sample0 - offset, 12), sat(sample1 - offset, 12))
        dc_estimate = self.dc_estimate
        if self.s1_valid:
            dc_estimate = wrap(dc_estimate + ((((sample0 + sample1) << 11) - dc_estimate) >> active.dc_shift), 24)
        estimate = []
        for c in range(channels):
            product_c0, product_s0, product_c1, product_s1 = self.s1_estimate_products[c]
            estimate.append(((product_c0 - product_s0) >> 9, (product_c1 - product_s1) >> 9))

        # While pair j is sampled, the newest error held is sample 1 of pair
        # j - 2 (index 2j - 3), so tap k of sample i lies 30 - i + k entries back.
        history = self.errors
        signs = []
        products = []
        for i in range(2):
            back = PREDICTOR_DELAY - 3 - i
            inputs = [history[-1 - back - k] for k in range(PREDICTOR_TAPS)]
            signs.append(tuple(sign(x) for x in inputs))
            if active.predictor_enable:
                products.append(tuple((self.taps[k] >> 6) * inputs[k] for k in range(PREDICTOR_TAPS)))
            else:
                products.append((0,) * PREDICTOR_TAPS)

        # input stage, reference and estimate products
        adc0, adc1 = unpack_pair(adc_data)
        reference = []
        estimate_products = []
        for c in range(channels):
            phase0 = self.phase[c]
            phase1 = (phase0 + active.increment[c]) & 0xFFFFFF
            cosine0 = COSINE9[phase0 >> 15]
            sine0 = SINE9[phase0 >> 15]
            cosine1 = COSINE9[phase1 >> 15]
            sine1 = SINE9[phase1 >> 15]
            reference.append((cosine0, sine0, cosine1, sine1))
            if active.notch_enable[c]:
                coarse_re = self.weight_re[c] >> 12
                coarse_im = self.weight_im[c] >> 12
                estimate_products.append((coarse_re * cosine0, coarse_im * sine0,
                                          coarse_re * cosine1, coarse_im * sine1))
            else:
                estimate_products.append((0, 0, 0, 0))
        phase = [(self.phase[c] + 2 * active.increment[c]) & 0xFFFFFF for c in range(channels)]

        # register update
        self.weight_re = weight_re
        self.weight_im = weight_im
        self.taps = taps
        self.s5_valid = self.s4_valid
        self.s5_weight_step = weight_step
        self.s5_tap_step = tap_step
        self.cln_valid = cln_valid
        self.cln_data = cln_data
        self.s4_valid = self.s3_valid
        self.s4_output = output
        self.s4_signs = self.s3_signs
        self.s4_error_products = error_products
        self.s3_valid = self.s2_valid
        self.s3_error = error
        self.s3_reference = self.s2_reference
        self.s3_prediction = prediction
        self.s3_signs = self.s2_signs
        self.errors.append(error[0])
        self.errors.append(error[1])
        self.s2_valid = self.s1_valid
        self.s2_free = free
        self.s2_reference = self.s1_reference
        self.s2_estimate = estimate
        self.s2_prediction_products = (products[0], products[1])
        self.s2_signs = (signs[0], signs[1])
        self.dc_estimate = dc_estimate
        self.s1_valid = bool(adc_valid)
        self.s1_samples = (adc0, adc1)
        self.s1_reference = reference
        self.s1_estimate_products = estimate_products
        self.phase = phase

        # Clear also drops the steps of the channel that are in flight, so the
        # weight starts from 0 and not from an update made at the old phase.
        if self.apply_pending:
            self.apply_pending = False
            self.active = self.shadow.copy()
            for c in range(channels):
                if self.active.notch_clear[c]:
                    self.phase[c] = 0
                    self.weight_re[c] = 0
                    self.weight_im[c] = 0
                    self.s4_error_products[c] = (0, 0, 0, 0)
                    self.s5_weight_step[c] = (0, 0)
                if not self.active.notch_enable[c]:
                    self.weight_re[c] = 0
                    self.weight_im[c] = 0
            if not self.active.predictor_enable:
                self.taps = [0] * PREDICTOR_TAPS

        return self.cln_data, self.cln_valid

    def run(self, words, valid=None):
        """Cleaned pairs of a run of pairs, aligned with the input."""
        results = []
        count = len(words)
        for index in range(count + LATENCY - 1):
            if index < count:
                word = words[index]
                flag = True if valid is None else bool(valid[index])
            else:
                word = 0
                flag = False
            data, _ = self.clock(word, flag)
            if index >= LATENCY - 1:
                results.append(data)
        return results


# -----------------------------------------------------------------------------
# FFT and power
# -----------------------------------------------------------------------------
BIT_REVERSED = np.array([bit_reverse(n, 9) for n in range(BLOCK_PAIRS)], dtype=np.int64)


def _wrap16(values):
    return ((values + 0x8000) & 0xFFFF) - 0x8000


def fft512(free, table):
    """Complex FFT of DC-free blocks, shape (..., 512, 2) in, (re, im) out."""
    cosine, sine = twiddle_parts(table)
    free = np.asarray(free, dtype=np.int64)
    real = np.empty(free.shape[:-1], dtype=np.int64)
    imag = np.empty(free.shape[:-1], dtype=np.int64)
    real[..., BIT_REVERSED] = free[..., 0] << 3
    imag[..., BIT_REVERSED] = free[..., 1] << 3

    butterfly = np.arange(256, dtype=np.int64)
    for stage in range(9):
        span = 1 << stage
        group = butterfly >> stage
        offset = butterfly % span
        index0 = 2 * span * group + offset
        index1 = index0 + span
        angle = offset << (9 - stage)
        low = angle < 256
        twiddle_c = np.where(low, cosine[angle & 255], -sine[angle & 255])
        twiddle_s = np.where(low, sine[angle & 255], cosine[angle & 255])

        real0 = real[..., index0]
        imag0 = imag[..., index0]
        real1 = real[..., index1]
        imag1 = imag[..., index1]
        turned_re = (real1 * twiddle_c + imag1 * twiddle_s) >> 15
        turned_im = (imag1 * twiddle_c - real1 * twiddle_s) >> 15
        real[..., index0] = _wrap16((real0 + turned_re) >> 1)
        imag[..., index0] = _wrap16((imag0 + turned_im) >> 1)
        real[..., index1] = _wrap16((real0 - turned_re) >> 1)
        imag[..., index1] = _wrap16((imag0 - turned_im) >> 1)
    return real, imag


def real_split(real, imag, table):
    """Bins 0 to 511 of the 1,024-point real spectrum."""
    cosine, sine = twiddle_parts(table)
    k = np.arange(1, 256)
    a_re = real[..., k]
    a_im = imag[..., k]
    b_re = real[..., BLOCK_PAIRS - k]
    b_im = -imag[..., BLOCK_PAIRS - k]
    sum_re = a_re + b_re
    sum_im = a_im + b_im
    diff_re = a_re - b_re
    diff_im = a_im - b_im
    odd_re = (cosine[k] * diff_im - sine[k] * diff_re) >> 15
    odd_im = -((cosine[k] * diff_re + sine[k] * diff_im) >> 15)

    # The bins are not wrapped. For a block of real samples, |X| stays below
    # sum |x| / 512, which fits 16 bits.
    x_re = np.empty(real.shape, dtype=np.int64)
    x_im = np.empty(real.shape, dtype=np.int64)
    x_re[..., k] = (sum_re + odd_re) >> 1
    x_im[..., k] = (sum_im + odd_im) >> 1
    x_re[..., BLOCK_PAIRS - k] = (sum_re - odd_re) >> 1
    x_im[..., BLOCK_PAIRS - k] = -((sum_im - odd_im) >> 1)
    x_re[..., 0] = real[..., 0] + imag[..., 0]
    x_im[..., 0] = 0
    x_re[..., 256] = real[..., 256]
    x_im[..., 256] = -imag[..., 256]
    return x_re, x_im


def spectrum(free, table):
    real, imag = fft512(free, table)
    return real_split(real, imag, table)


def power(x_re, x_im):
    return (x_re * x_re + x_im * x_im) >> 2


def block_power(free, table):
    return power(*spectrum(free, table))


# -----------------------------------------------------------------------------
# Peaks and notch assignment
# -----------------------------------------------------------------------------
def production_order():
    order = [0, 256]
    for k in range(1, 256):
        order.append(k)
        order.append(BINS - k)
    return order


PEAK_ORDER = [b for b in production_order() if b != 0]


def _insert_peak(peaks, bin_b, average):
    position = len(peaks)
    for index, (_, listed) in enumerate(peaks):
        if average > listed:
            position = index
            break
    peaks.insert(position, (bin_b, average))


def find_peaks(averages, threshold, size=NOTCH_CHANNELS):
    """Peak list [(bin, average), ...], strongest first."""
    peaks = []
    for bin_b in PEAK_ORDER:
        average = int(averages[bin_b])
        if average <= threshold:
            continue
        near = None
        for index, (listed_bin, _) in enumerate(peaks):
            if abs(listed_bin - bin_b) <= PEAK_GUARD:
                near = index
                break
        if near is not None:
            if average > peaks[near][1]:
                del peaks[near]
                _insert_peak(peaks, bin_b, average)
            continue
        if len(peaks) < size:
            _insert_peak(peaks, bin_b, average)
        elif average > peaks[-1][1]:
            peaks.pop()
            _insert_peak(peaks, bin_b, average)
    return peaks


def assign_channels(current, peaks):
    """New bins per channel (None when disabled) and the clear flag of each."""
    channels = len(current)
    used = [False] * len(peaks)
    assigned = [None] * channels
    cleared = [True] * channels

    # kept channels
    for c in range(channels):
        if current[c] is None:
            continue
        for index, (bin_b, _) in enumerate(peaks):
            if not used[index] and abs(bin_b - current[c]) <= PEAK_GUARD:
                used[index] = True
                assigned[c] = current[c]
                cleared[c] = False
                break

    # new bins
    remaining = [bin_b for index, (bin_b, _) in enumerate(peaks) if not used[index]]
    for c in range(channels):
        if assigned[c] is None and remaining:
            assigned[c] = remaining.pop(0)
    return assigned, cleared


# -----------------------------------------------------------------------------
# Step trim
# -----------------------------------------------------------------------------
class StepTrim:
    def __init__(self, trim_cfg=TRIM_CFG_RESET, trim_hi=TRIM_HI_RESET, trim_lo=TRIM_LO_RESET):
        self.initial = trim_cfg & 0xF
        self.minimum = trim_cfg >> 4 & 0xF
        self.maximum = trim_cfg >> 8 & 0xF
        self.high = trim_hi & 0xFFFF
        self.low = trim_lo & 0xFFFF
        self.steps = [self.initial] * 4
        self.sums = [0] * 4
        self.counts = [0] * 4

    def feedback(self, word):
        port = word >> 14 & 3
        error = wrap(word, 14)
        self.sums[port] += (error * error) >> 12
        self.counts[port] += 1
        if self.counts[port] < FEEDBACK_WINDOW:
            return
        mean = self.sums[port] >> 8
        if mean > self.high:
            self.steps[port] = max(self.steps[port] - 1, self.minimum)
        elif mean < self.low:
            self.steps[port] = min(self.steps[port] + 1, self.maximum)
        self.sums[port] = 0
        self.counts[port] = 0


# -----------------------------------------------------------------------------
# Detector
# -----------------------------------------------------------------------------
class Refresh:
    def __init__(self, port, power, averages, peaks, assigned, cleared, words):
        self.port = port
        self.power = power
        self.averages = averages
        self.peaks = peaks
        self.assigned = assigned
        self.cleared = cleared
        self.words = words


def assign_word(bin_b):
    """ASSIGN register value of one channel."""
    return 0 if bin_b is None else (1 << 31) | bin_b


class Detector:
    def __init__(self, table=None, threshold=THRESHOLD_RESET, ctrl=CTRL_RESET,
                 trim=None, channels=NOTCH_CHANNELS):
        self.table = list(table) if table is not None else twiddle_table()
        self.threshold = threshold & 0xFFFFFFFF
        self.ctrl = ctrl
        self.trim = trim if trim is not None else StepTrim()
        self.channels = channels
        self.averages = [np.zeros(BINS, dtype=np.int64) for _ in range(4)]
        self.first = [True] * 4
        self.assigned = [[None] * channels for _ in range(4)]

    def start(self):
        self.first = [True] * 4

    def settings_words(self, port, assigned, cleared):
        step = self.trim.steps[port]
        words = []
        for c in range(self.channels):
            enabled = assigned[c] is not None
            increment = assigned[c] << 14 if enabled else 0
            words.append((NOTCH_INC + c, increment))
        for c in range(self.channels):
            enabled = assigned[c] is not None
            words.append((NOTCH_CFG + c, step | int(enabled) << 4 | int(cleared[c]) << 5))
        words.append((PRED_CFG, (self.ctrl >> 4 & 0xF) | (self.ctrl >> 1 & 1) << 4))
        words.append((DC_CFG, self.ctrl >> 8 & 0xF))
        return words

    def refresh(self, port, free):
        """Refresh one port from a block of 512 DC-free pairs, shape (512, 2)."""
        block_power_p = block_power(free, self.table)
        if self.first[port]:
            averages = block_power_p.copy()
            self.first[port] = False
        else:
            previous = self.averages[port]
            averages = previous + ((block_power_p - previous) >> 3)
        self.averages[port] = averages

        peaks = find_peaks(averages, self.threshold, self.channels)
        assigned, cleared = assign_channels(self.assigned[port], peaks)
        self.assigned[port] = assigned
        words = self.settings_words(port, assigned, cleared)
        return Refresh(port, block_power_p, averages, peaks, assigned, cleared, words)
