#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_check.py : port slack of the top's models against its netlist
# -----------------------------------------------------------------------------
import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "model_check.tcl"
PASS, FAIL, ERROR = 0, 1, 2

sys.path.insert(0, str(ROOT / "scripts"))
import rc_corner  # noqa: E402

CELL     = "uic_top"
WRAPPER  = "uic_top_wrapper"
INSTANCE = "u_model"
LIMIT_NS = 0.020
EPSILON  = 5e-5

GROUPS = (
    ("adc",  "in",  ("adc_data_*", "adc_valid_*")),
    ("fb",   "in",  ("fb_data*", "fb_valid")),
    ("cln",  "out", ("cln_data_*", "cln_valid_*", "fb_ready")),
    ("ring", "in",  ("ring_rx_*",)),
    ("ring", "out", ("ring_tx_*",)),
    ("tap",  "in",  ("tms", "tdi")),
    ("tap",  "out", ("tdo",)),
    ("scan", "in",  ("scan_in*",)),
    ("scan", "out", ("scan_out*",)),
)
RESETS = ("rst_n", "ring_rst_n", "trst_n")

# Checks of a port by direction, each with the slack that it reads, of the
# late (setup) or early (hold) paths
CHECKS = {"in": (("setup", "setup"), ("hold", "hold")),
          "out": (("clock-to-output max", "setup"), ("clock-to-output min", "hold"))}
SHOWN = 12

# A model's library comment names the RC corner of the parasitics it was
# written from, as model.mk puts it there
RC_NOTE = re.compile(r"RC corner (\w+), C_UNIT ([0-9.eE+-]+) PF")


class Problem(Exception):
    pass


def group_of(port):
    for name, direction, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name, direction
    return None


def group_name(port):
    group = group_of(port)
    return group[0] if group else "-"


def port_order(port):
    group = group_of(port)
    index = next((number for number, item in enumerate(GROUPS) if group and item[:2] == group), len(GROUPS))
    return index, [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)]


# -----------------------------------------------------------------------------
# Resolved constraints
# -----------------------------------------------------------------------------
def words(line):
    """Split a line of write_sdc output at spaces outside brackets and braces."""
    found, depth, current = [], 0, ""
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth:
        raise Problem(f"unbalanced brackets in '{line}'")
    if current:
        found.append(current)
    return found


def objects(word):
    """Names in '[get_ports {a b}]', '{a b}' or a bare name."""
    match = re.fullmatch(r"\[get_(?:ports|pins|clocks|cells)\s+(?:-\S+\s+)*(\{[^}]*\}|[^\s{}]+)\]", word)
    if match:
        word = match.group(1)
    return word.strip("{}").split()


def options(tokens, flags, valued):
    found, rest, index = {}, [], 0
    while index < len(tokens):
        token = tokens[index]
        if token in flags:
            found[token] = True
        elif token in valued:
            found[token] = tokens[index + 1]
            index += 1
        else:
            rest.append(token)
        index += 1
    return found, rest


