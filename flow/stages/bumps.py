import re
import sys

# Microbump feed points for the IR analysis. VDD bumps sit at (22.5 + 45i, 22.5 + 45j) um from the core
# origin and VSS bumps half a pitch away. Each bump feeds its rail at the M9 straps under its pad, at the
# pad's centre line and a quarter pad above and below it.
pitch = 45.0
pad = 16.0
definition = open(sys.argv[1]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))

rows = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", definition, re.M)]
core_left = min(x for x, y in rows)
core_bottom = min(y for x, y in rows)
straps = {"VDD": [], "VSS": []}
special = definition[definition.index("\nSPECIALNETS"):definition.index("\nEND SPECIALNETS")]
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for x, y1, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \S+ (-?\d+) \)", block):
        straps[net].append((float(x) / scale, float(y1) / scale, float(y2) / scale))

die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition)
core_right = float(die.group(3)) / scale - core_left
core_top = float(die.group(4)) / scale - core_bottom

for net, offset in (("VDD", pitch / 2), ("VSS", pitch)):
    points = []
    sites = 0
    x = core_left + offset
    while x < core_right:
        y = core_bottom + offset
        while y < core_top:
            under = [strap for strap in straps[net] if abs(strap[0] - x) <= pad / 2 and strap[1] <= y <= strap[2]]
            if under:
                sites += 1
                for strap in under:
                    for dy in (-pad / 4, 0.0, pad / 4):
                        if strap[1] <= y + dy <= strap[2]:
                            points.append(f'["M9", {strap[0]:.3f}, {y + dy:.3f}]')
            y += pitch
        x += pitch
    print(f"# {net}: {sites} bumps, {len(points)} feed points")
    print(f"sources.{net} = [{', '.join(points)}]")
