"""Functional patch of the routed tile from a patched synthesis.

Run with openroad -python. Every net of the patched synthesis and of the
routed tile gets a signature, its value under random values of the registers
and ports, evaluated with the Liberty functions of its cells. Registers and
boundary nets of one instance path whose signatures differ from the routed
tile's have changed. Their cones are written as a Tcl script of database
edits on the routed tile, cut wherever the routed tile already has a net of
the same signature, with a JSON summary. Several instance paths may be
given, where cones cross between units; nets between them are then inside.
"""

import argparse
import glob
import gzip
import json
import random
import re
import sys

import odb

# Random values a net: with 256, the precursor ECO cut LMS and threshold
# cones at old nets that differ from the new ones only in rare cases (the
# equivalence check found 77 registers), so each signature holds 2**18.
WIDTH = 1 << 18
MASK = (1 << WIDTH) - 1


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def base(name):
    # register name without the cell type that synthesis appends
    return re.sub(r"\$_\w+_$", "", name)


def is_register(inst):
    return inst.getMaster().isSequential()


def inputs(inst):
    pins = []
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isInputSignal() and mterm.getName() != "CLK":
            pins.append(iterm)
    return sorted(pins, key=lambda iterm: iterm.getMTerm().getName())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def liberty_functions(patterns):
    # output pin functions of every cell, as Python expressions
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = None
            pin = None
            with opener(path, "rt") as text:
                for line in text:
                    found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if found:
                        cell = found.group(1)
                        continue
                    found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if found:
                        pin = found.group(1)
                        continue
                    found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if found and cell and pin:
                        expression = found.group(1)
                        expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                        functions[(cell, pin)] = expression
    return functions


class Signatures:
    # leaves by number, shared by every netlist, for the supports below
    leaves = {}

    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.memo = {}
        self.supports = {}

    @classmethod
    def leaf_bit(cls, key):
        return 1 << cls.leaves.setdefault(key, len(cls.leaves))

    def support(self, net):
        # the registers and ports that a net's cone reads, as a bit set; two
        # nets are taken as equal only if their supports are equal too, since
        # a carry that a new register feeds differs from the old one only
        # when a long run of bits propagates, which random values miss
        if net is None:
            return 0
        self.of(net)
        return self.supports[net.getName()]

    @staticmethod
    def leaf(key):
        return random.Random(key).getrandbits(WIDTH)

    def of(self, net):
        if net is None:
            return 0
        key = net.getName()
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = self.leaf("loop:" + key)
        self.supports[key] = self.leaf_bit("loop:" + key)
        source = driver(net)
        if source is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            name = "port:" + ports[0] if ports else "undriven:" + key
            value = self.leaf(name)
            support = self.leaf_bit(name)
        else:
            inst = source.getInst()
            pin = source.getMTerm().getName()
            function = self.functions.get((inst.getMaster().getName(), pin))
            if is_register(inst) or function is None:
                name = "reg:%s.%s" % (base(inst.getName()), pin)
                value = self.leaf(name)
                support = self.leaf_bit(name)
            else:
                values = {iterm.getMTerm().getName(): self.of(iterm.getNet()) for iterm in inputs(inst)}
                support = 0
                for iterm in inputs(inst):
                    support |= self.support(iterm.getNet())
                if function.strip() in ("0", "1"):
                    value = MASK if function.strip() == "1" else 0
                else:
                    value = eval(function, {}, values) & MASK
        self.memo[key] = value
        self.supports[key] = support
        return value

    def register(self, inst):
        # a register is changed if its D differs in value or in support: a
        # carry that a new register feeds can match on every random value
        return tuple((iterm.getMTerm().getName(), self.of(iterm.getNet()), self.support(iterm.getNet()))
                     for iterm in inputs(inst) if iterm.getMTerm().getName() in ("D",))


def scope_of(name, scopes):
    for scope in scopes:
        if name.startswith(scope):
            return scope
    return None


def registers(block, scopes):
    return {base(inst.getName()): inst for inst in block.getInsts()
            if is_register(inst) and scope_of(inst.getName(), scopes)}


def boundary(block, scopes):
    # nets driven by combinational cells inside the scopes and read outside them
    nets = {}
    for net in block.getNets():
        source = driver(net)
        if source is None or is_register(source.getInst()):
            continue
        if not scope_of(source.getInst().getName(), scopes):
            continue
        outside = list(net.getBTerms()) + [iterm for iterm in net.getITerms()
                                           if not scope_of(iterm.getInst().getName(), scopes)]
        if outside:
            nets[net.getName()] = net
    return nets


