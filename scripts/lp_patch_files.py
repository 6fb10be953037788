"""Files that the low-power patch touches.

The low-power build keeps release 1.2's function, judged by release 1.2's
bench, so its patch may change the rtl and the documents that describe its
clocking and power, and nothing else: no file of the bench, the model, the
bench data or the design description.

usage: lp_patch_files.py PATCH
"""
import re
import sys

ALLOWED = re.compile(r"^(rtl/[A-Za-z0-9_]+\.v|doc/(microarchitecture|plan|power)\.rst)$")


def touched(path):
    files = []
    with open(path) as patch:
        for line in patch:
            match = re.match(r"^(---|\+\+\+) ([^\t\n]+)", line)
            if not match or match.group(2) == "/dev/null":
                continue
            name = match.group(2)
            if not re.match(r"^[ab]/", name):
                raise SystemExit(f"FAIL  {path}: file name {name} has no a/ or b/ prefix")
            files.append(name[2:])
    return sorted(set(files))


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    files = touched(sys.argv[1])
    if not files:
        raise SystemExit(f"FAIL  {sys.argv[1]}: no file touched")
    refused = [name for name in files if not ALLOWED.match(name)]
    for name in refused:
        print(f"FAIL  {name}: the low-power patch may touch the rtl and the clocking and power documents only")
    print(f"low-power patch: {len(files)} files touched, {len(refused)} refused: {' '.join(files)}")
    sys.exit(1 if refused else 0)


if __name__ == "__main__":
    main()
