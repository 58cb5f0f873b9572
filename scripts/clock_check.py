# Clock tree check
import argparse
import concurrent.futures
import glob
import os
import shlex
import subprocess
import sys
from collections import defaultdict

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Clock insertion delay, port-register skew and clock-pin slew at each mode and corner; "
        "exit 1 on a miss or when a run cannot be read",
        epilog="CORNER=PATH options may repeat; PATH may hold $VARIABLES and wildcards.")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", help="placed or routed DEF")
    layout.add_argument("--odb", help="OpenROAD database (read by openroad only)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first (with --def)")
    parser.add_argument("--lib", action="append", default=[], required=True, metavar="CORNER=PATH",
                        help="Liberty file of a corner; the corners are taken in the order first named")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=PATH", help="parasitics of a corner")
    parser.add_argument("--rc-tcl", help="layer RC script for estimated parasitics where a corner has no SPEF")
    parser.add_argument("--sdc", action="append", required=True, help="constraints, read with SIGNOFF_MODE set")
    parser.add_argument("--modes", default="func", help="comma-separated SIGNOFF_MODE values")
    parser.add_argument("--exclude-ports", default="", help="inputs left out of the port-register search")
    parser.add_argument("--insertion-clock", action="append", default=[], metavar="CLOCK=NS",
                        help="largest insertion delay from the clock's source to its registers")
    parser.add_argument("--insertion-corner", help="corner of the insertion limit (default: every corner)")
    parser.add_argument("--max-port-skew-ns", type=float, help="largest spread of port-register clock arrival")
    parser.add_argument("--out", required=True, help="work folder for the reports")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions side by side")
    parser.add_argument("--timer", default=os.environ.get("CLOCK_REPORT_TIMER", "openroad"),
                        help="command that runs an OpenROAD Tcl script (default openroad, or $CLOCK_REPORT_TIMER)")
    return parser.parse_args()


def expand(pattern):
    paths = sorted(glob.glob(os.path.expandvars(pattern)))
    if not paths:
        raise CheckError(f"no file matches {pattern}")
    return paths


def by_corner(entries, what):
    table = {}
    for entry in entries:
        corner, sep, pattern = entry.partition("=")
        if not sep or not corner:
            raise CheckError(f"{what} '{entry}' is not CORNER=PATH")
        table.setdefault(corner, []).extend(expand(pattern))
    return table


def run_session(args, mode, corner, libs, spef):
    folder = os.path.join(args.out, mode, corner)
    os.makedirs(folder, exist_ok=True)
    out_file = os.path.join(folder, "clock_report.tsv")
    if os.path.exists(out_file):
        os.remove(out_file)
    env = dict(os.environ)
    env.update({
        "SIGNOFF_MODE": mode,
        "CLOCK_REPORT_CORNER": corner,
        "CLOCK_REPORT_LIB": " ".join(libs),
        "CLOCK_REPORT_SDC": " ".join(os.path.abspath(path) for path in args.sdc),
        "CLOCK_REPORT_LEF": " ".join(args.lef),
        "CLOCK_REPORT_DEF": os.path.abspath(args.def_file) if args.def_file else "",
        "CLOCK_REPORT_ODB": os.path.abspath(args.odb) if args.odb else "",
        "CLOCK_REPORT_SPEF": spef or "",
        "CLOCK_REPORT_RC_TCL": args.rc_tcl or "",
        "CLOCK_REPORT_EXCLUDE_PORTS": args.exclude_ports,
        "CLOCK_REPORT_OUT": os.path.abspath(out_file),
    })
    command = shlex.split(args.timer) + ["-threads", "1", "-no_init", "-no_splash", "-exit", SCRIPT]
    log_file = os.path.join(folder, "clock_report.log")
    with open(log_file, "w") as log:
        result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(out_file):
        raise CheckError(f"{mode}/{corner}: the timer failed (exit {result.returncode}), see {log_file}")
    return read_report(out_file, mode, corner)


