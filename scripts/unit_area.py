#!/usr/bin/env python3
"""Cell area by unit."""
import argparse
import collections
import gzip
import re
import sys

from report_cells import INSTANCE, KEYWORDS, PHYSICAL_CELLS, split_path

STANDARD_CELL = re.compile(r"^\w+?(_ASAP7_75t_\w+)$")
SCAN_TWIN = "SDFHx1"
VERILOG_TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|;|[^;\\/]+|/|.", re.S)
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|/\*.*?\*/|[{};]|[^"{};/]+|/|.', re.S)
LIBERTY_GROUP = re.compile(r"^(\w+)\s*\((.*)\)$", re.S)
LIBERTY_SIMPLE = re.compile(r"^(\w+)\s*:\s*(.+)$", re.S)


def fail(message):
    sys.exit(f"unit_area: {message}")


def liberty_statements(path, text):
    """Yield each group header, attribute and closing brace of a Liberty file with its line."""
    statement = []
    line = 1
    start = 1
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*"):
            line += token.count("\n")
            continue
        if token == '"':
            fail(f"{path}:{line}: unterminated string")
        if token in ("{", ";", "}"):
            body = re.sub(r"\\\s*\n", " ", "".join(statement)).strip()
            statement = []
            yield token, body, start
            continue

        # End a simple attribute at a newline, as some files leave out its semicolon
        pieces = token.split("\n") if not token.startswith('"') else [token]
        for index, piece in enumerate(pieces):
            if index:
                line += 1
                body = "".join(statement).strip()
                if body and not body.endswith("\\") and LIBERTY_SIMPLE.match(body):
                    statement = []
                    yield ";", body, start
            if piece.strip() and not statement:
                start = line
            if piece.strip() or statement:
                statement.append(piece if index == 0 else "\n" + piece)
        if token.startswith('"'):
            line += token.count("\n")
    yield "end", "".join(statement).strip(), start


def read_liberty(path, cells):
    """Add the cells of one Liberty file: area, and whether it holds a flip-flop."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    # Walk the groups and attributes
    stack = []
    current = None
    found = 0
    for kind, body, line in liberty_statements(path, text):
        if kind == "{":
            group = LIBERTY_GROUP.match(body)
            if not group:
                fail(f"{path}:{line}: cannot parse group header '{body[:60]}'")
            name, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append(name)
            if name == "cell" and len(stack) == 2:
                current = {"name": argument, "area": None, "flop": False, "line": line}
            elif name == "ff" and len(stack) == 3 and current:
                current["flop"] = True
        elif kind == ";":
            if not body:
                continue
            simple = LIBERTY_SIMPLE.match(body)
            if not simple and not LIBERTY_GROUP.match(body):
                fail(f"{path}:{line}: cannot parse attribute '{body[:60]}'")
            if simple and simple.group(1) == "area" and len(stack) == 2 and current:
                if current["area"] is not None:
                    fail(f"{path}:{line}: second area of cell {current['name']}")
                try:
                    current["area"] = float(simple.group(2).strip())
                except ValueError:
                    fail(f"{path}:{line}: cannot parse area '{simple.group(2).strip()}'")
        elif kind == "}":
            if body and not (LIBERTY_SIMPLE.match(body) or LIBERTY_GROUP.match(body)):
                fail(f"{path}:{line}: cannot parse '{body[:60]}' before a closing brace")
            if not stack:
                fail(f"{path}:{line}: closing brace without a group")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                if current["area"] is None:
                    fail(f"{path}:{current['line']}: cell {current['name']} has no area")
                known = cells.get(current["name"])
                if known and known[0] != current["area"]:
                    fail(f"{path}: cell {current['name']} has area {current['area']}, another file gives {known[0]}")
                cells[current["name"]] = (current["area"], current["flop"])
                current = None
                found += 1
        elif body:
            fail(f"{path}:{line}: cannot parse trailing text '{body[:60]}'")

    # Check the end of the file
    if stack:
        fail(f"{path}: ends inside group {stack[-1]} (truncated?)")
    if not found:
        fail(f"{path}: no cell found")
    print(f"unit_area: {path}: {found} cells", file=sys.stderr)


def read_netlist(path, cells):
    """Sum the cells of a flat netlist by unit."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    print(f"unit_area: reading {path}", file=sys.stderr)

    # Split the netlist into statements
    statements = []
    parts = []
    line = 1
    start = 1
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("/*", "//")):
            line += token.count("\n")
            continue
        if token == "\\":
            fail(f"{path}:{line}: empty escaped name")
        if token == ";":
            statements.append((start, "".join(parts)))
            parts = []
        else:
            if not parts:
                stripped = token.lstrip()
                start = line + token[: len(token) - len(stripped)].count("\n") if stripped else line
            if token.strip() or parts:
                parts.append(token)
        line += token.count("\n")
    tail = "".join(parts).split()
    if tail != ["endmodule"]:
        fail(f"{path}:{start}: expected endmodule at the end, found '{' '.join(tail)[:60]}' (truncated?)")

    # Sort instances into units
    figures = collections.defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0})
    modules = 0
    physical = 0
    for number, statement in statements:
        body = re.sub(r"^(\s*endmodule\b)+", "", statement).strip()
        keyword = body.split(None, 1)[0] if body else ""
        if keyword in KEYWORDS:
            if keyword == "module":
                modules += 1
                if modules > 1:
                    fail(f"{path}:{number}: a second module, so the netlist is not flat")
            continue
        match = INSTANCE.match(body)
        if not match or not body.endswith(")"):
            fail(f"{path}:{number}: cannot parse '{body[:60]}'")
        cell, name = match.groups()
        if cell.startswith(PHYSICAL_CELLS):
            physical += 1
            continue
        if cell not in cells:
            fail(f"{path}:{number}: instance {name} is of cell {cell}, which no Liberty file holds")
        path_parts = split_path(name)[:-1]
        unit = path_parts[0] if path_parts and path_parts[0].startswith("u_") else "(top)"
        area, is_flop = cells[cell]
        standard = STANDARD_CELL.match(cell)
        if not standard:
            figures[unit]["macros"] += 1
            figures[unit]["macro_area"] += area
            continue

        # Count a flip-flop at the area of its scan twin
        if is_flop:
            twin = SCAN_TWIN + standard.group(1)
            if twin not in cells:
                fail(f"{path}:{number}: flip-flop {name} ({cell}) has no scan twin {twin} in the Liberty files")
            area = cells[twin][0]
            figures[unit]["flops"] += 1
        figures[unit]["cells"] += 1
        figures[unit]["area"] += area
    if not modules:
        fail(f"{path}: no module")
    total = sum(unit["cells"] for unit in figures.values())
    print(f"unit_area: {path}: {total} standard cells in {len(figures)} units, {physical} tap, fill and decap cells left out",
          file=sys.stderr)
    return figures


