#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# timing_table.py : ECO 1's paths before and after, against the goals
# -----------------------------------------------------------------------------
# The splice's links are timed in shift at fast, and the clock leaf's sinks
# in capture at fast, on the ECO's extracted parasitics. Either below the
# top's hold goal stops the ECO, and so does a changed cone below the setup
# goal. A missing measurement fails as well.
import glob
import sys

HOLD_GOAL = 0.05
SETUP_GOAL = 0.17

reports = sys.argv[1]
rows = []
for path in sorted(glob.glob(f"{reports}/timing_*.tsv")):
    for line in open(path):
        side, mode, corner, label, value = line.rstrip("\n").split("\t")
        rows.append((side, mode, corner, label, value))
if not rows:
    sys.exit("timing_table: no measurement found")

findings = []
table = [f"{'side':<6} {'mode':<8} {'corner':<5} {'slack':>8}  path"]
for side, mode, corner, label, value in rows:
    table.append(f"{side:<6} {mode:<8} {corner:<5} {value:>8}  {label}")
    if side != "final":
        continue
    if value == "none":
        if label.startswith("link") or "trim_hold" in label:
            findings.append(f"{mode} {corner} {label}: no path")
        continue
    slack = float(value)
    if label.startswith("hold") or label.startswith("link"):
        if slack < HOLD_GOAL:
            findings.append(f"{mode} {corner} {label}: hold {slack:+.3f} ns below {HOLD_GOAL}")
    elif label.startswith("setup") and slack < SETUP_GOAL:
        findings.append(f"{mode} {corner} {label}: setup {slack:+.3f} ns below {SETUP_GOAL}")

links = [row for row in rows if row[0] == "final" and row[3].startswith("link")]
if len(links) != 2:
    findings.append(f"{len(links)} splice links timed, 2 expected")

print("\n".join(table))
for finding in findings:
    print(f"timing_table: {finding}")
if findings:
    print(f"timing_table: FAIL, {len(findings)} findings")
    sys.exit(1)
print("timing_table: PASS")
