#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abstract_compare.py : outline and pins of two abstracts
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

PASS, FAIL, ERROR = 0, 1, 2


def read_abstract(path, cell):
    """Size, and the direction, use and shapes of every pin, the shapes as sorted (layer, rectangle) tuples."""
    text = Path(path).read_text()
    name = re.escape(cell)
    found = re.search(rf"^MACRO\s+{name}\s*$(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no MACRO {cell}")
    body = found.group(1)
    size = re.search(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {cell} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s+PIN\s+(\S+)\s*$(.*?)^\s+END\s+\1\s*$", body, re.M | re.S):
        if name in pins:
            raise ValueError(f"{path}: pin {name} is given twice")
        pin = {"direction": None, "use": None, "shapes": []}
        layer = None
        for line in pin_body.splitlines():
            if match := re.match(r"\s+(DIRECTION|USE)\s+(\S+)\s*;", line):
                pin[match.group(1).lower()] = match.group(2)
            elif match := re.match(r"\s+LAYER\s+(\S+)\s*;", line):
                layer = match.group(1)
            elif match := re.match(r"\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
                if layer is None:
                    raise ValueError(f"{path}: pin {name} has a RECT before any LAYER")
                pin["shapes"].append((layer, tuple(round(float(value), 3) for value in match.groups())))
            elif re.match(r"\s+(RECT|POLYGON|VIA)\b", line):
                raise ValueError(f"{path}: pin {name}, shape not compared: {line.strip()}")
        if not pin["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
        pin["shapes"].sort()
        pins[name] = pin
    if not pins:
        raise ValueError(f"{path}: MACRO {cell} has no pins")
    if len(re.findall(r"^\s+PIN\s", body, re.M)) != len(pins):
        raise ValueError(f"{path}: MACRO {cell} has a PIN without its END")
    return tuple(round(float(value), 3) for value in size.groups()), pins


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of one cell in an abstract against a reference.")
    parser.add_argument("reference", help="abstract of the earlier release")
    parser.add_argument("abstract", help="abstract to compare")
    parser.add_argument("--cell", default="uic_top", help="MACRO compared, uic_top or uic_lane")
    arguments = parser.parse_args()

    try:
        reference_size, reference_pins = read_abstract(arguments.reference, arguments.cell)
        size, pins = read_abstract(arguments.abstract, arguments.cell)
    except (OSError, ValueError) as error:
        print(f"abstract-compare: ERROR, {error}")
        return ERROR

    differences = []
    if size != reference_size:
        differences.append(f"outline {size[0]} x {size[1]} um, was {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(reference_pins) - set(pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(reference_pins)):
        pin, reference = pins[name], reference_pins[name]
        for key in ("direction", "use"):
            if pin[key] != reference[key]:
                differences.append(f"pin {name} {key} {pin[key]}, was {reference[key]}")
        if pin["shapes"] != reference["shapes"]:
            moved = [shape for shape in pin["shapes"] if shape not in reference["shapes"]]
            lost = [shape for shape in reference["shapes"] if shape not in pin["shapes"]]
            differences.append(f"pin {name} differs: now {moved}, was {lost}")

    supplies = [name for name in pins if name in ("VDD", "VSS")]
    taps = sum(len(pins[name]["shapes"]) for name in supplies)
    print(f"cell       {arguments.cell}")
    print(f"reference  {arguments.reference}: {reference_size[0]} x {reference_size[1]} um, "
          f"{len(reference_pins)} pins")
    print(f"abstract   {arguments.abstract}: {size[0]} x {size[1]} um, {len(pins)} pins, "
          f"{taps} supply shapes on {len(supplies)} nets")
    for line in differences:
        print(f"  {line}")
    if differences:
        print(f"abstract-compare: FAIL, {len(differences)} differences")
        return FAIL
    print(f"abstract-compare: PASS, outline and {len(pins)} pins with direction, use and every shape equal")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
