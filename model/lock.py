"""Lane lock on any data: the lane model in closed loop with the tile bench's
channel on the named pulses of the specification (section Clock recovery on
any data), with noise and a PRBS31 start state of its own.

    python model/lock.py sweep --pulse P [--variant V] [--taps TAP1,TAP2,LEVEL]
    python model/lock.py starts --seed S --count N [--pulse P ...] [--variant V] [--sequence Q]
    python model/lock.py grid --states S1,S2,... [--pulse P ...] [--variant V] [--sequence Q]
    python model/lock.py track [--pulse P ...] [--variant V]
    python model/lock.py escape [--pulse P ...] [--variant V] [--settled]
    python model/lock.py run --pulse P --state S --ppm F --start C --noise N [--variant V]

Every set prints one line per failing start and a summary line. It exits 3
when a start, run or stable point misses the requirement, so that a run that
must fail on release 1.1 is told apart from one that crashed (exit 1).
"""
import argparse
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import prbs31  # noqa: E402
from lane import WORD, Lane, pack_decisions  # noqa: E402
from startup_trace import NAMES, circular, raised_cosine, study_shape, wrap7  # noqa: E402

FIRST_CYCLE = 4
ORIGIN = 26
PRBS_FULL = 0x7FFFFFFF
MISSED = 3

# acquisition grid of the specification
PPM = [-100.0, -50.0, 50.0, 100.0]
STARTS = list(range(0, 128, 8))
NOISE = [0.0, 0.5]

# acceptance, in lane cycles from the release of the lane reset
ACQUIRE_BOUND = 10000
LOCK_BOUND = 6
CHECK_CYCLES = 2000
TRACK_CYCLES = 20000
TRACK_FROM = 4000
STEP_CODES = 16
STEP_RETURN = 2000


def skew_shape(t):
    width = 0.45 if t < 0.0 else 0.8
    return 18.0 * math.exp(-t * t / (2.0 * width * width)) + 3.5 * math.exp(-(t - 2.0) ** 2 / (2.0 * 0.55 * 0.55))


def negative_shape(t):
    return (3.0 * raised_cosine(t + 1.0) + 16.0 * raised_cosine(t) + 8.0 * raised_cosine(t - 1.0)
            - 4.0 * raised_cosine(t - 2.0))


PULSES = {"study": study_shape, "skew": skew_shape, "negative": negative_shape}


def lock_point(shape):
    """Code within the UI at which the first pre-cursor and post-cursor are equal."""
    previous = shape(1.0) - shape(-1.0)
    for fraction in range(1, 128):
        current = shape(1.0 + fraction / 128.0) - shape(-1.0 + fraction / 128.0)
        if previous > 0.0 and current <= 0.0:
            return fraction - 1 + previous / (previous - current)
        previous = current
    raise ValueError("the pulse has no lock point")


# start-up sequences, as (lane cycle, register, value); cycle 0 is the
# bench's, four edges before the lane's first edge out of reset
# at the landing cycles of the 1.1 tile, each write taken at the next edge
RELEASE_1_1 = [
    (39, "CONTROL", 0x1), (55, "LEVEL", 12), (71, "CDR_GAIN", 0x77),
    (1004, "LMS_STEP", 0x88), (1020, "CONTROL", 0x3),
    (1505, "CDR_GAIN", 0x36), (2504, "LMS_STEP", 0x66),
]
SEQUENCES = {
    "notes": RELEASE_1_1,
    "lms_step_0x44": [write if write[1:] != ("LMS_STEP", 0x66) else (2504, "LMS_STEP", 0x44)
                      for write in RELEASE_1_1],
    "lms_step_0x55": [write if write[1:] != ("LMS_STEP", 0x66) else (2504, "LMS_STEP", 0x55)
                      for write in RELEASE_1_1],
    "taps_5_2": sorted(RELEASE_1_1[:4] + [(1020, "TAP1", 5), (1036, "TAP2", 2), (1052, "CONTROL", 0x3)]
                       + RELEASE_1_1[5:]),
}


