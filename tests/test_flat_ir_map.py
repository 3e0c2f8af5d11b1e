import csv
import json
import re
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_ir_map.py"

# two tiles on a 40 x 20 um die, worst drops in % of 0.63 V at 1.0 times
OUTLINES = {"u_lane0": [2.0, 2.0, 18.0, 18.0], "u_lane1": [22.0, 2.0, 38.0, 18.0]}
WORST = {("u_lane0", "VDD"): 0.8, ("u_lane0", "VSS"): 0.6, ("u_lane1", "VDD"): 0.7, ("u_lane1", "VSS"): 0.9}


def voltage(net, pct):
    return 0.63 * (1 - pct / 100) if net == "VDD" else 0.63 * pct / 100


def solved_run(folder):
    """A finished flat IR run of two tiles, as flat_ir.py leaves it."""
    (folder / "x1.00").mkdir(parents=True)
    flat = {"1.00": {}, "1.25": {}}
    for net in ("VDD", "VSS"):
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for tile, (x0, y0, _, _) in OUTLINES.items():
            pct = WORST[(tile, net)]
            lines.append(f"{tile}/worst,{net},M1,{x0 + 4:.4f},{y0 + 3:.4f},{voltage(net, pct):.6f}")
            lines.append(f"{tile}/other,{net},M1,{x0 + 8:.4f},{y0 + 9:.4f},{voltage(net, pct / 2):.6f}")
            for scale in (1.0, 1.25):
                entry = {"pct": pct * scale, "cell": f"{tile}/worst", "x": x0 + 4, "y": y0 + 3}
                flat[f"{scale:.2f}"].setdefault(tile, {})[net] = entry
        lines.append(f"input1,{net},M1,30.0000,19.0000,{voltage(net, 0.3):.6f}")
        (folder / "x1.00" / f"{net}.voltage.csv").write_text("\n".join(lines) + "\n")
    macro = {"cell": "fakeram_256x128", "power_run_mw": 1.575, "added_mw": 1.5}
    result = {
        "volts": 0.63, "scales": [1.0, 1.25], "limit_pct": 3.0, "limit_scale": 1.25,
        "budget": {"tile_mw": 12.14, "macro_count": 1, "macros": {"u_sram0/u_macro": macro}},
        "build": {"die_um": [40.0, 20.0]},
        "tiles": {tile: {"outline_um": outline} for tile, outline in OUTLINES.items()},
        "flat": flat,
        "top_own": {scale: {net: [0.3 * float(scale), "input1", 30.0, 19.0] for net in ("VDD", "VSS")}
                    for scale in ("1.00", "1.25")},
    }
    (folder / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    return folder


def ir_map(folder, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), "--tiles", "2", *extra],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def edited_result(folder, change):
    path = folder / "result.json"
    result = json.loads(path.read_text())
    change(result)
    path.write_text(json.dumps(result))


def test_run_within_limits_gives_table_and_pictures(tmp_path):
    run = solved_run(tmp_path / "run")
    code, output = ir_map(run)
    assert code == 0, output
    assert output.rstrip().endswith("flat_ir_map: PASS")

    with open(run / "ir_map.csv") as handle:
        rows = list(csv.DictReader(handle))
    assert [(row["instance"], row["rail"]) for row in rows] == \
        [("u_lane0", "VDD"), ("u_lane0", "VSS"), ("u_lane1", "VDD"), ("u_lane1", "VSS")]
    assert [row["drop_1.25_pct"] for row in rows] == ["1.000", "0.750", "0.875", "1.125"]
    assert rows[0]["drop_1.00_mv"] == "5.04" and rows[0]["limit_1.00_pct"] == "2.40"
    assert {row["verdict"] for row in rows} == {"pass"}

    text = (run / "ir_map.rst").read_text()
    assert "Every tile instance carries the single tile's workload power, 12.14 mW" in text
    assert "(1.575 mW), plus the 1.500 mW per SRAM" in text and "3.075 mW in all" in text
    checked = subprocess.run([sys.executable, "-m", "docutils", "--halt=warning", str(run / "ir_map.rst"), "/dev/null"],
                             capture_output=True, text=True)
    assert checked.returncode == 0, checked.stderr

    for net in ("vdd", "vss"):
        data = (run / f"ir_map_{net}.png").read_bytes()
        assert data[:8] == b"\x89PNG\r\n\x1a\n"
        assert struct.unpack(">II", data[16:24]) == (162, 82 + 110)


def test_rail_over_its_limit_fails(tmp_path):
    run = solved_run(tmp_path / "run")
    edited_result(run, lambda result: result["flat"]["1.25"]["u_lane1"]["VSS"].update(pct=3.1))
    code, output = ir_map(run)
    assert code == 1, output
    assert "flat_ir_map: FAIL: u_lane1 VSS at 1.25 times: 3.100% over 3.00%" in output
    assert re.search(r"^u_lane1 +VSS .* FAIL$", output, re.M)
    assert "- u_lane1 VSS at 1.25 times" in (run / "ir_map.rst").read_text()


def test_missing_voltages_fail(tmp_path):
    run = solved_run(tmp_path / "run")
    (run / "x1.00" / "VSS.voltage.csv").unlink()
    code, output = ir_map(run)
    assert code == 1, output
    assert "FAIL: voltage file is missing or empty" in output
    assert not list(run.glob("ir_map*"))


def test_unreadable_voltage_row_fails(tmp_path):
    run = solved_run(tmp_path / "run")
    path = run / "x1.00" / "VDD.voltage.csv"
    path.write_text(path.read_text().replace(",M1,26.0000,", ",M1,n/a,", 1))
    code, output = ir_map(run)
    assert code == 1, output
    assert re.search(r"FAIL: \S+VDD\.voltage\.csv:4 is not a voltage row", output)


def test_result_without_run_settings_fails(tmp_path):
    run = solved_run(tmp_path / "run")
    edited_result(run, lambda result: result.pop("volts"))
    code, output = ir_map(run)
    assert code == 1, output
    assert "lacks a field of a current flat IR run" in output


def test_voltages_of_another_solve_fail(tmp_path):
    run = solved_run(tmp_path / "run")
    edited_result(run, lambda result: result["flat"]["1.00"]["u_lane0"]["VDD"].update(pct=0.5))
    code, output = ir_map(run)
    assert code == 1, output
    assert "puts the worst VDD drop of u_lane0 at 0.8000%, the run's result at 0.5000%" in output


def test_wrong_tile_count_fails(tmp_path):
    run = solved_run(tmp_path / "run")
    code, output = ir_map(run, "--tiles", "8")
    assert code == 1, output
    assert "has 2 tile instances, expected 8" in output
