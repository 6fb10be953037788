"""Lists the DRC windows that sign-off runs drew, and how much of the die
they cover together.

The sign-off command checks a random draw of the die's windows in each run
and writes each as a GDS clip. A window is named here by the centre of its
cell shapes (layer 1), rounded to 0.1 um, which is the same in every draw.
With --cells DEF PATTERN, it also lists which cells of the DEF whose names
match the pattern (a regular expression) lie wholly inside a drawn clip, and
with --nets DEF LIST which nets of a list ('rerouted NAME' lines, as
scripts/def_changes.py writes) have every point of their wiring inside the
drawn clips, some of it, or none; a listed net with no wiring in the DEF is
one that the change removed.
An earlier output of this script may stand in the list of runs: its draws
are counted again from its window centres and cell lines, since the run
folders of a sign-off run are not kept.
Usage: python3 scripts/drc_windows.py OUTPUT [--cells DEF PATTERN | --nets DEF LIST] RUN_FOLDER|EARLIER.txt...
"""
import glob
import json
import os
import re
import sys

import klayout.db as db


def window_boxes(run):
    boxes = []
    for path in sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda name: int(re.search(r"window(\d+)", name).group(1))):
        layout = db.Layout()
        layout.read(path)
        index = layout.find_layer(1, 0)
        if index is None:
            sys.exit(f"drc_windows: {path} has no layer 1")
        box = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            sys.exit(f"drc_windows: {path} has no cell shapes")
        boxes.append(box)
    if not boxes:
        sys.exit(f"drc_windows: no window clips in {run}/drc")
    return boxes


def centre(box):
    return (round(box.center().x, 1), round(box.center().y, 1))


def read_cells(def_file, pattern):
    """placed cells whose names match, with their boxes in um"""
    sizes = {}
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    for lef in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")):
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    units = 1000.0
    cells = []
    matcher = re.compile(pattern)
    for line in open(def_file):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and matcher.search(match.group(1)):
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"drc_windows: no size for {master}")
            width, height = sizes[master]
            x, y = float(x) / units, float(y) / units
            cells.append((name, db.DBox(x, y, x + width, y + height)))
    if not cells:
        sys.exit(f"drc_windows: no cell of {def_file} matches {pattern}")
    return cells


def read_net_points(def_file, list_file):
    """every point of the wiring of the listed nets, in um"""
    wanted = {line.split()[1] for line in open(list_file) if line.startswith("rerouted ")}
    if not wanted:
        sys.exit(f"drc_windows: {list_file} lists no rerouted net")
    units = 1000.0
    points = {}
    name = None
    in_nets = False
    for line in open(def_file):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1) if match.group(1) in wanted else None
            last = None
        if name is None or not re.search(r"ROUTED|NEW", line):
            continue
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", line):
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            last = (x, y)
            points.setdefault(name, []).append(db.DPoint(x, y))
    # a listed net without wiring is one that the change removed
    return points, sorted(wanted - set(points))


def run_summary(run):
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if check is None:
        sys.exit(f"drc_windows: {run} has no drc check")
    total = None
    for note in check["notes"]:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            total = int(match.group(2))
    if total is None:
        sys.exit(f"drc_windows: {run} does not say how many windows the die has")
    violations = check["figures"]["drc_violations"]["value"]
    return report["name"], check["status"], violations, total


def read_earlier(path):
    """draws of an earlier output: their summary lines, window centres and cells"""
    summaries = {}
    centres = {}
    cells = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        match = re.match(r"#   (\S+): (.*)", line)
        if match:
            cells[match.group(1)] = [] if match.group(2) == "in no clip" else match.group(2).split()
        elif words[0].endswith(":") and not line.startswith("#"):
            centres[words[0][:-1]] = [tuple(float(value) for value in word.split(",")) for word in words[1:]]
        elif not line.startswith("#") and len(words) == 8:
            summaries[words[0]] = (words[1], words[2], int(words[3]), int(words[7]))
    if not summaries or set(summaries) != set(centres):
        sys.exit(f"drc_windows: {path} does not list the summary and the windows of every run")
    return [(run, summaries[run], centres[run]) for run in summaries], cells


def main():
    output = sys.argv[1]
    runs = sys.argv[2:]
    cells = []
    nets = {}
    if runs[:1] == ["--cells"]:
        cells = read_cells(runs[1], runs[2])
        runs = runs[3:]
    elif runs[:1] == ["--nets"]:
        nets, removed_nets = read_net_points(runs[1], runs[2])
        runs = runs[3:]
    all_boxes = []
    checked = {}
    seen = set()
    lines = ["# generated by scripts/drc_windows.py from the sign-off runs below; do not edit",
             "# run, design, verdict, violations, windows drawn, new, covered so far, windows of the die"]
    windows = []
    total = None
    draws = []
    for run in runs:
        if run.endswith(".txt"):
            if nets:
                sys.exit("drc_windows: --nets needs the clips of every draw, which an earlier list does not keep")
            earlier, earlier_cells = read_earlier(run)
            if cells and set(earlier_cells) != set(cell for cell, _ in cells):
                sys.exit(f"drc_windows: {run} lists other cells than {len(cells)} of the pattern")
            for label, summary, centres in earlier:
                covered = [cell for cell, found in earlier_cells.items() if label in found]
                draws.append((label, summary, centres, covered))
            continue
        name, status, violations, run_total = run_summary(run)
        boxes = window_boxes(run)
        all_boxes += boxes
        covered = [cell for cell, cell_box in cells
                   if any(box.contains(cell_box.p1) and box.contains(cell_box.p2) for box in boxes)]
        draws.append((os.path.basename(run.rstrip("/")), (name, status, violations, run_total),
                      [centre(box) for box in boxes], covered))
    for label, (name, status, violations, run_total), centres, covered in draws:
        if total is not None and run_total != total:
            sys.exit(f"drc_windows: {label} has {run_total} windows, the others {total}")
        total = run_total
        for cell in covered:
            checked.setdefault(cell, []).append(label)
        new = [point for point in centres if point not in seen]
        seen.update(centres)
        lines.append(f"{label} {name} {status} {violations} {len(centres)} {len(new)} {len(seen)} {total}")
        windows.append((label, centres))
    lines.append(f"# covered: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%)")
    if cells:
        lines.append(f"# cells matching the pattern inside a drawn clip: {len(checked)} of {len(cells)}")
        for cell, _ in cells:
            lines.append(f"#   {cell}: {' '.join(checked.get(cell, [])) or 'in no clip'}")
    if nets:
        counts = {"wholly": 0, "partly": 0, "not": 0}
        listing = []
        for net, points in sorted(nets.items()):
            inside = sum(1 for point in points if any(box.contains(point) for box in all_boxes))
            kind = "wholly" if inside == len(points) else "partly" if inside else "not"
            counts[kind] += 1
            listing.append(f"#   {net}: {kind} in the drawn clips ({inside} of {len(points)} points)")
        lines.append(f"# rerouted nets: {counts['wholly']} wholly, {counts['partly']} partly and "
                     f"{counts['not']} not in the drawn clips, of {len(nets)} with wiring; "
                     f"{len(removed_nets)} removed")
        lines += listing
        lines += [f"#   {net}: removed" for net in removed_nets]
    lines.append("# window centres of each run, x y in um")
    for run, centres in windows:
        lines.append(f"{run}: " + " ".join(f"{x:.1f},{y:.1f}" for x, y in centres))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not re.match(r"\S+: ", line)))


if __name__ == "__main__":
    main()
