#!/usr/bin/env python3
"""Port removal from a netlist."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a flat netlist with output ports turned into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="port to remove, all its bits")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Drop the ports from the module header
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.netlist} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declare each one as a wire instead
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"remove_ports: found {count} output declarations of {port}")
        print(f"remove_ports: {port} is now an inner wire")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
