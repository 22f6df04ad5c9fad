# GDS of the routed block: the DEF's wiring and cell instances, with the kit's cell layouts merged in.
# Run as: klayout -zz -rd def_file=... -rd gds_file=... -rd tech_file=... -rd lef_files=... -rd cell_gds=... -rd top=... -r flow/gds.py

import pya

technology = pya.Technology()
technology.load(tech_file)

# DEF through the platform's layer map
# LEF files are given by full path, because the technology file finds its own relative to the
# DEF and would lose every via of a DEF read from another folder.
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"gds: no cell {top} in {def_file}")

# Abstract views are emptied and then filled from the kit's layouts, so that cells stay instances.
# Macros without a layout stay empty, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in cell_gds.split():
    layout.read(name)

missing = sorted({layout.cell(index).name for index in top_cell.each_child_cell()
                  if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
print(f"gds: cells without a layout: {', '.join(missing) if missing else 'none'}")

# top cell alone, with the tree below it
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
output.write(gds_file)
print(f"gds: wrote {gds_file}")
