"""The lane model against the tile bench with a late LMS start, for finding
33 of the design review.

The lane model runs in closed loop with a copy of the tile bench's channel on
the study pulse: one sampling position per word, PRBS31 indexed by the
absolute lane edge, and a code registered at edge t sampling the word
captured at edge t+3. Cycles are the bench's lane cycles, and the lane leaves
its reset at cycle 4. A write given at cycle c is the register access of the
trace line of cycle c, which the lane takes at the edge of cycle c+1.

    python model/startup_trace.py compare TRACE --ppm P --start S
    python model/startup_trace.py run --ppm P --start S --writes C:REGISTER:VALUE,...
    python model/startup_trace.py grid --writes C:REGISTER:VALUE,... [--origins FIRST:LAST:STEP]
    python model/startup_trace.py scan --writes C:REGISTER:VALUE,...
    python model/startup_trace.py detector --taps TAP1,TAP2,LEVEL ...

compare exits 1 when the model's verdict differs from the RTL's or the
closed loop parts from the RTL before the last write.
"""
import argparse
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acquisition  # noqa: E402
from acquisition import NAMES  # noqa: E402
from channel import prbs31  # noqa: E402
from lane import WORD, Lane  # noqa: E402

FIRST_CYCLE = 4
CYCLES = 4000
SETTLE = 3000
LOCK_LIMIT = 1000
LOCK_BOUND = 12
SETTLED_BOUND = 6
ORIGIN = 26
PPM = [-100.0, -50.0, 50.0, 100.0]
STARTS = list(range(0, 128, 8))
COMPARED = ("code", "residue", "freq", "tap1", "tap2", "level", "tap1_acc", "tap2_acc", "level_acc")


def raised_cosine(t):
    angle = math.pi * t
    if t * t < 1e-18:
        return 1.0
    if 0.25 - 1e-9 < t * t < 0.25 + 1e-9:
        return 0.5
    return math.sin(angle) / angle * math.cos(angle) / (1.0 - 4.0 * t * t)


def study_shape(t):
    return (3.0 * raised_cosine(t + 1.0) + 16.0 * raised_cosine(t) + 8.0 * raised_cosine(t - 1.0)
            + 4.0 * raised_cosine(t - 2.0))


def lock_point():
    previous = study_shape(1.0) - study_shape(-1.0)
    for fraction in range(1, 128):
        current = study_shape(1.0 + fraction / 128.0) - study_shape(-1.0 + fraction / 128.0)
        if previous > 0.0 and current <= 0.0:
            return fraction - 1 + previous / (previous - current)
        previous = current
    raise ValueError("the study pulse has no lock point")


def wrap7(value):
    folded = value % 128
    return folded - 128 if folded >= 64 else folded


def circular(error):
    return error - 128.0 * math.floor((error + 64.0) / 128.0)


class BenchChannel:
    """Words of the tile bench's channel, cycle 0 being lane edge `origin`."""

    def __init__(self, ppm, start, origin=ORIGIN, cycles=CYCLES, random_seed=None):
        self.ppm = ppm
        self.start = float(start)
        self.origin = origin
        self.table = [[study_shape(cursor + fraction / 128.0) for fraction in range(128)]
                      for cursor in range(-2, 5)]
        count = (origin + cycles + 8) * WORD + 64
        if random_seed is None:
            self.symbols = prbs31(count)
        else:
            self.symbols = 2 * np.random.default_rng(random_seed).integers(0, 2, count) - 1
        self.codes = {}
        self.unwrapped = {}
        self.drift = [0.0]
        self.positions = {}

    def observe(self, cycle, code):
        """Code registered at the edge of `cycle`."""
        step = wrap7(code - self.codes.get(cycle - 1, 0))
        self.codes[cycle] = code
        self.unwrapped[cycle] = self.unwrapped.get(cycle - 1, 0) + step

    def word(self, cycle):
        """Samples captured at the edge of `cycle`, packed as on phy_data."""
        while len(self.drift) <= cycle:
            self.drift.append(self.drift[-1] + self.ppm * 1.0e-6 * 24.0 * 128.0)

        # same order of additions as the bench, so that a position rounds alike
        position = float(self.unwrapped.get(cycle - 3, 0)) + self.drift[cycle] + self.start
        self.positions[cycle] = position
        whole = math.floor(position + 0.5)
        shift = whole // 128
        fraction = whole - 128 * shift
        first = (self.origin + cycle) * WORD + shift
        bus = 0
        for i in range(WORD):
            value = 0.0
            for cursor in range(-2, 5):
                value += self.table[cursor + 2][fraction] * float(self.symbols[first + i - cursor])
            level = max(-32, min(31, math.floor(value + 0.5)))
            bus |= (level & 0x3F) << (6 * i)
        return bus


