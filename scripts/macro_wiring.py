"""Wire over the row memories on M4 to M6, from a routed DEF.

The memories block M1 to M4, so the words that cross a bank run over them
on M5 and M6. The figure is the wire over the macros against the tracks
that their area holds. The row memories are the DEF's instances named
u_row_buffer.memory[i] or sram[i].u_row_memory.u_memory, and their size
comes from the memory's LEF, by default the kit's in PLATFORM_DIR.
Usage: python3 scripts/macro_wiring.py DEF [LEF]
"""
import os
import re
import sys

TRACK_PITCH = {"M4": 0.048, "M5": 0.048, "M6": 0.064}
MEMORY_NAME = re.compile(r"^u_row_buffer\.(?:memory|sram)\\?\[\d+\\?\]\.u_row_memory\.u_memory$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
SEGMENT = re.compile(r"(M[456]) \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)(?: \d+)? \)")


def read(path):
    units = None
    memories = []
    cells = set()
    segments = {layer: [] for layer in TRACK_PITCH}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                name = line.split()[1]
                if not MEMORY_NAME.match(name):
                    continue
                place = COMPONENT.match(line)
                if not place:
                    sys.exit(f"macro_wiring: no placement for {line.strip()}")
                _, cell, x, y, orientation = place.groups()
                cells.add(cell)
                memories.append((int(x), int(y), orientation))
            elif section == "NETS":
                for match in SEGMENT.finditer(line):
                    layer, x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    segments[layer].append((x0, y0, x1, y1))
    if units is None or not memories:
        sys.exit(f"macro_wiring: no units or no row memories in {path}")
    if len(cells) != 1:
        sys.exit(f"macro_wiring: the row memories in {path} are of {len(cells)} cells: {' '.join(sorted(cells))}")
    return units, cells.pop(), memories, segments


def macro_size(lef, cell):
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif macro == cell and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                return float(words[1]), float(words[3])
    sys.exit(f"macro_wiring: no SIZE of {cell} in {lef}")


def overlap(segment, box):
    x0, y0, x1, y1 = segment
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0
        return max(0, min(max(x0, x1), right) - max(min(x0, x1), left))
    if not left <= x0 <= right:
        return 0
    return max(0, min(max(y0, y1), top) - max(min(y0, y1), bottom))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: python3 scripts/macro_wiring.py DEF [LEF]")
    units, cell, memories, segments = read(sys.argv[1])
    if len(sys.argv) == 3:
        lef = sys.argv[2]
    elif "PLATFORM_DIR" in os.environ:
        lef = os.path.join(os.environ["PLATFORM_DIR"], "lef", f"{cell}.lef")
    else:
        sys.exit(f"macro_wiring: give the LEF of {cell} or set PLATFORM_DIR")
    size = macro_size(lef, cell)

    # a quarter turn swaps the outline's sides
    boxes = []
    for x, y, orientation in memories:
        width, height = size[::-1] if orientation in ("E", "W", "FE", "FW") else size
        boxes.append((x, y, x + round(width * units), y + round(height * units)))
    area = len(memories) * size[0] * size[1]
    for layer, pitch in TRACK_PITCH.items():
        wire = sum(overlap(segment, box) for box in boxes for segment in segments[layer]) / units
        print(f"{layer} over {len(memories)} memories: {wire:.0f} um of wire, "
              f"{100 * wire * pitch / area:.1f}% of the tracks")


if __name__ == "__main__":
    main()
