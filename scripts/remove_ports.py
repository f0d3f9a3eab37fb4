#!/usr/bin/env python3
"""Copy a flat gate-level netlist with some output ports turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to take off, once a port")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    header = re.compile(r"^(\s*module\s+\\?" + re.escape(arguments.top) + r"\s*)\((.*?)\)\s*;", re.M | re.S)
    modules = list(header.finditer(text))
    if len(modules) != 1:
        sys.exit(f"{arguments.netlist}: {len(modules)} headers of module {arguments.top}, expected one")
    module = modules[0]
    ports = [name.strip() for name in module.group(2).split(",")]

    for port in arguments.port:
        if port not in ports:
            sys.exit(f"{arguments.netlist}: {port} is not a port of {arguments.top}")
        ports.remove(port)
    body_start = module.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # The declaration stays, as a wire, so that the cells that drove the port keep a net
    for port in arguments.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port.replace("\\", "\\\\") + ";", body)
        if count != 1:
            sys.exit(f"{arguments.netlist}: {count} output declarations of {port}, expected one")

    lines = []
    for index in range(0, len(ports), 8):
        lines.append("    " + ", ".join(ports[index:index + 8]))
    text = text[:module.start()] + module.group(1) + "(\n" + ",\n".join(lines) + ");" + body + text[body_end:]

    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