def parse_writes(text):
    writes = []
    for item in text.split(","):
        cycle, name, value = item.split(":")
        if name not in NAMES:
            raise SystemExit(f"startup-trace: unknown register {name}")
        writes.append((int(cycle), NAMES[name], int(value, 0)))
    return writes


def delayed(writes, first=0, lms=0):
    """Writes before cycle 500 moved by `first`, and those from cycle 500 to the first
    that sets lms_run moved by `lms`."""
    starts = [cycle for cycle, address, value in writes
              if cycle >= 500 and address == NAMES["CONTROL"] and value & 0x2]
    if lms and not starts:
        raise SystemExit("startup-trace: no CONTROL write after cycle 500 starts LMS")
    last = min(starts, default=-1)
    moved = []
    for cycle, address, value in writes:
        if cycle < 500:
            cycle += first
        elif cycle <= last:
            cycle += lms
        moved.append((cycle, address, value))
    cycles = [cycle for cycle, _, _ in moved]
    if len(set(cycles)) != len(cycles):
        raise SystemExit("startup-trace: two writes land at one cycle after the delays")
    return sorted(moved)


def run(ppm, start, writes, origin=ORIGIN, cycles=CYCLES, words=None, random_seed=None, accumulators=None,
        lms_precursor=False):
    """Closed loop from the lane reset, or open loop on `words` by cycle. accumulators,
    as (cycle, [TAP1, TAP2]), overwrites the tap accumulators before that cycle's edge."""
    channel = BenchChannel(ppm, start, origin, cycles, random_seed)
    lane = Lane(2, coefficient_delay=1, lms_precursor=lms_precursor)
    pending = {cycle: (address, value) for cycle, address, value in writes}
    for cycle in range(FIRST_CYCLE):
        channel.observe(cycle, 0)
    rows = []
    for cycle in range(FIRST_CYCLE, cycles):
        if accumulators is not None and cycle == accumulators[0]:
            lane.tap_acc = list(accumulators[1])
        if cycle - 1 in pending:
            lane.access(True, *pending[cycle - 1])
        data = channel.word(cycle) if words is None else words[cycle]

        # with the eye monitor idle the monitor samples where the data does
        lane.step(data, data)
        channel.observe(cycle, lane.code)
        rows.append({"cycle": cycle, "code": lane.code, "residue": lane.residue, "freq": lane.freq,
                     "tap1": lane.taps[0], "tap2": lane.taps[1], "level": lane.level,
                     "tap1_acc": lane.tap_acc[0], "tap2_acc": lane.tap_acc[1], "level_acc": lane.level_acc,
                     "dec_data": lane.dec_data, "data": data, "lms_run": lane.lms_run,
                     "position": channel.positions.get(cycle)})
    return rows


def verdict(positions, point):
    """The bench's phase checks on {cycle: sampling position}."""
    errors = {cycle: circular(position - point) for cycle, position in positions.items()}
    outside = [cycle for cycle, error in errors.items() if abs(error) > LOCK_BOUND]
    lock = max(outside) + 1 if outside else 0
    worst = max(abs(error) for cycle, error in errors.items() if cycle >= SETTLE)
    return {"lock": lock, "worst": worst, "acquires": lock <= LOCK_LIMIT and worst <= SETTLED_BOUND}


def model_verdict(rows, point):
    result = verdict({row["cycle"]: row["position"] for row in rows}, point)
    last = rows[-1]
    result.update(tap1=last["tap1"], tap2=last["tap2"], level=last["level"], freq=last["freq"])
    return result


def describe(result):
    return (f"{'acquires' if result['acquires'] else 'fails'}, lock at cycle {result['lock']}, worst phase"
            f" error after cycle {SETTLE} {result['worst']:.2f} codes, TAP1 {result['tap1']},"
            f" TAP2 {result['tap2']}, LEVEL {result['level']}, freq {result['freq']}")


def read_trace(path):
    if not os.path.exists(path):
        raise SystemExit(f"startup-trace: no trace {path}")
    rows = {}
    with open(path) as stream:
        names = stream.readline().split()
        for line in stream:
            fields = dict(zip(names, line.split()))
            rows[int(fields["cycle"])] = fields
    if any(cycle not in rows for cycle in range(CYCLES)):
        raise SystemExit(f"startup-trace: {path} does not hold cycles 0 to {CYCLES - 1}")
    if any(rows[cycle]["reset"] != "0" for cycle in range(FIRST_CYCLE - 1, CYCLES)):
        raise SystemExit(f"startup-trace: in {path} the lane reset does not end at cycle {FIRST_CYCLE - 1}")
    return rows


