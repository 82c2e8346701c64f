#!/usr/bin/env python3
"""Clocked spare flip-flop"""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a clock arrival file in which one spare flip-flop has a clock arrival.")
    parser.add_argument("arrivals", help="arrival file to read")
    parser.add_argument("output", help="damaged copy to write, which may be the arrival file itself")
    args = parser.parse_args()

    # Refuse to overwrite a file outside the working folder
    target = os.path.realpath(args.output)
    if os.path.exists(target) and not target.startswith(os.path.realpath(os.getcwd()) + os.sep):
        print(f"clocked spare fault: {args.output} is outside {os.getcwd()}, not overwritten")
        return 2

    with open(args.arrivals) as handle:
        lines = handle.read().splitlines()

    # Give the first spare flip-flop the arrival of the first register
    header = next((index for index, line in enumerate(lines) if not line.startswith("#")), None)
    if header is None:
        print(f"clocked spare fault: no header in {args.arrivals}")
        return 1
    columns = lines[header].split("\t")
    kind_column, late_column, early_column = columns.index("kind"), columns.index("late_ps"), columns.index("early_ps")
    rows = [line.split("\t") for line in lines[header + 1:]]
    register = next((row for row in rows if row[kind_column] == "register"), None)
    spare = next((index for index, row in enumerate(rows) if row[kind_column] == "spare"), None)
    if register is None or spare is None:
        print(f"clocked spare fault: no register or no spare flip-flop in {args.arrivals}")
        return 1
    rows[spare][late_column] = register[late_column]
    rows[spare][early_column] = register[early_column]
    lines[header + 1 + spare] = "\t".join(rows[spare])

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"clocked spare fault: wrote {args.output} with {rows[spare][0]} clocked at {register[late_column]} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
