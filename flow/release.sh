#!/usr/bin/env bash
# ===========================================================================
# release.sh  Release stages of refit_top and their summary
# ===========================================================================
#
# flow/release.sh BUILD_ROOT [CASE...]. Every rate case runs when none is named.

set -u

usage() {
    echo "usage: flow/release.sh BUILD_ROOT [CASE...]" >&2
    echo "cases: balanced one_port empty_layer new_sector single_seed table_load single_seed_load" >&2
    exit 2
}

[ $# -ge 1 ] || usage
mkdir -p "$1/release" || exit 2
build_root=$(cd "$1" && pwd)
release=$build_root/release
shift
cd "$(dirname "$0")/.."

# ---------------------------------------------------------------------------
# Cases and targets
# ---------------------------------------------------------------------------
# The rate target holds for every case offered at the rated load, the table
# load under traffic included. 1-seed groups must raise busy instead and keep
# only the latency target, with or without a table load.
all_cases="balanced one_port empty_layer new_sector single_seed table_load single_seed_load"
declare -A rate_target=([balanced]=6.0 [one_port]=6.0 [empty_layer]=6.0
                        [new_sector]=6.0 [single_seed]=none [table_load]=6.0
                        [single_seed_load]=none)
latency_limit=25.0

cases=${*:-$all_cases}
for name in $cases; do
    [ -n "${rate_target[$name]:-}" ] || usage
done
not_run=
for name in $all_cases; do
    case " $cases " in *" $name "*) ;; *) not_run="$not_run $name" ;; esac
done

# make hands command-line variables such as SEEDS to its recipes, and
# run.sh would take them as the length of every case, so they are cleared.
unset SEEDS RATE TB_ARGS RUN_SUFFIX SOURCE_OVERRIDE

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# Figures of an earlier run are removed first, so that a case that does not
# run leaves nothing to read.
performance=build/performance
rm -f "$release"/*.figures.txt "$release/summary.txt"
for name in $cases; do
    rm -f "$performance/$name/figures.txt" "$performance/$name/verdict"
done

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# One netlist is synthesized first, and every later make finds it up to
# date. The four place and route seeds and the rate runs take hours, so they
# run beside the checks, which run one after another. A failed stage does
# not stop the others, and each one's status is kept for the summary.
stages="synth pnr test model ooc top-xcheck top-netlist"
rm -f "$release"/*.status
stage() {
    local name=$1
    shift
    make BUILD_ROOT="$build_root" "$@" > "$release/$name.log" 2>&1
    echo $? > "$release/$name.status"
}

stage synth synth
stage pnr pnr &
pnr_job=$!
(
    stage test -j4 test
    for name in model ooc top-xcheck top-netlist; do
        stage "$name" "$name"
    done
) &
checks_job=$!

# shellcheck disable=SC2086
tb/performance/run.sh $cases > "$release/performance.log" 2>&1
run_status=$?
wait "$pnr_job" "$checks_job"

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
figure() {
    awk -v name="$2" '
        index($0, name "  ") == 1 {
            value = substr($0, length(name) + 1)
            sub(/^ +/, "", value)
            sub(/ +$/, "", value)
            print value
            count++
        }
        END { exit count != 1 }' "$1"
}

at_least() {
    awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value + 0 >= limit + 0) }'
}

number='^[0-9]+(\.[0-9]+)?$'
summary=$release/summary.txt
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
    commit="$commit, with uncommitted changes"
fi
# Stage results
failed=0
{
    echo "Release stages of refit_top, commit $commit"
    echo
    printf '%-12s %-8s %s\n' stage result log
    printf '%-12s %-8s %s\n' ------------ -------- ---
    for name in $stages; do
        code=$(cat "$release/$name.status" 2>/dev/null || echo none)
        if [ "$code" = 0 ]; then
            result=pass
        else
            result=FAIL
            failed=$((failed + 1))
        fi
        printf '%-12s %-8s %s\n' "$name" "$result" "release/$name.log"
    done
} > "$summary"

# Place and route, seed by seed
# nextpnr writes its report before it stops on a missed clock. A seed that
# stopped earlier has only its log, whose post-route lines are given.
for seed_dir in "$build_root"/pnr/grade*/seed*; do
    [ -d "$seed_dir" ] || continue
    {
        echo
        echo "Place and route $(basename "$(dirname "$seed_dir")") $(basename "$seed_dir")"
        if [ -s "$seed_dir/report.json" ]; then
            python3 flow/timing_summary.py "$seed_dir/report.json" --log "$seed_dir/nextpnr.log" 2>&1
        elif [ -s "$seed_dir/nextpnr.log" ]; then
            echo "no report, post-route lines of nextpnr.log:"
            awk '/Info: Routing complete/ { routed = 1 } routed && /Max frequency for clock/' \
                "$seed_dir/nextpnr.log"
            grep -E "ERROR" "$seed_dir/nextpnr.log" | tail -n 3
        else
            echo "no report and no log"
        fi
        tail -n 1 "$seed_dir/crossings.txt" 2>/dev/null || echo "no crossing check"
        if [ -s "$seed_dir/refit_top.bit" ]; then
            echo "bitstream packed: $(wc -c < "$seed_dir/refit_top.bit") bytes"
        else
            echo "bitstream: not packed"
        fi
    } >> "$summary"
