#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lib_scale.py : scale one pin's Liberty tables
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def pin_span(text, pin):
    """Start and end of the group of one pin, found by counting braces."""
    opening = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not opening:
        raise ValueError(f"no pin {pin}")
    depth = 0
    for position in range(opening.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return opening.start(), position + 1
    raise ValueError(f"pin {pin} is not closed")


def scale(text, pin, tables, factor):
    """Text with every value of the named tables of one pin multiplied, and the count of tables changed."""
    start, end = pin_span(text, pin)
    table = re.compile(r"(\b(?:" + "|".join(map(re.escape, tables)) + r")\s*\([^)]*\)\s*\{[^}]*?\bvalues\s*\()"
                       r"([^)]*)(\)\s*;)")

    def multiply(quoted):
        return NUMBER.sub(lambda value: f"{float(value.group()) * factor:.5f}", quoted.group())

    body, changed = table.subn(lambda found: found.group(1) + re.sub(r'"[^"]*"', multiply, found.group(2))
                               + found.group(3), text[start:end])
    return text[:start] + body + text[end:], changed


def main():
    parser = argparse.ArgumentParser(description="Copy of a Liberty file with the tables of one pin scaled.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--pin", required=True, help="pin name as the Liberty file spells it, e.g. cln_data[5]")
    parser.add_argument("--table", action="append", required=True, help="table group, e.g. rise_transition")
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()

    try:
        text, changed = scale(arguments.source.read_text(), arguments.pin, arguments.table, arguments.factor)
    except (OSError, ValueError) as error:
        print(f"lib-scale: ERROR, {error}")
        return 2
    if not changed:
        print(f"lib-scale: ERROR, pin {arguments.pin} has no {' or '.join(arguments.table)} table")
        return 2
    arguments.target.write_text(text)
    tables = "table" if changed == 1 else "tables"
    print(f"lib-scale: {changed} {tables} of {arguments.pin} ({' '.join(arguments.table)}) scaled by "
          f"{arguments.factor:g} in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
