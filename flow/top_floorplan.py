#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# top_floorplan.py : top outline, lane stack, SRAM column, pins, taps
# -----------------------------------------------------------------------------
import argparse
import json
import math
import os
import re
from pathlib import Path

# -----------------------------------------------------------------------------
# Kit grid
# -----------------------------------------------------------------------------
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42
TRACK_X = 0.48
GRID = 0.005

LANE = "uic_lane"
LANES = 4
KIT_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{}.lef"

# SRAM column, north to south: power bank 0, twiddle table, FFT banks 0 and
# 1, power bank 1. The butterfly writes either FFT bank from one data path,
# so the two banks sit side by side; apart, that shared write data ran
# 0.62 ns short at the slow corner.
COLUMN = ("RM_IHPSG13_1P_1024x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_1024x32_c2_bm_bist")

# A trunk keeps this much TopMetal1 space to each side of its lane slot
SLOT_CLEARANCE = 5.0

# The SRAMs' pins lie on their south edge in R0. R270 turns that edge to the
# west, towards the logic.
SRAM_ORIENTATION = "R270"

NORTH_GROUPS = ("scan_in", "scan_out", "scan_clk_out", "scan_en", "test_mode",
                "tck", "tms", "tdi", "trst_n", "tdo",
                "ring_clk", "ring_rst_n", "ring_rx_valid", "ring_rx_data",
                "ring_tx_valid", "ring_tx_data")


def snap(value, step, rounding=math.floor, origin=0.0):
    return round(origin + rounding((value - origin) / step + 1e-9) * step, 3)