class Constraints:
    IGNORED = ("current_design", "set_propagated_clock", "set_false_path", "set_max_delay", "set_min_delay",
               "set_disable_timing", "set_case_analysis", "set_multicycle_path", "set_clock_groups")

    def __init__(self, path):
        self.path = Path(path)
        self.clocks = {}
        self.generated = {}
        self.uncertainty = []
        self.environment = []
        self.delays = []
        self.held = []
        text = re.sub(r"\\\n\s*", " ", self.path.read_text())
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            try:
                self.read(line)
            except (Problem, IndexError, ValueError) as error:
                raise Problem(f"{self.path}:{number}: line not understood ({error}): {line}") from None

    def read(self, line):
        tokens = words(line)
        command = tokens[0]
        if command == "create_clock":
            found, rest = options(tokens[1:], ("-add",), ("-name", "-period", "-waveform"))
            period = float(found["-period"])
            waveform = [float(value) for value in objects(found.get("-waveform", f"{{0 {period / 2}}}"))]
            self.clocks[found["-name"]] = {"period": period, "waveform": waveform, "port": objects(rest[0])[0]}
        elif command == "create_generated_clock":
            found, rest = options(tokens[1:], ("-add", "-invert", "-combinational"),
                                  ("-name", "-source", "-master_clock", "-divide_by", "-multiply_by", "-edges",
                                   "-edge_shift", "-duty_cycle"))
            if set(found) - {"-name", "-source", "-master_clock", "-divide_by", "-edges", "-add"}:
                raise Problem("generated clock options beyond -edges and -divide_by")
            target = rest[0]
            self.generated[found["-name"]] = {
                "master": objects(found["-master_clock"])[0],
                "edges": [int(value) for value in objects(found["-edges"])] if "-edges" in found else None,
                "divide": int(found.get("-divide_by", 1)),
                "port": target.startswith("[get_ports"),
                "target": objects(target)[0]}
        elif command == "set_clock_uncertainty":
            found, rest = options(tokens[1:], ("-setup", "-hold"), ())
            for clock in objects(rest[1]):
                for side in ("-setup", "-hold"):
                    if side in found or ("-setup" not in found and "-hold" not in found):
                        self.uncertainty.append((side, float(rest[0]), clock))
        elif command in ("set_timing_derate", "set_load", "set_driving_cell"):
            self.environment.append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            found, rest = options(tokens[1:], ("-min", "-max", "-add_delay", "-clock_fall"),
                                  ("-clock", "-reference_pin"))
            if "-clock_fall" in found:
                raise Problem("-clock_fall is not mapped onto the model")
            sides = [side for side in ("max", "min") if f"-{side}" in found] or ["max", "min"]
            for side in sides:
                for port in objects(rest[1]):
                    self.delays.append({
                        "kind": "in" if command == "set_input_delay" else "out", "side": side,
                        "value": float(rest[0]), "clock": objects(found["-clock"])[0],
                        "reference": objects(found["-reference_pin"])[0] if "-reference_pin" in found else None,
                        "port": port})
        elif command == "set_case_analysis":
            self.held += objects(tokens[2])
        elif command in self.IGNORED:
            pass
        else:
            raise Problem(f"command {command}")

    def root(self, clock):
        """Port clock and edges (or divider) of a clock, through its masters."""
        if clock in self.clocks:
            return clock, None, 1
        if clock not in self.generated:
            raise Problem(f"{self.path}: clock {clock} is not defined")
        own = self.generated[clock]
        master, edges, divide = self.root(own["master"])
        if edges is None and divide == 1:
            return master, own["edges"], own["divide"]
        if own["edges"] is None and own["divide"] == 1:
            return master, edges, divide
        raise Problem(f"{self.path}: generated clock {clock} is neither on a port clock nor a copy of one")

    def waveform(self, clock):
        """Period and waveform of a clock made by -edges from a port clock."""
        root, edges, divide = self.root(clock)
        master = self.clocks[root]
        if edges is None:
            if divide != 1:
                raise Problem(f"{self.path}: clock {clock} divides by {divide}")
            return master["period"], master["waveform"]
        rise, fall = master["waveform"]

        def time(edge):
            cycle, half = divmod(edge - 1, 2)
            return cycle * master["period"] + (fall if half else rise)

        return time(edges[2]) - time(edges[0]), [time(edges[0]), time(edges[1])]

    def references(self):
        return sorted({(delay["clock"], delay["reference"]) for delay in self.delays if delay["reference"]})


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
def model_ports(path):
    """Ports of the model cell: name, direction, bus range and timing groups of each bit."""
    text = Path(path).read_text()
    ranges = {name: (int(start), int(end)) for name, start, end in
              re.findall(r'type\s*\("?(\w+)"?\)\s*\{[^}]*?bit_from\s*:\s*(\d+);\s*bit_to\s*:\s*(\d+);', text)}
    cell = re.search(r'\bcell\s*\("?' + CELL + r'"?\)', text)
    if not cell:
        raise Problem(f"{path} holds no cell {CELL}")
    ports, bits, bus, pin = {}, {}, None, None
    for line in text[cell.end():].splitlines():
        if match := re.match(r'\s*bus\s*\("([^"]+)"\)', line):
            bus, pin = match.group(1), None
            ports[bus] = {"direction": None, "range": None}
        elif match := re.match(r'\s*pin\s*\("([^"]+)"\)', line):
            pin = match.group(1)
            bits[pin] = 0
            if not (bus and pin.startswith(bus + "[")):
                bus = None
                ports[pin] = {"direction": None, "range": None}
        elif match := re.match(r'\s*bus_type\s*:\s*"?(\w+)"?\s*;', line):
            if match.group(1) not in ranges:
                raise Problem(f"{path}: bus type {match.group(1)} has no range")
            ports[bus]["range"] = ranges[match.group(1)]
        elif match := re.match(r'\s*direction\s*:\s*(\w+)\s*;', line):
            owner = pin if pin and pin in ports else bus
            if owner and ports[owner]["direction"] is None:
                ports[owner]["direction"] = match.group(1)
        elif re.match(r'\s*timing\s*\(', line) and pin:
            bits[pin] += 1
    if not ports:
        raise Problem(f"{path}: no ports in cell {CELL}")
    return ports, bits


def strip_timing(source, target, patterns):
    """Copy of a model with every timing group of the matching pins removed."""
    lines, pin, depth, skipping, removed = [], None, 0, None, 0
    for line in Path(source).read_text().splitlines(keepends=True):
        if match := re.match(r'\s*pin\s*\("([^"]+)"\)', line):
            pin = match.group(1)
        if skipping is None and re.match(r'\s*timing\s*\(', line) and pin \
                and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            skipping = depth
            removed += 1
        depth += line.count("{") - line.count("}")
        if skipping is not None:
            if depth <= skipping:
                skipping = None
            continue
        lines.append(line)
    if not removed:
        raise Problem(f"no timing group of {', '.join(patterns)} in {source}")
    Path(target).write_text("".join(lines))
    return removed


