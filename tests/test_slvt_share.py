import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "slvt_share.py"
CASES = ROOT / "tests" / "cases" / "slvt_share"
TILE = CASES / "rxeq_lane.v"
TOP = CASES / "rxeq_top.v"


def slvt_share(tile=TILE, top=TOP, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), "--tile", str(tile), "--top", str(top), *extra],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def rows(output):
    return {name: (int(cells), int(slvt), float(share), verdict) for name, cells, slvt, share, verdict in
            re.findall(r"^(rxeq_lane|rxeq_top own cells|rxeq_top flat, 8 tiles)\s+(\d+)\s+(\d+)\s+([\d.]+)%  (pass|FAIL)$",
                       output, re.M)}


def edited(source, target, old, new):
    text = source.read_text()
    assert text.count(old) == 1, f"{old!r} not found once in {source}"
    target.write_text(text.replace(old, new))
    return target


def test_share_at_the_limit_passes():
    code, output = slvt_share()
    assert code == 0, output
    assert rows(output) == {"rxeq_lane": (25, 7, 28.0, "pass"), "rxeq_top own cells": (5, 1, 20.0, "pass"),
                            "rxeq_top flat, 8 tiles": (205, 57, 27.8, "pass")}
    assert "left out of rxeq_lane: 1 TAPCELL_ASAP7_75t_SL, 1 TIEHIx1_ASAP7_75t_SL" in output
    assert "macros in rxeq_top: 2 fakeram_256x128, 8 rxeq_lane" in output
    assert output.rstrip().endswith("PASS: SLVT share at most 28% of logic cells at every level")


def test_tile_over_the_limit_fails():
    code, output = slvt_share(CASES / "rxeq_lane_over.v")
    assert code == 1, output
    assert rows(output)["rxeq_lane"] == (25, 8, 32.0, "FAIL")
    assert rows(output)["rxeq_top flat, 8 tiles"] == (205, 65, 31.71, "FAIL")
    assert "FAIL: SLVT share over 28% of logic cells: rxeq_lane 32.00%" in output


def test_top_own_cells_over_the_limit_fail(tmp_path):
    top = edited(TOP, tmp_path / "rxeq_top.v", "BUFx2_ASAP7_75t_R input1 ", "BUFx2_ASAP7_75t_SL input1 ")
    code, output = slvt_share(TILE, top)
    assert code == 1, output
    assert rows(output)["rxeq_lane"][3] == "pass"
    assert rows(output)["rxeq_top own cells"] == (5, 2, 40.0, "FAIL")


def test_garbled_netlist_fails():
    code, output = slvt_share(CASES / "rxeq_lane_garbled.v")
    assert code == 1, output
    assert re.search(r"^FAIL: \S+rxeq_lane_garbled\.v:64: cannot parse: HB1xp67_ASAP7_75t_R hold1 ", output, re.M)
    assert not rows(output)


def test_missing_netlist_fails(tmp_path):
    code, output = slvt_share(TILE, tmp_path / "absent.v")
    assert code == 1, output
    assert "FAIL: netlist is missing" in output


def test_empty_netlist_fails(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("\n")
    code, output = slvt_share(empty)
    assert code == 1, output
    assert "FAIL: netlist is empty" in output


def test_unknown_master_fails(tmp_path):
    tile = edited(TILE, tmp_path / "rxeq_lane.v", "INVx2_ASAP7_75t_R output8 ", "INV_X2 output8 ")
    code, output = slvt_share(tile)
    assert code == 1, output
    assert "INV_X2 is neither an ASAP7 standard cell nor a named macro" in output


def test_hierarchical_netlist_fails(tmp_path):
    both = tmp_path / "both.v"
    both.write_text(TILE.read_text() + TOP.read_text())
    code, output = slvt_share(TILE, both)
    assert code == 1, output
    assert "a second module; the netlist must be flat" in output


def test_wrong_tile_count_fails():
    code, output = slvt_share(TILE, TOP, "--tiles", "7")
    assert code == 1, output
    assert "FAIL: rxeq_top places 8 rxeq_lane tiles, not 7" in output
