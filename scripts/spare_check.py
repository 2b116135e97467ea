#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_check.py : spare cell grid, clusters, ties and placement
# -----------------------------------------------------------------------------
import argparse
import json
import math
import re
import statistics
import subprocess
import sys
from pathlib import Path

import physical_checks

PITCH_LIMIT       = 250.0
LATTICE_TOLERANCE = 0.005
CENTROID_LIMIT    = 20.0
TIE_LOADS         = 8
LANE_MASTER       = physical_checks.LANE_MASTER
LANES             = physical_checks.LANES
PLACED            = ("PLACED", "LOCKED", "FIXED")
READ_TIMEOUT      = physical_checks.READ_TIMEOUT
EXIT_FAIL         = 1
EXIT_UNREAD       = 2

KINDS = (
    ("flop",  "sg13g2_sdfrbpq_1", 2),
    ("mux",   "sg13g2_mux2_2",    2),
    ("nand",  "sg13g2_nand2_2",   2),
    ("nor",   "sg13g2_nor2_2",    2),
    ("aoi",   "sg13g2_a22oi_1",   1),
    ("oai",   "sg13g2_o21ai_1",   1),
    ("xor",   "sg13g2_xor2_1",    1),
    ("inv",   "sg13g2_inv_2",     2),
    ("buf",   "sg13g2_buf_4",     1),
    ("tiehi", "sg13g2_tiehi",     1),
    ("tielo", "sg13g2_tielo",     4),
)
MASTERS     = {kind: master for kind, master, _ in KINDS}
COUNTS      = {kind: count for kind, _, count in KINDS}
TIE_KINDS   = ("tiehi", "tielo")
SPARE_KINDS = tuple(kind for kind, _, _ in KINDS if kind not in TIE_KINDS)
FLOP_LOW    = ("CLK", "D", "SCD", "SCE")
SPARE_NAME  = re.compile(r"spare_(-?\d+)_(-?\d+)_([a-z]+)(\d+)$")
GRID        = re.compile(r"pitch (\S+) halo (\S+) margin (\S+) west (\S+)$")


class Unreadable(Exception):
    pass


def cell_group(name, kind):
    if kind in physical_checks.FILL_TYPES or physical_checks.FILL_NAMES.match(name):
        return "fill"
    if kind in physical_checks.TAP_TYPES:
        return "tap"
    if kind in physical_checks.BLOCK_TYPES:
        return "block"
    if kind == "CORE_ANTENNACELL":
        return "antenna"
    if kind.startswith("CORE"):
        return "standard"
    return None


