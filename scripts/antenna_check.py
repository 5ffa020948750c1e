"""Antenna check of a merged GDS across macro edges.

The flow's check_antennas reads the macros' LEFs, which leave out the wire and
the gates inside a hardened slice and part of an SRAM input's inner wire. The
kit's antenna.drc reads the merged GDS, but it counts a net as protected as
soon as any diffusion joins it on any metal. This check runs a run-time copy of
that deck in which a diffusion (a driver or a diode) protects a gate only from
the layer that joins it, and the limits stay the kit's. Every gate that the
copy reports fails the check.

The copy is written into the work folder at each run, from the kit's deck, by
three edits that must each match the kit's text exactly.

Usage: antenna_check.py GDS --top CELL --work DIR [--threads N]
Prints 'antenna: PASS' or 'antenna: FAIL, ...' and exits 0 or 1; a deck that
can't be written or run, or a report it can't read, is a failure too.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The kit's text and what it becomes, with the count that must match
EDITS = [
    # A net is never judged as a whole as having a diode
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
    # At each layer, a diffusion joined so far zeroes that layer's ratio
    ("{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },', 1),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area", 1),
]

# The deck's checks, each of which must be in its report
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{layer}" for rule in "be" for layer in LAYERS]
              + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])


def fail(message):
    print(f"antenna: FAIL, {message}")
    sys.exit(1)


def write_deck(work):
    """Write the strict copy of the kit's deck and return its path."""
    source = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DECK)
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"can't read the kit's deck: {error}")
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            fail(f"the kit's deck holds {found} of '{old}', where the check edits {count}")
        text = text.replace(old, new)
    # The deck finds its rule values beside itself
    text, found = re.subn(r"(?m)^ *script_dir = .*$",
                          f"script_dir = '{os.path.dirname(source)}'", text)
    if found != 1:
        fail(f"the kit's deck sets script_dir {found} times, where the check edits 1")
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def centre(polygon):
    """Centre of a report polygon 'polygon: (x,y;x,y;...)'."""
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", polygon)
    if not points:
        fail(f"unparsed polygon in the report: {polygon}")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(report):
    """Return the report's gates: {(cell, x, y): {'rules': [...], 'ratio': worst}}."""
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"can't read the report {report}: {error}")
    names = {node.findtext("name") for node in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        fail(f"the report lacks {len(missing)} of the deck's checks: {' '.join(missing)}")
    gates = {}
    items = root.find("items")
    for item in ([] if items is None else items):
        rule = item.findtext("category", "").strip("'")
        if rule not in CATEGORIES:
            fail(f"the report holds an unknown check '{rule}'")
        values = [value.text or "" for value in item.iter("value")]
        polygons = [value for value in values if value.startswith("polygon:")]
        if len(polygons) != 1:
            fail(f"an item of {rule} holds {len(polygons)} polygons")
        x, y = centre(polygons[0])
        ratios = []
        for value in values:
            match = re.match(r"\[#(sum_\w+|m1_ratio)\] float: (\S+)$", value)
            if match:
                ratios.append(float(match.group(2)))
        key = (item.findtext("cell", ""), round(x, 3), round(y, 3))
        gate = gates.setdefault(key, {"rules": [], "ratio": 0.0})
        gate["rules"].append(rule)
        gate["ratio"] = max([gate["ratio"]] + ratios)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    # KLayout reads and writes paths from the deck's folder: give it whole ones
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.gds):
        fail(f"no layout {args.gds}")
    deck = write_deck(args.work)
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={log}.deck"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"klayout exited with {status} (see {log})")
    gates = read_report(report)
    for (cell, x, y), gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        print(f"antenna: {cell} gate at ({x:.3f}, {y:.3f}): ratio {gate['ratio']:.1f}, "
              f"{' '.join(gate['rules'])}")
    if gates:
        noun = "gate" if len(gates) == 1 else "gates"
        fail(f"{len(gates)} {noun} over the kit's limits in {args.gds}")
    print(f"antenna: PASS, no gate over the kit's limits in {args.gds} ({len(CATEGORIES)} checks)")


if __name__ == "__main__":
    main()