def delayed(writes, first=0, later=0):
    """Writes before cycle 500 moved `first` cycles later, the others `later`."""
    return [(cycle + (first if cycle < 500 else later), name, value) for cycle, name, value in writes]


class LockChannel:
    """Words of the tile bench's channel on a named pulse, from a PRBS31 start
    state, with Gaussian noise of the reference model added before rounding."""

    def __init__(self, shape, ppm, start, cycles, state=PRBS_FULL, noise=0.0, noise_seed=1, origin=ORIGIN):
        self.ppm = ppm
        self.start = float(start)
        self.origin = origin
        self.table = [[shape(cursor + fraction / 128.0) for fraction in range(128)] for cursor in range(-2, 5)]
        self.symbols = prbs31((origin + cycles + 8) * WORD + 64, state)
        self.noise = noise
        self.rng = np.random.default_rng(noise_seed)
        self.codes = {}
        self.unwrapped = {}
        self.drift = [0.0]
        self.positions = {}
        self.sent = {}

    def observe(self, cycle, code):
        step = wrap7(code - self.codes.get(cycle - 1, 0))
        self.codes[cycle] = code
        self.unwrapped[cycle] = self.unwrapped.get(cycle - 1, 0) + step

    def word(self, cycle):
        while len(self.drift) <= cycle:
            self.drift.append(self.drift[-1] + self.ppm * 1.0e-6 * 24.0 * 128.0)
        position = float(self.unwrapped.get(cycle - 3, 0)) + self.drift[cycle] + self.start
        self.positions[cycle] = position
        whole = math.floor(position + 0.5)
        shift = whole // 128
        fraction = whole - 128 * shift
        first = (self.origin + cycle) * WORD + shift
        noise = self.rng.normal(0.0, self.noise, WORD) if self.noise > 0.0 else None
        self.sent[cycle] = sum(1 << i for i in range(WORD) if self.symbols[first + i] > 0)
        bus = 0
        for i in range(WORD):
            value = 0.0
            for cursor in range(-2, 5):
                value += self.table[cursor + 2][fraction] * float(self.symbols[first + i - cursor])
            if noise is not None:
                value += noise[i]
            level = max(-32, min(31, math.floor(value + 0.5)))
            bus |= (level & 0x3F) << (6 * i)
        return bus


class VariantLane(Lane):
    """The lane model as released or with a candidate's change."""

    def __init__(self, variant="1.1"):
        super().__init__(2, coefficient_delay=1, lms_precursor=variant in PRECURSOR)
        if variant not in VARIANTS:
            raise ValueError(f"unknown variant {variant}")
        self.variant = variant

    def step(self, data, mon, result_ready=True):
        before = list(self.tap_acc)
        transfer = super().step(data, mon, result_ready)
        rule = TAP2_RULES.get(self.variant)
        if rule is not None and self.tap_acc[1] != before[1]:
            self.tap_acc[1] = rule(before[1], self.tap_acc[1])
        return transfer

    def _slice(self, word, before):
        super()._slice(word, before)
        if self.variant not in VARIANTS or VARIANTS[self.variant] is None:
            return
        slicer_taps, slicer_level, _ = self.threshold_copy
        tap2 = VARIANTS[self.variant](slicer_taps[1])
        if before is not None:
            state = before.decisions[::-1][:2]
            p_before = before.phase_error[-1]
        else:
            state = [-1, -1]
            p_before = -1
        d_before = state[0]
        phase_error = []
        phase_sum = 0
        for sample, decision in zip(word.x, word.decisions):
            p = 1 if sample >= slicer_level * decision + tap2 * state[1] else -1
            phase_error.append(p)
            phase_sum += p * d_before - p_before * decision
            p_before = p
            d_before = decision
            state = [decision, state[0]]
        word.phase_error = phase_error
        word.phase_sum = phase_sum


