import os
import re
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
top = "sie"

# The register file is an abstract with no layout. Its cell stays empty in the
# GDS, and the sign-off decks take it as a black box.
allowed_empty = re.compile(r"fakeregfile_\w+$")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF by a path relative to the DEF, which
# loses the vias without an error when the DEF lies elsewhere, so every LEF
# is given here by its full path.
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
    )
]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
if layout.cell(top) is None:
    sys.exit(f"error: {layout_def} has no cell {top}")

# The cells read from LEF hold only their abstracts: those are emptied and
# filled from the cell libraries. The vias that the DEF made are kept.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed under {top}")
        errors += 1
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"note: {cell.name} has no layout and stays empty")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"error: {errors} cells are wrong, no GDS written")

merged.write(layout_gds)
print(f"wrote {layout_gds}")
