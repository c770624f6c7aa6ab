#!/usr/bin/env python3
"""Self-test of the model: codes, transforms, rules and a strong detection.

With --broken the detection test receives a carrier of the wrong sign, and the run must
fail. A normal run also starts itself with --broken and fails unless that run fails.
"""

import argparse
import os
import subprocess
import sys

import numpy as np

import signals
import yamba_model as model

# first ten chips in octal, IS-GPS-200 table 3-Ia
CA_FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133,
                  6: 0o1455, 7: 0o1131, 8: 0o1454, 9: 0o1626, 10: 0o1504}

# a stage rounds each part by at most half an LSB and later stages never enlarge that
# error, so ten stages stay within 10 * sqrt(2) / 2 in complex magnitude
ROUNDING_BOUND = 10 * np.sqrt(2) / 2

failures = []


def check(condition, text):
    print("{}  {}".format("ok  " if condition else "FAIL", text))
    if not condition:
        failures.append(text)


def first_ten(chips):
    value = 0
    for bit in chips[:10]:
        value = (value << 1) | bit
    return value


def test_codes():
    for prn, octal in CA_FIRST_CHIPS.items():
        chips = model.ca_code(prn)
        check(first_ten(chips) == octal,
              "C/A PRN {} first chips {:o} (expected {:o})".format(prn, first_ten(chips), octal))
    check(sum(model.ca_code(1)) == 512, "C/A PRN 1 has 512 ones")

    code = 1 - 2 * np.array(model.l5_pilot_code(1), dtype=np.int64)
    spectrum = np.fft.fft(code)
    correlation = np.real(np.fft.ifft(spectrum * np.conj(spectrum)))
    sidelobe = np.max(np.abs(correlation[1:]))
    check(len(code) == 10230 and abs(correlation[0] - 10230) < 1e-6 and sidelobe < 600,
          "L5 pilot PRN 1 autocorrelation sidelobe {:.0f} of 10230".format(sidelobe))
    other = 1 - 2 * np.array(model.l5_pilot_code(2), dtype=np.int64)
    cross = np.max(np.abs(np.real(np.fft.ifft(spectrum * np.conj(np.fft.fft(other))))))
    check(cross < 600, "L5 pilot PRN 1 and 2 cross-correlation {:.0f}".format(cross))


def test_constants():
    check(model.K1 == round(2 ** 48 / 1.024e6), "K1 = 2^48 / 1.024 MHz")
    check(model.K5 == round(2 ** 48 * 115 / (154 * 10.24e6)), "K5 = 2^48 * 115 / (154 * 10.24 MHz)")
    check(model.doppler_step(-1, model.K1) == (2 ** 32 - 4194), "step of -1 Hz wraps")
    check(model.COS64[0] == 31 and model.COS64[8] == 22 and model.COS64[16] == 0
          and model.COS64[32] == -31, "wipe-off table")
    check(model.decode_sample(0b0011) == (1, -3) and model.decode_sample(0b1100) == (-3, 1),
          "sample decode")
    check(model.pack_snapshot([1, 2, 3, 4]) == bytes([0x21, 0x43]), "snapshot packing")
    check(model.mapped_lag(10, 0) == 1008 and model.mapped_lag(1015, 511) == 17
          and model.mapped_lag(100, 255) == 100 and model.mapped_lag(100, 251) == 100
          and model.mapped_lag(100, 250) == 99, "L5 to L1 lag mapping")
    check(model.window_start(25, 0) == 10234 and model.window_start(0, -8192) == 1792,
          "window start")


