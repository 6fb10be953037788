"""Wire over the row memories on M4 to M6, from a routed DEF.

The memories block M1 to M4, so the words that cross a bank run over them
on M5 and M6. The figure is the wire over the macros against the tracks
that their area holds.
Usage: python3 scripts/macro_wiring.py DEF
"""
import re
import sys

MEMORY = "fakeram_256x128"
MEMORY_SIZE = (16.72, 84.0)
TRACK_PITCH = {"M4": 0.048, "M5": 0.048, "M6": 0.064}
PLACEMENT = re.compile(r"(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
SEGMENT = re.compile(r"(M[456]) \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)(?: \d+)? \)")


def read(path):
    units = None
    memories = []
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
            elif section == "COMPONENTS" and f" {MEMORY} " in line:
                place = PLACEMENT.search(line)
                if not place:
                    sys.exit(f"macro_wiring: no placement for {line.strip()}")
                memories.append((int(place.group(1)), int(place.group(2))))
            elif section == "NETS":
                for match in SEGMENT.finditer(line):
                    layer, x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    segments[layer].append((x0, y0, x1, y1))
    if units is None or not memories:
        sys.exit(f"macro_wiring: no units or no row memories in {path}")
    return units, memories, segments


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
    units, memories, segments = read(sys.argv[1])
    width = round(MEMORY_SIZE[0] * units)
    height = round(MEMORY_SIZE[1] * units)
    boxes = [(x, y, x + width, y + height) for x, y in memories]
    area = len(memories) * MEMORY_SIZE[0] * MEMORY_SIZE[1]
    for layer, pitch in TRACK_PITCH.items():
        wire = sum(overlap(segment, box) for box in boxes for segment in segments[layer]) / units
        print(f"{layer} over {len(memories)} memories: {wire:.0f} um of wire, "
              f"{100 * wire * pitch / area:.1f}% of the tracks")


if __name__ == "__main__":
    main()
