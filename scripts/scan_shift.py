#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

CHAIN_LIMIT = 500
SCAN_PORTS = {"mfd_slice": 12, "mfd_top": 60}


def progress(message):
    print(message, flush=True)


def bit_names(name, width_range):
    if width_range is None:
        return [name]
    high, low = width_range
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, i) for i in range(high, low - step, -step)]


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def split_connections(body):
    pins = {}
    i = 0
    while True:
        i = body.find(".", i)
        if i < 0:
            return pins
        open_at = body.find("(", i)
        pin = body[i + 1:open_at].strip()
        depth = 0
        j = open_at
        while True:
            if body[j] == "\\":
                while not body[j].isspace():
                    j += 1
            if body[j] == "(":
                depth += 1
            elif body[j] == ")":
                depth -= 1
                if depth == 0:
                    break
            j += 1
        pins[pin] = body[open_at + 1:j].strip()
        i = j + 1


def expand(expression, module):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits += expand(part, module)
        return bits
    if re.match(r"^\d+'[bh]", expression):
        return ["const:" + expression]
    net = clean(expression)
    part = re.match(r"^(\w+)\[(\d+):(\d+)\]$", net)
    if part:
        return bit_names(part.group(1), (int(part.group(2)), int(part.group(3))))
    if net in module.ranges:
        return bit_names(net, module.ranges[net])
    return [net]


def read_verilog(path, modules):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        body = match.group(2)
        header_end = body.find(");")
        header = body[:header_end]
        for port in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+|logic\s+|reg\s+)?"
                                r"(?:\[(\d+):(\d+)\]\s*)?(\w+)", header):
            module.ports[port.group(4)] = port.group(1)
            if port.group(2) is not None:
                module.ranges[port.group(4)] = (int(port.group(2)), int(port.group(3)))
        for statement in body[header_end + 2:].split(";"):
            statement = statement.strip()
            declared = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declared:
                for name in declared.group(4).split(","):
                    name = clean(name)
                    if declared.group(1) != "wire":
                        module.ports[name] = declared.group(1)
                    if declared.group(2) is not None:
                        module.ranges[name] = (int(declared.group(2)), int(declared.group(3)))
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((left, right))
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if instance and instance.group(1) not in ("reg", "always", "initial", "module"):
                module.instances.append((instance.group(1), clean(instance.group(2)),
                                         split_connections(instance.group(3))))
        modules[module.name] = module


# Drivers of every net bit, to walk chains backwards
class Netlist:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.driver = {}
        self.flops = []
        for master, name, pins in module.instances:
            cell = modules.get(master)
            if cell is None:
                raise SystemExit("no model or netlist for %s (%s)" % (master, name))
            if "SCD" in pins or ("SCD" in cell.ports and master.startswith("sg13g2_sdf")):
                self.flops.append(name)
            for pin, expression in pins.items():
                if cell.ports.get(pin) != "output":
                    continue
                port_bits = bit_names(pin, cell.ranges.get(pin))
                for port_bit, net in zip(port_bits, expand(expression, module)):
                    self.driver[net] = (master, name, port_bit, pins)
        for left, right in module.assigns:
            for net, source in zip(expand(left, module), expand(right, module)):
                self.driver[net] = ("assign", source, None, None)

    def single_input(self, master):
        cell = self.modules[master]
        inputs = [p for p, d in cell.ports.items() if d == "input"]
        return inputs[0] if len(inputs) == 1 else None

    # Walk back from a net to a scan input port
    def trace(self, net, blocks):
        length = 0
        inverted = False
        flops = []
        latches = 0
        seen = set()
        while True:
            if net in seen:
                return None, "loop at %s" % net
            seen.add(net)
            if net.startswith("const:"):
                return None, "tied to %s" % net[6:]
            if net in self.driver:
                master, name, port_bit, pins = self.driver[net]
                if master == "assign":
                    net = clean(name)
                    continue
                if master in blocks:
                    chain = int(re.match(r"scan_out\[(\d+)\]", port_bit).group(1)) \
                        if port_bit.startswith("scan_out[") else None
                    if chain is None:
                        return None, "reaches %s pin %s" % (name, port_bit)
                    inner = blocks[master][chain]
                    if inner["length"] is None:
                        return None, "%s chain %d is broken" % (name, chain)
                    length += inner["length"]
                    latches += inner["latches"]
                    inverted ^= inner["inverted"]
                    flops += ["%s/%s" % (name, flop) for flop in inner["flops"]]
                    inputs = bit_names("scan_in", self.modules[master].ranges.get("scan_in"))
                    net = expand(pins["scan_in"], self.module)[inputs.index("scan_in[%d]" % chain)]
                    continue
                if "SCD" in pins or master.startswith("sg13g2_sdf"):
                    if port_bit != "Q":
                        return None, "reaches %s pin %s" % (name, port_bit)
                    length += 1
                    flops.append(name)
                    if "SCD" not in pins:
                        return None, "%s has no SCD connection" % name
                    net = expand(pins["SCD"], self.module)[0]
                    continue
                if master.startswith("sg13g2_dllrq"):
                    latches += 1
                    net = expand(pins["D"], self.module)[0]
                    continue
                source = self.single_input(master)
                if source is None or source not in pins:
                    return None, "reaches %s (%s) pin %s" % (name, master, port_bit)
                if master.startswith("sg13g2_inv"):
                    inverted = not inverted
                net = expand(pins[source], self.module)[0]
                continue
            port = re.match(r"scan_in\[(\d+)\]$", net)
            if port and self.module.ports.get("scan_in") == "input":
                return {"start": int(port.group(1)), "length": length, "latches": latches,
                        "inverted": inverted, "flops": flops}, None
            return None, "reaches undriven net %s" % net


