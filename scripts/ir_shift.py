#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_shift.py : static IR drop of the scan shift workload
# -----------------------------------------------------------------------------
import argparse
import csv
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SUPPLY_V = 1.2
SHIFT_PERIOD_NS = 39.0625
LIMIT_PCT = {"uic_lane": 0.7, "uic_top": 0.9}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
RUN_LIMIT_S = 3600

# Exit status 1 is a drop over its limit, which ir-shift-bad relies on.
# Status 2 is anything missing, unparsed or crashed.
STATUS_FAIL = 1
STATUS_ERROR = 2

NUMBER = r"([-+]?(?:\d+\.?\d*(?:[eE][-+]?\d+)?|nan|-nan|inf|-inf))"


class Error(Exception):
    pass


def number(text, what):
    value = float(text)
    if not math.isfinite(value):
        raise Error(f"{what} is {text}")
    return value


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def require(path, what):
    if not Path(path).is_file():
        raise Error(f"no {what} {path}")
    return str(path)


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise Error(f"{name} is not set")
    return value


def configuration(level):
    with open(f"signoff/{level}.toml", "rb") as file:
        return tomllib.load(file)


def stage_database(level, stage, config):
    if stage == "place":
        return f"build/{level}/results/3_place.odb"
    path = config["files"]["odb"]
    for name, value in config.get("vars", {}).items():
        path = path.replace(f"${name}", value)
    return path


