#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import sys
import time

import klayout.db as kdb

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_GDS = ROOT / "build/rxeq_top/results/asap7/rxeq_top/eco/6_final.gds"

# ASAP7 layer numbers as read by the platform's KLayout DRC deck (asap7.lydrc: nwell, active, nselect),
# the same as the kit's asap7_TechLib.layermap (well, Active, Nselect drawing)
NWELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)

# tap cells of the kit's R, L, SL and SRAM libraries
TAP_CELL = re.compile(r"^TAPCELL_(WITH_FILLER_)?ASAP7_75t_(R|L|SL|SRAM)$")


class Failure(Exception):
    pass


def parse_box(text):
    try:
        x0, y0, x1, y1 = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"window '{text}' is not x0,y0,x1,y1 in um")
    if x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError(f"window '{text}' is empty")
    return kdb.DBox(x0, y0, x1, y1)


def read_layout(path, top_name):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"layout is missing or empty: {path}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"layout {path} cannot be read ({error})")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failure(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops)}), "
                          "name one with --top")
        top = tops[0]
    return layout, top


def layer(layout, number, name):
    index = layout.find_layer(*number)
    if index is None:
        raise Failure(f"the layout has no {name} layer {number[0]}/{number[1]}")
    return index


def tap_shapes(top, index, tap_cells):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(list(tap_cells))
    return kdb.Region(shapes)


def check(arguments):
    layout, top = read_layout(arguments.gds, arguments.top)
    nwell = layer(layout, NWELL, "n-well")
    active = layer(layout, ACTIVE, "active")
    nselect = layer(layout, NSELECT, "n-select")
    micron = layout.dbu
    print(f"layout {arguments.gds}, top cell {top.name}")

    # n-wells of the flattened layout
    wells = kdb.Region(top.begin_shapes_rec(nwell))
    shape_count = wells.count()
    wells.merge()
    if wells.is_empty():
        raise Failure(f"no n-well shapes on layer {NWELL[0]}/{NWELL[1]} under {top.name}")

    # tap instances at every depth, with the n-well contact that each master draws
    tap_cells = {cell.cell_index(): cell.name for cell in layout.each_cell() if TAP_CELL.match(cell.name)}
    if not tap_cells:
        raise Failure("the layout has no tap cell (TAPCELL_ASAP7_75t_* or TAPCELL_WITH_FILLER_ASAP7_75t_*)")
    for index, name in tap_cells.items():
        cell = layout.cell(index)
        own = (kdb.Region(cell.begin_shapes_rec(active)) & kdb.Region(cell.begin_shapes_rec(nselect))
               & kdb.Region(cell.begin_shapes_rec(nwell)))
        if own.is_empty():
            raise Failure(f"tap cell {name} has no n-well contact (active and n-select inside its n-well)")
    placed = collections.Counter()
    instances = top.begin_instances_rec()
    instances.targets = list(tap_cells)
    for _ in instances:
        placed[tap_cells[instances.inst_cell().cell_index()]] += 1
    taps = sum(placed.values())
    if taps == 0:
        raise Failure(f"no tap cell is placed under {top.name}")
    contacts = tap_shapes(top, active, tap_cells) & tap_shapes(top, nselect, tap_cells) & wells
    masters = ", ".join(f"{name} {count}" for name, count in sorted(placed.items()))
    print(f"tap cells: {taps} placed ({masters}), {contacts.count()} n-well contacts")

    # a region must overlap a tap contact, anywhere, to count as tapped
    scope = "layout"
    if arguments.box:
        window = kdb.Region(arguments.box.to_itype(micron))
        wells = wells.overlapping(window)
        box = arguments.box
        scope = f"window {box.left:g},{box.bottom:g},{box.right:g},{box.top:g} um"
        print(f"{scope}: {contacts.overlapping(window).count()} n-well contacts inside")
        if wells.is_empty():
            raise Failure(f"no n-well in the {scope}")
    untapped = wells.not_overlapping(contacts)
    regions = wells.count()
    print(f"n-well {NWELL[0]}/{NWELL[1]}: {shape_count} shapes, {regions} merged regions in the {scope}")

    for polygon in sorted(untapped.each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left)):
        extent = polygon.bbox().to_dtype(micron)
        print(f"untapped n-well at {extent.left:.3f},{extent.bottom:.3f} um, "
              f"{extent.width():.3f} x {extent.height():.3f} um, {polygon.area() * micron * micron:.4f} um2")
    return regions, untapped.count()


def main():
    parser = argparse.ArgumentParser(description="Every merged n-well must overlap a tap cell's n-well contact.")
    parser.add_argument("gds", nargs="?", default=DEFAULT_GDS)
    parser.add_argument("--top", help="top cell, if the layout has more than one")
    parser.add_argument("--box", type=parse_box, help="only the n-wells that overlap x0,y0,x1,y1 (um)")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        regions, untapped = check(arguments)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    seconds = time.monotonic() - start
    if untapped:
        print(f"FAIL: {untapped} of {regions} n-well regions reach no tap cell ({seconds:.1f} s)")
        return 1
    print(f"PASS: all {regions} n-well regions reach a tap cell ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
