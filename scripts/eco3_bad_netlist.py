#!/usr/bin/env python3
# ============================================================================
# eco3_bad_netlist.py : top netlist with axi_awready out of reset
# ============================================================================
"""Write a copy of the top's final netlist in which axi_awready no longer
carries the AXI reset.

    eco3_bad_netlist.py --netlist TOP.v --out build/.../BAD.v

The gate that drives the port is found through its output buffers, and each
of its inputs whose fan-in reaches an AXI reset synchronizer (the register
domain's, or the handshake outputs' own on the tops of ECO 5) or the
rst_axi_n pin is tied to 1'b1. The fan-in is followed through combinational
cells and stops at every other flip-flop, latch, clock gate and macro.
Exits 1 if no such gate or input is found.
"""
import argparse
import glob
import os
import re
import sys

CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)


# ============================================================================
# Cell pins
# ============================================================================
def cell_pins(folder):
    """Output and input pins of each kit cell, by name without its threshold."""
    pins = {}
    for path in glob.glob(os.path.join(folder, "*.v")):
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            outputs = set()
            inputs = set()
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", match.group(3), re.M):
                group = outputs if kind == "output" else inputs
                group.update(name.strip() for name in names.split(",") if name.strip())
            pins[base_cell(match.group(1))] = (outputs, inputs)
    return pins


def base_cell(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


def plain(net):
    return net.strip()


# ============================================================================
# Netlist
# ============================================================================
def read_netlist(text, pins):
    """Instances with their connections, and the driver of each net."""
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, connections, match.span(3))
        outputs = pins.get(base_cell(cell), (set(), set()))[0]
        for pin, net in connections.items():
            if pin in outputs and net:
                drivers[net] = (name, pin)
    return instances, drivers


def is_buffer(cell):
    return re.match(r"(BUF|HB)\w*$", base_cell(cell)) is not None


def is_sequential(cell, pins):
    known = pins.get(base_cell(cell))
    return known is None or "CLK" in known[1]


def reset_source(net, instances, drivers, pins, depth=8, seen=None):
    """Path from net back to the AXI reset, or None if its fan-in has none."""
    seen = set() if seen is None else seen
    if net == "rst_axi_n":
        return [net + " (pin)"]
    if net in seen or depth == 0 or net not in drivers:
        return None
    seen.add(net)
    name, pin = drivers[net]
    cell, connections, _ = instances[name]
    here = f"{net} <- {cell} {name}/{pin}"
    if re.search(r"u_reset_axi(_port)?\.stage\d_q", name):
        return [here]
    if is_sequential(cell, pins):
        return None
    inputs = pins[base_cell(cell)][1]
    for input_pin, input_net in sorted(connections.items()):
        if input_pin not in inputs:
            continue
        path = reset_source(input_net, instances, drivers, pins, depth - 1, seen)
        if path:
            return [here] + path
    return None


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="axi_awready")
    parser.add_argument("--cells", default=CELL_MODELS, help="the kit's Verilog cell models")
    args = parser.parse_args()

    pins = cell_pins(args.cells)
    if not pins:
        sys.exit(f"eco3 bad netlist: FAIL, no cell models in {args.cells}")
    text = open(args.netlist).read()
    instances, drivers = read_netlist(text, pins)

    # the gate behind the port's output buffers
    net = args.port
    buffers = []
    while net in drivers and is_buffer(instances[drivers[net][0]][0]):
        name = drivers[net][0]
        buffers.append(name)
        net = instances[name][1].get("A", "")
    if net not in drivers:
        print(f"eco3 bad netlist: FAIL, no gate drives {args.port}")
        return 1
    gate, output = drivers[net]
    cell, connections, (start, end) = instances[gate]
    print(f"eco3 bad netlist: {args.port} is driven by {cell} {gate}/{output}"
          + (f" through {', '.join(buffers)}" if buffers else ""))

    # inputs reached by the AXI reset, tied high
    inputs = pins[base_cell(cell)][1]
    body = text[start:end]
    tied = 0
    for pin, input_net in sorted(connections.items()):
        if pin not in inputs:
            continue
        path = reset_source(input_net, instances, drivers, pins)
        if not path:
            print(f"eco3 bad netlist: {gate}/{pin} ({input_net}) kept, no AXI reset in its fan-in")
            continue
        body, count = re.subn(rf"\.{pin}\s*\(\s*{re.escape(input_net)}\s*\)", f".{pin}(1'b1)", body)
        if count != 1:
            print(f"eco3 bad netlist: FAIL, {gate}/{pin} is connected {count} times")
            return 1
        tied += 1
        print(f"eco3 bad netlist: {gate}/{pin} tied to 1'b1, from {' <- '.join(path)}")
    if tied == 0:
        print(f"eco3 bad netlist: FAIL, no input of {gate} carries the AXI reset")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"eco3 bad netlist: {tied} of the inputs of {gate} tied, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
