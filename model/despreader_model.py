#!/usr/bin/env python3
"""Bit-exact reference model of the burst despreader, with a burst generator."""

import argparse
import math
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

SAMPLES = 6144
BEATS = 3072
PREAMBLE_CHIPS = 1024
CODE_CHIPS = 64
SUBBLOCK_CHIPS = 32
SUBBLOCKS = 32
LAGS = 16
FFT_POINTS = 256
FFT_PASSES = 8
SYMBOLS = 128
SPREAD_CHIPS = 16
DEFAULT_N_HYP = 8
TRACK_RESET = 0x22

# test codes: a 63-chip m-sequence (x^6 + x^5 + 1) with one chip added, and a
# balanced 16-chip code with aperiodic sidelobes of at most 3
TEST_PRE_CODE = (0xE2F28C20, 0x7EACDDA4)
TEST_SPREAD_CODE = 0x06B7
MASK32 = 0xFFFFFFFF

# The fine offset is found in 32nds of a bin, so e_r counts 2^-17 and e_f
# 2^-13. In 16ths the rate's rounding alone could leave a whole 2^-16, which is
# the specification's 20 degrees of payload phase.
FRACTION_STEPS = 32

# e_f is the Doppler at sample 31 of the preamble, so the Doppler at the first
# chip is lower by 31 R_rec = 31 x 8 e_r.
DOPPLER_REFERENCE_FACTOR = 31 * 8

COSINE = [math.floor(16384 * math.cos(2 * math.pi * p / 1024) + 0.5) for p in range(1024)]
SINE = [math.floor(16384 * math.sin(2 * math.pi * p / 1024) + 0.5) for p in range(1024)]
COSINE_ARRAY = np.array(COSINE, dtype=np.int64)
SINE_ARRAY = np.array(SINE, dtype=np.int64)


@dataclass
class Registers:
    pre_code0: int
    pre_code1: int
    spread_code: int
    track: int = TRACK_RESET
    threshold: int = 0

    @property
    def dead_zone(self):
        return self.track & 0x7

    @property
    def prompt_limit(self):
        return (self.track >> 4) & 0x3


# Word helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_pair(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def saturate16(value):
    return max(-32768, min(32767, value))


# Shared rotation

def phase_index(theta):
    return ((theta + (1 << 21)) >> 22) & 1023


def rotate(pair, theta, shift):
    real, imag = pair
    index = phase_index(theta & MASK32)
    cosine = COSINE[index]
    sine = SINE[index]
    half = 1 << (shift - 1)
    return ((real * cosine + imag * sine + half) >> shift,
            (imag * cosine - real * sine + half) >> shift)


# Codes and samples

def preamble_code(pre_code0, pre_code1):
    bits = ((pre_code1 & MASK32) << 32) | (pre_code0 & MASK32)
    return [1 - 2 * ((bits >> chip) & 1) for chip in range(CODE_CHIPS)]


def spreading_code(spread_code):
    return [1 - 2 * ((spread_code >> chip) & 1) for chip in range(SPREAD_CHIPS)]


def beats_to_samples(beats):
    words = np.asarray(beats, dtype=np.int64)
    fields = [(words >> shift) & 0xFF for shift in (0, 8, 16, 24)]
    fields = [np.where(field >= 128, field - 256, field) for field in fields]
    real = np.empty(2 * len(words), dtype=np.int64)
    imag = np.empty(2 * len(words), dtype=np.int64)
    real[0::2] = fields[0]
    imag[0::2] = fields[1]
    real[1::2] = fields[2]
    imag[1::2] = fields[3]
    return real, imag


def samples_to_beats(real, imag):
    real = np.asarray(real, dtype=np.int64) & 0xFF
    imag = np.asarray(imag, dtype=np.int64) & 0xFF
    words = real[0::2] | (imag[0::2] << 8) | (real[1::2] << 16) | (imag[1::2] << 24)
    return [int(word) for word in words]


