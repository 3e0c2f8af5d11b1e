#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
import tomllib

# The outline is sized for the routed tile at the target. The placed tile
# lacks the clock tree, hold and repair cells, which took 2.3 points at RTL
# freeze, so it must lie below the target by at most PLACED_SHORTFALL. The
# routed tile, taps included, must be within ROUTED_TOLERANCE of it.
PLACED_SHORTFALL = 5.0
ROUTED_TOLERANCE = 1.0
CHAIN_SPREAD = 8
REGION_LIMIT = 62.0
ASPECT_TOLERANCE = 0.25
WIDTH_STEP = 0.432
HEIGHT_STEP = 2.16
SOUTH_PORTS = re.compile(r"^(phy_data|phy_mon|phy_phase|phy_mon_phase)\[\d+\]$|^(clk_lane|rst_lane_n)$")
PIN_LAYERS = {"M3", "M5"}
TRACK_PITCH = {"M3": 0.036, "M5": 0.048}
PIN_HALF_WIDTH = {"M3": 0.009, "M5": 0.012}
WIDE_METAL_SPACING = 0.072
LANE_CHAINS = (0, 1, 2, 3)
CORE_CHAINS = (4,)


def read_config(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def on_step(value, step):
    return abs(value / step - round(value / step)) < 1e-3


def check(report, settings, limits):
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    # outline
    target = 100.0 * float(settings["LANE_UTILIZATION"])
    utilization = report["utilization_pct"]
    expect(target - PLACED_SHORTFALL <= utilization <= target,
           f"placed utilization {utilization:.1f}% is outside {target - PLACED_SHORTFALL:g} to {target:g}%")
    x0, y0, x1, y1 = report["core_um"]
    width, height = x1 - x0, y1 - y0
    core_area = float(settings["LANE_OUTLINE_AREA"]) / float(settings["LANE_UTILIZATION"])
    rule_height = float(settings["LANE_CORE_HEIGHT"])
    rule_width = WIDTH_STEP * math.ceil(core_area / rule_height / WIDTH_STEP - 1e-9)
    expect(abs(width - rule_width) < 1e-3 and abs(height - rule_height) < 1e-3,
           f"core {width:.3f} x {height:.3f} um is not the outline's {rule_width:.3f} x {rule_height:.3f} um")
    aspect = float(settings["LANE_ASPECT"])
    expect(abs(height / width - aspect) <= ASPECT_TOLERANCE,
           f"core {width:.3f} x {height:.3f} um is not {aspect:g} times as tall as wide")
    expect(on_step(width, WIDTH_STEP), f"core width {width:.3f} um is off the {WIDTH_STEP} um grid")
    expect(on_step(height, HEIGHT_STEP), f"core height {height:.3f} um is off the {HEIGHT_STEP} um grid")

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    expect(settings.get("MAX_ROUTING_LAYER") == top_layer,
           f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    expect(report["max_routing_layer"] == top_layer,
           f"the placed run routes to {report['max_routing_layer']}, the limit is {top_layer}")

    # pins
    signal_pins = [pin for pin in report["pins"] if pin["type"] not in ("POWER", "GROUND")]
    supply_pins = [pin for pin in report["pins"] if pin["type"] in ("POWER", "GROUND")]
    expect(signal_pins, "no signal pins")
    for pin in signal_pins:
        edge = "south" if SOUTH_PORTS.match(pin["name"]) else "north"
        expect(pin["edge"] == edge, f"{pin['name']} is on the {pin['edge']} edge, not the {edge}")
        expect(pin["layer"] in PIN_LAYERS, f"{pin['name']} is on {pin['layer']}, not on M3 or M5")
    # pins beside the M5 straps and beside each other
    strap_width, strap_spacing, strap_pitch, strap_offset = (float(value) for value in settings["LANE_M5_STRAPS"].split())
    columns = []
    x = x0 + strap_offset
    while x < x1:
        columns.append((x - strap_width / 2, x + 1.5 * strap_width + strap_spacing))
        x += strap_pitch
    for pin in signal_pins:
        if pin["layer"] != "M5":
            continue
        for west, east in columns:
            gap = max(west - pin["x"], pin["x"] - east) - PIN_HALF_WIDTH["M5"]
            expect(gap >= WIDE_METAL_SPACING - 1e-4,
                   f"{pin['name']} is {gap:.3f} um from an M5 strap, under the {WIDE_METAL_SPACING} um spacing")
    for edge in ("south", "north"):
        for layer in PIN_LAYERS:
            places = sorted((pin["x"], pin["name"]) for pin in signal_pins if pin["edge"] == edge and pin["layer"] == layer)
            for (here, name), (there, other) in zip(places, places[1:]):
                expect(there - here >= 2 * TRACK_PITCH[layer] - 1e-4,
                       f"{name} and {other} on {layer} leave no free track between them")
    for clock, edge in (("clk_lane", "south"), ("clk_core", "north")):
        found = [pin for pin in signal_pins if pin["name"] == clock]
        expect(len(found) == 1, f"{clock} has {len(found)} pins")
        if found:
            offset = abs(found[0]["x"] - report["die_um"][0] / 2)
            expect(clock != "clk_lane" or offset <= width / 4,
                   f"clk_lane is {offset:.1f} um from the middle of the south edge")
    expect(report["unconnected_supply"] == 0, f"{report['unconnected_supply']} cell supply pins are on no net")
    supply_nets = {pin["name"] for pin in supply_pins}
    expect(supply_nets >= {"VDD", "VSS"}, f"supply pins only for {sorted(supply_nets)}")
    for pin in supply_pins:
        expect(pin["layer"] == supply_layer, f"supply pin of {pin['name']} on {pin['layer']}, not {supply_layer}")

    # scan chains
    chains = {chain["port"]: chain for chain in report["chains"]}
    expect(sorted(chains) == sorted(LANE_CHAINS + CORE_CHAINS), f"chains {sorted(chains)}, not 0 to 4")
    placed = {}
    for port, chain in chains.items():
        expect(not chain["error"], f"chain {port}: {chain['error']}")
        expect(chain["flops"], f"chain {port} is empty")
        clock = "clk_lane" if port in LANE_CHAINS else "clk_core"
        others = sorted(set(chain["clocks"]) - {clock})
        expect(not others, f"chain {port} leaves {clock} for {others}")
        for flop in chain["flops"]:
            placed[flop] = placed.get(flop, 0) + 1
        first_stages = set(report.get("sync_first_stages", []))
        if chain["flops"]:
            expect(chain["flops"][-1] not in first_stages,
                   f"chain {port} ends on the synchronizer first stage {chain['flops'][-1]}")
        for here, after in zip(chain["flops"], chain["flops"][1:]):
            if here in first_stages:
                expect(after.rsplit("/", 1)[0] == here.rsplit("/", 1)[0],
                       f"chain {port} takes the synchronizer first stage {here} to {after}")
    for flop in report["scan_flops"]:
        count = placed.get(flop, 0)
        expect(count == 1, f"scan flop {flop} is on {count} chains")
    strangers = sorted(set(placed) - set(report["scan_flops"]))
    expect(not strangers, f"chains hold {len(strangers)} cells that are not scan flops, e.g. {strangers[:3]}")
    lane_lengths = [len(chains[port]["flops"]) for port in LANE_CHAINS if port in chains]
    if lane_lengths:
        expect(max(lane_lengths) - min(lane_lengths) <= CHAIN_SPREAD,
               f"lane chains of {lane_lengths} flops are unbalanced")

    # round-trip fence
    fences = {region["name"]: region for region in report["regions"]}
    expect("lane_south" in fences, "no lane_south fence")
    if "lane_south" in fences:
        fence = fences["lane_south"]
        share = 100.0 * fence["member_area_um2"] / fence["region_area_um2"]
        expect(share <= REGION_LIMIT, f"round-trip cells fill {share:.1f}% of their fence, over {REGION_LIMIT}%")
        expect(fence["outside"] == 0, f"{fence['outside']} round-trip cells lie outside their fence")
        expect(fence["y_um"][0] <= y0 + 1e-3, "the fence does not start at the south edge of the core")
        expect(fence["y_um"][1] < y1, "the fence leaves no room north of it")
    return failures


def check_routed(path, settings):
    """Utilization of the routed tile, taps included, from its final report."""
    target = 100.0 * float(settings["LANE_UTILIZATION"])
    with open(path) as file:
        text = file.read()
    match = re.search(r"utilization with taps ([0-9.]+)%", text)
    if not match:
        raise ValueError(f"{path} gives no utilization with taps")
    utilization = float(match.group(1))
    # the report gives one decimal, so 59.0 against 58 is one point, not
    # 1.0000000000000142
    if round(abs(utilization - target), 6) > ROUTED_TOLERANCE:
        return [f"routed utilization {utilization:.1f}% is outside {target:g} +- {ROUTED_TOLERANCE:g}%"], utilization
    return [], utilization


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="lane_place.json, written from the placed database")
    parser.add_argument("--config", default="flow/rxeq_lane/config.mk")
    parser.add_argument("--limits", default="signoff/rxeq_lane.limits.toml")
    parser.add_argument("--routed", help="lane_6_final.rpt of the repaired, routed tile")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as file:
            report = json.load(file)
        settings = read_config(arguments.config)
        with open(arguments.limits, "rb") as file:
            limits = tomllib.load(file)
        failures = check(report, settings, limits)
        routed = None
        if arguments.routed:
            routed_failures, routed = check_routed(arguments.routed, settings)
            failures += routed_failures
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 2
    for failure in failures:
        print(f"FAIL {failure}")
    summary = (f"placed utilization {report['utilization_pct']:.1f}%, "
               + (f"routed {routed:.1f}%, " if routed is not None else "")
               + f"{len(report['pins'])} pins, "
               f"{len(report['chains'])} chains of {sum(len(chain['flops']) for chain in report['chains'])} flops")
    if failures:
        print(f"check_floorplan: {len(failures)} failed ({summary})")
        return 1
    print(f"check_floorplan: passed ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