def first_difference(rows, trace, data=False):
    for row in rows:
        rtl = trace[row["cycle"]]
        names = [name for name in COMPARED if row[name] != int(rtl[name])]
        if row["dec_data"] != int(rtl["dec_data"], 16):
            names.append("dec_data")
        if data and row["data"] != int(rtl["data"], 16):
            names.append("data")
        if data and abs(row["position"] - float(rtl["position"])) > 1e-3:
            names.append("position")
        if names:
            return row["cycle"], ", ".join(f"{name} model {row[name]} RTL {rtl[name]}" for name in names)
    return None, ""


def compare(args):
    trace = read_trace(args.trace)
    origin = int(trace[0]["edge"])
    writes = [(cycle, int(row["access_addr"]), int(row["access_wdata"]))
              for cycle, row in sorted(trace.items()) if row["access"] == "1" and row["access_write"] == "1"]
    if not writes:
        raise SystemExit(f"startup-trace: no register write in {args.trace}")
    print(f"{args.trace}: cycle 0 is lane edge {origin}; writes taken at the edges of cycles "
          + ", ".join(f"{cycle + 1} ({address:#04x} {value:#x})" for cycle, address, value in writes))

    words = {cycle: int(row["data"], 16) for cycle, row in trace.items()}
    for name, rows in (("open loop on the RTL's words", run(args.ppm, args.start, writes, origin, words=words,
                                                             lms_precursor=args.lms_precursor)),
                       ("closed loop on the bench channel", run(args.ppm, args.start, writes, origin,
                                                                lms_precursor=args.lms_precursor))):
        cycle, names = first_difference(rows, trace, data=rows[0]["position"] is not None)
        if cycle is None:
            print(f"{name}: same as the RTL to cycle {CYCLES - 1}")
        else:
            print(f"{name}: same as the RTL to cycle {cycle - 1}, then {names}")
    closed_cycle = cycle

    point = lock_point()
    rtl = verdict({cycle: float(row["position"]) for cycle, row in trace.items() if cycle < CYCLES}, point)
    last = trace[CYCLES - 1]
    rtl.update(tap1=last["tap1"], tap2=last["tap2"], level=last["level"], freq=last["freq"])
    model = model_verdict(rows, point)
    print(f"RTL:   {describe(rtl)}")
    print(f"model: {describe(model)}")
    if rtl["acquires"] != model["acquires"]:
        print("startup-trace: the model and the RTL disagree")
        return 1
    if closed_cycle is not None and closed_cycle <= writes[-1][0] + 1:
        print("startup-trace: the model parts from the RTL before the last write")
        return 1
    return 0


def show(args):
    accumulators = (args.at, args.accumulators) if args.accumulators else None
    rows = run(args.ppm, args.start, parse_writes(args.writes), args.origin, cycles=args.cycles,
               random_seed=args.random_data, accumulators=accumulators)
    point = lock_point()
    for row in rows:
        if row["cycle"] % args.every == 0:
            print(f"{row['cycle']:5d} code {row['code']:3d} error {circular(row['position'] - point):6.1f}"
                  f" freq {row['freq']:7d} TAP1 {row['tap1']:2d} TAP2 {row['tap2']:2d} LEVEL {row['level']:2d}"
                  f" accumulators {row['tap1_acc']:8d} {row['tap2_acc']:8d} {row['level_acc']:8d}"
                  f" LMS {row['lms_run']}")
    print(describe(model_verdict(rows, point)))
    return 0


def model_channel_case(ppm, start, writes):
    """The reference model's own run (model/acquisition.py) with the same landing edges."""
    names = {address: name for name, address in NAMES.items()}
    sequence = [(cycle - 3, names[address], value) for cycle, address, value in writes]
    pulse = acquisition.PULSES["study"]()
    channel, trace = acquisition.run(ppm, start, 0.0, sequence, CYCLES, pulse=pulse)
    result = acquisition.figures(channel, trace, acquisition.lock_point(pulse))
    return {"acquires": not acquisition.failures(result, CYCLES), "lock": result["lock"],
            "worst": result["worst"], "tap1": result["taps"][0], "tap2": result["taps"][1],
            "level": result["level"], "freq": result["freq"]}


