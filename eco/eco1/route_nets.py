# -----------------------------------------------------------------------------
# route_nets.py : route listed nets with every other net's wiring held
# -----------------------------------------------------------------------------
# The router moves neighbours and clock trunks of a routed database, and a
# fixed or dont_touch wire does not stop it. This session is read from the
# DEF instead: every net but the listed ones becomes a special net whose
# shapes are special wires, so the router sees them as fixed shapes and routes
# the listed nets alone. Their wiring is written out for the database.
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
for lef in env["ROUTE_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["ROUTE_DEF"])
block = design.getBlock()

routed = [line.split()[0] for line in open(env["ROUTE_NETS"]) if line.strip() and not line.startswith("#")]
nets = {}
for name in routed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"route_nets: net {name} not found")
    nets[name] = net


# -----------------------------------------------------------------------------
# Held nets as special wires
# -----------------------------------------------------------------------------
def hold(net):
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        via = shape.getVia()
                    box = shape.getBox()
                    bbox = via.getBBox()
                    x = box.xMin() - bbox.xMin()
                    y = box.yMin() - bbox.yMin()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    box = shape.getBox()
                    odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "NONE")
        odb.dbWire_destroy(wire)
    net.setSpecial()


# The path iterator gives segments and vias but not the patches that the
# router drew for minimum area, and the decoder cannot hand their rectangles
# to Python. They are taken from the DEF, where each is a RECT relative to
# its own point.
PATCH = re.compile(r"(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
text = open(env["ROUTE_DEF"]).read()
patches = {}
for entry in text[text.index("\nNETS "):text.index("\nEND NETS")].split("\n    - ")[1:]:
    found = PATCH.findall(" ".join(entry.split()))
    if found:
        patches[entry.split(None, 1)[0]] = found

held = 0
patched = 0
for net in block.getNets():
    if net.getName() in nets or net.isSpecial():
        continue
    hold(net)
    for layer, x, y, dx1, dy1, dx2, dy2 in patches.get(net.getName(), []):
        x, y = int(x), int(y)
        swire = net.getSWires()[0]
        odb.dbSBox_create(swire, block.getTech().findLayer(layer), x + int(dx1), y + int(dy1), x + int(dx2),
                          y + int(dy2), "NONE")
        patched += 1
    held += 1
print(f"route_nets: {patched} patches of held nets drawn")
for net in nets.values():
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
print(f"route_nets: {held} nets held as special wiring, {len(nets)} to route")

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
threads = int(env.get("ROUTE_THREADS", "4"))
drc_report = env["ROUTE_DRC"]


def run(command):
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"route_nets: $message\"; exit 1 }}")


run(f"set_thread_count {threads}")
run(f"source {env['ROUTE_FASTROUTE']}")
run("global_route -verbose")
run(f"detailed_route -output_drc {drc_report} -verbose 1")

# A held net whose wiring blocks a routed net's pin shows up in a violation
# with it. Such neighbours are named, so that the next round routes them too.
violations = 0
neighbours = set()
if os.path.exists(drc_report):
    for line in open(drc_report):
        if line.startswith("violation type"):
            violations += 1
        elif line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:") and source[4:] not in nets:
                    neighbours.add(source[4:])
print(f"route_nets: {violations} routing violations")
for name in sorted(neighbours):
    print(f"route_nets: held net {name} is in a violation")

# -----------------------------------------------------------------------------
# Wiring of the routed nets
# -----------------------------------------------------------------------------
# The decoder cannot hand a patch's rectangle to Python, so each net's wiring
# is taken from this session's DEF, in the syntax that read_def accepts.
scratch_def = env["ROUTE_OUT"] + ".def"
run(f"write_def {scratch_def}")

text = open(scratch_def).read()
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
entries = {}
for entry in section.split("\n    - ")[1:]:
    name = entry.split(None, 1)[0]
    if name in nets:
        entries[name] = entry
result = {"violations": violations, "neighbours": sorted(neighbours), "nets": {}}
for name in nets:
    if name not in entries:
        sys.exit(f"route_nets: {name} missing from the session's DEF")
    entry = entries[name]
    if "+ ROUTED" not in entry:
        print(f"route_nets: {name} has no wiring")
        result["nets"][name] = None
        continue
    routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
    for end in ("\n      + ", ";"):
        if end in routing:
            routing = routing[:routing.index(end)]
    result["nets"][name] = " ".join(routing.split())

vias = {}
section = text[text.index("\nVIAS "):text.index("\nEND VIAS")] if "\nVIAS " in text else ""
for entry in section.split("\n    - ")[1:]:
    vias[entry.split(None, 1)[0]] = " ".join(entry.split())
result["vias"] = vias
json.dump(result, open(env["ROUTE_OUT"], "w"), indent=1)
