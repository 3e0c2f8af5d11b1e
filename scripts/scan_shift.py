#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist with the kit's cell models.

Every flop starts at X in Icarus, so the cycle in which a chain's output first
becomes known gives the chain's length as simulated.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import textwrap
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_MODELS = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
STAGES = ["3_place", "4_cts", "5_1_grt", "5_2_route", "5_route", "6_1_fill", "6_final"]
PERIOD_NS = 10
TAIL = 160
RUN_MAX = 12
TIMEOUT_S = 900
MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\(", re.M)


class CheckError(Exception):
    pass


def newest_database(results):
    found = []
    for variant in sorted(results.glob("*")):
        for rank, stage in enumerate(STAGES):
            path = variant / f"{stage}.odb"
            if path.is_file():
                found.append((path.stat().st_mtime, rank, path))
    if not found:
        raise CheckError(f"no stage database under {results}")
    return max(found)[2]


def run(command, log, cwd=None, env=None, timeout=TIMEOUT_S):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode:
        raise CheckError(f"{Path(command[0]).name} failed ({result.returncode}), see {log}")


def parse_chains(path):
    chains = {}
    counts = None
    unchained = []
    renamed = None
    top = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "chain" and len(fields) == 10:
            chains[int(fields[1])] = {
                "flops": int(fields[3]),
                "inversions": int(fields[5]),
                "clocks": [] if fields[7] == "-" else fields[7].split(","),
                "status": fields[9],
            }
        elif fields and fields[0] == "ends" and len(fields) == 6 and int(fields[1]) in chains:
            chains[int(fields[1])].update(first=fields[3], last=fields[5])
        elif fields and fields[0] == "counts" and len(fields) == 11:
            counts = {fields[i]: int(fields[i + 1]) for i in range(1, 11, 2)}
        elif fields and fields[0] == "unchained" and len(fields) == 2:
            unchained.append(fields[1])
        elif fields and fields[0] == "renamed" and len(fields) == 2:
            renamed = int(fields[1])
        elif fields and fields[0] == "top" and len(fields) == 2:
            top = fields[1]
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if counts is None or renamed is None or top is None or not chains:
        raise CheckError(f"{path}: incomplete chain file")
    return {"chains": chains, "counts": counts, "unchained": unchained, "renamed": renamed, "top": top}


def trace(args, work):
    """Netlist and chain file, written by openroad from a database or a netlist."""
    env = dict(os.environ)
    env.update(SCAN_NETLIST=str(work / "netlist.v"), SCAN_CHAINS=str(work / "chains.txt"))
    if args.source_netlist:
        lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
        lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
        env.update(SCAN_VERILOG=str(Path(args.source_netlist).resolve()), SCAN_TOP=args.top,
                   SCAN_LEFS=" ".join(str(lef) for lef in lefs))
        print(f"netlist  {args.source_netlist}")
    else:
        odb = Path(args.odb) if args.odb else newest_database(ROOT / "build" / args.top / "results/asap7" / args.top)
        env["SCAN_ODB"] = str(odb.resolve())
        print(f"database {odb}")
    blocks = []
    for master, folder in args.blocks:
        inner = parse_chains(folder / "chains.txt")
        pins = []
        for port, chain in sorted(inner["chains"].items()):
            if chain["status"] != "ok" or len(chain["clocks"]) != 1:
                raise CheckError(f"block {master} chain {port} is not whole ({chain['status']})")
            pins.append(f"{{scan_in[{port}]}} {{flops {chain['flops']} inversions {chain['inversions']} "
                        f"clock {chain['clocks'][0]}}}")
        blocks.append(f"{master} {{{' '.join(pins)}}}")
        print(f"block    {master} from {folder}")
    env["SCAN_BLOCKS"] = " ".join(blocks)
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(ROOT / "scripts/scan_shift.tcl")],
        work / "trace.log", env=env)
    return parse_chains(work / "chains.txt")


def modules_of(path):
    return {match.group(1): match.group(3) for match in MODULE.finditer(Path(path).read_text())}


def ports_of(body):
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", body, re.M):
        direction, high, low, name = declaration.groups()
        ports[name] = (direction, abs(int(high) - int(low)) + 1 if high is not None else None)
    return ports


def gates_of(modules, name, prefix=""):
    """Hierarchical paths of the clock gates under a module."""
    found = []
    for master, instance in INSTANCE.findall(modules.get(name, "")):
        if master.startswith("ICG"):
            found.append(prefix + instance.rstrip() + " ")
        elif master in modules:
            found += gates_of(modules, master, prefix + instance.rstrip() + (" ." if instance.startswith("\\") else "."))
    return found