def case(arguments):
    ppm, start, writes, origin, random_seed, donor, at, model_channel = arguments
    if model_channel:
        return ppm, start, model_channel_case(ppm, start, writes)
    accumulators = None
    if donor is not None:
        before = run(ppm, start, donor, origin, cycles=at, random_seed=random_seed)
        accumulators = (at, [before[-1]["tap1_acc"], before[-1]["tap2_acc"]])
    rows = run(ppm, start, writes, origin, random_seed=random_seed, accumulators=accumulators)
    return ppm, start, model_verdict(rows, lock_point())


def count(pool, writes, args, verbose=False):
    if args.model_channel and (args.random_data is not None or args.accumulators_from or args.origin != ORIGIN):
        raise SystemExit("startup-trace: --model-channel takes no --random-data, --accumulators-from or --origin")
    donor = parse_writes(args.accumulators_from) if args.accumulators_from else None
    cases = [(ppm, start, writes, args.origin, args.random_data, donor, args.at, args.model_channel)
             for ppm in PPM for start in STARTS]
    passed = 0
    for ppm, start, result in pool.imap(case, cases):
        passed += result["acquires"]
        if verbose:
            print(f"{ppm:+5.0f} ppm, start {start:3d}: {describe(result)}", flush=True)
    return passed, len(cases)


def alignments(pool, writes, args):
    first, last, step = (int(value) for value in args.origins.split(":"))
    origins = list(range(first, last + 1, step))
    if not origins:
        raise SystemExit(f"startup-trace: no alignment in {args.origins}")
    cases = [(ppm, start, writes, origin, args.random_data, None, args.at, False)
             for origin in origins for ppm in PPM for start in STARTS]
    results = {origin: [] for origin in origins}
    for (_, _, _, origin, _, _, _, _), (ppm, start, result) in zip(cases, pool.imap(case, cases)):
        results[origin].append((ppm, start, result))
    if any(len(results[origin]) != len(PPM) * len(STARTS) for origin in origins):
        raise SystemExit("startup-trace: an alignment lost cases")

    for origin in origins:
        failed = [(ppm, start, result) for ppm, start, result in results[origin] if not result["acquires"]]
        print(f"lane edge {origin}: {len(results[origin]) - len(failed)} of {len(results[origin])} cases acquire",
              flush=True)
        if args.verbose:
            for ppm, start, result in failed:
                print(f"  {ppm:+5.0f} ppm, start {start:3d}: {describe(result)}")

    every = [result for origin in origins for _, _, result in results[origin]]
    acquired = [result for result in every if result["acquires"]]
    worst = min(origins, key=lambda origin: sum(result["acquires"] for _, _, result in results[origin]))
    print(f"startup-trace: {len(acquired)} of {len(every)} cases acquire over {len(origins)} alignments,"
          f" worst lane edge {worst} with {sum(result['acquires'] for _, _, result in results[worst])}"
          f" of {len(results[worst])}")
    if acquired:
        print(f"startup-trace: acquiring cases lock by cycle {max(result['lock'] for result in acquired)},"
              f" worst phase error after cycle {SETTLE} {max(result['worst'] for result in acquired):.2f} codes")


def grid(args):
    writes = delayed(parse_writes(args.writes), args.late_first, args.late_lms)
    if args.late_first or args.late_lms:
        print("startup-trace: writes at " + ",".join(f"{cycle}:{address:#04x}:{value:#x}"
                                                     for cycle, address, value in writes))
    with Pool(args.processes) as pool:
        if args.origins:
            if args.model_channel or args.accumulators_from:
                raise SystemExit("startup-trace: --origins takes no --model-channel or --accumulators-from")
            alignments(pool, writes, args)
            return 0
        passed, total = count(pool, writes, args, args.verbose)
    print(f"startup-trace: {passed} of {total} cases acquire")
    return 0


def scan(args):
    writes = parse_writes(args.writes)
    base = [(cycle, address, value) for cycle, address, value in writes
            if (address, value) not in ((NAMES["LMS_STEP"], 0x88), (NAMES["CONTROL"], 0x3))]
    if len(base) != len(writes) - 2:
        raise SystemExit("startup-trace: the writes hold no LMS_STEP 0x88 and CONTROL 0x3 to move")
    with Pool(args.processes) as pool:
        for cycle in range(args.first, args.last + 1, args.step):
            moved = base + [(cycle - 16, NAMES["LMS_STEP"], 0x88), (cycle, NAMES["CONTROL"], 0x3)]
            passed, total = count(pool, sorted(moved), args)
            print(f"CONTROL 0x3 taken at cycle {cycle + 1}: {passed} of {total} cases acquire", flush=True)
    return 0


