import importlib.util
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/flat_timing.py"
WORK = ROOT / "build/flat_timing/tests"
TOP_OUT = ROOT / os.environ.get("FLAT_TOP_OUT", "build/signoff/rxeq_top")
LANE_OUT = ROOT / os.environ.get("FLAT_LANE_OUT", "build/signoff/rxeq_lane")
LANES = [f"u_lane{number}" for number in range(8)]

spec = importlib.util.spec_from_file_location("flat_timing", SCRIPT)
flat_timing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat_timing)


def inputs_present():
    # missing sign-off outputs fail these tests, never skip them
    for folder in (TOP_OUT, LANE_OUT):
        for name in ("layout/final.v", "parasitics/SS.spef", "parasitics/FF.spef"):
            assert (folder / name).is_file(), f"no {folder / name}: run both levels' sign-off first"


def flat(name, *arguments, scale=None):
    environment = dict(os.environ)
    environment.pop("FLAT_PERIOD_SCALE", None)
    if scale is not None:
        environment["FLAT_PERIOD_SCALE"] = str(scale)
    work = WORK / name
    result = subprocess.run([sys.executable, str(SCRIPT), "--work", str(work), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=3600, env=environment)
    summary = json.loads((work / "summary.json").read_text())
    return result.returncode, result.stdout + result.stderr, summary


# a session's facts, written by hand

def good_facts():
    rows = [["session", "func", "SS"], ["netlist", "rxeq_top", "top.v"], ["netlist", "rxeq_lane", "lane.v"],
            ["cells", "170210"], ["spef", "rxeq_top", "top.spef"]]
    rows += [["spef", lane, "lane.spef"] for lane in LANES]
    rows += [["mean_arrival", "clk_core", "0.4650"], ["clock", "clk_core", "1.8620"],
             ["endpoints", "max", "setup", "clk_core", "tile", "100", "0", "0.0500", "a/CLK", "b/D"],
             ["endpoints", "min", "hold", "clk_core", "top", "100", "0", "0.0100", "a/CLK", "b/D"]]
    for category, port in (("phy_in", "phy0_data[0]"), ("phy_out", "phy0_phase[0]"), ("dec_out", "dec0_valid")):
        rows.append(["port", category, port, "0.1000", "0.0500"])
    for category in flat_timing.CATEGORIES:
        for side in ("max", "min"):
            rows.append(["worst_path", category, side, "clk_lane0", "0.0500", "a", "b"])
    rows += [["unconstrained", "1000", "0", "10"], ["annotation", "unannotated", "1370"],
             ["annotation", "partial", "0"], ["annotation", "loaded", "0"], ["annotation", "floating", "1370"],
             ["done"]]
    return rows


def judged(name, rows, log_text="", code=0):
    folder = WORK / name
    folder.mkdir(parents=True, exist_ok=True)
    facts = folder / "facts.tsv"
    facts.write_text("".join("\t".join(row) + "\n" for row in rows))
    log = folder / "sta.log"
    log.write_text(log_text)

    class Options:
        unannotated_limit = 0
        timeout = 10

    return flat_timing.judge("func", "SS", code, facts, log, LANES, {"rxeq_top": 10, "rxeq_lane": 20}, Options)


def test_good_facts_pass():
    assert judged("good", good_facts())["misses"] == []


def test_missing_tile_parasitics_fails():
    rows = [row for row in good_facts() if row[:2] != ["spef", "u_lane5"]]
    with pytest.raises(flat_timing.FlatError, match="parasitics missing for.*u_lane5"):
        judged("no_lane_spef", rows)


def test_negative_slack_fails():
    rows = [row if row[:3] != ["endpoints", "min", "hold"] else
            ["endpoints", "min", "hold", "clk_core", "top", "100", "2", "-0.0030", "a/CLK", "b/D"] for row in good_facts()]
    assert any("hold at clk_core (hold): 2 endpoints fail" in miss for miss in judged("hold_miss", rows)["misses"])


def test_untimed_port_fails():
    rows = good_facts() + [["port", "dec_out", "dec0_data[3]", "inf", "0.0100"]]
    rows.append(rows.pop(rows.index(["done"])))
    assert any("dec_out ports lack" in miss for miss in judged("untimed_port", rows)["misses"])


def test_unannotated_net_fails():
    rows = [row if row[:2] != ["annotation", "loaded"] else ["annotation", "loaded", "3"] for row in good_facts()]
    assert any("3 loaded nets" in miss for miss in judged("unannotated", rows)["misses"])


def test_no_timed_endpoint_fails():
    rows = [row for row in good_facts() if row[0] != "endpoints"]
    misses = judged("no_endpoints", rows)["misses"]
    assert "no max endpoint is timed" in misses and "no min endpoint is timed" in misses


def test_unparsed_line_fails():
    rows = good_facts()
    rows.insert(3, ["slack", "0.1"])
    with pytest.raises(flat_timing.FlatError, match="unparsed line"):
        judged("unparsed", rows)


def test_sta_warning_fails():
    misses = judged("warning", good_facts(), log_text="Warning 1554: spef line 12, pin u_x/A not found.\n")["misses"]
    assert any("1 sta warnings" in miss for miss in misses)


def test_session_error_fails():
    with pytest.raises(flat_timing.FlatError, match="sta error"):
        judged("sta_error", good_facts(), log_text="Error 2204: x is not an object.\n")
    with pytest.raises(flat_timing.FlatError, match="ended early"):
        judged("early_end", good_facts()[:-1])
    with pytest.raises(flat_timing.FlatError, match="timed out"):
        judged("timeout", good_facts(), code=None)


# the script on real inputs

def test_missing_spef_fails():
    inputs_present()
    lane = WORK / "lane_without_ff"
    for name in ("layout/final.v", "parasitics/SS.spef"):
        link = lane / name
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink():
            link.unlink()
        link.symlink_to(LANE_OUT / name)
    code, output, summary = flat("missing_spef", "--top-out", TOP_OUT, "--lane-out", lane)
    assert code == 1, output
    assert "missing tile SPEF" in output
    assert summary["verdict"] == "FAIL"


def test_tightened_period_fails():
    inputs_present()
    code, output, summary = flat("tightened", "--top-out", TOP_OUT, "--lane-out", LANE_OUT,
                                 "--modes", "func", "--corners", "SS", "--jobs", "1", scale=0.7)
    assert code == 1, output
    assert summary["verdict"] == "FAIL" and summary["period_scale"] == 0.7
    session = summary["sessions"][0]
    assert session["clocks"]["clk_lane0"] == pytest.approx(0.6517, abs=1e-3)
    assert any("setup" in miss and "endpoints fail" in miss for miss in session["misses"]), output
    assert session["ports"]["dec_out"]["setup_slack_ns"] < 0
