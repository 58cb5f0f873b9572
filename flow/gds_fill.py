# Pamir-CLU front-end fill

import os
import sys

import pya

# Activ and GatPoly fill tiles
# One tile of 12 um holds four 4.6 um squares on a 6 um pitch, three of Activ filler and one of GatPoly filler.
# The 1.4 um gaps meet the filler spacing (AFil.b 1.0, GFil.c 0.8) and GatPoly to Activ (GFil.d 1.1), and every
# tile keeps 1.8 um from a cell, past AFil.c, AFil.d and GFil.e.
TILE = 12.0
SQUARE = 4.6
PITCH = 6.0
CELL_MARGIN = 1.1
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
EDGE_SEAL = (39, 0)
CELL_PREFIXES = ("sg13g2_", "RM_IHPSG13_", "bondpad_")


def main():
    layout = pya.Layout()
    layout.read(os.environ["GDS_IN"])
    top = layout.cell(os.environ["GDS_TOP"])
    if top is None:
        sys.exit(f"gds_fill: no cell {os.environ['GDS_TOP']}")
    dbu = layout.dbu

    # Merge the metal fill
    # Each file of GDS_MERGE holds top cells of fill alone, which are placed once in the top cell.
    for path in os.environ.get("GDS_MERGE", "").split():
        before = {cell.cell_index() for cell in layout.top_cells()}
        layout.read(path)
        added = [cell for cell in layout.top_cells() if cell.cell_index() not in before]
        for cell in added:
            top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
        print(f"gds_fill: merged {', '.join(cell.name for cell in added)} from {path}")

    # Find the room inside the seal ring
    seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    seal.merge()
    inside = seal.holes()
    if inside.is_empty():
        sys.exit("gds_fill: no seal ring found")

    # Keep clear of every placed cell
    # Vias, metal fill and the seal ring are instances too, so only the kit's cells, pads, bond pads and SRAMs
    # count.
    keep_out = pya.Region()
    for inst in top.each_inst():
        if not inst.cell.name.startswith(CELL_PREFIXES):
            continue
        keep_out.insert(inst.bbox())
    keep_out.merge()
    margin = int(round(CELL_MARGIN / dbu))
    room = inside - keep_out.sized(margin)
    print(f"gds_fill: {room.area() * dbu * dbu / 1e6:.3f} mm2 of room outside the cells")

    # Build the tile
    tile = layout.create_cell("pamir_clu_feol_fill")
    activ = layout.layer(*ACTIV_FILLER)
    gatpoly = layout.layer(*GATPOLY_FILLER)
    inset = (PITCH - SQUARE) / 2.0
    for column in range(2):
        for row in range(2):
            x = column * PITCH + inset
            y = row * PITCH + inset
            layer = gatpoly if (column, row) == (1, 1) else activ
            tile.shapes(layer).insert(pya.DBox(x, y, x + SQUARE, y + SQUARE))

    # Fill the room
    size = int(round(TILE / dbu))
    box = pya.Box(0, 0, size, size)
    top.fill_region(room, tile.cell_index(), box, pya.Point(0, 0))
    placed = sum(inst.cell_inst.size() for inst in top.each_inst() if inst.cell_index == tile.cell_index())
    square = SQUARE * SQUARE / 1e6
    print(f"gds_fill: {placed} tiles, {placed * 3 * square:.3f} mm2 of Activ and {placed * square:.3f} mm2 of GatPoly "
          f"filler")

    layout.write(os.environ["GDS_OUT"])
    print(f"gds_fill: wrote {os.environ['GDS_OUT']}")


main()
