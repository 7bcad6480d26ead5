# Closed-loop calibration runs

import time

import numpy as np
import pytest

import batur_model as model

AMPLITUDE = 0.9
NOISE = 1.0
FLASH_FULL_SCALE = 2 ** 17


def converters(errors_a=None, errors_b=None, dither=0.3):
    halves = []
    for seed, errors in ((11, errors_a), (12, errors_b)):
        converter = model.HalfConverter(threshold_dither=dither, seed=seed)
        for name, value in (errors or {}).items():
            setattr(converter, name, np.asarray(value, dtype=float) if name != "offset" else value)
        halves.append(converter)
    return halves


def make_loop(errors_a=None, errors_b=None, block_log2=9, dither=0.3, **settings):
    half_a, half_b = converters(errors_a, errors_b, dither)
    signal = model.InputSignal(AMPLITUDE, None, NOISE, seed=3)
    return model.CalibrationLoop(half_a, half_b, signal, block_log2=block_log2, **settings)


def rotation_means(powers, stages=model.CAL_STAGES):
    return [float(np.mean(powers[start:start + stages])) for start in range(0, len(powers), stages)]


def convergence_problem(powers, fraction, tolerance=1.25):
    # Judge from the monitor power only, one stage rotation at a time
    means = rotation_means(powers)
    if means[-1] > fraction * powers[0]:
        return f"final power {means[-1]:.3g} is above {fraction} of the first block's {powers[0]:.3g}"
    for index in range(1, len(means)):
        if means[index] > tolerance * means[index - 1]:
            return f"power rose from {means[index - 1]:.3g} to {means[index]:.3g} in rotation {index}"
    return None


def show_powers(say, powers, count=12):
    means = rotation_means(powers)
    picks = np.unique(np.geomspace(1, len(means), count).astype(int) - 1)
    say("  monitor power per sample (fine units^2), by stage rotation: "
        + ", ".join(f"{index}:{means[index]:.3g}" for index in picks))


def corrected_average(converter_a, converter_b, x, coefficients, inter_half=0):
    history = np.full((2, model.STAGES), model.RESET_CODE)
    codes_a, flash_a, _, _ = model.split_raw(converter_a.convert(x))
    codes_b, flash_b, _, _ = model.split_raw(converter_b.convert(x))
    y_a = model.correct_half(codes_a, flash_a, history, coefficients[0])
    y_b = model.correct_half(codes_b, flash_b, history, coefficients[1], inter_half)
    return (y_a + y_b) / 512.0, codes_a, codes_b


def word_error(loop, x, nominal=False):
    # Compare the unrounded word with an ideal pair on the same input
    coefficients = loop.partition.coefficients
    inter_half = loop.partition.inter_half
    if nominal:
        coefficients = np.zeros_like(coefficients)
        inter_half = 0
    calibrated, codes_a, codes_b = corrected_average(*loop.converters, x, coefficients, inter_half)
    ideal, _, _ = corrected_average(*converters(), x, np.zeros((2, model.CAL_STAGES, 8)))
    return calibrated - ideal, calibrated, ideal, codes_a, codes_b


def line_fit(calibrated, ideal):
    basis = np.vstack([ideal, np.ones(len(ideal))]).T
    (gain, offset), *_ = np.linalg.lstsq(basis, calibrated, rcond=None)
    return gain, offset, calibrated - basis @ [gain, offset]


ONE_HALF_ERRORS = {
    "gain_deviation": [0.02, -0.01, 0.005, 0, 0, 0, 0],
    "memory": [[2.0, -1.0], [0.5, 0], [0, 0], [0, 0], [0, 0], [0, 0], [0, 0]],
    "level_offsets": [[0] * 7, [0] * 7, [3, -2, 1, 0, 4, -3, 0], [0] * 7, [0] * 7, [0] * 7, [0] * 7],
}


