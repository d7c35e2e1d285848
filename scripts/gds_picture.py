#!/usr/bin/env python3
# ==============================================================================
# gds_picture.py    A picture of a level's GDS, every level of hierarchy shown
# ==============================================================================
#
# Usage: python3 scripts/gds_picture.py GDS PNG [WIDTH HEIGHT]
# The run records' GDS pictures are made by this script.

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) not in (3, 5):
        print("usage: python3 scripts/gds_picture.py GDS PNG [WIDTH HEIGHT]")
        return 2
    width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (1600, 1260)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(sys.argv[1], 0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(sys.argv[2], width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