def rc_comment(spef, corner):
    """Library comment of a model written from SPEF, refused unless it holds the corner's RC."""
    found = rc_corner.require(spef, corner)
    return f"RC corner {found}, C_UNIT {rc_corner.c_unit(spef):g} PF, parasitics {spef}"


def model_rc(path):
    """RC corner recorded in a model's library comment."""
    with open(path, errors="replace") as file:
        for number, line in enumerate(file):
            if re.match(r"\s*(cell|type|lu_table_template)\s*\(", line) or number > 100:
                break
            match = re.match(r'\s*comment\s*:\s*"([^"]*)"', line)
            if match:
                note = RC_NOTE.search(match.group(1))
                if not note or note.group(1) not in rc_corner.SCALE:
                    raise Problem(f"{path}: the library comment records no RC corner ('{match.group(1)}')")
                return note.group(1)
    raise Problem(f"{path}: no library comment, so no RC corner recorded")


def relabel(source, target, spef):
    """Copy of a model whose comment names the RC corner of SPEF, its own kept after it."""
    text = Path(source).read_text()
    found = rc_corner.rc_of(spef)
    note = (f"RC corner {found}, C_UNIT {rc_corner.c_unit(spef):g} PF, parasitics {spef}, "
            f"relabelled copy of {source} ({model_rc(source)} RC)")
    text, count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"', lambda match: f'{match.group(1)}"{note}"', text,
                          count=1, flags=re.M)
    if count != 1:
        raise Problem(f"{source}: no library comment to relabel")
    Path(target).write_text(text)
    return found


def wrapper_netlist(ports, path):
    declarations, connections = [], []
    for name, port in ports.items():
        if port["direction"] not in ("input", "output"):
            raise Problem(f"model port {name} has direction {port['direction']}")
        width = f"[{port['range'][0]}:{port['range'][1]}] " if port["range"] else ""
        declarations.append(f"  {port['direction']} {width}{name};")
        connections.append(f"    .{name}({name})")
    text = [f"module {WRAPPER} ({', '.join(ports)});", *declarations,
            f"  {CELL} {INSTANCE} (", ",\n".join(connections), "  );", "endmodule", ""]
    Path(path).write_text("\n".join(text))


def wrapper_constraints(constraints, far, references, folder):
    """Clocks of the wrapper, and its port delays with the reference latency added."""
    clock_lines = [f"create_clock -name {name} -period {clock['period']:.6f} "
                   f"-waveform {{{' '.join(f'{edge:.6f}' for edge in clock['waveform'])}}} "
                   f"[get_ports {{{clock['port']}}}]" for name, clock in constraints.clocks.items()]
    clock_lines += constraints.environment

    # A clock made on an inner pin becomes a clock of its port clock's port,
    # with the edges that it has in the block. A forwarded clock stays a
    # generated clock on its own port, traced through the model.
    pins = {name: [] for name in constraints.clocks}
    delay_lines = []
    for name, clock in constraints.generated.items():
        root = constraints.root(name)[0]
        port = constraints.clocks[root]["port"]
        if clock["port"]:
            shape = (f"-edges {{{' '.join(map(str, clock['edges']))}}}" if clock["edges"]
                     else f"-divide_by {clock['divide']}")
            delay_lines.append(f"create_generated_clock -name {name} -source [get_ports {{{port}}}] "
                               f"-master_clock [get_clocks {{{clock['master']}}}] {shape} "
                               f"[get_ports {{{clock['target']}}}]")
            continue
        period, waveform = constraints.waveform(name)
        delay_lines.append(f"create_clock -name {name} -period {period:.6f} "
                           f"-waveform {{{waveform[0]:.6f} {waveform[1]:.6f}}} -add [get_ports {{{port}}}]")
        pins[root].append(name)
    for side, value, clock in constraints.uncertainty:
        delay_lines.append(f"set_clock_uncertainty {side} {value:.6f} [get_clocks {{{clock}}}]")

    # A budget against a register's clock arrival L becomes one against the
    # clock at the model's pin, which arrives there at the driver's delay P.
    # An input may then arrive budget + L - P after that pin's clock, and an
    # output must be valid budget - L + P before it.
    for delay in constraints.delays:
        command = "set_input_delay" if delay["kind"] == "in" else "set_output_delay"
        if delay["reference"]:
            root = constraints.root(delay["clock"])[0]
            late, early = references[(delay["clock"], delay["reference"])]
            latency = late if delay["side"] == "max" else early
            arrival = f"$pin_{'late' if delay['side'] == 'max' else 'early'}({root})"
            sign = "+" if delay["kind"] == "in" else "-"
            value = f"[expr {{{delay['value']:.6f} {sign} ({latency:.4f} - {arrival})}}]"
            where = f"-reference_pin [get_pins {{{INSTANCE}/{constraints.clocks[root]['port']}}}] "
        else:
            value, where = f"{delay['value']:.6f}", ""
        delay_lines.append(f"{command} {value} -clock [get_clocks {{{delay['clock']}}}] -{delay['side']} -add_delay "
                           f"{where}[get_ports {{{delay['port']}}}]")

    # Every clock of a port clock arrives at the same model pin. The paths of
    # each port are kept to the clocks that serve it in the netlist.
    for port, clocks in sorted(far.items()):
        root_clocks = {constraints.root(clock)[0] for clock in clocks if clock in constraints.clocks
                       or clock in constraints.generated}
        for root in root_clocks:
            sharing = [root] + pins[root]
            others = [clock for clock in sharing if clock not in clocks]
            if not others:
                continue
            listed = " ".join(others)
            if delay_kind(constraints, port) == "in":
                delay_lines.append(f"set_false_path -from [get_ports {{{port}}}] -to [get_clocks {{{listed}}}]")
            else:
                delay_lines.append(f"set_false_path -from [get_clocks {{{listed}}}] -to [get_ports {{{port}}}]")

    (folder / "clocks.sdc").write_text("\n".join(clock_lines) + "\n")
    (folder / "delays.sdc").write_text("\n".join(delay_lines) + "\n")