def detector_case(arguments):
    offset, tap1, tap2, level, adapt = arguments
    channel = BenchChannel(0.0, lock_point() + offset, ORIGIN, 2000)
    lane = Lane(2, coefficient_delay=1)
    writes = [(NAMES["CONTROL"], 0x2 if adapt else 0x0), (NAMES["LMS_STEP"], 0x88), (NAMES["TAP1"], tap1 & 0x3F),
              (NAMES["TAP2"], tap2 & 0x3F), (NAMES["LEVEL"], level & 0x3F)]
    sums = []
    for cycle in range(FIRST_CYCLE):
        channel.observe(cycle, 0)
    for cycle in range(FIRST_CYCLE, 2000):
        if writes:
            lane.access(True, *writes.pop(0))
        word = lane.stages[lane.depth - 1]
        if word is not None and cycle >= 500:
            sums.append(word.phase_sum)
        data = channel.word(cycle)
        lane.step(data, data)
        channel.observe(cycle, lane.code)
    return offset, float(np.mean(sums)), lane.taps, lane.level


def detector(args):
    offsets = list(range(args.low, args.high + 1, 4))
    with Pool(args.processes) as pool:
        for taps in args.taps:
            tap1, tap2, level = (int(value) for value in taps.split(","))
            results = pool.map(detector_case, [(offset, tap1, tap2, level, args.adapt) for offset in offsets])
            if args.adapt:
                print(f"LMS from TAP1 {tap1:2d} TAP2 {tap2:2d} LEVEL {level:2d}: " + " ".join(
                    f"{offset:+d}:{taps[0]}/{taps[1]}/{final}" for offset, _, taps, final in results))
            else:
                print(f"TAP1 {tap1:2d} TAP2 {tap2:2d} LEVEL {level:2d}: "
                      + " ".join(f"{offset:+d}:{mean:+.1f}" for offset, mean, _, _ in results))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("compare")
    one.add_argument("trace")
    one.add_argument("--ppm", type=float, required=True)
    one.add_argument("--start", type=float, required=True)
    one.add_argument("--lms-precursor", action="store_true", help="the LMS error of release 1.2")
    curve = commands.add_parser("detector")
    curve.add_argument("--taps", nargs="+", default=["0,0,12", "3,1,13", "5,2,15", "3,-5,11"],
                       help="TAP1,TAP2,LEVEL held while the loop and LMS stop")
    curve.add_argument("--low", type=int, default=-16)
    curve.add_argument("--high", type=int, default=44)
    curve.add_argument("--processes", type=int, default=3)
    curve.add_argument("--adapt", action="store_true",
                       help="let LMS run at LMS_STEP 0x88 from the taps and print where it ends")
    for name in ("run", "grid", "scan"):
        command = commands.add_parser(name)
        command.add_argument("--writes", required=True, help="CYCLE:REGISTER:VALUE,...")
        command.add_argument("--origin", type=int, default=ORIGIN, help="lane edge of cycle 0")
        command.add_argument("--random-data", type=int, metavar="SEED",
                             help="random symbols from this seed in place of PRBS31")
        command.add_argument("--at", type=int, default=1200)
        if name == "run":
            command.add_argument("--ppm", type=float, required=True)
            command.add_argument("--start", type=int, required=True)
            command.add_argument("--every", type=int, default=50)
            command.add_argument("--cycles", type=int, default=CYCLES)
            command.add_argument("--accumulators", type=int, nargs=2, metavar=("TAP1", "TAP2"))
        else:
            command.add_argument("--accumulators-from", metavar="WRITES",
                                 help="tap accumulators at cycle AT from a run with these writes")
            command.add_argument("--processes", type=int, default=3)
            command.add_argument("--model-channel", action="store_true",
                                 help="run the reference model with its own channel, writes at the same edges")
        if name == "grid":
            command.add_argument("--verbose", action="store_true")
            command.add_argument("--origins", metavar="FIRST:LAST:STEP",
                                 help="every lane edge of cycle 0 in this range, the 64 cases at each")
            command.add_argument("--late-first", type=int, default=0, metavar="CYCLES",
                                 help="move the writes before cycle 500 later")
            command.add_argument("--late-lms", type=int, default=0, metavar="CYCLES",
                                 help="move the writes from cycle 500 to the LMS start later")
        if name == "scan":
            command.add_argument("--first", type=int, default=1000)
            command.add_argument("--last", type=int, default=1496)
            command.add_argument("--step", type=int, default=16)
    args = parser.parse_args()
    return {"compare": compare, "run": show, "grid": grid, "scan": scan, "detector": detector}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
