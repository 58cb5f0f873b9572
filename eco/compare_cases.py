#!/usr/bin/env python3
# Bench cases of the frozen and the patched model

import argparse
import sys
from pathlib import Path

KINDS = ("stim", "exp", "fig")


def words(path):
    return path.read_text().split()


def main():
    parser = argparse.ArgumentParser(description="Compare the frozen bench cases with those of the patched model.")
    parser.add_argument("--frozen", type=Path, required=True)
    parser.add_argument("--patched", type=Path, required=True)
    parser.add_argument("--changed", action="append", default=[], help="case that the patch may change")
    args = parser.parse_args()

    frozen = sorted(p.stem for p in args.frozen.glob("*.exp"))
    patched = sorted(p.stem for p in args.patched.glob("*.exp"))
    if not frozen:
        print(f"compare_cases: FAIL no cases in {args.frozen}")
        return 1
    failed = False
    for name in frozen:
        differences = []
        for kind in KINDS:
            old_path = args.frozen / f"{name}.{kind}"
            new_path = args.patched / f"{name}.{kind}"
            if not new_path.exists():
                print(f"compare_cases: FAIL the patched model wrote no {new_path.name}")
                failed = True
                continue
            old, new = words(old_path), words(new_path)
            if old != new:
                changed = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
                differences.append(f"{kind} {changed} of {len(old)} words")
        if differences and name not in args.changed:
            print(f"compare_cases: FAIL {name} changed ({', '.join(differences)})")
            failed = True
        elif differences:
            print(f"compare_cases: {name} changed as expected ({', '.join(differences)})")
        elif name in args.changed:
            print(f"compare_cases: FAIL {name} was expected to change and did not")
            failed = True
        else:
            print(f"compare_cases: {name} unchanged")
    for name in patched:
        if name not in frozen:
            print(f"compare_cases: {name} is new")
    if failed:
        return 1
    print("compare_cases: every frozen case but the listed ones is unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