def cone(net, stop, cells, owners, owner):
    # combinational cells behind a net, up to registers, ports and stop nets;
    # each cell belongs to the scope of the first register or output that reaches it
    if net is None or net.getName() in stop:
        return
    source = driver(net)
    if source is None or is_register(source.getInst()):
        return
    inst = source.getInst()
    if inst.getName() in cells:
        return
    cells[inst.getName()] = inst
    owners[inst.getName()] = owner
    for iterm in inputs(inst):
        cone(iterm.getNet(), stop, cells, owners, owner)


def feeds(source, target):
    # whether a register's output reaches another's inputs through logic alone
    seen = set()
    pending = [iterm.getNet() for iterm in inputs(target)]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        origin = driver(net)
        if origin is None:
            continue
        if origin.getInst() == source:
            return True
        if not is_register(origin.getInst()):
            pending.extend(iterm.getNet() for iterm in inputs(origin.getInst()))
    return False


def constant(value):
    # A net that reads all zeros or all ones under the random values may be a
    # wide AND or OR that is rarely otherwise, not a constant: the precursor
    # ECO's first cut of this kind joined a threshold's cone to a compare of
    # the error slicer. Such nets are never cut at; a constant of the patched
    # netlist keeps its own tie cell.
    return value in (0, MASK)


