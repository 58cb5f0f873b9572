#!/usr/bin/env python3
# Functional patch between two synthesized netlists

import argparse
import fnmatch
import hashlib
import json
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"netlist_patch: FAIL {message}")
    sys.exit(1)


# Read cell pins and kinds from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth = 0
            index = match.end() - 1
            start = index
            while True:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)', body):
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([\w$]+)"?\s*\)', body):
                pins.setdefault(bus.group(1), "bus")
            sequential = re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body) is not None
            sequential |= "clock_gating_integrated_cell" in body
            sequential |= name.startswith("RM_") or "IOPad" in name
            compiled = {}
            if not sequential:
                for pin, text_function in functions.items():
                    compiled[pin] = compile_function(text_function, pins)
            cells[name] = {"pins": pins, "leaf": sequential, "functions": compiled}
    return cells


# Read a flat gate netlist
def split_items(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    items = []
    token = ""
    index = 0
    while index < len(expression):
        char = expression[index]
        if char == "\\":
            end = index
            while end < len(expression) and not expression[end].isspace():
                end += 1
            token += expression[index + 1:end]
            index = end
            continue
        if char == ",":
            items.append(token.strip())
            token = ""
        elif not char.isspace():
            token += char
        index += 1
    if token.strip():
        items.append(token.strip())
    return items


def read_netlist(path, cells):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\(", text)
    if not module:
        fail(f"{path} holds no module")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    skipped = defaultdict(int)
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\s*$", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if cell not in cells:
            skipped[cell] += 1
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", body):
            pins[pin] = split_items(expression)
        instances[name] = (cell, pins)
    if skipped:
        print(f"netlist_patch: {path}: cells without Liberty left out: "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(skipped.items())))
    if len(instances) < 100:
        fail(f"{path}: only {len(instances)} instances read")
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances = read_netlist(path, cells)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                direction = cells[cell]["pins"].get(pin)
                if direction is None:
                    fail(f"{cell} has no pin {pin}")
                for bit, net in enumerate(nets):
                    if not net:
                        continue
                    pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if direction == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = ("cell", name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))
        self.values = {}
        self.reach_memo = {}

    def is_leaf(self, name):
        return self.cells[self.instances[name][0]]["leaf"]

    # Simulate the logic behind a net on random values of its leaves
    # Registers, latches, gates, macros, pads and ports are leaves, each drawn from its own name, so that a leaf
    # of both netlists takes the same values. Half of the patterns are biased towards 0 and towards 1, so
    # that wide AND and OR terms are exercised.
    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "port" or self.is_leaf(name):
                self.values[current] = leaf_value(f"{name} {pin}")
                stack.pop()
                continue
            cell, pins = self.instances[name]
            inputs = {p: nets[0] for p, nets in pins.items() if self.cells[cell]["pins"][p] != "output"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"combinational loop near {current}")
                stack.extend(missing)
                continue
            function = self.cells[cell]["functions"].get(pin)
            if function is None:
                fail(f"{cell}/{pin} has no function")
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]


    # List the leaves behind a net, or None when there are more than a limit
    def support(self, net, limit):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                continue
            kind, name, pin = source
            if kind == "port" or self.is_leaf(name):
                leaves.add(f"{name} {pin}")
                if len(leaves) > limit:
                    return None
                continue
            cell, pins = self.instances[name]
            stack.extend(nets[0] for p, nets in pins.items() if self.cells[cell]["pins"][p] != "output")
        return leaves

    # Give the whole truth table of a net over the given leaf tables
    # Unlike value(), which samples, this is exact: each leaf is one column of a table over every combination.
    def table(self, net, leaf_tables, width_mask):
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "port" or self.is_leaf(name):
                values[current] = leaf_tables[f"{name} {pin}"]
                stack.pop()
                continue
            cell, pins = self.instances[name]
            inputs = {p: nets[0] for p, nets in pins.items() if self.cells[cell]["pins"][p] != "output"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = self.cells[cell]["functions"][pin]({p: values[n] for p, n in inputs.items()}) & width_mask
            stack.pop()
        return values[net]

    # Find whether a net depends on a leaf that the other netlist lacks
    def reaches(self, net, leaves):
        memo = self.reach_memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                memo[current] = False
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "port" or self.is_leaf(name):
                memo[current] = name in leaves
                stack.pop()
                continue
            cell, pins = self.instances[name]
            inputs = [nets[0] for p, nets in pins.items() if self.cells[cell]["pins"][p] != "output"]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = any(memo[n] for n in inputs)
            stack.pop()
        return memo[net]


PATTERNS = 1 << 15
MASK = (1 << PATTERNS) - 1
EXACT_LEAVES = 15


def leaf_value(name):
    import random
    generator = random.Random(hashlib.sha1(name.encode()).digest())
    quarter = PATTERNS // 4
    plain = generator.getrandbits(2 * quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return plain | (low << (2 * quarter)) | (high << (3 * quarter))


# Turn a Liberty function into Python
def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    for name in names:
        if name not in pins:
            return None
    code = "lambda v: " + re.sub(r"[A-Za-z_]\w*", lambda m: m.group(0) if m.group(0) == "MASK" else f"v['{m.group(0)}']",
                                  expression)
    return eval(code, {"MASK": MASK})


# Write the patch as calls of the ECO's procedures
# The database escapes the brackets of an instance name, as its DEF shows.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_reference(reference):
    if "net" in reference:
        return f"net {{{database_name(reference['net'])}}}"
    name, pin = reference["pin"]
    return f"pin {{{database_name(name)}}} {pin}"


def write_tcl(path, patch):
    lines = ["# Functional patch, written by eco/netlist_patch.py", ""]
    for kind, key in (("eco_register", "registers"), ("eco_cell", "cells")):
        for item in patch[key]:
            pins = " ".join(f"{pin} {{{tcl_reference(ref)}}}" for pin, ref in sorted(item["pins"].items()))
            lines.append(f"{kind} {{{database_name(item['name'])}}} {item['master']} {{{pins}}}")
    for item in patch["endpoints"]:
        lines.append(f"eco_endpoint {{{database_name(item['inst'])}}} {item['pin']} {{{tcl_reference(item['to'])}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the functional patch from the old to the new netlist.")
    parser.add_argument("--old", required=True, help="netlist of the frozen release")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--out", required=True, help="patch in JSON")
    parser.add_argument("--tcl", help="patch as layout commands")
    parser.add_argument("--inserted", action="append", default=[],
                        help="INSTANCE/PIN pattern of an input that layout rewired, such as a scan output")
    parser.add_argument("--prefix", default="eco_", help="name prefix of copied cells and nets")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    print(f"netlist_patch: {len(cells)} cells read from {len(args.lib)} Liberty files")
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"netlist_patch: old {len(old.instances)} instances, new {len(new.instances)}")

    # Index the old nets by their values
    # A net that the patch reuses must be driven by a cell of the old netlist. Constant values are taken only
    # from tie cells, and a buffer's net only where no other cell gives the value.
    old_by_value = {}
    for net, source in sorted(old.driver.items()):
        if source[0] != "cell":
            continue
        value = old.value(net)
        cell = old.instances[source[1]][0]
        if value in (0, MASK) and not cell.startswith("sg13g2_tie"):
            continue
        buffer = cell.startswith(("sg13g2_buf", "sg13g2_dlygate")) or "clkbuf" in source[1]
        known = old_by_value.get(value)
        if known is None or (known[1] and not buffer):
            old_by_value[value] = (source, buffer, net)
    print(f"netlist_patch: {len(old_by_value)} distinct values in the old netlist")

    # Compare every input of every register, macro, gate and pad
    added = []
    changed = []
    new_leaves = {n for n in new.instances if new.is_leaf(n) and n not in old.instances}
    new_leaves |= {n for n in new.ports if n not in old.ports}
    for name, (cell, pins) in sorted(new.instances.items()):
        if not new.is_leaf(name):
            continue
        if name not in old.instances:
            added.append(name)
            continue
        old_cell, old_pins = old.instances[name]
        for pin, nets in pins.items():
            if cells[cell]["pins"][pin] == "output":
                continue
            old_nets = old_pins.get(pin, [])
            for bit, net in enumerate(nets):
                pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                if pin not in old_pins:
                    fail(f"{name} has no pin {pin} in the old netlist")
                before = old.value(old_nets[bit]) if bit < len(old_nets) and old_nets[bit] else None
                if any(fnmatch.fnmatchcase(f"{name}/{pin_name}", pattern) for pattern in args.inserted):
                    continue
                if new.value(net) != before or new.reaches(net, new_leaves):
                    changed.append((name, pin_name, net))
    removed = sorted(n for n in old.instances if old.is_leaf(n) and n not in new.instances
                     and not n.startswith("u_scan_lockup_"))
    if removed:
        fail(f"{len(removed)} registers or macros of the old netlist are gone, such as {removed[0]}")

    # Copy the cones that the old netlist lacks
    copies = {}
    copy_order = []
    new_nets = {}

    # A net of the old netlist stands for a new one only when both have the same truth table
    # Equal samples are not enough: a wide AND that random values never set may differ where it is 1. So the
    # candidate that the samples give is compared over every combination of the leaves behind both nets, at
    # most EXACT_LEAVES of them, and otherwise the new net's cell is copied and its own inputs are tried.
    proofs = {"proved": 0, "refuted": 0, "too wide": 0}
    proof_memo = {}

    def proved_equal(net, old_net):
        key = (net, old_net)
        if key in proof_memo:
            return proof_memo[key]
        new_support = new.support(net, EXACT_LEAVES)
        old_support = old.support(old_net, EXACT_LEAVES) if new_support is not None else None
        leaves = sorted(new_support | old_support) if old_support is not None else None
        if leaves is None or len(leaves) > EXACT_LEAVES:
            proofs["too wide"] += 1
            proof_memo[key] = False
            return False
        size = 1 << len(leaves)
        width_mask = (1 << size) - 1
        tables = {}
        for index, leaf in enumerate(leaves):
            block = (1 << (1 << index)) - 1
            column = 0
            for start in range(1 << index, size, 2 << index):
                column |= block << start
            tables[leaf] = column
        equal = new.table(net, tables, width_mask) == old.table(old_net, tables, width_mask)
        proofs["proved" if equal else "refuted"] += 1
        proof_memo[key] = equal
        return equal

    def reusable(net):
        if new.reaches(net, new_leaves):
            return None
        value = new.value(net)
        source = new.driver.get(net)
        if value in (0, MASK) and not (source and source[0] == "cell"
                                       and new.instances[source[1]][0].startswith("sg13g2_tie")):
            return None
        known = old_by_value.get(value)
        if known is None:
            return None
        if not proved_equal(net, known[2]):
            return None
        return known

    def reference(net):
        known = reusable(net)
        if known is not None:
            kind, name, pin = known[0]
            return {"pin": [name, pin]}
        source = new.driver.get(net)
        if source is None:
            fail(f"new net {net} has no driver")
        kind, name, pin = source
        if kind == "port":
            fail(f"new port net {net} is not in the old netlist")
        if new.is_leaf(name):
            if name in old.instances:
                return {"pin": [name, pin]}
            return {"net": net}
        if name not in copies:
            copy_cone(name)
        return {"net": new_nets[net]}

    def copy_cone(root):
        stack = [root]
        while stack:
            name = stack[-1]
            if name in copies:
                stack.pop()
                continue
            cell, pins = new.instances[name]
            pending = []
            for pin, nets in pins.items():
                if cells[cell]["pins"][pin] == "output":
                    continue
                source = new.driver.get(nets[0])
                if (source and source[0] == "cell" and not new.is_leaf(source[1])
                        and reusable(nets[0]) is None and source[1] not in copies):
                    pending.append(source[1])
            if pending:
                stack.extend(pending)
                continue
            connections = {}
            for pin, nets in pins.items():
                if cells[cell]["pins"][pin] == "output":
                    new_nets[nets[0]] = args.prefix + "net_" + nets[0]
                    connections[pin] = {"net": new_nets[nets[0]]}
            copies[name] = {"name": args.prefix + name, "master": cell, "pins": connections}
            for pin, nets in pins.items():
                if cells[cell]["pins"][pin] != "output":
                    connections[pin] = reference(nets[0])
            copy_order.append(name)
            stack.pop()

    endpoints = []
    for name, pin, net in changed:
        endpoints.append({"inst": name, "pin": pin, "to": reference(net)})
    registers = []
    for name in added:
        cell, pins = new.instances[name]
        connections = {}
        for pin, nets in pins.items():
            if cells[cell]["pins"][pin] == "output":
                connections[pin] = {"net": nets[0]}
            else:
                connections[pin] = reference(nets[0])
        registers.append({"name": name, "master": cell, "pins": connections})

    patch = {
        "registers": registers,
        "cells": [copies[name] for name in copy_order],
        "endpoints": endpoints,
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    if args.tcl:
        write_tcl(args.tcl, patch)
    by_unit = defaultdict(int)
    for name, _, _ in changed:
        by_unit[name.split(".")[0]] += 1
    print(f"netlist_patch: {len(added)} registers added, {len(changed)} inputs changed "
          f"({', '.join(f'{unit} {count}' for unit, count in sorted(by_unit.items()))}), "
          f"{len(copy_order)} cells copied")
    print(f"netlist_patch: old nets reused after an exact check {proofs['proved']}, refuted {proofs['refuted']}, "
          f"over {EXACT_LEAVES} leaves {proofs['too wide']}")
    for name, pin, net in changed[:60]:
        print(f"  changed {name}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
