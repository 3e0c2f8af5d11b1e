#!/usr/bin/env python3

import argparse
import csv
import json
import os
import pathlib
import re
import resource
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
SUPPLIES = ("VDD", "VSS")
TILE_MASTER = "rxeq_lane"
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")

# M8 and M9 per um from the platform's extraction rules (rcx_patterns.rules)
EXTRACTION_OHM_PER_UM = {"M8": 8.44656, "M9": 8.89465}

# The psm report gives the total power to three digits.
POWER_TOLERANCE = 0.01


class Failure(Exception):
    pass


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} is missing or empty: {path}")
    return path


def read_sources(path):
    try:
        data = tomllib.loads(need(path, "feed-point file").read_text())
        table = data["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Failure(f"{path} has no [power.sources] table ({error})")
    sources = {}
    for net in SUPPLIES:
        points = table.get(net)
        if not points:
            raise Failure(f"{path} gives no feed points for {net}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise Failure(f"{path}: feed point {point} of {net} is not [layer, x, y]")
        sources[net] = [[layer, float(x), float(y)] for layer, x, y in points]
    return sources


def read_instance_power(path):
    powers = {}
    with open(need(path, "per-instance power")) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise Failure(f"{path} lacks the columns instance, cell and total_w")
        for row in reader:
            try:
                powers[row["instance"]] = (row["cell"], float(row["total_w"]))
            except ValueError:
                raise Failure(f"{path}: unreadable power on the row of {row['instance']}")
    if not powers:
        raise Failure(f"{path} lists no instances")
    return powers


def figure(report_path, name):
    report = json.loads(need(report_path, "sign-off report").read_text())
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Failure(f"{report_path} has no figure {name}")
    return float(value)


def read_voltages(path):
    rows = []
    with open(need(path, "voltage file")) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path} does not have psm's voltage columns")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{line} is not a voltage row")
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def drop_pct(net, voltage, volts):
    return 100.0 * ((volts - voltage) if net == "VDD" else voltage) / volts


def worst(rows, net, volts):
    """Worst row of a voltage file as (drop %, instance, x, y)."""
    best = None
    for instance, _, x, y, voltage in rows:
        drop = drop_pct(net, voltage, volts)
        if best is None or drop > best[0]:
            best = (drop, instance, x, y)
    return best


def plain(name):
    return name.replace("\\", "")


def tile_powers(arguments, tiles):
    rows = read_instance_power(arguments.tile_signoff / "power" / "instances.tsv")
    target = figure(arguments.tile_signoff / "report.json", "power_mw") / 1e3
    total = sum(watts for _, watts in rows.values())
    if total <= 0:
        raise Failure("the tile's per-instance power adds up to nothing")
    scale = target / total
    powers = {}
    for tile in tiles:
        for name, (_, watts) in rows.items():
            powers[f"{tile}/{name}"] = watts * scale
    return powers, {"tile_mw": target * 1e3, "tile_listed_mw": total * 1e3, "tile_scale": scale,
                    "tile_cells": len(rows)}


def top_powers(arguments, macro_mw):
    rows = read_instance_power(arguments.top_signoff / "power" / "instances.tsv")
    target = figure(arguments.top_signoff / "report.json", "power_mw") / 1e3
    tiles = sorted(name for name, (cell, _) in rows.items() if cell == TILE_MASTER)
    # the tiles' share of the top's figure: a configured figure, or else the
    # tile's own sign-off run at the workload, which the command takes for a
    # hardened block whose Liberty view carries no power
    if TILE_MASTER in macro_mw:
        tile_mw = macro_mw[TILE_MASTER]
    else:
        tile_mw = figure(arguments.tile_signoff / "report.json", "power_mw")
    in_figure = sum(watts + tile_mw / 1e3 for cell, watts in rows.values() if cell == TILE_MASTER)
    macros = {name: watts + macro_mw[cell] / 1e3 for name, (cell, watts) in rows.items()
              if cell in macro_mw and cell != TILE_MASTER}
    cells = {name: watts for name, (cell, watts) in rows.items() if cell != TILE_MASTER and cell not in macro_mw}
    own = target - in_figure - sum(macros.values())
    listed = sum(cells.values())
    if own <= 0 or listed <= 0:
        raise Failure(f"the top's figure of {target * 1e3:.3f} mW leaves nothing for its own cells")
    scale = own / listed
    cells = {name: watts * scale for name, watts in cells.items()}
    budget = {"top_mw": target * 1e3, "tiles_in_top_figure_mw": in_figure * 1e3,
              "macros_mw": sum(macros.values()) * 1e3, "macro_count": len(macros), "top_cells_mw": own * 1e3,
              "top_cells_listed_mw": listed * 1e3, "top_cell_scale": scale,
              "macros": {name: {"cell": cell, "power_run_mw": watts * 1e3, "added_mw": macro_mw[cell]}
                         for name, (cell, watts) in rows.items() if name in macros}}
    return tiles, macros, cells, budget


def run_solver(arguments, job, log_path):
    command = [arguments.openroad, "-python", "-exit", "-no_splash", "-threads", str(arguments.threads),
               str(ROOT / "scripts" / "flat_ir_build.py"), str(job)]
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=arguments.out,
                                     timeout=arguments.timeout)
        except FileNotFoundError:
            raise Failure(f"cannot start {arguments.openroad}")
        except subprocess.TimeoutExpired:
            raise Failure(f"the flat solve ran past {arguments.timeout} s")
    seconds = time.time() - started
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    text = log_path.read_text(errors="replace")
    if process.returncode != 0 or "flat_ir_build: done" not in text:
        failed = [line for line in text.splitlines() if "FAIL" in line or "ERROR" in line or "Error" in line]
        raise Failure(f"the flat solve stopped (exit {process.returncode}): "
                      f"{failed[-1] if failed else 'see ' + str(log_path)}")
    return text, seconds, peak_gb


