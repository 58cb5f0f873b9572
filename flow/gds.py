# Pamir-CLU GDS merge

import os
import sys

import pya


def main():
    def_file = os.environ["GDS_DEF"]
    output = os.environ["GDS_OUT"]
    top_name = os.environ["GDS_TOP"]
    lefs = os.environ["GDS_LEFS"].split()
    cell_gds = os.environ["GDS_CELLS"].split()
    technology = pya.Technology()
    technology.load(os.environ["GDS_LYT"])

    # Read the DEF with absolute LEF and map paths
    # The technology file names its map and LEFs relative to the DEF's folder, and a DEF read from elsewhere
    # then loses its vias with no more than a warning, so every path is given in full here.
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = os.path.join(os.path.dirname(os.environ["GDS_LYT"]), "sg13g2.map")
    config.read_lef_with_def = False
    layout = pya.Layout()
    print(f"gds: reading {def_file}")
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: no cell {top_name} in {def_file}")

    # Empty the abstract cells
    # Vias and the top cell stay, and every other cell gets its layout from the kit's GDS below.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        abstracts.add(cell.name)
        cell.clear()

    # Merge the kit's cell layouts
    for path in cell_gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # Keep only the top cell's tree
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(layout.cell(top_name))

    # Check that every placed cell has a layout
    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.name in abstracts and cell.is_empty() and cell.child_cells() == 0)
    allowed = [name for name in empty if name.startswith("RM_IHPSG13_") and "BITKIT" in name]
    missing = [name for name in empty if name not in allowed]
    if missing:
        sys.exit(f"gds: {len(missing)} cells without layout: {missing[:10]}")
    print(f"gds: {sum(1 for _ in merged.each_cell())} cells, {len(allowed)} empty SRAM bit-cell views allowed")

    merged.write(output)
    print(f"gds: wrote {output}")


main()
