#!/usr/bin/env python3
"""Workload power breakdown of one level."""
import argparse
import gzip
import json
import os
import re
import statistics
import sys
import tomllib

PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ENABLE_TYPES = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ADFFE", "ALDFFE", "DLATCHE"}
CHECK_TOLERANCE_MW = 0.1
DUTY_TOLERANCE = 0.005


class InputError(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def clean_name(name):
    return name.replace("\\", "").strip()


# Sign-off figures

def read_report(path):
    with open(need_file(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no 'figures' section")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: figure {key} is missing")
    return figures


def read_macro_figures(path):
    with open(need_file(path), "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise InputError(f"{path}: no [power] macro_mw")
    return {cell: float(value) for cell, value in macro_mw.items()}


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(need_file(path)) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}: header is not {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path} line {number}: {len(fields)} fields, 6 expected")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path} line {number}: a power value is not a number")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise InputError(f"{path} line {number}: the parts don't add up to total_w")
            instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                    "leakage": leakage, "total": total}
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applied = False
    with open(need_file(path)) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, start=1):
        match = ACTIVITY_LINE.match(line)
        if match:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path} line {number}: activity is not a number")
            continue
        if line.startswith("foreach {objects setter}"):
            applied = True
            break
        raise InputError(f"{path} line {number}: can't parse '{line[:80]}'")
    if not applied:
        raise InputError(f"{path}: the block that applies the activity is missing")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_liberty_list(path):
    with open(need_file(path)) as handle:
        text = handle.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.MULTILINE)
    if not match:
        raise InputError(f"{path}: no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\b(direction)\s*:\s*"?(\w+)'
    r'|\b(function)\s*:\s*"([^"]*)"'
    r'|\b(ff|latch)\s*\('
    r'|\b(clock_gating_integrated_cell)\s*:'
    r'|\b(clock)\s*:\s*"?true')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(need_file(path), "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {"pins": {}, "functions": {}, "kind": "logic",
                                                         "clock_pins": set(), "library": path})
                pin = None
            elif cell is None:
                continue
            elif match.group(1):
                pin = match.group(2)
            elif match.group(3) and pin:
                cell["pins"][pin] = match.group(4)
            elif match.group(5) and pin:
                cell["functions"][pin] = match.group(6)
            elif match.group(7):
                cell["kind"] = "sequential"
            elif match.group(8):
                cell["kind"] = "clock_gate"
            elif match.group(9) and pin:
                cell["clock_pins"].add(pin)
    return cells


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise InputError("unbalanced Liberty group")


def macro_pin_energy(path, cell):
    """Mean of the rise and fall energy per pin, in pJ, and whether every table is flat."""
    with open(need_file(path)) as handle:
        text = handle.read()
    energy = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.start())
        groups = [group_body(body, found.start()) for found in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body)]
        if not groups:
            continue
        values = []
        flat = True
        for group in groups:
            for kind in ("rise_power", "fall_power"):
                table = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)", group)
                if not table:
                    raise InputError(f"{path}: {cell} pin {match.group(2)} has no {kind} table")
                numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", table.group(1))]
                flat = flat and max(numbers) - min(numbers) < 1e-9
                values.append(statistics.mean(numbers))
        energy[match.group(2)] = {"energy_pj": statistics.mean(values), "flat": flat, "groups": len(groups)}
    return energy


