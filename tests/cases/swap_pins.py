#!/usr/bin/env python3
import argparse
import re
import sys

# An escaped name keeps the blank that ends it, so nets can change places as they are written.
NET = r"\\\S+\s|[^\s,{}()]+"


def pin_span(text, instance, pin):
    start = re.search(r"\s\\?" + re.escape(instance) + r"\s*\(", text)
    if not start:
        sys.exit(f"no instance {instance} in the netlist")
    end = text.index(");", start.end())
    found = re.search(r"\." + re.escape(pin) + r"\(", text[start.end():end])
    if not found:
        sys.exit(f"{instance} has no pin {pin}")
    first = start.end() + found.end()
    position = first
    while text[position] != ")":
        position = text.index(" ", position) + 1 if text[position] == "\\" else position + 1
    return first, position


# one bit of a pin: the whole connection, or one net of a concatenation, which lists the top bit first
def bit_span(text, instance, pin):
    found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    if not found:
        sys.exit(f"cannot read pin {pin}")
    first, last = pin_span(text, instance, found.group(1))
    if found.group(2) is None:
        return first, last
    body = text[first:last]
    if not body.startswith("{"):
        sys.exit(f"pin {pin} of {instance} is not a concatenation")
    nets = list(re.finditer(NET, body))
    if any(":" in net.group(0) for net in nets):
        sys.exit(f"pin {pin} of {instance} holds a part select")
    bit = int(found.group(2))
    if bit >= len(nets):
        sys.exit(f"{instance} has {len(nets)} bits on {found.group(1)}")
    net = nets[len(nets) - 1 - bit]
    return first + net.start(), first + net.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("first_instance")
    parser.add_argument("first_pin")
    parser.add_argument("second_instance")
    parser.add_argument("second_pin")
    args = parser.parse_args()
    text = open(args.netlist).read()

    spans = sorted([bit_span(text, args.first_instance, args.first_pin),
                    bit_span(text, args.second_instance, args.second_pin)])
    if spans[0][1] > spans[1][0]:
        sys.exit("the two pins overlap")
    nets = [text[begin:end] for begin, end in spans]
    if nets[0].strip() == nets[1].strip():
        sys.exit(f"both pins are on {nets[0].strip()}, so a swap changes nothing")

    (first, first_end), (second, second_end) = spans
    text = text[:first] + nets[1] + text[first_end:second] + nets[0] + text[second_end:]
    open(args.output, "w").write(text)
    print(f"swapped {nets[0].strip()} and {nets[1].strip()}")


if __name__ == "__main__":
    main()
