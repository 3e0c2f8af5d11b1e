import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lock  # noqa: E402

# the tile bench's channel moved on by 250 lane cycles, where release 1.1
# falls into the false lock with the writes on time
MOVED_250 = 0x0CAEF2C4


def test_lock_points_of_the_named_pulses():
    points = {name: round(lock.lock_point(shape), 2) for name, shape in lock.PULSES.items()}
    assert points == {"study": 43.80, "skew": 43.47, "negative": 33.94}


def test_state_after_moves_the_bench_data():
    assert lock.state_after(24 * 250) == MOVED_250
    assert lock.state_after(0) == lock.PRBS_FULL


def run(variant, pulse="study", state=MOVED_250, ppm=50.0, start=16, noise=0.0, cycles=6000):
    return lock.start_case((pulse, variant, "notes", state, ppm, start, noise, cycles, (0, 0)))


def test_release_1_1_false_lock():
    result = run("1.1")
    assert result["acquired"] is None
    assert result["final_error"] > 25.0
    assert result["tap2"] <= -4


def test_release_1_2_acquires_the_same_start():
    result = run("1.2")
    assert result["acquired"] is not None and result["acquired"] < 1500
    assert abs(result["final_error"]) < 3.0


@pytest.mark.parametrize("pulse", ["study", "skew", "negative"])
def test_release_1_2_taps_follow_the_pulse(pulse):
    result = run("1.2", pulse=pulse, state=0x12345678, noise=0.5)
    shape = lock.PULSES[pulse]
    point = lock.lock_point(shape) / 128.0
    assert result["acquired"] is not None
    assert abs(result["tap1"] - shape(1.0 + point)) <= 1.0
    assert abs(result["tap2"] - shape(2.0 + point)) <= 1.0


def test_judge_sees_a_late_wrong_word():
    errors = [0.0] * 8000
    wrong = [False] * 8000
    wrong[7000] = True
    acquired, _, decisions = lock.judge(lock.np.array(errors), lock.np.array(wrong), 8000)
    assert decisions == 7001
    assert acquired is None


def test_escape_judges_a_phase_step_and_the_skewed_false_lock():
    # a 40-code step with the taps as settled comes back; with the taps that
    # LMS finds when the loop is held 40 codes late, release 1.2 stays at the
    # skewed pulse's second stable point (design review, finding 41)
    case = ("skew", "1.2", 0x788BD672, 50.0, 24, 0.0, 40)
    settled = lock.escape_case(case + (None,))
    assert settled["back"] is not None and settled["back"] < 1000
    held = lock.escape_case(case + ((4, -7, 13),))
    assert held["back"] is None
    assert held["final_error"] > 40.0 and held["tap2"] <= -8
    # the start-up sequence again, with the taps written to 0 first, brings it back
    retried = lock.escape_case(case + ((4, -7, 13), True))
    assert retried["back"] is not None and retried["back"] < 2000
    assert abs(retried["final_error"]) < 3.0
