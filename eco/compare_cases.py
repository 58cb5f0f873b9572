#!/usr/bin/env python3
# Bench cases of the frozen and the patched model

import argparse
import importlib.util
import sys
from pathlib import Path

KINDS = ("stim", "exp", "fig")
STATUS = 0x2
LAST_BIT = 1 << 15
RESET_MARK = 0xFFFFFFFF
SKIP_MARK = 0xFFFF0000


def words(path):
    return path.read_text().split()


def load_model(folder):
    spec = importlib.util.spec_from_file_location("patched_model", folder / "pamir_clu_model.py")
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def record_marks(model, stim):
    """Run the patched model and tell, for each expected word, whether it starts a status record
    that follows a split cluster with more maxima than lanes since the last reset."""
    chip = model.Chip()
    marks = []
    first_event = 0
    starts = True

    def note(new_words):
        nonlocal starts
        over = any(c.kind == model.KIND_SPLIT and c.maxima > chip.seed_lanes
                   for e in chip.events[first_event:] for c in e.result.clusters)
        for word in new_words:
            marks.append(starts and word != RESET_MARK and word >> 28 == STATUS and over)
            starts = word in (RESET_MARK, SKIP_MARK) or bool(word & LAST_BIT)

    for line in stim:
        before = len(chip.records)
        chip.line(line)
        note(chip.records[before:])
        if line & model.STIM_RESET:
            first_event = len(chip.events)
    before = len(chip.records)
    chip.close_bist_run()
    note(chip.records[before:])
    return chip.records, marks


def flag_changes(name, old, new, stim, model, bit):
    """Check that the case differs only in the flag bit of status records after a cluster over the lanes."""
    records, marks = record_marks(model, [int(w, 16) for w in stim])
    if len(old) != len(new) or len(marks) != len(new):
        return [f"{len(old)} words before, {len(new)} after and {len(marks)} from the patched model"]
    problems = []
    for index, (a, b) in enumerate(zip(old, new)):
        a, b = int(a, 16), int(b, 16)
        if a == b:
            continue
        if a ^ b != 1 << bit or not b & (1 << bit):
            problems.append(f"word {index} {a:08x} -> {b:08x} changes more than bit {bit} being set")
        elif not marks[index]:
            problems.append(f"word {index} {a:08x} -> {b:08x} is not a status record after a split cluster "
                            f"over the lanes")
    if [f"{w & 0xFFFFFFFF:08x}" for w in records] != new:
        problems.append(f"the patched model does not give the patched {name}.exp")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare the frozen bench cases with those of the patched model.")
    parser.add_argument("--frozen", type=Path, required=True)
    parser.add_argument("--patched", type=Path, required=True)
    parser.add_argument("--changed", action="append", default=[], help="case that the patch may change")
    parser.add_argument("--flag-bit", type=int, help="status record bit that any case may gain")
    parser.add_argument("--model", type=Path, help="folder of the patched model, for --flag-bit")
    args = parser.parse_args()
    if (args.flag_bit is None) != (args.model is None):
        parser.error("--flag-bit and --model go together")
    model = load_model(args.model) if args.model else None

    frozen = sorted(str(p.relative_to(args.frozen).with_suffix("")) for p in args.frozen.rglob("*.exp"))
    patched = sorted(str(p.relative_to(args.patched).with_suffix("")) for p in args.patched.rglob("*.exp"))
    if not frozen:
        print(f"compare_cases: FAIL no cases in {args.frozen}")
        return 1
    failed = False
    for name in frozen:
        differences = []
        contents = {}
        for kind in KINDS:
            old_path = args.frozen / f"{name}.{kind}"
            new_path = args.patched / f"{name}.{kind}"
            if not new_path.exists():
                print(f"compare_cases: FAIL the patched model wrote no {name}.{kind}")
                failed = True
                continue
            old, new = words(old_path), words(new_path)
            contents[kind] = (old, new)
            if old != new:
                changed = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
                differences.append(f"{kind} {changed} of {len(old)} words")
        if not differences:
            if name in args.changed:
                print(f"compare_cases: FAIL {name} was expected to change and did not")
                failed = True
            else:
                print(f"compare_cases: {name} unchanged")
            continue
        if name in args.changed:
            print(f"compare_cases: {name} changed as expected ({', '.join(differences)})")
            continue
        if model is None or any(not d.startswith("exp ") for d in differences) or "exp" not in contents:
            print(f"compare_cases: FAIL {name} changed ({', '.join(differences)})")
            failed = True
            continue
        problems = flag_changes(name, *contents["exp"], contents["stim"][1], model, args.flag_bit)
        if problems:
            print(f"compare_cases: FAIL {name} changed ({', '.join(differences)}): {'; '.join(problems[:5])}")
            failed = True
        else:
            print(f"compare_cases: {name} changed in bit {args.flag_bit} of status records after split clusters "
                  f"over the lanes only ({', '.join(differences)})")
    for name in patched:
        if name not in frozen:
            print(f"compare_cases: {name} is new")
    if failed:
        return 1
    print("compare_cases: every frozen case is unchanged or changed as allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
