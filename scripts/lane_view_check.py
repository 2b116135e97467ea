#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lane_view_check.py : lane Liberty views against the routed lane
# -----------------------------------------------------------------------------
import argparse
import math
import os
import re
import subprocess
import sys
import threading
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import rc_corner  # noqa: E402

SESSION = ROOT / "scripts" / "lane_view_check.tcl"
PASS, FAIL, ERROR = 0, 1, 2

CELL     = "uic_lane"
WRAPPER  = "uic_lane_wrapper"
INSTANCE = "u_lane"
LIMIT_NS = 0.020
CORNERS  = ("slow", "fast", "typ")
QUANTITIES = ("setup_rise", "setup_fall", "hold_rise", "hold_fall",
              "out_max_rise", "out_max_fall", "out_min_rise", "out_min_fall",
              "transition_rise", "transition_fall")

# Output transitions: 10 % of the lane's value or 20 ps, the larger
TRANSITION_SHARE    = 0.10
TRANSITION_FLOOR_NS = 0.020
FINDINGS_SHOWN = 12

# The top's clocks have no common period, which the timer may warn about
HARMLESS = ("STA-1010",)


class Problem(Exception):
    pass


# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------
def view_ports(path):
    """Ports of the lane cell (direction, bus range) and the timing type and edge of each bit's arcs."""
    text = Path(path).read_text()
    ranges = {name: (int(start), int(end)) for name, start, end in
              re.findall(r'type\s*\("?(\w+)"?\)\s*\{[^}]*?bit_from\s*:\s*(\d+);\s*bit_to\s*:\s*(\d+);', text)}
    cell = re.search(r'\bcell\s*\("?' + CELL + r'"?\)', text)
    if not cell:
        raise Problem(f"{path} holds no cell {CELL}")
    ports, arcs, bus, pin, kind = {}, {}, None, None, None
    for line in text[cell.end():].splitlines():
        if match := re.match(r'\s*bus\s*\("([^"]+)"\)', line):
            bus, pin = match.group(1), None
            ports[bus] = {"direction": None, "range": None}
        elif match := re.match(r'\s*pin\s*\("([^"]+)"\)', line):
            pin = match.group(1)
            arcs[pin] = set()
            if not (bus and pin.startswith(bus + "[")):
                bus = None
                ports[pin] = {"direction": None, "range": None}
        elif match := re.match(r'\s*bus_type\s*:\s*"?(\w+)"?\s*;', line):
            if match.group(1) not in ranges:
                raise Problem(f"{path}: bus type {match.group(1)} has no range")
            ports[bus]["range"] = ranges[match.group(1)]
        elif match := re.match(r'\s*direction\s*:\s*(\w+)\s*;', line):
            owner = pin if pin in ports else bus
            if owner and ports[owner]["direction"] is None:
                ports[owner]["direction"] = match.group(1)
        elif (match := re.match(r'\s*timing_type\s*:\s*"?(\w+)"?\s*;', line)) and pin:
            kind = match.group(1)
        elif (match := re.match(r'\s*(rise|fall)_constraint\s*\(|\s*cell_(rise|fall)\s*\(', line)) and pin:
            arcs[pin].add((kind, match.group(1) or match.group(2)))
        elif (match := re.match(r'\s*(rise|fall)_transition\s*\(', line)) and pin:
            arcs[pin].add((kind, f"transition_{match.group(1)}"))
        elif re.match(r'\s*timing\s*\(', line):
            kind = None
    if not ports:
        raise Problem(f"{path}: no ports in cell {CELL}")
    return ports, arcs


def wrapper_netlist(ports, path):
    declarations, connections = [], []
    for name, port in ports.items():
        if port["direction"] not in ("input", "output"):
            raise Problem(f"view port {name} has direction {port['direction']}")
        width = f"[{port['range'][0]}:{port['range'][1]}] " if port["range"] else ""
        declarations.append(f"  {port['direction']} {width}{name};")
        connections.append(f"    .{name}({name})")
    text = [f"module {WRAPPER} ({', '.join(ports)});", *declarations,
            f"  {CELL} {INSTANCE} (", ",\n".join(connections), "  );", "endmodule", ""]
    Path(path).write_text("\n".join(text))