def simple_table(header, rows):
    """Format rows as a reStructuredText simple table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def format_row(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return " ".join(cells).rstrip()

    return "\n".join([rule, format_row(header), rule] + [format_row(row) for row in rows] + [rule])


def unit_order(units):
    return sorted(unit for unit in units if unit != "(top)") + (["(top)"] if "(top)" in units else [])


def add_total(figures):
    return {key: sum(unit[key] for unit in figures.values()) for key in ("cells", "flops", "area", "macros", "macro_area")}


def main():
    parser = argparse.ArgumentParser(
        description="Standard cells, flip-flops and cell area of a flat netlist by unit (first hierarchy level u_*), "
                    "each flip-flop at the area of its SDFHx1 scan twin, taps, fill and decap left out, macros apart.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro (may be gzipped)")
    parser.add_argument("--compare", metavar="OTHER_NETLIST", help="second netlist, shown as 'after' beside the first")
    args = parser.parse_args()

    # Read the cells
    print(f"unit_area: reading {len(args.liberty)} Liberty files", file=sys.stderr)
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)

    # Read the netlists
    before = read_netlist(args.netlist, cells)
    after = read_netlist(args.compare, cells) if args.compare else None

    # Print the table
    units = unit_order(set(before) | set(after or {}))
    empty = {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0}
    rows = []
    if after is None:
        header = ["Unit", "Cells", "Flip-flops", "Cell area (um2)", "Macros", "Macro area (um2)"]
        for unit, figure in [(unit, before[unit]) for unit in units] + [("Total", add_total(before))]:
            rows.append([unit, f"{figure['cells']:,}", f"{figure['flops']:,}", f"{figure['area']:,.1f}",
                         f"{figure['macros']}", f"{figure['macro_area']:,.1f}"])
    else:
        header = ["Unit", "Cells before", "Cells after", "Flip-flops before", "Flip-flops after",
                  "Area before (um2)", "Area after (um2)", "Area change", "Macros before", "Macros after"]
        pairs = [(unit, before.get(unit, empty), after.get(unit, empty)) for unit in units]
        pairs.append(("Total", add_total(before), add_total(after)))
        for unit, old, new in pairs:
            change = f"{100.0 * (new['area'] - old['area']) / old['area']:+.1f}%" if old["area"] else "new"
            rows.append([unit, f"{old['cells']:,}", f"{new['cells']:,}", f"{old['flops']:,}", f"{new['flops']:,}",
                         f"{old['area']:,.1f}", f"{new['area']:,.1f}", change, f"{old['macros']}", f"{new['macros']}"])
    print(simple_table(header, rows))


if __name__ == "__main__":
    main()
