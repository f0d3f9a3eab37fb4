#!/usr/bin/env python3
"""Setup and hold of each corner from a finish log; fails on negative setup at slow or hold at fast, or a missing table."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    arguments = parser.parse_args()

    tables = {}
    current = None
    with open(arguments.log) as log:
        for line in log:
            line = line.strip()
            match = re.match(r"^(slow|fast) (max|min)$", line)
            if match:
                current = match.groups()
                tables[current] = {}
                continue
            if current is None:
                continue
            match = re.match(r"^(\S.*?)\s+(-?\d+\.\d+)$", line)
            if match and match.group(1) != "Group":
                tables[current][match.group(1)] = float(match.group(2))
            elif line == "" and tables[current]:
                current = None

    failed = 0
    for corner, delay in (("slow", "max"), ("slow", "min"), ("fast", "max"), ("fast", "min")):
        groups = tables.get((corner, delay))
        if not groups:
            print(f"timing: no {corner} {delay} table in {arguments.log}")
            failed += 1
            continue
        worst = min(groups.values())
        kind = "setup" if delay == "max" else "hold"
        judged = (corner, delay) in (("slow", "max"), ("fast", "min"))
        verdict = ("pass" if worst >= 0 else "FAIL") if judged else "shown"
        failed += verdict == "FAIL"
        detail = ", ".join(f"{group} {slack:.1f}" for group, slack in groups.items())
        print(f"timing: {corner} {kind} worst {worst:.1f} ps ({detail}): {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
