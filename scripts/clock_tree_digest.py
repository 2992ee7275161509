#!/usr/bin/env python3
"""Compare the clock trees of two layouts.

Every net marked USE CLOCK in a DEF is listed with its pins, and every cell
that drives one with its master, place and orientation. Two layouts hold the
same tree when the lists are equal.
"""

import argparse
import hashlib
import re
import sys


def clock_tree(path):
    components = {}
    nets = {}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS)\b", line):
                section = line.split()[0]
                entry = ""
                continue
            if line.startswith("END "):
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            entry += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            words = entry.split()
            entry = ""
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                components[words[1]] = (words[2],) + (place.groups()[1:] if place else ("", "", ""))
            elif "+ USE CLOCK" in " ".join(words):
                text = " ".join(words)
                pins = sorted(re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]))
                nets[words[1]] = pins
    if not nets:
        sys.exit(f"clock_tree_digest: no clock nets in {path}")
    lines = []
    cells = set()
    for name in sorted(nets):
        lines.append("net " + name + " " + " ".join(f"{inst}/{pin}" for inst, pin in nets[name]))
        cells.update(inst for inst, _ in nets[name] if inst != "PIN")
    for name in sorted(cells):
        if name not in components:
            sys.exit(f"clock_tree_digest: {name} on a clock net is not among the components of {path}")
        lines.append("cell " + name + " " + " ".join(components[name]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first = clock_tree(arguments.first)
    second = clock_tree(arguments.second)
    for name, lines in ((arguments.first, first), (arguments.second, second)):
        digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16]
        nets = sum(1 for line in lines if line.startswith("net "))
        cells = sum(1 for line in lines if line.startswith("cell "))
        print(f"{name}: {nets} clock nets, {cells} cells on them, digest {digest}")
    if first != second:
        differing = len(set(first) ^ set(second))
        print(f"clock_tree_digest: the trees differ in {differing} lines")
        return 1
    print("clock_tree_digest: the trees are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
