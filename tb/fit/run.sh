#!/bin/sh
# ============================================================================
# run.sh  Fit-cluster unit testbench on every case
# ============================================================================
#
# tb/fit/run.sh [CASE_FOLDER...]   (run from the repository root)
# Without arguments: every model case under tests/cases and the directed
# cases. Exit status is non-zero on any mismatch, missing file or crash.

set -u

out=build/fit/sim
mkdir -p "$out"

iverilog -g2012 -Irtl/include -o "$out/fit_cluster_tb.vvp" -s fit_cluster_tb \
    tb/fit/fit_cluster_tb.sv rtl/fit/fitter_engine.v rtl/fit/fill_unit.v \
    rtl/fit/parameter_calculator.v rtl/fit/fit_cluster.v rtl/common/dsp_multiply.v \
    tb/primitives/MULT18X18D.v || exit 1

# Best-key update with back-to-back updates of one context
failures=0
iverilog -g2012 -Irtl/include -o "$out/best_key_tb.vvp" -s best_key_tb \
    tb/fit/best_key_tb.sv rtl/fit/fitter_engine.v rtl/common/dsp_multiply.v \
    tb/primitives/MULT18X18D.v || exit 1
vvp -n "$out/best_key_tb.vvp" > "$out/best_key.log" 2>&1
if grep -qx PASS "$out/best_key.log"; then
    echo "PASS best_key"
else
    echo "FAIL best_key (see $out/best_key.log)"
    failures=$((failures + 1))
fi
grep -E "^best key" "$out/best_key.log" | sed 's/^/    /'

# Model cases are converted; a folder with stimulus.txt is taken as it is
if [ $# -eq 0 ]; then
    for case in tests/cases/*/; do
        [ -f "$case/fit_slots.rows" ] && set -- "$@" "${case%/}"
    done
    [ $# -gt 0 ] || { echo "FAIL no model case with fit_slots.rows under tests/cases"; exit 1; }
    for name in random fill rate ties saturate; do
        python3 tb/fit/directed_vectors.py "$name" "$out/directed-$name" || exit 1
        set -- "$@" "$out/directed-$name"
    done
fi

folders=""
for folder in "$@"; do
    if [ -f "$folder/fit_slots.rows" ]; then
        prepared="$out/model-$(basename "$folder")"
        python3 tb/fit/model_vectors.py "$folder" "$prepared" || exit 1
        folders="$folders $prepared"
    else
        folders="$folders $folder"
    fi
done

# Each case runs without stalls, with 30 % stalls on both sides, and with a
# reset after a fifth of its results followed by a replay. The stalled runs
# also invert every slot's constants from its last retire to its next use.
for folder in $folders; do
    results=$(wc -l < "$folder/expected.hex" 2>/dev/null || echo 0)
    for run in stall0 stall30 reset; do
        case $run in
            stall0)  options="+stall=0" ;;
            stall30) options="+stall=30 +scribble=1" ;;
            reset)   options="+stall=30 +scribble=1 +reset_after=$((results / 5 + 1))" ;;
        esac
        log="$out/$(basename "$folder")-$run.log"
        vvp -n "$out/fit_cluster_tb.vvp" +case="$folder" $options +seed=5 > "$log" 2>&1
        if grep -qx PASS "$log" && ! grep -q "^FAIL" "$log"; then
            echo "PASS $folder $run"
        else
            echo "FAIL $folder $run (see $log)"
            failures=$((failures + 1))
        fi
        grep -E "^(case|cycles|fitter|rotation|fills|hazards|retire|scribbles|reset)" "$log" | sed 's/^/    /'
    done
done

[ "$failures" -eq 0 ]
