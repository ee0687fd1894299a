#!/usr/bin/env python3
"""Reads the kit deck's reports on the SRAM clips (scripts/check_macro_drc.sh).

    macro_drc_report.py DIR [BAND_UM]

DIR holds clips.txt (from scripts/macro_clips.py) and clip_N.lyrdb for each clip.
A marker whose box lies within BAND_UM (default 0.5) of its clip's edge is left
out and counted, since the clip cuts shapes there. Every other marker fails.
Prints a line per clip, then 'PASS macro drc: ...' or 'FAIL macro drc: ...'.
A missing or unreadable report, a marker without coordinates or a clip without a
report fails.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER_PAIR = re.compile(r'(-?\d+(?:\.\d+)?(?:e-?\d+)?),(-?\d+(?:\.\d+)?(?:e-?\d+)?)')


def main(folder, band):
    try:
        clips = [line.split() for line in open(f'{folder}/clips.txt') if line.strip()]
    except OSError as error:
        print(f'FAIL macro drc: no clip list ({error})')
        return 1
    if not clips:
        print('FAIL macro drc: the clip list is empty')
        return 1
    total = 0
    edge_total = 0
    failed = []
    for fields in clips:
        if len(fields) != 7:
            print(f'FAIL macro drc: unread clip line {" ".join(fields)}')
            return 1
        name = fields[0]
        origin = fields[1:3]
        x0, y0, x1, y1 = (float(value) for value in fields[3:])
        path = f'{folder}/{name}.lyrdb'
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            print(f'FAIL macro drc: {name} has no readable report ({error})')
            return 1
        items = root.find('items')
        if items is None:
            print(f'FAIL macro drc: {path} has no items section')
            return 1
        rules = {}
        places = {}
        edge = 0
        for item in items.findall('item'):
            category = (item.findtext('category') or '').strip().strip("'")
            points = []
            for value in item.iter('value'):
                points += [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(value.text or '')]
            if not category or not points:
                print(f'FAIL macro drc: {path} has a marker without rule or coordinates')
                return 1
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            if min(xs) < x0 + band or max(xs) > x1 - band or min(ys) < y0 + band or max(ys) > y1 - band:
                edge += 1
                continue
            rules[category] = rules.get(category, 0) + 1
            places.setdefault(category, (sum(xs) / len(xs), sum(ys) / len(ys)))
        count = sum(rules.values())
        total += count
        edge_total += edge
        listing = ', '.join(f'{rule} {number} (first at {places[rule][0]:.3f}, {places[rule][1]:.3f})'
                            for rule, number in sorted(rules.items()))
        state = 'FAIL' if count else 'pass'
        print(f'{name} (macro at {origin[0]}, {origin[1]}): {state}, {count} markers'
              + (f': {listing}' if listing else '') + f'; {edge} in the {band} um band at the clip edge left out')
        if count:
            failed.append(name)
    if failed:
        print(f'FAIL macro drc: {total} markers in {len(failed)} of {len(clips)} clips ({edge_total} at clip edges left out)')
        return 1
    print(f'PASS macro drc: no marker in {len(clips)} clips ({edge_total} at clip edges left out)')
    return 0


if __name__ == '__main__':
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], float(sys.argv[2]) if len(sys.argv) == 3 else 0.5))
