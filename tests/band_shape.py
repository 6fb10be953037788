# klayout -zz -r tests/band_shape.py -rd def_file=DEF -rd gds_file=GDS
# -rd copy_file=COPY: a copy of a GDS with a short M7 wire in the middle of
# the first reserved band of the DEF, which check_views must refuse
import os
import re
import klayout.db as db

platform = os.environ["PLATFORM_DIR"]

units = None
band = None
with open(def_file) as layout_file:
    for line in layout_file:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*-\s+LAYER M7\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", line)
        if match:
            band = [int(value) / units for value in match.groups()]
            break
if band is None:
    raise RuntimeError(f"no band on M7 in {def_file}")

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
target = dict(line.split(" : ") for line in lefdef.layer_map.to_string().splitlines())["M7"]
number, purpose = (int(value) for value in target.split("/"))

layout = db.Layout()
layout.read(gds_file)
left, bottom, right, top = band
middle_x = (left + right) / 2
middle_y = (bottom + top) / 2
wire = db.DBox(middle_x - 0.016, middle_y - 1.0, middle_x + 0.016, middle_y + 1.0)
layout.top_cell().shapes(layout.layer(number, purpose)).insert(wire)
layout.write(copy_file)
print(f"band shape: {wire} on {target} in {copy_file}")
