#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus.

Every register starts at X. With all inputs known, both resets are asserted
and released, and no control output may be X or Z from ARM_EDGES edges of its
own clock after the assertion to the end of the run.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/reset_xprop"
SRAM_MODEL = ROOT / "tb/models/fakeram_256x128.v"
SRAM_PACKAGE = ROOT / "tb/models/fakeram_fault_pkg.sv"
CORE_HALF_PS = 931
LANE_HALF_PS = 466
# The reset synchronizer asserts at once and its two plain stages follow, so
# the internal reset acts at the third edge (Interface and registers, Resets).
ARM_EDGES = 3
BEFORE_CYCLES = 2
HOLD_CYCLES = 8
AFTER_CYCLES = 300
CONTROL = re.compile(r"(valid|ready|error|last|lane_reset)$|^phy\d*_(mon_)?phase$")
TIMEOUT_S = 600


class CheckError(Exception):
    pass


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {TIMEOUT_S} s, see {log}")
    return result.returncode


def file_list(path, replacements):
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line or line[0] in "+-":
            continue
        files.append((ROOT / line).resolve())
    for original, copy in replacements.items():
        if original not in files:
            raise CheckError(f"{original} is not in {path}")
        files[files.index(original)] = copy
    return files


def elaborate(top, files, work):
    """Icarus does not parse the RTL's SystemVerilog, so Yosys elaborates it
    through slang into plain Verilog, one flat module with the cells and
    macros left as instances."""
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        f"read_verilog -lib {CASES / 'blackboxes.v'}",
        f"read_slang {' '.join(str(file) for file in files)} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {work / 'elaborated.v'}",
    ]) + "\n")
    if run(["yosys", "-q", "-l", str(work / "elaborate.log"), "-s", str(script)], work / "yosys.out"):
        raise CheckError(f"elaboration failed, see {work / 'elaborate.log'}")
    return work / "elaborated.v"


def sram_sources(work, model, package):
    """The bench's SRAM model and its fault package, or an own copy of the
    package with every fault off where Icarus cannot parse the bench's."""
    probe = [str(package), str(model)]
    if run(["iverilog", "-g2012", "-o", str(work / "sram_probe.vvp")] + probe, work / "sram_probe.log") == 0:
        return probe
    print(f"note     {os.path.relpath(package, ROOT)} does not compile in Icarus, "
          f"{(CASES / 'fakeram_fault_pkg.sv').relative_to(ROOT)} used with faults off")
    return [str(CASES / "fakeram_fault_pkg.sv"), str(model)]