def lane_clock(sdc):
    """Name, period and port of the one clock that the lane's SDC creates."""
    found = re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]",
                       Path(sdc).read_text(), flags=re.M)
    if len(found) != 1:
        raise Problem(f"{sdc}: {len(found)} create_clock lines of the form -name -period [get_ports], not one")
    name, period, port = found[0]
    return name, float(period), port


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def session(slots, command, environment, folder, name, timeout):
    log = folder / f"{name}.log"
    with slots:
        started = time.monotonic()
        with open(log, "w") as output:
            try:
                run = subprocess.run(command, cwd=ROOT, env=dict(os.environ, TMPDIR="/tmp", **environment),
                                     stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
            except subprocess.TimeoutExpired:
                raise Problem(f"{name} session: time-out after {timeout} s, see {log}") from None
        seconds = time.monotonic() - started
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))
              or (line.startswith(("Warning", "[WARNING")) and not any(code in line for code in HARMLESS))]
    if run.returncode or errors:
        raise Problem(f"{name} session: exit {run.returncode}{', ' + errors[0] if errors else ''}, see {log}")
    records = [line.split("\t")[1:] for line in lines if line.startswith("CHECK\t")]
    if not records or records[-1][0] != "end":
        raise Problem(f"{name} session: log incomplete, see {log}")
    return records, seconds


def port_values(records, name):
    """Values of each step, place, port and quantity, the feedthroughs, and the session's clock."""
    values, through, clock = {}, [], None
    for record in records:
        if record[0] == "value":
            step, place, port, quantity, edge, value, where = record[1:8]
            if edge != "rising":
                quantity += f"_{edge}"
            values.setdefault(step, {})[(place, port, quantity)] = (float(value), where)
        elif record[0] == "through":
            through.append((record[1], record[2], record[3]))
        elif record[0] == "clock":
            clock = (record[1], record[2], float(record[3]))
    if clock is None:
        raise Problem(f"{name} session: no clock reported")
    return values, sorted(set(through)), clock


class Corner:
    def __init__(self, name, folder):
        self.name, self.folder = name, folder
        self.problem = ""
        self.view = self.lane_spef = self.top_spef = self.clock_port = None
        self.slews, self.loads = {}, {}
        self.lane, self.ideal, self.model = {}, {}, {}
        self.through = []
        self.arcs = {}
        self.seconds = {}
        self.rows = []


