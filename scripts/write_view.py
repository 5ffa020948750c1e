#!/usr/bin/env python3
"""Liberty view of a level with its own derates"""

import argparse
import bisect
import re
import sys
from collections import defaultdict

TOLERANCE_NS = 0.002

# Margin on the late copy of every clock-to-output arc
# A timer drives the outside net from the view's table, which came out up to
# 2 ps earlier than the level's own driver behind its wire in flat timing.
LATE_OUTPUT_MARGIN_NS = 0.005
CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
KEPT_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
CONDITIONS = {"0": ("!test_mode & !scan_en", "test_mode == 1'b0 && scan_en == 1'b0"),
              "1": ("test_mode & scan_en", "test_mode == 1'b1 && scan_en == 1'b1")}


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# Parse a Liberty file into nested groups
def parse_liberty(path):
    text = open(path).read()
    tokens = re.finditer(r'(\{)|(\})|([^{};]+;)|([^{};]+(?=\{))', text, re.S)
    root = {"head": "root", "items": []}
    stack = [root]
    pending = None
    for match in tokens:
        opening, closing, statement, header = match.groups()
        if header is not None:
            pending = header.strip()
        elif opening:
            group = {"head": pending, "items": []}
            stack[-1]["items"].append(group)
            stack.append(group)
            pending = None
        elif closing:
            stack.pop()
        elif statement is not None and statement.strip() != ";":
            stack[-1]["items"].append(statement.strip())
    if len(stack) != 1:
        fail(f"unbalanced braces in {path}")
    return root


def groups(group, kind):
    return [item for item in group["items"] if isinstance(item, dict) and item["head"].split("(")[0].strip() == kind]


def attribute(group, name):
    for item in group["items"]:
        if isinstance(item, str):
            key, _, value = item.rstrip(";").partition(":")
            if key.strip() == name:
                return value.strip().strip('"')
    return None


def group_name(group):
    match = re.match(r'\w+\s*\(\s*"?([^")]*)"?\s*\)', group["head"])
    return match.group(1) if match else ""


def numbers(group, name):
    for item in group["items"]:
        if isinstance(item, str) and item.startswith(name):
            return [float(value) for value in re.findall(r'[-0-9.eE]+', item.split("(", 1)[1])]
    return None


# Collect the pins of the cell, bus members included
def model_pins(library):
    cell = groups(library, "cell")
    if len(cell) != 1:
        fail("the model does not hold exactly one cell")
    pins = {}
    for pin in groups(cell[0], "pin"):
        pins[group_name(pin)] = pin
    for bus in groups(cell[0], "bus"):
        for pin in groups(bus, "pin"):
            pins[group_name(pin)] = pin
    return cell[0], pins


