#!/usr/bin/env python3
# Compare two layouts' LEF and metal

import argparse
import sys

import klayout.db as db

# Metal and via layers of the kit's GDS, with the threshold implants, which
# are reported but may differ
METALS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
          "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}
IMPLANTS = {"SLVT": 97, "LVT": 98}


def say(text):
    print(f"compare_layouts: {text}", flush=True)


def lef_lines(path):
    lines = []
    with open(path) as lef:
        for line in lef:
            stripped = line.strip()
            if stripped and not stripped.startswith("#"):
                lines.append(stripped)
    if not any(line.startswith("MACRO ") for line in lines):
        raise SystemExit(f"compare_layouts: FAIL {path} holds no MACRO")
    return lines


def compare_lef(first, second):
    a, b = lef_lines(first), lef_lines(second)
    if a == b:
        say(f"LEF: equal, {len(a)} lines")
        return True
    for index, (line_a, line_b) in enumerate(zip(a, b)):
        if line_a != line_b:
            say(f"LEF: differs at line {index + 1} of its content: '{line_a}' against '{line_b}'")
            return False
    say(f"LEF: differs in length, {len(a)} against {len(b)} lines")
    return False


def region(layout, store, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def compare_gds(first, second):
    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            raise SystemExit(f"compare_layouts: FAIL {path} has no single top cell")
        layouts.append(layout)
        say(f"read {path}, top cell {layout.top_cell().name}")
    store = db.DeepShapeStore()
    equal = True
    for name, number in list(METALS.items()) + list(IMPLANTS.items()):
        a = region(layouts[0], store, number)
        b = region(layouts[1], store, number)
        difference = a ^ b
        area = difference.area() * layouts[0].dbu ** 2
        shapes = a.count()
        if name in METALS:
            if shapes == 0:
                raise SystemExit(f"compare_layouts: FAIL no shape on {name} in {first}")
            verdict = "equal" if difference.is_empty() else "DIFFERS"
            equal = equal and difference.is_empty()
        else:
            verdict = "equal" if difference.is_empty() else "differs, as a threshold swap may"
        say(f"GDS {name}: {verdict}, {area:.4f} um2 of difference, {shapes} shapes in the first")
    return equal


def main():
    parser = argparse.ArgumentParser(description="Compare the LEF and the metal of two layouts")
    parser.add_argument("--lef", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("--gds", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    arguments = parser.parse_args()
    lef_equal = compare_lef(*arguments.lef)
    metal_equal = compare_gds(*arguments.gds)
    if lef_equal and metal_equal:
        say("PASS the LEF and every metal and via layer are equal")
        return 0
    say("FAIL the layouts differ in " + " and ".join(
        [part for part, same in (("the LEF", lef_equal), ("metal or via", metal_equal)) if not same]))
    return 1


if __name__ == "__main__":
    sys.exit(main())
