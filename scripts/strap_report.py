# TopMetal2 straps and pad joins
import argparse
import re
import sys
from collections import defaultdict

RAILS = ("VDD", "VSS")
STRAP_LAYER = "TopMetal2"
RING_LAYERS = ("TopMetal1", "TopMetal2")


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Count the TopMetal2 straps of each rail that reach the core ring on each side, and list the "
        "pad joins by pad; with --check, exit 1 when a strap misses the ring on a side or a join lies at a pad "
        "that does not feed its rail, and 2 when the DEF cannot be judged")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the special nets")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the pads and bond pads (repeatable)")
    parser.add_argument("--sides", default="east,west",
                        help="sides on which every strap must reach the ring (default east,west)")
    parser.add_argument("--check", action="store_true", help="fail on a missed ring or a join at another pad")
    parser.add_argument("--label", default="", help="name printed in the summary line")
    return parser.parse_args()


class Rect:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def touches(self, other):
        return self.x0 <= other.x1 and other.x0 <= self.x1 and self.y0 <= other.y1 and other.y0 <= self.y1

    def contains_point(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1

    def inside(self, other):
        return other.x0 <= self.x0 and self.x1 <= other.x1 and other.y0 <= self.y0 and self.y1 <= other.y1

    def horizontal(self):
        return self.x1 - self.x0 >= self.y1 - self.y0

    def union(self, other):
        return Rect(min(self.x0, other.x0), min(self.y0, other.y0), max(self.x1, other.x1), max(self.y1, other.y1))


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path, encoding="utf-8", errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": ""}
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["CLASS"] and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def statements(lines):
    """Join the lines of a DEF section into its '- NAME ... ;' statements."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    units = None
    sections = defaultdict(list)
    section = None
    with open(path, encoding="utf-8", errors="replace") as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "VIAS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            sections[section].append(line)
    if units is None:
        raise CheckError(f"no UNITS in {path}")
    for name in ("COMPONENTS", "SPECIALNETS"):
        if not sections[name]:
            raise CheckError(f"no {name} in {path}")
    return units, sections


def parse_vias(lines):
    vias = {}
    for text in statements(lines):
        words = text.split()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            vias[words[1]] = (words[at + 1], words[at + 3])
        elif "RECT" in words:
            vias[words[1]] = tuple(sorted({words[at + 2] for at, word in enumerate(words) if word == "RECT"}))
    return vias


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def parse_pads(lines, macros, units):
    pads = {}
    for line in lines:
        match = COMPONENT.match(line)
        if not match or match.group(2) not in macros:
            continue
        name, master, x, y, orient = match.groups()
        macro = macros[master]
        if not (macro["class"].startswith("PAD") or macro["class"].startswith("COVER")):
            continue
        if macro["size"] is None:
            raise CheckError(f"no SIZE for {master} in the LEF")
        width, height = (round(value * units) for value in macro["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        pads[name] = {"master": master, "class": macro["class"],
                      "box": Rect(int(x), int(y), int(x) + width, int(y) + height)}
    return pads


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse_routing(body):
    """Wires and vias of one special net, from its ROUTED part."""
    wires, vias = [], []
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    segments, current = [], None
    for token in tokens:
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            if current is not None:
                segments.append(current)
            current = []
        elif current is not None:
            current.append(token)
    if current is not None:
        segments.append(current)
    for words in segments:
        if len(words) < 2:
            continue
        layer, width = words[0], int(words[1])
        shape = ""
        at = 2
        points = []
        via = None
        while at < len(words):
            word = words[at]
            if word == "+":
                if at + 1 >= len(words):
                    break
                key = words[at + 1]
                if key == "SHAPE":
                    shape = words[at + 2]
                    at += 3
                elif key in ("STYLE", "MASK"):
                    at += 3
                elif key in ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE",
                             "FIXEDBUMP"):
                    break
                else:
                    raise CheckError(f"unread routing keyword '+ {key}'")
            elif word == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                x = values[0] if values[0] != "*" else points[-1][0]
                y = values[1] if values[1] != "*" else points[-1][1]
                points.append((int(x), int(y)))
                at = close + 1
            elif word == ";":
                break
            else:
                via = word
                at += 1
        if via is not None:
            if not points:
                raise CheckError(f"via {via} without a place")
            vias.append({"layer": layer, "via": via, "x": points[-1][0], "y": points[-1][1]})
            points = points[:-1]
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                rect = Rect(x0, y0 - half, x1, y0 + half)
            elif x0 == x1:
                rect = Rect(x0 - half, y0, x0 + half, y1)
            else:
                raise CheckError(f"slanted wire on {layer}")
            wires.append({"layer": layer, "width": width, "shape": shape, "rect": rect})
    return wires, vias


def parse_nets(lines):
    nets = {}
    for text in statements(lines):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        head, _, routing = text.partition("+ ROUTED")
        if not routing:
            head, _, routing = text.partition("+ FIXED")
        connections = [(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wires, vias = parse_routing("ROUTED " + routing) if routing else ([], [])
        nets[name] = {"connections": connections, "wires": wires, "vias": vias}
    return nets


def ring_sides(wires):
    rings = [wire["rect"] for wire in wires if wire["shape"] == "RING" and wire["layer"] in RING_LAYERS]
    if not rings:
        return None, {}
    box = rings[0]
    for rect in rings[1:]:
        box = box.union(rect)
    sides = {}
    for rect in rings:
        if rect.horizontal():
            side = "south" if rect.y0 == box.y0 else "north" if rect.y1 == box.y1 else None
        else:
            side = "west" if rect.x0 == box.x0 else "east" if rect.x1 == box.x1 else None
        if side:
            sides[side] = rect
    return box, sides


def side_of(rect, box):
    distances = {"west": rect.x0 - box.x0, "east": box.x1 - rect.x1, "south": rect.y0 - box.y0,
                 "north": box.y1 - rect.y1}
    return min(distances, key=distances.get)


def main():
    args = parse_args()
    sides_required = [side for side in args.sides.split(",") if side]
    macros = read_lef(args.lef)
    if not macros:
        raise CheckError("no macros read from the LEF files")
    print(f"strap_report: reading {args.def_path}", flush=True)
    units, sections = read_def(args.def_path)
    pads = parse_pads(sections["COMPONENTS"], macros, units)
    vias = parse_vias(sections["VIAS"])
    nets = parse_nets(sections["SPECIALNETS"])
    missing = [rail for rail in RAILS if rail not in nets]
    if missing:
        raise CheckError(f"no special net {', '.join(missing)}")
    um = float(units)

    # Find the pads that feed each rail
    # A rail is fed by the pads whose bond pads it connects, and a pad joined to a rail is judged against that.
    bond_pads = {name: pad for name, pad in pads.items() if pad["class"].startswith("COVER")}
    io_pads = {name: pad for name, pad in pads.items() if pad["class"].startswith("PAD")}
    feeds = {}
    for rail in RAILS:
        for inst, _ in nets[rail]["connections"]:
            if inst not in bond_pads:
                continue
            under = [name for name, pad in io_pads.items()
                     if not pad["class"].startswith("PAD SPACER") and pad["box"].touches(bond_pads[inst]["box"])]
            if len(under) != 1:
                raise CheckError(f"bond pad {inst} of {rail} lies on {len(under)} pads")
            feeds[under[0]] = rail
    if not all(rail in feeds.values() for rail in RAILS):
        raise CheckError("a rail has no supply pad")

    # Find the rings, straps and joins
    outer = None
    rings = {}
    for rail in RAILS:
        box, sides = ring_sides(nets[rail]["wires"])
        if box is None:
            raise CheckError(f"{rail} has no core ring")
        rings[rail] = sides
        outer = box if outer is None else outer.union(box)
    straps = {rail: [] for rail in RAILS}
    joins = defaultdict(list)
    for rail in RAILS:
        for wire in nets[rail]["wires"]:
            if wire["shape"] != "STRIPE":
                continue
            if wire["rect"].inside(outer):
                if wire["layer"] == STRAP_LAYER:
                    straps[rail].append(wire)
                continue
            touched = [name for name, pad in io_pads.items() if pad["box"].touches(wire["rect"])]
            spacer = [name for name in touched if not io_pads[name]["class"].startswith("PAD SPACER")]
            owner = (spacer or touched or ["(no pad)"])[0]
            joins[owner].append((rail, wire))

    # Count the straps that reach the ring
    failures = []
    print()
    print(f"{'rail':5} {'side':6} {'straps':>7} {'reach ring':>11} {'short':>6}  shortest end")
    totals = {}
    for rail in RAILS:
        tm_vias = [via for via in nets[rail]["vias"] if set(vias.get(via["via"], ())) >= set(RING_LAYERS)]
        for side in ("west", "east", "south", "north"):
            along = side in ("west", "east")
            judged = [wire for wire in straps[rail] if wire["rect"].horizontal() == along]
            if not judged:
                continue
            ring = rings[rail].get(side)
            if ring is None:
                raise CheckError(f"{rail} ring has no {side} side")
            reached = 0
            gaps = []
            for wire in judged:
                rect = wire["rect"]
                end = {"west": rect.x0, "east": rect.x1, "south": rect.y0, "north": rect.y1}[side]
                far = {"west": ring.x1, "east": ring.x0, "south": ring.y1, "north": ring.y0}[side]
                gap = (end - far) if side in ("west", "south") else (far - end)
                if gap <= 0:
                    overlap = Rect(max(rect.x0, ring.x0), max(rect.y0, ring.y0), min(rect.x1, ring.x1),
                                   min(rect.y1, ring.y1))
                    if any(overlap.contains_point(via["x"], via["y"]) for via in tm_vias):
                        reached += 1
                        continue
                    gap = 0
                gaps.append((gap, rect))
                if args.check and side in sides_required:
                    centre = (rect.y0 + rect.y1) / 2 if along else (rect.x0 + rect.x1) / 2
                    failures.append(f"{rail} strap at {'y' if along else 'x'} {centre / um:.2f} um misses the "
                                    f"{side} ring by {gap / um:.2f} um")
            worst = max(gaps, key=lambda item: item[0])[0] / um if gaps else 0.0
            print(f"{rail:5} {side:6} {len(judged):7d} {reached:11d} {len(judged) - reached:6d}  "
                  + (f"{worst:.2f} um short" if gaps else "-"))
            totals[(rail, side)] = (len(judged), reached)
    if not any(straps.values()):
        raise CheckError(f"no {STRAP_LAYER} straps inside the core ring")

    # List the joins by pad
    print()
    print(f"{'pad':24} {'master':20} {'side':6} {'feeds':6} joins")
    supply_joined = set()
    for name in sorted(joins, key=lambda name: (side_of(io_pads[name]["box"], outer) if name in io_pads else "",
                                                 io_pads[name]["box"].x0 + io_pads[name]["box"].y0
                                                 if name in io_pads else 0)):
        pad = io_pads.get(name)
        listed = defaultdict(int)
        for rail, wire in joins[name]:
            listed[(rail, wire["layer"], wire["width"])] += 1
        text = ", ".join(f"{rail} {layer} {count} x {width / um:g} um"
                         for (rail, layer, width), count in sorted(listed.items()))
        side = side_of(pad["box"], outer) if pad else "-"
        print(f"{name:24} {pad['master'] if pad else '-':20} {side:6} {feeds.get(name, '-'):6} {text}")
        for rail, wire in joins[name]:
            if feeds.get(name) == rail:
                supply_joined.add((name, rail))
            elif args.check:
                rect = wire["rect"]
                failures.append(f"{rail} join at ({rect.x0 / um:.2f}, {rect.y0 / um:.2f}) lies at {name}, "
                                f"which does not feed {rail}")
    for name, rail in sorted(feeds.items()):
        if (name, rail) not in supply_joined:
            print(f"{name:24} {io_pads[name]['master']:20} {side_of(io_pads[name]['box'], outer):6} {rail:6} "
                  f"no join to {rail}")
            if args.check:
                failures.append(f"supply pad {name} has no join to {rail}")
    join_count = sum(len(items) for items in joins.values())
    print()
    label = f"{args.label}: " if args.label else ""
    summary = ", ".join(f"{rail} {side} {reached}/{count}" for (rail, side), (count, reached) in totals.items())
    print(f"strap_report: {label}straps reaching the ring {summary}; {join_count} joins at {len(joins)} pads, "
          f"{len(feeds)} supply pads")
    if not args.check:
        return 0
    for failure in failures:
        print(f"strap_report: {failure}")
    if failures:
        print(f"strap_report: FAIL, {len(failures)} faults")
        return 1
    print("strap_report: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"strap_report: ERROR: {error}")
        sys.exit(2)
