#!/usr/bin/env python3
"""Places of likely change in the routed base, and the spare cells each ECO needs there."""

import argparse
import math
import pathlib
import re
import sys
from collections import defaultdict

PLACES = {
    "accumulators": ("covariance_unit", [r"u_covariance\.accumulator_"]),
    "covariance_write": ("covariance_unit", [r"u_covariance\.u_cov\.write_data_q\["]),
    "egress": ("egress", [r"u_egress\.m_res_(tdata|tuser)\["]),
    "registers": ("axi_registers", [r"u_registers\.(alpha|ksel|rdata_q)\[", r"u_registers\.frame_err_clear$"]),
    "sequencer_shadow": ("sequencer", [r"u_sequencer\.(alpha|ksel)\["]),
    "sequencer_status": ("sequencer", [r"u_sequencer\.frame_err$"]),
    "threshold_compare": ("threshold_unit", [r"u_threshold\.compare_(keep[01]$|data\[)",
                                             r"u_threshold\.u_read_power[01]\.power\["]),
}

REGISTER_MASTER = re.compile(r"sg13g2_s?dfrb")
FILLER_MASTER = re.compile(r"sg13g2_(fill|decap)_")

SPARE_TYPES = ["sg13g2_sdfrbpq_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_xnor2_1", "sg13g2_mux2_1",
               "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_dlygate4sd3_1"]
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
FLOP = SPARE_TYPES[0]
NAMES = {"sg13g2_sdfrbpq_1": "flop", "sg13g2_buf_2": "buf", "sg13g2_dlygate4sd3_1": "delay"}

GROUPS = {
    "standard": dict(zip(SPARE_TYPES, [2, 2, 2, 2, 2, 2, 2, 2, 2, 1])),
    "dense": dict(zip(SPARE_TYPES, [4, 6, 6, 4, 4, 2, 2, 2, 2, 1])),
}

# A spare's inputs are tied, eight to a tie cell: gate inputs and flop D low, flop RESET_B high.
# The flops' scan pins go into the chains and their clocks onto the tree, so they are not tied.
TIES_PER_CELL = 8

# Twice the need of either ECO must lie within this reach of its logic
REACH_UM = 150
MARGIN = 2
GRID_UM = 5


def short(cell):
    return NAMES.get(cell, re.sub(r"^sg13g2_|_\d+$", "", cell))


