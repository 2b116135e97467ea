#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abstract_check.py : top LEF abstract against the final database
# -----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

TAP_LAYER     = "TopMetal2"
OBSTRUCTED    = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY        = ("VDD", "VSS")
SESSION_LIMIT = 1800
SHOWN         = 40

# Status 1 is a difference, which abstract-check-bad relies on. Status 2 is
# a file or session that could not be read.
STATUS_PASS  = 0
STATUS_FAIL  = 1
STATUS_ERROR = 2

# LEF has no pin use for the database's scan, reset and tie-off signal types
LEF_USE = {"SCAN": "SIGNAL", "RESET": "SIGNAL", "TIEOFF": "SIGNAL"}

WARNING = re.compile(r"\[WARNING ([A-Z]+-\d+)\]\s*(.*)")
ERROR   = re.compile(r"\[ERROR ([A-Z]+-\d+)\]|^Error:", re.M)


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF text
# -----------------------------------------------------------------------------
def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def parse_lef(path, design):
    """Macro outline, pins and obstructions of the LEF text, in microns."""
    macro = {"pins": {}, "obstructions": [], "class": None, "origin": None, "size": None, "units": None}
    state, pin, layer = "top", None, None
    for line_number, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        where = f"{path}, line {line_number}"
        words = raw.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        key = words[0]
        statement = words[-1] == ";"

        if state == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and statement:
                continue
            if key == "UNITS" and len(words) == 1:
                state = "units"
            elif key == "MACRO" and len(words) == 2:
                if words[1] != design:
                    raise Unreadable(f"{where}: macro {words[1]}, not {design}")
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise Unreadable(f"{where}: '{raw.strip()}' does not parse")
        elif state == "units":
            if key == "DATABASE" and len(words) == 4 and words[1] == "MICRONS" and statement:
                macro["units"] = int(number(words[2], where))
            elif words == ["END", "UNITS"]:
                state = "top"
            else:
                raise Unreadable(f"{where}: '{raw.strip()}' does not parse")
        elif state == "macro":
            if key == "FOREIGN" and statement:
                continue
            if key == "CLASS" and len(words) == 3 and statement:
                macro["class"] = words[1]
            elif key == "ORIGIN" and len(words) == 4 and statement:
                macro["origin"] = (number(words[1], where), number(words[2], where))
            elif key == "SIZE" and len(words) == 5 and words[2] == "BY" and statement:
                macro["size"] = (number(words[1], where), number(words[3], where))
            elif key == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in macro["pins"]:
                    raise Unreadable(f"{where}: pin {pin} appears twice")
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
                state = "pin"
            elif key == "OBS" and len(words) == 1:
                state, layer = "obs", None
            elif words == ["END", design]:
                state = "top"
            else:
                raise Unreadable(f"{where}: '{raw.strip()}' does not parse")
        elif state in ("pin", "port"):
            entry = macro["pins"][pin]
            if state == "pin" and key == "DIRECTION" and len(words) == 3 and statement:
                entry["direction"] = words[1]
            elif state == "pin" and key == "USE" and len(words) == 3 and statement:
                entry["use"] = words[1]
            elif state == "pin" and key == "PORT" and len(words) == 1:
                state, layer = "port", None
            elif state == "pin" and words == ["END", pin]:
                state = "macro"
            elif state == "port" and key == "LAYER" and len(words) == 3 and statement:
                layer = words[1]
            elif state == "port" and key == "RECT" and len(words) == 6 and statement and layer:
                entry["shapes"].append((layer, *(number(word, where) for word in words[1:5])))
            elif state == "port" and words == ["END"]:
                state = "pin"
            else:
                raise Unreadable(f"{where}: '{raw.strip()}' in pin {pin} does not parse")
        elif state == "obs":
            if key == "LAYER" and len(words) == 3 and statement:
                layer = words[1]
            elif key == "RECT" and len(words) == 6 and statement and layer:
                macro["obstructions"].append((layer, *(number(word, where) for word in words[1:5])))
            elif words == ["END"]:
                state = "macro"
            else:
                raise Unreadable(f"{where}: '{raw.strip()}' in the obstructions does not parse")
        else:
            raise Unreadable(f"{where}: '{raw.strip()}' after END LIBRARY")

    if state != "done":
        raise Unreadable(f"{path} ends inside {state} (no END LIBRARY)")
    for item in ("units", "class", "size"):
        if macro[item] is None:
            raise Unreadable(f"{path}: macro {design} has no {item}")
    if not macro["pins"]:
        raise Unreadable(f"{path}: macro {design} has no pins")
    for name, entry in macro["pins"].items():
        if not entry["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
    return macro


def in_dbu(macro, dbu):
    """Pin shapes of the text in database units, each one on the grid."""
    shapes = {}
    for name, entry in macro["pins"].items():
        for layer, *corners in entry["shapes"]:
            units = [value * dbu for value in corners]
            if any(abs(value - round(value)) > 1e-6 for value in units):
                raise Unreadable(f"pin {name}: {layer} {' '.join(map(str, corners))} is off the {1 / dbu} um grid")
            shapes.setdefault(name, []).append((layer, *(round(value) for value in units)))
    return shapes


# -----------------------------------------------------------------------------
# OpenROAD sessions
# -----------------------------------------------------------------------------
def session(name, out, design, **settings):
    """Dump of the outline and pins, with the session's warnings."""
    dump = out / f"{name}.dump"
    log = out / f"{name}.log"
    dump.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_DUMP=str(dump), CHECK_DESIGN=design,
               **{f"CHECK_{key.upper()}": str(value) for key, value in settings.items()})
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(Path(__file__).with_suffix(".tcl"))]
    try:
        with open(log, "w") as file:
            run = subprocess.run(command, env=env, stdout=file, stderr=subprocess.STDOUT, timeout=SESSION_LIMIT)
    except FileNotFoundError:
        raise Unreadable("openroad not found") from None
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{name}: time-out after {SESSION_LIMIT} s, see {log}") from None
    text = log.read_text(errors="replace")
    if run.returncode or ERROR.search(text):
        tail = "\n".join(text.strip().splitlines()[-5:])
        raise Unreadable(f"{name}: OpenROAD ended with status {run.returncode} or an error, see {log}\n{tail}")
    lines = dump.read_text().splitlines() if dump.is_file() else []
    if not lines or lines[-1] != "complete":
        raise Unreadable(f"{name}: the dump {dump} is incomplete")

    result = {"dbu": None, "outline": None, "pins": {}, "shapes": {}, "obstructions": []}
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] == "dbu" and len(words) == 2:
                result["dbu"] = int(words[1])
            elif words[0] == "outline" and len(words) == 6:
                result["outline"] = (words[1], *map(int, words[2:]))
            elif words[0] == "pin" and len(words) == 4:
                result["pins"][words[1]] = (words[2], LEF_USE.get(words[3], words[3]))
            elif words[0] == "shape" and len(words) == 7:
                result["shapes"].setdefault(words[1], []).append((words[2], *map(int, words[3:])))
            elif words[0] == "obstruction" and len(words) == 6:
                result["obstructions"].append((words[1], *map(int, words[2:])))
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{name}: line '{line}' of {dump} does not parse") from None
    if not result["pins"]:
        raise Unreadable(f"{name}: no pins in {dump}")
    warnings = [found.groups() for found in map(WARNING.search, text.splitlines()) if found]
    return result, warnings


