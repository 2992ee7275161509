#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

# Targets of the specification
UTILIZATION = 0.47
ASPECT = 4.0
HALO_UM = 10.0
NARROW_GAP_UM = 30.0
PIN_LAYERS = {"Metal3", "Metal5"}
TOP_SIGNAL_LAYER = "Metal5"
CHIP_LAYER = "TopMetal2"
CORE_CHAINS = 15
CHAIN_CLOCKS = ["core_clk"] * CORE_CHAINS + ["axi_clk"]
EAST_PORTS = ("m_res_",)
WEST_PORTS = ("s_smp_", "s_axi_", "scan_", "test_mode", "core_clk", "axi_clk", "core_rst_n", "axi_rst_n")
MACRO_ROWS = {
    # pattern: (row, orientation, side the pins must face)
    r"u_slice\d\W+u_rx_(even|odd)\W+u_macro$": ("north", "N", "south"),
    r"u_slice\d\W+u_recon\W+u_macro$": ("centre", "FS", "north"),
    r"u_threshold\W+u_taps[01]\W+u_macro$": ("south", "FS", "north"),
    r"u_covariance\W+u_cov\W+u_macro$": ("south", "FS", "north"),
}
MACRO_COUNTS = {
    "RM_IHPSG13_1P_256x32_c2_bm_bist": 8,
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 6,
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 1,
}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
FLOP = re.compile(r"sg13g2_s?df\w*$")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# Readers

