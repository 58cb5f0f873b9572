#!/usr/bin/env python3
"""Worst paths of a sign-off run by mode, corner and check"""

import argparse
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "bist")
KINDS = (
    ("setup", "max", lambda check, end: check == "setup" and not end.endswith("/GATE")),
    ("hold", "min", lambda check, end: check == "hold" and not end.endswith("/GATE")),
    ("recovery", "max", lambda check, end: check == "recovery"),
    ("removal", "min", lambda check, end: check == "removal"),
    ("gating setup", "max", lambda check, end: check in ("setup", "clock gating setup") and end.endswith("/GATE")),
    ("gating hold", "min", lambda check, end: check in ("hold", "clock gating hold") and end.endswith("/GATE")),
)


def fail(message):
    print(f"worst_paths: ERROR: {message}")
    sys.exit(2)


def read_slacks(path):
    rows = []
    for line in open(path, encoding="utf-8", errors="replace"):
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 7:
            fail(f"{path}: slack row with {len(fields)} fields: {line.strip()[:120]}")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{path}: slack '{fields[4]}' is not a number")
        rows.append({"delay": fields[1], "check": fields[2], "slack": slack, "end": fields[5], "start": fields[6]})
    if not rows:
        fail(f"{path} holds no slack rows")
    return rows


def read_paths(path):
    """Split an STA path report into paths with their start, end and stage lines"""
    if not os.path.isfile(path):
        return []
    paths = []
    current = None
    for line in open(path, encoding="utf-8", errors="replace"):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "end": "", "lines": []}
            paths.append(current)
        elif current is not None:
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            current["lines"].append(line.rstrip("\n"))
    return paths


def clock_stages(path, stage):
    """Every stage of the launch side, for a path that starts at a port"""
    stages = []
    for line in path["lines"]:
        if "data arrival time" in line:
            break
        match = stage.match(line)
        if match:
            stages.append((float(match.group(2)), match.group(4), match.group(5)))
    return stages


def describe(path):
    """Say what dominates a path: its stages, largest cell delay, buffers and the clock skew"""
    stage = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
    launch = None
    data = []
    section = "launch"
    for line in path["lines"]:
        if "data arrival time" in line:
            section = "capture"
            continue
        match = stage.match(line)
        if not match:
            continue
        delay, arrival, pin, cell = float(match.group(2)), float(match.group(3)), match.group(4), match.group(5)
        if section == "launch":
            if pin.endswith("/CLK") or pin.endswith("/GATE_N") or pin.endswith("/A_CLK") or pin.endswith("/B_CLK"):
                launch = arrival
            elif launch is not None:
                data.append((delay, pin, cell))
    if launch is None:
        data = [(delay, pin, cell) for delay, pin, cell in clock_stages(path, stage)]
    if not data:
        return "path stages not parsed"
    total = sum(delay for delay, _, _ in data)
    largest = max(data)
    buffers = sum(delay for delay, _, cell in data if re.match(r"sg13g2_(buf|dly)", cell))
    text = (f"{len(data)} stages, {total:.2f} ns of data path, largest {largest[2]} {largest[0]:.2f} ns, "
            f"buffers {buffers:.2f} ns")
    if launch is not None:
        text += f", launch clock {launch:.2f} ns"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", default="build/signoff/pamir_clu/timing", help="sign-off timing folder")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list table")
    args = parser.parse_args()

    rows = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            folder = os.path.join(args.timing, mode, name)
            table = os.path.join(folder, "sta.tsv")
            if not os.path.isfile(table):
                fail(f"no {table}")
            print(f"worst_paths: reading {table}", file=sys.stderr)
            slacks = read_slacks(table)
            reports = {"max": read_paths(os.path.join(folder, "setup.rpt")),
                       "min": read_paths(os.path.join(folder, "hold.rpt"))}
            for kind, delay, test in KINDS:
                chosen = [row for row in slacks if row["delay"] == delay and test(row["check"], row["end"])]
                if not chosen:
                    rows.append((mode, corner, kind, "-", "-", "none", "no such check in this mode"))
                    continue
                worst = min(chosen, key=lambda row: row["slack"])
                detail = "not among the report's listed paths"
                for path in reports[delay]:
                    if worst["end"].startswith(path["end"]) and worst["start"].startswith(path["start"]):
                        detail = describe(path)
                        break
                rows.append((mode, corner, kind, worst["start"], worst["end"], f"{worst['slack']:+.3f}", detail))

    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for header in ("mode", "corner", "check", "start", "end", "slack (ns)", "what dominates"):
            prefix = "   * - " if header == "mode" else "     - "
            print(prefix + header)
        for row in rows:
            for index, value in enumerate(row):
                prefix = "   * - " if index == 0 else "     - "
                value = f"``{value}``" if index in (3, 4) and value != "-" else value
                print(prefix + value)
    else:
        for row in rows:
            print("  ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