done

{
    echo
    echo "Full-length rate runs"
    verilator --version 2>&1 | head -1
    echo
    printf '%-16s %7s %11s %15s %13s %12s %12s  %s\n' case seeds "rate (M/s)" "busy A / B (%)" \
        "latency (us)" "99.9th (us)" "rate target" result
    printf '%-16s %7s %11s %15s %13s %12s %12s  %s\n' ---------------- ------- ----------- \
        --------------- ------------- ------------ ------------ ------
} >> "$summary"

for name in $cases; do
    figures=$performance/$name/figures.txt
    verdict=$(cat "$performance/$name/verdict" 2>/dev/null || echo "FAIL no verdict")
    seeds=-
    sustained=-
    busy=-
    latency_max=-
    latency_999=-
    problems=()

    if [ ! -s "$figures" ]; then
        problems+=("did not run, see release/performance.log")
    else
        cp "$figures" "$release/$name.figures.txt"
        seeds=$(figure "$figures" "seeds") || seeds=-
        sustained=$(figure "$figures" "sustained rate (M seeds/s)") || sustained=-
        latency_max=$(figure "$figures" "latency max (us)") || latency_max=-
        latency_999=$(figure "$figures" "latency 99.9th percentile (us)") || latency_999=-
        busy_a=$(figure "$figures" "busy duty port A") || busy_a=-
        busy_b=$(figure "$figures" "busy duty port B") || busy_b=-
        busy="${busy_a% %} / ${busy_b% %}"

        for value in "$seeds" "$sustained" "$latency_max" "$latency_999" "${busy_a% %}" "${busy_b% %}"; do
            if ! [[ $value =~ $number ]]; then
                problems+=("figure missing or unparsed")
                break
            fi
        done
        if [ ${#problems[@]} -eq 0 ]; then
            target=${rate_target[$name]}
            if [ "$target" != none ] && ! at_least "$sustained" "$target"; then
                problems+=("rate below $target M seeds/s")
            fi
            if ! at_least "$latency_limit" "$latency_max"; then
                problems+=("latency above $latency_limit us")
            fi
        fi
        if [ "$verdict" != pass ]; then
            problems+=("run.sh: $verdict")
        fi
    fi

    if [ ${#problems[@]} -eq 0 ]; then
        result=pass
    else
        result="FAIL $(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')"
        failed=$((failed + 1))
    fi
    printf '%-16s %7s %11s %15s %13s %12s %12s  %s\n' "$name" "$seeds" "$sustained" "$busy" \
        "$latency_max" "$latency_999" "${rate_target[$name]}" "$result" >> "$summary"
done

# Table load figures
for name in table_load single_seed_load; do
    load_figures=$performance/$name/figures.txt
    if [[ " $cases " == *" $name "* ]] && [ -s "$load_figures" ]; then
        {
            echo
            echo "$name: quad-SPI load of the whole bank $(figure "$load_figures" "table load time (ms)") ms," \
                 "busy during the load $(figure "$load_figures" "busy duty during the load port A") /" \
                 "$(figure "$load_figures" "busy duty during the load port B")," \
                 "swap event / allowed / modelled $(figure "$load_figures" "swap event / allowed / modelled")"
        } >> "$summary"
    fi
done

{
    echo
    echo "The latency column is the maximum, and its target is $latency_limit us in every case."
    [ -z "$not_run" ] || echo "Not run:$not_run, so this is not a full release run."
    if [ "$run_status" -ne 0 ] && [ "$failed" -eq 0 ]; then
        echo "tb/performance/run.sh exited with $run_status."
        failed=1
    fi
    if [ "$failed" -eq 0 ]; then
        echo "release: every stage passed and every case run met its targets"
    else
        echo "release: FAIL, $failed stage(s) or case(s) failed, missed a target or did not run"
    fi
} >> "$summary"

echo
cat "$summary"
[ "$failed" -eq 0 ]
