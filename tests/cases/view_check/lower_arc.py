#!/usr/bin/env python3
"""Copy of a Liberty view with one pin's check arcs lowered"""

import re
import sys

library, pin, arc, step, output = sys.argv[1:6]
step = float(step)
lines = open(library).read().split("\n")

# Lower every constraint value of the pin's arcs of that type
inside = False
lowering = False
group_end = None
tables = 0
for index, line in enumerate(lines):
    if re.match(r"\s*pin\(", line):
        inside = f'pin("{pin}")' in line
    if re.match(r"\s*timing\(\) \{", line):
        group_end = line[:line.index("timing")] + "}"
    if inside and f"timing_type : {arc};" in line:
        lowering = True
    if lowering and re.search(r"_constraint\(", line):
        tables += 1
    if lowering and ("values(" in line or line.startswith('"')):
        lines[index] = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group()) - step:.5f}", line)
    if lowering and line == group_end:
        lowering = False

if tables < 2:
    sys.exit(f"lowered {tables} tables of {pin}, not at least 2")
open(output, "w").write("\n".join(lines))
print(f"lowered {tables} {arc} tables of {pin} by {step} ns")
