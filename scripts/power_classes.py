#!/usr/bin/env python3
"""Power by cell class and flop power by unit from sign-off's instance report"""

import argparse
import collections
import re
import sys

CLASSES = ("flops", "clock gates", "clock tree", "other logic", "SRAMs", "pads")


def fail(message):
    print(f"power_classes: ERROR: {message}")
    sys.exit(2)


def cell_class(instance, cell):
    if re.match(r"sg13g2_s?df", cell) or re.match(r"sg13g2_dll", cell):
        return "flops"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if re.match(r"(clkbuf|clkload|clock_leaf|cts)", instance):
        return "clock tree"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if re.match(r"(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)", cell):
        return "pads"
    return "other logic"


def unit_of(instance, depth):
    """The instance path of a register's module, generate blocks left out"""
    parts = re.sub(r"\\", "", instance).split(".")[:-1]
    modules = [re.sub(r"\[\d+\]", "[*]", part) for part in parts if part.startswith("u_")]
    return ".".join(modules[:depth]) or "top"


def read(path, depth):
    classes = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path} does not start with the instance report's header")
        total_column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: a row with {len(fields)} fields: {line.strip()[:100]}")
            try:
                power = float(fields[total_column])
            except ValueError:
                fail(f"{path}: power '{fields[total_column]}' is not a number")
            kind = cell_class(fields[0], fields[1])
            classes[kind][0] += 1
            classes[kind][1] += power
            if kind in ("flops", "clock gates"):
                units[(kind, unit_of(fields[0], depth))][0] += 1
                units[(kind, unit_of(fields[0], depth))][1] += power
            rows += 1
    if not rows:
        fail(f"{path} has no instances")
    return classes, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="instances.tsv of one or more runs, oldest first")
    parser.add_argument("--names", nargs="*", help="a column name for each report")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    args = parser.parse_args()
    names = args.names or [f"run {index + 1}" for index in range(len(args.reports))]
    if len(names) != len(args.reports):
        fail("give one name for each report")

    runs = [read(path, args.depth) for path in args.reports]
    print("class\t" + "\t".join(f"{name} cells\t{name} mW" for name in names))
    for kind in CLASSES:
        print(kind + "\t" + "\t".join(f"{classes[kind][0]}\t{classes[kind][1] * 1e3:.2f}" for classes, _ in runs))
    print("total\t" + "\t".join(f"{sum(v[0] for v in classes.values())}\t"
                                 f"{sum(v[1] for v in classes.values()) * 1e3:.2f}" for classes, _ in runs))
    print()
    keys = sorted({key for _, units in runs for key in units if key[0] == "flops"},
                  key=lambda key: -runs[0][1].get(key, [0, 0.0])[1])
    print("flops by unit\t" + "\t".join(f"{name} flops\t{name} mW" for name in names))
    for key in keys:
        print(key[1] + "\t" + "\t".join(f"{units.get(key, [0, 0.0])[0]}\t{units.get(key, [0, 0.0])[1] * 1e3:.2f}"
                                        for _, units in runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
