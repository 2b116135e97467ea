#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_digest.py : per-layer digest of a GDS, and its comparison
# -----------------------------------------------------------------------------
# The stream's header carries its write date, so a file checksum changes on
# every build. Each layer is hashed instead over every cell's shapes, and the
# cell tree over every instance, in a sorted order that the writer cannot
# change.
import argparse
import hashlib
import sys

import klayout.db as kdb


def digest(path):
    layout = kdb.Layout()
    layout.read(path)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        lines = []
        for cell in layout.each_cell():
            for shape in cell.shapes(index).each():
                lines.append(f"{cell.name} {shape}")
        lines.sort()
        key = f"{info.layer}/{info.datatype}"
        text = "\n".join(lines).encode()
        layers[key] = (len(lines), hashlib.sha256(text).hexdigest())
    tree = []
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            tree.append(f"{cell.name} {instance.cell.name} {instance.cplx_trans} {instance.na} {instance.nb}")
    tree.sort()
    layers["cells"] = (len(tree), hashlib.sha256("\n".join(tree).encode()).hexdigest())
    return layers


def write(layers, stream):
    for key in sorted(layers, key=lambda k: (k == "cells", k)):
        count, value = layers[key]
        stream.write(f"{key:<10} {count:>9} {value}\n")


def read(path):
    layers = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"gds_digest: {path}:{number}: unparsed line")
        layers[fields[0]] = (int(fields[1]), fields[2])
    if not layers:
        sys.exit(f"gds_digest: {path}: no layer")
    return layers


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--write", help="digest file to write")
parser.add_argument("--compare", help="digest file to compare with")
parser.add_argument("--note", help="comment line for the written digest")
arguments = parser.parse_args()

layers = digest(arguments.gds)
if arguments.write:
    with open(arguments.write, "w") as stream:
        stream.write("# layer/datatype, shapes, SHA-256 of the sorted shapes (gds_digest.py)\n")
        if arguments.note:
            stream.write(f"# {arguments.note}\n")
        write(layers, stream)
if arguments.compare:
    reference = read(arguments.compare)
    differ = []
    for key in sorted(set(reference) | set(layers)):
        if reference.get(key) != layers.get(key):
            differ.append(key)
            print(f"gds_digest: {key} differs: reference {reference.get(key)}, {arguments.gds} {layers.get(key)}")
    if differ:
        print(f"gds_digest: FAIL, {len(differ)} of {len(reference)} entries differ")
        sys.exit(1)
    print(f"gds_digest: PASS, {len(reference)} entries equal")
if not arguments.write and not arguments.compare:
    write(layers, sys.stdout)
