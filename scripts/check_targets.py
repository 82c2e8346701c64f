#!/usr/bin/env python3
"""Floorplan and cell targets of both levels."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checker, Def, cell_area, read_lef_sizes, read_settings  # noqa: E402

# Targets of the specification
SLVT_MAX_PERCENT = 32.0
TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL_MAX = 12.0
LANES = 4
SPARE_REACH = 30.0

# The clock generator sits beside the southwest corner, so clk must be the pin nearest that corner,
# and within 2% of the die's width of it
CLOCK_CORNER_SHARE = 0.02

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
REGISTER_CELLS = ("SDF", "DFF")
SPARE_NAME = re.compile(r"^spare_(?:tie_)?(c\d+)(?:_(\w+?)_\d+)?$")
TOP_SIDES = (("in_", "west"), ("out_", "east"), ("csr_", "south"), ("scan_", "south"))
SCAN_PORT = re.compile(r"^scan_(?:in|out)\[(\d+)\]$")
CHAINS_PER_LANE = 4

# Edge of a cell's north side after placement in each DEF orientation
NORTH_EDGE_AFTER = {"N": "north", "FN": "north", "S": "south", "FS": "south"}


class Layout(Def):
    """A DEF without its nets, which the targets do not need."""

    def record(self, section, words):
        if section in ("COMPONENTS", "PINS"):
            super().record(section, words)


def count_cells(design):
    """Standard cells and SLVT cells, taps and fill left out, and the other masters with their counts."""
    cells = slvt = 0
    others = collections.Counter()
    for component in design.components.values():
        match = STANDARD_CELL.match(component["master"])
        if not match:
            others[component["master"]] += 1
        elif not match.group(1).startswith(PHYSICAL_CELLS):
            cells += 1
            slvt += match.group(2) == "SL"
    return cells, slvt, others


def pin_side(pin, die):
    """The die edge that a pin touches, or None."""
    x0, y0, x1, y1 = die
    left = min(pin["location"][0] + rect[0] for rect in pin["rects"])
    right = max(pin["location"][0] + rect[2] for rect in pin["rects"])
    bottom = min(pin["location"][1] + rect[1] for rect in pin["rects"])
    top = max(pin["location"][1] + rect[3] for rect in pin["rects"])
    for side, touches in (("west", left <= x0 + 0.01), ("east", right >= x1 - 0.01),
                          ("south", bottom <= y0 + 0.01), ("north", top >= y1 - 0.01)):
        if touches:
            return side
    return None


def signal_pins(design):
    return {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def check_slvt(checker, top, lane, lane_count):
    """SLVT share of each level and of all levels together."""
    top_cells, top_slvt, _ = count_cells(top)
    lane_cells, lane_slvt, _ = count_cells(lane)
    all_cells = top_cells + lane_count * lane_cells
    all_slvt = top_slvt + lane_count * lane_slvt
    for level, cells, slvt in (("top", top_cells, top_slvt), ("lane", lane_cells, lane_slvt),
                               (f"all levels (top and {lane_count} lanes)", all_cells, all_slvt)):
        if not cells:
            checker.check(False, f"slvt: {level} has no standard cells")
            continue
        share = 100.0 * slvt / cells
        checker.check(share <= SLVT_MAX_PERCENT, f"slvt: {level} {slvt} of {cells} cells, {share:.1f}% (at most {SLVT_MAX_PERCENT:g}%)")


def check_utilization(checker, floorplan, final, sizes, margin):
    """Lane utilization after the scan swap against the target, and in the final layout."""
    figures = []
    for design in (floorplan, final):
        die = design.die
        core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
        cells, macros = cell_area(design, sizes)
        figures.append(100.0 * (cells + macros) / core_area)
    checker.check(abs(figures[0] - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization: lane {figures[0]:.2f}% after the scan swap (target {TARGET_UTILIZATION:g}%)")
    print(f"utilization: lane {figures[1]:.2f}% in the final layout, fill and taps left out")
    checker.check(floorplan.die == final.die, "utilization: lane outline the same in the floorplan and the final layout")


def read_spare_cells(path, name):
    """The spare types and counts of one cluster from a make include, continued lines joined."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(.*)$", text, re.M)
    if not match:
        sys.exit(f"check_targets: no {name} in {path}")
    words = match.group(1).split()
    return {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}


