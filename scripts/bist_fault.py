#!/usr/bin/env python3
"""BIST fault copy

Writes a copy of a netlist in which bit 0 of A_DOUT of frame bank 0 is cut from its macro and tied to 0. The
march writes 1s to every bit, so the BIST run must end with bist_fail set.

Usage: scripts/bist_fault.py NETLIST OUT
"""
import re
import sys

INSTANCE = "\\u_frame.u_frame_bank[0].u_macro.g_512x32.u_macro "
OPEN_NET = "bist_fault_open"

netlist, out = sys.argv[1:3]
text = open(netlist).read()

# find the output bus of the bank
start = text.find(" " + INSTANCE + " (")
if start < 0:
    sys.exit(f"bist_fault: no instance {INSTANCE.strip()}")
end = text.index(");", start)
match = re.search(r"\.A_DOUT\(\{([^}]*)\}\)", text[start:end])
if not match:
    sys.exit("bist_fault: the bank has no A_DOUT bus")
nets = [net.strip() for net in match.group(1).split(",")]
if len(nets) != 32:
    sys.exit(f"bist_fault: A_DOUT has {len(nets)} nets, expected 32")

# cut bit 0, the last of the list, and tie its net
bit_start = start + match.start(1) + match.group(1).rindex(nets[-1])
text = text[:bit_start] + OPEN_NET + text[bit_start + len(nets[-1]):]
tail = text.rindex("endmodule")
text = text[:tail] + f" wire {OPEN_NET};\n assign {nets[-1]} = 1'b0;\n\n" + text[tail:]
open(out, "w").write(text)
print(f"bist_fault: A_DOUT[0] of {INSTANCE.strip()} ({nets[-1]}) tied to 0, written to {out}")
