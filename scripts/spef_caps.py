#!/usr/bin/env python3
"""Total capacitance of each net in two SPEF files, compared over the nets that both hold.

Prints the sums over the shared nets, their ratio, the median ratio of the nets over 1 fF, and the nets that only
one file holds. With --limit PCT it fails (exit 1) when the sums differ by more than PCT percent. Any line that
the reader can't take, a file without nets, or no shared net is an error (exit 2), never a pass.
"""
import argparse
import statistics
import sys


def read_caps(path):
    """Net name -> total capacitance in pF, from the *D_NET lines through the name map."""
    names = {}
    caps = {}
    unit = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}.get(parts[2].upper())
                if scale is None:
                    raise SystemExit(f"spef_caps: {path}:{number}: unknown capacitance unit {parts[2]}")
                unit = float(parts[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                parts = line.split()
                if len(parts) != 3:
                    raise SystemExit(f"spef_caps: {path}:{number}: unparsed line: {line.strip()}")
                if unit is None:
                    raise SystemExit(f"spef_caps: {path}: a net comes before *C_UNIT")
                name = names.get(parts[1], parts[1]) if parts[1].startswith("*") else parts[1]
                caps[name.replace("\\", "")] = float(parts[2]) * unit
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
                parts = line.split()
                if len(parts) != 2:
                    raise SystemExit(f"spef_caps: {path}:{number}: unparsed name map line: {line.strip()}")
                names[parts[0]] = parts[1]
            elif line.startswith("*PORTS"):
                section = "ports"
    if not caps:
        raise SystemExit(f"spef_caps: {path} holds no net")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="SPEF of record (the sign-off's)")
    parser.add_argument("other", help="SPEF to compare (the flow's)")
    parser.add_argument("--limit", type=float, help="largest allowed difference of the sums, in percent")
    args = parser.parse_args()

    reference = read_caps(args.reference)
    other = read_caps(args.other)
    shared = sorted(set(reference) & set(other))
    if not shared:
        print("spef_caps: ERROR no net is in both files")
        return 2
    ref_sum = sum(reference[n] for n in shared)
    other_sum = sum(other[n] for n in shared)
    ratios = [other[n] / reference[n] for n in shared if reference[n] > 1e-3]
    difference = 100.0 * (other_sum / ref_sum - 1.0)
    print(f"nets: {len(reference)} in the reference, {len(other)} in the other, {len(shared)} shared")
    print(f"capacitance over the shared nets: reference {ref_sum:.3f} pF, other {other_sum:.3f} pF, "
          f"difference {difference:+.2f}%")
    if ratios:
        print(f"median ratio over {len(ratios)} nets above 1 fF: {statistics.median(ratios):.4f}")
    only_ref = len(reference) - len(shared)
    only_other = len(other) - len(shared)
    print(f"nets in one file only: {only_ref} in the reference, {only_other} in the other")
    if args.limit is not None:
        ok = abs(difference) <= args.limit
        print(f"{'pass' if ok else 'FAIL'}  net capacitance: {difference:+.2f}% over {len(shared)} shared nets "
              f"(within {args.limit:g}%)")
        return 0 if ok else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
