#!/usr/bin/env python3
# Start database check

import argparse
import hashlib
import struct
import sys

# GDS records whose payload holds write times
TIMED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Hash a GDS stream with the write times of its library and cells set to zero
# The layout writer stamps every BGNLIB and BGNSTR record with the time of writing, so two builds of the same
# layout differ only there.
def gds_digest(path):
    digest = hashlib.sha256()
    timed = 0
    with open(path, "rb") as handle:
        while True:
            header = handle.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path} ends inside a record header")
            length, record, data_type = struct.unpack(">HBB", header)
            if length < 4:
                if length == 0:
                    break
                raise ValueError(f"{path} holds a record of {length} bytes")
            payload = handle.read(length - 4)
            if len(payload) != length - 4:
                raise ValueError(f"{path} ends inside a record")
            if record in TIMED_RECORDS:
                payload = bytes(len(payload))
                timed += 1
            digest.update(header)
            digest.update(payload)
    if timed == 0:
        raise ValueError(f"{path} holds no BGNLIB or BGNSTR record")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the start database with its record.")
    parser.add_argument("--record", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--write", action="store_true", help="write the record from these files")
    parser.add_argument("--title", default="", help="first line of a written record")
    args = parser.parse_args()

    figures = {}
    for kind, path, function in (("def", args.def_path, def_digest), ("gds-untimed", args.gds, gds_digest)):
        try:
            figures[kind] = (function(path), path)
        except (OSError, ValueError) as error:
            print(f"base_check: FAIL {error}")
            return 1
        print(f"base_check: {kind} {figures[kind][0]} {path}")

    if args.write:
        with open(args.record, "w") as handle:
            handle.write(f"# {args.title}\n# Written by eco/base_check.py --write.\n")
            for kind, (digest, path) in figures.items():
                handle.write(f"{kind} {digest} {path}\n")
        print(f"base_check: wrote {args.record}")
        return 0

    recorded = {}
    try:
        with open(args.record) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                kind, digest, path = line.split()
                recorded[kind] = digest
    except (OSError, ValueError) as error:
        print(f"base_check: FAIL cannot read {args.record}: {error}")
        return 1
    failed = 0
    for kind, (digest, path) in figures.items():
        if kind not in recorded:
            print(f"base_check: FAIL {args.record} holds no {kind} line")
            failed = 1
        elif recorded[kind] != digest:
            print(f"base_check: FAIL {path} differs from the start database of {args.record}")
            failed = 1
    if failed:
        return 1
    print("base_check: the start database equals its record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
