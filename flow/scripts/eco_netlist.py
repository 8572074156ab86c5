#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py : netlist edits of a functional ECO
# ============================================================================
import argparse
import glob
import gzip
import os
import hashlib
import random
import re
import sys
from collections import OrderedDict

sys.setrecursionlimit(200000)

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeregfile", "hase_lane")
MACRO_OUTPUTS = {}


def read_lef_outputs(path):
    """Output pins of each macro in a LEF file, by base name."""
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            MACRO_OUTPUTS.setdefault(macro, set())
        elif words[0] == "PIN" and macro:
            pin = words[1].split("[")[0]
        elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
            MACRO_OUTPUTS[macro].add(pin)


# ============================================================================
# Netlist reading
# ============================================================================
def split_bits(expression):
    """Bits of a port connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.cells = OrderedDict()
        self.driver = {}
        self.loads = {}
        self.widths = {}
        for match in re.finditer(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
            if match.group(2):
                self.widths[plain(match.group(5))] = int(match.group(3)) - int(match.group(4)) + 1
        self.inputs = set()
        for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
            name = plain(match.group(4))
            if match.group(1):
                for bit in range(int(match.group(3)), int(match.group(2)) + 1):
                    self.inputs.add(f"{name}[{bit}]")
            else:
                self.inputs.add(name)
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for match in instance.finditer(body):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            name = plain(name)
            pins = OrderedDict()
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, re.S):
                bits = split_bits(expression)
                if len(bits) == 1:
                    pins[pin] = self.bit_name(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = self.bit_name(bit)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def bit_name(self, text):
        text = text.strip()
        if text == "":
            return None
        if text.endswith("]") and not text.startswith("\\"):
            return text
        if text.startswith("\\"):
            parts = text.split()
            name = plain(parts[0])
            return name + (parts[1] if len(parts) > 1 else "")
        return text

    @staticmethod
    def is_output(master, pin):
        base = pin.split("[")[0]
        if master in MACRO_OUTPUTS:
            return base in MACRO_OUTPUTS[master]
        return base in OUTPUT_PINS

    @staticmethod
    def sequential(master):
        return master.startswith(SEQUENTIAL)

    def registers(self):
        return [name for name, (master, _) in self.cells.items() if master.startswith(("DFF", "SDF"))]


# ============================================================================
# Cell functions
# ============================================================================
def read_functions(paths):
    """Output functions of each cell, as Python expressions over its pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


def simulate(netlist, functions, point_nets, leaf_values, width):
    """Values of nets over random leaf vectors; leaves keyed by driver."""
    mask = (1 << width) - 1
    memo = {}

    def value(net):
        if net in memo:
            return memo[net]
        if net not in netlist.driver:
            result = leaf_values("leaf:" + net)
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if netlist.sequential(master):
                result = leaf_values(f"reg:{name}:{pin}")
            elif master.startswith("TIEHI"):
                result = mask
            elif master.startswith("TIELO"):
                result = 0
            else:
                if master not in functions or pin not in functions[master]:
                    sys.exit(f"eco netlist: FAIL, no function for {master}/{pin}")
                inputs = {p: value(n) for p, n in pins.items() if not netlist.is_output(master, p)}
                result = eval(functions[master][pin], {}, inputs) & mask
        memo[net] = result
        return result

    return [value(net) for net in point_nets]


# ============================================================================
# Cone signatures
# ============================================================================
def signatures(netlist, points):
    """Structural hash of each point's fan-in, buffers seen through."""
    memo = {}

    def net_hash(net):
        if net in memo:
            return memo[net]
        if net not in netlist.driver:
            value = "leaf:" + net
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if netlist.sequential(master):
                value = f"reg:{name}:{pin}"
            elif master.startswith("BUF"):
                value = net_hash(pins["A"])
            else:
                inputs = ",".join(f"{p}={net_hash(n)}" for p, n in sorted(pins.items())
                                  if not netlist.is_output(master, p))
                value = hashlib.sha1(f"{master}({inputs})".encode()).hexdigest()
        memo[net] = value
        return value

    result = {}
    for name, pin in points:
        master, pins = netlist.cells[name]
        result[(name, pin)] = net_hash(pins[pin]) if pin in pins else None
    return result


def cone(netlist, net, cells):
    """Combinational cells of the new netlist behind a net."""
    stack = [net]
    while stack:
        current = stack.pop()
        if current not in netlist.driver:
            continue
        name, _ = netlist.driver[current]
        master, pins = netlist.cells[name]
        if netlist.sequential(master) or name in cells:
            continue
        cells[name] = master
        for pin, source in pins.items():
            if not netlist.is_output(master, pin) and source is not None:
                stack.append(source)


# ============================================================================
# Tcl
# ============================================================================
def brace(text):
    return "{" + text + "}"


