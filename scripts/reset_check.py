#!/usr/bin/env python3
"""Four-state reset check of a netlist."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift import CELL_MODEL_FILES, ROOT, Netlist, cell_model_paths, check_models, read_model_ports, write_cell_aliases

SEQUENTIAL_MODEL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODEL_FILES = (
    "tests/models/fakeram7_256x32.sv",
    "tests/models/fakeram_256x64.sv",
    "tests/models/fakeram_256x128.sv",
)
HARNESS = "tests/scan/reset_tb.sv"
FIGURES = {
    "known_cycle": "clk cycles in reset until in_ready, out_valid{} are known",
    "ready_cycles": "clk cycles from the release of rst_n until in_ready rises",
    "status": "STATUS read after the fill",
}


def main():
    parser = argparse.ArgumentParser(description="Run a netlist from an unknown state through both resets in four states.")
    parser.add_argument("--level", choices=("lane", "pnc"), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--lane-netlist", help="lane netlist, for the top")
    parser.add_argument("--build", required=True, help="working folder")
    parser.add_argument("--simulator", required=True, help="command of the simulator, to which a file list is added")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()
    if args.level == "pnc" and not args.lane_netlist:
        parser.error("the top needs --lane-netlist")
    start = time.time()
    os.makedirs(args.build, exist_ok=True)

    # Read the models and netlists
    cell_models = cell_model_paths(CELL_MODEL_FILES + (SEQUENTIAL_MODEL_FILE,))
    macro_models = [os.path.join(ROOT, name) for name in MACRO_MODEL_FILES]
    for path in [args.netlist] + ([args.lane_netlist] if args.lane_netlist else []) + macro_models:
        if not os.path.isfile(path):
            raise SystemExit(f"reset check: no file {path}")
    models = read_model_ports(cell_models + macro_models)
    lane = Netlist(args.lane_netlist if args.level == "pnc" else args.netlist, models)
    if lane.name != "pnc_lane":
        raise SystemExit(f"reset check: {lane.path} holds {lane.name}, not pnc_lane")
    models["pnc_lane"] = ({port.split("[")[0]: direction for port, direction in lane.ports.items()}, [])
    netlists = [lane]
    if args.level == "pnc":
        top = Netlist(args.netlist, models)
        if top.name != "pnc_top":
            raise SystemExit(f"reset check: {top.path} holds {top.name}, not pnc_top")
        netlists.append(top)
    cell_types = set().union(*(netlist.cell_types for netlist in netlists)) - {"pnc_lane"}
    check_models(cell_types, models)
    print(f"reset check: {sum(len(netlist.instances) for netlist in netlists)} instances in "
          f"{', '.join(netlist.path for netlist in netlists)}")

    # Write the threshold aliases and the file list
    aliases_path = os.path.join(args.build, "cell_aliases.v")
    write_cell_aliases(aliases_path, cell_types, models)
    sources = [netlist.simulation_copy(args.build) for netlist in netlists]
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as handle:
        if args.level == "pnc":
            handle.write("+define+RESET_TOP\n")
        for path in cell_models + [aliases_path] + macro_models + sources + [os.path.join(ROOT, HARNESS)]:
            handle.write(os.path.abspath(path) + "\n")

    # Simulate from an unknown state
    command = shlex.split(args.simulator) + ["-f", file_list]
    log_path = os.path.join(args.build, "simulation.log")
    print(f"reset check: simulating {args.level} from an unknown state, log in {log_path}")
    simulation_start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except FileNotFoundError:
            raise SystemExit(f"reset check: FAIL, the simulator {command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise SystemExit(f"reset check: FAIL, the simulation ran past {args.timeout} s")
    print(f"reset check: simulated in {time.time() - simulation_start:.0f} s")

    # Read the harness's lines
    with open(log_path) as handle:
        lines = [line.rstrip() for line in handle if "reset_tb: " in line]
    figures = {}
    verdict = None
    for line in lines:
        message = line[line.index("reset_tb: ") + len("reset_tb: "):]
        figure = re.match(r"figure (\w+) (\S+)$", message)
        if figure:
            figures[figure.group(1)] = figure.group(2)
        elif message == "PASS" or message.startswith("FAIL"):
            verdict = message
        else:
            print(f"  {message}")
    for name, value in figures.items():
        label = FIGURES.get(name, name).format(", csr_fill_done" if args.level == "lane" else "")
        print(f"  {label}: {value}")

    faults = []
    if status != 0:
        faults.append(f"the simulator ended with status {status}")
    if verdict is None:
        faults.append("the harness gave no verdict")
    elif verdict != "PASS":
        faults.append(f"the harness reports {verdict}")
    expected = {"known_cycle", "ready_cycles"} | ({"status"} if args.level == "pnc" else set())
    if verdict == "PASS" and not expected <= set(figures):
        faults.append(f"the harness gave no {', '.join(sorted(expected - set(figures)))}")
    print(f"reset check: {time.time() - start:.0f} s in all")
    if faults:
        print(f"reset check: FAIL, {'; '.join(faults)}; see {log_path}")
        return 1
    print("reset check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
