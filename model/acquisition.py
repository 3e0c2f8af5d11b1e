import argparse
import math
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import STEPS, Channel, Pulse, cursor_pulse  # noqa: E402
from lane import (ADDR_CDR_GAIN, ADDR_CONTROL, ADDR_LEVEL, ADDR_LMS_STEP,  # noqa: E402
                  ADDR_PHASE, ADDR_TAP1, WORD, Lane)
from studies import STUDY_PULSE, Trace, configure, decision_errors, last_error  # noqa: E402

NAMES = {"CONTROL": ADDR_CONTROL, "CDR_GAIN": ADDR_CDR_GAIN, "LMS_STEP": ADDR_LMS_STEP,
         "TAP1": ADDR_TAP1, "TAP2": ADDR_TAP1 + 1, "LEVEL": ADDR_LEVEL, "PHASE": ADDR_PHASE}

# controller start-up, as (lane cycle, register, value)
# LEVEL is lowered while LMS is frozen because the reset level makes the
# phase detector lopsided, and the integrator then runs away at positive offsets.
START_UP = [
    (0, "CONTROL", 0x1),
    (0, "LEVEL", 12),
    (0, "CDR_GAIN", 0x77),
    (1000, "LMS_STEP", 0x88),
    (1000, "CONTROL", 0x3),
    (1500, "CDR_GAIN", 0x36),
    (2500, "LMS_STEP", 0x66),
]
RESET = []
SEQUENCES = {"start-up": START_UP, "reset": RESET}

# acceptance
LOCK_LIMIT = 1000
LOCK_BOUND = 12
SETTLE = 3000
SETTLED_BOUND = 6

PPM = [50.0, -50.0, 100.0, -100.0]
NOISE = [0.0, 0.5]
STARTS = list(range(0, STEPS, 8))


def skew_pulse():
    """The skewed pulse with an echo at 2 UI that the tile testbench uses."""
    def function(t):
        width = 0.45 if t < 0 else 0.8
        return (18 * math.exp(-t * t / (2 * width * width))
                + 3.5 * math.exp(-(t - 2) ** 2 / (2 * 0.55 * 0.55)))
    return Pulse(function, -4, 8, "skewed gaussian 18, widths 0.45 and 0.8 UI, echo 3.5 at 2 UI")


PULSES = {"study": lambda: cursor_pulse(STUDY_PULSE), "skew": skew_pulse}


def lock_point(pulse):
    """Offset in codes within the first half UI at which h(1) equals h(-1)."""
    def difference(offset):
        t = offset / STEPS
        return pulse.function(1 + t) - pulse.function(-1 + t)
    low, high = 0.0, STEPS / 2
    if difference(low) <= 0 or difference(high) >= 0:
        raise ValueError("h(1) - h(-1) does not change sign in the first half UI")
    for _ in range(40):
        middle = (low + high) / 2
        if difference(middle) > 0:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def landing(sequence, delay=0, spacing=1):
    """Edge index at which each write takes effect, at most one write every spacing cycles."""
    writes = []
    free = 0
    for cycle, name, value in sorted(sequence, key=lambda write: write[0]):
        index = max(cycle + delay, free)
        writes.append((index, name, value))
        free = index + spacing
    return writes


def run(ppm, start, noise, sequence, cycles, delay=0, spacing=1, pulse=None):
    """One lane from its reset in closed loop with the channel, with the controller's writes."""
    pulse = pulse or PULSES["study"]()
    channel = Channel(pulse, cycles, ppm=ppm, latency=3, start=start, noise=noise, seed=start + 1000)
    lane = Lane(2)
    configure(lane, [])
    trace = Trace(cycles, 2)
    trace.delay = lane.depth - 3

    writes = {index: (NAMES[name], value) for index, name, value in landing(sequence, delay, spacing)}
    for index in range(cycles):
        edge = index + 1
        if index in writes and lane.write(*writes[index]):
            raise ValueError(f"write of {writes[index][0]:#x} failed")
        data, mon = channel.word(edge)
        lane.step(data, mon)
        channel.observe(lane.phy_phase, lane.phy_mon_phase)
        trace.offset[index] = channel.offset(edge)
        trace.code[index] = lane.code
        trace.taps[index] = lane.taps
        trace.level[index] = lane.level
        trace.freq[index] = lane.freq
        bits = lane.dec_data
        trace.decisions[index] = [1 if bits >> i & 1 else -1 for i in range(WORD)]
        trace.dec_valid[index] = lane.dec_valid
    return channel, trace


