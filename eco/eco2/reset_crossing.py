#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_crossing.py : reset registers sampled across clock domains or SRAMs
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

EXIT_PASS    = 0
EXIT_FAIL    = 1
EXIT_UNREAD  = 2
YOSYS_TIME   = 300
SYNCHRONIZER = "uic_sync.sv"
LIBRARY_SUFFIX = "_typ_1p20V_25C.lib"

# SRAM pins left out: the clock, the functional enable and the BIST port
SRAM_CLOCK_PIN = "A_CLK"
SRAM_SKIPPED   = re.compile(r"A_CLK$|A_MEN$|A_BIST_")

# Kit cells on clock paths: gate (clock pin, output) and mux (inputs by select)
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
CLOCK_MUXES = {"sg13g2_mux2_2": (("A0", "A1"), "S", "X")}

SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
SAMPLED    = ("D", "EN", "SRST")
BITWISE    = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
SELECTORS  = {"$mux", "$bwmux", "$pmux", "$bmux", "$demux"}
WORD_LEVEL = {"$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$neg",
              "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
              "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
              "$logic_and", "$logic_or", "$logic_not",
              "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
              "$concat", "$slice", "$lut", "$sop", "$alu", "$macc", "$lcu", "$fa"}
INERT      = {"$meminit", "$meminit_v2", "$scopeinfo", "$print", "$check",
              "$assert", "$assume", "$cover", "$live", "$fair"}
CASE_LINE  = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]")


