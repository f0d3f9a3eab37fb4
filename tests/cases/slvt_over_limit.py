#!/usr/bin/env python3
"""Bad input for the SLVT check: a netlist copy with every second standard cell made SLVT."""

import itertools
import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

counter = itertools.count()
cell = re.compile(r"^(\s*\w+_ASAP7_75t_)(R|L)(\s+(?:\\\S+|\w+)\s*\(\s*\.)", re.M)
text = cell.sub(lambda match: match.group(1) + ("SL" if next(counter) % 2 == 0 else match.group(2)) + match.group(3), text)

with open(target, "w") as netlist:
    netlist.write(text)
print("case: every second cell of another Vt made SLVT")
