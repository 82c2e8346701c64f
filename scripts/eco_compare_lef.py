#!/usr/bin/env python3
"""ECO abstract comparison."""
import argparse
import re
import sys


def read_macro(path, name):
    """Outline statements, pins and obstructions of one LEF macro, as text."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"eco lef: no macro {name} in {path}")
    body = match.group(1)
    outline = [line.strip() for line in body.splitlines() if re.match(r"\s*(CLASS|ORIGIN|FOREIGN|SIZE|SYMMETRY|SITE)\b", line)]
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pins[pin.group(1)] = re.sub(r"\s+", " ", pin.group(2)).strip()
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return outline, pins, re.sub(r"\s+", " ", obstruction.group(1)).strip() if obstruction else ""


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of an ECO's abstract with the frozen one.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outline_before, pins_before, obstruction_before = read_macro(args.before, args.macro)
    outline_after, pins_after, obstruction_after = read_macro(args.after, args.macro)
    lines = [f"# {args.after} against {args.before}"]
    failures = []
    if not pins_before:
        failures.append(f"no pins in {args.before}")
    if outline_before != outline_after:
        failures.append(f"outline changed: {outline_before} to {outline_after}")
    for name in sorted(set(pins_before) | set(pins_after)):
        if pins_before.get(name) != pins_after.get(name):
            failures.append(f"pin {name} changed")
    lines.append(f"outline: {'; '.join(outline_after)}: {'same' if outline_before == outline_after else 'CHANGED'}")
    lines.append(f"pins: {len(pins_after)} of {len(pins_before)}, shapes and uses "
                 f"{'same' if pins_before == pins_after else 'CHANGED'}")
    lines.append(f"obstructions: {'same' if obstruction_before == obstruction_after else 'different'}")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("result: " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"eco lef: {line}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
