#!/usr/bin/env python3
"""Hold the block's GDS to the chip's TopMetal2 rules: the layer stays empty, and wide lines keep their spacing."""

import argparse
import sys

import klayout.db as db

# TopMetal2 in the kit's layer map: drawing, pin, fill and the rest of layer 134
TOPMETAL2 = 134
TEXT_DATATYPE = 25
# The kit's TM2.bR: lines wider than 5 um that run side by side for over
# 50 um must stand 5 um apart.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def topmetal2_region(layout, top):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2 and info.datatype != TEXT_DATATYPE:
            region.insert(db.RecursiveShapeIterator(layout, top, index))
    return region.merged()


def wide_line_spacing(region, dbu):
    """Places where a line wider than WIDE_UM comes nearer than SPACE_UM to another for over RUN_UM."""
    half = round(WIDE_UM / 2 / dbu)
    wide = region.sized(-half).sized(half) & region
    return wide.separation_check(region - wide, round(SPACE_UM / dbu), False, db.Metrics.Projection,
                                 None, round(RUN_UM / dbu), None) + \
        wide.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None, round(RUN_UM / dbu), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_topmetal2: no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    region = topmetal2_region(layout, top)
    failures = []
    if not region.is_empty():
        box = region.bbox()
        failures.append(f"{region.count()} TopMetal2 shapes, {region.area() * dbu * dbu:.1f} um2, within "
                        f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    markers = wide_line_spacing(region, dbu)
    for pair in list(markers.each())[:20]:
        first = pair.first.bbox()
        failures.append(f"TM2.bR: wide line at ({first.left * dbu:.2f}, {first.bottom * dbu:.2f}) is "
                        f"{pair.distance() * dbu:.2f} um from its neighbour")

    wide_count = (region.sized(-round(WIDE_UM / 2 / dbu)).sized(round(WIDE_UM / 2 / dbu)) & region).count()
    print(f"TopMetal2: {region.count()} shapes, {wide_count} wider than {WIDE_UM:.0f} um, "
          f"{markers.count()} closer than {SPACE_UM:.0f} um over {RUN_UM:.0f} um")
    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(f"check_topmetal2: {len(failures)} failures")
    print("check_topmetal2: PASS")


if __name__ == "__main__":
    main()
