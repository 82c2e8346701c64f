#!/usr/bin/env python3
"""ECO layout comparison."""
import argparse
import re
import sys


def read_def(path):
    """Die, rows, components and pins of a DEF."""
    design = {"die": None, "rows": [], "components": {}, "pins": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    design["die"] = " ".join(words[1:])
                elif words[0] == "ROW":
                    design["rows"].append(" ".join(words[1:]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)(.*);", text)
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", match.group(3))
                status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
                design["components"][match.group(1)] = (match.group(2), status, x, y, orient)
            elif section == "PINS":
                match = re.match(r"- (\S+) (.*);", text)
                design["pins"][match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    if design["die"] is None:
        sys.exit(f"eco compare: no DIEAREA in {path}")
    return design


def pin_order(design):
    """Pin names along each edge of the die, by their place."""
    numbers = [int(value) for value in re.findall(r"-?\d+", design["die"])]
    x_min, y_min, x_max, y_max = min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, text in design["pins"].items():
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        if not place:
            edges.setdefault("unplaced", []).append((0, name))
            continue
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's layout with the frozen layout it started from.")
    parser.add_argument("--before", required=True, help="the frozen layout's DEF")
    parser.add_argument("--after", required=True, help="the ECO's DEF")
    parser.add_argument("--min-unmoved", type=float, required=True, help="least share of cells unmoved, in percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)
    lines = [f"# {args.after} against {args.before}"]
    failures = []

    # Outline, pins, pin order and SRAMs must be the same
    if before["die"] != after["die"]:
        failures.append(f"die changed: {before['die']} to {after['die']}")
    if before["rows"] != after["rows"]:
        failures.append("rows changed, so the core changed")
    for name in sorted(set(before["pins"]) | set(after["pins"])):
        if before["pins"].get(name) != after["pins"].get(name):
            failures.append(f"pin {name} changed: {before['pins'].get(name)} to {after['pins'].get(name)}")
    order_before = pin_order(before)
    order_after = pin_order(after)
    for edge in sorted(set(order_before) | set(order_after)):
        if order_before.get(edge) != order_after.get(edge):
            failures.append(f"pin order on the {edge} edge changed")
    macros_before = {name: entry for name, entry in before["components"].items() if entry[0].startswith("fakeram")}
    macros_after = {name: entry for name, entry in after["components"].items() if entry[0].startswith("fakeram")}
    if len(macros_before) == 0:
        failures.append("no SRAMs in the frozen layout")
    for name in sorted(set(macros_before) | set(macros_after)):
        if macros_before.get(name) != macros_after.get(name):
            failures.append(f"SRAM {name} changed: {macros_before.get(name)} to {macros_after.get(name)}")
    lines.append(f"outline: die {after['die']}, {len(after['rows'])} rows, "
                 f"{'same' if before['die'] == after['die'] and before['rows'] == after['rows'] else 'CHANGED'}")
    lines.append(f"pins: {len(after['pins'])}, order on {', '.join(f'{edge} {len(names)}' for edge, names in order_after.items() if names)}")
    lines.append(f"srams: {len(macros_after)}, names, places and orientations "
                 f"{'same' if macros_before == macros_after else 'CHANGED'}")

    # Cells added, removed, resized and moved, counted three ways
    def kind(master):
        if master.startswith("FILLER") or master.startswith("DECAP"):
            return "fill"
        if master.startswith("TAPCELL"):
            return "tap"
        return "cell"

    counts = {}
    for scope, kinds in (("all instances", {"fill", "tap", "cell"}), ("without fill", {"tap", "cell"}),
                         ("without fill and taps", {"cell"})):
        base = {name: entry for name, entry in before["components"].items() if kind(entry[0]) in kinds}
        new = {name: entry for name, entry in after["components"].items() if kind(entry[0]) in kinds}
        added = sorted(set(new) - set(base))
        removed = sorted(set(base) - set(new))
        kept = set(base) & set(new)
        resized = sorted(name for name in kept if base[name][0] != new[name][0])
        moved = sorted(name for name in kept if base[name][2:] != new[name][2:])
        share = 100.0 * (len(moved) + len(removed)) / len(base)
        counts[scope] = (len(base), added, removed, resized, moved, share)
        lines.append(f"{scope}: {len(base)} before, {len(new)} after; added {len(added)}, removed {len(removed)}, "
                     f"resized {len(resized)}, moved {len(moved)}; moved and removed {share:.3f}%, unmoved {100.0 - share:.3f}%")

    # The bound is on cells without fill and taps, the smallest count and so the strictest share
    total, added, removed, resized, moved, share = counts["without fill and taps"]
    lines.append(f"bound: at least {args.min_unmoved:.1f}% of the {total} cells without fill and taps unmoved: "
                 f"{100.0 - share:.3f}%")
    if 100.0 - share < args.min_unmoved:
        failures.append(f"only {100.0 - share:.3f}% of cells unmoved, below {args.min_unmoved:.1f}%")
    for title, names in (("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            entry = before["components"][name]
            lines.append(f"{title} {name} {entry[0]}")

    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("result: " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith(("removed ", "resized ", "moved ")):
            print(f"eco compare: {line}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
