#!/usr/bin/env python3
"""Bad input for the stage gates: a copy of the stage margin table with one stage's margin raised to 1250 ps."""

import sys

source, target, stage = sys.argv[1:4]
try:
    with open(source) as table:
        lines = table.read().split("\n")
except OSError as error:
    sys.exit(f"case: {source}: {error.strerror}")

raised = 0
for index, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0] == stage and len(fields) > 1:
        fields[1] = "+1250.0"
        lines[index] = "\t".join(fields)
        raised += 1
if raised != 1:
    sys.exit(f"case: {source} has {raised} rows for stage {stage}, not one")

with open(target, "w") as table:
    table.write(f"# case: the {stage} margin raised to one clock period\n" + "\n".join(lines))
print(f"case: the {stage} margin raised to +1250.0 ps, one clock period")
