#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from lane import Lane  # noqa: E402

SIGNALS = ("phy_phase", "phy_mon_phase", "dec_valid", "dec_data", "freq")


def read_trace(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            rows.append({
                "edge": int(fields[0]),
                "data": int(fields[1], 16),
                "mon": int(fields[2], 16),
                "access": int(fields[3]),
                "write": int(fields[4]),
                "addr": int(fields[5], 16),
                "wdata": int(fields[6], 16),
                "lane_reset": int(fields[7]),
                "phy_phase": int(fields[8]),
                "phy_mon_phase": int(fields[9]),
                "dec_valid": int(fields[10]),
                "dec_data": int(fields[11], 16),
                "transfer": int(fields[12]),
                "result": (int(fields[13]), int(fields[14]), int(fields[15])),
                "freq": int(fields[16], 16),
            })
    return rows


def read_writes(path):
    with open(path) as stream:
        lines = [line.split() for line in stream if not line.startswith("#")]
    count = int(lines[0][1])
    return [(1, int(addr, 16), int(data, 16)) for addr, data in lines[1:1 + count]]


def compare(rows, taps, coefficient_delay, limit, lms_precursor=False):
    lane = Lane(taps, coefficient_delay, lms_precursor=lms_precursor)
    mismatches = {name: [] for name in SIGNALS + ("eye",)}
    counts = {name: 0 for name in mismatches}
    results = 0
    for index, row in enumerate(rows[:-1]):
        if row["access"]:
            lane.access(row["write"], row["addr"], row["wdata"])
        offered = lane.result
        transfer = lane.step(row["data"], row["mon"])
        after = rows[index + 1]
        model = {"phy_phase": lane.code, "phy_mon_phase": lane.mon_code, "dec_valid": lane.dec_valid,
                 "dec_data": lane.dec_data, "freq": lane.freq & 0xFFFFF}
        for name in SIGNALS:
            if model[name] != after[name]:
                counts[name] += 1
                if len(mismatches[name]) < limit:
                    mismatches[name].append((row["edge"] + 1, model[name], after[name]))
        rtl_transfer = (row["result"] if row["transfer"] else None)
        model_transfer = offered if transfer else None
        results += rtl_transfer is not None
        if rtl_transfer != model_transfer:
            counts["eye"] += 1
            if len(mismatches["eye"]) < limit:
                mismatches["eye"].append((row["edge"], model_transfer, rtl_transfer))
    return counts, mismatches, results


def format_accesses(accesses):
    return " ".join(f"{'w' if write else 'r'}{addr:02x}={data:x}" for write, addr, data in accesses)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", nargs="?", default="build/model_compare/lane_compare.trace")
    parser.add_argument("--stimulus", default="tests/cases/lane_compare.stim")
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--coefficient-delay", type=int, default=1)
    parser.add_argument("--limit", type=int, default=5)
    parser.add_argument("--lms-precursor", action="store_true", help="the LMS error of release 1.2")
    args = parser.parse_args()
    if not os.path.exists(args.trace):
        print(f"compare: no trace {args.trace}")
        return 1
    rows = read_trace(args.trace)
    if len(rows) < 100:
        print(f"compare: trace has only {len(rows)} edges")
        return 1
    counts, mismatches, results = compare(rows, args.taps, args.coefficient_delay, args.limit, args.lms_precursor)
    accesses = [(row["write"], row["addr"], row["wdata"]) for row in rows if row["access"]]
    print(f"compare: {len(rows) - 1} edges, {len(accesses)} register accesses, {results} eye results")

    # the lane must see exactly the requested writes, in order
    expected = read_writes(args.stimulus)
    failed = accesses != expected
    print(f"  {'accesses':14s} {'differ' if failed else 'match'}  expected {format_accesses(expected)}"
          f" rtl {format_accesses(accesses[:len(expected) + 2])}")
    for name, count in counts.items():
        print(f"  {name:14s} {count:6d} mismatching edges  first (edge, model, rtl): {mismatches[name]}")
        failed |= count > 0
    print("compare: FAIL" if failed else "compare: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
