#!/usr/bin/env python3
"""Spare cells that the metal-only patch takes near each place it changes.

Reads the metal-only stage's report (eco/layout/metal.tcl), whose lines

    near <place> <cell> total <n> used <m> left <k>

count the spare cells of each type whose centres lie within 150 um of the
anchor of a place the patch changes, and how many of them the patch took.
The specification, section "Spare cells", allows each change at most half
of the spares of each type within 150 um of its logic, so that a later
change on the metal layers alone finds the other half. Prints a table and
exits 1 when a type at a place is over half, 2 when the report cannot be
read, holds an unparsed "near" line, or counts no place.
"""
import argparse
import re
import sys

COUNT = re.compile(r"^near (\S+) (\S+) total (\d+) used (\d+) left (\d+)$")
MIDDLE = re.compile(r"^near (\S+) middle -?[\d.]+ -?[\d.]+ um$")
USED = re.compile(r"^used (\S+) ")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the metal-only stage's report")
    args = parser.parse_args()
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"spare use: cannot read {args.report}: {error}", file=sys.stderr)
        return 2

    rows = []
    middles = set()
    used_places = set()
    for line in lines:
        line = line.strip()
        match = USED.match(line)
        if match:
            used_places.add(match.group(1))
        if not line.startswith("near "):
            continue
        match = COUNT.match(line)
        if match:
            place, cell, total, used, left = match.groups()
            total, used, left = int(total), int(used), int(left)
            if total - used != left:
                print(f"spare use: counts do not add up: {line}", file=sys.stderr)
                return 2
            rows.append((place, cell, total, used))
            continue
        match = MIDDLE.match(line)
        if match:
            middles.add(match.group(1))
            continue
        print(f"spare use: unparsed line in {args.report}: {line}", file=sys.stderr)
        return 2

    counted = {row[0] for row in rows}
    if not rows:
        print(f"spare use: {args.report} counts no spares near any place", file=sys.stderr)
        return 2
    missing = sorted((used_places | middles) - counted)
    if missing:
        print(f"spare use: no counts near {', '.join(missing)}", file=sys.stderr)
        return 2

    over = 0
    print(f"{'place':<16} {'cell':<24} {'total':>5} {'used':>5} {'half':>5}  verdict")
    for place, cell, total, used in sorted(rows):
        bad = 2 * used > total
        over += bad
        print(f"{place:<16} {cell:<24} {total:>5} {used:>5} {total // 2:>5}  {'OVER HALF' if bad else 'ok'}")
    if over:
        print(f"spare use: FAIL, {over} spare type(s) over half within 150 um of a place")
        return 1
    print(f"spare use: pass, every type at {len(counted)} places within half")
    return 0


if __name__ == "__main__":
    sys.exit(main())
