#!/usr/bin/env python3
"""Free tracks beside the clock tree's long wires, as routing obstructions.

An ECO's new wire that runs beside a wire of the frozen clock tree adds its
coupling capacitance to that branch alone, and so widens the register skew.
This reads a routed DEF and writes, for every clock wire segment on Metal3,
Metal4 and Metal5 that runs along its layer's direction for more than
--min-length um, the parts of the tracks within --reach um of it, on both
sides, that no wire, via or pin of the starting layout takes or stands too
near to. The ECO stages put an obstruction on each while they route, so that
new wires keep that far from the clock wires, and take them away before
the database is written. Wires already in the layout keep their places:
the obstructions keep the layer's spacing from them, and from macros.

Output: one obstruction a line, "LAYER XMIN YMIN XMAX YMAX" in database
units, after comment lines. Exits 2 when a file cannot be read or a routing
statement cannot be parsed.
"""
import argparse
import bisect
import collections
import re
import sys

LAYERS = {"Metal3": "H", "Metal4": "V", "Metal5": "H"}
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "TopVia2": ("TopMetal1", "TopMetal2")}


def fail(message):
    print(f"clock bands: {message}", file=sys.stderr)
    sys.exit(2)


def via_layers(name):
    match = re.match(r"(TopVia\d|Via\d)", name)
    if not match or match.group(1) not in VIA_LAYERS:
        return None
    return VIA_LAYERS[match.group(1)]


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if not re.search(r"CLASS\s+BLOCK", match.group(2)):
                continue
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def parse_route(text, shapes, clock_segments, is_clock, where):
    """Adds each statement's shapes as (layer, xlo, ylo, xhi, yhi) to shapes."""
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text):
        statement = statement.strip()
        if not statement:
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        layer = tokens[0]
        index = 1
        width = 200
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 2 if tokens[index] != "TAPER" else 1
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"unparsed point in {where}: {statement[:100]}")
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                if point is not None:
                    x0, x1 = sorted((point[0], x))
                    y0, y1 = sorted((point[1], y))
                    half = width // 2
                    shapes.append((layer, x0 - half, y0 - half, x1 + half, y1 + half))
                    if is_clock and layer in LAYERS:
                        direction = LAYERS[layer]
                        if direction == "H" and y0 == y1:
                            clock_segments.append((layer, x0, x1, y0))
                        elif direction == "V" and x0 == x1:
                            clock_segments.append((layer, y0, y1, x0))
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or point is None:
                    fail(f"unparsed RECT in {where}: {statement[:100]}")
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                shapes.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                index += 7
            elif token == "VIRTUAL":
                index += 1
                point = None
            else:
                layers = via_layers(token)
                if layers is None or point is None:
                    fail(f"unparsed token {token} in {where}: {statement[:100]}")
                for via_layer in layers:
                    shapes.append((via_layer, point[0] - 145, point[1] - 145, point[0] + 145, point[1] + 145))
                layer = layers[1] if layer == layers[0] else layers[0]
                index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=1.5)
    parser.add_argument("--min-length", type=float, default=10.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        text = open(args.def_path).read()
    except OSError as error:
        fail(f"cannot read {args.def_path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"no UNITS line in {args.def_path}")
    dbu = int(units.group(1))
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        if layer in LAYERS and (axis == "Y") == (LAYERS[layer] == "H"):
            tracks[layer] = (int(start), int(count), int(step))
    if set(tracks) != set(LAYERS):
        fail(f"no tracks for {sorted(set(LAYERS) - set(tracks))} in {args.def_path}")

    shapes = []
    clock_segments = []
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail(f"no NETS section in {args.def_path}")
    for block in text[start.end():end.start()].split(";"):
        block = block.strip()
        if not block:
            continue
        if not block.startswith("- "):
            fail(f"unparsed entry in {args.def_path}: {block[:80]}")
        routed = block.find("+ ROUTED")
        if routed < 0:
            continue
        tail = block[routed:]
        # Other net attributes after the routing end the route text
        attribute = re.search(r"\s\+ (?!ROUTED)[A-Z]+", tail)
        if attribute:
            tail = tail[:attribute.start()]
        parse_route(tail, shapes, clock_segments, "+ USE CLOCK" in " ".join(block.split()), block.split()[1])

    # Block pins on the routing layers
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if pins:
        for pin in pins.group(1).split(";"):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin)
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                shapes.append((layer.group(1), x + int(layer.group(2)), y + int(layer.group(3)),
                               x + int(layer.group(4)), y + int(layer.group(5))))

    # Macros and a margin round them stay free of obstructions
    sizes = macro_sizes(args.lef)
    macros = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"no COMPONENTS section in {args.def_path}")
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1)):
        master = match.group(2)
        if master in sizes:
            width, height = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)), int(match.group(4))
            margin = 2 * dbu
            macros.append((x - margin, y - margin, x + round(width * dbu) + margin, y + round(height * dbu) + margin))
    if not macros:
        fail("no macro placed in the DEF, or none of the LEF files gives a macro's size")

    # Taken intervals along each track: a shape takes a track whose wire
    # would stand nearer to it than the spacing, over its length and the
    # end margin
    half_width = 100
    spacing = 210
    end_margin = round(0.5 * dbu)
    taken = collections.defaultdict(list)
    for layer, x0, y0, x1, y1 in shapes:
        if layer not in tracks:
            continue
        first, count, step = tracks[layer]
        if LAYERS[layer] == "H":
            across0, across1, along0, along1 = y0, y1, x0, x1
        else:
            across0, across1, along0, along1 = x0, x1, y0, y1
        low = across0 - spacing - half_width
        high = across1 + spacing + half_width
        k0 = max(0, -(-(low - first) // step))
        k1 = min(count - 1, (high - first) // step)
        for k in range(k0, k1 + 1):
            centre = first + k * step
            if low < centre < high:
                taken[(layer, centre)].append((along0 - end_margin, along1 + end_margin))
    merged = {}
    for key, spans in taken.items():
        spans.sort()
        out = []
        for lo, hi in spans:
            if out and lo <= out[-1][1]:
                out[-1][1] = max(out[-1][1], hi)
            else:
                out.append([lo, hi])
        merged[key] = out

    min_length = round(args.min_length * dbu)
    reach = round(args.reach * dbu)
    min_piece = round(0.5 * dbu)
    obstructions = set()
    for layer, along0, along1, centre in clock_segments:
        if along1 - along0 <= min_length:
            continue
        first, count, step = tracks[layer]
        for k in range(1, reach // step + 1):
            for track in (centre - k * step, centre + k * step):
                if (track - first) % step or not first <= track <= first + (count - 1) * step:
                    continue
                spans = merged.get((layer, track), [])
                starts = [span[0] for span in spans]
                position = max(0, bisect.bisect_right(starts, along0) - 1)
                cursor = along0
                for lo, hi in spans[position:]:
                    if lo >= along1:
                        break
                    if hi <= cursor:
                        continue
                    if lo - cursor >= min_piece:
                        obstructions.add((layer, cursor, track, lo))
                    cursor = max(cursor, hi)
                if along1 - cursor >= min_piece:
                    obstructions.add((layer, cursor, track, along1))

    kept = []
    for layer, lo, track, hi in sorted(obstructions):
        if LAYERS[layer] == "H":
            box = (lo, track - half_width, hi, track + half_width)
        else:
            box = (track - half_width, lo, track + half_width, hi)
        if any(box[0] < m[2] and box[2] > m[0] and box[1] < m[3] and box[3] > m[1] for m in macros):
            continue
        kept.append((layer,) + box)
    with open(args.output, "w") as stream:
        stream.write(f"# Generated by scripts/clock_bands.py from {args.def_path}\n")
        stream.write(f"# {len(clock_segments)} clock segments on Metal3 to Metal5, those over "
                     f"{args.min_length} um guarded within {args.reach} um; {len(kept)} obstructions\n")
        for layer, x0, y0, x1, y1 in kept:
            stream.write(f"{layer} {x0} {y0} {x1} {y1}\n")
    print(f"clock bands: {len(kept)} obstructions beside the clock wires of {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
