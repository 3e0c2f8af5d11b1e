import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "wells_check.py"
KLAYOUT_PYTHON = os.environ.get("WELLS_PYTHON") or os.environ.get("PYTHON_EXE") or "/opt/eda/bin/python3"
TILE_GDS = ROOT / os.environ.get("WELLS_TILE_GDS", "build/rxeq_lane/results/asap7/rxeq_lane/eco/6_final.gds")
TOP_GDS = ROOT / os.environ.get("WELLS_TOP_GDS", "build/rxeq_top/results/asap7/rxeq_top/eco/6_final.gds")

# taps are removed below this height of the tile, in um
CUT = 60.0

EDIT = """
import re, sys
import klayout.db as kdb
source, target, edit = sys.argv[1:4]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
taps = [cell for cell in layout.each_cell() if re.match(r"TAPCELL_", cell.name)]
assert taps, "no tap cell to edit"
if edit == "no_taps":
    for cell in taps:
        layout.delete_cell(cell.cell_index())
elif edit == "south_taps":
    names = {cell.name for cell in taps}
    south = [instance for instance in top.each_inst()
             if instance.cell.name in names and instance.dbbox().bottom < float(sys.argv[4])]
    assert south, "no tap below the cut"
    for instance in south:
        instance.delete()
elif edit == "no_contact":
    active = layout.find_layer(11, 0)
    for cell in taps:
        cell.shapes(active).clear()
elif edit == "no_nwell":
    layout.delete_layer(layout.find_layer(1, 0))
layout.write(target)
"""


def need(path):
    assert path.is_file() and path.stat().st_size > 0, f"input layout is missing: {path}"
    return path


def wells_check(*arguments):
    result = subprocess.run([KLAYOUT_PYTHON, str(SCRIPT), *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def edited_tile(tmp_path, edit, *extra):
    target = tmp_path / f"{edit}.gds"
    subprocess.run([KLAYOUT_PYTHON, "-c", EDIT, str(need(TILE_GDS)), str(target), edit, *map(str, extra)],
                   check=True, capture_output=True, timeout=600)
    return target


def untapped(output):
    return [(float(y), float(height)) for y, height in
            re.findall(r"^untapped n-well at [\d.]+,([\d.]+) um, [\d.]+ x ([\d.]+) um", output, re.M)]


def test_tile_passes():
    code, output = wells_check(need(TILE_GDS))
    assert code == 0, output
    assert re.search(r"^tap cells: [1-9]\d* placed \(TAPCELL_ASAP7_75t_", output, re.M)
    assert re.search(r"^PASS: all [1-9]\d* n-well regions reach a tap cell", output, re.M)


def test_top_passes():
    code, output = wells_check(need(TOP_GDS))
    assert code == 0, output
    assert re.search(r"^PASS: all [1-9]\d* n-well regions reach a tap cell", output, re.M)


def test_missing_layout_fails(tmp_path):
    code, output = wells_check(tmp_path / "absent.gds")
    assert code == 1, output
    assert "FAIL: layout is missing or empty" in output


def test_tile_without_taps_fails(tmp_path):
    code, output = wells_check(edited_tile(tmp_path, "no_taps"))
    assert code == 1, output
    assert "FAIL: the layout has no tap cell" in output


def test_taps_removed_from_the_south_fail_there(tmp_path):
    broken = edited_tile(tmp_path, "south_taps", CUT)
    code, output = wells_check(broken)
    assert code == 1, output
    regions = untapped(output)
    assert regions, output
    assert all(y + height <= CUT + 0.3 for y, height in regions), output
    failed = re.search(r"^FAIL: (\d+) of (\d+) n-well regions reach no tap cell", output, re.M)
    assert failed and int(failed.group(1)) == len(regions) < int(failed.group(2)), output

    # the window keeps only the n-wells it overlaps
    code, output = wells_check(broken, "--box", f"0,{CUT + 1},1000,1000")
    assert code == 0, output
    code, output = wells_check(broken, "--box", f"0,0,1000,{CUT - 1}")
    assert code == 1, output
    assert untapped(output)


def test_taps_without_contact_fail(tmp_path):
    code, output = wells_check(edited_tile(tmp_path, "no_contact"))
    assert code == 1, output
    assert re.search(r"FAIL: tap cell TAPCELL_ASAP7_75t_\w+ has no n-well contact", output)


def test_tile_without_nwell_layer_fails(tmp_path):
    code, output = wells_check(edited_tile(tmp_path, "no_nwell"))
    assert code == 1, output
    assert "FAIL: the layout has no n-well layer 1/0" in output


def test_window_without_nwell_fails():
    code, output = wells_check(need(TILE_GDS), "--box", "1000,1000,1010,1010")
    assert code == 1, output
    assert "FAIL: no n-well in the window" in output
