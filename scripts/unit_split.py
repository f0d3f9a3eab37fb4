#!/usr/bin/env python3
"""Cells and area of a flat netlist split over the block's units."""

import argparse
import gzip
import hashlib
import re
import sys

UNITS = ["u_trainer", "u_table", "u_hop_generator", "u_hop_buffer", "u_chain_control", "u_registers"]
SHARED = "shared"
OTHER = "other"


def liberty_paths(libraries_tcl):
    text = open(libraries_tcl).read()
    paths = []
    for variable in ("liberty_slow", "macro_liberty"):
        match = re.search(r"^set %s \{(.*?)\}" % variable, text, re.M | re.S)
        if not match:
            sys.exit(f"unit_split: no {variable} in {libraries_tcl}")
        paths += match.group(1).split()
    return paths


def read_liberty(path, areas, outputs):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = None
    with opener(path, "rt") as source:
        for line in source:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, cell_depth = match.group(1), depth
                outputs.setdefault(cell, set())
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin, pin_depth = match.group(1), depth
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cell and pin is None:
                areas[cell] = float(match.group(1))
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


def read_twins(path):
    twins = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#"):
            twins[fields[0]] = fields[1]
    return twins


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"unit_split: no module in {path}")
    body = module.group(3)
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if match.group(1):
            high, low = int(match.group(1)), int(match.group(2))
            outputs.update(f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            outputs.add(match.group(3))
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\n\s*\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", connections, re.S):
            nets = re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?|\d+'[hbd][0-9a-fA-F]+", pin.group(2))
            pins[pin.group(1)] = [net for net in nets if not re.match(r"\d+'", net)]
        instances.append((master, name.lstrip("\\"), pins))
    return module.group(1), outputs, instances


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--setup", default="build/setup", help="set-up folder with libraries.tcl and scan_twins.txt")
    parser.add_argument("--out", help="table to write, standard output when not given")
    arguments = parser.parse_args()

    areas = {}
    output_pins = {}
    for path in liberty_paths(f"{arguments.setup}/libraries.tcl"):
        read_liberty(path, areas, output_pins)
    twins = read_twins(f"{arguments.setup}/scan_twins.txt")
    top, port_outputs, instances = read_netlist(arguments.netlist)
    if not instances:
        sys.exit(f"unit_split: no instances in {arguments.netlist}")
    unknown = sorted({master for master, _, _ in instances if master not in areas})
    if unknown:
        sys.exit(f"unit_split: no Liberty area for {', '.join(unknown[:5])}")

    # Loads of every net, and the nets that each unnamed cell drives
    bits = {unit: 1 << index for index, unit in enumerate(UNITS)}
    port_bit = 1 << len(UNITS)
    loads = {}
    driven = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in output_pins[master]:
                if unit_of(name) is None:
                    driven.setdefault(index, []).extend(nets)
            else:
                for net in nets:
                    loads.setdefault(net, []).append(index)

    # An unnamed cell takes the units of the named cells and ports in its fan-out cone
    def direct_mask(index):
        mask = 0
        for net in driven[index]:
            if net in port_outputs:
                mask |= port_bit
            for load in loads.get(net, []):
                unit = unit_of(instances[load][1])
                if unit:
                    mask |= bits[unit]
        return mask

    def followers(index):
        return [load for net in driven[index] for load in loads.get(net, []) if load in driven]

    masks = {}
    for start in driven:
        if start in masks:
            continue
        masks[start] = direct_mask(start)
        stack = [(start, iter(followers(start)))]
        while stack:
            index, pending = stack[-1]
            load = next(pending, None)
            if load is None:
                stack.pop()
                if stack:
                    masks[stack[-1][0]] |= masks[index]
            elif load not in masks:
                masks[load] = direct_mask(load)
                stack.append((load, iter(followers(load))))
            else:
                masks[index] |= masks[load]

    rows = {group: {"named": 0, "fanout": 0, "flops": 0, "area": 0.0, "scan_area": 0.0}
            for group in UNITS + [SHARED, OTHER]}
    macros = {"count": 0, "area": 0.0}
    shared_by = {}
    for index, (master, name, pins) in enumerate(instances):
        area = areas[master]
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
            macros["count"] += 1
            macros["area"] += area
            continue
        unit = unit_of(name)
        if unit:
            group, kind = unit, "named"
        else:
            mask = masks.get(index, 0) & ~port_bit
            named_units = [candidate for candidate in UNITS if mask & bits[candidate]]
            if len(named_units) == 1:
                group = named_units[0]
            elif len(named_units) > 1:
                group = SHARED
                key = " ".join(unit[2:] for unit in named_units)
                count, shared_area = shared_by.get(key, (0, 0.0))
                shared_by[key] = (count + 1, shared_area + area)
            else:
                group = OTHER
            kind = "fanout"
        row = rows[group]
        row[kind] += 1
        row["area"] += area
        if master in twins:
            row["flops"] += 1
            row["scan_area"] += areas[twins[master]]
        else:
            row["scan_area"] += area

    digest = hashlib.sha256(open(arguments.netlist, "rb").read()).hexdigest()[:16]
    lines = [
        f"# Generated by scripts/unit_split.py from {arguments.netlist} (top {top}, SHA-256 begins {digest}); do not edit.",
        "# By name: cells whose instance name begins with the unit's (flops, clock gates). By fan-out: every other cell",
        "# takes the unit of the named cells in its fan-out cone, shared when the cone reaches more than one unit and",
        "# other when it reaches none (output ports only).",
        "# Areas are Liberty areas in um2; scan area counts every flop as its scan twin.",
        "",
        f"{'unit':<17} {'by name':>7} {'by fan-out':>10} {'cells':>7} {'flops':>6} {'area':>9} {'scan area':>10}",
    ]
    total = {"named": 0, "fanout": 0, "flops": 0, "area": 0.0, "scan_area": 0.0}
    for group in UNITS + [SHARED, OTHER]:
        row = rows[group]
        for key in total:
            total[key] += row[key]
        lines.append(f"{group:<17} {row['named']:>7} {row['fanout']:>10} {row['named'] + row['fanout']:>7} "
                     f"{row['flops']:>6} {row['area']:>9.1f} {row['scan_area']:>10.1f}")
    lines.append(f"{'total':<17} {total['named']:>7} {total['fanout']:>10} {total['named'] + total['fanout']:>7} "
                 f"{total['flops']:>6} {total['area']:>9.1f} {total['scan_area']:>10.1f}")
    lines.append(f"{'macros':<17} {macros['count']:>7} {'':>10} {macros['count']:>7} {'':>6} {macros['area']:>9.1f}")

    # Shared logic by the units that it feeds, the larger groups alone
    lines += ["", f"{'shared, feeding':<52} {'cells':>7} {'area':>9}"]
    smaller = [0, 0.0]
    for key, (count, shared_area) in sorted(shared_by.items(), key=lambda item: -item[1][0]):
        if count >= 0.01 * len(instances):
            lines.append(f"{key:<52} {count:>7} {shared_area:>9.1f}")
        else:
            smaller[0] += count
            smaller[1] += shared_area
    lines.append(f"{'smaller groups':<52} {smaller[0]:>7} {smaller[1]:>9.1f}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as target:
            target.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
