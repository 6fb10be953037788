"""Files that the memory patch of the eight-SRAM derivative touches.

The derivative keeps release 1.2's function, judged by release 1.2's locked
bench, so its patch may change the row memory wrapper, the row buffer and
the documents that describe the row memories, and may add one bench file,
the model of the 256 x 256 SRAM. Any other file of the bench, the model,
the bench data or the design description is refused.

usage: m8_patch_files.py PATCH
"""
import re
import sys

CHANGED = re.compile(r"^(rtl/dea_row_memory\.v|rtl/dea_row_buffer\.v|doc/(microarchitecture|interface|plan|power)\.rst)$")
ADDED = "tb/fakeram7_256x256.v"


def touched(path):
    files = {}
    old = None
    with open(path) as patch:
        for line in patch:
            match = re.match(r"^(---|\+\+\+) ([^\t\n]+)(\t1970-01-01 00:00:00)?", line)
            if not match:
                continue
            side, name, epoch = match.groups()
            # diff -N dates a missing file at the epoch
            if epoch:
                name = "/dev/null"
            if name != "/dev/null" and not re.match(r"^[ab]/", name):
                raise SystemExit(f"FAIL  {path}: file name {name} has no a/ or b/ prefix")
            if side == "---":
                old = name
                continue
            if name == "/dev/null":
                files[old[2:]] = "removed"
            elif old == "/dev/null":
                files[name[2:]] = "added"
            else:
                files.setdefault(name[2:], "changed")
                if old[2:] != name[2:]:
                    files[old[2:]] = "renamed"
    return files


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    files = touched(sys.argv[1])
    if not files:
        raise SystemExit(f"FAIL  {sys.argv[1]}: no file touched")
    refused = []
    for name, how in sorted(files.items()):
        if how == "changed" and CHANGED.match(name):
            continue
        if how == "added" and name == ADDED:
            continue
        refused.append(name)
        print(f"FAIL  {name} ({how}): the memory patch may change the row memory wrapper, the row buffer "
              f"and the row memory documents, and add only {ADDED}")
    if ADDED not in files:
        refused.append(ADDED)
        print(f"FAIL  {ADDED}: the memory patch does not add the model of the 256 x 256 SRAM")
    print(f"memory patch: {len(files)} files touched, {len(refused)} refused: {' '.join(sorted(files))}")
    sys.exit(1 if refused else 0)


if __name__ == "__main__":
    main()
