#!/usr/bin/env python3
"""Compare every register's next state in a patched database's netlist
with the patched synthesis, by simulation from random leaves."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone_diff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the patched database")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patterns", type=int, default=32768)
    parser.add_argument("--held-low", nargs="*", default=["scan_en"])
    parser.add_argument("--patch", help="patch for the database: the inputs of the registers it adds or rewires are proved")
    parser.add_argument("--work", default=".", help="folder for the solver's script")
    args = parser.parse_args()

    directions = cone_diff.read_directions(cone_diff.lef_files(args.lef_dir))
    functions = cone_diff.read_functions(args.liberty.split())
    print("cone_check: reading the netlists", flush=True)
    patched = cone_diff.Netlist(args.patched, directions)
    layout = cone_diff.Netlist(args.layout, directions)
    expected = cone_diff.Simulation(patched, functions, args.patterns)
    got = cone_diff.Simulation(layout, functions, args.patterns)
    expected.held_low = got.held_low = set(args.held_low)

    # Compare each register's and clock gate's inputs but the scan pins
    compared = 0
    differ = []
    for name, (master, connections) in sorted(patched.cells.items()):
        if not cone_diff.is_sequential(master, directions):
            continue
        if name not in layout.cells:
            differ.append(f"{name} is missing")
            continue
        layout_connections = layout.cells[name][1]
        for pin, net in sorted(cone_diff.input_pins(patched, name).items()):
            if pin == "CLK" or pin not in layout_connections:
                continue
            compared += 1
            if expected.of(net) != got.of(layout_connections[pin]):
                differ.append(f"{name}/{pin}")
    print(f"cone_check: {compared} register and memory inputs compared, {len(differ)} differ")

    # Prove the inputs of the registers that the patch adds or rewires
    if args.patch:
        with open(args.patch) as handle:
            text = handle.read()
        names = set(re.findall(r"\{\{([^{}]+)\} \w+ \{[^{}]*\} \{[^{}]+\}\}", text[text.index("set eco_rewired"):]))
        cells = text[text.index("set eco_cells"):text.index("set eco_connections")]
        names |= {name for name, master in re.findall(r"\{\{([^{}]+)\} (\S+)\}", cells) if re.match(r"(SDF|DFF|ICG)", master)}
        pairs = []
        for name in sorted(names):
            connections = layout.cells[name][1]
            for pin, net in sorted(cone_diff.input_pins(patched, name).items()):
                if pin != "CLK" and pin in connections:
                    pairs.append((net, connections[pin]))
        proven = cone_diff.prove_equal(pairs, patched, layout, set(args.held_low), args.work)
        unproven = [pair for pair in pairs if pair not in proven]
        print(f"cone_check: {len(pairs)} inputs of {len(names)} patched registers, {len(proven)} proved equal")
        for new_net, old_net in unproven[:20]:
            differ.append(f"net {old_net} is not proved equal to {new_net}")
        if not pairs:
            differ.append("the patch names no register")
    for item in differ[:20]:
        print(f"cone_check: differs {item}")
    if differ or compared == 0:
        print("cone_check: FAIL")
        sys.exit(1)
    print("cone_check: PASS")


if __name__ == "__main__":
    main()