def compile_function(function):
    """Turn a Liberty function into Python code on truth-table integers, with FULL as all ones."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        code = parse_xor()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {parse_xor()})"
        return code

    def parse_xor():
        code = parse_and()
        while peek() == "^":
            take()
            code = f"({code} ^ {parse_and()})"
        return code

    def parse_and():
        code = parse_factor()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {parse_factor()})"
        return code

    def parse_factor():
        token = take()
        if token == "!":
            code = f"(FULL ^ {parse_factor()})"
        elif token == "(":
            code = parse_or()
            if take() != ")":
                raise InputError(f"can't parse the Liberty function '{function}'")
        elif token == "1":
            code = "FULL"
        elif token == "0":
            code = "0"
        elif re.match(r"[A-Za-z_]", token):
            code = f"v_{token}"
        else:
            raise InputError(f"can't parse the Liberty function '{function}'")
        while peek() == "'":
            take()
            code = f"(FULL ^ {code})"
        return code

    code = parse_or()
    if peek() is not None:
        raise InputError(f"can't parse the Liberty function '{function}'")
    names = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    return names, compile(code, "<function>", "eval")


# Netlist

STATEMENT_INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    with open(need_file(path)) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    inputs, outputs, instances = set(), set(), {}
    module_seen = False
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            module_seen = True
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            names = [clean_name(word) for word in words[1:] if not word.startswith("[")]
            if words[0] == "input":
                inputs.update(names)
            elif words[0] == "output":
                outputs.update(names)
            continue
        if words[0] in ("endmodule", "assign"):
            if words[0] == "assign":
                raise InputError(f"{path}: assign statements are not handled")
            continue
        match = STATEMENT_INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: can't parse '{statement.strip()[:80]}'")
        pins = {pin: clean_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances[clean_name(match.group(2))] = {"cell": match.group(1), "pins": pins}
    if not module_seen or not instances:
        raise InputError(f"{path}: no module or no instances")
    return inputs, outputs, instances


# Breakdown

def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return VT_NAMES[match.group(1)] if match else None


def register_type(name):
    match = re.search(r"\$_([A-Z]+)_[A-Z0-9]*_?$", name)
    return match.group(1) if match else None


class Design:
    def __init__(self, netlist, liberty):
        self.inputs, self.outputs, self.instances = netlist
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        for name, instance in self.instances.items():
            cell = liberty.get(instance["cell"])
            if cell is None and instance["cell"].startswith(PHYSICAL_CELLS) and not instance["pins"]:
                cell = liberty[instance["cell"]] = {"pins": {}, "functions": {}, "kind": "physical",
                                                    "clock_pins": set(), "library": None}
            if cell is None:
                raise InputError(f"cell {instance['cell']} of {name} is in no Liberty file that the power check read")
            for pin, net in instance["pins"].items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    base = re.sub(r"\[\d+\]$", "", pin)
                    direction = cell["pins"].get(base)
                if direction is None:
                    raise InputError(f"pin {pin} of {instance['cell']} has no direction in Liberty")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return self.liberty[self.instances[name]["cell"]]["kind"]

    def buffer_polarity(self, name):
        """0 for a buffer, 1 for an inverter, None for anything else."""
        cell = self.liberty[self.instances[name]["cell"]]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        if len(outputs) != 1 or len(inputs) != 1:
            return None
        function = cell["functions"].get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return 0
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'"):
            return 1
        return None

    def clock_network(self, roots):
        network, nets, queue = set(), set(roots), list(roots)
        while queue:
            net = queue.pop()
            for name, pin in self.loads.get(net, []):
                if name in network:
                    continue
                kind = self.kind(name)
                cell = self.liberty[self.instances[name]["cell"]]
                if kind == "clock_gate" and pin in cell["clock_pins"] or \
                        kind == "logic" and self.buffer_polarity(name) is not None:
                    network.add(name)
                    for out_pin, out_net in self.instances[name]["pins"].items():
                        if cell["pins"].get(out_pin) == "output" and out_net not in nets:
                            nets.add(out_net)
                            queue.append(out_net)
        return network

    def clock_source(self, net):
        """Trace a clock pin's net back through buffers and inverters to a clock gate or a port."""
        for _ in range(64):
            if net not in self.driver:
                return ("port", net) if net in self.inputs else ("none", net)
            name, _pin = self.driver[net]
            if self.kind(name) == "clock_gate":
                return ("gate", name)
            if self.buffer_polarity(name) is None:
                return ("logic", name)
            cell = self.liberty[self.instances[name]["cell"]]
            net = next(value for pin, value in self.instances[name]["pins"].items()
                       if cell["pins"].get(pin) == "input")
        return ("none", net)

    def root(self, net):
        """Follow a net back through buffers and inverters, giving the root net and the polarity."""
        polarity = 0
        for _ in range(64):
            if net not in self.driver:
                return net, polarity
            name, _pin = self.driver[net]
            step = self.buffer_polarity(name)
            if step is None:
                return net, polarity
            polarity ^= step
            cell = self.liberty[self.instances[name]["cell"]]
            net = next(value for pin, value in self.instances[name]["pins"].items()
                       if cell["pins"].get(pin) == "input")
        return net, polarity

    def cone(self, net, depth):
        """Leaf root nets of the logic cone of a net, and a builder of its truth table."""
        leaves = []
        gates = {}

        def visit(root, level):
            if root in gates or root in leaves:
                return
            driver = self.driver.get(root)
            if driver is None or level >= depth or self.kind(driver[0]) != "logic":
                leaves.append(root)
                return
            name, pin = driver
            cell = self.liberty[self.instances[name]["cell"]]
            function = cell["functions"].get(pin)
            if not function:
                leaves.append(root)
                return
            names, code = compile_function(function)
            inputs = {}
            for input_pin in names:
                input_net = self.instances[name]["pins"].get(input_pin)
                if input_net is None:
                    raise InputError(f"pin {input_pin} of {name} is unconnected")
                input_root = self.root(input_net)
                inputs[input_pin] = input_root
                visit(input_root[0], level + 1)
            gates[root] = (code, inputs)

        start = self.root(net)
        visit(start[0], 0)
        return start, leaves, gates

    def enable_of(self, register, data_pin="D"):
        """Find the net that, at one value, makes D hold the register's own value."""
        data_net = self.instances[register]["pins"].get(data_pin)
        own = self.instances[register]["pins"].get("QN")
        if data_net is None or own is None:
            return None
        for depth in (3, 2, 1):
            start, leaves, gates = self.cone(data_net, depth)
            if len(leaves) <= 14:
                break
        else:
            return {"structure": False, "net": None}
        if own not in leaves:
            return {"structure": False, "net": None}
        full = (1 << (1 << len(leaves))) - 1
        tables = {}
        size = 1 << len(leaves)
        for index, leaf in enumerate(leaves):
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            width = 2 << index
            while width < size:
                pattern |= pattern << width
                width *= 2
            tables[leaf] = pattern

        def value(root):
            net, polarity = root
            if net not in tables:
                code, inputs = gates[net]
                scope = {"FULL": full}
                scope.update({f"v_{pin}": value(input_root) for pin, input_root in inputs.items()})
                tables[net] = eval(code, {}, scope)
            return tables[net] ^ (full if polarity else 0)

        data = value(start)
        held = full ^ tables[own]
        candidates = []
        for leaf in leaves:
            if leaf == own:
                continue
            for hold_value in (0, 1):
                mask = tables[leaf] if hold_value else full ^ tables[leaf]
                if (data ^ held) & mask == 0:
                    candidates.append((leaf, hold_value))
        if not candidates:
            return {"structure": True, "net": None}
        return {"structure": True, "net": candidates[0][0], "hold_value": candidates[0][1], "candidates": candidates}

    def net_activity(self, net, activity):
        if net in self.driver:
            name, pin = self.driver[net]
            return activity.get(f"{name}.{pin}")
        return activity.get(net)


