"""Spare cells of a layout and their reach.

Reads the components of a DEF and the cell sizes of the LEF files, and
gives for each spare cell type the largest distance from a logic cell to
the nearest spare of that type, centre to centre. Fails where a type lies
beyond the reach, or the layout has no spares.
Usage: python3 scripts/check_spares.py DEF REACH_UM LEF...
"""
import re
import sys
from collections import defaultdict

import numpy

SPARE = re.compile(r"^spare(\d+)_(\d+)_(\w+)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE|fakeram)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) > 3 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_path, reach = sys.argv[1], float(sys.argv[2])
    sizes = read_sizes(sys.argv[3:])
    units = 1000.0
    logic = []
    spares = defaultdict(list)
    groups = set()
    masters = defaultdict(int)
    area = 0.0
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                name = name.replace("\\", "")
                if master not in sizes:
                    sys.exit(f"FAIL  no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                point = (int(x) / units + width / 2, int(y) / units + height / 2)
                spare = SPARE.match(name)
                if spare:
                    spares[master].append(point)
                    groups.add(int(spare.group(1)))
                    masters[master] += 1
                    area += sizes[master][0] * sizes[master][1]
                elif not NOT_LOGIC.match(master):
                    logic.append(point)
    if not spares:
        print(f"FAIL  no spare cells in {def_path}")
        sys.exit(1)
    cells = numpy.array(logic)
    total = sum(masters.values())
    print(f"pass  {total} spare cells in {len(groups)} groups, {area:.1f} um2, "
          f"{100.0 * total / (total + len(logic)):.2f}% of {total + len(logic)} logic and spare cells")
    failed = 0
    for master in sorted(spares):
        points = numpy.array(spares[master])
        farthest = 0.0
        for start in range(0, len(cells), 4096):
            chunk = cells[start:start + 4096]
            distance = numpy.hypot(chunk[:, None, 0] - points[None, :, 0], chunk[:, None, 1] - points[None, :, 1])
            farthest = max(farthest, float(distance.min(axis=1).max()))
        verdict = "pass" if farthest <= reach else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {master}: {len(points)} spares, farthest logic cell {farthest:.1f} um (reach {reach:.0f} um)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