def run_corner(corner, arguments, slots):
    corner.folder.mkdir(parents=True, exist_ok=True)
    name = corner.name
    for path, what in ((corner.lane_spef, "lane"), (corner.top_spef, "top")):
        try:
            rc_corner.require(path, name)
        except rc_corner.CornerError as error:
            raise Problem(f"{what} parasitics refused: {error}") from None
    ports, corner.arcs = view_ports(corner.view)
    clock_name, period, clock_port = lane_clock(arguments.sdc)

    # Top: slews and loads at the lanes, and the top's derates
    records, corner.seconds["top"] = session(
        slots, ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SESSION)],
        {"CHECK_TASK": "top", "CHECK_LIBS": " ".join(arguments.top_libs[name] + [str(corner.view)]),
         "CHECK_DESIGN": str(arguments.top_db), "CHECK_SPEF": str(corner.top_spef), "CHECK_SDC": str(arguments.top_sdc),
         "CHECK_INSTANCES": " ".join(arguments.instances), "CHECK_WORK": str(corner.folder)},
        corner.folder, "top", arguments.timeout)
    derates = [record[1] for record in records if record[0] == "derate"]
    if not derates:
        raise Problem(f"{arguments.top_sdc} sets no timing derate in the top")
    for record in records:
        if record[0] == "slew":
            instance, port, rise, fall = record[1], record[2], float(record[3]), float(record[4])
            if math.isfinite(rise) and math.isfinite(fall):
                corner.slews[(instance, port, "rise")] = rise
                corner.slews[(instance, port, "fall")] = fall
        elif record[0] == "load":
            corner.loads[(record[1], record[2])] = float(record[3])
    for instance in arguments.instances:
        if not any(key[0] == instance for key in corner.slews) or not any(key[0] == instance for key in corner.loads):
            raise Problem(f"top session: no slews or loads at {instance}")
        if (instance, clock_port, "rise") not in corner.slews:
            raise Problem(f"top session: no clock slew at {instance}/{clock_port}")

    # Files of slews and loads per lane instance, read by both sessions
    for instance in arguments.instances:
        lines = [f"set_input_transition -{edge} {value:.5f} [get_ports {{{port}}}]"
                 for (place, port, edge), value in sorted(corner.slews.items()) if place == instance]
        (corner.folder / f"{instance}.slews.tcl").write_text("\n".join(lines) + "\n")
        lines = [f"set_load {value:.6f} [get_ports {{{port}}}]"
                 for (place, port), value in sorted(corner.loads.items()) if place == instance]
        (corner.folder / f"{instance}.loads.tcl").write_text("\n".join(lines) + "\n")
    (corner.folder / "ideal.tcl").write_text("set_input_transition 0 [all_inputs]\n")
    clock_lines = [f"create_clock -name {clock_name} -period {period:.6f} [get_ports {{{clock_port}}}]", *derates]
    (corner.folder / "clock.tcl").write_text("\n".join(clock_lines) + "\n")
    wrapper_netlist(ports, corner.folder / "wrapper.v")

    # Lane and view of every instance, side by side within the slots
    tasks = {}
    for instance in arguments.instances:
        place = {"CHECK_PLACE": instance, "CHECK_LOADS": str(corner.folder / f"{instance}.loads.tcl")}
        top = f"top {corner.folder / f'{instance}.slews.tcl'}"
        tasks[("lane", instance)] = (
            ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SESSION)],
            {"CHECK_TASK": "lane", "CHECK_LIBS": " ".join(arguments.lane_libs[name]), "CHECK_DESIGN": str(arguments.db),
             "CHECK_SPEF": str(corner.lane_spef), "CHECK_SDC": str(arguments.sdc),
             "CHECK_STEPS": f"ideal {corner.folder / 'ideal.tcl'} {top}", **place})
        tasks[("view", instance)] = (
            ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SESSION)],
            {"CHECK_TASK": "view", "CHECK_LIBS": " ".join(arguments.cells[name] + [str(corner.view)]),
             "CHECK_DESIGN": str(corner.folder / "wrapper.v"), "CHECK_TOP": WRAPPER, "CHECK_SPEF": "", "CHECK_SDC": "",
             "CHECK_CLOCK": str(corner.folder / "clock.tcl"), "CHECK_STEPS": top, **place})
    results, failures = {}, {}

    def work(key):
        command, environment = tasks[key]
        try:
            results[key] = session(slots, command, environment, corner.folder, f"{key[0]}.{key[1]}", arguments.timeout)
        except Exception as error:  # reported below as the corner's problem
            failures[key] = error

    threads = [threading.Thread(target=work, args=(key,)) for key in tasks]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    for key in tasks:
        if key in failures:
            error = failures[key]
            raise error if isinstance(error, Problem) else Problem(f"{key[0]} session of {key[1]}: {error}")

    corner.lane, corner.ideal, corner.model = {}, {}, {}
    for (side, instance), (records, seconds) in results.items():
        values, through, clock = port_values(records, f"{side} {instance}")
        if clock[:2] != (clock_name, clock_port):
            raise Problem(f"{side} session of {instance}: clock {clock[0]} on {clock[1]}, "
                          f"not {clock_name} on {clock_port}")
        if side == "lane":
            corner.lane.update(values.get("top", {}))
            corner.ideal.update(values.get("ideal", {}))
            corner.through += through
        else:
            corner.model.update(values.get("top", {}))
        corner.seconds[side] = corner.seconds.get(side, 0) + seconds
    corner.clock_port = clock_port
    corner.rows = compare(corner, arguments.instances)
    if not any(row["difference"] is not None for row in corner.rows):
        raise Problem("no port timed by both sessions")
    if not any(row["difference"] is not None for row in corner.rows if transition(row["quantity"])):
        raise Problem("no output transition measured by both sessions")
    return corner


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def quantity_order(quantity):
    base = "_".join(quantity.split("_")[:3 if quantity.startswith("out") else 2])
    return (QUANTITIES.index(base) if base in QUANTITIES else len(QUANTITIES), quantity)