def delay_kind(constraints, port):
    return next(delay["kind"] for delay in constraints.delays if delay["port"] == port)


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def session(command, environment, folder, name, timeout):
    log = folder / f"{name}.log"
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            run = subprocess.run(command, cwd=ROOT, env=dict(os.environ, TMPDIR="/tmp", **environment),
                                 stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Problem(f"{name}: time-out after {timeout} s, see {log}") from None
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    errors = [line for line in lines if line.startswith(("Error", "[ERROR", "Warning", "[WARNING"))]
    if run.returncode or errors:
        raise Problem(f"{name}: exit {run.returncode}{', ' + errors[0] if errors else ''}, see {log}")
    records = [line.split("\t")[1:] for line in lines if line.startswith("CHECK\t")]
    if not records or records[-1][0] != "end":
        raise Problem(f"{name}: log incomplete, see {log}")
    return records, seconds


def port_slacks(records, name, ports):
    slacks = {}
    for record in records:
        if record[0] != "port":
            continue
        port, direction = record[1], record[2]
        setup, hold, bare = record[3:6], record[6:9], record[9:11]
        slacks[port] = {"direction": direction,
                        "setup": None if setup[0] == "none" else float(setup[0]),
                        "hold": None if hold[0] == "none" else float(hold[0]),
                        "setup bare": None if bare[0] == "none" else float(bare[0]),
                        "hold bare": None if bare[1] == "none" else float(bare[1]),
                        "far": {setup[1], hold[1]} - {"-"}}
    missing = sorted(set(ports) - set(slacks))
    if missing:
        raise Problem(f"{name}: no result for {', '.join(missing)}")
    return slacks


class Run:
    def __init__(self, mode, corner, folder):
        self.mode, self.corner, self.folder = mode, corner, folder
        self.name = f"{mode}/{corner}"
        self.problem = ""
        self.netlist = self.model = {}
        self.references = {}
        self.pins = {}
        self.roots = {}
        self.no_arc = []
        self.seconds = {}
        self.rows = None


def run_pair(run, arguments, constraints, model):
    run.folder.mkdir(parents=True, exist_ok=True)
    ports = sorted({delay["port"] for delay in constraints.delays} - set(RESETS), key=port_order)

    # Netlist: sign-off's view of the ports and the reference latencies
    references = constraints.references()
    records, run.seconds["netlist"] = session(
        ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SESSION)],
        {"CHECK_TASK": "netlist", "CHECK_LIBS": " ".join(arguments.liberty[run.corner]),
         "CHECK_DESIGN": str(arguments.db), "CHECK_SPEF": str(arguments.spef[run.corner]),
         "CHECK_SDC": str(constraints.path),
         "CHECK_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in references),
         "CHECK_PORTS": " ".join(ports)},
        run.folder, "netlist", arguments.timeout)
    for record in records:
        if record[0] == "reference":
            run.references[(record[1], record[2])] = (float(record[3]), float(record[4]))
    if set(run.references) != set(references):
        raise Problem(f"{run.name}: reference latencies missing in the netlist session")
    run.netlist = port_slacks(records, f"{run.name} netlist", ports)
    untimed = [port for port, slack in run.netlist.items() if slack["setup"] is None or slack["hold"] is None]
    if untimed:
        raise Problem(f"{run.name}: the netlist times no path of {', '.join(untimed)}")

    # Model: a wrapper with one instance, clocks on its ports
    model_bits = model_ports(model)
    run.no_arc = sorted(port for port in ports if not model_bits[1].get(port))
    wrapper_netlist(model_bits[0], run.folder / "wrapper.v")
    wrapper_constraints(constraints, {port: slack["far"] for port, slack in run.netlist.items()},
                        run.references, run.folder)
    clock_pins = " ".join(f"{name} {INSTANCE}/{clock['port']}" for name, clock in constraints.clocks.items())
    records, run.seconds["model"] = session(
        ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SESSION)],
        {"CHECK_TASK": "model", "CHECK_LIBS": " ".join(arguments.cells[run.corner] + [str(model)]),
         "CHECK_DESIGN": str(run.folder / "wrapper.v"), "CHECK_TOP": WRAPPER, "CHECK_SPEF": "",
         "CHECK_SDC": str(run.folder / "delays.sdc"), "CHECK_CLOCKS": str(run.folder / "clocks.sdc"),
         "CHECK_DELAYS": str(run.folder / "delays.sdc"), "CHECK_CLOCK_PINS": clock_pins,
         "CHECK_PORTS": " ".join(ports)},
        run.folder, "model", arguments.timeout)
    for record in records:
        if record[0] == "clock_pin":
            run.pins[record[1]] = (float(record[3]), float(record[4]))
    run.model = port_slacks(records, f"{run.name} model", ports)
    run.no_arc = sorted(set(run.no_arc) | {port for port, slack in run.model.items()
                                           if slack["setup"] is None and slack["hold"] is None})
    return run


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def compare(run):
    """One row for each port and check: both slacks, their difference, credit and result."""
    if run.rows is not None:
        return run.rows
    run.rows = []
    for port in sorted(run.netlist, key=port_order):
        direction = run.netlist[port]["direction"]
        for check, key in CHECKS[direction]:
            netlist, bare = run.netlist[port][key], run.netlist[port][f"{key} bare"]
            model = run.model.get(port, {}).get(key)
            row = {"port": port, "direction": direction, "group": group_name(port), "check": check,
                   "model": model, "netlist": netlist, "difference": None,
                   "credit": max(0.0, netlist - bare) if bare is not None else 0.0, "result": "PASS", "note": ""}
            run.rows.append(row)
            if model is None:
                row["result"] = "FAIL"
                row["note"] = "no arc in the model" if port in run.no_arc else "the model times no path"
                continue
            difference = row["difference"] = model - netlist
            if difference > LIMIT_NS + EPSILON:
                row["result"] = "FAIL"
                row["note"] = f"{difference * 1000:+.0f} ps, the model is optimistic"
            elif difference < -(LIMIT_NS + row["credit"]) - EPSILON:
                row["result"] = "FAIL"
                row["note"] = (f"{difference * 1000:+.0f} ps, more pessimistic than the "
                               f"{row['credit'] * 1000:.0f} ps of common clock credit")
            elif difference < -LIMIT_NS - EPSILON:
                row["result"] = "CREDIT"
                row["note"] = (f"{difference * 1000:+.0f} ps, within the {row['credit'] * 1000:.0f} ps "
                               f"of common clock credit")
    return run.rows


