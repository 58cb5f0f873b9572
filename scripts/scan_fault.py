#!/usr/bin/env python3
"""Scan fault copy

Writes a copy of a stitched netlist in which two neighbouring flops in the middle of chain 2 have their SCD
nets exchanged. The second flop then takes its own output and drops out of the shift, so the chain is one
flop short and a flush must fail on chain 2 alone.

Usage: scripts/scan_fault.py NETLIST CHAINS OUT
"""
import re
import sys


def chain_members(path, chain):
    members = []
    current = None
    for line in open(path):
        words = line.split()
        if words[0] == "chain":
            current = int(words[1])
        elif current == chain and words[0] != "latch":
            members.append(words[1].replace("\\", ""))
    return members


def scan_pin(text, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        sys.exit(f"scan_fault: no instance {name}")
    end = text.index(");", start)
    match = re.search(r"\.SCD\(([^)]*)\)", text[start:end])
    if not match:
        sys.exit(f"scan_fault: {name} has no SCD")
    return start + match.start(1), start + match.end(1), match.group(1)


netlist, chains, out = sys.argv[1:4]
members = chain_members(chains, 2)
first, second = members[len(members) // 2], members[len(members) // 2 + 1]
text = open(netlist).read()
pins = sorted([scan_pin(text, first), scan_pin(text, second)])
(start_a, end_a, net_a), (start_b, end_b, net_b) = pins
text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
open(out, "w").write(text)
print(f"scan_fault: SCD nets of {first} and {second} exchanged in chain 2, written to {out}")
