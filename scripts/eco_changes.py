#!/usr/bin/env python3
"""Size report of an ECO: cells added, removed, resized and moved against the start database, nets routed again."""

import argparse
import collections
import re


def read_cells(path):
    """Tcl lists written by the ECO stages: name, master, {x y}, orientation, status"""
    cells = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^(\{[^}]*\}|\S+) (\S+) \{(-?\d+) (-?\d+)\} (\S+) (\S+)$", line.strip())
            if not match:
                raise SystemExit(f"{path}: line not read: {line.strip()[:100]}")
            name = match.group(1).strip("{}")
            cells[name] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    return cells


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def footprint(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def unit(name):
    name = plain(name)
    return name.split(".")[0] if "." in name else "gates named by number"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--renamed", required=True)
    parser.add_argument("--rerouted", nargs="+", required=True, help="nets routed again, a file for each routing")
    parser.add_argument("--cones", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    start = read_cells(arguments.start)
    final = read_cells(arguments.final)
    renamed = {}
    with open(arguments.renamed) as source:
        for line in source:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            if len(words) == 2:
                renamed[words[1].strip("{}")] = words[0].strip("{}")
    rerouted = sorted({line.strip() for path in arguments.rerouted for line in open(path) if line.strip()})
    utilization = re.findall(r"Design area (\d+) um\^2 (\d+)% utilization", open(arguments.route_log, errors="replace").read())

    def physical(master):
        return master.startswith(("FILLER", "TAPCELL", "DECAP"))

    added = sorted(name for name, cell in final.items() if name not in start and name not in renamed
                   and not physical(cell[0]))
    removed = sorted(name for name, cell in start.items() if name not in final and name not in renamed.values()
                     and not physical(cell[0]))
    resized = []
    swapped = []
    moved = []
    for name, (master, place, orient) in final.items():
        before = start.get(renamed.get(name, name))
        if before is None or physical(master):
            continue
        if before[0] != master:
            (resized if footprint(before[0]) != footprint(master) else swapped).append((name, before[0], master))
        if before[1] != place or before[2] != orient:
            moved.append((name, before[1], place))

    # where the added cells come from: the new netlist's logic, or repair and the clock tree
    copied = [name for name in added if plain(name).startswith(arguments.prefix)]
    repair = [name for name in added if not plain(name).startswith(arguments.prefix)]
    kinds = collections.Counter(re.sub(r"\d+$", "", plain(name)) for name in repair)

    lines = [
        "ECO size against the start database",
        "",
        f"cells added: {len(added)} ({len(copied)} from the new netlist, {len(repair)} by repair and the tree)",
        f"cells removed: {len(removed)}",
        f"cells resized: {len(resized)}, and {len(swapped)} more swapped to another Vt of the same size",
        f"cells moved: {len(moved)}",
        f"registers renamed: {len(renamed)}",
        f"nets rerouted: {len(rerouted)}",
        f"utilization after: {utilization[-1][1]}% ({utilization[-1][0]} um2)" if utilization else "utilization after: not found",
        "",
        "Removed cells by unit: " + ", ".join(f"{unit_name} {count}" for unit_name, count in
                                               collections.Counter(unit(name) for name in removed).most_common()),
        "Moved cells by unit: " + ", ".join(f"{unit_name} {count}" for unit_name, count in
                                             collections.Counter(unit(name) for name in (entry[0] for entry in moved)).most_common()),
        "Cells added by repair and the tree, by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()),
        "",
    ]
    lines += [line.rstrip() for line in open(arguments.cones)
              if not re.match(r"^(changed|reads_changed) (register|gate_clock|macro|port) ", line)]
    lines.append("")
    lines += [f"renamed {plain(old)} {plain(new)}" for new, old in sorted(renamed.items())]
    lines += [f"removed {plain(name)} {start[name][0]}" for name in removed]
    lines += [f"moved {plain(name)} {before[0]},{before[1]} {after[0]},{after[1]}" for name, before, after in sorted(moved)]
    lines += [f"resized {plain(name)} {before} {after}" for name, before, after in sorted(resized)]
    lines += [f"swapped {plain(name)} {before} {after}" for name, before, after in sorted(swapped)]
    lines += [f"added {plain(name)} {final[name][0]}" for name in added]
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    for line in lines[2:10]:
        print(f"eco: {line}")


if __name__ == "__main__":
    main()
