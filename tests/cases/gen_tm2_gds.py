# TopMetal2 spacing test layouts
"""Write a clean and a violating TopMetal2 layout for scripts/tm2_spacing.py."""

import argparse
import os

import klayout.db as db

TOPMETAL2 = (134, 0)
TOPVIA2 = (133, 0)


def add_box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def build(path, gap_um):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    strap_cell = layout.create_cell("tm2_strap")
    metal = layout.layer(*TOPMETAL2)
    via = layout.layer(*TOPVIA2)

    # Draw a ring segment and a strap cell placed twice
    add_box(top, metal, 0, 0, 600, 20)
    add_box(strap_cell, metal, 0, 0, 10, 300)
    add_box(strap_cell, via, 2, 2, 8, 8)
    top.insert(db.DCellInstArray(strap_cell.cell_index(), db.DTrans(db.DVector(100, 40))))
    top.insert(db.DCellInstArray(strap_cell.cell_index(), db.DTrans(db.DVector(300, 40))))

    # Run a signal line beside the ring over 200 um at the given gap
    add_box(top, metal, 50, 20 + gap_um, 250, 20 + gap_um + 2.5)
    # Run a line beside the first strap over 80 um at the given gap
    add_box(top, metal, 110 + gap_um, 100, 110 + gap_um + 3, 180)

    # Keep cases that the rule does not cover, each 4 um apart
    # A run of 40 um beside the second strap is too short to count.
    add_box(top, metal, 314, 100, 317, 140)
    # Two 4 um lines are both too narrow to count.
    add_box(top, metal, 450, 60, 454, 260)
    add_box(top, metal, 458, 60, 462, 260)
    # A strap of exactly 5 um is not wider than 5 um.
    add_box(top, metal, 520, 60, 525, 260)
    add_box(top, metal, 529, 60, 532, 260)

    layout.write(path)
    print(f"gen_tm2_gds: wrote {path} (gap {gap_um} um)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/h_checks/tm2", help="output folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    build(os.path.join(args.out, "tm2_clean.gds"), 5.0)
    build(os.path.join(args.out, "tm2_violating.gds"), 4.0)


if __name__ == "__main__":
    main()