def lef_macros(paths):
    """Size and pin rectangles of every macro in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(os.path.expandvars(path)).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            width, height = re.search(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M).groups()
            pins = {}
            for pin, pin_body in re.findall(r"^\s+PIN\s+(\S+)\s*$(.*?)^\s+END\s+\1\s*$", body, re.M | re.S):
                layer, rect = None, []
                for line in pin_body.splitlines():
                    found = re.match(r"\s+LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if found:
                        rect.append((layer, *map(float, found.groups())))
                pins[pin] = rect
            macros[name] = {"size": (float(width), float(height)), "pins": pins}
    return macros


def netlist_query(path, top):
    """Leaf instances (master, path) under the top module, and its ports."""
    text = Path(path).read_text()
    modules = {name.lstrip("\\"): body for name, body in
               re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S)}
    if top not in modules:
        raise SystemExit(f"no module {top} in {path}")

    def leaves(module, prefix):
        found = []
        for master, name in re.findall(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", modules[module], re.M):
            master = master.lstrip("\\")
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            name = prefix + name.lstrip("\\")
            found += leaves(master, name + "/") if master in modules else [(master, name)]
        return found

    ports = []
    for direction, msb, name in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):0\]\s*)?(\w+)\s*;", modules[top], re.M):
        ports.append((name, direction, int(msb) + 1 if msb else 1))
    return leaves(top, ""), ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width - 1, -1, -1)]


def spread(names, low, high, step):
    pitch = snap((high - low) / len(names), step)
    if pitch < step:
        raise SystemExit(f"{len(names)} pins do not fit between {low} and {high}")
    first = snap(low + (high - low - pitch * (len(names) - 1)) / 2, step, math.ceil)
    return [(name, round(first + i * pitch, 3)) for i, name in enumerate(names)]


def odb_name(name):
    """Brackets inside an escaped Verilog name stay escaped in the database."""
    return "/".join(part.replace("[", "\\[").replace("]", "\\]") for part in name.split("/"))


def lane_index(name):
    found = re.search(r"lane_?(\d)\W*$|lane\[(\d)\]", name)
    return int(next(group for group in found.groups() if group)) if found else None


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
def west_groups(ports):
    """North to south: bits 23 to 12, the middle group, bits 11 to 0."""
    width = dict((name, size) for name, _, size in ports)["adc_data_0"]
    data = {}
    for bit in range(width):
        data[bit] = [f"adc_data_{k}[{bit}]" for k in range(LANES)] \
                    + [f"cln_data_{k}[{bit}]" for k in range(LANES)]
    middle = [f"adc_valid_{k}" for k in range(LANES)] + [f"cln_valid_{k}" for k in range(LANES)] \
        + ["clk", "rst_n"] + bits("fb_data", 16) + ["fb_valid", "fb_ready"]
    north = [pin for bit in range(width - 1, width // 2 - 1, -1) for pin in data[bit]]
    south = [pin for bit in range(width // 2 - 1, -1, -1) for pin in data[bit]]
    return north, middle, south


def north_order(ports):
    order = []
    for prefix in NORTH_GROUPS:
        for name, _, width in ports:
            if name == prefix:
                order += list(reversed(bits(name, width)))
    return order


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out")
    parser.add_argument("--lane-lef")
    parser.add_argument("--print-extent", action="store_true",
                        help="print the die width east of the lanes, for the lane's slots, and stop")
    parser.add_argument("--lane-plan", help="the lane flow's floorplan.json, for its supply slots")
    parser.add_argument("--top", default="uic_top")
    parser.add_argument("--utilization", type=float, default=50.0,
                        help="the top's own cells over its logic region, percent")
    parser.add_argument("--growth", type=float, default=0.25,
                        help="area added by scan, tree and repair, over the synthesized cells")
    parser.add_argument("--channel", type=float, default=40.0)
    parser.add_argument("--margin-x", type=float, default=9.6)
    parser.add_argument("--margin-y", type=float, default=7.56)
    parser.add_argument("--sram-gap", type=float, default=60.0)
    parser.add_argument("--middle-pitch", type=float, default=1.26)
    parser.add_argument("--north-pitch", type=float, default=10.08)
    parser.add_argument("--north-first", type=float, default=2431.2,
                        help="x of the first north pin, where the chip's ring and test wiring expects it")
    parser.add_argument("--taps-per-rail", type=int, default=5)
    parser.add_argument("--tap-size", type=float, default=20.0)
    parser.add_argument("--trunk-width", type=float, default=30.0)
    args = parser.parse_args()

    # instances, ports and synthesized area
    lefs = [KIT_LEF] + [SRAM_LEF.format(m) for m in sorted(set(COLUMN))]
    macros = lef_macros(lefs + ([args.lane_lef] if args.lane_lef else []))
    instances, ports = netlist_query(args.netlist, args.top)
    lanes = sorted((name for master, name in instances if master == LANE), key=lane_index)
    if [lane_index(name) for name in lanes] != list(range(LANES)):
        raise SystemExit(f"expected lanes 0 to {LANES - 1}, found {lanes}")
    srams = {master: sorted(name for m, name in instances if m == master) for master in set(COLUMN)}
    for master in srams:
        if len(srams[master]) != COLUMN.count(master):
            raise SystemExit(f"expected {COLUMN.count(master)} {master}, found {srams[master]}")
    cells = [master for master, _ in instances if master.startswith("sg13g2_")]
    kept = [master for master in cells if not master.startswith("sg13g2_buf_")]
    cell_area = sum(macros[m]["size"][0] * macros[m]["size"][1] for m in kept)

    # lane stack, lane 0 at the north
    plan = json.loads(Path(args.lane_plan).read_text()) if args.lane_plan else None
    if LANE in macros:
        lane_width, lane_height = macros[LANE]["size"]
    elif plan:
        lane_width, lane_height = plan["die"][2], plan["die"][3]
    else:
        raise SystemExit("the lane's outline needs --lane-lef or --lane-plan")
    lane_x = plan["taps"]["lane_x"] if plan else args.channel
    lane_y0 = snap(args.channel, TRACK_Y, math.ceil)
    lane_pitch = snap(lane_height + args.channel, TRACK_Y, math.floor)
    lane_y = [round(lane_y0 + (LANES - 1 - k) * lane_pitch, 3) for k in range(LANES)]
    rows = math.ceil((lane_y[0] + lane_height + args.channel - 2 * args.margin_y) / ROW_HEIGHT)
    core_height = round(rows * ROW_HEIGHT, 3)
    die_height = round(core_height + 2 * args.margin_y, 3)

    # SRAM column at the east edge, pins facing west
    column = [(master, macros[master]["size"][1], macros[master]["size"][0]) for master in COLUMN]
    column_width = max(width for _, width, _ in column)
    gap = (core_height - sum(height for _, _, height in column)) / (len(column) - 1)
    if gap < args.sram_gap:
        raise SystemExit(f"SRAM column leaves {gap:.1f} um between SRAMs, below {args.sram_gap}")

    # die width from the lane, the logic region and the column
    logic_area = cell_area * (1 + args.growth) / (args.utilization / 100)
    logic_width = logic_area / core_height
    extent = 2 * args.channel + logic_width + column_width + args.margin_x
    if args.print_extent:
        print(f"{extent:.1f}")
        return
    need = lane_x + lane_width + extent
    die_width = plan["taps"]["die_width"] if plan else snap(need, 10.0, math.ceil)
    if die_width < need:
        raise SystemExit(f"the lanes' slots assume a die {die_width} um wide, the top needs {need:.1f}: "
                         f"floorplan the lane again for a die width of {snap(need, 10.0, math.ceil)}")
    core = (args.margin_x, args.margin_y,
            snap(die_width - args.margin_x, SITE_WIDTH, origin=args.margin_x), args.margin_y + core_height)
    die = (0.0, 0.0, die_width, die_height)

    placements = []
    for k, name in enumerate(lanes):
        placements.append({"instance": name, "master": LANE, "x": lane_x, "y": lane_y[k], "orientation": "R0",
                           "width": lane_width, "height": lane_height})
    used = {master: 0 for master in srams}
    y = core[3]
    for master, width, height in column:
        y -= height
        name = srams[master][used[master]]
        used[master] += 1
        x = snap(core[2] - width, SITE_WIDTH, origin=core[0])
        bottom = snap(y, ROW_HEIGHT, origin=core[1])
        placements.append({"instance": name, "master": master, "x": x, "y": bottom,
                           "orientation": SRAM_ORIENTATION, "width": width, "height": height})
        y -= gap

    # west pins, the middle group in the channel between lanes 1 and 2
    north, middle, south = west_groups(ports)
    channel_centre = (lane_y[2] + lane_height + lane_y[1]) / 2
    half = args.middle_pitch * (len(middle) - 1) / 2
    middle_pins = spread(list(reversed(middle)), channel_centre - half - args.middle_pitch / 2,
                         channel_centre + half + args.middle_pitch / 2, TRACK_Y)
    north_pins = spread(list(reversed(north)), lane_y[1], lane_y[0] + lane_height, TRACK_Y)
    south_pins = spread(list(reversed(south)), lane_y[3], lane_y[2] + lane_height, TRACK_Y)
    west = south_pins + middle_pins + north_pins

    # north pins, from the chip's wiring of the ring and test ports
    logic = (lane_x + lane_width + args.channel, core[2] - column_width - args.channel)
    names = north_order(ports)
    first = snap(args.north_first, TRACK_X)
    north_edge = [(name, round(first + i * args.north_pitch, 3)) for i, name in enumerate(names)]

    placed = {name for name, _ in west + north_edge}
    missing = {bit for name, _, width in ports for bit in bits(name, width)} - placed
    if missing:
        raise SystemExit(f"ports without a place: {sorted(missing)}")

    # taps, evenly spread and alternating, with trunks through the lanes' slots
    count = 2 * args.taps_per_rail
    taps = [{"net": "VDD" if i % 2 == 0 else "VSS", "x": round((i + 0.5) * die_width / count, 3)}
            for i in range(count)]
    # A trunk with its clearance lies wholly in a lane slot or wholly east of
    # the channel beside the lanes. A lane edge inside the band would cut the
    # trunk's TopMetal1, and the channel holds a pair of straps of its own.
    slots = [(round(lane_x + slot["x"] - slot["width"] / 2, 3), round(lane_x + slot["x"] + slot["width"] / 2, 3))
             for slot in plan["slots"]] if plan else []
    half = args.trunk_width / 2 + SLOT_CLEARANCE
    conflicts = []
    for tap in taps:
        low, high = round(tap["x"] - half, 3), round(tap["x"] + half, 3)
        in_slot = any(lane_x <= left <= low and high <= right <= lane_x + lane_width for left, right in slots)
        if not in_slot and low < lane_x + lane_width + args.channel:
            conflicts.append(tap["x"])
            print(f"trunk at x = {tap['x']} um ({low} to {high} um with clearance) meets a lane "
                  f"from {lane_x} to {round(lane_x + lane_width, 3)} um outside its slots, or its channel")
    if conflicts:
        raise SystemExit(f"{len(conflicts)} trunk(s) meet the lanes")
    sources = {"VDD": [], "VSS": []}
    for tap in taps:
        for y_tap in (args.tap_size / 2, die_height - args.tap_size / 2):
            sources[tap["net"]].append(["TopMetal2", tap["x"], round(y_tap, 3)])

    summary = {
        "design": args.top,
        "die": die,
        "core": core,
        "macros": placements,
        "pins": [{"name": n, "side": "west", "x": 0.0, "y": y, "layer": "Metal3"} for n, y in west]
                + [{"name": n, "side": "north", "x": x, "y": die_height, "layer": "Metal2"} for n, x in north_edge],
        "channels": {"west": round(lane_x - core[0], 3), "between_lanes": round(lane_pitch - lane_height, 3),
                     "south": lane_y[3], "north": round(die_height - lane_y[0] - lane_height, 3),
                     "lane_to_logic": args.channel, "sram_gap": round(gap, 3)},
        "logic_region": [logic[0], core[1], logic[1], core[3]],
        "taps": {"per_rail": args.taps_per_rail, "size": args.tap_size, "trunk_width": args.trunk_width,
                 "positions": taps},
        "routing": {"signal": ["Metal2", "TopMetal1"], "supply": ["Metal1", "Metal4", "Metal5",
                                                                   "TopMetal1", "TopMetal2"]},
        "area": {"cells_synth": len(cells), "cells_kept": len(kept), "cell_um2": round(cell_area, 1),
                 "logic_um2": round((logic[1] - logic[0]) * core_height, 1),
                 "utilization_logic": round(100 * cell_area * (1 + args.growth)
                                            / ((logic[1] - logic[0]) * core_height), 1)},
        "sources": sources,
    }

    if not args.out:
        raise SystemExit("--out is needed to write the floorplan")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")

    # ORFS outline
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")

    # pins
    source = os.path.relpath(args.netlist)
    lines = [f"# generated by flow/top_floorplan.py from {source}"]
    for name, y in west:
        lines.append(f"place_pin -pin_name {{{name}}} -layer Metal3 -location {{0.000 {y:.3f}}} "
                     f"-pin_size {{0.80 0.30}} -force_to_die_boundary")
    for name, x in north_edge:
        lines.append(f"place_pin -pin_name {{{name}}} -layer Metal2 -location {{{x:.3f} {die_height:.3f}}} "
                     f"-pin_size {{0.30 0.80}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    # lanes and SRAMs
    lines = [f"# generated by flow/top_floorplan.py from {source}"]
    for macro in placements:
        lines.append(f"place_inst -name {{{odb_name(macro['instance'])}}} -location {{{macro['x']:.3f} {macro['y']:.3f}}} "
                     f"-orientation {macro['orientation']} -status FIRM")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    # supply taps and trunks for the grid
    lines = [f"# generated by flow/top_floorplan.py from {source}",
             f"set top_tap_size    {args.tap_size}",
             f"set top_trunk_width {args.trunk_width}",
             f"set top_tap_pitch   {round(die_width / count, 3)}",
             "set top_taps {"]
    lines += [f"  {tap['net']} {tap['x']:.3f}" for tap in taps]
    lines += ["}"]
    (out / "power.tcl").write_text("\n".join(lines) + "\n")

    # feed points for sign-off
    lines = ["[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [" + ", ".join(f'["{l}", {x}, {y}]' for l, x, y in points) + "]")
    (out / "power_sources.toml").write_text("\n".join(lines) + "\n")

    print(f"{args.top}: {len(cells)} cells ({len(kept)} without buffers), {cell_area:.0f} um2; "
          f"die {die_width:.2f} x {die_height:.2f} um, logic region {logic[1] - logic[0]:.1f} um wide "
          f"at {summary['area']['utilization_logic']}%, SRAM gap {gap:.1f} um")


if __name__ == "__main__":
    main()
