#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# wiring_compare.py : net wiring of two DEFs, net by net
# -----------------------------------------------------------------------------
# Every net whose connections or wiring differ must be on the routed list,
# and a clock net only if it is also named as the chosen leaf. The special
# nets (supplies) must be equal as a whole.
import argparse
import sys


def sections(path):
    text = open(path).read()
    nets = {}
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    for entry in text[begin:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        nets[name] = " ".join(entry.split())
    begin = text.index("\nSPECIALNETS ")
    end = text.index("\nEND SPECIALNETS")
    return nets, " ".join(text[begin:end].split())


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--listed", required=True, help="routed nets, one a line")
parser.add_argument("--clock", action="append", default=[], help="clock net allowed to change")
arguments = parser.parse_args()

listed = {line.split()[0] for line in open(arguments.listed) if line.strip() and not line.startswith("#")}
start_nets, start_special = sections(arguments.start)
final_nets, final_special = sections(arguments.final)

faults = []
if start_special != final_special:
    faults.append("special nets (supplies) differ")
changed = []
for name in sorted(set(start_nets) | set(final_nets)):
    if start_nets.get(name) == final_nets.get(name):
        continue
    changed.append(name)
    entry = final_nets.get(name) or start_nets.get(name)
    clock = "+ USE CLOCK" in entry
    if name not in listed:
        faults.append(f"{name}: wiring changed but not listed")
    elif clock and name not in arguments.clock:
        faults.append(f"{name}: clock net changed but not the chosen leaf")
    print(f"wiring_compare: changed {'clock ' if clock else ''}{name}")
for name in sorted(listed - set(changed)):
    print(f"wiring_compare: listed {name} unchanged")

clocks = sum(1 for entry in start_nets.values() if "+ USE CLOCK" in entry)
print(f"wiring_compare: {len(changed)} of {len(start_nets)} nets changed, {len(listed)} listed, "
      f"{clocks} clock nets compared")
for fault in faults:
    print(f"wiring_compare: {fault}")
if faults:
    print(f"wiring_compare: FAIL, {len(faults)} findings")
    sys.exit(1)
print("wiring_compare: PASS")
