#!/usr/bin/env python3
"""Setup endpoint classes."""
import argparse
import collections
import re

# Classes in the order they are tried: the first that matches takes the endpoint
CLASSES = (
    ("SRAM read", lambda row: row["start_cell"].startswith("fakeram")),
    ("ports", lambda row: row["start_cell"] == "port" or row["end_cell"] == "port"),
    ("ECO cones", lambda row: row["changed"]),
    ("butterfly multiply", lambda row: "u_butterfly" in row["endpoint"] or "u_radix3" in row["endpoint"]),
    ("CORDIC stages", lambda row: "u_cordic" in row["endpoint"]),
    ("top ingress fan-out", lambda row: re.match(r"u_(ingress|skid)", row["endpoint"]) is not None),
    ("top egress merge", lambda row: re.match(r"u_(reorder|egress)", row["endpoint"]) is not None),
    ("lane to top and top to lane", lambda row: in_lane(row["endpoint"]) != in_lane(row["startpoint"])),
)


def in_lane(pin):
    """Tell whether a pin of the flat design lies in a lane instance."""
    return re.match(r"u_lane[0-3]/", pin) is not None


def register_name(pin):
    """Return a register's name from one of its pins, without the lane instance."""
    name = re.sub(r"^u_lane[0-3]/", "", pin)
    return name.rsplit("/", 1)[0]


def unit_of(name):
    """Return the unit that holds an endpoint."""
    if in_lane(name):
        return "lanes' " + name.split("/", 1)[1].split(".")[0]
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description="Sort setup endpoints by class, with count and worst slack.")
    parser.add_argument("endpoints", help="table of endpoint slacks")
    parser.add_argument("--changed", action="append", default=[], help="changed register list of an ECO")
    arguments = parser.parse_args()

    # Read the ECOs' changed registers
    changed = set()
    for path in arguments.changed:
        with open(path) as handle:
            for line in handle:
                if line.startswith("changed "):
                    changed.add(line.split()[1])

    # Read the endpoints
    with open(arguments.endpoints) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    print(f"endpoint classes: {len(rows)} endpoints in {arguments.endpoints}, {len(changed)} changed registers")
    for row in rows:
        row["slack"] = float(row["slack_ps"])
        row["changed"] = register_name(row["endpoint"]) in changed

    # Sort them into the first class that matches, or into their unit
    classes = collections.defaultdict(list)
    for row in rows:
        name = next((label for label, test in CLASSES if test(row)), "other: " + unit_of(row["endpoint"]))
        classes[name].append(row)

    # Report each class: failing count, count below the bound, worst slack and its path
    print(f"{'class':40s} {'failing':>8s} {'listed':>7s} {'worst ps':>9s}  worst endpoint <- startpoint")
    for name, members in sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1])):
        worst = min(members, key=lambda row: row["slack"])
        failing = sum(row["slack"] < 0 for row in members)
        print(f"{name:40s} {failing:8d} {len(members):7d} {worst['slack']:9.1f}  {worst['endpoint']} <- {worst['startpoint']}")
    print(f"endpoint classes: {sum(row['slack'] < 0 for row in rows)} failing endpoints in all")


if __name__ == "__main__":
    main()
