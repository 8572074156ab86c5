#!/usr/bin/env python3
# ============================================================================
# scan_shift_bench.py : shift testbench for a netlist's scan chains
# ============================================================================
"""Write the shift testbench of a level's netlist from its chain lists.

Each chain is shifted on its own clock with scan_en and scan_mode held at 1.
A pattern enters at scan_in and must leave scan_out after exactly the
chain's length in cycles, inverted once a stage. With --break the script
writes instead a copy of the netlist in which one scan input is moved.
"""
import argparse
import re
import sys

PERIOD_NS = 5.0
MARGIN_CYCLES = 64

# walking one between zeros, then 0011 repeated
PATTERN = [0] * 8 + [1] + [0] * 15 + [0, 0, 1, 1] * 10

SCAN_FLOP = re.compile(r"SDFH")
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_chains(path):
    """Chains in file order: bit, clock, length, inverting and flops."""
    chains = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                fields = dict(zip(words[0::2], words[1::2]))
                chains.append({
                    "bit": int(fields["chain"]),
                    "clock": fields["clock"],
                    "length": int(fields["length"]),
                    "inverting": words[-1] == "inverting",
                    "flops": [],
                })
            elif chains:
                chains[-1]["flops"].append(words[0])
    if not chains:
        raise ValueError(f"{path} lists no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['bit']} lists {len(chain['flops'])} flops "
                             f"for a length of {chain['length']}")
    return chains


def module_text(path, name):
    text = open(path).read()
    match = re.search(rf"^module {re.escape(name)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no module {name}")
    return match.group(0)


def module_names(path):
    return re.findall(r"^module (\w+)", open(path).read(), re.M)


def read_ports(module):
    """Port name to (direction, width) from the declarations."""
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                module, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def read_instances(module):
    """Instance name to master and pin connections."""
    instances = {}
    for master, name, body in INSTANCE.findall(module):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\")] = {"master": master, "pins": pins}
    return instances


# ----------------------------------------------------------------------------
# Chain membership
# ----------------------------------------------------------------------------
def check_members(label, instances, chains, spares=None):
    """Every chain flop is a scan flop of the netlist and every scan flop is in
    a chain, but for spare flip-flops, which join none."""
    scan_flops = {name for name, instance in instances.items() if SCAN_FLOP.match(instance["master"])}
    spare_flops = {name for name in scan_flops if spares and name.startswith(spares)}
    listed = [flop for chain in chains for flop in chain["flops"]]
    missing = [flop for flop in listed if flop not in scan_flops]
    repeated = len(listed) - len(set(listed))
    outside = scan_flops - spare_flops - set(listed)
    chained_spares = sorted(spare_flops & set(listed))
    passed = not missing and not repeated and not outside and not chained_spares
    print(f"{'PASS' if passed else 'FAIL'} {label} chain members: {len(scan_flops)} scan flops in the netlist, "
          f"{len(listed)} in {len(chains)} chains, {len(missing)} not found, {repeated} repeated, "
          f"{len(outside)} outside every chain, {len(spare_flops)} spare flip-flops, "
          f"{len(chained_spares)} of them on a chain")
    for flop in (missing + sorted(outside) + chained_spares)[:5]:
        print(f"    {flop}")
    return passed


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------
def write_broken(netlist, top, chains, output):
    """Connect one mid-chain flop's scan input to its predecessor's, so that
    the predecessor drops out of the first chain."""
    chain = chains[0]
    stage = chain["length"] // 2
    victim, skipped = chain["flops"][stage], chain["flops"][stage - 1]
    instances = read_instances(module_text(netlist, top))
    old_net = instances[victim]["pins"]["SI"]
    new_net = instances[skipped]["pins"]["SI"]

    text = open(netlist).read()
    match = next(match for match in INSTANCE.finditer(text) if match.group(2).lstrip("\\") == victim)
    body = match.group(0)
    moved = body.replace(f".SI({old_net})", f".SI({new_net})")
    if moved == body:
        raise ValueError(f"no scan input found on {victim}")
    with open(output, "w") as copy:
        copy.write(text[:match.start()] + moved + text[match.end():])
    print(f"moved: chain {chain['bit']} stage {stage + 1} ({victim}) now takes its scan input from {new_net} "
          f"in place of {old_net}, which leaves out stage {stage} ({skipped}); "
          f"the chain is then {chain['length'] - 1} long")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
