#!/usr/bin/env python3
"""Functional patch from two synthesized netlists, for a routed database."""

import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

CELL_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def unescape(name):
    """Name as the database keeps it: an escaped identifier loses its
    backslash and has its brackets escaped, so that it is never read as a
    bit of a bus."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def lef_files(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    return files + [os.path.join(lef_dir, f"{memory}.lef") for memory in ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x128")]


def read_directions(lef_files):
    directions = {}
    master = None
    pin = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
                    TEXTS.setdefault(cell, {})[pin] = match.group(1)
    return functions


# Liberty function text of each cell pin, for the proofs
TEXTS = {}


def smt_of(text, operands):
    """A Liberty function as an SMT-LIB term over the given operand terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        terms = [parse_not()]
        while peek() in ("*", "&"):
            take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return f"(not {parse_not()})"
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise SystemExit(f"cone_diff: unbalanced function {text}")
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return operands[token]

    term = parse_or()
    if position != len(tokens):
        raise SystemExit(f"cone_diff: cannot read the function {text}")
    return term


class Proof:
    """Terms of nets of one netlist for an SMT-LIB script."""

    def __init__(self, netlist, tag, held_low, lines, leaves):
        self.netlist = netlist
        self.tag = tag
        self.held_low = held_low
        self.lines = lines
        self.leaves = leaves
        self.names = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"leaf{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            netlist = self.netlist
            if netlist.is_input(current):
                name = current.split("[")[0]
                self.names[current] = "false" if name in self.held_low else self.leaf(("port", current))
                stack.pop()
                continue
            if current not in netlist.driver:
                self.names[current] = self.leaf(("undriven", self.tag, current))
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, connections = netlist.cells[cell]
            if is_sequential(master, netlist.directions):
                self.names[current] = self.leaf(("register", cell, pin))
                stack.pop()
                continue
            if is_tie(master):
                self.names[current] = "true" if master.startswith("TIEHI") else "false"
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if netlist.directions[master].get(p) != "OUTPUT"}
            pending = [n for n in inputs.values() if n not in self.names]
            if pending:
                stack.extend(pending)
                continue
            name = f"{self.tag}{len(self.names)}"
            operands = {p: self.names[n] for p, n in inputs.items()}
            self.lines.append(f"(define-fun {name} () Bool {smt_of(TEXTS[master][pin], operands)})")
            self.names[current] = name
            stack.pop()
        return self.names[net]