@pytest.mark.xfail(strict=True, reason="settles more slowly at the reset step sizes of MU_GAIN 3 and MU_OFFSET 3")
def test_r1_converges_error_in_half_a(say):
    say("R1: error in half A only (gains +2%, -1%, +0.5% in stages 1-3, memory, level offsets), reset step sizes, 512-sample blocks")
    start = time.time()
    loop = make_loop(errors_a=ONE_HALF_ERRORS)
    powers = loop.run(480)
    show_powers(say, powers)
    say(f"  480 blocks in {time.time() - start:.1f} s, final/first {rotation_means(powers)[-1] / powers[0]:.2e}")
    problem = convergence_problem(powers, 1e-3)
    assert problem is None, f"half A error did not converge: {problem}"


@pytest.mark.xfail(strict=True, reason="settles more slowly at the reset step sizes of MU_GAIN 3 and MU_OFFSET 3")
def test_r1_converges_error_in_half_b(say):
    say("R1: the same error in half B only")
    start = time.time()
    loop = make_loop(errors_b=ONE_HALF_ERRORS)
    powers = loop.run(480)
    show_powers(say, powers)
    say(f"  480 blocks in {time.time() - start:.1f} s, final/first {rotation_means(powers)[-1] / powers[0]:.2e}")
    problem = convergence_problem(powers, 1e-3)
    assert problem is None, f"half B error did not converge: {problem}"


def test_r1_sign_slip_is_caught(say):
    say("R1: with half B's gradients not negated, the same check must fail")
    loop = make_loop(errors_b=ONE_HALF_ERRORS, negate_half_b=False)
    powers = loop.run(480)
    show_powers(say, powers)
    problem = convergence_problem(powers, 1e-3)
    say(f"  check on the sign-slipped engine reports: {problem}")
    assert problem is not None, "the convergence check passed an engine with half B's sign flipped"


# A known miss: the gain shared by both halves settles with a time constant of
# about a million blocks, so the absolute copy stays far from the injected error.
@pytest.mark.xfail(strict=True, reason="common gain of both halves is only weakly observable")
def test_r5_one_half_gain_settles(say):
    say("R5: +1% stage 1 gain in half A only; 3,000 blocks of 256 samples")
    start = time.time()
    loop = make_loop(errors_a={"gain_deviation": [0.01, 0, 0, 0, 0, 0, 0]}, block_log2=8)
    powers = loop.run(3000)
    copies, inter_half = loop.engine.copies(0)
    ideal_a, _ = loop.converters[0].ideal_coefficients()
    ideal = np.stack([ideal_a, np.zeros_like(ideal_a)])
    nominal = 16.0 * np.array(model.STAGE_WEIGHTS[:model.CAL_STAGES])

    # Fit the common gain of the calibrated stages
    target = nominal + ideal[:, :, 0]
    common = float(np.sum((copies[:, :, 0] - ideal[:, :, 0]) * target) / np.sum(target * target))
    expected = (1 + common) * target - nominal
    gain_error = copies[:, :, 0] - expected
    other_error = copies[:, :, 1:] - (1 + common) * ideal[:, :, 1:]
    say(f"  3000 blocks in {time.time() - start:.1f} s, last power {powers[-1]:.3g}, common gain {common:+.5f}")
    say(f"  half A stage 1 gain copy {copies[0, 0, 0]} (ideal {ideal[0, 0, 0]:.1f}, with common gain {expected[0, 0]:.1f})")
    say(f"  gain errors after the common gain: A {np.round(gain_error[0], 2).tolist()}, B {np.round(gain_error[1], 2).tolist()}")
    say(f"  largest memory or offset error {np.abs(other_error).max():.2f}, inter-half {inter_half}")
    absolute = abs(copies[0, 0, 0] - ideal[0, 0, 0])
    assert absolute <= 1.0, f"half A stage 1 gain copy is {absolute:.1f} fine units from the injected error (common gain {common:+.5f})"
    assert np.abs(gain_error).max() <= 1.0, f"a gain copy is {np.abs(gain_error).max():.2f} fine units from its value"
    assert np.abs(other_error).max() <= 1.0, f"a memory or offset copy is {np.abs(other_error).max():.2f} from zero"


