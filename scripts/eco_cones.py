#!/usr/bin/env python3
"""Changed logic between the routed database and a new synthesized netlist, as edits for the database.

Every register, clock gate, macro input and output port is a sink. A sink has changed when the function of its
fan-in cone in the new netlist differs from the one in the database, down to registers (by name), ports and
macros. Random patterns sort the sinks and nets, and ABC's SAT sweeping proves each pair that the patterns find
equal; a pair left unproved counts as different. The edit list copies the gates of the changed cones that have no
proved equal among the database's nets. The database is read from its own netlist and not from the release's
synthesized one, because repair rewires some cells and keeps their names.
"""

import argparse
import collections
import re
import sys

CELL_NAME = re.compile(r"^([A-Z0-9]+?)(x\d+(?:p\d+)?f?|xp\d+)?_ASAP7_75t_(?:L|R|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def function_of(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


# LEF: pin directions and bus widths of every master
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}, "class": ""}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
    for master in masters.values():
        buses = collections.defaultdict(list)
        for pin in master["pins"]:
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                buses[match.group(1)].append(int(match.group(2)))
        master["buses"] = {name: sorted(bits, reverse=True) for name, bits in buses.items()}
    return masters


class Netlist:
    def __init__(self, path, masters):
        self.masters = masters
        self.insts = {}
        self.ports = {}
        self.vectors = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, statement)
            elif keyword == "endmodule":
                continue
            elif keyword == "assign":
                raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                self.instance(statement, path)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.masters[master]["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def declare(self, keyword, statement):
        match = re.match(r"^(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        high, low = match.group(2), match.group(3)
        for name in match.group(4).split(","):
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            if high is not None:
                bits = range(int(high), int(low) - 1, -1) if int(high) >= int(low) else range(int(high), int(low) + 1)
                self.vectors[name] = [f"{name}[{bit}]" for bit in bits]
                names = self.vectors[name]
            else:
                names = [name]
            if keyword in ("input", "output", "inout"):
                for bit in names:
                    self.ports[bit] = keyword

    def signal(self, token):
        token = token.strip()
        if token.startswith("\\"):
            token = token[1:].strip()
        if token in self.vectors:
            return list(self.vectors[token])
        if re.match(r"^\d+'[bh]", token):
            raise SystemExit(f"constant {token} in a connection is not read")
        return [token]

    def instance(self, statement, path):
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: statement not read: {statement[:100]}")
        master, name, connections = match.groups()
        if name.startswith("\\"):
            name = name[1:]
        if master not in self.masters:
            raise SystemExit(f"{path}: {name} is a {master}, which no LEF holds")
        buses = self.masters[master]["buses"]
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            if not expression:
                continue
            if expression.startswith("{"):
                bits = []
                for part in expression[1:-1].split(","):
                    bits.extend(self.signal(part))
            else:
                bits = self.signal(expression)
            if pin in buses:
                if len(bits) != len(buses[pin]):
                    raise SystemExit(f"{path}: {name}/{pin} has {len(bits)} bits, the LEF {len(buses[pin])}")
                for index, net in zip(buses[pin], bits):
                    pins[f"{pin}[{index}]"] = net
            else:
                if len(bits) != 1:
                    raise SystemExit(f"{path}: {name}/{pin} joins {len(bits)} bits")
                pins[pin] = bits[0]
        self.insts[name] = (master, pins)

    def kind(self, name):
        master = self.insts[name][0]
        if self.masters[master]["class"].startswith("BLOCK"):
            return "macro"
        function = function_of(master)
        if function.startswith("ICG"):
            return "gate_clock"
        if function.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            return "register"
        if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return "buffer"
        return "logic"

    def input_pins(self, name):
        master, pins = self.insts[name]
        return sorted(pin for pin in pins if self.masters[master]["pins"].get(pin, {}).get("direction") != "OUTPUT")

    def clock_pin(self, name):
        master, pins = self.insts[name]
        for pin in pins:
            if self.masters[master]["pins"][pin]["use"] == "CLOCK" or pin in ("CLK", "clk"):
                return pin
        return None

    def sinks(self, scan_outputs):
        """(kind, name, pin) of every sink and the net at it"""
        found = {}
        for name in self.insts:
            kind = self.kind(name)
            if kind not in ("register", "gate_clock", "macro"):
                continue
            clock = self.clock_pin(name)
            for pin in self.input_pins(name):
                if pin != clock:
                    found[(kind, base_name(name) if kind == "register" else name, pin)] = self.insts[name][1][pin]
        for port, direction in self.ports.items():
            if direction == "output" and not any(re.match(rf"^{scan}(\[\d+\])?$", port) for scan in scan_outputs):
                found[("port", port, "")] = port
        return found

    def clock_root(self, net):
        """The port or clock gate behind a clock net, through buffers and inverters"""
        seen = 0
        while net in self.driver and seen < 64:
            name, pin = self.driver[net]
            if name == "":
                return f"port {pin}"
            if self.kind(name) == "gate_clock":
                return f"gate {name}"
            inputs = self.input_pins(name)
            if len(inputs) != 1:
                return f"logic {name}"
            net = self.insts[name][1][inputs[0]]
            seen += 1
        return f"open {net}"


def read_functions(paths):
    """Boolean function of each output pin of each cell, from Liberty"""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                if "cell" not in line and "pin" not in line and "function" not in line:
                    continue
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).strip()
                    if expression in ("0", "1"):
                        expression = {"0": "0", "1": "-1"}[expression]
                    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell.rsplit("_", 1)[0], {})[pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    return functions


class Simulator:
    """Random patterns on registers, ports and macro outputs, and the signature of every net under them. A net's
    key is its signature and a sketch of the leaves it reads (the least of a few hashes over them), so that two
    rarely true comparisons of different registers do not pass for one another."""

    def __init__(self, functions, patterns, seed):
        import random
        self.functions = functions
        self.width = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            value = self.random.getrandbits(self.width)
            if self.random.random() < 0.25:
                value &= self.random.getrandbits(self.width)
            elif self.random.random() < 0.33:
                value |= self.random.getrandbits(self.width)
            sketch = tuple(self.random.getrandbits(62) for _ in range(4))
            self.leaves[key] = (value, sketch)
        return self.leaves[key]

    @staticmethod
    def leaf_key(netlist, net):
        if net not in netlist.driver:
            return ("open", net)
        name, pin = netlist.driver[net]
        if name == "":
            return ("port", pin)
        kind = netlist.kind(name)
        if kind == "register":
            return ("register", base_name(name), pin)
        if kind in ("gate_clock", "macro"):
            return (kind, name, pin)
        return None

    def of_netlist(self, netlist):
        memo = {}
        mask = self.mask
        none = (1 << 62,) * 4

        def leaf_key(net):
            return self.leaf_key(netlist, net)

        def value(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                key = leaf_key(net)
                if key is not None:
                    memo[net] = self.leaf(key)
                    stack.pop()
                    continue
                name, pin = netlist.driver[net]
                master, pins = netlist.insts[name]
                input_pins = netlist.input_pins(name)
                waiting = [pins[input_pin] for input_pin in input_pins if pins[input_pin] not in memo]
                if waiting:
                    stack.extend(waiting)
                    if len(stack) > 10 * len(netlist.insts):
                        raise SystemExit(f"combinational loop through {name}")
                    continue
                function = self.functions.get(master.rsplit("_", 1)[0], {}).get(pin)
                if function is None:
                    raise SystemExit(f"{master}/{pin} has no function in the Liberty files")
                names = {input_pin: memo[pins[input_pin]][0] for input_pin in input_pins}
                result = eval(function, {"__builtins__": {}}, names) & mask
                sketch = none
                for input_pin in input_pins:
                    other = memo[pins[input_pin]][1]
                    sketch = tuple(min(a, b) for a, b in zip(sketch, other))
                memo[net] = (result, sketch)
                stack.pop()
            return memo[start]

        return value, memo


def logic_depth(netlist):
    """Gates between each net and the registers, ports and macros before it"""
    memo = {}

    def depth(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if Simulator.leaf_key(netlist, net) is not None:
                memo[net] = 0
                stack.pop()
                continue
            name, _ = netlist.driver[net]
            inputs = [netlist.insts[name][1][pin] for pin in netlist.input_pins(name)]
            waiting = [input_net for input_net in inputs if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            step = 0 if netlist.kind(name) == "buffer" else 1
            memo[net] = step + max((memo[input_net] for input_net in inputs), default=0)
            stack.pop()
        return memo[start]

    return depth


class Proof:
    """Proves the pairs of nets that the signatures match, with ABC's SAT sweeping on one combinational miter of
    both netlists. A pair whose difference the sweep reduces to a constant 0 is equal; every other pair is taken
    as different, whether ABC found them different or gave up."""

    def __init__(self, simulator, folder, abc, conflicts):
        self.simulator = simulator
        self.folder = folder
        self.abc = abc
        self.conflicts = conflicts
        self.tables = {}

    def table(self, master, pin, inputs):
        key = (master.rsplit("_", 1)[0], pin)
        if key not in self.tables:
            function = self.simulator.functions[key[0]][pin]
            rows = []
            for row in range(1 << len(inputs)):
                names = {name: -((row >> (len(inputs) - 1 - index)) & 1) for index, name in enumerate(inputs)}
                if eval(function, {"__builtins__": {}}, names) & 1:
                    rows.append(format(row, f"0{len(inputs)}b") if inputs else "")
            self.tables[key] = rows
        return self.tables[key]

    def run(self, pairs, netlists):
        """pairs: list of ((netlist index, net), (netlist index, net)); returns the set of proved indices"""
        import os
        import subprocess
        names = {}
        leaves = {}
        lines = []

        def name_of(index, net):
            key = (index, net)
            if key not in names:
                names[key] = f"n{len(names)}"
            return names[key]

        # gates in the fan-in of every pair, from each netlist
        done = set()
        stack = [side for pair in pairs for side in pair]
        while stack:
            index, net = stack.pop()
            if (index, net) in done:
                continue
            done.add((index, net))
            netlist = netlists[index]
            leaf = self.simulator.leaf_key(netlist, net)
            if leaf is not None:
                if leaf not in leaves:
                    leaves[leaf] = f"i{len(leaves)}"
                lines.append(f".names {leaves[leaf]} {name_of(index, net)}\n1 1")
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.insts[name]
            inputs = netlist.input_pins(name)
            rows = self.table(master, pin, inputs)
            signals = " ".join(name_of(index, pins[input_pin]) for input_pin in inputs)
            body = "\n".join(f"{row} 1" for row in rows)
            lines.append(f".names {signals} {name_of(index, net)}" + (f"\n{body}" if body else ""))
            stack.extend((index, pins[input_pin]) for input_pin in inputs)

        outputs = []
        for number, (left, right) in enumerate(pairs):
            outputs.append(f"d{number}")
            lines.append(f".names {name_of(*left)} {name_of(*right)} d{number}\n10 1\n01 1")
        os.makedirs(self.folder, exist_ok=True)
        miter = os.path.join(self.folder, "miter.blif")
        result = os.path.join(self.folder, "swept.blif")
        with open(miter, "w") as target:
            target.write(".model miter\n")
            target.write(".inputs " + " ".join(leaves.values()) + "\n")
            target.write(".outputs " + " ".join(outputs) + "\n")
            target.write("\n".join(lines) + "\n.end\n")
        if os.path.exists(result):
            os.remove(result)
        command = f"read_blif {miter}; strash; &get -n; &fraig -x -C {self.conflicts}; &put; write_blif {result}"
        with open(os.path.join(self.folder, "abc.log"), "w") as log:
            status = subprocess.run([self.abc, "-c", command], stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(result):
            raise SystemExit(f"the miter of {len(pairs)} pairs was not swept (see {self.folder}/abc.log)")
        proved = set()
        lines = open(result).read().split("\n")
        for index, line in enumerate(lines[:-1]):
            if line.startswith(".names d") and " " not in line[7:] and lines[index + 1] == " 0":
                proved.add(int(line[8:]))
        return proved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of one Vt, for the functions")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth-allowance", type=int, default=0,
                        help="gates by which a reused net of the database may be deeper than the new one")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=200, help="conflict limit of each SAT call of the sweep")
    parser.add_argument("--proof-dir", required=True, help="folder for the miter and the sweep's log")
    parser.add_argument("--scan-output", action="append", default=[])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--edits", required=True, help="edit list for the database script")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    new = Netlist(args.new, masters)
    database = Netlist(args.database, masters)
    simulator = Simulator(read_functions(args.liberty), args.patterns, args.seed)
    database_hash, _ = simulator.of_netlist(database)
    new_hash, _ = simulator.of_netlist(new)

    # registers by name, the flow's suffix aside
    def registers(netlist):
        return {base_name(name): name for name in netlist.insts if netlist.kind(name) == "register"}

    new_registers = registers(new)
    database_registers = registers(database)
    added_registers = sorted(set(new_registers) - set(database_registers))
    removed_registers = sorted(set(database_registers) - set(new_registers))
    renamed_registers = sorted(base for base in set(new_registers) & set(database_registers)
                               if new_registers[base] != database_registers[base])

    def other_cells(netlist, kinds):
        return {name for name in netlist.insts if netlist.kind(name) in kinds}

    new_gates = other_cells(new, ("gate_clock",))
    database_gates = other_cells(database, ("gate_clock",))
    added_gates = sorted(new_gates - database_gates)
    removed_gates = sorted(database_gates - new_gates)
    new_macros = other_cells(new, ("macro",))
    database_macros = other_cells(database, ("macro",))
    if new_macros != database_macros:
        raise SystemExit(f"macros differ: {sorted(new_macros ^ database_macros)}")

    # changed sinks
    database_sinks = database.sinks(args.scan_output)
    new_sinks = new.sinks(args.scan_output)
    changed = {}
    alike = []
    for key, net in new_sinks.items():
        value = new_hash(net)
        if key not in database_sinks or database_hash(database_sinks[key]) != value:
            changed[key] = net
        else:
            alike.append(key)

    database_depth = logic_depth(database)
    new_depth = logic_depth(new)

    # nets of the database by signature, the shallowest of each
    reusable = {}
    for net, (name, pin) in database.driver.items():
        if name == "" or database.kind(name) not in ("logic", "buffer"):
            continue
        value = database_hash(net)
        if value not in reusable or database_depth(net) < database_depth(reusable[value]):
            reusable[value] = net
    # A net of the database serves only where its logic is no deeper than the new netlist's, so that the
    # copied logic does not hang behind a longer path than synthesis built
    candidates = {}
    too_deep = 0
    for net, (name, pin) in new.driver.items():
        if name != "" and new.kind(name) in ("logic", "buffer") and new_hash(net) in reusable:
            if database_depth(reusable[new_hash(net)]) > new_depth(net) + args.depth_allowance:
                too_deep += 1
                continue
            candidates[net] = reusable[new_hash(net)]

    # equal signatures are proved before they count
    pairs = [((1, new_sinks[key]), (0, database_sinks[key])) for key in alike]
    pairs += [((1, net), (0, database_net)) for net, database_net in candidates.items()]
    proof = Proof(simulator, args.proof_dir, args.abc, args.conflicts)
    proved = proof.run(pairs, [database, new])
    disproved_sinks = 0
    for number, key in enumerate(alike):
        if number not in proved:
            changed[key] = new_sinks[key]
            disproved_sinks += 1
    matched = {}
    for number, (net, database_net) in enumerate(candidates.items(), start=len(alike)):
        if number in proved:
            matched[net] = database.driver[database_net]
    print(f"eco: {len(alike) - disproved_sinks} of {len(alike)} sinks with equal signatures proved unchanged, "
          f"{len(matched)} of {len(candidates)} nets proved equal to the database's")
    changed_registers = {name for kind, name, _ in changed if kind == "register"} | set(added_registers)

    # sinks whose cone reads a new or changed register, found forward through the logic
    reached = set()
    queue = [new.insts[new_registers[base]][1].get(pin) for base in changed_registers
             for pin in ("Q", "QN") if base in new_registers]
    queue = [net for net in queue if net]
    seen_nets = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in new.loads.get(net, []):
            if name == "":
                reached.add(("port", pin, ""))
                continue
            kind = new.kind(name)
            if kind in ("register", "gate_clock", "macro"):
                reached.add((kind, base_name(name) if kind == "register" else name, pin))
                continue
            for output in new.insts[name][1].values():
                if new.driver.get(output, ("", ""))[0] == name and output not in seen_nets:
                    seen_nets.add(output)
                    queue.append(output)
    reads_changed = {key for key in reached if key in new_sinks and key not in changed}

    # the database's cell and pin for a net of the new netlist, or the new gate that must drive it
    gates = {}
    references = {}

    def reference(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in references:
                stack.pop()
                continue
            if net not in new.driver:
                raise SystemExit(f"net {net} of the new netlist has no driver")
            name, pin = new.driver[net]
            if name == "":
                references[net] = f"port {{{pin}}}"
                stack.pop()
                continue
            kind = new.kind(name)
            if kind == "register":
                references[net] = f"pin {{{new.insts[name][0]}}} register {{{base_name(name)}}} {pin}"
                stack.pop()
                continue
            if kind in ("gate_clock", "macro"):
                references[net] = f"pin {{{new.insts[name][0]}}} cell {{{name}}} {pin}"
                stack.pop()
                continue
            if net in matched:
                cell, cell_pin = matched[net]
                references[net] = f"pin {{{database.insts[cell][0]}}} cell {{{cell}}} {cell_pin}"
                stack.pop()
                continue
            inputs = [new.insts[name][1][input_pin] for input_pin in new.input_pins(name)]
            waiting = [input_net for input_net in inputs if input_net not in references]
            if waiting:
                stack.extend(waiting)
                continue
            gates[name] = True
            references[net] = f"net {{{args.prefix}{net}}}"
            stack.pop()

    for net in changed.values():
        reference(net)
    for base in added_registers:
        name = new_registers[base]
        for pin in new.input_pins(name):
            if pin != new.clock_pin(name):
                reference(new.insts[name][1][pin])

    # edit list
    with open(args.edits, "w") as edits:
        for base in removed_registers:
            edits.write(f"remove_register {{{database_registers[base]}}}\n")
        for name in removed_gates:
            edits.write(f"remove_gate_clock {{{name}}}\n")
        for base in renamed_registers:
            edits.write(f"rename_register {{{database_registers[base]}}} {{{new_registers[base]}}}\n")
        for name in added_gates:
            master, pins = new.insts[name]
            edits.write(f"add_gate_clock {{{name}}} {master} {{{new.clock_root(pins[new.clock_pin(name)])}}}\n")
        for base in added_registers:
            name = new_registers[base]
            master, pins = new.insts[name]
            edits.write(f"add_register {{{name}}} {master} {{{new.clock_root(pins[new.clock_pin(name)])}}}\n")
        for base in sorted(set(new_registers) & set(database_registers)):
            name = new_registers[base]
            database_name = database_registers[base]
            now = new.clock_root(new.insts[name][1][new.clock_pin(name)])
            before = database.clock_root(database.insts[database_name][1][database.clock_pin(database_name)])
            if now != before:
                edits.write(f"move_clock {{{name}}} {{{now}}}\n")
        for name in sorted(gates):
            master, pins = new.insts[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if new.driver.get(net) == (name, pin):
                    connections.append(f"{pin} {{net {{{args.prefix}{net}}}}}")
                else:
                    connections.append(f"{pin} {{{references[net]}}}")
            edits.write(f"add_logic {{{args.prefix}{name}}} {master} {{{' '.join(connections)}}}\n")
        sinks = [(key, net) for key, net in changed.items()]
        sinks += [((("register", base, pin)), new.insts[new_registers[base]][1][pin])
                  for base in added_registers for pin in new.input_pins(new_registers[base])
                  if pin != new.clock_pin(new_registers[base]) and ("register", base, pin) not in changed]
        for (kind, name, pin), net in sorted(sinks):
            if kind == "port":
                edits.write(f"connect_port {{{name}}} {{{references[net]}}}\n")
            else:
                cell = new_registers[name] if kind == "register" else name
                edits.write(f"connect_pin {{{cell}}} {pin} {{{references[net]}}}\n")

    counts = collections.Counter(kind for kind, _, _ in changed)
    lines = [
        f"registers: {len(new_registers)} in the new netlist, {len(database_registers)} in the database",
        f"registers added: {len(added_registers)}, removed: {len(removed_registers)}, renamed: {len(renamed_registers)}",
        f"clock gates added: {len(added_gates)}, removed: {len(removed_gates)}",
        "changed sinks: " + ", ".join(f"{counts[kind]} {kind}" for kind in ("register", "gate_clock", "macro", "port")),
        f"sinks with equal signatures found different by the proof: {disproved_sinks}",
        f"sinks that read a new or changed register with an unchanged cone: {len(reads_changed)} (kept as they are)",
        f"new nets proved equal to a net of the database: {len(matched)} of {len(candidates)} with equal signatures",
        f"nets of the database left unused because their logic is deeper: {too_deep}",
        f"logic cells to add: {len(gates)} of {sum(1 for name in new.insts if new.kind(name) in ('logic', 'buffer'))} in the new netlist",
    ]
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
        for kind, name, pin in sorted(changed):
            summary.write(f"changed {kind} {name} {pin}\n")
        for kind, name, pin in sorted(reads_changed):
            summary.write(f"reads_changed {kind} {name} {pin}\n")
    print("\n".join("eco: " + line for line in lines))


if __name__ == "__main__":
    sys.exit(main())