# lane variants: release 1.1, release 1.2, and the candidates that were
# screened before it (run record Clock recovery on any data); a phase rule maps
# TAP2 to the value that the phase detector's threshold uses, a tap rule
# limits the TAP2 accumulator after each edge
VARIANTS = {
    "1.1": None,
    "1.2": None,
    "phase_without_tap2": lambda tap2: 0,
    "phase_tap2_floor": lambda tap2: max(tap2, 0),
    "tap2_floor": None,
    "tap2_slow": None,
    "tap2_frozen": None,
    "1.2_phase_without_tap2": lambda tap2: 0,
    "1.2_phase_tap2_floor": lambda tap2: max(tap2, -4),
    "1.2_tap2_floor": None,
}

TAP2_RULES = {
    "tap2_floor": lambda old, new: max(new, -4 << 16),
    "tap2_slow": lambda old, new: old + ((new - old) >> 4),
    "tap2_frozen": lambda old, new: old,
    "1.2_tap2_floor": lambda old, new: max(new, -4 << 16),
}

PRECURSOR = {"1.2", "1.2_phase_without_tap2", "1.2_phase_tap2_floor", "1.2_tap2_floor"}


# lane edges from the capture of a word to its decisions on dec_data
DECISION_LATENCY = 5


def simulate(pulse, state, ppm, start, noise, writes, cycles, variant="1.1", noise_seed=None,
             phase_writes=None):
    """Closed loop from the lane reset; per cycle the sampling error in codes
    and whether the decision word on dec_data is wrong."""
    shape = PULSES[pulse]
    point = lock_point(shape)
    channel = LockChannel(shape, ppm, start, cycles, state, noise,
                          noise_seed if noise_seed is not None else [state, int(start), int(ppm + 1000)])
    lane = VariantLane(variant)
    pending = {}
    for cycle, name, value in writes:
        pending.setdefault(cycle, []).append((NAMES[name], value))
    for cycle in range(FIRST_CYCLE):
        channel.observe(cycle, 0)
    errors = np.zeros(cycles)
    wrong = np.zeros(cycles, dtype=bool)
    last = {}
    queue = []
    for cycle in range(FIRST_CYCLE, cycles):
        queue.extend(pending.get(cycle - 1, []))
        if phase_writes and cycle - 1 in phase_writes:
            queue.append((NAMES["PHASE"], (lane.code + phase_writes[cycle - 1]) & 127))
        if queue and lane.pending is None:
            lane.access(True, *queue.pop(0))
        data = channel.word(cycle)
        lane.step(data, data)
        channel.observe(cycle, lane.code)
        errors[cycle] = circular(channel.positions[cycle] - point)
        captured = cycle - DECISION_LATENCY
        wrong[cycle] = not lane.dec_valid or lane.dec_data != channel.sent.get(captured)
        last = {"tap1": lane.taps[0], "tap2": lane.taps[1], "level": lane.level, "freq": lane.freq}
    return errors, wrong, last


def judge(errors, wrong, cycles, bound=ACQUIRE_BOUND):
    """Cycle from which the phase stays within LOCK_BOUND codes and every
    decision is right to the end of the run, or None."""
    outside = np.nonzero(np.abs(errors[FIRST_CYCLE:]) > LOCK_BOUND)[0]
    phase_from = int(outside[-1]) + FIRST_CYCLE + 1 if len(outside) else FIRST_CYCLE
    wrong_cycles = np.nonzero(wrong)[0]
    decision_from = int(wrong_cycles[-1]) + 1 if len(wrong_cycles) else FIRST_CYCLE
    acquired = max(phase_from, decision_from)
    if acquired > min(bound, cycles - CHECK_CYCLES):
        return None, phase_from, decision_from
    return acquired, phase_from, decision_from


def start_case(arguments):
    pulse, variant, sequence, state, ppm, start, noise, cycles, late = arguments
    writes = delayed(SEQUENCES[sequence], *late)
    errors, wrong, last = simulate(pulse, state, ppm, start, noise, writes, cycles, variant)
    acquired, phase_from, decision_from = judge(errors, wrong, cycles)
    return {"pulse": pulse, "state": state, "ppm": ppm, "start": start, "noise": noise, "acquired": acquired,
            "phase_from": phase_from, "decision_from": decision_from,
            "final_error": float(errors[-1]), "worst_late": float(np.max(np.abs(errors[-CHECK_CYCLES:]))), **last}


