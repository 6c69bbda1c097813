#!/usr/bin/env python3
# Reset structure of the 1.2 GHz derivative

import argparse
import json
import os
import subprocess
import sys

PORT_GATES = ("lane0_ready", "lane1_ready", "lane0_last_ready", "lane1_last_ready")
PORT_REGISTERS = ("u_lane_in_l0.ready_q", "u_lane_in_l0.last_ok_q", "u_lane_in_l0.taken",
                  "u_lane_in_l1.ready_q", "u_lane_in_l1.last_ok_q", "u_lane_in_l1.taken")

COMBINATIONAL = {
    "$buf", "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$mux", "$pmux", "$bmux", "$demux", "$bwmux",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor",
    "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$logic_and", "$logic_or",
    "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$concat", "$slice",
    "$lut", "$sop",
}
FLIP_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}
STORAGE = FLIP_FLOPS | {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$memwr", "$memwr_v2", "$mem", "$mem_v2",
                        "$meminit", "$meminit_v2"}
CLOCK_PINS = {"CLK", "C"}


class Unreadable(Exception):
    pass


# name a register by its RTL path
def shown(name):
    return name.removeprefix("$driver$")


# Flatten the RTL without merging registers
# No opt pass runs, because opt_merge would join equal registers, such as
# two first stages that sample one pin, which synthesis keeps apart.
def read_netlist(files, liberty, top, work):
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    commands = [f"read_liberty -lib {path}" for path in liberty]
    commands += [f"read_slang --top {top} " + " ".join(files), f"hierarchy -top {top}", "proc", "flatten",
                 f"write_json {netlist}"]
    log = os.path.join(work, "yosys.log")
    print(f"reset structure: reading {len(files)} RTL files and {len(liberty)} libraries, log in {log}", flush=True)
    with open(log, "w") as log_file:
        status = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)], stdout=log_file,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(netlist):
        raise Unreadable(f"Yosys ended with status {status} and no netlist, see {log}")
    with open(netlist) as netlist_file:
        design = json.load(netlist_file)
    if top not in design.get("modules", {}):
        raise Unreadable(f"no module {top} in {netlist}")
    return design["modules"][top]