def test_transforms(rng):
    for width in (14, 15, 16):
        limit = 132 << (width - 9)
        re = rng.integers(-limit, limit + 1, 1024)
        im = rng.integers(-limit, limit + 1, 1024)
        x_re, x_im = model.forward_transform(re, im, width)
        scalar = model.forward_transform_scalar(re, im, width)
        check(list(x_re) == scalar[0] and list(x_im) == scalar[1],
              "W={} forward transform equals the butterfly-by-butterfly reference".format(width))

        exact = np.fft.fft(re + 1j * im) / 1024
        fixed = (x_re + 1j * x_im)[model.BITREV]
        error = np.max(np.abs(fixed - exact))
        check(error < ROUNDING_BOUND,
              "W={} forward transform within {:.2f} LSB of numpy".format(width, error))

        y_re, y_im = model.inverse_transform(x_re, x_im, width)
        scalar = model.inverse_transform_scalar(x_re, x_im, width)
        check(list(y_re) == scalar[0] and list(y_im) == scalar[1],
              "W={} inverse transform equals the butterfly-by-butterfly reference".format(width))
        exact = np.fft.ifft(fixed)
        error = np.max(np.abs((y_re + 1j * y_im) - exact))
        check(error < ROUNDING_BOUND,
              "W={} inverse transform within {:.2f} LSB of numpy".format(width, error))

        round_trip = np.max(np.abs((y_re + 1j * y_im) - (re + 1j * im) / 1024))
        check(round_trip < 2 * ROUNDING_BOUND,
              "W={} round trip within {:.2f} LSB of x / 1024".format(width, round_trip))


def test_rules():
    power = np.zeros(1024, dtype=np.int64)
    power[[5, 20, 40, 1000, 1003]] = [100, 100, 90, 95, 99]
    check(model.detect(power) == (5, 1000), "detection ties go to the lower lag, d2 beyond 26 lags")

    combiner = model.Combiner()
    for power_value, position in ((10, 100), (12, 101), (11, 200), (13, 199), (9, 10239), (14, 1)):
        combiner.update({"power": power_value, "position": position})
    best, second = combiner.best, combiner.second
    check(best["position"] == 1 and second["position"] == 199,
          "combiner keeps the best and a second that is not near it")

    combiner = model.Combiner()
    for power_value, position in ((20, 600), (15, 603), (30, 601)):
        combiner.update({"power": power_value, "position": position})
    check(combiner.best["position"] == 601 and combiner.second is None,
          "a new best empties a near second")

    words = model.record_words(prn=33, tag=15, status=8, last=1, candidate=1, doppler=-32768,
                               l1_lag=1023, l5_phase=10239, l1_power=8191, l5_power=8191,
                               power=16382)
    check(words == [0x0000E3E1, 0x00018000, 0x27FF03FF, 0x1FFF1FFF, 0x00003FFE], "record layout")


def test_detection(broken):
    rng = np.random.default_rng(11)
    doppler = 2300.0
    sat = {"prn": 7, "doppler": -doppler if broken else doppler, "phase": 613,
           "amplitude": signals.snr_amplitude(-8.0), "carrier_phase": 0.7,
           "l5_carrier_phase": 2.1}
    l1, l5 = signals.streams([sat], rng)
    for width in (14, 16):
        engine = model.Engine(width, l1, l5)
        requests = [model.request_words(capture=True),
                    model.request_words(prn=7, bins=4, l5=True, first=1500, step=500, threshold=300)]
        records = engine.run_all(requests)
        status = (records[1][0] >> 10) & 0xF
        lag = records[1][2] & 0x3FF
        phase = (records[1][2] >> 16) & 0x3FFF
        frequency = model.sign_extend(records[1][1], 17)
        check(status == model.STATUS_CONFIRMED and lag == 613 and phase == 6130 and frequency == 2500,
              "W={} strong signal: status {}, lag {}, L5 phase {}, Doppler {}".format(
                  width, status, lag, phase, frequency))


def test_self_test():
    result = subprocess.run([sys.executable, os.path.abspath(__file__), "--broken"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    check(result.returncode != 0, "the self-test fails on a broken input")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", action="store_true", help="feed a carrier of the wrong sign")
    args = parser.parse_args()

    rng = np.random.default_rng(5)
    test_codes()
    test_constants()
    test_transforms(rng)
    test_rules()
    test_detection(args.broken)
    if not args.broken:
        test_self_test()

    print("{} failure(s)".format(len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