def track_case(arguments):
    """A start run on for TRACK_CYCLES past cycle TRACK_FROM, with PHASE written
    STEP_CODES late at TRACK_FROM when step is set."""
    pulse, variant, sequence, state, ppm, start, noise, step, *length = arguments
    cycles = TRACK_FROM + (STEP_RETURN if step else 0) + (length[0] if length else TRACK_CYCLES)
    phase_writes = {TRACK_FROM: STEP_CODES} if step else None
    errors, wrong, last = simulate(pulse, state, ppm, start, noise, SEQUENCES[sequence], cycles, variant,
                                   phase_writes=phase_writes)
    window = slice(TRACK_FROM + (STEP_RETURN if step else 0), cycles)
    if step:
        moved = float(np.max(errors[TRACK_FROM:TRACK_FROM + 200]))
    else:
        moved = None
    return {"pulse": pulse, "state": state, "ppm": ppm, "start": start, "noise": noise, "step": step,
            "worst": float(np.max(np.abs(errors[window]))), "wrong": int(np.count_nonzero(wrong[window])),
            "before": float(np.max(np.abs(errors[TRACK_FROM - 1000:TRACK_FROM]))), "moved": moved, **last}


def track_command(args):
    starts = draw_starts(args.seed, args.count)
    noises = args.noise if args.noise is not None else [None]
    cases = [(pulse, args.variant, args.sequence, state, ppm, start, noise if level is None else level, step,
              args.cycles)
             for pulse in args.pulse for level in noises for state, ppm, start, noise in starts
             for step in (False, True)]
    with Pool(args.processes) as pool:
        results = pool.map(track_case, cases, chunksize=1)
    status = 0
    for pulse, level, step in [(pulse, level, step) for pulse in args.pulse for level in noises
                               for step in (False, True)]:
        mine = [result for result in results if result["pulse"] == pulse and result["step"] == step
                and (level is None or result["noise"] == level)]
        bad = [result for result in mine if result["worst"] > LOCK_BOUND or result["wrong"]]
        for result in bad:
            print(f"  {pulse} state {result['state']:#010x} {result['ppm']:+.0f} ppm start {result['start']:3d}"
                  f" noise {result['noise']}: worst phase error {result['worst']:.1f} codes, {result['wrong']}"
                  f" wrong words, TAP1 {result['tap1']} TAP2 {result['tap2']} LEVEL {result['level']}")
        what = (f"PHASE written {STEP_CODES} codes late at cycle {TRACK_FROM}, judged from cycle"
                f" {TRACK_FROM + STEP_RETURN}" if step else f"from cycle {TRACK_FROM}")
        noise = "" if level is None else f", noise {level}"
        print(f"track: variant {args.variant}, {pulse} pulse{noise}, {what} for {args.cycles} cycles:"
              f" {len(mine) - len(bad)} of {len(mine)} runs within {LOCK_BOUND} codes with no wrong word,"
              f" worst {max(result['worst'] for result in mine):.1f} codes", flush=True)
        status |= bool(bad)
    return MISSED if status else 0


def state_after(steps, state=PRBS_FULL):
    """PRBS31 state after the generator has run `steps` symbols."""
    for _ in range(steps):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & PRBS_FULL
    return state