def prove_equal(pairs, patched, routed, held_low, work):
    """Pairs (patched net, routed net) that an SMT solver proves equal."""
    lines = ["(set-option :produce-models false)"]
    leaves = {}
    new_terms = Proof(patched, "p", held_low, lines, leaves)
    old_terms = Proof(routed, "r", held_low, lines, leaves)
    checks = []
    for new_net, old_net in pairs:
        checks.append((new_terms.term(new_net), old_terms.term(old_net)))
    for new_term, old_term in checks:
        lines.append(f"(push 1)\n(assert (not (= {new_term} {old_term})))\n(check-sat)\n(pop 1)")
    script = os.path.join(work, "reuse.smt2")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", "-T:600", script], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise SystemExit(f"cone_diff: the solver gave {len(answers)} answers for {len(pairs)} pairs: {result.stderr[-300:]}")
    return {pair for pair, answer in zip(pairs, answers) if answer == "unsat"}


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        header = text.index(");", text.index("module"))
        body = text[header + 2:]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports_in = set()
        self.ports_out = set()
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                (self.ports_in if kind == "input" else self.ports_out).add(unescape(name))
        for match in CELL_RE.finditer(body):
            master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
            if master in ("module", "wire", "input", "output", "assign"):
                continue
            if master not in directions:
                raise SystemExit(f"cone_diff: no LEF master {master} for {name} in {path}")
            connections = {}
            for pin, net in PIN_RE.findall(pins):
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = unescape(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions

    def is_input(self, net):
        return net in self.ports_in or net.split("[")[0] in self.ports_in


def function_of(master):
    """Cell function without drive strength or threshold flavour."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x[\dp]+$", "", base)


def is_sequential(master, directions):
    return "CLK" in directions[master] or master.startswith("fake")


def is_tie(master):
    return master.startswith("TIE")


class Simulation:
    """Values of every net under random register, port and memory outputs.

    Each leaf gets the same random word in every netlist, so two nets with
    equal words compute the same function of the leaves with high
    probability. The formal equivalence checks of sign-off decide in the end.
    """

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.held_low = set()

    def leaf(self, key):
        if key[0] == "port" and key[1] in self.held_low:
            return 0
        generator = random.Random(hashlib.sha1(repr(key).encode()).hexdigest())
        return generator.getrandbits(self.width)

    def of(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value, pending = self._evaluate(current)
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = value
            stack.pop()
        return self.values[net]

    def _evaluate(self, net):
        netlist = self.netlist
        if netlist.is_input(net):
            return self.leaf(("port", net)), []
        if net not in netlist.driver:
            return self.leaf(("undriven", net)), []
        name, pin = netlist.driver[net]
        master, connections = netlist.cells[name]
        if is_sequential(master, netlist.directions):
            return self.leaf(("register", name, pin)), []
        if is_tie(master):
            return (self.mask if master.startswith("TIEHI") else 0), []
        if master not in self.functions or pin not in self.functions[master]:
            raise SystemExit(f"cone_diff: no function for {master}/{pin}")
        inputs = {p: n for p, n in connections.items() if netlist.directions[master].get(p) != "OUTPUT"}
        pending = [n for n in inputs.values() if n not in self.values]
        if pending:
            return None, pending
        scope = {p: self.values[n] for p, n in inputs.items()}
        return eval(self.functions[master][pin], {}, scope) & self.mask, []


def input_pins(netlist, name):
    master, connections = netlist.cells[name]
    return {p: n for p, n in connections.items() if netlist.directions[master].get(p) != "OUTPUT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--patterns", type=int, default=32768)
    parser.add_argument("--held-low", nargs="*", default=["scan_en"], help="input ports held at 0")
    parser.add_argument("--scan-swap", default=r"DFFHQNx(\d)_ASAP7_75t_(\w+)=SDFHx\1_ASAP7_75t_\2",
                        help="PATTERN=REPLACEMENT for the scan twin of a plain flop, as the layout swaps them")
    parser.add_argument("--tcl", required=True, help="patch for the database, written as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(lef_files(args.lef_dir))
    print("cone_diff: reading the netlists")
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    routed = Netlist(args.routed, directions)
    functions = read_functions(args.liberty.split())
    old_signatures = Simulation(released, functions, args.patterns)
    new_signatures = Simulation(patched, functions, args.patterns)
    old_signatures.held_low = new_signatures.held_low = set(args.held_low)

    # Compare the registers and clock gates by name
    def sequential_names(netlist):
        return {n for n, (m, _) in netlist.cells.items() if is_sequential(m, directions)}

    old_registers = sequential_names(released)
    new_registers = sequential_names(patched)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f"cone_diff: the patch removes registers, such as {removed[:3]}; this script only adds or changes them")
    added = sorted(new_registers - old_registers)
    changed = []
    for name in sorted(new_registers & old_registers):
        old_inputs = input_pins(released, name)
        new_inputs = input_pins(patched, name)
        if set(old_inputs) != set(new_inputs):
            raise SystemExit(f"cone_diff: {name} has other pins in the two netlists")
        for pin in sorted(new_inputs):
            if old_signatures.of(old_inputs[pin]) != new_signatures.of(new_inputs[pin]):
                changed.append((name, pin))
    print(f"cone_diff: {len(added)} registers or gates added, {len(changed)} register pins with a changed fan-in")
    missing = [n for n, _ in changed if n not in routed.cells]
    if missing:
        raise SystemExit(f"cone_diff: changed registers missing from the routed netlist: {missing[:3]}")

    # Index the routed database's nets by their values, scan held off, so
    # that a new cone reuses any net of the database that computes the same
    # function of the leaves
    routed_values = Simulation(routed, functions, args.patterns)
    routed_values.held_low = set(args.held_low)
    reusable = {}
    for net, (name, pin) in routed.driver.items():
        master = routed.cells[name][0]
        if is_sequential(master, directions) or is_tie(master):
            continue
        value = routed_values.of(net)
        if value in (0, routed_values.mask):
            continue
        released_driver = released.driver.get(net)
        if value not in reusable or (released_driver and released_driver[0] == name):
            reusable[value] = net

    # Prove each candidate equal before it is reused: random values cannot
    # tell apart two decodes that differ only on a rare address
    cone_nets = []
    seen = set()
    stack = [input_pins(patched, name)[pin] for name, pin in changed]
    for name in added:
        stack.extend(net for pin, net in input_pins(patched, name).items() if pin != "CLK")
    while stack:
        net = stack.pop()
        if net in seen or patched.is_input(net) or net not in patched.driver:
            continue
        seen.add(net)
        name, pin = patched.driver[net]
        master = patched.cells[name][0]
        if is_sequential(master, directions) or is_tie(master):
            continue
        cone_nets.append(net)
        stack.extend(input_pins(patched, name).values())
    candidates = [(net, reusable[new_signatures.of(net)]) for net in cone_nets if new_signatures.of(net) in reusable]
    os.makedirs(os.path.dirname(os.path.abspath(args.tcl)), exist_ok=True)
    proven = dict(prove_equal(candidates, patched, routed, set(args.held_low), os.path.dirname(os.path.abspath(args.tcl))))
    print(f"cone_diff: {len(cone_nets)} nets in the new cones, {len(candidates)} match a routed net by value, "
          f"{len(proven)} of them proved equal")

    # Resolve each net of the new cones to a net of the database, copying
    # only the gates whose function the database does not have
    new_cells = []
    connections = []
    resolved = {}
    counter = {"gate": 0, "net": 0}

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if patched.is_input(net):
            result = net
        elif net not in patched.driver:
            raise SystemExit(f"cone_diff: net {net} of the patched netlist has no driver")
        else:
            name, pin = patched.driver[net]
            master = patched.cells[name][0]
            if is_sequential(master, directions):
                if name in routed.cells:
                    result = routed.cells[name][1].get(pin)
                    if result is None:
                        result = f"eco_net_{counter['net']}"
                        counter["net"] += 1
                        connections.append((name, pin, result))
                else:
                    result = f"eco_net_{counter['net']}"
                    counter["net"] += 1
                    connections.append((name, pin, result))
            elif net in proven:
                result = proven[net]
            else:
                gate = f"eco_gate_{counter['gate']}"
                counter["gate"] += 1
                result = f"eco_net_{counter['net']}"
                counter["net"] += 1
                new_cells.append((gate, master))
                connections.append((gate, pin, result))
                resolved[net] = result
                for input_pin, input_net in sorted(input_pins(patched, name).items()):
                    connections.append((gate, input_pin, resolve(input_net)))
                return result
        resolved[net] = result
        return result

    sys.setrecursionlimit(100000)

    # Clock pins of added cells go on the database net of a sibling that
    # shares their clock in the patched netlist
    def clock_net(name, pin, net):
        if net in patched.driver and patched.driver[net][0] in added:
            return resolve(net)
        for sibling, sibling_pin in sorted(patched.loads.get(net, [])):
            if sibling in routed.cells and sibling not in added:
                return routed.cells[sibling][1][sibling_pin]
        raise SystemExit(f"cone_diff: no placed sibling shares the clock of {name}/{pin}")

    rewired = []
    for name in added:
        master = patched.cells[name][0]
        swap_pattern, swap_replacement = args.scan_swap.split("=", 1)
        placed_master = re.sub(swap_pattern, swap_replacement, master)
        new_cells.append((name, placed_master))
        for pin, net in sorted(input_pins(patched, name).items()):
            if directions[master].get(pin) == "INPUT" and pin in ("CLK",):
                connections.append((name, pin, clock_net(name, pin, net)))
            else:
                connections.append((name, pin, resolve(net)))
        for pin, net in patched.cells[name][1].items():
            if directions[master].get(pin) == "OUTPUT":
                resolve(net)
    for name, pin in changed:
        net = input_pins(patched, name)[pin]
        if pin == "CLK":
            target = clock_net(name, pin, net)
        else:
            target = resolve(net)
        rewired.append((name, pin, routed.cells[name][1].get(pin), target))

    # Write the patch as Tcl lists
    def quote(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/cone_diff.py from the released and patched netlists; do not edit\n")
        handle.write("set eco_cells {\n")
        for name, master in new_cells:
            handle.write(f"  {{{quote(name)} {master}}}\n")
        handle.write("}\nset eco_connections {\n")
        for name, pin, net in connections:
            handle.write(f"  {{{quote(name)} {pin} {quote(net)}}}\n")
        handle.write("}\nset eco_rewired {\n")
        for name, pin, old, new in rewired:
            handle.write(f"  {{{quote(name)} {pin} {quote(old or '')} {quote(new)}}}\n")
        handle.write("}\n")

    gates = [c for c in new_cells if c[0].startswith("eco_gate_")]
    with open(args.report, "w") as handle:
        handle.write(f"registers and clock gates added: {len(added)}\n")
        for name in added:
            handle.write(f"  added {name} {patched.cells[name][0]}\n")
        handle.write(f"register pins with a changed fan-in: {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  changed {name}/{pin}\n")
        handle.write(f"gates copied from the patched netlist: {len(gates)}\n")
        functions = {}
        for _, master in gates:
            functions[master] = functions.get(master, 0) + 1
        for master, count in sorted(functions.items()):
            handle.write(f"  {count:5d} {master}\n")
    print(f"cone_diff: {len(added)} added, {len(changed)} pins rewired, {len(gates)} gates copied; patch in {args.tcl}")


if __name__ == "__main__":
    main()
