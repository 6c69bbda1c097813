#!/usr/bin/env python3
# Reset cut at the record's valid register
# Writes a copy of a netlist in which one reset flip-flop, the one behind
# rec_valid unless another name pattern is given, has its D input left
# open, so that its reset never reaches it. The reset simulation must find
# rec_valid unknown once the reset ends.

import fnmatch
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: cut_reset.py NETLIST OUT [FLOP_PATTERN]")
source, target = sys.argv[1:3]
pattern = sys.argv[3] if len(sys.argv) == 4 else "u_record.beat_valid*"

# Find the flip-flop
text = open(source).read()
matches = [flop for flop in re.finditer(r"\bSDF\w+\s+\\?(\S+)\s*\((.*?)\);", text, re.DOTALL)
           if fnmatch.fnmatchcase(flop.group(1), pattern)]
if len(matches) != 1:
    sys.exit(f"cut_reset.py: {len(matches)} scan flip-flops match {pattern}")
flop = matches[0]

# Leave its D input open
body, count = re.subn(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".D()", flop.group(2))
if count != 1:
    sys.exit(f"cut_reset.py: no D connection on {flop.group(1)}")
open(target, "w").write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"cut_reset.py: D of {flop.group(1)} left open")
