#!/usr/bin/env python3
"""Instances of a netlist that another netlist of the same block lacks."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SKIP = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def instances(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in SKIP:
                name = match.group(2)
                names.add(name[1:] if name.startswith("\\") else name)
    if not names:
        sys.exit(f"eco cells: no instances read from {path}")
    return names


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

added = sorted(instances(args.final) - instances(args.start))
with open(args.out, "w") as out:
    out.write("".join(name + "\n" for name in added))
print(f"eco cells: {len(added)} instances of {args.final} are not in {args.start}")