class Unreadable(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else default


def parameter_bit(cell, name, index):
    value = cell["parameters"].get(name, "")
    if isinstance(value, int):
        return (value >> index) & 1
    return value[-1 - index] if index < len(value) else "x"


# Read ports without a clock are ROM look-ups
def combinational(cell):
    kind = cell["type"]
    if kind == "$memrd_v2":
        return not parameter(cell, "CLK_ENABLE")
    return kind in BITWISE or kind in SELECTORS or kind in WORD_LEVEL


# -----------------------------------------------------------------------------
# Design file, libraries and functional case
# -----------------------------------------------------------------------------
def read_design(root):
    try:
        design = json.loads((root / "designs" / "uic_top.json").read_text())
        lane = json.loads((root / "designs" / "uic_lane.json").read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read the design files under {root}: {error}")

    files = [root / path for path in design["files"]]
    includes = [root / path for path in design.get("inc", [])]
    for path in files + includes:
        if not path.exists():
            raise Unreadable(f"missing source {path}")

    # The top's own SRAMs are its macros that are neither the lane nor in it.
    lane_macros = set(lane.get("macros", [])) | {lane["top"]}
    srams = [macro for macro in design["macros"] if macro not in lane_macros]
    clocks = [clock["port"] for clock in design["clocks"]]

    case = {}
    for sdc in design["flow"]["sdc"]:
        try:
            text = (root / sdc).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {root / sdc}: {error}")
        for line in text.splitlines():
            match = CASE_LINE.match(line)
            if match:
                case[match.group(2)] = int(match.group(1))

    return design, files, includes, srams, clocks, case


def libraries(design):
    sram_folder = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    cell_library = (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) /
                    "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    found = [cell_library]
    for macro in design["macros"]:
        if macro.startswith("RM_"):
            found.append(sram_folder / f"{macro}{LIBRARY_SUFFIX}")
    for path in found:
        if not path.exists():
            raise Unreadable(f"missing library {path}")
    return found


# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
def elaborate(root, design, files, includes, work):
    netlist = work / "reset_crossing.json"
    log = work / "yosys.log"
    top = design["top"]
    reads = " ".join(f"read_liberty -lib {path};" for path in libraries(design))
    include_options = " ".join(f"-I {path}" for path in includes)
    sources = " ".join(str(path) for path in files)
    script = (f"{reads} read_slang --top {top} {include_options} {sources}; "
              f"hierarchy -check -top {top}; proc; flatten; opt_clean; write_json {netlist}")

    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=root, env=environment,
                                capture_output=True, text=True, timeout=YOSYS_TIME)
    except FileNotFoundError:
        raise Unreadable("yosys not found")
    except subprocess.TimeoutExpired:
        raise Unreadable(f"yosys time-out after {YOSYS_TIME} s, see {log}")
    if result.returncode != 0:
        text = log.read_text(errors="replace") if log.exists() else result.stderr
        first = next((line.strip() for line in text.splitlines() if "error" in line.lower()), "")
        raise Unreadable(f"yosys exit {result.returncode} ({first}), see {log}" if first else
                         f"yosys exit {result.returncode}, see {log}")

    try:
        modules = json.loads(netlist.read_text())["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"cannot read {netlist}: {error}")
    if top not in modules:
        raise Unreadable(f"no module {top} in {netlist}")
    return modules[top]


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, module, srams, clocks, case):
        self.cells = module["cells"]
        self.srams = srams
        self.case = case
        self.driver = {}
        self.names = {}
        self.port_bit = {}
        self.memo = {}

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    self.port_bit[bit] = (name, label)
        missing = [clock for clock in clocks if clock not in module["ports"]]
        if missing:
            raise Unreadable(f"clock port {', '.join(missing)} not on the top")
        self.clocks = set(clocks)

        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    known = self.names.get(bit)
                    if known is None or (name.count("."), len(name)) < (known.count("."), len(known)):
                        self.names[bit] = name

        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if bit in self.driver:
                            raise Unreadable(f"net {self.net(bit)} has two drivers")
                        self.driver[bit] = (name, pin, index)

    def net(self, bit):
        return self.names.get(bit, f"net {bit}")

    # -------------------------------------------------------------------------
    # Clock domains
    # -------------------------------------------------------------------------
    def domain(self, bit, owner):
        seen = set()
        while True:
            if not isinstance(bit, int):
                raise Unreadable(f"clock of {owner} is the constant {bit}")
            if bit in seen:
                raise Unreadable(f"clock of {owner} loops at {self.net(bit)}")
            seen.add(bit)

            if bit in self.port_bit:
                port, label = self.port_bit[bit]
                if port not in self.clocks:
                    raise Unreadable(f"clock of {owner} comes from port {label}, not a clock port")
                return port
            if bit not in self.driver:
                raise Unreadable(f"clock of {owner} is undriven at {self.net(bit)}")

            name, pin, index = self.driver[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if kind in CLOCK_GATES and pin == CLOCK_GATES[kind][1]:
                bit = cell["connections"][CLOCK_GATES[kind][0]][0]
            elif kind in CLOCK_MUXES and pin == CLOCK_MUXES[kind][2]:
                inputs, select_pin, _ = CLOCK_MUXES[kind]
                select = cell["connections"][select_pin][0]
                if select in ("0", "1"):
                    value = int(select)
                elif select in self.port_bit and self.port_bit[select][1] in self.case:
                    value = self.case[self.port_bit[select][1]]
                else:
                    raise Unreadable(f"clock mux {name} on the clock of {owner} has its select "
                                     f"{self.net(select)} unset in functional mode")
                bit = cell["connections"][inputs[value]][0]
            elif kind in ("$not", "$pos", "$buf"):
                bit = cell["connections"]["A"][index]
            else:
                raise Unreadable(f"clock of {owner} does not reach a clock port: "
                                 f"{self.net(bit)} is driven by {kind} {name}")

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------
    def register_name(self, name, cell):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        bit = cell["connections"]["Q"][0]
        return self.net(bit) if isinstance(bit, int) else name

    def asynchronous(self, cell, index):
        kind = cell["type"]
        connections = cell["connections"]

        def active(bit, polarity):
            return not (bit in ("0", "1") and int(bit) != parameter(cell, polarity, 1))

        if kind in ("$adff", "$adffe"):
            bit = connections["ARST"][0]
            if active(bit, "ARST_POLARITY"):
                return bit, parameter(cell, "ARST_POLARITY", 1), str(parameter_bit(cell, "ARST_VALUE", index))
        if kind in ("$aldff", "$aldffe"):
            bit = connections["ALOAD"][0]
            if active(bit, "ALOAD_POLARITY"):
                value = connections["AD"][index]
                return bit, parameter(cell, "ALOAD_POLARITY", 1), value if value in ("0", "1") else "load"
        return None

    def registers(self):
        registers = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in SEQUENTIAL:
                if kind.startswith("$") and not (combinational(cell) or kind in INERT):
                    raise Unreadable(f"cell {name} of type {kind} is not supported")
                continue

            resets = [self.asynchronous(cell, index) for index in range(len(cell["connections"]["Q"]))]
            registers[name] = {
                "name": self.register_name(name, cell),
                "domain": self.domain(cell["connections"]["CLK"][0], self.register_name(name, cell)),
                "resets": resets,
                "source": cell["attributes"].get("src", ""),
            }
        return registers

    def first_stages(self, registers):
        loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    for bit in bits:
                        loads.setdefault(bit, []).append((name, pin))

        def in_synchronizer(name):
            return Path(registers[name]["source"].split(":")[0]).name == SYNCHRONIZER

        stages = set()
        for name in registers:
            if not in_synchronizer(name):
                continue
            q = self.cells[name]["connections"]["Q"]
            targets = {load for bit in q for load in loads.get(bit, [])}
            if targets and all(pin == "D" and load in registers and load != name and in_synchronizer(load)
                               and registers[load]["domain"] == registers[name]["domain"]
                               for load, pin in targets):
                stages.add(name)
        return stages

    # -------------------------------------------------------------------------
    # Combinational cones
    # -------------------------------------------------------------------------
    def inputs_of(self, bit):
        name, pin, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        width = parameter(cell, "WIDTH", 1)

        if kind in BITWISE:
            found = []
            for operand in ("A", "B"):
                bits = connections.get(operand, [])
                signed = parameter(cell, f"{operand}_SIGNED")
                if index < len(bits):
                    found.append(bits[index])
                elif bits and signed:
                    found.append(bits[-1])
            return found
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            words = connections["B"]
            return [connections["A"][index]] + words[index::width] + connections["S"]
        if kind == "$bmux":
            return connections["A"][index::width] + connections["S"]
        if kind == "$demux":
            return [connections["A"][index % width]] + connections["S"]
        if combinational(cell):
            directions = cell.get("port_directions", {})
            return [bit for pin_name, bits in connections.items()
                    if directions.get(pin_name) == "input" for bit in bits]
        raise Unreadable(f"cell {name} of type {kind} is not supported")

    # Post-order walk with a memo, since the cones share most of their logic
    def cone_sources(self, start, registers):
        memo = self.memo
        stack = [(start, False)]
        open_bits = set()
        while stack:
            bit, expanded = stack.pop()
            if not isinstance(bit, int) or bit in memo:
                continue
            driver = self.driver.get(bit)

            # Boundaries: ports, undriven nets, registers and black boxes
            if driver is None:
                memo[bit] = frozenset()
                continue
            name, pin, index = driver
            if name in registers:
                reset = registers[name]["resets"][index]
                memo[bit] = frozenset({(name, index)}) if reset else frozenset()
                continue
            if not self.cells[name]["type"].startswith("$"):
                memo[bit] = frozenset()
                continue

            inputs = self.inputs_of(bit)
            if expanded:
                open_bits.discard(bit)
                found = set()
                for source in inputs:
                    if isinstance(source, int):
                        found |= memo[source]
                memo[bit] = frozenset(found)
                continue
            if bit in open_bits:
                raise Unreadable(f"combinational loop through {self.net(bit)}")
            open_bits.add(bit)
            stack.append((bit, True))
            for source in inputs:
                if isinstance(source, int) and source not in memo:
                    if source in open_bits:
                        raise Unreadable(f"combinational loop through {self.net(source)}")
                    stack.append((source, False))
        return memo.get(start, frozenset()) if isinstance(start, int) else frozenset()

    # -------------------------------------------------------------------------
    # Findings
    # -------------------------------------------------------------------------
    def findings(self):
        registers = self.registers()
        stages = self.first_stages(registers)
        found = {}

        def record(sources, target):
            for source, index in sources:
                entry = found.setdefault(source, {"bits": set(), "targets": set()})
                entry["bits"].add(index)
                entry["targets"].add(target)

        # Data, enable and synchronous reset pins of flops in another domain
        for name, register in registers.items():
            if name in stages:
                continue
            connections = self.cells[name]["connections"]
            for pin in SAMPLED:
                for bit in connections.get(pin, []):
                    crossing = {(source, index) for source, index in self.cone_sources(bit, registers)
                                if registers[source]["domain"] != register["domain"]}
                    record(crossing, f"{register['name']} ({register['domain']})")

        # Every SRAM input but its clock, functional enable and BIST port
        macros = [name for name, cell in self.cells.items() if cell["type"] in self.srams]
        for name in macros:
            cell = self.cells[name]
            instance = " ".join(cell["attributes"].get("hdlname", name).split()[:-1]) or name
            domain = self.domain(cell["connections"][SRAM_CLOCK_PIN][0], f"{instance} {SRAM_CLOCK_PIN}")
            for pin, bits in sorted(cell["connections"].items()):
                if SRAM_SKIPPED.match(pin) or cell["port_directions"].get(pin) != "input":
                    continue
                for bit in bits:
                    record(self.cone_sources(bit, registers), f"{instance} {pin} (SRAM, {domain})")

        return registers, stages, macros, found


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def bit_range(indices, width):
    if len(indices) == width:
        return ""
    ordered = sorted(indices)
    runs = []
    low = previous = ordered[0]
    for index in ordered[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        runs.append(f"{previous}:{low}" if previous != low else f"{low}")
        if index is not None:
            low = previous = index
    return "[" + ",".join(reversed(runs)) + "]"


def describe_reset(netlist, resets):
    active = [reset for reset in resets if reset]
    bit, polarity, _ = active[0]
    values = {value for _, _, value in active}
    if values == {"0"}:
        action = "cleared"
    elif values == {"1"}:
        action = "set"
    elif "load" in values:
        action = "loaded"
    else:
        action = "reset"
    level = "high" if polarity else "low"
    return f"{action} by {netlist.net(bit) if isinstance(bit, int) else bit} {level}"


def main():
    parser = argparse.ArgumentParser(description="Registers with an asynchronous reset that another clock "
                                                 "domain or an SRAM samples")
    parser.add_argument("root", help="source tree holding designs/uic_top.json")
    parser.add_argument("--out", help="folder for the netlist and the yosys log")
    arguments = parser.parse_args()

    start = time.monotonic()
    root = Path(arguments.root).resolve()

    def finish(code, text):
        print(f"reset_crossing: {text} ({time.monotonic() - start:.1f} s)")
        sys.exit(code)

    try:
        design, files, includes, srams, clocks, case = read_design(root)
        if arguments.out:
            work = Path(arguments.out).resolve()
            work.mkdir(parents=True, exist_ok=True)
            module = elaborate(root, design, files, includes, work)
        else:
            with tempfile.TemporaryDirectory() as folder:
                module = elaborate(root, design, files, includes, Path(folder))
        netlist = Netlist(module, set(srams), clocks, case)
        registers, stages, macros, found = netlist.findings()
    except Unreadable as error:
        finish(EXIT_UNREAD, f"FAIL, cannot check {root}: {error}")
    except (KeyError, IndexError, TypeError) as error:
        finish(EXIT_UNREAD, f"FAIL, cannot check {root}: unexpected netlist content ({error!r})")

    if not macros:
        finish(EXIT_UNREAD, f"FAIL, cannot check {root}: no SRAM of {', '.join(srams)} in the netlist")

    # Findings, one line a register
    for name in sorted(found, key=lambda key: registers[key]["name"]):
        register = registers[name]
        entry = found[name]
        width = len(register["resets"])
        label = register["name"] + bit_range(entry["bits"], width)
        reset = describe_reset(netlist, [register["resets"][index] for index in sorted(entry["bits"])])
        targets = ", ".join(sorted(entry["targets"]))
        print(f"reset_crossing: {label} ({register['domain']}, {reset}) feeds {targets}")

    counts = {}
    for register in registers.values():
        counts[register["domain"]] = counts.get(register["domain"], 0) + len(register["resets"])
    domains = ", ".join(f"{counts[clock]} in {clock}" for clock in clocks if clock in counts)
    scope = (f"{sum(counts.values())} flop bits ({domains}), {len(stages)} synchronizer first stages, "
             f"{len(macros)} SRAMs")
    if found:
        bits = sum(len(entry["bits"]) for entry in found.values())
        finish(EXIT_FAIL, f"FAIL, {len(found)} registers ({bits} bits) with an asynchronous reset feed "
                          f"another clock domain or an SRAM input; {scope}")
    finish(EXIT_PASS, f"PASS, no register with an asynchronous reset feeds another clock domain or an "
                      f"SRAM input; {scope}")


if __name__ == "__main__":
    main()
