#!/usr/bin/env python3
"""Count the cells that an ECO added, removed, resized and moved against its base DEF."""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?)?",
    re.S,
)


def read_components(path):
    """Master, place and orientation of every component by name."""
    cells = {}
    with open(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement)
            statement = ""
            if match is None:
                continue
            name, master, _status, x, y, orient = match.groups()
            name = name.replace("\\", "")
            place = (int(x), int(y), orient) if x is not None else None
            cells[name] = (master, place)
    if not cells:
        sys.exit(f"count_changes: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--physical", nargs="*", default=[],
                        help="masters of fill and other cells without logic, counted apart (patterns)")
    parser.add_argument("--max-added", type=int, default=300)
    parser.add_argument("--max-moved", type=int, default=300)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = read_components(args.base)
    eco = read_components(args.eco)

    def physical(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.physical)

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    fill = {"added": 0, "removed": 0, "moved": 0}
    for name, (master, place) in eco.items():
        if name not in base:
            if physical(master):
                fill["added"] += 1
            else:
                changes["added"].append(f"{name} {master}")
            continue
        base_master, base_place = base[name]
        if physical(master) and physical(base_master):
            if place != base_place:
                fill["moved"] += 1
            continue
        if master != base_master:
            changes["resized"].append(f"{name} {base_master} -> {master}")
        if place != base_place:
            changes["moved"].append(f"{name} {base_place} -> {place}")
    for name, (master, _place) in base.items():
        if name not in eco:
            if physical(master):
                fill["removed"] += 1
            else:
                changes["removed"].append(f"{name} {master}")

    # Summary first, then every changed cell
    limits = {"added": args.max_added, "moved": args.max_moved}
    status = 0
    lines = [f"base {args.base}: {len(base)} cells", f"eco  {args.eco}: {len(eco)} cells", ""]
    for kind, names in changes.items():
        verdict = ""
        if kind in limits:
            verdict = "  limit %d  %s" % (limits[kind], "PASS" if len(names) <= limits[kind] else "FAIL")
            if len(names) > limits[kind]:
                status = 1
        lines.append(f"cells {kind:<8} {len(names):6d}{verdict}")
    lines.append("fill cells added %d, removed %d, moved %d (not counted above)"
                 % (fill["added"], fill["removed"], fill["moved"]))
    for kind, names in changes.items():
        lines.append("")
        lines.append(f"{kind}:")
        lines.extend("  " + entry for entry in sorted(names))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    return status


if __name__ == "__main__":
    sys.exit(main())