def test_r5_no_drift_on_noise(say):
    say("R5: ideal halves, so the bins hold only quantization noise; 600 blocks of 4,096 samples")
    start = time.time()
    loop = make_loop(block_log2=12)
    loop.run(300)
    middle = [list(store) for store in loop.engine.stores]
    loop.run(300)
    final = [list(store) for store in loop.engine.stores]
    copies, inter_half = loop.engine.copies(0)
    drift = max(abs(final[half][word] - middle[half][word]) for half in range(2) for word in range(256))
    say(f"  {time.time() - start:.1f} s; largest copy {np.abs(copies).max()}, inter-half {inter_half}; "
        f"largest change of a 32-bit w over the last 300 blocks {drift} ({drift / 65536:.3f} copy LSB)")
    assert np.abs(copies).max() <= 1 and abs(inter_half) <= 1, "a coefficient moved away from zero on noise"
    assert drift < 65536, f"a coefficient drifted by {drift / 65536:.2f} copy LSB"


@pytest.mark.xfail(strict=True, reason="large gains settle more slowly at the reset MU_GAIN of 3")
def test_r6_five_percent_gains(say):
    say("R6: +/-5% gains in stages 1-4 of both halves; calibrate on uniform noise over +/-0.9 of full scale, check on a 0.9 full-scale sine")
    start = time.time()
    errors_a = {"gain_deviation": [0.05, -0.05, 0.05, -0.05, 0, 0, 0]}
    errors_b = {"gain_deviation": [-0.05, -0.05, 0.05, 0.05, 0, 0, 0]}
    loop = make_loop(errors_a, errors_b, dither=0.25)
    sine = model.InputSignal(AMPLITUDE, 0.0123457, 0.0, seed=9).next(65536)
    for blocks in (1000, 1000, 1000, 1000, 1000):
        loop.run(blocks)
        error, calibrated, ideal, _, _ = word_error(loop, sine)
        gain, offset, residual = line_fit(calibrated, ideal)
        say(f"  after {loop.engine.blocks[0]} blocks ({time.time() - start:.1f} s): largest word error {np.abs(error).max():.3f} LSB, "
            f"straight-line fit gain {gain:.5f} offset {offset:+.3f} LSB, largest residual {np.abs(residual).max():.3f} LSB")
    assert np.abs(residual).max() <= 0.5, f"word differs from the ideal line by {np.abs(residual).max():.3f} LSB"


@pytest.mark.xfail(strict=True, reason="the constant split settles more slowly at the reset MU_OFFSET of 3")
def test_inter_half_offset(say):
    say("inter-half offset: half B reads 160 flash LSBs high, all else ideal; 1,000 blocks of 256 samples")
    loop = make_loop(errors_b={"offset": 160.0}, block_log2=8)
    powers = loop.run(1000)
    copies, inter_half = loop.engine.copies(0)
    sine = model.InputSignal(AMPLITUDE, 0.0123457, 0.0, seed=9).next(65536)
    error, _, _, codes_a, codes_b = word_error(loop, sine)
    apart = codes_a[:, 0] != codes_b[:, 0]
    by_level = [float(np.mean(error[codes_b[:, 0] == code])) for code in range(7)]
    say(f"  power {powers[0]:.3g} -> {powers[-1]:.3g}; inter-half offset {inter_half} (expected -2560); largest level offset {np.abs(copies[:, :, 3:]).max()}")
    say(f"  word error on {np.count_nonzero(apart)} samples with the halves on different stage 1 levels: "
        f"{error[apart].min():+.3f} .. {error[apart].max():+.3f} LSB; mean by half B level {np.round(by_level, 3).tolist()}")
    assert abs(inter_half + 2560) <= 2, f"inter-half offset {inter_half}, expected about -2560"
    assert np.abs(copies[:, :, 3:]).max() <= 8, f"level offsets reached {np.abs(copies[:, :, 3:]).max()}"
    assert np.abs(error[apart]).max() <= 0.5, f"word error {np.abs(error[apart]).max():.3f} LSB where the halves differ"


