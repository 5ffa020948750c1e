#!/usr/bin/env python3
"""Write the table of slice port budgets as built for the integration notes.

Reads the budgets that make slice-budgets measured (build/budgets/summary.rst)
and the slice alone against them (build/budgets/check.rst, make
slice-budgets-check), and prints a reStructuredText list table for one mode:
each group's worst -max and -min at slow and fast, the slice's worst slack
alone, and how the budgets stand against the planned ones. It also prints the
largest pessimism (flat slack less the slack alone) for setup and hold.

Usage: budget_table.py [SUMMARY [CHECK [MODE]]]
"""
import sys

CASE_ANALYSIS = {"scan_en", "test_mode"}
# A -max within this of the planned one counts as about as planned
NEAR_NS = 0.05


def tables(path, width):
    """Rows of each simple table in an rst file, keyed by the line above it."""
    rows = {}
    title = None
    current = None
    rules = 0
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("="):
                rules += 1
                if rules == 1:
                    current = rows.setdefault(title, [])
                elif rules == 3:
                    rules = 0
                    current = None
                continue
            if current is not None and rules == 2 and line.strip():
                fields = line.split()
                if len(fields) < width:
                    sys.exit(f"budget_table: short line in {path}: {line}")
                current.append(fields)
            elif rules == 0 and line.strip():
                title = line.strip()
    return rows


def main():
    summary = sys.argv[1] if len(sys.argv) > 1 else "build/budgets/summary.rst"
    check = sys.argv[2] if len(sys.argv) > 2 else "build/budgets/check.rst"
    mode = sys.argv[3] if len(sys.argv) > 3 else "func"

    budgets = {}
    directions = {}
    planned = {}
    section = tables(summary, 14).get(f"Slice ports in {mode} (ns)")
    if not section:
        sys.exit(f"budget_table: no table of {mode} in {summary}")
    for fields in section[1:] if section[0][0] == "group" else section:
        group, direction, corner, kind, plan, budget = fields[0], fields[1], fields[2], fields[3], fields[4], fields[9]
        budgets[(group, corner, kind)] = float(budget)
        planned[(group, kind)] = float(plan)
        directions[group] = direction

    alone = {}
    pessimism = {}
    rows = [r for rows in tables(check, 9).values() for r in rows if r[0] == mode]
    if not rows:
        sys.exit(f"budget_table: no line of {mode} in {check}")
    for fields in rows:
        _, corner, group, kind, _, flat, own, extra, verdict = fields[:9]
        if verdict not in ("ok", "no"):
            sys.exit(f"budget_table: {check} has verdict {verdict} for {group} {kind} at {corner}")
        if own != "-":
            alone[(group, corner, kind)] = float(own)
            pessimism[(group, corner, kind)] = float(extra)

    def against(group):
        if group in CASE_ANALYSIS:
            return "as planned (case analysis)"
        words = []
        high = budgets[(group, "slow", "setup")] - planned[(group, "setup")]
        if high > NEAR_NS:
            words.append("setup tighter")
        elif high >= -NEAR_NS:
            words.append("setup about as planned")
        else:
            words.append("setup looser")
        low = {corner: budgets[(group, corner, "hold")] - planned[(group, "hold")] for corner in ("slow", "fast")}
        if low["slow"] < 0 and low["fast"] < 0:
            words.append("hold tighter")
        elif low["fast"] < 0:
            words.append(f"hold {-low['fast']:.2f} tighter at fast")
        elif low["slow"] < 0:
            words.append(f"hold {-low['slow']:.2f} tighter at slow")
        else:
            words.append("hold looser")
        return "; ".join(words)

    def slack(group, corner):
        pair = [alone.get((group, corner, kind)) for kind in ("setup", "hold")]
        return "n/a" if None in pair else f"{pair[0]:.3f}, {pair[1]:.3f}"

    print(f".. Written by scripts/budget_table.py from {summary} and {check} ({mode}).")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 12 6 9 11 11 12 12 27")
    print()
    for heading in ("Group", "Dir.", "Planned max, min", "Slow max, min", "Fast max, min",
                    "Slack alone, slow setup, hold", "Slack alone, fast setup, hold", "Against the plan"):
        print(f"   {'*' if heading == 'Group' else ' '} - {heading}")
    for group in sorted(directions):
        cells = [
            f"``{group}``",
            directions[group],
            f"{planned[(group, 'setup')]:.2f}, {planned[(group, 'hold')]:.2f}",
            f"{budgets[(group, 'slow', 'setup')]:.2f}, {budgets[(group, 'slow', 'hold')]:.2f}",
            f"{budgets[(group, 'fast', 'setup')]:.2f}, {budgets[(group, 'fast', 'hold')]:.2f}",
            slack(group, "slow"),
            slack(group, "fast"),
            against(group),
        ]
        for index, cell in enumerate(cells):
            print(f"   {'*' if index == 0 else ' '} - {cell}")
    print()
    for kind in ("setup", "hold"):
        worst = max((value, key) for key, value in pessimism.items() if key[2] == kind)
        print(f".. largest {kind} pessimism {worst[0]:.3f} ns: {worst[1][0]} at {worst[1][1]}")


if __name__ == "__main__":
    main()
