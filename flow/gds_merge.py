# ============================================================================
# gds_merge.py: routed DEF merged with cell and SRAM layouts
# ============================================================================

# Run by KLayout: klayout -zz -r flow/gds_merge.py -rd def_file=DEF -rd gds_file=GDS
# -rd tech_file=LYT -rd lef_files="A B" -rd layout_files="A B" -rd top=NAME
# [-rd picture_file=PNG -rd layer_properties=LYP]

import sys

import pya

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

# The kit's technology file holds the layer map. Its LEF list counts from the
# DEF's folder, so the LEFs are named here by full path instead, or the
# signal vias would be lost with a warning only.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = layout_files.split()
# The SRAM's LEF names no FOREIGN cell, and by default the reader then keeps
# its LEF abstract, pins and obstructions only (run r25's GDS): every macro
# takes its layout from the layout files instead.
lefdef.macro_resolution_mode = 2
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: no cell {top} in {def_file}")

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------

# Every placed cell must come from a layout file. A cell that kept only its
# LEF abstract holds no devices: no well, diffusion or poly of its own or in
# a cell below it, so the merge stops on it.
device_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in (64, 65, 66)]
abstracts = []
for instance in top_cell.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or cell.name in abstracts:
        continue
    if all(cell.bbox_per_layer(index).empty() for index in device_layers):
        abstracts.append(cell.name)
if abstracts:
    sys.exit(f"gds_merge: {len(abstracts)} cells without a layout, such as {abstracts[:5]}")

# ----------------------------------------------------------------------------
# Layers without a number
# ----------------------------------------------------------------------------

# Shapes of LEF or DEF layers that the map does not name cannot be streamed
unnamed = 0
for index in list(layout.layer_indexes()):
    if layout.get_info(index).layer < 0:
        if not top_cell.bbox(index).empty():
            unnamed += 1
        layout.delete_layer(index)
print(f"gds_merge: {unnamed} unmapped layers with shapes dropped")

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# The DEF's pins land on the pin datatype (16) only. Where a pin is not
# drawn on the metal itself (20), its shape is copied there, so that wires
# of the level above reach it and the rule deck counts it as metal.
copied = 0
for metal, number in (("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)):
    pin_index = layout.find_layer(number, 16)
    if pin_index is None:
        continue
    drawing_index = layout.layer(number, 20)
    pins = pya.Region(top_cell.shapes(pin_index))
    drawn = pya.Region(top_cell.shapes(drawing_index))
    missing = pins - drawn
    copied += missing.count()
    top_cell.shapes(drawing_index).insert(missing)
print(f"gds_merge: {copied} pin shapes copied to the drawing datatype")

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top_cell.cell_index())
layout.write(gds_file, save)
print(f"gds_merge: wrote {gds_file}, {layout.cells()} cells")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

if "picture_file" in globals() and picture_file:
    view = pya.LayoutView()
    view.load_layout(gds_file, True)
    if "layer_properties" in globals() and layer_properties:
        view.load_layer_props(layer_properties)
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture_file, 1200, 800)
    print(f"gds_merge: wrote {picture_file}")
