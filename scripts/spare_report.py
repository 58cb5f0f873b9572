#!/usr/bin/env python3
"""Spare groups and their reach in a DEF"""

import argparse
import collections
import glob
import os
import re
import subprocess
import sys

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {core_x0 core_y0 core_x1 core_y1 bank_pattern bank_master macro_halo site_width row_height spare_prefix
              spare_tie_master spare_tile_min_free spare_sample_step spare_grid_step spare_distance_max} {
  puts "$name\t[set $name]"
}
foreach entry $spare_cells {
  puts "cell\t$entry"
}
foreach {region size} $spare_tile_sizes {
  puts "tile\t$region $size"
}
"""

REGIONS = ("north", "channel", "south", "west", "east")


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, capture_output=True, text=True,
                            check=False)
    if result.returncode != 0:
        sys.exit(f"spare_report: cannot read {path}: {result.stderr.strip()}")
    settings = {"cell": [], "tile": {}}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name == "cell":
            kind, master, count = value.split()
            settings["cell"].append((kind, master, int(count)))
        elif name == "tile":
            region, size = value.split()
            settings["tile"][region] = float(size)
        else:
            settings[name] = value
    return settings


def kit_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"), os.path.join(kit, "sg13g2_io/lef/sg13g2_io.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram/lef/*.lef")))
    lefs.append(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"))
    return lefs


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "subclass": "", "inputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
                masters[name]["subclass"] = words[2] if len(words) > 2 else ""
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                masters[name]["inputs"].add(pin)
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[name]["inputs"].discard(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    """Components and, for the instances that start with a prefix, the net of each pin"""
    units = 1000
    components = []
    connections = []
    section = None
    net = None
    net_open = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
    for line in open(path, encoding="utf-8", errors="replace"):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component.match(line)
            if match:
                name, master, status, x, y, orient = match.groups()
                components.append({"name": name.replace("\\", ""), "master": master, "status": status or "UNPLACED",
                                   "x": int(x or 0) / units, "y": int(y or 0) / units, "orient": orient or "N"})
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                net_open = True
                stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
            if net_open:
                head = stripped.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    connections.append((inst.replace("\\", ""), pin, net))
                if "+" in stripped or stripped.endswith(";"):
                    net_open = False
    return {"units": units, "components": components, "connections": connections}


def read_used(path):
    """Names of the spares taken into use, from the first column of a list"""
    if not path:
        return []
    if not os.path.isfile(path):
        sys.exit(f"spare_report: missing {path}")
    names = []
    for line in open(path, encoding="utf-8"):
        words = line.split("#", 1)[0].split()
        if words:
            names.append(words[0])
    return names


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def regions_of(design, masters, settings):
    """Regions round the bank rows and the macro keep-outs, in DEF units"""
    units = design["units"]
    halo = round(float(settings["macro_halo"]) * units)
    core = [round(float(settings[name]) * units) for name in ("core_x0", "core_y0", "core_x1", "core_y1")]
    bank_name = re.compile(settings["bank_pattern"].replace(".", r"\.").replace("*", ".*"))
    bank_master = re.compile(settings["bank_master"].replace("*", ".*"))
    keep_outs = []
    rows = collections.defaultdict(list)
    for component in design["components"]:
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        box = [round(value * units) for value in box_of(component, masters)]
        keep_outs.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
        if bank_name.fullmatch(component["name"]) and bank_master.fullmatch(component["master"]):
            rows[box[1]].append(box)
    if len(rows) != 2 or sum(len(boxes) for boxes in rows.values()) != 8:
        sys.exit(f"spare_report: {sum(len(b) for b in rows.values())} banks in {len(rows)} rows, not 8 in 2")
    bounds = []
    for y in sorted(rows):
        boxes = rows[y]
        bounds.append((min(b[0] for b in boxes) - halo, y - halo, max(b[2] for b in boxes) + halo,
                       max(b[3] for b in boxes) + halo))
    lower, upper = bounds
    left, right = min(lower[0], upper[0]), max(lower[2], upper[2])
    regions = {
        "north": (core[0], upper[3], core[2], core[3]),
        "channel": (left, lower[3], right, upper[1]),
        "south": (core[0], core[1], core[2], lower[1]),
        "west": (core[0], lower[1], left, upper[3]),
        "east": (right, lower[1], core[2], upper[3]),
    }
    return core, regions, keep_outs


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def tile_counts(regions, keep_outs, settings, units):
    """Tiles of each region with at least the minimum free share, sampled as the placement samples them"""
    step = round(float(settings["spare_sample_step"]) * units)
    least = float(settings["spare_tile_min_free"])
    counts = {}
    for name, (x0, y0, x1, y1) in regions.items():
        size = settings["tile"][name] * units
        columns = max(1, round((x1 - x0) / size))
        lines = max(1, round((y1 - y0) / size))
        kept = 0
        for column in range(columns):
            for line in range(lines):
                tx0, tx1 = x0 + (x1 - x0) * column // columns, x0 + (x1 - x0) * (column + 1) // columns
                ty0, ty1 = y0 + (y1 - y0) * line // lines, y0 + (y1 - y0) * (line + 1) // lines
                total = free = 0
                for x in range(tx0 + step // 2, tx1, step):
                    for y in range(ty0 + step // 2, ty1, step):
                        total += 1
                        if not any(box[0] < x + 1 and x < box[2] and box[1] < y + 1 and y < box[3] for box in keep_outs):
                            free += 1
                if total and free / total >= least:
                    kept += 1
        counts[name] = kept
    return counts


def routed_distances(core, keep_outs, sources, step):
    """Distance on a grid of step from the nearest source to every grid point, with the keep-outs blocked"""
    columns = (core[2] - core[0]) // step + 1
    lines = (core[3] - core[1]) // step + 1
    blocked = bytearray(columns * lines)
    for box in keep_outs:
        for column in range(max(0, (box[0] - core[0]) // step), min(columns, (box[2] - core[0]) // step + 1)):
            x = core[0] + column * step + step // 2
            if not box[0] <= x < box[2]:
                continue
            for line in range(max(0, (box[1] - core[1]) // step), min(lines, (box[3] - core[1]) // step + 1)):
                y = core[1] + line * step + step // 2
                if box[1] <= y < box[3]:
                    blocked[line * columns + column] = 1
    distance = [-1] * (columns * lines)
    queue = collections.deque()
    for x, y in sources:
        index = nearest_open(core, step, columns, lines, blocked, x, y)
        if distance[index] < 0:
            distance[index] = 0
            queue.append(index)
    while queue:
        index = queue.popleft()
        column, line = index % columns, index // columns
        for next_column, next_line in ((column + 1, line), (column - 1, line), (column, line + 1), (column, line - 1)):
            if 0 <= next_column < columns and 0 <= next_line < lines:
                following = next_line * columns + next_column
                if distance[following] < 0 and not blocked[following]:
                    distance[following] = distance[index] + 1
                    queue.append(following)
    return distance, columns, lines, blocked


def nearest_open(core, step, columns, lines, blocked, x, y):
    column = min(columns - 1, max(0, (x - core[0]) // step))
    line = min(lines - 1, max(0, (y - core[1]) // step))
    for reach in range(0, max(columns, lines)):
        for next_column in range(column - reach, column + reach + 1):
            for next_line in range(line - reach, line + reach + 1):
                if 0 <= next_column < columns and 0 <= next_line < lines:
                    index = next_line * columns + next_column
                    if not blocked[index]:
                        return index
    return line * columns + column


def analyse(def_path, settings_path, lef_paths, used=()):
    settings = read_settings(settings_path)
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    units = design["units"]
    prefix = settings["spare_prefix"]
    faults = []
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    if unknown:
        sys.exit(f"spare_report: masters without LEF: {unknown}")
    core, regions, keep_outs = regions_of(design, masters, settings)

    def region_at(x, y):
        for name, box in regions.items():
            if inside(box, x, y):
                return name
        return "none"

    # Sort the spares into groups
    name_format = re.compile(re.escape(prefix) + r"g(\d+)_([a-z0-9]+)_(\d+)$")
    groups = collections.defaultdict(list)
    for component in design["components"]:
        if component["name"].startswith(prefix):
            match = name_format.match(component["name"])
            if not match:
                faults.append(f"{component['name']} is not named as a group member")
                continue
            groups[int(match.group(1))].append((match.group(2), component))

    # Check the members, masters and ties of each group
    # A used spare has every input off its group's tie, and every other spare has every input on it.
    expected = collections.Counter()
    for kind, master, count in settings["cell"]:
        expected[(kind, master)] += count
    expected[("tielo", settings["spare_tie_master"])] += 1
    net_of = {(inst, pin): net for inst, pin, net in design["connections"] if inst.startswith(prefix)}
    spare_names = {component["name"] for group in groups.values() for _, component in group}
    used = list(used)
    faults += [f"{name} is listed as used but is no spare" for name in used if name not in spare_names]
    used = set(used) & spare_names
    tie_nets = {}
    for (inst, _), net in net_of.items():
        match = name_format.match(inst)
        if match and match.group(2) == "tielo":
            tie_nets[net] = f"{prefix}g{match.group(1)}_"
    strangers = [f"{inst}/{pin} on {net}" for inst, pin, net in design["connections"]
                 if net in tie_nets and not inst.startswith(tie_nets[net])]
    incomplete = []
    untied = []
    idle_used = []
    used_pins = 0
    centres = {}
    for number, members in sorted(groups.items()):
        found = collections.Counter((kind, component["master"]) for kind, component in members)
        if found != expected:
            missing = expected - found
            extra = found - expected
            incomplete.append(f"g{number} has {len(members)} cells"
                              + (f", missing {sorted(k for k, _ in missing)}" if missing else "")
                              + (f", extra {sorted(k for k, _ in extra)}" if extra else ""))
        tie = f"{prefix}g{number}_tielo_0"
        tie_net = next((net for (inst, _), net in net_of.items() if inst == tie), None)
        for kind, component in members:
            for pin in sorted(masters[component["master"]]["inputs"]):
                net = net_of.get((component["name"], pin))
                if component["name"] in used:
                    if net is None or net == tie_net:
                        idle_used.append(f"{component['name']}/{pin} on {net or 'no net'}, listed as used")
                    else:
                        used_pins += 1
                elif tie_net is None or net != tie_net:
                    untied.append(f"{component['name']}/{pin} on {net or 'no net'}")
        boxes = [box_of(component, masters) for _, component in members]
        centres[number] = (round(sum(b[0] + b[2] for b in boxes) / 2 / len(boxes) * units),
                           round(sum(b[1] + b[3] for b in boxes) / 2 / len(boxes) * units))
    numbers = sorted(groups)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []

    # Count groups and spare cells per region
    per_region = {name: {"groups": 0, "cells": 0, "area": 0.0} for name in list(regions) + ["none"]}
    for number, members in groups.items():
        region = region_at(*centres[number])
        per_region[region]["groups"] += 1
        per_region[region]["cells"] += len(members)
        per_region[region]["area"] += sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                                          for _, c in members)
    tiles = tile_counts(regions, keep_outs, settings, units)

    # Measure the routed distance from each standard cell to its nearest group
    step = round(float(settings["spare_grid_step"]) * units)
    distance, columns, lines, blocked = routed_distances(core, keep_outs, centres.values(), step)
    worst = {name: (-1, None) for name in per_region}
    unreached = 0
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"] != "CORE" or master["subclass"] == "SPACER" or component["name"].startswith(prefix):
            continue
        box = box_of(component, masters)
        x = round((box[0] + box[2]) / 2 * units)
        y = round((box[1] + box[3]) / 2 * units)
        column = min(columns - 1, max(0, (x - core[0]) // step))
        line = min(lines - 1, max(0, (y - core[1]) // step))
        steps = distance[line * columns + column]
        if steps < 0:
            steps = distance[nearest_open(core, step, columns, lines, blocked, x, y)]
        if steps < 0:
            unreached += 1
            continue
        region = region_at(x, y)
        if steps > worst[region][0]:
            worst[region] = (steps, component["name"])
    return {"settings": settings, "groups": groups, "per_region": per_region, "tiles": tiles, "worst": worst,
            "grid": step / units, "incomplete": incomplete, "untied": untied + strangers, "gaps": gaps,
            "used": sorted(used), "used_pins": used_pins, "idle_used": idle_used,
            "faults": faults, "unreached": unreached, "area": sum(r["area"] for r in per_region.values())}


def print_report(result, log=print):
    grid = result["grid"]
    log(f"spare_report: {len(result['groups'])} groups, {sum(r['cells'] for r in result['per_region'].values())} "
        f"spare cells, {result['area']:.1f} um2")
    log(f"spare_report: distances are Manhattan routes on a {grid:g} um grid round the macro halos, from each "
        f"standard cell's centre to the nearest group's centre")
    log(f"spare_report: {'region':8s} {'tiles':>5s} {'groups':>6s} {'cells':>5s} {'area um2':>9s} "
        f"{'worst um':>8s}  cell")
    for name, counts in result["per_region"].items():
        steps, cell = result["worst"][name]
        if name == "none" and not counts["groups"] and cell is None:
            continue
        tiles = result["tiles"].get(name, "-")
        worst = f"{steps * grid:8.0f}" if steps >= 0 else f"{'-':>8s}"
        log(f"spare_report: {name:8s} {tiles!s:>5s} {counts['groups']:6d} {counts['cells']:5d} {counts['area']:9.1f} "
            f"{worst}  {cell or '-'}")
    steps, cell, region = max((steps, cell or "", name) for name, (steps, cell) in result["worst"].items())
    log(f"spare_report: worst distance {steps * grid:.0f} um, from {cell} in the {region} region")
    if result["used"]:
        log(f"spare_report: {len(result['used'])} spares in use, {result['used_pins']} of their inputs off the "
            f"tie: {' '.join(result['used'])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell views, the kit's by default")
    parser.add_argument("--spares-used", help="list of the spares taken into use")
    args = parser.parse_args()
    lefs = args.lef or kit_lefs()
    for path in [args.def_path, args.settings] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"spare_report: missing {path}")
    print(f"spare_report: reading {args.def_path}")
    result = analyse(args.def_path, args.settings, lefs, read_used(args.spares_used))
    if not result["groups"]:
        sys.exit("spare_report: no spare groups in the DEF")
    print_report(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
