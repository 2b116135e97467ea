#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lane_floorplan.py : lane outline, macro, pins and supply slots
# -----------------------------------------------------------------------------
import argparse
import json
import math
import re
from pathlib import Path

# -----------------------------------------------------------------------------
# Kit grid
# -----------------------------------------------------------------------------
SITE_WIDTH   = 0.48
ROW_HEIGHT   = 3.78
PIN_PITCH    = 0.42
GRID         = 0.005

SAMPLE_PORTS = ("adc_data", "adc_valid", "cln_data", "cln_valid")
EAST_GROUPS  = ("scan_out", "scan_in", "scan_en", "test_mode", "bist_", "rst_n",
                "clk", "ctl_", "cap_")


def snap(value, step, rounding=math.floor):
    return round(rounding(value / step + 1e-9) * step, 3)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_query(path, top):
    """Leaf instances (master, path) under the top module, and its ports."""
    text = Path(path).read_text()
    modules = {name: body for name, body in re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S)}
    if top not in modules:
        raise SystemExit(f"no module {top} in {path}")

    def leaves(module, prefix):
        found = []
        for master, name in re.findall(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(", modules[module], re.M):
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
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
def outline(args, cell_area, macro, core_width=None):
    rows = math.floor((args.height - 2 * args.margin_y) / ROW_HEIGHT)
    core_height = round(rows * ROW_HEIGHT, 3)
    if core_width is None:
        core_area = (cell_area * (1 + args.growth) + macro[0] * macro[1]) / (args.utilization / 100)
        core_width = snap(core_area / core_height, SITE_WIDTH, math.ceil)
    core = (args.margin_x, args.margin_y, args.margin_x + core_width, args.margin_y + core_height)
    die = (0.0, 0.0, round(core[2] + args.margin_x, 3), round(core[3] + args.margin_y, 3))
    return die, core


def utilization(args, cell_area, macro, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100 * (cell_area * (1 + args.growth) + macro[0] * macro[1]) / core_area


def supply_slots(args, die, die_width):
    """TopMetal1 slots under the top's taps, in lane coordinates."""
    spacing = die_width / (2 * args.taps_per_rail)
    slots = []
    for index in range(2 * args.taps_per_rail):
        centre = (index + 0.5) * spacing - args.lane_x
        if args.slot_width / 2 <= centre <= die[2] - args.slot_width / 2:
            net = "VDD" if index % 2 == 0 else "VSS"
            slots.append((round(centre, 3), net))
    return slots


def trunk_conflicts(args, die, die_width, slots):
    """Trunks, with their clearance, neither inside a slot nor east of the channel beside the lane."""
    spacing = die_width / (2 * args.taps_per_rail)
    half = args.trunk_width / 2 + args.trunk_clearance
    lane_east = args.lane_x + die[2]
    conflicts = []
    for index in range(2 * args.taps_per_rail):
        centre = (index + 0.5) * spacing
        low, high = round(centre - half, 3), round(centre + half, 3)
        in_slot = any(round(args.lane_x + x - args.slot_width / 2, 3) <= low
                      and high <= round(args.lane_x + x + args.slot_width / 2, 3) for x, _ in slots)
        if not in_slot and low < lane_east + args.channel:
            conflicts.append((round(centre, 3), round(lane_east, 3)))
    return conflicts


def stripe_runs(args, core, slots):
    """Centre offsets from the core edge and counts of the TopMetal1 pairs between the slots."""
    pair = 2 * args.stripe_width + args.stripe_spacing
    edges = [core[0]]
    for centre, _ in slots:
        edges += [centre - args.slot_width / 2, centre + args.slot_width / 2]
    edges.append(core[2])
    runs = []
    for start, end in zip(edges[0::2], edges[1::2]):
        start, end = max(start, core[0]) + args.stripe_clearance, min(end, core[2]) - args.stripe_clearance
        if end - start < pair:
            continue
        count = int((end - start - pair) // args.stripe_pitch) + 1
        runs.append((snap(start + args.stripe_width / 2 - core[0], GRID), count))
    return runs


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
def west_order(ports):
    """North to south: bit 23 down to 12, the valid pair, bit 11 down to 0."""
    width = dict((name, size) for name, _, size in ports)["adc_data"]
    order = []
    for bit in range(width - 1, -1, -1):
        order += [f"adc_data[{bit}]", f"cln_data[{bit}]"]
        if bit == width // 2:
            order += ["adc_valid", "cln_valid"]
    return order


def east_order(ports):
    """South to north by interface, the clock among them."""
    order = []
    for prefix in EAST_GROUPS:
        for name, _, width in ports:
            if name.startswith(prefix) and not name.startswith(SAMPLE_PORTS) \
                    and (prefix != "clk" or name == "clk"):
                order += [bit for bit in bits(name, width) if bit not in order]
    return order


def spread(names, low, high):
    pitch = snap((high - low) / (len(names) + 1), PIN_PITCH)
    if pitch < PIN_PITCH:
        raise SystemExit(f"{len(names)} pins do not fit between {low} and {high}")
    first = snap(low + (high - low - pitch * (len(names) - 1)) / 2, PIN_PITCH, math.ceil)
    return [(name, round(first + i * pitch, 3)) for i, name in enumerate(names)]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="uic_lane")
    parser.add_argument("--macro", default="RM_IHPSG13_2P_1024x32_c2_bm_bist")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--growth", type=float, default=0.30)
    parser.add_argument("--growth-placed", type=float, default=0.13)
    parser.add_argument("--height", type=float, default=540.0)
    parser.add_argument("--margin-x", type=float, default=9.6)
    parser.add_argument("--margin-y", type=float, default=7.56)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--die-width", type=float, help="top die width; default lane plus --top-width")
    parser.add_argument("--top-width", type=float, default=1000.0)
    parser.add_argument("--lane-x", type=float, default=40.0)
    parser.add_argument("--taps-per-rail", type=int, default=5)
    parser.add_argument("--slot-width", type=float, default=40.0)
    parser.add_argument("--trunk-width", type=float, default=30.0)
    parser.add_argument("--trunk-clearance", type=float, default=5.0)
    parser.add_argument("--channel", type=float, default=40.0, help="channel east of the lane")
    parser.add_argument("--band", type=float, default=1.0, help="utilization band around the target, points")
    parser.add_argument("--lane-width", type=float, help="lane die width, in place of the target's")
    parser.add_argument("--stripe-width", type=float, default=4.0)
    parser.add_argument("--stripe-spacing", type=float, default=21.0)
    parser.add_argument("--stripe-pitch", type=float, default=50.0)
    parser.add_argument("--stripe-clearance", type=float, default=2.0)
    args = parser.parse_args()

    # synthesized area, without the buffers that the floorplan removes
    sizes = lef_sizes(args.lef)
    instances, ports = netlist_query(args.netlist, args.top)
    masters = [master for master, _ in instances]
    macros = [name.lstrip("\\") for master, name in instances if master == args.macro]
    if len(macros) != 1:
        raise SystemExit(f"expected one {args.macro} in {args.netlist}, found {len(macros)}")
    cells = [master for master in masters if master.startswith("sg13g2_")]
    kept = [master for master in cells if not master.startswith("sg13g2_buf_")]
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in kept)
    macro = sizes[args.macro]

    # The width nearest the target whose east edge meets no trunk. A trunk
    # must lie wholly in one of the lane's slots or wholly east of the 40 um
    # channel beside the lane, which holds a pair of supply straps.
    die, core = outline(args, cell_area, macro)
    nominal = core[2] - core[0]
    if args.lane_width:
        widths = [round(args.lane_width - 2 * args.margin_x, 3)]
    else:
        widths = [nominal]
        for step in range(1, 2000):
            widths += [round(nominal - step * SITE_WIDTH, 3), round(nominal + step * SITE_WIDTH, 3)]
    die_width = args.die_width or round(args.lane_x + die[2] + args.top_width, 3)
    for width in widths:
        die, core = outline(args, cell_area, macro, width)
        estimate = utilization(args, cell_area, macro, core)
        if abs(estimate - args.utilization) > args.band:
            if args.lane_width:
                raise SystemExit(f"a lane {die[2]} um wide is at {estimate:.2f}%, outside "
                                 f"{args.utilization} +/- {args.band}%")
            continue
        slots = supply_slots(args, die, die_width)
        conflicts = trunk_conflicts(args, die, die_width, slots)
        if not conflicts:
            break
        if args.lane_width:
            for centre, east in conflicts:
                print(f"trunk at x = {centre} um meets a lane {die[2]} um wide or its channel (east edge "
                      f"{east} um, {estimate:.2f}%)")
            raise SystemExit(f"a lane {die[2]} um wide meets {len(conflicts)} trunk(s)")
    else:
        raise SystemExit(f"no lane width within {args.utilization} +/- {args.band}% clears the trunks")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_x = round(core[2] - macro[0], 3)
    macro_y = round(core[3] - macro[1], 3)

    west = spread(list(reversed(west_order(ports))), core[1], core[3])
    east = spread(east_order(ports), core[1], macro_y - args.halo)
    missing = {bit for name, _, width in ports for bit in bits(name, width)} \
        - {name for name, _ in west + east}
    if missing:
        raise SystemExit(f"ports without a place: {sorted(missing)}")

    runs = stripe_runs(args, core, slots)

    plan = {
        "design": args.top,
        "die": die,
        "core": core,
        "macro": {"master": args.macro, "instance": macros[0], "x": macro_x, "y": macro_y,
                  "orientation": "R0", "halo": args.halo, "pins_face": "south"},
        "pins": [{"name": name, "side": "west", "x": die[0], "y": y, "layer": "Metal3"} for name, y in west]
                + [{"name": name, "side": "east", "x": die[2], "y": y, "layer": "Metal3"} for name, y in east],
        "slots": [{"x": x, "net": net, "width": args.slot_width} for x, net in slots],
        "taps": {"die_width": die_width, "lane_x": args.lane_x, "per_rail": args.taps_per_rail,
                 "trunk_width": args.trunk_width, "trunk_clearance": args.trunk_clearance},
        "stripes": {"layer": "TopMetal1", "width": args.stripe_width, "spacing": args.stripe_spacing,
                    "pitch": args.stripe_pitch, "runs": runs},
        "routing": {"signal": ["Metal2", "TopMetal1"], "supply": ["Metal1", "Metal5", "TopMetal1"]},
        "area": {"cells_synth": len(cells), "cells_kept": len(kept), "cell_um2": round(cell_area, 1),
                 "macro_um2": round(macro[0] * macro[1], 1), "core_um2": round(core_area, 1)},
        "utilization": {"target": args.utilization, "growth": args.growth,
                        "nominal_core_width": nominal, "estimate": round(estimate, 2),
                        "growth_placed": args.growth_placed,
                        "placed": round(100 * (cell_area * (1 + args.growth_placed) + macro[0] * macro[1])
                                        / core_area, 2)},
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    # ORFS outline
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")

    # Tcl data for the hooks
    top = round(die[3], 3)
    pins = "\n".join(f"  {{{p['name']}}} {p['side']:<4} {p['x']:9.3f} {p['y']:8.3f}" for p in plan["pins"])
    slot_boxes = " ".join(f"{{{x - args.slot_width / 2:.3f} 0 {x + args.slot_width / 2:.3f} {top:.3f}}}"
                          for x, _ in slots)
    run_list = " ".join(f"{{{offset:.3f} {count}}}" for offset, count in runs)
    (out / "floorplan.tcl").write_text(
        f"# generated by flow/lane_floorplan.py from {args.netlist}\n"
        f"set lane_die          {{{' '.join(f'{v:.3f}' for v in die)}}}\n"
        f"set lane_core         {{{' '.join(f'{v:.3f}' for v in core)}}}\n"
        f"set lane_macro        {{{args.macro} {macro_x:.3f} {macro_y:.3f} R0}}\n"
        f"set lane_halo         {args.halo}\n"
        f"set lane_slots        {{{slot_boxes}}}\n"
        f"set lane_stripe       {{{args.stripe_width} {args.stripe_spacing} {args.stripe_pitch}}}\n"
        f"set lane_stripe_runs  {{{run_list}}}\n"
        f"set lane_pins {{\n{pins}\n}}\n")

    print(f"{args.top}: {len(cells)} cells ({len(kept)} without buffers), {cell_area:.0f} um2 and "
          f"{macro[0] * macro[1]:.0f} um2 of SRAM; die {die[2]:.2f} x {die[3]:.2f} um, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(slots)} slots")


if __name__ == "__main__":
    main()
