#!/usr/bin/env python3
"""Clock nets whose wires differ between two DEF files of one layout.

Reads the NETS section of both files and takes every net marked USE CLOCK
in the first. A net keeps its wires when its routing statements (layer,
points, vias, rectangles), taken as a multiset, are the same in both.
With --allow-new-pins, a clock net whose pins differ (a leaf that took a
new register, or a copy of one) may differ; without it, every clock net of
the first file must keep its wires in the second. Exits 1 when one differs
or is missing, 2 when a file cannot be read.
"""
import argparse
import re
import sys


def read_nets(path):
    nets = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"clock wires: cannot read {path}: {error}")
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        print(f"clock wires: no NETS section in {path}", file=sys.stderr)
        sys.exit(2)
    for block in text[start.end():end.start()].split(";"):
        block = block.strip()
        if not block:
            continue
        if not block.startswith("- "):
            print(f"clock wires: unparsed entry in {path}: {block[:80]}", file=sys.stderr)
            sys.exit(2)
        name = block[2:].split()[0]
        clock = "+ USE CLOCK" in " ".join(block.split())
        connections = block[2:].split("+")[0]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)))
        routes = []
        for line in block.splitlines():
            line = line.strip()
            line = re.sub(r"^\+ ROUTED\s+|^NEW\s+", "", line)
            if re.match(r"^(Metal\d|TopMetal\d|GatPoly|Activ)\b", line):
                routes.append(" ".join(line.split()))
        nets[name] = (clock, pins, sorted(routes))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow-new-pins", action="store_true")
    args = parser.parse_args()
    before = read_nets(args.before)
    after = read_nets(args.after)
    clocks = [name for name, (clock, _, _) in before.items() if clock]
    if not clocks:
        print(f"clock wires: no clock net in {args.before}", file=sys.stderr)
        return 2
    moved, missing, repinned = [], [], []
    for name in sorted(clocks):
        if name not in after:
            missing.append(name)
            continue
        _, pins0, routes0 = before[name]
        _, pins1, routes1 = after[name]
        if routes0 == routes1:
            continue
        if pins0 != pins1:
            repinned.append(name)
            if args.allow_new_pins:
                continue
        moved.append((name, len(routes0), len(routes1)))
    allowed = len(repinned) if args.allow_new_pins else 0
    print(f"clock wires: {len(clocks)} clock nets of {args.before}; "
          f"{len(clocks) - len(moved) - len(missing) - allowed} keep their wires, "
          f"{len(repinned)} have other pins and wires"
          f"{' (allowed)' if args.allow_new_pins else ''}, "
          f"{len(moved)} moved, {len(missing)} missing")
    for name, count0, count1 in moved:
        print(f"clock wires: MOVED {name} ({count0} route statements, now {count1})")
    for name in missing:
        print(f"clock wires: MISSING {name}")
    return 1 if moved or missing else 0


if __name__ == "__main__":
    sys.exit(main())
