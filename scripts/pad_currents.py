#!/usr/bin/env python3
"""Supply current per pad from sign-off's IR solve"""

import argparse
import csv
import re
import sys


def fail(message):
    print(f"pad_currents: ERROR: {message}")
    sys.exit(2)


def read_sources(path):
    """The source boxes of a rail, in um, as the solve's script lists them"""
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    match = re.search(r"set ::so::sources \[list (.*)\]\s*$", text, re.MULTILINE)
    if not match:
        fail(f"{path} lists no sources")
    boxes = []
    for layer, numbers in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', match.group(1)):
        x0, y0, x1, y1 = (int(value) / 1000.0 for value in re.findall(r'-?\d+', numbers))
        boxes.append((layer, (x0, y0, x1, y1)))
    if not boxes:
        fail(f"{path}: no source box could be read")
    return boxes


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def pad_of(box, pads):
    """The pad whose bond pad holds the box's centre"""
    x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
    for name, pad_box in pads.items():
        if inside(pad_box, x, y):
            return name
    return f"source at ({x:.0f}, {y:.0f})"


def read_bond_pads(path):
    """Bond-pad boxes by their pad's name from a DEF, 70 um square from the placed origin"""
    pads = {}
    units = None
    pattern = re.compile(r"^\s*- IO_BOND_(\S+) bondpad_70x70 .*\( (-?\d+) (-?\d+) \)")
    try:
        with open(path, encoding="utf-8") as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                match = pattern.match(line)
                if match and units:
                    x, y = int(match.group(2)) / units, int(match.group(3)) / units
                    pads[match.group(1)] = (x, y, x + 70.0, y + 70.0)
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    return pads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the pads' names")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--scale", type=float, default=1.25, help="power scale for the second column")
    arguments = parser.parse_args()

    pads = read_bond_pads(arguments.def_path)
    if not pads:
        fail(f"{arguments.def_path} holds no bond pads")
    for rail in arguments.rails.split(","):
        sources = read_sources(f"{arguments.ir_dir}/{rail}.tcl")
        totals = [0.0] * len(sources)
        rows = 0

        # Sum the branches that leave each source box
        try:
            with open(f"{arguments.ir_dir}/{rail}.current.csv", encoding="utf-8") as stream:
                reader = csv.reader(stream)
                header = next(reader, None)
                if not header or header[-1].strip() != "Current":
                    fail(f"{rail}.current.csv does not start with the solver's header")
                for row in reader:
                    try:
                        x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                        current = float(row[6])
                    except (IndexError, ValueError):
                        fail(f"{rail}.current.csv: unreadable row {row}")
                    rows += 1
                    for index, (_, box) in enumerate(sources):
                        if inside(box, x0, y0) != inside(box, x1, y1):
                            totals[index] += abs(current)
        except OSError as error:
            fail(f"cannot read {rail}.current.csv ({error})")
        if rows == 0 or sum(totals) == 0.0:
            fail(f"{rail}: no current leaves any source")

        print(f"pad_currents: {rail}, {len(sources)} pads, {sum(totals) * 1e3:.1f} mA in all ({rows} branches)")
        for (layer, box), total in sorted(zip(sources, totals), key=lambda item: -item[1]):
            print(f"pad_currents: {rail} {pad_of(box, pads):12s} {total * 1e3:6.1f} mA, "
                  f"{total * 1e3 * arguments.scale:6.1f} mA at {arguments.scale:g}x")


if __name__ == "__main__":
    main()
