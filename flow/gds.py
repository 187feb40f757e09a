import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top = os.environ["TOP"]
macros = os.environ["MACROS"].split()
def_file, gds_file = sys.argv[1:3]

# TECHNOLOGY
# The LEF paths are absolute, because the technology file counts them from the
# DEF's folder and the vias would be lost without a word.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells come from the kit's GDS. The DEF reader's LEF views are emptied first,
# keeping the vias that it made from the technology LEF.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "SL", "R"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# The kit's SRAMs are abstracts with no layout, so only they may be empty.
errors = 0
abstract = re.compile("|".join(re.escape(macro) for macro in macros))
for cell in streamed.each_cell():
    if cell.is_empty() and not abstract.fullmatch(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
print(f"cells {streamed.cells()}, errors {errors}")
if errors:
    sys.exit(1)

# The file is written under a temporary name, so the format is named.
save = db.SaveLayoutOptions()
save.format = "GDS2"
streamed.write(gds_file, save)