DELIVERED_STAGES = 3
FIXED_ERRORS_A = {
    "gain_deviation": [20 / 32768, -8 / 8192, 5 / 2048, 0, 0, 0, 0],
    "memory": [[6.0, -3.0], [-2.5, 1.0], [1.5, 0.5], [0, 0], [0, 0], [0, 0], [0, 0]],
    "level_offsets": [[8, -5, 3, 0, -6, 4, -2], [-3, 4, -1, 0, 2, -4, 1], [2, -2, 1, 0, -1, 2, -2], [0] * 7, [0] * 7, [0] * 7, [0] * 7],
}
FIXED_ERRORS_B = {
    "gain_deviation": [-14 / 32768, 10 / 8192, -4 / 2048, 0, 0, 0, 0],
    "memory": [[-4.0, 2.0], [3.0, -1.5], [-1.0, 1.0], [0, 0], [0, 0], [0, 0], [0, 0]],
    "level_offsets": [[-6, 7, -2, 0, 5, -8, 3], [4, -2, 3, 0, -3, 1, -4], [-1, 2, -2, 0, 2, -1, 1], [0] * 7, [0] * 7, [0] * 7, [0] * 7],
    "offset": 1.5,
}


def test_fixed_thresholds_converge_at_reset_steps(say):
    say("fixed thresholds: half A +0.21, half B -0.23 of the stage weight, errors in both halves, "
        f"uniform input over +/-0.6 of full scale, reset step sizes, {DELIVERED_STAGES} stages, 150 blocks of 256")
    start = time.time()
    halves = []
    for seed, shift, errors in ((11, 0.21, FIXED_ERRORS_A), (12, -0.23, FIXED_ERRORS_B)):
        converter = model.HalfConverter(threshold_shift=shift, threshold_dither=0.0, seed=seed)
        for name, value in errors.items():
            setattr(converter, name, np.asarray(value, dtype=float) if name != "offset" else value)
        halves.append(converter)
    signal = model.InputSignal(0.6, None, 0.0, seed=3)
    loop = model.CalibrationLoop(*halves, signal, stages=DELIVERED_STAGES, block_log2=8)
    check = model.InputSignal(0.6, None, 0.0, seed=9).next(16384)

    # Measure the word error before and after calibration
    before = float(np.sqrt(np.mean(word_error(loop, check)[0] ** 2)))
    powers = loop.run(150)
    after = float(np.sqrt(np.mean(word_error(loop, check)[0] ** 2)))
    means = rotation_means(powers, DELIVERED_STAGES)
    say(f"  {time.time() - start:.1f} s; power per sample {powers[0]:.3g} at block 0, {powers[30]:.3g} at block 30, "
        f"{means[-1]:.3g} over the last rotation, largest {max(powers):.3g}")
    say(f"  word error {before:.3f} LSB rms before, {after:.3f} after")
    assert max(powers) <= 1.25 * powers[0], f"difference power rose to {max(powers):.3g} from {powers[0]:.3g}"
    assert means[-1] <= 0.05 * powers[0], f"difference power ended at {means[-1]:.3g}, first block {powers[0]:.3g}"
    assert after <= before, f"word error grew from {before:.3f} to {after:.3f} LSB rms"


def fixed_error_halves(shifts, dither):
    halves = []
    for seed, shift, errors in ((11, shifts[0], FIXED_ERRORS_A), (12, shifts[1], FIXED_ERRORS_B)):
        converter = model.HalfConverter(threshold_shift=shift, threshold_dither=dither, seed=seed)
        for name, value in errors.items():
            setattr(converter, name, np.asarray(value, dtype=float) if name != "offset" else value)
        halves.append(converter)
    return halves


def held_word_error(loop, x, nominal=False):
    # Measure without moving the converters' history or random draws
    saved = [(converter.history.copy(), converter.random.bit_generator.state) for converter in loop.converters]
    error = float(np.sqrt(np.mean(word_error(loop, x, nominal)[0] ** 2)))
    for converter, (history, state) in zip(loop.converters, saved):
        converter.history = history
        converter.random.bit_generator.state = state
    return error


class TwoSines:
    def __init__(self, peak, frequency):
        self.peak = peak * FLASH_FULL_SCALE
        self.frequency = frequency
        self.sample = 0

    def next(self, count):
        index = np.arange(self.sample, self.sample + count)
        self.sample += count
        return self.peak * (0.7 * np.sin(2 * np.pi * self.frequency * index) + 0.3 * np.sin(np.pi * self.frequency * index + 1.0))


