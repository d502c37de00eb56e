#!/bin/sh
# ============================================================================
# release_fill.sh  Bank release against a set read leaving the queue
# ============================================================================
#
# tb/constants/release_fill.sh, run from the repository root. The cache must
# pass, and so must a copy in which a release that meets the late write of
# a filled line makes the line invalid. Exit status is non-zero otherwise.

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

# The copy clears the line where the cache leaves it fetching
mkdir -p "$out/invalid_rule"
copy="$out/invalid_rule/constant_cache.v"
sed 's/if (line_filled\[e\] && !(invalidate && line_bank\[e\] == invalidated_bank))/if (line_filled[e] \&\& invalidate \&\& line_bank[e] == invalidated_bank)\
                    line_state[e] <= LINE_INVALID;\
                else if (line_filled[e])/' rtl/constants/constant_cache.v > "$copy"
if cmp -s rtl/constants/constant_cache.v "$copy"; then
    echo "FAIL invalid_rule: the copy did not change the source"
    status=1
else
    run invalid_rule "$copy"
fi

exit $status
