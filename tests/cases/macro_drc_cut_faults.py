# Self-test case of scripts/check_macro_drc.sh (make check-macro-drc-selftest), KLayout batch:
#   klayout -b -r tests/cases/macro_drc_cut_faults.py -rd sram=KIT_SRAM.gds -rd out=CASE.gds
# Two instances of the kit's SRAM, at (0, 0) and (800, 0). Over the second, 100 um inside its outline,
# a router-like stack of two via2 cuts that overlap (one non-rectangular cut, via2.1a) and two via3 cuts
# 0.1 um apart (via3.2), each with its metal. The check must pass the first clip and fail the second.
import pya

MACRO = 'sky130_sram_2kbyte_1rw1r_32x512_8'
layout = pya.Layout()
layout.read(sram)
macro = layout.cell(MACRO)
if macro is None:
    raise SystemExit(f'macro_drc_cut_faults: {sram} holds no {MACRO}')
top = layout.create_cell('macro_drc_case')
for x in (0.0, 800.0):
    top.insert(pya.DCellInstArray(macro.cell_index(), pya.DTrans(x, 0.0)))


def shape(layer, datatype, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, datatype)).insert(pya.DBox(x0, y0, x1, y1))


# via2: 0.2 um squares at (900.0, 100.0) and (900.1, 100.1), met2 and met3 over both
shape(69, 44, 900.0, 100.0, 900.2, 100.2)
shape(69, 44, 900.1, 100.1, 900.3, 100.3)
shape(69, 20, 899.8, 99.8, 900.5, 100.5)
shape(70, 20, 899.8, 99.8, 900.5, 100.5)
# via3: 0.2 um squares 0.1 um apart at (920.0, 100.0), met3 and met4 over both
shape(70, 44, 920.0, 100.0, 920.2, 100.2)
shape(70, 44, 920.3, 100.0, 920.5, 100.2)
shape(70, 20, 919.8, 99.8, 920.7, 100.4)
shape(71, 20, 919.8, 99.8, 920.7, 100.4)
layout.write(out)
print(f'macro_drc_cut_faults: wrote {out}')
