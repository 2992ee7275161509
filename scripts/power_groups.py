#!/usr/bin/env python3
"""Workload power by group, from sign-off's per-instance power table."""

import argparse
import re
import sys

# First match wins. A clock net's wire power is counted with its driver. The
# spare cells' group takes their clock gates and the tree below those gates.
GROUPS = [
    ("spares", lambda name, cell: "spare_" in name),
    ("SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("registers", lambda name, cell: re.match(r"sg13g2_(s?dfr|dll|dlh|sdf)", cell) is not None),
    ("clock gates", lambda name, cell: re.match(r"sg13g2_s?lgcp", cell) is not None),
    ("delay cells", lambda name, cell: re.search(r"_delay_\d+$", name) is not None),
    ("trunks and taps", lambda name, cell: re.match(r"(core_clk|axi_clk)_", name) is not None),
    ("trees below taps and gates",
     lambda name, cell: re.match(r"(clkbuf_|eco_leaf_|sram_clock_drive_)", name) is not None
     or re.search(r"(_split|_copy_\d+)$", name) is not None),
    ("hold buffers", lambda name, cell: re.match(r"hold\d+$", name) is not None),
    ("fill, taps and antennas", lambda name, cell: re.match(r"sg13g2_(fill|decap|antenna|tap)", cell) is not None
     or name.startswith(("FILLER", "ANTENNA", "TAP"))),
    ("logic", lambda name, cell: True),
]
CLOCK_NETWORK = ("clock gates", "delay cells", "trunks and taps", "trees below taps and gates")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instances.tsv of sign-off's power check")
    parser.add_argument("--report", help="write the table here too")
    arguments = parser.parse_args()

    totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name, _ in GROUPS}
    with open(arguments.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print(f"power_groups: unexpected header in {arguments.table}: {header}")
            return 1
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                values = [float(value) for value in fields[2:6]]
            except (IndexError, ValueError):
                print(f"power_groups: {arguments.table}:{number}: unreadable line")
                return 1
            for group, test in GROUPS:
                if test(name, cell):
                    entry = totals[group]
                    entry[0] += 1
                    for index, value in enumerate(values):
                        entry[index + 1] += value
                    break

    lines = [f"{'group':28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}"]
    for group, _ in GROUPS:
        count, internal, switching, leakage, total = totals[group]
        lines.append(f"{group:28s} {count:7d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} "
                     f"{leakage * 1e3:9.3f} {total * 1e3:9.2f}")
    clock = sum(totals[group][4] for group in CLOCK_NETWORK)
    whole = sum(entry[4] for entry in totals.values())
    lines.append(f"{'clock network':28s} {sum(totals[group][0] for group in CLOCK_NETWORK):7d} "
                 f"{'':9s} {'':9s} {'':9s} {clock * 1e3:9.2f}")
    lines.append(f"{'block':28s} {sum(entry[0] for entry in totals.values()):7d} "
                 f"{'':9s} {'':9s} {'':9s} {whole * 1e3:9.2f}")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