def read_solver_log(text, scales, given):
    """Connectivity and the psm reports, in the order of the solves."""
    problems = [line for line in text.splitlines()
                if re.search(r"PSM-00(38|39|42|69)|\[ERROR|Unconnected", line)]
    if problems:
        raise Failure(f"{len(problems)} connectivity messages from psm, first: {problems[0].strip()}")
    for net in SUPPLIES:
        count = len(re.findall(rf"PSM-0040\] All shapes on net {net} are connected", text))
        if count < 1 + len(scales):
            raise Failure(f"psm did not report every shape of {net} connected ({count} times)")
    reports = re.findall(r"Net\s+:\s+(\w+).*?Total power\s+:\s+(\S+) W.*?Worstcase IR drop:\s+(\S+) V",
                         text, re.S)
    if len(reports) != 2 * len(scales):
        raise Failure(f"{len(reports)} psm reports in the log, expected {2 * len(scales)}")
    solved = []
    for (net, total, drop), (scale, expected_net) in zip(reports, [(s, n) for s in scales for n in SUPPLIES]):
        total = float(total)
        if net != expected_net:
            raise Failure(f"psm report for {net} where {expected_net} was expected")
        if abs(total - given * scale) > POWER_TOLERANCE * given * scale:
            raise Failure(f"psm took {total * 1e3:.2f} mW on {net} at {scale:.2f} times, "
                          f"but {given * scale * 1e3:.2f} mW were given: some instances are not on the grid")
        solved.append({"scale": scale, "net": net, "psm_total_w": total, "psm_worst_v": float(drop)})
    return solved


def summed_map(arguments, tiles, outlines, volts):
    """Top's drop at each tile (sign-off run) plus the tile's own worst drop."""
    summed = {}
    tile_own = {}
    for net in SUPPLIES:
        rows = read_voltages(arguments.tile_signoff / "ir" / f"{net}.voltage.csv")
        tile_own[net] = worst(rows, net, volts)
    top_rows = {net: read_voltages(arguments.top_signoff / "ir" / f"{net}.voltage.csv") for net in SUPPLIES}
    for tile in tiles:
        x0, y0, x1, y1 = outlines[tile]
        summed[tile] = {}
        for net in SUPPLIES:
            inside = [row for row in top_rows[net]
                      if plain(row[0]) == tile or (x0 <= row[2] <= x1 and y0 <= row[3] <= y1)]
            if not inside:
                raise Failure(f"the top's sign-off {net} voltages have no node at {tile}")
            top_drop = worst(inside, net, volts)[0]
            summed[tile][net] = {"top_pct": top_drop, "tile_pct": tile_own[net][0],
                                 "sum_pct": top_drop + tile_own[net][0]}
    return summed, tile_own