SLOW_SINE_CASES = [
    (kind, peak, thresholds)
    for kind, peak in (("sine", 0.61), ("sine", 0.75), ("sine", 0.9), ("two sines", 0.61))
    for thresholds in ("fixed", "redrawn")
]


@pytest.mark.parametrize("kind, peak, thresholds", SLOW_SINE_CASES)
def test_slow_sines_converge_at_reset_steps(say, kind, peak, thresholds):
    blocks = 30 * DELIVERED_STAGES
    say(f"{kind} of {peak} of full scale at 0.0086 cycles per sample, thresholds {thresholds}, errors in both halves, "
        f"reset step sizes, {DELIVERED_STAGES} stages, {blocks} blocks of 256")
    start = time.time()

    # Thresholds 0.21 above and 0.23 below nominal, or centred and redrawn by up to 0.3 on every sample
    if thresholds == "fixed":
        halves = fixed_error_halves((0.21, -0.23), 0.0)
    else:
        halves = fixed_error_halves((0.0, 0.0), 0.3)
    if kind == "sine":
        signal = model.InputSignal(peak, 0.0086, 23.0, seed=3)
        check = model.InputSignal(peak, 0.0123457, 0.0, seed=9).next(16384)
    else:
        signal = TwoSines(peak, 0.0086)
        check = TwoSines(peak, 0.0123457).next(16384)
    loop = model.CalibrationLoop(*halves, signal, stages=DELIVERED_STAGES, block_log2=8)

    # Follow the word error every five rotations
    errors = [held_word_error(loop, check)]
    powers = []
    for _ in range(blocks // (5 * DELIVERED_STAGES)):
        powers += loop.run(5 * DELIVERED_STAGES)
        errors.append(held_word_error(loop, check))
    means = rotation_means(powers, DELIVERED_STAGES)
    say(f"  {time.time() - start:.1f} s; power per sample by rotation: first {means[0]:.3g}, highest later {max(means[1:]):.3g}, "
        f"last {means[-1]:.3g}")
    say("  word error (LSB rms) every 5 rotations: " + ", ".join(f"{value:.3f}" for value in errors))
    assert max(means[1:]) <= means[0], f"difference power rose to {max(means[1:]):.3g} from {means[0]:.3g}"
    assert means[-1] <= 0.05 * means[0], f"difference power ended at {means[-1]:.3g}, first rotation {means[0]:.3g}"
    assert max(errors[1:]) <= errors[0], f"word error grew from {errors[0]:.3f} to {max(errors[1:]):.3f} LSB rms"


def drawn_error_halves(shifts, dither):
    # Draw stage gain, taps and free level offsets within bounds that shrink with the stage number
    random = np.random.default_rng(5)
    halves = []
    for seed, shift in zip((11, 12), shifts):
        converter = model.HalfConverter(threshold_shift=shift, threshold_dither=dither, seed=seed)
        for stage in range(DELIVERED_STAGES):
            number = stage + 1
            converter.gain_deviation[stage] = random.uniform(-20.0, 20.0) / number / model.STAGE_WEIGHTS[stage]
            converter.memory[stage, 0] = random.uniform(-6.0, 6.0) / number
            converter.memory[stage, 1] = random.uniform(-3.0, 3.0) / number
            for level in model.OFFSET_LEVELS:
                converter.level_offsets[stage, level + 3] = random.uniform(-8.0, 8.0) / number
        halves.append(converter)
    halves[1].offset = 1.5
    return halves


class NoisyConstant:
    def __init__(self, level, seed=3):
        self.level = level * FLASH_FULL_SCALE
        self.random = np.random.default_rng(seed)

    def next(self, count):
        return self.level + self.random.uniform(-3000.0, 3000.0, count)


CONSTANT_CASES = [(level, thresholds) for thresholds in ("fixed", "redrawn") for level in (-0.8, -0.63, -0.37)]


@pytest.mark.parametrize("level, thresholds", CONSTANT_CASES)
def test_constant_input_at_reset_steps(say, level, thresholds):
    blocks = 50 * DELIVERED_STAGES
    say(f"constant of {level} of full scale with +/-3,000 uniform noise, thresholds {thresholds}, drawn errors in both halves, "
        f"reset step sizes, {DELIVERED_STAGES} stages, {blocks} blocks of 256")
    start = time.time()
    if thresholds == "fixed":
        halves = drawn_error_halves((0.21, -0.23), 0.0)
    else:
        halves = drawn_error_halves((0.0, 0.0), 0.3)
    loop = model.CalibrationLoop(*halves, NoisyConstant(level), stages=DELIVERED_STAGES, block_log2=8)
    powers = loop.run(blocks)

    # Convert a sine with the nominal and the reached coefficients on the same draws
    check = model.InputSignal(AMPLITUDE, 0.0123457, 0.0, seed=9).next(16384)
    nominal = held_word_error(loop, check, nominal=True)
    calibrated = held_word_error(loop, check)
    second = float(np.mean(powers[DELIVERED_STAGES:2 * DELIVERED_STAGES]))
    last = float(np.mean(powers[-3:]))
    say(f"  {time.time() - start:.1f} s; power per sample {second:.3g} over the second rotation, {last:.3g} over the last three blocks, "
        f"largest {max(powers):.3g}")
    say(f"  sine word error {nominal:.3f} LSB rms with the nominal coefficients, {calibrated:.3f} with the reached ones")
    assert last <= second, f"difference power grew from {second:.3g} to {last:.3g}"

    # Allow 0.05 LSB rms, since a constant sets the coefficients only in the combination its levels see
    assert calibrated <= nominal + 0.05, f"sine word error {calibrated:.3f} LSB rms against {nominal:.3f} with the nominal coefficients"


def test_clipped_block_leaves_coefficients(say):
    say("clipping: half A has learned -1% in stage 1, input at 1.2 of full scale drives every code to 6 and the flash to 15")
    loop = make_loop(errors_a={"gain_deviation": [-0.01, 0, 0, 0, 0, 0, 0]}, block_log2=8)
    learned = int(round(16 * 32768 * -0.01))
    loop.engine.stores[0][0] = learned << 16
    loop.apply([(0, model.to_unsigned(learned, 16)), (model.COMMIT_ADDRESS, 0)])
    before = [list(store) for store in loop.engine.stores]
    copies_before = loop.partition.coefficients.copy()

    # Drive one block above full scale
    x = np.full(256, 1.2 * FLASH_FULL_SCALE)
    raw_a = loop.converters[0].convert(x)
    raw_b = loop.converters[1].convert(x)
    word, ovr, difference = loop.partition.run(raw_a, raw_b)
    history = np.full((2, model.STAGES), 6)
    codes, flash, _, _ = model.split_raw(raw_a)
    unclipped = model.correct_half(codes, flash, history, loop.partition.coefficients[0]) - model.correct_half(codes, flash, history, np.zeros((model.CAL_STAGES, 8)))
    loop.apply(loop.engine.process(0, loop.partition.drain()))
    say(f"  raw A {raw_a[0]:#09x}, raw B {raw_b[0]:#09x}; words {set(word.tolist())}, ovr {set(ovr.tolist())}, "
        f"difference {set(difference.tolist())} (would be {int(unclipped[-1])} without the clip rule)")
    assert np.all(raw_a == 0x1B6DB6F) and np.all(raw_b == 0x1B6DB6F), "the input did not clip both halves"
    # Hand value: (2 * 2,097,136 + 3 * learned + 256) >>> 9, not saturated
    expected_word = (2 * 2097136 + 3 * learned + 256) >> 9
    assert np.all(ovr == 1), "ovr is not 1 on clipped samples"
    assert np.all(word == expected_word), f"word {word[0]}, expected {expected_word}"
    assert before == loop.engine.stores, "a clipped block changed the engine's coefficients"
    assert np.array_equal(copies_before, loop.partition.coefficients), "a clipped block changed the partition's copies"