def check_spare_pool(checker, design, sizes, level, expected):
    """Every cluster holds every spare type, and every register lies within the reach of a cluster."""
    clusters = collections.defaultdict(lambda: collections.defaultdict(list))
    registers = []
    for name, component in design.components.items():
        match = STANDARD_CELL.match(component["master"])
        if not match or component["location"] is None:
            continue
        width, height = sizes[component["master"]]["size"]
        center = (component["location"][0] + width / 2, component["location"][1] + height / 2)
        spare = SPARE_NAME.match(name)
        if spare:
            clusters[spare.group(1)][spare.group(2) or "tie"].append(center)
        elif match.group(1).startswith(REGISTER_CELLS):
            registers.append((name, center))
    if not clusters:
        checker.check(False, f"spares: {level} has no spare cells")
        return

    # Each cluster's types and counts, against the flow's settings
    whole = {}
    for cluster, types in sorted(clusters.items()):
        counts = {cell: len(places) for cell, places in types.items() if cell != "tie"}
        if counts != expected or len(types.get("tie", [])) != 1:
            checker.check(False, f"spares: {level} cluster {cluster} holds {counts}, not {expected} and a tie cell")
            continue
        places = [place for places in types.values() for place in places]
        whole[cluster] = (min(x for x, y in places), min(y for x, y in places),
                          max(x for x, y in places), max(y for x, y in places))
    spare_count = sum(len(places) for types in clusters.values() for cell, places in types.items() if cell != "tie")
    print(f"spares: {level} {len(clusters)} clusters, {spare_count} spare cells, {len(whole)} clusters with every type")

    # The distance from a register to a cluster is taken to the far corner of the box of its cells' centers
    def distance(point, box):
        return max(abs(point[0] - box[0]), abs(point[0] - box[2])) + max(abs(point[1] - box[1]), abs(point[1] - box[3]))

    if not registers or not whole:
        checker.check(False, f"spares: {level} has no registers or no whole cluster to measure")
        return
    farthest = max(((min(distance(center, box) for box in whole.values()), name) for name, center in registers))
    checker.check(farthest[0] <= SPARE_REACH,
                  f"spares: {level} {len(registers)} registers, the farthest {farthest[0]:.2f} um from a whole cluster "
                  f"({farthest[1]}, at most {SPARE_REACH:g} um)")


def lane_boxes(top, lane_master, lane_size):
    """Outline and orientation of each lane in the top, by instance."""
    boxes = {}
    for name, component in top.components.items():
        if component["master"] != lane_master:
            continue
        x, y = component["location"]
        width, height = lane_size if component["orient"] in ("N", "S", "FN", "FS") else lane_size[::-1]
        boxes[name] = ((x, y, x + width, y + height), component["orient"])
    return boxes


def neighbours(boxes):
    """The nearest lane north and east of each lane, where their outlines overlap across the gap."""
    north, east = {}, {}
    for name, ((x0, y0, x1, y1), _) in boxes.items():
        above = [(other[0][1] - y1, other_name) for other_name, other in boxes.items()
                 if other_name != name and other[0][1] >= y1 - 0.01 and other[0][0] < x1 and other[0][2] > x0]
        right = [(other[0][0] - x1, other_name) for other_name, other in boxes.items()
                 if other_name != name and other[0][0] >= x1 - 0.01 and other[0][1] < y1 and other[0][3] > y0]
        if above:
            north[name] = min(above)
        if right:
            east[name] = min(right)
    return north, east


def check_channels(checker, boxes):
    """Channels between neighbouring lanes, across the grid or along the column."""
    if len(boxes) != LANES:
        checker.check(False, f"channels: {len(boxes)} lanes found, {LANES} expected")
        return None
    north, east = neighbours(boxes)
    checker.check(len(north) + len(east) >= LANES - 1, f"channels: {len(north) + len(east)} between {LANES} lanes")
    for name, (gap, other) in sorted(east.items()):
        checker.check(0 < gap <= CHANNEL_MAX, f"channels: {gap:.3f} um between {name} and {other} (at most {CHANNEL_MAX:g} um)")
    for name, (gap, other) in sorted(north.items()):
        checker.check(0 < gap <= CHANNEL_MAX, f"channels: {gap:.3f} um between {name} and {other} (at most {CHANNEL_MAX:g} um)")
    return north


def wanted_side(name, prefix, side, north_lanes):
    """The edge of a top pin: its group's, or the north edge for the scan ports of the lanes named."""
    match = SCAN_PORT.match(name)
    if prefix == "scan_" and match and int(match.group(1)) // CHAINS_PER_LANE in north_lanes:
        return "north"
    return side


