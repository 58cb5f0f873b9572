#!/usr/bin/env python3
"""Floorplan and scan checks on a placed DEF"""

import argparse
import collections
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_report  # noqa: E402

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {die_size pad_ring_offset core_x0 core_y0 core_x1 core_y1 bank_pattern bank_gap bank_channel macro_halo
              macro_pin_clearance signal_layers core_utilization core_utilization_tolerance bank_side_channel_min scan_keep_patterns
              pads_north pads_south pads_east pads_west} {
  puts "$name\t[set $name]"
}
puts "spare_prefix\t$spare_prefix"
foreach band $macro_bands {
  puts "band\t$band"
}
"""


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, capture_output=True,
                            text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    settings = {"band": []}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name == "band":
            settings["band"].append(value.split())
        else:
            settings[name] = value
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin_name = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "subclass": "", "pin_y": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
                macros[name]["subclass"] = words[2].rstrip(";") if len(words) > 2 else ""
            elif name and words[0] == "PIN":
                pin_name = words[1]
            elif name and words[0] == "USE" and pin_name and words[1].rstrip(";") in ("POWER", "GROUND"):
                pin_name = None
            elif name and words[0] == "RECT" and pin_name:
                macros[name]["pin_y"].append((float(words[2]), float(words[4])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin_name:
                pin_name = None
    return macros


def read_def(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                        text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) / units, "y": int(y) / units, "orient": orient})
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            components.append({"name": name.replace("\\", ""), "master": master, "status": "UNPLACED",
                               "x": 0.0, "y": 0.0, "orient": "N"})
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?LAYER\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry, re.S)
        if match:
            name, layer, _, x, y = match.groups()
            pins[name.replace("\\", "")] = {"layer": layer, "x": int(x) / units, "y": int(y) / units}
    wires = re.findall(r"ROUTED\s+(\S+)", text.split("\nNETS", 1)[1]) if "\nNETS" in text else []
    return {"die": die, "components": components, "pins": pins, "wire_layers": set(wires)}


def read_chains(path):
    """Chains as lists of (kind, name), with the length that each header gives"""
    chains = {}
    current = None
    for line in open(path, encoding="utf-8"):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            current = int(words[1])
            chains[current] = {"length": int(words[2]), "entries": []}
        elif line.startswith("  ") and len(words) == 2 and current is not None:
            chains[current]["entries"].append((words[0], words[1].replace("\\", "")))
        else:
            sys.exit(f"check_floorplan: cannot read {path}: {line.rstrip()}")
    return chains


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"check_floorplan: {name:22s} {'pass' if passed else 'FAIL'}  {detail}")
        if not passed:
            self.failed.append(name)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    parser.add_argument("--chains", help="chain file of the DEF, checked against its scan flops")
    parser.add_argument("--spares-used", help="list of the spares taken into use")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"), os.path.join(kit, "sg13g2_io/lef/sg13g2_io.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram/lef/*.lef")))
    # The kit ships its bond pad without a LEF, so the platform's view stands in.
    lefs.append(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"))
    for path in [args.def_path, args.settings] + lefs + [path for path in (args.chains, args.spares_used) if path]:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")
    used = spare_report.read_used(args.spares_used)
    print(f"check_floorplan: reading {args.def_path}")
    settings = read_settings(args.settings)
    macros = read_lef_macros(lefs)
    design = read_def(args.def_path)
    report = Report()

    components = design["components"]
    unknown = sorted({c["master"] for c in components if c["master"] not in macros})
    report.check("views", not unknown, f"{len(components)} components, masters without LEF: {unknown or 'none'}")
    if unknown:
        return 1
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced components {unplaced[:3]}")

    core = tuple(float(settings[name]) for name in ("core_x0", "core_y0", "core_x1", "core_y1"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocks = [c for c in components if macros[c["master"]]["class"] == "BLOCK"]
    cells = [c for c in components if macros[c["master"]]["class"] == "CORE"]

    # Utilization of the core
    # Filler cells are not counted. The specified figure is that of the routed design, which the tree and the
    # repairs make larger than the placed one, so a placed design is held to the upper bound alone.
    fillers = [c for c in cells if macros[c["master"]]["subclass"] == "SPACER"]
    spare_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in cells
                     if c["name"].startswith(settings["spare_prefix"]))
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in cells
                    if macros[c["master"]]["subclass"] != "SPACER")
    macro_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in blocks)
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["core_utilization"])
    tolerance = float(settings["core_utilization_tolerance"])
    low, high = target - tolerance, target + tolerance
    if args.stage == "final":
        passed = low <= utilization <= high
        bound = f"held to {low:.1%} to {high:.1%}"
    else:
        passed = utilization <= high
        bound = f"at most {high:.1%} before the tree and repairs"
    report.check("utilization", passed,
                 f"{utilization:.1%} of the {(core[2] - core[0]):.0f} um core ({cell_area / 1e6:.3f} mm2 cells "
                 f"with {spare_area / 1e6:.4f} mm2 of spares, "
                 f"{macro_area / 1e6:.3f} mm2 macros, {len(fillers)} fillers not counted), {bound}")

    # Macro orientation, core and grid
    faults = []
    for block in blocks:
        box = box_of(block, macros)
        if block["orient"] not in ("N", "FS"):
            faults.append(f"{block['name']} in {block['orient']}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{block['name']} outside the core")
        if round(block["x"] * 1000) % 5 or round(block["y"] * 1000) % 5:
            faults.append(f"{block['name']} off the manufacturing grid")
        if block["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{block['name']} not fixed")
    report.check("macro_orientation", not faults, f"{len(blocks)} macros in R0 or MX, fixed, in the core"
                 + "".join(f"; {fault}" for fault in faults))

    # Macro keep-outs
    halo = float(settings["macro_halo"])
    clearance = float(settings["macro_pin_clearance"])
    faults = []
    boxes = [(block, box_of(block, macros)) for block in blocks]
    for index, (block, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if overlap(box, other_box):
                faults.append(f"{block['name']} overlaps {other['name']}")
    keep_outs = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, box in boxes]
    intruders = 0
    for cell in cells:
        width, height = macros[cell["master"]]["size"]
        cell_box = (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
        if any(overlap(cell_box, keep_out) for keep_out in keep_outs):
            intruders += 1
    if intruders:
        faults.append(f"{intruders} cells inside a halo of {halo} um")
    for block, box in boxes:
        pins = macros[block["master"]]["pin_y"]
        height = macros[block["master"]]["size"][1]
        if not pins:
            continue
        bottom = max(top for _, top in pins) < height / 2
        facing_down = bottom == (block["orient"] == "N")
        edge = box[1] if facing_down else box[3]
        for other, other_box in boxes:
            if other is block or other_box[2] <= box[0] or other_box[0] >= box[2]:
                continue
            gap = edge - other_box[3] if facing_down else other_box[1] - edge
            if 0 <= gap < clearance:
                faults.append(f"{block['name']} pin edge {gap:.1f} um from {other['name']}")
        if (edge - core[1] if facing_down else core[3] - edge) < clearance - 1e-6:
            faults.append(f"{block['name']} pin edge faces the core edge")
    report.check("macro_keep_out", not faults, f"halo {halo} um, pin edges {clearance} um clear"
                 + "".join(f"; {fault}" for fault in faults[:6]))

    # Frame bank rows and their side channels
    banks = [(block, box) for block, box in boxes if re.fullmatch(settings["bank_pattern"].replace("*", ".*"),
                                                                   block["name"])]
    faults = []
    rows = {}
    for block, box in banks:
        rows.setdefault(round(box[1], 3), []).append(box)
    if len(banks) != 8 or len(rows) != 2:
        faults.append(f"{len(banks)} banks in {len(rows)} rows, not 8 in 2")
    side_min = float(settings["bank_side_channel_min"])
    for row_y, row_boxes in sorted(rows.items()):
        row_boxes.sort()
        left = row_boxes[0][0] - core[0]
        right = core[2] - row_boxes[-1][2]
        gaps = [b[0] - a[2] for a, b in zip(row_boxes, row_boxes[1:])]
        if min(left, right) < side_min:
            faults.append(f"row at {row_y} leaves side channels of {left:.1f} and {right:.1f} um")
        if gaps and min(gaps) < float(settings["bank_gap"]) - 1e-3:
            faults.append(f"row at {row_y} has banks {min(gaps):.2f} um apart")
        print(f"check_floorplan: bank row at y {row_y} um, width {row_boxes[-1][2] - row_boxes[0][0]:.2f} um, "
              f"side channels {left:.1f} and {right:.1f} um")
    if len(rows) == 2:
        lower, upper = sorted(rows)
        channel = upper - (lower + (rows[lower][0][3] - rows[lower][0][1]))
        if abs(channel - float(settings["bank_channel"])) > 1.0:
            faults.append(f"channel between the rows is {channel:.1f} um")
    report.check("bank_rows", not faults, f"{len(banks)} banks, side channels at least {side_min} um"
                 + "".join(f"; {fault}" for fault in faults))

    # Pad sides and order
    # The pads stand pad_ring_offset inside the die edge, with room for the bond pads and the seal ring.
    inset = float(settings["pad_ring_offset"])
    die = [design["die"][0] + inset, design["die"][1] + inset, design["die"][2] - inset, design["die"][3] - inset]
    by_name = {c["name"]: c for c in components}
    faults = []
    for side in ("north", "south", "east", "west"):
        names = settings[f"pads_{side}"].split()
        places = []
        for name in names:
            pad = by_name.get(name)
            if pad is None:
                faults.append(f"{name} missing")
                continue
            box = box_of(pad, macros)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            found = {"north": box[3] >= die[3] - 1e-6, "south": box[1] <= die[1] + 1e-6,
                     "east": box[2] >= die[2] - 1e-6, "west": box[0] <= die[0] + 1e-6}
            if not found[side] or sum(found.values()) != 1:
                faults.append(f"{name} not on the {side} side")
            places.append(centre[0] if side in ("north", "south") else centre[1])
        if places != sorted(places):
            faults.append(f"{side} pads out of order")
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS", "IOVDD", "IOVSS"):
            continue
        port = re.sub(r"\[(\d+)\]$", r"_\1", name)
        pad = by_name.get(f"u_pad_{port}")
        if pad is None:
            faults.append(f"port {name} has no pad")
            continue
        box = box_of(pad, macros)
        if not (box[0] <= pin["x"] <= box[2] and box[1] <= pin["y"] <= box[3]):
            faults.append(f"port {name} is not on its pad")
    pad_count = sum(len(settings[f"pads_{side}"].split()) for side in ("north", "south", "east", "west"))
    report.check("pad_ring", not faults, f"{pad_count} pads on their sides in bus order"
                 + "".join(f"; {fault}" for fault in faults[:6]))

    # Routing layers
    layers = settings["signal_layers"]
    routed_above = sorted(layer for layer in design["wire_layers"] if layer.startswith("TopMetal"))
    report.check("routing_layers", layers == "Metal1-Metal5" and not routed_above,
                 f"signal layers {layers}, signal wires on {routed_above or 'no top metal'}")

    # Scan flop share
    # A used spare flop counts as any other flop, and the rest of the spare flops are counted apart.
    keep = settings["scan_keep_patterns"].split()
    spare_flops = [c for c in cells if re.match(r"sg13g2_s?df", c["master"]) and c["name"].startswith(settings["spare_prefix"])
                   and c["name"] not in used]
    flops = [c for c in cells if re.match(r"sg13g2_s?df", c["master"]) and c not in spare_flops]
    plain = [c for c in flops if not c["master"].startswith("sg13g2_sdf")]
    sync_prefixes = {re.sub(r"\.rst_sync_n(\$.*)?$", "", c["name"]) for c in flops
                     if re.search(r"\.rst_sync_n(\$.*)?$", c["name"])}
    stray = [c["name"] for c in plain
             if not any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), c["name"]) for p in keep)
             and not any(c["name"].startswith(prefix + ".") for prefix in sync_prefixes)]
    share = 1 - len(plain) / len(flops) if flops else 0
    report.check("scan_flops", flops and not stray,
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops ({share:.1%}), "
                 f"{len(plain) - len(stray)} in reset synchronizers, {len(stray)} others plain {stray[:3]}")
    used_flops = [c["name"] for c in flops if c["name"].startswith(settings["spare_prefix"])]
    print(f"check_floorplan: spare flops: {len(spare_flops)}, outside the chains"
          + (f", and {len(used_flops)} in use: {' '.join(used_flops)}" if used_flops else ""))

    # Scan chains against the scan flops
    if args.chains:
        chains = read_chains(args.chains)
        scan_flops = {c["name"] for c in flops if c["master"].startswith("sg13g2_sdf")}
        spare_names = {c["name"] for c in spare_flops}
        seen = collections.Counter(name for chain in chains.values() for kind, name in chain["entries"]
                                   if kind != "latch")
        faults = [f"chain {index} has {sum(kind != 'latch' for kind, _ in chain['entries'])} flops, "
                  f"its header {chain['length']}" for index, chain in sorted(chains.items())
                  if chain["length"] != sum(kind != "latch" for kind, _ in chain["entries"])]
        faults += [f"{name} in the chains but not a used spare" for name in sorted(seen) if name in spare_names]
        faults += [f"{name} in the chains but no scan flop of the DEF" for name in sorted(seen)
                   if name not in scan_flops and name not in spare_names]
        faults += [f"{name} in {seen[name]} places" for name in sorted(seen) if seen[name] > 1]
        faults += [f"{name} in no chain" for name in sorted(scan_flops - set(seen))]
        lengths = [chain["length"] for chain in chains.values()]
        if lengths and max(lengths) - min(lengths) > 2:
            faults.append(f"lengths {min(lengths)} to {max(lengths)}")
        report.check("scan_chains", chains and not faults,
                     f"{len(chains)} chains of {', '.join(str(length) for length in lengths)} flops, "
                     f"{len(used_flops)} used spare flops in them" + "".join(f"; {fault}" for fault in faults[:6]))

    # Spare cell groups
    spares = spare_report.analyse(args.def_path, args.settings, lefs, used)
    spare_report.print_report(spares, lambda line: print(line.replace("spare_report:", "check_floorplan:", 1)))
    short = [f"{name} {spares['per_region'][name]['groups']} of {tiles}" for name, tiles in spares["tiles"].items()
             if spares["per_region"][name]["groups"] != tiles]
    stray_groups = spares["per_region"]["none"]["groups"]
    report.check("spare_regions", spares["groups"] and not short and not stray_groups,
                 f"{len(spares['groups'])} groups, one a tile in every region"
                 + (f"; groups against tiles: {', '.join(short)}" if short else "")
                 + (f"; {stray_groups} groups outside the regions" if stray_groups else ""))
    faults = (spares["faults"] + spares["incomplete"] + spares["untied"] + spares["idle_used"]
              + [f"g{number} missing" for number in spares["gaps"]])
    report.check("spare_groups", spares["groups"] and not faults,
                 f"{len(spares['groups']) - len(spares['incomplete'])} of {len(spares['groups'])} groups complete, "
                 + (f"{len(spares['used'])} used as listed with {spares['used_pins']} inputs off their ties, "
                    if used else "")
                 + f"{len(spares['untied'])} {'other ' if used else ''}pins off their group's tie or foreign to it"
                 + (f", {len(spares['idle_used'])} inputs of used spares on it" if used else "")
                 + "".join(f"; {fault}" for fault in faults[:6]))
    bound = float(spares["settings"]["spare_distance_max"])
    steps, cell, region = max((steps, cell or "", name) for name, (steps, cell) in spares["worst"].items())
    worst = steps * spares["grid"]
    report.check("spare_distance", steps >= 0 and worst <= bound and not spares["unreached"],
                 f"worst {worst:.0f} um from {cell} in the {region} region, at most {bound:.0f} um on the "
                 f"{spares['grid']:g} um grid" + (f"; {spares['unreached']} cells unreached" if spares["unreached"] else ""))

    print(f"check_floorplan: {len(report.failed)} failed" + (f": {' '.join(report.failed)}" if report.failed else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