def tcl_name(name):
    return "{%s}" % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--scope", nargs="+", required=True, help="instance paths, such as u_link/")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", help="changed registers whose names match this expression are left to another edit")
    args = parser.parse_args()
    scopes = args.scope
    tag = args.prefix

    functions = liberty_functions(args.liberty)
    old_block = load(args.old_synth)
    new_block = load(args.new_synth)
    routed = load(args.routed)
    new = Signatures(new_block, functions)
    routed_sign = Signatures(routed, functions)
    old_registers = registers(old_block, scopes)
    new_registers = registers(new_block, scopes)
    routed_registers = registers(routed, scopes)

    # what changed, against the routed tile; registers that the flow dropped
    # from the released tile (unloaded ones) are neither new nor changed
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(name for name in set(old_registers) - set(new_registers) if name in routed_registers)
    changed = sorted(name for name in set(new_registers) & set(routed_registers)
                     if new.register(new_registers[name]) != routed_sign.register(routed_registers[name]))
    skipped = []
    if args.skip:
        skipped = [name for name in changed if re.search(args.skip, name)]
        changed = [name for name in changed if name not in skipped]

    # routed nets by signature, to cut the cones at
    by_signature = {}
    for net in routed.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        source = driver(net)
        if source is None and not net.getBTerms():
            continue
        value = routed_sign.of(net)
        if constant(value):
            continue
        value = (value, routed_sign.support(net))
        inside = source is not None and scope_of(source.getInst().getName(), scopes) is not None
        rank = (net.getName() != "", inside)
        if value not in by_signature or rank > by_signature[value][0]:
            by_signature[value] = (rank, net.getName())

    new_boundary = boundary(new_block, scopes)
    outputs = []
    for name, net in sorted(new_boundary.items()):
        routed_net_found = routed.findNet(name)
        if routed_net_found is None:
            # a copy that the flow's repair merged into a net of the same value
            if (new.of(net), new.support(net)) in by_signature:
                continue
            sys.exit("%s: boundary net %s is not in the routed tile" % (tag, name))
        if new.of(net) != routed_sign.of(routed_net_found):
            outputs.append(name)

    # a net of the patched netlist that the routed tile has, by name or by
    # signature, is a cone input as it is
    stop = {}
    for net in new_block.getNets():
        value = new.of(net)
        if constant(value):
            continue
        value = (value, new.support(net))
        same = routed.findNet(net.getName())
        if same is not None and (routed_sign.of(same), routed_sign.support(same)) == value:
            stop[net.getName()] = net.getName()
        elif value in by_signature:
            stop[net.getName()] = by_signature[value][1]

    cells = {}
    owners = {}
    for name in added + changed:
        owner = scope_of(new_registers[name].getName(), scopes)
        for iterm in inputs(new_registers[name]):
            cone(iterm.getNet(), stop, cells, owners, owner)
    for name in outputs:
        stop.pop(name, None)
        owner = scope_of(driver(new_boundary[name]).getInst().getName(), scopes)
        cone(new_boundary[name], stop, cells, owners, owner)

    lines = ["# generated by flow/rxeq_lane/linkfix_cones.py; do not edit",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "set linkfix_touched {}",
             "set linkfix_added {}",
             "set linkfix_swept {}",
             "set linkfix_renamed {}",
             "proc linkfix_master {name} {",
             "  set master [[ord::get_db] findMaster $name]",
             "  if {$master eq \"NULL\"} { utl::error FLW 951 \"linkfix: no master $name\" }",
             "  return $master",
             "}",
             "proc linkfix_inst {name} {",
             "  set inst [[ord::get_db_block] findInst $name]",
             "  if {$inst eq \"NULL\"} { utl::error FLW 952 \"linkfix: no instance $name\" }",
             "  return $inst",
             "}",
             "proc linkfix_net {name} {",
             "  set net [[ord::get_db_block] findNet $name]",
             "  if {$net eq \"NULL\"} { utl::error FLW 953 \"linkfix: no net $name\" }",
             "  return $net",
             "}",
             "# the net behind buffers and inverters that feeds the next scan input or scan port",
             "proc linkfix_scan_net {net} {",
             "  set pending [list $net]",
             "  set seen {}",
             "  while {[llength $pending]} {",
             "    set pending [lassign $pending n]",
             "    if {[dict exists $seen [$n getName]]} continue",
             "    dict set seen [$n getName] 1",
             "    foreach iterm [$n getITerms] { if {[[$iterm getMTerm] getName] eq \"SI\"} { return $n } }",
             "    foreach bterm [$n getBTerms] { if {[string match scan_out* [$bterm getName]]} { return $n } }",
             "    foreach iterm [$n getITerms] {",
             "      if {![$iterm isInputSignal]} continue",
             "      set master [[[$iterm getInst] getMaster] getName]",
             "      if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} continue",
             "      foreach out [[$iterm getInst] getITerms] {",
             "        if {[$out isOutputSignal] && [$out getNet] ne \"NULL\"} { lappend pending [$out getNet] }",
             "      }",
             "    }",
             "  }",
             "  return $net",
             "}"]

    renames = []

    # nets of the patched netlist, as Tcl variables of the routed tile; new
    # nets and cells are numbered within the scope that they are named under
    net_vars = {}
    counter = {"net": 0}
    numbers = {}

    def number(kind, scope):
        numbers[kind, scope] = numbers.get((kind, scope), 0) + 1
        return numbers[kind, scope]

    def new_net(scope):
        counter["net"] += 1
        name = "%s/%s_net_%d" % (scope.rstrip("/"), tag, number("net", scope))
        var = "n%d" % counter["net"]
        lines.append("set %s [odb::dbNet_create $block %s]" % (var, tcl_name(name)))
        return var

    def routed_net(net):
        # the routed tile's net for a net of the patched netlist
        name = net.getName()
        if name in net_vars:
            return net_vars[name]
        source = driver(net)
        if name in stop and (source is None or source.getInst().getName() not in cells):
            var = "n_%d" % len(net_vars)
            lines.append("set %s [linkfix_net %s]" % (var, tcl_name(stop[name])))
        elif source is None:
            ports = list(net.getBTerms())
            if not ports:
                sys.exit("%s: undriven net %s in a cone" % (tag, name))
            var = "n_%d" % len(net_vars)
            lines.append("set %s [[$block findBTerm %s] getNet]" % (var, tcl_name(ports[0].getName())))
        elif is_register(source.getInst()):
            register = base(source.getInst().getName())
            pin = source.getMTerm().getName()
            if register in added:
                var = new_net(scope_of(source.getInst().getName(), scopes))
                lines.append("[[linkfix_inst %s] findITerm %s] connect $%s"
                             % (tcl_name(new_registers[register].getName()), pin, var))
            else:
                if register not in routed_registers:
                    sys.exit("%s: cone input %s is not in the routed tile" % (tag, register))
                routed_inst = routed_registers[register]
                var = "n_%d" % len(net_vars)
                lines.append("set %s [[linkfix_inst %s] findITerm %s]" % (var, tcl_name(routed_inst.getName()), pin))
                lines.append("if {[$%s getNet] eq \"NULL\"} { $%s connect [odb::dbNet_create $block %s] }"
                             % (var, var, tcl_name(routed_inst.getName() + "_" + pin)))
                lines.append("set %s [$%s getNet]" % (var, var))
        else:
            var = new_net(owners.get(source.getInst().getName()) or scopes[0])
        net_vars[name] = var
        return var

    # module instances that new registers sit in, so that their hierarchical
    # names resolve in timing and parasitics as the start cells' do
    routed_modinsts = {}
    for modinst in routed.getModInsts():
        routed_modinsts.setdefault(modinst.getParent().getName(), {})[modinst.getName()] = modinst
    new_modinsts = {(modinst.getParent().getName(), modinst.getName()): modinst for modinst in new_block.getModInsts()}
    created = set()
    for name in added:
        parts = new_registers[name].getName().split("/")[:-1]
        parent = new_block.getTopModule().getName()
        for part in parts:
            modinst = new_modinsts.get((parent, part))
            if modinst is None:
                break
            master = modinst.getMaster().getName()
            if part not in routed_modinsts.get(parent, {}) and (parent, part) not in created:
                lines.append("set parent_module [$block findModule %s]" % tcl_name(parent))
                lines.append("if {$parent_module eq \"NULL\"} { utl::error FLW 954 \"linkfix: no module %s\" }" % parent)
                lines.append("set module [$block findModule %s]" % tcl_name(master))
                lines.append("if {$module eq \"NULL\"} { set module [odb::dbModule_create $block %s] }" % tcl_name(master))
                lines.append("odb::dbModInst_create $parent_module $module %s" % tcl_name(part))
                created.add((parent, part))
            parent = master

    # new registers, as scan flops beside a neighbour of their clock
    neighbours = {}
    for name in added:
        inst = new_registers[name]
        clock = inst.findITerm("CLK").getNet().getName()
        candidates = [other for other in sorted(routed_registers)
                      if other in new_registers and other not in added
                      and new_registers[other].findITerm("CLK").getNet().getName() == clock]
        own = [other for other in candidates if scope_of(other, scopes) == scope_of(name, scopes)]
        candidates = own or candidates
        near = [other for other in candidates if other in changed] or candidates
        if not near:
            sys.exit("%s: no neighbour on %s for %s" % (tag, clock, name))
        neighbour = routed_registers[near[0]]
        neighbours[name] = neighbour.getName()
        master = neighbour.getMaster().getName()
        lines.append("set r [odb::dbInst_create $block [linkfix_master %s] %s]" % (master, tcl_name(inst.getName())))
        lines.append("set neighbour [linkfix_inst %s]" % tcl_name(neighbour.getName()))
        lines.append("[$r findITerm CLK] connect [[$neighbour findITerm CLK] getNet]")
        lines.append("[$r findITerm SE] connect [[$neighbour findITerm SE] getNet]")
        lines.append("$r setLocation {*}[$neighbour getLocation]")
        lines.append("lappend linkfix_added $r")

    # combinational cells of the changed cones
    for name in sorted(cells):
        inst = cells[name]
        scope = owners[name]
        cell_name = "%s/%s_%d" % (scope.rstrip("/"), tag, number("cell", scope))
        lines.append("set c [odb::dbInst_create $block [linkfix_master %s] %s]"
                     % (inst.getMaster().getName(), tcl_name(cell_name)))
        lines.append("lappend linkfix_added $c")
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            var = routed_net(iterm.getNet())
            lines.append("[$c findITerm %s] connect $%s" % (iterm.getMTerm().getName(), var))
            lines.append("lappend linkfix_touched [$%s getName]" % var)

    # changed and new registers take their new cones
    for name in changed + added:
        inst = new_registers[name]
        target = routed_registers[name].getName() if name in changed else inst.getName()
        lines.append("set r [linkfix_inst %s]" % tcl_name(target))
        for iterm in inputs(inst):
            pin = iterm.getMTerm().getName()
            var = routed_net(iterm.getNet())
            lines.append("set old [[$r findITerm %s] getNet]" % pin)
            lines.append("if {$old ne \"NULL\"} { [$r findITerm %s] disconnect; lappend linkfix_swept [list net [$old getName]] }" % pin)
            lines.append("[$r findITerm %s] connect $%s" % (pin, var))
            lines.append("lappend linkfix_touched [$%s getName]" % var)
        if name in changed and target != inst.getName():
            renames.append("[linkfix_inst %s] rename %s" % (tcl_name(target), tcl_name(inst.getName())))
            renames.append("lappend linkfix_renamed %s %s" % (tcl_name(target), tcl_name(inst.getName())))
        # outputs of new registers that nothing in the cones reads
        for iterm in inst.getITerms() if name in added else []:
            if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getName() not in net_vars:
                var = routed_net(iterm.getNet())
                lines.append("[[linkfix_inst %s] findITerm %s] connect $%s"
                             % (tcl_name(inst.getName()), iterm.getMTerm().getName(), var))

    # changed boundary nets take their new drivers
    for name in outputs:
        net = new_boundary[name]
        source = driver(net)
        lines.append("set target [linkfix_net %s]" % tcl_name(name))
        # a port buffer of the routed tile stays, and the new driver takes its input
        lines.append("foreach iterm [$target getITerms] {")
        lines.append("  set inst [$iterm getInst]")
        lines.append("  if {[$iterm isOutputSignal]%s"
                     " && [string match BUF* [[$inst getMaster] getName]]} {"
                     % "".join(" && ![string match \"%s*\" [$inst getName]]" % scope for scope in scopes))
        lines.append("    set target [[$inst findITerm A] getNet]")
        lines.append("  }")
        lines.append("}")
        lines.append("foreach iterm [$target getITerms] {")
        lines.append("  if {[$iterm isOutputSignal]} { set old [$iterm getInst]; $iterm disconnect; lappend linkfix_swept [list inst [$old getName]] }")
        lines.append("}")
        var = net_vars[name]
        lines.append("foreach iterm [$%s getITerms] { set inst [$iterm getInst]; set pin [[$iterm getMTerm] getName];"
                     " $iterm disconnect; [$inst findITerm $pin] connect $target }" % var)
        lines.append("odb::dbNet_destroy $%s" % var)
        lines.append("set %s $target" % var)
        lines.append("lappend linkfix_touched %s" % tcl_name(name))

    # removed registers leave their chain and the tile
    for name in removed:
        inst = routed_registers[name]
        lines.append("set r [linkfix_inst %s]" % tcl_name(inst.getName()))
        lines.append("set chain_in [[$r findITerm SI] getNet]")
        lines.append("set chain_out [[$r findITerm QN] getNet]")
        lines.append("foreach iterm [$chain_out getITerms] {")
        lines.append("  if {[[$iterm getMTerm] getName] eq \"SI\"} { $iterm disconnect; $iterm connect $chain_in;"
                     " lappend linkfix_touched [$chain_in getName] }")
        lines.append("}")
        lines.append("foreach bterm [$chain_out getBTerms] { $bterm disconnect; $bterm connect $chain_in }")
        lines.append("foreach iterm [$r getITerms] { set net [$iterm getNet]; if {$net ne \"NULL\" && ![$net isSpecial]}"
                     " { lappend linkfix_swept [list net [$net getName]] } }")
        lines.append("odb::dbInst_destroy $r")

    # new registers join their neighbour's chain after it; the registers of
    # one instance (a synchronizer's stages) go in together, each after the
    # one that its cone reads
    groups = {}
    for name in added:
        clock = new_registers[name].findITerm("CLK").getNet().getName()
        groups.setdefault((name.rsplit("/", 1)[0], clock), []).append(name)
    for prefix in sorted(groups):
        group = sorted(groups[prefix],
                       key=lambda name: sum(feeds(new_registers[other], new_registers[name]) for other in groups[prefix] if other != name))
        first = group[0]
        lines.append("set neighbour [linkfix_inst %s]" % tcl_name(neighbours[first]))
        lines.append("set link [linkfix_scan_net [[$neighbour findITerm QN] getNet]]")
        lines.append("set next {}")
        lines.append("foreach iterm [$link getITerms] { if {[[$iterm getMTerm] getName] eq \"SI\"} { lappend next $iterm } }")
        lines.append("set next_ports [$link getBTerms]")
        for member in group:
            lines.append("set r [linkfix_inst %s]" % tcl_name(new_registers[member].getName()))
            lines.append("[$r findITerm SI] connect $link")
            lines.append("lappend linkfix_touched [$link getName]")
            lines.append("set link [[$r findITerm QN] getNet]")
        lines.append("foreach iterm $next { $iterm disconnect; $iterm connect $link }")
        lines.append("foreach bterm $next_ports { $bterm disconnect; $bterm connect $link }")
        lines.append("lappend linkfix_touched [$link getName]")

    # changed registers take their new names last
    lines.extend(renames)

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    summary = {
        "scope": scopes[0] if len(scopes) == 1 else scopes,
        "registers_added": [new_registers[name].getName() for name in added],
        "registers_removed": [routed_registers[name].getName() for name in removed],
        "registers_changed": [routed_registers[name].getName() for name in changed],
        "registers_changed_names": [new_registers[name].getName() for name in changed],
        "outputs_changed": outputs,
        "cone_cells": len(cells),
        "cone_cell_masters": sorted(cells[name].getMaster().getName() for name in cells),
        "neighbours": neighbours,
    }
    if args.skip:
        summary["registers_skipped"] = [routed_registers[name].getName() for name in skipped]
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print("%s: %d registers added, %d removed, %d changed, %d boundary nets changed, %d cone cells"
          % (tag, len(added), len(removed), len(changed), len(outputs), len(cells)))
    if args.skip:
        print("%s: %d changed registers left to another edit" % (tag, len(skipped)))


if __name__ == "__main__":
    main()
