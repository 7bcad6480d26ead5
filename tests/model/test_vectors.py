# Correction vector file

import os

import numpy as np

import batur_model as model

VECTORS = os.path.join(os.path.dirname(__file__), "..", "cases", "correction_vectors.txt")


def test_vector_file_matches_model(say):
    say("vectors: tests/cases/correction_vectors.txt replayed through the model")
    partition = model.Partition()
    samples = []
    with open(VECTORS) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "C":
                partition.coefficient_link(int(fields[1], 16), int(fields[2], 16))
            else:
                samples.append([int(field, 16) for field in fields])
    samples = np.array(samples, dtype=np.int64)
    word, ovr, difference = partition.run(samples[:, 0], samples[:, 1])
    words = np.array([model.to_unsigned(value, 14) for value in word])
    differences = np.array([model.to_unsigned(value, 17) for value in difference])
    mismatches = np.flatnonzero((words != samples[:, 2]) | (ovr != samples[:, 3]) | (differences != samples[:, 4]))
    say(f"  {len(samples)} samples, {len(mismatches)} mismatches")
    assert len(samples) >= 200, f"vector file holds only {len(samples)} samples"
    assert len(mismatches) == 0, f"model disagrees with the vector file at samples {mismatches[:10].tolist()}"
