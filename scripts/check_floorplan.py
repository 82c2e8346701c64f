#!/usr/bin/env python3
"""Lane floorplan and scan check."""
import argparse
import collections
import re
import sys

# Targets of the specification
TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
TARGET_CHAINS = 4
SIGNAL_LAYERS = ("M2", "M6")
SUPPLY_PIN_LAYER = "M6"
TOP_LAYER = "M6"
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
PORT_GROUPS = ("in_", "csr_", "scan_", "out_")


def read_settings(path):
    """Read the exported settings of a make include."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    """Read the size, class and output pins of every LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    sizes[name] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                elif name and words[:1] == ["CLASS"] and pin is None:
                    sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    sizes[name]["outputs"].add(pin)
                elif name and pin and words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = collections.Counter()
        self.parse()

    def parse(self):
        section = None
        statement = []
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = None
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                    section = words[0]
                    continue
                if section is None:
                    self.header(words)
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    self.record(section, statement)
                    statement = []

    def header(self, words):
        if words[0] == "UNITS":
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / self.units for word in words if re.match(r"^-?\d+$", word)]
            self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x, y = float(words[3]) / self.units, float(words[4]) / self.units
            count = int(words[7])
            step = float(words[11]) / self.units
            self.rows.append((x, y, count, step))

    def record(self, section, words):
        if section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["location"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    component["halo"] = [float(value) / self.units for value in words[index + 1:index + 5]]
            self.components[unescape(words[1])] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": None, "layers": [], "rects": [], "location": None, "use": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    numbers = [float(value) / self.units for value in words[index + 2:index + 10] if re.match(r"^-?\d+$", value)]
                    pin["rects"].append(numbers[:4])
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
            self.pins[unescape(words[1])] = pin
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            self.nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections]
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    self.special_layers[words[index + 1]] += 1


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def layer_index(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def cell_area(design, sizes, skip_classes=("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "CORE SPACER")):
    """Area of the standard cells and of the macros."""
    cells = macros = 0.0
    for component in design.components.values():
        entry = sizes.get(component["master"])
        if entry is None:
            sys.exit(f"check_floorplan: no LEF size for {component['master']}")
        width, height = entry["size"]
        if entry["class"].startswith("BLOCK"):
            macros += width * height
        elif entry["class"] not in skip_classes:
            cells += width * height
    return cells, macros


def macro_box(component, sizes):
    width, height = sizes[component["master"]]["size"]
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def trace_chains(design, sizes, synchronizers, checker):
    """Follow each chain from scan_in through SI and QN to scan_out."""
    loads = collections.defaultdict(list)
    output_net = {}
    input_net = {}
    driver = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in sizes[design.components[inst]["master"]]["outputs"]:
                output_net[(inst, pin)] = net
                driver[net] = inst
            else:
                loads[net].append((inst, pin))
                input_net[(inst, pin)] = net
    pin_net = {name: pin["net"] for name, pin in design.pins.items()}
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}

    # Spare flip-flops stay off the chains, every input on their cluster's tie net
    spares = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spares
    untied = sorted(name for name in spares
                    if not all(input_net.get((name, pin), "").startswith("spare_tie_") for pin in ("CLK", "D", "SE", "SI")))
    checker.check(not untied, f"spares: {len(spares)} spare flip-flops off the chains, "
                  f"{len(spares) - len(untied)} with every input tied" + (f" (not {untied[0]})" if untied else ""))

    def scan_inputs(net, seen):
        """SI pins reached from a net, through buffers and inverters."""
        found = []
        for inst, pin in loads[net]:
            master = design.components[inst]["master"]
            if pin == "SI" and inst in scan_flops:
                found.append(inst)
            elif re.match(r"^(BUF|INV)", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                found.extend(scan_inputs(output_net.get((inst, "Y")), seen))
        return found

    def reaches_port(net, port, seen):
        if pin_net.get(port) == net:
            return True
        for inst, pin in loads[net]:
            master = design.components[inst]["master"]
            if re.match(r"^(BUF|INV)", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                if reaches_port(output_net.get((inst, "Y")), port, seen):
                    return True
        return False

    # Follow the chains
    chains = []
    on_chain = set()
    for index in range(TARGET_CHAINS):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in pin_net or port_out not in pin_net:
            checker.check(False, f"chain {index}: ports {port_in} and {port_out} exist")
            continue
        chain = []
        net = pin_net[port_in]
        while True:
            following = scan_inputs(net, set())
            if len(following) != 1:
                break
            flop = following[0]
            if flop in on_chain:
                checker.check(False, f"chain {index}: {flop} is met twice")
                break
            chain.append(flop)
            on_chain.add(flop)
            net = output_net.get((flop, "QN"))
        ends_at_port = bool(chain) and reaches_port(net, port_out, set())
        checker.check(ends_at_port, f"chain {index}: {len(chain)} flops from {port_in} to {port_out}")
        chains.append(chain)

    checker.check(len(chains) == TARGET_CHAINS, f"chains: {len(chains)} of {TARGET_CHAINS}")
    missing = scan_flops - on_chain
    checker.check(not missing, f"chains: every scan flop on a chain ({len(missing)} left off"
                  + (f", such as {sorted(missing)[0]})" if missing else ")"))
    lengths = [len(chain) for chain in chains]
    if lengths:
        checker.check(max(lengths) - min(lengths) <= max(1, max(lengths) // 100),
                      f"chains: lengths {min(lengths)} to {max(lengths)} are balanced")

    # Check scan_en reaches every SE, through buffers and pairs of inverters
    enable_loads = set()
    pending = [(pin_net.get("scan_en"), False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        for inst, pin in loads.get(net, []):
            master = design.components[inst]["master"]
            if re.match(r"^(BUF|INV)", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                pending.append((output_net.get((inst, "Y")), inverted != master.startswith("INV")))
            elif pin == "SE" and not inverted:
                enable_loads.add(inst)
    checker.check(scan_flops <= enable_loads, f"scan_en: reaches the SE pin of {len(scan_flops & enable_loads)} of {len(scan_flops)} scan flops")

    # Check the synchronizers: stages adjacent in one chain, no chain ending on a first stage
    position = {flop: (number, place) for number, chain in enumerate(chains) for place, flop in enumerate(chain)}
    first_stages = set()
    for path in synchronizers:
        stages = sorted(flop for flop in scan_flops if flop.startswith(path + "."))
        if not stages:
            continue
        places = sorted(position.get(flop, (-1, -1)) for flop in stages)
        adjacent = len({chain for chain, _ in places}) == 1 and all(
            second[1] - first[1] == 1 for first, second in zip(places, places[1:]))
        checker.check(adjacent, f"synchronizer {path}: {len(stages)} stages adjacent in one chain")
        for flop in stages:
            source = driver.get(input_net.get((flop, "D")))
            while source and re.match(r"^(BUF|INV)", design.components[source]["master"]):
                source = driver.get(input_net.get((source, "A")))
            if source not in stages:
                first_stages.add(flop)
    for number, chain in enumerate(chains):
        if chain:
            checker.check(chain[-1] not in first_stages, f"chain {number}: ends on {chain[-1]}, no synchronizer's first stage")
    print(f"chains: {len(synchronizers)} synchronizers listed, {len(first_stages)} first stages found")


def main():
    parser = argparse.ArgumentParser(description="Hold the lane's floorplan, scan chains and flow settings to the specification's targets.")
    parser.add_argument("--config", required=True, help="flow settings (make include)")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after global placement and stitching")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--synchronizers", help="synchronizer instances, one a line")
    args = parser.parse_args()

    checker = Checker()
    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    print(f"check_floorplan: reading {args.floorplan} and {args.placed}")
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)

    # Settings against the targets
    checker.check(float(settings.get("CORE_UTILIZATION", "0")) == TARGET_UTILIZATION,
                  f"settings: CORE_UTILIZATION {settings.get('CORE_UTILIZATION')} is the target {TARGET_UTILIZATION:g}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    checker.check(layers == SIGNAL_LAYERS, f"settings: signal layers {layers[0]} to {layers[1]}")
    checker.check(int(settings.get("SCAN_CHAINS", "0")) == TARGET_CHAINS, f"settings: {settings.get('SCAN_CHAINS')} scan chains")

    # Utilization after the scan swap, over the core
    margin = float(settings["CORE_MARGIN"])
    die = floorplan.die
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, macros = cell_area(floorplan, sizes)
    utilization = 100.0 * (cells + macros) / core_area
    checker.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization: {utilization:.2f}% after the scan swap (target {TARGET_UTILIZATION:g}%)")
    placed_cells, placed_macros = cell_area(placed, sizes)
    print(f"utilization: {100.0 * (placed_cells + placed_macros) / core_area:.2f}% after placement, "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    checker.check(placed.die == floorplan.die, f"outline: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um kept through placement")

    # Macros: one row along the south edge, banks in facing pairs, the twiddle memory between the halves
    macro_names = sorted((name for name, component in placed.components.items()
                          if sizes[component["master"]]["class"].startswith("BLOCK")),
                         key=lambda name: placed.components[name]["location"][0])
    boxes = {name: macro_box(placed.components[name], sizes) for name in macro_names}
    checker.check(len(macro_names) == 9, f"macros: {len(macro_names)} of 9")
    for name in macro_names:
        component = placed.components[name]
        checker.check(component["status"] == "FIXED", f"macro {name}: fixed")
        checker.check(component["orient"] in MACRO_ORIENTS, f"macro {name}: orientation {MACRO_ORIENTS.get(component['orient'], component['orient'])}")
        checker.check(abs(boxes[name][1] - core[1]) < 0.3, f"macro {name}: on the south edge of the core")
    banks = [name for name in macro_names if placed.components[name]["master"] == "fakeram7_256x32"]
    twiddles = [name for name in macro_names if placed.components[name]["master"] == "fakeram_256x64"]
    if len(banks) == 8 and len(twiddles) == 1:
        numbers = [int(re.findall(r"bank\D*(\d+)", name)[-1]) for name in banks]
        middle = macro_names.index(twiddles[0])
        checker.check(middle == 4, "macros: the twiddle memory between the two halves")
        checker.check(sorted(numbers[:4]) == [0, 1, 2, 3] and sorted(numbers[4:]) == [4, 5, 6, 7],
                      "macros: banks 0 to 3 on the west half, 4 to 7 on the east half")
        channel = float(settings["MACRO_PIN_CHANNEL"])
        for west, east in zip(banks[0::2], banks[1::2]):
            facing = placed.components[west]["orient"] == "FN" and placed.components[east]["orient"] == "N"
            gap = boxes[east][0] - boxes[west][2]
            checker.check(facing and gap >= channel - 0.06,
                          f"macros: {west} and {east} face each other across a {gap:.3f} um pin channel")
    else:
        checker.check(False, "macros: 8 banks and 1 twiddle memory")

    # Keep-outs: a halo on every macro, and no row or cell inside one
    halo = float(settings["MACRO_HALO"])
    keepouts = []
    for name in macro_names:
        component_halo = placed.components[name]["halo"]
        checker.check(component_halo is not None and min(component_halo) >= halo - 1e-6,
                      f"keep-out {name}: halo {component_halo} of at least {halo} um")
        box = boxes[name]
        keepouts.append((box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3))
    row_height = 0.27
    rows_inside = sum(1 for x, y, count, step in placed.rows
                      if any(overlaps((x, y, x + count * step, y + row_height), keepout) for keepout in keepouts))
    checker.check(rows_inside == 0, f"keep-outs: {rows_inside} rows inside macro halos")
    cells_inside = 0
    for name, component in placed.components.items():
        entry = sizes[component["master"]]
        if entry["class"].startswith("BLOCK") or component["location"] is None:
            continue
        x, y = component["location"]
        box = (x, y, x + entry["size"][0], y + entry["size"][1])
        if any(overlaps(box, keepout) for keepout in keepouts):
            cells_inside += 1
    checker.check(cells_inside == 0, f"keep-outs: {cells_inside} standard cells inside macro halos")

    # Pins: signal pins on the north edge in their order, supply pins on M6
    pin_layer = settings.get("PIN_LAYER")
    spans = {}
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            checker.check(set(pin["layers"]) == {SUPPLY_PIN_LAYER}, f"pin {name}: supply pin on {SUPPLY_PIN_LAYER}")
            continue
        x, y = pin["location"]
        top = max(y + rect[3] for rect in pin["rects"])
        on_north = abs(top - die[3]) < 0.01
        if not on_north or pin["layers"] != [pin_layer]:
            checker.check(False, f"pin {name}: on the north edge on {pin_layer} (at {x:.3f} {y:.3f} on {pin['layers']})")
        group = next((prefix for prefix in PORT_GROUPS if name.startswith(prefix)), name)
        spans.setdefault(group, []).append(x)
    signal_pins = sum(len(xs) for xs in spans.values())
    print(f"pins: {signal_pins} signal pins read")
    order = [spans.get(group) for group in ("in_", "csr_", "clk", "scan_", "out_")]
    if all(order):
        checker.check(max(order[0]) < min(x for xs in order[1:] for x in xs), "pins: ingress at the west end")
        checker.check(min(order[4]) > max(x for xs in order[:4] for x in xs), "pins: egress at the east end")
        middle = (die[0] + die[2]) / 2
        checker.check(abs(order[2][0] - middle) < 0.05 * (die[2] - die[0]), f"pins: clk at {order[2][0]:.3f} um, in the middle")
        checker.check(max(order[1]) < order[2][0] < min(order[3]), "pins: register port west of clk, scan east of it")
    else:
        checker.check(False, "pins: ingress, register, clock, scan and egress groups present")

    # Layers: nothing above M6, signal pins within the signal layers
    above = {layer: count for layer, count in placed.special_layers.items()
             if layer_index(layer) is not None and layer_index(layer) > layer_index(TOP_LAYER)}
    checker.check(not above, f"layers: supply wires on {sorted(placed.special_layers)}, none above {TOP_LAYER}")
    low, high = (layer_index(layer) for layer in SIGNAL_LAYERS)
    checker.check(low <= layer_index(pin_layer) <= high, f"layers: signal pins on {pin_layer}, within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    # Scan chains
    synchronizers = []
    if args.synchronizers:
        with open(args.synchronizers) as handle:
            synchronizers = [line.strip() for line in handle if line.strip()]
    trace_chains(placed, sizes, synchronizers, checker)

    print(f"check_floorplan: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