def explained(row):
    """Part of the model's pessimism that the netlist's common clock credit accounts for."""
    if row["difference"] is None:
        return None
    return min(row["credit"], max(0.0, -row["difference"]))


def port_results(run):
    """Result of each port, its worst check's."""
    rank = {"PASS": 0, "CREDIT": 1, "FAIL": 2}
    results = {}
    for row in compare(run):
        if rank[row["result"]] >= rank[results.get(row["port"], "PASS")]:
            results[row["port"]] = row["result"]
    return results


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def number(value, digits=3, sign=""):
    return f"{value:{sign}.{digits}f}" if value is not None else "-"


def row_line(row):
    return (f"{row['port']:20} {row['direction']:3} {row['group']:5} {row['check']:19} {number(row['model']):>8} "
            f"{number(row['netlist']):>8} {number(row['difference'], sign='+'):>7} {number(row['credit']):>7}  "
            f"{row['result']:6} {row['note']}").rstrip()


ROW_HEAD = (f"{'port':20} {'dir':3} {'group':5} {'check':19} {'model':>8} {'netlist':>8} {'diff':>7} "
            f"{'crpr':>7}  result")


def by_size(row):
    return -abs(row["difference"]) if row["difference"] is not None else float("-inf")


def write_ports(run):
    lines = [f"Port slack of uic_top, {run.name}: model against netlist (ns)", "",
             ROW_HEAD, "-" * len(ROW_HEAD)]
    lines += [row_line(row) for row in compare(run)]
    (run.folder / "ports.txt").write_text("\n".join(lines) + "\n")


