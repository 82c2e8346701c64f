#!/usr/bin/env python3
"""Clock gate test enable off scan_en"""
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist in which one clock gate's SE is off scan_en.")
    parser.add_argument("netlist", help="netlist to read")
    parser.add_argument("output", help="damaged copy to write, which may be the netlist itself")
    parser.add_argument("--gate", default="u_radix3_core.u_clock_gate.u_cell", help="clock gate instance")
    parser.add_argument("--net", help="existing net to put SE on, instead of a new tie-low net")
    args = parser.parse_args()

    # Refuse to overwrite a netlist outside the working folder
    # A fault runs in a copy of the project, and a build folder that is a link
    # would otherwise send the damage into the real build.
    target = os.path.realpath(args.output)
    if os.path.exists(target) and not target.startswith(os.path.realpath(os.getcwd()) + os.sep):
        print(f"scan enable fault: {args.output} is outside {os.getcwd()}, not overwritten")
        return 2

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the gate and its SE connection
    name = re.escape(args.gate)
    instance = re.search(r"\n\s*(ICG\w+)\s+\\?" + name + r"\s*\((.*?)\);", text, re.S)
    if not instance:
        print(f"scan enable fault: no clock gate {args.gate} in {args.netlist}")
        return 1
    connection = re.search(r"\.SE\(\s*([^()]*?)\s*\)", instance.group(2))
    if not connection:
        print(f"scan enable fault: {args.gate} has no SE connection")
        return 1
    print(f"scan enable fault: {instance.group(1)} {args.gate} has SE on {connection.group(1)}")

    # Move SE to the new net
    net = args.net or "scan_fault_low"
    start = instance.start(2) + connection.start(1)
    end = instance.start(2) + connection.end(1)
    text = text[:start] + net + text[end:]
    if not args.net:
        tie = (f" wire {net};\n TIELOx1_ASAP7_75t_R scan_fault_tie (.L({net}));\n")
        position = text.rindex("endmodule")
        text = text[:position] + tie + text[position:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan enable fault: wrote {args.output} with SE of {args.gate} on {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
