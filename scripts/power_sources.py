#!/usr/bin/env python3
"""Supply feed points for sign-off's static IR-drop check.

The chip's TopMetal2 straps are assumed horizontal, one per net every
--pitch um (VDD at y = pitch/4 + pitch k, VSS at y = 3 pitch/4 + pitch k),
and the block is fed where they cross its own TopMetal1 straps. Those
follow the core outline and the TopMetal1 stripe of flow/pdn.tcl: centres
at core_left + offset + k pitch/2, ground first, while a whole strap fits.
"""

import argparse
import re
import sys

BEGIN = "# BEGIN generated supply feeds"
END = "# END generated supply feeds"


def read_outline(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export (DIE_AREA|CORE_AREA) = (.*)", line)
            if match:
                values[match.group(1)] = [float(word) for word in match.group(2).split()]
    if set(values) != {"DIE_AREA", "CORE_AREA"}:
        sys.exit(f"power_sources: {path} lacks DIE_AREA or CORE_AREA")
    return values["DIE_AREA"], values["CORE_AREA"]


def read_stripe(path):
    with open(path) as handle:
        for line in handle:
            if "add_pdn_stripe" in line and "-layer TopMetal1" in line:
                fields = dict(re.findall(r"-(width|pitch|offset) ([0-9.]+)", line))
                if set(fields) == {"width", "pitch", "offset"}:
                    return {key: float(value) for key, value in fields.items()}
    sys.exit(f"power_sources: no TopMetal1 stripe with width, pitch and offset in {path}")


def strap_centres(core, stripe):
    left, _, right, _ = core
    centres = {"VSS": [], "VDD": []}
    index = 0
    while True:
        centre = round(left + stripe["offset"] + index * stripe["pitch"] / 2.0, 3)
        if centre + stripe["width"] / 2.0 > right:
            break
        centres["VSS" if index % 2 == 0 else "VDD"].append(centre)
        index += 1
    return centres


def feed_rows(die, core, pitch):
    rows = {"VDD": [], "VSS": []}
    for net, start in (("VDD", pitch / 4.0), ("VSS", 3.0 * pitch / 4.0)):
        y = die[1] + start
        while y <= core[3]:
            if y >= core[1]:
                rows[net].append(round(y, 3))
            y += pitch
    return rows


def def_straps(path, core):
    centres = {"VDD": set(), "VSS": set()}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if not match or net not in centres:
                    continue
                x0, y0, x1, y1 = (int(word) / 1000.0 for word in match.groups())
                if x0 == x1 and min(y0, y1) <= core[1] and max(y0, y1) >= core[3]:
                    centres[net].add(x0)
    if not in_special:
        sys.exit(f"power_sources: no SPECIALNETS in {path}")
    return centres


def block_text(die, core, stripe, pitch):
    centres = strap_centres(core, stripe)
    rows = feed_rows(die, core, pitch)
    lines = [
        BEGIN,
        "# Written by scripts/power_sources.py from the outline, the TopMetal1",
        f"# straps of flow/pdn.tcl and TopMetal2 straps assumed {pitch:g} um apart",
        "# for each net, inside the core's height. Run `make power-sources` after",
        "# a change to any of them.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = [f'["TopMetal1", {x:g}, {y:g}]' for y in rows[net] for x in centres[net]]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            lines.append("    " + ", ".join(points[start:start + 5]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--pitch", type=float, default=150.0)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("configs", nargs="+")
    arguments = parser.parse_args()

    die, core = read_outline(arguments.outline)
    stripe = read_stripe(arguments.pdn)
    block = block_text(die, core, stripe, arguments.pitch)

    status = 0
    if arguments.def_file:
        built = def_straps(arguments.def_file, core)
        planned = strap_centres(core, stripe)
        for net in ("VDD", "VSS"):
            if built[net] != set(planned[net]):
                print(f"power_sources: {net} TopMetal1 straps in {arguments.def_file} differ from the plan "
                      f"({len(built[net])} built, {len(planned[net])} planned)")
                status = 1
    for config in arguments.configs:
        with open(config) as handle:
            text = handle.read()
        start = text.find(BEGIN)
        end = text.find(END)
        if start < 0 or end < start:
            print(f"power_sources: {config} has no generated supply feed block")
            status = 1
            continue
        updated = text[:start] + block + text[end + len(END) + 1:]
        if arguments.check:
            if updated != text:
                print(f"power_sources: {config} differs from the generated supply feeds")
                status = 1
        elif updated != text:
            with open(config, "w") as handle:
                handle.write(updated)
            print(f"power_sources: wrote {config}")
    return status


if __name__ == "__main__":
    sys.exit(main())
