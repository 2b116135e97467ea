#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spef_compare.py : two SPEF files compared net by net
# -----------------------------------------------------------------------------
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rc_corner  # noqa: E402

# Status 1 is a difference or a corner mismatch, which spef-compare-bad
# relies on. Status 2 is a file that is missing or holds a line that does
# not parse.
STATUS_PASS  = 0
STATUS_FAIL  = 1
STATUS_ERROR = 2

RELATIVE = 1e-4
SHOWN    = 10

# Key, label, unit and absolute tolerance of each quantity. The resistor
# count must match exactly.
QUANTITIES = (
    ("total",      "total capacitance",    "pF",  1e-6),
    ("ground",     "ground capacitance",   "pF",  1e-6),
    ("coupling",   "coupling capacitance", "pF",  1e-6),
    ("resistance", "resistance",           "ohm", 1e-3),
    ("resistors",  "resistors",            "",    None),
)

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
R_UNITS     = {"OHM": 1.0, "KOHM": 1e3}
DIRECTIONS  = {"I", "O", "B"}
NET_PARTS   = ("net", "conn", "cap", "res")

KEYWORD = re.compile(r"\*[A-Z_]+$")
INDEX   = re.compile(r"\*\d+$")


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Parser
# -----------------------------------------------------------------------------
class Spef:
    def __init__(self, path):
        self.path = Path(path)
        self.names = {}
        self.nets = {}
        self.divider = "/"
        self.c_unit = None
        self.r_unit = None

    def plain(self, name):
        """Net name with its map index resolved and hierarchy written with /."""
        if INDEX.match(name):
            if name not in self.names:
                raise ValueError(f"{name} is not in the name map")
            name = self.names[name]
        name = name.replace("\\/", "/")
        if self.divider != "/":
            name = re.sub(r"(?<!\\)" + re.escape(self.divider), "/", name)
        return name

    def read(self):
        section = "header"
        net = None
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                try:
                    section, net = self.line(words, section, net)
                except (ValueError, IndexError) as error:
                    raise Unreadable(f"{self.path}:{number}: {error} in section {section}: "
                                     f"{line.strip()[:120]}") from None
        if section != "between":
            raise Unreadable(f"{self.path}: ends in section {section}, not after a net's *END")
        return self

    def line(self, words, section, net):
        key = words[0]

        # Header
        if key in HEADER_KEYS:
            if section != "header":
                raise ValueError(f"{key} after the header")
            if key == "*DIVIDER":
                self.divider = words[1]
            elif key == "*C_UNIT":
                unit = words[2].upper()
                if unit not in rc_corner.UNITS_PF:
                    raise ValueError(f"unknown capacitance unit {words[2]}")
                self.c_unit = float(words[1]) * rc_corner.UNITS_PF[unit]
            elif key == "*R_UNIT":
                unit = words[2].upper()
                if unit not in R_UNITS:
                    raise ValueError(f"unknown resistance unit {words[2]}")
                self.r_unit = float(words[1]) * R_UNITS[unit]
            return section, net

        # Name map and ports
        if key == "*NAME_MAP" and section == "header":
            return "name_map", net
        if key == "*PORTS" and section in ("header", "name_map"):
            return "ports", net
        if section == "name_map" and INDEX.match(key):
            if len(words) != 2 or key in self.names:
                raise ValueError("bad or repeated name map entry")
            self.names[key] = words[1]
            return section, net
        if section == "ports" and not KEYWORD.match(key):
            if len(words) < 2 or words[1] not in DIRECTIONS:
                raise ValueError("bad port entry")
            return section, net

        # Nets
        if key == "*D_NET" and section in ("header", "name_map", "ports", "between"):
            if self.c_unit is None or self.r_unit is None:
                raise ValueError("net before the *C_UNIT and *R_UNIT lines")
            if len(words) != 3:
                raise ValueError("bad *D_NET line")
            name = self.plain(words[1])
            if name in self.nets:
                raise ValueError(f"net {name} appears twice")
            net = {"name": name, "total": float(words[2]) * self.c_unit, "ground": 0.0, "coupling": 0.0,
                   "resistance": 0.0, "resistors": 0}
            return "net", net
        if key == "*CONN" and section == "net":
            return "conn", net
        if key == "*CAP" and section in ("net", "conn"):
            return "cap", net
        if key == "*RES" and section in ("net", "conn", "cap"):
            return "res", net
        if key == "*END" and section in NET_PARTS:
            self.nets[net.pop("name")] = net
            return "between", None

        if section == "conn" and key in ("*I", "*P"):
            if len(words) < 3 or words[2] not in DIRECTIONS:
                raise ValueError("bad connection")
            return section, net
        if section == "cap" and not KEYWORD.match(key):
            int(key)
            if len(words) == 3:
                net["ground"] += float(words[2]) * self.c_unit
            elif len(words) == 4:
                net["coupling"] += float(words[3]) * self.c_unit
            else:
                raise ValueError("bad capacitance entry")
            return section, net
        if section == "res" and not KEYWORD.match(key):
            int(key)
            if len(words) != 4:
                raise ValueError("bad resistance entry")
            net["resistance"] += float(words[3]) * self.r_unit
            net["resistors"] += 1
            return section, net

        raise ValueError("unexpected line")


