#!/usr/bin/env python3
"""Scan shift simulation."""
import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
OWN_MODEL_FILES = (
    "tests/scan/sequential_cells.sv",
    "tests/models/ICGx1_ASAP7_75t_R.sv",
    "tests/models/fakeram7_256x32.sv",
    "tests/models/fakeram_256x64.sv",
    "tests/models/fakeram_256x128.sv",
)
HARNESS = "tests/scan/scan_tb.sv"
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
SCAN_CELL = re.compile(r"^SDFH")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
CLOCK_GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE")
SPARE_PREFIX = "spare_"
CONSTANT = re.compile(r"^\d*'[bdho][0-9a-fxz_]+$", re.I)


class ChainError(Exception):
    pass


def cell_model_paths(names):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("cell models: FLOW_HOME is not set, so the cell models cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    missing = [name for name in names if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        raise SystemExit(f"cell models: no {', '.join(missing)} in {folder}")
    return [os.path.join(folder, name) for name in names]


def regular_twin(cell):
    match = VT_SUFFIX.match(cell)
    return match.group(1) + "R" if match else cell


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_model_ports(paths):
    """Read the ports of every module in model files, in order, with their directions."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.group(1), match.group(2) or "", match.group(3)
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=\binput\b|\boutput\b|\binout\b|;|$)",
                                           header + ";" + body, re.S):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for word in re.findall(r"[A-Za-z_]\w*", words):
                    if word not in ("wire", "reg", "logic", "signed", "unsigned", "var"):
                        ports[word] = declaration.group(1)
            order = [word for word in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", header)) if word in ports]
            models.setdefault(name, (ports, list(dict.fromkeys(order))))
    return models


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_connection(text):
    """Split a connection into its bits, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for character in text[1:-1]:
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += character == "{"
            depth -= character == "}"
            current += character
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_connection(part))
        return bits
    return [unescape(text)]


def read_connections(text):
    """Read the .PIN(NET) list of one instance."""
    connections = {}
    position = 0
    while True:
        match = re.compile(r"\.\s*(\\\S+|\w+)\s*\(").search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        start = index
        while depth > 0:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        connections[unescape(match.group(1))] = text[start:index - 1]
        position = index
    return connections


