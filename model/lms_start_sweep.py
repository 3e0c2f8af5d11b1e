"""Start-up sequence with the LMS start landing late, for finding 33 of the
design review (run Bench runs for the register link ECO, section Top run
+test=powerup from random start states).

The writes of cycle 0 land at cycles 46, 70 and 94, as in the top bench's
power-up run on the patched link, those of cycle 1000 a given number of
cycles late, and the last two at 1716 and 2607. Each case starts from the
reset state. Prints one line per case: ppm, start phase, delay, noise, lock
cycle, worst phase error after cycle 3000, wrong decisions, failures.

    python model/lms_start_sweep.py
"""
import itertools
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acquisition  # noqa: E402
from acquisition import PULSES, START_UP, failures, figures, lock_point  # noqa: E402

CYCLES = 4000
DELAYS = [0, 100, 233, 400]


def case(arguments):
    ppm, start, delay, noise = arguments
    times = [46, 70, 94, 1000 + delay, 1024 + delay, 1716, 2607]

    def landing(sequence, delay=0, spacing=1):
        return [(time, name, value) for time, (_, name, value) in zip(times, sequence)]

    acquisition.landing = landing
    pulse = PULSES["study"]()
    channel, trace = acquisition.run(ppm, start, noise, START_UP, CYCLES, pulse=pulse)
    result = figures(channel, trace, lock_point(pulse))
    return (ppm, start, delay, noise, result["lock"], round(result["worst"], 2), result["errors"],
            failures(result, CYCLES))


def main():
    cases = list(itertools.product([-100.0, -50.0, 50.0, 100.0], range(0, 128, 8), DELAYS, [0.0]))
    failed = 0
    with Pool(6) as pool:
        for result in pool.imap(case, cases):
            print(*result, flush=True)
            failed += bool(result[-1])
    print(f"{len(cases) - failed} of {len(cases)} cases acquire")


if __name__ == "__main__":
    main()
