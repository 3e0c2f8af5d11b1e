import copy
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "check_floorplan" / "placed.json"


def run_check(tmp_path, report):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps(report))
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--report", str(path),
         "--config", str(ROOT / "flow" / "rxeq_lane" / "config.mk"),
         "--limits", str(ROOT / "signoff" / "rxeq_lane.limits.toml")],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def good_report():
    return json.loads(CASE.read_text())


def test_good_tile_passes(tmp_path):
    code, output = run_check(tmp_path, good_report())
    assert code == 0, output


def test_phy_pin_on_north_edge_fails(tmp_path):
    report = good_report()
    for pin in report["pins"]:
        if pin["name"] == "phy_data[0]":
            pin["edge"] = "north"
    code, output = run_check(tmp_path, report)
    assert code == 1
    assert "phy_data[0] is on the north edge, not the south" in output


def test_supply_pin_below_m6_fails(tmp_path):
    report = good_report()
    next(pin for pin in report["pins"] if pin["name"] == "VSS")["layer"] = "M5"
    code, output = run_check(tmp_path, report)
    assert code == 1
    assert "supply pin of VSS on M5, not M6" in output


def test_flop_left_off_the_chains_fails(tmp_path):
    report = good_report()
    report["chains"][0]["flops"].pop()
    code, output = run_check(tmp_path, report)
    assert code == 1
    assert "is on 0 chains" in output


def test_chain_ending_on_first_stage_fails(tmp_path):
    report = good_report()
    report["chains"][4]["flops"].pop()
    report["scan_flops"].remove("u_link/u_acknowledge_sync/data_out")
    code, output = run_check(tmp_path, report)
    assert code == 1
    assert "ends on the synchronizer first stage" in output


def test_crowded_fence_fails(tmp_path):
    report = good_report()
    report["regions"][0]["member_area_um2"] = 0.7 * report["regions"][0]["region_area_um2"]
    code, output = run_check(tmp_path, report)
    assert code == 1
    assert "of their fence" in output


def test_unreadable_report_fails(tmp_path):
    report = copy.deepcopy(good_report())
    del report["chains"]
    code, output = run_check(tmp_path, report)
    assert code == 2
    assert "cannot check" in output


def test_placed_tile_over_the_target_fails(tmp_path):
    report = good_report()
    report["utilization_pct"] = 58.4
    code, output = run_check(tmp_path, report)
    assert code == 1 and "placed utilization" in output, output


def test_outline_off_the_rule_fails(tmp_path):
    report = good_report()
    report["core_um"][2] -= 0.432
    code, output = run_check(tmp_path, report)
    assert code == 1 and "is not the outline's" in output, output


def run_routed(tmp_path, text):
    placed = tmp_path / "placed.json"
    placed.write_text(json.dumps(good_report()))
    routed = tmp_path / "lane_6_final.rpt"
    routed.write_text(text)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--report", str(placed),
         "--config", str(ROOT / "flow" / "rxeq_lane" / "config.mk"),
         "--limits", str(ROOT / "signoff" / "rxeq_lane.limits.toml"), "--routed", str(routed)],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def test_routed_tile_at_the_target_passes(tmp_path):
    code, output = run_routed(tmp_path, "taps: 36.8 um2, utilization with taps 57.6%\n")
    assert code == 0 and "routed 57.6%" in output, output


def test_routed_tile_off_the_target_fails(tmp_path):
    code, output = run_routed(tmp_path, "taps: 36.8 um2, utilization with taps 61.3%\n")
    assert code == 1 and "routed utilization 61.3%" in output, output


def test_routed_report_without_the_figure_fails(tmp_path):
    code, output = run_routed(tmp_path, "6_final: 20128 cells, 2773.9 um2, utilization 60.5%\n")
    assert code == 2 and "cannot check" in output, output


def test_m5_pin_beside_a_strap_fails(tmp_path):
    report = good_report()
    pin = next(pin for pin in report["pins"] if pin["layer"] == "M5" and pin["edge"] == "south")
    pin["x"] = round(report["core_um"][0] + 1.642 - 0.06 - 0.05, 4)
    code, output = run_check(tmp_path, report)
    assert code == 1 and "from an M5 strap" in output, output


def test_pins_on_adjacent_tracks_fail(tmp_path):
    report = good_report()
    south = sorted((pin for pin in report["pins"] if pin["layer"] == "M3" and pin["edge"] == "south"),
                   key=lambda pin: pin["x"])
    south[1]["x"] = round(south[0]["x"] + 0.036, 4)
    code, output = run_check(tmp_path, report)
    assert code == 1 and "leave no free track" in output, output


def test_routed_tile_one_point_off_passes(tmp_path):
    # the report's one decimal: 59.0 against 58 is within one point
    code, output = run_routed(tmp_path, "taps: 36.8 um2, utilization with taps 59.0%\n")
    assert code == 0 and "routed 59.0%" in output, output


def test_routed_tile_just_over_one_point_fails(tmp_path):
    code, output = run_routed(tmp_path, "taps: 36.8 um2, utilization with taps 59.1%\n")
    assert code == 1 and "routed utilization 59.1%" in output, output