def liberty_files(level, config):
    sram_dir = Path(environment("PDK_ROOT")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    platform = Path(environment("FLOW_HOME")) / "platforms/ihp-sg13g2/lib"
    files = [require(platform / "sg13g2_stdcell_typ_1p20V_25C.lib", "Liberty")]
    for macro in config.get("macro", []):
        if "lib" in macro:
            files.append(require(macro["lib"]["typical"], f"Liberty of {macro['name']}"))
        else:
            files.append(require(sram_dir / f"{macro['name']}_typ_1p20V_25C.lib", "Liberty"))
    return files


def shift_constraints(config):
    for mode in config.get("mode", []):
        if mode["name"] == "shift":
            return [require(sdc, "constraints") for sdc in mode["sdc"]]
    raise Error("no shift mode in the sign-off configuration")


def power_sources(path, out):
    with open(path, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    files = {}
    for net, volts in (("VDD", SUPPLY_V), ("VSS", 0.0)):
        taps = sources.get(net, [])
        if not taps:
            raise Error(f"no {net} sources in {path}")
        lines = []
        for layer, x, y in taps:
            if layer != "TopMetal2":
                raise Error(f"{net} source at {x}, {y} is on {layer}, not TopMetal2")
            # feed point of 1 um, so the tap is not widened into a strip
            lines.append(f"{x},{y},1.0,{volts}\n")
        files[net] = out / f"{net}.vsrc"
        files[net].write_text("".join(lines))
    return files, {net: len(sources[net]) for net in ("VDD", "VSS")}


# -----------------------------------------------------------------------------
# Activity file
# -----------------------------------------------------------------------------
# The scopes come from the VCD header and the window from its first and last
# time. The simulation keeps time to 1 ps, so a shift period there is 39.064 ns.
def vcd_activity(path):
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    stack = []
    scopes = {}
    timescale = None
    first = None
    with open(path) as file:
        header = True
        for line in file:
            words = line.split()
            if not words:
                continue
            if header:
                if words[0] == "$scope":
                    stack.append(words[2])
                    if words[2] == "u_top" or (len(stack) > 1 and stack[-2] == "u_top" and words[2] in LANES):
                        scopes[words[2]] = "/".join(stack)
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$timescale":
                    match = re.match(r"(\d+)\s*(fs|ps|ns|us)$", "".join(words[1:]).replace("$end", ""))
                    if match:
                        timescale = int(match.group(1)) * units[match.group(2)]
                elif words[0] == "$enddefinitions":
                    header = False
            elif line.startswith("#"):
                first = int(line[1:])
                break
    with open(path, "rb") as file:
        file.seek(max(0, file.seek(0, os.SEEK_END) - 65536))
        times = [line for line in file.read().splitlines() if line.startswith(b"#")]
    if timescale is None or first is None or not times:
        raise Error(f"no timescale or times in {path}")
    missing = [name for name in ["u_top"] + LANES if name not in scopes]
    if missing:
        raise Error(f"no scope {' '.join(missing)} in {path}")
    window_ns = (int(times[-1][1:]) - first) * timescale
    pulses = window_ns / SHIFT_PERIOD_NS
    if window_ns <= 0 or abs(pulses - round(pulses)) > 0.01:
        raise Error(f"activity window of {window_ns} ns is not a whole number of shift periods")
    return (window_ns, round(pulses)), scopes


# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------
def analyse(level, database, liberty, sdc, spef, vcd, cells, scopes, sources, macro_power, out):
    out.mkdir(parents=True, exist_ok=True)
    log = out / "openroad.log"
    env = dict(os.environ,
               DATABASE=database,
               LIBERTY=" ".join(liberty),
               SDC=" ".join(sdc),
               SPEF=spef or "",
               VCD=vcd,
               SCOPES=" ".join(f"{name} {scope}" for name, scope in scopes),
               SOURCES_VDD=str(sources.get("VDD", "")),
               SOURCES_VSS=str(sources.get("VSS", "")),
               MACRO_POWER=" ".join(f"{name} {watts!r}" for name, watts in macro_power.items()),
               SUPPLY=str(SUPPLY_V),
               OUT=str(out))
    started = time.time()
    try:
        with open(log, "w") as file:
            status = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", "scripts/ir_shift.tcl"],
                                    env=env, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=RUN_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise Error(f"{level}: time-out after {RUN_LIMIT_S} s, see {log}")
    except FileNotFoundError:
        raise Error("openroad not found")
    seconds = time.time() - started
    text = log.read_text(errors="replace")
    if status != 0 or "ir_shift: done" not in text:
        raise Error(f"{level}: OpenROAD stopped with status {status}, see {log}")
    result = parse_level(level, text, scopes, log) | {"seconds": seconds}
    if result["cells"] != cells:
        raise Error(f"{level}: the activity comes from another netlist (cells {cells}, here {result['cells']})")
    for net in ("VDD", "VSS"):
        result["nets"][net]["worst"] = worst_instance(out / f"{net}.voltage.csv", net == "VSS")
    return result


def worst_instance(path, ground):
    worst = None
    with open(path) as file:
        next(file)
        for row in csv.reader(file):
            volts = float(row[5])
            if worst is None or (volts > worst[0] if ground else volts < worst[0]):
                worst = (volts, row[0], float(row[3]), float(row[4]))
    if worst is None:
        raise Error(f"no instance voltages in {path}")
    return worst


def parse_level(level, text, scopes, log):
    def line(key):
        match = re.search(rf"^ir_shift: {key} (.*)$", text, re.M)
        if not match:
            raise Error(f"{level}: no '{key}' in {log}")
        return match.group(1).split()

    result = {"level": level, "notes": [], "cells": " ".join(line("cells"))}

    before, after = int(line("unconnected_before")[0]), int(line("unconnected_after")[0])
    if after:
        raise Error(f"{level}: {after} supply pins stay unconnected after global_connect")
    if before:
        result["notes"].append(f"{before} supply pins connected by the database's global_connect rules")

    missing = line("no_liberty")
    if int(missing[0]):
        raise Error(f"{level}: no Liberty for {' '.join(missing[1:])}")

    result["parasitics"] = " ".join(line("parasitics"))

    # one 'Annotated' line per read_vcd, the last for the analysed scope
    annotated = [int(n) for n in re.findall(r"^Annotated (\d+) pin activities", text, re.M)]
    pins = int(line("signal_pins")[0])
    if len(annotated) != len(scopes) + 1:
        raise Error(f"{level}: {len(annotated)} activity reads for {len(scopes)} scopes, see {log}")
    result["coverage"] = min(annotated) / pins
    if result["coverage"] < 0.95:
        raise Error(f"{level}: activity for {min(annotated)} of {pins} signal pins, below 95%")

    result["scope_power"] = {}
    for match in re.finditer(rf"^ir_shift: scope_power (\S+) {NUMBER}$", text, re.M):
        result["scope_power"][match.group(1)] = number(match.group(2), f"{level} power of {match.group(1)}")
    if len(result["scope_power"]) != len(scopes):
        raise Error(f"{level}: power for {len(result['scope_power'])} of {len(scopes)} scopes")
    result["analysed"] = line("analysed")[0]

    # internal, switching, leakage and total, then the same by group
    result["total_w"] = number(line("power")[3], f"{level} power")
    if result["total_w"] <= 0:
        raise Error(f"{level}: no power")

    result["macros"] = {}
    for match in re.finditer(rf"^ir_shift: macro_power (\S+) {NUMBER} {NUMBER}$", text, re.M):
        result["macros"][match.group(1)] = (float(match.group(2)), number(match.group(3), "macro power"))

    # The grid analysis adds a block's power to the current of the block's own
    # Liberty power, but counts only the former in its total. That total must
    # match, to the three digits of its report.
    result["analysed_w"] = result["total_w"] + sum(added for added, own in result["macros"].values())
    reported_w = result["total_w"] + sum(added - own for added, own in result["macros"].values())

    result["nets"] = {}
    for block in re.finditer(r"^#+ IR report #+$(.*?)^#+$", text, re.M | re.S):
        body = block.group(1)
        fields = {}
        for key in ("Net", "Total power", "Supply voltage", "Worstcase IR drop"):
            match = re.search(rf"^{key}\s*:\s*(\S+)", body, re.M)
            if not match:
                raise Error(f"{level}: no '{key}' in an IR report, see {log}")
            fields[key] = match.group(1)
        net = fields["Net"]
        power_w = number(fields["Total power"], f"{level} {net} power")
        drop_v = number(fields["Worstcase IR drop"], f"{level} {net} drop")
        if abs(power_w - reported_w) > 0.01 * reported_w:
            raise Error(f"{level}: the {net} grid carries {power_w * 1e3:.3f} mW "
                        f"of {reported_w * 1e3:.3f} mW")
        result["nets"][net] = {"power_w": power_w, "drop_v": drop_v}
    for net in ("VDD", "VSS"):
        if net not in result["nets"]:
            raise Error(f"{level}: no IR report for {net}, see {log}")
        pins = line(f"supply_pins {net}")
        result["nets"][net]["pins"] = pins
    return result


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def report(results, window, extra, path):
    lines = [
        "Static IR drop of the scan shift workload",
        "",
        f"activity   {window[1]} shift pulses ({window[0]:.1f} ns) from {extra['vcd']}",
        f"supply     {SUPPLY_V} V, typical Liberty (1.20 V, 25 C)",
    ]
    if "uic_top" in extra["levels"]:
        lines.append(f"top feed   {extra['taps']['VDD']} VDD and {extra['taps']['VSS']} VSS TopMetal2 taps "
                     f"from {extra['sources']}")
    else:
        lines.append("top        not run")
    lines.append("")
    for result in results:
        level = result["level"]
        lines.append(f"{level}: {result['database']}, parasitics {result['parasitics']}, "
                     f"activity on {100 * result['coverage']:.1f}% of signal pins, {result['seconds']:.0f} s")
        if level == "uic_lane":
            for name, watts in result["scope_power"].items():
                mark = ", analysed" if name == result["analysed"] else ""
                lines.append(f"  {name:<8} {watts * 1e3:8.3f} mW{mark}")
        else:
            lines.append(f"  {'logic':<8} {result['total_w'] * 1e3:8.3f} mW, lanes at their Liberty power")
            for name, (watts, own) in result["macros"].items():
                lines.append(f"  {name:<8} {watts * 1e3:8.3f} mW from the lane's run, "
                             f"added to {own * 1e3:.3f} mW")
        for net in ("VDD", "VSS"):
            pins = result["nets"][net]["pins"]
            if int(pins[0]):
                lines.append(f"  {net} fed at {pins[0]} pins on {' '.join(pins[1:])}")
        for note in result["notes"]:
            lines.append(f"  note: {note}")
        lines.append("")

    lines.append(f"{'Level':<10}{'Net':<5}{'Power (mW)':>12}{'Drop (mV)':>11}{'Drop (%)':>10}{'Limit (%)':>11}  Result")
    failed = False
    for result in results:
        limit = LIMIT_PCT[result["level"]]
        for net in ("VDD", "VSS"):
            figures = result["nets"][net]
            percent = 100 * figures["drop_v"] / SUPPLY_V
            verdict = "PASS" if percent <= limit else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{result['level']:<10}{net:<5}{result['analysed_w'] * 1e3:12.2f}"
                         f"{figures['drop_v'] * 1e3:11.3g}{percent:10.3g}{limit:11.2f}  {verdict}")
    lines.append("")
    lines.append("The drop is the grid analysis's own, to three digits. The cell with the worst drop is:")
    for result in results:
        for net in ("VDD", "VSS"):
            volts, name, x, y = result["nets"][net]["worst"]
            drop = volts if net == "VSS" else SUPPLY_V - volts
            lines.append(f"  {result['level']:<9}{net:<5}{name} at ({x:.1f}, {y:.1f}) um, {drop * 1e3:.3g} mV")
    lines.append("")
    lines.append(f"ir-shift: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    Path(path).write_text(text)
    print(text, end="")
    return failed


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the scan shift workload")
    parser.add_argument("--stage", choices=["final", "place"], default="final",
                        help="final is the database that the sign-off configuration names")
    parser.add_argument("--lane-odb")
    parser.add_argument("--top-odb")
    parser.add_argument("--lane-spef", help="default: 6_final.spef beside a database named 6_final.odb")
    parser.add_argument("--top-spef", help="as for the lane")
    parser.add_argument("--vcd", default="build/ir-activity/activity/shift.vcd")
    parser.add_argument("--sources", default="signoff/uic_top.toml")
    parser.add_argument("--generated", help="the floorplan's power_sources.toml, which the sources must equal; "
                                            "by default the top flow's, for the default sources")
    parser.add_argument("--out", default="build/ir")
    parser.add_argument("--level", choices=["uic_lane", "all"], default="all",
                        help="uic_lane runs the lane alone")
    parser.add_argument("--database", choices=["uic_lane", "uic_top"],
                        help="print the level's database for the stage and stop")
    args = parser.parse_args()

    os.chdir(Path(__file__).resolve().parent.parent)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        if args.database:
            print(stage_database(args.database, args.stage, configuration(args.database)))
            return 0
        databases = {
            "uic_lane": args.lane_odb or stage_database("uic_lane", args.stage, configuration("uic_lane")),
            "uic_top": args.top_odb or stage_database("uic_top", args.stage, configuration("uic_top")),
        }
        vcd = require(args.vcd, "activity file")
        window, scopes = vcd_activity(vcd)
        with open(require(f"{vcd}.cells", "cell checksum of the activity")) as file:
            cells = dict(line.split(maxsplit=1) for line in file.read().strip().splitlines())

        # The generated taps must still be the ones the sign-off command uses.
        generated = Path("build/uic_top/floorplan/power_sources.toml")
        if args.generated:
            generated = Path(require(args.generated, "generated source file"))
        if (args.generated or args.sources == "signoff/uic_top.toml") and generated.is_file():
            with open(generated, "rb") as file, open(args.sources, "rb") as signoff:
                if tomllib.load(file)["power"]["sources"] != tomllib.load(signoff)["power"]["sources"]:
                    raise Error(f"sources in {args.sources} differ from {generated}")
        sources, taps = power_sources(require(args.sources, "source file"), out)

        results = []
        lane_power = {}
        levels = ["uic_lane"] if args.level == "uic_lane" else ["uic_lane", "uic_top"]
        for level in levels:
            config = configuration(level)
            database = require(databases[level], "database")
            spef = args.lane_spef if level == "uic_lane" else args.top_spef
            if spef is None and database.endswith("6_final.odb"):
                spef = str(Path(database).with_name("6_final.spef"))
            if spef:
                require(spef, "SPEF")
            if level == "uic_lane":
                level_scopes = [(lane, scopes[lane]) for lane in LANES]
                level_sources, macro_power = {}, {}
            else:
                level_scopes = [("uic_top", scopes["u_top"])]
                level_sources, macro_power = sources, lane_power
            print(f"ir-shift: {level} from {database}", flush=True)
            result = analyse(level, database, liberty_files(level, config), shift_constraints(config),
                             spef, vcd, cells.get(level, "").strip(), level_scopes, level_sources,
                             macro_power, out / level)
            result["database"] = database
            if level == "uic_lane":
                lane_power = dict(result["scope_power"])
                for net in ("VDD", "VSS"):
                    pins = result["nets"][net]["pins"]
                    if int(pins[0]) == 0 or pins[1:] != ["TopMetal1"]:
                        raise Error(f"uic_lane: {net} pins are {' '.join(pins)}, not on TopMetal1 alone")
            results.append(result)

        failed = report(results, window, {"vcd": vcd, "taps": taps, "sources": args.sources, "levels": levels},
                        out / "report.txt")
    except (Error, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"ir-shift: ERROR {error}")
        return STATUS_ERROR
    return STATUS_FAIL if failed else 0


if __name__ == "__main__":
    sys.exit(main())
