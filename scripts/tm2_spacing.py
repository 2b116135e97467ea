#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tm2_spacing.py : TopMetal2 space beside wide lines (TM2.bR)
# -----------------------------------------------------------------------------
"""Holds a GDS to the kit's recommended TopMetal2 rule TM2.bR: 5 um of space
beside a line wider than 5 um where the two run side by side for more than
50 um. Sign-off's DRC leaves recommended rules out, and the kit's deck, as
KLayout runs it, reports no pair of this rule on release 1.2's top, so the
rule is stated here directly. A pair counts when the material behind either
of its edges is wider than 5 um at the middle of their common run."""
import argparse
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"tm2-spacing: FAIL, {args.gds} not read ({error})")
        sys.exit(1)
    top = layout.cell(args.topcell)
    layer = layout.find_layer(*TOPMETAL2)
    if top is None or layer is None:
        print(f"tm2-spacing: FAIL, no cell {args.topcell} or no TopMetal2 in {args.gds}")
        sys.exit(1)
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print("tm2-spacing: FAIL, TopMetal2 is empty")
        sys.exit(1)

    dbu = layout.dbu
    space = int(round(SPACE_UM / dbu))
    probe = int(round(WIDE_UM / dbu)) + 1
    run = int(round(RUN_UM / dbu)) + 1
    pairs = metal.space_check(space, False, db.Region.Euclidian, None, run, None)

    def wide_behind(edge, other):
        # Middle of the common run, stepped 5 um into the material
        dx, dy = edge.dx(), edge.dy()
        length = (dx * dx + dy * dy) ** 0.5
        mid = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
        mid_other = db.Point((other.p1.x + other.p2.x) // 2, (other.p1.y + other.p2.y) // 2)
        # Inward is away from the other edge
        nx, ny = -dy / length, dx / length
        if (mid_other.x - mid.x) * nx + (mid_other.y - mid.y) * ny > 0:
            nx, ny = -nx, -ny
        point = db.Point(int(mid.x + nx * probe), int(mid.y + ny * probe))
        box = db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)
        return not (metal & db.Region(box)).is_empty()

    found = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if wide_behind(first, second) or wide_behind(second, first):
            box = pair.bbox()
            found.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu,
                          pair.distance() * dbu))
    found.sort()
    for x, y, distance in found[:args.show]:
        print(f"  TM2.bR at ({x:.2f}, {y:.2f}): {distance:.2f} um apart")
    summary = (f"{pairs.count()} TopMetal2 pairs closer than {SPACE_UM} um over more than {RUN_UM} um, "
               f"{len(found)} beside a line wider than {WIDE_UM} um")
    if found:
        print(f"tm2-spacing: FAIL, {summary}")
        sys.exit(1)
    print(f"tm2-spacing: PASS, {summary}")


if __name__ == "__main__":
    main()