def shifts_command(args):
    """The tile bench's acquisition cases (noise 0, 64 cases) with its PRBS31
    moved on by each number of lane cycles, as tests/startup_late/run.sh
    moves it."""
    first, last, step = (int(value) for value in args.shifts.split(":"))
    shifts = list(range(first, last + 1, step))
    states = {shift: state_after(24 * shift) for shift in shifts}
    cases = [(pulse, args.variant, args.sequence, states[shift], ppm, start, 0.0, args.cycles, args.late)
             for pulse in args.pulse for shift in shifts for ppm in PPM for start in STARTS]
    with Pool(args.processes) as pool:
        results = pool.map(start_case, cases, chunksize=4)
    status = 0
    for pulse in args.pulse:
        counts = []
        for shift in shifts:
            mine = [result for result in results if result["pulse"] == pulse and result["state"] == states[shift]]
            good = sum(result["acquired"] is not None for result in mine)
            counts.append((good, shift))
            print(f"shift {shift}: {pulse} pulse, {good} of {len(mine)} cases acquire", flush=True)
            status |= good != len(mine)
        print(f"lock: variant {args.variant}{late_label(args)}, {pulse} pulse, {sum(good for good, _ in counts)} of"
              f" {len(PPM) * len(STARTS) * len(shifts)} cases over {len(shifts)} alignments; fewest at shifts "
              + ", ".join(f"{shift} ({good})" for good, shift in sorted(counts)[:8]))
    return MISSED if status else 0


def draw_starts(seed, count):
    """Independent starts: a PRBS31 state over the whole sequence with a grid case."""
    rng = np.random.default_rng(seed)
    grid = [(ppm, start, noise) for ppm in PPM for start in STARTS for noise in NOISE]
    starts = []
    for _ in range(count):
        state = int(rng.integers(1, PRBS_FULL + 1))
        ppm, start, noise = grid[int(rng.integers(0, len(grid)))]
        starts.append((state, ppm, start, noise))
    return starts


def describe(result):
    where = f"acquired at cycle {result['acquired']}" if result["acquired"] is not None else "fails"
    return (f"{result['pulse']} state {result['state']:#010x} {result['ppm']:+.0f} ppm start {result['start']:3d}"
            f" noise {result['noise']}: {where}, phase within {LOCK_BOUND} from {result['phase_from']},"
            f" decisions right from {result['decision_from']}, final error {result['final_error']:+.1f},"
            f" TAP1 {result['tap1']} TAP2 {result['tap2']} LEVEL {result['level']} freq {result['freq']}")


def late_label(args):
    first, later = args.late
    return f", writes late by {first} and {later} cycles" if first or later else ""


def report(results, label):
    failed = 0
    for pulse in sorted({result["pulse"] for result in results}):
        mine = [result for result in results if result["pulse"] == pulse]
        bad = [result for result in mine if result["acquired"] is None]
        good = [result["acquired"] for result in mine if result["acquired"] is not None]
        for result in bad:
            print("  " + describe(result))
        latest = max(good) if good else None
        print(f"lock: {label}, {pulse} pulse: {len(mine) - len(bad)} of {len(mine)} starts acquire,"
              f" latest at cycle {latest}", flush=True)
        failed += len(bad)
    return MISSED if failed else 0


def starts_command(args):
    starts = draw_starts(args.seed, args.count)
    cases = [(pulse, args.variant, args.sequence, state, ppm, start, noise, args.cycles, args.late)
             for pulse in args.pulse for state, ppm, start, noise in starts]
    with Pool(args.processes) as pool:
        results = pool.map(start_case, cases, chunksize=4)
    return report(results, f"variant {args.variant}, sequence {args.sequence}{late_label(args)},"
                           f" seed {args.seed}, {args.count} starts")


def grid_command(args):
    states = [int(value, 0) for value in args.states.split(",")]
    cases = [(pulse, args.variant, args.sequence, state, ppm, start, noise, args.cycles, args.late)
             for pulse in args.pulse for state in states for ppm in PPM for start in STARTS for noise in NOISE]
    with Pool(args.processes) as pool:
        results = pool.map(start_case, cases, chunksize=4)
    return report(results, f"variant {args.variant}, sequence {args.sequence}{late_label(args)},"
                           f" grid at {len(states)} states")


