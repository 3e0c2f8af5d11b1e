#!/usr/bin/env python3
"""Hand-off IR map of a finished flat IR run: a table of every tile instance and rail, and a picture per rail."""

import argparse
import csv
import json
import pathlib
import struct
import sys
import zlib

from flat_ir import SUPPLIES, Failure, drop_pct, need, plain, read_voltages

PIXEL_UM = 0.5
ZOOM = 2
BACKGROUND = (40, 40, 40)
WHITE = (255, 255, 255)
LABEL_BOX = (0, 0, 0)
STOPS = [(0, 0, 160), (0, 160, 255), (0, 200, 0), (255, 220, 0), (230, 0, 0)]

# 5 x 8 glyphs, one byte a column, least significant bit at the top
GLYPHS = {
    " ": "0000000000", ".": "0060600000", ",": "0080703000", "%": "2313086462", ":": "0036360000",
    "(": "001c224100", ")": "0041221c00", "-": "0808080808", "_": "4040404040", "/": "2010080402",
    "=": "1414141414", "0": "3e5149453e", "1": "00427f4000", "2": "7249494946", "3": "21414d4b31",
    "4": "1814127f10", "5": "2745454539", "6": "3c4a494931", "7": "4121110907", "8": "3649494936",
    "9": "464949291e", "D": "7f4141413e", "M": "7f021c027f", "S": "2649494932", "V": "1f2040201f",
    "W": "3f4038403f", "a": "2054547840", "b": "7f28444438", "c": "3844444428", "d": "384444287f",
    "e": "3854545418", "f": "00087e0902", "g": "18a4a49c78", "h": "7f08040478", "i": "00447d4000",
    "j": "2040403d00", "k": "7f10284400", "l": "00417f4000", "m": "7c04780478", "n": "7c08040478",
    "o": "3844444438", "p": "fc18242418", "q": "18242418fc", "r": "7c08040408", "s": "4854545424",
    "t": "04043f4424", "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c", "x": "4428102844",
    "y": "4c9090907c", "z": "4464544c44",
}


def colour(drop, top):
    if drop is None:
        return BACKGROUND
    level = max(0.0, min(1.0, drop / top)) * 4
    low = min(int(level), 3)
    part = level - low
    return tuple(int(a + (b - a) * part) for a, b in zip(STOPS[low], STOPS[low + 1]))


class Image:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(self, left, top, right, bottom, rgb):
        left, right = max(left, 0), min(right, self.width)
        for line in range(max(top, 0), min(bottom, self.height)):
            self.rows[line][3 * left:3 * right] = bytes(rgb) * (right - left)

    def frame(self, left, top, right, bottom, rgb, width=2):
        self.fill(left, top, right, top + width, rgb)
        self.fill(left, bottom - width, right, bottom, rgb)
        self.fill(left, top, left + width, bottom, rgb)
        self.fill(right - width, top, right, bottom, rgb)

    def text(self, left, top, text, rgb=WHITE, scale=2):
        for character in text:
            if character not in GLYPHS:
                raise Failure(f"no glyph for {character!r} in the picture's font")
            columns = bytes.fromhex(GLYPHS[character])
            for column, bits in enumerate(columns):
                for row in range(8):
                    if bits >> row & 1:
                        x, y = left + column * scale, top + row * scale
                        self.fill(x, y, x + scale, y + scale, rgb)
            left += 6 * scale
        return left

    def write(self, path):
        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def text_width(text, scale=2):
    return 6 * scale * len(text)