def phase_error(trace, point):
    """Sampling offset of each word against the lock point, wrapped to one UI, in codes."""
    return (trace.offset - point + STEPS / 2) % STEPS - STEPS / 2


def figures(channel, trace, point, settle=SETTLE):
    error = phase_error(trace, point)
    outside = np.nonzero(np.abs(error) > LOCK_BOUND)[0]
    lock = int(outside[-1]) + 1 if len(outside) else 0
    errors, shifts = decision_errors(channel, trace, settle)
    tail = error[-2000:]
    return {
        "lock": lock,
        "worst": float(np.abs(error[settle:]).max()),
        "mean": float(tail.mean()),
        "rms": float(tail.std()),
        "freq": int(trace.freq[-1]),
        "taps": trace.taps[-1].tolist(),
        "level": int(trace.level[-1]),
        "errors": errors,
        "shifts": len(shifts),
        "error_free": last_error(channel, trace),
    }


def failures(result, cycles, settle=SETTLE):
    """Reasons why a run does not acquire, empty when it does."""
    reasons = []
    if result["lock"] >= cycles:
        reasons.append("no lock")
    elif result["lock"] > LOCK_LIMIT:
        reasons.append(f"lock at cycle {result['lock']}")
    if result["worst"] > SETTLED_BOUND:
        reasons.append(f"phase error {result['worst']:.1f} codes after cycle {settle}")
    if result["errors"] or result["error_free"] > settle:
        reasons.append(f"{result['errors']} decision errors after cycle {settle},"
                       f" last before cycle {result['error_free']}")
    if result["shifts"] != 1:
        reasons.append(f"{result['shifts']} symbol alignments after cycle {settle}")
    return reasons


def detector(level, offset, noise, pulse=None, cycles=800):
    """Mean word sum P with the loop and LMS stopped, taps at 0, at a fixed sampling offset."""
    pulse = pulse or PULSES["study"]()
    channel = Channel(pulse, cycles, ppm=0, latency=3, start=offset, noise=noise, seed=offset + 1000)
    lane = Lane(2)
    configure(lane, [(ADDR_CONTROL, 0x0), (ADDR_LEVEL, level)])
    sums = []
    for index in range(cycles):
        word = lane.stages[lane.depth - 1]
        data, mon = channel.word(index + 1)
        lane.step(data, mon)
        channel.observe(lane.phy_phase, lane.phy_mon_phase)
        if word is not None and index >= 50:
            sums.append(word.phase_sum)
    return float(np.mean(sums))


def detector_case(arguments):
    level, offset, noise, shape = arguments
    return arguments, detector(level, offset, noise, PULSES[shape]())


def print_detector(args):
    offsets = list(range(0, STEPS, 8))
    print(f"phase detector, mean P per word with the loop and LMS stopped, taps 0, noise {args.noise[0]},"
          f" pulse {PULSES[args.pulse]().name}")
    print("  LEVEL | offset " + " ".join(f"{offset:5d}" for offset in offsets))
    cases = [(level, offset, args.noise[0], args.pulse) for level in args.levels for offset in offsets]
    with Pool(args.processes) as pool:
        means = dict(pool.map(detector_case, cases))
    for level in args.levels:
        row = " ".join(f"{means[(level, offset, args.noise[0], args.pulse)]:5.1f}" for offset in offsets)
        print(f"  {level:5d} |        {row}")


def target_freq(ppm):
    """freq that cancels the offset alone: the code moves ppm * 24 * 128 steps a cycle."""
    return -ppm * 1e-6 * WORD * STEPS * 4096 * 256


def case(arguments):
    ppm, start, noise, sequence, cycles, delay, spacing, settle, shape = arguments
    pulse = PULSES[shape]()
    channel, trace = run(ppm, start, noise, sequence, cycles, delay, spacing, pulse)
    return (ppm, start, noise), figures(channel, trace, lock_point(pulse), settle)


