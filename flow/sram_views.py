#!/usr/bin/env python3
import os
import re
import sys

name = 'sky130_sram_2kbyte_1rw1r_32x512_8'
kit = os.path.join(os.environ['PDK_ROOT'], 'sky130A/libs.ref/sky130_sram_macros')
out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)

# LEF: the kit's abstract states no gate area, so antenna repair cannot see the macro inputs
lef = open(os.path.join(kit, 'lef', name + '.lef')).read()
pins = re.split(r'(?m)^(   PIN \S+\n)', lef)
text = pins[0]
for header, body in zip(pins[1::2], pins[2::2]):
    if re.search(r'DIRECTION INPUT ;', body):
        body = body.replace('DIRECTION INPUT ;\n', 'DIRECTION INPUT ;\n      ANTENNAGATEAREA 0.06 ;\n', 1)
    text += header + body
# The kit's obstruction leaves a 0.62 um ring of met1 and met2 free inside the outline, which the router
# used for wires that then shorted the macro's own met1 (run 12). Both layers are obstructed to the edge.
size = re.search(r'SIZE ([\d.]+) BY ([\d.]+) ;', text)
if not size:
    sys.exit('sram_views: no SIZE in the LEF view')
outline = '      RECT 0 0 %s %s ;\n' % size.groups()
# met3 and met4 carry the signal pins, 1.06 um deep at the edges, so their whole obstruction stops
# INNER_MARGIN inside the outline, where the kit's own detailed obstruction still holds. Global routing
# otherwise found tracks between the kit's met3 and met4 shapes and sent about 800 nets across the macros
# (run 13), which the macros must be whole obstructions to.
INNER_MARGIN = 2.0
width, height = (float(value) for value in size.groups())
inner = '      RECT %.2f %.2f %.2f %.2f ;\n' % (INNER_MARGIN, INNER_MARGIN, width - INNER_MARGIN, height - INNER_MARGIN)
text, count = re.subn(r'(?m)^(\s*OBS\s*\n)', lambda m: m.group(1) + '      LAYER met1 ;\n' + outline + '      LAYER met2 ;\n' + outline
                      + '      LAYER met3 ;\n' + inner + '      LAYER met4 ;\n' + inner, text)
if count != 1:
    sys.exit(f'sram_views: expected one OBS section in the LEF view, found {count}')
open(os.path.join(out_dir, name + '.lef'), 'w').write(text)

# Liberty: no cell meets the 0.04 ns limit on addr and wmask, and repair_design stops on it, so the flow
# repairs to 0.25 ns instead, which a strong driver at the strip edge meets even for the end pins
lib = open(os.path.join(kit, 'lib', name + '_TT_1p8V_25C.lib')).read()
lib, count = re.subn(r'(?m)^(\s*max_transition\s*:\s*)0\.04(\s*;)$', r'\g<1>0.25\2', lib)
if count != 3:
    sys.exit(f'sram_views: expected 3 pin slew limits in the Liberty view, found {count}')
open(os.path.join(out_dir, name + '_TT_1p8V_25C.lib'), 'w').write(lib)

# The typical view serves the fast corner too, under a library name of its own
fast, count = re.subn(r'^library \((\w+)\)', r'library (\1_fast)', lib, count=1)
if count != 1:
    sys.exit('sram_views: no library statement in the Liberty view')
open(os.path.join(out_dir, name + '_TT_1p8V_25C_fast.lib'), 'w').write(fast)
print(f'sram_views: wrote {name} LEF and Liberty under {out_dir}')
