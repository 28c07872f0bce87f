#!/usr/bin/env python3
"""Accuracy of the model against the specification's Accuracy table."""

import argparse
import math
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import despreader_model as model  # noqa: E402

SUBBLOCK_SAMPLES = 2 * model.SUBBLOCK_CHIPS
RATE_LIMIT = 1792 * 2.0 ** -16
RATE_BIN = 16 * 2.0 ** -16
RATE_UNIT = RATE_BIN / model.FRACTION_STEPS
DOPPLER_LIMIT = 0.4
NYQUIST = 0.5

# 20 per component for signal and noise, which is the 0 dB of the specification
AMPLITUDE = 20.0 * math.sqrt(2.0)
NOISE = 20.0

RATE_TOLERANCE = 2.0 ** -12
DOPPLER_TOLERANCE = 2.0 ** -14
PHASE_TOLERANCE = 20.0

def doppler_interval(rate_subblock):
    """Doppler of sub-block 0 within the range that keeps every sub-block under Nyquist."""
    sweep = (model.SUBBLOCKS - 1) * rate_subblock
    return max(-DOPPLER_LIMIT, -NYQUIST - sweep), min(DOPPLER_LIMIT, NYQUIST - sweep)


def conditions(low, high, count, seed):
    """(offset, Doppler of sub-block 0, rate per sub-block), range edges first."""
    centred = 15.5 * RATE_LIMIT
    result = [
        (low, 0.0, 0.0),
        (high, 0.0, 0.0),
        (0, DOPPLER_LIMIT, 0.0),
        (high, -DOPPLER_LIMIT, 0.0),
        (0, -centred, RATE_LIMIT),
        (high, centred, -RATE_LIMIT),
        (0, DOPPLER_LIMIT, -RATE_LIMIT),
        (high, -DOPPLER_LIMIT, RATE_LIMIT),
        (low, DOPPLER_LIMIT, -RATE_LIMIT),
        (low, -DOPPLER_LIMIT, 0.0),
    ]
    generator = np.random.default_rng(seed)
    while len(result) < count:
        offset = int(generator.integers(low, high + 1))
        rate = float(generator.uniform(-RATE_LIMIT, RATE_LIMIT))
        result.append((offset, float(generator.uniform(*doppler_interval(rate))), rate))
    return result


def half_bin_conditions(low, high):
    """Noise-free conditions at rates exactly midway between two bins of the rate transform
    (one bin is 16 x 2^-16 cycle per sub-block squared), both signs, near zero, mid-range and at
    the edges of the rate range. Each rate runs at both edges of its Doppler interval and at the
    Doppler nearest 0, each at the lowest and highest code offset."""
    result = []
    for k in (0, -1, 1, -2, 55, -56, 111, -112):
        rate = (k + 0.5) * RATE_BIN
        low_doppler, high_doppler = doppler_interval(rate)
        dopplers = dict.fromkeys((min(max(0.0, low_doppler), high_doppler), low_doppler, high_doppler))
        for doppler in dopplers:
            for offset in (low, high):
                result.append((offset, doppler, rate))
    return result


def run_burst(offset, doppler, rate, amplitude, noise, seed, registers, n_hyp, rate_error):
    code = model.preamble_code(registers.pre_code0, registers.pre_code1)
    spread = model.spreading_code(registers.spread_code)
    burst = model.generate_burst(offset, doppler, rate, amplitude, noise, seed, code, spread)
    real, imag = model.beats_to_samples(burst.beats)

    # estimator steps, with an optional error added to the rate estimate
    correlations = model.bank_correlations(real, imag, code, n_hyp)
    hypothesis = model.best_hypothesis(model.bank_energies(correlations))
    code_offset = model.hypothesis_offset(hypothesis, n_hyp)
    rate_estimate = model.rate_transform(correlations[hypothesis]).peak.estimate + rate_error
    doppler_estimate = model.doppler_transform(correlations[hypothesis], rate_estimate).peak.estimate
    doppler_word = model.record_doppler(doppler_estimate, rate_estimate)
    rate_word = model.record_rate(rate_estimate)

    payload = model.redespread(real, imag, code_offset, doppler_word, rate_word, spread,
                               registers.dead_zone, registers.prompt_limit)
    soft = np.array([complex(*symbol) for symbol in payload.symbols])
    phase = np.degrees(np.angle(soft * np.conj(burst.symbols)))

    # the record refers the Doppler to sample d*, one sample late when d* = d + 1
    return {
        "code_offset": code_offset,
        "rate_error": abs(rate_estimate * RATE_UNIT - rate * SUBBLOCK_SAMPLES ** 2),
        "doppler_error": abs(model.to_signed(doppler_word, 32) * 2.0 ** -32
                             - (doppler + rate * (code_offset - offset))),
        "phase": float(np.max(np.abs(phase))),
    }


