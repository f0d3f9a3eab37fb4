#!/usr/bin/env python3
"""Bad input for the scan shift check: a netlist copy whose flop u_chain_control.rpl_busy has its scan input open."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

# Synthesis adds a suffix such as $_SDFF_PP0_ to the register's name
flop = re.compile(r"(\\u_chain_control\.rpl_busy\S*\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
text, count = flop.subn(r"\1\3", text)
if count != 1:
    sys.exit(f"{source}: {count} scan inputs of u_chain_control.rpl_busy, expected one")

with open(target, "w") as netlist:
    netlist.write(text)
print("case: scan input of u_chain_control.rpl_busy left open")
