#!/usr/bin/env python3
"""Sort the hold buffers of a routed netlist by the path they sit on: scan links, functional paths or both."""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

# Hold buffers are the cells that hold repair named hold<N>, the same rule as the flow's hold area check.
HOLD_NAME = re.compile(r"hold[0-9]+")
BUFFER_MASTER = re.compile(r"(BUF|HB)")
INVERTER_MASTER = re.compile(r"INV")
SCAN_FLOP_MASTER = re.compile(r"SDF")
SCAN_INPUT = re.compile(r"scan_in\[[0-9]+\]")
SCAN_OUTPUT = re.compile(r"scan_out\[[0-9]+\]")
TEST_CONTROLS = {"scan_en", "scan_mode"}

ROWS = (
    ("scan link", "scan flop QN or scan_in port to SI pins only"),
    ("scan link, inverted", "the same with inverters between the flop and the buffers"),
    ("scan output", "scan flop QN to a scan_out port only"),
    ("mixed", "SI pins and functional pins on the same buffered net"),
    ("test control", "scan_en or scan_mode port to its pins"),
    ("functional", "cell output to functional pins only"),
    ("functional from port", "input port to functional pins"),
    ("functional to port", "cell output to an output port"),
    ("other", "any other source and sinks"),
)

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*[0-9]+\s*\])?)
  | (?P<range>\[\s*-?[0-9]+\s*:\s*-?[0-9]+\s*\])
  | (?P<constant>[0-9]*'[bBhHdD][0-9a-fA-FxXzZ_]+|[0-9]+)
  | (?P<symbol>[(){},.;=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lefs(paths):
    """Pin directions and area in um2 of each master in the LEF files."""
    directions = {}
    areas = {}
    blocks = set()
    for path in paths:
        master = pin = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                master, pin = fields[1], None
                directions[master] = {}
            elif master and pin is None and fields[0] == "CLASS" and fields[1].rstrip(";") == "BLOCK":
                blocks.add(master)
            elif master and fields[0] == "SIZE":
                try:
                    areas[master] = float(fields[1]) * float(fields[3])
                except (IndexError, ValueError):
                    raise NetlistError(f"{path}:{number}: cannot read the size in {line.strip()!r}")
            elif master and fields[0] == "PIN":
                pin = fields[1]
            elif master and pin and fields[0] == "DIRECTION":
                directions[master][pin] = fields[1].rstrip(";").upper()
            elif master and fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == master:
                    master = None
    if not directions:
        raise NetlistError("no cell in the LEF files")
    return directions, areas, blocks


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind:
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            elif kind == "word":
                value = re.sub(r"\s+", "", value)
            tokens.append((kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("the netlist ends early")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"line {token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def name(self):
        kind, value, line = self.take()
        if kind not in ("word", "escaped"):
            raise NetlistError(f"line {line}: expected a name, found {value!r}")
        return value

    def expression(self):
        """The nets of a connection, in order; constants and open bits are None."""
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take()[1] == "}":
                    return nets
        if value == ")":
            return []
        self.take()
        if kind in ("word", "escaped"):
            return [value]
        if kind == "constant":
            return [None]
        raise NetlistError(f"line {line}: cannot read the connection {value!r}")


def read_netlist(path, directions):
    """Ports by direction, assigns, and instances as (master, name, {pin: net})."""
    parser = Parser(tokenize(path.read_text()))
    ports = {}
    assigns = []
    instances = []
    parser.take("module")
    module = parser.name()
    parser.take("(")
    while parser.take()[1] != ")":
        pass
    parser.take(";")
    while True:
        kind, value, line = parser.peek()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            parser.take()
            width = None
            if parser.peek()[0] == "range":
                bounds = [int(bound) for bound in re.findall(r"-?[0-9]+", parser.take()[1])]
                width = range(min(bounds), max(bounds) + 1)
            while True:
                name = parser.name()
                if value != "wire":
                    for bit in ([name] if width is None else [f"{name}[{index}]" for index in width]):
                        ports[bit] = value
                if parser.take()[1] == ";":
                    break
        elif value == "assign":
            parser.take()
            target = parser.expression()
            parser.take("=")
            source = parser.expression()
            parser.take(";")
            if len(target) != 1 or len(source) != 1:
                raise NetlistError(f"line {line}: cannot read an assign of several bits")
            assigns.append((target[0], source[0], line))
        elif kind in ("word", "escaped"):
            master = parser.name()
            name = parser.name()
            if master not in directions:
                raise NetlistError(f"line {line}: instance {name} of {master}, which no LEF holds")
            parser.take("(")
            pins = {}
            while parser.peek()[1] != ")":
                parser.take(".")
                pin = parser.name()
                parser.take("(")
                nets = parser.expression()
                parser.take(")")
                bits = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - bit}]" for bit in range(len(nets))]
                for bit, net in zip(bits, nets):
                    if bit not in directions[master]:
                        raise NetlistError(f"line {line}: {master} has no pin {bit}")
                    if net is not None:
                        pins[bit] = net
                if parser.peek()[1] == ",":
                    parser.take()
            parser.take(")")
            parser.take(";")
            instances.append((master, name, pins, line))
        else:
            raise NetlistError(f"line {line}: cannot read {value!r}")
    return module, ports, assigns, instances


class Graph:
    def __init__(self, ports, assigns, instances, directions):
        self.alias = {}
        for target, source, line in assigns:
            if source is None:
                continue
            self.alias[self.net(target)] = self.net(source)
        self.driver = {}
        self.loads = defaultdict(list)
        self.master = {}
        for port, direction in ports.items():
            if direction == "input":
                self.driver[self.net(port)] = ("port", port)
            elif direction == "output":
                self.loads[self.net(port)].append(("port", port))
        for master, name, pins, line in instances:
            self.master[name] = master
            for pin, net in pins.items():
                if directions[master][pin] == "OUTPUT":
                    self.driver[self.net(net)] = (name, pin)
                else:
                    self.loads[self.net(net)].append((name, pin))
        self.pins = {name: pins for master, name, pins, line in instances}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def is_buffer(self, name):
        return name in self.master and BUFFER_MASTER.match(self.master[name])

    def source(self, buffer, inverters=False):
        """The driver ahead of a buffer, through other buffers and, if asked, inverters."""
        net = self.net(self.pins[buffer]["A"])
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver
            passed = self.is_buffer(driver[0]) or (inverters and INVERTER_MASTER.match(self.master[driver[0]]))
            if not passed or "A" not in self.pins[driver[0]]:
                return driver
            net = self.net(self.pins[driver[0]]["A"])

    def sinks(self, buffer):
        """The loads behind a buffer, through other buffers."""
        found = []
        pending = [self.net(self.pins[buffer]["Y"])]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if self.is_buffer(load[0]):
                    pending.append(self.net(self.pins[load[0]]["Y"]))
                else:
                    found.append(load)
        return found


def is_scan_source(graph, source):
    if source is None:
        return False
    if source[0] == "port":
        return bool(SCAN_INPUT.fullmatch(source[1]))
    return bool(SCAN_FLOP_MASTER.match(graph.master[source[0]])) and source[1] in ("QN", "Q")


def classify(graph, buffer):
    source = graph.source(buffer)
    sinks = graph.sinks(buffer)
    if source is None or not sinks:
        return "other"
    scan_sinks = [sink for sink in sinks if sink[0] != "port" and sink[1] == "SI"]
    port_sinks = [sink for sink in sinks if sink[0] == "port"]
    scan_source = is_scan_source(graph, source)
    if source[0] == "port" and source[1] in TEST_CONTROLS:
        return "test control"
    if scan_sinks and len(scan_sinks) == len(sinks):
        if scan_source:
            return "scan link"
        return "scan link, inverted" if is_scan_source(graph, graph.source(buffer, inverters=True)) else "other"
    if scan_sinks:
        return "mixed"
    if port_sinks and all(SCAN_OUTPUT.fullmatch(sink[1]) for sink in port_sinks) and len(port_sinks) == len(sinks):
        return "scan output" if scan_source else "other"
    if port_sinks:
        return "functional to port"
    if source[0] == "port":
        return "functional from port"
    return "functional"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path, help="routed netlist, such as 12_finish.v")
    parser.add_argument("lefs", type=pathlib.Path, nargs="+", help="cell and macro LEF files")
    arguments = parser.parse_args()

    for path in [arguments.netlist, *arguments.lefs]:
        if not path.is_file():
            fail(f"{path} is missing")
    try:
        directions, areas, blocks = read_lefs(arguments.lefs)
        module, ports, assigns, instances = read_netlist(arguments.netlist, directions)
    except NetlistError as error:
        fail(f"{arguments.netlist}: {error}")
    graph = Graph(ports, assigns, instances, directions)

    holds = [(master, name) for master, name, pins, line in instances if HOLD_NAME.fullmatch(name)]
    if not holds:
        fail(f"{arguments.netlist}: no hold buffer (no instance named hold<N>)")
    for master, name in holds:
        if not BUFFER_MASTER.match(master) or "A" not in graph.pins[name] or "Y" not in graph.pins[name]:
            fail(f"{arguments.netlist}: hold buffer {name} of {master} is not a connected buffer")
        if master not in areas:
            fail(f"{arguments.netlist}: no size for {master} in the LEF files")

    cell_area = sum(areas.get(master, 0.0) for master, name, pins, line in instances
                    if not re.match(r"(FILLER|DECAP|TAPCELL)", master) and master not in blocks)
    counts = defaultdict(lambda: defaultdict(int))
    row_area = defaultdict(float)
    examples = {}
    by_port = defaultdict(int)
    for master, name in holds:
        row = classify(graph, name)
        counts[row][master] += 1
        row_area[row] += areas[master]
        examples.setdefault(row, name)
        source = graph.source(name)
        if source is not None and source[0] == "port":
            by_port[re.sub(r"\[.*", "", source[1])] += 1

    masters = sorted({master for master, name in holds})
    total_area = sum(row_area.values())
    print(f"hold buffers of {module} in {arguments.netlist}")
    header = f"{'path':<22}{'cells':>7}" + "".join(f"{master.split('_')[0]:>8}" for master in masters) + \
        f"{'um2':>9}{'share':>8}  example"
    print(header)
    for row, meaning in ROWS:
        number = sum(counts[row].values())
        print(f"{row:<22}{number:>7}" + "".join(f"{counts[row][master]:>8}" for master in masters) +
              f"{row_area[row]:>9.1f}{100.0 * number / len(holds):>7.1f}%  {examples.get(row, '')}")
    print(f"{'total':<22}{len(holds):>7}" + "".join(f"{sum(counts[row][master] for row in counts):>8}" for master in masters) +
          f"{total_area:>9.1f}{100.0:>7.1f}%")
    if cell_area:
        print(f"hold buffer area {total_area:.1f} of {cell_area:.1f} um2 of standard cells ({100.0 * total_area / cell_area:.2f}%)")
    print("hold buffers behind input ports: " +
          ", ".join(f"{port} {number}" for port, number in sorted(by_port.items(), key=lambda item: -item[1])))
    print("rows:")
    for row, meaning in ROWS:
        print(f"  {row}: {meaning}")


if __name__ == "__main__":
    main()
