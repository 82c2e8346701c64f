#!/usr/bin/env python3
"""Changed registers of an ECO."""
import argparse
import gzip
import os
import re
import subprocess
import sys


def liberty_cells(paths):
    """Pin directions of every Liberty cell, whether the cell is cut (sequential or a macro), and
    the files that hold some cell that is not cut."""
    cells = {}
    logic_files = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            functions = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", rest)
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                next_pin = re.search(r"\b(?:pin|bus)\s*\(", rest)
                own = rest[:next_pin.start()] if next_pin else rest
                if re.search(r"\bfunction\s*:", own):
                    functions.add(pin.group(1))
            sequential = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) is not None \
                or "clock_gating_integrated_cell" in body
            outputs = [name for name, direction in pins.items() if direction == "output"]
            macro = any(name not in functions for name in outputs)
            cells[match.group(1)] = {"pins": pins, "cut": sequential or macro}
            if not (sequential or macro) and path not in logic_files:
                logic_files.append(path)
    return cells, logic_files


def identifier(text):
    """A net or instance name without Verilog's escape."""
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_concatenation(text):
    """The nets of a concatenation, first one first; escaped names end at a space."""
    nets = []
    for match in re.finditer(r"\s*(\\\S+\s|[^,\s][^,]*?)\s*(?:,|$)", text):
        if match.group(1).strip():
            nets.append(match.group(1).strip() + (" " if match.group(1).startswith("\\") else ""))
    return nets


class Netlist:
    """A flat structural netlist: ports, wires and cell instances."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        header = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\);", self.text, re.S | re.M)
        if not header:
            sys.exit(f"eco: no module header in {path}")
        self.name = header.group(1)
        self.port_order = [name.strip() for name in header.group(2).split(",") if name.strip()]
        body_start = header.end()
        body_end = self.text.rindex("endmodule")
        self.declarations = []
        self.ports = {}
        self.instances = []
        statement = re.compile(r"\s*((?:\\\S+\s|[^;])*?);", re.S)
        position = body_start
        while True:
            match = statement.match(self.text, position)
            if not match or match.start(1) >= body_end:
                break
            position = match.end()
            words = match.group(1).strip()
            if not words:
                continue
            keyword = words.split(None, 1)[0]
            if keyword in ("input", "output", "wire", "assign"):
                self.declarations.append(words + " ;")
                if keyword in ("input", "output"):
                    declared = re.match(r"(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\S+)", words)
                    width = None
                    if declared.group(2):
                        width = (int(declared.group(3)), int(declared.group(4)))
                    self.ports[declared.group(5)] = (declared.group(1), width)
                continue
            instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", words, re.S)
            if not instance:
                sys.exit(f"eco: cannot read the statement '{words[:80]}' in {path}")
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", instance.group(3)):
                net = pin.group(2).strip()
                if net.startswith("{"):
                    bits = split_concatenation(net[1:-1])
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin.group(1)}[{index}]"] = bit
                else:
                    connections[pin.group(1)] = net + (" " if net.startswith("\\") else "")
            self.instances.append((instance.group(1), identifier(instance.group(2)), connections, words + " ;"))

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            kind, width = self.ports[name]
            if kind != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        return bits


def cut_netlist(netlist, cells, module_name, key_names):
    """Write the netlist with every cut cell taken out: its outputs become inputs, its inputs outputs."""
    cut_inputs = {}
    cut_outputs = {}
    kept = []
    masters = {}
    for master, name, connections, words in netlist.instances:
        cell = cells.get(master)
        if cell is None:
            sys.exit(f"eco: no Liberty cell {master} for {name}")
        if not cell["cut"]:
            kept.append(words)
            continue
        masters[name] = master
        for pin, net in connections.items():
            if not net:
                continue
            direction = cell["pins"].get(pin.split("[")[0])
            if direction == "output":
                cut_inputs[(name, pin)] = net
            elif direction == "input":
                cut_outputs[(name, pin)] = net
            else:
                sys.exit(f"eco: pin {pin} of {master} has no direction")
    lines = []
    port_names = list(netlist.port_order)
    for key in sorted(cut_inputs):
        port_names.append(key_names[("in",) + key])
    for key in sorted(cut_outputs):
        port_names.append(key_names[("out",) + key])
    lines.append(f"module {module_name}(" + ", ".join(port_names) + ");")
    lines.extend(netlist.declarations)
    for key in sorted(cut_inputs):
        lines.append(f"input {key_names[('in',) + key]};")
        lines.append(f"assign {cut_inputs[key]} = {key_names[('in',) + key]};")
    for key in sorted(cut_outputs):
        lines.append(f"output {key_names[('out',) + key]};")
        lines.append(f"assign {key_names[('out',) + key]} = {cut_outputs[key]};")
    lines.extend(kept)
    lines.append("endmodule")
    return "\n".join(lines) + "\n", set(cut_inputs), set(cut_outputs), masters


def read_aiger_outputs(path):
    """Output literals of an AIGER file, binary or ASCII."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] not in (b"aig", b"aag"):
            sys.exit(f"eco: {path} is not AIGER")
        inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
        if header[0] == b"aag":
            for _ in range(inputs):
                handle.readline()
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline().split()[0]) for _ in range(outputs)]


