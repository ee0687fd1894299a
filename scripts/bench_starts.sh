#!/bin/sh
# The bench (tb/pcc_tb.sv) on the RTL from starts other than zeros, with Verilator.
#
# The sign-off command's bench check runs every bench run from zeros. Here every
# run of design.json's bench runs twice more: from all ones (+verilator+rand+reset+1)
# and from a random start (+verilator+rand+reset+2, seed 1). Registers, memories
# and undriven bits then start at these values, so a bit that only the zero start
# keeps at 0 (an undriven one, a register left out of reset) shows.
#
#   scripts/bench_starts.sh build ROOT OBJ      build the bench on ROOT's copy of design.json's RTL files
#   scripts/bench_starts.sh run OBJ LOGS        run it; exit 0 only if every run ends with BENCH PASS
#   scripts/bench_starts.sh expect-fail CASE DIR
#                                               copy the RTL to DIR, edit it as CASE says (lines 'file PATH'
#                                               and 'remove TEXT', TEXT a whole line found exactly once),
#                                               build and run; exit 0 only if some run ends with BENCH FAIL
#
# Run from the project's root (the bench reads tests/cases). The SRAM and the clock
# gate are the behavioural models in tb/models (the SRAM's reads its output at the
# falling edge, where the kit's model adds 3 ns and prints every access).
# BENCH_STARTS_JOBS runs so many at once (default 4).
set -eu

VERILATOR=${VERILATOR:-verilator}
PYTHON=${PYTHON:-python3}
JOBS=${BENCH_STARTS_JOBS:-4}
STARTS="ones:+verilator+rand+reset+1 random:+verilator+rand+reset+2"


command=${1:-}
[ -n "$command" ] || { sed -n '2,20p' "$0"; exit 2; }
shift

case "$command" in
build)
    root=$1
    obj=$2
    sram=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
    files=$($PYTHON -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$root")
    bench=$($PYTHON -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
    top=$($PYTHON -c "import json; print(json.load(open('design.json'))['bench']['top'])")
    rm -rf "$obj"
    mkdir -p "$obj"
    echo "bench-starts: building $top on $root's RTL in $obj"
    # shellcheck disable=SC2086
    $VERILATOR --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j "$JOBS" \
        --Mdir "$obj" --top-module "$top" -o bench -I"$root/rtl" \
        "$sram" tb/models/sky130_fd_sc_hd__sdlclkp_1.v $files $bench > "$obj/build.log" 2>&1 \
        || { tail -n 30 "$obj/build.log"; echo "BENCH STARTS FAIL: the bench did not build; see $obj/build.log"; exit 1; }
    [ -x "$obj/bench" ] || { echo "BENCH STARTS FAIL: no bench binary in $obj"; exit 1; }
    ;;
run)
    obj=$1
    logs=$2
    mkdir -p "$logs"
    period=$($PYTHON -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
    $PYTHON -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$logs/runs.txt"
    [ -s "$logs/runs.txt" ] || { echo "BENCH STARTS FAIL: design.json lists no bench run"; exit 1; }
    : > "$logs/jobs.txt"
    for start in $STARTS; do
        while IFS= read -r args; do
            name="${start%%:*}.$(echo "$args" | tr -d '+' | tr ' =' ',_')"
            echo "$name|${start#*:} +verilator+seed+1 $args +period_ns=$period" >> "$logs/jobs.txt"
        done < "$logs/runs.txt"
    done
    # Each job writes LOGS/NAME.log and LOGS/NAME.status (the exit code)
    tr '\n' '\0' < "$logs/jobs.txt" | xargs -0 -P "$JOBS" -I{} sh -c '
        job="$1"; obj="$2"; logs="$3"
        name=${job%%|*}; args=${job#*|}
        status=0
        # shellcheck disable=SC2086
        timeout 300 "$obj/bench" $args > "$logs/$name.log" 2>&1 || status=$?
        echo "$status" > "$logs/$name.status"' job {} "$obj" "$logs"
    failed=0
    total=0
    while IFS= read -r job; do
        name=${job%%|*}
        total=$((total + 1))
        status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
        last=$(grep -v '^- ' "$logs/$name.log" 2>/dev/null | grep -v '^\s*$' | tail -n 1)
        if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$logs/$name.log"; then
            echo "bench-starts: $name passes"
        else
            failed=$((failed + 1))
            echo "bench-starts: $name FAILS (exit $status, last line: $last)"
        fi
    done < "$logs/jobs.txt"
    if [ "$failed" -ne 0 ]; then
        echo "BENCH STARTS FAIL: $failed of $total runs fail"
        exit 1
    fi
    echo "BENCH STARTS PASS: $total runs"
    ;;
expect-fail)
    case_file=$1
    dir=$2
    [ -f "$case_file" ] || { echo "BENCH STARTS SELFTEST FAIL: no case $case_file"; exit 1; }
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    $PYTHON - "$case_file" "$dir" <<'PY' || { echo "BENCH STARTS SELFTEST FAIL: $case_file could not be applied"; exit 1; }
import sys
case_file, root = sys.argv[1:3]
path = None
edits = 0
for number, line in enumerate(open(case_file).read().splitlines(), 1):
    if not line.strip() or line.startswith('#'):
        continue
    word, _, rest = line.partition(' ')
    if word == 'file':
        path = root + '/' + rest.strip()
    elif word == 'remove' and path:
        lines = open(path).read().split('\n')
        found = [i for i, text in enumerate(lines) if text == rest]
        if len(found) != 1:
            sys.exit(f'{case_file}:{number}: the line is found {len(found)} times in {path}, not once')
        del lines[found[0]]
        open(path, 'w').write('\n'.join(lines))
        edits += 1
        print(f'bench-starts: {case_file}: removed line {found[0] + 1} of {path}')
    else:
        sys.exit(f'{case_file}:{number}: unread line')
if not edits:
    sys.exit(f'{case_file}: no edit')
PY
    "$0" build "$dir" "$dir/obj"
    if "$0" run "$dir/obj" "$dir/runs"; then
        echo "BENCH STARTS SELFTEST FAIL: $case_file passes every run, but must fail"
        exit 1
    fi
    if ! grep -l 'BENCH FAIL' "$dir"/runs/*.log > /dev/null 2>&1; then
        echo "BENCH STARTS SELFTEST FAIL: $case_file failed, but no run ended with BENCH FAIL; see $dir/runs"
        exit 1
    fi
    echo "BENCH STARTS SELFTEST PASS: $case_file fails as it must"
    ;;
*)
    echo "bench-starts: unknown command $command"
    exit 2
    ;;
esac
