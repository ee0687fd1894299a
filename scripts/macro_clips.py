# Clips of a GDS over each SRAM, for scripts/check_macro_drc.sh (KLayout, batch):
#   klayout -b -r scripts/macro_clips.py -rd gds=IN.gds -rd macro=CELL -rd margin=UM -rd out=DIR
# For each instance of CELL in the top cell, writes DIR/clip_N.gds (top cell clip_N) holding the layout
# within the instance's outline grown by the margin, with the hierarchy kept, and DIR/clips.txt with a line
# 'clip_N INSTANCE_ORIGIN_X INSTANCE_ORIGIN_Y X0 Y0 X1 Y1' (um). Pin (datatype 16) and fill (28) shapes of
# li1 and met1 to met5 are copied to the drawing datatype (20) in every cell, so the deck counts them as metal.
import os
import sys

import pya

METALS = (67, 68, 69, 70, 71, 72)
EXTRA_DATATYPES = (16, 28)

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f'macro_clips: {gds} has {len(tops)} top cells, not one')
top = tops[0]
master = layout.cell(macro)
if master is None:
    sys.exit(f'macro_clips: {gds} holds no cell {macro}')
os.makedirs(out, exist_ok=True)
# Pin and fill shapes count as metal, in every cell
for cell in layout.each_cell():
    for layer in METALS:
        drawing = layout.layer(layer, 20)
        for datatype in EXTRA_DATATYPES:
            index = layout.find_layer(layer, datatype)
            if index is not None and not cell.shapes(index).is_empty():
                cell.shapes(drawing).insert(cell.shapes(index))
grow = float(margin)
boxes = [(instance.dbbox(), instance.dcplx_trans.disp) for instance in top.each_inst()
         if instance.cell_index == master.cell_index()]
if not boxes:
    sys.exit(f'macro_clips: the top cell of {gds} holds no instance of {macro}')
lines = []
for number, (outline, origin) in enumerate(boxes):
    box = outline.enlarged(grow, grow)
    clipped = layout.cell(layout.clip(top.cell_index(), box.to_itype(layout.dbu)))
    clipped.name = f'clip_{number}'
    options = pya.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(os.path.join(out, f'clip_{number}.gds'), options)
    lines.append(f'clip_{number} {origin.x:.3f} {origin.y:.3f} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}')
open(os.path.join(out, 'clips.txt'), 'w').write('\n'.join(lines) + '\n')
print(f'macro_clips: {len(boxes)} clips of {macro} from {gds}')
