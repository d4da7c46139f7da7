# Streams a level's routed DEF to GDS with the kit's cell layouts and the partitions' own GDS merged in.
# Run as: klayout -zz -r flow/gds.py -rd flow_home=DIR -rd def_file=DEF -rd out=GDS -rd top=NAME -rd lefs=... -rd gds_files=...
import re
import sys

import pya

tech = pya.Technology()
tech.load(f"{flow_home}/platforms/asap7/KLayout/asap7.lyt")
options = tech.load_layout_options
# LEF paths are given whole, since the technology file's own paths count from the DEF's folder.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Abstract cells from the LEF give way to their layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Only the SRAM model has no layout in the kit.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.fullmatch(r"fakeregfile_128x64", cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
merged.write(out)
print(f"gds: wrote {out} with {merged.cells()} cells")
