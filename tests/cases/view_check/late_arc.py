#!/usr/bin/env python3
"""Copy a partition timing view with every clock-to-output value of the pin
res_data[0] made 5 ps later. scripts/view_check.sh --break view times the tile
on such copies and must fail."""
import re
import sys

source, copy = sys.argv[1:]
text = open(source).read()
match = re.search(r'pin\("?res_data\[0\]"?\)\s*\{', text)
if not match:
    sys.exit(f"{source}: no pin res_data[0]")
depth = 0
for end in range(match.end() - 1, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
pin = text[match.start():end]
if "rising_edge" not in pin:
    sys.exit(f"{source}: res_data[0] has no clock-to-output arc")


def later(table):
    values = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) + 5.0:.5f}", table.group(2))
    return table.group(1) + values + table.group(3)


shifted, count = re.subn(r'(cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\()([^)]*)(\))', later, pin)
if count == 0:
    sys.exit(f"{source}: no delay table on res_data[0]")
open(copy, "w").write(text[:match.start()] + shifted + text[end:])
print(f"{copy}: {count} delay tables of res_data[0] made 5 ps later")