def trace_level(level, module, modules, blocks):
    netlist = Netlist(module, modules)
    chains = []
    failures = []
    for chain in range(SCAN_PORTS[level]):
        result, problem = netlist.trace("scan_out[%d]" % chain, blocks)
        if result is not None and result["start"] != chain:
            problem = "starts at scan_in[%d]" % result["start"]
            result = None
        if result is None:
            failures.append("%s chain %d: %s" % (level, chain, problem))
            chains.append({"length": None, "latches": 0, "inverted": False, "flops": []})
            continue
        if result["length"] == 0:
            failures.append("%s chain %d: holds no flop" % (level, chain))
        if result["length"] > CHAIN_LIMIT:
            failures.append("%s chain %d: %d flops, over the specification's %d"
                            % (level, chain, result["length"], CHAIN_LIMIT))
        chains.append(result)

    # Check that every scan flop sits in exactly one chain
    own = [flop for chain in chains for flop in chain["flops"] if "/" not in flop]
    missing = set(netlist.flops) - set(own)
    repeated = len(own) - len(set(own))
    latches = sum(chain["latches"] for chain in chains)
    progress("%s: %d scan flops, %d in chains, lock-up latches: %d"
             % (level, len(netlist.flops), len(set(own)), latches))
    if missing:
        failures.append("%s: %d scan flops in no chain, such as %s"
                        % (level, len(missing), sorted(missing)[0]))
    if repeated:
        failures.append("%s: %d flops counted in two chains" % (level, repeated))
    return chains, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(SCAN_PORTS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=800)
    parser.add_argument("--hclk-offsets", type=float, nargs="*", default=[0.0, 10.0, -10.0])
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Make cell models from the Liberty
    # read_liberty leaves out the clock gate, whose model is in the testbench folder.
    cells = os.path.join(args.work, "cells.v")
    progress("== %s: cell models from %s" % (args.level, os.path.basename(args.liberty)))
    subprocess.run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s"
                    % (args.liberty, cells)], check=True)

    # Read the netlists
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    clock_gate = os.path.join(repository, "tb", "scan_clock_gate.sv")
    modules = {}
    for path in [cells, clock_gate] + args.models:
        read_verilog(path, modules)
    netlists = [args.netlist]
    if args.level == "mfd_top":
        if not args.slice_netlist:
            raise SystemExit("the top needs --slice-netlist")
        netlists.insert(0, args.slice_netlist)
    for path in netlists:
        progress("== %s: reading %s" % (args.level, path))
        read_verilog(path, modules)

    # Trace the chains through the netlist
    failures = []
    blocks = {}
    if args.level == "mfd_top":
        blocks["mfd_slice"], slice_failures = trace_level("mfd_slice", modules["mfd_slice"], modules, {})
        failures += slice_failures
    chains, top_failures = trace_level(args.level, modules[args.level], modules, blocks)
    failures += top_failures
    for failure in failures:
        progress("trace: " + failure)

    # Write the expected lengths for the testbench
    # Bit 16 marks an inverting chain and a length of 0 an untraced one.
    expected = os.path.join(args.work, "expected.hex")
    with open(expected, "w") as handle:
        for chain in chains:
            length = chain["length"] or 0
            handle.write("%05x\n" % (length | (int(chain["inverted"]) << 16)))

    # Build the simulation
    progress("== %s: building the simulation (%d chains)" % (args.level, len(chains)))
    testbench = os.path.join(repository, "tb", "scan_shift_tb.sv")
    objects = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-O1", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-COMBDLY",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-PINMISSING",
               "--x-initial", "unique", "--timescale", "1ns/1ps", "-Wno-ZERODLY",
               "-GCHAINS=%d" % len(chains), "-GCYCLES=%d" % args.cycles,
               "-GCHAIN_LIMIT=%d" % CHAIN_LIMIT]
    if args.level == "mfd_top":
        command.append("+define+SCAN_TOP")
    command += [cells, clock_gate] + args.models + netlists + [testbench]
    build_log = os.path.join(args.work, "build.log")
    with open(build_log, "w") as log:
        build = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        progress("FAIL %s: the simulation did not build (see %s)" % (args.level, build_log))
        return 1
    progress("== %s: built in %.0f s" % (args.level, time.time() - started))

    # Shift through every chain at each hclk offset
    # Only the first run lists every chain, and later ones list failures.
    passed = not failures
    offsets = args.hclk_offsets if args.level == "mfd_top" else [0.0]
    for offset in offsets:
        if args.level == "mfd_top":
            progress("== %s: shift with hclk %g ns after clk" % (args.level, offset))
        command = [os.path.join(objects, "scan_shift"), "+expected=" + expected,
                   "+hclk_offset_ns=%g" % offset, "+verilator+rand+reset+2", "+verilator+seed+7"]
        if offset != offsets[0]:
            command.append("+brief")
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(args.work, "shift_%g.log" % offset), "w") as log:
            log.write(run.stdout)
        sys.stdout.write(run.stdout)
        passed = passed and run.returncode == 0 and "SCAN SHIFT PASS" in run.stdout
    progress("%s %s: scan shift through %d chains, %.0f s in all"
             % ("PASS" if passed else "FAIL", args.level, len(chains), time.time() - started))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