def run(command, log, cwd):
    print("eco: " + " ".join(command[:2]) + " ...", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        sys.exit(f"eco: {command[0]} failed, see {log}")
    with open(log) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description="Prove which registers' next-state functions differ between two flat netlists.")
    parser.add_argument("--before", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--after", required=True, help="the ECO's synthesized netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, with functions")
    parser.add_argument("--work", required=True, help="folder for the miter and the tools' logs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Read the cells and both netlists
    cells, logic_files = liberty_cells(args.lib)
    print(f"eco: {len(cells)} Liberty cells read", flush=True)
    before = Netlist(args.before)
    after = Netlist(args.after)
    print(f"eco: {len(before.instances)} cells before, {len(after.instances)} after", flush=True)
    if before.ports != after.ports:
        sys.exit("eco: the two netlists have different ports")

    # Name each cut pin the same on both sides
    keys = set()
    for netlist in (before, after):
        for master, name, connections, words in netlist.instances:
            cell = cells.get(master)
            if cell and cell["cut"]:
                for pin in connections:
                    direction = cell["pins"].get(pin.split("[")[0])
                    keys.add(("in" if direction == "output" else "out", name, pin))
    key_names = {key: f"cut_{index}" for index, key in enumerate(sorted(keys))}

    # Cut both netlists at registers, clock gates and SRAMs
    gold, gold_in, gold_out, gold_masters = cut_netlist(before, cells, "eco_before", key_names)
    gate, gate_in, gate_out, gate_masters = cut_netlist(after, cells, "eco_after", key_names)
    only_before = sorted(set(gold_masters) - set(gate_masters))
    only_after = sorted(set(gate_masters) - set(gold_masters))
    polarity = sorted(name for name in set(gold_masters) & set(gate_masters)
                      if re.sub(r"x\d+.*", "", gold_masters[name]) != re.sub(r"x\d+.*", "", gate_masters[name]))
    with open(os.path.join(args.work, "before.v"), "w") as handle:
        handle.write(gold)
    with open(os.path.join(args.work, "after.v"), "w") as handle:
        handle.write(gate)

    # Miter: one output for each compared point, the XOR of both sides
    points = []
    for bit in before.port_bits("output"):
        points.append((f"port {bit}", bit, bit))
    for key in sorted(gold_out & gate_out):
        points.append((f"{key[0]} {key[1]}", key_names[("out",) + key], key_names[("out",) + key]))
    unmatched = sorted(gold_out ^ gate_out)
    inputs = sorted(set(before.port_bits("input")))
    cut_inputs = sorted({key_names[("in",) + key] for key in gold_in | gate_in})
    lines = ["module eco_miter(" + ", ".join([f"p_{index}" for index in range(len(inputs))] + cut_inputs
                                             + [f"difference_{index}" for index in range(len(points))]) + ");"]
    for index in range(len(inputs)):
        lines.append(f"input p_{index};")
    for name in cut_inputs:
        lines.append(f"input {name};")
    for index in range(len(points)):
        lines.append(f"output difference_{index};")
    for side, netlist, own_in, own_out in (("before", before, gold_in, gold_out), ("after", after, gate_in, gate_out)):
        connections = []
        for name in netlist.port_order:
            kind, width = netlist.ports[name]
            size = 1 if width is None else abs(width[0] - width[1]) + 1
            lines.append(f"wire [{size - 1}:0] {side}_{name};")
            connections.append(f".{name}({side}_{name})")
        for key in sorted(own_in):
            connections.append(f".{key_names[('in',) + key]}({key_names[('in',) + key]})")
        for key in sorted(own_out):
            lines.append(f"wire {side}_{key_names[('out',) + key]};")
            connections.append(f".{key_names[('out',) + key]}({side}_{key_names[('out',) + key]})")
        lines.append(f"eco_{side} {side}_netlist(" + ", ".join(connections) + ");")
    for index, bit in enumerate(inputs):
        name, _, number = bit.partition("[")
        number = number.rstrip("]")
        kind, width = before.ports[name]
        offset = 0 if width is None else int(number) - min(width)
        lines.append(f"assign before_{name}[{offset}] = p_{index};")
        lines.append(f"assign after_{name}[{offset}] = p_{index};")
    for index, (label, gold_name, gate_name) in enumerate(points):
        if label.startswith("port "):
            name, _, number = gold_name.partition("[")
            kind, width = before.ports[name]
            offset = 0 if width is None else int(number.rstrip("]")) - min(width)
            lines.append(f"assign difference_{index} = before_{name}[{offset}] ^ after_{name}[{offset}];")
        else:
            lines.append(f"assign difference_{index} = before_{gold_name} ^ after_{gate_name};")
    lines.append("endmodule")
    with open(os.path.join(args.work, "miter.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco: {len(points)} points compared, {len(cut_inputs)} cut points, {len(inputs)} input bits", flush=True)

    # Build the miter's AIG from the cells' Liberty functions
    # The miter's own inputs are all that is left undriven, and become free inputs of the AIG.
    reads = " ".join(f"read_liberty -ignore_miss_func {os.path.abspath(path)};" for path in logic_files)
    script = (f"{reads} read_verilog before.v after.v miter.v; hierarchy -top eco_miter; flatten; "
              "setundef -undriven -anyseq; opt_clean; techmap; opt -fast; aigmap; opt_clean; "
              "stat; write_aiger -map miter.map miter.aig")
    run(["yosys", "-q", "-l", "yosys.log", "-p", script], os.path.join(args.work, "yosys_console.log"), args.work)

    # Sweep the miter by SAT: an output that becomes constant 0 is proved equal
    abc_script = "&r miter.aig; &ps; &fraig -v; &ps; &w swept.aig"
    run(["yosys-abc", "-c", abc_script], os.path.join(args.work, "abc_sweep.log"), args.work)
    swept = read_aiger_outputs(os.path.join(args.work, "swept.aig"))
    if len(swept) != len(points):
        sys.exit(f"eco: the swept miter has {len(swept)} outputs for {len(points)} points")
    open_points = [index for index, literal in enumerate(swept) if literal != 0]
    print(f"eco: {len(points) - len(open_points)} points proved equal by sweeping, {len(open_points)} left", flush=True)

    # Solve each point left on its own: a counterexample proves a change
    changed = []
    unproved = []
    for index in open_points:
        if swept[index] == 1:
            changed.append(index)
            continue
        command = f"&r swept.aig; &cone -O {index}; &sat -v -C 0"
        log = run(["yosys-abc", "-c", command], os.path.join(args.work, f"abc_point_{index}.log"), args.work)
        counts = {}
        for kind in ("Sat", "Unsat", "Undef"):
            found = re.search(rf"^{kind}\s+calls\s+(\d+)", log, re.M)
            counts[kind] = int(found.group(1)) if found else None
        if counts["Sat"] == 1 and counts["Unsat"] == 0:
            changed.append(index)
        elif counts["Unsat"] == 1 and counts["Sat"] == 0:
            continue
        else:
            unproved.append(index)

    # Report
    with open(args.report, "w") as handle:
        handle.write(f"# Points whose function differs between {args.before} and {args.after}\n")
        handle.write(f"# {len(points)} points compared: output ports and the inputs of registers, clock gates and SRAMs,\n")
        handle.write("# with register, clock gate and SRAM outputs and input ports as cut points\n")
        for index in changed:
            handle.write(f"changed {points[index][0]}\n")
        for index in unproved:
            handle.write(f"unproved {points[index][0]}\n")
        for name in only_before:
            handle.write(f"only_before {name}\n")
        for name in only_after:
            handle.write(f"only_after {name}\n")
        for key in unmatched:
            handle.write(f"unmatched {key[1]} {key[2]}\n")
        for name in polarity:
            handle.write(f"polarity {name} {gold_masters[name]} {gate_masters[name]}\n")
    registers = sorted({points[index][0].split()[0] for index in changed})
    print(f"eco: {len(changed)} points changed on {len(registers)} cells, {len(unproved)} unproved, "
          f"{len(only_before) + len(only_after)} cells on one side only, {len(unmatched)} pins unmatched, "
          f"{len(polarity)} of another flop type", flush=True)
    print(f"eco: report in {args.report}", flush=True)
    if unproved or only_before or only_after or unmatched or polarity:
        sys.exit("eco: the comparison is not complete")


if __name__ == "__main__":
    main()
