"""Writes the design description of the patched copy of release 1.1.

The copy lies under the build folder, and the sign-off command and the
simulator read design descriptions from the project's root, so every source
and bench path of the copy's own description gets the copy's folder in front.
Usage: python3 scripts/eco_design.py COPY_FOLDER OUTPUT
"""
import json
import os
import sys


def main():
    copy, output = sys.argv[1], sys.argv[2]
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc"):
        bench[key] = [moved(path) for path in bench[key]]
    # the patched bench opens its case file in the copy by a plusarg, so the
    # data it reads are the copy's too
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    # a copy that carries the interface specification is specified by it
    if os.path.isfile(moved(design["spec"])):
        design["spec"] = moved(design["spec"])
    for path in design["files"] + bench["files"] + [design["model"]] + bench["data"]:
        if not os.path.isfile(path):
            sys.exit(f"eco_design: {path} is missing")
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
