#!/usr/bin/env python3
"""ECO design descriptions."""
import argparse
import json
import pathlib

ECO_RTL = "build/eco/rtl/"
ECO_CASES = "+cases=tests/cases/eco/"


def eco_description(frozen):
    """Return the frozen description with the patched RTL copy and the ECO's cases."""
    description = json.loads(json.dumps(frozen))
    description["files"] = [ECO_RTL + name[len("rtl/"):] if name.startswith("rtl/") else name
                            for name in frozen["files"]]
    bench = description["bench"]
    bench["files"] = [ECO_RTL + name[len("rtl/"):] if name.startswith("rtl/") else name for name in bench["files"]]
    bench["plusargs"] = [f"{line} {ECO_CASES}" for line in bench["plusargs"]]
    return description


def main():
    parser = argparse.ArgumentParser(description="Write the ECO's design descriptions from the frozen design's.")
    parser.add_argument("--check", action="store_true", help="fail if a committed description differs")
    arguments = parser.parse_args()

    stale = []
    for frozen_path, eco_path in (("design.json", "designs/pnc_eco.json"), ("designs/lane.json", "designs/lane_eco.json")):
        text = json.dumps(eco_description(json.loads(pathlib.Path(frozen_path).read_text())), indent=2) + "\n"
        if arguments.check:
            if not pathlib.Path(eco_path).exists() or pathlib.Path(eco_path).read_text() != text:
                stale.append(eco_path)
        else:
            pathlib.Path(eco_path).write_text(text)
            print(f"eco_designs: wrote {eco_path} from {frozen_path}")
    if stale:
        raise SystemExit(f"eco_designs: {' '.join(stale)} differ from the frozen descriptions; run python3 scripts/eco_designs.py")
    if arguments.check:
        print("eco_designs: both ECO descriptions are current")


if __name__ == "__main__":
    main()