def monitor_rows(path, scope):
    rows = {}
    with open(need_file(path)) as handle:
        for line in handle:
            if not line.startswith("SRAM_MONITOR "):
                continue
            words = line.split()
            if len(words) < 4 or words[2] != scope or words[3] == "columns":
                continue
            rows[words[3]] = words[4:]
    if not rows:
        raise InputError(f"{path}: no SRAM_MONITOR lines of {scope}")
    return rows


def percent(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def table(headers, rows, formats):
    texts = [[format_value(value, form) for value, form in zip(row, formats)] for row in rows]
    widths = [max(len(header), *(len(row[column]) for row in texts)) if texts else len(header)
              for column, header in enumerate(headers)]
    lines = ["  ".join(header.ljust(width) if column == 0 else header.rjust(width)
                       for column, (header, width) in enumerate(zip(headers, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in texts:
        lines.append("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def format_value(value, form):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    return format(value, form)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port, once per clock")
    parser.add_argument("--block-report", action="append", default=[], metavar="CELL=REPORT",
                        help="report.json of a hardened block whose power_mw the level adds")
    parser.add_argument("--monitor", help="log of the SRAM monitor simulation")
    parser.add_argument("--monitor-scope", help="monitor instance whose counts stand for this level")
    parser.add_argument("--monitor-status", help="file with the exit status of the monitor simulation")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        result, text = breakdown(args)
    except InputError as error:
        print(f"power_breakdown: ERROR {error}", flush=True)
        return 1
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, f"{args.level}_power.txt"), "w") as handle:
        handle.write(text + "\n")
    with open(os.path.join(args.out, f"{args.level}_power.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    print(text)
    progress(f"wrote {args.level}_power.txt and {args.level}_power.json in {args.out}")
    return 0 if result["check"]["pass"] else 1


def breakdown(args):
    signoff = args.signoff
    progress(f"reading the sign-off results in {signoff}")
    figures = read_report(os.path.join(signoff, "report.json"))
    macro_mw = read_macro_figures(args.limits)
    instances = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    progress(f"{len(instances)} instances in instances.tsv")
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    progress(f"{len(activity)} pins with activity")
    libraries = read_liberty_list(os.path.join(signoff, "power", "power.tcl"))
    progress(f"reading {len(libraries)} Liberty files")
    liberty = read_liberty(libraries)
    block_power = {}
    for entry in args.block_report:
        cell, _, path = entry.partition("=")
        block_power[cell] = read_report(path)["power_mw"]

    # Read the netlist and match it to the power table
    progress(f"reading {args.netlist}")
    design = Design(read_netlist(args.netlist), liberty)
    missing = [name for name in design.instances if name not in instances]
    if missing:
        raise InputError(f"{len(missing)} netlist instances have no power, such as {missing[0]}")
    physical = [name for name in instances if name not in design.instances]
    for name in physical:
        if not instances[name]["cell"].startswith(PHYSICAL_CELLS):
            raise InputError(f"{name} ({instances[name]['cell']}) has power but is not in the netlist")
    progress(f"{len(design.instances)} netlist instances, {len(physical)} fill and tap cells only in the power table")

    # Sort every instance into one group
    clock_cells = design.clock_network(args.clock)
    groups = {}
    registers = []
    for name, instance in design.instances.items():
        cell = instance["cell"]
        kind = design.kind(name)
        if cell in macro_mw:
            group = "sram"
        elif cell in block_power:
            group = "block"
        elif name in clock_cells:
            if kind == "clock_gate":
                group = "clock_gate"
            elif name.startswith("clkbuf_sram_"):
                group = "sram_clock_buffer"
            else:
                group = "clock_buffer"
        elif kind == "clock_gate":
            group = "clock_gate"
        elif kind == "sequential":
            group = "register"
            registers.append(name)
        elif kind == "physical" or not any(d == "output" for d in liberty[cell]["pins"].values()):
            group = "physical"
        else:
            group = "combinational"
        groups.setdefault(group, []).append(name)
    groups.setdefault("physical", []).extend(physical)

    def power_sum(names, key):
        return sum(instances[name][key] for name in names) * 1e3

    # SRAM rows
    progress(f"{len(groups.get('sram', []))} SRAMs")
    monitor = None
    if args.monitor:
        if not args.monitor_scope:
            raise InputError("--monitor needs --monitor-scope")
        monitor = monitor_rows(args.monitor, args.monitor_scope)
    energy_cache = {}
    sram_rows = []
    for name in sorted(groups.get("sram", [])):
        cell = design.instances[name]["cell"]
        library = liberty[cell]["library"]
        if cell not in energy_cache:
            energy_cache[cell] = macro_pin_energy(library, cell)
        energy = energy_cache[cell]
        clock_pins = sorted(liberty[cell]["clock_pins"])
        if len(clock_pins) != 1 or clock_pins[0] not in energy:
            raise InputError(f"{cell}: no single clock pin with internal power in {library}")
        clock_pin = clock_pins[0]
        if not all(entry["flat"] for entry in energy.values()):
            raise InputError(f"{cell}: an internal_power table depends on the slew, which this script doesn't read")
        rates = {}
        for key, (rate, duty) in activity.items():
            if key.startswith(name + "."):
                pin = re.sub(r"\[\d+\]$", "", key[len(name) + 1:])
                rates[pin] = rates.get(pin, 0.0) + rate
        if clock_pin not in rates or f"{name}.ce_in" not in activity:
            raise InputError(f"{name}: no activity on {clock_pin} or ce_in")
        clock_mw = energy[clock_pin]["energy_pj"] * 1e-12 * rates[clock_pin] * 1e3
        table_other_mw = sum(energy[pin]["energy_pj"] * 1e-12 * rate * 1e3
                             for pin, rate in rates.items() if pin != clock_pin and pin in energy)
        entry = instances[name]
        enabled = activity[f"{name}.ce_in"][1]
        write_duty = activity.get(f"{name}.we_in", (0.0, 0.0))[1]
        row = {"instance": name, "cell": cell, "clock_pin_mw": clock_mw,
               "other_internal_mw": entry["internal"] * 1e3 - clock_mw, "table_other_pins_mw": table_other_mw,
               "switching_mw": entry["switching"] * 1e3, "leakage_mw": entry["leakage"] * 1e3,
               "liberty_mw": entry["total"] * 1e3, "fixed_mw": macro_mw[cell], "enabled_duty": enabled,
               "we_duty": write_duty, "clock_energy_pj": energy[clock_pin]["energy_pj"],
               "clock_rate": rates[clock_pin]}
        sram_rows.append(row)
    if monitor is not None:
        attach_monitor(args.level, sram_rows, monitor)

    # Register classes
    progress(f"{len(registers)} registers, tracing clock pins and enables")
    static_internal = {}
    classes = {"gated": [], "mux_enabled": [], "free": []}
    details = {}
    for name in registers:
        instance = design.instances[name]
        cell = liberty[instance["cell"]]
        clock_pin = next(iter(sorted(cell["clock_pins"])), "CLK")
        source = design.clock_source(instance["pins"].get(clock_pin, ""))
        kind = register_type(name)
        enable = design.enable_of(name)
        if source[0] == "gate":
            register_class = "gated"
        elif kind in ENABLE_TYPES or (enable and enable.get("structure")):
            register_class = "mux_enabled"
        else:
            register_class = "free"
        classes[register_class].append(name)
        details[name] = {"source": source, "type": kind, "enable": enable}
        pins_toggle = sum(activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
                          for pin in instance["pins"] if pin != clock_pin)
        clock_rate = activity.get(f"{name}.{clock_pin}", (0.0, 0.0))[0]
        details[name]["clock_rate"] = clock_rate
        if pins_toggle == 0.0 and clock_rate > 0.0:
            static_internal.setdefault(instance["cell"], []).append(instances[name]["internal"] / clock_rate)

    # Clock-pin energy per toggle of a cell: the median over its registers whose other pins never toggle
    clock_energy = {}
    clock_pin_method = {}
    for cell in {design.instances[name]["cell"] for name in registers}:
        if static_internal.get(cell):
            clock_energy[cell] = statistics.median(static_internal[cell])
            clock_pin_method[cell] = f"median of {len(static_internal[cell])} registers whose other pins never toggle"
        else:
            clock_energy[cell] = min(instances[name]["internal"] / details[name]["clock_rate"] for name in registers
                                     if design.instances[name]["cell"] == cell and details[name]["clock_rate"] > 0)
            clock_pin_method[cell] = "lowest internal power per clock toggle of its registers (none is static)"
    clock_pin_w = {name: min(clock_energy[design.instances[name]["cell"]] * details[name]["clock_rate"],
                             instances[name]["internal"]) for name in registers}

    register_rows = []
    enable_nets = set()
    gross_saving = 0.0
    bounded_saving = 0.0
    for register_class, names in classes.items():
        duties = []
        bounded_duties = []
        found = 0
        bounded = 0
        clock_mw = 0.0
        for name in names:
            clock_mw += clock_pin_w[name] * 1e3
            enable = details[name]["enable"]
            if register_class == "gated" or not enable or not enable.get("net"):
                continue
            # Several hold nets load only together: the lowest share of any of them bounds the load share.
            shares = []
            for net, hold_value in enable["candidates"]:
                measured = design.net_activity(net, activity)
                if measured is None:
                    shares = None
                    break
                shares.append(measured[1] if hold_value == 0 else 1.0 - measured[1])
            if not shares:
                continue
            load_share = min(shares)
            details[name]["load_share"] = load_share
            if len(shares) == 1:
                found += 1
                duties.append(load_share)
            else:
                bounded += 1
                bounded_duties.append(load_share)
            if register_class == "mux_enabled":
                enable_nets.add(tuple(sorted(net for net, _ in enable["candidates"])))
                saving = clock_pin_w[name] * 1e3 * (1.0 - load_share)
                if len(shares) == 1:
                    gross_saving += saving
                else:
                    bounded_saving += saving
        row = {"class": register_class, "count": len(names), "internal_mw": power_sum(names, "internal"),
               "switching_mw": power_sum(names, "switching"), "leakage_mw": power_sum(names, "leakage"),
               "total_mw": power_sum(names, "total"), "clock_pin_mw": clock_mw,
               "enable_found": found if register_class != "gated" else None,
               "mean_enable_duty": statistics.mean(duties) if duties else None,
               "enable_bounded": bounded if register_class != "gated" else None,
               "mean_bounded_duty": statistics.mean(bounded_duties) if bounded_duties else None}
        register_rows.append(row)
    gates = groups.get("clock_gate", [])
    gate_mw = statistics.mean(instances[name]["total"] for name in gates) * 1e3 if gates else None
    gate_sources = {}
    for name in classes["gated"]:
        gate_sources[details[name]["source"][1]] = gate_sources.get(details[name]["source"][1], 0) + 1
    not_found = [name for name in classes["mux_enabled"] if "load_share" not in details[name]]
    not_found_mw = sum(clock_pin_w[name] for name in not_found) * 1e3

    # Clock network, logic and leakage rows
    group_rows = []
    for group, label in (("sram", "SRAM macros (Liberty)"), ("block", "hardened blocks (Liberty view)"),
                         ("clock_buffer", "clock buffers and inverters"),
                         ("sram_clock_buffer", "SRAM clock buffers (clkbuf_sram_*)"),
                         ("clock_gate", "clock gates (ICG)"), ("register", "registers"),
                         ("combinational", "combinational logic"), ("physical", "fill, tap and decap cells")):
        names = groups.get(group, [])
        group_rows.append({"group": group, "label": label, "count": len(names),
                           "internal_mw": power_sum(names, "internal"), "switching_mw": power_sum(names, "switching"),
                           "leakage_mw": power_sum(names, "leakage"), "total_mw": power_sum(names, "total")})
    leakage_rows = []
    standard = [name for name in instances if instances[name]["cell"] not in macro_mw
                and instances[name]["cell"] not in block_power]
    for vt in ("RVT", "LVT", "SLVT", None):
        names = [name for name in standard if vt_of(instances[name]["cell"]) == vt]
        if vt is None and not names:
            continue
        leakage_rows.append({"vt": vt or "other", "count": len(names), "leakage_mw": power_sum(names, "leakage"),
                             "total_mw": power_sum(names, "total")})
    srams = groups.get("sram", [])
    leakage_rows.append({"vt": "SRAM macros", "count": len(srams), "leakage_mw": power_sum(srams, "leakage"),
                         "total_mw": power_sum(srams, "total")})

    # Check the parts against the sign-off figure
    liberty_mw = sum(entry["total"] for entry in instances.values()) * 1e3
    fixed_sram_mw = sum(row["fixed_mw"] for row in sram_rows)
    blocks = groups.get("block", [])
    fixed_block_mw = sum(block_power[design.instances[name]["cell"]] for name in blocks)
    grouped_mw = sum(row["total_mw"] for row in group_rows)
    parts_mw = grouped_mw + fixed_sram_mw + fixed_block_mw
    difference = parts_mw - figures["power_mw"]
    sorted_count = sum(row["count"] for row in group_rows)
    check = {"parts_mw": parts_mw, "signoff_power_mw": figures["power_mw"], "difference_mw": difference,
             "tolerance_mw": CHECK_TOLERANCE_MW, "instances_sorted": sorted_count, "instances": len(instances),
             "liberty_mw": liberty_mw, "fixed_sram_mw": fixed_sram_mw, "fixed_block_mw": fixed_block_mw}
    failures = []
    if abs(difference) > CHECK_TOLERANCE_MW:
        failures.append(f"parts {parts_mw:.3f} mW against power_mw {figures['power_mw']:.3f} mW")
    if sorted_count != len(instances):
        failures.append(f"{sorted_count} instances sorted of {len(instances)}")
    for row in sram_rows:
        if row.get("monitor_share") is not None and abs(row["monitor_share"] - row["enabled_duty"]) > DUTY_TOLERANCE:
            failures.append(f"{row['instance']}: ce_in duty {row['enabled_duty']:.4f} against the monitor's "
                            f"{row['monitor_share']:.4f}")
    if args.monitor_status:
        with open(need_file(args.monitor_status)) as handle:
            status = handle.read().strip()
        if not status.isdigit():
            raise InputError(f"{args.monitor_status}: no exit status")
        if int(status) != 0:
            with open(args.monitor) as handle:
                errors = sum(1 for line in handle if line.startswith("ERROR"))
            failures.append(f"the monitor simulation exited {status} with {errors} ERROR lines")
    elif args.monitor:
        failures.append("the monitor simulation's exit status was not given")
    check["failures"] = failures
    check["pass"] = not failures

    # Estimate the savings
    # A gated SRAM's clock pin already toggles less often than a free register's, so only its
    # edges beyond the enabled cycles count.
    free_rate = max((detail["clock_rate"] for detail in details.values()), default=0.0)
    sram_saving = 0.0
    for row in sram_rows:
        edge_share = row["clock_rate"] / free_rate if free_rate > 0.0 else 1.0
        if edge_share > 0.0:
            sram_saving += row["clock_pin_mw"] * max(0.0, 1.0 - row["enabled_duty"] / edge_share)
    savings = {"sram_clock_gating_mw": sram_saving,
               "sram_gate_cost_mw": gate_mw * len(sram_rows) if gate_mw is not None else None,
               "register_clock_gating_mw": gross_saving, "register_clock_gating_bounded_mw": bounded_saving,
               "register_enable_nets": len(enable_nets),
               "register_gate_cost_mw": gate_mw * len(enable_nets) if gate_mw is not None else None,
               "register_enable_not_found": len(not_found), "register_enable_not_found_clock_pin_mw": not_found_mw,
               "clock_gate_mean_mw": gate_mw}

    result = {"level": args.level, "inputs": {"signoff": signoff, "netlist": args.netlist, "limits": args.limits,
                                               "monitor": args.monitor, "monitor_scope": args.monitor_scope,
                                               "liberty": libraries, "block_reports": args.block_report},
              "figures": {key: figures[key] for key in figures if key.endswith("_mw")},
              "srams": sram_rows, "monitor": monitor, "registers": register_rows,
              "register_clock_pin_method": clock_pin_method, "gated_registers_by_gate": gate_sources,
              "groups": group_rows, "leakage": leakage_rows, "savings": savings, "check": check}
    return result, render(args, result, design)


def attach_monitor(level, sram_rows, monitor):
    total = monitor.get("total")
    if level == "lane":
        if total is None:
            raise InputError("the monitor log has no total line")
        cycles = int(total[0])
        for index, row in enumerate(sram_rows):
            slot = 8 if "twiddle" in row["instance"] else int(re.search(r"g_bank\[(\d)\]", row["instance"]).group(1))
            enabled, written = (int(value) for value in total[1 + slot].split("/"))
            row["monitor_share"] = enabled / cycles
            row["monitor_write_share"] = written / cycles
            row["monitor_slot"] = slot
    else:
        for row in sram_rows:
            slot = re.search(r"u_sram(\d)", row["instance"])
            fields = monitor.get(f"sram{slot.group(1)}") if slot else None
            if fields is None or len(fields) != 8:
                raise InputError(f"the monitor log has no line for {row['instance']}")
            cycles, _reset, reads, writes = (int(value) for value in fields[:4])
            row["monitor_share"] = (reads + writes) / cycles
            row["monitor_write_share"] = writes / cycles
            row["monitor_read_share"] = reads / cycles


def render(args, result, design):
    lines = [f"Workload power breakdown of {args.level}", ""]
    check = result["check"]
    lines.append(f"Sign-off output {args.signoff}, final netlist {args.netlist}, monitor "
                 f"{args.monitor or 'not given'} ({args.monitor_scope or '-'}).")
    lines.append("Power in mW at the typical corner on the workload activity, from instances.tsv.")
    lines.append("")

    lines.append("SRAMs: the clock-pin part is the Liberty clk energy times the clk toggle rate, the rest of")
    lines.append("internal power is instances.tsv's internal power less that part. Enabled is the duty of ce_in.")
    rows = [[row["instance"], row["clock_pin_mw"], row["other_internal_mw"], row["switching_mw"], row["leakage_mw"],
             row["liberty_mw"], row["fixed_mw"], 100 * row["enabled_duty"],
             100 * row["monitor_share"] if "monitor_share" in row else None] for row in result["srams"]]
    lines.append(table(["instance", "clk pin", "other int", "switching", "leakage", "Liberty", "fixed",
                        "enabled %", "monitor %"], rows, ["", ".3f", ".4f", ".4f", ".4f", ".3f", ".1f", ".2f", ".2f"]))
    lines.append("")

    if result["monitor"]:
        lines.extend(render_monitor(args.level, result["monitor"]))
        lines.append("")

    lines.append("Registers by enable class (clock pin traced through buffers and inverters to a clock gate,")
    lines.append("else an enable type in the name or a hold input on the cell driving D, else free).")
    rows = [[row["class"], row["count"], row["internal_mw"], row["clock_pin_mw"], row["total_mw"],
             row["enable_found"], 100 * row["mean_enable_duty"] if row["mean_enable_duty"] is not None else None,
             row["enable_bounded"], 100 * row["mean_bounded_duty"] if row["mean_bounded_duty"] is not None else None]
            for row in result["registers"]]
    lines.append(table(["class", "count", "internal", "clock pin", "total", "one enable", "mean load %",
                        "several", "bound load %"], rows, ["", "d", ".3f", ".3f", ".3f", "d", ".1f", "d", ".1f"]))
    lines.append("")

    lines.append("Groups")
    rows = [[row["label"], row["count"], row["internal_mw"], row["switching_mw"], row["leakage_mw"], row["total_mw"]]
            for row in result["groups"]]
    rows.append(["fixed SRAM figures", len(result["srams"]), None, None, None, check["fixed_sram_mw"]])
    if check["fixed_block_mw"]:
        rows.append(["hardened blocks' own power_mw", sum(1 for name in design.instances
                                                           if design.instances[name]["cell"] in
                                                           {entry.partition("=")[0] for entry in args.block_report}),
                     None, None, None, check["fixed_block_mw"]])
    lines.append(table(["group", "count", "internal", "switching", "leakage", "total"], rows,
                       ["", "d", ".3f", ".3f", ".3f", ".3f"]))
    lines.append("")

    lines.append("Leakage by threshold voltage")
    rows = [[row["vt"], row["count"], row["leakage_mw"], row["total_mw"]] for row in result["leakage"]]
    lines.append(table(["cells", "count", "leakage", "total"], rows, ["", "d", ".4f", ".3f"]))
    lines.append("")

    savings = result["savings"]
    lines.append("Estimates")
    lines.append(f"  SRAM clocks gated by their enables: {savings['sram_clock_gating_mw']:.2f} mW less, before the "
                 f"cost of {len(result['srams'])} clock gates"
                 + (f" ({savings['sram_gate_cost_mw']:.3f} mW at this level's mean)" if savings["sram_gate_cost_mw"]
                    is not None else ""))
    lines.append(f"  Mux-enabled registers clock-gated: {savings['register_clock_gating_mw']:.2f} mW less where one "
                 f"enable net was found, {savings['register_clock_gating_bounded_mw']:.2f} mW at least where several "
                 f"were, over "
                 f"{savings['register_enable_nets']} enable nets"
                 + (f", before {savings['register_gate_cost_mw']:.3f} mW of gates" if savings["register_gate_cost_mw"]
                    is not None else "")
                 + f"; {savings['register_enable_not_found']} registers without a found enable "
                 f"({savings['register_enable_not_found_clock_pin_mw']:.3f} mW clock pin) are left out")
    lines.append("")

    status = "PASS" if abs(check["difference_mw"]) <= check["tolerance_mw"] else "FAIL"
    lines.append(f"CHECK {status} parts {check['parts_mw']:.3f} mW (Liberty {check['liberty_mw']:.3f}, fixed SRAM "
                 f"{check['fixed_sram_mw']:.3f}, fixed blocks {check['fixed_block_mw']:.3f}) against power_mw "
                 f"{check['signoff_power_mw']:.3f} mW, difference {check['difference_mw']:+.4f} mW "
                 f"(tolerance {check['tolerance_mw']} mW), {check['instances_sorted']} of {check['instances']} "
                 f"instances sorted")
    for failure in check["failures"]:
        if not failure.startswith("parts "):
            lines.append(f"CHECK FAIL {failure}")
    lines.append(f"RESULT {'PASS' if check['pass'] else 'FAIL'}")
    return "\n".join(lines)


def render_monitor(level, monitor):
    lines = []
    if level == "lane":
        names = ["bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7", "twiddle"]
        lines.append("Enabled cycles per phase, as a share of the phase's cycles (monitor)")
        rows = []
        for phase, fields in monitor.items():
            cycles = int(fields[0])
            shares = [percent(int(value.split("/")[0]), cycles) if cycles else None for value in fields[1:]]
            rows.append([phase, cycles] + shares)
        lines.append(table(["phase", "cycles"] + names, rows, ["", "d"] + [".1f"] * len(names)))
    else:
        lines.append("Reorder SRAM accesses (monitor), as a share of all cycles")
        rows = []
        for sram, fields in sorted(monitor.items()):
            cycles, reset, reads, writes = (int(value) for value in fields[:4])
            rows.append([sram, cycles, percent(reads, cycles), percent(writes, cycles)]
                        + [percent(int(value), cycles) for value in fields[4:8]]
                        + [percent(cycles - reads - writes, cycles)])
        lines.append(table(["sram", "cycles", "read %", "write %", "lane0 %", "lane1 %", "lane2 %", "lane3 %",
                            "idle %"], rows, ["", "d"] + [".2f"] * 7))
    return lines


if __name__ == "__main__":
    sys.exit(main())
