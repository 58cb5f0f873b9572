# Supply current density
import argparse
import csv
import math
import os
import re
import shlex
import subprocess
import sys
import tempfile
from collections import defaultdict

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Dump the supply wiring, vias and pad and macro pins
DUMP_TCL = r"""
if {$::env(DENSITY_ODB) ne ""} {
  read_db $::env(DENSITY_ODB)
} else {
  foreach lef $::env(DENSITY_LEF) { read_lef $lef }
  read_def $::env(DENSITY_DEF)
}
set block [ord::get_db_block]
set out [open $::env(DENSITY_OUT) w]
puts $out "units\t[$block getDbUnitsPerMicron]"
foreach name $::env(DENSITY_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} { error "no net $name" }
  foreach sw [$net getSWires] { foreach box [$sw getWires] {
    set shape [$box getWireShapeType]
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      set cuts {}
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          lappend cuts [$layer getName]
        } else {
          puts $out [join [list wire $name [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] VIA] "\t"]
        }
      }
      puts $out [join [list via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [llength $cuts] [lindex $cuts 0]] "\t"]
    } else {
      puts $out [join [list wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shape] "\t"]
    }
  } }
  foreach port [$net getBTerms] { foreach pin [$port getBPins] { foreach box [$pin getBoxes] {
    puts $out [join [list wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] PIN] "\t"]
  } } }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set box [$inst getBBox]
  if {[string match CORE* $type]} {
    puts $out [join [list cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    continue
  }
  if {![string match PAD* $type] && ![string match BLOCK* $type] && ![string match COVER* $type]} continue
  puts $out [join [list instance [$inst getName] $type [$inst getOrient] {*}[$inst getOrigin] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $::env(DENSITY_NETS)} continue
    foreach mpin [[$iterm getMTerm] getMPins] { foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      puts $out [join [list pin [$inst getName] [$net getName] [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] "\t"]
    } }
  }
}
close $out
"""

# Orientation of a placed master, as the database applies it before the origin offset
BUCKET = 20000
VIA_REACH = 10.0

ORIENTATIONS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x),
}


class CheckError(Exception):
    pass


