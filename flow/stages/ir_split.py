#!/usr/bin/env python3
"""Split the static drop of each rail at its worst point into the upper mesh and the part below it."""

import csv
import pathlib
import sys

SUPPLY_MV = 700.0
LAYERS = ("M9", "M8", "M7", "M6", "M5", "M4")
REACH_UM = 3.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def worst_pin(path):
    """The pin with the largest drop, as (drop in mV, instance, x, y)."""
    if not path.is_file():
        fail(f"{path} is missing")
    worst = None
    with path.open() as table:
        for row in csv.DictReader(table):
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, ValueError):
                fail(f"{path}: cannot read {row}")
            drop = volts * 1000.0 if row["Terminal"] == "VSS" else SUPPLY_MV - volts * 1000.0
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if worst is None:
        fail(f"{path} holds no pins")
    return worst


def layer_drop(path, x, y):
    """The largest drop of a layer's map within reach of a point, or None where the layer has no wire there."""
    if not path.is_file():
        fail(f"{path} is missing")
    near = []
    with path.open() as table:
        for row in csv.DictReader(table):
            try:
                x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                value = float(row["value (mV)"])
            except (KeyError, ValueError):
                fail(f"{path}: cannot read {row}")
            if x0 - REACH_UM <= x <= x1 + REACH_UM and y0 - REACH_UM <= y <= y1 + REACH_UM:
                near.append(value)
    return max(near) if near else None


def main():
    folder = pathlib.Path(sys.argv[1])
    for net in ("VDD", "VSS"):
        drop, instance, x, y = worst_pin(folder / f"{net}.voltage.csv")
        by_layer = {layer: layer_drop(folder / f"{net}.{layer}.csv", x, y) for layer in LAYERS}
        mesh = by_layer["M8"]
        if mesh is None:
            fail(f"{net}: no M8 strap within {REACH_UM} um of {instance}")
        print(f"{net} worst {drop:.1f} mV ({100 * drop / SUPPLY_MV:.2f}%) at {instance} ({x:.1f}, {y:.1f})")
        print(f"  upper mesh, bump to M8 above: {mesh:.1f} mV ({100 * mesh / SUPPLY_MV:.2f}%)")
        print(f"  M7 down to the pin: {drop - mesh:.1f} mV ({100 * (drop - mesh) / SUPPLY_MV:.2f}%)")
        steps = ", ".join(f"{layer} {value:.1f}" if value is not None else f"{layer} none" for layer, value in by_layer.items())
        print(f"  largest drop by layer within {REACH_UM} um (mV): {steps}")


if __name__ == "__main__":
    main()
