#!/usr/bin/env python3
"""Print the five worst setup paths at SS and hold paths at FF of each mode from a sign-off run folder."""

import argparse
import json
import pathlib
import sys

COUNT = 5
SIDES = (("setup", "SS", "max"), ("hold", "FF", "min"))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_slacks(path, side):
    """Endpoint slacks of one side from the timer's fact file, as (slack in ps, startpoint, endpoint)."""
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1].split("\t")[0] != "end":
        fail(f"{path} is cut short")
    paths = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: cannot read {line!r}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: cannot read the slack in {line!r}")
        paths.append((slack, fields[6], fields[5]))
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder, such as build/signoff/d2d_adapter")
    parser.add_argument("--modes", default="func,shift", help="modes that must be present, comma separated")
    arguments = parser.parse_args()

    report = arguments.run / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    try:
        checks = json.loads(report.read_text()).get("checks", {})
    except json.JSONDecodeError as error:
        fail(f"{report}: {error}")
    if "slack" not in checks:
        fail(f"{arguments.run} holds no slack check")

    for mode in arguments.modes.split(","):
        for kind, corner, side in SIDES:
            paths = read_slacks(arguments.run / "timing" / mode / corner / "sta.tsv", side)
            if len(paths) < COUNT:
                fail(f"{mode} {corner} has {len(paths)} {kind} paths, {COUNT} wanted")
            print(f"{mode} {kind} {corner} (startpoint, endpoint, slack in ps)")
            for slack, start, end in paths[:COUNT]:
                print(f"  {start} {end} {slack:.1f}")


if __name__ == "__main__":
    main()
