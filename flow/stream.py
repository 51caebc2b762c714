import os
import subprocess

import pya

layout_def = os.environ["FLOW_INPUT"]
gds_out = os.environ["FLOW_OUTPUT"]

# SETTINGS
# The paths come from the flow's own settings, read by Tcl.
query = "source flow/settings.tcl; puts $design; puts $platform; puts $sram_views; puts $macro_masters"
design, platform, sram_views, masters = subprocess.run(
    ["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.splitlines()
masters = masters.split()
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
layer_map = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
lef_files = [os.path.join(platform, "lef/sg13g2_tech.lef"), os.path.join(platform, "lef/sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_views, "lef", master + ".lef") for master in masters]
gds_files = [os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_views, "gds", master + ".gds") for master in masters]
for path in [layout_def, layer_map] + lef_files + gds_files:
    if not os.path.exists(path):
        raise SystemExit(f"missing {path}")

# LAYOUT
# Wires, vias and pins come from the DEF through the kit's layer map, which puts each pin on the
# drawing and the pin datatype of its layer and its name on the text datatype.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"no cell {design} in {layout_def}")

# CELLS
# The abstracts that the LEF gave are emptied and refilled from the kit's GDS files. Vias made from
# the DEF keep their shapes.
abstracts = [cell for cell in layout.each_cell() if cell.name.startswith("sg13g2_") or cell.name in masters]
for cell in abstracts:
    cell.clear()
for path in gds_files:
    layout.read(path)
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise SystemExit(f"{len(empty)} cells have no layout, such as {empty[:5]}")

# WRITE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(gds_out)
print(f"{gds_out}: {sum(1 for _ in result.each_cell())} cells, top {design}")
