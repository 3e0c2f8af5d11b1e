import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_ir.py"
SOURCES = ROOT / "flow" / "rxeq_top" / "bump_sources.toml"
TOP_SIGNOFF = ROOT / os.environ.get("FLAT_IR_TOP_SIGNOFF", "build/signoff/rxeq_top")
TILE_ODB = ROOT / "build" / "rxeq_lane" / "results" / "asap7" / "rxeq_lane" / "eco" / "6_final.odb"

# the finished make flat-ir, and the top database it was given
SOLVED = ROOT / os.environ.get("FLAT_IR", "build/flat_ir")
TOP_ODB = ROOT / os.environ.get("FLAT_IR_TOP_ODB", "build/rxeq_top/results/asap7/rxeq_top/base/6_final.odb")


def flat_ir(*arguments, environment=None, timeout=1800):
    result = subprocess.run([sys.executable, str(SCRIPT), "--top-odb", str(TOP_ODB), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                            env={**os.environ, **(environment or {})})
    return result.returncode, result.stdout + result.stderr


def solved_copy(tmp_path):
    """The finished solve, linked into a scratch folder so that its map is not overwritten."""
    out = tmp_path / "flat_ir"
    out.mkdir()
    for name in ("solve.log", "solve.json", "build.json"):
        (out / name).symlink_to(SOLVED / name)
    for folder in SOLVED.glob("x*.*"):
        (out / folder.name).symlink_to(folder)
    return out


def test_finished_solve_passes(tmp_path):
    code, output = flat_ir("--out", solved_copy(tmp_path), "--map-only")
    assert code == 0, output
    assert output.rstrip().endswith("PASS")
    assert len(re.findall(r"^ 1\.00  u_lane\d  VDD ", output, re.M)) == 8


def test_limit_below_the_result_fails(tmp_path):
    code, output = flat_ir("--out", solved_copy(tmp_path), "--map-only", environment={"FLAT_IR_LIMIT_PCT": "0.5"})
    assert code == 1, output
    assert re.search(r"FAIL: u_lane\d VDD at 1\.00 times: [\d.]+% over 0\.40%", output)


def test_power_missing_from_the_grid_fails(tmp_path):
    out = solved_copy(tmp_path)
    log = (SOLVED / "solve.log").read_text()
    (out / "solve.log").unlink()
    watts = float(re.search(r"Total power +: ([0-9.e+-]+) W", log).group(1))
    short = re.sub(r"(Total power +: )[0-9.e+-]+( W)", lambda match: f"{match.group(1)}{0.9 * watts:.2e}{match.group(2)}",
                   log, count=1)
    assert short != log
    (out / "solve.log").write_text(short)
    code, output = flat_ir("--out", out, "--map-only")
    assert code == 1, output
    assert "some instances are not on the grid" in output


def test_open_grid_in_the_log_fails(tmp_path):
    out = solved_copy(tmp_path)
    log = (SOLVED / "solve.log").read_text()
    (out / "solve.log").unlink()
    (out / "solve.log").write_text(log + "[WARNING PSM-0039] Unconnected instance u_lane3/_2_/VDD at location "
                                   "(10.000um, 20.000um).\n")
    code, output = flat_ir("--out", out, "--map-only")
    assert code == 1, output
    assert "connectivity messages from psm" in output


def test_no_feed_points_fails(tmp_path):
    sources = tmp_path / "sources.toml"
    text = SOURCES.read_text()
    sources.write_text(re.sub(r"VDD = \[.*?\n\]", "VDD = []", text, flags=re.S))
    code, output = flat_ir("--sources", sources, "--out", tmp_path / "out")
    assert code == 1, output
    assert "gives no feed points for VDD" in output


def test_feed_point_off_its_strap_fails(tmp_path):
    sources = tmp_path / "sources.toml"
    text = SOURCES.read_text()
    first = re.search(r'\["M9", ([\d.]+), ([\d.]+)\]', text)
    moved = f'["M9", {float(first.group(1)) + 3.125:.4f}, {first.group(2)}]'
    sources.write_text(text.replace(first.group(0), moved, 1))
    code, output = flat_ir("--sources", sources, "--out", tmp_path / "out", timeout=900)
    assert code == 1, output
    assert re.search(r"VDD feed point \([\d.]+, [\d.]+\) is on no VDD shape on M9", output)


def test_tile_strap_missing_fails(tmp_path):
    broken = tmp_path / "tile.odb"
    edit = tmp_path / "edit.py"
    edit.write_text(
        "import sys, odb\n"
        "db = odb.dbDatabase.create()\n"
        "odb.read_db(db, sys.argv[1])\n"
        "boxes = [box for wire in db.getChip().getBlock().findNet('VDD').getSWires() for box in wire.getWires()\n"
        "         if not box.isVia() and box.getTechLayer().getName() == 'M6']\n"
        "odb.dbSBox_destroy(boxes[0])\n"
        "odb.write_db(db, sys.argv[2])\n")
    subprocess.run([os.environ.get("OPENROAD_EXE", "openroad"), "-python", "-exit", "-no_splash", str(edit),
                    str(TILE_ODB), str(broken)], check=True, capture_output=True, timeout=600)
    code, output = flat_ir("--tile-odb", broken, "--out", tmp_path / "out", timeout=900)
    assert code == 1, output
    assert re.search(r"u_lane0: VDD pin shape on M6 at .* has no copied strap under it", output)


def test_missing_sign_off_voltages_fail(tmp_path):
    top = tmp_path / "top_signoff"
    (top / "ir").mkdir(parents=True)
    (top / "report.json").symlink_to(TOP_SIGNOFF / "report.json")
    (top / "power").symlink_to(TOP_SIGNOFF / "power")
    (top / "ir" / "VDD.voltage.csv").symlink_to(TOP_SIGNOFF / "ir" / "VDD.voltage.csv")
    code, output = flat_ir("--top-signoff", top, "--out", tmp_path / "out")
    assert code == 1, output
    assert "top sign-off voltages is missing or empty" in output and "VSS.voltage.csv" in output


def test_missing_solver_fails(tmp_path):
    code, output = flat_ir("--out", tmp_path / "out", "--openroad", tmp_path / "no_openroad")
    assert code == 1, output
    assert "cannot start" in output


def test_unreadable_tile_power_fails(tmp_path):
    tile = tmp_path / "tile_signoff"
    (tile / "power").mkdir(parents=True)
    for name in ("report.json", "ir"):
        (tile / name).symlink_to(ROOT / "build" / "signoff" / "rxeq_lane" / name)
    shutil.copy(ROOT / "build" / "signoff" / "rxeq_lane" / "power" / "instances.tsv", tile / "power")
    table = (tile / "power" / "instances.tsv").read_text().splitlines()
    table[5] = "\t".join(table[5].split("\t")[:-1] + ["n/a"])
    (tile / "power" / "instances.tsv").write_text("\n".join(table) + "\n")
    code, output = flat_ir("--tile-signoff", tile, "--out", tmp_path / "out")
    assert code == 1, output
    assert "unreadable power on the row of" in output


def test_tile_power_other_than_its_run_fails(tmp_path):
    # The top's figure counts each tile at its own run's power, so a
    # configured tile figure that differs leaves the solve's power unmatched.
    tile_mw = json.loads((ROOT / "build" / "signoff" / "rxeq_lane" / "report.json").read_text())["figures"]["power_mw"]
    configuration = tmp_path / "rxeq_top.toml"
    configuration.write_text(f"[power]\nmacro_mw.rxeq_lane = {2 * tile_mw:.3f}\n")
    code, output = flat_ir("--out", solved_copy(tmp_path), "--map-only", "--configuration", configuration)
    assert code == 1, output