def flat_map(arguments, tiles, outlines, scales, volts, cells_per_tile):
    flat = {}
    top_own = {}
    for scale in scales:
        folder = arguments.out / f"x{scale:.2f}"
        flat[scale] = {tile: {} for tile in tiles}
        top_own[scale] = {}
        for net in SUPPLIES:
            rows = read_voltages(folder / f"{net}.voltage.csv")
            groups = {tile: [] for tile in tiles}
            own = []
            for row in rows:
                head = plain(row[0]).split("/", 1)[0]
                (groups[head] if head in groups else own).append(row)
            for tile in tiles:
                if len(groups[tile]) != cells_per_tile:
                    raise Failure(f"{folder / (net + '.voltage.csv')} has {len(groups[tile])} cells of {tile}, "
                                  f"the tile has {cells_per_tile}")
                drop, cell, x, y = worst(groups[tile], net, volts)
                x0, y0, x1, y1 = outlines[tile]
                flat[scale][tile][net] = {"pct": drop, "cell": cell, "x": x, "y": y, "y_in_tile": y - y0,
                                          "half": "south" if y - y0 < (y1 - y0) / 2 else "north"}
            top_own[scale][net] = worst(own, net, volts)
    return flat, top_own


def south_share(rows, tile, outline, powers):
    """Share of one tile's power drawn by cells in its south half."""
    middle = (outline[1] + outline[3]) / 2
    total = south = 0.0
    for instance, _, _, y, _ in rows:
        watts = powers.get(plain(instance), 0.0) if plain(instance).startswith(tile + "/") else 0.0
        total += watts
        south += watts if y < middle else 0.0
    return 100.0 * south / total if total > 0 else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-odb", type=pathlib.Path,
                        default=ROOT / "build/rxeq_top/results/asap7/rxeq_top/base/6_final.odb")
    parser.add_argument("--tile-odb", type=pathlib.Path,
                        default=ROOT / "build/rxeq_lane/results/asap7/rxeq_lane/eco/6_final.odb")
    parser.add_argument("--sources", type=pathlib.Path, default=ROOT / "flow/rxeq_top/bump_sources.toml")
    parser.add_argument("--tile-signoff", type=pathlib.Path, default=ROOT / "build/signoff/rxeq_lane")
    parser.add_argument("--top-signoff", type=pathlib.Path, default=ROOT / "build/signoff/rxeq_top")
    parser.add_argument("--limits", type=pathlib.Path, default=ROOT / "signoff/rxeq_top.limits.toml")
    parser.add_argument("--configuration", type=pathlib.Path, default=ROOT / "signoff/rxeq_top.toml")
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/flat_ir")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--scales", default="1.0,1.25")
    parser.add_argument("--limit-pct", type=float, default=float(os.environ.get("FLAT_IR_LIMIT_PCT", "3.0")),
                        help="limit per rail at --limit-scale times the power")
    parser.add_argument("--limit-scale", type=float, default=1.25)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--unmatched-pct", type=float, default=2.0,
                        help="share of the top's own cell power that may lack a cell in the database")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--layer-ohm-per-um", action="append", default=[], metavar="LAYER=OHM",
                        help="resistance per um of a layer the platform leaves without one")
    parser.add_argument("--write-db", action="store_true")
    parser.add_argument("--map-only", action="store_true", help="redo the map from the solve already in --out")
    arguments = parser.parse_args()

    try:
        scales = sorted({float(value) for value in arguments.scales.split(",")})
        arguments.layers = dict(EXTRACTION_OHM_PER_UM)
        for setting in arguments.layer_ohm_per_um:
            layer, value = setting.split("=")
            arguments.layers[layer] = float(value)
    except ValueError:
        print("flat_ir: FAIL: --scales or --layer-ohm-per-um is not readable")
        return 1
    try:
        return run(arguments, scales)
    except Failure as failure:
        print(f"flat_ir: FAIL: {failure}")
        return 1