def credit_table(runs, arguments):
    """Common clock credit of the shift-mode ports whose model slack lacks it, each corner."""
    head = (f"{'corner':6} {'port':20} {'dir':3} {'group':5} {'check':19} {'model':>8} {'netlist':>8} {'diff':>7} "
            f"{'crpr':>7} {'credit':>7} {'rest':>7}")
    lines = ["Common clock credit of the uic_top ports in shift mode (ns)", ""]
    lines += [f"  {run.corner:6} {rc_corner.rc_of(arguments.spef[run.corner])} RC, {arguments.spef[run.corner]}"
              for run in runs]
    lines += ["",
              "Crpr is the netlist's slack less its slack without common clock path pessimism removal, for the",
              "clock path that the reference register and the port's register share inside the block. Credit is",
              "the part of the model's pessimism (diff, model minus netlist) that crpr accounts for, and rest is",
              "what remains of diff. A model carries no such credit, so the chip times these ports pessimistic",
              "by the credit. Only checks with a credit are listed.", "", head, "-" * len(head)]
    count = 0
    for run in runs:
        for row in compare(run):
            credit = explained(row)
            if credit is None or credit < 0.0005:
                continue
            count += 1
            lines.append(f"{run.corner:6} {row['port']:20} {row['direction']:3} {row['group']:5} {row['check']:19} "
                         f"{number(row['model']):>8} {number(row['netlist']):>8} "
                         f"{number(row['difference'], sign='+'):>7} {number(row['credit']):>7} "
                         f"{number(credit):>7} {number(row['difference'] + credit, sign='+'):>7}")
    return "\n".join(lines) + "\n", count


def report(runs, arguments, elapsed, credit_file):
    corners = list(dict.fromkeys(run.corner for run in runs))
    lines = ["Port slack of the uic_top models against the netlist", ""]
    lines.append(f"  database       {arguments.db}")
    for index, corner in enumerate(corners):
        spef = arguments.spef[corner]
        lines.append(f"  {'' if index else 'parasitics':14} {corner:5} {rc_corner.rc_of(spef):7} RC  {spef}")
    lines.append(f"  constraints    {arguments.sdc_dir}/uic_top_MODE.sdc")
    lines.append(f"  models         {arguments.models}/uic_top_MODE_CORNER.lib"
                 + (f", replaced: {', '.join(f'{k}={v}' for k, v in arguments.replaced.items())}"
                    if arguments.replaced else ""))
    lines.append(f"  limit          {LIMIT_NS * 1000:.0f} ps on every port: setup and hold of an input, "
                 f"clock-to-output max and min of an output")
    lines.append("")

    head = (f"{'mode':8} {'corner':6} {'RC':7} {'ports':>5} {'pass':>5} {'credit':>6} {'fail':>5}  "
            f"{'worst diff':>10}  {'port':20} {'check':19} {'rest':>7}")
    limit = f"{LIMIT_NS * 1000:.0f} ps"
    lines += ["Each port's slack through the model less its slack through the netlist with the corner's SPEF.",
              f"A port passes within {limit}. A port that is more pessimistic, but by no more than the",
              "netlist's common clock credit (crpr), counts as credit. A model without a clock tree cannot",
              "give that credit, so these ports are known pessimism, listed but not passed. Rest is the worst",
              "difference once the credit is taken off. Every port's rows are in MODE.CORNER/ports.txt.", "",
              head, "-" * len(head)]
    errors, failed, credited, passed = 0, 0, 0, 0
    for run in runs:
        if run.problem:
            errors += 1
            lines.append(f"{run.mode:8} {run.corner:6} {'-':7} ERROR  {run.problem}")
            continue
        results = list(port_results(run).values())
        counts = {result: results.count(result) for result in ("PASS", "CREDIT", "FAIL")}
        failed += counts["FAIL"]
        credited += counts["CREDIT"]
        passed += counts["PASS"]
        timed = sorted((row for row in compare(run) if row["difference"] is not None), key=by_size)
        worst = timed[0] if timed else None
        rest = max((row["difference"] + explained(row) for row in timed), key=abs, default=None)
        lines.append(f"{run.mode:8} {run.corner:6} {rc_corner.rc_of(arguments.spef[run.corner]):7} "
                     f"{len(results):5d} {counts['PASS']:5d} {counts['CREDIT']:6d} {counts['FAIL']:5d}  "
                     + (f"{worst['difference']:+10.3f}  {worst['port']:20} {worst['check']:19} {rest:+7.3f}"
                        if worst else f"{'-':>10}"))
    lines.append("")

    lines += ["Largest differences of each mode and corner (ns)", "",
              f"{'mode/corner':14} {ROW_HEAD}", "-" * (15 + len(ROW_HEAD))]
    for run in runs:
        if run.problem:
            continue
        for row in sorted(compare(run), key=by_size)[:5]:
            lines.append(f"{run.name:14} {row_line(row)}")
    lines.append("")

    lines.append("Findings")
    for run in runs:
        if run.problem:
            continue
        rows = compare(run)
        missing = list(dict.fromkeys(row["port"] for row in rows if row["note"] == "no arc in the model"))
        if missing:
            lines.append(f"  {run.name:14} no arc in the model for {len(missing)} ports: {' '.join(missing)}")
        failing = sorted((row for row in rows if row["result"] == "FAIL" and row["note"] != "no arc in the model"),
                         key=by_size)
        for row in failing[:SHOWN]:
            lines.append(f"  {run.name:14} {row['port']:20} {row['direction']:3} {row['check']:19} {row['note']}")
        if len(failing) > SHOWN:
            lines.append(f"  {run.name:14} and {len(failing) - SHOWN} more failing checks, "
                         f"see {run.folder}/ports.txt")
        pending = [row for row in rows if row["result"] == "CREDIT"]
        if pending:
            worst = min(pending, key=lambda row: row["difference"])
            lines.append(f"  {run.name:14} credit: {len({row['port'] for row in pending})} ports pessimistic "
                         f"within their common clock credit, worst {worst['port']} {worst['check']} "
                         f"{worst['difference'] * 1000:+.0f} ps against {worst['credit'] * 1000:.0f} ps")
        lines.append(f"  {run.name:14} sessions: netlist {run.seconds.get('netlist', 0):.0f} s, "
                     f"model {run.seconds.get('model', 0):.0f} s")
    if credit_file:
        lines.append(f"  common clock credit of the shift-mode ports in {credit_file}")
    lines.append("")

    lines.append("Reference latency L, clock arrival at the reference register from the clock's edge (ns)")
    lines.append("")
    lines += latency_table(runs)
    lines.append("")

    total = passed + credited + failed
    if errors:
        verdict, status = f"model-check: ERROR, {errors} of {len(runs)} runs could not be timed", ERROR
    elif failed:
        verdict, status = (f"model-check: FAIL, {failed} of {total} port results differ or lack arcs "
                           f"({plural(len(runs), 'run')})"), FAIL
    else:
        verdict, status = (f"model-check: PASS, {passed} of {total} port results within {LIMIT_NS * 1000:.0f} ps "
                           f"({plural(len(runs), 'run')})"), PASS
        if credited:
            verdict += f", {credited} pessimistic within their common clock credit (pending)"
    lines.append(f"{verdict} ({elapsed:.0f} s)")
    return "\n".join(lines) + "\n", status


