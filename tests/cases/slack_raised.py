#!/usr/bin/env python3
"""Bad input for the correlation check: a routed endpoint dump with every slack raised by a number of ps."""
import sys

source, target, raised = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as dump, open(target, "w") as out:
    for line in dump:
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or fields[0] == "endpoint" or len(fields) != 3:
            out.write(line)
            continue
        values = [text if text == "-" else f"{float(text) + raised:.3f}" for text in fields[1:]]
        out.write("\t".join([fields[0]] + values) + "\n")