def check_top_pins(checker, top, north_lanes):
    """Sides of the top's pins, and clk at the southwest corner."""
    pins = signal_pins(top)
    die = top.die
    misplaced = collections.defaultdict(list)
    counts = collections.Counter()
    for prefix, side in TOP_SIDES:
        for name, pin in pins.items():
            if name.startswith(prefix):
                counts[prefix, wanted_side(name, prefix, side, north_lanes)] += 1
                if pin_side(pin, die) != wanted_side(name, prefix, side, north_lanes):
                    misplaced[prefix].append(f"{name} on the {pin_side(pin, die)} edge")
    for prefix, side in TOP_SIDES:
        wrong = misplaced[prefix]
        sides = " and ".join(f"{counts[prefix, edge]} on the {edge} edge" for edge in ("west", "east", "south", "north")
                             if counts[prefix, edge])
        checker.check(sides != "" and not wrong,
                      f"pins: {prefix}* pins {sides or 'missing'}" + (f", not {wrong[0]} and {len(wrong) - 1} more" if wrong else ""))
    others = sorted(name for name in pins if not name.startswith(tuple(prefix for prefix, _ in TOP_SIDES)))
    print("pins: " + ", ".join(f"{name} on the {pin_side(pins[name], die)} edge" for name in others))

    # Clock pin nearest the southwest corner
    if "clk" not in pins:
        checker.check(False, "pins: clk exists")
        return
    distance = {name: (pin["location"][0] - die[0]) + (pin["location"][1] - die[1]) for name, pin in pins.items()}
    nearest = min(distance, key=distance.get)
    limit = CLOCK_CORNER_SHARE * (die[2] - die[0])
    checker.check(nearest == "clk" and distance["clk"] <= limit and pin_side(pins["clk"], die) in ("south", "west"),
                  f"pins: clk {distance['clk']:.2f} um from the southwest corner on the {pin_side(pins['clk'], die)} edge, "
                  f"nearest pin {nearest} (within {limit:.2f} um)")


def check_lane_pins(checker, lane, boxes, north):
    """Every signal pin of the lane on one edge, which faces another lane's pins across a channel."""
    pins = signal_pins(lane)
    sides = collections.Counter(pin_side(pin, lane.die) for pin in pins.values())
    checker.check(set(sides) == {"north"}, f"pins: lane pins by edge {dict(sides)}, all on the north edge")
    if north is None:
        return
    south = {other: name for name, (_, other) in north.items()}
    for name, (_, orient) in sorted(boxes.items()):
        facing = NORTH_EDGE_AFTER.get(orient)
        partner = (north.get(name) or (None, None))[1] if facing == "north" else south.get(name)
        partner_facing = NORTH_EDGE_AFTER.get(boxes[partner][1]) if partner else None
        checker.check(partner is not None and partner_facing != facing,
                      f"pins: {name} ({orient}) has its pins on its {facing} edge, facing {partner} "
                      f"with its pins on its {partner_facing} edge")


def main():
    parser = argparse.ArgumentParser(description="Hold both levels' final layouts to the specification's targets that the sign-off command does not measure.")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--lane", required=True, help="the lane's final DEF")
    parser.add_argument("--lane-floorplan", required=True, help="the lane's DEF after the floorplan and the scan swap")
    parser.add_argument("--lane-config", required=True, help="the lane's flow settings (make include)")
    parser.add_argument("--top-config", required=True, help="the top's flow settings (make include)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--north-scan-lanes", nargs="*", type=int, default=[],
                        help="lanes whose scan ports stand on the north edge")
    parser.add_argument("--aspect-range", nargs=2, type=float, required=True, metavar=("MIN", "MAX"),
                        help="the die's width over its height, lowest and highest")
    args = parser.parse_args()

    checker = Checker()
    settings = read_settings(args.lane_config)
    sizes = read_lef_sizes(args.lef)
    print(f"check_targets: reading {args.top}, {args.lane} and {args.lane_floorplan}")
    top = Layout(args.top)
    lane = Layout(args.lane)
    floorplan = Layout(args.lane_floorplan)
    lane_master = settings["DESIGN_NAME"]
    if lane_master not in sizes:
        sys.exit(f"check_targets: no LEF for {lane_master}")
    lane_size = sizes[lane_master]["size"]
    boxes = lane_boxes(top, lane_master, lane_size)

    # Cells
    check_slvt(checker, top, lane, len(boxes))

    # Lane utilization
    check_utilization(checker, floorplan, lane, sizes, float(settings["CORE_MARGIN"]))

    # Channels between the lanes
    north = check_channels(checker, boxes)

    # Pin sides
    check_top_pins(checker, top, set(args.north_scan_lanes))
    check_lane_pins(checker, lane, boxes, north)

    # Spare pools
    check_spare_pool(checker, lane, sizes, "lane", read_spare_cells(args.lane_config, "SPARE_CELLS"))
    check_spare_pool(checker, top, sizes, "top", read_spare_cells(args.top_config, "PNC_SPARE_CELLS"))

    # Die aspect
    width, height = top.die[2] - top.die[0], top.die[3] - top.die[1]
    aspect = width / height
    low, high = args.aspect_range
    checker.check(low <= aspect <= high,
                  f"aspect: die {width:.3f} x {height:.3f} um, width to height {aspect:.3f} (from {low:g} to {high:g})")

    print(f"check_targets: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
