import os
import klayout.db as db

platform = os.environ["PLATFORM_DIR"]

# stream numbers of the layer, every purpose, from the platform's layer map
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
numbers = set()
for line in lefdef.layer_map.to_string().splitlines():
    name, _, target = line.partition(" : ")
    if name.split(".")[0] == layer:
        numbers.add(int(target.split("/")[0]))
if not numbers:
    raise RuntimeError(f"no {layer} in the layer map")

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "dea":
    raise RuntimeError(f"top cells {', '.join(cell.name for cell in tops)}, expected dea")
top = tops[0]

# every shape of the layer, flattened
shapes = db.Region()
shapes.merged_semantics = False
for index in layout.layer_indexes():
    if layout.get_info(index).layer in numbers:
        shapes.insert(db.RecursiveShapeIterator(layout, top, index))

# bands over the full height of the cell
edges = [float(value) for value in bands.split()]
if not edges or len(edges) % 2:
    raise RuntimeError(f"band edges '{bands}'")
outline = top.dbbox()
reserved = db.Region()
for left, right in zip(edges[0::2], edges[1::2]):
    reserved.insert(db.DBox(left, outline.bottom - 1, right, outline.top + 1).to_itype(layout.dbu))

inside = shapes.overlapping(reserved)
print(f"shapes {shapes.count()} inside {inside.count()}")
for polygon in list(inside.each())[:5]:
    box = polygon.bbox().to_dtype(layout.dbu)
    print(f"at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
