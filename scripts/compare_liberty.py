#!/usr/bin/env python3
"""Compare the port arcs of two Liberty views of the block.

For each pin, related pin and timing type, the largest value of the arc's
tables is taken from each view, and the largest changes of each timing
type are printed. Used to compare the hand-off models of two releases:

    scripts/compare_liberty.py build/handoff/vertexer_SS.lib build/eco1/handoff/vertexer_SS.lib
"""

import re
import sys

TOKENS = re.compile(r'([A-Za-z_]+)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]+)\s*:\s*([^;{}\n]+);|values\s*\(([^;]*)\)\s*;')
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def arcs(path):
    with open(path) as handle:
        text = handle.read()
    stack = []
    result = {}
    arc = None
    for match in TOKENS.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if match.group(1) == "timing":
                arc = {"type": None, "related": None, "values": []}
        elif match.group(0) == "}":
            if not stack:
                raise SystemExit(f"compare_liberty: {path} closes a group that it never opened")
            kind, _ = stack.pop()
            if kind == "timing" and arc is not None:
                pins = [name for kind, name in stack if kind in ("pin", "bus")]
                if pins and arc["values"]:
                    key = (pins[-1], arc["related"], arc["type"])
                    result[key] = max(result.get(key, float("-inf")), max(arc["values"]))
                arc = None
        elif match.group(3):
            if arc is not None and match.group(3) == "timing_type":
                arc["type"] = match.group(4).strip()
            elif arc is not None and match.group(3) == "related_pin":
                arc["related"] = match.group(4).strip().strip('"')
        elif match.group(5) is not None and arc is not None and stack and stack[-1][0] in TABLES:
            arc["values"] += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", match.group(5))]
    if stack:
        raise SystemExit(f"compare_liberty: {path} leaves {len(stack)} groups open")
    if not result:
        raise SystemExit(f"compare_liberty: no timing arcs found in {path}")
    return result


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_liberty.py BEFORE.lib AFTER.lib")
    before = arcs(sys.argv[1])
    after = arcs(sys.argv[2])
    print(f"compare_liberty: {len(before)} arcs before, {len(after)} after, {len(set(before) ^ set(after))} in only one")
    for kind in sorted({key[2] for key in before}):
        changes = sorted(((after[key] - before[key], key) for key in before if key in after and key[2] == kind),
                         key=lambda item: -abs(item[0]))
        listed = ", ".join(f"{pin} {change:+.1f}" for change, (pin, _, _) in changes[:4])
        print(f"compare_liberty: {kind}: {listed}")


if __name__ == "__main__":
    main()
