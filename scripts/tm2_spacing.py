# TopMetal2 wide-line spacing
import argparse
import os
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(
        description="TopMetal2 spacing beside lines wider than 5 um over a parallel run of more than 50 um "
        "(the kit's recommended rule TM2.bR); exit 1 on a violation, 2 when the check cannot run")
    parser.add_argument("gds", help="chip GDS")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 layer/datatype (default 134/0)")
    parser.add_argument("--wide-um", type=float, default=5.0, help="width above which a line is wide")
    parser.add_argument("--run-um", type=float, default=50.0, help="parallel run length above which the rule applies")
    parser.add_argument("--space-um", type=float, default=5.0, help="least spacing beside a wide line")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--limit", type=int, default=200, help="violations printed at most")
    return parser.parse_args()


def fail(message):
    print(f"tm2_spacing: ERROR: {message}")
    sys.exit(2)


def main():
    args = parse_args()
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    try:
        layer_number, datatype = (int(part) for part in args.layer.split("/"))
    except ValueError:
        fail(f"layer '{args.layer}' is not NUMBER/DATATYPE")

    # Read the layout
    print(f"tm2_spacing: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells, name one with --top: {', '.join(c.name for c in tops)}")
        top = tops[0]
    layer_index = layout.find_layer(layer_number, datatype)
    if layer_index is None:
        fail(f"no layer {args.layer} in {args.gds}")

    # Merge TopMetal2 over the whole hierarchy
    metal = db.Region(top.begin_shapes_rec(layer_index))
    metal.merged_semantics = True
    metal = metal.merged()
    if metal.is_empty():
        fail(f"layer {args.layer} of {top.name} holds no shapes")
    dbu = layout.dbu
    print(f"tm2_spacing: top {top.name}, {metal.count()} merged TopMetal2 polygons", flush=True)

    # Keep the parts wider than the width limit
    # Sizing down and up by half the width removes every part of exactly that width or less.
    half_width = int(round(args.wide_um / 2 / dbu))
    wide = metal.sized(-half_width).sized(half_width) & metal
    print(f"tm2_spacing: {wide.count()} wide parts over {args.wide_um} um", flush=True)

    # Measure spacing over the parallel run
    space = int(round(args.space_um / dbu))
    run = int(round(args.run_um / dbu)) + 1
    pairs = metal.separation_check(wide, space, False, db.Metrics.Projection, None, run, None)
    # The same pair is found from both lines when both are wide, so report each once.
    seen = set()
    violations = []
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        if key in seen:
            continue
        seen.add(key)
        first, second = pair.first, pair.second
        run_um = max(first.length(), second.length()) * dbu
        violations.append((box, pair.distance() * dbu, run_um))
    violations.sort(key=lambda item: (item[0].left, item[0].bottom))

    # Report
    for box, spacing_um, run_um in violations[: args.limit]:
        print(f"TM2.bR violation: box ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, spacing {spacing_um:.3f} um, run {run_um:.3f} um")
    if len(violations) > args.limit:
        print(f"tm2_spacing: {len(violations) - args.limit} more not printed")
    print(f"tm2_spacing: {len(violations)} violations of {args.space_um} um spacing beside lines wider than "
          f"{args.wide_um} um over a run of more than {args.run_um} um")
    if violations:
        print("tm2_spacing: FAIL")
        return 1
    print("tm2_spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
