#!/usr/bin/env python3
"""Layer RC fit."""
import argparse
import collections
import re
import sys

import numpy


def routed_lengths(def_path):
    """Return each net's routed length per metal layer, in um, and its via count per via name."""
    nets = {}
    units = 1000
    in_nets = False
    net = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                nets[net] = collections.Counter()
            if net is not None and not re.match(r"^\+?\s*(ROUTED|NEW|FIXED)", text):
                nets[net]["pins"] += len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text))
            if text.startswith("- "):
                continue
            match = re.match(r"^\+?\s*(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(.*)$", text)
            if net is None or not match:
                continue
            layer, rest = match.groups()
            previous_x = previous_y = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                x = previous_x if x == "*" else int(x)
                y = previous_y if y == "*" else int(y)
                if previous_x is not None:
                    nets[net][layer] += (abs(x - previous_x) + abs(y - previous_y)) / units
                previous_x, previous_y = x, y
            for via in re.findall(r"\)\s+(VIA\w+)", rest):
                nets[net]["via " + via] += 1
    return nets


def spef_totals(spef_path):
    """Return each net's total capacitance in fF and the sum of its resistors in ohms."""
    names = {}
    nets = {}
    section = None
    net = None
    capacitance_scale = 1.0
    resistance_scale = 1.0
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                capacitance_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * capacitance_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "names" and re.match(r"^\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "resistors" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * resistance_scale
    return nets


def main():
    parser = argparse.ArgumentParser(description="Fit resistance and capacitance per layer to an extraction of a routed layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extraction of the same layout")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--cut-resistance", default="", metavar="'V1 OHMS V2 OHMS ...'",
                        help="resistance of each via layer, taken off each net's resistance before the fit")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net that counts, in um")
    parser.add_argument("--source", default="", help="run named in the header of the output")
    parser.add_argument("--output", required=True, help="Tcl file of set_layer_rc commands")
    arguments = parser.parse_args()

    layers = arguments.layers.split()
    # Name each via of the routing (VIA12 joins M1 and M2) by its cut layer (V1)
    cut_fields = arguments.cut_resistance.split()
    cut_ohms = dict(zip(cut_fields[0::2], map(float, cut_fields[1::2])))
    via_ohms = {f"VIA{lower}{lower + 1}": cut_ohms[f"V{lower}"] for lower in range(1, 10) if f"V{lower}" in cut_ohms}

    # Pair routed lengths with extracted totals
    print(f"fit_layer_rc: reading {arguments.def_path} and {arguments.spef}")
    lengths = routed_lengths(arguments.def_path)
    totals = spef_totals(arguments.spef)
    rows, resistances, capacitances, fitted_nets = [], [], [], []
    unknown_vias = collections.Counter()
    for net, counts in lengths.items():
        if net not in totals or sum(counts[layer] for layer in layers) < arguments.min_length:
            continue
        if any(counts[name] for name in counts if not name.startswith("via ") and name not in layers + ["pins"]):
            continue
        via_resistance = 0.0
        for name, count in counts.items():
            if name.startswith("via "):
                if name[4:] in via_ohms:
                    via_resistance += count * via_ohms[name[4:]]
                else:
                    unknown_vias[name[4:]] += count
        fitted_nets.append(net)
        rows.append([counts[layer] for layer in layers])
        resistances.append(totals[net][1] - via_resistance)
        capacitances.append(totals[net][0])
    if unknown_vias:
        sys.exit(f"fit_layer_rc: no resistance given for vias {sorted(unknown_vias)}")
    if len(rows) < 10 * len(layers):
        sys.exit(f"fit_layer_rc: only {len(rows)} nets to fit")
    matrix = numpy.array(rows)
    for index, layer in enumerate(layers):
        if matrix[:, index].sum() < 100.0:
            sys.exit(f"fit_layer_rc: {layer} carries under 100 um of the fitted nets")

    # Fit both by least squares, and check each net's residue
    ohms, *_ = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)
    pin_counts = numpy.array([[lengths[net]["pins"]] for net in fitted_nets])
    with_pins = numpy.hstack([matrix, pin_counts])
    solution, *_ = numpy.linalg.lstsq(with_pins, numpy.array(capacitances), rcond=None)
    farads, pin_farads = solution[:-1], solution[-1]
    if (ohms <= 0).any() or (farads <= 0).any():
        sys.exit(f"fit_layer_rc: a fitted value is not positive: {ohms} {farads}")
    fitted_resistance = matrix @ ohms
    fitted_capacitance = with_pins @ solution
    resistance_error = numpy.median(numpy.abs(fitted_resistance / numpy.array(resistances) - 1.0))
    capacitance_error = numpy.median(numpy.abs(fitted_capacitance / numpy.array(capacitances) - 1.0))
    print(f"fit_layer_rc: {len(rows)} nets, median error {100 * resistance_error:.1f}% in resistance "
          f"and {100 * capacitance_error:.1f}% in capacitance")

    # Write the layer values in the timer's units, kohm/um and fF/um
    with open(arguments.output, "w") as stream:
        stream.write(f"# Layer resistance and capacitance, fitted by scripts/fit_layer_rc.py to {arguments.source}\n")
        stream.write(f"# {len(rows)} nets, median error {100 * resistance_error:.1f}% in resistance and "
                     f"{100 * capacitance_error:.1f}% in capacitance, with via layers at {arguments.cut_resistance} ohms\n")
        for index, layer in enumerate(layers):
            length = matrix[:, index].sum()
            stream.write(f"set_layer_rc -layer {layer} -resistance {ohms[index] / 1000.0:.5e} "
                         f"-capacitance {farads[index]:.5e}\n")
            print(f"fit_layer_rc: {layer} {length:9.0f} um  {ohms[index]:6.2f} ohm/um  {farads[index]:.4f} fF/um")
    print(f"fit_layer_rc: {pin_farads:.4f} fF a pin beside the wires, not written")
    print(f"fit_layer_rc: wrote {arguments.output}")


if __name__ == "__main__":
    main()