# Read the arcs that the model holds
def model_arcs(pins):
    arcs = {}
    for name, pin in pins.items():
        for timing in groups(pin, "timing"):
            kind = attribute(timing, "timing_type")
            if kind not in KEPT_TYPES:
                fail(f"pin {name} has a {kind} arc, which this writer does not take")
            related = attribute(timing, "related_pin")
            entry = {"timing": timing, "tables": {}}
            for table in timing["items"]:
                if isinstance(table, dict):
                    entry["tables"][table["head"].split("(")[0].strip()] = table
            arcs[(name, kind, related)] = entry
    return arcs


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    options.early, options.late = read_derates(options.margins)

    # Read the measurements
    lines = open(f"{options.work}/arcs.tsv").read().splitlines()
    if not lines or lines[-1] != "end":
        fail("arcs.tsv is incomplete")
    checks = defaultdict(dict)
    nominal_checks = {}
    outputs = defaultdict(dict)
    nominal_outputs = {}
    port_slews = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("check", "nominal_check") and len(fields) == 9:
            _, mode, pin, role, clock, rf, data_slew, clock_slew, value = fields
            if kind == "check":
                checks[(mode, pin, role, clock, rf)][(float(data_slew), float(clock_slew))] = float(value)
            else:
                nominal_checks[(mode, pin, role, clock, rf)] = float(value)
        elif kind in ("output", "nominal_output") and len(fields) == 8:
            _, mode, pin, clock, rf, side, clock_slew, value = fields
            if kind == "output":
                outputs[(mode, pin, clock, rf, side)][float(clock_slew)] = float(value)
            else:
                nominal_outputs[(mode, pin, clock, rf, side)] = float(value)
        elif kind == "slew" and len(fields) == 5:
            _, pin, rf, latest, earliest = fields
            port_slews[(pin, rf)] = (float(latest), float(earliest))
        else:
            fail(f"unparsed line in arcs.tsv: {line}")

    # Read the nominal models
    models = {}
    for mode in ("0", "1"):
        library = parse_liberty(f"{options.work}/nominal_test_mode_{mode}.lib")["items"][0]
        cell, pins = model_pins(library)
        models[mode] = {"library": library, "cell": cell, "pins": pins, "arcs": model_arcs(pins)}

    # Compare the nominal measurements with the models
    problems = []
    for mode, model in models.items():
        for (pin, kind, related), entry in model["arcs"].items():
            if kind in ("setup_rising", "hold_rising"):
                role = "setup" if kind == "setup_rising" else "hold"
                for rf in ("rise", "fall"):
                    table = entry["tables"].get(f"{rf}_constraint")
                    measured = nominal_checks.get((mode, pin, role, related, rf))
                    if table is None and measured is None:
                        continue
                    if table is None or measured is None:
                        problems.append(f"test_mode {mode} {pin} {role} {rf}: model {table is not None}, measured {measured is not None}")
                        continue
                    value = numbers(table, "values")[0]
                    if abs(value - measured) > TOLERANCE_NS:
                        problems.append(f"test_mode {mode} {pin} {role} {rf}: model {value}, measured {measured}")
            elif kind == "rising_edge":
                load = float(attribute(model["pins"][pin], "capacitance"))
                for rf in ("rise", "fall"):
                    table = entry["tables"].get(f"cell_{rf}")
                    measured = nominal_outputs.get((mode, pin, related, rf, "late"))
                    if table is None or measured is None:
                        problems.append(f"test_mode {mode} {pin} {rf}: clock-to-output in model {table is not None}, measured {measured is not None}")
                        continue
                    value = interpolate(numbers(table, "index_1"), numbers(table, "values"), load)
                    if abs(value - measured) > TOLERANCE_NS:
                        problems.append(f"test_mode {mode} {pin} clock-to-output {rf}: model {value:.5f}, measured {measured}")
    for (mode, pin, role, clock, rf) in nominal_checks:
        kind = CHECK_TYPES[role]
        if (pin, kind, clock) not in models[mode]["arcs"]:
            problems.append(f"test_mode {mode} {pin} {role} {rf}: measured, but not in the model")
    for problem in problems[:20]:
        print(f"FAIL nominal arc differs from write_timing_model: {problem}")
    if problems:
        fail(f"{len(problems)} nominal arcs differ from the model")
    print(f"== {options.level} {options.corner}: {len(nominal_checks)} nominal check arcs and {len(nominal_outputs)} output arrivals equal the model")

    # Combine the two slew sweeps into tables
    data_axis = sorted({point[0] for table in checks.values() for point in table})
    clock_axis = sorted({point[1] for table in checks.values() for point in table} | {slew for table in outputs.values() for slew in table})
    data_base, clock_base = data_axis[0], clock_axis[0]

    def check_table(points):
        base = points[(data_base, clock_base)]
        rows = []
        for data in data_axis:
            rows.append([points[(data, clock_base)] + points[(data_base, clock)] - base for clock in clock_axis])
        return rows

    # Decide which arcs depend on test_mode
    # A timer drops a pin's unconditional arcs where conditional ones join the
    # same pins, so setup and hold of one pin and clock share their conditions.
    check_arcs = defaultdict(dict)
    for (mode, pin, role, clock, rf), points in checks.items():
        missing = [(d, c) for d in data_axis for c in clock_axis if (d == data_base or c == clock_base) and (d, c) not in points]
        if missing:
            fail(f"test_mode {mode} {pin} {role} {rf}: no measurement at slews {missing[0]}")
        check_arcs[(pin, clock)].setdefault(mode, {})[(role, rf)] = check_table(points)

    output_arcs = defaultdict(dict)
    for (mode, pin, clock, rf, side), points in outputs.items():
        if set(points) != set(clock_axis):
            fail(f"test_mode {mode} {pin} {rf} {side}: clock slews {sorted(points)} against {clock_axis}")
        output_arcs[(pin, clock)].setdefault(mode, {})[(rf, side)] = [points[slew] for slew in clock_axis]

    # Keep each early copy at or below its late copy
    # A timer reads the latest of two parallel clock-to-output arcs for setup,
    # so an early copy above the late one would be read as the late arrival.
    # That happens where the late arrival is measured without clock latency
    # (VIEW_IGNORE_LATENCY) and the early one with it. Lowering the early copy
    # to the late one is earlier, so hold stays on the safe side.
    lowered = []
    for (pin, clock), by_mode in output_arcs.items():
        for mode, tables in by_mode.items():
            for rf in ("rise", "fall"):
                late, early = tables.get((rf, "late")), tables.get((rf, "early"))
                if late is None or early is None:
                    continue
                if any(e > l for e, l in zip(early, late)):
                    lowered.append(f"{pin} {rf} from {clock}, test_mode {mode}: up to "
                                   f"{max(e - l for e, l in zip(early, late)):.3f} ns")
                    tables[(rf, "early")] = [min(e, l) for e, l in zip(early, late)]
    for item in sorted(lowered):
        print(f"== {options.level} {options.corner}: early copy lowered to the late one: {item}")

    # Write the library
    base = models["0"]
    out = []
    write = out.append
    write(f"/* {options.level} at {options.corner}, written by scripts/write_view.py from the arcs that scripts/view_arcs.tcl measured")
    write(f"   with the level's derates ({options.early} early, {options.late} late). Check arcs carry the derates; each")
    write(f"   clock-to-output arc comes as a late and an early copy. */")
    library = base["library"]
    write(f"{library['head']} {{")
    for item in library["items"]:
        if isinstance(item, dict) and item["head"].startswith("cell"):
            continue
        write_item(item, 1, write)

    # Add the tables' templates
    write(f"  lu_table_template(view_check) {{")
    write(f"    variable_1 : constrained_pin_transition;")
    write(f"    variable_2 : related_pin_transition;")
    write(f"    index_1(\"{axis_text(data_axis)}\");")
    write(f"    index_2(\"{axis_text(clock_axis)}\");")
    write(f"  }}")
    load_axes = {}
    for model in models.values():
        for (pin, kind, related), entry in model["arcs"].items():
            if kind == "rising_edge":
                axis = tuple(numbers(entry["tables"]["cell_rise"], "index_1"))
                load_axes.setdefault(axis, f"view_delay_{len(load_axes) + 1}")
    for axis, name in load_axes.items():
        write(f"  lu_table_template({name}) {{")
        write(f"    variable_1 : input_net_transition;")
        write(f"    variable_2 : total_output_net_capacitance;")
        write(f"    index_1(\"{axis_text(clock_axis)}\");")
        write(f"    index_2(\"{axis_text(axis)}\");")
        write(f"  }}")

    # Write the cell with new arcs on every pin
    cell = base["cell"]
    write(f"  {cell['head']} {{")
    counts = defaultdict(int)

    def write_pin(pin_group, indent):
        name = group_name(pin_group)
        pad = "  " * indent
        write(f"{pad}{pin_group['head']} {{")
        for item in pin_group["items"]:
            if isinstance(item, str):
                write(f"{pad}  {item}")
            elif item["head"].split("(")[0].strip() != "timing":
                write_item(item, indent + 1, write)

        # Let the earliest analysis see no load at an input
        # The view lumps the level's input net at its pin, which slows the
        # outside driver more than the distributed wire does.
        capacitance = attribute(pin_group, "capacitance")
        if attribute(pin_group, "direction") == "input" and capacitance is not None:
            for rf in ("rise", "fall"):
                write(f"{pad}  {rf}_capacitance_range(0.0, {capacitance});")
        for timing in groups(pin_group, "timing"):
            kind = attribute(timing, "timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                factor = options.late if kind.startswith("max") else options.early
                write_scaled(timing, factor, indent + 1, write)
                counts["clock tree"] += 1
        for (pin, clock), by_mode in sorted(check_arcs.items()):
            if pin != name:
                continue
            for mode, condition, tables in conditioned(by_mode):
                for role in ("hold", "setup"):
                    by_rf = {rf: table for (kind, rf), table in tables.items() if kind == role}
                    if by_rf:
                        write_check(clock, role, condition, by_rf, indent + 1, write)
                        counts[role] += 1
        for (pin, clock), by_mode in sorted(output_arcs.items()):
            if pin != name:
                continue
            for mode, condition, tables in conditioned(by_mode):
                for side in ("late", "early"):
                    nominal = models[mode]["arcs"].get((pin, "rising_edge", clock))
                    if nominal is None:
                        fail(f"test_mode {mode} {pin}: no nominal clock-to-output arc from {clock}")
                    load = float(attribute(models[mode]["pins"][pin], "capacitance"))
                    write_output(clock, side, condition, tables, nominal, load, port_slews, pin, options, load_axes, clock_axis,
                                 indent + 1, write)
                    counts["clock-to-output"] += 1
        write(f"{pad}}}")

    for item in cell["items"]:
        if isinstance(item, str):
            write(f"    {item}")
        elif item["head"].startswith("pin"):
            write_pin(item, 2)
        elif item["head"].startswith("bus"):
            write(f"    {item['head']} {{")
            for member in item["items"]:
                if isinstance(member, str):
                    write(f"      {member}")
                elif member["head"].startswith("pin"):
                    write_pin(member, 3)
                else:
                    write_item(member, 3, write)
            write("    }")
        else:
            write_item(item, 2, write)
    write("  }")
    write("}")
    open(options.output, "w").write("\n".join(out) + "\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"== {options.level} {options.corner}: wrote {options.output} ({summary})")


# Read the derates that the sign-off constraints apply
# The output tables scale the driver's own delay by the cell derate, so the
# cell and net derates must agree.
def read_derates(path):
    found = {}
    for line in open(path):
        match = re.match(r'\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$', line)
        if match:
            found[(match.group(1), match.group(3))] = float(match.group(2))
    for side in ("early", "late"):
        if found.get((side, "cell_delay")) is None or found.get((side, "cell_delay")) != found.get((side, "net_delay")):
            fail(f"{path} does not set one {side} derate on cell and net delays")
    return found[("early", "cell_delay")], found[("late", "cell_delay")]


# Compare the tables of two test states, row by row where they have rows
def same_tables(first, second):
    def values(table):
        return [value for row in table for value in (row if isinstance(row, list) else [row])]
    return first.keys() == second.keys() and all(
        all(abs(a - b) <= TOLERANCE_NS for a, b in zip(values(first[key]), values(second[key]))) for key in first)


# Split an arc by test_mode where its two values differ
def conditioned(by_mode):
    if set(by_mode) == {"0", "1"} and same_tables(by_mode["0"], by_mode["1"]):
        return [("0", None, by_mode["0"])]
    return [(mode, CONDITIONS[mode], by_mode[mode]) for mode in sorted(by_mode)]


def axis_text(axis):
    return ", ".join(f"{value:.5f}" for value in axis)


def rows_text(rows):
    return ", \\\n".join('"' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in rows)


def write_item(item, indent, write):
    pad = "  " * indent
    if isinstance(item, str):
        write(f"{pad}{item}")
        return
    write(f"{pad}{item['head']} {{")
    for member in item["items"]:
        write_item(member, indent + 1, write)
    write(f"{pad}}}")


def write_scaled(timing, factor, indent, write):
    pad = "  " * indent
    write(f"{pad}timing() {{")
    for item in timing["items"]:
        if isinstance(item, str):
            write(f"{pad}  {item}")
        else:
            write(f"{pad}  {item['head']} {{")
            for member in item["items"]:
                if member.startswith("values"):
                    values = [float(value) * factor for value in re.findall(r'[-0-9.eE]+', member.split("(", 1)[1])]
                    write(f"{pad}    values(\"{', '.join(f'{value:.5f}' for value in values)}\");")
                else:
                    write(f"{pad}    {member}")
            write(f"{pad}  }}")
    write(f"{pad}}}")


def write_check(clock, role, condition, tables, indent, write):
    pad = "  " * indent
    write(f"{pad}timing() {{")
    write(f"{pad}  related_pin : \"{clock}\";")
    write(f"{pad}  timing_type : {CHECK_TYPES[role]};")
    if condition:
        write(f"{pad}  when : \"{condition[0]}\";")
        write(f"{pad}  sdf_cond : \"{condition[1]}\";")
    for rf in ("rise", "fall"):
        if rf in tables:
            write(f"{pad}  {rf}_constraint(view_check) {{")
            write(f"{pad}    values({rows_text(tables[rf])});")
            write(f"{pad}  }}")
    write(f"{pad}}}")


def write_output(clock, side, condition, tables, nominal, load, port_slews, pin, options, load_axes, clock_axis, indent, write):
    pad = "  " * indent
    factor = options.late if side == "late" else options.early
    write(f"{pad}timing() {{")
    write(f"{pad}  related_pin : \"{clock}\";")
    write(f"{pad}  timing_type : rising_edge;")
    label = f"{condition[1]} {side}" if condition else side
    if condition:
        write(f"{pad}  when : \"{condition[0]}\";")
    write(f"{pad}  sdf_cond : \"{label}\";")
    for rf in ("rise", "fall"):
        if (rf, side) not in tables:
            continue
        table = nominal["tables"][f"cell_{rf}"]
        axis = numbers(table, "index_1")
        values = numbers(table, "values")
        at_load = interpolate(axis, values, load)
        # Add the driver's own delay into the outside load
        margin = LATE_OUTPUT_MARGIN_NS if side == "late" else 0.0
        rows = [[arrival + margin + factor * (value - at_load) for value in values] for arrival in tables[(rf, side)]]
        write(f"{pad}  cell_{rf}({load_axes[tuple(axis)]}) {{")
        write(f"{pad}    index_1(\"{axis_text(clock_axis)}\");")
        write(f"{pad}    index_2(\"{axis_text(axis)}\");")
        write(f"{pad}    values({rows_text(rows)});")
        write(f"{pad}  }}")
        # Give the slew at the pin, not at the level's driver
        # The late copy takes the larger slew that the level's wire gives the
        # pin, the early copy the smaller of the two.
        transition = nominal["tables"][f"{rf}_transition"]
        slew_axis = numbers(transition, "index_1")
        slews = numbers(transition, "values")
        at_driver = interpolate(slew_axis, slews, load)
        if (pin, rf) not in port_slews:
            fail(f"no slew measured at output {pin} ({rf})")
        latest, earliest = port_slews[(pin, rf)]
        if side == "late":
            slews = [value + max(0.0, latest - at_driver) for value in slews]
        else:
            slews = [value + min(0.0, earliest - at_driver) for value in slews]
        write(f"{pad}  {transition['head']} {{")
        write(f"{pad}    index_1(\"{axis_text(slew_axis)}\");")
        write(f"{pad}    values(\"{', '.join(f'{value:.5f}' for value in slews)}\");")
        write(f"{pad}  }}")
    write(f"{pad}}}")


if __name__ == "__main__":
    main()