def sweep_case(arguments):
    """LMS running with the loop held at one offset from the lock point; the
    taps it ends with and the phase detector's mean word sum over the last
    1,000 cycles."""
    pulse, variant, offset, taps, noise, cycles = arguments
    shape = PULSES[pulse]
    channel = LockChannel(shape, 0.0, lock_point(shape) + offset, cycles, noise=noise, noise_seed=[offset + 64])
    lane = VariantLane(variant)
    tap1, tap2, level = taps
    writes = [(NAMES["CONTROL"], 0x2), (NAMES["LMS_STEP"], 0x88), (NAMES["TAP1"], tap1 & 0x3F),
              (NAMES["TAP2"], tap2 & 0x3F), (NAMES["LEVEL"], level & 0x3F)]
    sums = []
    for cycle in range(FIRST_CYCLE):
        channel.observe(cycle, 0)
    for cycle in range(FIRST_CYCLE, cycles):
        if writes and lane.pending is None:
            lane.access(True, *writes.pop(0))
        word = lane.stages[lane.depth - 1]
        if word is not None and cycle >= cycles - 1000:
            sums.append(word.phase_sum)
        data = channel.word(cycle)
        lane.step(data, data)
        channel.observe(cycle, lane.code)
    return offset, float(np.mean(sums)), lane.taps[0], lane.taps[1], lane.level


def sweep_command(args):
    """Stable points of the loop with LMS, where the mean word sum falls
    through zero as the offset grows (a positive sum moves the sampling point
    later); the lock point must be the only one."""
    offsets = list(range(-64, 64, args.step))
    status = 0
    with Pool(args.processes) as pool:
        for pulse in args.pulse:
            for taps in args.taps:
                start = tuple(int(value) for value in taps.split(","))
                for noise in args.noise:
                    results = pool.map(sweep_case, [(pulse, args.variant, offset, start, noise, args.cycles)
                                                    for offset in offsets])
                    print(f"sweep: {pulse} pulse, variant {args.variant}, LMS from TAP1/TAP2/LEVEL"
                          f" {start[0]}/{start[1]}/{start[2]}, noise {noise}:")
                    print("  " + " ".join(f"{offset:+d}:{mean:+.1f}({tap1}/{tap2}/{level})"
                                          for offset, mean, tap1, tap2, level in results))
                    stable = []
                    for (low, low_mean, *_), (high, high_mean, *_) in zip(results, results[1:] + results[:1]):
                        if low_mean > 0.0 >= high_mean:
                            stable.append((low, high))
                    far = [pair for pair in stable if not (-8 <= pair[0] <= 8 or -8 <= pair[1] <= 8)]
                    print(f"  stable points between offsets {stable}; away from the lock point {far}")
                    if far or not stable:
                        status = MISSED
    return status


ESCAPE_RETURN = 10000

# the start-up sequence of the integration notes again, with LMS stopped
# and the taps written to 0 first: a retry from wherever the lane stands,
# judged as a start over RETRY_CYCLES from its first write
RETRY = [(0, "CONTROL", 0x1), (0, "TAP1", 0), (0, "TAP2", 0), (0, "LEVEL", 12), (0, "CDR_GAIN", 0x77),
         (1000, "LMS_STEP", 0x88), (1000, "CONTROL", 0x3), (1500, "CDR_GAIN", 0x36), (2500, "LMS_STEP", 0x66)]
RETRY_CYCLES = 12000


