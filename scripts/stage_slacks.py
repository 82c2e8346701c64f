#!/usr/bin/env python3
"""Setup slack by register stage."""
import argparse
import math
import re
import sys

from report_cells import split_path

UNITS = ["u_cordic0", "u_cordic1", "u_derotator", "u_ici_canceller", "u_butterfly0", "u_butterfly1",
         "u_radix3_core", "u_lane_load"]

# Order registers from input to output, as in the RTL
ORDER = {
    "cordic": ["stage_x", "stage_y", "stage_z", "stage_valid", "stage_vectoring", "stage_tag",
               "out_valid", "out_x", "out_y", "out_z", "out_tag"],
    "butterfly": ["operand_a_q", "operand_b_q", "twiddle_raw_q",
                  "shifted_a_q", "shifted_b_q", "twiddle_q",
                  "real_real_high_q", "real_real_low_q", "imag_imag_high_q", "imag_imag_low_q",
                  "real_imag_high_q", "real_imag_low_q", "imag_real_high_q", "imag_real_low_q", "a_multiply_q",
                  "product_real_q", "product_imag_q", "a_combine_q",
                  "sum_real_q", "sum_imag_q", "difference_real_q", "difference_imag_q",
                  "sign_spread_q"],
    "radix3_core": ["sum_real_q", "sum_imag_q", "difference_real_q", "difference_imag_q",
                    "z1_q", "z2_q", "y0_sum_q", "y0_multiply_q", "y0_combine_q", "sign_spread_q"],
    "derotator": ["waiting", "reading", "element", "subsequence", "read_enable", "read_address",
                  "read_valid", "read_high", "operand_valid", "operand0", "operand1",
                  "cordic0_valid", "cordic0_x", "cordic0_y", "cordic0_angle", "cordic1_x", "cordic1_y",
                  "cordic1_angle", "partial_valid", "partial_high", "partial_low",
                  "element_low", "subsequence_low", "element_high", "subsequence_high", "written",
                  "write_enable", "write_address", "write_data", "spread_valid", "spread_first",
                  "written_spread", "finishing", "done"],
    "ici_canceller": ["reading", "issued", "element", "subsequence", "read_enable", "read_address",
                      "fetch_valid", "fetch_first", "fetch_second", "fetch_last", "fetch_center", "fetch_bank",
                      "operand_valid", "operand_first", "operand_second", "operand_last", "operand_center",
                      "operand0", "operand1", "held", "window_valid", "window_center", "window0", "window1",
                      "side_valid", "side0", "side1",
                      "element_low", "subsequence_low", "element_high", "subsequence_high", "written",
                      "write_enable", "write_address", "write_data", "spread_valid", "spread_first",
                      "written_spread", "finishing", "done"],
    "lane_load": ["accepted", "full", "in_ready", "size_code", "block_exponent", "group_code", "group_size",
                  "ici_taps", "beat_valid", "beat_header", "beat_data", "beat_pilot", "element", "subsequence",
                  "write_enable", "write_address", "write_data", "group_position", "pilot_index", "pilot_bits",
                  "gain_sum", "write_valid", "write_header", "written_spread", "finish",
                  "gain_third", "gain_partial", "done", "gain_mean", "block_count"],
}

# Split flattened stage vectors by stage (bits a stage)
STAGE_WIDTH = {"cordic": {"stage_x": 26, "stage_y": 26, "stage_z": 24}}

RECORD_KINDS = {"sdc", "call", "cell", "cell_arc", "macro_pin", "port", "register", "sink", "width",
                "worst", "clock", "loaded", "nearest", "reference", "end", "slack"}
CHECKS = {"setup", "hold", "output setup", "output hold"}
BIT_INDEX = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    sys.exit(f"stage_slacks: {message}")


