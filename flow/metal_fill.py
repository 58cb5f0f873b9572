# Pamir-CLU metal fill

import os
import sys
import time

import pya

# Fill layers and clearances
# Narrow drawn metal (signal wires, pins) keeps the kit's fill distances of 1.5 um on Metal1 and Metal2 and 2.0 um
# above. Metal at least 0.4 um wide (rails, straps, ring, macro and pad metal) only needs MFil.c, which is 0.42 um,
# and 0.6 um is kept.
METALS = [
    ("Metal1", 8, 1.5),
    ("Metal2", 10, 1.5),
    ("Metal3", 30, 2.0),
    ("Metal4", 50, 2.0),
    ("Metal5", 67, 2.0),
]
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
WIDE = 0.4
WIDE_CLEARANCE = 0.6
FILL_SPACE = 0.42
TRANS_SPACE = 1.0
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_MET_FILLER = (160, 0)

# Fill squares, largest first
# Each pass fills what the one before left, at least FILL_SPACE away from its squares. Every pitch divides
# TILE, so a square never crosses a tile edge and the tiled room loses nothing at the seams. The largest
# square gives 50% in open space, below Mn.k (60%) and MFil.k (75%).
PASSES = [
    (3.4, 4.8),
    (1.8, 2.4),
    (1.0, 1.6),
]
TILE = 240.0
TILE_BORDER = 5.0

# Top-up in sparse windows
# Windows of the density rules (800 um on a 400 um step, the last row and column flush with the chip edge) that
# stay under TARGET after the first fill get a second fill with the plain MFil.c clearance to all metal. The
# signal clearance is given up only there, so timing moves only in those windows. Its squares keep FILL_SPACE
# to each other on the pitches of the first fill.
WINDOW = 800.0
WINDOW_STEP = 400.0
TARGET = 0.27
TOP_UP_CLEARANCE = 0.45
TOP_UP_PASSES = [
    (2.08, 2.5),
    (1.08, 1.5),
]

# Refill of windows still sparse
# In a window that the top-up leaves under TARGET, the largest squares of the first fill give way to squares
# at FILL_SPACE on the same pitch, 83% in open space. The window stays far under MFil.k (75%).
REFILL_PASSES = [(4.38, 4.8)] + TOP_UP_PASSES

# Last squeeze of windows still sparse
# Squares of the smallest filler width, placed with an origin that moves from one round to the next, take the
# narrow room between wires that a fixed pitch misses. Each round's room is taken after the rounds before it. A window left under the rule's own bound fails the run.
SQUEEZE_SQUARE = 1.0
SQUEEZE_PITCH = 1.42
SQUEEZE_ORIGINS = [(0.0, 0.0), (0.71, 0.0), (0.0, 0.71), (0.71, 0.71), (0.355, 0.355), (1.065, 1.065)]
RULE_MINIMUM = 0.25

# SRAM metal
# Inside an SRAM outline every drawn shape on Metal1 to Metal4 keeps the signal clearance, because the macro's
# wide metal includes bit lines and word lines. Metal5 over an SRAM is the power grid's own.
SRAM_PREFIX = "RM_IHPSG13_"
SRAM_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")
CHIP_BOUNDARY = (39, 4)


def log(message):
    print(f"metal_fill: {message}", flush=True)


class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


