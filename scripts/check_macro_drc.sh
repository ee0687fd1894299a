#!/bin/sh
# The kit's KLayout deck over each SRAM's area of a GDS, with the macro's own layout.
#
#   scripts/check_macro_drc.sh GDS OUT
#
# The sign-off command's drc takes the kit's SRAMs as black boxes, so it does not hold
# the router's wires and vias to the cuts and metal inside them. This clips GDS over
# each SRAM's outline grown by 1 um (scripts/macro_clips.py; pin and fill shapes
# count as metal), runs $PDK_ROOT's sky130A_mr.drc with its back-end rules (beol) on
# each clip, CLIP_JOBS at a time, and fails on any marker not within 0.5 um of a
# clip's edge (scripts/macro_drc_report.py). The front-end rules are not run: the
# flow draws no device inside a macro's outline or its 5 um halo.
set -eu

KLAYOUT=${KLAYOUT:-klayout}
PYTHON=${PYTHON:-python3}
JOBS=${CLIP_JOBS:-4}
MACRO=sky130_sram_2kbyte_1rw1r_32x512_8

[ $# -eq 2 ] || { sed -n '2,13p' "$0"; exit 2; }
gds=$1
out=$2
: "${PDK_ROOT:?PDK_ROOT is not set}"
deck=$PDK_ROOT/sky130A/libs.tech/klayout/drc/sky130A_mr.drc
[ -f "$deck" ] || { echo "FAIL macro drc: no deck $deck"; exit 1; }
[ -f "$gds" ] || { echo "FAIL macro drc: no GDS $gds"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
$KLAYOUT -b -r scripts/macro_clips.py -rd gds="$gds" -rd macro=$MACRO -rd margin=1 -rd out="$out" > "$out/clips.log" 2>&1 \
    || { tail -n 20 "$out/clips.log"; echo "FAIL macro drc: the clips were not written"; exit 1; }
tail -n 1 "$out/clips.log"
cut -d' ' -f1 "$out/clips.txt" | xargs -P "$JOBS" -I{} sh -c \
    '"$1" -b -r "$2" -rd input="$3/{}.gds" -rd top_cell={} -rd report="$3/{}.lyrdb" -rd beol=true -rd feol=false -rd thr=2 \
       > "$3/{}.log" 2>&1 || echo "macro drc: the deck stopped on {}; see $3/{}.log"' deck "$KLAYOUT" "$deck" "$out"
status=0
$PYTHON scripts/macro_drc_report.py "$out" > "$out/report.txt" 2>&1 || status=$?
cat "$out/report.txt"
exit $status
