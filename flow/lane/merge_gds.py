# ==============================================================================
# merge_gds.py    Routed DEF and cell layouts into one GDS
# ==============================================================================

# Run in KLayout: klayout -zz -r merge_gds.py -rd design=D -rd lefs="L ..."
# -rd layouts="G ..." -rd map=M -rd out=O. The DEF's wires, vias and pins are
# drawn by the layer map, which puts pin shapes on the drawing layer, the
# pin layer and the label layer, where DRC and LVS read them. Every cell
# then takes its layout from the GDS files.

import sys

import klayout.db as db


def fail(message):
    print(f"stage stopped: {message}")
    sys.exit(1)


lef_files = lefs.split()
layout_files = layouts.split()

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = layout_files
# Cells take their GDS layout, never their LEF abstract.
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every placed cell must have drawn shapes. The SRAMs' bit-cell library
# holds a few empty cells of its own, which are allowed.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_") or cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        continue
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail(f"cells without a layout: {', '.join(sorted(empty)[:10])}")

pin_layers = [info for info in layout.layer_infos() if info.datatype == 2]
labels = [info for info in layout.layer_infos() if info.datatype == 25]
if not pin_layers or not labels:
    fail("no pin shapes or no pin labels in the merged layout")

layout.write(out)
print(f"GDS: {out}, top cell {top.name}, {top.child_instances()} instances, "
      f"pin layers {', '.join(str(info) for info in pin_layers)}")