def main():
    started = time.time()
    threads = int(os.environ.get("GDS_THREADS", "8"))
    # With GDS_LAYERS only those layers are filled and GDS_OUT holds their fill cells alone, to be merged into
    # the chip later. Without it every layer is filled and GDS_OUT is the whole chip.
    chosen = os.environ.get("GDS_LAYERS", "").split()
    metals = [metal for metal in METALS if not chosen or metal[0] in chosen]
    if len(metals) != len(chosen or METALS):
        sys.exit(f"metal_fill: unknown layer in {' '.join(chosen)}")
    # Read only the layers of the chosen metals and of the blockages, which keeps parallel runs small
    options = pya.LoadLayoutOptions()
    if chosen:
        wanted = [(layer, datatype) for name, layer, signal_clearance in metals
                  for datatype in (DRAWING, PIN, FILLER, NOFILL, SLIT)]
        wanted += [EDGE_SEAL, TRANS, NO_MET_FILLER, CHIP_BOUNDARY]
        layer_map = pya.LayerMap()
        for index, (layer, datatype) in enumerate(wanted):
            info = pya.LayerInfo(layer, datatype)
            layer_map.map(info, index, info)
        options.set_layer_map(layer_map, False)
    # Editable, so that the refill can take squares out again
    layout = pya.Layout(True)
    layout.read(os.environ["GDS_IN"], options)
    top = layout.cell(os.environ["GDS_TOP"])
    if top is None:
        sys.exit(f"metal_fill: no cell {os.environ['GDS_TOP']}")
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    def flat(layer, datatype):
        return pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))

    def shapes(layer, datatype):
        return top.begin_shapes_rec(layout.layer(layer, datatype))

    # Bring the layout up to date before the threads read it. A region given as a tiling input must also stay
    # referenced until the run ends, because the processor does not keep it alive and a temporary crashes it.
    def processor(tile, variables):
        layout.update()
        tiles = pya.TilingProcessor()
        tiles.threads = threads
        tiles.dbu = dbu
        tiles.tile_size(tile, tile)
        tiles.tile_origin(0.0, 0.0)
        tiles.tile_border(TILE_BORDER, TILE_BORDER)
        for name, value in variables.items():
            tiles.var(name, value)
        return tiles

    # Find the room inside the seal ring
    seal = flat(*EDGE_SEAL)
    seal.merge()
    inside = seal.holes()
    if inside.is_empty():
        sys.exit("metal_fill: no seal ring found")
    chip = flat(*CHIP_BOUNDARY).bbox()
    if chip.empty():
        chip = seal.bbox()
    log(f"read {os.environ['GDS_IN']} in {time.time() - started:.0f} s")

    # Collect the SRAM outlines
    sram = pya.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(SRAM_PREFIX):
            sram.insert(inst.bbox())
    sram.merge()
    log(f"{sram.count()} SRAM outlines")

    shared_blockage = flat(*NO_MET_FILLER) + flat(*TRANS).sized(units(TRANS_SPACE))
    shared_blockage.merge()

    # Place squares pass by pass
    # Each pass fills what the one before left, FILL_SPACE away from its squares.
    def fill(holder, name, layer, room, passes, stage):
        counts = []
        area = 0.0
        for index, (square, pitch) in enumerate(passes):
            cell = layout.create_cell(f"pamir_clu_{name.lower()}_{stage}_{index}")
            box = pya.Box(0, 0, units(square), units(square))
            cell.shapes(layout.layer(layer, FILLER)).insert(box)
            left = pya.Region()
            holder.fill_region(room, cell.cell_index(), box, pya.Vector(units(pitch), 0), pya.Vector(0, units(pitch)),
                            pya.Point(0, 0), left, pya.Vector(units(FILL_SPACE), units(FILL_SPACE)), pya.Region())
            placed = sum(parent.inst().size() for parent in cell.each_parent_inst())
            counts.append(placed)
            area += placed * square * square
            room = left
        return counts, area

    # Measure the density rule windows
    # The rule steps its windows from the lower left corner and adds a row and a column flush with the upper and
    # right edges where the steps fall short, as on a die of 3030 um. Areas are summed on a grid of half steps
    # from the origin of each group of windows, so every window is a block of 4 x 4 cells of its grid.
    def window_groups(length):
        count = max(1 + int((length - WINDOW) // WINDOW_STEP), 1)
        groups = [(0.0, count)]
        if length > WINDOW + (count - 1) * WINDOW_STEP + dbu:
            groups.append((max(length - WINDOW, 0.0), 1))
        return groups

    def sparse_windows(layer):
        cell_size = WINDOW_STEP / 2
        span = int(WINDOW / cell_size)
        step = int(WINDOW_STEP / cell_size)
        window_area = WINDOW * WINDOW / (dbu * dbu)
        sparse = pya.Region()
        boxes = []
        lowest = 1.0
        count = 0
        for origin_x, columns in window_groups(chip.width() * dbu):
            for origin_y, rows in window_groups(chip.height() * dbu):
                tiles = processor(cell_size, {})
                tiles.tile_origin(chip.left * dbu + origin_x, chip.bottom * dbu + origin_y)
                tiles.tiles((columns - 1) * step + span, (rows - 1) * step + span)
                tiles.tile_border(0.0, 0.0)
                tiles.input("metal", shapes(layer, DRAWING))
                tiles.input("filler", shapes(layer, FILLER))
                tiles.input("slit", shapes(layer, SLIT))
                receiver = TileAreas()
                tiles.output("areas", receiver)
                tiles.queue("_output(areas, (((metal + filler).merged - slit) & _tile).area)")
                tiles.execute("density windows")
                for column in range(columns):
                    for row in range(rows):
                        x = column * step
                        y = row * step
                        area = sum(receiver.areas.get((x + i, y + j), 0.0) for i in range(span) for j in range(span))
                        ratio = area / window_area
                        lowest = min(lowest, ratio)
                        if ratio < TARGET:
                            count += 1
                            left = chip.left + units(origin_x + x * cell_size)
                            bottom = chip.bottom + units(origin_y + y * cell_size)
                            boxes.append(pya.Box(left, bottom, left + units(WINDOW), bottom + units(WINDOW)))
                            sparse.insert(boxes[-1])
        sparse.merge()
        return sparse, boxes, count, lowest

    # Squeeze the smallest squares into what the sparse windows have left
    # Each round places squares on one grid of SQUEEZE_PITCH from its own origin. Its room keeps the plain
    # clearance to metal and FILL_SPACE to every square placed before, measured with square corners, so that two
    # squares of different rounds never meet corner to corner closer than the filler spacing (MFil.b).
    def squeeze(holder, name, layer, sparse, blockage):
        sparse_inside = inside & sparse
        cell = layout.create_cell(f"pamir_clu_{name.lower()}_squeeze")
        box = pya.Box(0, 0, units(SQUEEZE_SQUARE), units(SQUEEZE_SQUARE))
        cell.shapes(layout.layer(layer, FILLER)).insert(box)
        for index, (origin_x, origin_y) in enumerate(SQUEEZE_ORIGINS):
            tiles = processor(TILE, {
                "clearance": units(TOP_UP_CLEARANCE),
                "fill_space": units(FILL_SPACE),
            })
            tiles.input("metal", shapes(layer, DRAWING))
            tiles.input("pin", shapes(layer, PIN))
            tiles.input("filler", shapes(layer, FILLER))
            tiles.input("inside", sparse_inside)
            tiles.input("blockage", blockage)
            room = pya.Region()
            tiles.output("room", room)
            tiles.queue("""
                var keep = (metal + pin).merged.sized(clearance) + filler.sized(fill_space, fill_space, 3) + blockage;
                _output(room, (inside & _tile) - keep)
            """)
            tiles.execute(f"{name} squeeze room {index}")
            holder.fill_region(room, cell.cell_index(), box, pya.Vector(units(SQUEEZE_PITCH), 0),
                               pya.Vector(0, units(SQUEEZE_PITCH)), pya.Point(units(origin_x), units(origin_y)),
                               None, pya.Vector(0, 0), None)
        return sum(parent.inst().size() for parent in cell.each_parent_inst())

    holders = []
    for name, layer, signal_clearance in metals:
        layer_started = time.time()
        holder = layout.create_cell(f"pamir_clu_{name.lower()}_fill")
        top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
        holders.append(holder)
        blockage = shared_blockage + flat(layer, NOFILL) + flat(layer, SLIT)
        blockage.merge()
        relief_mask = sram if name in SRAM_METALS else pya.Region()

        # Build the fill room in tiles
        tiles = processor(TILE, {
            "half_wide": units(WIDE / 2) - 1,
            "wide_clearance": units(WIDE_CLEARANCE),
            "signal_clearance": units(signal_clearance),
            "fill_space": units(FILL_SPACE),
        })
        tiles.input("metal", shapes(layer, DRAWING))
        tiles.input("pin", shapes(layer, PIN))
        tiles.input("filler", shapes(layer, FILLER))
        tiles.input("inside", inside)
        tiles.input("blockage", blockage)
        tiles.input("relief_mask", relief_mask)
        room = pya.Region()
        tiles.output("room", room)
        tiles.queue("""
            var drawn = (metal + pin).merged;
            var wide = (drawn.sized(-half_wide).sized(half_wide) & drawn) - relief_mask;
            var keep = drawn.sized(wide_clearance) + (drawn - wide).sized(signal_clearance)
              + filler.sized(fill_space) + blockage;
            _output(room, (inside & _tile) - keep)
        """)
        tiles.execute(f"{name} fill room")
        counts, area = fill(holder, name, layer, room, PASSES, "fill")
        log(f"{name}: {' + '.join(map(str, counts))} squares, {area / 1e6:.3f} mm2")

        # Measure the windows after the first fill
        sparse, boxes, count, lowest = sparse_windows(layer)
        log(f"{name}: {count} windows under {TARGET:.0%}, lowest {lowest:.1%}")

        # Top up the sparse windows, then refill those still sparse
        def top_up(sparse, passes, stage):
            tiles = processor(TILE, {
                "clearance": units(TOP_UP_CLEARANCE),
                "fill_space": units(FILL_SPACE),
            })
            sparse_inside = inside & sparse
            tiles.input("metal", shapes(layer, DRAWING))
            tiles.input("pin", shapes(layer, PIN))
            tiles.input("filler", shapes(layer, FILLER))
            tiles.input("inside", sparse_inside)
            tiles.input("blockage", blockage)
            room = pya.Region()
            tiles.output("room", room)
            tiles.queue("""
                var keep = (metal + pin).merged.sized(clearance) + filler.sized(fill_space) + blockage;
                _output(room, (inside & _tile) - keep)
            """)
            tiles.execute(f"{name} {stage} room")
            return fill(holder, name, layer, room, passes, stage)

        if count:
            counts, area = top_up(sparse, TOP_UP_PASSES, "top_up")
            sparse, boxes, count, lowest = sparse_windows(layer)
            log(f"{name}: top-up {' + '.join(map(str, counts))} squares, {area / 1e6:.3f} mm2, "
                f"{count} windows under {TARGET:.0%}, lowest {lowest:.1%}")
        if count:
            # The fill places arrays of squares, so an array that reaches into such a window is split into the
            # squares that stay.
            largest = layout.cell(f"pamir_clu_{name.lower()}_fill_0")
            square = largest.bbox()
            removed = 0
            for inst in list(holder.each_inst()):
                if inst.cell_index != largest.cell_index() or not any(box.overlaps(inst.bbox()) for box in boxes):
                    continue
                array = inst.cell_inst
                if array.is_regular_array():
                    places = [array.trans.disp + array.a * i + array.b * j
                              for i in range(array.na) for j in range(array.nb)]
                else:
                    places = [array.trans.disp]
                kept = []
                for place in places:
                    member = square.moved(place)
                    if any(box.contains(member.p1) and box.contains(member.p2) for box in boxes):
                        removed += 1
                    else:
                        kept.append(place)
                inst.delete()
                for place in kept:
                    holder.insert(pya.CellInstArray(largest.cell_index(), pya.Trans(place)))
            counts, area = top_up(sparse, REFILL_PASSES, "refill")
            sparse, boxes, count, lowest = sparse_windows(layer)
            log(f"{name}: refill of {removed} squares with {' + '.join(map(str, counts))} squares, "
                f"{area / 1e6:.3f} mm2, {count} windows under {TARGET:.0%}, lowest {lowest:.1%}")
        if count:
            placed = squeeze(holder, name, layer, sparse, blockage)
            sparse, boxes, count, lowest = sparse_windows(layer)
            log(f"{name}: squeeze of {placed} squares, {count} windows under {TARGET:.0%}, lowest {lowest:.1%}")
        if lowest < RULE_MINIMUM:
            sys.exit(f"metal_fill: {name} keeps a window at {lowest:.1%}, under the rule's {RULE_MINIMUM:.0%}")
        log(f"{name}: done in {time.time() - layer_started:.0f} s")

    options = pya.SaveLayoutOptions()
    if chosen:
        for holder in holders:
            options.add_cell(holder.cell_index())
    layout.write(os.environ["GDS_OUT"], options)
    log(f"wrote {os.environ['GDS_OUT']} in {time.time() - started:.0f} s")


main()