class Netlist:
    """A flat netlist: ports, instances and the driver of every net."""

    def __init__(self, path, models):
        self.path = path
        with open(path) as handle:
            text = strip_comments(handle.read())
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise SystemExit(f"netlist: no module in {path}")
        self.name = unescape(module.group(1))
        body = module.group(3)
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.assigned = {}
        self.cell_types = set()
        self.wires = set()

        # Split into statements, minding escaped names
        statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
        for statement in statements:
            statement = statement.strip().rstrip(";").strip()
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                for port in declaration.group(5).split(","):
                    port = unescape(port)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{port}[{bit}]"] = keyword
                    else:
                        self.ports[port] = keyword
                continue
            if keyword in ("wire", "supply0", "supply1", "tri"):
                names = re.sub(r"\[[^\]]*\]", " ", statement[len(keyword):])
                self.wires.update(unescape(name) for name in names.split(","))
                continue
            if keyword == "assign":
                assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
                targets = split_connection(assignment.group(1))
                sources = split_connection(assignment.group(2))
                for target, source in zip(targets, sources):
                    self.assigned[target] = source
                    self.drivers[target] = ("assign", "")
                continue
            instance = re.match(r"(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise SystemExit(f"netlist: cannot read this statement of {path}: {statement[:120]}")
            cell = unescape(instance.group(1))
            name = unescape(instance.group(2))
            ports, _ = models.get(regular_twin(cell), ({}, []))
            connections = {}
            for pin, connection in read_connections(instance.group(3)).items():
                bits = split_connection(connection)
                if len(bits) > 1:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = (bit, ports.get(pin))
                elif bits:
                    connections[pin] = (bits[0], ports.get(pin))
            self.instances[name] = (cell, {pin: net for pin, (net, _) in connections.items()})
            self.cell_types.add(cell)
            for pin, (net, direction) in connections.items():
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def simulation_copy(self, folder):
        """Give a path that a simulator accepts, renaming nets that share an instance's name."""
        clashes = sorted(self.wires & set(self.instances))
        if not clashes:
            return self.path
        if any(re.search(r"[^\w]", name) for name in clashes):
            raise SystemExit(f"netlist: {self.path} has escaped net names that are also instance names")
        with open(self.path) as handle:
            text = handle.read()
        for name in clashes:
            text = re.sub(r"(?<![\w\\$.])" + re.escape(name) + r"(?=\s*[),};])", name + "_net", text)
        path = os.path.join(folder, os.path.basename(self.path))
        with open(path, "w") as handle:
            handle.write(text)
        print(f"netlist: {len(clashes)} nets of {self.path} share an instance's name ({clashes[0]}), "
              f"which Verilog forbids, so the simulation reads a copy with them renamed")
        return path

    def scan_flops(self):
        return sorted(name for name, (cell, _) in self.instances.items()
                      if SCAN_CELL.match(cell) and not name.startswith(SPARE_PREFIX))

    def spares(self, pattern):
        return sorted(name for name, (cell, _) in self.instances.items()
                      if pattern.match(cell) and name.startswith(SPARE_PREFIX))


def trace_chain(netlist, chain, lane_chains):
    """Follow one chain back from scan_out to scan_in and count its flops and inversions."""
    net = f"scan_out[{chain}]"
    if netlist.ports.get(net) != "output":
        raise ChainError(f"no output port {net}")
    flops = []
    inversions = 0
    buffers = 0
    segments = []
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"the chain loops at net {net}")
        seen.add(net)
        if netlist.ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                raise ChainError(f"the chain starts at {net}, not at scan_in[{chain}]")
            break
        if net not in netlist.drivers:
            raise ChainError(f"net {net} has no driver, after {len(flops)} flops from scan_out")
        name, pin = netlist.drivers[net]
        if name == "assign":
            net = netlist.assigned[net]
            continue
        cell, connections = netlist.instances[name]
        if SCAN_CELL.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            if "SI" not in connections:
                raise ChainError(f"{name} has no SI connection")
            net = connections["SI"]
        elif BUFFER_CELL.match(cell):
            buffers += 1
            net = connections["A"]
        elif INVERTER_CELL.match(cell):
            buffers += 1
            inversions += 1
            net = connections["A"]
        elif lane_chains is not None and cell == "pnc_lane" and pin.startswith("scan_out["):
            lane_chain = int(pin[len("scan_out["):-1])
            length, lane_inversions = lane_chains[lane_chain]
            segments.append(f"{name} chain {lane_chain}")
            flops.extend(f"{name}.{index}" for index in range(length))
            inversions += lane_inversions
            net = connections.get(f"scan_in[{lane_chain}]")
            if net is None:
                raise ChainError(f"{name} has no scan_in[{lane_chain}] connection")
        else:
            raise ChainError(f"net {net} is driven by {cell} {name} pin {pin}, after {len(flops)} flops from scan_out")
    if not flops:
        raise ChainError("no flops between scan_in and scan_out")
    return {"length": len(flops), "inversions": inversions, "buffers": buffers, "flops": flops,
            "segments": list(reversed(segments))}


def trace_scan_enable(netlist, net):
    """Follow a net back to the scan_en port through buffers, and give the reason where it does not get there."""
    inversions = 0
    seen = set()
    while True:
        if CONSTANT.match(net):
            return f"tied to {net}"
        if net in seen:
            return f"loops at net {net}"
        seen.add(net)
        if netlist.ports.get(net) == "input":
            if net != "scan_en":
                return f"driven from port {net}"
            if inversions % 2:
                return f"inverted from scan_en by {inversions} inverters"
            return None
        if net not in netlist.drivers:
            return f"net {net} has no driver"
        name, pin = netlist.drivers[net]
        if name == "assign":
            net = netlist.assigned[net]
            continue
        cell, connections = netlist.instances[name]
        if TIE_CELL.match(cell):
            return f"tied by {cell} {name}"
        if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            inversions += 1 if INVERTER_CELL.match(cell) else 0
            if "A" not in connections:
                return f"{cell} {name} has no input"
            net = connections["A"]
            continue
        return f"driven by {cell} {name} pin {pin}"


def check_spares(netlist, label):
    """Spare flip-flops and clock gates stay out of the chains, with every input on a tie cell."""
    spares = netlist.spares(SCAN_CELL) + netlist.spares(CLOCK_GATE_CELL)
    failures = []
    for name in spares:
        cell, connections = netlist.instances[name]
        for pin, net in sorted(connections.items()):
            if (name, pin) not in netlist.loads.get(net, []):
                continue
            driver = netlist.drivers.get(net)
            if not driver or driver[0] == "assign" or not TIE_CELL.match(netlist.instances[driver[0]][0]):
                failures.append(f"  spare {name} ({cell})  USED  pin {pin} on net {net}, not on a tie cell")
    print(f"scan shift: {label}: {len(netlist.spares(SCAN_CELL))} spare flip-flops and "
          f"{len(netlist.spares(CLOCK_GATE_CELL))} spare clock gates, outside the chains, "
          f"{len(spares) - len({line.split()[1] for line in failures})} with every input tied")
    for line in failures:
        print(line)
    if failures:
        return [f"{label}: {len(failures)} spare pins off their tie cells; a spare in use must join a chain and the tree"]
    return []


