"""Bit-exact model of the YAMBA-ACQ acquisition engine."""

import math

import numpy as np

K1 = 274877907
K5 = 20526597

L1_SAMPLES = 1024
L5_SAMPLES_PER_MS = 10240
L5_LAGS = 512
SEPARATION_L1 = 26
NEAR_L5 = 2
POWER_MAX = 8191

STATUS_DETECTED = 0
STATUS_CONFIRMED = 1
STATUS_NO_DETECTION = 2
STATUS_L5_TIMEOUT = 3
STATUS_CAPTURED = 4
STATUS_CAPTURE_TIMEOUT = 5
STATUS_SAMPLE_RESET = 6
STATUS_NO_RECORD = 7
STATUS_BAD_REQUEST = 8


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def bitrev10(index):
    return int("{:010b}".format(index)[::-1], 2)


BITREV = np.array([bitrev10(a) for a in range(1024)], dtype=np.int64)


# sample format

def field_value(pair):
    magnitude = 3 if pair & 1 else 1
    return -magnitude if pair & 2 else magnitude


def decode_sample(nibble):
    return field_value(nibble >> 2), field_value(nibble & 3)


def pack_snapshot(samples):
    """Two samples a byte, the even sample in bits 3:0."""
    return bytes((samples[2 * k] & 0xF) | ((samples[2 * k + 1] & 0xF) << 4)
                 for k in range(len(samples) // 2))


def unpack_snapshot(data):
    samples = []
    for byte in data:
        samples.append(byte & 0xF)
        samples.append(byte >> 4)
    return samples


# doppler to nco step

def doppler_step(frequency, constant):
    return ((frequency * constant + (1 << 15)) >> 16) % (1 << 32)


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


COS64 = [round_half_away(31 * math.cos(2 * math.pi * i / 64)) for i in range(64)]


def wipeoff(samples, step, width):
    """Load values (re, im) of a record or window, phase 0 at sample 0."""
    scale = 1 << (width - 9)
    out_re = []
    out_im = []
    for n, nibble in enumerate(samples):
        phase = (n * step) % (1 << 32)
        index = phase >> 26
        cosine = COS64[index]
        sine = COS64[(index - 16) % 64]
        vi, vq = decode_sample(nibble)
        out_re.append((vi * cosine + vq * sine) * scale)
        out_im.append((vq * cosine - vi * sine) * scale)
    return np.array(out_re, dtype=np.int64), np.array(out_im, dtype=np.int64)


# codes

G2_STAGES = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10),
    7: (1, 8), 8: (2, 9), 9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10), 17: (1, 4), 18: (2, 5),
    19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7),
    31: (3, 8), 32: (4, 9),
}

XB_START = {
    1: "1001011001100", 2: "0100011110110", 3: "1111000100011",
    4: "0011101101010", 5: "0011110110010", 6: "0101010101001",
    7: "1111110000001", 8: "0110101101000", 9: "1011101000011",
    10: "0010010000110", 11: "0001000000101", 12: "0101011000101",
    13: "0100110100101", 14: "1010000111111", 15: "1011110001111",
    16: "1101001011111", 17: "1110011001000", 18: "1011011100100",
    19: "0011001011011", 20: "1100001110001", 21: "0110110010000",
    22: "0010110001110", 23: "1000101111101", 24: "0110111110011",
    25: "0100010011011", 26: "0101010111100", 27: "1000011111010",
    28: "1111101000010", 29: "0101000100100", 30: "1000001111001",
    31: "0101111100101", 32: "1001000101010",
}


def shift_register(stages, taps):
    # stages[0] is stage 1
    feedback = 0
    for tap in taps:
        feedback ^= stages[tap - 1]
    return [feedback] + stages[:-1]


def ca_code(prn):
    """1023 chip bits of the C/A code."""
    g1 = [1] * 10
    g2 = [1] * 10
    first, second = G2_STAGES[prn]
    chips = []
    for _ in range(1023):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        g1 = shift_register(g1, (3, 10))
        g2 = shift_register(g2, (2, 3, 6, 8, 9, 10))
    return chips