def take_samples(real, imag, indices):
    """Samples at the given indices, zero outside words 0 to 3,071."""
    indices = np.asarray(indices, dtype=np.int64)
    inside = (indices >= 0) & (indices < len(real))
    clipped = np.where(inside, indices, 0)
    return np.where(inside, real[clipped], 0), np.where(inside, imag[clipped], 0)


# Despreader bank

def hypothesis_offset(hypothesis, n_hyp=DEFAULT_N_HYP):
    return hypothesis - n_hyp // 2


def bank_correlations(real, imag, code, n_hyp=DEFAULT_N_HYP):
    """P[h][k] as (I, Q) for every hypothesis h and sub-block k."""
    chips = np.arange(PREAMBLE_CHIPS)
    chip_values = np.array(code, dtype=np.int64)[chips % CODE_CHIPS]
    correlations = []
    for hypothesis in range(n_hyp):
        offset = hypothesis_offset(hypothesis, n_hyp)
        sample_real, sample_imag = take_samples(real, imag, 2 * chips + offset)
        sums_real = (chip_values * sample_real).reshape(SUBBLOCKS, SUBBLOCK_CHIPS).sum(axis=1)
        sums_imag = (chip_values * sample_imag).reshape(SUBBLOCKS, SUBBLOCK_CHIPS).sum(axis=1)
        row = [(int(i), int(q)) for i, q in zip(sums_real, sums_imag)]
        # A negative offset misses the first chips, so its first sub-block is dumped as zero
        if offset < 0:
            row[0] = (0, 0)
        correlations.append(row)
    return correlations


def bank_energies(correlations):
    return [sum(i * i + q * q for i, q in row) for row in correlations]


def best_hypothesis(energies):
    best = 0
    for hypothesis in range(1, len(energies)):
        if energies[hypothesis] > energies[best]:
            best = hypothesis
    return best


def bank_memory_words(correlations):
    """Contents of macro K: word 32 h + k holds {Q, I} of P[h][k]."""
    return [pack_pair(i, q) for row in correlations for i, q in row]


# Estimator

def lag_products(correlations):
    products = []
    for k in range(LAGS):
        early_real, early_imag = correlations[k]
        late_real, late_imag = correlations[k + LAGS]
        products.append((late_real * early_real + late_imag * early_imag,
                         late_imag * early_real - late_real * early_imag))
    return products


def normalization_shift(values, bits):
    largest = max(max(abs(real), abs(imag)) for real, imag in values)
    return max(0, largest.bit_length() - bits)


def normalize(values, shift):
    return [(real >> shift, imag >> shift) for real, imag in values]


def fft_input(values):
    memory = [(0, 0)] * FFT_POINTS
    for k, value in enumerate(values):
        memory[bit_reverse(k)] = value
    return memory


def fft_passes(memory):
    """Output of each of the eight passes; the last is the spectrum."""
    outputs = []
    current = list(memory)
    for stage in range(FFT_PASSES):
        span = 1 << stage
        result = list(current)
        for group in range(0, FFT_POINTS, 2 * span):
            for j in range(span):
                upper = current[group + j]
                lower = rotate(current[group + j + span], j << (31 - stage), 14)
                result[group + j] = (saturate16(upper[0] + lower[0]), saturate16(upper[1] + lower[1]))
                result[group + j + span] = (saturate16(upper[0] - lower[0]), saturate16(upper[1] - lower[1]))
        outputs.append(result)
        current = result
    return outputs


@dataclass
class Peak:
    magnitudes: list
    bin: int
    left: int
    centre: int
    right: int
    fraction: int
    estimate: int


