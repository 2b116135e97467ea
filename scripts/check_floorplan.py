#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed lane against its floorplan and scan targets
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

FLOW_HOME    = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT     = os.environ.get("PDK_ROOT", "/opt/pdk")
LEFS         = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
                f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"]

ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}
PHYSICAL     = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
PASSING      = ("sg13g2_buf_", "sg13g2_dlygate")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def make_settings(path):
    settings = {}
    for name, value in re.findall(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", Path(path).read_text(), re.M):
        settings[name] = value
    return settings


def def_from_odb(odb, folder):
    script = Path(folder) / "write_def.tcl"
    target = Path(folder) / "placed.def"
    script.write_text(f"read_db {odb}\nwrite_def {target}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                   check=True, stdout=subprocess.DEVNULL)
    return target


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"die": None, "components": {}, "pins": {}, "nets": defaultdict(list), "special": []}

    points = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / scale for v in points.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x) / scale,
                                          "y": int(y) / scale, "orient": orient}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and placed:
            design["pins"][name.group(1)] = {"x": int(placed.group(1)) / scale, "y": int(placed.group(2)) / scale,
                                             "layer": layer.group(1) if layer else None}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if name:
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0]):
                design["nets"][name.group(1)].append((owner, pin))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)", section.group(1)):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            if xs[0] == xs[1]:
                xs = [xs[0] - half, xs[0] + half]
            if ys[0] == ys[1]:
                ys = [ys[0] - half, ys[0] + half]
            design["special"].append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(design, plan, sizes, stage, failures):
    cells = [c for c in design["components"].values() if not c["master"].startswith(PHYSICAL)]
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    core = plan["core"]
    percent = 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    target = plan["utilization"]["placed" if stage == "placed" else "target"]
    print(f"utilization   {percent:6.2f}%  ({stage} target {target:.2f}%, {len(cells)} cells)")
    if abs(percent - target) > 1.0:
        failures.append(f"utilization {percent:.2f}% is more than 1 point from {target:.2f}%")


def check_macro(design, plan, sizes, failures):
    macro = plan["macro"]
    found = [(n, c) for n, c in design["components"].items() if c["master"] == macro["master"]]
    if len(found) != 1:
        failures.append(f"{len(found)} instances of {macro['master']}, expected one")
        return None
    name, inst = found[0]
    print(f"macro         {name} at ({inst['x']:.3f}, {inst['y']:.3f}) {inst['orient']} {inst['status']}")
    if inst["orient"] != ORIENTATIONS[macro["orientation"]]:
        failures.append(f"macro {name} is {inst['orient']}, expected {ORIENTATIONS[macro['orientation']]}")
    if abs(inst["x"] - macro["x"]) > 0.01 or abs(inst["y"] - macro["y"]) > 0.01:
        failures.append(f"macro {name} at ({inst['x']}, {inst['y']}), expected ({macro['x']}, {macro['y']})")
    if inst["status"] not in ("FIXED", "FIRM"):
        failures.append(f"macro {name} is {inst['status']}, not fixed")
    width, height = sizes[macro["master"]]
    box = (inst["x"], inst["y"], inst["x"] + width, inst["y"] + height)
    core = plan["core"]
    if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
        failures.append(f"macro {name} leaves the core")
    return box


