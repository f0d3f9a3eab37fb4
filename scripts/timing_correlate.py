#!/usr/bin/env python3
"""Sign-off slack of the worst endpoints next to the flow's own routed timing of the same layout."""

import argparse
import math
import statistics
import sys

# Slack lines of the sign-off timing table: kind, check, flag, slack in ns, endpoint, startpoint
SLACK_KINDS = {("max", "setup"), ("max", "output setup"), ("min", "hold"), ("min", "output hold")}
FLOW_HEADER = "endpoint\tsetup_slow_ps\thold_fast_ps"


WITHIN_PS = 5.0


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")


def read_signoff(path, delay):
    """Worst slack in ps of every endpoint with a path of this delay kind (max or min)."""
    slacks = {}
    for number, line in enumerate(read_text(path).split("\n"), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or (fields[1], fields[2]) not in SLACK_KINDS:
            raise Failure(f"{path}:{number}: not a slack line: {line[:120]!r}")
        if fields[1] != delay:
            continue
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            raise Failure(f"{path}:{number}: slack is not a number: {fields[4]!r}")
        endpoint = fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
    if not slacks:
        raise Failure(f"{path}: no {delay} slack line")
    return slacks


def read_flow(path):
    """Setup (slow) and hold (fast) slack in ps of every endpoint of the flow's routed dump."""
    lines = read_text(path).split("\n")
    if len(lines) < 2 or lines[-1] != "" or not lines[-2].startswith("# end: "):
        raise Failure(f"{path}: no closing line, the dump was cut short")
    setup, hold = {}, {}
    header_seen = False
    for number, line in enumerate(lines[:-2], 1):
        if line.startswith("# "):
            continue
        if not header_seen:
            if line != FLOW_HEADER:
                raise Failure(f"{path}:{number}: expected the header line '{FLOW_HEADER}'")
            header_seen = True
            continue
        parts = line.split("\t")
        if len(parts) != 3:
            raise Failure(f"{path}:{number}: not an endpoint line: {line!r}")
        try:
            for table, text in ((setup, parts[1]), (hold, parts[2])):
                if text != "-":
                    table[parts[0]] = float(text)
        except ValueError:
            raise Failure(f"{path}:{number}: slack is not a number: {line!r}")
    if not setup or not hold:
        raise Failure(f"{path}: no endpoint")
    return setup, hold


def compare(label, signoff, flow, shown, count):
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    missing = [endpoint for endpoint, _ in worst if endpoint not in flow]
    if missing:
        raise Failure(f"{label}: {len(missing)} of the {len(worst)} worst sign-off endpoints are not in the flow's "
                      "dump, such as " + ", ".join(missing[:3]))
    print(f"{label}: {shown} worst endpoints of sign-off, slack in ps")
    print(f"  {'sign-off':>9} {'flow':>9} {'flow-so':>8}  endpoint")
    for endpoint, slack in worst[:shown]:
        print(f"  {slack:9.1f} {flow[endpoint]:9.1f} {flow[endpoint] - slack:+8.1f}  {endpoint}")
    differences = sorted(flow[endpoint] - slack for endpoint, slack in worst)
    largest = max(differences, key=abs)
    within = 100.0 * sum(abs(d) <= WITHIN_PS for d in differences) / len(worst)
    print(f"  over the {len(worst)} worst: mean {statistics.mean(differences):+.1f}, "
          f"largest {largest:+.1f}, within {WITHIN_PS:g} ps {within:.1f}%")
    return abs(largest), worst[0][1], min(flow.values()), within


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of one mode, holding SS/ and FF/")
    parser.add_argument("--flow", required=True, help="the flow's routed endpoint dump of the same layout and mode")
    parser.add_argument("--shown", type=int, default=20)
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--bound", type=float, help="fail when a difference over the worst endpoints exceeds it, in ps")
    parser.add_argument("--worst-bound", type=float,
                        help="fail when the worst setup slack at SS differs from sign-off's by more, in ps")
    parser.add_argument("--share", type=float,
                        help=f"fail when fewer of the worst setup endpoints at SS, in percent, are within {WITHIN_PS:g} ps")
    arguments = parser.parse_args()
    try:
        flow_setup, flow_hold = read_flow(arguments.flow)
        setup = compare("setup SS", read_signoff(f"{arguments.signoff}/SS/sta.tsv", "max"), flow_setup,
                        arguments.shown, arguments.count)
        hold = compare("hold FF", read_signoff(f"{arguments.signoff}/FF/sta.tsv", "min"), flow_hold,
                       arguments.shown, arguments.count)
    except Failure as failure:
        print(f"timing_correlate: {failure}", file=sys.stderr)
        return 2
    failed = False
    if arguments.bound is not None and max(setup[0], hold[0]) > arguments.bound:
        print(f"timing_correlate: a difference of {max(setup[0], hold[0]):.1f} ps exceeds the bound of "
              f"{arguments.bound} ps")
        failed = True
    if arguments.worst_bound is not None:
        gap = setup[2] - setup[1]
        ok = abs(gap) <= arguments.worst_bound
        print(f"{'pass' if ok else 'FAIL'}  worst setup slack at SS: flow {setup[2]:+.1f} ps, sign-off "
              f"{setup[1]:+.1f} ps, {gap:+.1f} ps apart (within {arguments.worst_bound:g} ps)")
        failed |= not ok
    if arguments.share is not None:
        ok = setup[3] >= arguments.share
        print(f"{'pass' if ok else 'FAIL'}  worst {arguments.count} setup endpoints at SS: {setup[3]:.1f}% within "
              f"{WITHIN_PS:g} ps (at least {arguments.share:g}%)")
        failed |= not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
