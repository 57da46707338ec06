"""GDS of a routed DEF, merged with the standard cells' own layout."""
import os
import sys

import klayout.db as db

definition, design, stream = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ("L", "R", "SL")

# The platform's technology gives the layer map. Its LEF paths are relative and
# would resolve against the DEF's folder, where a missing technology LEF drops
# every via with only a warning, so the LEFs are named here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {definition}")

# Cell abstracts are emptied and filled again from the cells' GDS. Vias made
# while reading the DEF keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed in {design}")
        errors += 1
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
if vias == 0:
    print("stream: no via cells, so the technology LEF was not read")
    errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

# The GDS carries no dates, so that two builds of one commit give the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(stream, save)
print(f"stream: {stream}, {merged.cells()} cells, {vias} via cells")
