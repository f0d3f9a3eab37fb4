#!/usr/bin/env python3
"""Pins of a block's DEF by interface: edge, layers, span along the edge and count, and the supply straps."""

import argparse
import hashlib
import re
import sys


def read_pins(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"pin_map: no units, die area or pins in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not (place and shapes):
            sys.exit(f"pin_map: pin {name} has no place or shape in {path}")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        # Shapes in die coordinates, each port's shapes being relative to its own place
        boxes = []
        for port in re.split(r"\+ PORT", entry)[1:]:
            port_place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", port)
            if not port_place:
                sys.exit(f"pin_map: a port of {name} is not placed with orientation N in {path}")
            origin_x, origin_y = int(port_place.group(1)), int(port_place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                boxes.append((layer, (origin_x + int(x1)) / scale, (origin_y + int(y1)) / scale,
                              (origin_x + int(x2)) / scale, (origin_y + int(y2)) / scale))
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "x": x, "y": y, "boxes": boxes,
                     "layers": sorted({shape[0] for shape in shapes})})
    return die, pins


def edge_of(pin, die, tolerance=0.5):
    left, bottom, right, top = die
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom,
                 "north": top - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else "inside"


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return base.split("_")[0] if "_" in base else base


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_file)
    digest = hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()[:16]
    print(f"pin_map: {arguments.def_file} (SHA-256 begins {digest}), die {die[2] - die[0]:.3f} x "
          f"{die[3] - die[1]:.3f} um")

    # Signal pins
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        key = (edge_of(pin, die), interface_of(pin["name"]))
        groups.setdefault(key, []).append(pin)
    print(f"{'edge':<6} {'interface':<10} {'pins':>5} {'layers':<10} {'from (um)':>10} {'to (um)':>10}")
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "inside": 4}
    for (edge, interface), members in sorted(groups.items(),
                                             key=lambda item: (order[item[0][0]],
                                                               min(pin["y"] if item[0][0] in ("west", "east")
                                                                   else pin["x"] for pin in item[1]))):
        along = [pin["y"] if edge in ("west", "east") else pin["x"] for pin in members]
        layers = ",".join(sorted({layer for pin in members for layer in pin["layers"]}))
        print(f"{edge:<6} {interface:<10} {len(members):>5} {layers:<10} {min(along):>10.3f} {max(along):>10.3f}")
    totals = {}
    for (edge, _), members in groups.items():
        totals[edge] = totals.get(edge, 0) + len(members)
    print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(totals.items(),
                                                                                  key=lambda item: order[item[0]])))
    if "inside" in totals:
        print("pin_map: pins away from every edge")
        sys.exit(1)

    # Supply pins: straps that run across the die, and stubs at its edges where a strap ends
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            straps = {}
            stubs = {}
            for _, x1, y1, x2, y2 in (box for box in pin["boxes"] if box[0] == layer):
                if y2 - y1 > (die[3] - die[1]) / 2:
                    straps.setdefault(("vertical", round(x2 - x1, 3)), set()).add(round((x1 + x2) / 2, 3))
                elif x2 - x1 > (die[2] - die[0]) / 2:
                    straps.setdefault(("horizontal", round(y2 - y1, 3)), set()).add(round((y1 + y2) / 2, 3))
                else:
                    stub = {"x": (x1 + x2) / 2, "y": (y1 + y2) / 2}
                    edge = edge_of(stub, die)
                    along = stub["y"] if edge in ("west", "east") else stub["x"]
                    stubs.setdefault(edge, set()).add(round(along, 3))
            for (direction, width), positions in sorted(straps.items()):
                positions = sorted(positions)
                pitches = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
                print(f"supply {pin['name']} {layer}: {len(positions)} {direction} straps {width:g} um wide at "
                      f"{positions[0]:.3f} to {positions[-1]:.3f} um, pitch {'/'.join(f'{p:g}' for p in pitches)} um")
            for edge, positions in sorted(stubs.items()):
                positions = sorted(positions)
                pitches = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
                print(f"supply {pin['name']} {layer}: {len(positions)} stubs on the {edge} edge at "
                      f"{positions[0]:.3f} to {positions[-1]:.3f} um, pitch {'/'.join(f'{p:g}' for p in pitches)} um")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in pins):
            print(f"pin_map: no {use.lower()} pin")
            sys.exit(1)


if __name__ == "__main__":
    main()
