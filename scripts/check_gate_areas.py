#!/usr/bin/env python3
"""Every input pin of the LEFs that the flow reads states an antenna gate area.

check_antennas sees a gate only through its pin's ANTENNAGATEAREA, so an input
pin without one is a net end whose metal the flow never limits. Pins that have
no gate are left out: supply and ground pins (USE POWER or GROUND), well and
substrate pins (VNB, VPB), and the pins of cells of CLASS CORE ANTENNACELL or
CORE SPACER (the diode, whose pin carries ANTENNADIFFAREA, and the fake diode,
which has no device).

    check_gate_areas.py LEF [LEF ...]

Prints a line per pin without one and 'FAIL gate areas: N input pins ...', or
'PASS gate areas: N input pins in M macros'. A LEF that cannot be read, or that
holds no macro, fails.
"""
import re
import sys

WELL_PINS = {'VNB', 'VPB'}


def pins(text):
    for macro, body in re.findall(r'(?ms)^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text):
        cell_class = re.search(r'(?m)^\s*CLASS\s+([^;]*);', body)
        if cell_class and cell_class.group(1).split()[-1:] in (['ANTENNACELL'], ['SPACER']):
            continue
        for pin, pin_body in re.findall(r'(?ms)^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', body):
            yield macro, pin, pin_body


def main(paths):
    if not paths:
        print('FAIL gate areas: no LEF given')
        return 1
    missing = []
    inputs = 0
    macros = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            print(f'FAIL gate areas: {path} cannot be read ({error})')
            return 1
        found = 0
        for macro, pin, body in pins(text):
            found += 1
            macros.add(macro)
            direction = re.search(r'\bDIRECTION\s+(\w+)', body)
            use = re.search(r'\bUSE\s+(\w+)', body)
            if not direction or direction.group(1) != 'INPUT':
                continue
            if use and use.group(1) in ('POWER', 'GROUND'):
                continue
            if pin in WELL_PINS:
                continue
            inputs += 1
            if not re.search(r'\bANTENNAGATEAREA\s+[\d.]+', body):
                missing.append((path, macro, pin))
        if not found:
            print(f'FAIL gate areas: {path} holds no macro pin')
            return 1
    for path, macro, pin in missing:
        print(f'{macro}/{pin}: no ANTENNAGATEAREA ({path})')
    if missing:
        print(f'FAIL gate areas: {len(missing)} of {inputs} input pins state no gate area')
        return 1
    print(f'PASS gate areas: {inputs} input pins in {len(macros)} macros')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
