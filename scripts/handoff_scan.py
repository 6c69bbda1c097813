#!/usr/bin/env python3
# Scan description writer

import argparse
import glob
import importlib.machinery
import importlib.util
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENABLE_PORT = "scan_en"
CLOCK_PASS = {"BUF": "A", "CKINV": "A", "INV": "A", "HB": "A", "ICG": "CLK"}


def say(message):
    print(f"scan: {message}", flush=True)


def load_tracer():
    path = os.path.join(ROOT, "scripts", "scan_shift_sim")
    loader = importlib.machinery.SourceFileLoader("scan_shift_sim", path)
    spec = importlib.util.spec_from_loader("scan_shift_sim", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


# Port that clocks a pin, through buffers, inverters and clock gates
def clock_port(netlist, instance, pin):
    for _ in range(64):
        net = netlist.net(instance, pin)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        instance, output = driver
        if instance == "port":
            return output
        master = netlist.masters[instance]
        through = next((pin for prefix, pin in CLOCK_PASS.items() if master.startswith(prefix)), None)
        if through is None:
            return None
        pin = through
    return None


# Shift value of the enable and the shift clocks, from the resolved constraints
# The shift constraints time the enable as a tester input, so its shift
# value is the complement of the one that the functional constraints hold.
def shift_mode(shift_sdc_path, func_sdc_path):
    case = rf"set_case_analysis\s+(\d)\s+\[get_ports\s+\{{?{ENABLE_PORT}\}}?\]"
    text = open(shift_sdc_path).read()
    if re.search(case, text):
        raise ValueError(f"{shift_sdc_path} holds {ENABLE_PORT} by case analysis, so the shift mode does not time it")
    match = re.search(case, open(func_sdc_path).read())
    if match is None:
        raise ValueError(f"{func_sdc_path} holds no case analysis on {ENABLE_PORT}")
    clocks = {name: float(period) for name, period in
              re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text)}
    if not clocks:
        raise ValueError(f"{shift_sdc_path} creates no clock")
    return 1 - int(match.group(1)), clocks


def main():
    parser = argparse.ArgumentParser(description="Describe the scan chains of the routed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report of the layout")
    parser.add_argument("--shift-sdc", required=True, help="resolved constraints of the shift mode")
    parser.add_argument("--func-sdc", required=True, help="resolved constraints of the functional mode")
    parser.add_argument("--out", required=True, help="scan description to write (JSON)")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains, arguments.shift_sdc, arguments.func_sdc):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            say(f"FAIL no file or an empty one at {path}")
            return 1
    tracer = load_tracer()
    enable_value, shift_clocks = shift_mode(arguments.shift_sdc, arguments.func_sdc)
    say(f"{ENABLE_PORT} is {enable_value} in shift, clocks " +
        ", ".join(f"{name} {period:g} ps" for name, period in shift_clocks.items()))

    # Read the netlist and the pin directions of its cells
    say(f"reading {arguments.netlist}")
    models = gate_netlist.kit_models() + sorted(glob.glob(os.path.join(ROOT, "sim", "macros", "*.v")))
    netlist = gate_netlist.Netlist(arguments.netlist, "vertexer")
    netlist.connect(gate_netlist.model_outputs(models))
    scan_flops = {name for name, master in netlist.masters.items() if tracer.SCAN_FLOP.match(master)}
    report = tracer.read_report(arguments.chains)
    say(f"{len(scan_flops)} scan flip-flops, {len(report)} chains in {arguments.chains}")

    # Trace each chain and hold it to the layout's order
    faults = []
    chains = []
    on_chains = set()
    for index in range(tracer.CHAINS):
        chain = tracer.trace(netlist, index)
        flops = chain["flops"]
        if chain["fault"]:
            faults.append(f"chain {index}: {chain['fault']}")
        if flops != report.get(index):
            faults.append(f"chain {index}: order differs from the layout's report")
        on_chains.update(flops)
        clocks = []
        for flop in flops:
            clock = clock_port(netlist, flop, "CLK")
            if clock is None:
                faults.append(f"chain {index}: no clock port found for {flop}")
            elif clock not in clocks:
                clocks.append(clock)
        for clock in clocks:
            if clock not in shift_clocks:
                faults.append(f"chain {index}: {clock} is not a shift clock")
        inverts = (len(flops) + chain["inverters"]) % 2 == 1
        chains.append({
            "index": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(flops),
            "clocks": clocks,
            "lockup_latches": chain["latches"],
            "inverting": inverts,
            "cells": flops,
        })
        latches = f", lockup latch {chain['latches'][0]}" if chain["latches"] else ""
        say(f"chain {index}: {len(flops)} flip-flops on {' then '.join(clocks)}{latches}, "
            f"{'inverting' if inverts else 'non-inverting'}")
    off_chains = scan_flops - on_chains
    if off_chains:
        faults.append(f"{len(off_chains)} scan flip-flops are on no chain, {sorted(off_chains)[0]} among them")

    if faults:
        for fault in faults[:20]:
            say(f"FAIL {fault}")
        say(f"FAIL {len(faults)} faults, no description written")
        return 1

    description = {
        "design": "vertexer",
        "netlist": os.path.basename(arguments.netlist),
        "scan_enable": {"port": ENABLE_PORT, "shift_value": enable_value},
        "shift_clocks": {name: {"port": name, "period_ps": period, "edge": "rising"}
                         for name, period in shift_clocks.items()},
        "cells_order": "scan_in first; each cell shifts from SI to QN, and a lockup latch adds no shift cycle",
        "chains": chains,
    }
    with open(arguments.out + ".part", "w") as output:
        json.dump(description, output, indent=1)
        output.write("\n")
    os.replace(arguments.out + ".part", arguments.out)
    lengths = [chain["length"] for chain in chains]
    say(f"wrote {arguments.out}: {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
        f"{sum(lengths)} flip-flops, {sum(len(chain['lockup_latches']) for chain in chains)} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
