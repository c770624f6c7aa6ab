"""Synthetic two-bit sample streams that repeat every millisecond."""

import numpy as np

import yamba_model as model

L1_RATE = 1.024e6
L5_RATE = 10.24e6
L5_CARRIER_RATIO = 115.0 / 154.0


def snr_amplitude(snr_db):
    # noise has unit variance per part, so its complex power is 2
    return float(np.sqrt(2.0 * 10.0 ** (snr_db / 10.0)))


def chip_signs(chips):
    return 1.0 - 2.0 * np.array(chips, dtype=np.float64)


def l1_signal(satellite, count=1024):
    """Complex baseband of one satellite at L1 counts 0 to count - 1."""
    n = np.arange(count, dtype=np.float64)
    delay = (n - satellite["phase"]) % 1024.0
    chips = np.floor(delay * 1023.0 / 1024.0).astype(np.int64) % 1023
    code = chip_signs(model.ca_code(satellite["prn"]))[chips]
    carrier = np.exp(1j * (2.0 * np.pi * satellite["doppler"] * n / L1_RATE
                           + satellite.get("carrier_phase", 0.0)))
    return satellite["amplitude"] * code * carrier


def l5_signal(satellite, count=10240):
    """Complex baseband at L5 counts 0 to count - 1, code epoch at 10 * phase + delay."""
    n = np.arange(count, dtype=np.float64)
    epoch = 10.0 * satellite["phase"] + satellite.get("l5_delay", 0.0)
    delay = (n - epoch) % 10240.0
    chips = np.floor(delay * 10230.0 / 10240.0).astype(np.int64) % 10230
    code = chip_signs(model.l5_pilot_code(satellite["prn"]))[chips]
    frequency = satellite["doppler"] * L5_CARRIER_RATIO
    carrier = np.exp(1j * (2.0 * np.pi * frequency * n / L5_RATE
                           + satellite.get("l5_carrier_phase", 0.0)))
    amplitude = satellite.get("l5_amplitude", satellite["amplitude"])
    return amplitude * code * carrier


def tone(frequency, rate, count, amplitude, phase=0.0):
    n = np.arange(count, dtype=np.float64)
    return amplitude * np.exp(1j * (2.0 * np.pi * frequency * n / rate + phase))


def quantize(values, threshold=1.0):
    """Two-bit sign and magnitude per part, nibble {I[1:0], Q[1:0]}."""
    def pair(part):
        sign = (part < 0).astype(np.int64)
        magnitude = (np.abs(part) > threshold).astype(np.int64)
        return (sign << 1) | magnitude
    return list((pair(values.real) << 2) | pair(values.imag))


def noise(rng, count, sigma=1.0):
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def streams(satellites, rng, noise_sigma=1.0, threshold=1.0):
    """L1 (1024) and L5 (10240) sample nibbles of a set of satellites."""
    l1 = noise(rng, 1024, noise_sigma)
    l5 = noise(rng, 10240, noise_sigma)
    for satellite in satellites:
        l1 = l1 + l1_signal(satellite)
        if satellite.get("l5", True):
            l5 = l5 + l5_signal(satellite)
    return quantize(l1, threshold), quantize(l5, threshold)


def random_stream(rng, count):
    return [int(v) for v in rng.integers(0, 16, count)]
