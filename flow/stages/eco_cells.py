import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;")


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def components(path):
    cells = {}
    inside = False
    declared = None
    units = None
    with open(path) as definition:
        for line in definition:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
                declared = int(line.split()[1])
                count = 0
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip().startswith("-"):
                continue
            count += 1
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"FAIL {path}: unparsed component line: {line.strip()}")
            name, master, status, x, y, orient = match.groups()
            cells[name] = (master, status, int(x), int(y), orient)
    if declared is None or not inside or units is None:
        sys.exit(f"FAIL {path}: no UNITS or COMPONENTS section")
    if count != declared:
        sys.exit(f"FAIL {path}: {count} components where the section declares {declared}")
    return cells, units


def changes(path):
    added, resized = {}, set()
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if words[0] == "added":
                added[words[1]] = words[2]
            elif words[0] == "resized":
                resized.add(words[1])
            elif words[0] != "rerouted":
                sys.exit(f"FAIL {path}: unparsed line: {line.strip()}")
    return added, resized


# A test copy: one start cell moved by a site, one removed and one given another threshold flavour.
def spoil(source, target):
    lines = open(source).readlines()
    picked = []
    for number, line in enumerate(lines):
        match = COMPONENT.match(line)
        if match and not is_fill(match.group(2)) and match.group(2).endswith("_ASAP7_75t_R") \
                and match.group(3) == "PLACED":
            picked.append(number)
            if len(picked) == 3:
                break
    moved, removed, resized = picked
    x = COMPONENT.match(lines[moved]).group(4)
    lines[moved] = lines[moved].replace(f"( {x} ", f"( {int(x) + 54} ", 1)
    lines[resized] = lines[resized].replace("_ASAP7_75t_R ", "_ASAP7_75t_L ", 1)
    del lines[removed]
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            lines[number] = f"COMPONENTS {int(line.split()[1]) - 1} ;\n"
            break
    open(target, "w").writelines(lines)


def main():
    if sys.argv[1] == "--spoil":
        spoil(sys.argv[2], sys.argv[3])
        return
    start_path, final_path, changes_path = sys.argv[1:4]
    start, units = components(start_path)
    final, final_units = components(final_path)
    if final_units != units:
        sys.exit(f"FAIL units differ: {units} and {final_units} a micron")
    added, resized = changes(changes_path)

    failures = []
    kept = 0
    for name, (master, status, x, y, orient) in sorted(start.items()):
        if is_fill(master):
            continue
        if name not in final:
            failures.append(f"removed {name} {master}")
            continue
        new_master, new_status, new_x, new_y, new_orient = final[name]
        if (new_x, new_y, new_orient) != (x, y, orient):
            failures.append(f"moved {name} from ({x}, {y}) {orient} to ({new_x}, {new_y}) {new_orient}")
        if new_status != status:
            failures.append(f"status changed {name} {status} to {new_status}")
        if new_master != master and name not in resized:
            failures.append(f"master changed {name} {master} to {new_master}")
        kept += 1

    new_cells = {name: cell for name, cell in final.items() if name not in start and not is_fill(cell[0])}
    for name, (master, status, x, y, orient) in sorted(new_cells.items()):
        if added.get(name) != master:
            failures.append(f"added without a record {name} {master}")
    for name in sorted(set(added) - set(new_cells)):
        failures.append(f"recorded as added but missing {name}")

    print(f"start cells {kept} kept of {sum(not is_fill(cell[0]) for cell in start.values())}")
    print(f"cells resized {len(resized)}")
    for name in sorted(resized):
        print(f"  resized {name} {start[name][0]} to {final[name][0]}")
    print(f"cells added {len(new_cells)}")
    for name, (master, status, x, y, orient) in sorted(new_cells.items()):
        print(f"  added {name} {master} at ({x / units:.3f}, {y / units:.3f}) um {orient}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS start cells unchanged but for the recorded resizes")


main()