def flatten_flavors(source, target):
    """The kit's models are RVT only, so LVT and SLVT cells take their RVT twins."""
    text = Path(source).read_text()
    Path(target).write_text(re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text))


def runs(generator, length):
    """Runs of random length hold most flops still in each cycle, which keeps
    the simulation quick."""
    pattern = []
    bit = generator.randint(0, 1)
    while len(pattern) < length:
        pattern += [bit] * generator.randint(1, RUN_MAX)
        bit ^= 1
    return pattern[:length]


def write_bench(path, top, ports, clocks, width, depth, gates):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        f"  parameter DEPTH = {depth};",
        "  reg shift_clock = 1'b0;",
        f"  reg [{len(clocks) - 1}:0] clock_enable = '0;",
        f"  reg [{width - 1}:0] scan_stimulus = '0;",
        f"  reg [{len(clocks) + width - 1}:0] steps [0:DEPTH-1];",
    ]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        declared = f"[{bits - 1}:0] " if bits else ""
        if direction == "output":
            lines.append(f"  wire {declared}{name};")
        elif name in clocks:
            lines.append(f"  wire {name} = shift_clock & clock_enable[{clocks.index(name)}];")
        elif name == "scan_in":
            lines.append(f"  wire {declared}{name} = scan_stimulus;")
        elif name == "scan_en":
            lines.append(f"  wire {name} = 1'b1;")
        elif re.match(r"rst\w*_n$", name):
            lines.append(f"  wire {declared}{name} = '1;")
        else:
            lines.append(f"  wire {declared}{name} = '0;")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines += [
        "",
        "  integer step;",
        "  integer count;",
        "  reg [1023:0] stimulus;",
        f"  reg [{max(len(gates) - 1, 0)}:0] enabled;",
        f"  reg [{max(len(gates) - 1, 0)}:0] tested = '0;",
        "  initial begin",
        '    if (!$value$plusargs("steps=%d", count) || !$value$plusargs("stimulus=%s", stimulus)) begin',
        '      $display("no steps or stimulus given");',
        "      $finish;",
        "    end",
        "    $readmemb(stimulus, steps, 0, count - 1);",
        "    for (step = 0; step < count; step = step + 1) begin",
        "      {clock_enable, scan_stimulus} = steps[step];",
        f"      #{PERIOD_NS // 2};",
    ]
    lines += [f"      enabled[{index}] = dut.{gate}.ENA === 1'b1;" for index, gate in enumerate(gates)]
    lines += ["      shift_clock = 1'b1;", "      #1;"]
    lines += [f"      if (dut.{gate}.CLK === 1'b1 && !enabled[{index}]) tested[{index}] = 1'b1;"
              for index, gate in enumerate(gates)]
    lines += [
        f"      #{PERIOD_NS // 2 - 2} $display(\"sample %0d %b\", step, scan_out);",
        "      #1 shift_clock = 1'b0;",
        "    end",
    ]
    lines += [f'    $display("gate {index} %b", tested[{index}]);' for index in range(len(gates))]
    lines += ['    $display("shift done");', "    $finish;", "  end", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def plan(chains, clocks, width, seed):
    """One phase for each clock, in which only that clock runs."""
    generator = random.Random(seed)
    phases = []
    for index, clock in enumerate(clocks):
        members = [port for port, chain in chains.items() if chain["clocks"] == [clock]]
        if not members:
            continue
        length = max(chains[port]["flops"] for port in members) + TAIL
        patterns = {port: runs(generator, length) for port in members}
        steps = []
        for cycle in range(length):
            stimulus = ["0"] * width
            for port in members:
                stimulus[width - 1 - port] = str(patterns[port][cycle])
            enable = ["0"] * len(clocks)
            enable[len(clocks) - 1 - index] = "1"
            steps.append("".join(enable) + "".join(stimulus))
        phases.append({"clock": clock, "length": length, "patterns": patterns, "steps": steps})
    return phases


def simulate(work, phases, jobs):
    """Phases share out among the jobs, each from an all-X start."""
    groups = [[] for _ in range(max(1, min(jobs, len(phases))))]
    for phase in sorted(phases, key=lambda phase: -phase["length"]):
        min(groups, key=lambda group: sum(member["length"] for member in group)).append(phase)

    def one(index):
        steps = [step for phase in groups[index] for step in phase["steps"]]
        (work / f"steps_{index}.mem").write_text("\n".join(steps) + "\n")
        log = work / f"sim_{index}.log"
        run(["vvp", "-n", "bench.vvp", f"+steps={len(steps)}", f"+stimulus=steps_{index}.mem"], log, cwd=work)
        samples = {}
        gates = {}
        finished = False
        for line in log.read_text().splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] == "sample":
                samples[int(fields[1])] = fields[2]
            elif len(fields) == 3 and fields[0] == "gate":
                gates[int(fields[1])] = fields[2]
            elif line.strip() == "shift done":
                finished = True
        if not finished or len(samples) != len(steps):
            raise CheckError(f"simulation {index} ended after {len(samples)} of {len(steps)} cycles, see {log}")
        start = 0
        for phase in groups[index]:
            phase["samples"] = [samples[start + cycle] for cycle in range(phase["length"])]
            start += phase["length"]
        return gates

    with ThreadPoolExecutor(len(groups)) as pool:
        return list(pool.map(one, range(len(groups))))


