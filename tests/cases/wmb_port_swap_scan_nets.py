#!/usr/bin/env python3
# Port netlist with two scan nets swapped

import re
import sys

# Exchanging the scan inputs of any two flip-flops breaks two links, wherever the stitcher put them
FLOPS = [r"\u_fifo.g_entry[0].entry_word[0]$", r"\u_fifo.g_entry[1].entry_word[0]$"]

source, target = sys.argv[1:3]
text = open(source).read()

# Find each flip-flop's scan input net
found = []
for prefix in FLOPS:
    pattern = re.compile(r"^ SDFH\w+ " + re.escape(prefix) + r"\S*\s+\([^;]*?\.SI\(([^)]*)\)", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        print(f"swap: FAIL, {len(matches)} scan flip-flops named {prefix}*")
        sys.exit(1)
    found.append(matches[0])

# Write each net in the other's place
first, second = sorted(found, key=lambda match: match.start(1))
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
        + text[second.end(1):])
open(target, "w").write(text)
print(f"swap: scan inputs of {FLOPS[0]}* and {FLOPS[1]}* exchanged ({found[0].group(1)}, {found[1].group(1)}), "
      f"written to {target}")