def describe(condition):
    offset, doppler, rate = condition
    return f"d {offset}, f {doppler:+.3f}, r {rate / 2.0 ** -16:+.0f} x 2^-16"


def main():
    parser = argparse.ArgumentParser(description="Check the model against the Accuracy table.")
    parser.add_argument("--conditions", type=int, default=40, help="conditions, range edges included")
    parser.add_argument("--seeds", type=int, default=10, help="noisy bursts per condition")
    parser.add_argument("--n-hyp", type=int, default=model.DEFAULT_N_HYP)
    parser.add_argument("--offsets", type=int, nargs=2, metavar=("LOW", "HIGH"),
                        help="offset window, -N_HYP/2 to N_HYP/2 - 1 unless given")
    parser.add_argument("--amplitude", type=float, default=AMPLITUDE, help="complex signal amplitude")
    parser.add_argument("--noise", type=float, default=NOISE, help="noise RMS per component")
    parser.add_argument("--bad-rate", action="store_true",
                        help="add one bin (16 x 2^-16) to every rate estimate; the check must then fail")
    parser.add_argument("--verbose", action="store_true", help="print every condition")
    arguments = parser.parse_args()

    start = time.time()
    rate_error = model.FRACTION_STEPS if arguments.bad_rate else 0
    registers = model.Registers(*model.TEST_PRE_CODE, model.TEST_SPREAD_CODE)
    held = model.Registers(*model.TEST_PRE_CODE, model.TEST_SPREAD_CODE, track=0x00)

    offset_exact = 0
    offset_chip = 0
    rate_errors = []
    doppler_errors = []
    phase_worst = {"late": (0.0, None), "early": (0.0, None), "tracking": (0.0, None)}
    low, high = arguments.offsets or (-arguments.n_hyp // 2, arguments.n_hyp // 2 - 1)
    for index, condition in enumerate(conditions(low, high, arguments.conditions, 1)):
        offset, doppler_subblock, rate_subblock = condition
        doppler, rate = model.signal_parameters(doppler_subblock, rate_subblock)

        # noisy bursts
        for seed in range(arguments.seeds):
            outcome = run_burst(offset, doppler, rate, arguments.amplitude, arguments.noise,
                                1000 * index + seed, registers, arguments.n_hyp, rate_error)
            offset_exact += outcome["code_offset"] == offset
            offset_chip += outcome["code_offset"] in (offset, offset + 1)
            rate_errors.append(outcome["rate_error"])
            doppler_errors.append(outcome["doppler_error"])

        # noise-free bursts, prompt held and with the reset value of TRACK
        fixed = run_burst(offset, doppler, rate, arguments.amplitude, 0.0, 1000 * index,
                          held, arguments.n_hyp, rate_error)["phase"]
        tracking = run_burst(offset, doppler, rate, arguments.amplitude, 0.0, 1000 * index,
                             registers, arguments.n_hyp, rate_error)["phase"]
        side = "early" if offset < 0 else "late"
        if fixed >= phase_worst[side][0]:
            phase_worst[side] = (fixed, condition)
        if tracking >= phase_worst["tracking"][0]:
            phase_worst["tracking"] = (tracking, condition)

        if arguments.verbose:
            recent = slice(-arguments.seeds, None)
            print(f"{describe(condition):36s} rate {max(rate_errors[recent]) / RATE_TOLERANCE:5.2f} "
                  f"Doppler {max(doppler_errors[recent]) / DOPPLER_TOLERANCE:5.2f} of tolerance, "
                  f"phase {fixed:6.2f} deg held, {tracking:6.2f} deg with TRACK 0x22")

    # noise-free bursts at exact half-bin rates, where a whole-bin rate would be worst
    half_bin_rate = (0.0, None)
    half_bin_phase = (0.0, None)
    for index, condition in enumerate(half_bin_conditions(low, high)):
        offset, doppler_subblock, rate_subblock = condition
        doppler, rate = model.signal_parameters(doppler_subblock, rate_subblock)
        outcome = run_burst(offset, doppler, rate, arguments.amplitude, 0.0, 5000 + index,
                            held, arguments.n_hyp, rate_error)
        if outcome["rate_error"] >= half_bin_rate[0]:
            half_bin_rate = (outcome["rate_error"], condition)
        if outcome["phase"] >= half_bin_phase[0]:
            half_bin_phase = (outcome["phase"], condition)
        if arguments.verbose:
            print(f"{describe(condition):36s} half bin: rate {outcome['rate_error'] / RATE_TOLERANCE:5.2f} "
                  f"of tolerance, phase {outcome['phase']:6.2f} deg held")

    noisy = len(rate_errors)
    rate_errors = np.array(rate_errors)
    doppler_errors = np.array(doppler_errors)
    rate_rms = float(np.sqrt(np.mean(rate_errors ** 2)))
    doppler_rms = float(np.sqrt(np.mean(doppler_errors ** 2)))
    unit = 2.0 ** -16

    # name, tolerance, measured, passed, checked
    rows = [
        ("code offset, d* = d or d + 1", "exact", f"{noisy - offset_chip} of {noisy} off",
         offset_chip == noisy, True),
        ("code offset, d* = d", "exact", f"{noisy - offset_exact} of {noisy} off", offset_exact == noisy, False),
        ("Doppler rate, RMS", "16 x 2^-16", f"{rate_rms / unit:.2f} x 2^-16", rate_rms <= RATE_TOLERANCE, True),
        ("Doppler rate, worst", "16 x 2^-16", f"{rate_errors.max() / unit:.2f} x 2^-16",
         rate_errors.max() <= RATE_TOLERANCE, False),
        ("Doppler rate, beyond tolerance", "", f"{np.mean(rate_errors > RATE_TOLERANCE):.1%} of bursts", True, False),
        ("Doppler at first chip, RMS", "2 x 2^-15", f"{doppler_rms / 2.0 ** -15:.3f} x 2^-15",
         doppler_rms <= DOPPLER_TOLERANCE, True),
        ("Doppler at first chip, worst", "2 x 2^-15", f"{doppler_errors.max() / 2.0 ** -15:.3f} x 2^-15",
         doppler_errors.max() <= DOPPLER_TOLERANCE, False),
        ("Doppler at first chip, beyond tolerance", "",
         f"{np.mean(doppler_errors > DOPPLER_TOLERANCE):.1%} of bursts", True, False),
        ("residual phase, noise-free, d >= 0", "20 deg", f"{phase_worst['late'][0]:.2f} deg",
         phase_worst["late"][0] <= PHASE_TOLERANCE, True),
        ("residual phase, noise-free, d < 0", "20 deg",
         f"{phase_worst['early'][0]:.2f} deg" if low < 0 else "no bursts",
         phase_worst["early"][0] <= PHASE_TOLERANCE, low < 0),
        ("half-bin rates, noise-free, rate error", "16 x 2^-16", f"{half_bin_rate[0] / unit:.2f} x 2^-16",
         half_bin_rate[0] <= RATE_TOLERANCE, True),
        ("half-bin rates, noise-free, residual phase", "20 deg", f"{half_bin_phase[0]:.2f} deg",
         half_bin_phase[0] <= PHASE_TOLERANCE, True),
        ("residual phase, noise-free, TRACK 0x22", "20 deg", f"{phase_worst['tracking'][0]:.2f} deg",
         phase_worst["tracking"][0] <= PHASE_TOLERANCE, False),
    ]

    print(f"amplitude {arguments.amplitude:.2f}, noise {arguments.noise:g} RMS per component, "
          f"N_HYP {arguments.n_hyp}, offsets {low} to {high}, {arguments.conditions} conditions, {noisy} noisy bursts"
          + (", rate estimate one bin off" if arguments.bad_rate else ""))
    print(f"{'figure':42s} {'tolerance':>10s} {'measured':>20s}  result")
    failed = False
    for name, tolerance, measured, passed, checked in rows:
        verdict = ("pass" if passed else "FAIL") if checked else ("" if passed else "miss, not checked")
        failed |= checked and not passed
        print(f"{name:42s} {tolerance:>10s} {measured:>20s}  {verdict}")
    for side in ("late", "early", "tracking"):
        if phase_worst[side][1] is not None:
            print(f"worst phase ({side}) at {describe(phase_worst[side][1])}")
    print(f"worst half-bin rate error at {describe(half_bin_rate[1])}, "
          f"worst half-bin phase at {describe(half_bin_phase[1])}")
    print(f"run time {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