def ports_of(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise CheckError(f"{netlist}: no module {top}")
    ports = {}
    for declaration in re.finditer(r"^  (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(1), re.M):
        direction, high, low, name = declaration.groups()
        ports[name] = (direction, abs(int(high) - int(low)) + 1 if high is not None else 1)
    if not ports:
        raise CheckError(f"{netlist}: module {top} has no ports")
    return ports


def domain(name, clocks):
    """Lane outputs belong to their lane's clock, the rest to the core clock."""
    match = re.match(r"(phy|dec)(\d*)_", name)
    clock = f"clk_lane{match.group(2)}" if match else "clk_core"
    if clock not in clocks:
        raise CheckError(f"output {name} has no clock {clock}")
    return clock


def write_bench(path, top, ports):
    clocks = sorted(name for name, (direction, _) in ports.items() if direction == "input" and name.startswith("clk"))
    resets = sorted(name for name, (direction, _) in ports.items() if direction == "input" and re.match(r"rst\w*_n$", name))
    if "clk_core" not in clocks or not resets:
        raise CheckError(f"{top}: no core clock or no reset among the ports")
    controls = sorted(name for name, (direction, _) in ports.items()
                      if direction == "output" and CONTROL.search(name) and not name.startswith("scan_"))
    lines = ["`timescale 1ps/1ps", "module reset_xprop_bench;", "  reg asserted = 1'b0;"]

    # clocks, each lane a little apart from the others
    for clock in clocks:
        lane = re.match(r"clk_lane(\d*)$", clock)
        half = LANE_HALF_PS + 2 * int(lane.group(1) or 0) if lane else CORE_HALF_PS
        lines += [f"  reg {clock} = 1'b0;", f"  always #{half} {clock} = ~{clock};",
                  f"  integer {clock}_edges = 0;",
                  f"  always @(posedge {clock}) if (asserted) {clock}_edges <= {clock}_edges + 1;"]
    lines += [f"  reg {reset} = 1'b1;" for reset in resets]

    # inputs: samples random but known, requests idle, the rest at 0
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        connections.append(f"    .{name}({name})")
        if name in clocks or name in resets:
            continue
        if direction != "input":
            lines.append(f"  wire [{bits - 1}:0] {name};")
        elif re.match(r"phy(\d*)_(data|mon)$", name):
            clock = domain(name, clocks)
            lines += [f"  reg [{bits - 1}:0] {name} = '0;",
                      f"  always @(negedge {clock}) {name} <= {{{', '.join(['$random'] * ((bits + 31) // 32))}}};"]
        elif name.endswith("ready"):
            lines.append(f"  wire [{bits - 1}:0] {name} = '1;")
        else:
            lines.append(f"  wire [{bits - 1}:0] {name} = '0;")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")

    # each control output is checked at every falling edge of its clock
    lines.append(f"  integer last_unknown [0:{len(controls) - 1}];")
    lines.append(f"  reg [{len(controls) - 1}:0] reported = '0;")
    for index, name in enumerate(controls):
        clock = domain(name, clocks)
        lines += [
            f"  always @(negedge {clock}) if (asserted && ^{name} === 1'bx) begin",
            f"    if ({clock}_edges < {ARM_EDGES}) last_unknown[{index}] = {clock}_edges;",
            f"    else if (!reported[{index}]) begin",
            f'      $display("unknown {name} {clock} %0d %b %0t", {clock}_edges, {name}, $time);',
            f"      reported[{index}] = 1'b1;",
            "    end",
            "  end",
        ]
    core_ps = 2 * CORE_HALF_PS
    lines += [
        "  integer index;",
        "  initial begin",
        f"    for (index = 0; index < {len(controls)}; index = index + 1) last_unknown[index] = -1;",
        f"    #{BEFORE_CYCLES * core_ps + core_ps // 3};",
        "    " + " ".join(f"{reset} = 1'b0;" for reset in resets),
        "    asserted = 1'b1;",
        f"    #{HOLD_CYCLES * core_ps};",
        "    " + " ".join(f"{reset} = 1'b1;" for reset in resets),
        f"    #{AFTER_CYCLES * core_ps};",
    ]
    lines += [f'    $display("checked {name} {domain(name, clocks)} %0d %0d", last_unknown[{index}], '
              f'{domain(name, clocks)}_edges);' for index, name in enumerate(controls)]
    lines += ['    $display("reset done");', "    $finish;", "  end", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")
    return controls


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="the level's file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="ORIGINAL=COPY",
                        help="simulate a copy of one RTL file in place of the original")
    parser.add_argument("--sram-model", type=Path, default=SRAM_MODEL)
    parser.add_argument("--sram-package", type=Path, default=SRAM_PACKAGE)
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    failures = []
    try:
        replacements = {}
        for item in args.replace:
            original, copy = item.split("=", 1)
            replacements[(ROOT / original).resolve()] = Path(copy).resolve()
            print(f"replaced {original} by {copy}")
        netlist = elaborate(args.top, file_list(ROOT / args.files, replacements), work)
        ports = ports_of(netlist, args.top)
        controls = write_bench(work / "bench.v", args.top, ports)
        sources = [str(work / "bench.v"), str(netlist), str(CASES / "icg_model.v")]
        if re.search(r"^\s*fakeram_256x128\s", netlist.read_text(), re.M):
            sources += sram_sources(work, ROOT / args.sram_model, ROOT / args.sram_package)
        if run(["iverilog", "-g2012", "-s", "reset_xprop_bench", "-o", str(work / "bench.vvp")] + sources,
               work / "compile.log"):
            raise CheckError(f"compilation failed, see {work / 'compile.log'}")
        if run(["vvp", "-n", "bench.vvp"], work / "sim.log", cwd=work):
            raise CheckError(f"simulation failed, see {work / 'sim.log'}")

        unknown = {}
        checked = {}
        done = False
        for line in (work / "sim.log").read_text().splitlines():
            fields = line.split()
            if len(fields) == 6 and fields[0] == "unknown":
                unknown[fields[1]] = (int(fields[3]), fields[4], int(fields[5]))
            elif len(fields) == 5 and fields[0] == "checked":
                checked[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            elif line.strip() == "reset done":
                done = True
        if not done or sorted(checked) != controls:
            raise CheckError(f"simulation ended early, see {work / 'sim.log'}")

        print(f"checked  {len(controls)} control outputs from edge {ARM_EDGES} of their clock after the assertion, "
              f"resets held {HOLD_CYCLES} core cycles, then {AFTER_CYCLES} core cycles after the release")
        for name in controls:
            clock, last, edges = checked[name]
            settled = f"unknown up to edge {last}" if last >= 0 else "never unknown"
            if name in unknown:
                edge, value, moment = unknown[name]
                print(f"{name:18s} {clock:10s} {settled:22s} FAIL at edge {edge} ({value}, {moment} ps)")
                failures.append(f"{name} is {value} at edge {edge} of {clock} after the reset")
            else:
                print(f"{name:18s} {clock:10s} {settled:22s} pass ({edges} edges)")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"error: {failure}")
    print(f"{'PASS' if not failures else 'FAIL'} reset xprop {args.top} ({time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
