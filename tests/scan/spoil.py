#!/usr/bin/env python3
import argparse
import re
import sys


def member(members, chain, position):
    for line in open(members):
        index, place, name = line.split(maxsplit=2)
        if int(index) == chain and int(place) == position:
            return name.strip()
    sys.exit(f"chain {chain} has no flop at {position}")


def rewire(text, name, pin, net):
    start = re.search(re.escape(name) + r"\s+\(", text)
    if not start:
        sys.exit(f"{name} is not in the netlist")
    end = text.index(");", start.end())
    body = text[start.end():end]
    changed, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s|[^()]*?)\)", lambda _: f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start.end()] + changed + text[end:], re.search(r"\." + pin + r"\s*\((\\\S+\s|[^()]*?)\)", body).group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("members")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # chain 3 cut in the middle
    text, _ = rewire(text, member(args.members, 3, 400), "SI", "1'b0")

    # a flop of chain 7 that never shifts
    text, _ = rewire(text, member(args.members, 7, 300), "SE", "1'b0")

    # chain 11 bypasses one flop
    skipped = member(args.members, 11, 500)
    text, before = rewire(text, skipped, "SI", "1'b0")
    text, _ = rewire(text, member(args.members, 11, 501), "SI", before)

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
