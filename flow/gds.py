import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition = os.environ["DEF"]
output = os.environ["GDS"]
top_name = "prx"
cell_gds = [os.path.join(platform, "gds", name)
            for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds",
                         "asap7sc7p5t_28_SL_220121a.gds")]
# The SRAM is a black box: no layout ships with it.
empty_allowed = ("fakeram_256x128",)

# READ THE DEF
# The technology's LEF paths count from the DEF's folder, and a DEF read from elsewhere
# silently loses its vias, so they are given here in full. The cell LEFs are read too:
# without a cell's size the reader mirrors a flipped row about its DEF point, not its
# top edge, and every cell in an FS row lands one row low.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name)
                    for name in ("asap7_tech_1x_201209.lef",
                                 "asap7sc7p5t_28_R_1x_220121a.lef",
                                 "asap7sc7p5t_28_L_1x_220121a.lef",
                                 "asap7sc7p5t_28_SL_1x_220121a.lef",
                                 "fakeram_256x128.lef")]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
print(f"read {definition}: {layout.cells()} cells, {vias} via cells")
if vias == 0:
    sys.exit("no via cells were read from the DEF")

# CELL LAYOUTS
# The DEF's cells are emptied and filled again from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in cell_gds:
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if cell.name in empty_allowed:
            print(f"black box without layout: {cell.name}")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors in the GDS merge")

merged.write(output)
print(f"wrote {output}")
