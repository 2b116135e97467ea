#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# physical_checks.py : lane utilization, top channels, hold-buffer share
# -----------------------------------------------------------------------------
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

UTILIZATION_TARGET    = 52.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT         = 40.0
HOLD_LIMIT            = 8.0

LANE_MASTER  = "uic_lane"
LANES        = 4
HOLD_NAME    = re.compile(r"hold\d+$")
DELAY_MASTER = re.compile(r"sg13g2_dlygate")
SPARE_PREFIX = "spare_"
FILL_TYPES   = ("CORE_SPACER",)
FILL_NAMES   = re.compile(r"sg13g2_(fill|decap)_")
TAP_TYPES    = ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")
BLOCK_TYPES  = ("BLOCK", "BLOCK_BLACKBOX", "BLOCK_SOFT")
READ_TIMEOUT = 1800
EXIT_FAIL    = 1
EXIT_UNREAD  = 2


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Database dump, run inside openroad -python
# -----------------------------------------------------------------------------
def dump(database, target):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    def box(rect):
        return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]

    masters, blocks = {}, []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        entry = masters.setdefault(name, {"type": str(master.getType()), "width": master.getWidth(),
                                          "height": master.getHeight(), "count": 0,
                                          "hold_named": 0, "hold_delay": 0, "delay_other": 0,
                                          "spare": 0})
        entry["count"] += 1
        if inst.getName().startswith(SPARE_PREFIX):
            entry["spare"] += 1

        # Hold buffers carry the resizer's hold<N> name. Delay cells that the
        # resizer added under another name are counted with them.
        leaf = inst.getName().split("/")[-1]
        if HOLD_NAME.match(leaf):
            entry["hold_named"] += 1
        elif DELAY_MASTER.match(name) and str(inst.getSourceType()) == "TIMING":
            entry["hold_delay"] += 1
        elif DELAY_MASTER.match(name):
            entry["delay_other"] += 1

        if master.isBlock():
            blocks.append({"name": inst.getName(), "master": name, "box": box(inst.getBBox()),
                           "status": str(inst.getPlacementStatus()), "orient": str(inst.getOrient())})

    figures = {"database": database, "design": block.getName(), "dbu": block.getDbUnitsPerMicron(),
               "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
               "masters": masters, "blocks": blocks, "complete": True}
    Path(target).write_text(json.dumps(figures, indent=1) + "\n")


