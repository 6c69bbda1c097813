#!/usr/bin/env python3
"""Compare every register's next state in a patched database's netlist
with the patched synthesis, by simulation from random leaves."""

import argparse
import os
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
    for item in differ[:20]:
        print(f"cone_check: differs {item}")
    if differ or compared == 0:
        print("cone_check: FAIL")
        sys.exit(1)
    print("cone_check: PASS")


if __name__ == "__main__":
    main()
