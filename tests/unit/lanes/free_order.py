#!/usr/bin/env python3
"""Lane-limit flag after a clear written right behind an event"""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as g  # noqa: E402
import pamir_clu_model as m  # noqa: E402

SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MACROS = ["1P_512x32_c2_bm_bist", "1P_256x64_c2_bm_bist", "1P_256x32_c2_bm_bist", "1P_core_behavioral_bm_bist"]
BENCH = ROOT / "tb" / "pamir_clu_tb.sv"
TEST = "reset"
FLAG = 1 << 22

# Idle lines between the event's last hit and ERROR_CLEAR. With none the
# engine still holds clusters of the event; with 300 the chip is idle. The
# clear waits until the engine has taken every closed cluster, so the flag
# must be clear after it at every gap.
GAPS = (0, 1, 2, 4, 8, 16, 32, 64, 128, 300)
IDLE_GAP = 300


def build(work):
    sources = [str(ROOT / f) for f in (ROOT / "rtl" / "files.f").read_text().split()]
    sources += [str(SRAM / f"RM_IHPSG13_{macro}.v") for macro in MACROS]
    sources += [str(ROOT / "tb" / "sram_2p_512x32_model.sv")]
    sources += sorted(str(path) for path in (ROOT / "tests" / "models").glob("*.sv"))
    sources += [str(BENCH)]
    missing = [s for s in sources if not Path(s).exists()]
    if missing:
        sys.exit(f"free_order: missing {' '.join(missing)}")
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "pamir_clu_tb",
               "-Mdir", str(work / "obj"), "-o", "Vpamir_clu_tb"] + sources
    print("free_order: building the chip bench", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        sys.exit("free_order: build failed")
    return work / "obj" / "Vpamir_clu_tb"


def make_case(gap):
    """Eight four-maximum clusters in the last rows, then the clear and a status request."""
    rng = random.Random(f"free-order-{gap}")
    stim = g.Stimulus()
    fours = [g.peak_row(0, 0, (300, 290, 280, 270)) for _ in range(8)]
    stim.event(g.merged(g.singles(rng, 80, last_row=35), g.pack(rng, fours, 3, 40)))
    stim.idle(gap)
    stim.write(m.REG_ERROR_CLEAR)
    stim.write(m.REG_STATUS_REQUEST)
    chip = m.Chip()
    chip.run(stim.lines)
    last = chip.records[-1]
    if last >> 28 != m.WORD_STATUS or last & FLAG:
        sys.exit(f"free_order: the model's last record {last:08x} is not a status record with the flag clear")
    return stim, chip


def write_case(folder, stim, chip, flag):
    folder.mkdir(parents=True, exist_ok=True)
    records = list(chip.records)
    records[-1] |= FLAG if flag else 0
    fig = g.figures(stim, chip, chip.seed_lanes)
    g.write_words(folder / f"{TEST}.stim", stim.lines)
    g.write_words(folder / f"{TEST}.exp", records)
    g.write_words(folder / f"{TEST}.fig", fig)


def passes(bench, folder):
    log = folder / "run.log"
    with open(log, "w") as out:
        status = subprocess.run([str(bench), f"+test={TEST}", f"+cases={folder}", "+period_ns=8.51"],
                                stdout=out, stderr=subprocess.STDOUT, timeout=300).returncode
    lines = [line for line in log.read_text().splitlines() if line.startswith("BENCH")]
    return status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not any("ERROR" in l for l in lines)


def main():
    parser = argparse.ArgumentParser(description="Run a clear behind an event with each value of the flag.")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    bench = build(args.work)

    seen = {}
    failed = False
    for gap in GAPS:
        stim, chip = make_case(gap)
        verdicts = []
        for flag in (0, 1):
            folder = args.work / f"gap{gap}_flag{flag}"
            write_case(folder, stim, chip, flag)
            verdicts.append(passes(bench, folder))
        if verdicts.count(True) != 1:
            print(f"free_order: gap {gap}: FAIL, the records match with flag 0 {verdicts[0]}, flag 1 {verdicts[1]}")
            failed = True
            continue
        flag = verdicts.index(True)
        seen.setdefault(flag, []).append(gap)
        print(f"free_order: gap {gap:3d} lines: bit 22 is {flag}, every other bit as the model gives")
    if seen.get(1):
        print(f"free_order: FAIL, the flag was set after the clear at gaps {seen[1]}")
        failed = True
    if failed:
        return 1
    print(f"free_order: the clear follows every set of the event's clusters at gaps {seen[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
