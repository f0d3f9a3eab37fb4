#!/usr/bin/env python3
"""Trace each scan chain of a flat netlist from scan_in[k] to scan_out[k], with its length and inversion."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", help="write +chain_length_K and +chain_invert_K here, 0 for a broken chain")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Each scan flop, buffer, hold buffer or inverter by the net it drives, with the net that feeds it
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    driver = {}
    for master, name, connections in instance.findall(text):
        pins = dict(connection.findall(connections))
        if "SI" in pins and "QN" in pins:
            driver[pins["QN"]] = (name, pins["SI"], True, True)
        elif re.match(r"(BUF|HB|INV)", master) and set(pins) == {"A", "Y"}:
            driver[pins["Y"]] = (name, pins["A"], False, master.startswith("INV"))
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M))

    # Backwards from the scan output, where every net has one driver
    broken = 0
    values = []
    for chain in range(arguments.chains):
        scan_in = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        flops = 0
        inverted = False
        last = net
        for _ in range(len(driver) + 1):
            net = aliases.get(net, net)
            if net == scan_in or net not in driver:
                break
            last, net, is_flop, inverting = driver[net]
            flops += is_flop
            inverted ^= inverting
        if net == scan_in and flops > 0:
            print(f"chain {chain:2d}: {flops} flops, {'inverting' if inverted else 'not inverting'}")
            values.append(f"+chain_length_{chain}={flops} +chain_invert_{chain}={int(inverted)}")
        else:
            print(f"chain {chain:2d}: broken at the input of {last}, net '{net}' {flops} flops before scan_out")
            values.append(f"+chain_length_{chain}=0 +chain_invert_{chain}=0")
            broken += 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as target:
            target.write("\n".join(values) + "\n")
    print(f"scan chains: {arguments.chains - broken} of {arguments.chains} traced in {arguments.netlist}")
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
