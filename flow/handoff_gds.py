"""Hand-off GDS of qra_top: the streamed top, with the kit's abstract drawn in each bank cell."""
import os
import sys

import klayout.db as db

top_stream, stream = sys.argv[1], sys.argv[2]
design = "qra_top"
bank = "fakeregfile_128x64"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

layout = db.Layout()
layout.read(top_stream)
top = layout.cell(design)
if top is None:
    sys.exit(f"handoff_gds: no cell {design} in {top_stream}")

# Bank abstract
# The kit has no layout of the register file, only its LEF. The platform's own LEF settings draw its pins,
# pin labels and outline, and leave the obstructions out.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = []
abstract = db.Layout()
abstract.read(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), options)
abstract.read(os.path.join(platform, "lef", f"{bank}.lef"), options)
source = abstract.cell(bank)
if source is None or source.is_empty():
    sys.exit(f"handoff_gds: the kit's LEF gives no abstract of {bank}")

target = layout.cell(bank)
if target is None:
    sys.exit(f"handoff_gds: {top_stream} has no {bank} cell")
if not target.is_empty():
    sys.exit(f"handoff_gds: {bank} already has layout in {top_stream}")
target.copy_shapes(source)

errors = 0
for cell in layout.each_cell():
    if cell.is_empty():
        print(f"handoff_gds: cell {cell.name} has no layout")
        errors += 1
tile = layout.cell("qra_tile")
if tile is None or tile.child_cells() == 0:
    print("handoff_gds: the tile's layout is not merged")
    errors += 1
placed = sum(1 for instance in top.each_inst() if instance.cell.name == bank)
if placed == 0:
    print(f"handoff_gds: no {bank} is placed in {design}")
    errors += 1
if errors:
    sys.exit(f"handoff_gds: {errors} errors")

layout.write(stream)
pins = sum(target.shapes(index).size() for index in layout.layer_indexes()
           if layout.get_info(index).datatype == 251)
print(f"handoff_gds: {stream}, {layout.cells()} cells, {placed} banks with {pins} pin shapes each")
