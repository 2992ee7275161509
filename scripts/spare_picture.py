#!/usr/bin/env python3
"""Picture of the spare groups on a placed or routed DEF, as SVG."""

import argparse
import re
import sys
from collections import defaultdict

# Colours by place; the lattice's groups are grey-blue
COLOURS = {
    "lattice": "#6f8fbf",
    "compare": "#ff4040",
    "registers": "#ffd000",
    "sequencer": "#ff9000",
    "status": "#ff9000",
    "accumulate": "#40e040",
    "write": "#00c0c0",
    "egress": "#e040e0",
}


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--groups", required=True, help="spares.txt that the insertion wrote")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    places = {}
    for line in open(arguments.groups):
        if line.startswith("#"):
            continue
        fields = line.split()
        places[fields[0]] = fields[1]

    macros = []
    groups = defaultdict(list)
    gates = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for line in section.split(";"):
        match = component.search(line.replace("\n", " "))
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        x, y = float(x) / units, float(y) / units
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, width, height))
            continue
        spare = re.match(r"spare_(g\d+)_", name)
        if spare:
            groups[spare.group(1)].append((x, y))
        elif re.match(r"spare_cg_\w+_clk_(north|south)\d+$", name):
            gates.append((x, y))
    if not groups:
        print(f"spare_picture: no spare cells in {arguments.def_file}")
        return 1

    scale = arguments.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    shapes = [f'<rect x="0" y="0" width="{arguments.width}" height="{height}" fill="#101010"/>']
    for x, y, width, tall in macros:
        left, top = point(x, y + tall)
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * scale:.1f}" height="{tall * scale:.1f}" '
                      'fill="#404040" stroke="#808080"/>')
    for group, cells in sorted(groups.items()):
        centre_x = sum(x for x, _ in cells) / len(cells)
        centre_y = sum(y for _, y in cells) / len(cells)
        x, y = point(centre_x, centre_y)
        colour = COLOURS.get(places.get(group, "lattice"), "#ffffff")
        shapes.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="4" fill="{colour}"/>')
    for gate_x, gate_y in gates:
        x, y = point(gate_x, gate_y)
        shapes.append(f'<rect x="{x - 4:.1f}" y="{y - 4:.1f}" width="8" height="8" fill="none" stroke="#ffffff" '
                      'stroke-width="1.5"/>')
    with open(arguments.output, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height}">\n')
        handle.write("\n".join(shapes) + "\n</svg>\n")
    print(f"spare_picture: {len(groups)} groups, {len(gates)} spare clock gates, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
