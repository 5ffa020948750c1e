#!/usr/bin/env python3
"""Functional ECO cone

Compares two synthesised netlists of one top (yosys write_json) endpoint by
endpoint and writes the fan-in cones of the endpoints that changed, as the
new netlist has them, for the ECO stage to copy into the routed database.
"""

import argparse
import hashlib
import json
import random
import re
import sys

# Cells that hold state or are hardened: their pins end a cone
SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dll|dlh|lgcp|slgcp|sdlclkp)\w*|RM_\w+|mfd_slice)$")
TIES = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
GENERATED = re.compile(r"^_\d+_$")


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_functions(path):
    """Output functions of the library's cells, as Python expressions."""
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return functions


def load(path, top):
    module = json.load(open(path))["modules"][top]
    return module


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    self.driver[bit] = ("cell", name, pin, index)
        self.signatures = {}
        self.identity = {}
        for name, cell in self.cells.items():
            if self.combinational(name) or cell["type"] in TIES:
                continue
            self.identity[name] = name
            if GENERATED.match(name):
                # Name a generated register by the net on its output
                outputs = [b for p, d in sorted(cell["port_directions"].items()) if d == "output"
                           for b in cell["connections"][p]]
                names = sorted(n for n, net in self.netnames.items()
                               if any(b in net["bits"] for b in outputs[:1]) and not GENERATED.match(n))
                if names:
                    self.identity[name] = "q:" + names[0]

    def match(self, other):
        """Name the generated registers left unnamed after other's, where one of a type remains."""
        mine = {n for n, i in self.identity.items() if GENERATED.match(i)}
        theirs = {n for n, i in other.identity.items() if GENERATED.match(i)}
        for kind in {self.cells[n]["type"] for n in mine}:
            a = [n for n in mine if self.cells[n]["type"] == kind]
            b = [n for n in theirs if other.cells[n]["type"] == kind]
            if len(a) == 1 and len(b) == 1:
                self.identity[a[0]] = other.identity[b[0]] = "unnamed:" + kind

    def combinational(self, name):
        kind = self.cells[name]["type"]
        return not SEQUENTIAL.match(kind) and kind not in TIES

    def leaf(self, bit):
        """Name of a cone's leaf, or None for a combinational driver."""
        if bit in ("0", "1", "x", "z"):
            return "const:" + bit
        source = self.driver.get(bit)
        if source is None:
            return "undriven:%s" % bit
        if source[0] == "port":
            return "port:%s[%d]" % (source[1], source[2])
        _, name, pin, index = source
        kind = self.cells[name]["type"]
        if kind in TIES:
            return "const:" + TIES[kind]
        if not self.combinational(name):
            return "pin:%s/%s[%d]" % (self.identity[name], pin, index)
        return None

    def signature(self, bit):
        """Hash of a bit's combinational cone down to its leaves."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.signatures[top] = leaf
                stack.pop()
                continue
            _, name, pin, _ = self.driver[top]
            cell = self.cells[name]
            inputs = [(p, b) for p in sorted(cell["connections"])
                      if cell["port_directions"][p] == "input" for b in cell["connections"][p]]
            missing = [b for _, b in inputs if b not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            # Buffers pass their input's function
            if BUFFER.match(cell["type"]):
                self.signatures[top] = self.signatures[inputs[0][1]]
            else:
                text = "%s.%s(%s)" % (cell["type"], pin,
                                      ",".join("%s=%s" % (p, self.signatures[b]) for p, b in inputs))
                self.signatures[top] = "f:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[bit]

    def simulate(self, functions, leaves):
        """Values of every bit over the random patterns, with the leaves' values shared."""
        values = {}
        stack = []
        def value(bit):
            stack.append(bit)
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                leaf = self.leaf(top)
                if leaf is not None:
                    if leaf == "const:0":
                        values[top] = 0
                    elif leaf == "const:1":
                        values[top] = MASK
                    else:
                        if leaf not in leaves:
                            leaves[leaf] = random.getrandbits(PATTERNS)
                        values[top] = leaves[leaf]
                    stack.pop()
                    continue
                _, name, pin, _ = self.driver[top]
                cell = self.cells[name]
                inputs = {p: b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
                missing = [b for b in inputs.values() if b not in values]
                if missing:
                    stack.extend(missing)
                    continue
                v = {p: values[b] for p, b in inputs.items()}
                values[top] = eval(functions[cell["type"]][pin]) & MASK
                stack.pop()
            return values[bit]
        return value

    def endpoints(self):
        """Every sequential cell input and output port bit, with its bit."""
        points = {}
        for name, cell in self.cells.items():
            if self.combinational(name) or cell["type"] in TIES:
                continue
            for pin, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    points["pin:%s/%s[%d]" % (self.identity[name], pin, index)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points["out:%s[%d]" % (name, index)] = bit
        return points

    def cone(self, bits):
        """Combinational cells in the fan-in of the bits."""
        cells = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if self.leaf(bit) is not None:
                continue
            name = self.driver[bit][1]
            if name in cells:
                continue
            cells.add(name)
            cell = self.cells[name]
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][pin])
        return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist JSON that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist JSON of the patched RTL")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells, for their functions")
    parser.add_argument("--top", default="mfd_top")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = Netlist(load(args.old, args.top))
    new = Netlist(load(args.new, args.top))
    new.match(old)
    print("cone: %d cells in the old netlist, %d in the new" % (len(old.cells), len(new.cells)))

    # Compare the endpoints
    old_points = old.endpoints()
    new_points = new.endpoints()
    old_registers = set(old.identity.values())
    added = sorted(n for n, i in new.identity.items() if i not in old_registers)
    lost = sorted(set(old_points) - set(new_points))
    gained = sorted(key for key in set(new_points) - set(old_points)
                    if not any(key.startswith("pin:%s/" % new.identity[n]) for n in added))
    for name in added:
        print("cone: register only in the new netlist: %s (%s)" % (name, new.cells[name]["type"]))
    if lost or gained:
        for key in lost:
            print("cone: endpoint only in the old netlist: %s" % key)
        for key in gained:
            print("cone: endpoint only in the new netlist: %s" % key)
        print("cone: FAIL, the patch removes registers, or adds or removes ports or macro pins")
        sys.exit(1)
    # Simulate the endpoints whose cones differ in structure on shared random leaves
    # A difference in structure alone comes from the mapper, which restructures
    # logic far from the patch. An endpoint that equals its old self on every
    # pattern is taken as unchanged; the equivalence check of the sign-off
    # proves the patched layout against the new netlist as a whole.
    random.seed(1)
    functions = read_functions(args.liberty)
    leaves = {}
    old_value = old.simulate(functions, leaves)
    new_value = new.simulate(functions, leaves)
    differ = sorted(key for key in new_points
                    if key not in old_points or old.signature(old_points[key]) != new.signature(new_points[key]))
    changed = [key for key in differ if key not in old_points
               or old_value(old_points[key]) != new_value(new_points[key])]
    print("cone: %d endpoints differ in structure, %d of them in function over %d random patterns"
          % (len(differ), len(changed), PATTERNS))
    for key in changed:
        print("cone: changed endpoint %s" % key)

    # List the registers that share a new register's clock and reset
    # The ECO connects the new register's clock, reset and scan pins like
    # those of the sibling nearest to it, so that it joins that sibling's clock
    # tree leaf, reset net and scan chain.
    siblings = {}
    for name in added:
        cell = new.cells[name]
        shared = {p: cell["connections"][p] for p in ("CLK", "RESET_B") if p in cell["connections"]}
        candidates = [n for n, c in new.cells.items() if n not in added and n in new.identity
                      and c["type"] == cell["type"]
                      and all(c["connections"].get(p) == b for p, b in shared.items())]
        if not candidates:
            raise SystemExit("cone: FAIL, no register shares the clock and reset of %s" % name)
        siblings[name] = sorted(new.identity[n] for n in candidates)
        print("cone: %s shares clock and reset with %d registers" % (name, len(candidates)))
        for pin in shared:
            changed.remove("pin:%s/%s[0]" % (new.identity[name], pin))

    # Copy the new cones
    new_cells = new.cone(new_points[key] for key in changed)
    old_cells = old.cone(old_points[key] for key in changed if key in old_points)
    unchanged = [key for key in old_points if key not in set(changed)]
    old_kept = old.cone(old_points[key] for key in unchanged)
    old_only = old_cells - old_kept

    nets = {}
    def net_of(bit):
        leaf = new.leaf(bit)
        if leaf is not None:
            if leaf.startswith("undriven"):
                raise SystemExit("cone: FAIL, undriven bit %s in the new cone" % bit)
            return {"leaf": leaf}
        if bit not in nets:
            nets[bit] = "%s_net_%d" % (args.prefix, len(nets) + 1)
        return {"net": nets[bit]}

    cells = []
    for index, name in enumerate(sorted(new_cells, key=lambda n: (new.cells[n]["type"], n))):
        cell = new.cells[name]
        pins = {}
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                raise SystemExit("cone: FAIL, bus pin %s/%s in the cone" % (name, pin))
            pins[pin] = dict(net_of(bits[0]), direction=cell["port_directions"][pin])
        cells.append({"name": "%s_cell_%d" % (args.prefix, index + 1), "source": name,
                      "master": cell["type"], "pins": pins})
    endpoints = [dict({"endpoint": key}, **net_of(new_points[key])) for key in changed]

    # Registers that the patch adds
    registers = []
    for name in added:
        cell = new.cells[name]
        pins = {}
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "input":
                continue
            pins[pin] = dict(net_of(bits[0]) if new.leaf(bits[0]) is None else {"leaf": new.leaf(bits[0])},
                             direction="output")
        registers.append({"name": name, "master": cell["type"], "siblings": siblings[name], "pins": pins})

    # Old names of the registers that the cones read
    instances = {identity: name for name, identity in old.identity.items()}
    instances.update({new.identity[name]: name for name in added})

    result = {
        "changed_endpoints": changed,
        "cells": cells,
        "endpoints": endpoints,
        "registers": registers,
        "instances": instances,
        "nets": len(nets),
        "old_cone_cells": len(old_cells),
        "old_cells_only_in_changed_cones": sorted(old_only),
    }
    json.dump(result, open(args.out, "w"), indent=1)
    print("cone: %d changed endpoints, %d cells and %d nets in their new cones" % (len(changed), len(cells), len(nets)))
    print("cone: %d cells in their old cones, %d of them drive no unchanged endpoint" % (len(old_cells), len(old_only)))
    print("cone: wrote %s" % args.out)


if __name__ == "__main__":
    main()