def read_run(run, tiles):
    result_path = need(run / "result.json", "flat IR result")
    try:
        result = json.loads(result_path.read_text())
        volts, scales = float(result["volts"]), [float(scale) for scale in result["scales"]]
        limit_pct, limit_scale = float(result["limit_pct"]), float(result["limit_scale"])
        die = [float(value) for value in result["build"]["die_um"]]
        outlines = {tile: [float(value) for value in entry["outline_um"]] for tile, entry in result["tiles"].items()}
        flat = {scale: result["flat"][f"{scale:.2f}"] for scale in scales}
        top_own = {scale: result["top_own"][f"{scale:.2f}"] for scale in scales}
        budget = result["budget"]
        macros = budget["macros"]
        tile_mw, macro_count = float(budget["tile_mw"]), int(budget["macro_count"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{result_path} lacks a field of a current flat IR run ({error!r}); "
                      "make flat-ir-map writes it again from the solve")
    if len(outlines) != tiles:
        raise Failure(f"{result_path} has {len(outlines)} tile instances, expected {tiles}")
    if len(macros) != macro_count:
        raise Failure(f"{result_path} details {len(macros)} of its {macro_count} SRAMs")
    for scale in scales:
        for tile in outlines:
            for net in SUPPLIES:
                entry = flat[scale].get(tile, {}).get(net)
                if not entry or not isinstance(entry.get("pct"), (int, float)):
                    raise Failure(f"{result_path} has no {net} drop for {tile} at {scale:.2f} times")
    return {"volts": volts, "scales": scales, "limit_pct": limit_pct, "limit_scale": limit_scale, "die": die,
            "outlines": outlines, "flat": flat, "top_own": top_own, "budget": budget, "macros": macros,
            "tile_mw": tile_mw}


def table_rows(run):
    rows = []
    failures = []
    for tile in sorted(run["outlines"]):
        for net in SUPPLIES:
            row = {"instance": tile, "rail": net}
            verdict = "pass"
            for scale in run["scales"]:
                pct = run["flat"][scale][tile][net]["pct"]
                limit = run["limit_pct"] * scale / run["limit_scale"]
                row[f"drop_{scale:.2f}_pct"] = f"{pct:.3f}"
                row[f"drop_{scale:.2f}_mv"] = f"{pct * run['volts'] * 10:.2f}"
                row[f"limit_{scale:.2f}_pct"] = f"{limit:.2f}"
                if pct > limit:
                    verdict = "FAIL"
                    failures.append(f"{tile} {net} at {scale:.2f} times: {pct:.3f}% over {limit:.2f}%")
            worst = run["flat"][run["scales"][-1]][tile][net]
            row.update({"worst_cell": plain(worst["cell"]), "x_um": f"{worst['x']:.3f}", "y_um": f"{worst['y']:.3f}",
                        "verdict": verdict})
            rows.append(row)
    return rows, failures


def cell_drops(folder, net, run):
    """Per-cell drop of one solve, checked against the run's per-tile worst."""
    rows = read_voltages(folder / f"{net}.voltage.csv")
    drops = [(x, y, drop_pct(net, voltage, run["volts"])) for _, _, x, y, voltage in rows]
    worst = {tile: 0.0 for tile in run["outlines"]}
    for (instance, *_), (_, _, drop) in zip(rows, drops):
        head = plain(instance).split("/", 1)[0]
        if head in worst and drop > worst[head]:
            worst[head] = drop
    return drops, worst


def picture(path, drops, net, run, scale, top):
    """Drop of every cell, north up, each tile outlined and labelled with its worst drop at every scale."""
    die_width, die_height = run["die"]
    columns, lines = int(die_width / PIXEL_UM) + 1, int(die_height / PIXEL_UM) + 1
    grid = [[None] * columns for _ in range(lines)]
    for x, y, drop in drops:
        column, line = int(x / PIXEL_UM), lines - 1 - int(y / PIXEL_UM)
        if 0 <= column < columns and 0 <= line < lines and (grid[line][column] is None or drop > grid[line][column]):
            grid[line][column] = drop

    legend = 110
    image = Image(columns * ZOOM, lines * ZOOM + legend)
    for line, values in enumerate(grid):
        row = bytearray()
        for drop in values:
            row += bytes(colour(drop, top)) * ZOOM
        for copy in range(ZOOM):
            image.rows[line * ZOOM + copy][:] = row

    def point(x, y):
        return int(x / PIXEL_UM * ZOOM), int((lines - y / PIXEL_UM) * ZOOM)

    for tile, (x0, y0, x1, y1) in sorted(run["outlines"].items()):
        left, upper = point(x0, y1)
        right, bottom = point(x1, y0)
        image.frame(left, upper, right, bottom, WHITE)
        labels = [tile] + [f"{run['flat'][each][tile][net]['pct']:.3f}%" for each in run["scales"]]
        box = max(text_width(label) for label in labels) + 8
        middle = (left + right) // 2
        image.fill(middle - box // 2, upper + 6, middle + box // 2, upper + 10 + 20 * len(labels), LABEL_BOX)
        for number, label in enumerate(labels):
            image.text(middle - text_width(label) // 2, upper + 10 + 20 * number, label)
        worst = run["flat"][scale][tile][net]
        x, y = point(worst["x"], worst["y"])
        image.frame(x - 5, y - 5, x + 6, y + 6, WHITE)

    base = lines * ZOOM + 10
    others = " and ".join(f"{each:.2f}" for each in run["scales"])
    image.text(10, base, f"{net} drop at {scale:.2f} x the peak workload power, % of {run['volts']:g} V")
    end = image.text(10, base + 30, "0")
    for step in range(400):
        image.fill(end + 8 + step, base + 30, end + 9 + step, base + 46, colour(top * step / 399, top))
    image.text(end + 420, base + 30, f"{top:.3f}%, the worst cell of both rails")
    image.text(10, base + 60, f"labels: worst cell of the tile at {others} x, white square: worst cell")
    image.write(path)


def rst_table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


def span(values):
    low, high = f"{min(values):.3f}", f"{max(values):.3f}"
    return low if low == high else f"{low} to {high}"


def write_rst(path, run, rows, failures, source):
    scales = run["scales"]
    first, last = scales[0], scales[-1]
    macros = run["macros"].values()
    power_run = span([entry["power_run_mw"] for entry in macros])
    added = span([entry["added_mw"] for entry in macros])
    total = span([entry["power_run_mw"] + entry["added_mw"] for entry in macros])
    limits = " and ".join(f"{run['limit_pct'] * scale / run['limit_scale']:.2f}% at {scale:.2f} times"
                          for scale in scales)
    text = [
        f".. written by scripts/flat_ir_map.py from {source}",
        "",
        "Static IR drop at every tile instance",
        "=====================================",
        "",
        "The top's power grid was solved flat, with every tile's cells, rails, straps and vias in place of",
        "the tile abstracts. Drops are given in % of the "
        f"{run['volts']:g} V supply and in mV, for the worst cell of each tile",
        f"instance, against the specification's {limits}.",
        "",
        "Every tile instance carries the single tile's workload power, "
        f"{run['tile_mw']:.2f} mW at 1.0 times, because the",
        "top's power run has no activity inside the tiles. "
        f"Each of the {len(run['macros'])} SRAMs counts at its figure in the top's",
        f"sign-off power run, taken from its Liberty view ({power_run} mW), plus the {added} mW per SRAM",
        f"of the top's limits (``power.macro_mw``), {total} mW in all. "
        "The top's own cells carry their",
        "figures from the top's sign-off power run. "
        f"At {last:.2f} times, every power is scaled by {last:.2f}.",
        "",
    ]
    header = ["instance", "rail"]
    for scale in scales:
        header += [f"% at {scale:.2f}", f"mV at {scale:.2f}"]
    header += ["worst cell", "x um", "y um", "result"]
    body = []
    for row in rows:
        cells = [row["instance"], row["rail"]]
        for scale in scales:
            cells += [row[f"drop_{scale:.2f}_pct"], row[f"drop_{scale:.2f}_mv"]]
        cells += [f"``{row['worst_cell']}``", row["x_um"], row["y_um"], row["verdict"]]
        body.append(cells)
    text += rst_table(header, body)
    text.append("")
    for net in SUPPLIES:
        drops = " and ".join(f"{run['top_own'][scale][net][0]:.3f}% at {scale:.2f} times" for scale in scales)
        text.append(f"On {net}, the top's own cells drop at most {drops}.")
    text.append("")
    if failures:
        text += ["The following rails exceed their limit:", ""] + [f"- {failure}" for failure in failures]
    else:
        text.append(f"Every rail of every tile instance is within its limit at {first:.2f} and {last:.2f} times.")
    text += ["", f"The pictures show the drop of every cell at {first:.2f} times, each tile labelled with its worst",
             "drop at every scale.", ""]
    for net in SUPPLIES:
        text += [f".. image:: ir_map_{net.lower()}.png", f"   :alt: {net} drop at every cell", ""]
    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="folder of a finished make flat-ir")
    parser.add_argument("--out", type=pathlib.Path, help="folder for the table and pictures; the run's by default")
    parser.add_argument("--tiles", type=int, default=8)
    arguments = parser.parse_args()
    out = arguments.out or arguments.run

    try:
        for name in ("ir_map.csv", "ir_map.rst", "ir_map_vdd.png", "ir_map_vss.png"):
            (out / name).unlink(missing_ok=True)
        run = read_run(arguments.run, arguments.tiles)
        rows, failures = table_rows(run)

        scale = run["scales"][0]
        folder = arguments.run / f"x{scale:.2f}"
        drops = {}
        for net in SUPPLIES:
            drops[net], worst = cell_drops(folder, net, run)
            for tile, drop in worst.items():
                expected = run["flat"][scale][tile][net]["pct"]
                if abs(drop - expected) > 1e-6:
                    raise Failure(f"{folder / (net + '.voltage.csv')} puts the worst {net} drop of {tile} at "
                                  f"{drop:.4f}%, the run's result at {expected:.4f}%")
        top = max(drop for net in SUPPLIES for _, _, drop in drops[net])

        out.mkdir(parents=True, exist_ok=True)
        with open(out / "ir_map.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        write_rst(out / "ir_map.rst", run, rows, failures, arguments.run / "result.json")
        for net in SUPPLIES:
            picture(out / f"ir_map_{net.lower()}.png", drops[net], net, run, scale, top)
    except (Failure, OSError) as failure:
        print(f"flat_ir_map: FAIL: {failure}")
        return 1

    width = max(len(row["worst_cell"]) for row in rows)
    print(f"{'instance':<9} {'rail':<4} " + " ".join(f"{f'% at {each:.2f}':>9}" for each in run["scales"])
          + f"  {'worst cell':<{width}}  result")
    for row in rows:
        print(f"{row['instance']:<9} {row['rail']:<4} "
              + " ".join(f"{row[f'drop_{each:.2f}_pct']:>9}" for each in run["scales"])
              + f"  {row['worst_cell']:<{width}}  {row['verdict']}")
    print(f"wrote ir_map.csv, ir_map.rst, ir_map_vdd.png and ir_map_vss.png in {out}; "
          f"pictures at {scale:.2f} times, 0 to {top:.3f}%")
    for failure in failures:
        print(f"flat_ir_map: FAIL: {failure}")
    if failures:
        return 1
    print("flat_ir_map: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
