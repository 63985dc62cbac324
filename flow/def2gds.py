"""Streams a DEF to GDS with KLayout: the routed design with the layouts of its cells.

Run as klayout -zz -r flow/def2gds.py -rd tech=LYT -rd lefs="A B" -rd gds="C D"
-rd def_file=IN.def -rd out=OUT.gds. The cells' GDS replace their LEF abstracts.
"""

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, cells)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name
           and not cell.name.startswith("VIA_")]
if missing:
    print(f"cells without layout: {' '.join(sorted(missing)[:20])}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out)
print(f"wrote {out}: top cell {top.name}")
