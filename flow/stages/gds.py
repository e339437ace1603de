import fnmatch
import os
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]

# cells without a layout
# The SRAM models come as LEF abstracts only. Their cells stay empty in the GDS, and sign-off takes them as
# black boxes by their LEF pins.
no_layout = ["fakeram7_128x64", "fakeregfile_128x64"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{name}.lef" for name in no_layout]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.dbu = 0.001

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# cell layouts in place of the LEF views
libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
found = set()
for path in libraries:
    library = db.Layout()
    library.read(path)
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name in found:
            continue
        source = library.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        found.add(cell.name)

for cell in layout.each_cell():
    if cell.name in no_layout:
        cell.clear()

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in found or cell.name.startswith("VIA"):
        continue
    if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in no_layout):
        missing.append(cell.name)
if missing:
    sys.exit("no layout for cells: " + " ".join(sorted(missing)))

layout.write(output)
print(f"gds: {len(found)} cells from the libraries, written to {output}")