def l5_pilot_code(prn, length=10230):
    """Chip bits of the L5 pilot primary code, XA short cycled at 8190."""
    xa_initial = [1] * 13
    xa = list(xa_initial)
    xb = [int(bit) for bit in XB_START[prn]]
    chips = []
    for chip in range(length):
        chips.append(xa[12] ^ xb[12])
        xa = shift_register(xa, (9, 10, 12, 13))
        xb = shift_register(xb, (1, 3, 4, 6, 7, 8, 12, 13))
        if chip % 8190 == 8189:
            xa = list(xa_initial)
    return chips


def code_samples(chips, count):
    return [chips[(1023 * n) // 1024] for n in range(count)]


def code_load(chips, count, width):
    """Transform input of a code, count nonzero samples out of 1024."""
    scale = 1 << (width - 2)
    re = np.zeros(1024, dtype=np.int64)
    for n, bit in enumerate(code_samples(chips, count)):
        re[n] = -scale if bit else scale
    return re, np.zeros(1024, dtype=np.int64)


# transforms

def twiddle_quarter(width):
    amplitude = (1 << (width - 1)) - 1
    return [int(math.floor(amplitude * math.cos(2 * math.pi * k / 1024) + 0.5))
            for k in range(257)]


def twiddles(width):
    quarter = twiddle_quarter(width)
    tc = [quarter[k] if k <= 256 else -quarter[512 - k] for k in range(512)]
    ts = [quarter[256 - k] if k <= 256 else quarter[k - 256] for k in range(512)]
    return np.array(tc, dtype=np.int64), np.array(ts, dtype=np.int64)


_TWIDDLE_CACHE = {}


def twiddle_tables(width):
    if width not in _TWIDDLE_CACHE:
        _TWIDDLE_CACHE[width] = twiddles(width)
    return _TWIDDLE_CACHE[width]


def check_range(values, width, what):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if values.min() < low or values.max() > high:
        raise OverflowError("{} outside {} bits".format(what, width))


def forward_butterfly(a, b, k, width):
    """One DIF butterfly on (re, im) tuples with Python integers."""
    tc, ts = twiddle_tables(width)
    c = int(tc[k])
    s = int(ts[k])
    d_re = a[0] - b[0]
    d_im = a[1] - b[1]
    top = (rnd(a[0] + b[0], 1), rnd(a[1] + b[1], 1))
    bottom = (rnd(d_re * c + d_im * s, width), rnd(d_im * c - d_re * s, width))
    return top, bottom


def inverse_butterfly(a, b, k, width):
    """One DIT butterfly on (re, im) tuples with Python integers."""
    tc, ts = twiddle_tables(width)
    c = int(tc[k])
    s = int(ts[k])
    q_re = b[0] * c - b[1] * s
    q_im = b[1] * c + b[0] * s
    unit = 1 << (width - 1)
    top = (rnd(a[0] * unit + q_re, width), rnd(a[1] * unit + q_im, width))
    bottom = (rnd(a[0] * unit - q_re, width), rnd(a[1] * unit - q_im, width))
    return top, bottom


def forward_transform(re, im, width):
    """DIF, natural order in, bit-reversed order out."""
    tc, ts = twiddle_tables(width)
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    check_range(re, width, "forward input")
    check_range(im, width, "forward input")
    for stage in range(10):
        span = 512 >> stage
        r = re.reshape(-1, 2, span)
        i = im.reshape(-1, 2, span)
        k = np.arange(span, dtype=np.int64) << stage
        c = tc[k]
        s = ts[k]
        a_re = r[:, 0, :]
        a_im = i[:, 0, :]
        b_re = r[:, 1, :]
        b_im = i[:, 1, :]
        d_re = a_re - b_re
        d_im = a_im - b_im
        top_re = rnd(a_re + b_re, 1)
        top_im = rnd(a_im + b_im, 1)
        bottom_re = rnd(d_re * c + d_im * s, width)
        bottom_im = rnd(d_im * c - d_re * s, width)
        re = np.stack((top_re, bottom_re), axis=1).reshape(1024)
        im = np.stack((top_im, bottom_im), axis=1).reshape(1024)
        check_range(re, width, "forward stage {}".format(stage))
        check_range(im, width, "forward stage {}".format(stage))
    return re, im


def inverse_transform(re, im, width):
    """DIT, bit-reversed order in, natural order out."""
    tc, ts = twiddle_tables(width)
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    check_range(re, width, "inverse input")
    check_range(im, width, "inverse input")
    unit = 1 << (width - 1)
    for stage in range(10):
        span = 1 << stage
        r = re.reshape(-1, 2, span)
        i = im.reshape(-1, 2, span)
        k = np.arange(span, dtype=np.int64) << (9 - stage)
        c = tc[k]
        s = ts[k]
        a_re = r[:, 0, :]
        a_im = i[:, 0, :]
        b_re = r[:, 1, :]
        b_im = i[:, 1, :]
        q_re = b_re * c - b_im * s
        q_im = b_im * c + b_re * s
        top_re = rnd(a_re * unit + q_re, width)
        top_im = rnd(a_im * unit + q_im, width)
        bottom_re = rnd(a_re * unit - q_re, width)
        bottom_im = rnd(a_im * unit - q_im, width)
        re = np.stack((top_re, bottom_re), axis=1).reshape(1024)
        im = np.stack((top_im, bottom_im), axis=1).reshape(1024)
        check_range(re, width, "inverse stage {}".format(stage))
        check_range(im, width, "inverse stage {}".format(stage))
    return re, im


def forward_transform_scalar(re, im, width):
    """Reference DIF with Python integers, one butterfly at a time."""
    x = [(int(a), int(b)) for a, b in zip(re, im)]
    for stage in range(10):
        span = 512 >> stage
        for i in range(1024):
            if i & span:
                continue
            j = i + span
            k = (i % span) << stage
            x[i], x[j] = forward_butterfly(x[i], x[j], k, width)
    return [v[0] for v in x], [v[1] for v in x]


def inverse_transform_scalar(re, im, width):
    """Reference DIT with Python integers, one butterfly at a time."""
    x = [(int(a), int(b)) for a, b in zip(re, im)]
    for stage in range(10):
        span = 1 << stage
        for i in range(1024):
            if i & span:
                continue
            j = i + span
            k = (i % span) << (9 - stage)
            x[i], x[j] = inverse_butterfly(x[i], x[j], k, width)
    return [v[0] for v in x], [v[1] for v in x]


# code half-spectrum and product

def code_half_spectrum(chips, count, width):
    """Code memory, 512 words of (re, im)."""
    re, im = forward_transform(*code_load(chips, count, width), width)
    spectrum_re = re[BITREV]
    spectrum_im = im[BITREV]
    half_re = spectrum_re[:512].copy()
    half_im = spectrum_im[:512].copy()
    half_im[0] = spectrum_re[512]
    return half_re, half_im


def conjugate_code(half_re, half_im):
    """Conjugate code value of bins 0 to 1023."""
    g_re = np.zeros(1024, dtype=np.int64)
    g_im = np.zeros(1024, dtype=np.int64)
    g_re[0] = half_re[0]
    g_re[512] = half_im[0]
    g_re[1:512] = half_re[1:512]
    g_im[1:512] = -half_im[1:512]
    mirror = 1024 - np.arange(513, 1024)
    g_re[513:] = half_re[mirror]
    g_im[513:] = half_im[mirror]
    return g_re, g_im


def clamp(values, width):
    limit = 1 << (width - 2)
    return np.clip(values, -limit, limit - 1)


def code_product(x_re, x_im, half_re, half_im, width, stats=None):
    """Product pass in bank address order."""
    g_re, g_im = conjugate_code(half_re, half_im)
    g_re = g_re[BITREV]
    g_im = g_im[BITREV]
    shift = width - 8
    p_re = rnd(x_re * g_re - x_im * g_im, shift)
    p_im = rnd(x_re * g_im + x_im * g_re, shift)
    y_re = clamp(p_re, width)
    y_im = clamp(p_im, width)
    if stats is not None:
        stats["clamped"] = stats.get("clamped", 0) + int(np.sum(y_re != p_re) + np.sum(y_im != p_im))
    return y_re, y_im


def lag_power(y_re, y_im, width):
    return np.minimum(POWER_MAX, (y_re * y_re + y_im * y_im) >> (2 * width - 27))


def correlate(load_re, load_im, half_re, half_im, width, stats=None):
    x_re, x_im = forward_transform(load_re, load_im, width)
    y_re, y_im = code_product(x_re, x_im, half_re, half_im, width, stats)
    y_re, y_im = inverse_transform(y_re, y_im, width)
    return lag_power(y_re, y_im, width)


# surfaces and detection

def circular_distance(a, b, period):
    d = abs(a - b) % period
    return min(d, period - d)


def detect(power):
    """First and second detection lags of an L1 surface."""
    power = [int(p) for p in power]
    d1 = max(range(1024), key=lambda t: (power[t], -t))
    others = [t for t in range(1024) if circular_distance(t, d1, 1024) > SEPARATION_L1]
    d2 = max(others, key=lambda t: (power[t], -t))
    return d1, d2


def l1_surface_words(power, bins):
    """L1 surface memory image, 512 words."""
    fields = [((int(b) & 7) << 13) | int(p) for p, b in zip(power, bins)]
    return [fields[k] | (fields[k + 512] << 16) for k in range(512)]


def l5_surface_words(power):
    return [int(power[k]) | (int(power[k + 256]) << 16) for k in range(256)]


def window_start(t1, offset):
    return (10 * t1 - 256 + offset) % L5_SAMPLES_PER_MS


def mapped_lag(t1, l5_lag):
    return (t1 + (l5_lag - 256 + 5) // 10) % 1024


def window_samples(l5_stream, start):
    return [l5_stream[(start + n) % L5_SAMPLES_PER_MS] for n in range(1024)]


class Combiner:
    """Best and second candidate over the L5 windows of a search."""

    def __init__(self):
        self.best = None
        self.second = None

    @staticmethod
    def near(a, b):
        return circular_distance(a["position"], b["position"], L5_SAMPLES_PER_MS) <= NEAR_L5

    def update(self, candidate):
        if self.best is None or candidate["power"] > self.best["power"]:
            if self.best is not None and not self.near(self.best, candidate):
                self.second = self.best
            self.best = candidate
            if self.second is not None and self.near(self.second, self.best):
                self.second = None
        elif self.second is None or candidate["power"] > self.second["power"]:
            if not self.near(candidate, self.best):
                self.second = candidate

    def candidates(self):
        return [c for c in (self.best, self.second) if c is not None]


# records

def record_words(prn=0, tag=0, status=0, last=1, candidate=0, doppler=0,
                 l1_lag=0, l5_phase=0, l1_power=0, l5_power=0, power=0):
    # epoch fields stay zero, the testbench checks them by rule
    return [
        (prn & 0x3F) | ((tag & 0xF) << 6) | ((status & 0xF) << 10)
        | ((last & 1) << 14) | ((candidate & 1) << 15),
        doppler & 0x1FFFF,
        (l1_lag & 0x3FF) | ((l5_phase & 0x3FFF) << 16),
        (l1_power & 0x1FFF) | ((l5_power & 0x1FFF) << 16),
        power & 0x3FFF,
    ]


def request_words(prn=0, bins=1, l5=False, capture=False, first=0, step=0,
                  threshold=0, offset=0):
    push = (prn & 0x3F) | (((bins - 1) & 7) << 8) | (int(l5) << 12) | (int(capture) << 16)
    doppler = (first & 0xFFFF) | ((step & 0xFFF) << 16)
    return [push, doppler, threshold & 0x1FFF, offset & 0x3FFF]


class Engine:
    """Request-level model: capture, search, L5 confirmation, records."""

    def __init__(self, width, l1_stream, l5_stream):
        if not 14 <= width <= 16:
            raise ValueError("FFT_WIDTH must be 14 to 16")
        self.width = width
        self.l1_stream = list(l1_stream)
        self.l5_stream = list(l5_stream)
        self.snapshot = bytearray(1024)
        self.record_valid = False
        self.code_cache = {}
        self.trace = []
        self.stats = {}

    def half_spectrum(self, band, prn):
        key = (band, prn)
        if key not in self.code_cache:
            if band == "l1":
                self.code_cache[key] = code_half_spectrum(ca_code(prn), 1024, self.width)
            else:
                self.code_cache[key] = code_half_spectrum(l5_pilot_code(prn, 511), 512, self.width)
        return self.code_cache[key]

    def capture(self):
        self.snapshot[0:512] = pack_snapshot(self.l1_stream[:1024])
        self.record_valid = True

    def capture_window(self, start):
        self.snapshot[512:1024] = pack_snapshot(window_samples(self.l5_stream, start))

    def l1_search(self, prn, first, step, bins):
        half_re, half_im = self.half_spectrum("l1", prn)
        record = unpack_snapshot(self.snapshot[0:512])
        surface_power = None
        surface_bin = None
        for b in range(bins):
            frequency = first + b * step
            load = wipeoff(record, doppler_step(frequency, K1), self.width)
            power = correlate(load[0], load[1], half_re, half_im, self.width, self.stats)
            if surface_power is None:
                surface_power = power.copy()
                surface_bin = np.zeros(1024, dtype=np.int64)
            else:
                better = power > surface_power
                surface_power = np.where(better, power, surface_power)
                surface_bin = np.where(better, b, surface_bin)
        return surface_power, surface_bin

    def l5_window(self, prn, frequency, start):
        self.capture_window(start)
        half_re, half_im = self.half_spectrum("l5", prn)
        window = unpack_snapshot(self.snapshot[512:1024])
        load = wipeoff(window, doppler_step(frequency, K5), self.width)
        return correlate(load[0], load[1], half_re, half_im, self.width, self.stats)[:L5_LAGS]

    def run(self, index, words):
        push, doppler, threshold, offset = words
        tag = index % 16
        if (push >> 16) & 1:
            self.capture()
            return [record_words(tag=tag, status=STATUS_CAPTURED)]

        prn = push & 0x3F
        bins = ((push >> 8) & 7) + 1
        confirm = (push >> 12) & 1
        first = sign_extend(doppler, 16)
        step = (doppler >> 16) & 0xFFF
        threshold &= 0x1FFF
        offset = sign_extend(offset, 14)

        if not 1 <= prn <= 32:
            return [record_words(prn=prn, tag=tag, status=STATUS_BAD_REQUEST)]
        if not self.record_valid:
            return [record_words(prn=prn, tag=tag, status=STATUS_NO_RECORD)]

        power, bin_index = self.l1_search(prn, first, step, bins)
        d1, d2 = detect(power)
        frequency = [first + int(bin_index[t]) * step for t in range(1024)]
        detections = [t for t in (d1, d2) if power[t] > threshold]
        trace = {"index": index, "prn": prn, "d1": d1, "d2": d2,
                 "p1": int(power[d1]), "p2": int(power[d2]),
                 "max_power": int(power.max()), "windows": []}
        self.trace.append(trace)

        if not detections:
            return [record_words(prn=prn, tag=tag, status=STATUS_NO_DETECTION,
                                 doppler=frequency[d1], l1_lag=d1, l1_power=int(power[d1]))]

        if not confirm:
            records = []
            for rank, t in enumerate(detections):
                records.append(record_words(
                    prn=prn, tag=tag, status=STATUS_DETECTED,
                    last=int(rank == len(detections) - 1), candidate=rank,
                    doppler=frequency[t], l1_lag=t, l1_power=int(power[t]),
                    power=int(power[t])))
            return records

        combiner = Combiner()
        for t1 in detections:
            start = window_start(t1, offset)
            power5 = self.l5_window(prn, frequency[t1], start)
            trace["windows"].append({"t1": t1, "start": start,
                                     "l5_peak": int(np.argmax(power5)),
                                     "l5_max": int(power5.max())})
            for lag in range(L5_LAGS):
                t = mapped_lag(t1, lag)
                combiner.update({
                    "power": int(power[t]) + int(power5[lag]),
                    "position": (start + lag) % L5_SAMPLES_PER_MS,
                    "l1_lag": t, "l1_power": int(power[t]),
                    "l5_power": int(power5[lag]),
                    "doppler": frequency[t1],
                    "surface_doppler": frequency[t],
                })
        candidates = combiner.candidates()
        trace["candidates"] = candidates
        records = []
        for rank, c in enumerate(candidates):
            records.append(record_words(
                prn=prn, tag=tag, status=STATUS_CONFIRMED,
                last=int(rank == len(candidates) - 1), candidate=rank,
                doppler=c["doppler"], l1_lag=c["l1_lag"], l5_phase=c["position"],
                l1_power=c["l1_power"], l5_power=c["l5_power"], power=c["power"]))
        return records

    def run_all(self, requests):
        results = []
        for index, words in enumerate(requests):
            results.extend(self.run(index, words))
        return results
