#!/usr/bin/env python3
"""Routed dump of the stage margins from the sign-off timing of one mode."""

import argparse
import os
import sys

from stage_margins import Failure as DumpFailure, read_slacks
from timing_correlate import FLOW_HEADER, Failure, read_signoff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of one mode, holding SS/ and FF/")
    parser.add_argument("--out", required=True, help="routed dump to write")
    arguments = parser.parse_args()

    try:
        setup = read_signoff(os.path.join(arguments.signoff, "SS", "sta.tsv"), "max")
        hold = read_signoff(os.path.join(arguments.signoff, "FF", "sta.tsv"), "min")
    except Failure as failure:
        sys.exit(f"signoff_dump: FAIL {failure}")

    lines = ["# stage: routed", f"# input: {arguments.signoff} (sign-off timing, setup at SS and hold at FF)",
             FLOW_HEADER]
    endpoints = sorted(set(setup) | set(hold))
    for endpoint in endpoints:
        values = [f"{table[endpoint]:.3f}" if endpoint in table else "-" for table in (setup, hold)]
        lines.append("\t".join([endpoint] + values))
    lines.append(f"# end: {len(endpoints)} endpoints")

    # Written beside the dump and read back as the margins read it before it takes the dump's place
    part = arguments.out + ".part"
    with open(part, "w") as dump:
        dump.write("\n".join(lines) + "\n")
    try:
        read_slacks(part)
    except DumpFailure as failure:
        os.remove(part)
        sys.exit(f"signoff_dump: FAIL {failure}")
    os.replace(part, arguments.out)
    print(f"signoff_dump: {len(setup)} setup and {len(hold)} hold endpoints written to {arguments.out}")


if __name__ == "__main__":
    main()
