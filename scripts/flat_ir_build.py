import json
import pathlib
import sys
import time

import odb
from openroad import Design, Tech

SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"flat_ir_build: FAIL: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"flat_ir_build: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


# odb's orientations as maps of (x, y)
ORIENTATIONS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


def moved_point(x, y, transform):
    x, y = ORIENTATIONS[transform.getOrient()](x, y)
    dx, dy = transform.getOffset()
    return x + dx, y + dy


def moved(rect, transform):
    x0, y0 = moved_point(rect[0], rect[1], transform)
    x1, y1 = moved_point(rect[2], rect[3], transform)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def via_boxes(via):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in via.getBoxes())


def copy_via(via, block, tech):
    """The top's via of the same name if it is the same array, else a new one."""
    existing = block.findVia(via.getName())
    if existing is not None and via_boxes(existing) == via_boxes(via):
        return existing

    name = f"flat_tile_{via.getName()}"
    created = block.findVia(name)
    if created is not None:
        return created
    created = odb.dbVia_create(block, name)
    if via.hasParams():
        source = via.getViaParams()
        params = odb.dbViaParams()
        params.setXCutSize(source.getXCutSize())
        params.setYCutSize(source.getYCutSize())
        params.setXCutSpacing(source.getXCutSpacing())
        params.setYCutSpacing(source.getYCutSpacing())
        params.setXBottomEnclosure(source.getXBottomEnclosure())
        params.setYBottomEnclosure(source.getYBottomEnclosure())
        params.setXTopEnclosure(source.getXTopEnclosure())
        params.setYTopEnclosure(source.getYTopEnclosure())
        params.setNumCutRows(source.getNumCutRows())
        params.setNumCutCols(source.getNumCutCols())
        params.setXOrigin(source.getXOrigin())
        params.setYOrigin(source.getYOrigin())
        params.setXTopOffset(source.getXTopOffset())
        params.setYTopOffset(source.getYTopOffset())
        params.setXBottomOffset(source.getXBottomOffset())
        params.setYBottomOffset(source.getYBottomOffset())
        params.setBottomLayer(tech.findLayer(source.getBottomLayer().getName()))
        params.setCutLayer(tech.findLayer(source.getCutLayer().getName()))
        params.setTopLayer(tech.findLayer(source.getTopLayer().getName()))
        created.setViaParams(params)
    else:
        for box in via.getBoxes():
            odb.dbBox_create(created, tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if via_boxes(created) != via_boxes(via):
        fail(f"the copy of via {via.getName()} differs from the tile's")
    return created


def main():
    job = json.loads(pathlib.Path(sys.argv[1]).read_text())
    out = pathlib.Path(job["out"])
    started = time.time()

    tech = Tech()
    design = Design(tech)
    design.readDb(job["top_odb"])
    db = design.getDb()
    block = db.getChip().getBlock()
    top_tech = db.getTech()
    units = block.getDbUnitsPerMicron()

    tile_db = odb.dbDatabase.create()
    odb.read_db(tile_db, job["tile_odb"])
    tile = tile_db.getChip().getBlock()
    if tile.getDbUnitsPerMicron() != units:
        fail("the tile and the top have different database units")

    nets = {name: block.findNet(name) for name in SUPPLIES}
    tile_nets = {name: tile.findNet(name) for name in SUPPLIES}
    for name in SUPPLIES:
        if nets[name] is None or tile_nets[name] is None:
            fail(f"net {name} is missing in the top or the tile")
    die = block.getDieArea()
    summary = {"tiles": {}, "die_um": [die.dx() / units, die.dy() / units]}

    # feed points
    sources = {}
    for name in SUPPLIES:
        points = job["sources"][name]
        if not points:
            fail(f"no feed points for {name}")
        shapes = {}
        for swire in nets[name].getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    shapes.setdefault(box.getTechLayer().getName(), []).append(rect_of(box))
        lines = []
        for layer, x, y in points:
            point = (int(round(x * units)), int(round(y * units)))
            under = [rect for rect in shapes.get(layer, []) if overlaps(rect, point + point)]
            if not under:
                fail(f"{name} feed point ({x}, {y}) is on no {name} shape on {layer}")
            size = min(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in under) / units
            lines.append(f"{x:.4f}, {y:.4f}, {size:.4f}, {job['volts'] if name == 'VDD' else 0.0}")
        sources[name] = out / f"{name}.vsrc"
        sources[name].write_text("\n".join(lines) + "\n")
    summary["feed_points"] = {name: len(job["sources"][name]) for name in SUPPLIES}

    # missing cell libraries
    have = {lib.getName() for lib in db.getLibs()}
    for lef in job["cell_lefs"]:
        if pathlib.Path(lef).stem not in have:
            design.evalTclString(f"read_lef -library {{{lef}}}")
    masters = {}
    for inst in tile.getInsts():
        name = inst.getMaster().getName()
        if name not in masters:
            masters[name] = db.findMaster(name)
            if masters[name] is None:
                fail(f"no LEF gives the tile's cell {name}")

    tile_master = job["tile_master"]
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == tile_master),
                   key=lambda inst: inst.getName())
    if len(tiles) != job["tile_count"]:
        fail(f"{len(tiles)} instances of {tile_master} in the top, expected {job['tile_count']}")
    tile_names = {instance.getName() for instance in tiles}

    # the tile's pins, to check the copied straps against
    pin_boxes = {}
    for name in SUPPLIES:
        mterm = db.findMaster(tile_master).findMTerm(name)
        pin_boxes[name] = [(box.getTechLayer().getName(), rect_of(box))
                           for pin in mterm.getMPins() for box in pin.getGeometry()]
        if not pin_boxes[name]:
            fail(f"the tile's abstract has no {name} pin shapes")

    vias = {}
    for instance in tiles:
        prefix = instance.getName() + "/"
        transform = instance.getTransform()
        outline = rect_of(instance.getBBox())
        counts = {"cells": 0, "supply_pins": 0, "pins_left_open": 0, "shapes": 0, "vias": 0}

        # cells
        for cell in tile.getInsts():
            copy = odb.dbInst_create(block, masters[cell.getMaster().getName()], prefix + cell.getName())
            if copy is None:
                fail(f"could not create {prefix + cell.getName()}")
            placed = cell.getTransform()
            placed.concat(transform)
            copy.setTransform(placed)
            copy.setPlacementStatus("FIRM")
            if rect_of(copy.getBBox()) != moved(rect_of(cell.getBBox()), transform):
                fail(f"{copy.getName()} did not land where the tile's transform puts it")
            counts["cells"] += 1
            for iterm in cell.getITerms():
                kind = iterm.getSigType()
                if kind not in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if net is None or net.getName() not in nets:
                    counts["pins_left_open"] += 1
                    continue
                copy.findITerm(iterm.getMTerm().getName()).connect(nets[net.getName()])
                counts["supply_pins"] += 1

        # rails, straps and vias
        for name in SUPPLIES:
            for swire in tile_nets[name].getSWires():
                wire = odb.dbSWire_create(nets[name], "ROUTED")
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getBlockVia()
                        if via is None:
                            target = top_tech.findVia(box.getTechVia().getName())
                            if target is None:
                                fail(f"the top's technology has no via {box.getTechVia().getName()}")
                        else:
                            if via.getName() not in vias:
                                vias[via.getName()] = copy_via(via, block, top_tech)
                            target = vias[via.getName()]
                        x, y = moved_point(*box.getViaXY(), transform)
                        made = odb.dbSBox_create(wire, target, x, y, box.getWireShapeType())
                        if rect_of(made) != moved(rect_of(box), transform):
                            fail(f"a via of {name} in {instance.getName()} changed shape in the copy "
                                 f"(orientation {instance.getOrient()})")
                        counts["vias"] += 1
                    else:
                        rect = moved(rect_of(box), transform)
                        odb.dbSBox_create(wire, top_tech.findLayer(box.getTechLayer().getName()), *rect,
                                          box.getWireShapeType())
                        counts["shapes"] += 1

        # every pin shape of the abstract must be covered by a copied strap
        for name in SUPPLIES:
            straps = [rect_of(box) for swire in nets[name].getSWires() for box in swire.getWires()
                      if not box.isVia() and box.getTechLayer().getName() == pin_boxes[name][0][0]
                      and overlaps(rect_of(box), outline)]
            for layer, pin in pin_boxes[name]:
                shape = moved(pin, transform)
                if not any(contains(strap, shape) for strap in straps):
                    fail(f"{instance.getName()}: {name} pin shape on {layer} at "
                         f"({shape[0] / units:.3f}, {shape[1] / units:.3f}) has no copied strap under it")

        # the top's vias that land on the tile's pins
        landing = 0
        for name in SUPPLIES:
            layer = pin_boxes[name][0][0]
            for swire in nets[name].getSWires():
                for box in swire.getWires():
                    if not box.isVia() or not overlaps(rect_of(box), outline):
                        continue
                    target = box.getBlockVia() or box.getTechVia()
                    if target.getName().startswith("flat_tile_"):
                        continue
                    bottom = target.getBottomLayer()
                    if bottom is not None and bottom.getName() == layer:
                        landing += 1
        counts["top_vias_on_pins"] = landing
        if counts["pins_left_open"]:
            fail(f"{counts['pins_left_open']} supply pins of the tile's cells are on no supply net")
        if landing == 0:
            fail(f"no via of the top lands on the pins of {instance.getName()}")

        summary["tiles"][instance.getName()] = {
            "outline_um": [value / units for value in outline],
            "orient": str(instance.getOrient()), **counts}
        note(f"{instance.getName()}: {counts['cells']} cells, {counts['supply_pins']} supply pins, "
             f"{counts['shapes']} shapes, {counts['vias']} vias, {landing} top vias on its pins")

    for instance in tiles:
        odb.dbInst_destroy(instance)

    # layer resistance
    # The platform leaves M8 and M9 without resistance. They get the extraction
    # rules' resistance per length times the layer's minimum width, which is what
    # set_layer_rc would store; set_layer_rc itself needs Liberty units, and
    # Liberty would let psm add OpenSTA's own power on top of the given powers.
    for layer_name, ohm_per_um in job["layer_ohm_per_um"].items():
        layer = top_tech.findLayer(layer_name)
        layer.setResistance(ohm_per_um * layer.getWidth() / units)
    resistance = {}
    for layer in top_tech.getLayers():
        if layer.getType() in ("ROUTING", "CUT") and layer.getName() != "Pad":
            resistance[layer.getName()] = layer.getResistance()
            if layer.getRoutingLevel() >= 1 and layer.getResistance() <= 0:
                fail(f"layer {layer.getName()} has no resistance")
    summary["resistance"] = resistance
    note("resistance (ohm/sq, ohm a cut): " + ", ".join(f"{k} {v:.4g}" for k, v in resistance.items()))

    # powers
    # Tile cells and macros must all be found. The top's own cells come from
    # the sign-off's power run, whose layout may be older than this database,
    # so a few of its buffers can be missing; the rest are scaled up to keep
    # the top's total.
    job_powers = json.loads(pathlib.Path(job["powers"]).read_text())
    by_name = {}
    for inst in block.getInsts():
        key = plain(inst.getName())
        if key in by_name:
            fail(f"two instances read as {key}")
        by_name[key] = inst
    missing = [name for name, watts in job_powers["strict"].items() if watts > 0 and name not in by_name]
    if missing:
        fail(f"{len(missing)} instances with power are not in the flat database, first {missing[0]}")
    powers = dict(job_powers["strict"])
    top_cells = job_powers["top_cells"]
    found = sum(watts for name, watts in top_cells.items() if name in by_name)
    total = sum(top_cells.values())
    lost = [name for name, watts in top_cells.items() if name not in by_name and watts > 0]
    if found <= 0 or (total - found) > job_powers["top_unmatched_limit"] * total:
        fail(f"{len(lost)} of the top's cells with power ({(total - found) * 1e3:.4f} mW of "
             f"{total * 1e3:.4f}) are not in the database")
    powers.update({name: watts * total / found for name, watts in top_cells.items() if name in by_name})
    unpowered = [name for name in by_name if name not in powers and name.split("/", 1)[0] not in tile_names]
    summary["top_cells_unmatched"] = {"count": len(lost), "mw": (total - found) * 1e3,
                                      "first": sorted(lost)[:5]}
    summary["instances_without_power"] = len(unpowered)
    note(f"top's cells: {len(lost)} listed with power are not in the database ({(total - found) * 1e3:.4f} mW, "
         f"spread over the others); {len(unpowered)} instances of the top have no power listed")
    summary["instances"] = len(by_name)
    summary["build_seconds"] = round(time.time() - started, 1)
    note(f"flat database: {len(by_name)} instances, built in {summary['build_seconds']} s")

    if job.get("write_db"):
        design.writeDb(str(out / "flat.odb"))

    pdnsim = design.getPDNSim()
    design.evalTclString(f"set_pdnsim_net_voltage -net VDD -voltage {job['volts']}")
    design.evalTclString("set_pdnsim_net_voltage -net VSS -voltage 0")

    for name in SUPPLIES:
        checked = design.evalTclString(
            f"check_power_grid -net {name} -error_file {{{out / (name + '.connectivity.rpt')}}}")
        if checked.strip() != "1":
            fail(f"check_power_grid {name} found the grid open")

    summary["solves"] = []
    for scale in job["scales"]:
        folder = out / f"x{scale:.2f}"
        folder.mkdir(exist_ok=True)
        total = 0.0
        for name, watts in powers.items():
            if name in by_name:
                pdnsim.setInstPower(by_name[name], None, watts * scale)
                total += watts * scale
        for name in SUPPLIES:
            begun = time.time()
            design.evalTclString(
                f"analyze_power_grid -net {name} -vsrc {{{sources[name]}}} "
                f"-voltage_file {{{folder / (name + '.voltage.csv')}}} "
                f"-error_file {{{folder / (name + '.error.rpt')}}}")
            seconds = round(time.time() - begun, 1)
            summary["solves"].append({"scale": scale, "net": name, "seconds": seconds, "given_w": total})
            note(f"solved {name} at {scale:.2f} times in {seconds} s, {total * 1e3:.3f} mW given")

    summary["seconds"] = round(time.time() - started, 1)
    (out / "build.json").write_text(json.dumps(summary, indent=1) + "\n")
    note("done")


main()
