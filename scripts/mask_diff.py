#!/usr/bin/env python3
"""Mask layers that differ between two GDS files"""

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may alter, in every datatype
# The digests are sums of Python's own hashes, whose text hashes change from run to run, so two files are
# only ever compared within one run.
METAL_ONLY = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
WORD = (1 << 64) - 1


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.strip().isdigit() and datatype.strip().isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        sys.exit(f"mask_diff: no layers in {path}")
    return names


def shape_key(shape):
    if shape.is_box():
        box = shape.box
        return (1, box.left, box.bottom, box.right, box.top)
    if shape.is_path():
        path = shape.path
        return (2, path.width, path.bgn_ext, path.end_ext, path.round, tuple((p.x, p.y) for p in path.each_point()))
    if shape.is_text():
        text = shape.text
        return (3, text.string, str(text.trans), text.size)
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        return (4, tuple((p.x, p.y) for p in polygon.each_point_hull()),
                tuple(tuple((p.x, p.y) for p in polygon.each_point_hole(hole)) for hole in range(polygon.holes())))
    return (5, str(shape))


def instance_key(instance):
    trans = instance.cplx_trans
    key = (trans.angle, trans.mag, trans.is_mirror(), trans.disp.x, trans.disp.y)
    if instance.is_regular_array():
        key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return key


def digests(layout, top):
    """Digest of every cell on every layer, from its own shapes and its instances' transforms and digests

    The instances of a cell are summed per child, and the children of equal digest on a layer are taken
    together, so the hash per layer is taken once a child rather than once an instance. The sums of the top
    cell's children are kept, so that a changed layer can be traced to the children whose instances differ.
    """
    result = {}
    top_placements = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        sums = collections.defaultdict(int)
        counts = collections.Counter()
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            total = 0
            for shape in shapes.each():
                total += hash(shape_key(shape))
            sums[layer] += total
            counts[layer] += shapes.size()

        # Sum the placements of each child
        placements = collections.defaultdict(int)
        placed = collections.Counter()
        for instance in cell.each_inst():
            child = instance.cell_index
            if result[child]:
                placements[child] += hash(instance_key(instance))
                placed[child] += 1

        # Join the children of equal digest on each layer
        joined = collections.defaultdict(lambda: [0, 0])
        for child, total in placements.items():
            for layer, digest in result[child].items():
                entry = joined[(layer, digest)]
                entry[0] += total
                entry[1] += placed[child]
        for (layer, digest), (total, count) in joined.items():
            sums[layer] += hash((digest, total & WORD, count))
            counts[layer] += count
        result[index] = {layer: hash((sums[layer] & WORD, counts[layer])) for layer in sums}
        if index == top:
            top_placements = {child: (total & WORD, placed[child]) for child, total in placements.items()}
    return result, top_placements


class Design:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"mask_diff: {path} has {len(tops)} top cells, not one")
        self.top = tops[0]
        self.cells, self.placements = digests(self.layout, self.top.cell_index())
        self.layer_of = {(self.layout.get_info(layer).layer, self.layout.get_info(layer).datatype): layer
                         for layer in self.layout.layer_indexes()}
        self.top_digests = {number: self.cells[self.top.cell_index()].get(layer)
                            for number, layer in self.layer_of.items()}
        self.children = {self.layout.cell(index).name: index for index in self.placements}

    def child_digest(self, name, number):
        index = self.children.get(name)
        layer = self.layer_of.get(number)
        return None if index is None or layer is None else self.cells[index].get(layer)

    def elements(self, number, child_names):
        """Hash and box of each top-cell shape on a layer, and of each instance of the named children"""
        layer = self.layer_of.get(number)
        if layer is None:
            return
        for shape in self.top.shapes(layer).each():
            yield hash(shape_key(shape)), shape
        for name in child_names:
            index = self.children.get(name)
            digest = self.child_digest(name, number)
            if index is None or digest is None:
                continue
            for parent in self.layout.cell(index).each_parent_inst():
                if parent.parent_cell_index() == self.top.cell_index():
                    instance = parent.child_inst()
                    yield hash((digest, instance_key(instance))), instance