def latency_table(runs):
    head = (f"{'mode':8} {'corner':6} {'clock':15} {'L late':>7} {'L early':>7} {'pin late':>8} "
            f"{'pin early':>9} {'Lpin late':>9} {'Lpin early':>10}  reference register")
    lines = [head, "-" * len(head)]
    for run in runs:
        if run.problem:
            continue
        for (clock, pin), (late, early) in sorted(run.references.items()):
            pin_late, pin_early = run.pins[run.roots[clock]]
            lines.append(f"{run.mode:8} {run.corner:6} {clock:15} {late:7.3f} {early:7.3f} {pin_late:8.3f} "
                         f"{pin_early:9.3f} {late - pin_late:9.3f} {early - pin_early:10.3f}  {pin}")
    return lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def pairs(values, what):
    table = {}
    for value in values or []:
        if "=" not in value:
            raise Problem(f"{what} wants KEY=VALUE, not '{value}'")
        key, text = value.split("=", 1)
        table[key] = text
    return table


def main():
    parser = argparse.ArgumentParser(description="Slack of every port through the uic_top models and through the "
                                                 "netlist, one session each per mode and corner.")
    parser.add_argument("--strip", nargs=3, metavar=("MODEL", "COPY", "PATTERNS"),
                        help="only write a copy of MODEL without the timing groups of the pins in PATTERNS")
    parser.add_argument("--relabel", nargs=3, metavar=("MODEL", "COPY", "SPEF"),
                        help="only write a copy of MODEL that records the RC corner of SPEF")
    parser.add_argument("--rc-comment", nargs=2, metavar=("SPEF", "CORNER"),
                        help="only print the library comment of a CORNER model written from SPEF")
    parser.add_argument("--db", type=Path)
    parser.add_argument("--spef", action="append", help="CORNER=FILE, the parasitics of the corner")
    parser.add_argument("--sdc-dir", type=Path)
    parser.add_argument("--models", type=Path)
    parser.add_argument("--model", action="append", help="MODE_CORNER=FILE in place of the folder's model")
    parser.add_argument("--liberty", action="append", help="CORNER=FILES of the netlist, lanes and SRAMs included")
    parser.add_argument("--cells", action="append", help="CORNER=FILE of the standard cells, for the drivers")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--latency", type=Path, help="table file of the reference latencies")
    parser.add_argument("--out", type=Path, default=Path("build/model/check"))
    arguments = parser.parse_args()
    os.chdir(ROOT)

    if arguments.strip:
        model, copy, patterns = arguments.strip
        removed = strip_timing(model, copy, patterns.split(","))
        print(f"model-check: {removed} timing groups of {patterns} removed in {copy}")
        return PASS
    if arguments.relabel:
        model, copy, spef = arguments.relabel
        print(f"model-check: {copy} records {relabel(model, copy, spef)} RC, a copy of {model}")
        return PASS
    if arguments.rc_comment:
        spef, corner = arguments.rc_comment
        try:
            print(rc_comment(spef, corner))
        except (rc_corner.CornerError, KeyError, OSError) as error:
            print(f"model: REFUSED, {error}", file=sys.stderr)
            return ERROR
        return PASS

    started = time.monotonic()
    arguments.modes = arguments.modes.split()
    arguments.corners = arguments.corners.split()
    arguments.replaced = pairs(arguments.model, "--model")
    arguments.spef = {key: Path(value) for key, value in pairs(arguments.spef, "--spef").items()}
    arguments.liberty = {key: value.split() for key, value in pairs(arguments.liberty, "--liberty").items()}
    arguments.cells = {key: value.split() for key, value in pairs(arguments.cells, "--cells").items()}

    missing = [f"--{name}" for name in ("db", "sdc_dir", "models") if getattr(arguments, name) is None]
    work = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            key = f"{mode}_{corner}"
            model = Path(arguments.replaced.get(key, arguments.models / f"{CELL}_{key}.lib"))
            work.append((mode, corner, model))
            missing += [str(path) for path in (model,) if not path.is_file()]
        sdc = arguments.sdc_dir / f"{CELL}_{mode}.sdc" if arguments.sdc_dir else None
        if sdc and not sdc.is_file():
            missing.append(str(sdc))
    for corner in arguments.corners:
        for table, what in ((arguments.liberty, "--liberty"), (arguments.cells, "--cells")):
            if not table.get(corner):
                missing.append(f"{what} {corner}=...")
            missing += [path for path in table.get(corner, []) if not Path(path).is_file()]
        if corner not in arguments.spef:
            missing.append(f"--spef {corner}=...")
        elif not arguments.spef[corner].is_file():
            missing.append(str(arguments.spef[corner]))
    missing += [str(path) for path in (arguments.db,) if path and not path.is_file()]
    if missing:
        for item in missing:
            print(f"model-check: missing {item}")
        print("model-check: ERROR, inputs missing, no session run")
        return ERROR

    # Each corner's SPEF must hold its RC, and each model must have been
    # written from parasitics of that RC, both by the files' own records
    refused = []
    for corner in arguments.corners:
        try:
            rc_corner.require(arguments.spef[corner], corner)
        except (rc_corner.CornerError, KeyError) as error:
            refused.append(str(error))
    for mode, corner, model in work:
        try:
            recorded, found = model_rc(model), rc_corner.rc_of(arguments.spef[corner])
        except (Problem, rc_corner.CornerError) as error:
            refused.append(str(error))
            continue
        if recorded != found:
            refused.append(f"{model} was written from {recorded} RC parasitics, but the {corner} SPEF "
                           f"{arguments.spef[corner]} holds {found} RC by its header")
    if refused:
        for text in refused:
            print(f"model-check: REFUSED, {text}")
        print("model-check: ERROR, parasitics or models refused for their RC corner, no session run")
        return ERROR

    arguments.out.mkdir(parents=True, exist_ok=True)
    constraints = {}
    try:
        for mode in arguments.modes:
            constraints[mode] = Constraints(arguments.sdc_dir / f"{CELL}_{mode}.sdc")
    except (Problem, OSError) as error:
        print(f"model-check: ERROR, {error}")
        return ERROR

    runs = []
    jobs = max(1, min(arguments.jobs, len(work)))
    print(f"model-check: {plural(len(work), 'run')} of two sessions, {jobs} at a time, in {arguments.out}",
          flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for mode, corner, model in work:
            run = Run(mode, corner, arguments.out / f"{mode}.{corner}")
            run.roots = {clock: constraints[mode].root(clock)[0]
                         for clock in list(constraints[mode].clocks) + list(constraints[mode].generated)}
            runs.append(run)
            futures[pool.submit(run_pair, run, arguments, constraints[mode], model)] = run
        for future in concurrent.futures.as_completed(futures):
            run = futures[future]
            try:
                future.result()
            except (Problem, OSError, KeyError, ValueError, IndexError) as error:
                run.problem = str(error)
            print(f"model-check: {run.name} {'ERROR' if run.problem else 'timed'}", flush=True)

    timed = [run for run in runs if not run.problem]
    for run in timed:
        write_ports(run)
    shifted = [run for run in timed if run.mode == "shift"]
    credit_file = None
    if shifted:
        credit_file = arguments.out / f"{CELL}_shift_credit.txt"
        text, count = credit_table(shifted, arguments)
        credit_file.write_text(text)
        print(f"model-check: {count} shift-mode port checks with common clock credit in {credit_file}")

    text, status = report(runs, arguments, time.monotonic() - started, credit_file)
    (arguments.out / "summary.txt").write_text(text)
    if arguments.latency and not any(run.problem for run in runs):
        parasitics = [f"  {corner:5} {rc_corner.rc_of(arguments.spef[corner]):7} RC  {arguments.spef[corner]}"
                      for corner in arguments.corners]
        arguments.latency.write_text("Reference latency of each clock, uic_top (ns), each corner timed with its "
                                     "own parasitics\n\n" + "\n".join(parasitics) + "\n\n" +
                                     "\n".join(latency_table(runs)) + "\n")
    sys.stdout.write("\n" + text)
    return status


if __name__ == "__main__":
    # An exception here must not pass for a difference (status 1)
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(ERROR)
