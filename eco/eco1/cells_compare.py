# -----------------------------------------------------------------------------
# cells_compare.py : cells of the ECO's database against its start
# -----------------------------------------------------------------------------
# No cell may be added, removed, moved or resized, fill included, and every
# net that the ECO routed stays within the kit's fanout limit of 8.
import os
import sys

import odb

env = os.environ


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


start = load(env["CELLS_START"])
final = load(env["CELLS_FINAL"])


def cells(block):
    table = {}
    for inst in block.getInsts():
        table[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 inst.getPlacementStatus())
    return table


before = cells(start)
after = cells(final)
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
moved = sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:])
for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    print(f"cells_compare: {len(names)} cells {title}")
    for name in names[:20]:
        print(f"cells_compare:   {name}")

findings = len(added) + len(removed) + len(resized) + len(moved)
listed = [line.split()[0] for line in open(env["CELLS_NETS"]) if line.strip() and not line.startswith("#")]
for name in listed:
    net = final.findNet(name)
    if net is None:
        print(f"cells_compare: routed net {name} not in the database")
        findings += 1
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    print(f"cells_compare: {name}: {len(drivers)} driver, {len(loads)} loads")
    if len(loads) > 8 or len(drivers) != 1 or not loads:
        print(f"cells_compare: {name}: fanout outside 1 to 8 or not one driver")
        findings += 1

print(f"cells_compare: {len(before)} cells in the start, {len(after)} in the ECO's database")
if findings:
    print(f"cells_compare: FAIL, {findings} findings")
    sys.exit(1)
print("cells_compare: PASS")