def locate(designs, number):
    """Count of the top cell's shapes and instances on a layer that one file alone has, and their box"""
    names = set(designs[0].children) | set(designs[1].children)
    changed = [name for name in names
               if (designs[0].child_digest(name, number), designs[1].child_digest(name, number)) != (None, None)
               and (designs[0].child_digest(name, number) != designs[1].child_digest(name, number)
                    or designs[0].placements.get(designs[0].children.get(name))
                    != designs[1].placements.get(designs[1].children.get(name)))]
    counters = [collections.Counter(digest for digest, _ in design.elements(number, changed)) for design in designs]
    count = 0
    box = db.DBox()
    for design, extra in zip(designs, (counters[0] - counters[1], counters[1] - counters[0])):
        count += sum(extra.values())
        if extra:
            for digest, element in design.elements(number, changed):
                if digest in extra:
                    box += element.bbox().to_dtype(design.layout.dbu)
    return count, box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="sealed, filled GDS of the base chip")
    parser.add_argument("changed", help="sealed, filled GDS of the changed chip")
    parser.add_argument("--layers", help="the kit's layer properties (.lyp)")
    parser.add_argument("--result", help="file for the table of differing layers")
    args = parser.parse_args()
    layer_file = args.layers or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    for path in (args.base, args.changed, layer_file):
        if not os.path.isfile(path):
            sys.exit(f"mask_diff: missing {path}")
    names = read_layer_names(layer_file)
    start = time.time()

    # Read both files and digest their hierarchies
    designs = []
    for path in (args.base, args.changed):
        design = Design(path)
        designs.append(design)
        print(f"mask_diff: {path}: top cell {design.top.name}, {design.layout.cells()} cells, "
              f"{len(design.layer_of)} layers, {time.time() - start:.1f} s")
    if designs[0].top.name != designs[1].top.name:
        sys.exit(f"mask_diff: top cells {designs[0].top.name} and {designs[1].top.name} differ")

    # Compare each layer and find its changes
    numbers = sorted(set(designs[0].top_digests) | set(designs[1].top_digests))
    differing = [number for number in numbers
                 if designs[0].top_digests.get(number) != designs[1].top_digests.get(number)]
    found = {number: locate(designs, number) for number in differing}

    # Report the layers
    lines = [f"mask_diff: {len(numbers)} layers compared, {len(differing)} differ"]
    forbidden = []
    for number in differing:
        name = names.get(number, "unknown")
        allowed = name.split(".")[0] in METAL_ONLY
        if not allowed:
            forbidden.append(f"{name} {number[0]}/{number[1]}")
        count, box = found[number]
        where = (f"within ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um"
                 if not box.empty() else "within no box of the top cell")
        lines.append(f"mask_diff: {name:20s} {number[0]:>3d}/{number[1]:<3d} {'metal' if allowed else 'BASE':5s} "
                     f"{count:7d} top-cell shapes or instances in one file alone, {where}")
    if forbidden:
        verdict = f"mask_diff: FAIL: layers other than Metal1 to Metal5 and Via1 to Via4 differ: {', '.join(forbidden)}"
    elif differing:
        verdict = f"mask_diff: PASS: {len(differing)} layers differ, all of them metal or via layers"
    else:
        verdict = "mask_diff: PASS: no layer differs"
    lines.append(verdict)
    lines.append(f"mask_diff: took {time.time() - start:.1f} s")
    print("\n".join(lines))
    if args.result:
        os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
        with open(args.result, "w", encoding="utf-8") as handle:
            handle.write(f"mask_diff: base {args.base}\nmask_diff: changed {args.changed}\n" + "\n".join(lines) + "\n")
    return 1 if forbidden else 0


if __name__ == "__main__":
    sys.exit(main())
