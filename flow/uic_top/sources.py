#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sources.py : top RTL files without the lane's units
# -----------------------------------------------------------------------------
import json

top = json.load(open("designs/uic_top.json"))["files"]
lane = json.load(open("designs/uic_lane.json"))["files"]
shared = {"rtl/uic_pkg.sv"}

print(" ".join(path for path in top if path not in lane or path in shared))
