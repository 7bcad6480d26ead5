# Loop gain of the calibration update
#
# Prints, for each MU_GAIN, MU_OFFSET setting, the largest loop gain of a
# direction of one stage's update over each class of input, and the largest
# growth per rotation of the stages, from the regressors' averaged products.
# Each figure is given with the fixed steps and with the step normalization,
# whose extra shift k comes from the level counts of a block of 2^15 samples
# with the input's averaged statistics.
# The specification's Update section gives these figures.
#
#   python3 model/loop_gain.py [--stages 3] [--jobs 4]

import argparse
import os
import sys
from multiprocessing import Pool

os.environ.setdefault("OMP_NUM_THREADS", "1")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import batur_model as model

SETTINGS = [(1, 2), (1, 3), (2, 3), (3, 2), (3, 3), (3, 4)]
SAMPLES = 1 << 17
THRESHOLDS = {
    "fixed": ((0.21, -0.23), 0.0),
    "fixed, redrawn": ((0.21, -0.23), 0.3),
    "redrawn": ((0.0, 0.0), 0.3),
}


def input_samples(kind, peak, frequency, seed=5):
    random = np.random.default_rng(seed)
    phase = random.uniform(0.0, 2 * np.pi)
    index = np.arange(SAMPLES)
    amplitude = peak * 2 ** 17
    if kind == "uniform":
        return random.uniform(-amplitude, amplitude, SAMPLES)
    noise = random.uniform(-3000.0, 3000.0, SAMPLES)
    if kind == "constant":
        return amplitude + noise
    if kind == "sine":
        return amplitude * np.sin(2 * np.pi * frequency * index + phase) + noise
    return amplitude * (0.7 * np.sin(2 * np.pi * frequency * index) + 0.3 * np.sin(np.pi * frequency * index + phase)) + noise


def stage_regressors(codes):
    # gain, two memory taps and the five free level offsets of each stage
    columns = []
    for stage in range(codes.shape[1]):
        current = codes[2:, stage].astype(float)
        previous1 = codes[1:-1, stage].astype(float)
        previous2 = codes[:-2, stage].astype(float)
        columns += [current, previous1, previous2]
        columns += [(current == level).astype(float) for level in model.OFFSET_LEVELS]
    return np.stack(columns, axis=1)


def averaged_products(case, stages):
    kind, peak, frequency, thresholds = case
    shifts, dither = THRESHOLDS[thresholds]
    x = input_samples(kind, peak, frequency)
    raws = [model.HalfConverter(threshold_shift=shift, threshold_dither=dither, seed=seed).convert(x)
            for shift, seed in zip(shifts, (11, 12))]
    parts = [model.split_raw(raw) for raw in raws]

    # Half B's gradients are negated, and the inter-half offset acts on half B
    psi = np.hstack([stage_regressors(parts[0][0][:, :stages] - model.RESET_CODE),
                     -stage_regressors(parts[1][0][:, :stages] - model.RESET_CODE),
                     -np.ones((SAMPLES - 2, 1))])

    # Clipped samples carry no difference
    clipped = (parts[0][3] | parts[1][3])[2:].astype(bool)
    psi[clipped] = 0.0

    # Count the levels of each stage as a block of 2^15 would, clipped samples too
    block = 1 << model.BLOCK_LOG2_MAX
    count_words = []
    for stage in range(stages):
        counts = [np.round(np.bincount(part[0][2:, stage], minlength=7) * block / (SAMPLES - 2)).astype(int) for part in parts]
        count_words.append([int(counts[0][code]) | (int(counts[1][code]) << 16) for code in range(7)])
    return psi.T @ psi / len(psi), count_words


def steps(setting, stages):
    mu_gain, mu_offset = setting
    per_stage = [2.0 ** -(2 + mu_gain)] * 3 + [2.0 ** (3 - mu_offset)] * 5
    return np.array(per_stage * stages * 2 + [2.0 ** -mu_offset])


def stage_index(stage, stages):
    half_b = 8 * (stages + stage)
    return list(range(8 * stage, 8 * stage + 8)) + list(range(half_b, half_b + 8)) + [16 * stages]


def growth(rotation):
    # Directions that no block sees stay at exactly 1
    moduli = np.abs(np.linalg.eigvals(rotation))
    moduli = moduli[np.abs(moduli - 1.0) > 1e-6]
    return float(moduli.max()) if len(moduli) else 0.0


def figures(case, stages):
    products, count_words = averaged_products(case, stages)
    engine = model.Engine(channels=1, stages=stages)
    result = {}
    for setting in SETTINGS:
        engine.mu_gain, engine.mu_offset = setting
        step = steps(setting, stages)
        size = len(step)
        loop_gain = [0.0, 0.0]
        rotation = [np.eye(size), np.eye(size)]
        for stage in range(stages):
            index = stage_index(stage, stages)
            extra_shift = engine.level_shift(count_words[stage], model.BLOCK_LOG2_MAX)
            for normalized, scale in enumerate((1.0, 2.0 ** -extra_shift)):
                root = np.sqrt(scale * step[index])
                block = root[:, None] * products[np.ix_(index, index)] * root[None, :]
                loop_gain[normalized] = max(loop_gain[normalized], float(np.linalg.eigvalsh(block).max()))
                update = np.eye(size)
                update[index, :] -= scale * step[index][:, None] * products[index, :]
                rotation[normalized] = update @ rotation[normalized]
        result[setting] = (loop_gain, [growth(product) for product in rotation])
    return case, result


def describe(case):
    kind, peak, frequency, _ = case
    if kind == "constant":
        return f"level {peak:+.2f}"
    if kind == "uniform":
        return f"peak {peak}"
    return f"peak {peak}, {frequency}"


def cases():
    out = []
    for thresholds in THRESHOLDS:
        for peak in (0.3, 0.6, 0.875, 1.0):
            out.append(("uniform", peak, 0.0, thresholds))
        for kind in ("sine", "two sines"):
            for peak in (0.3, 0.46, 0.61, 0.75, 0.9, 0.95):
                for frequency in (0.005, 0.0086, 0.012, 0.02, 0.05):
                    out.append((kind, peak, frequency, thresholds))
        for level in range(-20, 21):
            out.append(("constant", level / 20, 0.0, thresholds))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    all_cases = cases()
    print(f"{len(all_cases)} inputs, {arguments.stages} calibrated stages, {SAMPLES} samples each", flush=True)
    with Pool(arguments.jobs) as pool:
        results = pool.starmap(figures, [(case, arguments.stages) for case in all_cases])

    # Largest figure of each class of input, fixed steps then normalized
    for setting in SETTINGS:
        print(f"MU_GAIN {setting[0]}, MU_OFFSET {setting[1]}")
        for kind in ("uniform", "sine", "two sines", "constant"):
            for thresholds in THRESHOLDS:
                chosen = [(case, values[setting]) for case, values in results if case[0] == kind and case[3] == thresholds]
                line = f"  {kind:9s} {thresholds:15s}"
                for normalized, label in enumerate(("fixed steps", "normalized")):
                    gain_case, (gains, _) = max(chosen, key=lambda item: item[1][0][normalized])
                    growth_case, (_, growths) = max(chosen, key=lambda item: item[1][1][normalized])
                    line += (f" {label}: loop gain {gains[normalized]:.2f} ({describe(gain_case)}), "
                             f"growth {growths[normalized]:.5f} ({describe(growth_case)});")
                print(line.rstrip(";"), flush=True)


if __name__ == "__main__":
    main()
