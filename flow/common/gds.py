# Usage: klayout -zz -r flow/common/gds.py -rd tech=LYT -rd lefs="..." -rd layouts="..." -rd top=NAME
#        -rd in_def=DEF -rd out=GDS -rd allow_empty=REGEX
# Streams a routed DEF and fills each cell with its layout from the kit's GDS. Only cells that match allow_empty
# (register files that ship no layout) may stay empty.
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths would count from the DEF's folder, so they are made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in final.each_cell():
    if cell.is_empty() and cell.name != top:
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
final.write(out)
print(f"gds: wrote {out} with {errors} errors")
sys.exit(1 if errors else 0)
