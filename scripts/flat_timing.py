#!/usr/bin/env python3
"""Flat timing of rxeq_top with every rxeq_lane copy as its routed netlist."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts/flat_timing.tcl"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
# the platform's WC and BC NLDM lists (its config.mk), by group and release
LIBRARY_GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
                  "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
CATEGORIES = ["phy_in", "phy_out", "dec_out", "link"]
PORT_CATEGORIES = ["phy_in", "phy_out", "dec_out"]
LANE_INSTANCE = re.compile(r"^\s*rxeq_lane\s+(\\\S+ |\w+)\s*\(", re.M)
# OpenSTA drops the clock-to-GCLK arc of an ICG whose enable is held at 1, so
# the kit's condition on that arc is removed in a run-time copy.
ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
FIELDS = {
    "session": 3, "liberty": 2, "netlist": 3, "cells": 2, "spef": 3, "mean_arrival": 3,
    "crossing_outside": 3, "reference": 3, "clock": 3, "endpoints": 10, "port": 5, "worst_path": 7,
    "unconstrained": 4, "annotation": 3, "unannotated_loaded": 2, "error": 2, "done": 1,
}


class FlatError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-out", default=os.environ.get("FLAT_TOP_OUT", "build/signoff/rxeq_top"))
    parser.add_argument("--lane-out", default=os.environ.get("FLAT_LANE_OUT", "build/signoff/rxeq_lane"))
    parser.add_argument("--config", default="signoff/rxeq_top.toml")
    parser.add_argument("--work", default=os.environ.get("FLAT_WORK", "build/flat_timing"))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", help="default: every [[mode]] of the configuration")
    parser.add_argument("--vts", nargs="+", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--sram-lib", default=str(PLATFORM / "lib/NLDM/fakeram_256x128.lib"))
    parser.add_argument("--unannotated-limit", type=int, default=0,
                        help="loaded nets without parasitics that still pass")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise FlatError(f"missing {what}: {path}")
    return path


def modes_of(config, chosen):
    with open(need(ROOT / config, "sign-off configuration"), "rb") as handle:
        modes = {mode["name"]: [ROOT / sdc for sdc in mode["sdc"]] for mode in tomllib.load(handle).get("mode", [])}
    if not modes:
        raise FlatError(f"{config} lists no [[mode]]")
    for name in chosen or []:
        if name not in modes:
            raise FlatError(f"mode {name} is not in {config}")
    selected = {name: modes[name] for name in (chosen or modes)}
    for files in selected.values():
        for sdc in files:
            need(sdc, "SDC")
    return selected


def libraries(corner, vts, sram_lib, work):
    found = []
    for vt in vts:
        for group, release in LIBRARY_GROUPS.items():
            library = need(PLATFORM / f"lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}", "Liberty")
            if group == "SEQ":
                library = without_icg_condition(library, work / "liberty")
            found.append(library)
    found.append(need(sram_lib, "SRAM Liberty"))
    return found


def without_icg_condition(source, folder):
    if source.suffix == ".gz":
        raise FlatError(f"{source} is compressed; only a plain SEQ Liberty is edited")
    text = source.read_text()
    count = text.count(ICG_CONDITION)
    if not count:
        raise FlatError(f"{source} has no ICG arc condition to remove")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / source.name
    target.write_text(text.replace(ICG_CONDITION, ""))
    return target


def spef_nets(path):
    count = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                count += 1
    if not count:
        raise FlatError(f"{path} holds no *D_NET")
    return count


def run_session(mode, corner, sdc, libs, options, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.rpt"):
        old.unlink()
    facts = folder / "facts.tsv"
    if facts.exists():
        facts.unlink()
    environment = dict(os.environ,
                       FLAT_TOP_OUT=str(options.top_out), FLAT_LANE_OUT=str(options.lane_out),
                       FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_SDC=" ".join(map(str, sdc)),
                       FLAT_LIBS=" ".join(map(str, libs)), FLAT_REPORTS=str(folder), FLAT_FACTS=str(facts))
    log = folder / "sta.log"
    command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", str(TCL)]
    (folder / "sta.cmd").write_text(" ".join(command) + "\n")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=environment, timeout=options.timeout)
            code = result.returncode
        except FileNotFoundError:
            raise FlatError("sta is not on PATH")
        except subprocess.TimeoutExpired:
            code = None
    return code, facts, log


def parse_facts(path):
    if not path.is_file():
        raise FlatError(f"the session wrote no {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            raise FlatError(f"{path}:{number}: unparsed line {line!r}")
        rows.append(fields)
    return rows


def number(text, where):
    if text == "inf":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise FlatError(f"{where}: {text!r} is not a number")


def judge(mode, corner, code, facts, log, lanes, nets, options):
    misses = []
    session = {"mode": mode, "corner": corner, "log": str(log)}
    if code is None:
        raise FlatError(f"{mode} {corner}: sta timed out after {options.timeout} s, see {log}")
    rows = parse_facts(facts)
    errors = [row[1] for row in rows if row[0] == "error"]
    if errors or code != 0:
        raise FlatError(f"{mode} {corner}: sta failed ({code}): {'; '.join(errors) or 'see log'}, see {log}")
    if not rows or rows[-1][0] != "done":
        raise FlatError(f"{mode} {corner}: the session ended early, see {log}")
    warnings = []
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"^(Error|.*\bError\b \d+)", line):
            raise FlatError(f"{mode} {corner}: sta error in {log}: {line}")
        if line.startswith("Warning"):
            warnings.append(line)
    session["warnings"] = len(warnings)
    if warnings:
        misses.append(f"{len(warnings)} sta warnings, first {warnings[0]!r}")

    # netlists and parasitics
    read = {row[1]: row[2] for row in rows if row[0] == "spef"}
    expected = ["rxeq_top", *lanes]
    missing = [name for name in expected if name not in read]
    extra = [name for name in read if name not in expected]
    if missing or extra:
        raise FlatError(f"{mode} {corner}: parasitics missing for {missing or '-'}, unexpected for {extra or '-'}")
    annotation = {row[1]: int(row[2]) for row in rows if row[0] == "annotation"}
    for key in ("unannotated", "partial", "loaded", "floating"):
        if key not in annotation:
            raise FlatError(f"{mode} {corner}: no annotation figure {key}")
    session["parasitics"] = {
        "netlists": len(expected),
        "nets_with_parasitics": nets["rxeq_top"] + nets["rxeq_lane"] * len(lanes),
        "unannotated_drivers": annotation["unannotated"],
        "partially_annotated_drivers": annotation["partial"],
        "unannotated_loaded_nets": annotation["loaded"],
        "unannotated_floating_nets": annotation["floating"],
    }
    if annotation["loaded"] > options.unannotated_limit or annotation["partial"]:
        misses.append(f"{annotation['loaded']} loaded nets and {annotation['partial']} partly annotated drivers"
                      f" without parasitics (limit {options.unannotated_limit})")

    session["clocks"] = {row[1]: number(row[2], "clock") for row in rows if row[0] == "clock"}
    session["mean_arrival_clk_core_ns"] = next((number(row[2], "arrival") for row in rows if row[0] == "mean_arrival"), None)
    session["reference_pins"] = {row[1]: row[2] for row in rows if row[0] == "reference"}
    for row in rows:
        if row[0] == "crossing_outside":
            misses.append(f"crossing bound covers a path of the top: {row[2]} -> {row[1]}")

    # endpoints by check and clock
    clocks = {}
    levels = {}
    timed = {"max": 0, "min": 0}
    for row in rows:
        if row[0] != "endpoints":
            continue
        _, side, role, clock, scope, count, failing, slack, start, end = row
        slack = number(slack, "endpoint slack")
        kind = "setup" if side == "max" else "hold"
        timed[side] += int(count)
        level = levels.setdefault(scope, {}).setdefault(kind, {"slack_ns": math.inf})
        if slack < level["slack_ns"]:
            level.update(slack_ns=slack, clock=clock, startpoint=start, endpoint=end)
        entry = clocks.setdefault(clock, {}).setdefault(kind, {"slack_ns": math.inf, "endpoints": 0, "failing": 0})
        entry["endpoints"] += int(count)
        entry["failing"] += int(failing)
        checks = entry.setdefault("checks", {})
        checks[role] = min(slack, checks.get(role, math.inf))
        if slack < entry["slack_ns"]:
            entry.update(slack_ns=slack, startpoint=start, endpoint=end, check=role)
        if int(failing):
            misses.append(f"{kind} at {clock} ({role}): {failing} endpoints fail, worst {slack:+.4f} ns at {end}")
    session["clocks_worst"] = clocks
    session["levels_worst"] = levels
    session["timed_endpoints"] = timed
    for side, count in timed.items():
        if not count:
            misses.append(f"no {side} endpoint is timed")

    # lane ports and the link
    ports = {category: {} for category in PORT_CATEGORIES}
    for row in rows:
        if row[0] == "port":
            ports[row[1]][row[2]] = (number(row[3], row[2]), number(row[4], row[2]))
    session["ports"] = {}
    for category in PORT_CATEGORIES:
        found = ports[category]
        if not found:
            raise FlatError(f"{mode} {corner}: no {category} port was reported")
        untimed = [name for name, slacks in found.items() if math.inf in slacks]
        failing = [name for name, slacks in found.items() if min(slacks) < 0]
        session["ports"][category] = {
            "ports": len(found),
            "untimed": untimed,
            "setup_slack_ns": min(slacks[0] for slacks in found.values()),
            "hold_slack_ns": min(slacks[1] for slacks in found.values()),
        }
        if untimed:
            misses.append(f"{len(untimed)} {category} ports lack a setup or hold path, first {untimed[0]}")
        if failing:
            misses.append(f"{len(failing)} {category} ports fail, first {failing[0]}")
    session["worst_paths"] = {}
    for row in rows:
        if row[0] == "worst_path":
            _, category, side, clock, slack, start, end = row
            kind = "setup" if side == "max" else "hold"
            if clock == "none":
                misses.append(f"no {kind} path through {category}")
                continue
            session["worst_paths"].setdefault(category, {})[kind] = {
                "slack_ns": number(slack, category), "clock": clock, "startpoint": start, "endpoint": end}
    for category in CATEGORIES:
        for kind in ("setup", "hold"):
            if kind not in session["worst_paths"].get(category, {}):
                misses.append(f"no {kind} path through {category} was reported")

    unconstrained = next((row for row in rows if row[0] == "unconstrained"), None)
    if unconstrained is None:
        raise FlatError(f"{mode} {corner}: no unconstrained endpoint count")
    session["endpoints_checked"] = int(unconstrained[1])
    session["unconstrained_endpoints"] = int(unconstrained[2])
    session["constant_endpoints"] = int(unconstrained[3])
    session["misses"] = misses
    return session


def table(sessions):
    lines = [f"{'mode':6} {'corner':6} {'clock':10} {'setup ns':>9} {'hold ns':>9}"]
    for session in sessions:
        for clock, kinds in sorted(session["clocks_worst"].items()):
            setup = kinds.get("setup", {}).get("slack_ns", math.inf)
            hold = kinds.get("hold", {}).get("slack_ns", math.inf)
            lines.append(f"{session['mode']:6} {session['corner']:6} {clock:10} {setup:9.4f} {hold:9.4f}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'paths':8} {'setup ns':>9} {'hold ns':>9}")
    for session in sessions:
        for category in CATEGORIES:
            paths = session["worst_paths"].get(category, {})
            setup = paths.get("setup", {}).get("slack_ns", math.nan)
            hold = paths.get("hold", {}).get("slack_ns", math.nan)
            lines.append(f"{session['mode']:6} {session['corner']:6} {category:8} {setup:9.4f} {hold:9.4f}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'ends in':8} {'setup ns':>9} {'hold ns':>9}")
    for session in sessions:
        for scope, kinds in sorted(session["levels_worst"].items()):
            setup = kinds.get("setup", {}).get("slack_ns", math.inf)
            hold = kinds.get("hold", {}).get("slack_ns", math.inf)
            lines.append(f"{session['mode']:6} {session['corner']:6} {scope:8} {setup:9.4f} {hold:9.4f}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'timed':>7} {'unconstr':>8} {'constant':>8} {'nets':>8} {'unannot':>7}")
    for session in sessions:
        parasitics = session["parasitics"]
        lines.append(f"{session['mode']:6} {session['corner']:6} {session['timed_endpoints']['max']:7d} "
                     f"{session['unconstrained_endpoints']:8d} {session['constant_endpoints']:8d} "
                     f"{parasitics['nets_with_parasitics']:8d} {parasitics['unannotated_loaded_nets']:7d}")
    return "\n".join(lines) + "\n"


def finite(value):
    if isinstance(value, float) and not math.isfinite(value):
        return None
    if isinstance(value, dict):
        return {key: finite(item) for key, item in value.items()}
    if isinstance(value, list):
        return [finite(item) for item in value]
    return value


def main():
    options = arguments()
    options.top_out = (ROOT / options.top_out).absolute()
    options.lane_out = (ROOT / options.lane_out).absolute()
    work = (ROOT / options.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    summary_path = work / "summary.json"
    if summary_path.exists():
        summary_path.unlink()
    summary = {"top_out": str(options.top_out), "lane_out": str(options.lane_out),
               "period_scale": float(os.environ.get("FLAT_PERIOD_SCALE", "1.0")), "sessions": []}
    try:
        modes = modes_of(options.config, options.modes)
        top_netlist = need(options.top_out / "layout/final.v", "top netlist")
        need(options.lane_out / "layout/final.v", "tile netlist")
        lanes = sorted(name.strip().lstrip("\\") for name in LANE_INSTANCE.findall(top_netlist.read_text()))
        if not lanes:
            raise FlatError(f"{top_netlist} instantiates no rxeq_lane")
        nets = {}
        for corner in options.corners:
            nets[corner] = {
                "rxeq_top": spef_nets(need(options.top_out / f"parasitics/{corner}.spef", "top SPEF")),
                "rxeq_lane": spef_nets(need(options.lane_out / f"parasitics/{corner}.spef", "tile SPEF")),
            }
        libs = {corner: libraries(corner, options.vts, options.sram_lib, work) for corner in options.corners}

        jobs = [(mode, corner) for mode in modes for corner in options.corners]
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            futures = {job: pool.submit(run_session, job[0], job[1], modes[job[0]], libs[job[1]], options,
                                        work / job[0] / job[1]) for job in jobs}
            results = {job: future.result() for job, future in futures.items()}
        failures = []
        for (mode, corner), (code, facts, log) in results.items():
            try:
                summary["sessions"].append(judge(mode, corner, code, facts, log, lanes, nets[corner], options))
            except FlatError as error:
                failures.append(str(error))
        if failures:
            raise FlatError("; ".join(failures))
    except FlatError as error:
        summary["verdict"] = "FAIL"
        summary["error"] = str(error)
        summary_path.write_text(json.dumps(finite(summary), indent=1) + "\n")
        print(f"flat timing: {error}", file=sys.stderr)
        print("FAIL flat timing")
        return 1

    misses = [f"{session['mode']} {session['corner']}: {miss}" for session in summary["sessions"]
              for miss in session["misses"]]
    summary["verdict"] = "FAIL" if misses else "PASS"
    summary["misses"] = misses
    summary_path.write_text(json.dumps(finite(summary), indent=1) + "\n")
    text = table(summary["sessions"])
    (work / "summary.txt").write_text(text)
    print(text, end="")
    for miss in misses:
        print(f"miss: {miss}")
    print(f"{summary['verdict']} flat timing")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
