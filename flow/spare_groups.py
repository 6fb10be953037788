"""Places spare groups so that every logic cell lies within reach of one.

Reads the placed logic cells and register slave flops (lines of
'cell X Y' and 'slave X Y', in um) and writes one line a group,
'INDEX X Y SLAVE', where SLAVE is 1 for a group with register slave flops
in reach. Groups are chosen greedily on 4 um bins: each new group goes to the
bin that brings the most cells not yet in reach, and a bin counts as in
reach only when all of it is.
Usage: python3 flow/spare_groups.py CELLS REACH OUTPUT
"""
import math
import sys

import numpy

BIN = 4.0


def main():
    cells_file, reach, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    cells = []
    slave = []
    with open(cells_file) as handle:
        for line in handle:
            kind, x, y = line.split()
            (slave if kind == "slave" else cells).append((float(x), float(y)))
    if not cells or not slave:
        sys.exit(f"spare_groups: {len(cells)} logic cells and {len(slave)} register slave flops in {cells_file}")
    cells = numpy.array(cells)
    slave = numpy.array(slave)

    # bins of logic, weighted by their cells
    keys, counts = numpy.unique(numpy.floor(cells / BIN).astype(int), axis=0, return_counts=True)
    centres = (keys + 0.5) * BIN

    # a bin is in reach of a point when its farthest corner is
    half = BIN / 2.0
    dx = numpy.abs(centres[:, None, 0] - centres[None, :, 0]) + half
    dy = numpy.abs(centres[:, None, 1] - centres[None, :, 1]) + half
    reaches = numpy.hypot(dx, dy) <= reach

    uncovered = numpy.ones(len(centres), dtype=bool)
    groups = []
    while uncovered.any():
        gain = reaches @ (counts * uncovered)
        best = int(numpy.argmax(gain))
        groups.append(centres[best])
        uncovered &= ~reaches[best]
    groups = numpy.array(groups)

    # every cell, not only every bin, must be in reach
    distance = numpy.hypot(cells[:, None, 0] - groups[None, :, 0], cells[:, None, 1] - groups[None, :, 1]).min(axis=1)
    if distance.max() > reach:
        sys.exit(f"spare_groups: a cell lies {distance.max():.1f} um from the nearest group, over {reach} um")

    # groups with register slave flops in reach
    to_slave = numpy.hypot(slave[:, None, 0] - groups[None, :, 0], slave[:, None, 1] - groups[None, :, 1])
    serves_slave = to_slave.min(axis=0) <= reach
    served = (to_slave <= reach).any(axis=1)

    order = numpy.lexsort((groups[:, 0], groups[:, 1]))
    with open(output, "w") as handle:
        for index, group in enumerate(order):
            x, y = groups[group]
            handle.write(f"{index} {x:.3f} {y:.3f} {int(serves_slave[group])}\n")
    print(f"spare groups: {len(groups)} for {len(cells)} logic cells in {len(centres)} bins, "
          f"farthest cell {distance.max():.1f} um, {int(serves_slave.sum())} with register slave flops in reach "
          f"({int(served.sum())} of {len(slave)} flops in reach of one)")


if __name__ == "__main__":
    main()
