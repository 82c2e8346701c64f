#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed registers."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_changed_registers import Netlist, liberty_cells  # noqa: E402


def tcl_word(text):
    """A name as one Tcl list element, braced so that brackets and dollars stay as they are."""
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones of the changed registers, from the ECO's netlist, as a Tcl list.")
    parser.add_argument("--netlist", required=True, help="the ECO's synthesized netlist")
    parser.add_argument("--changed", required=True, help="report of the changed registers")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="Tcl file with the cones")
    args = parser.parse_args()

    # Read the changed registers: only D pins of flops may change
    registers = []
    with open(args.changed) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "changed":
                sys.exit(f"eco: the comparison left '{line.strip()}'")
            if len(words) != 3 or words[2] != "D":
                sys.exit(f"eco: only a register's D pin can change here, not '{line.strip()}'")
            registers.append(words[1])
    if not registers:
        sys.exit("eco: no changed registers")

    cells, _ = liberty_cells(args.lib)
    netlist = Netlist(args.netlist)
    by_name = {name: (master, connections) for master, name, connections, words in netlist.instances}

    # Find the driver of every net
    drivers = {}
    for master, name, connections, words in netlist.instances:
        for pin, net in connections.items():
            if net and cells[master]["pins"].get(pin.split("[")[0]) == "output":
                drivers[net.strip()] = (name, pin)
    inputs = set(netlist.port_bits("input"))

    # Walk back from each changed D pin to register outputs, input ports and constants
    cone = []
    in_cone = set()
    seen = set()
    leaves = {}
    targets = []
    pending = []
    for register in registers:
        if register not in by_name:
            sys.exit(f"eco: no register {register} in {args.netlist}")
        master, connections = by_name[register]
        if not master.startswith("DFFHQN"):
            sys.exit(f"eco: {register} is a {master}, not a DFFHQN flop")
        targets.append((register, connections["D"].strip()))
        pending.append(connections["D"].strip())
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            leaves[net] = ("port", net, "")
            continue
        if re.fullmatch(r"1'b[01]", net):
            leaves[net] = ("constant", net[-1], "")
            continue
        if net not in drivers:
            sys.exit(f"eco: net {net} has no driver")
        name, pin = drivers[net]
        master, connections = by_name[name]
        if cells[master]["cut"]:
            if not master.startswith("DFFHQN") or pin != "QN":
                sys.exit(f"eco: the cone reaches {pin} of {master} {name}, which the ECO does not handle")
            leaves[net] = ("register", name, pin)
            continue
        if name not in in_cone:
            in_cone.add(name)
            cone.append((name, master, connections))
        for other_pin, other in connections.items():
            if other and cells[master]["pins"].get(other_pin) == "input":
                pending.append(other.strip())

    # Name the new nets and cells
    net_names = {}
    for name, master, connections in cone:
        for pin, net in connections.items():
            net = net.strip()
            if net and net not in leaves and net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
    with open(args.out, "w") as handle:
        handle.write(f"# Fan-in cones of {len(registers)} changed registers from {args.netlist}\n")
        handle.write("# cell: new name, master, name in the ECO netlist, then pin and net pairs\n")
        handle.write("set cone_cells {\n")
        for index, (name, master, connections) in enumerate(sorted(cone)):
            pairs = []
            for pin, net in sorted(connections.items()):
                net = net.strip()
                if not net:
                    continue
                if net in leaves:
                    kind, leaf, leaf_pin = leaves[net]
                    pairs.append(f"{pin} {{{kind} {tcl_word(leaf)} {leaf_pin}}}")
                else:
                    pairs.append(f"{pin} {{net {net_names[net]}}}")
            handle.write(f"  {{eco_{index} {master} {tcl_word(name)} {{{' '.join(pairs)}}}}}\n")
        handle.write("}\n")
        handle.write("# changed register and the cone net for its D pin\n")
        handle.write("set cone_registers {\n")
        for register, net in targets:
            if net in leaves:
                kind, leaf, leaf_pin = leaves[net]
                handle.write(f"  {{{tcl_word(register)} {{{kind} {tcl_word(leaf)} {leaf_pin}}}}}\n")
            else:
                handle.write(f"  {{{tcl_word(register)} {{net {net_names[net]}}}}}\n")
        handle.write("}\n")
    kinds = {}
    for kind, leaf, pin in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    masters = {}
    for name, master, connections in cone:
        masters[master] = masters.get(master, 0) + 1
    print(f"eco: cones of {len(registers)} registers hold {len(cone)} cells and {len(net_names)} nets, "
          f"from {', '.join(f'{count} {kind} leaves' for kind, count in sorted(kinds.items()))}")
    print("eco: cone cells " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
