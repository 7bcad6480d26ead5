# Model test setup

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))


@pytest.fixture
def say(capsys):
    # Print progress past the capture so it shows while the test runs
    def write(text):
        with capsys.disabled():
            print(text, flush=True)
    return write
