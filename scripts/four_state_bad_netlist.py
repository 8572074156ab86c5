#!/usr/bin/env python3
# ============================================================================
# four_state_bad_netlist.py : bad case of the four-state run on final netlists
# ============================================================================
"""Write a copy of the top's final netlist in which an unclocked spare
flip-flop drives a partition's control input in place of its released net.

    four_state_bad_netlist.py --netlist TOP.v --out BAD.v

The spare's output is unknown for ever, so the four-state run on the copy
must report that input as unknown. Exits 1 if the netlist has no spare
flip-flop with an open output or no partition input of that name.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare", default="spare_g0_SDFHx1_0")
    parser.add_argument("--instance", default="u_lane0")
    parser.add_argument("--pin", default="ctl_host_flush")
    args = parser.parse_args()

    text = open(args.netlist).read()
    net = "four_state_bad_net"

    # the spare's last pin connection gains its open output
    spare = re.search(rf"^\s*SDFHx1_\w+ {re.escape(args.spare)} \((.*?)\);", text, re.M | re.S)
    if not spare or ".QN(" in spare.group(1):
        sys.exit(f"four-state bad netlist: FAIL, no spare flip-flop {args.spare} with an open output")
    start, end = spare.span(1)
    text = text[:start] + spare.group(1) + f",\n    .QN({net})" + text[end:]

    # the partition's input takes that output in place of its net
    block = re.search(rf"^\s*hase_lane {re.escape(args.instance)} \((.*?)\);", text, re.M | re.S)
    if not block:
        sys.exit(f"four-state bad netlist: FAIL, no partition instance {args.instance}")
    pins, count = re.subn(rf"\.{re.escape(args.pin)}\(([^)]*)\)", f".{args.pin}({net})", block.group(1))
    if count != 1:
        sys.exit(f"four-state bad netlist: FAIL, {args.instance} has no single pin {args.pin}")
    start, end = block.span(1)
    text = text[:start] + pins + text[end:]

    # the new net is declared in the top module
    header = re.search(r"^module hase_gbx\b.*?\);\n", text, re.M | re.S)
    if not header:
        sys.exit("four-state bad netlist: FAIL, no module hase_gbx")
    text = text[:header.end()] + f" wire {net};\n" + text[header.end():]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"four-state bad netlist: {args.spare}/QN drives {args.instance}.{args.pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
