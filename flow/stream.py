import os
import klayout.db as db

platform = os.environ["PLATFORM_DIR"]

# the layer map and reader settings are the platform's; the LEF files are
# given with full paths, since the technology's own paths count from the
# folder of the DEF, and vias would be lost without a warning that stops
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
] + [f"{platform}/lef/{memory_cell}.lef"]

layout = db.Layout()
layout.dbu = lefdef.dbu
layout.read(def_file, options)
top = layout.top_cell()

# the cells' own layouts replace the outlines that the DEF reader made of
# them; the row memory has no layout and keeps its pins
cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds", cells)

for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in (top.name, memory_cell)]
if missing:
    raise RuntimeError(f"cells without a layout: {', '.join(sorted(missing)[:10])}")

layout.write(gds_file)
print(f"stream: {top.name} with {top.child_instances()} instances written to {gds_file}")
