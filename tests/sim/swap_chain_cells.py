#!/usr/bin/env python3
"""Writes a copy of a stitched netlist in which two cells of one chain trade names."""
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: swap_chain_cells.py NETLIST CHAIN_FILE CHAIN FIRST SECOND > OUTPUT")
netlist, chain_file, chain, first, second = sys.argv[1], sys.argv[2], *map(int, sys.argv[3:])

cells = []
current = None
for line in open(chain_file):
    header = re.fullmatch(r"chain (\d+) \S+ \d+", line.strip())
    if header:
        current = int(header[1])
    elif current == chain:
        cells.append(line.strip().replace("\\", ""))
names = {cells[first - 1]: cells[second - 1], cells[second - 1]: cells[first - 1]}

swapped = 0
declaration = re.compile(r"^(\s*\w+\s+)\\(\S+)(\s*\(.*)$")
for line in open(netlist):
    match = declaration.match(line)
    if match and match[2] in names:
        line = f"{match[1]}\\{names[match[2]]}{match[3]}\n"
        swapped += 1
    sys.stdout.write(line)
if swapped != 2:
    sys.exit(f"swapped {swapped} declarations, expected 2")
print(f"swapped flops {first} and {second} of chain {chain}", file=sys.stderr)
