#!/usr/bin/env python3
"""Build and run the labeler unit testbench on every case."""

import argparse
import os
import pathlib
import subprocess
import sys

import labeler_golden as golden

HERE = pathlib.Path(__file__).resolve().parent
REPO = HERE.parents[2]
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
RTL = ["clu_pkg.sv", "clu_clock_gate.sv", "clu_sram_1p.sv", "clu_small_fifo.sv", "clu_stats_sum.sv",
       "clu_merge_table.sv", "clu_stats_engine.sv", "clu_labeler.sv", "clu_frame.sv"]
GATE_MODEL = REPO / "tests" / "models" / "sg13g2_slgcp_1.sv"
MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
          "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
KINDS = {0: "CLUSTER", 1: "START", 2: "END", 3: "STATUS", 4: "BIST"}


def build(work):
    sources = ([str(REPO / "rtl" / f) for f in RTL] + [str(GATE_MODEL)] + [str(SRAM / f) for f in MODELS]
               + [str(HERE / "tb_labeler.sv")])
    for path in sources:
        if not pathlib.Path(path).exists():
            sys.exit(f"missing source {path}")
    command = ["verilator", "--binary", "--timing", "--assert", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_labeler", "-j", "2", "--build-jobs", "2",
               "-Mdir", str(work / "obj"), "-o", "tb_labeler"] + sources
    print("building the testbench", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        sys.exit("build failed")
    return work / "obj" / "tb_labeler"


def canonical(entries):
    """Events as (tag, start data, statuses, sorted clusters); tokens between events as they come."""
    out = []
    event = None
    for (kind, tag, root, data) in entries:
        if kind == golden.CQ_START:
            if event is not None:
                out.append(("unclosed event", event))
            event = {"tag": tag, "start": data, "status": 0, "clusters": []}
        elif kind == golden.CQ_CLUSTER:
            if event is None:
                out.append(("cluster outside an event", tag, root, data))
            else:
                event["clusters"].append((root, data, tag))
        elif kind == golden.CQ_STATUS and event is not None:
            event["status"] += 1
        elif kind == golden.CQ_END:
            if event is None or event["tag"] != tag:
                out.append(("stray end", tag))
            else:
                event["clusters"].sort()
                out.append(("event", event["tag"], event["start"], event["status"], tuple(event["clusters"])))
            event = None
        else:
            out.append((KINDS[kind], tag))
    if event is not None:
        out.append(("unclosed event", event))
    return out


def describe_difference(want, got):
    for (i, (a, b)) in enumerate(zip(want, got)):
        if a != b:
            lines = [f"first difference at item {i}:", f"  expected {a[:4]}", f"  received {b[:4]}"]
            if a[0] == "event" and b[0] == "event":
                ca = dict((c[0], c[1]) for c in a[4])
                cb = dict((c[0], c[1]) for c in b[4])
                for root in sorted(set(ca) | set(cb)):
                    if ca.get(root) != cb.get(root):
                        x = ca.get(root)
                        y = cb.get(root)
                        lines.append(f"  root {root}: expected {x and hex(x)} received {y and hex(y)}")
            return "\n".join(lines[:20])
    return f"expected {len(want)} items, received {len(got)}"


def cycles_per_hit(accepts, words):
    """Accept interval from the second hit to the last of each backlogged event of 20 hits or more."""
    total_cycles = 0
    total_steps = 0
    hits = []
    gapped = False
    for ((cycle, word), item) in zip(accepts, words):
        address = (word >> 12) & 0xFFF
        if address >= golden.FIRST_REGISTER:
            continue
        hits.append(cycle)
        gapped = gapped or (item >> golden.GAP_LSB) != 0
        if word >> 31:
            if len(hits) >= 20 and not gapped:
                total_cycles += hits[-1] - hits[1]
                total_steps += len(hits) - 2
            hits = []
            gapped = False
    if not total_steps:
        return None
    return total_cycles / total_steps


def run_case(binary, work, name, backpressure):
    words = golden.CASES[name]()
    overflows = {"labels": 0, "maxima": 0, "live": []}
    want = golden.expected_queue(words, overflows)
    stim = work / f"{name}.stim"
    with open(stim, "w") as f:
        f.write(f"{len(words):010x}\n{len(want):010x}\n")
        for w in words:
            f.write(f"{w:010x}\n")
    out = work / f"{name}_{backpressure}.out"
    command = [str(binary), f"+stim={stim}", f"+out={out}", f"+backpressure={backpressure}",
               "+verilator+seed+7", "+verilator+rand+reset+2"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return False, "simulation timed out", None
    if result.returncode != 0 or not out.exists():
        return False, (result.stdout + result.stderr)[-2000:], None
    got = []
    accepts = []
    errors = None
    table_errors = 0
    held = []
    maps = []
    for line in out.read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "Q":
            got.append((int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5], 16)))
        elif fields[0] == "A":
            accepts.append((int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "M":
            held.append((int(fields[2]), int(fields[3])))
        elif fields[0] == "R":
            value = int(fields[2], 16)
            maps.append([(value >> (8 * label)) & 0xFF for label in range(256)])
        elif fields[0] == "E":
            errors = (int(fields[2]), int(fields[3]))
            if int(fields[4]) != 0:
                return False, f"{fields[4]} macro enables from the scrubber or clear under scrub_hold", None
            table_errors = int(fields[5])
    if errors is None:
        return False, "testbench did not finish", None
    a = canonical(want)
    b = canonical(got)
    if a != b:
        extra = ""
        if table_errors:
            extra = f"\n  and {table_errors} merge-table entry changes other than by their own merge or clear"
        return False, describe_difference(a, b) + extra, None
    if errors != (overflows["labels"], overflows["maxima"]):
        return False, f"overflow pulses {errors}, expected {(overflows['labels'], overflows['maxima'])}", None
    want_held = [(n, 0) for n in overflows["live"]]
    if held != want_held:
        for (i, (a, b)) in enumerate(zip(want_held, held)):
            if a != b:
                return False, f"event {i}: frame words with an entry and stale ones {b}, expected {a}", None
        return False, f"{len(held)} event ends checked in the frame, expected {len(want_held)}", None
    for (i, (a, b)) in enumerate(zip(overflows["maps"], maps)):
        wrong = [(label, b[label], a[label]) for label in range(len(a)) if a[label] != b[label]]
        if wrong:
            text = ", ".join(f"entry {label} holds {root}, expected {expected}"
                             for (label, root, expected) in wrong[:6])
            return False, f"event {i}: merge table at the event end: {text}", None
    if len(maps) != len(overflows["maps"]):
        return False, f"{len(maps)} merge tables at event ends, expected {len(overflows['maps'])}", None
    if table_errors != 0:
        return False, f"{table_errors} merge-table entry changes other than by their own merge or clear", None
    hits = sum(1 for (_, w) in accepts if ((w >> 12) & 0xFFF) < golden.FIRST_REGISTER)
    return True, f"{len(got)} entries, {hits} hits", cycles_per_hit(accepts, words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(REPO / "build" / "h_labeler"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work)
    names = args.cases or list(golden.CASES)
    runs = [(n, 0) for n in names] + [(n, 40) for n in names if n.startswith("random") or n == "back_to_back"]
    passed = 0
    failed = 0
    for (name, backpressure) in runs:
        ok, message, rate = run_case(binary, work, name, backpressure)
        rate_text = f", {rate:.3f} cycles per hit" if rate is not None else ""
        print(f"{'PASS' if ok else 'FAIL'} {name} (queue ready {100 - backpressure}%): {message}{rate_text}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
