#!/usr/bin/env python3
"""Hold an ECO layout to its start where sign-off's frozen check cannot.

The macros must keep their places and orientations, and the supply nets
their special wiring on every layer, from the DEF of the routed database
that the ECO started from.
"""

import argparse
import re
import sys


def read_def(path, macro_masters):
    macros = {}
    supplies = {}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            if re.match(r"^(COMPONENTS|SPECIALNETS)\b", line):
                section = line.split()[0]
                entry = ""
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            entry += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            words = entry.split()
            text = " ".join(words)
            entry = ""
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS" and words[2] in macro_masters:
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                macros[words[1]] = place.groups() if place else None
            elif section == "SPECIALNETS":
                supplies[words[1]] = sorted(re.split(r"\s(?=NEW )|\s(?=\+ ROUTED )", text))
    return macros, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--macro", nargs="+", required=True)
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    start_macros, start_supplies = read_def(arguments.start, set(arguments.macro))
    eco_macros, eco_supplies = read_def(arguments.eco, set(arguments.macro))
    failures = []
    if not start_macros:
        failures.append(f"no macros of {', '.join(arguments.macro)} in {arguments.start}")
    for name, place in start_macros.items():
        if eco_macros.get(name) != place:
            failures.append(f"macro {name} at {place} in the start, {eco_macros.get(name)} in the ECO")
    for name in set(eco_macros) - set(start_macros):
        failures.append(f"macro {name} is new in the ECO")
    for net in arguments.supply:
        if net not in start_supplies:
            failures.append(f"supply net {net} is missing from {arguments.start}")
        elif start_supplies[net] != eco_supplies.get(net):
            changed = len(set(start_supplies[net]) ^ set(eco_supplies.get(net, [])))
            failures.append(f"supply net {net}: {changed} wiring statements differ")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(start_macros)} macros in place, supply nets {' '.join(arguments.supply)} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
