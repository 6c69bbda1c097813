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


# Split a LEF into blocks by pin, by obstruction layer and the rest, each
# block as its sorted lines, because the writer may order pins and shapes
# freely. The obstructions on the threshold implants may differ.
def lef_blocks(lines):
    blocks = {}
    name = "macro"
    for line in lines:
        words = line.split()
        if words[0] == "PIN":
            name = " ".join(words[:2])
        elif words[0] == "OBS":
            name = "OBS"
        elif words[0] == "LAYER" and name.startswith("OBS"):
            name = "OBS " + words[1]
        if words[0] != "LAYER" or not name.startswith("OBS"):
            blocks.setdefault(name, []).append(line)
        if words[0] == "END" and name.startswith("PIN") and words[1:] == name.split()[1:]:
            name = "macro"
        elif words[0] == "END" and name.startswith("OBS") and len(words) == 1:
            name = "OBS end"
    return {key: sorted(value) for key, value in blocks.items()}


def compare_lef(first, second):
    a, b = lef_blocks(lef_lines(first)), lef_blocks(lef_lines(second))
    pins = sum(1 for key in a if key.startswith("PIN "))
    layers = sorted(key.split()[1] for key in a if key.startswith("OBS ") and key.split()[1] in METALS)
    equal = True
    for key in sorted(set(a) | set(b)):
        if a.get(key) == b.get(key):
            continue
        only_a = sorted(set(a.get(key, [])) - set(b.get(key, [])))
        only_b = sorted(set(b.get(key, [])) - set(a.get(key, [])))
        example = f"for example '{(only_a or ['nothing'])[0]}' against '{(only_b or ['nothing'])[0]}'"
        if key.startswith("OBS ") and key.split()[1] not in METALS:
            say(f"LEF: obstructions on {key.split()[1]} differ, as a threshold swap may, {example}")
        else:
            say(f"LEF: {key} DIFFERS, {example}")
            equal = False
    if equal:
        say(f"LEF: equal in {pins} pins and the obstructions on {len(layers)} metal and via layers")
    return equal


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
