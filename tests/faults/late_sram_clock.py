#!/usr/bin/env python3
"""Late SRAM clock arrival"""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a clock arrival file in which one SRAM clock pin arrives late.")
    parser.add_argument("arrivals", help="arrival file to read")
    parser.add_argument("output", help="damaged copy to write, which may be the arrival file itself")
    parser.add_argument("--late-ps", type=float, default=615.0, help="new late arrival of the pin")
    parser.add_argument("--pin", help="SRAM clock pin, by default the first in the file")
    args = parser.parse_args()

    # Refuse to overwrite a file outside the working folder
    # A fault runs in a copy of the project, and a build folder that is a link
    # would otherwise send the damage into the real build.
    target = os.path.realpath(args.output)
    if os.path.exists(target) and not target.startswith(os.path.realpath(os.getcwd()) + os.sep):
        print(f"late clock fault: {args.output} is outside {os.getcwd()}, not overwritten")
        return 2

    with open(args.arrivals) as handle:
        lines = handle.read().splitlines()

    # Find the header and the pin
    header = next((index for index, line in enumerate(lines) if not line.startswith("#")), None)
    if header is None:
        print(f"late clock fault: no header in {args.arrivals}")
        return 1
    columns = lines[header].split("\t")
    pin_column, kind_column = columns.index("pin"), columns.index("kind")
    late_column, early_column = columns.index("late_ps"), columns.index("early_ps")
    for index in range(header + 1, len(lines)):
        fields = lines[index].split("\t")
        if fields[kind_column] == "sram" and (args.pin is None or fields[pin_column] == args.pin):
            break
    else:
        print(f"late clock fault: no SRAM clock pin {args.pin or ''} in {args.arrivals}")
        return 1

    # Move the pin's arrivals by the same amount
    shift = args.late_ps - float(fields[late_column])
    print(f"late clock fault: {fields[pin_column]} arrives at {fields[late_column]} ps")
    fields[late_column] = f"{args.late_ps:.2f}"
    fields[early_column] = f"{float(fields[early_column]) + shift:.2f}"
    lines[index] = "\t".join(fields)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"late clock fault: wrote {args.output} with {fields[pin_column]} at {args.late_ps:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