PROBE = """\
module scan_shift_chain #(
  parameter string NAME      = "",
  parameter int    LENGTH    = 1,
  parameter bit    INVERTED  = 1'b0,
  parameter int    PATTERN   = 1,
  parameter int    MARGIN    = 0,
  parameter logic [PATTERN-1:0] STREAM = '0
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  localparam int CYCLES = LENGTH + PATTERN + MARGIN;

  logic seen [0:CYCLES-1];
  int   found_length;
  bit   found_inverted;
  bit   aligned;

  initial begin
    scan_in = 1'b0;
    done    = 1'b0;
    errors  = 0;

    // Bit k of the stream goes in ahead of rising edge k and is seen after
    // edge k + LENGTH - 1, so each falling edge samples before it drives.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      scan_in = cycle < PATTERN ? STREAM[cycle] : 1'b0;
    end

    for (int index = 0; index < PATTERN; index++) begin
      if (seen[LENGTH + index] !== (STREAM[index] ^ INVERTED)) begin
        if (errors < 4) begin
          $display("  %s: bit %0d of the pattern left as %b, wanted %b", NAME, index,
                   seen[LENGTH + index], STREAM[index] ^ INVERTED);
        end
        errors++;
      end
    end

    // length and polarity that the output shows
    found_length = -1;
    for (int delay = 1; delay + PATTERN <= CYCLES && found_length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && found_length < 0; polarity++) begin
        aligned = 1'b1;
        for (int index = 0; index < PATTERN; index++) begin
          if (seen[delay + index] !== (STREAM[index] ^ polarity[0])) aligned = 1'b0;
        end
        if (aligned) begin
          found_length   = delay;
          found_inverted = polarity[0];
        end
      end
    end

    if (found_length < 0) begin
      $display("%s %s: %0d flops listed, pattern not seen at scan_out within %0d cycles",
               errors ? "FAIL" : "PASS", NAME, LENGTH, CYCLES - PATTERN);
    end else begin
      $display("%s %s: %0d flops listed, shifted through in %0d cycles%s, %0d of %0d bits right",
               errors ? "FAIL" : "PASS", NAME, LENGTH, found_length,
               found_inverted ? " inverted" : " not inverted", PATTERN - errors, PATTERN);
    end
    done = 1'b1;
  end

endmodule
"""


