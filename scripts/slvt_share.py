#!/usr/bin/env python3
"""Share of SLVT among the standard cells of a flat netlist, held to a limit."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=0.35)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*\.", source.read(), re.M)

    # Macros, taps, fillers and decaps aside
    cells = [master for master in masters
             if re.search(r"_ASAP7_75t_(R|L|SL)$", master) and not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    if not cells:
        sys.exit(f"slvt: no standard cells found in {arguments.netlist}")
    slvt = sum(master.endswith("_SL") for master in cells)
    share = slvt / len(cells)

    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"slvt: {slvt:,} of {len(cells):,} cells, {100 * share:.1f}% (limit {100 * arguments.limit:.0f}%): {verdict}"
          f" in {arguments.netlist}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
