#!/usr/bin/env bash
# ===========================================================================
# run.sh  Sector scheduler unit tests and their planted faults
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/scheduler
mkdir -p "$work"
cd "$root"

# ---------------------------------------------------------------------------
# Lint and build
# ---------------------------------------------------------------------------

verilator --lint-only -Wall rtl/scheduler/sector_scheduler.v
iverilog -g2012 -o "$work/scheduler_tb.vvp" tb/scheduler/sector_scheduler_tb.sv \
    rtl/scheduler/sector_scheduler.v rtl/output/output_framer.v rtl/common/crc16_word.v

# ---------------------------------------------------------------------------
# Directed runs
# ---------------------------------------------------------------------------

failures=0
run() {
    local name=$1; shift
    vvp -n "$work/scheduler_tb.vvp" "$@" > "$work/$name.log" 2>&1 && grep -q '^PASS$' "$work/$name.log"
}

for test in overlap port_limits lag_swap reset_swap early_swap small_groups rate down pause; do
    for seed in 1 2 3; do
        if run "${test}_$seed" +test="$test" +seed="$seed"; then
            echo "pass  $test seed $seed: $(grep -m1 "^$test:" "$work/${test}_$seed.log")"
        else
            echo "FAIL  $test seed $seed (see $work/${test}_$seed.log)"
            failures=$((failures + 1))
        fi
    done
done

# ---------------------------------------------------------------------------
# Model cases
# ---------------------------------------------------------------------------

# The seed blocks of both ports are fed to their port buffers, and every
# port's slots must come out in the model's order.
cases=0
for case in tests/cases/*/; do
    [ -f "$case/seed_blocks.rows" ] || continue
    name=$(basename "$case")
    cases=$((cases + 1))
    grep -v '^#' "$case/seed_blocks.rows" > "$work/model_$name.rows"
    rows=$(wc -l < "$work/model_$name.rows")
    if [ $((rows % 8)) -ne 0 ]; then
        echo "FAIL  model case $name: $rows rows is not whole slots"
        failures=$((failures + 1))
        continue
    fi
    if run "model_$name" +test=model +rows="$work/model_$name.rows" +slots=$((rows / 8)); then
        echo "pass  model case $name: $(grep -m1 '^model:' "$work/model_$name.log")"
    else
        echo "FAIL  model case $name (see $work/model_$name.log)"
        failures=$((failures + 1))
    fi
done
if [ "$cases" -eq 0 ]; then
    echo "FAIL  no model case with seed blocks under tests/cases"
    failures=$((failures + 1))
fi

# ---------------------------------------------------------------------------
# Planted faults, each must be caught
# ---------------------------------------------------------------------------

for pair in overlap:row overlap:order overlap:bank overlap:request overlap:record overlap:status \
            lag_swap:release lag_swap:retire_early lag_swap:swap_event reset_swap:held \
            small_groups:busy overlap:busy_low \
            early_swap:table port_limits:port_limits down:unlocked rate:rate pause:pause; do
    test=${pair%%:*}
    fault=${pair##*:}
    if run "fault_$fault" +test="$test" +inject="$fault"; then
        echo "FAIL  planted fault '$fault' in $test was not caught"
        failures=$((failures + 1))
    else
        echo "pass  planted fault '$fault' in $test caught: $(grep -m1 '^FAIL' "$work/fault_$fault.log" || echo 'no message')"
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "sector scheduler: $failures failures"
    exit 1
fi
echo "sector scheduler: all checks passed"
