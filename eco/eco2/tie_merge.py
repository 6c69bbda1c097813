#!/usr/bin/env python3
"""Add to a cone patch the rewiring that merges the memories' write-mask ties."""

# The floorplan stage gave each constant write-mask pin of the two-port
# memories a tie cell of its own. The pins of a mask stand in one column
# at the memory's edge, so the patch moves every pin of a group of
# adjacent bits onto the tie of the group's middle bit. The ties left
# without loads are then removed by the patch stage, as dead gates are.

import argparse
import re

CELL_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
MEMORY_RE = re.compile(r"^fakeregfile_\d+x\d+$")
TIE_RE = re.compile(r"^TIEHIx\d+_ASAP7_75t_\w+$")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    masters = {}
    pins = {}
    for match in CELL_RE.finditer(open(path).read()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = unescape(name)
        masters[name] = master
        pins[name] = {pin: (net or "").strip() for pin, net in PIN_RE.findall(body)}
    return masters, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="cone patch to extend")
    parser.add_argument("--routed", required=True, help="netlist of the routed database that the patch applies to")
    parser.add_argument("--group", type=int, default=8, help="adjacent mask bits that share a tie")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, pins = read_netlist(args.routed)
    ties = {}
    for name, master in masters.items():
        if TIE_RE.match(master):
            net = unescape(pins[name].get("H", ""))
            if not net:
                raise SystemExit(f"tie_merge: the tie {name} drives no net")
            ties[net] = name
    loads = {}
    for name, master in masters.items():
        if TIE_RE.match(master):
            continue
        for pin, net in pins[name].items():
            for bit in net.strip("{}").split(","):
                if bit.strip():
                    loads.setdefault(unescape(bit), []).append(name)

    # group each memory's mask bits and pick the tie of the middle bit
    rewired = []
    kept = 0
    for name in sorted(n for n, m in masters.items() if MEMORY_RE.match(m)):
        mask = {}
        for pin, net in pins[name].items():
            if pin == "wmask_in" and net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    mask[index] = bit
        if len(mask) != 64:
            raise SystemExit(f"tie_merge: {name} shows {len(mask)} write-mask bits, not 64")
        for index, net in mask.items():
            if net not in ties or loads.get(net) != [name]:
                raise SystemExit(f"tie_merge: wmask_in[{index}] of {name} is on {net}, not on a tie of its own")
        for first in range(0, 64, args.group):
            middle = mask[first + args.group // 2]
            kept += 1
            for index in range(first, first + args.group):
                if mask[index] != middle:
                    rewired.append((name, f"wmask_in[{index}]", mask[index], middle))
    if kept == 0:
        raise SystemExit("tie_merge: the routed netlist has no two-port memory")

    # append the moves to the patch's rewired pins
    text = open(args.patch).read()
    start = text.find("set eco_rewired {\n")
    if start < 0:
        raise SystemExit(f"tie_merge: {args.patch} has no list eco_rewired")
    end = text.index("\n}", start)
    lines = "".join(f"\n  {{{{{name}}} {pin} {{{old}}} {{{new}}}}}" for name, pin, old, new in rewired)
    text = text.replace("renamed by eco/eco2/rename_patch.py,", "renamed by eco/eco2/rename_patch.py, with the write-mask ties merged by eco/eco2/tie_merge.py,", 1)
    end = text.index("\n}", text.find("set eco_rewired {\n"))
    with open(args.out, "w") as handle:
        handle.write(text[:end] + lines + text[end:])
    print(f"tie_merge: {len(rewired)} write-mask pins of {kept // (64 // args.group)} memories moved onto {kept} of their ties, in {args.out}")


if __name__ == "__main__":
    main()
