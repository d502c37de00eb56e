#!/bin/sh
# ============================================================================
# run.sh  Constant cache unit testbench
# ============================================================================
#
# tb/constants/run.sh, run from the repository root. The normal runs must
# pass, and the runs with a planted fault (no bank release, a corrupted
# SDRAM word) must fail. Exit status is non-zero otherwise.

set -u

out=${BUILD_ROOT:-build}/constants
mkdir -p "$out"
sets=tests/cases/smoke/constants.sets
[ -f "$sets" ] || { echo "FAIL $sets is missing"; exit 1; }

iverilog -g2012 -Irtl/include -o "$out/constant_cache_tb.vvp" -s constant_cache_tb \
    tb/constants/constant_cache_tb.sv rtl/constants/constant_cache.v rtl/constants/constant_cache_skid.v \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL build"; exit 1; }

status=0

run() {
    expect=$1
    name=$2
    shift 2
    log="$out/$name.log"
    vvp -n "$out/constant_cache_tb.vvp" +sets="$sets" "$@" > "$log" 2>&1
    result=$?
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
    if [ "$expect" = pass ] && [ "$result" -eq 0 ] && echo "$summary" | grep -q " 0 failed"; then
        echo "PASS $name: $summary"
    elif [ "$expect" = fail ] && [ "$result" -ne 0 ] && [ -n "$summary" ] && \
         ! echo "$summary" | grep -q " 0 failed"; then
        echo "PASS $name (fails as it must): $summary"
    else
        echo "FAIL $name: expected to $expect, exit $result, ${summary:-no summary}, see $log"
        status=1
    fi
}

# A copy of the cache with one rule taken out must fail on the named check
plant() {
    name=$1
    check=$2
    script=$3
    copy="$out/$name/constant_cache.v"
    log="$out/$name.log"
    mkdir -p "$out/$name"
    sed "$script" rtl/constants/constant_cache.v > "$copy"
    if cmp -s rtl/constants/constant_cache.v "$copy"; then
        echo "FAIL $name: the fault did not change the source"
        status=1
        return
    fi
    if ! iverilog -g2012 -Irtl/include -o "$out/$name/constant_cache_tb.vvp" -s constant_cache_tb \
            tb/constants/constant_cache_tb.sv "$copy" rtl/constants/constant_cache_skid.v > "$log" 2>&1; then
        echo "FAIL $name: build, see $log"
        status=1
        return
    fi
    vvp -n "$out/$name/constant_cache_tb.vvp" +sets="$sets" +seed=1 +drain_cycles=30000 >> "$log" 2>&1
    result=$?
    if [ "$result" -ne 0 ] && grep -qE "^(FAIL|FATAL).*$check" "$log"; then
        echo "PASS $name (fails as it must): $check"
    else
        echo "FAIL $name: '$check' did not fail, exit $result, see $log"
        status=1
    fi
}

run pass seed1          +seed=1
run pass seed2          +seed=2
run pass seed3          +seed=3
run fail no_release     +seed=1 +skip_release
run fail corrupt_word   +seed=1 +corrupt_word=47

plant filling_slot_free "given to sector" \
    's/slot_state\[s\] != SLOT_FILLING \&\& //'
plant group_kept_in_reset "every slot free after an acc reset" \
    's/group_refs_next\[r\] = {REF_WIDTH{1.b0}};/group_refs_next[r] = group_refs[r];/'
plant repeat_each_quiet "each lost set read repeated once" \
    's/if (read_restart || word_dropped)/if (read_restart || word_dropped || fill_word || issue_go)/; s/wire read_restart = !memory_running || frame_error;/wire read_restart = !memory_running || frame_error || (quiet_count == QUIET_CYCLES[9:0] \&\& head_valid \&\& !head_returned \&\& entry_issued[read_head]);/'
plant match_not_moved "port match flags" \
    's/port_match\[2 \* h + p\] <= resolve_half == h\[0\] || halves_same;/port_match[2 * h + p] <= port_match[2 * h + p];/'
plant fetching_line_hit "written while it is broadcast" \
    's/line_match\[n\] = line_state\[n\] == LINE_VALID/line_match[n] = line_state[n] != LINE_INVALID/'
plant late_count_at_end "meets its broadcast end" \
    's/waiting_added\[t\] <= slot_allocated\[t\] \&\& !action_join/waiting_added[t] <= (slot_allocated[t] || (bus_pending_last \&\& bus_pending_slot == t[1:0])) \&\& !action_join/'
plant head_flags_late "head flags matched the read queue" \
    's/wire next_returned = !read_pop \&\& (head_returned || set_complete);/wire next_returned = !read_pop \&\& head_returned;/'
plant queue_head_stays "registered queue head" \
    's/= queue_pop ? queue_head_plus : queue_head\[/= queue_head[/'

# Release against the late end of a fill, with its planted copy
sh tb/constants/release_fill.sh || status=1

exit $status