def database_name(name):
    """A hierarchical name as the database keeps it, with its brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released-synth", required=True, help="synthesized netlist of the release")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist with the change")
    parser.add_argument("--chains", required=True, help="scan chains of the released layout")
    parser.add_argument("--module", required=True, action="append", help="instance prefix of a changed module")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro, for its pin directions")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the standard cells (default: the kit's slow views)")
    parser.add_argument("--rebuild", action="append", default=[], help="register whose cone is rebuilt in any case")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    for lef in args.lef:
        read_lef_outputs(lef)
    released = Netlist(args.released_synth)
    routed = Netlist(args.routed)
    new = Netlist(args.new_synth)
    modules = tuple(module.rstrip(".") + "." for module in args.module)

    def in_module(name):
        return name.startswith(modules)

    released_registers = {name for name in released.registers() if in_module(name)}
    routed_registers = {name for name in routed.registers() if in_module(name)}
    new_registers = [name for name in new.registers() if in_module(name)]
    if released_registers != routed_registers:
        sys.exit("eco netlist: FAIL, the routed database's registers of the module differ from the released synthesis")

    removed = sorted(released_registers - set(new_registers))
    added = [name for name in new_registers if name not in released_registers]
    kept = [name for name in new_registers if name in released_registers]

    # registers whose next-state cone changed
    points = [(name, "D") for name in kept]
    before = signatures(released, points)
    after = signatures(new, points)
    differing = [name for name in kept if before[(name, "D")] != after[(name, "D")]]

    # A cone that the new synthesis only restructured keeps its routed
    # logic. Both cones are simulated over the same random register and
    # input values, drawn dense and sparse so that wide AND and OR terms
    # switch too. Sign-off's equivalence check proves the result.
    liberty = args.liberty
    if not liberty:
        folder = os.environ.get("ASAP7_LIB", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lib/NLDM"))
        liberty = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_*VT_SS_nldm_2*.lib.gz")))
        if not liberty:
            sys.exit(f"eco netlist: FAIL, no standard-cell Liberty in {folder}")
    functions = read_functions(liberty)
    width = 16384
    generator = random.Random(1)
    draws = {}

    def leaf_value(key):
        if key not in draws:
            words = []
            for share in (1, 2, 3, 4, 5, 6, 7, 8):
                pieces = [generator.getrandbits(width // 8) for _ in range(4)]
                if share in (1, 2):
                    word = pieces[0]
                elif share in (3, 4):
                    word = pieces[0] & pieces[1]
                elif share == 5:
                    word = pieces[0] | pieces[1]
                elif share == 6:
                    word = pieces[0] & pieces[1] & pieces[2] & pieces[3]
                else:
                    word = pieces[0] | pieces[1] | pieces[2] | pieces[3]
                words.append(word)
            draws[key] = sum(word << (index * (width // 8)) for index, word in enumerate(words))
        return draws[key]

    new_leaves = {f"reg:{name}:QN" for name in added}
    released_values = simulate(released, functions, [released.cells[name][1]["D"] for name in differing], leaf_value, width)
    new_values = simulate(new, functions, [new.cells[name][1]["D"] for name in differing], leaf_value, width)
    changed = [name for name, old_value, new_value in zip(differing, released_values, new_values)
               if old_value != new_value or name in args.rebuild]
    restructured = [name for name in differing if name not in changed]
    rebuilt = changed + added

    # new cells: every combinational cell behind a rebuilt register
    cells = OrderedDict()
    for name in rebuilt:
        cone(new, new.cells[name][1]["D"], cells)

    def new_net(net):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)

    def routed_net_of(register, pin):
        master, pins = routed.cells[register]
        net = pins.get(pin)
        if net is None:
            sys.exit(f"eco netlist: FAIL, {register}/{pin} has no net in the routed netlist")
        return net

    # a net of the new netlist, as the edited database names it
    def target(net):
        if net in new.driver:
            name, pin = new.driver[net]
            master, _ = new.cells[name]
            if name in cells or name in added:
                return new_net(net), True
            if master.startswith(("DFF", "SDF")):
                if name not in routed.cells:
                    sys.exit(f"eco netlist: FAIL, leaf register {name} is not in the routed netlist")
                return routed_net_of(name, "QN" if pin == "QN" else pin), False
            if name in routed.cells:
                return routed_net_of(name, pin), False
            sys.exit(f"eco netlist: FAIL, leaf {name}/{pin} of a new cone is not in the routed netlist")
        if net in new.inputs:
            sys.exit(f"eco netlist: FAIL, a new cone reads the input port {net}; join it by hand")
        sys.exit(f"eco netlist: FAIL, net {net} of the new netlist has no driver")

    # ------------------------------------------------------------------------
    # Clock and scan for added registers
    # ------------------------------------------------------------------------
    # An added register takes the clock leaf, scan enable and chain place of a
    # kept register of the module that the new synthesis clocks alike, and
    # goes into the chain right after it.
    chains = []
    chain = None
    for line in open(args.chains):
        if line.startswith("chain "):
            chain = [line.rstrip("\n"), []]
            chains.append(chain)
        elif line.strip():
            chain[1].append(line.strip())
    place = {}
    for index, (header, members) in enumerate(chains):
        for position, member in enumerate(members):
            place[member] = (index, position)
    for name in list(routed_registers):
        if name not in place:
            sys.exit(f"eco netlist: FAIL, register {name} is on no scan chain")

    chain_ends = {members[-1] for _, members in chains}
    sibling = {}
    for name in added:
        clock = new.cells[name][1]["CLK"]
        choices = [other for other in kept if new.cells[other][1]["CLK"] == clock and other not in chain_ends]
        if not choices:
            sys.exit(f"eco netlist: FAIL, no kept register of the module shares the clock of {name}")
        sibling[name] = sorted(choices)[0]

    # ------------------------------------------------------------------------
    # Script
    # ------------------------------------------------------------------------
    lines = []
    out = lines.append
    out("# Generated by flow/scripts/eco_netlist.py; edits of the routed database")
    out("set eco_block [ord::get_db_block]")
    out("set eco_db    [ord::get_db]")
    out("set eco_new_insts {}")
    out("set eco_touched_nets {}")
    out("set eco_sweep_nets {}")
    out("")
    out("proc eco_inst {name} {")
    out("  set inst [$::eco_block findInst $name]")
    out("  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }")
    out("  return $inst")
    out("}")
    out("proc eco_net {name} {")
    out("  set net [$::eco_block findNet $name]")
    out("  if {$net eq \"NULL\"} { set net [odb::dbNet_create $::eco_block $name] }")
    out("  lappend ::eco_touched_nets $name")
    out("  return $net")
    out("}")
    out("proc eco_create {master name} {")
    out("  set cell [$::eco_db findMaster $master]")
    out("  if {$cell eq \"NULL\"} { error \"eco: no master $master\" }")
    out("  set inst [odb::dbInst_create $::eco_block $cell $name]")
    out("  lappend ::eco_new_insts $name")
    out("  return $inst")
    out("}")
    out("proc eco_connect {inst pin net} {")
    out("  set term [$inst findITerm $pin]")
    out("  if {$term eq \"NULL\"} { error \"eco: no pin $pin on [$inst getName]\" }")
    out("  set old [$term getNet]")
    out("  if {$old ne \"NULL\"} {")
    out("    lappend ::eco_sweep_nets [$old getName]")
    out("    lappend ::eco_touched_nets [$old getName]")
    out("    $term disconnect")
    out("  }")
    out("  $term connect [eco_net $net]")
    out("}")
    out("")

    # new combinational cells
    out("# new next-state logic")
    for name, master in cells.items():
        out(f"set inst [eco_create {master} {brace(database_name(args.prefix + name))}]")
        for pin, net in new.cells[name][1].items():
            if net is None:
                continue
            if new.is_output(master, pin):
                out(f"eco_connect $inst {pin} {brace(new_net(net))}")
            else:
                out(f"eco_connect $inst {pin} {brace(target(net)[0])}")
    out("")

    # added registers
    out("# added registers, on the clock, scan enable and chain of a sibling")
    scan_master = {}
    for name in routed_registers:
        scan_master[routed.cells[name][0].split("_ASAP7")[0]] = routed.cells[name][0]
    added_after = {}
    for name in added:
        added_after.setdefault(sibling[name], []).append(name)
    for name in added:
        master = routed.cells[sibling[name]][0]
        qn = new.cells[name][1].get("QN")
        out(f"set inst [eco_create {master} {brace(database_name(name))}]")
        out(f"eco_connect $inst CLK {brace(routed_net_of(sibling[name], 'CLK'))}")
        out(f"eco_connect $inst SE {brace(routed_net_of(sibling[name], 'SE'))}")
        out(f"eco_connect $inst D {brace(target(new.cells[name][1]['D'])[0])}")
        out(f"eco_connect $inst QN {brace(new_net(qn))}")
    out("")

    # rebuilt D pins of kept registers
    out("# kept registers on their new next-state logic")
    for name in changed:
        out(f"eco_connect [eco_inst {brace(name)}] D {brace(target(new.cells[name][1]['D'])[0])}")
    out("")

    # scan chains: removed registers cut out, added ones after their sibling
    out("# scan chains")
    new_chains = []
    for header, members in chains:
        result = []
        for member in members:
            if member in removed:
                continue
            result.append(member)
            result.extend(added_after.get(member, []))
        new_chains.append((header, result))

    def scan_output(member):
        if member in added:
            return new_net(new.cells[member][1]["QN"])
        return routed_net_of(member, "QN")

    # A kept register whose predecessor was removed takes the net that fed
    # the first removed one, so that hold buffers on that path stay.
    for index, (header, members) in enumerate(new_chains):
        old_members = chains[index][1]
        if old_members[-1] != members[-1]:
            sys.exit(f"eco netlist: FAIL, the end of chain {index} moved; join its scan output by hand")
        for position, member in enumerate(members):
            previous = members[position - 1] if position > 0 else None
            if member in added:
                out(f"eco_connect [eco_inst {brace(member)}] SI {brace(scan_output(previous))}")
                continue
            old_position = old_members.index(member)
            old_previous = old_members[old_position - 1] if old_position > 0 else None
            if previous == old_previous:
                continue
            if previous in added:
                source = scan_output(previous)
            else:
                first_removed = old_members[old_members.index(previous) + 1 if previous else 0]
                source = routed_net_of(first_removed, "SI")
            out(f"eco_connect [eco_inst {brace(member)}] SI {brace(source)}")
    out("")

    # removed registers and the logic that only they read
    out("# removed registers")
    for name in removed:
        out(f"set inst [eco_inst {brace(name)}]")
        out("foreach pin {D QN} {")
        out("  set net [[$inst findITerm $pin] getNet]")
        out("  if {$net ne \"NULL\"} { lappend eco_sweep_nets [$net getName]; lappend eco_touched_nets [$net getName] }")
        out("}")
        out("odb::dbInst_destroy $inst")
    out("")

    out("# logic that nothing reads any more")
    out("set eco_swept 0")
    out("while {[llength $eco_sweep_nets] > 0} {")
    out("  set name [lindex $eco_sweep_nets 0]")
    out("  set eco_sweep_nets [lrange $eco_sweep_nets 1 end]")
    out("  set net [$eco_block findNet $name]")
    out("  if {$net eq \"NULL\" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }")
    out("  if {[llength [$net getBTerms]] > 0} { continue }")
    out("  set driver \"\"")
    out("  set loads 0")
    out("  foreach term [$net getITerms] {")
    out("    if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }")
    out("  }")
    out("  if {$loads > 0} { continue }")
    out("  if {$driver ne \"\"} {")
    out("    set master [$driver getMaster]")
    out("    if {[$master isSequential] || ![string match CORE* [$master getType]] || [llength [$driver getITerms]] == 0} { continue }")
    out("    set quiet 1")
    out("    foreach term [$driver getITerms] {")
    out("      if {[$term isOutputSignal] && [$term getNet] ne \"NULL\" && [$term getNet] ne $net} {")
    out("        foreach other [[$term getNet] getITerms] { if {![$other isOutputSignal]} { set quiet 0 } }")
    out("        if {[llength [[$term getNet] getBTerms]] > 0} { set quiet 0 }")
    out("      }")
    out("    }")
    out("    if {!$quiet} { continue }")
    out("    foreach term [$driver getITerms] {")
    out("      set input [$term getNet]")
    out("      if {$input ne \"NULL\" && ![$term isOutputSignal]} { lappend eco_sweep_nets [$input getName] }")
    out("    }")
    out("    odb::dbInst_destroy $driver")
    out("    incr eco_swept")
    out("  }")
    out("  set net [$eco_block findNet $name]")
    out("  if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
    out("    odb::dbNet_destroy $net")
    out("  }")
    out("}")
    out("set eco_touched_nets [lsort -unique $eco_touched_nets]")
    out(f"puts \"eco netlist: [llength $eco_new_insts] cells added, $eco_swept swept, {len(removed)} registers removed\"")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.chains_out, "w") as handle:
        for header, members in new_chains:
            length = len(members)
            handle.write(re.sub(r"length \d+", f"length {length}", header) + "\n")
            for member in members:
                handle.write(f"  {member}\n")

    with open(args.summary, "w") as handle:
        handle.write(f"module            {' '.join(args.module)}\n")
        handle.write(f"registers kept    {len(kept)}\n")
        handle.write(f"cones restructured {len(restructured)} (kept, equal over {width} random vectors)\n")
        handle.write(f"cones rebuilt     {len(changed)}\n")
        handle.write(f"registers added   {len(added)}\n")
        handle.write(f"registers removed {len(removed)}\n")
        handle.write(f"logic cells added {len(cells)}\n")
        for name in removed:
            handle.write(f"removed           {name}\n")
        for name in added:
            handle.write(f"added             {name} after {sibling[name]}\n")
        for header, members in new_chains:
            handle.write(re.sub(r"length \d+", f"length {len(members)}", header) + "\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