def expected(arcs):
    """Port and quantity of every check, clock-to-output and output transition arc in the view."""
    found = set()
    for pin, kinds in arcs.items():
        for kind, rf in kinds:
            match = re.fullmatch(r"(setup|hold|recovery|removal)_(rising|falling)", kind or "")
            if match:
                check = {"recovery": "setup", "removal": "hold"}.get(match.group(1), match.group(1))
                found.add((pin, f"{check}_{rf}{'' if match.group(2) == 'rising' else '_falling'}"))
            elif kind in ("rising_edge", "falling_edge"):
                edge = "" if kind == "rising_edge" else "_falling"
                if rf.startswith("transition"):
                    found.add((pin, f"{rf}{edge}"))
                else:
                    found |= {(pin, f"out_{side}_{rf}{edge}") for side in ("max", "min")}
    return found


def transition(quantity):
    return quantity.startswith("transition")


def limit(quantity, lane):
    if transition(quantity) and lane is not None:
        return max(TRANSITION_SHARE * abs(lane), TRANSITION_FLOOR_NS)
    return LIMIT_NS


def compare(corner, instances):
    """One row per instance, port and quantity: lane, view, difference and finding."""
    arcs = expected(corner.arcs)
    keys = set(corner.lane) | set(corner.model) | {(place, *arc) for place in instances for arc in arcs}
    rows = []
    for place, port, quantity in sorted(keys, key=lambda key: (quantity_order(key[2]), key[1], key[0])):
        lane = corner.lane.get((place, port, quantity))
        view = corner.model.get((place, port, quantity))
        ideal = corner.ideal.get((place, port, quantity))
        row = {"place": place, "port": port, "quantity": quantity, "lane": lane[0] if lane else None,
               "view": view[0] if view else None, "difference": None, "ideal": None, "finding": "",
               "where": lane[1] if lane else "-", "limit": limit(quantity, lane[0] if lane else None)}
        if view and ideal:
            row["ideal"] = view[0] - ideal[0]
        if not lane and not view:
            row["finding"] = "an arc of the view that neither session times"
        elif lane and not view:
            row["finding"] = "no arc in the view"
        elif view and not lane:
            row["finding"] = "no path in the lane"
        else:
            row["difference"] = view[0] - lane[0]
            if abs(row["difference"]) > row["limit"] + 5e-6:
                row["finding"] = "over the limit"
        rows.append(row)
    for place, port, end in corner.through:
        rows.append({"place": place, "port": port, "quantity": "through", "lane": None, "view": None,
                     "difference": None, "ideal": None, "finding": f"feedthrough to {end}, no arc in the view",
                     "where": end, "limit": LIMIT_NS})
    return rows


def setting(corner, row):
    if row["quantity"].startswith(("out", "transition")):
        value = corner.loads.get((row["place"], row["port"]))
        return f"load {value:.4f} pF" if value is not None else "no load"
    edge = "fall" if "_fall" in row["quantity"] else "rise"
    value = corner.slews.get((row["place"], row["port"], edge))
    return f"slew {value:.3f} ns" if value is not None else "no slew"


def number(value, digits=4):
    return f"{value:.{digits}f}" if value is not None else "-"


def picoseconds(value):
    return f"{value * 1000:+.0f}" if value is not None else "-"


# Rows are ranked by the share of their own limit that they take
def size(row):
    return abs(row["difference"]) / row["limit"] if row["difference"] is not None else float("inf")


def difference_text(row):
    text = f"{picoseconds(row['difference'])} ps"
    if transition(row["quantity"]) and row["lane"]:
        text += f" ({100 * row['difference'] / row['lane']:+.0f} %)"
    return text


