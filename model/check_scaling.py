"""Detection with the specified scaling at each FFT_WIDTH, against a floating-point correlator."""

import argparse
import sys

import numpy as np

import signals
import yamba_model as model


def fixed_point_chain(load_re, load_im, half_re, half_im, width):
    x_re, x_im = model.forward_transform(load_re, load_im, width)
    g_re, g_im = model.conjugate_code(half_re, half_im)
    g_re = g_re[model.BITREV]
    g_im = g_im[model.BITREV]
    shift = width - 8
    p_re = model.rnd(x_re * g_re - x_im * g_im, shift)
    p_im = model.rnd(x_re * g_im + x_im * g_re, shift)
    limit = 1 << (width - 2)
    clamped = int(np.sum((p_re < -limit) | (p_re >= limit)) + np.sum((p_im < -limit) | (p_im >= limit)))
    y_re, y_im = model.inverse_transform(model.clamp(p_re, width), model.clamp(p_im, width), width)
    raw = y_re * y_re + y_im * y_im
    power = model.lag_power(y_re, y_im, width)
    return power, raw, clamped, int(max(np.abs(x_re).max(), np.abs(x_im).max()))


def float_chain(load_re, load_im, chips, count):
    code = np.zeros(1024)
    code[:count] = 1.0 - 2.0 * np.array(model.code_samples(chips, count), dtype=np.float64)
    spectrum = np.fft.fft(load_re + 1j * load_im) * np.conj(np.fft.fft(code))
    return np.abs(np.fft.ifft(spectrum)) ** 2


def peak_to_floor(power, peak, period, exclude):
    mask = np.ones(len(power), dtype=bool)
    for d in range(-exclude, exclude + 1):
        mask[(peak + d) % period] = False
    floor = float(np.mean(power[mask]))
    return float(power[peak]) / floor if floor > 0 else float("inf"), floor


def trial(width, snr_db, rng, bins=5, step=500):
    prn = int(rng.integers(1, 33))
    doppler = float(rng.uniform(-5000.0, 5000.0))
    phase = int(rng.integers(0, 1024))
    satellite = {"prn": prn, "doppler": doppler, "phase": phase,
                 "amplitude": signals.snr_amplitude(snr_db)}
    l1, l5 = signals.streams([satellite], rng)
    engine = model.Engine(width, l1, l5)
    engine.capture()

    first = int(round(doppler / step)) * step - (bins // 2) * step
    power, bin_index = engine.l1_search(prn, first, step, bins)
    d1, d2 = model.detect(power)
    found = first + int(bin_index[d1]) * step
    l1_ok = model.circular_distance(d1, phase, 1024) <= 1 and abs(found - doppler) < 0.6 * step

    # float reference at the nearest bin
    record = model.unpack_snapshot(engine.snapshot[0:512])
    frequency = first + int(round((doppler - first) / step)) * step
    load_re, load_im = model.wipeoff(record, model.doppler_step(frequency, model.K1), width)
    half_re, half_im = engine.half_spectrum("l1", prn)
    fixed, raw, clamped, x_peak = fixed_point_chain(load_re, load_im, half_re, half_im, width)
    ideal = float_chain(load_re.astype(float), load_im.astype(float), model.ca_code(prn), 1024)
    ratio_fixed, floor_fixed = peak_to_floor(fixed.astype(float), phase, 1024, 2)
    ratio_raw, _ = peak_to_floor(raw.astype(float), phase, 1024, 2)
    ratio_ideal, _ = peak_to_floor(ideal, phase, 1024, 2)

    # l5 window at the detection
    start = model.window_start(d1, 0)
    window = model.window_samples(l5, start)
    f_b = first + int(bin_index[d1]) * step
    load5 = model.wipeoff(window, model.doppler_step(f_b, model.K5), width)
    half5 = engine.half_spectrum("l5", prn)
    fixed5, raw5, clamped5, _ = fixed_point_chain(load5[0], load5[1], half5[0], half5[1], width)
    power5 = fixed5[:512]
    true_l5 = (10 * phase - start) % 10240
    ideal5 = float_chain(load5[0].astype(float), load5[1].astype(float),
                         model.l5_pilot_code(prn, 511), 512)[:512]
    ratio5_fixed = ratio5_ideal = float("nan")
    if 0 <= true_l5 < 512:
        ratio5_fixed, _ = peak_to_floor(power5.astype(float), true_l5, 512, 2)
        ratio5_ideal, _ = peak_to_floor(ideal5, true_l5, 512, 2)

    combiner = model.Combiner()
    for lag in range(512):
        t = model.mapped_lag(d1, lag)
        combiner.update({"power": int(power[t]) + int(power5[lag]),
                         "position": (start + lag) % 10240})
    position = combiner.best["position"]
    l5_ok = model.circular_distance(position, 10 * phase, 10240) <= 1

    return {
        "l1_ok": l1_ok, "l5_ok": l5_ok,
        "peak": int(power[d1]), "floor": floor_fixed, "second": int(power[d2]),
        "ratio_fixed": ratio_fixed, "ratio_raw": ratio_raw, "ratio_ideal": ratio_ideal,
        "ratio5_fixed": ratio5_fixed, "ratio5_ideal": ratio5_ideal,
        "peak5": int(power5.max()),
        "saturated": int(np.sum(power == model.POWER_MAX)),
        "clamped": clamped + clamped5, "x_peak": x_peak,
    }


def summary(width, snr_db, trials, seed):
    rng = np.random.default_rng(seed)
    rows = [trial(width, snr_db, rng) for _ in range(trials)]

    def mean(key):
        values = [r[key] for r in rows if np.isfinite(r[key])]
        return float(np.mean(values)) if values else float("nan")

    return {
        "width": width, "snr": snr_db, "trials": trials,
        "l1_ok": sum(r["l1_ok"] for r in rows), "l5_ok": sum(r["l5_ok"] for r in rows),
        "peak": mean("peak"), "floor": mean("floor"), "second": mean("second"),
        "peak5": mean("peak5"),
        "loss_db": 10 * np.log10(mean("ratio_ideal") / mean("ratio_fixed")),
        "loss_raw_db": 10 * np.log10(mean("ratio_ideal") / mean("ratio_raw")),
        "loss5_db": 10 * np.log10(mean("ratio5_ideal") / mean("ratio5_fixed")),
        "saturated": sum(r["saturated"] for r in rows),
        "clamped": sum(r["clamped"] for r in rows),
        "x_peak": max(r["x_peak"] for r in rows),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--snr", type=float, nargs="+", default=[-5.0, -10.0, -12.0, -15.0])
    parser.add_argument("--widths", type=int, nargs="+", default=[14, 15, 16])
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    lines = ["width  snr_db  l1_ok  l5_ok  peak  floor  second  peak5  loss_db  loss_raw_db  loss5_db  saturated  clamped  x_peak"]
    for width in args.widths:
        for snr_db in args.snr:
            s = summary(width, snr_db, args.trials, seed=1000 + int(-snr_db * 10))
            lines.append("{width:5d}  {snr:6.1f}  {l1_ok:2d}/{trials:<2d}  {l5_ok:2d}/{trials:<2d}  "
                         "{peak:6.0f}  {floor:5.1f}  {second:6.1f}  {peak5:5.0f}  {loss_db:7.2f}  "
                         "{loss_raw_db:11.2f}  {loss5_db:8.2f}  {saturated:9d}  {clamped:7d}  {x_peak:6d}".format(**s))
            print(lines[-1], flush=True)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