def taps(config):
    """Feed points (net, layer, x, y) of the sign-off configuration."""
    with open(config, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    points = [(net, layer, x, y) for net, items in sources.items() for layer, x, y in items]
    if not points:
        raise Unreadable(f"{config} gives no [power] sources")
    return points


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def rect(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1}, {y1}) ({x2}, {y2})"


def compare(lef, text, database, points):
    """Lines describing every difference, empty when both sides agree."""
    problems = []
    dbu = database["dbu"]

    if lef["dbu"] != dbu:
        problems.append(f"units: LEF {lef['dbu']}, database {dbu} per micron")
    _, x0, y0, width, height = database["outline"]
    if (x0, y0) != (0, 0):
        problems.append(f"outline: die starts at ({x0}, {y0}), not at the origin")
    if lef["outline"] != ("BLOCK", 0, 0, width, height):
        problems.append(f"outline: LEF {' '.join(map(str, lef['outline']))}, database BLOCK 0 0 {width} {height}")
    if text["class"] != "BLOCK" or text["origin"] != (0.0, 0.0):
        problems.append(f"outline: LEF text has CLASS {text['class']} and ORIGIN {text['origin']}")

    # OpenROAD's reading of the file must hold what the text holds
    text_shapes = in_dbu(text, dbu)
    for name in sorted(set(text_shapes) | set(lef["shapes"])):
        if sorted(text_shapes.get(name, [])) != sorted(lef["shapes"].get(name, [])):
            problems.append(f"pin {name}: OpenROAD read other shapes than the LEF text holds")

    for name in sorted(set(lef["pins"]) | set(database["pins"])):
        if name not in database["pins"]:
            problems.append(f"pin {name}: in the LEF, not in the database")
            continue
        if name not in lef["pins"]:
            problems.append(f"pin {name}: in the database, missing from the LEF")
            continue
        if lef["pins"][name] != database["pins"][name]:
            problems.append(f"pin {name}: LEF {' '.join(lef['pins'][name])}, "
                            f"database {' '.join(database['pins'][name])}")
        built = Counter(database["shapes"].get(name, []))
        written = Counter(lef["shapes"].get(name, []))
        if not built:
            problems.append(f"pin {name}: no shape in the database")
        for shape in sorted(built - written):
            problems.append(f"pin {name}: database shape {rect(shape)} missing from the LEF")
        for shape in sorted(written - built):
            problems.append(f"pin {name}: LEF shape {rect(shape)} not in the database")

    # each feed point on exactly one tap of its net, and no tap without one
    used = Counter()
    for net, layer, x, y in points:
        px, py = round(x * dbu), round(y * dbu)
        hits = [shape for shape in set(database["shapes"].get(net, []))
                if shape[0] == layer and shape[1] < px < shape[3] and shape[2] < py < shape[4]]
        if len(hits) != 1:
            problems.append(f"pin {net}: feed point ({x}, {y}) on {len(hits)} taps in the database, not 1")
        used.update(hits)
    for net in SUPPLY:
        for shape in sorted(set(database["shapes"].get(net, [])) - set(used)):
            problems.append(f"pin {net}: database tap {rect(shape)} has no feed point")

    # pins stay reachable: no obstruction over a pin on its layer
    for name, shapes in lef["shapes"].items():
        for layer, x1, y1, x2, y2 in shapes:
            for other, a1, b1, a2, b2 in lef["obstructions"]:
                if other == layer and a1 < x2 and a2 > x1 and b1 < y2 and b2 > y1:
                    problems.append(f"pin {name}: {rect((layer, x1, y1, x2, y2))} under an obstruction "
                                    f"{rect((other, a1, b1, a2, b2))}")
    layers = {shape[0] for shape in lef["obstructions"]}
    for layer in OBSTRUCTED:
        if layer not in layers:
            problems.append(f"obstructions: none on {layer}")
    return problems


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--design", default="uic_top")
    parser.add_argument("--db", required=True, help="the database that the abstract was written from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="*", default=[], help="further LEF files read ahead of the abstract")
    parser.add_argument("--config", default="signoff/uic_top.toml", help="sign-off configuration with the feed points")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        for path in [args.lef, args.db, args.tech_lef, args.config, *args.lefs]:
            if not Path(path).is_file():
                raise Unreadable(f"no file {path}")
        args.out.mkdir(parents=True, exist_ok=True)
        text = parse_lef(args.lef, args.design)
        points = taps(args.config)
        lefs = " ".join([args.tech_lef, *args.lefs, args.lef])
        lef, warnings = session("lef", args.out, args.design, task="lef", lefs=lefs)
        database, db_warnings = session("db", args.out, args.design, task="db", db=args.db)
        problems = compare(lef, text, database, points)
    except (Unreadable, OSError, UnicodeDecodeError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"abstract-check: ERROR, {error}")
        return STATUS_ERROR

    supply = sum(len(lef["shapes"].get(net, [])) for net in SUPPLY)
    signal = len([name for name in lef["pins"] if name not in SUPPLY])
    print(f"abstract-check: {args.lef} read with {' '.join(Path(f).name for f in [args.tech_lef, *args.lefs])}, "
          f"{signal} signal pins, {supply} tap shapes, {len(lef['obstructions'])} obstruction shapes")
    for code, message in warnings:
        print(f"warning {code} (LEF): {message}")
    for code, message in db_warnings:
        print(f"warning {code} (database): {message}")
    print(f"abstract-check: {len(warnings)} warnings reading the LEF, {len(db_warnings)} reading {args.db}")

    for line in problems[:SHOWN]:
        print(line)
    if len(problems) > SHOWN:
        print(f"... {len(problems) - SHOWN} more differences")
    if problems:
        print(f"abstract-check: FAIL, {len(problems)} differences from {args.db}")
        return STATUS_FAIL
    print(f"abstract-check: PASS, outline, {signal} signal pins and {supply} tap shapes equal to {args.db}")
    return STATUS_PASS


if __name__ == "__main__":
    sys.exit(main())
