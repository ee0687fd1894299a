#!/usr/bin/env python3
"""The patches (RECT entries) of each listed net's routing in a DEF, in the order of the net's wire.

The ECO's held-net router run (eco/held_route.tcl) reads each routed net's wire op by op, and OpenROAD's
Tcl wire decoder cannot return a patch's four offsets. The DEF writer writes the same wire through the
same decoder, so the n-th RECT of a net's entry is its wire's n-th patch.

usage: held_rects.py DEF NETS OUT
NETS lists one net a line; OUT gets one line a net: its name, then four integers per patch."""
import re
import sys

def_file, nets_file, out_file = sys.argv[1:4]
wanted = [line.strip() for line in open(nets_file) if line.strip()]
text = open(def_file).read()
section = re.search(r'(?ms)^NETS \d+ ;\n(.*?)^END NETS\n', text)
if not section:
    sys.exit(f'held_rects: no NETS section in {def_file}')
entries = {}
for match in re.finditer(r'(?ms)^\s*- (\S+)\s(.*?);\s*$', section.group(1)):
    entries[match.group(1)] = match.group(2)
missing = [name for name in wanted if name not in entries]
if missing:
    sys.exit(f'held_rects: {len(missing)} listed nets are not in {def_file}, first {missing[0]}')
rect = re.compile(r'\bRECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)')
with open(out_file, 'w') as out:
    for name in wanted:
        values = [value for found in rect.findall(entries[name]) for value in found]
        out.write(' '.join([name] + values) + '\n')
print(f'held_rects: patches of {len(wanted)} nets from {def_file}')