def block_pins(netlist, master):
    """Nets on the scan pins of every instance of a block, by instance and pin."""
    pins = {}
    text = Path(netlist).read_text()
    for match in re.finditer(rf"^\s*{re.escape(master)}\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.S | re.M):
        instance = match.group(1).strip().lstrip("\\")
        for pin in ("scan_in", "scan_out"):
            connection = re.search(rf"\.{pin}\(\s*(\{{[^}}]*\}}|\S+?)\s*\)", match.group(2))
            if connection is None:
                raise CheckError(f"{netlist}: {instance} has no {pin} connection")
            nets = re.findall(r"\\\S+|[^\s,{}]+", connection.group(1))
            for bit, net in enumerate(reversed(nets)):
                pins[(instance, f"{pin}[{bit}]")] = net
    return pins


def names(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def span(ports):
    if len(ports) == 1:
        return f"chain {ports[0]}"
    if len(ports) == 2:
        return f"chains {ports[0]} and {ports[1]}"
    return f"chains {ports[0]} to {ports[-1]}"


def cell(text):
    return textwrap.fill(text, 76, initial_indent="     - ", subsequent_indent="       ",
                         break_long_words=False, break_on_hyphens=False)


def write_table(path, traced, blocks, netlist):
    """The integration notes' scan table with the figures of the traced top.

    The table keeps the notes' wording, so the chains must still follow its
    plan, and any other stitching fails here."""
    if len(blocks) != 1:
        raise CheckError("the scan table takes exactly one block master")
    master, folder = blocks[0]
    tile = parse_chains(folder / "chains.txt")["chains"]
    lane_ports = sorted(port for port, chain in tile.items() if chain["clocks"] == ["clk_lane"])
    core_ports = sorted(port for port, chain in tile.items() if chain["clocks"] == ["clk_core"])
    if lane_ports != list(range(len(lane_ports))) or core_ports != [len(lane_ports)]:
        raise CheckError(f"{master} chains {lane_ports} on clk_lane and {core_ports} on clk_core do not fit the table")
    core_port = core_ports[0]
    pins = block_pins(netlist, master)
    instances = sorted({instance for instance, _ in pins}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    chains = traced["chains"]

    # lane chains: tile N's chain i alone
    width = len(lane_ports)
    for index, instance in enumerate(instances):
        for lane_port in lane_ports:
            port = width * index + lane_port
            chain = chains.get(port)
            segment = f"{instance}/scan_in[{lane_port}]"
            if (chain is None or chain.get("first") != segment or chain.get("last") != segment
                    or chain["flops"] != tile[lane_port]["flops"]
                    or chain["inversions"] != tile[lane_port]["inversions"]
                    or chain["clocks"] != [f"clk_lane{re.sub(r'[^0-9]', '', instance)}"]):
                raise CheckError(f"chain {port} is not {instance}'s chain {lane_port} alone")

    # core chains: tiles in order along the joins, then the top's own flops
    first_core = width * len(instances)
    core = sorted(port for port in chains if port >= first_core)
    own = {}
    for position, port in enumerate(core):
        chain = chains[port]
        if 2 * position + 1 >= len(instances):
            raise CheckError(f"chain {port} has no pair of tiles left")
        first, second = instances[2 * position], instances[2 * position + 1]
        last = chain.get("last", "").rsplit("/", 1)[0]
        if (chain.get("first") != f"{first}/scan_in[{core_port}]" or chain["clocks"] != ["clk_core"]
                or pins.get((first, f"scan_out[{core_port}]"), "") != pins.get((second, f"scan_in[{core_port}]"))
                or last in instances):
            raise CheckError(f"chain {port} is not the core chains of {first} and {second} followed by flops "
                             f"of the top")
        own[port] = chain["flops"] - 2 * tile[core_port]["flops"]
    top_flops = traced["counts"]["scan_flops"] - traced["counts"]["unchained"]
    if len(core) != len(instances) // 2 or sum(own.values()) != top_flops or max(own.values()) - min(own.values()) > 1:
        raise CheckError(f"the top's {top_flops} chained flops are not shared evenly by chains {core}: "
                         f"{sorted(own.values())}")
    share = {2: "a half", 4: "a quarter"}.get(len(core))
    if share is None:
        raise CheckError(f"{len(core)} core chains do not fit the table")

    # lengths and polarity
    lane_names = [f"{width}N" if lane_port == 0 else f"{width}N+{lane_port}" for lane_port in lane_ports]
    inverting = [name for name, lane_port in zip(lane_names, lane_ports) if tile[lane_port]["inversions"]]
    keeping = [name for name, lane_port in zip(lane_names, lane_ports) if not tile[lane_port]["inversions"]]
    if inverting and keeping:
        sense = (f"{'chain' if len(inverting) == 1 else 'chains'} {names(inverting)} "
                 f"{'inverts' if len(inverting) == 1 else 'invert'} the shifted data, "
                 f"{names(keeping)} {'keeps' if len(keeping) == 1 else 'keep'} it")
    else:
        sense = f"every chain {'inverts' if inverting else 'keeps'} the shifted data"
    lane_lengths = names([str(tile[lane_port]["flops"]) for lane_port in lane_ports])
    groups = []
    for port in core:
        key = (chains[port]["flops"], chains[port]["inversions"])
        if groups and groups[-1][0] == key and groups[-1][1][-1] == port - 1:
            groups[-1][1].append(port)
        else:
            groups.append((key, [port]))
    core_lengths = ", ".join(f"{flops}{' flip-flops' if number == 0 else ''} for {span(ports)} "
                             f"({'inverting' if inversions else 'true'})"
                             for number, ((flops, inversions), ports) in enumerate(groups))

    top = lane_ports[-1]
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - chains",
        "     - ports",
        "     - clock",
        "     - path",
        "     - length and polarity",
        f"   * - {width}N to {width}N+{top}",
        "     - north edge above tile N",
        "     - ``clk_laneN``",
        cell(f"straight to tile N's chains 0 to {top} (its ``scan_in[{top}:0]`` and ``scan_out[{top}:0]``), "
             f"with no flip-flop of the top"),
        cell(f"{lane_lengths} flip-flops; {sense}"),
        f"   * - {first_core} + k, k = 0 to {len(core) - 1}",
        "     - east edge",
        "     - ``clk_core``",
        cell(f"the core chain of tile 2k, then that of tile 2k + 1 (each tile's ``scan_in[{core_port}]`` to "
             f"``scan_out[{core_port}]``), then {share} of the top's own core flip-flops"),
        cell(core_lengths),
    ]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--odb", help="database, else the newest stage database of the level's flow")
    parser.add_argument("--source-netlist", help="netlist linked with the kit's LEFs in place of a database")
    parser.add_argument("--netlist", help="netlist simulated in place of the one written from the source")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FOLDER",
                        help="a hardened block and the work folder of its own check")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", help="integration notes' scan table of a top with its blocks, written on a pass")
    args = parser.parse_args()
    args.blocks = [(block.split("=", 1)[0], Path(block.split("=", 1)[1])) for block in args.block]

    started = time.time()
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    if args.table:
        Path(args.table).unlink(missing_ok=True)
    failures = []
    try:
        traced = trace(args, work)
        if traced["top"] != args.top:
            raise CheckError(f"database top is {traced['top']}, not {args.top}")
        chains = traced["chains"]
        counts = traced["counts"]
        print(f"traced   {len(chains)} chains, {counts['scan_flops']} scan flops, {counts['unchained']} on no chain, "
              f"scan_en on {counts['flop_enables']} flops and on {counts['gate_enables']} of {counts['gates']} "
              f"clock gates")
        if traced["renamed"]:
            print(f"note     {traced['renamed']} instances share their name with a net, which Verilog forbids, "
                  f"and were renamed for this simulation")
        failures += [f"scan flop {name} is on no chain" for name in traced["unchained"]]
        if counts["flop_enables"] != counts["scan_flops"]:
            failures.append(f"{counts['scan_flops'] - counts['flop_enables']} scan flops have no scan_en on SE")
        if counts["gate_enables"] != counts["gates"]:
            failures.append(f"{counts['gates'] - counts['gate_enables']} clock gates have no scan_en on SE")

        # netlists, each cell at its RVT twin
        netlist = Path(args.netlist) if args.netlist else work / "netlist.v"
        flatten_flavors(netlist, work / "netlist_rvt.v")
        sources = [work / "bench.v", work / "netlist_rvt.v"]
        for master, folder in args.blocks:
            flatten_flavors(folder / "netlist.v", work / f"{master}_rvt.v")
            sources.append(work / f"{master}_rvt.v")
        modules = {}
        for source in sources[1:]:
            modules.update(modules_of(source))
        if args.top not in modules:
            raise CheckError(f"{netlist}: no module {args.top}")
        ports = ports_of(modules[args.top])
        if not all(name in ports for name in ("scan_in", "scan_out", "scan_en")):
            raise CheckError("netlist has no scan_in, scan_out or scan_en port")
        width = ports["scan_in"][1] or 1
        if (ports["scan_out"][1] or 1) != width or sorted(chains) != list(range(width)):
            raise CheckError(f"{width} scan ports but chains {sorted(chains)} traced")

        # clocks of the chains, then any other clock input, held low
        clocks = []
        for port, chain in sorted(chains.items()):
            if chain["status"] != "ok":
                failures.append(f"chain {port} in the database: {chain['status']}")
            if len(chain["clocks"]) != 1 or chain["clocks"][0] not in ports:
                failures.append(f"chain {port} is clocked by {','.join(chain['clocks'])}")
            clocks += [clock for clock in chain["clocks"] if clock in ports and clock not in clocks]
        clocks += [name for name, (direction, _) in sorted(ports.items())
                   if direction == "input" and name.startswith("clk") and name not in clocks]

        phases = plan(chains, clocks, width, args.seed)
        gates = gates_of(modules, args.top)
        write_bench(work / "bench.v", args.top, ports, clocks, width,
                    max(phase["length"] for phase in phases) * len(phases), gates)
        models = [PLATFORM / "verilog/stdcell" / name for name in CELL_MODELS]
        models += [Path(model).resolve() for model in args.model]
        run(["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", str(work / "bench.vvp")]
            + [str(source) for source in sources + models], work / "compile.log")
        enables = simulate(work, phases, args.jobs)

        # each chain's output against its input
        for port, chain in sorted(chains.items()):
            phase = next((phase for phase in phases if port in phase["patterns"]), None)
            if phase is None:
                print(f"chain {port:2d}  not simulated")
                continue
            pattern = phase["patterns"][port]
            output = [sample[width - 1 - port] for sample in phase["samples"]]
            known = [cycle for cycle, bit in enumerate(output) if bit in "01"]
            measured = known[0] + 1 if known else 0
            expected = chain["flops"]
            checked = phase["length"] - expected + 1
            wrong = sum(output[cycle] != str(pattern[cycle - expected + 1] ^ chain["inversions"])
                        for cycle in range(expected - 1, phase["length"]))
            verdict = "pass" if measured == expected and wrong == 0 else "FAIL"
            sense = "inverted" if chain["inversions"] else "true"
            print(f"chain {port:2d}  {phase['clock']:10s} {expected:5d} flops in the database, {measured:5d} "
                  f"simulated, {sense:8s} {checked - wrong:3d} of {checked} bits intact  {verdict}")
            if verdict != "pass":
                failures.append(f"chain {port}: {measured} flops simulated for {expected}, {wrong} bits wrong")

        # A gate counts as tested when its clock arrived in some cycle with
        # the functional enable other than 1, so that only the test enable
        # could pass it.
        tested = sum(1 for index in range(len(gates)) if any(result.get(index) == "1" for result in enables))
        print(f"clock gates {len(gates)}, {tested} of them clocked with the functional enable not 1")

        if args.table and not failures:
            write_table(args.table, traced, args.blocks, netlist)
            print(f"table    {args.table}")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"error: {failure}")
    print(f"{'PASS' if not failures else 'FAIL'} scan shift {args.top} ({time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