def read_timing(path, clock_name):
    """Read the worst setup slack of every endpoint, the clock period and the reported worst."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    print(f"stage_slacks: reading {path}", file=sys.stderr)

    # Parse every line
    setup = {}
    period = None
    reported_worst = None
    worst_max = math.inf
    lines = 0
    ended = False
    output_checks = 0
    with handle:
        for number, line in enumerate(handle, 1):
            lines = number
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                fail(f"{path}:{number}: text after the end line")
            if kind not in RECORD_KINDS:
                fail(f"{path}:{number}: unknown line '{line.strip()[:60]}'")
            if kind == "end":
                if len(fields) != 1:
                    fail(f"{path}:{number}: cannot parse end line")
                ended = True
            elif kind == "clock" and len(fields) >= 3 and fields[1] == clock_name:
                try:
                    period = float(fields[2]) * 1000.0
                except ValueError:
                    fail(f"{path}:{number}: cannot parse the period of clock {clock_name}")
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    fail(f"{path}:{number}: cannot parse worst line '{line.strip()}'")
                if fields[1] == "max":
                    try:
                        reported_worst = float(fields[2])
                    except ValueError:
                        fail(f"{path}:{number}: cannot parse worst slack '{fields[2]}'")
            elif kind == "slack":
                if len(fields) != 7:
                    fail(f"{path}:{number}: slack line has {len(fields)} fields, not 7: '{line.strip()[:80]}'")
                delay, check, flag, value, endpoint, startpoint = fields[1:]
                if delay not in ("max", "min") or check not in CHECKS or not flag.isdigit() or not endpoint or not startpoint:
                    fail(f"{path}:{number}: cannot parse slack line '{line.strip()[:80]}'")
                try:
                    slack = float(value)
                except ValueError:
                    fail(f"{path}:{number}: cannot parse slack '{value}'")
                if delay != "max":
                    continue
                worst_max = min(worst_max, slack)
                if check == "output setup":
                    output_checks += 1
                    continue

                # Keep the worst of the rise and fall lines of an endpoint
                setup[endpoint] = min(slack, setup.get(endpoint, math.inf))

    # Check that the file is whole
    if not ended:
        fail(f"{path}: no end line after line {lines} (truncated?)")
    if period is None:
        fail(f"{path}: no clock {clock_name}")
    if reported_worst is None:
        fail(f"{path}: no worst max line")
    if abs(worst_max - reported_worst) > 5e-7:
        fail(f"{path}: worst setup slack of the lines {worst_max:.6f} differs from the reported {reported_worst:.6f}")
    print(f"stage_slacks: {len(setup)} setup endpoints, {output_checks} output checks left out, "
          f"clock {clock_name} {period:.1f} ps, worst {1000.0 * worst_max:+.1f} ps as reported", file=sys.stderr)
    return setup, period


def group_endpoints(setup, units, pins):
    """Group the endpoints of each unit by register, or by register and stage."""
    groups = {unit: {} for unit in units}
    skipped = {}
    for endpoint, slack in setup.items():
        if "/" not in endpoint:
            fail(f"endpoint {endpoint} has no pin")
        instance, pin = endpoint.rsplit("/", 1)
        path = split_path(instance)
        unit = path[0] if len(path) > 1 and path[0].startswith("u_") else "(top)"
        if unit not in groups:
            continue
        local = ".".join(path[1:] if unit != "(top)" else path)
        module = unit[2:].rstrip("0123456789")

        # Name a register without its bit index, and any other endpoint by its pin
        if "$" in local:
            if pin not in pins:
                worst = skipped.get(unit, (0, math.inf))
                skipped[unit] = (worst[0] + 1, min(worst[1], slack))
                continue
            register = local.split("$", 1)[0]
        else:
            register = f"{local}/{pin}"
        match = BIT_INDEX.match(register)
        name, index = (match.group(1), int(match.group(2))) if match else (register, None)
        stage = None
        width = STAGE_WIDTH.get(module, {}).get(name)
        if width is not None:
            if index is None:
                fail(f"endpoint {endpoint} of a stage vector has no bit index")
            stage = index // width
        key = (name, stage)
        bits, worst = groups[unit].get(key, (set(), math.inf))
        bits.add(endpoint)
        groups[unit][key] = (bits, min(worst, slack))
    return groups, skipped


def sort_key(module, key):
    """Place a row in RTL order, stage vectors by stage, unlisted rows last."""
    name, stage = key
    order = ORDER.get(module, [])
    staged = STAGE_WIDTH.get(module, {})
    if name in staged and name in order:
        first = min(order.index(other) for other in staged if other in order)
        return (first, stage, order.index(name), name)
    if name in order:
        return (order.index(name), -1, 0, name)
    return (len(order), -1, 0, name)


def simple_table(header, rows, indent):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = indent + " ".join("=" * width for width in widths)

    def format_row(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return (indent + " ".join(cells)).rstrip()

    return "\n".join([rule, format_row(header), rule] + [format_row(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup slack of each register stage of the lane's units, from a sign-off timing TSV.")
    parser.add_argument("timing", help="timing TSV of the sign-off command (timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--unit", action="append", default=[], help="another unit to report, such as u_pilot_correlator")
    parser.add_argument("--only", action="store_true", help="report only the units given by --unit")
    parser.add_argument("--pins", default="D", help="register pins to count, comma-separated (default D; SI adds the scan inputs)")
    parser.add_argument("--clock", default="clk", help="clock whose period the share is of")
    args = parser.parse_args()
    units = args.unit if args.only else UNITS + [unit for unit in args.unit if unit not in UNITS]
    if not units:
        fail("no unit to report")
    pins = set(args.pins.split(","))

    # Read and group the endpoints
    setup, period = read_timing(args.timing, args.clock)
    groups, skipped = group_endpoints(setup, units, pins)

    # Print one table a unit
    tables = []
    for unit in units:
        module = unit[2:].rstrip("0123456789")
        rows = groups[unit]
        if not rows:
            fail(f"no setup endpoint in unit {unit}")
        missing = [name for name in ORDER.get(module, []) if not any(key[0] == name for key in rows)]
        note = f", listed but without endpoint: {' '.join(missing)}" if missing else ""
        count, worst = skipped.get(unit, (0, math.inf))
        scan = f", {count} other register pins left out (worst {1000.0 * worst:+.1f} ps)" if count else ""
        print(f"stage_slacks: {unit}: {len(rows)} rows{scan}{note}", file=sys.stderr)
        table_rows = []
        for key in sorted(rows, key=lambda key: sort_key(module, key)):
            name, stage = key
            bits, slack = rows[key]
            label = name if stage is None else f"{name}, stage {stage}"
            slack_ps = 1000.0 * slack
            table_rows.append([label, f"{len(bits)}", f"{slack_ps:+.1f}", f"{100.0 * (period - slack_ps) / period:.1f}"])
        header = ["Register", "Bits", "Worst slack (ps)", "Period used (%)"]
        tables.append(f".. table:: ``{unit}``, worst setup slack of each register\n\n" + simple_table(header, table_rows, "   "))
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
