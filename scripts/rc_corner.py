#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rc_corner.py : RC corner of a SPEF, read from its header
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# Capacitance scale of each RC corner. The kit's corners keep nominal
# resistance and scale every capacitance, coupling included, so a corner
# file differs from the nominal extraction in its C_UNIT line alone.
SCALE = {"max": 1.12, "min": 0.88, "nominal": 1.0}

# RC corner read with each timing corner, and the file names that the
# sign-off's extraction gives them
RC_OF_CORNER = {"slow": "max", "fast": "min", "typ": "nominal"}
CORNER_FILE = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}

UNITS_PF = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
HEADER_LINES = 200


class CornerError(Exception):
    pass


def c_unit(path):
    """Capacitance unit of a SPEF in pF, from its *C_UNIT line."""
    with open(path, errors="replace") as file:
        for number, line in enumerate(file):
            if number >= HEADER_LINES or line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            match = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)", line)
            if match:
                unit = match.group(2).upper()
                if unit not in UNITS_PF:
                    raise CornerError(f"{path}: unknown capacitance unit {match.group(2)}")
                return float(match.group(1)) * UNITS_PF[unit]
    raise CornerError(f"{path}: no *C_UNIT line in the header")


def rc_of(path):
    """RC corner of a SPEF: max, min or nominal."""
    scale = c_unit(path)
    for name, value in SCALE.items():
        if abs(scale - value) < 1e-6:
            return name
    raise CornerError(f"{path}: C_UNIT {scale:g} PF is no RC corner of the kit ({SCALE})")


def require(path, corner):
    """Raise unless the SPEF holds the RC corner that a timing corner reads."""
    wanted = RC_OF_CORNER[corner]
    found = rc_of(path)
    if found != wanted:
        raise CornerError(f"{path}: {found} RC by its header (C_UNIT {c_unit(path):g} PF), "
                          f"but the {corner} corner reads {wanted} RC")
    return found


def write_corners(raw, folder):
    """Write the three corner files from a nominal extraction."""
    text = Path(raw).read_text()
    if rc_of(raw) != "nominal":
        raise CornerError(f"{raw}: not a nominal extraction")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for corner, name in CORNER_FILE.items():
        scale = SCALE[RC_OF_CORNER[corner]]
        unit = f"*C_UNIT {scale:g} PF"
        written, count = re.subn(r"^\*C_UNIT\s+\S+\s+\S+\s*$", unit, text, count=1, flags=re.M)
        if count != 1:
            raise CornerError(f"{raw}: no *C_UNIT line to rewrite")
        (folder / f"{name}.spef").write_text(written)
        print(f"rc_corner: {folder / name}.spef, {RC_OF_CORNER[corner]} RC ({unit})")


def main():
    parser = argparse.ArgumentParser(description="RC corner of SPEF files by their header")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--corner", choices=sorted(RC_OF_CORNER), help="timing corner that reads the files")
    parser.add_argument("--write", nargs=2, metavar=("RAW", "FOLDER"), help="write corner files from a nominal SPEF")
    args = parser.parse_args()
    try:
        if args.write:
            write_corners(*args.write)
        for path in args.files:
            if args.corner:
                require(path, args.corner)
                print(f"rc_corner: {path}: {rc_of(path)} RC, as the {args.corner} corner reads")
            else:
                print(f"rc_corner: {path}: {rc_of(path)} RC (C_UNIT {c_unit(path):g} PF)")
    except CornerError as error:
        print(f"rc_corner: ERROR, {error}")
        return 1
    except OSError as error:
        print(f"rc_corner: ERROR, {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