class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.readers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind.startswith("$") and kind not in COMBINATIONAL and kind not in STORAGE \
                    and kind not in ("$memrd", "$memrd_v2"):
                raise Unreadable(f"cell {name} of type {kind} is not known to the check")
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise Unreadable(f"cell {name} has no direction for pin {pin}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.readers.setdefault(bit, []).append((name, pin))
        self.sources_of = {}

    def kind(self, name):
        return self.cells[name]["type"]

    def is_storage(self, name):
        kind = self.kind(name)
        if kind in ("$memrd", "$memrd_v2"):
            return int(str(self.cells[name]["parameters"].get("CLK_ENABLE", "0")), 2) != 0
        return kind in STORAGE or not kind.startswith("$")

    def data_pins(self, name):
        cell = self.cells[name]
        return [pin for pin, direction in cell["port_directions"].items()
                if direction == "input" and pin not in CLOCK_PINS and "clk" not in pin.lower()]

    # Sources of a bit through combinational cells: input ports and storage outputs
    def sources(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.sources_of:
            return self.sources_of[bit]
        found = set()
        stack = [bit]
        seen = {bit}
        while stack:
            current = stack.pop()
            driver = self.driver.get(current)
            if driver is None:
                continue
            if driver[0] == "port":
                found.add(driver)
                continue
            name = driver[1]
            if self.is_storage(name):
                found.add(("cell", name))
                continue
            for pin, direction in self.cells[name]["port_directions"].items():
                if direction != "input":
                    continue
                for source in self.cells[name]["connections"][pin]:
                    if isinstance(source, int) and source not in seen:
                        seen.add(source)
                        stack.append(source)
        self.sources_of[bit] = frozenset(found)
        return self.sources_of[bit]

    def input_sources(self, name):
        found = set()
        for pin in self.data_pins(name):
            for bit in self.cells[name]["connections"][pin]:
                found |= self.sources(bit)
        return found

    # Follow a bit back through buffers alone
    def through_buffers(self, bit):
        while isinstance(bit, int):
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port" or self.kind(driver[1]) != "$buf":
                return driver
            bit = self.cells[driver[1]]["connections"]["A"][self.cells[driver[1]]["connections"]["Y"].index(bit)]
        return None

    # Clock root of a storage cell, through buffers and clock gates
    def clock_root(self, name):
        pins = [pin for pin in self.cells[name]["connections"] if pin in CLOCK_PINS or "clk" in pin.lower()]
        pins = [pin for pin in pins if self.cells[name]["port_directions"][pin] == "input"]
        if len(pins) != 1:
            return None, False
        bit = self.cells[name]["connections"][pins[0]][0]
        gated = False
        for _ in range(64):
            driver = self.through_buffers(bit)
            if driver is None:
                return None, gated
            if driver[0] == "port":
                return driver[1], gated
            cell = self.cells[driver[1]]
            if cell["type"].startswith("ICG") and driver[2] == "GCLK":
                gated = True
                bit = cell["connections"]["CLK"][0]
                continue
            return None, gated
        return None, gated


def main():
    parser = argparse.ArgumentParser(description="Check that rst_n reaches the derivative's core through one "
                                                 "synchronizer first stage.")
    parser.add_argument("files", nargs="+", help="RTL files in the file list's order")
    parser.add_argument("--liberty", action="append", default=[], help="library of the clock gate and memories")
    parser.add_argument("--top", default="vertexer")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--work", required=True, help="folder for the netlist and the log")
    arguments = parser.parse_args()

    results = []

    def judge(rule, passed, detail):
        results.append(passed)
        print(f"reset structure: {rule}: {'pass' if passed else 'FAIL'}, {detail}", flush=True)

    try:
        for path in arguments.files + arguments.liberty:
            if not os.path.isfile(path):
                raise Unreadable(f"no file {path}")
        netlist = Netlist(read_netlist(arguments.files, arguments.liberty, arguments.top, arguments.work))
        for name in (arguments.reset, arguments.clock) + PORT_GATES:
            if name not in netlist.ports:
                raise Unreadable(f"no port {name} on {arguments.top}")
        reset_source = ("port", arguments.reset)
        storage = [name for name in netlist.cells if netlist.is_storage(name)]
        sources = {name: netlist.input_sources(name) for name in storage}
        print(f"reset structure: {len(netlist.cells)} cells, {len(storage)} storage cells", flush=True)

        # find the first stages, and the second stages that load from each
        first = [name for name in storage if reset_source in sources[name]]
        roots = {name: netlist.clock_root(name) for name in first}
        judge("first stage", len(first) == 1 and all(roots[name] == (arguments.clock, False) for name in first),
              f"{len(first)} storage cells sample {arguments.reset}: "
              + ", ".join(f"{shown(name)} on {roots[name][0]}{' gated' if roots[name][1] else ''}" for name in first))

        second = {}
        for stage in first:
            for name in storage:
                if ("cell", stage) in sources[name]:
                    second.setdefault(stage, []).append(name)
        direct = True
        for stage, loads in second.items():
            stage_q = netlist.cells[stage]["connections"]["Q"][0]
            for name in loads:
                cell = netlist.cells[name]
                driver = netlist.through_buffers(cell["connections"].get("D", [None])[0])
                if cell["type"] != "$dff" or driver != netlist.driver.get(stage_q) \
                        or netlist.clock_root(name) != (arguments.clock, False) or len(netlist.data_pins(name)) != 1:
                    direct = False
                    print(f"  {shown(name)} loads from {shown(stage)} through logic, an enable or another clock")
        judge("second stages", direct and all(second.get(stage) for stage in first),
              "; ".join(f"{shown(stage)} loads {', '.join(map(shown, second.get(stage, []))) or 'nothing'}"
                        for stage in first))

        # the stage that every reset comes from
        stage_of = {name: stage for stage, loads in second.items() for name in loads}
        own = first[0] if len(first) == 1 else None

        def reset_stages(name):
            return {stage_of[source[1]] for source in sources[name] if source[0] == "cell" and source[1] in stage_of}

        # each lane port gate: one register and one second stage of the single first stage, and no input
        for gate in PORT_GATES:
            bits = netlist.ports[gate]["bits"]
            found = set()
            for bit in bits:
                found |= netlist.sources(bit)
            stages = [source[1] for source in found if source[0] == "cell" and source[1] in stage_of]
            registers = [source[1] for source in found if source[0] == "cell" and source[1] not in stage_of]
            inputs = [source[1] for source in found if source[0] == "port"]
            passed = len(stages) == 1 and own is not None and stage_of[stages[0]] == own and bool(registers) \
                and not inputs
            resets = ", ".join(f"{shown(name)} of {shown(stage_of[name])}" for name in stages) or "no stage"
            judge(f"gate {gate}", passed, f"reset from {resets}, registers "
                  f"{', '.join(sorted(map(shown, registers))) or 'none'}, inputs {', '.join(inputs) or 'none'}")
            for name in registers:
                taken = reset_stages(name)
                judge(f"register {shown(name)} behind {gate}", taken == {own} if own else False,
                      f"reset from first stage {', '.join(sorted(map(shown, taken))) or 'none'}")

        # the lane registers named in the interface
        for register in PORT_REGISTERS:
            name = f"$driver${register}"
            if name not in netlist.cells:
                judge(f"register {register}", False, "not found in the netlist")
                continue
            taken = reset_stages(name)
            judge(f"register {register}", taken == {own} if own else False,
                  f"reset from first stage {', '.join(sorted(map(shown, taken))) or 'none'}")

        # every register that takes a reset from rst_n takes it from the single first stage
        clocked = {}
        for name in storage:
            for stage in reset_stages(name):
                clocked.setdefault(stage, []).append(name)
        judge("core registers", own is not None and set(clocked) <= {own} and bool(clocked.get(own)),
              "; ".join(f"{len(loads)} storage cells reset from first stage {shown(stage)}"
                        for stage, loads in sorted(clocked.items())) or "no storage cell takes a reset")
    except Unreadable as problem:
        print(f"reset structure: ERROR the check could not run: {problem}")
        print(f"reset structure: {sum(results)} passed, {len(results) - sum(results) + 1} failed")
        sys.exit(2)

    failed = len(results) - sum(results)
    print(f"reset structure: {sum(results)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
