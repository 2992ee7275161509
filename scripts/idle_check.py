#!/usr/bin/env python3
"""Verdict of the idle check: clock gates that run in the idle window, and idle power by group."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import GROUPS, CLOCK_NETWORK  # noqa: E402
from power_table import TableError, build_table, read_activity, read_network, read_power  # noqa: E402

GATE_LINE = re.compile(r"^GATE idle_check_tb\.dut\.(.+)\.monitor settle (\d+) idle (\d+) access (\d+)$")
WINDOW_LINE = re.compile(r"^idle window from (\d+) ps to (\d+) ps$")
NETLIST_GATE = re.compile(r"^\s*sg13g2_slgcp_1\s+\\?(\S+)\s*\(")
# A register write opens the register block's gates, and only those.
ACCESS_GATES = "u_registers."


def read_log(path):
    gates = {}
    window = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("GATE "):
                match = GATE_LINE.match(line)
                if match is None:
                    raise TableError(f"{path}: unreadable gate line: {line}")
                gates[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
            match = WINDOW_LINE.match(line)
            if match:
                window = (int(match.group(1)), int(match.group(2)))
    if window is None:
        raise TableError(f"{path}: no idle window")
    return gates, window


def netlist_gates(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = NETLIST_GATE.match(line)
            if match:
                names.add(match.group(1))
    if not names:
        raise TableError(f"{path}: no clock gates")
    return names


def group_totals(power):
    totals = {group: [0, 0.0] for group, _ in GROUPS}
    for name, (cell, value) in power.items():
        for group, test in GROUPS:
            if test(name, cell):
                totals[group][0] += 1
                totals[group][1] += value
                break
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="run.log of scripts/idle_check.sh")
    parser.add_argument("--netlist", required=True, help="the netlist that ran")
    parser.add_argument("--network", required=True, help="clock network from scripts/clock_network.tcl")
    parser.add_argument("--workload", required=True, help="sign-off's instances.tsv of the workload")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl of the workload")
    parser.add_argument("--idle", required=True, help="instances.tsv of the idle window")
    parser.add_argument("--build", required=True, help="build folder, named on the first line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    failures = []
    try:
        gates, window = read_log(arguments.log)
        expected = netlist_gates(arguments.netlist)
        workload = read_power(arguments.workload)
        idle = read_power(arguments.idle)
        network = read_network(arguments.network)
        rows, _, _, _ = build_table(network, workload, read_activity(arguments.activity))
    except (TableError, OSError) as error:
        print(f"idle_check: FAIL {error}")
        return 1

    missing = sorted(expected - set(gates))
    unknown = sorted(set(gates) - expected)
    for name in missing:
        failures.append(f"gate {name} of the netlist was not watched")
    for name in unknown:
        failures.append(f"watched gate {name} is not in the netlist")
    absent = [name for name in workload if name not in idle]
    if absent:
        failures.append(f"{len(absent)} instances of the workload table have no idle power, {absent[0]} first")

    cycles = (window[1] - window[0]) / 7440.0
    lines = [f"Idle check written by scripts/idle_check.py from build {arguments.build}", ""]
    lines.append(f"Netlist {arguments.netlist}")
    lines.append(f"Idle window {window[0]} to {window[1]} ps ({cycles:.0f} core_clk cycles), after one workload slot "
                 "and a settle of 64 cycles from its last result beat, with one CONFIG write inside it.")
    lines.append(f"{len(gates)} clock gates watched, {len(expected)} in the netlist.")
    lines.append("")

    # Gates that run
    functional_runs = []
    spare_runs = []
    settle_runs = []
    for name in sorted(gates):
        settle, idle_edges, access_edges = gates[name]
        spare = name.startswith("spare_")
        allowed_access = name.startswith(ACCESS_GATES)
        if settle:
            settle_runs.append((name, settle))
        if spare:
            if idle_edges or access_edges:
                spare_runs.append((name, idle_edges, access_edges))
            continue
        if idle_edges or (access_edges and not allowed_access):
            functional_runs.append((name, idle_edges, access_edges))
    lines.append(f"{'functional gate that runs in the idle window':<70s} {'idle edges':>10s} {'access edges':>12s}")
    for name, idle_edges, access_edges in functional_runs:
        lines.append(f"{name:<70s} {idle_edges:10d} {access_edges:12d}")
        failures.append(f"gate {name} runs in the idle window ({idle_edges} edges, {access_edges} during the access)")
    if not functional_runs:
        lines.append("none")
    lines.append("")
    allowed = [(name, gates[name][2]) for name in sorted(gates)
               if name.startswith(ACCESS_GATES) and gates[name][2] and not gates[name][1]]
    lines.append("Register block gates that ran during the register write (allowed): "
                 + (", ".join(f"{name} ({edges} edges)" for name, edges in allowed) or "none"))
    lines.append("Gates that ran in the settle stretch before the window (not judged): "
                 + (", ".join(f"{name} ({edges} edges)" for name, edges in settle_runs) or "none"))
    lines.append("")

    # Spare gates are allowed to run and only listed.
    lines.append("Spare gates that run in the idle window (allowed, listed)")
    lines.append(f"{'spare gate and its flops':<40s} {'idle edges':>10s} {'access edges':>12s} {'flops':>6s} "
                 f"{'workload mW':>11s} {'idle mW':>9s}")
    for name, idle_edges, access_edges in spare_runs:
        row = rows.get(name)
        if row is None:
            failures.append(f"spare gate {name} is not on the traced clock network")
            continue
        behind = [cell for cell in network if cell != name and _owner_is(network, cell, name)]
        idle_w = sum(idle[cell][1] for cell in behind if cell in idle) + idle.get(name, ("", 0.0))[1]
        lines.append(f"{name:<40s} {idle_edges:10d} {access_edges:12d} {row.registers:6d} "
                     f"{row.total_w * 1e3:11.4f} {idle_w * 1e3:9.4f}")
        flops = sorted(cell for cell in behind if re.match(r"sg13g2_s?dfr", network[cell][0]))
        for flop in flops:
            lines.append(f"  {flop:<38s} {'':10s} {'':12s} {'':6s} {workload[flop][1] * 1e3:11.4f} "
                         f"{idle.get(flop, ('', 0.0))[1] * 1e3:9.4f}")
    if not spare_runs:
        lines.append("none")
    lines.append("")

    # Power by group
    workload_totals = group_totals(workload)
    idle_totals = group_totals(idle)
    lines.append("Power at the typical corner by group: the workload from sign-off's table, idle from this run")
    lines.append(f"{'group':<28s} {'cells':>7s} {'workload mW':>11s} {'idle mW':>9s}")
    for group, _ in GROUPS:
        lines.append(f"{group:<28s} {workload_totals[group][0]:7d} {workload_totals[group][1] * 1e3:11.3f} "
                     f"{idle_totals[group][1] * 1e3:9.3f}")
    lines.append(f"{'clock network':<28s} {'':7s} "
                 f"{sum(workload_totals[group][1] for group in CLOCK_NETWORK) * 1e3:11.3f} "
                 f"{sum(idle_totals[group][1] for group in CLOCK_NETWORK) * 1e3:9.3f}")
    lines.append(f"{'block':<28s} {len(workload):7d} {sum(value for _, value in workload.values()) * 1e3:11.3f} "
                 f"{sum(value for _, value in idle.values()) * 1e3:9.3f}")
    lines.append("")
    if failures:
        lines.extend(f"FAIL {failure}" for failure in failures)
        lines.append(f"IDLE CHECK FAIL, {len(failures)} failures")
    else:
        lines.append("IDLE CHECK PASS")

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


def _owner_is(network, cell, gate):
    current = network[cell][2]
    while current in network:
        if current == gate:
            return True
        if re.match(r"sg13g2_s?lgcp", network[current][0]):
            return False
        current = network[current][2]
    return False


if __name__ == "__main__":
    sys.exit(main())
