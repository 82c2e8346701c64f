#!/usr/bin/env python3
"""ECO and speed grade design descriptions."""
import argparse
import json
import pathlib

ECO_RTL = "build/eco/rtl/"
ECO_CASES = "+cases=tests/cases/eco/"
METAL_RTL = "build/metal/rtl/"
METAL_CASES = "+cases=tests/cases/metal/"

# Cases of the metal ECO design alone, sent with short stalls in the run that already sends
# the extra cases, because the bench takes twelve runs at most
METAL_SHORT_STALL_CASES = ("small_taps",)

# Frozen description, ECO description, patched RTL copy, cases folder, added short stall cases
DESIGNS = (
    ("design.json", "designs/pnc_eco.json", ECO_RTL, ECO_CASES, ()),
    ("designs/lane.json", "designs/lane_eco.json", ECO_RTL, ECO_CASES, ()),
    ("design.json", "designs/pnc_metal.json", METAL_RTL, METAL_CASES, METAL_SHORT_STALL_CASES),
    ("designs/lane.json", "designs/lane_metal.json", METAL_RTL, METAL_CASES, METAL_SHORT_STALL_CASES),
)


# Speed grades of the metal ECO design: description, new description, clock period in ns, constraints
SPEED_GRADES = (
    ("designs/pnc_metal.json", "designs/pnc_1125.json", 0.888,
     {"constraints/pnc_func.sdc": "constraints/pnc_1125_func.sdc",
      "constraints/pnc_shift.sdc": "constraints/pnc_1125_shift.sdc"}),
    ("designs/lane_metal.json", "designs/lane_1125.json", 0.888,
     {"constraints/lane_func.sdc": "constraints/lane_1125_func.sdc",
      "constraints/lane_shift.sdc": "constraints/lane_1125_shift.sdc"}),
)


def add_short_stall_cases(lines, cases):
    """Append cases to the one run that lists short stall cases."""
    if not cases:
        return list(lines)
    runs = [index for index, line in enumerate(lines) if "+short_stalls=" in line]
    if len(runs) != 1:
        raise SystemExit(f"eco_designs: {len(runs)} runs list short stall cases, one is needed to add {', '.join(cases)}")
    words = lines[runs[0]].split()
    words = [word + "," + ",".join(cases) if word.startswith("+short_stalls=") else word for word in words]
    return [" ".join(words) if index == runs[0] else line for index, line in enumerate(lines)]


def eco_description(frozen, rtl=ECO_RTL, cases=ECO_CASES, short_stall_cases=()):
    """Return the frozen description with a patched RTL copy and that design's cases."""
    description = json.loads(json.dumps(frozen))
    description["files"] = [rtl + name[len("rtl/"):] if name.startswith("rtl/") else name
                            for name in frozen["files"]]
    bench = description["bench"]
    bench["files"] = [rtl + name[len("rtl/"):] if name.startswith("rtl/") else name for name in bench["files"]]
    bench["plusargs"] = [f"{line} {cases}" for line in add_short_stall_cases(bench["plusargs"], short_stall_cases)]
    return description


def speed_grade_description(production, period_ns, constraints):
    """Return the production description at a faster main clock, with that grade's constraints."""
    description = json.loads(json.dumps(production))
    for clock in description["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
    description["flow"]["sdc"] = [constraints.get(name, name) for name in description["flow"]["sdc"]]
    return description


def main():
    parser = argparse.ArgumentParser(description="Write the ECO designs' descriptions from the frozen design's.")
    parser.add_argument("--check", action="store_true", help="fail if a committed description differs")
    arguments = parser.parse_args()

    # Write the ECO descriptions, then the speed grades from the metal ECO's
    outputs = []
    for frozen_path, eco_path, rtl, cases, short_stall_cases in DESIGNS:
        frozen = json.loads(pathlib.Path(frozen_path).read_text())
        outputs.append((frozen_path, eco_path, eco_description(frozen, rtl, cases, short_stall_cases)))
    for production_path, grade_path, period_ns, constraints in SPEED_GRADES:
        production = [description for _, path, description in outputs if path == production_path][0]
        outputs.append((production_path, grade_path, speed_grade_description(production, period_ns, constraints)))

    stale = []
    for frozen_path, eco_path, description in outputs:
        text = json.dumps(description, indent=2) + "\n"
        if arguments.check:
            if not pathlib.Path(eco_path).exists() or pathlib.Path(eco_path).read_text() != text:
                stale.append(eco_path)
        else:
            pathlib.Path(eco_path).write_text(text)
            print(f"eco_designs: wrote {eco_path} from {frozen_path}")
    if stale:
        raise SystemExit(f"eco_designs: {' '.join(stale)} differ from what the frozen descriptions give; run python3 scripts/eco_designs.py")
    if arguments.check:
        print(f"eco_designs: all {len(outputs)} descriptions are current ({', '.join(path for _, path, _ in outputs)})")


if __name__ == "__main__":
    main()
