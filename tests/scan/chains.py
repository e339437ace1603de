#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SKIPPED = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}

statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
assignment = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in statement.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in SKIPPED:
            continue
        pins = {pin: net_name(net) for pin, net in connection.findall(match.group(3))}
        cells[name] = (cell, pins)
    aliases = {net_name(lhs): net_name(rhs) for lhs, rhs in assignment.findall(text)}
    return text, cells, aliases


def family(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def parse_domains(spec, count):
    domains = {}
    for item in spec.split():
        chains, clock = item.split(":")
        first, _, last = chains.partition("-")
        for index in range(int(first), int(last or first) + 1):
            domains[index] = clock
    missing = [index for index in range(count) if index not in domains]
    if missing:
        sys.exit(f"FAIL scan chains: no clock given for chains {missing}")
    return domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--domains", required=True, help="for example '0-14:lclk 15:rclk'")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--members", required=True)
    parser.add_argument("--sim-netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    args = parser.parse_args()

    # lengths the stitch reported
    stitched = {int(index): int(length) for index, length in
                re.findall(r"^scan chain (\d+): (\d+) flops$", open(args.stitch_log).read(), re.M)}

    text, cells, aliases = read_netlist(args.netlist)
    flops = {name for name, (cell, _) in cells.items() if family(cell).startswith("SDFH")}
    if not flops:
        sys.exit(f"FAIL scan chains: no scan flops in {args.netlist}")

    # drivers and loads
    drivers = {}
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, net in aliases.items():
        loads.setdefault(net, []).append((port, "port"))

    ports = sorted({int(index) for index in re.findall(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", text, re.M)})
    if not ports:
        sys.exit("FAIL scan chains: the netlist has no scan_out port")
    count = ports[0] + 1
    domains = parse_domains(args.domains, count)
    problems = []
    if sorted(stitched) != list(range(count)):
        problems.append(f"{args.stitch_log} gives lengths for chains {sorted(stitched)}, not for 0 to {count - 1}")

    # clock of a flop
    clock_of = {}

    def clock_root(net):
        seen = []
        while net not in clock_of:
            seen.append(net)
            if net in ("lclk", "rclk"):
                clock_of[net] = net
                break
            if net not in drivers or len(seen) > 200:
                clock_of[net] = None
                break
            name, _ = drivers[net]
            cell, pins = cells[name]
            kind = family(cell)
            if kind.startswith("ICG"):
                net = pins.get("CLK")
            elif re.match(r"(BUF|INV|CKINV|HB)", kind):
                net = pins.get("A")
            else:
                clock_of[net] = None
                break
        for visited in seen:
            clock_of[visited] = clock_of[net]
        return clock_of[net]

    # chains
    owner = {}
    lines = []
    members = []
    for index in range(count):
        net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
        chain = []
        inversions = 0
        broken = None
        while True:
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if port:
                if int(port.group(1)) != index:
                    broken = f"it starts at {net}"
                break
            if re.fullmatch(r"\d*'[bh][01xz]+", net):
                broken = f"{chain[-1] if chain else 'scan_out'} takes the constant {net}"
                break
            if net not in drivers:
                broken = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            cell, pins = cells[name]
            kind = family(cell)
            if name in flops and pin == "QN":
                if name in chain:
                    broken = f"it loops at {name}"
                    break
                chain.append(name)
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB)", kind):
                net = pins.get("A", "")
            elif re.match(r"(INV|CKINV)", kind):
                inversions += 1
                net = pins.get("A", "")
            else:
                broken = f"net {net} is driven by {cell} {name}"
                break
        chain.reverse()
        for name in chain:
            if name in owner:
                problems.append(f"{name} is on chains {owner[name]} and {index}")
            owner[name] = index
        clocks = {clock_root(cells[name][1].get("CLK", "")) for name in chain}
        parity = (len(chain) + inversions) % 2
        if broken:
            problems.append(f"scan chain {index} is broken: {broken} ({len(chain)} flops traced back from scan_out)")
            lines.append(f"{index} -1 0")
        else:
            lines.append(f"{index} {len(chain)} {parity}")
            if stitched.get(index, len(chain)) != len(chain):
                problems.append(f"scan chain {index} has {len(chain)} flops, the stitch gave it {stitched[index]}")
            if clocks != {domains[index]}:
                problems.append(f"scan chain {index} should be on {domains[index]} only, its flops are on {sorted(map(str, clocks))}")
        print(f"scan chain {index}: {len(chain)} flops, {inversions} inverters, "
              f"{'odd' if parity else 'even'} inversions{', broken' if broken else ''}")
        members.extend(f"{index} {position} {name}" for position, name in enumerate(chain))

    # every scan flop on a chain
    left = sorted(flops - owner.keys())
    if left:
        problems.append(f"{len(left)} scan flops are on no chain, first {left[0]}")

    # scan enables and clock-gate test enables from the test ports through buffers and inverter pairs
    def enable_root(net):
        inverted = False
        for _ in range(100):
            if net in ("scan_en", "scan_mode") or net not in drivers:
                return f"inverted {net}" if inverted else net
            name, _ = drivers[net]
            kind = family(cells[name][0])
            if re.match(r"(INV|CKINV)", kind):
                inverted = not inverted
            elif not re.match(r"(BUF|HB)", kind):
                return f"{cells[name][0]} {name.lstrip(chr(92))}"
            net = cells[name][1].get("A", "")
        return net

    roots = {}
    for name, (cell, pins) in cells.items():
        kind = family(cell)
        if kind.startswith("SDFH") or kind.startswith("ICG"):
            net = pins.get("SE", "")
            if net not in roots:
                roots[net] = enable_root(net)
            allowed = ("scan_en",) if kind.startswith("SDFH") else ("scan_en", "scan_mode")
            if roots[net] not in allowed:
                problems.append(f"{cell} {name.lstrip(chr(92))} takes SE from {roots[net]}")

    # synchronizer first stages drive their own second stage alone
    for name in sorted(flops):
        plain = name.lstrip("\\")
        stem = re.match(r"(.*)\.first(\$.*)?$", plain)
        if not stem:
            continue
        second = [other for other in flops if other.lstrip("\\").startswith(stem.group(1) + ".second")]
        # through the inverter or buffer that restores the polarity for the second stage
        others = set()
        pending = [cells[name][1].get("QN", "")]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for load, _ in loads.get(net, []):
                kind = family(cells[load][0]) if load in cells else ""
                if load in second:
                    continue
                if re.match(r"(BUF|HB|INV)", kind):
                    pending.append(cells[load][1].get("Y", ""))
                else:
                    others.add(load)
        others = sorted(others)
        if others:
            problems.append(f"synchronizer first stage {plain} also drives {', '.join(o.lstrip(chr(92)) for o in others)}")

    with open(args.chains, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.members, "w") as handle:
        handle.write("\n".join(members) + "\n")

    # all cells on the RVT models
    with open(args.sim_netlist, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))

    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"and {len(problems) - 40} more")
    traced = sum(1 for name in owner)
    if problems:
        print(f"FAIL scan chains: {len(problems)} problems, {traced} of {len(flops)} scan flops on {count} chains")
        return 1
    print(f"PASS scan chains: {traced} of {len(flops)} scan flops on {count} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
