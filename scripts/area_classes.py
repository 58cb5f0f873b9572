#!/usr/bin/env python3
"""Routed cell area by class

Sorts the cells of one or more DEFs into classes by instance name and master, and prints their count and area
side by side, with the utilization that scripts/check_floorplan.py reports for the same DEF.

Usage: scripts/area_classes.py --def [LABEL=]DEF [--def ...] [--settings flow/settings.tcl] [--lef LEF ...] [--rst]
"""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_macros  # noqa: E402

# Class rules
# The first rule that matches a cell decides its class. Names are those that the flow gives its own cells:
# the stitch (u_scan_lockup_*, u_scan_en_buf_*), the reset trees (u_reset_tree_*), the tree builder (clkbuf_*,
# clkload*) and the tree stage (clock_leaf_*), the hold repair (hold*) and the other repairs (rebuffer*,
# fanout*, split*, wire*, load_slew*, max_cap*, max_length*). Delay cells count as hold buffers under any name,
# as in R26. Macros, pads, fillers and taps are left out of the cell area, as the floorplan check leaves them.
CLASSES = [
    ("flops", "flops, scan flops, lockup latches"),
    ("logic", "other logic"),
    ("repair", "repair buffers"),
    ("clock_tree", "clock tree"),
    ("hold", "hold and delay buffers"),
    ("clock_gates", "clock gates"),
    ("scan_en", "scan_en tree"),
    ("reset", "reset trees"),
    ("antenna", "antenna diodes"),
    ("spares", "spares"),
]
FLOP_MASTER = re.compile(r"^sg13g2_(s?df|dl[lh])")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_leaf_)")
HOLD_NAME = re.compile(r"^hold\d")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|split|wire|load_slew|max_cap|max_length)\d")
ANTENNA_MASTER = re.compile(r"^sg13g2_antenna")


def cell_class(name, master, lef, spare_prefix):
    if lef["class"] == "BLOCK":
        return "macros"
    if lef["class"] != "CORE":
        return "pads"
    if lef["subclass"] in ("SPACER", "WELLTAP"):
        return "fill"
    if name.startswith(spare_prefix):
        return "spares"
    if name.startswith("u_scan_lockup_") or FLOP_MASTER.match(master):
        return "flops"
    if CLOCK_GATE_MASTER.match(master):
        return "clock_gates"
    if CLOCK_TREE_NAME.match(name):
        return "clock_tree"
    if HOLD_NAME.match(name) or DELAY_MASTER.match(master):
        return "hold"
    if name.startswith("u_scan_en_buf_"):
        return "scan_en"
    if name.startswith("u_reset_tree_"):
        return "reset"
    if REPAIR_NAME.match(name):
        return "repair"
    if ANTENNA_MASTER.match(master):
        return "antenna"
    return "logic"


# Read the core corners and the spare prefix through tclsh, as the floorplan check reads its settings
def core_box(path):
    script = ("source [lindex $argv 0]\n"
              "puts \"$core_x0 $core_y0 $core_x1 $core_y1\"\n"
              "puts [expr {[info exists spare_prefix] ? $spare_prefix : \"spare_\"}]\n")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True, text=True,
                            check=False)
    if result.returncode != 0:
        sys.exit(f"area_classes: cannot read {path}: {result.stderr.strip()}")
    corners, prefix = result.stdout.splitlines()[:2]
    return tuple(float(value) for value in corners.split()), prefix


def default_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"), os.path.join(kit, "sg13g2_io/lef/sg13g2_io.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram/lef/*.lef")))
    lefs.append(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"))
    return lefs


def tally(def_path, macros, spare_prefix, core):
    design = read_def(def_path)
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in macros})
    if unknown:
        sys.exit(f"area_classes: {def_path} has masters without LEF: {unknown[:5]}")
    counts = {}
    areas = {}
    for component in design["components"]:
        lef = macros[component["master"]]
        kind = cell_class(component["name"], component["master"], lef, spare_prefix)
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + lef["size"][0] * lef["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(areas.get(kind, 0.0) for kind, _ in CLASSES)
    macro_area = areas.get("macros", 0.0)
    return {"counts": counts, "areas": areas, "cells": cells, "macros": macro_area,
            "utilization": (cells + macro_area) / core_area, "density": cells / (core_area - macro_area)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", action="append", required=True, help="[LABEL=]DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", help="LEF files, the floorplan check's by default")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    args = parser.parse_args()

    lefs = args.lef or default_lefs()
    columns = []
    for entry in args.defs:
        label, _, path = entry.rpartition("=")
        columns.append((label or os.path.basename(os.path.dirname(path)), path))
    for path in [args.settings] + lefs + [path for _, path in columns]:
        if not os.path.isfile(path):
            sys.exit(f"area_classes: missing {path}")
    core, spare_prefix = core_box(args.settings)
    macros = read_lef_macros(lefs)

    results = []
    for label, path in columns:
        print(f"area_classes: reading {label} from {path}", file=sys.stderr)
        results.append(tally(path, macros, spare_prefix, core))

    rows = [(title, [f"{r['areas'].get(kind, 0.0):,.0f} ({r['counts'].get(kind, 0)})" for r in results])
            for kind, title in CLASSES]
    rows.append(("total cells", [f"{r['cells']:,.0f}" for r in results]))
    rows.append(("macros", [f"{r['macros']:,.0f} ({r['counts'].get('macros', 0)})" for r in results]))
    rows.append(("fill, taps (left out)", [f"{r['areas'].get('fill', 0.0):,.0f} ({r['counts'].get('fill', 0)})"
                                           for r in results]))
    rows.append(("utilization of the core", [f"{100 * r['utilization']:.2f}%" for r in results]))
    rows.append(("cells over the core less macros", [f"{100 * r['density']:.2f}%" for r in results]))

    if args.rst:
        print(".. list-table:: Routed cell area by class, um2 (cells)\n   :header-rows: 1\n")
        print("   * - class")
        for label, _ in columns:
            print(f"     - {label}")
        for title, values in rows:
            print(f"   * - {title}")
            for value in values:
                print(f"     - {value}")
        return 0
    width = max(len(title) for title, _ in rows)
    widths = [max(len(label), *(len(values[i]) for _, values in rows)) for i, (label, _) in enumerate(columns)]
    print(f"area_classes: {'class':{width}s}  " + "  ".join(f"{label:>{w}s}" for (label, _), w in zip(columns, widths)))
    for title, values in rows:
        print(f"area_classes: {title:{width}s}  " + "  ".join(f"{value:>{w}s}" for value, w in zip(values, widths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
