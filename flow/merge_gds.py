# GDS of the routed block: the final DEF streamed with the kit's layer map, cells from the kit's GDS
# klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds_file=GDS

import os
import re
import sys

import pya

design = "kvu_engine"
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
macros = ["fakeram_256x64", "fakeram7_256x34", "fakeram7_64x256"]

# The SRAMs are abstracts without a drawn layout, so their cells stay empty.
may_be_empty = re.compile(r"fakeram.*")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the flow folder, which only works when the DEF is
# read from there. Every LEF is named here with its full path instead, or the vias are lost.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The DEF reader draws each cell from its LEF. Those shapes are cleared and the kit's GDS cells
# are read over them, while the vias that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Only the cells that the block uses go into the output
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not may_be_empty.fullmatch(cell.name):
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"merge_gds: cell {cell.name} is not placed")
        errors += 1

output.write(gds_file)
print(f"merge_gds: {def_file} -> {gds_file}, {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
