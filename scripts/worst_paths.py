#!/usr/bin/env python3
"""Worst paths of a sign-off run by mode, corner and check"""

import argparse
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "bist")
LATCH = re.compile(r"^sg13g2_dl[hl]")


def instance(pin):
    return pin.rsplit("/", 1)[0]


def gating(row):
    return row["end"].endswith("/GATE")


def from_reset(row):
    return row["start"] == "rst_n"


def through_latch(row, latches):
    return instance(row["start"]) in latches or instance(row["end"]) in latches


def chain(row, latches):
    return (row["end"].endswith("/SCD") and not row["start"].startswith("scan_in[")
            and not through_latch(row, latches))


KINDS = (
    ("setup", "max", lambda row, latches: row["check"] == "setup" and not gating(row) and not from_reset(row)),
    ("hold", "min", lambda row, latches: row["check"] == "hold" and not gating(row) and not from_reset(row)),
    ("recovery", "max", lambda row, latches: row["check"] == "recovery"),
    ("removal", "min", lambda row, latches: row["check"] == "removal"),
    ("gating setup", "max", lambda row, latches: row["check"] in ("setup", "clock gating setup") and gating(row)),
    ("gating hold", "min", lambda row, latches: row["check"] in ("hold", "clock gating hold") and gating(row)),
    ("reset pad", "max", lambda row, latches: row["check"] == "setup" and from_reset(row)),
)

# The shift rows must all be found, since a chain without them was never timed.
SCAN_KINDS = (
    ("scan-in setup", "max", lambda row, latches: row["check"] == "setup" and row["start"].startswith("scan_in[")),
    ("scan-in hold", "min", lambda row, latches: row["check"] == "hold" and row["start"].startswith("scan_in[")),
    ("chain setup", "max", lambda row, latches: row["check"] == "setup" and chain(row, latches)),
    ("chain hold", "min", lambda row, latches: row["check"] == "hold" and chain(row, latches)),
    ("lockup setup", "max", lambda row, latches: row["check"] in ("setup", "latch setup") and through_latch(row, latches)),
    ("lockup hold", "min", lambda row, latches: row["check"] in ("hold", "latch hold") and through_latch(row, latches)),
    ("scan-out setup", "max", lambda row, latches: row["check"] == "output setup" and row["end"].startswith("scan_out[")),
    ("scan-out hold", "min", lambda row, latches: row["check"] == "output hold" and row["end"].startswith("scan_out[")),
)


def fail(message):
    print(f"worst_paths: ERROR: {message}")
    sys.exit(2)


def read_table(path):
    rows = []
    latches = set()
    for line in open(path, encoding="utf-8", errors="replace"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell" and len(fields) > 3 and LATCH.match(fields[1]):
            latches.update(fields[3:])
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"{path}: slack row with {len(fields)} fields: {line.strip()[:120]}")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{path}: slack '{fields[4]}' is not a number")
        rows.append({"delay": fields[1], "check": fields[2], "slack": slack, "end": fields[5], "start": fields[6]})
    if not rows:
        fail(f"{path} holds no slack rows")
    return rows, latches


def read_paths(path):
    """Split an STA path report into paths with their start, end and stage lines"""
    if not os.path.isfile(path):
        fail(f"no {path}")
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
    if not paths:
        fail(f"{path} holds no paths")
    return paths


def listed(path, worst):
    """The report's path is the table's row when both of the row's pins appear in its stages"""
    if not (worst["end"].startswith(path["end"]) and worst["start"].startswith(path["start"])):
        return False
    pins = (worst["start"], worst["end"])
    return all(any(f"{pin} (" in line for line in path["lines"]) for pin in pins)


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

    required = {kind for kind, _, _ in SCAN_KINDS}
    rows = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            folder = os.path.join(args.timing, mode, name)
            table = os.path.join(folder, "sta.tsv")
            if not os.path.isfile(table):
                fail(f"no {table}")
            print(f"worst_paths: reading {table}", file=sys.stderr)
            slacks, latches = read_table(table)
            reports = {"max": read_paths(os.path.join(folder, "setup.rpt")),
                       "min": read_paths(os.path.join(folder, "hold.rpt"))}

            kinds = KINDS
            if mode == "shift":
                if not latches:
                    fail(f"{table} lists no lockup latch among its cells")
                kinds = KINDS + SCAN_KINDS
            for kind, delay, test in kinds:
                chosen = [row for row in slacks if row["delay"] == delay and test(row, latches)]
                if not chosen:
                    if kind in required:
                        fail(f"{table} holds no {kind} path")
                    rows.append((mode, corner, kind, "-", "-", "none", "no such check in this mode"))
                    continue
                worst = min(chosen, key=lambda row: row["slack"])
                detail = "not among the report's listed paths"
                for path in reports[delay]:
                    if listed(path, worst):
                        detail = describe(path)
                        break
                if kind.startswith(("scan-in", "scan-out")):
                    ports = {row["start"] if kind.startswith("scan-in") else row["end"] for row in chosen}
                    detail = f"worst of {len(ports)} chains, {detail}"
                rows.append((mode, corner, kind, worst["start"], worst["end"], f"{worst['slack']:+.3f}", detail))
            print(f"worst_paths: {mode} {corner}: {len(kinds)} checks, worst {min(row['slack'] for row in slacks):+.3f} ns",
                  file=sys.stderr)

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
