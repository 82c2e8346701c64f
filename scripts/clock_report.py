#!/usr/bin/env python3
"""Clock arrivals across both levels"""
import argparse
import csv
import statistics
import sys


def read_arrivals(path):
    rows = []
    with open(path, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        # A spare flip-flop's clock is tied, so it must have no arrival
        if row["kind"] == "spare":
            if row["late_ps"] != "-" or row["early_ps"] != "-":
                raise ValueError(f"spare flip-flop {row['pin']} has a clock arrival in {path}")
            rows.append((row["pin"], row["kind"], None))
            continue
        rows.append((row["pin"], row["kind"], float(row["late_ps"])))
    if not rows:
        raise ValueError(f"{path} holds no arrivals")
    return rows


def lane_instance(pin):
    return pin.rsplit("/", 1)[0]


def collect(top_path, lane_path):
    top = read_arrivals(top_path)
    lane = read_arrivals(lane_path)
    groups = {}

    # Top registers and SRAMs count from the top's clock pin
    spares = {"top": sum(kind == "spare" for pin, kind, late in top),
              "lane": sum(kind == "spare" for pin, kind, late in lane)}
    for pin, kind, late in top:
        if kind in ("register", "sram"):
            groups.setdefault(f"top {kind}s", []).append((pin, late))

    # Lane sinks count from the top's clock pin through the lane's own pin
    lane_pins = [(lane_instance(pin), late) for pin, kind, late in top if kind == "lane"]
    if not lane_pins:
        raise ValueError(f"{top_path} holds no lane clock pins")
    for instance, pin_late in lane_pins:
        for pin, kind, late in lane:
            if kind != "spare":
                groups.setdefault(f"{instance} {kind}s", []).append((f"{instance}/{pin}", pin_late + late))
    return groups, lane_pins, spares


def main():
    parser = argparse.ArgumentParser(description="Report clock insertion and skew over the top and its lanes.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "TOP", "LANE"),
                        help="corner name, the top's arrivals and the lane's arrivals at that corner")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps from the clock pin")
    parser.add_argument("--max-skew", type=float, required=True, help="ps between the earliest and the latest sink")
    args = parser.parse_args()

    failures = []
    for corner, top_path, lane_path in args.corner:
        print(f"clock report: {corner} corner from {top_path} and {lane_path}")
        try:
            groups, lane_pins, spares = collect(top_path, lane_path)
        except (OSError, KeyError, ValueError) as error:
            failures.append(f"{corner}: cannot read the arrivals ({error})")
            print(f"clock report: {corner}: cannot read the arrivals ({error})")
            continue

        # Spare flip-flops, whose clocks are tied
        print(f"clock report: {corner} spare flip-flops with tied clocks, not counted: {spares['top']} at the top, "
              f"{spares['lane']} in each lane")

        # Lane clock pins
        for instance, late in lane_pins:
            print(f"clock report: {corner} {instance} clock pin at {late:.1f} ps")

        # Each group of sinks
        print(f"clock report: {corner} {'sinks':<24} {'count':>6} {'earliest':>9} {'mean':>9} {'latest':>9}")
        everything = []
        for name in sorted(groups):
            values = [late for pin, late in groups[name]]
            everything.extend(groups[name])
            print(f"clock report: {corner} {name:<24} {len(values):>6} {min(values):>9.1f} "
                  f"{statistics.fmean(values):>9.1f} {max(values):>9.1f}")

        # Insertion and skew against the limits
        earliest = min(everything, key=lambda item: item[1])
        latest = max(everything, key=lambda item: item[1])
        skew = latest[1] - earliest[1]
        print(f"clock report: {corner} earliest {earliest[1]:.1f} ps at {earliest[0]}")
        print(f"clock report: {corner} latest {latest[1]:.1f} ps at {latest[0]}")
        insertion_verdict = "met" if latest[1] <= args.max_insertion else "BROKEN"
        skew_verdict = "met" if skew <= args.max_skew else "BROKEN"
        print(f"clock report: {corner} insertion {latest[1]:.1f} ps against {args.max_insertion:.0f} ps, {insertion_verdict}")
        print(f"clock report: {corner} skew {skew:.1f} ps over {len(everything)} sinks against {args.max_skew:.0f} ps, "
              f"{skew_verdict}")
        if latest[1] > args.max_insertion:
            failures.append(f"{corner}: insertion {latest[1]:.1f} ps over {args.max_insertion:.0f} ps")
        if skew > args.max_skew:
            failures.append(f"{corner}: skew {skew:.1f} ps over {args.max_skew:.0f} ps")

    if failures:
        print(f"clock report: FAIL, {'; '.join(failures)}")
        return 1
    print("clock report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