def check_clock_gates(netlist, label):
    """Every clock gate's SE comes from scan_en through buffers or an even number of inverters."""
    gates = sorted(name for name, (cell, _) in netlist.instances.items()
                   if CLOCK_GATE_CELL.match(cell) and not name.startswith(SPARE_PREFIX))
    if not gates:
        print(f"scan shift: {label}: no clock gate in {netlist.path}")
        return [f"{label}: no clock gate found, so no test enable could be checked"]
    failures = []
    for name in gates:
        cell, connections = netlist.instances[name]
        net = connections.get("SE")
        reason = trace_scan_enable(netlist, net) if net else "SE unconnected"
        if reason:
            failures.append(f"  clock gate {name} ({cell})  OFF  SE on net {net or 'none'}, {reason}")
    print(f"scan shift: {label}: {len(gates)} clock gates, {len(gates) - len(failures)} with SE on scan_en through buffers")
    for line in failures:
        print(line)
    if failures:
        return [f"{label}: {len(failures)} of {len(gates)} clock gates with SE off scan_en"]
    return []


def check_lane_scan_enables(top, lane_gate_count):
    """Every lane instance takes its scan_en from the top's scan_en through buffers."""
    lanes = sorted(name for name, (cell, _) in top.instances.items() if cell == "pnc_lane")
    if not lanes:
        print(f"scan shift: top: no lane instance in {top.path}")
        return ["top: no lane instance found, so no lane's scan_en could be checked"]
    failures = []
    for name in lanes:
        net = top.instances[name][1].get("scan_en")
        reason = trace_scan_enable(top, net) if net else "scan_en unconnected"
        if reason:
            failures.append(f"  lane {name}  OFF  scan_en on net {net or 'none'}, {reason}")
    print(f"scan shift: top: {len(lanes)} lane instances of {lane_gate_count} clock gates each, "
          f"{len(lanes) - len(failures)} with scan_en from scan_en through buffers")
    for line in failures:
        print(line)
    if failures:
        return [f"top: {len(failures)} of {len(lanes)} lane instances with scan_en off scan_en"]
    return []


def trace_all(netlist, chain_count, lane_chains=None):
    results = {}
    for chain in range(chain_count):
        try:
            results[chain] = trace_chain(netlist, chain, lane_chains)
        except ChainError as error:
            results[chain] = {"error": str(error)}
    return results


