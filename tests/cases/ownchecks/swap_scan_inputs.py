#!/usr/bin/env python3
# Two scan inputs swapped
# Writes a copy of a netlist in which two scan flip-flops, far apart in the
# file and so on different chains, take each other's SI net. The scan shift
# simulation must fail on the chains that hold them.

import re
import sys

if len(sys.argv) not in (3, 5):
    sys.exit("usage: swap_scan_inputs.py NETLIST OUT [FIRST SECOND]")
source, target = sys.argv[1:3]
first, second = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (100, 4000)

# Find the SI connection of every scan flip-flop
text = open(source).read()
flops = list(re.finditer(r"\bSDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.DOTALL))
if max(first, second) >= len(flops):
    sys.exit(f"swap_scan_inputs.py: only {len(flops)} scan flip-flops in {source}")
spans = []
for index in (first, second):
    flop = flops[index]
    pin = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", flop.group(2))
    if pin is None:
        sys.exit(f"swap_scan_inputs.py: {flop.group(1)} has no SI connection")
    start = flop.start(2) + pin.start(1)
    spans.append((start, start + len(pin.group(1)), flop.group(1), pin.group(1).strip()))

# Swap the two nets
(start_a, end_a, name_a, net_a), (start_b, end_b, name_b, net_b) = sorted(spans)
text = text[:start_a] + net_b + " " + text[end_a:start_b] + net_a + " " + text[end_b:]
open(target, "w").write(text)
print(f"swap_scan_inputs.py: {name_a} now takes {net_b}, {name_b} takes {net_a}")