def escape_case(arguments):
    """A start acquired with the writes of the integration notes; at cycle
    TRACK_FROM the taps and level that the adapt sweep ended with at `offset`
    are written, then PHASE `offset` codes away, and the loop runs closed for
    ESCAPE_RETURN + CHECK_CYCLES cycles. Returns the cycles after the step
    from which the phase stays within LOCK_BOUND codes with right decisions,
    or None."""
    pulse, variant, state, ppm, start, noise, offset, taps, *retry = arguments
    writes = list(SEQUENCES["notes"])
    if taps is not None:
        tap1, tap2, level = taps
        writes = sorted(writes + [(TRACK_FROM, "TAP1", tap1 & 0x3F), (TRACK_FROM, "TAP2", tap2 & 0x3F),
                                  (TRACK_FROM, "LEVEL", level & 0x3F)])
    cycles = TRACK_FROM + ESCAPE_RETURN + CHECK_CYCLES
    retry = retry and retry[0]
    if retry:
        writes += [(cycles + cycle, name, value) for cycle, name, value in RETRY]
        cycles += RETRY_CYCLES
    errors, wrong, last = simulate(pulse, state, ppm, start, noise, writes, cycles, variant,
                                   phase_writes={TRACK_FROM: offset})
    before = float(np.max(np.abs(errors[TRACK_FROM - 1000:TRACK_FROM])))
    moved = float(errors[TRACK_FROM + 100])
    if retry:
        # judged from the retry's first write, as a new start
        after = slice(cycles - RETRY_CYCLES, cycles)
        acquired, phase_from, decision_from = judge(errors[after], wrong[after], RETRY_CYCLES)
        back = acquired
    else:
        after = slice(TRACK_FROM + 100, cycles)
        acquired, phase_from, decision_from = judge(errors[after], wrong[after], cycles - TRACK_FROM - 100,
                                                    bound=ESCAPE_RETURN)
        back = acquired + 100 if acquired is not None else None
    return {"pulse": pulse, "offset": offset, "noise": noise, "taps": taps, "state": state, "ppm": ppm,
            "start": start, "before": before, "moved": moved, "back": back,
            "final_error": float(errors[-1]), **last}


