#!/usr/bin/env bash
# ===========================================================================
# run.sh  Sector scheduler unit tests and their planted faults
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_ROOT:-$root/build}/scheduler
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

# A planted-fault run of flow/mutate.py needs only the first failure
failed() {
    failures=$((failures + 1))
    if [ -n "${STOP_AT_FAILURE:-}" ]; then
        echo "stopping at the first failure"
        exit 1
    fi
}
run() {
    local name=$1; shift
    vvp -n "$work/scheduler_tb.vvp" "$@" > "$work/$name.log" 2>&1 && grep -q '^PASS$' "$work/$name.log"
}

for test in overlap port_limits lag_swap reset_swap early_swap small_groups rate down resync pause \
            early_port table_lost stall; do
    for seed in 1 2 3; do
        if run "${test}_$seed" +test="$test" +seed="$seed"; then
            echo "pass  $test seed $seed: $(grep -m1 "^$test:" "$work/${test}_$seed.log")"
        else
            echo "FAIL  $test seed $seed (see $work/${test}_$seed.log)"
            failed
        fi
    done
done

# The loss ends in the cycle before the marker is fixed (1300), in that cycle
# (1301) and 100 cycles later (1400). The testbench checks the marker's fate
# against the loss flag that the scheduler saw, and at 1400 it must be refused.
for until in 1300 1301 1400; do
    if run "table_lost_until_$until" +test=table_lost +lost_until="$until" &&
            { [ "$until" -ne 1400 ] || grep -q ' 1 refused$' "$work/table_lost_until_$until.log"; }; then
        echo "pass  table_lost until $until: $(grep -m1 '^table_lost:' "$work/table_lost_until_$until.log")"
    else
        echo "FAIL  table_lost until $until (see $work/table_lost_until_$until.log)"
        failed
    fi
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
        failed
        continue
    fi
    if run "model_$name" +test=model +rows="$work/model_$name.rows" +slots=$((rows / 8)); then
        echo "pass  model case $name: $(grep -m1 '^model:' "$work/model_$name.log")"
    else
        echo "FAIL  model case $name (see $work/model_$name.log)"
        failed
    fi
done
if [ "$cases" -eq 0 ]; then
    echo "FAIL  no model case with seed blocks under tests/cases"
    failed
fi

# ---------------------------------------------------------------------------
# Planted faults, each must be caught
# ---------------------------------------------------------------------------

for pair in overlap:row overlap:order overlap:bank overlap:request overlap:record overlap:status \
            lag_swap:release lag_swap:swap_event reset_swap:held \
            small_groups:busy overlap:busy_low \
            early_swap:table port_limits:port_limits down:unlocked rate:rate pause:pause; do
    test=${pair%%:*}
    fault=${pair##*:}
    if run "fault_$fault" +test="$test" +inject="$fault"; then
        echo "FAIL  planted fault '$fault' in $test was not caught"
        failed
    else
        echo "pass  planted fault '$fault' in $test caught: $(grep -m1 '^FAIL' "$work/fault_$fault.log" || echo 'no message')"
    fi
done

# ---------------------------------------------------------------------------
# Planted design faults, each must be caught
# ---------------------------------------------------------------------------

# Each fault is a substitution in a copy of one design file, which must
# change the copy. resync_passed counts a locked port with an empty buffer
# as past E - 1, the shortcut of a port still waiting for its group 0.
# never_locked_open keeps the framer from closing a port that is down with
# the other port, as it did for a port that had never locked. E - 1 closed
# on both ports implies that every old-bank group has retired, so the
# release check on the retire counts is shown by early_release, which drops
# E at once and ignores the retire counts. busy_before_table lets busy fall
# on a locked port before the first swap has been applied. late_start
# passes a port's slots of events before the first event on as seeds,
# table_kept ignores a table lost in an SDRAM reset, refusal_dropped drops
# a marker fixed while the table is lost without telling the loader, and
# never_retrained leaves a locked port that holds the swap event alone.
plant() {
    local name=$1 file=$2 pattern=$3 test=$4
    shift 4
    local copy=$work/plant_$name.v
    sed "$pattern" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "FAIL  planted design fault '$name' does not change $file"
        failed
        return
    fi
    local scheduler=rtl/scheduler/sector_scheduler.v framer=rtl/output/output_framer.v
    case $file in
        *sector_scheduler.v) scheduler=$copy ;;
        *) framer=$copy ;;
    esac
    if ! iverilog -g2012 -o "$work/plant_$name.vvp" tb/scheduler/sector_scheduler_tb.sv \
            "$scheduler" "$framer" rtl/common/crc16_word.v > "$work/plant_$name.build.log" 2>&1; then
        echo "FAIL  planted design fault '$name' does not build"
        failed
        return
    fi
    if vvp -n "$work/plant_$name.vvp" +test="$test" "$@" > "$work/plant_$name.log" 2>&1 \
            && grep -q '^PASS$' "$work/plant_$name.log"; then
        echo "FAIL  planted design fault '$name' in $test was not caught"
        failed
    else
        echo "pass  planted design fault '$name' in $test caught: $(grep -m1 '^FAIL' "$work/plant_$name.log" || echo 'no message')"
    fi
}
plant resync_passed rtl/scheduler/sector_scheduler.v \
    's/^    wire passed_b = closed_seen\[1\] \&\& /    wire passed_b = (port_b_locked \&\& port_b_level == 0) || closed_seen[1] \&\& /' resync
plant never_locked_open rtl/output/output_framer.v \
    's/in_end_of_event \&\& other_down \&\& other_closed_seen/in_end_of_event \&\& other_down \&\& 1'"'"'b0 \&\& other_closed_seen/' down
plant early_release rtl/scheduler/sector_scheduler.v \
    's/^    wire drop_now = swap_pending \&\& event_passed;/    wire drop_now = swap_pending;/
     s/^            release_ready <= old_retired_a \&\& old_retired_b;/            release_ready <= 1'"'"'b1;/' lag_swap
plant busy_before_table rtl/scheduler/sector_scheduler.v \
    's/ || !table_valid || total_busy/ || total_busy/' early_swap
plant late_start rtl/scheduler/sector_scheduler.v \
    's/^    wire row_discard = select_b ? early_b : early_a;/    wire row_discard = 1'"'"'b0;/' early_port
plant table_kept rtl/scheduler/sector_scheduler.v \
    's/^            end else if (table_lost) begin/            end else if (1'"'"'b0) begin/' table_lost
plant refusal_dropped rtl/scheduler/sector_scheduler.v \
    's/^                    refusal_toggle <= !refusal_toggle;/                    refusal_toggle <= refusal_toggle;/' \
    table_lost +lost_until=1400
plant never_retrained rtl/scheduler/sector_scheduler.v \
    's/^            retrain_b   <= starved_b \&\& stall_age_b\[STALL_LOG2\];/            retrain_b   <= 1'"'"'b0;/' stall

if [ "$failures" -ne 0 ]; then
    echo "sector scheduler: $failures failures"
    exit 1
fi
echo "sector scheduler: all checks passed"