def bench_text(top, ports, chains, partition_label):
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        if ports.get(clock, ("", 0))[0] != "input":
            raise ValueError(f"{top} has no clock input {clock}")
    scan_width = ports["scan_in"][1]
    longest = max(chain["length"] for chain in chains)
    stream = "".join(str(bit) for bit in reversed(PATTERN))

    lines = [
        "// ============================================================================",
        f"// scan_shift_tb.sv : scan shift through every chain of {top}",
        "// ============================================================================",
        "`timescale 1ns/1ps",
        "",
        PROBE,
        "module scan_shift_tb;",
        "",
        f"  localparam realtime PERIOD = {PERIOD_NS:.1f};",
        "",
        "  // clocks, one phase each",
    ]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines.append("")
    for index, clock in enumerate(clocks):
        lines.append(f"  initial begin #({index} * PERIOD / {len(clocks) + 1}); forever #(PERIOD / 2) {clock} = ~{clock}; end")

    lines += ["", "  // scan ports", f"  logic [{scan_width - 1}:0] scan_in;", f"  wire  [{scan_width - 1}:0] scan_out;", ""]

    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks or name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name in ("scan_en", "scan_mode") or name.startswith("rst_"):
            value = f"{width}'b1" if width == 1 else "'1"
        else:
            value = f"{width}'b0" if width == 1 else "'0"
        connections.append(f"    .{name}({value})")
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]

    lines.append("  // one shifter a chain")
    for number, chain in enumerate(chains):
        bit = chain["bit"]
        inverted = chain["inverting"] and chain["length"] % 2 == 1
        label = f"{chain['owner']}chain {chain['local_bit']} on {chain['clock']} at scan_in[{bit}] to scan_out[{bit}]"
        lines += [
            f"  logic done_{number};",
            f"  int   errors_{number};",
            f"  scan_shift_chain #(.NAME(\"{label}\"), .LENGTH({chain['length']}), .INVERTED(1'b{int(inverted)}),",
            f"    .PATTERN({len(PATTERN)}), .MARGIN({MARGIN_CYCLES}), .STREAM({len(PATTERN)}'b{stream}))",
            f"    u_chain_{number} (.clock({chain['clock']}), .scan_in(scan_in[{bit}]), .scan_out(scan_out[{bit}]),",
            f"    .done(done_{number}), .errors(errors_{number}));",
            "",
        ]

    all_done = " && ".join(f"done_{number}" for number in range(len(chains)))
    all_errors = " + ".join(f"errors_{number}" for number in range(len(chains)))
    limit = (longest + len(PATTERN) + MARGIN_CYCLES + 8) * PERIOD_NS
    lines += [
        "",
        "  // verdict",
        "  initial begin",
        f"    wait ({all_done});",
        f"    if (({all_errors}) != 0) begin",
        f"      $error(\"SCAN SHIFT FAIL: %0d wrong bits in {len(chains)} chains\", {all_errors});",
        "    end else begin",
        f"      $display(\"SCAN SHIFT PASS: {len(chains)} chains{partition_label}\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #({limit:.1f});",
        "    $error(\"SCAN SHIFT FAIL: the shift did not end\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the netlist's own flops")
    parser.add_argument("--partition-netlist", help="netlist of the partition that the top places")
    parser.add_argument("--partition-chains", help="chain list of that partition")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--break", dest="broken", help="write a copy of the netlist with one scan input moved")
    parser.add_argument("--spares", help="name prefix of the spare flip-flops, which join no chain")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        if arguments.broken:
            write_broken(arguments.netlist, arguments.top, chains, arguments.broken)
            return 0

        module = module_text(arguments.netlist, arguments.top)
        ports = read_ports(module)
        instances = read_instances(module)
        passed = check_members(arguments.top, instances, chains, arguments.spares)
        for chain in chains:
            chain["owner"] = ""
            chain["local_bit"] = chain["bit"]

        partition_label = ""
        if arguments.partition_netlist:
            partition = module_names(arguments.partition_netlist)[0]
            partition_chains = read_chains(arguments.partition_chains)
            partition_instances = read_instances(module_text(arguments.partition_netlist, partition))
            passed &= check_members(partition, partition_instances, partition_chains, arguments.spares)
            copies = sorted((name for name, instance in instances.items() if instance["master"] == partition),
                            key=lambda name: int(re.sub(r"\D", "", name) or 0))
            width = max(chain["bit"] for chain in partition_chains) + 1
            for index, name in enumerate(copies):
                for chain in partition_chains:
                    chains.append(dict(chain, bit=width * index + chain["bit"], owner=f"{name} ",
                                       local_bit=chain["bit"]))
            partition_label = f", {len(copies)} copies of {partition} from their netlist included"
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    # every scan port carries exactly one chain
    bits = sorted(chain["bit"] for chain in chains)
    if bits != list(range(ports["scan_in"][1])):
        print(f"FAIL chain ports: chains on bits {bits} of a scan_in of {ports['scan_in'][1]} bits")
        return 1

    with open(arguments.bench, "w") as bench:
        bench.write(bench_text(arguments.top, ports, sorted(chains, key=lambda chain: chain["bit"]), partition_label))
    print(f"bench: {len(chains)} chains, longest {max(chain['length'] for chain in chains)}, "
          f"pattern of {len(PATTERN)} bits, {PERIOD_NS} ns shift clock")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
