#!/usr/bin/env python3
# ==============================================================================
# eco_design.py    Design description of the patched sources
# ==============================================================================
"""Write a copy of design.json whose RTL and bench files point into the
patched copy of the sources, for the ECO's sign-off."""

import json
import sys


def main():
    source, copy_root, target = sys.argv[1:4]
    design = json.load(open(source))
    prefix = copy_root.rstrip("/") + "/"

    def patched(path):
        if path.startswith(("rtl/", "tb/")):
            return prefix + path
        return path

    design["files"] = [patched(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    for extra in sys.argv[4:]:
        bench["plusargs"].append(extra)
    with open(target, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
