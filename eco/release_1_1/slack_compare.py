#!/usr/bin/env python3
"""Endpoint slack of two sign-off runs

Reads the endpoint slacks that the sign-off runs wrote
(timing/MODE/CORNER/sta.tsv) and lists the worst slack of each mode, corner
and check in both, and every endpoint whose slack moved by more than the
threshold, with the AHB slave's own endpoints apart.
"""

import argparse
import os
import re
import sys

CHECKS = {"setup": ("setup", "output setup", "latch setup"), "hold": ("hold", "output hold")}


def slacks(folder, mode, corner):
    """Worst slack and start point of each endpoint, by check."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit("slack_compare: FAIL, %s is missing" % path)
    result = {check: {} for check in CHECKS}
    kinds = {kind: check for check, names in CHECKS.items() for kind in names}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] not in kinds:
            continue
        try:
            value = float(fields[4])
        except ValueError:
            sys.exit("slack_compare: FAIL, unreadable slack line in %s: %s" % (path, line.strip()))
        endpoint, start = fields[5], fields[6] if len(fields) > 6 else ""
        check = kinds[fields[2]]
        known = result[check].get(endpoint)
        if known is None or value < known[0]:
            result[check][endpoint] = (value, start)
    if not result["setup"] or not result["hold"]:
        sys.exit("slack_compare: FAIL, no setup or hold slack in %s" % path)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the release")
    parser.add_argument("--after", required=True, help="sign-off folder after the ECO")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--threshold", type=float, default=0.005, help="ns")
    parser.add_argument("--inside", default=r"^(u_ahb_regs\.|ahb_|eco1_)",
                        help="pattern of the patched block's endpoints and start points")
    args = parser.parse_args()
    inside = re.compile(args.inside)

    print("%-6s %-16s %-5s %10s %10s  %s" % ("mode", "corner", "check", "before", "after", "worst endpoint after"))
    moved = []
    for mode in args.modes:
        for corner in args.corners:
            before = slacks(args.before, mode, corner)
            after = slacks(args.after, mode, corner)
            for check in CHECKS:
                worst_before = min(before[check].values())
                worst_after = min(after[check].items(), key=lambda item: item[1][0])
                print("%-6s %-16s %-5s %10.3f %10.3f  %s" % (mode, corner, check, worst_before[0],
                                                             worst_after[1][0], worst_after[0]))
                for endpoint, (value, start) in after[check].items():
                    if endpoint not in before[check]:
                        continue
                    delta = value - before[check][endpoint][0]
                    if abs(delta) > args.threshold:
                        where = "slave" if inside.search(endpoint) or inside.search(start) else "outside"
                        moved.append((where, mode, corner, check, endpoint, start,
                                      before[check][endpoint][0], value, delta))

    print()
    print("endpoints whose slack moved by more than %.3f ns: %d in the AHB slave, %d outside it"
          % (args.threshold, sum(1 for m in moved if m[0] == "slave"), sum(1 for m in moved if m[0] == "outside")))
    for where, mode, corner, check, endpoint, start, old, new, delta in sorted(moved):
        print("%-7s %-6s %-16s %-5s %8.3f -> %8.3f (%+.3f)  %s from %s"
              % (where, mode, corner, check, old, new, delta, endpoint, start))


if __name__ == "__main__":
    main()
