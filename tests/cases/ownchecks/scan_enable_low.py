#!/usr/bin/env python3
# Scan enable tied low on one flip-flop
# Writes a copy of a netlist in which one scan flip-flop, the 2000th in the
# file unless another index is given, has SE tied to 0, so that it captures
# D while the chain shifts. The chain's connections are intact, and only the
# scan shift simulation can see the fault.

import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: scan_enable_low.py NETLIST OUT [INDEX]")
source, target = sys.argv[1:3]
index = int(sys.argv[3]) if len(sys.argv) == 4 else 2000

# Find the flip-flop
text = open(source).read()
flops = list(re.finditer(r"\bSDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.DOTALL))
if index >= len(flops):
    sys.exit(f"scan_enable_low.py: only {len(flops)} scan flip-flops in {source}")
flop = flops[index]

# Tie its scan enable low
body, count = re.subn(r"\.SE\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"scan_enable_low.py: no SE connection on {flop.group(1)}")
open(target, "w").write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"scan_enable_low.py: SE of {flop.group(1)} tied to 0")
