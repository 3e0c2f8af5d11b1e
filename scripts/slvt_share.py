#!/usr/bin/env python3
"""SLVT share of the tile, of the top's own cells and of the whole hierarchy, from final netlists.

Only logic cells are counted: tap, filler, decap and tie cells are left out of
both counts, as are the macros. The flow writes its final netlists without
taps, fillers and decaps, so of these only the tie cells are ever seen there.
"""

import argparse
import collections
import pathlib
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}

# tokens of a structural netlist, with escaped identifiers kept whole
TOKENS = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|/\*|;|[^;\\/]+|/", re.S)
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
PIN = rf"\s*\.\s*{NAME}\s*\((?:\\\S+\s|[^()\\])*\)\s*"
PINS = re.compile(rf"(?:{PIN}(?:,{PIN})*)?\s*", re.S)


class Failure(Exception):
    pass


def statements(path):
    """Statements of a netlist as (line, text), comments removed."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"netlist is missing: {path}")
    try:
        text = path.read_text()
    except UnicodeDecodeError as error:
        raise Failure(f"{path} is not text ({error})")
    if not text.strip():
        raise Failure(f"netlist is empty: {path}")
    line = 1
    start = None
    parts = []
    for match in TOKENS.finditer(text):
        token = match.group(0)
        if token == "/*":
            raise Failure(f"{path}:{line}: comment is not closed")
        if token == ";":
            yield start or line, "".join(parts).strip()
            parts, start = [], None
        elif not token.startswith(("//", "/*")):
            if start is None and token.strip():
                start = line + token[:len(token) - len(token.lstrip())].count("\n")
            parts.append(token)
        else:
            parts.append(" ")
        line += token.count("\n")
    yield start or line, "".join(parts).strip()


def read_netlist(path, macros):
    """Module name, the counted logic cells, the SLVT ones among them, and what was left out."""
    module = None
    ended = False
    cells = slvt = 0
    left_out = collections.Counter()
    placed = collections.Counter()
    for line, statement in statements(path):
        while re.match(r"endmodule\b", statement):
            if module is None or ended:
                raise Failure(f"{path}:{line}: endmodule without a module")
            ended = True
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            if module is not None:
                raise Failure(f"{path}:{line}: a second module; the netlist must be flat")
            module = statement.split(None, 2)[1].split("(")[0]
            continue
        if module is None or ended:
            raise Failure(f"{path}:{line}: statement outside a module: {statement[:60]}")
        if keyword in DECLARATIONS:
            continue
        instance = INSTANCE.match(statement)
        if not instance or not PINS.fullmatch(instance.group(3)):
            raise Failure(f"{path}:{line}: cannot parse: {' '.join(statement.split())[:80]}")
        master = instance.group(1)
        if master in macros:
            placed[master] += 1
        elif not STANDARD_CELL.search(master):
            raise Failure(f"{path}:{line}: {master} is neither an ASAP7 standard cell nor a named macro")
        elif LEFT_OUT.match(master):
            left_out[master] += 1
        else:
            cells += 1
            slvt += bool(SLVT_CELL.search(master))
    if module is None:
        raise Failure(f"{path} holds no module")
    if not ended:
        raise Failure(f"{path}: module {module} has no endmodule")
    if cells == 0:
        raise Failure(f"{path} holds no logic cell")
    return module, cells, slvt, left_out, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist, with the tiles as blocks")
    parser.add_argument("--tile-master", default="rxeq_lane")
    parser.add_argument("--macro", action="append", default=["fakeram_256x128"],
                        help="a master other than the tile to leave out as a macro")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances the top must hold")
    parser.add_argument("--limit-pct", type=float, default=28.0)
    arguments = parser.parse_args()

    macros = set(arguments.macro) | {arguments.tile_master}
    try:
        tile_module, tile_cells, tile_slvt, tile_left, _ = read_netlist(arguments.tile, macros)
        top_module, top_cells, top_slvt, top_left, placed = read_netlist(arguments.top, macros)
        if tile_module != arguments.tile_master:
            raise Failure(f"the tile netlist holds module {tile_module}, not {arguments.tile_master}")
        if placed[arguments.tile_master] != arguments.tiles:
            raise Failure(f"{top_module} places {placed[arguments.tile_master]} {arguments.tile_master} tiles, "
                          f"not {arguments.tiles}")
    except (Failure, OSError) as failure:
        print(f"FAIL: {failure}")
        return 1

    tiles = arguments.tiles
    rows = [(tile_module, tile_cells, tile_slvt),
            (f"{top_module} own cells", top_cells, top_slvt),
            (f"{top_module} flat, {tiles} tiles", top_cells + tiles * tile_cells, top_slvt + tiles * tile_slvt)]
    print(f"{'level':<28} {'cells':>8} {'SLVT':>7} {'share':>7}")
    failures = []
    for name, cells, slvt in rows:
        share = 100.0 * slvt / cells
        verdict = "pass" if share <= arguments.limit_pct else "FAIL"
        print(f"{name:<28} {cells:>8} {slvt:>7} {share:>6.2f}%  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{name} {share:.2f}%")
    for module, left in ((tile_module, tile_left), (top_module, top_left)):
        if left:
            print(f"left out of {module}: " + ", ".join(f"{count} {master}" for master, count in sorted(left.items())))
    print("macros in " + top_module + ": " + ", ".join(f"{count} {master}" for master, count in sorted(placed.items())))

    if failures:
        print(f"FAIL: SLVT share over {arguments.limit_pct:g}% of logic cells: {'; '.join(failures)}")
        return 1
    print(f"PASS: SLVT share at most {arguments.limit_pct:g}% of logic cells at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
