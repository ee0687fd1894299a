#!/bin/sh
# Four-state simulation of pcc after reset with Icarus Verilog (tb/fourstate_tb.sv).
#
#   scripts/fourstate.sh netlist OUT.v             four-state RTL-level netlist of the RTL (Yosys read_slang, proc)
#   scripts/fourstate.sh compile NETLIST OUT.vvp   compile the bench on a netlist with the kit's cell models
#   scripts/fourstate.sh run OUT.vvp LOG [PLUSARGS...]
#                                                  run it; exit 0 only on a last line FOURSTATE PASS.
#                                                  FOURSTATE_SCAN_OUTPUTS=yes|no|auto: see below
#   scripts/fourstate.sh expect-fail OUT.vvp LOG CASE
#                                                  run it with the plusargs in CASE; exit 0 only if the run
#                                                  fails with an unknown control output
#
# Run from the project's root. Cells come from $PDK_ROOT's functional models
# (FUNCTIONAL, with a unit delay of 1 ns on flip-flops and latches so that
# data launched by a clock edge is not seen by flip-flops on a gated clock
# in the same time step), the SRAM from tb/models.
set -eu

IVERILOG=${IVERILOG:-iverilog}
VVP=${VVP:-vvp}
YOSYS=${YOSYS:-yosys}
PYTHON=${PYTHON:-python3}
SRAM_MODEL=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

cells() {
    : "${PDK_ROOT:?PDK_ROOT is not set}"
    echo "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
}

command=${1:-}
[ -n "$command" ] || { sed -n '2,14p' "$0"; exit 2; }
shift

case "$command" in
netlist)
    out=$1
    mkdir -p "$(dirname "$out")"
    files=$($PYTHON -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    top=$($PYTHON -c "import json; print(json.load(open('design.json'))['top'])")
    # The kit's clock gate and the SRAM are read as boxes; proc leaves
    # processes as flip-flops, latches and multiplexers, written back as
    # always blocks that keep four-state semantics. No optimization runs.
    $YOSYS -q -l "$out.log" -p "
        read_verilog -sv -lib $(cells)/sky130_fd_sc_hd__blackbox.v;
        read_verilog -sv -lib $SRAM_MODEL;
        read_slang --top $top --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions -Irtl $files;
        hierarchy -top $top;
        proc;
        write_verilog -noattr $out"
    echo "fourstate: wrote $out"
    ;;
compile)
    netlist=$1
    out=$2
    [ -f "$netlist" ] || { echo "FOURSTATE FAIL: no netlist $netlist"; exit 1; }
    mkdir -p "$(dirname "$out")"
    c=$(cells)
    $IVERILOG -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s fourstate_tb -o "$out" \
        tb/fourstate_tb.sv "$netlist" "$SRAM_MODEL" "$c/primitives.v" "$c/sky130_fd_sc_hd.v"
    # A netlist with scan flip-flops has its chains stitched: each scan output is
    # then the last flip-flop of a chain, a data register in functional mode.
    if grep -qE 'sky130_fd_sc_hd__se?df' "$netlist"; then
        echo chains > "$out.scan"
    else
        echo none > "$out.scan"
    fi
    echo "fourstate: compiled $netlist into $out (scan chains: $(cat "$out.scan"))"
    ;;
run)
    vvp_file=$1
    log=$2
    shift 2
    mkdir -p "$(dirname "$log")"
    # FOURSTATE_SCAN_OUTPUTS: yes checks scan_out_core and scan_out_dec, no leaves
    # them out, auto (default) leaves them out only where scan chains are stitched
    scan_mode=${FOURSTATE_SCAN_OUTPUTS:-auto}
    scan_args=
    if [ "$scan_mode" = no ] || { [ "$scan_mode" = auto ] && [ "$(cat "$vvp_file.scan" 2>/dev/null)" = chains ]; }; then
        scan_args=+no_scan_outputs
        echo "fourstate: scan outputs not checked (FOURSTATE_SCAN_OUTPUTS=$scan_mode): in a netlist with stitched chains they are the last data flip-flop of each chain"
    fi
    status=0
    $VVP -n "$vvp_file" $scan_args "$@" > "$log" 2>&1 || status=$?
    grep -v '\$finish called' "$log" | tail -n 30
    last=$(grep '^FOURSTATE ' "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ "$last" != "FOURSTATE PASS" ]; then
        [ -n "$last" ] || echo "FOURSTATE FAIL: the simulation ended without a verdict (exit $status); see $log"
        exit 1
    fi
    ;;
expect-fail)
    vvp_file=$1
    log=$2
    case_file=$3
    args=$(grep -v '^#' "$case_file" | tr '\n' ' ')
    echo "fourstate-selftest: $case_file: $args"
    # shellcheck disable=SC2086
    if "$0" run "$vvp_file" "$log" $args; then
        echo "FOURSTATE SELFTEST FAIL: $case_file passed, but must fail"
        exit 1
    fi
    if ! grep -q '^FOURSTATE FAIL: [0-9]* samples with an unknown control output' "$log"; then
        echo "FOURSTATE SELFTEST FAIL: $case_file failed for another reason than an unknown output; see $log"
        exit 1
    fi
    echo "FOURSTATE SELFTEST PASS: $case_file fails as it must"
    ;;
*)
    echo "fourstate: unknown command $command"
    exit 2
    ;;
esac
