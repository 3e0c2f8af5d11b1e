#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner from a sign-off run's timing reports."""
import re
import sys
from pathlib import Path

PATH = re.compile(r"Startpoint: (\S+).*?Endpoint: (\S+).*?(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.S)


def worst(report):
    text = report.read_text()
    paths = PATH.findall(text)
    if not paths:
        raise SystemExit(f"timing_excerpt: no path in {report}")
    return min(paths, key=lambda path: float(path[2]))


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: timing_excerpt.py SIGNOFF_OUT")
    timing = Path(sys.argv[1]) / "timing"
    corners = sorted(timing.glob("*/*/setup.rpt"))
    if not corners:
        raise SystemExit(f"timing_excerpt: no reports under {timing}")
    for setup in corners:
        mode, corner = setup.parent.parent.name, setup.parent.name
        for kind in ("setup", "hold"):
            start, end, slack, _ = worst(setup.parent / f"{kind}.rpt")
            print(f"{mode:6} {corner:3} {kind:5} {float(slack) * 1000:8.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    main()
