# Gate-level netlist reader

import glob
import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:#=])
""", re.VERBOSE | re.DOTALL)

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable netlist text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise ValueError(f"unreadable netlist text at offset {position}")


def rvt_name(master):
    return FLAVOUR.sub("_ASAP7_75t_R", master)


def flavour_of(master):
    match = FLAVOUR.search(master)
    return match.group(1) if match else None


class Netlist:
    """Flat structural netlist of one module, with drivers and loads by net."""

    def __init__(self, path, top=None):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.masters = {}
        self.pin_nets = {}
        self.parse(open(path).read(), top)

    # Read the statements of the top module
    def parse(self, text, top):
        stream = list(tokens(text))
        index = 0
        while index < len(stream):
            kind, value = stream[index]
            if value == "module":
                name = stream[index + 1][1]
                end = index
                while stream[end][1] != "endmodule":
                    end += 1
                if top is None or name == top:
                    self.module = name
                    self.read_body(stream[index:end])
                    return
                index = end
            index += 1
        raise ValueError(f"no module {top or ''} in {self.path}")

    def read_body(self, stream):
        statement = []
        depth = 0
        for kind, value in stream:
            if value in "({":
                depth += 1
            elif value in ")}":
                depth -= 1
            if value == ";" and depth == 0:
                self.read_statement(statement)
                statement = []
            else:
                statement.append((kind, value))
        if statement:
            self.read_statement(statement)

    def read_statement(self, statement):
        head = statement[0][1]
        if head == "module":
            return
        if head in ("input", "output", "inout"):
            width = None
            rest = statement[1:]
            if rest and rest[0][1] in ("wire", "reg"):
                rest = rest[1:]
            if rest and rest[0][1] == "[":
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, value in rest:
                if kind == "name":
                    self.ports[value] = (head, width)
                    self.port_order.append(value)
            return
        if head in ("wire", "assign", "supply0", "supply1", "tri"):
            if head == "assign":
                raise ValueError(f"{self.path}: assign statements are not read")
            return
        master = head
        position = 1
        if statement[position][1] == "#":
            raise ValueError(f"{self.path}: parameterized instance of {master}")
        name = statement[position][1]
        position += 1
        pins = {}
        body = statement[position + 1:-1]
        cursor = 0
        while cursor < len(body):
            if body[cursor][1] != ".":
                cursor += 1
                continue
            pin = body[cursor + 1][1]
            cursor += 3
            depth = 1
            expression = []
            while depth > 0:
                value = body[cursor][1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                if depth > 0:
                    expression.append(body[cursor])
                cursor += 1
            pins[pin] = self.nets_of(expression)
        self.instances[name] = pins
        self.masters[name] = master

    # Net names of a pin expression, most significant first
    def nets_of(self, expression):
        nets = []
        cursor = 0
        while cursor < len(expression):
            kind, value = expression[cursor]
            if value in "{},":
                cursor += 1
                continue
            if kind == "constant":
                nets.append(value)
                cursor += 1
                continue
            net = value
            cursor += 1
            if cursor < len(expression) and expression[cursor][1] == "[":
                if expression[cursor + 2][1] == ":":
                    high = int(expression[cursor + 1][1])
                    low = int(expression[cursor + 3][1])
                    step = -1 if high >= low else 1
                    nets.extend(f"{net}[{bit}]" for bit in range(high, low + step, step))
                    cursor += 5
                    continue
                net = f"{net}[{expression[cursor + 1][1]}]"
                cursor += 3
            elif net in self.ports and self.ports[net][1] is not None:
                high, low = self.ports[net][1]
                step = -1 if high >= low else 1
                nets.extend(f"{net}[{bit}]" for bit in range(high, low + step, step))
                continue
            nets.append(net)
        return nets

    # Port bits with their direction
    def port_bits(self):
        for name in self.port_order:
            direction, width = self.ports[name]
            if width is None:
                yield name, direction
            else:
                high, low = width
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    yield f"{name}[{bit}]", direction

    # Drivers and loads of every net, given the output pins of each master
    def connect(self, outputs):
        self.drivers = {}
        self.loads = {}
        for bit, direction in self.port_bits():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        missing = set()
        for name, pins in self.instances.items():
            master = self.masters[name]
            cell_outputs = outputs.get(master)
            if cell_outputs is None:
                cell_outputs = outputs.get(rvt_name(master))
            if cell_outputs is None:
                missing.add(master)
                continue
            for pin, nets in pins.items():
                for net in nets:
                    if pin in cell_outputs:
                        if net in self.drivers:
                            raise ValueError(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        if missing:
            raise ValueError("no pin directions for " + ", ".join(sorted(missing)))

    def net(self, instance, pin):
        nets = self.instances[instance].get(pin)
        if not nets:
            return None
        return nets[0]


def kit_models(flow_home=None):
    flow_home = flow_home or os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    if len(files) < 2 or not all(os.path.exists(path) for path in files):
        raise FileNotFoundError(f"no cell models in {folder}")
    return files


# Output pins of every module in the given Verilog model files
def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            body = re.sub(r"//[^\n]*", "", match.group(2))
            names = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\))", body, re.DOTALL):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.split(r"[\s,]+", words):
                    if word and word not in ("reg", "wire", "logic", "input", "inout"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


# Simulation inputs: the kit's models, the memory models, the netlist with
# every cell under its RVT name, since the kit models only that flavour
def simulation_files(netlist_path, work, bench, root):
    os.makedirs(work, exist_ok=True)
    renamed = os.path.join(work, "netlist.v")
    with open(renamed, "w") as copy:
        copy.write(re.sub(r"(\w+_ASAP7_75t_)(SL|L)\b", r"\1R", open(netlist_path).read()))
    models = kit_models() + sorted(glob.glob(os.path.join(root, "sim", "macros", "*.v")))
    files = os.path.join(work, "files.f")
    with open(files, "w") as listing:
        for path in models + [renamed, os.path.join(root, bench)]:
            listing.write(os.path.abspath(path) + "\n")
    return files


def simulator_command():
    command = os.environ.get("SIM_GATES", "").split()
    if not command:
        raise RuntimeError("no simulator command: set SIM_GATES (the make include passes it)")
    return command