def peak_search(spectrum):
    magnitudes = [real * real + imag * imag for real, imag in spectrum]
    best = 0
    for m in range(1, FFT_POINTS):
        if magnitudes[m] > magnitudes[best]:
            best = m
    left = magnitudes[(best - 1) % FFT_POINTS]
    centre = magnitudes[best]
    right = magnitudes[(best + 1) % FFT_POINTS]
    denominator = 2 * centre - left - right
    numerator = right - left
    half = FRACTION_STEPS // 2
    if denominator == 0:
        fraction = 0
    else:
        step = min(half, (FRACTION_STEPS * abs(numerator) + denominator) // (2 * denominator))
        fraction = step if numerator > 0 else -step if numerator < 0 else 0
    signed_bin = best if best < FFT_POINTS // 2 else best - FFT_POINTS
    return Peak(magnitudes, best, left, centre, right, fraction, FRACTION_STEPS * signed_bin + fraction)


@dataclass
class Transform:
    values: list
    shift: int
    memory: list
    passes: list
    peak: Peak


def transform(values, bits):
    shift = normalization_shift(values, bits)
    memory = fft_input(normalize(values, shift))
    passes = fft_passes(memory)
    return Transform(values, shift, memory, passes, peak_search(passes[-1]))


def rate_transform(correlations):
    return transform(lag_products(correlations), 10)


def dechirp_phases(rate_estimate):
    phases = []
    theta = 0
    step = (rate_estimate << 14) & MASK32
    for _ in range(SUBBLOCKS):
        phases.append(theta)
        theta = (theta + step) & MASK32
        step = (step + (rate_estimate << 15)) & MASK32
    return phases


def dechirp(correlations, rate_estimate):
    return [rotate(pair, theta, 14) for pair, theta in zip(correlations, dechirp_phases(rate_estimate))]


def doppler_transform(correlations, rate_estimate):
    return transform(dechirp(correlations, rate_estimate), 9)


def record_rate(rate_estimate):
    return (8 * rate_estimate) & MASK32


def record_doppler(doppler_estimate, rate_estimate):
    return ((doppler_estimate << 13) - DOPPLER_REFERENCE_FACTOR * rate_estimate) & MASK32


# Re-despreader

def carrier_phase(n_prime, doppler, rate):
    """theta(n') modulo 2^32; doppler and rate are record words."""
    rate = to_signed(rate, 32)
    return (doppler * n_prime + (rate * n_prime * n_prime) // 2) & MASK32


def first_payload_sample(code_offset):
    return 2 * PREAMBLE_CHIPS + code_offset - 1


@dataclass
class Redespread:
    first_sample: int
    last_sample: int
    phases: list
    rotated: list
    positions: list
    early: list
    prompt: list
    late: list
    early_energy: list
    late_energy: list
    moves: list
    symbols: list

    def sample_sequence(self):
        """(sample index, phase index) for every sample through the rotator, in order."""
        return [(self.first_sample + offset, phase_index(theta))
                for offset, theta in enumerate(self.phases[:self.last_sample - self.first_sample + 1])]


def redespread(real, imag, code_offset, doppler, rate, spread, dead_zone, prompt_limit):
    first = first_payload_sample(code_offset)
    span = 2 * (BEATS - 1) + code_offset + prompt_limit + 1 - first + 1

    # phase accumulator, one sample per step
    signed_rate = to_signed(rate, 32)
    n_prime = first - code_offset
    theta = carrier_phase(n_prime, doppler, rate)
    step = (doppler + signed_rate * n_prime + signed_rate // 2) & MASK32
    phases = []
    for _ in range(span):
        phases.append(theta)
        theta = (theta + step) & MASK32
        step = (step + signed_rate) & MASK32

    # rotator
    sample_real, sample_imag = take_samples(real, imag, np.arange(first, first + span))
    indices = np.array([phase_index(theta) for theta in phases], dtype=np.int64)
    cosine = COSINE_ARRAY[indices]
    sine = SINE_ARRAY[indices]
    rotated_real = (sample_real * cosine + sample_imag * sine + 128) >> 8
    rotated_imag = (sample_imag * cosine - sample_real * sine + 128) >> 8

    # correlators and timing loop
    chips = np.array(spread, dtype=np.int64)
    positions = [0, 0]
    early, prompt, late, early_energy, late_energy, moves, symbols = [], [], [], [], [], [], []
    for m in range(SYMBOLS):
        centre = 2 * (PREAMBLE_CHIPS + SPREAD_CHIPS * m + np.arange(SPREAD_CHIPS)) + code_offset + positions[m] - first
        sums = []
        for arm in (-1, 0, 1):
            real_sum = int((chips * rotated_real[centre + arm]).sum())
            imag_sum = int((chips * rotated_imag[centre + arm]).sum())
            sums.append((real_sum, imag_sum))
        early.append(sums[0])
        prompt.append(sums[1])
        late.append(sums[2])
        symbols.append((sums[1][0] >> 3, sums[1][1] >> 3))
        energy_early = (sums[0][0] >> 3) ** 2 + (sums[0][1] >> 3) ** 2
        energy_late = (sums[2][0] >> 3) ** 2 + (sums[2][1] >> 3) ** 2
        early_energy.append(energy_early)
        late_energy.append(energy_late)
        margin = (energy_late + energy_early) >> dead_zone
        if energy_late - energy_early > margin:
            move = 1
        elif energy_early - energy_late > margin:
            move = -1
        else:
            move = 0
        moves.append(move)
        if m + 2 < SYMBOLS:
            positions.append(max(-prompt_limit, min(prompt_limit, positions[m] + move)))

    last = 2 * (BEATS - 1) + code_offset + positions[-1] + 1
    rotated = list(zip(rotated_real.tolist(), rotated_imag.tolist()))
    return Redespread(first, last, phases, rotated, positions, early, prompt, late,
                      early_energy, late_energy, moves, symbols)


# Whole burst

@dataclass
class BurstResult:
    n_hyp: int
    registers: Registers
    burst_number: int
    real: np.ndarray
    imag: np.ndarray
    correlations: list
    energies: list
    hypothesis: int
    code_offset: int
    rate: Transform
    dechirped: list
    doppler: Transform
    doppler_word: int
    rate_word: int
    weak: bool
    redespread: Redespread
    packet: list


def record_header(burst_number, hypothesis, code_offset, weak, error=0):
    return (((burst_number & 0xFF) << 24) | ((error & 1) << 21) | ((1 if weak else 0) << 20)
            | ((hypothesis & 0xFFF) << 8) | (code_offset & 0xFF))


def process_burst(beats, registers, burst_number=0, n_hyp=DEFAULT_N_HYP):
    if n_hyp < 8 or n_hyp > 16 or n_hyp % 2:
        raise ValueError(f"N_HYP must be even and within 8 to 16, not {n_hyp}")
    real, imag = beats_to_samples(beats)

    correlations = bank_correlations(real, imag, preamble_code(registers.pre_code0, registers.pre_code1), n_hyp)
    energies = bank_energies(correlations)
    hypothesis = best_hypothesis(energies)
    code_offset = hypothesis_offset(hypothesis, n_hyp)
    chosen = correlations[hypothesis]

    rate = rate_transform(chosen)
    dechirped = dechirp(chosen, rate.peak.estimate)
    doppler = transform(dechirped, 9)
    doppler_word = record_doppler(doppler.peak.estimate, rate.peak.estimate)
    rate_word = record_rate(rate.peak.estimate)

    payload = redespread(real, imag, code_offset, doppler_word, rate_word,
                         spreading_code(registers.spread_code), registers.dead_zone, registers.prompt_limit)

    weak = energies[hypothesis] < (registers.threshold & 0x7FFFFFFF)
    packet = [record_header(burst_number, hypothesis, code_offset, weak), doppler_word, rate_word,
              energies[hypothesis]]
    packet += [pack_pair(real_part, imag_part) for real_part, imag_part in payload.symbols]
    return BurstResult(n_hyp, registers, burst_number, real, imag, correlations, energies, hypothesis,
                       code_offset, rate, dechirped, doppler, doppler_word, rate_word, weak, payload, packet)


# Burst generator

def signal_parameters(doppler_subblock, rate_subblock):
    """Doppler at the first chip and rate, per sample, from the Doppler of sub-block 0
    (at its sample 31) and the rate, both per sub-block."""
    rate = rate_subblock / (2 * SUBBLOCK_CHIPS) ** 2
    return doppler_subblock / (2 * SUBBLOCK_CHIPS) - 31 * rate, rate


@dataclass
class Burst:
    beats: list
    symbols: np.ndarray


def generate_burst(offset, doppler, rate, amplitude, noise, seed, code, spread, drift=0.0):
    """Quantized burst for a code offset in half chips (fractional allowed) and a timing drift in
    samples over the burst. Doppler and rate are in cycles per sample and per sample squared."""
    generator = np.random.default_rng(seed)
    symbols = np.exp(1j * np.pi * (0.25 + 0.5 * generator.integers(0, 4, SYMBOLS)))
    code = np.array(code, dtype=float)
    spread = np.array(spread, dtype=float)

    # chips at four samples per chip, averaged down to two
    n = np.arange(SAMPLES, dtype=float)
    chips = np.zeros(SAMPLES, dtype=complex)
    for half in (0.0, 0.5):
        time = n + half
        chip = np.floor((time - offset - drift * time / SAMPLES) / 2).astype(np.int64)
        value = np.zeros(SAMPLES, dtype=complex)
        preamble = (chip >= 0) & (chip < PREAMBLE_CHIPS)
        value[preamble] = code[chip[preamble] % CODE_CHIPS]
        payload = (chip >= PREAMBLE_CHIPS) & (chip < BEATS)
        index = chip[payload] - PREAMBLE_CHIPS
        value[payload] = spread[index % SPREAD_CHIPS] * symbols[index // SPREAD_CHIPS]
        chips += value / 2

    n_prime = n - offset
    signal = amplitude * chips * np.exp(2j * np.pi * (doppler * n_prime + rate * n_prime ** 2 / 2))
    if noise > 0:
        signal = signal + noise * (generator.standard_normal(SAMPLES) + 1j * generator.standard_normal(SAMPLES))
    real = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
    imag = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)
    return Burst(samples_to_beats(real, imag), symbols)


# Intermediate dump

def write_transform(lines, name, result):
    lines.append(f"{name}_shift {result.shift}")
    for index, (real, imag) in enumerate(result.values):
        lines.append(f"{name}_input {index} {real} {imag}")
    for address, (real, imag) in enumerate(result.memory):
        lines.append(f"{name}_load {address} {real} {imag}")
    for stage, output in enumerate(result.passes):
        for address, (real, imag) in enumerate(output):
            lines.append(f"{name}_pass {stage} {address} {real} {imag}")
    for m, magnitude in enumerate(result.peak.magnitudes):
        lines.append(f"{name}_magnitude {m} {magnitude}")
    peak = result.peak
    lines.append(f"{name}_peak {peak.bin} {peak.left} {peak.centre} {peak.right} {peak.fraction} {peak.estimate}")


DUMP_LEGEND = """\
# columns by tag
#   register name value
#   bank_p h k I Q word            partial correlation and its word in K
#   bank_energy h E
#   best h d E weak
#   rate_* and doppler_*:
#     _shift s                     normalization shift
#     _input k re im               lag product L[k] or dechirped D[k] before normalization
#     _load address re im          FFT input memory (F0), bit-reversed
#     _pass t address re im        output of pass t
#     _magnitude m Mag[m]
#     _peak m* a b c q e
#   dechirp_phase k theta p
#   record F_rec R_rec             unsigned 32-bit words
#   sample n theta p xI xQ yI yQ   every sample through the rotator
#   symbol m p_m early_re early_im prompt_re prompt_im late_re late_im e l move soft_I soft_Q
#   packet index word"""


def dump_burst(result, path, title=""):
    lines = [f"# {title}" if title else "# burst", DUMP_LEGEND]
    registers = result.registers
    for name in ("pre_code0", "pre_code1", "spread_code", "track", "threshold"):
        lines.append(f"register {name} 0x{getattr(registers, name):08x}")
    lines.append(f"register n_hyp {result.n_hyp}")
    lines.append(f"register burst_number {result.burst_number}")

    for hypothesis, row in enumerate(result.correlations):
        for k, (i, q) in enumerate(row):
            lines.append(f"bank_p {hypothesis} {k} {i} {q} {pack_pair(i, q):08x}")
    for hypothesis, energy in enumerate(result.energies):
        lines.append(f"bank_energy {hypothesis} {energy}")
    lines.append(f"best {result.hypothesis} {result.code_offset} {result.energies[result.hypothesis]} "
                 f"{int(result.weak)}")

    write_transform(lines, "rate", result.rate)
    for k, theta in enumerate(dechirp_phases(result.rate.peak.estimate)):
        lines.append(f"dechirp_phase {k} {theta} {phase_index(theta)}")
    write_transform(lines, "doppler", result.doppler)
    lines.append(f"record {result.doppler_word} {result.rate_word}")

    payload = result.redespread
    sample_real, sample_imag = take_samples(result.real, result.imag,
                                            np.arange(payload.first_sample, payload.last_sample + 1))
    for offset, (n, index) in enumerate(payload.sample_sequence()):
        rotated = payload.rotated[offset]
        lines.append(f"sample {n} {payload.phases[offset]} {index} {sample_real[offset]} {sample_imag[offset]} "
                     f"{rotated[0]} {rotated[1]}")
    for m in range(SYMBOLS):
        fields = [m, payload.positions[m], *payload.early[m], *payload.prompt[m], *payload.late[m],
                  payload.early_energy[m], payload.late_energy[m], payload.moves[m], *payload.symbols[m]]
        lines.append("symbol " + " ".join(str(field) for field in fields))
    for index, word in enumerate(result.packet):
        lines.append(f"packet {index} {word:08x}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description="Dump every intermediate value of one burst.")
    parser.add_argument("--case", help="case path without suffix, e.g. tests/cases/workload")
    parser.add_argument("--burst", type=int, default=0, help="burst within the case")
    parser.add_argument("--offset", type=float, default=0.0, help="code offset, half chips")
    parser.add_argument("--doppler", type=float, default=0.0, help="cycles per sample")
    parser.add_argument("--rate", type=float, default=0.0, help="cycles per sample squared")
    parser.add_argument("--amplitude", type=float, default=40.0)
    parser.add_argument("--noise", type=float, default=0.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pre-code", type=lambda text: int(text, 0), nargs=2, default=list(TEST_PRE_CODE))
    parser.add_argument("--spread-code", type=lambda text: int(text, 0), default=TEST_SPREAD_CODE)
    parser.add_argument("--track", type=lambda text: int(text, 0), default=TRACK_RESET)
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--n-hyp", type=int, default=DEFAULT_N_HYP)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.case:
        config = read_hex(arguments.case + ".cfg.hex")
        if not 0 <= arguments.burst < config[0]:
            sys.exit(f"case has {config[0]} bursts")
        registers = Registers(*config[1:6])
        beats = read_hex(arguments.case + ".in.hex")[arguments.burst * BEATS:(arguments.burst + 1) * BEATS]
        title = f"{arguments.case} burst {arguments.burst}"
    else:
        registers = Registers(arguments.pre_code[0], arguments.pre_code[1], arguments.spread_code,
                              arguments.track, arguments.threshold)
        code = preamble_code(registers.pre_code0, registers.pre_code1)
        spread = spreading_code(registers.spread_code)
        beats = generate_burst(arguments.offset, arguments.doppler, arguments.rate, arguments.amplitude,
                               arguments.noise, arguments.seed, code, spread).beats
        title = (f"offset {arguments.offset} doppler {arguments.doppler} rate {arguments.rate} "
                 f"amplitude {arguments.amplitude} noise {arguments.noise} seed {arguments.seed}")
    result = process_burst(beats, registers, arguments.burst, arguments.n_hyp)
    dump_burst(result, arguments.output, title)


if __name__ == "__main__":
    main()
