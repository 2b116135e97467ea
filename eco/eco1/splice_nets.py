# -----------------------------------------------------------------------------
# splice_nets.py : wiring of the routed nets into the database
# -----------------------------------------------------------------------------
# Each listed net loses whatever wiring it had and takes the wiring that
# route_nets.py found for it. No other net is touched.
import json
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["SPLICE_DB"])
block = design.getBlock()
db_tech = block.getTech()
routed = json.load(open(env["SPLICE_WIRING"]))

if routed["violations"]:
    sys.exit(f"splice_nets: the routing left {routed['violations']} violations")


def find_via(name):
    via = db_tech.findVia(name)
    if via is not None:
        return via, True
    via = block.findVia(name)
    if via is None:
        sys.exit(f"splice_nets: via {name} is in neither the technology nor the block")
    if name in routed["vias"] and name not in start_vias:
        sys.exit(f"splice_nets: via {name} was made by the routing session and is not in the block")
    return via, False


# One path of the DEF's regular wiring: a layer, an optional rule, then
# points, vias and patches in order, as read_def encodes them.
def splice(net, routing):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    if routing is None:
        return
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    last = [None, None]
    while index < len(tokens):
        if tokens[index] == "NEW":
            index += 1
        layer = db_tech.findLayer(tokens[index])
        if layer is None:
            sys.exit(f"splice_nets: {net.getName()}: layer {tokens[index]} not found")
        index += 1
        rule = None
        if tokens[index] == "TAPERRULE":
            rule = block.findNonDefaultRule(tokens[index + 1])
            if rule is None:
                sys.exit(f"splice_nets: {net.getName()}: rule {tokens[index + 1]} not found")
            rule = rule.getLayerRule(layer)
            index += 2
        if rule is None:
            encoder.newPath(layer, "ROUTED")
        else:
            encoder.newPath(layer, "ROUTED", rule)
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = [x, y]
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                elif len(values) == 2:
                    encoder.addPoint(x, y)
                else:
                    sys.exit(f"splice_nets: {net.getName()}: point {values} not understood")
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                values = [int(value) for value in tokens[index + 2:close]]
                encoder.addRect(*values)
                index = close + 1
            elif token in ("VIRTUAL", "MASK", "STYLE", "TAPER", "SHAPE"):
                sys.exit(f"splice_nets: {net.getName()}: {token} is not carried over")
            else:
                via, is_tech = find_via(token)
                if is_tech:
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    sys.exit(f"splice_nets: {net.getName()}: rotated via {token} is not carried over")
    encoder.end()


start_vias = {via.getName() for via in block.getVias()}
for name, steps in routed["nets"].items():
    net = block.findNet(name)
    if net is None:
        sys.exit(f"splice_nets: net {name} not found")
    splice(net, steps)
    print(f"splice_nets: {name} spliced")

design.writeDb(env["SPLICE_OUT"])
