# =============================================================================
# stream_gds.py    GDS of the routed block from its DEF
# =============================================================================

import os
import sys

import pya

design_def = os.environ["FINAL_DEF"]
output_gds = os.environ["FINAL_GDS"]
lef_files  = [os.path.abspath(os.environ[name]) for name in ("TECH_LEF", "SC_LEF", "SRAM_LEF")]
gds_files  = [os.path.abspath(os.environ[name]) for name in ("CELL_GDS", "SRAM_GDS")]

# Routing layers and their pin datatypes
metal_layers = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
pin_datatype     = 16
drawing_datatype = 20

# =============================================================================
# DEF
# =============================================================================

# The kit's layer map, with the LEF files named outright. The technology file
# looks for LEF files beside the DEF, and a DEF read without them loses its
# vias with no more than a warning.
technology = pya.Technology()
technology.load(os.path.abspath(os.environ["LAYER_TECH"]))
options = technology.load_layout_options
lefdef  = options.lefdef_config
lefdef.lef_files                   = lef_files
lefdef.read_lef_with_def           = False
lefdef.produce_blockages           = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions             = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# =============================================================================
# Cell layouts
# =============================================================================

# The LEF abstracts of the cells and macros give way to their layouts
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstracts.add(cell.name)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds_file in gds_files:
    layout.read(gds_file, merge)

# Cells of the libraries that the block does not use
for index in [cell.cell_index() for cell in layout.top_cells()]:
    if index != top.cell_index():
        layout.prune_cell(index, -1)

missing = sorted(name for name in abstracts
                 if layout.cell(name) is not None and layout.cell(name).is_empty())
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# =============================================================================
# Pins
# =============================================================================

# The decks read metal on the drawing datatype alone, so the block's pin
# shapes are drawn there as well
copied = 0
for name, number in metal_layers.items():
    source = layout.find_layer(number, pin_datatype)
    if source is None:
        continue
    target = layout.layer(number, drawing_datatype)
    shapes = pya.Region(top.shapes(source))
    top.shapes(target).insert(shapes)
    copied += shapes.count()

layout.write(output_gds)
print(f"[stage] {len(abstracts)} cell layouts merged, {copied} pin shapes drawn, {os.path.getsize(output_gds) / 1e6:.1f} MB")
