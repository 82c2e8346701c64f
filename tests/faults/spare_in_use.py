#!/usr/bin/env python3
"""Spare flip-flop taken off its tie cell"""
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist in which one spare flip-flop's D pin is on scan_en.")
    parser.add_argument("netlist", help="netlist to read")
    parser.add_argument("output", help="damaged copy to write, which may be the netlist itself")
    args = parser.parse_args()

    # Refuse to overwrite a file outside the working folder
    target = os.path.realpath(args.output)
    if os.path.exists(target) and not target.startswith(os.path.realpath(os.getcwd()) + os.sep):
        print(f"spare in use fault: {args.output} is outside {os.getcwd()}, not overwritten")
        return 2

    with open(args.netlist) as handle:
        text = handle.read()

    # Move the D pin of the first spare flip-flop from its tie net to scan_en
    match = re.search(r"(SDFH\w+\s+(spare_\w+)\s*\((?:[^;]*?))\.D\(([^()]*)\)", text)
    if not match:
        print(f"spare in use fault: no spare flip-flop in {args.netlist}")
        return 1
    text = text[:match.start()] + match.group(1) + ".D(scan_en)" + text[match.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"spare in use fault: wrote {args.output} with {match.group(2)}/D on scan_en instead of {match.group(3).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