def load(path):
    try:
        spef = Spef(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}") from None
    if not spef.nets:
        raise Unreadable(f"{path}: no *D_NET")
    return spef


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def relative(reference, candidate):
    scale = max(abs(reference), abs(candidate))
    return abs(reference - candidate) / scale if scale else 0.0


def equal(reference, candidate, absolute):
    if absolute is None:
        return reference == candidate
    if not (math.isfinite(reference) and math.isfinite(candidate)):
        return False
    return abs(reference - candidate) <= max(RELATIVE * max(abs(reference), abs(candidate)), absolute)


def compare(reference, candidate):
    worst = {key: (0.0, None) for key, *_ in QUANTITIES}
    differing = []
    for name, ours in reference.nets.items():
        theirs = candidate.nets.get(name)
        if theirs is None:
            differing.append((name, [("only in the reference", None, None, "")]))
            continue
        found = []
        for key, label, unit, absolute in QUANTITIES:
            difference = relative(ours[key], theirs[key])
            if difference > worst[key][0]:
                worst[key] = (difference, name)
            if not equal(ours[key], theirs[key], absolute):
                found.append((label, ours[key], theirs[key], unit))
        if found:
            differing.append((name, found))
    for name in candidate.nets:
        if name not in reference.nets:
            differing.append((name, [("only in the candidate", None, None, "")]))
    compared = sum(1 for name in reference.nets if name in candidate.nets)
    return compared, differing, worst


def value(number):
    return str(number) if isinstance(number, int) else f"{number:.6g}"


def report(reference, candidate, compared, differing, worst):
    for role, spef in (("reference", reference), ("candidate", candidate)):
        print(f"{role:10s}  {spef.path}, {rc_corner.rc_of(spef.path)} RC, {len(spef.nets)} nets")
    print()

    labels = {key: label for key, label, *_ in QUANTITIES}
    key, (largest, net) = max(worst.items(), key=lambda item: item[1][0])
    print(f"nets compared     {compared}")
    print(f"nets differing    {len(differing)}")
    if net:
        print(f"worst difference  {largest:.3g} {labels[key]} ({net})")
    else:
        print("worst difference  0")
    print()

    print(f"{'quantity':22s}  {'worst relative':14s}  net")
    for key, label, *_ in QUANTITIES:
        difference, name = worst[key]
        print(f"{label:22s}  {difference:<14.3g}  {name or '-'}")

    if differing:
        print()
        print(f"First {min(SHOWN, len(differing))} of {len(differing)} differing nets (reference / candidate):")
        width = max(len(name) for name, _ in differing[:SHOWN])
        for name, found in differing[:SHOWN]:
            for label, ours, theirs, unit in found:
                if ours is None:
                    print(f"  {name:{width}s}  {label}")
                else:
                    print(f"  {name:{width}s}  {label:20s}  {value(ours)} / {value(theirs)} {unit}".rstrip())


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="compare two SPEF files net by net")
    parser.add_argument("reference", help="sign-off's extraction")
    parser.add_argument("candidate", help="the file compared with it")
    args = parser.parse_args()

    try:
        corners = []
        for path in (args.reference, args.candidate):
            if not Path(path).is_file():
                raise Unreadable(f"no file {path}")
            corners.append((rc_corner.rc_of(path), rc_corner.c_unit(path)))
    except (rc_corner.CornerError, OSError, Unreadable) as error:
        print(f"spef_compare: ERROR, {error}")
        return STATUS_ERROR

    (reference_rc, reference_unit), (candidate_rc, candidate_unit) = corners
    if reference_rc != candidate_rc:
        print(f"spef_compare: FAIL, corners differ by header, the reference {args.reference} holds {reference_rc} "
              f"RC (C_UNIT {reference_unit:g} PF) and the candidate {args.candidate} {candidate_rc} RC "
              f"(C_UNIT {candidate_unit:g} PF)")
        return STATUS_FAIL

    try:
        reference = load(args.reference)
        candidate = load(args.candidate)
    except Unreadable as error:
        print(f"spef_compare: ERROR, {error}")
        return STATUS_ERROR

    compared, differing, worst = compare(reference, candidate)
    report(reference, candidate, compared, differing, worst)
    print()
    if differing:
        print(f"spef_compare: FAIL, {len(differing)} of {len(reference.nets.keys() | candidate.nets.keys())} "
              f"nets differ")
        return STATUS_FAIL
    print(f"spef_compare: PASS, {compared} nets equal within {RELATIVE:g} relative, {QUANTITIES[0][3]:g} pF "
          f"or {QUANTITIES[3][3]:g} ohm")
    return STATUS_PASS


if __name__ == "__main__":
    sys.exit(main())