def escape_command(args):
    """The adapt sweep's end states in closed loop: for each offset of the
    sweep and each of its runs, the lane is moved there with the sweep's
    taps and must come back to its lock point. With --settled, the taps are
    left as LMS found them at the lock point, and each start (drawn with its
    noise level) is moved by one offset: a phase step over the whole range."""
    offsets = list(range(-64, 64, args.step))
    status = 0
    with Pool(args.processes) as pool:
        for pulse in args.pulse:
            cases = []
            if args.settled:
                starts = draw_starts(args.seed, len(offsets) * args.count)
                for index, (state, ppm, start, noise) in enumerate(starts):
                    cases.append((pulse, args.variant, state, ppm, start, noise, offsets[index % len(offsets)], None,
                                  args.retry))
            else:
                starts = draw_starts(args.seed, len(offsets) * len(args.taps) * len(args.noise))
                runs = [(taps, noise) for taps in args.taps for noise in args.noise]
                sweeps = pool.map(sweep_case, [(pulse, args.variant, offset,
                                                tuple(int(v) for v in taps.split(",")), noise, args.cycles_sweep)
                                               for taps, noise in runs for offset in offsets])
                for index, (offset, _, tap1, tap2, level) in enumerate(sweeps):
                    noise = runs[index // len(offsets)][1]
                    state, ppm, start, _ = starts[index]
                    cases.append((pulse, args.variant, state, ppm, start, noise, offset, (tap1, tap2, level),
                                  args.retry))
            results = pool.map(escape_case, cases, chunksize=1)
            bad = [result for result in results if result["back"] is None or result["before"] > LOCK_BOUND]
            for result in bad:
                taps = "as settled" if result["taps"] is None else "/".join(str(v) for v in result["taps"])
                print(f"  {pulse} offset {result['offset']:+d} noise {result['noise']} taps"
                      f" {taps}, state {result['state']:#010x}"
                      f" {result['ppm']:+.0f} ppm start {result['start']}: locked before within"
                      f" {result['before']:.1f} codes, moved to {result['moved']:+.1f}, not back; final error"
                      f" {result['final_error']:+.1f}, TAP1 {result['tap1']} TAP2 {result['tap2']}"
                      f" LEVEL {result['level']}")
            good = [result["back"] for result in results if result not in bad]
            what = "phase steps from the lock point" if args.settled else "end states of the adapt sweep"
            if args.retry:
                what += ", then the start-up sequence again with the taps cleared,"
            print(f"escape: variant {args.variant}, {pulse} pulse, {len(results) - len(bad)} of {len(results)}"
                  f" {what} back within {LOCK_BOUND} codes with right decisions,"
                  f" latest {max(good) if good else None} cycles after the {'retry' if args.retry else 'step'}",
                  flush=True)
            status |= bool(bad)
    return MISSED if status else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sweep = commands.add_parser("sweep")
    sweep.add_argument("--pulse", nargs="+", default=list(PULSES), choices=list(PULSES))
    sweep.add_argument("--variant", default="1.1", choices=list(VARIANTS))
    sweep.add_argument("--taps", nargs="+", default=["0,0,12", "0,0,16"], help="TAP1,TAP2,LEVEL that LMS starts from")
    sweep.add_argument("--noise", nargs="+", type=float, default=[0.0, 0.5])
    sweep.add_argument("--step", type=int, default=4)
    sweep.add_argument("--cycles", type=int, default=3000)
    sweep.add_argument("--processes", type=int, default=12)
    escape = commands.add_parser("escape")
    escape.add_argument("--pulse", nargs="+", default=list(PULSES), choices=list(PULSES))
    escape.add_argument("--variant", default="1.1", choices=list(VARIANTS))
    escape.add_argument("--taps", nargs="+", default=["0,0,12", "0,0,16"], help="TAP1,TAP2,LEVEL that LMS starts from")
    escape.add_argument("--noise", nargs="+", type=float, default=[0.0, 0.5])
    escape.add_argument("--step", type=int, default=2)
    escape.add_argument("--cycles-sweep", type=int, default=3000)
    escape.add_argument("--seed", type=int, default=36)
    escape.add_argument("--settled", action="store_true", help="phase steps with the taps left as settled")
    escape.add_argument("--retry", action="store_true",
                        help="then the start-up sequence again with the taps cleared, judged as a start")
    escape.add_argument("--count", type=int, default=2, help="with --settled, starts at each offset")
    escape.add_argument("--processes", type=int, default=12)
    track = commands.add_parser("track")
    track.add_argument("--pulse", nargs="+", default=list(PULSES), choices=list(PULSES))
    track.add_argument("--variant", default="1.1", choices=list(VARIANTS))
    track.add_argument("--sequence", default="notes", choices=list(SEQUENCES))
    track.add_argument("--seed", type=int, default=20)
    track.add_argument("--count", type=int, default=16)
    track.add_argument("--processes", type=int, default=12)
    track.add_argument("--cycles", type=int, default=TRACK_CYCLES, help="cycles judged after the start or step")
    track.add_argument("--noise", nargs="+", type=float, help="noise levels in place of each start's own")
    moved = commands.add_parser("shifts")
    moved.add_argument("--shifts", default="0:5000:250", metavar="FIRST:LAST:STEP")
    moved.add_argument("--pulse", nargs="+", default=["study"], choices=list(PULSES))
    moved.add_argument("--variant", default="1.1", choices=list(VARIANTS))
    moved.add_argument("--sequence", default="notes", choices=list(SEQUENCES))
    moved.add_argument("--late", type=int, nargs=2, default=[0, 0], metavar=("FIRST", "LATER"))
    moved.add_argument("--cycles", type=int, default=6000)
    moved.add_argument("--processes", type=int, default=10)
    for name in ("starts", "grid"):
        command = commands.add_parser(name)
        command.add_argument("--pulse", nargs="+", default=list(PULSES), choices=list(PULSES))
        command.add_argument("--variant", default="1.1", choices=list(VARIANTS))
        command.add_argument("--sequence", default="notes", choices=list(SEQUENCES))
        command.add_argument("--late", type=int, nargs=2, default=[0, 0], metavar=("FIRST", "LATER"),
                             help="writes before cycle 500 and the others this many cycles late")
        command.add_argument("--cycles", type=int, default=12000)
        command.add_argument("--processes", type=int, default=12)
        if name == "starts":
            command.add_argument("--seed", type=int, required=True)
            command.add_argument("--count", type=int, required=True)
        else:
            command.add_argument("--states", required=True)
    args = parser.parse_args()
    return {"starts": starts_command, "grid": grid_command, "sweep": sweep_command, "track": track_command, "shifts": shifts_command,
            "escape": escape_command}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
