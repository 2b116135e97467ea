#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# antenna_check.py : gates over the antenna ratio in a deck's report
# -----------------------------------------------------------------------------
"""Reads the report of scripts/antenna_gds.sh and judges each gate.

A cumulative metal ratio up to 10% over its limit (220 against 200) may
stand and is listed. Every other finding fails, as do a report that cannot
be read, an item that cannot be parsed and a log that did not reach the
deck's last rule.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

ALLOWANCE = 1.10
LAST_RULE = "Executing rule Ant.i"

# Value that holds each cumulative category's ratio
METAL_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_KEYS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
ORDER = list(METAL_KEYS) + list(VIA_KEYS)


def fail(message):
    print(f"antenna: FAIL, {message}")
    sys.exit(1)


def centre(polygon):
    points = [tuple(float(v) for v in pair.split(",")) for pair in polygon.split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--seconds", type=int, default=0)
    parser.add_argument("--show", type=int, default=15)
    args = parser.parse_args()

    try:
        log = open(args.log).read()
    except OSError as error:
        fail(f"no log ({error})")
    if LAST_RULE not in log:
        fail(f"the log {args.log} does not reach '{LAST_RULE}'")
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report not read ({error})")

    # Limits from the categories' descriptions
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        text = category.findtext("description") or ""
        if name is None:
            continue
        match = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", text.strip())
        if match:
            limits[name.strip("'")] = float(match.group(1))

    gates = {}
    others = []
    items = 0
    for item in root.iter("item"):
        items += 1
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygons = [v[len("polygon: ("):-1] for v in values if v.startswith("polygon: (")]
        floats = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                floats[match.group(1)] = float(match.group(2))
        kind, _, layer = category.partition("_")
        key = METAL_KEYS.get(layer) if kind in ("Ant.b", "Ant.e") else VIA_KEYS.get(layer)
        if kind not in ("Ant.b", "Ant.d", "Ant.e", "Ant.f") or key is None:
            others.append((category, polygons[0] if polygons else "?"))
            continue
        if len(polygons) != 1 or key not in floats or category not in limits:
            fail(f"item of {category} not parsed: {values[:3]}")
        ratio = floats[key]
        limit = limits[category]
        gate = gates.setdefault(polygons[0], {"worst": 0.0, "layer": None, "limit": limit, "kind": kind})
        if ratio > gate["worst"] or (ratio == gate["worst"] and ORDER.index(layer) < ORDER.index(gate["layer"])):
            gate.update(worst=ratio, layer=layer, limit=limit, kind=kind)

    over = sorted(gates.items(), key=lambda entry: -entry[1]["worst"])
    failing = [entry for entry in over if entry[1]["kind"] != "Ant.b" or entry[1]["worst"] > ALLOWANCE * entry[1]["limit"]]
    standing = [entry for entry in over if entry not in failing]

    for polygon, gate in over[:args.show]:
        x, y = centre(polygon)
        verdict = "stands" if (polygon, gate) in standing else "fails"
        print(f"  {gate['kind']:6} {gate['worst']:9.1f} against {gate['limit']:6.1f} on {gate['layer']:9}"
              f" gate at ({x:.2f}, {y:.2f}) {verdict}")
    for category, polygon in others[:args.show]:
        x, y = centre(polygon) if polygon != "?" else (0.0, 0.0)
        print(f"  {category} at ({x:.2f}, {y:.2f}) fails")

    summary = f"{items} findings, {len(gates)} gates over a ratio, {len(standing)} within 10% of the limit"
    took = f" ({args.seconds} s)" if args.seconds else ""
    if failing or others:
        worst = ""
        if failing:
            x, y = centre(failing[0][0])
            worst = (f", worst {failing[0][1]['worst']:.0f} on {failing[0][1]['layer']} at ({x:.2f}, {y:.2f})")
        fail(f"{summary}, {len(failing)} gates over 10% and {len(others)} other findings{worst}{took}")
    print(f"antenna: PASS, {summary}{took}")


if __name__ == "__main__":
    main()
