#!/usr/bin/env python3
"""Compare two syntheses cone by cone and write the patch that the ECO step applies.

Register, clock-gate, macro and port names match between the syntheses, gate and net names
don't, and synthesis maps unchanged logic differently from run to run, so every endpoint's
fan-in cone is reduced to its values under biased random words at its named sources. An endpoint whose
values differ, and every new register, takes its cone from the patched netlist, down to the
nets whose function the released layout already has.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
ANONYMOUS = re.compile(r"^_\d+_$")


# NETLIST
class Netlist:
    def __init__(self, path, macro_pins):
        self.cells = {}            # name -> (type, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}           # net -> (cell, pin) or ("port", name) or ("const", value)
        self.loads = defaultdict(list)
        self.macro_pins = macro_pins
        self.read(path)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].split()[0] if " " not in text[1:].strip() else text[1:].strip()
        return text.replace(" ", "")

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:]
        aliases = []
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                declaration = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", statement)
                if keyword in ("input", "output"):
                    name = self.net_name(declaration.group(5))
                    bits = [name]
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if keyword == "input" else self.outputs).update(bits)
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                aliases.append((self.net_name(left), self.net_name(right)))
                continue
            if keyword in ("module", "endmodule"):
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                sys.exit(f"FAIL  unparsed statement in {path}: {statement[:120]}")
            cell_type, name, connections = match.groups()
            name = self.net_name(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections.strip(), flags=re.S):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net_name(bit)
                elif net:
                    pins[pin] = self.net_name(net)
            self.cells[name] = (cell_type, pins)

        for net in self.inputs:
            self.driver[net] = ("port", net)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(cell_type, pin):
                    if net in self.driver:
                        sys.exit(f"FAIL  {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        for port in self.outputs:
            self.loads[self.resolve(port)].append(("port", port))

    def rename(self, old_name, new_name):
        if new_name in self.cells:
            if self.kind(self.cells[new_name][0]) in ("register", "gate", "macro"):
                sys.exit(f"FAIL  cannot rename {old_name} to {new_name}, which is a register")
            self.rename(new_name, f"{new_name}moved")
        cell = self.cells.pop(old_name)
        self.cells[new_name] = cell
        for pin, net in cell[1].items():
            if self.driver.get(net) == (old_name, pin):
                self.driver[net] = (new_name, pin)
            elif (old_name, pin) in self.loads[net]:
                self.loads[net] = [(new_name, pin) if load == (old_name, pin) else load for load in self.loads[net]]

    @staticmethod
    def statements(body):
        statement = []
        for line in body.splitlines():
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(statement).strip().rstrip(";").strip()
                statement = []

    def is_output(self, cell_type, pin):
        if cell_type in self.macro_pins:
            return self.macro_pins[cell_type].get(pin) == "OUTPUT"
        return pin in OUTPUT_PINS

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def kind(self, cell_type):
        if cell_type in self.macro_pins:
            return "macro"
        if cell_type.startswith("DFF"):
            return "register"
        if cell_type.startswith("ICG"):
            return "gate"
        if cell_type.startswith("TIEHI"):
            return "one"
        if cell_type.startswith("TIELO"):
            return "zero"
        if cell_type.startswith("BUF"):
            return "buffer"
        return "logic"

    def source(self, net):
        """Net after assigns and buffers, with its driver."""
        for _ in range(256):
            net = self.resolve(net)
            constant = re.fullmatch(r"\d+'[bh]([01])", net)
            if constant:
                return net, ("const", constant.group(1))
            driver = self.driver.get(net)
            if driver is None:
                return net, ("undriven", net)
            if driver[0] == "port":
                return net, driver
            cell_type, pins = self.cells[driver[0]]
            if self.kind(cell_type) != "buffer":
                return net, driver
            net = pins["A"]
        sys.exit(f"FAIL  buffer chain too long at {net}")


# CELL FUNCTIONS
def liberty_functions(paths):
    """cell -> {output pin: Python expression over the input pins}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_expression(match.group(1))
    return functions


def python_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            value = f"(MASK ^ {parse_not()})"
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            take()
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"v[{token!r}]"

    result = parse_or()
    if position != len(tokens):
        sys.exit(f"FAIL  unparsed Liberty function: {text}")
    return result


# CONE SIGNATURES
# Each net gets its value under the same random words at every named source in both
# netlists, so cones of equal function have equal values whatever their gates. Uniform words
# alone leave a wide AND or OR near constant, so the words come in segments biased towards 1
# and towards 0 as well (probability 1/2, 3/4, 1/4, 15/16, 1/16, 255/256 and 1/256).
SEGMENT = 512
BIASES = [(None, 1), ("or", 2), ("and", 2), ("or", 4), ("and", 4), ("or", 8), ("and", 8)]
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1