def write_cell_aliases(path, cell_types, models):
    """Write a module for each low and super-low threshold cell that calls its regular twin."""
    written = 0
    with open(path, "w") as handle:
        handle.write("// Threshold aliases of the regular cell models\n\n")
        for cell in sorted(cell_types):
            match = VT_SUFFIX.match(cell)
            if not match:
                continue
            regular = regular_twin(cell)
            if regular not in models:
                raise SystemExit(f"cell models: no model of {regular}, the regular twin of {cell}")
            ports, order = models[regular]
            handle.write(f"module {cell} ({', '.join(order)});\n")
            for port in order:
                handle.write(f"  {ports[port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in order)
            handle.write(f"  {regular} twin ({connections});\nendmodule\n\n")
            written += 1
    return written


def check_models(cell_types, models):
    missing = sorted(cell for cell in cell_types if cell not in models and not VT_SUFFIX.match(cell))
    if missing:
        raise SystemExit(f"cell models: no simulation model for {', '.join(missing)}")


def report_trace(label, netlist, results):
    print(f"scan shift: {label}: {len(netlist.scan_flops())} scan flops in {netlist.path}")
    for chain, result in results.items():
        if "error" in result:
            print(f"  chain {chain:2d}  BROKEN  {result['error']}")
        else:
            through = f", through {', '.join(result['segments'])}" if result["segments"] else ""
            print(f"  chain {chain:2d}  {result['length']:5d} flops, {result['inversions']:5d} inversions, "
                  f"{result['buffers']} buffers{through}")


def check_coverage(netlist, results, label):
    """Every scan flop stands on exactly one chain."""
    local = [flop for result in results.values() for flop in result.get("flops", []) if flop in netlist.instances]
    repeated = len(local) - len(set(local))
    missing = sorted(set(netlist.scan_flops()) - set(local))
    faults = []
    if repeated:
        faults.append(f"{label}: {repeated} flops stand on more than one chain")
    if missing:
        faults.append(f"{label}: {len(missing)} scan flops are on no chain, such as {missing[0]}")
    spares = sorted(flop for flop in local if flop.startswith(SPARE_PREFIX))
    if spares:
        faults.append(f"{label}: {len(spares)} spare flip-flops stand on a chain, such as {spares[0]}")
    return faults


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise SystemExit(f"scan shift: FAIL, {command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise SystemExit(f"scan shift: FAIL, {command[0]} ran past {timeout} s, see {log_path}")
    return completed.returncode


def compare(chains, patterns, outputs, chain_count):
    """Compare scan_out with the pattern shifted by each chain's length."""
    cycles = len(patterns)
    results = {}
    for chain in range(chain_count):
        trace = chains[chain]
        length, parity = trace["length"], trace["inversions"] % 2
        sent = [(word >> chain) & 1 for word in patterns]
        received = [[(word >> chain) & 1 for word in output] for output in outputs]
        window = range(length, cycles + 1)
        unknown = sum(1 for cycle in window if len({run[cycle] for run in received}) > 1)
        wrong = sum(1 for cycle in window if received[0][cycle] != sent[cycle - length] ^ parity)
        result = {"checked": len(window), "unknown": unknown, "wrong": wrong, "arrival": None}
        if wrong:
            # Look for the delay and polarity at which the pattern does arrive
            for delay in range(1, cycles - 16):
                for polarity in (0, 1):
                    if all(received[0][cycle] == sent[cycle - delay] ^ polarity for cycle in range(delay, cycles + 1)):
                        result["arrival"] = (delay, polarity)
                        break
                if result["arrival"]:
                    break
        results[chain] = result
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=("lane", "pnc"), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--lane-netlist", help="lane netlist, for the top")
    parser.add_argument("--build", required=True, help="working folder")
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_CORES", "4")))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the build and for each run")
    args = parser.parse_args()
    if args.level == "pnc" and not args.lane_netlist:
        parser.error("the top needs --lane-netlist")
    start = time.time()
    os.makedirs(args.build, exist_ok=True)

    # Read the models and netlists
    cell_models = cell_model_paths(CELL_MODEL_FILES)
    own_models = [os.path.join(ROOT, name) for name in OWN_MODEL_FILES]
    for path in [args.netlist] + ([args.lane_netlist] if args.lane_netlist else []) + own_models:
        if not os.path.isfile(path):
            raise SystemExit(f"scan shift: no file {path}")
    models = read_model_ports(cell_models + own_models)
    print(f"scan shift: read {len(models)} cell and macro models")
    lane = Netlist(args.lane_netlist if args.level == "pnc" else args.netlist, models)
    if lane.name != "pnc_lane":
        raise SystemExit(f"scan shift: {lane.path} holds {lane.name}, not pnc_lane")
    models["pnc_lane"] = ({port.split("[")[0]: direction for port, direction in lane.ports.items()}, [])
    top = Netlist(args.netlist, models) if args.level == "pnc" else None
    if top and top.name != "pnc_top":
        raise SystemExit(f"scan shift: {top.path} holds {top.name}, not pnc_top")

    # Trace the chains through the netlists
    faults = []
    lane_chain_count = sum(1 for port in lane.ports if port.startswith("scan_out["))
    lane_results = trace_all(lane, lane_chain_count)
    report_trace("lane", lane, lane_results)
    faults += [f"lane chain {chain}: {result['error']}" for chain, result in lane_results.items() if "error" in result]
    faults += check_coverage(lane, lane_results, "lane")
    chains = lane_results
    if top:
        if faults:
            raise SystemExit("scan shift: the lane's chains are broken, so the top's cannot be traced:\n  " + "\n  ".join(faults))
        lane_lengths = {chain: (result["length"], result["inversions"]) for chain, result in lane_results.items()}
        top_chain_count = sum(1 for port in top.ports if port.startswith("scan_out["))
        chains = trace_all(top, top_chain_count, lane_lengths)
        report_trace("top", top, chains)
        faults += [f"top chain {chain}: {result['error']}" for chain, result in chains.items() if "error" in result]
        faults += check_coverage(top, chains, "top")

    # Check the test enable of every clock gate, and that the spares stay tied
    faults += check_clock_gates(lane, "lane")
    faults += check_spares(lane, "lane")
    if top:
        lane_gates = sum(1 for name, (cell, _) in lane.instances.items()
                         if CLOCK_GATE_CELL.match(cell) and not name.startswith(SPARE_PREFIX))
        faults += check_clock_gates(top, "top")
        faults += check_spares(top, "top")
        faults += check_lane_scan_enables(top, lane_gates)

    chain_count = len(chains)
    expected_chains = 20 if top else 4
    if chain_count != expected_chains:
        faults.append(f"{chain_count} chains, where the interface has {expected_chains}")
    if faults:
        print("scan shift: FAIL")
        for fault in faults:
            print(f"  {fault}")
        return 1

    # Write the pattern, the threshold aliases and the file list
    longest = max(result["length"] for result in chains.values())
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(chain_count) for _ in range(cycles)]
    pattern_path = os.path.join(args.build, "pattern.hex")
    with open(pattern_path, "w") as handle:
        handle.write("\n".join(f"{word:0{(chain_count + 3) // 4}x}" for word in patterns) + "\n")
    aliases_path = os.path.join(args.build, "cell_aliases.v")
    cell_types = lane.cell_types | (top.cell_types if top else set())
    check_models(cell_types - {"pnc_lane"}, models)
    aliases = write_cell_aliases(aliases_path, cell_types, models)
    netlists = [netlist.simulation_copy(args.build) for netlist in [lane] + ([top] if top else [])]
    print(f"scan shift: {cycles} shift cycles, pattern seed {args.seed}, {aliases} threshold aliases")

    # Build the simulation
    binary_folder = os.path.join(args.build, "obj")
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MODDUP",
               "--flatten", "--top-module", "scan_tb", "-j", str(args.threads), "-Mdir", binary_folder, "-o", "scan_tb",
               "-CFLAGS", "-O1"]
    if top:
        command.append("+define+SCAN_TOP")
    command += cell_models + [aliases_path] + own_models + netlists + [os.path.join(ROOT, HARNESS)]
    print(f"scan shift: building the simulation in {binary_folder}")
    build_start = time.time()
    status = run(command, os.path.join(args.build, "build.log"), args.timeout)
    if status != 0:
        with open(os.path.join(args.build, "build.log")) as handle:
            errors = [line.rstrip() for line in handle if line.startswith("%Error")][:10]
        print("\n".join(errors))
        print(f"scan shift: FAIL, the build stopped, see {args.build}/build.log")
        return 1
    print(f"scan shift: built in {time.time() - build_start:.0f} s")

    # Shift twice, from two random start states
    # Verilator has two states, so a value that would be unknown in four shows up as a
    # difference between the runs.
    outputs = []
    for reset_seed in (1, 2):
        output_path = os.path.join(args.build, f"scan_out_{reset_seed}.hex")
        if os.path.exists(output_path):
            os.remove(output_path)
        run_start = time.time()
        status = run([os.path.join(binary_folder, "scan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{reset_seed}",
                      f"+cycles={cycles}", f"+pattern={pattern_path}", f"+output={output_path}"],
                     os.path.join(args.build, f"run_{reset_seed}.log"), args.timeout)
        if status != 0 or not os.path.exists(output_path):
            print(f"scan shift: FAIL, the run with start state {reset_seed} ended with status {status}, "
                  f"see {args.build}/run_{reset_seed}.log")
            return 1
        with open(output_path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if len(lines) != cycles + 1 or any(re.search(r"[^0-9a-f]", line) for line in lines):
            print(f"scan shift: FAIL, {output_path} has {len(lines)} lines or unknown digits, {cycles + 1} expected")
            return 1
        outputs.append([int(line, 16) for line in lines])
        print(f"scan shift: shifted from start state {reset_seed} in {time.time() - run_start:.1f} s")

    # Judge each chain
    results = compare(chains, patterns, outputs, chain_count)
    failed = 0
    print(f"scan shift: {'top' if top else 'lane'} results")
    print("  chain  length  inverted  checked  result")
    for chain in range(chain_count):
        result = results[chain]
        trace = chains[chain]
        inverted = "yes" if trace["inversions"] % 2 else "no"
        if result["wrong"] == 0 and result["unknown"] == 0:
            verdict = "pass"
        else:
            failed += 1
            verdict = f"FAIL, {result['wrong']} wrong and {result['unknown']} unknown bits"
            if result["arrival"]:
                delay, polarity = result["arrival"]
                verdict += f"; the pattern arrives after {delay} cycles{', inverted' if polarity else ''}"
        print(f"  {chain:5d}  {trace['length']:6d}  {inverted:>8s}  {result['checked']:7d}  {verdict}")
    total = sum(trace["length"] for trace in chains.values())
    print(f"scan shift: {chain_count} chains, {total} flops, longest {longest}, {time.time() - start:.0f} s in all")
    if failed:
        print(f"scan shift: FAIL, {failed} of {chain_count} chains")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