def check_keepouts(design, plan, sizes, box, failures):
    halo = plan["macro"]["halo"]
    keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) if box else None
    core = plan["core"]
    inside, outside = 0, 0
    for name, cell in design["components"].items():
        if cell["master"] == plan["macro"]["master"]:
            continue
        width, height = sizes[cell["master"]]
        shape = (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
        if keepout and overlaps(shape, keepout):
            inside += 1
        if shape[0] < core[0] - 0.01 or shape[1] < core[1] - 0.01 or shape[2] > core[2] + 0.01 \
                or shape[3] > core[3] + 0.01:
            outside += 1
    print(f"keep-outs     {inside} cells in the SRAM halo, {outside} outside the core")
    if inside:
        failures.append(f"{inside} cells lie in the SRAM halo of {halo} um")
    if outside:
        failures.append(f"{outside} cells lie outside the core")

    blocked = 0
    for slot in plan["slots"]:
        span = (slot["x"] - slot["width"] / 2, slot["x"] + slot["width"] / 2)
        for layer, x1, _, x2, _ in design["special"]:
            if layer == "TopMetal1" and x1 < span[1] and span[0] < x2:
                blocked += 1
    print(f"slots         {len(plan['slots'])} TopMetal1 slots, {blocked} supply shapes inside them")
    if blocked:
        failures.append(f"{blocked} TopMetal1 supply shapes lie in the top's slots")


def check_pins(design, plan, failures):
    die = design["die"]
    if any(abs(a - b) > 0.01 for a, b in zip(die, plan["die"])):
        failures.append(f"die {die} differs from the plan's {tuple(plan['die'])}")
    edges = {"west": die[0], "east": die[2]}
    for side in edges:
        wanted = [p for p in plan["pins"] if p["side"] == side]
        misplaced = [p["name"] for p in wanted
                     if p["name"] not in design["pins"] or abs(design["pins"][p["name"]]["x"] - edges[side]) > 1.0]
        placed = sorted((design["pins"][p["name"]]["y"], p["name"]) for p in wanted if p["name"] in design["pins"])
        order = [name for _, name in placed] == [p["name"] for p in sorted(wanted, key=lambda p: p["y"])]
        print(f"pins {side:<8} {len(wanted)} planned, {len(misplaced)} off the edge, order {'kept' if order else 'broken'}")
        if misplaced:
            failures.append(f"{len(misplaced)} {side} pins are not on the {side} edge: {misplaced[:4]}")
        if not order:
            failures.append(f"{side} pins are out of their planned order")
    extra = set(design["pins"]) - {p["name"] for p in plan["pins"]} - {"VDD", "VSS"}
    if extra:
        failures.append(f"pins without a planned place: {sorted(extra)[:4]}")


def check_chains(design, segments, failures):
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            loads[net].append((owner, pin))
    net_of = {(owner, pin): net for net, connections in design["nets"].items() for owner, pin in connections}
    components = design["components"]

    # Spare cells stand apart from the chains, and the spare check holds them
    spares = {n for n in components if n.startswith("spare_")}
    scan_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf") and n not in spares}

    def next_stops(net, wanted="SCD"):
        """Ports and the wanted flop pins behind the net, through buffers."""
        stops, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    stops.append(("PIN", pin))
                elif pin == wanted:
                    stops.append((owner, pin))
                elif components.get(owner, {}).get("master", "").startswith(PASSING) and pin == "A":
                    output = net_of.get((owner, "X"))
                    if output:
                        queue.append(output)
        return stops

    enable = {owner for owner, pin in next_stops(net_of.get(("PIN", "scan_en")), "SCE") if owner != "PIN"}

    covered, lengths = set(), []
    for k in range(segments):
        start = net_of.get(("PIN", f"scan_in[{k}]"))
        length, net, ending = 0, start, None
        while net is not None and length <= len(scan_flops):
            stops = [s for s in next_stops(net) if s[0] == "PIN" and s[1] == f"scan_out[{k}]" or s[1] == "SCD"]
            flops = [owner for owner, pin in stops if pin == "SCD" and owner not in covered]
            if any(owner == "PIN" for owner, _ in stops) and not flops:
                ending = "port"
                break
            if len(flops) != 1:
                ending = f"{len(flops)} next flops"
                break
            covered.add(flops[0])
            length += 1
            net = net_of.get((flops[0], "Q"))
        lengths.append(length)
        if ending != "port":
            failures.append(f"segment {k} stops after {length} flops at {ending or 'an open Q'}")
    missing = scan_flops - covered
    unenabled = scan_flops - enable
    print(f"chains        {segments} segments of {min(lengths)} to {max(lengths)} flops, "
          f"{len(covered)} of {len(scan_flops)} scan flops, {len(unenabled)} off scan_en, "
          f"{len(spares)} spare cells left out")
    if missing:
        failures.append(f"{len(missing)} scan flops are on no segment: {sorted(missing)[:3]}")
    if unenabled:
        failures.append(f"{len(unenabled)} scan flops are not on scan_en: {sorted(unenabled)[:3]}")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"segments are unbalanced: {lengths}")
    plain = [n for n, c in components.items() if re.match(r"sg13g2_dfr", c["master"]) and n not in spares]
    if plain:
        failures.append(f"{len(plain)} flops were not replaced by scan flops: {plain[:3]}")


def check_layers(design, plan, settings, failures):
    low, high = plan["routing"]["signal"]
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    supply = sorted({shape[0] for shape in design["special"]})
    print(f"layers        signal {layers[0]} to {layers[1]}, supply on {' '.join(supply)}")
    if layers != (low, high):
        failures.append(f"signal routing {layers[0]} to {layers[1]}, planned {low} to {high}")
    stray = set(supply) - set(plan["routing"]["supply"])
    if stray:
        failures.append(f"supply shapes on {sorted(stray)}, planned only {plan['routing']['supply']}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed .odb or .def")
    parser.add_argument("--plan", required=True, help="floorplan.json of lane_floorplan.py")
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    parser.add_argument("--segments", type=int, default=8)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    settings = make_settings(args.config)
    sizes = lef_sizes(LEFS)
    with tempfile.TemporaryDirectory() as folder:
        layout = args.layout if args.layout.endswith(".def") else def_from_odb(args.layout, folder)
        design = read_def(layout)

    failures = []
    check_utilization(design, plan, sizes, args.stage, failures)
    box = check_macro(design, plan, sizes, failures)
    check_keepouts(design, plan, sizes, box, failures)
    check_pins(design, plan, failures)
    check_chains(design, args.segments, failures)
    check_layers(design, plan, settings, failures)

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({args.layout})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