def read_database(database, target, openroad):
    if not Path(database).is_file():
        raise Unreadable(f"{database} does not exist")
    target.unlink(missing_ok=True)
    command = [openroad, "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(Path(__file__).resolve()), "--dump", database, str(target)]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=READ_TIMEOUT)
    except FileNotFoundError:
        raise Unreadable(f"{openroad} not found")
    except subprocess.TimeoutExpired:
        raise Unreadable(f"reading {database} took over {READ_TIMEOUT} s")
    if run.returncode != 0 or not target.is_file():
        tail = "\n".join((run.stdout + run.stderr).strip().splitlines()[-5:])
        raise Unreadable(f"openroad could not read {database} (exit {run.returncode})\n{tail}")
    figures = json.loads(target.read_text())
    if not figures.get("complete"):
        raise Unreadable(f"the dump of {database} is incomplete")
    return figures


# -----------------------------------------------------------------------------
# Cell areas
# -----------------------------------------------------------------------------
def cell_areas(figures):
    scale = figures["dbu"] ** 2
    areas = {"standard": 0.0, "block": 0.0, "fill": 0.0, "tap": 0.0, "antenna": 0.0, "hold": 0.0, "spare": 0.0}
    counts = {key: 0 for key in areas}
    counts.update(hold_named=0, hold_delay=0, delay_other=0)
    for name, master in figures["masters"].items():
        area = master["width"] * master["height"] / scale
        kind = master["type"]
        if kind in FILL_TYPES or FILL_NAMES.match(name):
            group = "fill"
        elif kind in TAP_TYPES:
            group = "tap"
        elif kind in BLOCK_TYPES:
            group = "block"
        elif kind.startswith("CORE"):
            group = "standard"
        else:
            raise Unreadable(f"{figures['database']}: master {name} of type {kind} fits no group")
        areas[group] += master["count"] * area
        counts[group] += master["count"]
        if kind == "CORE_ANTENNACELL":
            areas["antenna"] += master["count"] * area
            counts["antenna"] += master["count"]
        if group == "standard":
            areas["spare"] += master.get("spare", 0) * area
            counts["spare"] += master.get("spare", 0)
            hold = master["hold_named"] + master["hold_delay"]
            areas["hold"] += hold * area
            counts["hold"] += hold
            counts["hold_named"] += master["hold_named"]
            counts["hold_delay"] += master["hold_delay"]
            counts["delay_other"] += master["delay_other"]
    return areas, counts


def size(box, dbu):
    return (box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu


def verdict(passed):
    return "PASS" if passed else "FAIL"


def title(text):
    print("-" * 78)
    print(text)
    print("-" * 78)


# -----------------------------------------------------------------------------
# Lane utilization and outline
# -----------------------------------------------------------------------------
def check_utilization(lane, results):
    title(f"Lane utilization ({lane['database']})")
    if lane["design"] != LANE_MASTER:
        raise Unreadable(f"{lane['database']} holds {lane['design']}, not {LANE_MASTER}")
    dbu = lane["dbu"]
    areas, counts = cell_areas(lane)
    die_width, die_height = size(lane["die"], dbu)
    core_width, core_height = size(lane["core"], dbu)
    core_area = core_width * core_height
    if core_area <= 0:
        raise Unreadable(f"{lane['database']} has an empty core")

    used = areas["standard"] + areas["block"]
    percent = 100 * used / core_area
    passed = abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE

    # The lane's height is fixed by its rows, so the outline for the target is
    # found by width, with the same margins around the core.
    target_core_width = used / (UTILIZATION_TARGET / 100) / core_height
    target_die_width = target_core_width + (die_width - core_width)
    target_die_area = target_die_width * die_height

    print(f"die                  {die_width:9.2f} x {die_height:7.2f} um  {die_width * die_height:12.1f} um2")
    print(f"core                 {core_width:9.2f} x {core_height:7.2f} um  {core_area:12.1f} um2")
    print(f"standard cells       {counts['standard']:9d} cells          {areas['standard']:12.1f} um2"
          f"  ({counts['antenna']} antenna diodes counted)")
    print(f"  of them spares     {counts['spare']:9d} cells          {areas['spare']:12.1f} um2")
    print(f"  without spares     {counts['standard'] - counts['spare']:9d} cells          "
          f"{areas['standard'] - areas['spare']:12.1f} um2")
    print(f"macros               {counts['block']:9d}                {areas['block']:12.1f} um2")
    print(f"excluded             {counts['fill']:9d} fill and decap, {counts['tap']} tap cells")
    print(f"die area at {UTILIZATION_TARGET:.0f}%      {target_die_width:9.2f} x {die_height:7.2f} um"
          f"  {target_die_area:12.1f} um2")
    print(f"utilization          {percent:9.2f}%  target {UTILIZATION_TARGET:.2f} +/- "
          f"{UTILIZATION_TOLERANCE:.2f}  {verdict(passed)}")
    results.append(("lane utilization", f"{percent:.2f}%", passed))
    return {"die_um": [die_width, die_height], "die_um2": die_width * die_height,
            "core_um": [core_width, core_height], "core_um2": core_area,
            "standard_um2": areas["standard"], "spare_um2": areas["spare"], "spare_cells": counts["spare"],
            "standard_cells": counts["standard"], "macro_um2": areas["block"],
            "utilization_percent": percent, "die_um2_at_target": target_die_area,
            "die_width_at_target": target_die_width, "pass": passed}


# -----------------------------------------------------------------------------
# Channels at the top
# -----------------------------------------------------------------------------
def check_channels(top, floorplan, results):
    title(f"Top channels ({top['database']})")
    if top["design"] != "uic_top":
        raise Unreadable(f"{top['database']} holds {top['design']}, not uic_top")
    dbu = top["dbu"]
    lanes = sorted((b for b in top["blocks"] if b["master"] == LANE_MASTER), key=lambda b: -b["box"][1])
    if len(lanes) != LANES:
        raise Unreadable(f"{top['database']} has {len(lanes)} instances of {LANE_MASTER}, expected {LANES}")
    for lane in lanes:
        x0, y0, x1, y1 = (v / dbu for v in lane["box"])
        print(f"{lane['name']:<20} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um  {lane['orient']} {lane['status']}")

    # The logic region is a floorplan figure with no object in the database,
    # so its west edge is read from the floorplan and the core is compared.
    plan = json.loads(Path(floorplan).read_text())
    core = top["core"]
    if any(abs(round(value * dbu) - edge) > 1 for value, edge in zip(plan["core"], core)):
        raise Unreadable(f"core of {floorplan} {plan['core']} differs from the database's "
                         f"{[v / dbu for v in core]}")
    logic_west = round(plan["logic_region"][0] * dbu)

    limit = round(CHANNEL_LIMIT * dbu)
    channels = []
    for lane in lanes:
        channels.append((f"west of {lane['name']}", lane["box"][0] - core[0]))
    for upper, lower in zip(lanes, lanes[1:]):
        channels.append((f"{upper['name']} to {lower['name']}", upper["box"][1] - lower["box"][3]))
    channels.append(("lanes to logic region", logic_west - max(lane["box"][2] for lane in lanes)))

    figures = {}
    for name, width in channels:
        passed = 0 < width <= limit
        print(f"channel {name:<26} {width / dbu:8.2f} um  limit {CHANNEL_LIMIT:.2f}  {verdict(passed)}")
        results.append((f"channel {name}", f"{width / dbu:.2f} um", passed))
        figures[name] = width / dbu
    return figures


# -----------------------------------------------------------------------------
# Hold-buffer share
# -----------------------------------------------------------------------------
def check_hold(figures, level, results):
    title(f"Hold buffers, {level} ({figures['database']})")
    areas, counts = cell_areas(figures)
    if areas["standard"] <= 0:
        raise Unreadable(f"{figures['database']} has no standard cells")
    # The spares are left out of the cell area, so the share is the larger one
    design = areas["standard"] - areas["spare"]
    share = 100 * areas["hold"] / design
    passed = share < HOLD_LIMIT
    print(f"hold buffers         {counts['hold']:9d} cells  {areas['hold']:12.1f} um2"
          f"  ({counts['hold_named']} named hold<N>, {counts['hold_delay']} other resizer delay cells)")
    print(f"standard cells       {counts['standard']:9d} cells  {areas['standard']:12.1f} um2"
          f"  (fill and decap excluded)")
    print(f"  without spares     {counts['standard'] - counts['spare']:9d} cells  {design:12.1f} um2"
          f"  ({counts['spare']} spare cells, {areas['spare']:.1f} um2)")
    if counts["delay_other"]:
        print(f"delay cells          {counts['delay_other']:9d} cells from the netlist, not counted")
    print(f"hold share           {share:9.2f}%  limit below {HOLD_LIMIT:.2f}%  {verdict(passed)}")
    results.append((f"hold share {level}", f"{share:.2f}%", passed))
    return {"hold_cells": counts["hold"], "hold_um2": areas["hold"], "standard_um2": areas["standard"],
            "standard_cells": counts["standard"], "spare_cells": counts["spare"], "spare_um2": areas["spare"],
            "share_percent": share, "share_with_spares_percent": 100 * areas["hold"] / areas["standard"],
            "pass": passed}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", help="the lane's final database")
    parser.add_argument("--top", help="the top's final database")
    parser.add_argument("--floorplan", help="floorplan.json of top_floorplan.py")
    parser.add_argument("--checks", default="utilization,channels,hold",
                        help="comma-separated subset of utilization, channels, hold")
    parser.add_argument("--out", default="build/physical")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    checks = args.checks.split(",")
    unknown = set(checks) - {"utilization", "channels", "hold"}
    if unknown:
        parser.error(f"unknown checks {sorted(unknown)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Every exception ends as an error (exit 2), since Python's own exit status
    # for a crash would read as a failed check.
    results, figures, errors = [], {}, []
    try:
        needs_lane = "utilization" in checks or "hold" in checks
        needs_top = "channels" in checks or "hold" in checks
        if needs_lane and not args.lane:
            raise Unreadable("--lane is needed for the checks asked for")
        if needs_top and not args.top:
            raise Unreadable("--top is needed for the checks asked for")
        if "channels" in checks and not args.floorplan:
            raise Unreadable("--floorplan is needed for the channel check")
        lane = read_database(args.lane, out / "uic_lane.dump.json", args.openroad) if needs_lane else None
        top = read_database(args.top, out / "uic_top.dump.json", args.openroad) if needs_top else None

        if "utilization" in checks:
            figures["lane"] = check_utilization(lane, results)
        if "channels" in checks:
            if not Path(args.floorplan).is_file():
                raise Unreadable(f"{args.floorplan} does not exist")
            figures["channels"] = check_channels(top, args.floorplan, results)
        if "hold" in checks:
            figures["hold"] = {"uic_lane": check_hold(lane, "uic_lane", results),
                               "uic_top": check_hold(top, "uic_top", results)}
    except Exception as error:
        errors.append(str(error) if isinstance(error, Unreadable) else f"{type(error).__name__}: {error}")

    title("Summary")
    for name, value, passed in results:
        print(f"{name:<34} {value:>12}  {verdict(passed)}")
    for error in errors:
        print(f"ERROR: {error}")
    failed = [name for name, _, passed in results if not passed]
    status = "ERROR" if errors else ("FAIL" if failed else "PASS")
    print(f"physical_checks: {status} ({', '.join(checks)})")

    figures.update(status=status, checks=checks, errors=errors,
                   databases={"lane": args.lane, "top": args.top, "floorplan": args.floorplan})
    (out / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    if errors:
        return EXIT_UNREAD
    return EXIT_FAIL if failed else 0


if __name__ == "__main__":
    sys.exit(main())
