import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from acquisition import (LOCK_LIMIT, PULSES, RESET, SETTLED_BOUND, START_UP, failures,  # noqa: E402
                         figures, lock_point, run)
from channel import Pulse  # noqa: E402

# latest lock of the full study: +100 ppm, start phase 88 codes, no noise
WORST = (100.0, 88, 0.0)
CYCLES = 4000


def acquire(sequence):
    pulse = PULSES["study"]()
    channel, trace = run(*WORST, sequence, CYCLES, pulse=pulse)
    return figures(channel, trace, lock_point(pulse))


def test_start_up_acquires_the_latest_case():
    result = acquire(START_UP)
    assert result["lock"] <= LOCK_LIMIT
    assert result["worst"] <= SETTLED_BOUND
    assert result["errors"] == 0
    assert failures(result, CYCLES) == []


def test_reset_values_do_not_acquire_the_latest_case():
    result = acquire(RESET)
    assert failures(result, CYCLES)


def test_lock_point_needs_a_sign_change():
    assert lock_point(PULSES["study"]()) == pytest.approx(43.8, abs=0.1)
    with pytest.raises(ValueError):
        lock_point(Pulse(lambda t: 1.0))
