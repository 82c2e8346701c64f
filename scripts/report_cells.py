#!/usr/bin/env python3
"""Cell counts by unit."""
import argparse
import collections
import re
import sys

VT_SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def split_path(name):
    """Split an instance name into its hierarchy, leaving brackets whole."""
    name = name.lstrip("\\")
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by unit and threshold voltage, taps and fill left out.")
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True, help="sign-off level of the netlist, such as lane")
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy to report")
    parser.add_argument("--slvt-max", type=float, help="largest SLVT share of the standard cells, in percent")
    args = parser.parse_args()

    # Collect instances by unit
    print(f"report_cells: reading {args.netlist}", file=sys.stderr)
    units = collections.Counter()
    flops = collections.Counter()
    vt_count = collections.Counter()
    macros = collections.Counter()
    total = 0
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            cell_match = re.match(r"^(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$", cell)
            if not cell_match:
                macros[cell] += 1
                continue
            if cell_match.group(1).startswith(PHYSICAL_CELLS):
                continue
            total += 1
            vt_count[VT_SUFFIX[cell_match.group(2)]] += 1
            path = split_path(name)[:-1]
            is_flop = cell_match.group(1).startswith(("DFF", "SDF"))
            for depth in range(0, min(args.depth, len(path)) + 1):
                unit = ".".join(path[:depth]) or "(top)"
                if depth == 0 and path:
                    continue
                units[unit] += 1
                if is_flop:
                    flops[unit] += 1

    # Print the table
    print(f"Cells of level {args.level}: {total} standard cells, {sum(macros.values())} macros")
    print()
    print(f"{'unit':<48} {'cells':>8} {'flops':>8}")
    for unit in sorted(units):
        print(f"{unit:<48} {units[unit]:>8} {flops[unit]:>8}")
    print()
    for cell, count in sorted(macros.items()):
        print(f"macro {cell}: {count}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        if vt_count[vt]:
            print(f"{vt}: {vt_count[vt]} cells, {100.0 * vt_count[vt] / total:.1f}%")

    # Hold the SLVT share to its limit
    slvt_share = 100.0 * vt_count["SLVT"] / total if total else 0.0
    print(f"level {args.level} cells {total} slvt_percent {slvt_share:.1f}")
    if args.slvt_max is not None and slvt_share > args.slvt_max:
        sys.exit(f"report_cells: SLVT share {slvt_share:.1f}% is over {args.slvt_max}%")


if __name__ == "__main__":
    main()