def read_report(path, mode, corner):
    report = {"clocks": {}, "limits": defaultdict(list), "pins": defaultdict(list), "ports": defaultdict(set)}
    complete = False
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["record", "mode", "corner"]:
            raise CheckError(f"{path}: unknown header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            record = fields[0]
            if record == "end":
                complete = True
                continue
            if fields[1:3] != [mode, corner]:
                raise CheckError(f"{path}:{number}: row of {fields[1:3]} in the {mode}/{corner} report")
            try:
                if record == "clock":
                    report["clocks"][fields[3]] = {"period": float(fields[4]), "sources": fields[5]}
                elif record == "limit":
                    report["limits"][fields[3]].append(float(fields[4]))
                elif record == "pin":
                    clock, kind, pin, latency, slew = fields[3:8]
                    if latency == "" or slew == "":
                        raise CheckError(f"{path}:{number}: {pin} of {clock} has no arrival or slew")
                    report["pins"][clock].append((kind, pin, float(latency), float(slew)))
                elif record == "port":
                    report["ports"][fields[3]].add(fields[5])
                else:
                    raise CheckError(f"{path}:{number}: unknown record {record}")
            except (IndexError, ValueError) as error:
                raise CheckError(f"{path}:{number}: unreadable row ({error})")
    if not complete:
        raise CheckError(f"{path}: the report ends early")
    if not report["clocks"]:
        raise CheckError(f"{path}: no clock was defined")
    return report


def judge(args, results, corners):
    insertion = {}
    for entry in args.insertion_clock:
        clock, sep, value = entry.partition("=")
        if not sep:
            raise CheckError(f"--insertion-clock '{entry}' is not CLOCK=NS")
        insertion[clock] = float(value)
    misses = []
    rows = []
    for (mode, corner), report in sorted(results.items()):
        for clock in list(insertion) + [name for name in report["clocks"] if name not in insertion]:
            if clock not in report["clocks"]:
                misses.append(f"{mode}/{corner}: clock {clock} is not defined")
                continue
            pins = report["pins"][clock]
            registers = {pin: latency for kind, pin, latency, _ in pins if kind == "register"}
            if not registers:
                misses.append(f"{mode}/{corner}: clock {clock} reaches no register")
                continue
            latest = max(registers, key=registers.get)
            ports = [registers[pin] for pin in report["ports"][clock] if pin in registers]
            outside = [pin for pin in report["ports"][clock] if pin not in registers]
            if outside:
                misses.append(f"{mode}/{corner}: {clock}: port register {outside[0]} is not in the tree")
            spread = max(ports) - min(ports) if ports else None
            worst_pin, worst_slew = max(((pin, slew) for _, pin, _, slew in pins), key=lambda item: item[1])
            limit = min(report["limits"][clock]) if report["limits"][clock] else None
            verdicts = []
            if clock in insertion and (args.insertion_corner in (None, corner)):
                if registers[latest] > insertion[clock]:
                    verdicts.append("insertion")
                    misses.append(f"{mode}/{corner}: {clock} insertion {registers[latest]:.3f} ns at {latest} "
                                  f"over {insertion[clock]} ns")
            if limit is not None and worst_slew > limit:
                over = sum(1 for _, _, _, slew in pins if slew > limit)
                verdicts.append("slew")
                misses.append(f"{mode}/{corner}: {clock} slew {worst_slew:.3f} ns at {worst_pin} over the "
                              f"-clock_path limit {limit} ns ({over} pins)")
            if spread is not None and args.max_port_skew_ns is not None and spread > args.max_port_skew_ns:
                verdicts.append("skew")
                misses.append(f"{mode}/{corner}: {clock} port-register spread {spread:.3f} ns over "
                              f"{args.max_port_skew_ns} ns")
            rows.append([mode, corner, clock, str(len(registers)), f"{min(registers.values()):.3f}",
                         f"{registers[latest]:.3f}", str(len(ports)), "-" if spread is None else f"{spread:.3f}",
                         f"{worst_slew:.3f}", "-" if limit is None else f"{limit:.3f}",
                         "miss " + ",".join(verdicts) if verdicts else "ok"])
    return rows, misses


def main():
    args = parse_args()
    try:
        args.lef = [path for pattern in args.lef for path in expand(pattern)]
        libs = by_corner(args.lib, "--lib")
        spefs = {corner: paths[0] for corner, paths in by_corner(args.spef, "--spef").items()}
        for corner in spefs:
            if corner not in libs:
                raise CheckError(f"SPEF for {corner}, which has no Liberty")
        for path in [args.def_file or args.odb, *args.lef, *args.sdc, args.rc_tcl]:
            if path and not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        if args.insertion_corner and args.insertion_corner not in libs:
            raise CheckError(f"insertion corner {args.insertion_corner} has no Liberty")
        for corner in libs:
            if corner not in spefs and not args.rc_tcl:
                raise CheckError(f"corner {corner} has neither SPEF nor --rc-tcl")
        modes = [mode for mode in args.modes.split(",") if mode]

        # Run one timer session for each mode and corner
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {pool.submit(run_session, args, mode, corner, libs[corner], spefs.get(corner)): (mode, corner)
                       for mode in modes for corner in libs}
            for future in concurrent.futures.as_completed(futures):
                mode, corner = futures[future]
                results[(mode, corner)] = future.result()
                print(f"clock_check: {mode}/{corner} read", flush=True)

        rows, misses = judge(args, results, list(libs))
    except CheckError as error:
        print(f"clock_check: ERROR: {error}")
        return 2

    # Print the table
    header = ["mode", "corner", "clock", "registers", "insertion_min_ns", "insertion_max_ns", "port_registers",
              "port_spread_ns", "worst_slew_ns", "slew_limit_ns", "verdict"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    for miss in misses:
        print(f"clock_check: MISS: {miss}")
    print(f"clock_check: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
