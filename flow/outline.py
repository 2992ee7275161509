#!/usr/bin/env python3
"""Size the die from the synthesized netlist: scan-mapped cells plus macros at 47%, 4:1."""

import argparse
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
# Core inset from the die edge, on the track grid (16 sites, 2 rows)
MARGIN_X = 16 * SITE_WIDTH
MARGIN_Y = 2 * ROW_HEIGHT


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*{', text):
            area = re.search(r"\barea\s*:\s*([\d.]+)", text[match.end():match.end() + 2000])
            if area:
                areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_cells(path):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(cell, areas):
    twin = cell.replace("_df", "_sdf", 1)
    return twin if twin != cell and twin in areas else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.47)
    parser.add_argument("--aspect", type=float, default=4.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    macros = lef_sizes(args.macro_lef)
    counts = netlist_cells(args.netlist)

    unknown = [cell for cell in counts if cell not in areas and cell not in macros]
    if unknown:
        sys.exit("outline: no area for " + ", ".join(sorted(unknown)))

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    registers = buffers = ties = macro_count = 0
    for cell, count in counts.items():
        if cell in macros:
            width, height = macros[cell]
            macro_area += count * width * height
            macro_count += count
            continue
        cell_area += count * areas[cell]
        twin = scan_twin(cell, areas)
        scan_area += count * areas[twin or cell]
        if twin:
            registers += count
        if re.match(r"sg13g2_buf_\d+$", cell):
            buffers += count
        if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            ties += count

    # Even row counts keep the die exactly 4:1 on the site grid.
    needed = (scan_area + macro_area) / args.utilization
    best = None
    for rows in range(2, 2000, 2):
        core_height = rows * ROW_HEIGHT
        die_height = core_height + 2 * MARGIN_Y
        die_width = args.aspect * die_height
        sites = round((die_width - 2 * MARGIN_X) / SITE_WIDTH)
        core_width = sites * SITE_WIDTH
        utilization = (scan_area + macro_area) / (core_width * core_height)
        if best is None or abs(utilization - args.utilization) < abs(best[0] - args.utilization):
            best = (utilization, rows, sites, core_width, core_height)
        if core_width * core_height > 1.5 * needed:
            break
    utilization, rows, sites, core_width, core_height = best
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y

    logic = sum(counts.values()) - macro_count - buffers - ties
    print(f"cells            {sum(counts.values()) - macro_count}")
    print(f"logic cells      {logic}  (buffers {buffers} and ties {ties} aside)")
    print(f"registers        {registers}")
    print(f"cell area        {cell_area:.0f} um2, scan-mapped {scan_area:.0f} um2")
    print(f"macros           {macro_count}, {macro_area:.0f} um2")
    print(f"core             {core_width:.2f} x {core_height:.2f} um ({rows} rows of {sites} sites)")
    print(f"die              {die_width:.2f} x {die_height:.2f} um, {die_width / die_height:.3f}:1")
    print(f"utilization      {100 * utilization:.2f}%")

    with open(args.output, "w") as out:
        out.write(f"# Outline from {args.netlist}\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} "
                  f"{die_width - MARGIN_X:.2f} {die_height - MARGIN_Y:.2f}\n")
        out.write(f"export OUTLINE_CELL_AREA = {scan_area:.0f}\n")
        out.write(f"export OUTLINE_MACRO_AREA = {macro_area:.0f}\n")
        out.write(f"export OUTLINE_LOGIC_CELLS = {logic}\n")


if __name__ == "__main__":
    main()