def read_lef(paths):
    """Size of each macro of the LEFs, and the names of the blocks among them."""
    sizes = {}
    blocks = set()
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_def(path):
    """Components (name without its cell-kind suffix, master, origin in um) and the core's box."""
    components = []
    rows = []
    scale = 1000.0
    section = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(words[3])
            elif line.startswith("ROW "):
                origin_x, origin_y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((origin_x / scale, origin_y / scale, (origin_x + count * step) / scale))
            elif line.startswith("COMPONENTS"):
                section = True
                continue
            elif line.startswith("END COMPONENTS"):
                break
            if not section:
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            text, entry = entry, ""
            words = text.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if len(words) < 3 or words[0] != "-" or not place:
                continue
            name = words[1].replace("\\", "").split("$")[0]
            components.append((name, words[2], int(place.group(1)) / scale, int(place.group(2)) / scale))
    if len(rows) < 2:
        sys.exit(f"unit_places: {path} has too few rows")
    heights = sorted({row[1] for row in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + pitch)
    return components, core


def read_liberty(path):
    """Area, leakage in nW and input pins of each cell."""
    cells = {}
    unit_nw = 1e-3
    cell = None
    pin = None
    for line in open(path):
        unit = re.match(r'\s*leakage_power_unit\s*:\s*"?(\d+)(pW|nW|uW)', line)
        if unit:
            unit_nw = int(unit.group(1)) * {"pW": 1e-3, "nW": 1.0, "uW": 1e3}[unit.group(2)]
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {"area": None, "leakage": None, "inputs": []}
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*direction\s*:\s*"?input"?', line)
        if match and pin and pin not in cells[cell]["inputs"]:
            cells[cell]["inputs"].append(pin)
        match = re.match(r"\s*(area|cell_leakage_power)\s*:\s*([\d.eE+-]+)", line)
        if match:
            key = "area" if match.group(1) == "area" else "leakage"
            if cells[cell][key] is None:
                cells[cell][key] = float(match.group(2)) * (1.0 if key == "area" else unit_nw)
    return cells


def read_counts(paths):
    """Cells of each ECO and place, from files eco_E_PLACE.cells with a line "cell count" for each type."""
    need = defaultdict(lambda: defaultdict(dict))
    for path in paths:
        match = re.match(r"eco_([a-z])_(\w+)\.cells$", pathlib.Path(path).name)
        if not match or match.group(2) not in PLACES:
            sys.exit(f"unit_places: {path} names no ECO and place")
        counts = need[match.group(1)][match.group(2)]
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[1].isdigit():
                sys.exit(f"unit_places: {path}: unparsed line: {line.strip()}")
            if words[0] not in SPARE_TYPES + [TIE_LOW, TIE_HIGH]:
                sys.exit(f"unit_places: {path}: {words[0]} is no spare type")
            counts[words[0]] = counts.get(words[0], 0) + int(words[1])
    return need


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def find_places(components, core, sizes, blocks):
    """Registers, box and centroid of each place, and the placeable and used area within reach of it."""
    macros = []
    for name, master, x, y in components:
        if master in blocks:
            width, height = sizes[master]
            macros.append((x, y, x + width, y + height))

    places = {}
    for place, (unit, patterns) in PLACES.items():
        found = []
        for name, master, x, y in components:
            if REGISTER_MASTER.match(master) and any(re.match(pattern, name) for pattern in patterns):
                width, height = sizes.get(master, (0.0, 0.0))
                found.append((re.sub(r"\[.*", "", name), x + width / 2, y + height / 2))
        if not found:
            sys.exit(f"unit_places: no register of the base matches place {place}")
        xs = [x for _, x, _ in found]
        ys = [y for _, _, y in found]
        box = (min(xs), min(ys), max(xs), max(ys))

        # Placeable area within reach: the core less the macros, counted on a grid
        points = 0
        x = box[0] - REACH_UM + GRID_UM / 2
        while x < box[2] + REACH_UM:
            y = box[1] - REACH_UM + GRID_UM / 2
            while y < box[3] + REACH_UM:
                if (core[0] <= x <= core[2] and core[1] <= y <= core[3] and distance(box, x, y) <= REACH_UM
                        and not any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for m in macros)):
                    points += 1
                y += GRID_UM
            x += GRID_UM

        used = 0.0
        for name, master, x, y in components:
            if master in blocks or master not in sizes or FILLER_MASTER.match(master):
                continue
            width, height = sizes[master]
            if distance(box, x + width / 2, y + height / 2) <= REACH_UM:
                used += width * height

        places[place] = {"unit": unit, "registers": found, "centroid": (sum(xs) / len(xs), sum(ys) / len(ys)),
                         "box": box, "placeable": points * GRID_UM ** 2, "used": used}
    return places


def print_places(places):
    print("Places in the routed base, by the registers that the differences touch (um, cell centres)\n")
    print(f"{'place':18} {'unit':16} {'regs':>5} {'centroid x':>11} {'y':>7}   "
          f"{'box x0':>7} {'y0':>6} {'x1':>7} {'y1':>6}   {'width':>6} {'height':>6}   "
          f"{'placeable':>9} {'cells':>7} {'used':>6}")
    for place, found in places.items():
        x0, y0, x1, y1 = found["box"]
        x, y = found["centroid"]
        used = 100 * found["used"] / found["placeable"]
        print(f"{place:18} {found['unit']:16} {len(found['registers']):5d} {x:11.1f} {y:7.1f}   "
              f"{x0:7.1f} {y0:6.1f} {x1:7.1f} {y1:6.1f}   {x1 - x0:6.1f} {y1 - y0:6.1f}   "
              f"{found['placeable']:9.0f} {found['used']:7.0f} {used:5.1f}%")
    print(f"\nPlaceable is the core area within {REACH_UM} um of the box less the macros (um2), and cells is the"
          " area of the logic cells there.")

    print("\nRegister banks of each place\n")
    print(f"{'place':18} {'bank':40} {'regs':>5} {'centroid x':>11} {'y':>7}")
    for place, found in places.items():
        banks = {}
        for bank, x, y in found["registers"]:
            banks.setdefault(bank, []).append((x, y))
        for bank, points in banks.items():
            print(f"{place:18} {bank:40} {len(points):5d} {sum(x for x, _ in points) / len(points):11.1f} "
                  f"{sum(y for _, y in points) / len(points):7.1f}")


def print_need(need):
    columns = SPARE_TYPES + [TIE_LOW, TIE_HIGH]
    print("\nCells of each difference mapped onto the spare types\n")
    print(f"{'ECO':4} {'place':18}" + "".join(f"{short(cell):>7}" for cell in columns) + f"{'total':>7}")
    for eco in sorted(need):
        totals = defaultdict(int)
        for place in PLACES:
            if place not in need[eco]:
                continue
            counts = need[eco][place]
            for cell in columns:
                totals[cell] += counts.get(cell, 0)
            print(f"{eco:4} {place:18}" + "".join(f"{counts.get(cell, 0):7d}" for cell in columns)
                  + f"{sum(counts.values()):7d}")
        print(f"{eco:4} {'all':18}" + "".join(f"{totals[cell]:7d}" for cell in columns)
              + f"{sum(totals.values()):7d}")