def random_word(seed, index):
    words = b"".join(hashlib.sha256(seed + index.to_bytes(4, "little") + bytes([part])).digest()
                     for part in range(SEGMENT // 256))
    return int.from_bytes(words, "little")


# Equal values under random words can still hide a rare difference (a wide AND of mixed
# polarity is almost never true), so a cone's sources are compared too, as a union of
# per-source masks.
def support_mask(leaf):
    if leaf[0] in ("const", "undriven"):
        return 0
    digest = hashlib.sha256(b"support" + repr(leaf).encode()).digest()
    mask = 0
    for index in range(4):
        mask |= 1 << (digest[index] | (digest[index + 4] & 1) << 8)
    return mask


class Cones:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.memo = {}
        self.support = {}

    def leaf(self, net):
        """Name of a cone's source, or None for a logic gate."""
        netlist = self.netlist
        net, driver = netlist.source(net)
        if driver[0] in ("const", "undriven"):
            return driver
        if driver[0] == "port":
            return ("port", driver[1])
        cell, pin = driver
        kind = netlist.kind(netlist.cells[cell][0])
        if kind == "one":
            return ("const", "1")
        if kind == "zero":
            return ("const", "0")
        if kind in ("register", "gate", "macro"):
            return (kind, cell, pin)
        return None

    @staticmethod
    def leaf_value(leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] == "1" else 0
        if leaf[0] == "undriven":
            return 0
        seed = repr(leaf).encode()
        value = 0
        index = 0
        for position, (operation, count) in enumerate(BIASES):
            segment = random_word(seed, index)
            index += 1
            for _ in range(count - 1):
                other = random_word(seed, index)
                index += 1
                segment = segment | other if operation == "or" else segment & other
            value |= segment << (position * SEGMENT)
        return value

    def function(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.compiled:
            expression = self.functions.get(cell_type, {}).get(pin)
            if expression is None:
                sys.exit(f"FAIL  no Liberty function for {cell_type} pin {pin}")
            self.compiled[key] = eval(f"lambda v, MASK: {expression}")
        return self.compiled[key]

    def digest(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            source, driver = netlist.source(current)
            if source in self.memo:
                self.memo[current] = self.memo[source]
                self.support[current] = self.support[source]
                stack.pop()
                continue
            leaf = self.leaf(source)
            if leaf is not None:
                self.memo[source] = self.leaf_value(leaf)
                self.memo[current] = self.memo[source]
                self.support[source] = support_mask(leaf)
                self.support[current] = self.support[source]
                stack.pop()
                continue
            cell_type, pins = netlist.cells[driver[0]]
            inputs = {pin: value for pin, value in pins.items() if not netlist.is_output(cell_type, pin)}
            pending = [value for value in inputs.values() if netlist.source(value)[0] not in self.memo]
            if pending:
                if len(stack) > 200000:
                    sys.exit("FAIL  combinational loop in the cone signatures")
                stack.extend(pending)
                continue
            values = {pin: self.memo[netlist.source(value)[0]] for pin, value in inputs.items()}
            self.memo[source] = self.function(cell_type, driver[1])(values, MASK)
            self.memo[current] = self.memo[source]
            support = 0
            for value in inputs.values():
                support |= self.support[netlist.source(value)[0]]
            self.support[source] = support
            self.support[current] = support
            stack.pop()
        return (self.memo[net], self.support[net])

    def endpoints(self):
        """(kind, cell, pin) -> digest for every input of a register, clock gate or macro, and every output port."""
        netlist = self.netlist
        result = {}
        for name, (cell_type, pins) in netlist.cells.items():
            kind = netlist.kind(cell_type)
            if kind not in ("register", "gate", "macro"):
                continue
            for pin, net in pins.items():
                if not netlist.is_output(cell_type, pin):
                    result[(kind, name, pin)] = self.digest(net)
        for port in netlist.outputs:
            result[("port", port, "")] = self.digest(port)
        return result


# NAMES IN THE DATABASE
def database_name(name):
    """Instance names keep their brackets escaped in the database; a port bit does not."""
    return name.replace("[", "\\[").replace("]", "\\]")


def macro_directions(lef_paths):
    pins = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="synthesis of the frozen RTL")
    parser.add_argument("patched", help="synthesis of the patched RTL")
    parser.add_argument("plan", help="patch for the ECO step")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for gate functions")
    parser.add_argument("--layout", required=True, help="netlist of the released layout, whose nets can be reused")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    macro_pins = macro_directions(args.lef)
    functions = liberty_functions(args.liberty)
    old = Netlist(args.released, macro_pins)
    new = Netlist(args.patched, macro_pins)
    # REGISTERS WITHOUT A NAME
    # Synthesis numbers a flop that drives no named wire, so such flops are paired by their
    # clock net, which must then hold exactly one of them in each synthesis.
    def anonymous_by_clock(netlist):
        table = defaultdict(list)
        for name, (cell_type, pins) in netlist.cells.items():
            if ANONYMOUS.match(name) and netlist.kind(cell_type) == "register":
                table[netlist.source(pins["CLK"])[0]].append(name)
        return table
    old_anonymous = anonymous_by_clock(old)
    new_anonymous = anonymous_by_clock(new)
    for clock in set(old_anonymous) | set(new_anonymous):
        if len(old_anonymous.get(clock, [])) != 1 or len(new_anonymous.get(clock, [])) != 1:
            sys.exit(f"FAIL  registers without a name on {clock} cannot be paired: "
                     f"{old_anonymous.get(clock)} and {new_anonymous.get(clock)}")
        new.rename(new_anonymous[clock][0], old_anonymous[clock][0])

    old_cones = Cones(old, functions)
    old_points = old_cones.endpoints()

    # Logic that the release already has is reused through its output net, so only gates
    # with a changed function are added.
    layout = Netlist(args.layout, macro_pins)
    released_nets = {}
    for net in old_cones.memo:
        digest = (old_cones.memo[net], old_cones.support[net])
        source, driver = old.source(net)
        if source == net and old_cones.leaf(net) is None and driver[0] not in ("const", "undriven", "port") \
                and net in layout.driver:
            released_nets.setdefault(digest, net)

    # RENAMED REGISTERS
    # Synthesis names one of several equal registers after any of their wires, so a register
    # can come back under another name. A gone and a new register whose D and clock cones
    # match, and no other's, are one register; pairing repeats while pipelines resolve.
    def register_keys(points, names):
        table = defaultdict(list)
        for name in names:
            table[(points.get(("register", name, "D")), points.get(("register", name, "CLK")))].append(name)
        return table
    for _ in range(16):
        new_cones = Cones(new, functions)
        new_points = new_cones.endpoints()
        gone = {key[1] for key in old_points if key not in new_points and key[0] == "register"}
        fresh = {key[1] for key in new_points if key not in old_points and key[0] == "register"}
        old_keys = register_keys(old_points, gone)
        new_keys = register_keys(new_points, fresh)
        pairs = [(new_keys[key][0], names[0]) for key, names in old_keys.items()
                 if len(names) == 1 and len(new_keys.get(key, [])) == 1]
        if not pairs:
            break
        for new_name, old_name in pairs:
            new.rename(new_name, old_name)
        print(f"eco_cones: {len(pairs)} registers renamed by synthesis paired")

    # CHANGED ENDPOINTS
    anonymous = sorted({key[1] for key in set(old_points) ^ set(new_points) if ANONYMOUS.match(key[1])})
    if anonymous:
        sys.exit(f"FAIL  registers without a name differ between the syntheses: {anonymous[:10]}")
    removed = sorted(key for key in old_points if key not in new_points)
    if removed:
        sys.exit(f"FAIL  {len(removed)} endpoints of the release are gone from the patched synthesis: {removed[:10]}")
    added = sorted(key for key in new_points if key not in old_points)
    changed = sorted(key for key in new_points if key in old_points and new_points[key] != old_points[key])
    unsupported = [key for key in changed + added if not (key[0] == "register" and key[2] in ("D", "CLK"))
                   and key[0] != "macro"]
    new_registers = sorted({key[1] for key in added if key[0] == "register"})
    unsupported += [key for key in changed if key[0] == "register" and key[2] == "CLK"]
    if unsupported:
        sys.exit(f"FAIL  changes the ECO step does not make: {unsupported[:10]}")
    for key in added:
        if key[0] != "register" or key[1] not in new_registers:
            sys.exit(f"FAIL  new endpoint on a released cell: {key}")

    # CONES
    net_names = {}
    cone_cells = {}
    constants_used = set()

    def reference(net):
        source, driver = new.source(net)
        leaf = new_cones.leaf(source)
        if leaf is None and new_cones.digest(source) in released_nets:
            return f"existing {database_name(released_nets[new_cones.digest(source)])}"
        if leaf is None:
            if source not in net_names:
                net_names[source] = f"eco_net_{len(net_names)}"
                cone_cells.setdefault(driver[0], None)
                stack.append(driver[0])
            return f"net {net_names[source]}"
        if leaf[0] == "const":
            constants_used.add(leaf[1])
            return f"const {leaf[1]}"
        if leaf[0] == "port":
            return f"port {leaf[1]}"
        if leaf[0] == "register":
            return f"register {database_name(leaf[1])} {leaf[2]}"
        if leaf[0] == "macro":
            return f"macro {database_name(leaf[1])} {leaf[2]}"
        sys.exit(f"FAIL  a changed cone is fed by {leaf}, which the ECO step does not connect")

    stack = []
    connections = []
    for key in changed + added:
        kind, cell, pin = key
        if kind == "register" and pin == "CLK":
            continue
        connections.append((cell, pin, reference(new.cells[cell][1][pin])))
    cell_lines = []
    names = {}
    while stack:
        cell = stack.pop()
        if cell in names:
            continue
        names[cell] = f"eco_cell_{len(names)}"
        cell_type, pins = new.cells[cell]
        cell_lines.append(f"cell {names[cell]} {cell_type}")
        for pin, net in sorted(pins.items()):
            if new.is_output(cell_type, pin):
                source = new.resolve(net)
                if source not in net_names:
                    net_names[source] = f"eco_net_{len(net_names)}"
                cell_lines.append(f"pin {names[cell]} {pin} net {net_names[source]}")
            else:
                cell_lines.append(f"pin {names[cell]} {pin} {reference(net)}")

    # NEW REGISTERS
    # Each new flop takes the clock net of a released register on the same gate and is placed
    # beside it. The sibling is one of the released registers that the flop's output reaches
    # through logic, so launch and capture share a leaf, and the flops are spread over those
    # registers: on release 2.2 all 128 shadow copies went beside one control register, whose
    # leaf then clocked them about 100 ps late at 140 ps of slew. A flop that reaches no such
    # register takes the one whose name shares the longest start with its own.
    def fanout_registers(register, candidates):
        found = set()
        seen = set()
        nets = [net for pin, net in new.cells[register][1].items() if new.is_output(new.cells[register][0], pin)]
        while nets:
            net = new.resolve(nets.pop())
            if net in seen:
                continue
            seen.add(net)
            for load, pin in new.loads[net]:
                if load == "port" or load not in new.cells:
                    continue
                if load in candidates:
                    found.add(load)
                elif new.kind(new.cells[load][0]) in ("logic", "buffer"):
                    load_type, load_pins = new.cells[load]
                    nets.extend(out for out_pin, out in load_pins.items() if new.is_output(load_type, out_pin))
        return found

    register_lines = []
    assigned = defaultdict(int)
    for name in new_registers:
        cell_type, pins = new.cells[name]
        clock = new.source(pins["CLK"])[0]
        siblings = [load for load, pin in new.loads[clock] if pin == "CLK" and load in old.cells
                    and new.kind(new.cells[load][0]) == "register"]
        if not siblings:
            sys.exit(f"FAIL  new register {name} has no released register on its clock net {clock}")

        def shared(other):
            length = 0
            for a, b in zip(name, other):
                if a != b:
                    break
                length += 1
            return (-length, other)
        reached = fanout_registers(name, set(siblings))
        if reached:
            sibling = min(reached, key=lambda other: (assigned[other],) + shared(other))
        else:
            sibling = min(siblings, key=shared)
        assigned[sibling] += 1
        register_lines.append(f"register {database_name(name)} {cell_type} {database_name(sibling)}")

    with open(args.plan, "w") as plan:
        plan.write(f"# eco_cones.py {args.released} {args.patched}\n")
        plan.write(f"# endpoints: {len(changed)} changed, {len(added)} new; cells: {len(names)}; nets: {len(net_names)}\n")
        for key in changed:
            plan.write(f"endpoint {key[0]} {database_name(key[1])} {key[2]}\n")
        for line in register_lines:
            plan.write(line + "\n")
        for line in cell_lines:
            plan.write(line + "\n")
        for cell, pin, ref in connections:
            plan.write(f"connect {database_name(cell)} {pin} {ref}\n")
    print(f"eco_cones: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(names)} cells, {len(net_names)} nets, constants {sorted(constants_used) or 'none'}")
    for key in changed[:40]:
        print(f"  changed {key[0]} {key[1]} {key[2]}")
    for name in new_registers:
        print(f"  new register {name}")


if __name__ == "__main__":
    main()