def worst_text(rows):
    worst = max(rows, key=size)
    text = difference_text(worst) if worst["difference"] is not None else worst["finding"]
    return f"worst {worst['quantity']} {worst['port']} at {worst['place']} {text}"


def corner_table(corner):
    head = (f"{'instance':9} {'port':16} {'quantity':15} {'lane ns':>9} {'view ns':>9} {'diff ps':>8} {'ideal ps':>8}  "
            f"{'slew or load':20} lane end")
    lines = [f"Lane view {corner.view} against the routed lane, corner {corner.name}, view minus lane", "",
             head, "-" * len(head)]
    for row in corner.rows:
        lines.append(f"{row['place']:9} {row['port']:16} {row['quantity']:15} {number(row['lane']):>9} "
                     f"{number(row['view']):>9} {picoseconds(row['difference']):>8} {picoseconds(row['ideal']):>8}  "
                     f"{setting(corner, row):20} "
                     f"{row['where']}{'  ' + row['finding'].upper() if row['finding'] else ''}")
    return "\n".join(lines) + "\n"


def corner_report(corner, instances, clock_port):
    lines = [f"  parasitics       lane {corner.lane_spef} ({rc_corner.rc_of(corner.lane_spef)} RC)",
             f"                   top {corner.top_spef} ({rc_corner.rc_of(corner.top_spef)} RC)",
             f"  sessions         top {corner.seconds.get('top', 0):.0f} s, lane {corner.seconds.get('lane', 0):.0f} s "
             f"and view {corner.seconds.get('view', 0):.0f} s over {len(instances)} instances", ""]

    lines += ["  Each lane instance with its clock pin's slew in the top", ""]
    head = f"  {'instance':9} {'clk slew ns':>11} {'values':>6} {'off':>5}  worst"
    lines += [head, "  " + "-" * (len(head) - 2)]
    for place in instances:
        rows = [row for row in corner.rows if row["place"] == place]
        off = [row for row in rows if row["finding"]]
        worst = max(rows, key=size)
        lines.append(f"  {place:9} {corner.slews[(place, clock_port, 'rise')]:11.3f} {len(rows):6d} {len(off):5d}  "
                     f"{worst['quantity']} {worst['port']} "
                     f"{difference_text(worst) if worst['difference'] is not None else worst['finding']}")
    lines.append("")

    worst = {}
    for row in corner.rows:
        if row["quantity"] != "through" and (row["quantity"] not in worst or size(row) > size(worst[row["quantity"]])):
            worst[row["quantity"]] = row
    lines += ["  Worst port of each quantity", ""]
    head = (f"  {'quantity':15} {'instance':9} {'port':16} {'lane ns':>9} {'view ns':>9} {'diff ps':>8} "
            f"{'ideal ps':>8}  slew or load")
    lines += [head, "  " + "-" * (len(head) - 2)]
    for quantity in sorted(worst, key=quantity_order):
        row = worst[quantity]
        lines.append(f"  {quantity:15} {row['place']:9} {row['port']:16} {number(row['lane']):>9} "
                     f"{number(row['view']):>9} {picoseconds(row['difference']):>8} {picoseconds(row['ideal']):>8}  "
                     f"{setting(corner, row)}"
                     f"{'  ' + row['finding'] if row['finding'] and row['difference'] is None else ''}")
    lines.append("")

    bad = sorted((row for row in corner.rows if row["finding"]), key=lambda row: -size(row))
    if bad:
        lines += [f"  Findings, {len(bad)} values, the largest {min(len(bad), FINDINGS_SHOWN)}", ""]
        for row in bad[:FINDINGS_SHOWN]:
            if row["difference"] is None:
                text = row["finding"]
            else:
                text = f"{picoseconds(row['difference'])} ps, {picoseconds(row['ideal'])} ps at ideal slews"
                if transition(row["quantity"]):
                    text += f", limit {row['limit'] * 1000:.0f} ps"
            lines.append(f"  {corner.name:5} {row['place']:8} {row['quantity']:15} {row['port']:16} "
                         f"lane {number(row['lane'])} view {number(row['view'])}  {text}")
        lines.append("")
    return lines, bad


