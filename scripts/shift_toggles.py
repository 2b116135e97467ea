#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# shift_toggles.py : scan flop toggles over the activity window
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SHIFT_PERIOD_NS = 39.0625
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
SHOWN = 20

# Exit status 1 is a scan flop that missed a pulse, which ir-activity-bad
# relies on. Status 2 is anything missing, unparsed or inconsistent.
STATUS_FAIL = 1
STATUS_ERROR = 2

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Error(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# A flat gate-level module as write_verilog gives it. Escaped names lose their
# backslash, and a bus bit is named like an escaped one (scan_in[3]).
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def plain(token):
    return token[1:] if token.startswith("\\") else token


def net_bits(tokens, index, widths):
    """One connection, expanded to bits, most significant first."""
    if tokens[index] == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            part, index = net_bits(tokens, index, widths)
            bits += part
        return bits, index + 1
    name = plain(tokens[index])
    index += 1
    if re.fullmatch(r"\d+'[bB][01]+", name):
        return [f"1'b{bit}" for bit in name.split("'")[1][1:]], index
    if index < len(tokens) and tokens[index] == "[":
        high = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            low = int(tokens[index + 3])
            index += 5
        else:
            low = high
            index += 3
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
    return [name], index


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Error(f"netlist {path} not read: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)

    modules = {}
    module = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(plain(tokens[index + 1]))
            modules[module.name] = module
            index = tokens.index(";", index) + 1
        elif token == "endmodule":
            module = None
            index += 1
        elif module is None:
            raise Error(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", index)
            words = tokens[index + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in (plain(word) for word in words if word != ","):
                if width:
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
            index = end + 1
        elif token == "assign":
            end = tokens.index(";", index)
            equals = tokens.index("=", index)
            left, _ = net_bits(tokens, index + 1, module.widths)
            right, _ = net_bits(tokens, equals + 1, module.widths)
            if len(left) != len(right):
                raise Error(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.aliases.update(zip(left, right))
            index = end + 1
        else:
            master, name = plain(token), plain(tokens[index + 1])
            if tokens[index + 2] != "(":
                raise Error(f"{path}: statement '{master} {name} {tokens[index + 2]}' not understood")
            pins = {}
            index += 3
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    raise Error(f"{path}: connection of {name} not understood")
                pin = plain(tokens[index + 1])
                if tokens[index + 3] == ")":
                    index += 4
                    continue
                pins[pin], index = net_bits(tokens, index + 3, module.widths)
                if tokens[index] != ")":
                    raise Error(f"{path}: connection {pin} of {name} not understood")
                index += 1
            if tokens[index + 1] != ";":
                raise Error(f"{path}: instance {name} not closed")
            module.instances[name] = (master, pins)
            index += 2
    if not modules:
        raise Error(f"{path}: no module")
    return modules


# -----------------------------------------------------------------------------
# Scan flops and their links
# -----------------------------------------------------------------------------
# A scan flop is a kit scan cell whose scan input is not tied, which leaves
# out the spares. A link runs back from a scan input through buffers, delay
# cells and inverters to a flop, a scan port or a lane pin.
class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in net_bits([name], 0, module.widths)[0]:
                    self.drivers[bit] = ("port", bit, None)
        for name, (master, pins) in module.instances.items():
            if master in blocks:
                for pin, bit in self.block_pins(name).items():
                    if blocks[master].ports.get(pin.split("[")[0]) == "output":
                        self.drivers[bit] = (master, name, pin)
            else:
                for pin, bits in pins.items():
                    if pin in OUTPUTS:
                        self.drivers[bits[0]] = (master, name, pin)

        self.flops = []
        for name, (master, pins) in module.instances.items():
            if not master.startswith("sg13g2_sdf") or "SCD" not in pins:
                continue
            source = self.drivers.get(self.resolve(pins["SCD"][0]))
            if source is None or source[0].startswith("sg13g2_tie"):
                continue
            self.flops.append(name)
        if not self.flops:
            raise Error(f"{module.name}: no scan flop")

    def block_pins(self, name):
        """Pins of a lane, one bit each, as scan_in[3]."""
        master, pins = self.module.instances[name]
        block = self.blocks[master]
        result = {}
        for pin, bits in pins.items():
            if pin in block.widths:
                names = net_bits([pin], 0, block.widths)[0]
                if len(names) != len(bits):
                    raise Error(f"{name}: {len(bits)} nets on the {len(names)} bits of {pin}")
                result.update(zip(names, bits))
            else:
                result[pin] = bits[0]
        return result

    def resolve(self, bit):
        while bit in self.module.aliases:
            bit = self.module.aliases[bit]
        return bit

    def trace(self, bit):
        inversions = 0
        for _ in range(100):
            bit = self.resolve(bit)
            if bit not in self.drivers:
                raise Error(f"{self.module.name}: scan net {bit} has no driver")
            master, name, pin = self.drivers[bit]
            if master == "port" or master in self.blocks:
                return name if master == "port" else f"{name}/{pin}", inversions
            if master.startswith("sg13g2_sdf"):
                return f"{name}/{pin}", inversions + (pin == "Q_N")
            if master.startswith("sg13g2_inv_"):
                inversions += 1
            elif not re.match(r"sg13g2_(buf|dlygate)", master):
                raise Error(f"{self.module.name}: scan net {bit} driven by {master} {name}")
            bit = self.module.instances[name][1]["A"][0]
        raise Error(f"{self.module.name}: scan link at {bit} does not end")

    def links(self):
        """Every scan link of the level and its inversions."""
        sinks = [(f"{name}/SCD", self.module.instances[name][1]["SCD"][0]) for name in self.flops]
        sinks += [(f"port {bit}", bit) for bit in net_bits(["scan_out"], 0, self.module.widths)[0]]
        for name, (master, _) in self.module.instances.items():
            if master in self.blocks:
                sinks += [(f"{name}/{pin}", bit) for pin, bit in self.block_pins(name).items()
                          if pin.startswith("scan_in[")]
        sources = set(f"{name}/Q" for name in self.flops) | set(f"{name}/Q_N" for name in self.flops)
        result = []
        for sink, bit in sinks:
            source, inversions = self.trace(bit)
            if not (source in sources or source.startswith("scan_in[") or "/scan_out[" in source):
                raise Error(f"{self.module.name}: scan link into {sink} comes from {source}")
            result.append((sink, source, inversions))
        forks = [source for source, count in Counter(link[1] for link in result).items() if count > 1]
        if forks:
            raise Error(f"{self.module.name}: {forks[0]} starts {len(forks)} scan links")
        return result


# -----------------------------------------------------------------------------
# Activity file
# -----------------------------------------------------------------------------
# The value changes of every scan flop's Q after the initial dump. Verilator
# names a cell's scope as the netlist does, without the escape.
def vcd_toggles(path, wanted):
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    stack = []
    codes = {}
    timescale = None
    try:
        file = open(path, errors="replace")
    except OSError as error:
        raise Error(f"activity file {path} not read: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and words[4] == "Q" and len(stack) > 1:
                key = wanted.get(tuple(stack[1:]))
                if key is not None:
                    codes.setdefault(words[3], []).append(key)
            elif words[0] == "$timescale":
                match = re.match(r"(\d+)\s*(fs|ps|ns|us)$", "".join(words[1:]).replace("$end", ""))
                if match:
                    timescale = int(match.group(1)) * units[match.group(2)]
            elif words[0] == "$enddefinitions":
                break
        else:
            raise Error(f"{path}: no end of the header")

        found = set(key for keys in codes.values() for key in keys)
        missing = [key for key in wanted.values() if key not in found]
        if missing:
            raise Error(f"{path}: no Q of {len(missing)} scan flops, first {missing[0]}")
        if timescale is None:
            raise Error(f"{path}: no timescale")

        changes = Counter()
        values = {}
        first = last = None
        for line in file:
            head = line[0]
            if head == "#":
                last = int(line[1:])
                if first is None:
                    first = last
            elif head in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in codes:
                    if head not in "01":
                        raise Error(f"{path}: {codes[code][0]} is {head} at {last}")
                    if code in values and values[code] != head:
                        changes[code] += 1
                    values[code] = head
    if first is None or len(values) != len(codes):
        raise Error(f"{path}: no values for the scan flops")
    counts = {}
    for code, keys in codes.items():
        for key in keys:
            counts[key] = changes[code]
    return counts, (last - first) * timescale


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan flop toggles over the activity window")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--pulses", type=int, required=True, help="shift pulses in the window")
    parser.add_argument("--chain-flops", type=int, help="sum of the simulated chain lengths")
    parser.add_argument("--report", help="default: beside the activity file, .toggles.txt")
    args = parser.parse_args()
    report = Path(args.report or Path(args.vcd).with_suffix(".toggles.txt"))

    try:
        report.unlink(missing_ok=True)
        lane_modules = read_netlist(args.lane_netlist)
        top_modules = read_netlist(args.top_netlist)
        if "uic_lane" not in lane_modules or "uic_top" not in top_modules:
            raise Error("the netlists hold no uic_lane or no uic_top")
        lane = Level(lane_modules["uic_lane"], {})
        top = Level(top_modules["uic_top"], {"uic_lane": lane_modules["uic_lane"]})
        lanes = [name for name, (master, _) in top.module.instances.items() if master == "uic_lane"]
        if sorted(lanes) != LANES:
            raise Error(f"uic_top holds lanes {' '.join(sorted(lanes)) or 'none'}")

        lines = []
        for level in (lane, top):
            links = level.links()
            inverting = [link for link in links if link[2] % 2]
            lines.append(f"{level.module.name}: {len(level.flops)} scan flops, {len(links)} links, "
                         f"{len(inverting)} inverting")
            lines += [f"  inverting link {source} -> {sink}" for sink, source, _ in inverting[:SHOWN]]

        flops = 4 * len(lane.flops) + len(top.flops)
        if args.chain_flops is not None and flops != args.chain_flops:
            raise Error(f"{flops} scan flops in the netlists, {args.chain_flops} in the simulated chains")

        wanted = {("u_top", lane_name, name): f"{lane_name}/{name}" for lane_name in LANES for name in lane.flops}
        wanted |= {("u_top", name): name for name in top.flops}
        counts, window_ns = vcd_toggles(args.vcd, wanted)
        pulses = window_ns / SHIFT_PERIOD_NS
        if abs(pulses - args.pulses) > 0.01 * args.pulses:
            raise Error(f"window of {window_ns:.1f} ns in {args.vcd}, not {args.pulses} shift pulses")
    except Error as error:
        print(f"toggles: ERROR {error}")
        return STATUS_ERROR

    wrong = sorted((count, key) for key, count in counts.items() if count != args.pulses)
    lines.append(f"window: {args.pulses} shift pulses, {window_ns:.1f} ns in {args.vcd}")
    lines.append(f"scan flops: {len(counts)}, {len(counts) - len(wrong)} with {args.pulses} changes of Q")
    histogram = Counter(count for count, _ in wrong)
    if wrong:
        lines.append("changes  flops")
        lines += [f"{count:7d}  {number}" for count, number in sorted(histogram.items())]
        lines.append("")
    text = "\n".join(lines + [f"{key} {count}" for count, key in wrong]) + "\n"
    report.write_text(text)

    print("\n".join(f"toggles: {line}" for line in lines if line))
    if wrong:
        for count, key in wrong[:SHOWN]:
            print(f"toggles: {key} changed {count} times in {args.pulses} pulses")
        print(f"toggles: FAIL {len(wrong)} of {len(counts)} scan flops did not toggle on every shift pulse, "
              f"all listed in {report}")
        return STATUS_FAIL
    print(f"toggles: PASS every scan flop toggled on each of {args.pulses} shift pulses")
    return 0


# A crash exits with status 2, never with the status of a failed flop
if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"toggles: ERROR {type(error).__name__}: {error}")
        status = STATUS_ERROR
    sys.exit(status)
