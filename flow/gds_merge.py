# =============================================================================
# gds_merge.py : routed DEF and cell layouts into one GDS
# =============================================================================
# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=IN.def -rd gds_file=OUT.gds

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
    )
]
cell_gds = [
    os.path.join(platform, "gds", name)
    for name in (
        "asap7sc7p5t_28_R_220121a.gds",
        "asap7sc7p5t_28_L_220121a.gds",
        "asap7sc7p5t_28_SL_220121a.gds",
    )
]

# -----------------------------------------------------------------------------
# Routed design
# -----------------------------------------------------------------------------
# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so the LEF files are named here in full, or the vias would be
# lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs
options.lefdef_config.read_lef_with_def = False

# Blockages and regions are floorplan data with no mask layer.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"DEF read: top cell {top.name}, {layout.cells()} cells")

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# Each cell placed by the DEF keeps its instances and takes its drawing from
# the library GDS in place of the LEF abstract. The SRAM has no layout in the
# kit and stays as its abstract, a black box to the decks.
replaced = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

missing = []
for cell in top.each_child_cell():
    name = layout.cell(cell).name
    if "_ASAP7_75t_" in name and name not in replaced:
        missing.append(name)
if missing:
    print(f"No layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")
    sys.exit(1)
print(f"Cell layouts: {len(replaced)} cells taken from {len(cell_gds)} libraries")

# -----------------------------------------------------------------------------
# Port shapes
# -----------------------------------------------------------------------------
# The DEF gives the ports on the pin purpose alone (datatype 251). They are
# copied to drawn metal, so that wires of the level above that end on a port
# meet metal and the deck sees it.
pin_datatype = 251
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != pin_datatype or top.shapes(index).is_empty():
        continue
    drawn = layout.layer(info.layer, 0)
    top.shapes(drawn).insert(top.shapes(index))
    print(f"Port shapes: {top.shapes(index).size()} copied from {info.layer}/{pin_datatype} to {info.layer}/0")

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
layout.write(gds_file)
print(f"GDS written: {gds_file}")