# -----------------------------------------------------------------------------
# Database dump, run inside openroad -python
# -----------------------------------------------------------------------------
def dump(database, target, centres):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    def box(rect):
        return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]

    def terminals(net):
        found = []
        for iterm in net.getITerms():
            direction = str(iterm.getIoType())
            found.append({"name": f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                          "inst": iterm.getInst().getName(),
                          "drives": direction in ("OUTPUT", "INOUT"),
                          "loads": direction in ("INPUT", "INOUT")})
        for bterm in net.getBTerms():
            direction = str(bterm.getIoType())
            found.append({"name": f"port {bterm.getName()}", "inst": None,
                          "drives": direction in ("INPUT", "INOUT"),
                          "loads": direction in ("OUTPUT", "INOUT")})
        return found

    properties = {}
    for name in ("spare_grid", "spare_points"):
        found = odb.dbStringProperty.find(block, name)
        properties[name] = found.getValue() if found else None

    masters, blocks, spares, nets = {}, [], {}, {}
    others = {"names": [], "x": [], "y": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        kind = str(master.getType())
        entry = masters.setdefault(name, {"type": kind, "width": master.getWidth(),
                                          "height": master.getHeight(), "count": 0, "spares": 0})
        entry["count"] += 1
        rect = box(inst.getBBox())
        if master.isBlock():
            blocks.append({"name": inst.getName(), "master": name, "box": rect})

        if not inst.getName().startswith("spare_"):
            if centres and cell_group(name, kind) == "standard":
                others["names"].append(inst.getName())
                others["x"].append((rect[0] + rect[2]) / 2)
                others["y"].append((rect[1] + rect[3]) / 2)
            continue

        entry["spares"] += 1
        pins = []
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            pins.append({"pin": mterm.getName(), "sig": str(mterm.getSigType()),
                         "io": str(mterm.getIoType()), "net": net.getName() if net else None,
                         "net_sig": str(net.getSigType()) if net else None})
            if net and str(net.getSigType()) not in ("POWER", "GROUND") and net.getName() not in nets:
                nets[net.getName()] = terminals(net)
        spares[inst.getName()] = {"master": name, "box": rect, "status": str(inst.getPlacementStatus()),
                                  "dont_touch": bool(inst.isDoNotTouch()), "pins": pins}

    figures = {"database": database, "design": block.getName(), "dbu": block.getDbUnitsPerMicron(),
               "core": box(block.getCoreArea()), "properties": properties, "masters": masters,
               "blocks": blocks, "spares": spares, "nets": nets, "others": others if centres else None,
               "complete": True}
    Path(target).write_text(json.dumps(figures) + "\n")


def read_database(database, target, openroad, centres):
    if not Path(database).is_file():
        raise Unreadable(f"{database} does not exist")
    target.unlink(missing_ok=True)
    command = [openroad, "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(Path(__file__).resolve()), "--dump", database, str(target)]
    if centres:
        command.append("--centres")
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
# Grid properties
# -----------------------------------------------------------------------------
def parse_grid(figures):
    grid_text = figures["properties"]["spare_grid"]
    points_text = figures["properties"]["spare_points"]
    if grid_text is None or points_text is None:
        missing = [name for name, value in figures["properties"].items() if value is None]
        raise Unreadable(f"{figures['database']} has no block property {', '.join(missing)}")
    match = GRID.match(grid_text.strip())
    if not match:
        raise Unreadable(f"spare_grid not understood: '{grid_text}'")
    try:
        pitch, halo, margin, west = (float(value) for value in match.groups())
    except ValueError:
        raise Unreadable(f"spare_grid not understood: '{grid_text}'")
    if pitch <= 0 or halo < 0 or margin < 0:
        raise Unreadable(f"spare_grid has no usable pitch, halo or margin: '{grid_text}'")

    points = []
    for item in points_text.split(","):
        fields = item.split()
        try:
            if len(fields) != 4:
                raise ValueError
            points.append((int(fields[0]), int(fields[1]), float(fields[2]), float(fields[3])))
        except ValueError:
            raise Unreadable(f"spare_points entry not understood: '{item}'")
    return {"pitch": pitch, "halo": halo, "margin": margin, "west": west}, points


# -----------------------------------------------------------------------------
# Grid and region
# -----------------------------------------------------------------------------
def check_grid(figures, grid, points, findings, lines):
    dbu = figures["dbu"]
    core = figures["core"]
    pitch, halo, margin, west = (grid[key] for key in ("pitch", "halo", "margin", "west"))
    region = [round(west * dbu), core[1], core[2], core[3]]
    pitch_dbu = round(pitch * dbu)
    margin_dbu = round(margin * dbu)
    halo_dbu = round(halo * dbu)

    if pitch > PITCH_LIMIT:
        findings.append(f"grid: pitch {pitch:.3f} um is over {PITCH_LIMIT:.0f} um")

    # West bound
    lanes = [block for block in figures["blocks"] if block["master"] == LANE_MASTER]
    if figures["design"] == "uic_top" and len(lanes) != LANES:
        raise Unreadable(f"{figures['database']} has {len(lanes)} instances of {LANE_MASTER}, expected {LANES}")
    for lane in lanes:
        if region[0] <= lane["box"][2]:
            findings.append(f"grid: west bound {west:.3f} um is not east of {lane['name']} "
                            f"(east edge {lane['box'][2] / dbu:.3f} um)")
    if not core[0] <= region[0] < core[2]:
        findings.append(f"grid: west bound {west:.3f} um lies outside the core")
    elif not lanes and region[0] != core[0]:
        findings.append(f"grid: west bound {west:.3f} um is not the core's west edge {core[0] / dbu:.3f} um")

    # Lattice
    seen = {}
    for column, row, x, y in points:
        if (column, row) in seen:
            findings.append(f"grid point {column} {row}: listed twice")
        seen[(column, row)] = (x, y)
    origin_x = statistics.median(x - column * pitch for column, _, x, _ in points)
    origin_y = statistics.median(y - row * pitch for _, row, _, y in points)
    for column, row, x, y in points:
        offset = max(abs(x - origin_x - column * pitch), abs(y - origin_y - row * pitch))
        if offset > LATTICE_TOLERANCE + 1e-9:
            findings.append(f"grid point {column} {row} ({x:.3f}, {y:.3f}): {offset:.3f} um off the lattice "
                            f"of origin ({origin_x:.3f}, {origin_y:.3f})")

    keepouts = [(block["name"], [block["box"][0] - halo_dbu, block["box"][1] - halo_dbu,
                                 block["box"][2] + halo_dbu, block["box"][3] + halo_dbu])
                for block in figures["blocks"]]

    def obstacle(x0, y0, x1, y1):
        if x0 < region[0] or x1 > region[2] or y0 < region[1] or y1 > region[3]:
            return "outside the region"
        for name, box in keepouts:
            if x1 > box[0] and x0 < box[2] and y1 > box[1] and y0 < box[3]:
                return f"in the halo of {name}"
        return None

    def square(x, y):
        return x - margin_dbu, y - margin_dbu, x + margin_dbu, y + margin_dbu

    for (column, row), (x, y) in sorted(seen.items()):
        reason = obstacle(*square(round(x * dbu), round(y * dbu)))
        if reason:
            findings.append(f"grid point {column} {row} ({x:.3f}, {y:.3f}): not free, {reason}")

    # Free lattice points, from the geometry
    origin_x_dbu = round(origin_x * dbu)
    origin_y_dbu = round(origin_y * dbu)
    columns = range(math.ceil((region[0] + margin_dbu - origin_x_dbu) / pitch_dbu),
                    math.floor((region[2] - margin_dbu - origin_x_dbu) / pitch_dbu) + 1)
    rows = range(math.ceil((region[1] + margin_dbu - origin_y_dbu) / pitch_dbu),
                 math.floor((region[3] - margin_dbu - origin_y_dbu) / pitch_dbu) + 1)
    if len(columns) * len(rows) > 1000000:
        raise Unreadable(f"pitch {pitch} um gives {len(columns) * len(rows)} lattice points")
    free = 0
    for row in rows:
        for column in columns:
            x = origin_x_dbu + column * pitch_dbu
            y = origin_y_dbu + row * pitch_dbu
            if obstacle(*square(x, y)):
                continue
            free += 1
            if (column, row) not in seen:
                findings.append(f"grid point {column} {row} ({x / dbu:.3f}, {y / dbu:.3f}): free, but no cluster "
                                f"is listed")

    lines.append(f"grid                 pitch {pitch:.3f} um, halo {halo:.3f} um, margin {margin:.3f} um")
    lines.append(f"region               ({region[0] / dbu:.3f}, {region[1] / dbu:.3f}) to "
                 f"({region[2] / dbu:.3f}, {region[3] / dbu:.3f}) um")
    if lanes:
        lines.append(f"{LANE_MASTER} instances   {len(lanes)}, east edges up to "
                     f"{max(lane['box'][2] for lane in lanes) / dbu:.3f} um")
    lines.append(f"lattice origin       ({origin_x:.3f}, {origin_y:.3f}) um")
    lines.append(f"grid points          {len(seen)} listed, {free} free")
    return {"pitch_um": pitch, "halo_um": halo, "margin_um": margin, "west_um": west,
            "region_um": [value / dbu for value in region], "origin_um": [origin_x, origin_y],
            "listed": len(seen), "free": free}, obstacle


# -----------------------------------------------------------------------------
# Cluster contents and placement
# -----------------------------------------------------------------------------
def check_clusters(figures, points, obstacle, findings):
    dbu = figures["dbu"]
    spares = figures["spares"]
    listed = {(column, row): (x, y) for column, row, x, y in points}
    cells, unlisted = {}, {}

    for name, spare in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            findings.append(f"{name}: not named as a spare of any grid point")
            continue
        column, row, kind, number = int(match[1]), int(match[2]), match[3], int(match[4])
        if (column, row) not in listed:
            unlisted.setdefault((column, row), []).append(name)
            continue
        if kind not in COUNTS or number >= COUNTS[kind]:
            findings.append(f"{name}: not a cell of the cluster")
            continue
        if spare["master"] != MASTERS[kind]:
            findings.append(f"{name}: master {spare['master']}, expected {MASTERS[kind]}")
        cells[name] = {"column": column, "row": row, "kind": kind, **spare}
    for (column, row), names in sorted(unlisted.items()):
        findings.append(f"grid point {column} {row}: not listed, but holds {len(names)} spare cells "
                        f"({', '.join(names[:3])}{' ...' if len(names) > 3 else ''})")

    clusters = {}
    for (column, row), (x, y) in sorted(listed.items()):
        prefix = f"spare_{column}_{row}"
        expected = [f"{prefix}_{kind}{n}" for kind, _, count in KINDS for n in range(count)]
        missing = [name for name in expected if name not in cells]
        if len(missing) == len(expected):
            findings.append(f"grid point {column} {row} ({x:.3f}, {y:.3f}): cluster {prefix} is missing "
                            f"(none of its {len(expected)} cells)")
        elif missing:
            findings.append(f"grid point {column} {row}: cluster {prefix} lacks {', '.join(missing)}")
        members = [name for name in expected if name in cells]
        clusters[(column, row)] = members

    # Placement and keep-outs
    for name, cell in cells.items():
        if cell["status"] not in PLACED:
            findings.append(f"{name}: placement status {cell['status']}")
            continue
        reason = obstacle(*cell["box"])
        if reason:
            findings.append(f"{name}: placed {reason}")

    # Centroids
    worst_centroid, worst_cell = (0.0, None), (0.0, None)
    for (column, row), members in clusters.items():
        if not members:
            continue
        x, y = listed[(column, row)]
        centres = [((cells[n]["box"][0] + cells[n]["box"][2]) / 2 / dbu,
                    (cells[n]["box"][1] + cells[n]["box"][3]) / 2 / dbu) for n in members]
        mean_x = sum(c[0] for c in centres) / len(centres)
        mean_y = sum(c[1] for c in centres) / len(centres)
        distance = math.hypot(mean_x - x, mean_y - y)
        if distance > CENTROID_LIMIT:
            findings.append(f"grid point {column} {row}: centroid of spare_{column}_{row} is {distance:.2f} um "
                            f"from the point, limit {CENTROID_LIMIT:.0f} um")
        if distance >= worst_centroid[0]:
            worst_centroid = (distance, f"{column} {row}")
        for name, (cx, cy) in zip(members, centres):
            cell_distance = math.hypot(cx - x, cy - y)
            if cell_distance >= worst_cell[0]:
                worst_cell = (cell_distance, name)
    return cells, clusters, worst_centroid, worst_cell


# -----------------------------------------------------------------------------
# Ties, loads, scan, dont_touch and supplies
# -----------------------------------------------------------------------------
def check_connections(figures, cells, findings, used=None):
    nets = figures["nets"]

    def cluster(name):
        cell = cells.get(name)
        return (cell["column"], cell["row"]) if cell else None

    def drivers(net):
        return [term for term in nets.get(net, []) if term["drives"]]

    def tie_of(net, name):
        found = drivers(net)
        if len(found) != 1 or found[0]["inst"] not in cells:
            return None
        driver = cells[found[0]["inst"]]
        if driver["kind"] not in TIE_KINDS or cluster(found[0]["inst"]) != cluster(name):
            return None
        return driver["kind"]

    for name, cell in sorted(cells.items()):
        kind = cell["kind"]
        signals = [pin for pin in cell["pins"] if pin["sig"] not in ("POWER", "GROUND")]

        # Supplies
        for supply, sig in (("VDD", "POWER"), ("VSS", "GROUND")):
            pins = [pin for pin in cell["pins"] if pin["pin"] == supply]
            if not pins:
                findings.append(f"{name}/{supply}: no such pin")
            elif pins[0]["net"] is None:
                findings.append(f"{name}/{supply}: no net")
            elif pins[0]["net_sig"] != sig:
                findings.append(f"{name}/{supply}: on {pins[0]['net']}, a {pins[0]['net_sig']} net")

        # dont_touch
        if kind == "flop" and cell["dont_touch"]:
            findings.append(f"{name}: dont_touch is set on a flop")
        elif kind != "flop" and not cell["dont_touch"]:
            findings.append(f"{name}: dont_touch is not set")

        # Tie cells and their nets
        if kind in TIE_KINDS:
            for pin in signals:
                net = pin["net"]
                where = f"{name}/{pin['pin']}"
                if net is None:
                    findings.append(f"{where}: tie output has no net")
                    continue
                if net != f"{name}_net":
                    findings.append(f"{where}: tie net {net}, expected {name}_net")
                if len(drivers(net)) != 1:
                    findings.append(f"{where}: tie net {net} has {len(drivers(net))} drivers "
                                    f"({', '.join(t['name'] for t in drivers(net))})")
                loads = [term for term in nets.get(net, []) if term["loads"]]
                if len(loads) > TIE_LOADS:
                    findings.append(f"{where}: tie net {net} has {len(loads)} loads, limit {TIE_LOADS}")
                for term in loads:
                    if term["inst"] not in cells or cluster(term["inst"]) != cluster(name) \
                            or cells[term["inst"]]["kind"] in TIE_KINDS:
                        findings.append(f"{where}: tie net {net} loads {term['name']}, outside the cluster")
            continue

        # Spares of a metal change, held to its list
        if used is not None:
            if name in used:
                check_used(name, cell, signals, used[name], nets, cells, findings)
                continue
            if in_use(name, signals, nets, tie_of):
                findings.append(f"{name}: in use, but not in the list of used spares")

        # Signal pins
        for pin in signals:
            where = f"{name}/{pin['pin']}"
            net = pin["net"]
            if pin["io"] == "OUTPUT":
                others = [term for term in nets.get(net, []) if term["name"] != where] if net else []
                if others:
                    findings.append(f"{where}: output loaded by {', '.join(t['name'] for t in others[:4])}"
                                    f"{' ...' if len(others) > 4 else ''}")
                continue
            if net is None:
                findings.append(f"{where}: input open (no net)")
                continue
            tie = tie_of(net, name)
            if tie is None:
                found = drivers(net)
                source = ", ".join(term["name"] for term in found) if found else "nothing"
                findings.append(f"{where}: on net {net} driven by {source}, not by a tie cell of its cluster")
                continue
            if kind == "flop" and pin["pin"] == "RESET_B" and tie != "tiehi":
                findings.append(f"{where}: on {net}, not on a tiehi net")
            if kind == "flop" and pin["pin"] in FLOP_LOW and tie != "tielo":
                findings.append(f"{where}: on {net}, not on a tielo net")

        # Scan chains
        if kind == "flop":
            scan_in = next((pin for pin in signals if pin["pin"] == "SCD"), None)
            scan_out = next((pin for pin in signals if pin["pin"] == "Q"), None)
            if scan_in is None or scan_out is None:
                findings.append(f"{name}: flop without SCD or Q")
                continue
            reasons = []
            if scan_in["net"] is None or tie_of(scan_in["net"], name) is None:
                reasons.append(f"SCD on {scan_in['net']}")
            if scan_out["net"] and any(term["name"] != f"{name}/Q" for term in nets.get(scan_out["net"], [])):
                reasons.append(f"Q on {scan_out['net']} with loads")
            if reasons:
                findings.append(f"{name}: may be on a scan chain ({', '.join(reasons)})")


# -----------------------------------------------------------------------------
# Used spares
# -----------------------------------------------------------------------------
# The list of a metal change has the header "instance master function" and
# one used spare a line, tab-separated.
USED_HEADER = ["instance", "master", "function"]


def read_used(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"list of used spares: {error}")
    if not lines or lines[0].split("\t") != USED_HEADER:
        raise Unreadable(f"{path}: header is not '{' '.join(USED_HEADER)}' (tab-separated)")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            raise Unreadable(f"{path} line {number} not understood: '{line}'")
        instance, master, function = (field.strip() for field in fields)
        if instance in used:
            raise Unreadable(f"{path} line {number}: {instance} is listed twice")
        used[instance] = {"master": master, "function": function}
    return used


def in_use(name, signals, nets, tie_of):
    for pin in signals:
        if pin["io"] == "OUTPUT":
            if pin["net"] and any(term["name"] != f"{name}/{pin['pin']}" for term in nets.get(pin["net"], [])):
                return True
        elif pin["net"] is not None and tie_of(pin["net"], name) is None:
            return True
    return False


# A listed spare must be wired in, every input off the spare ties and every
# output loaded. The tie, load and scan rules of the unused spares do not
# apply to it.
def check_used(name, cell, signals, entry, nets, cells, findings):
    if entry["master"] != cell["master"]:
        findings.append(f"{name}: listed as {entry['master']}, but the cell is {cell['master']}")

    def spare_tie(net):
        return [term["name"] for term in nets.get(net, [])
                if term["drives"] and term["inst"] in cells and cells[term["inst"]]["kind"] in TIE_KINDS]

    for pin in signals:
        where = f"{name}/{pin['pin']}"
        net = pin["net"]
        if pin["io"] == "OUTPUT":
            loads = [term for term in nets.get(net, []) if term["loads"] and term["name"] != where] if net else []
            if not loads:
                findings.append(f"{where}: listed as used ({entry['function']}), but the output has no load")
        elif net is None:
            findings.append(f"{where}: listed as used ({entry['function']}), but the input is open")
        elif spare_tie(net):
            ties = spare_tie(net)
            kept = re.search(rf"\b{pin['pin']} on its tie (low|high)\b", entry["function"])
            wanted = f"tie{'lo' if kept and kept.group(1) == 'low' else 'hi'}"
            if kept and all(cells[tie.split('/')[0]]["kind"] == wanted for tie in ties):
                continue
            findings.append(f"{where}: listed as used ({entry['function']}), but still on {net} "
                            f"from {', '.join(ties)}")


def used_lines(used):
    lines = [f"used spares          {len(used)} listed"]
    for instance, entry in sorted(used.items()):
        lines.append(f"  {instance:<28} {entry['master']:<18} {entry['function']}")
    return lines


# -----------------------------------------------------------------------------
# Areas and distances
# -----------------------------------------------------------------------------
def areas(figures):
    scale = figures["dbu"] ** 2
    standard = spare = 0.0
    for name, master in figures["masters"].items():
        group = cell_group(name, master["type"])
        if group is None:
            raise Unreadable(f"{figures['database']}: master {name} of type {master['type']} fits no group")
        area = master["width"] * master["height"] / scale
        if group in ("standard", "antenna"):
            standard += master["count"] * area
        spare += master["spares"] * area
    return standard, spare


def distances(figures, cells):
    import numpy

    others = figures["others"]
    if not others or not others["names"]:
        raise Unreadable(f"{figures['database']} has no standard cells besides the spares")
    dbu = figures["dbu"]
    points = numpy.column_stack([numpy.array(others["x"]), numpy.array(others["y"])]) / dbu
    result = {}
    for kind in SPARE_KINDS:
        spares = numpy.array([[(c["box"][0] + c["box"][2]) / 2 / dbu, (c["box"][1] + c["box"][3]) / 2 / dbu]
                              for c in cells.values() if c["kind"] == kind])
        if len(spares) == 0:
            result[kind] = {"um": None, "cell": None}
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for start in range(0, len(points), 20000):
            chunk = points[start:start + 20000]
            gap = numpy.hypot(chunk[:, None, 0] - spares[None, :, 0], chunk[:, None, 1] - spares[None, :, 1])
            nearest[start:start + 20000] = gap.min(axis=1)
        worst = int(numpy.argmax(nearest))
        result[kind] = {"um": float(nearest[worst]), "cell": others["names"][worst]}
    return result


# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------
def check_level(level, figures, with_distances, used=None):
    findings, lines = [], []
    if level and figures["design"] != level:
        raise Unreadable(f"{figures['database']} holds {figures['design']}, not {level}")
    grid, points = parse_grid(figures)
    grid_figures, obstacle = check_grid(figures, grid, points, findings, lines)
    cells, clusters, worst_centroid, worst_cell = check_clusters(figures, points, obstacle, findings)
    check_connections(figures, cells, findings, used)
    if used is not None:
        for instance in sorted(used):
            if instance not in cells:
                findings.append(f"{instance}: listed as used, but no spare of that name is in the database")
            elif cells[instance]["kind"] in TIE_KINDS:
                findings.append(f"{instance}: listed as used, but a tie cell")
        lines += used_lines(used)

    kinds = {kind: sum(1 for c in cells.values() if c["kind"] == kind) for kind, _, _ in KINDS}
    standard, spare = areas(figures)
    if standard <= 0:
        raise Unreadable(f"{figures['database']} has no standard cells")
    share = 100 * spare / (standard - spare)

    lines.append(f"clusters             {len(clusters)}, {len(cells)} cells")
    for kind, master, count in KINDS:
        expected = count * len(clusters)
        lines.append(f"  {kind:<6} {master:<18} {kinds[kind]:6d}  of {expected}")
    lines.append(f"spare area           {spare:12.1f} um2  {share:6.2f}% of the standard cells without spares")
    lines.append(f"standard cells       {standard:12.1f} um2  ({standard - spare:.1f} um2 without spares, "
                 f"antenna diodes counted)")
    lines.append(f"largest centroid     {worst_centroid[0]:8.2f} um  grid point {worst_centroid[1]}, "
                 f"limit {CENTROID_LIMIT:.0f} um")
    lines.append(f"largest cell offset  {worst_cell[0]:8.2f} um  {worst_cell[1]}")

    result = {"database": figures["database"], "design": figures["design"], "grid": grid_figures,
              "clusters": len(clusters), "cells": len(cells), "kinds": kinds, "spare_um2": spare,
              "standard_um2": standard, "standard_without_spares_um2": standard - spare,
              "spare_share_percent": share, "centroid_max_um": worst_centroid[0],
              "centroid_max_point": worst_centroid[1], "cell_offset_max_um": worst_cell[0],
              "cell_offset_max_cell": worst_cell[1]}

    if with_distances:
        result["distances"] = distances(figures, cells)
        lines.append("nearest spare, largest distance from a standard cell")
        for kind, value in result["distances"].items():
            text = f"{value['um']:8.2f} um  {value['cell']}" if value["um"] is not None else "    none  (no spare)"
            lines.append(f"  {kind:<6} {text}")
    if used is not None:
        result["used"] = used
    result["findings"] = findings
    return result, lines


def title(text):
    return ["-" * 78, text, "-" * 78]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) in (4, 5) and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3], sys.argv[4:] == ["--centres"])
        return 0

    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="[DESIGN=]DB",
                        help="a database, with the design it must hold")
    parser.add_argument("--out", default="build/spare-check")
    parser.add_argument("--stage", help="print the counts of this stage on one line")
    parser.add_argument("--distances", action="store_true")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--used", action="append", default=[], metavar="DESIGN=LIST",
                        help="a metal change's list of used spares in that level")
    args = parser.parse_args()
    if args.stage and args.distances:
        parser.error("--distances is not run with --stage")
    used_lists = {}
    for entry in args.used:
        level, sign, path = entry.partition("=")
        if not sign or not level or not path:
            parser.error(f"--used needs DESIGN=LIST, got '{entry}'")
        used_lists[level] = path
    unmatched = set(used_lists) - {entry.rpartition("=")[0] for entry in args.level}
    if unmatched:
        parser.error(f"--used names {', '.join(sorted(unmatched))}, which no --level names")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Every exception ends as an error (exit 2), since Python's own exit status
    # for a crash would read as a failed check.
    report, stage_lines, figures, errors, findings, labels = [], [], {}, [], [], []
    for number, entry in enumerate(args.level):
        level, _, database = entry.rpartition("=")
        label = level or database
        try:
            used = read_used(used_lists[level]) if level in used_lists else None
            dumped = read_database(database, out / f"{level or f'level{number}'}.dump.json", args.openroad, args.distances)
            label = level or dumped["design"]
            result, lines = check_level(level, dumped, args.distances, used)
        except Exception as error:
            message = str(error) if isinstance(error, Unreadable) else f"{type(error).__name__}: {error}"
            errors.append(f"{label}: {message}")
            labels.append(label)
            continue
        labels.append(label)
        figures[label] = result
        findings += [f"{label}: {finding}" for finding in result["findings"]]
        report += title(f"Spare cells, {label} ({database})") + lines
        report.append(f"findings             {len(result['findings'])}")
        if args.stage:
            counts = " ".join(f"{kind} {count}" for kind, count in result["kinds"].items())
            stage_lines.append(f"spare cells at {args.stage}, {label}: {result['clusters']} clusters, "
                               f"{result['cells']} cells ({counts}), {len(result['findings'])} findings")

    status = "ERROR" if errors else ("FAIL" if findings else "PASS")
    summary = title("Findings") + (findings or ["none"])
    summary += [f"ERROR: {error}" for error in errors]
    summary.append(f"spare_check: {status} ({', '.join(labels)}{', ' + args.stage if args.stage else ''})")

    (out / "spare_check.txt").write_text("\n".join(report + summary) + "\n")
    print("\n".join((stage_lines + findings + summary[-1 - len(errors):]) if args.stage else report + summary))
    figures.update(status=status, stage=args.stage, errors=errors, levels=args.level)
    (out / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    if errors:
        return EXIT_UNREAD
    return EXIT_FAIL if findings else 0


if __name__ == "__main__":
    sys.exit(main())