def group_ties(group, cells):
    low = sum(count * (1 if cell == FLOP else len(cells[cell]["inputs"])) for cell, count in group.items())
    high = group[FLOP]
    return math.ceil(low / TIES_PER_CELL), math.ceil(high / TIES_PER_CELL)


def print_groups(need, cells, places):
    print("\nSpare group kinds, typical corner\n")
    print(f"{'group':10}" + "".join(f"{short(cell):>7}" for cell in SPARE_TYPES)
          + f"{'cells':>7}{'area um2':>10}{'leak nW':>9}{'tielo':>7}{'tiehi':>7}{'area+ties':>11}{'leak+ties':>11}")
    group_area = {}
    for kind, group in GROUPS.items():
        area = sum(count * cells[cell]["area"] for cell, count in group.items())
        leakage = sum(count * cells[cell]["leakage"] for cell, count in group.items())
        low, high = group_ties(group, cells)
        tie_area = low * cells[TIE_LOW]["area"] + high * cells[TIE_HIGH]["area"]
        tie_leakage = low * cells[TIE_LOW]["leakage"] + high * cells[TIE_HIGH]["leakage"]
        group_area[kind] = area + tie_area
        print(f"{kind:10}" + "".join(f"{group[cell]:7d}" for cell in SPARE_TYPES)
              + f"{sum(group.values()):7d}{area:10.1f}{leakage:9.2f}{low:7d}{high:7d}{area + tie_area:11.1f}"
              + f"{leakage + tie_leakage:11.2f}")

    print(f"\nSpares wanted within {REACH_UM} um of each place, {MARGIN} x the larger need of the two ECOs\n")
    print(f"{'place':18}" + "".join(f"{short(cell):>7}" for cell in SPARE_TYPES))
    wanted = {}
    for place in PLACES:
        counts = {cell: MARGIN * max(need[eco].get(place, {}).get(cell, 0) for eco in need) for cell in SPARE_TYPES}
        if any(counts.values()):
            wanted[place] = counts
            print(f"{place:18}" + "".join(f"{counts[cell]:7d}" for cell in SPARE_TYPES))

    print("\nGroups that hold them, the type that sets the count, their area with ties and their share of the"
          " placeable area\n")
    print(f"{'place':18}" + "".join(f"{kind:>10} {'set by':>7} {'um2':>7} {'share':>6}" for kind in GROUPS)
          + f"{'least area':>12} {'um2':>7} {'share':>6} {'used':>6}")
    standard, dense = GROUPS["standard"], GROUPS["dense"]
    for place, counts in wanted.items():
        placeable = places[place]["placeable"]
        line = f"{place:18}"
        for kind, group in GROUPS.items():
            groups = {cell: math.ceil(counts[cell] / group[cell]) for cell in SPARE_TYPES}
            limit = max(groups, key=groups.get)
            area = groups[limit] * group_area[kind]
            line += f"{groups[limit]:10d} {short(limit):>7} {area:7.0f} {100 * area / placeable:5.1f}%"

        # Both kinds together, for the least area
        mixes = []
        for dense_count in range(max(math.ceil(counts[cell] / dense[cell]) for cell in SPARE_TYPES) + 1):
            standard_count = max(0, max(math.ceil((counts[cell] - dense_count * dense[cell]) / standard[cell])
                                        for cell in SPARE_TYPES))
            area = standard_count * group_area["standard"] + dense_count * group_area["dense"]
            mixes.append((area, standard_count, dense_count))
        area, standard_count, dense_count = min(mixes)
        used = 100 * (places[place]["used"] + area) / placeable
        line += f"{f'{standard_count} + {dense_count}':>12} {area:7.0f} {100 * area / placeable:5.1f}% {used:5.1f}%"
        print(line)
    print("\nLeast area is given as standard + dense groups, and used is the share of the placeable area that the"
          " cells and those groups take.")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed base DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", help="typical Liberty, for group area and leakage")
    parser.add_argument("--counts", nargs="*", default=[], help="mapped counts, eco_E_PLACE.cells")
    args = parser.parse_args()

    sizes, blocks = read_lef(args.lef)
    components, core = read_def(args.def_path)
    places = find_places(components, core, sizes, blocks)
    print_places(places)
    if args.counts:
        if not args.liberty:
            sys.exit("unit_places: --counts needs --liberty")
        need = read_counts(args.counts)
        print_need(need)
        print_groups(need, read_liberty(args.liberty), places)


if __name__ == "__main__":
    main()
