#!/usr/bin/env python3
"""Changed copies of a chip GDS for the mask comparison"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--move-cell", type=float, metavar="UM", help="move one logic cell right by this much")
    change.add_argument("--add-metal2", action="store_true", help="add one Metal2 square at the die's centre")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    print(f"gen_mask_gds: read {args.gds}, top cell {top.name}")

    # Move the first NAND2 of the top cell
    if args.move_cell is not None:
        target = next((instance for instance in top.each_inst()
                       if instance.cell.name == "sg13g2_nand2_1"), None)
        if target is None:
            sys.exit(f"gen_mask_gds: no sg13g2_nand2_1 in {top.name}")
        before = target.dcplx_trans.disp
        target.transform(db.DTrans(args.move_cell, 0.0))
        print(f"gen_mask_gds: moved {target.cell.name} from ({before.x:.3f}, {before.y:.3f}) um "
              f"by {args.move_cell} um")

    # Add a Metal2 square at the die's centre
    if args.add_metal2:
        box = top.dbbox()
        centre = box.center()
        square = db.DBox(centre.x, centre.y, centre.x + 1.0, centre.y + 1.0)
        top.shapes(layout.layer(10, 0)).insert(square)
        print(f"gen_mask_gds: added a Metal2 square {square} um")

    layout.write(args.output)
    print(f"gen_mask_gds: wrote {args.output}")


if __name__ == "__main__":
    sys.exit(main())