def run(arguments, scales):
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    stale = ["map.csv", "map.txt", "result.json", "VDD.png", "ir_map.csv", "ir_map.rst", "ir_map_vdd.png",
             "ir_map_vss.png"]
    if not arguments.map_only:
        stale += ["solve.json", "solve.log", "build.json"] + [f"x{scale:.2f}" for scale in scales]
    for name in stale:
        path = arguments.out / name
        if path.is_dir() and not path.is_symlink():
            for item in path.iterdir():
                item.unlink()
            path.rmdir()
        else:
            path.unlink(missing_ok=True)

    # inputs
    need(arguments.top_odb, "top database")
    need(arguments.tile_odb, "tile database")
    sources = read_sources(arguments.sources)
    limits = tomllib.loads(need(arguments.limits, "top limits").read_text())
    macro_mw = dict(limits.get("power", {}).get("macro_mw", {}))
    if not macro_mw:
        raise Failure(f"{arguments.limits} gives no [power] macro_mw")
    configuration = tomllib.loads(need(arguments.configuration, "top configuration").read_text())
    macro_mw.update(configuration.get("power", {}).get("macro_mw", {}))
    lefs = [need(arguments.platform / "lef" / name, "cell LEF") for name in CELL_LEFS]
    for net in SUPPLIES:
        need(arguments.top_signoff / "ir" / f"{net}.voltage.csv", "top sign-off voltages")
        need(arguments.tile_signoff / "ir" / f"{net}.voltage.csv", "tile sign-off voltages")

    # powers
    tiles, macros, top_cells, budget = top_powers(arguments, macro_mw)
    if len(tiles) != arguments.tiles:
        raise Failure(f"the top's power lists {len(tiles)} tiles, expected {arguments.tiles}")
    strict, tile_budget = tile_powers(arguments, tiles)
    strict.update(macros)
    budget.update(tile_budget)
    given = sum(strict.values()) + sum(top_cells.values())
    budget["flat_mw"] = given * 1e3
    (arguments.out / "powers.json").write_text(json.dumps({
        "strict": strict, "top_cells": top_cells, "top_unmatched_limit": arguments.unmatched_pct / 100}) + "\n")
    print(f"flat_ir: {given * 1e3:.2f} mW at 1.0 times: {len(tiles)} tiles at {budget['tile_mw']:.2f} mW, "
          f"top's cells {budget['top_cells_mw']:.2f} mW, {budget['macro_count']} SRAMs {budget['macros_mw']:.2f} mW")

    job = arguments.out / "job.json"
    job.write_text(json.dumps({
        "top_odb": str(arguments.top_odb.resolve()), "tile_odb": str(arguments.tile_odb.resolve()),
        "cell_lefs": [str(lef) for lef in lefs], "tile_master": TILE_MASTER, "tile_count": arguments.tiles,
        "layer_ohm_per_um": arguments.layers, "sources": sources, "volts": arguments.volts,
        "powers": str(arguments.out / "powers.json"), "scales": scales, "out": str(arguments.out),
        "write_db": arguments.write_db}, indent=1) + "\n")

    if arguments.map_only:
        record = json.loads(need(arguments.out / "solve.json", "earlier solve").read_text())
        seconds, peak_gb = record["seconds"], record["peak_gb"]
        text = need(arguments.out / "solve.log", "earlier solver log").read_text(errors="replace")
    else:
        text, seconds, peak_gb = run_solver(arguments, job, arguments.out / "solve.log")
        (arguments.out / "solve.json").write_text(json.dumps({"seconds": seconds, "peak_gb": peak_gb}) + "\n")
    solved = read_solver_log(text, scales, given)
    build = json.loads(need(arguments.out / "build.json", "solver summary").read_text())
    outlines = {tile: build["tiles"][tile]["outline_um"] for tile in tiles}
    cells_per_tile = {build["tiles"][tile]["cells"] for tile in tiles}
    if len(cells_per_tile) != 1:
        raise Failure(f"the tiles got different cell counts: {sorted(cells_per_tile)}")
    cells_per_tile = cells_per_tile.pop()

    flat, top_own = flat_map(arguments, tiles, outlines, scales, arguments.volts, cells_per_tile)
    summed, tile_own = summed_map(arguments, tiles, outlines, arguments.volts)
    vdd_rows = read_voltages(arguments.out / f"x{scales[0]:.2f}" / "VDD.voltage.csv")
    shares = {tile: south_share(vdd_rows, tile, outlines[tile], strict) for tile in tiles}
    if "die_um" not in build:
        raise Failure("the solver summary has no die size")

    # map
    failures = []
    rows = []
    for scale in scales:
        limit = arguments.limit_pct * scale / arguments.limit_scale
        for tile in tiles:
            for net in SUPPLIES:
                entry = flat[scale][tile][net]
                base = summed[tile][net]
                summed_pct = base["sum_pct"] * scale
                rows.append({
                    "scale": f"{scale:.2f}", "instance": tile, "net": net,
                    "flat_pct": f"{entry['pct']:.3f}",
                    "flat_less_tile_pct": f"{entry['pct'] - base['tile_pct'] * scale:.3f}",
                    "summed_pct": f"{summed_pct:.3f}",
                    "summed_top_pct": f"{base['top_pct'] * scale:.3f}",
                    "summed_tile_pct": f"{base['tile_pct'] * scale:.3f}",
                    "ratio": f"{entry['pct'] / summed_pct:.2f}" if summed_pct > 0 else "",
                    "limit_pct": f"{limit:.2f}", "worst_cell": entry["cell"],
                    "x_um": f"{entry['x']:.3f}", "y_um": f"{entry['y']:.3f}",
                    "y_in_tile_um": f"{entry['y_in_tile']:.3f}", "half": entry["half"]})
                if entry["pct"] > limit:
                    failures.append(f"{tile} {net} at {scale:.2f} times: {entry['pct']:.3f}% over {limit:.2f}%")
        for net in SUPPLIES:
            drop, cell, x, y = top_own[scale][net]
            if drop > limit:
                failures.append(f"top's own cells {net} at {scale:.2f} times: {drop:.3f}% at {cell}, "
                                f"over {limit:.2f}%")

    with open(arguments.out / "map.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    lines = [f"flat static IR drop, % of {arguments.volts} V, feed points of {arguments.sources.name}",
             f"power at 1.0 times: {given * 1e3:.2f} mW; solve {seconds:.0f} s, peak memory {peak_gb:.1f} GB", ""]
    header = f"{'scale':>5}  {'instance':<8} {'net':<3} {'flat':>6} {'top':>6} {'summed':>6} {'ratio':>5} " \
             f"{'limit':>5}  {'half':<5} {'y_um':>7}  worst cell"
    lines += [header, "-" * len(header)]
    for row in rows:
        lines.append(f"{row['scale']:>5}  {row['instance']:<8} {row['net']:<3} {row['flat_pct']:>6} "
                     f"{row['flat_less_tile_pct']:>6} {row['summed_pct']:>6} {row['ratio']:>5} "
                     f"{row['limit_pct']:>5}  {row['half']:<5} {row['y_in_tile_um']:>7}  {row['worst_cell']}")
    lines.append("")
    for scale in scales:
        for net in SUPPLIES:
            drop, cell, x, y = top_own[scale][net]
            lines.append(f"top's own cells, {net} at {scale:.2f} times: {drop:.3f}% at {cell} ({x:.2f}, {y:.2f})")
    for net in SUPPLIES:
        drop, cell, x, y = tile_own[net]
        lines.append(f"tile alone (sign-off), {net}: {drop:.3f}% at {cell} (y {y:.2f} um)")
    lines.append(f"south half's share of each tile's power: {min(shares.values()):.1f} to {max(shares.values()):.1f}%")
    lines += ["", "top is the flat drop less the tile's own; summed is the top's sign-off drop at the tile "
                  "plus the tile's own, times the scale."]
    lines += [f"FAIL: {failure}" for failure in failures] or ["PASS"]
    text = "\n".join(lines) + "\n"
    (arguments.out / "map.txt").write_text(text)
    print(text, end="")

    result = {"volts": arguments.volts, "scales": scales, "limit_pct": arguments.limit_pct,
              "limit_scale": arguments.limit_scale, "budget": budget, "solved": solved,
              "seconds": round(seconds, 1), "peak_gb": round(peak_gb, 2),
              "build": {key: build[key] for key in build if key != "tiles"}, "tiles": build["tiles"],
              "flat": {f"{scale:.2f}": flat[scale] for scale in scales},
              "top_own": {f"{scale:.2f}": top_own[scale] for scale in scales},
              "summed": summed, "tile_own": tile_own, "south_share_pct": shares, "failures": failures}
    (arguments.out / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
