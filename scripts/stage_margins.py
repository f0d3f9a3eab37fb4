#!/usr/bin/env python3
"""Slack that the routed block takes from the worst endpoints of earlier stages."""

import argparse
import math
import statistics
import sys

CHECKS = ("setup", "hold")
HEADER = "endpoint\tsetup_slow_ps\thold_fast_ps"
LOSSES = (10, 20, 50)


class Failure(Exception):
    pass


def read_slacks(path):
    """Stage name and {endpoint: (setup, hold)} of a dump, None where the endpoint has no such path."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Failure(f"{path}: not a text file")

    # The dump writes its closing line last, so a file that ends otherwise was cut short
    lines = text.split("\n")
    if len(lines) < 2 or lines[-1] != "" or not lines[-2].startswith("# end: "):
        raise Failure(f"{path}: no closing line, the dump was cut short after {len(lines) - 1} whole lines")
    closing = lines[-2][len("# end: "):]

    fields = {}
    slacks = {}
    header_seen = False
    for number, line in enumerate(lines[:-2], 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(": ")
            fields[key] = value
            continue
        if not header_seen:
            if line != HEADER:
                raise Failure(f"{path}:{number}: expected the header line '{HEADER}'")
            header_seen = True
            continue
        parts = line.split("\t")
        if len(parts) != 3 or not parts[0]:
            raise Failure(f"{path}:{number}: not an endpoint line: {line!r}")
        try:
            values = tuple(None if part == "-" else float(part) for part in parts[1:])
        except ValueError:
            raise Failure(f"{path}:{number}: slack is not a number: {line!r}")
        if not all(value is None or math.isfinite(value) for value in values):
            raise Failure(f"{path}:{number}: slack is not finite: {line!r}")
        if parts[0] in slacks:
            raise Failure(f"{path}:{number}: {parts[0]} listed twice")
        slacks[parts[0]] = values

    if closing != f"{len(slacks)} endpoints":
        raise Failure(f"{path}: the closing line says {closing}, but the file holds {len(slacks)} endpoints")
    if "stage" not in fields:
        raise Failure(f"{path}: no stage line")
    return fields["stage"], slacks


def percentile(ordered, share):
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def compare(stage_slacks, routed_slacks, column, count):
    """Losses of the count endpoints worst at the stage, worst loss first."""
    timed = [(values[column], endpoint) for endpoint, values in stage_slacks.items() if values[column] is not None]
    if len(timed) < count:
        raise Failure(f"only {len(timed)} endpoints are timed, fewer than {count}")
    worst = sorted(timed)[:count]

    missing = [endpoint for _, endpoint in worst
               if endpoint not in routed_slacks or routed_slacks[endpoint][column] is None]
    if missing:
        raise Failure(f"{len(missing)} of the {count} worst endpoints are not timed at routed, such as "
                      + ", ".join(missing[:3]))
    losses = [(slack - routed_slacks[endpoint][column], endpoint, slack, routed_slacks[endpoint][column])
              for slack, endpoint in worst]
    return sorted(losses, key=lambda loss: (-loss[0], loss[1]))


def summary(losses):
    ordered = sorted(loss for loss, *_ in losses)
    row = [statistics.mean(ordered), statistics.median(ordered), percentile(ordered, 0.9),
           percentile(ordered, 0.99), ordered[-1]]
    shares = [100 * sum(loss > limit for loss in ordered) / len(ordered) for limit in LOSSES]
    return [f"{value:+.1f}" for value in row] + [f"{share:.1f}%" for share in shares]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="dump of the routed, extracted block")
    parser.add_argument("stages", nargs="+", help="dumps of the earlier stages")
    parser.add_argument("--count", type=int, default=1000, help="worst endpoints taken at each stage")
    parser.add_argument("--names", type=int, default=5, help="worst endpoints named for each stage")
    parser.add_argument("--out", help="file for the table as well as standard output")
    arguments = parser.parse_args()

    try:
        routed_stage, routed_slacks = read_slacks(arguments.routed)
        if routed_stage != "routed":
            raise Failure(f"{arguments.routed}: a dump of stage {routed_stage}, not of the routed block")
        stages = [(path, *read_slacks(path)) for path in arguments.stages]
        results = []
        for path, stage, slacks in stages:
            for column, check in enumerate(CHECKS):
                try:
                    results.append((stage, check, compare(slacks, routed_slacks, column, arguments.count)))
                except Failure as failure:
                    raise Failure(f"{path}: {check}: {failure}")
    except Failure as failure:
        sys.exit(f"stage_margins: FAIL {failure}")

    columns = ["Stage", "Check", "Mean", "Median", "90th", "99th", "Worst"] + [f"> {limit} ps" for limit in LOSSES]
    rows = [[stage, check] + summary(losses) for stage, check, losses in results]
    widths = [max(len(row[index]) for row in [columns] + rows) for index in range(len(columns))]
    lines = [f"Slack taken by routing from the {arguments.count} worst endpoints of each stage (ps, stage minus"
             f" routed, setup at the slow corner and hold at the fast one)", ""]
    for row in [columns, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    for stage, check, losses in results:
        lines += ["", f"{stage} {check}: largest losses (stage slack, routed slack)"]
        for loss, endpoint, slack, routed in losses[:arguments.names]:
            lines.append(f"  {loss:+8.1f}  {endpoint} ({slack:.1f}, {routed:.1f})")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write(text)


if __name__ == "__main__":
    main()
