#!/usr/bin/env python3
"""Workload power by clock gate and by ungated register group."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import GROUPS  # noqa: E402

CLOCK_PORTS = ("core_clk", "axi_clk")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
COPY_SUFFIX = re.compile(r"_(north|south)_\d+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class TableError(Exception):
    pass


def is_gate(master):
    return re.match(r"sg13g2_s?lgcp", master) is not None


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def is_register(master):
    return re.match(r"sg13g2_(s?dfr|dll|dlh|sdf)", master) is not None


def is_trunk(name):
    return re.match(r"(core_clk|axi_clk)_", name) is not None


def plain(name):
    return name.replace("\\", "")


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != POWER_HEADER:
            raise TableError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise TableError(f"{path}:{number}: unreadable line")
            try:
                power[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                raise TableError(f"{path}:{number}: unreadable line")
    if not power:
        raise TableError(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line:
                continue
            # The table ends where the loop that applies it begins.
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            if match is None:
                raise TableError(f"{path}:{number}: unreadable line")
            try:
                activity[plain(match.group(1))] = float(match.group(2))
            except ValueError:
                raise TableError(f"{path}:{number}: unreadable rate")
    for port in CLOCK_PORTS:
        if not activity.get(port):
            raise TableError(f"{path}: no toggle rate for {port}")
    return activity


def read_network(path):
    network = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["cell", "master", "pin", "driver"]:
            raise TableError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise TableError(f"{path}:{number}: unreadable line")
            cell, master, pin, driver = fields
            network[plain(cell)] = (master, pin, plain(driver))
    return network


def register_group(name):
    """Unit and RTL register of a flop, with bits and array indices folded."""
    base = REGISTER_SUFFIX.sub("", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    base = re.sub(r"\[\d+\]", "[*]", base)
    return base.split(".")[0], base


class Row:
    def __init__(self, name, clock, unit):
        self.name = name
        self.clock = clock
        self.unit = unit
        self.registers = 0
        self.macros = 0
        self.register_w = 0.0
        self.macro_w = 0.0
        self.tree_w = 0.0
        self.gate_w = 0.0
        self.open = None
        self.copies = []

    @property
    def total_w(self):
        return self.register_w + self.macro_w + self.tree_w + self.gate_w


def build_table(network, power, activity):
    def cell_power(name):
        if name not in power:
            raise TableError(f"no power for clock network cell {name}")
        return power[name][1]

    # Nearest gate and nearest trunk or tap above every cell
    owner = {}
    source = {}
    clock_of = {}

    def trace(name):
        if name in owner:
            return
        chain = []
        current = name
        while current not in CLOCK_PORTS and current not in owner:
            if current not in network:
                raise TableError(f"clock of {chain[-1] if chain else name} comes from {current}, "
                                 "which no clock port reaches")
            chain.append(current)
            current = network[current][2]
            if len(chain) > len(network):
                raise TableError(f"clock of {name} loops")
        if current in CLOCK_PORTS:
            gate, tap, clock = None, current, current
        else:
            gate, tap, clock = owner[current], source[current], clock_of[current]
            master = network[current][0]
            if is_gate(master):
                gate = current
            elif is_trunk(current) and gate is None:
                tap = current
        for cell in reversed(chain):
            owner[cell], source[cell], clock_of[cell] = gate, tap, clock
            master = network[cell][0]
            if is_gate(master):
                gate = cell
            elif is_trunk(cell) and gate is None:
                tap = cell

    for name in network:
        trace(name)

    # Every register in the power table must hang on the clock network.
    for name, (cell, _) in power.items():
        if is_register(cell) and name not in network:
            raise TableError(f"register {name} has no clock source that the network trace reached")
    for name, (master, pin, _) in network.items():
        if not (is_repeater(master) or is_gate(master)) and not (is_register(master) and pin == "CLK") \
                and not master.startswith("RM_IHPSG13"):
            raise TableError(f"clock reaches {name} ({master}) on pin {pin}")

    gates = {name for name, (master, _, _) in network.items() if is_gate(master)}
    rows = {}
    copies = {}
    for gate in sorted(gates):
        if gate.startswith("spare_"):
            rtl = gate
        else:
            rtl = COPY_SUFFIX.sub("", gate)
            if rtl not in gates:
                raise TableError(f"clock gate {gate} is a copy of {rtl}, which the netlist does not have")
        rate = activity.get(f"{gate}.GCLK")
        if rate is None:
            raise TableError(f"no toggle rate for {gate}.GCLK, the output of an unknown gate")
        clock = clock_of[gate]
        if rtl not in rows:
            rows[rtl] = Row(rtl, clock, rtl.split(".")[0])
        copy = Row(gate, clock, rtl.split(".")[0])
        copy.open = rate / activity[clock]
        copy.gate_w = cell_power(gate)
        copies[gate] = copy
        rows[rtl].copies.append(copy)

    # Registers, macros and tree cells to their gate or ungated group
    groups = {}
    trunk_w = defaultdict(float)
    below = defaultdict(lambda: defaultdict(int))
    for name, (master, _, _) in network.items():
        gate = owner[name]
        if is_gate(master):
            continue
        if gate is not None:
            target = copies[gate]
            if is_repeater(master):
                target.tree_w += cell_power(name)
            elif is_register(master):
                target.registers += 1
                target.register_w += cell_power(name)
            else:
                target.macros += 1
                target.macro_w += cell_power(name)
            continue
        if is_repeater(master):
            if is_trunk(name):
                trunk_w[clock_of[name]] += cell_power(name)
            continue
        unit, register = register_group(name)
        if register not in groups:
            groups[register] = Row(register, clock_of[name], unit)
            groups[register].open = 1.0
        group = groups[register]
        if is_register(master):
            group.registers += 1
            group.register_w += cell_power(name)
        else:
            group.macros += 1
            group.macro_w += cell_power(name)

    # Tap trees: a buffer between a tap and its loads is shared among the
    # loads below it, so each ungated group gets its part, and the part that
    # feeds gates is kept apart.
    for name, (master, _, _) in network.items():
        if is_repeater(master) or owner[name] is not None:
            continue
        load = None if is_gate(master) else register_group(name)[1]
        current = network[name][2]
        while current not in CLOCK_PORTS and not is_trunk(current):
            below[current][load] += 1
            current = network[current][2]
    feed_w = defaultdict(float)
    for buffer, loads in below.items():
        share = cell_power(buffer) / sum(loads.values())
        for register, count in loads.items():
            if register is None:
                feed_w[clock_of[buffer]] += share * count
            else:
                groups[register].tree_w += share * count

    # Copies into their gate's row
    for row in rows.values():
        row.copies.sort(key=lambda copy: copy.name)
        for copy in row.copies:
            row.registers += copy.registers
            row.macros += copy.macros
            row.register_w += copy.register_w
            row.macro_w += copy.macro_w
            row.tree_w += copy.tree_w
            row.gate_w += copy.gate_w
        original = next(copy for copy in row.copies if copy.name == row.name)
        row.open = original.open
        if len(row.copies) == 1:
            row.copies = []
    return rows, groups, trunk_w, feed_w


def row_line(row, indent=""):
    return (f"{indent + row.name:<72s} {row.clock:<8s} {row.registers:6d} {row.macros:3d} "
            f"{row.register_w * 1e3:9.3f} {row.macro_w * 1e3:8.3f} {row.tree_w * 1e3:8.3f} "
            f"{row.gate_w * 1e3:8.3f} {row.total_w * 1e3:9.3f} {row.open:6.3f}")


def format_table(rows, groups, trunk_w, feed_w, network, power, activity, title):
    header = (f"{'':<72s} {'clock':<8s} {'flops':>6s} {'mac':>3s} {'flops mW':>9s} {'mac mW':>8s} "
              f"{'tree mW':>8s} {'gate mW':>8s} {'total mW':>9s} {'open':>6s}")
    rule = "-" * len(header)
    functional = [row for row in rows.values() if not row.name.startswith("spare_")]
    spares = [row for row in rows.values() if row.name.startswith("spare_")]
    functional.sort(key=lambda row: -row.total_w)
    spares.sort(key=lambda row: (-row.total_w, row.name))
    ungated = sorted((row for row in groups.values() if not row.name.startswith("spare_")),
                     key=lambda row: -row.total_w)
    enables = [row for row in groups.values() if row.name.startswith("spare_")]
    if enables:
        enable = Row("spare gate enables (ungated)", enables[0].clock, "top level")
        for row in enables:
            enable.registers += row.registers
            enable.register_w += row.register_w
            enable.tree_w += row.tree_w
        enable.open = 1.0
        spares.append(enable)

    lines = [title, ""]
    lines.append(f"Toggle rates from sign-off's gate-level run of the workload: core_clk {activity['core_clk']:.4g}/s, "
                 f"axi_clk {activity['axi_clk']:.4g}/s. The open fraction is a gate's output rate over its clock's.")
    lines.append("Power at the typical corner, from sign-off's per-instance table. Copies of a gate by region are")
    lines.append("listed below their gate. The tree of an ungated group is its share of the tap buffers above it.")
    lines.append("")
    lines.append(f"Clock gates ({len(functional)} in the RTL, "
                 f"{sum(max(1, len(row.copies)) for row in functional)} cells)")
    lines.append(header)
    lines.append(rule)
    for row in functional:
        lines.append(row_line(row))
        for copy in row.copies:
            lines.append(row_line(copy, "  "))
    lines.append("")
    lines.append(f"Ungated register groups ({len(ungated)})")
    lines.append(header)
    lines.append(rule)
    for row in ungated:
        lines.append(row_line(row))
    lines.append("")
    lines.append(f"Spare clock gates ({sum(1 for row in spares if row.name in rows)}) and their enable flops")
    lines.append(header)
    lines.append(rule)
    for row in spares:
        lines.append(row_line(row))

    gated_w = sum(row.total_w for row in functional)
    ungated_w = sum(row.total_w for row in ungated)
    spare_w = sum(row.total_w for row in spares)
    lines.append("")
    lines.append("Clock network and registers")
    lines.append(f"{'gated rows':<40s} {gated_w * 1e3:9.3f} mW")
    lines.append(f"{'ungated groups':<40s} {ungated_w * 1e3:9.3f} mW")
    lines.append(f"{'spare gates':<40s} {spare_w * 1e3:9.3f} mW")
    for clock in CLOCK_PORTS:
        lines.append(f"{clock + ' trunks, taps and tap delays':<40s} {trunk_w[clock] * 1e3:9.3f} mW")
        lines.append(f"{clock + ' tap buffers feeding gates':<40s} {feed_w[clock] * 1e3:9.3f} mW")
    lines.append(f"{'sum':<40s} {(gated_w + ungated_w + spare_w + sum(trunk_w.values()) + sum(feed_w.values())) * 1e3:9.3f} mW")

    # By unit
    # Synthesis leaves most logic cells unnamed, so a unit's total holds its
    # registers, macros and clock gating, and only the other cells that still
    # carry its name.
    units = defaultdict(lambda: [0.0, 0.0, 0.0])
    for row in functional:
        units[row.unit][0] += row.total_w
    for row in ungated:
        units[row.unit][1] += row.total_w
    for name, (_, value) in power.items():
        if name.startswith("u_") and "." in name and name not in network:
            units[name.split(".")[0]][2] += value
    lines.append("")
    lines.append("By unit (gated rows, ungated groups and the other cells named in the unit)")
    lines.append(f"{'unit':<20s} {'gated mW':>9s} {'ungated mW':>10s} {'other mW':>9s} {'total mW':>9s}")
    for unit, (gated, plain_w, other) in sorted(units.items(), key=lambda item: -sum(item[1])):
        lines.append(f"{unit:<20s} {gated * 1e3:9.3f} {plain_w * 1e3:10.3f} {other * 1e3:9.3f} "
                     f"{(gated + plain_w + other) * 1e3:9.3f}")
    whole = sum(value for _, value in power.values())
    lines.append(f"{'block':<20s} {'':9s} {'':10s} {'':9s} {whole * 1e3:9.3f}")

    # By the groups of the power report
    totals = {group: [0, 0.0] for group, _ in GROUPS}
    for name, (cell, value) in power.items():
        for group, test in GROUPS:
            if test(name, cell):
                totals[group][0] += 1
                totals[group][1] += value
                break
    lines.append("")
    lines.append("By power group")
    lines.append(f"{'group':<28s} {'cells':>7s} {'total mW':>9s}")
    for group, _ in GROUPS:
        lines.append(f"{group:<28s} {totals[group][0]:7d} {totals[group][1] * 1e3:9.3f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--network", required=True, help="clock network from scripts/clock_network.tcl")
    parser.add_argument("--power", required=True, help="instances.tsv of sign-off's power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of sign-off's workload run")
    parser.add_argument("--build", required=True, help="build folder, named on the first line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    try:
        power = read_power(arguments.power)
        activity = read_activity(arguments.activity)
        network = read_network(arguments.network)
        if not network:
            raise TableError(f"{arguments.network}: empty clock network")
        rows, groups, trunk_w, feed_w = build_table(network, power, activity)
    except (TableError, OSError) as error:
        print(f"power_table: FAIL {error}")
        return 1
    title = f"Power table written by scripts/power_table.py from build {arguments.build}"
    text = format_table(rows, groups, trunk_w, feed_w, network, power, activity, title)
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(f"power_table: {len(rows)} gates, {len(groups)} ungated groups, see {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