class BoxIndex:
    """Boxes in buckets of a coarse grid, for lookups by point."""

    def __init__(self, step):
        self.step = step
        self.buckets = defaultdict(list)

    def add(self, box, value):
        for i in range(box[0] // self.step, box[2] // self.step + 1):
            for j in range(box[1] // self.step, box[3] // self.step + 1):
                self.buckets[(i, j)].append((box, value))

    def near(self, point):
        """Boxes in the point's bucket and the eight around it."""
        i, j = point[0] // self.step, point[1] // self.step
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                yield from self.buckets.get((i + di, j + dj), ())

    def at(self, point):
        for box, value in self.buckets.get((point[0] // self.step, point[1] // self.step), ()):
            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                yield box, value


def parse_args():
    parser = argparse.ArgumentParser(
        description="Supply current density from the sign-off IR run's NET.current.csv against the technology "
        "LEF's DCCURRENTDENSITY AVERAGE, worst point per rail, layer, via level and pad connection; exit 1 on a "
        "miss, 2 when the check cannot run")
    parser.add_argument("--ir-dir", default="build/signoff/pamir_clu/ir", help="folder with NET.current.csv")
    parser.add_argument("--nets", default="VDD,VSS", help="comma-separated supply nets")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", help="routed DEF that the IR run read")
    layout.add_argument("--odb", help="routed database")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first (with --def)")
    parser.add_argument("--tech-lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--bottom-layer", default="Metal1", help="lowest supply layer that must be judged")
    parser.add_argument("--top-layer", default="TopMetal2", help="highest supply layer that must be judged")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the solver's currents")
    parser.add_argument("--fraction", type=float, default=0.7, help="share of DCCURRENTDENSITY allowed")
    parser.add_argument("--timer", default=os.environ.get("DENSITY_TIMER", "openroad"),
                        help="command that runs an OpenROAD Tcl script (default openroad, or $DENSITY_TIMER)")
    parser.add_argument("--work", default="build/h_checks/density", help="folder for the layout dump")
    return parser.parse_args()


def read_tech(path, bottom, top):
    """The layers from bottom to top in the technology LEF's order, each with its type and DCCURRENTDENSITY."""
    if not os.path.isfile(path):
        raise CheckError(f"no technology LEF at {path}")
    stack = []
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        value = None
        if density:
            try:
                value = float(density.group(1))
            except ValueError:
                raise CheckError(f"{path}: {name} has a DCCURRENTDENSITY table, which this check does not read")
        stack.append((name, kind.group(1), value))
    names = [name for name, _, _ in stack]
    for layer in (bottom, top):
        if layer not in names:
            raise CheckError(f"{path}: no layer {layer}")
    stack = stack[names.index(bottom):names.index(top) + 1]

    # Require a limit on every layer and via level
    for name, _, value in stack:
        if value is None:
            raise CheckError(f"{path}: {name} has no DCCURRENTDENSITY AVERAGE")
    return stack


def dump_layout(args, nets):
    os.makedirs(args.work, exist_ok=True)
    dump = os.path.join(args.work, "supply_layout.tsv")
    if os.path.exists(dump):
        os.remove(dump)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=args.work, delete=False) as script:
        script.write(DUMP_TCL)
    env = dict(os.environ, DENSITY_ODB=os.path.abspath(args.odb) if args.odb else "",
               DENSITY_DEF=os.path.abspath(args.def_file) if args.def_file else "",
               DENSITY_LEF=" ".join(os.path.abspath(path) for path in args.lef),
               DENSITY_NETS=" ".join(nets), DENSITY_OUT=os.path.abspath(dump))
    log = os.path.join(args.work, "supply_layout.log")
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(args.timer) + ["-no_init", "-no_splash", "-exit", script.name],
                                env=env, stdout=stream, stderr=subprocess.STDOUT)
    os.remove(script.name)
    if result.returncode != 0 or not os.path.exists(dump):
        raise CheckError(f"the layout dump failed (exit {result.returncode}), see {log}")
    return dump


class Layout:
    def __init__(self, path):
        self.units = None
        self.wires = defaultdict(lambda: BoxIndex(BUCKET))
        self.vias = defaultdict(lambda: BoxIndex(BUCKET))
        self.cells = BoxIndex(BUCKET)
        self.pads = BoxIndex(BUCKET)
        self.rings = defaultdict(list)
        self.stripes = []
        self.stubs = defaultdict(lambda: BoxIndex(BUCKET))
        self.padded_nets = set()
        instances = {}
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[0] == "units":
                        self.units = float(fields[1])
                    elif fields[0] == "wire":
                        net, layer, *box = fields[1:7]
                        box = tuple(int(value) for value in box)
                        self.wires[(net, layer)].add(box, None)
                        if fields[7] == "RING":
                            self.rings[net].append(box)
                        elif fields[7] not in ("PIN", "VIA"):
                            self.stripes.append((net, layer, box))
                    elif fields[0] == "via":
                        net, bottom, top, *box = fields[1:8]
                        cuts, cut_layer = int(fields[8]), fields[9]
                        self.vias[(net, bottom, top)].add(tuple(int(value) for value in box), (cuts, cut_layer))
                    elif fields[0] == "cell":
                        self.cells.add(tuple(int(value) for value in fields[1:5]), None)
                    elif fields[0] == "instance":
                        name, kind, orient, x, y, *box = fields[1:10]
                        instances[name] = (orient, int(x), int(y), kind)
                        # Bond pads are covers that join their pad's supply pin on its outer edge
                        if kind.startswith("PAD") or kind.startswith("COVER"):
                            self.pads.add(tuple(int(value) for value in box), None)
                    elif fields[0] == "pin":
                        name, net, layer, *box = fields[1:8]
                        self.wires[(net, layer)].add(place(instances[name], [int(value) for value in box]), None)
                        if instances[name][3].startswith("PAD"):
                            self.padded_nets.add(net)
                    else:
                        raise CheckError(f"{path}:{number}: unknown record {fields[0]}")
                except (IndexError, ValueError, KeyError) as error:
                    raise CheckError(f"{path}:{number}: unreadable row ({error})")
        if not self.units:
            raise CheckError(f"{path}: no database units")

        # Find the pad joins, the supply wiring that reaches out of the outermost core ring
        # Stripes of an inner ring's rail can reach across the outer ring, so the joins begin outside all rings.
        boxes = [box for net_boxes in self.rings.values() for box in net_boxes]
        if boxes:
            ring = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes))
            for net, layer, box in self.stripes:
                if box[0] < ring[0] or box[1] < ring[1] or box[2] > ring[2] or box[3] > ring[3]:
                    self.stubs[(net, layer)].add(box, None)

    def point(self, x, y):
        return round(float(x) * self.units), round(float(y) * self.units)

    def width(self, net, layer, first, second):
        """Narrowest point of the segment, each point taken at the widest wire that holds it, or None."""
        if (net, layer) not in self.wires:
            return None
        index = self.wires[(net, layer)]
        dx, dy = second[0] - first[0], second[1] - first[1]
        if dx == 0 and dy == 0:
            held = [min(box[2] - box[0], box[3] - box[1]) for box, _ in index.at(first)]
            return max(held) / self.units if held else None

        # Clip the segment to each wire, with the width across the segment's main direction
        # A rail can pass through several abutting shapes, such as pad fillers and a corner cell, and the
        # solver joins nodes of a wide shape by slanted resistors.
        spans = []
        for box in self.boxes_along(index, first, second):
            low, high = 0.0, 1.0
            for origin, delta, box_low, box_high in ((first[0], dx, box[0], box[2]), (first[1], dy, box[1], box[3])):
                if delta == 0:
                    if not box_low <= origin <= box_high:
                        low, high = 1.0, 0.0
                    continue
                t0, t1 = sorted(((box_low - origin) / delta, (box_high - origin) / delta))
                low, high = max(low, t0), min(high, t1)
            if low <= high:
                across = box[3] - box[1] if abs(dx) >= abs(dy) else box[2] - box[0]
                spans.append((low, high, across))

        # Walk the spans and keep the narrowest
        cuts = sorted({0.0, 1.0} | {edge for low, high, _ in spans for edge in (low, high) if 0.0 < edge < 1.0})
        narrowest = None
        for low, high in zip(cuts, cuts[1:]):
            middle = (low + high) / 2
            held = [across for span_low, span_high, across in spans if span_low <= middle <= span_high]
            if not held:
                return None
            narrowest = max(held) if narrowest is None else min(narrowest, max(held))
        return None if narrowest is None else narrowest / self.units

    @staticmethod
    def boxes_along(index, first, second):
        """Every box in the buckets that the segment's bounding box touches, once."""
        seen = set()
        step = index.step
        for i in range(min(first[0], second[0]) // step, max(first[0], second[0]) // step + 1):
            for j in range(min(first[1], second[1]) // step, max(first[1], second[1]) // step + 1):
                for box, _ in index.buckets.get((i, j), ()):
                    if box not in seen:
                        seen.add(box)
                        yield box

    def via(self, net, layer0, layer1, first, second):
        """The via of the net between the two layers nearest to both nodes, or None."""
        best = None
        for bottom, top in ((layer0, layer1), (layer1, layer0)):
            if (net, bottom, top) not in self.vias:
                continue
            for box, (cuts, cut_layer) in self.vias[(net, bottom, top)].near(first):
                distances = [distance(point, box) for point in (first, second)]
                if max(distances) <= VIA_REACH * self.units and (best is None or sum(distances) < best[0]):
                    best = (sum(distances), (net, bottom, top, box), cuts, cut_layer)
        return None if best is None else best[1:]

    def on_pad(self, points):
        return any(any(True for _ in self.pads.at(point)) for point in points)

    def on_join(self, net, layer, points):
        """A point on a stripe of the net that joins the core ring to a pad."""
        index = self.stubs.get((net, layer))
        return index is not None and any(any(True for _ in index.at(point)) for point in points)

    def via_on_join(self, net, bottom, top, box):
        centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        for layer in (bottom, top):
            index = self.stubs.get((net, layer))
            if index is None:
                continue
            for stub, _ in index.near(centre):
                if stub[0] <= box[2] and box[0] <= stub[2] and stub[1] <= box[3] and box[1] <= stub[3]:
                    return True
        return False

    def in_cells(self, points):
        return all(any(True for _ in self.cells.at(point)) for point in points)


def distance(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def place(instance, box):
    orient, x, y, _ = instance
    turn = ORIENTATIONS.get(orient)
    if turn is None:
        raise CheckError(f"unknown orientation {orient}")
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs, ys = [corner[0] + x for corner in corners], [corner[1] + y for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


PAD_SECTION = "pad joins"


def note(worst, limits, key, point):
    """Keep the point of each rail and section that uses most of its layer's limit."""
    if point["layer"] not in limits:
        raise CheckError(f"{point['layer']} at {point['where']} is not a judged layer")
    point["share"] = point["density"] / limits[point["layer"]]
    if key not in worst or point["share"] > worst[key]["share"]:
        worst[key] = point


def read_csv(path, header):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        found = next(reader, None)
        if found != header:
            raise CheckError(f"{path}: unknown header {found}, expected {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: {len(row)} columns")
            yield number, row


def judge(args, layout, limits, net, worst):
    """Densities of every segment and via of one rail, at the chosen scale."""
    pins = set()
    for _, row in read_csv(os.path.join(args.ir_dir, f"{net}.voltage.csv"), VOLTAGE_HEADER):
        pins.add((row[2], *layout.point(row[3], row[4])))
    path = os.path.join(args.ir_dir, f"{net}.current.csv")
    print(f"current_density: reading {path}", flush=True)
    rows = cell_pins = 0
    via_current = defaultdict(float)
    via_info = {}
    for number, row in read_csv(path, CURRENT_HEADER):
        rows += 1
        layer0, layer1 = row[0], row[3]
        first, second = layout.point(row[1], row[2]), layout.point(row[4], row[5])
        try:
            amperes = abs(float(row[6])) * args.scale
        except ValueError:
            raise CheckError(f"{path}:{number}: current '{row[6]}' is not a number")
        where = f"({row[1]}, {row[2]})-({row[4]}, {row[5]})"
        if layer0 != layer1:
            # Sum the rows of each via before dividing by its cuts
            # The solver splits a via array into several resistors, one for each node that it covers, and joins
            # a via to the nearest node of each layer, which can lie outside the via.
            found = layout.via(net, layer0, layer1, first, second)
            if found is None:
                raise CheckError(f"{path}:{number}: no via of {net} from {layer0} to {layer1} at {where}")
            key, cuts, cut_layer = found
            via_current[key] += amperes
            via_info[key] = (cuts, cut_layer)
            continue
        width = layout.width(net, layer0, first, second)
        if width is None and ((layer0, *first) in pins or (layer1, *second) in pins
                              or (not layout.on_pad([first, second]) and layout.in_cells([first, second]))):
            # Rows off the supply wiring and inside standard cells run through the cells' own pins.
            cell_pins += 1
            continue
        if width is None:
            raise CheckError(f"{path}:{number}: no {net} wire on {layer0} holds {where}")
        point = {"layer": layer0, "amperes": amperes, "density": 1e3 * amperes / width, "unit": "mA/um",
                 "where": where}
        note(worst, limits, (net, layer0), point)
        if layout.on_join(net, layer0, [first, second]):
            note(worst, limits, (net, PAD_SECTION), point)
    if rows == 0:
        raise CheckError(f"{path} holds no rows")

    # Judge each via array on its cuts
    for key, amperes in via_current.items():
        cuts, cut_layer = via_info[key]
        box = key[3]
        where = f"({(box[0] + box[2]) / 2 / layout.units:.4f}, {(box[1] + box[3]) / 2 / layout.units:.4f}), {cuts} cuts"
        point = {"layer": cut_layer, "amperes": amperes, "density": 1e3 * amperes / cuts, "unit": "mA/cut",
                 "where": where}
        note(worst, limits, (net, cut_layer), point)
        if layout.via_on_join(*key):
            note(worst, limits, (net, PAD_SECTION), point)
    print(f"current_density: {net}: {rows} rows, {len(via_current)} vias, {cell_pins} cell pin connections not judged",
          flush=True)


def main():
    args = parse_args()
    nets = [net for net in args.nets.split(",") if net]
    try:
        if not nets:
            raise CheckError("no supply net named")
        inputs = [os.path.join(args.ir_dir, f"{net}.{kind}.csv") for net in nets for kind in ("current", "voltage")]
        for path in [args.def_file or args.odb] + args.lef + inputs:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        stack = read_tech(args.tech_lef, args.bottom_layer, args.top_layer)
        limits = {name: value for name, _, value in stack}
        print(f"current_density: limits of {len(stack)} layers and via levels from {args.tech_lef}", flush=True)
        print("current_density: dumping the supply layout", flush=True)
        layout = Layout(dump_layout(args, nets))
        worst = {}
        for net in nets:
            judge(args, layout, limits, net, worst)

        # Require a judged point in every section
        # The pad joins are a section only of a rail that has pad pins, so a block without pads passes.
        missing = []
        for net in nets:
            sections = [name for name, _, _ in stack]
            if net in layout.padded_nets:
                sections.append(PAD_SECTION)
            missing += [f"{net} {section}" for section in sections if (net, section) not in worst]
        if missing:
            raise CheckError(f"no judged point on {', '.join(missing)}")
    except CheckError as error:
        print(f"current_density: ERROR: {error}")
        return 2

    # Print the worst point of each rail and section
    misses = 0
    print(f"current_density: currents x {args.scale}, allowed {args.fraction:.0%} of DCCURRENTDENSITY AVERAGE")
    print(f"{'rail':5} {'section':10} {'layer':10} {'current':>10} {'density':>9} {'allowed':>8} {'unit':7} "
          f"{'use':>7}  {'verdict':7}  at (um)")
    headroom = {}
    for net in nets:
        sections = [name for name, _, _ in stack] + ([PAD_SECTION] if (net, PAD_SECTION) in worst else [])
        for section in sections:
            point = worst[(net, section)]
            allowed = args.fraction * limits[point["layer"]]
            use = point["density"] / allowed
            verdict = "ok" if use < 1.0 else "MISS"
            misses += verdict != "ok"
            if point["density"] > 0 and (net not in headroom or args.scale / use < headroom[net][0]):
                headroom[net] = (args.scale / use, section, point["where"])
            print(f"{net:5} {section:10} {point['layer']:10} {1e3 * point['amperes']:7.3f} mA {point['density']:9.4f} "
                  f"{allowed:8.3f} {point['unit']:7} {use:7.1%}  {verdict:7}  {point['where']}")

    # Print the headroom of each rail
    for net in nets:
        if net in headroom:
            scale, section, where = headroom[net]
            print(f"current_density: {net} stays under {args.fraction:.0%} up to {scale:.3f}x the IR run's power "
                  f"({section} at {where})")
        else:
            print(f"current_density: {net} carries no current")
    print(f"current_density: {misses} misses")
    print(f"current_density: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