def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                heights = [float(value) for rect in re.findall(r"RECT\s+([-\d.\s]+);", pin.group(2))
                           for value in rect.split()[1::2]]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "low": min(heights) if heights else 0.0,
                    "high": max(heights) if heights else 0.0,
                }
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "block": re.search(r"CLASS\s+BLOCK", body) is not None,
                "pins": pins,
            }
    return masters


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(),
              "wire_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["rows"] = [[int(v) for v in match.groups()] for match in re.finditer(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for block in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        if not name:
            continue
        layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", block))
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        special = "+ SPECIAL" in block
        design["pins"][name.group(1)] = {
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "special": special,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)([^;]*);", section.group(1)):
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(3)))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", section.group(1)))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"-\s+PLACEMENT([^;]*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
            if "SOFT" not in match.group(1):
                design["blockages"].append([int(v) for v in match.groups()[1:]])
    return design


def read_make_variables(path):
    variables = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            variables[match.group(1)] = match.group(2)
    return variables


# Geometry

def box_of(component, masters, dbu):
    master = masters[component["master"]]
    width = round(master["width"] * dbu)
    height = round(master["height"] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_face(component, masters):
    """Side of the placed macro that its signal pins lie on."""
    master = masters[component["master"]]
    signal = [pin for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    bottom = max(pin["high"] for pin in signal) < master["height"] / 2
    flipped = component["orient"] in ("S", "FS")
    return "south" if bottom != flipped else "north"


# Checks

def check_outline(design, outline, dbu):
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    check(abs(width / height - ASPECT) < 0.005 * ASPECT,
          f"outline: die is {width:.2f} x {height:.2f} um, not {ASPECT:.0f}:1")
    core = [float(v) for v in outline["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = (float(outline["OUTLINE_CELL_AREA"]) + float(outline["OUTLINE_MACRO_AREA"])) / core_area
    check(abs(start - UTILIZATION) < 0.005,
          f"outline: starting utilization {100 * start:.2f}%, target {100 * UTILIZATION:.0f}%")
    return [round(v * dbu) for v in core], start


def check_macros(design, masters, core, dbu, row_height, site_width):
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in masters and masters[c["master"]]["block"]}
    counts = {}
    for component in macros.values():
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    check(counts == MACRO_COUNTS, f"macros: found {counts}, expected {MACRO_COUNTS}")

    rows = {"north": [], "centre": [], "south": []}
    for name, component in sorted(macros.items()):
        plan = [value for pattern, value in MACRO_ROWS.items() if re.search(pattern, name)]
        if not check(len(plan) == 1, f"macros: {name} has no place in the plan"):
            continue
        row, orient, face = plan[0]
        box = box_of(component, masters, dbu)
        rows[row].append((name, box))
        check(component["status"] in ("FIXED", "FIRM"), f"macros: {name} is {component['status']}, not fixed")
        check(component["orient"] == orient, f"macros: {name} is {component['orient']}, expected {orient}")
        check(pin_face(component, masters) == face, f"macros: pins of {name} face {pin_face(component, masters)}")
        check((box[0] - core[0]) % site_width == 0 and (box[1] - core[1]) % row_height == 0,
              f"macros: {name} at ({box[0] / dbu}, {box[1] / dbu}) is off the site and row grid")
        check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
              f"macros: {name} lies outside the core")

    for row, members in rows.items():
        check(len({box[1] for _, box in members}) == 1, f"macros: the {row} row is not level")
    if all(rows.values()):
        north = min(box[1] for _, box in rows["north"])
        centre_low = min(box[1] for _, box in rows["centre"])
        centre_high = max(box[3] for _, box in rows["centre"])
        south = max(box[3] for _, box in rows["south"])
        check(core[3] - max(box[3] for _, box in rows["north"]) < row_height,
              "macros: the north row is not against the core's top edge")
        check(min(box[1] for _, box in rows["south"]) == core[1],
              "macros: the south row is not against the core's bottom edge")
        check(north - centre_high > centre_low - south,
              "macros: the centre row is not below the middle of the channels")

    # Columns: rx 2k and 2k+1 over recon k
    for column in range(4):
        recon = [box for name, box in rows["centre"] if re.search(rf"u_slice{column}\W", name)]
        pair = [box for name, box in rows["north"] if re.search(rf"u_slice{column}\W", name)]
        if check(len(recon) == 1 and len(pair) == 2, f"macros: column {column} is incomplete"):
            middle = (min(b[0] for b in pair) + max(b[2] for b in pair)) / 2
            check(recon[0][0] < middle < recon[0][2], f"macros: column {column}'s rx pair is not over its recon")
    return macros


def check_keepouts(design, masters, macros, dbu, row_height, legal):
    halo = round(HALO_UM * dbu)
    boxes = [box_of(c, masters, dbu) for c in macros.values()]

    def near_macro(left, bottom, right, top):
        return any(left < box[2] + halo and box[0] - halo < right and bottom < box[3] + halo and box[1] - halo < top
                   for box in boxes)

    rows = [(x, y, x + count * step, y + row_height) for x, y, count, step in design["rows"]]
    close = [row for row in rows if near_macro(*row)]
    check(not close, f"keep-out: {len(close)} rows within {HALO_UM:.0f} um of a macro, such as {close[:2]}")

    # Cells are held to the keep-out once they are legalized on the rows.
    cells = [(name, box_of(c, masters, dbu)) for name, c in design["components"].items()
             if name not in macros and c["master"] in masters]
    if legal:
        intruders = [name for name, cell in cells if near_macro(*cell)]
        check(not intruders,
              f"keep-out: {len(intruders)} cells within {HALO_UM:.0f} um of a macro, such as {intruders[:3]}")

    # Every gap under 30 um between macros must be covered by placement blockages.
    narrow = round(NARROW_GAP_UM * dbu)
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            for a, b in ((first, second), (second, first)):
                overlap_y = min(a[3], b[3]) - max(a[1], b[1])
                if overlap_y > 0 and 0 < b[0] - a[2] < narrow:
                    gap = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                    covered = any(k[0] <= gap[0] and gap[2] <= k[2] and k[1] <= gap[1] and gap[3] <= k[3]
                                  for k in design["blockages"])
                    check(covered, f"keep-out: gap of {(b[0] - a[2]) / dbu:.2f} um at x {a[2] / dbu:.2f} has no blockage")
    return len(cells)


def check_pins(design, dbu):
    die = design["die"]
    edge = 2 * dbu
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            check(CHIP_LAYER not in pin["layers"], f"pins: supply pin {name} on {CHIP_LAYER}")
            continue
        if not check(pin["x"] is not None, f"pins: {name} is not placed"):
            continue
        check(pin["layers"] <= PIN_LAYERS, f"pins: {name} on {sorted(pin['layers'])}")
        west = abs(pin["x"] - die[0]) <= edge
        east = abs(pin["x"] - die[2]) <= edge
        if name.startswith(EAST_PORTS):
            check(east, f"pins: {name} is not on the east edge")
        elif name.startswith(WEST_PORTS):
            check(west, f"pins: {name} is not on the west edge")
        else:
            check(west or east, f"pins: {name} is on a long edge")


def check_scan(design, masters):
    components = design["components"]
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design["pins"].get(pin) is not None and pin.startswith("scan_out") else "INPUT"
        return masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def inputs(inst):
        pins = masters[components[inst]["master"]]["pins"]
        return [p for p, v in pins.items() if v["direction"] == "INPUT" and v["use"] not in ("POWER", "GROUND")]

    def outputs(inst):
        pins = masters[components[inst]["master"]]["pins"]
        return [p for p, v in pins.items() if v["direction"] == "OUTPUT"]

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            terms = design["nets"][net]
            ports = [pin for owner, pin in terms if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in terms if owner != "PIN" and direction(owner, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            owner = drivers[0][0]
            through = "CLK" if "CLK" in inputs(owner) else (inputs(owner)[0] if len(inputs(owner)) == 1 else None)
            net = pin_net.get((owner, through)) if through else None
        return None

    def next_stop(net):
        """Scan data pins and scan outputs that a net reaches through buffers."""
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current not in design["nets"]:
                continue
            seen.add(current)
            for owner, pin in design["nets"][current]:
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                elif pin == "SCD":
                    stops.append((owner, pin))
                elif PASS_THROUGH.match(components[owner]["master"]) and direction(owner, pin) == "INPUT":
                    pending.extend(pin_net[(owner, out)] for out in outputs(owner) if (owner, out) in pin_net)
        return stops

    flops = {name for name, c in components.items() if FLOP.match(c["master"])}
    plain = [name for name in flops if not components[name]["master"].startswith("sg13g2_sdf")]
    check(not plain, f"scan: {len(plain)} flops are not scan flops, such as {plain[:3]}")

    chained = set()
    lengths = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = pin_net.get(("PIN", start))
        order = []
        while True:
            stops = next_stop(net) if net else []
            if not check(len(stops) == 1, f"scan: chain {chain} branches or breaks after {len(order)} flops"):
                break
            owner, pin = stops[0]
            if owner == "PIN":
                check(pin == end, f"scan: chain {chain} ends at {pin}")
                break
            if not check(owner not in chained and owner not in order, f"scan: {owner} is in two chains"):
                break
            order.append(owner)
            net = pin_net.get((owner, "Q"))
        chained.update(order)
        lengths.append(len(order))
        clocks = {clock_of(inst) for inst in order}
        check(clocks <= {clock}, f"scan: chain {chain} holds flops of {sorted(map(str, clocks))}, not only {clock}")
        for index, inst in enumerate(order):
            if re.search(r"u_(core|axi)_reset\W+stage1", inst):
                following = order[index + 1] if index + 1 < len(order) else None
                check(following is not None and following == re.sub(r"stage1", "stage2", inst, count=1),
                      f"scan: synchronizer stage {inst} is followed by {following}")
    missing = flops - chained
    check(not missing, f"scan: {len(missing)} flops in no chain, such as {sorted(missing)[:3]}")
    return lengths


def check_settings(config, design):
    check(config.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
          f"settings: MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    halo = [float(v) for v in config.get("MACRO_PLACE_HALO", "0 0").split()]
    check(min(halo) >= HALO_UM, f"settings: MACRO_PLACE_HALO is {halo}")
    check(CHIP_LAYER not in design["special_layers"], f"layers: supply wires on {CHIP_LAYER}")
    above = {CHIP_LAYER, "TopMetal1"} & design["wire_layers"]
    check(not above, f"layers: signal wires on {sorted(above)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so only rows and blockages are held to the keep-outs")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    config = read_make_variables(args.config)
    outline = read_make_variables(args.outline)
    dbu = design["dbu"]

    unknown = {c["master"] for c in design["components"].values()} - set(masters)
    check(not unknown, f"views: no LEF for {sorted(unknown)}")
    site = masters.get("sg13g2_inv_1", {}).get("height", 3.78)
    row_height = round(site * dbu)
    site_width = round(0.48 * dbu)

    core, start = check_outline(design, outline, dbu)
    macros = check_macros(design, masters, core, dbu, row_height, site_width)
    cells = check_keepouts(design, masters, macros, dbu, row_height, not args.global_placement)
    check_pins(design, dbu)
    lengths = check_scan(design, masters)
    check_settings(config, design)

    cell_area = sum((box_of(c, masters, dbu)[2] - c["x"]) * (box_of(c, masters, dbu)[3] - c["y"])
                    for name, c in design["components"].items() if c["master"] in masters) / dbu ** 2
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    print(f"starting utilization {100 * start:.2f}%, placed {100 * cell_area / core_area:.2f}% "
          f"({cells} cells and {len(macros)} macros)")
    print(f"scan chains: {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")
    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failures")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
