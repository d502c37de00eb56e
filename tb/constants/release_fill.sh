#!/bin/sh
# ============================================================================
# release_fill.sh  Bank release against a set read leaving the queue
# ============================================================================
#
# tb/constants/release_fill.sh, run from the repository root. The cache must
# pass, and a copy in which a release that meets the late write of a filled
# line leaves it fetching must fail. Exit status is non-zero otherwise.

set -u

out=${BUILD_ROOT:-build}/constants-release
mkdir -p "$out"
status=0

run() {
    name=$1
    source=$2
    log="$out/$name.log"
    if ! iverilog -g2012 -Irtl/include -o "$out/$name.vvp" -s release_fill_tb \
            tb/constants/release_fill_tb.sv "$source" rtl/constants/constant_cache_skid.v > "$log" 2>&1; then
        echo "FAIL $name: build, see $log"
        status=1
        return
    fi
    vvp -n "$out/$name.vvp" >> "$log" 2>&1
    result=$?
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
    if [ "$result" -eq 0 ] && echo "$summary" | grep -q " 0 failed"; then
        echo "PASS $name: $summary"
    else
        echo "FAIL $name: exit $result, ${summary:-no summary}, see $log"
        grep "^FAIL" "$log" | sed 's/^/    /'
        status=1
    fi
}

run cache rtl/constants/constant_cache.v

# The planted copy keeps a line fetching when a release meets its late
# write, which the case must catch
mkdir -p "$out/late_write_skipped"
copy="$out/late_write_skipped/constant_cache.v"
sed 's/line_state\[e\] <= invalidate \&\& line_bank\[e\] == invalidated_bank ? LINE_INVALID : LINE_VALID;/if (!(invalidate \&\& line_bank[e] == invalidated_bank)) line_state[e] <= LINE_VALID;/' \
    rtl/constants/constant_cache.v > "$copy"
if cmp -s rtl/constants/constant_cache.v "$copy"; then
    echo "FAIL late_write_skipped: the copy did not change the source"
    status=1
else
    saved=$status
    run late_write_skipped "$copy"
    if [ "$status" -ne 0 ] && [ "$saved" -eq 0 ]; then
        echo "PASS late_write_skipped (fails as it must)"
        status=0
    else
        echo "FAIL late_write_skipped: the planted copy passed"
        status=1
    fi
fi

exit $status