def write_option(text):
    cycle, name, value = text.split(":")
    if name not in NAMES:
        raise argparse.ArgumentTypeError(f"unknown register {name}")
    return int(cycle), name, int(value, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sequence", choices=sorted(SEQUENCES), default="start-up")
    parser.add_argument("--write", type=write_option, action="append",
                        help="CYCLE:REGISTER:VALUE, replaces the named sequence")
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--pulse", choices=sorted(PULSES), default="study")
    parser.add_argument("--cycles", type=int)
    parser.add_argument("--ppm", type=float, nargs="+", default=PPM)
    parser.add_argument("--noise", type=float, nargs="+", default=NOISE)
    parser.add_argument("--starts", type=int, nargs="+")
    parser.add_argument("--delay", type=int, default=0,
                        help="lane cycles that the reset values run before the first write")
    parser.add_argument("--spacing", type=int, default=1, help="least lane cycles between writes")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--csv")
    parser.add_argument("--detector", action="store_true",
                        help="print the phase detector's mean output against the sampling offset")
    parser.add_argument("--levels", type=int, nargs="+", default=[16, 12])
    args = parser.parse_args()
    if args.detector:
        print_detector(args)
        return 0

    sequence = args.write or SEQUENCES[args.sequence]
    cycles = args.cycles or (4000 if args.quick else 12000)
    if cycles < 3000:
        parser.error("runs need at least 3000 cycles for the decision check")
    starts = args.starts or (list(range(0, STEPS, 32)) if args.quick else STARTS)
    settle = min(SETTLE, cycles - 1000)
    pulse = PULSES[args.pulse]()
    point = lock_point(pulse)

    print(f"pulse {pulse.name}, lock point {point:.2f} codes, {cycles} cycles")
    if sequence:
        for index, name, value in landing(sequence, args.delay, args.spacing):
            print(f"  write {name} {value:#04x} takes effect at cycle {index}")
    else:
        print("  no writes, reset values")
    print(f"acquires: lock by cycle {LOCK_LIMIT} (phase error within {LOCK_BOUND} codes from then on),"
          f" within {SETTLED_BOUND} codes and no decision error after cycle {settle}")
    print("  ppm  noise start |  lock  worst   mean  rms |    freq   target | h1 h2  L |"
          " errors error-free | acquires")

    cases = [(ppm, start, noise, sequence, cycles, args.delay, args.spacing, settle, args.pulse)
             for ppm in args.ppm for noise in args.noise for start in starts]
    began = time.time()
    rows = []
    with Pool(args.processes) as pool:
        for key, result in pool.imap(case, cases):
            ppm, start, noise = key
            reasons = failures(result, cycles, settle)
            rows.append((key, result, reasons))
            taps = " ".join(f"{value:2d}" for value in result["taps"])
            print(f" {ppm:+4.0f} {noise:6.1f} {start:5d} | {result['lock']:5d} {result['worst']:6.1f}"
                  f" {result['mean']:+6.1f} {result['rms']:4.1f} | {result['freq']:7d}"
                  f" {target_freq(ppm):8.0f} | {taps} {result['level']:2d} | {result['errors']:6d}"
                  f" {result['error_free']:10d} | {'; '.join(reasons) or 'yes'}", flush=True)
    elapsed = time.time() - began

    passed = sum(1 for _, _, reasons in rows if not reasons)
    print(f"{passed} of {len(rows)} cases acquire, {elapsed:.0f} s on {args.processes} processes")
    for ppm in args.ppm:
        for noise in args.noise:
            group = [(key, result, reasons) for key, result, reasons in rows
                     if key[0] == ppm and key[2] == noise]
            good = sum(1 for _, _, reasons in group if not reasons)
            key, result, _ = max(group, key=lambda entry: entry[1]["lock"])
            worst = max(entry[1]["worst"] for entry in group)
            error_free = max(entry[1]["error_free"] for entry in group)
            print(f"  {ppm:+4.0f} ppm noise {noise}: {good} of {len(group)} acquire, latest lock at"
                  f" start {key[1]} cycle {result['lock']}, worst phase error after cycle {settle}"
                  f" {worst:.1f} codes, error-free from cycle {error_free} at the latest")

    if args.csv:
        with open(args.csv, "w") as output:
            output.write("ppm,noise,start,lock,worst,mean,rms,freq,h1,h2,level,errors,error_free,acquires\n")
            for (ppm, start, noise), result, reasons in rows:
                output.write(f"{ppm:g},{noise:g},{start},{result['lock']},{result['worst']:.1f},"
                             f"{result['mean']:.2f},{result['rms']:.2f},{result['freq']},"
                             f"{result['taps'][0]},{result['taps'][1]},{result['level']},"
                             f"{result['errors']},{result['error_free']},{int(not reasons)}\n")
    return 0 if passed == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
