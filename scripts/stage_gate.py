#!/usr/bin/env python3
"""Stop the flow at a stage whose worst setup slack is below its stage margin."""

import argparse
import math
import re
import sys

from margin_table import STAGES, read_slack, read_table
from stage_margins import Failure

NAMES = {"synth": "synthesis", "place": "placement", "cts": "clock tree"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--table", help="stage margin table")
    parser.add_argument("--off", metavar="REASON", help="report the slack alone, for this reason")
    parser.add_argument("report", help="the stage's report of its worst setup slack")
    arguments = parser.parse_args()
    stage = arguments.stage

    try:
        slack = read_slack(arguments.report)
        if arguments.off:
            print(f"stage gate {stage}: off ({arguments.off}), worst setup slack {slack:+.3f} ps not compared")
            return
        if not arguments.table:
            raise Failure("no stage margin table given")
        margins, status, run_count = read_table(arguments.table)
    except Failure as failure:
        sys.exit(f"stage gate {stage}: FAIL {failure}")

    margin = margins[stage]
    source = arguments.table if status == "final" else f"{arguments.table}, provisional, {run_count} runs"
    if slack < margin:
        print(f"stage gate {stage}: FAIL, worst setup slack {slack:+.3f} ps is below the {NAMES[stage]} margin of "
              f"{margin:+.1f} ps ({source})")
        sys.exit(1)
    print(f"stage gate {stage}: pass, worst setup slack {slack:+.3f} ps, {NAMES[stage]} margin {margin:+.1f} ps "
          f"({source})")


if __name__ == "__main__":
    main()