def report(corners, arguments, elapsed):
    lines = ["Lane Liberty views against the routed lane", ""]
    lines.append(f"  lane database    {arguments.db}")
    lines.append(f"  lane SDC         {arguments.sdc}, with its derates")
    lines.append(f"  top database     {arguments.top_db}")
    lines.append(f"  top SDC          {arguments.top_sdc}, its derates on the view's delay arcs")
    lines.append(f"  slew and load    each of {' '.join(arguments.instances)} with its own, from the top")
    lines.append(f"  limit            {LIMIT_NS * 1000:.0f} ps on setup, hold and clock-to-output, "
                 f"difference view minus lane")
    lines.append(f"                   {TRANSITION_SHARE * 100:.0f} % of the lane's value or "
                 f"{TRANSITION_FLOOR_NS * 1000:.0f} ps, the larger, on output transitions")
    lines.append("")
    lines.append("Setup and hold are data minus capture clock arrival plus the library check, against the rising")
    lines.append("clock, for a data rise or fall. out_max and out_min are the latest and earliest arrival at an")
    lines.append("output after the clock's rising edge, clock tree included. transition_rise and transition_fall")
    lines.append("are the output's late slew at the same clock slew and load, with the pin that drives the port")
    lines.append("as the lane end. The ideal column is the difference to the lane timed at ideal input slews,")
    lines.append("clock included. The rest of a difference is the slew dependence that the view's arcs, scalar")
    lines.append("checks and load tables, cannot follow. Each corner's full table is in")
    lines.append(f"{arguments.out}/CORNER/table.txt.")
    lines.append("")

    summaries, status = [], PASS
    for corner in corners:
        lines.append(f"Corner {corner.name}: view {corner.view}")
        if corner.problem:
            lines += [f"  ERROR  {corner.problem}", ""]
            summaries.append(f"lane-view-check {corner.name}: ERROR, {corner.problem}")
            status = ERROR
            continue
        body, bad = corner_report(corner, arguments.instances, corner.clock_port)
        lines += body
        ports = len({row["port"] for row in corner.rows})
        timing = [row for row in corner.rows if not transition(row["quantity"])]
        transitions = [row for row in corner.rows if transition(row["quantity"])]
        if bad:
            summaries.append(f"lane-view-check {corner.name}: FAIL, {len(bad)} of {len(corner.rows)} values of "
                             f"{ports} ports off ({sum(transition(row['quantity']) for row in bad)} transitions), "
                             f"{worst_text(corner.rows)}")
            status = max(status, FAIL)
        else:
            summaries.append(f"lane-view-check {corner.name}: PASS, {len(timing)} values of {ports} ports within "
                             f"{LIMIT_NS * 1000:.0f} ps, {worst_text(timing)}, {len(transitions)} transitions within "
                             f"limit, {worst_text(transitions)}")
    lines += summaries
    verdict = {PASS: "PASS", FAIL: "FAIL", ERROR: "ERROR"}[status]
    lines.append(f"lane-view-check: {verdict}, {len(corners)} corners ({elapsed:.0f} s)")
    return "\n".join(lines) + "\n", status


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def pairs(values, what):
    table = {}
    for value in values or []:
        if "=" not in value:
            raise Problem(f"{what} wants CORNER=VALUE, not '{value}'")
        key, text = value.split("=", 1)
        if key not in CORNERS:
            raise Problem(f"{what}: no corner {key}")
        table[key] = text
    return table


def main():
    parser = argparse.ArgumentParser(description="Setup, hold and clock-to-output of every lane port, through the "
                                                 "lane's Liberty view and through the routed lane, at the top's "
                                                 "slews and loads, one corner at a time.")
    parser.add_argument("--db", type=Path, required=True, help="routed lane database")
    parser.add_argument("--sdc", type=Path, required=True, help="lane SDC with its derates")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE, the lane's parasitics")
    parser.add_argument("--view", action="append", required=True, help="CORNER=FILE, the lane's Liberty view")
    parser.add_argument("--lane-libs", action="append", required=True, help="CORNER=FILES read with the lane")
    parser.add_argument("--top-db", type=Path, required=True, help="top database of sign-off")
    parser.add_argument("--top-sdc", type=Path, required=True)
    parser.add_argument("--top-spef", action="append", required=True, help="CORNER=FILE, the top's parasitics")
    parser.add_argument("--top-libs", action="append", required=True,
                        help="CORNER=FILES read with the top, the lane's view apart")
    parser.add_argument("--cells", action="append", required=True, help="CORNER=FILE of the standard cells")
    parser.add_argument("--instances", default="u_lane0 u_lane1 u_lane2 u_lane3")
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", type=Path, default=Path("build/lane-view-check"))
    arguments = parser.parse_args()
    os.chdir(ROOT)

    started = time.monotonic()
    try:
        spefs = pairs(arguments.spef, "--spef")
        views = pairs(arguments.view, "--view")
        top_spefs = pairs(arguments.top_spef, "--top-spef")
        arguments.lane_libs = {key: value.split() for key, value in pairs(arguments.lane_libs, "--lane-libs").items()}
        arguments.top_libs = {key: value.split() for key, value in pairs(arguments.top_libs, "--top-libs").items()}
        arguments.cells = {key: value.split() for key, value in pairs(arguments.cells, "--cells").items()}
        arguments.instances = arguments.instances.split()
        names = arguments.corners.split()
        unknown = [name for name in names if name not in CORNERS]
        if unknown or not names:
            raise Problem(f"--corners: {' '.join(unknown) or 'none given'}, the corners are {' '.join(CORNERS)}")
    except Problem as error:
        print(f"lane-view-check: ERROR, {error}")
        return ERROR

    missing = []
    for path in (arguments.db, arguments.sdc, arguments.top_db, arguments.top_sdc):
        if not path.is_file():
            missing.append(str(path))
    for name in names:
        for table, what in ((spefs, "--spef"), (views, "--view"), (top_spefs, "--top-spef")):
            if name not in table:
                missing.append(f"{what} {name}=...")
            elif not Path(table[name]).is_file():
                missing.append(table[name])
        for table, what in ((arguments.lane_libs, "--lane-libs"), (arguments.top_libs, "--top-libs"),
                            (arguments.cells, "--cells")):
            if not table.get(name):
                missing.append(f"{what} {name}=...")
            missing += [path for path in table.get(name, []) if not Path(path).is_file()]
    if missing:
        for item in dict.fromkeys(missing):
            print(f"lane-view-check: missing {item}")
        print("lane-view-check: ERROR, inputs missing, no session run")
        return ERROR

    arguments.out.mkdir(parents=True, exist_ok=True)
    slots = threading.Semaphore(max(1, arguments.jobs))
    corners = []
    for name in names:
        corner = Corner(name, arguments.out / name)
        corner.view, corner.lane_spef, corner.top_spef = Path(views[name]), Path(spefs[name]), Path(top_spefs[name])
        corners.append(corner)
    print(f"lane-view-check: {len(corners)} corners, {1 + 2 * len(arguments.instances)} sessions each, "
          f"{arguments.jobs} at a time, in {arguments.out}", flush=True)

    def work(corner):
        try:
            run_corner(corner, arguments, slots)
            (corner.folder / "table.txt").write_text(corner_table(corner))
        except Problem as error:
            corner.problem = str(error)
        except Exception as error:  # any failure of a corner is an error, never a pass
            corner.problem = f"{type(error).__name__}: {error}"
        print(f"lane-view-check: {corner.name} {'ERROR' if corner.problem else 'timed'}", flush=True)

    threads = [threading.Thread(target=work, args=(corner,)) for corner in corners]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    text, status = report(corners, arguments, time.monotonic() - started)
    (arguments.out / "summary.txt").write_text(text)
    sys.stdout.write("\n" + text)
    return status


if __name__ == "__main__":
    # An exception here must not pass for a difference (status 1)
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(ERROR)
