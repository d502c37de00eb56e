#!/usr/bin/env bash
# ===========================================================================
# release.sh  Release stages of refit_top and their summary
# ===========================================================================
#
# flow/release.sh [--summary] BUILD_ROOT [CASE...], with SEED (the committed
# seed) and SEEDS (the grade-7 seeds) set, as make release does. Every rate
# case runs when none is named. --summary writes the summary again from the
# files of an earlier run and runs no stage.

set -u

usage() {
    echo "usage: SEED=N SEEDS=\"N ...\" flow/release.sh [--summary] BUILD_ROOT [CASE...]" >&2
    echo "cases: balanced one_port empty_layer new_sector single_seed table_load single_seed_load" >&2
    exit 2
}

summary_only=no
if [ "${1:-}" = --summary ]; then
    summary_only=yes
    shift
fi
[ $# -ge 1 ] || usage
mkdir -p "$1/release" || exit 2
build_root=$(cd "$1" && pwd)
release=$build_root/release
shift
cd "$(dirname "$0")/.."

# ---------------------------------------------------------------------------
# Seeds and grades
# ---------------------------------------------------------------------------
# The release routes on grade 7. One grade-8 route of the same netlist on the
# committed seed is kept for reference and is not a release result.
release_grade=7
reference_grade=8
if [ "${SPEED_GRADE:-$release_grade}" != "$release_grade" ]; then
    echo "release.sh: the release runs on grade $release_grade, not SPEED_GRADE=$SPEED_GRADE" >&2
    exit 2
fi
committed_seed=${SEED:-}
release_seeds=${SEEDS:-}
[ -n "$committed_seed" ] && [ -n "$release_seeds" ] || usage
for seed in $committed_seed $release_seeds; do
    case $seed in
        *[!0-9]*) echo "release.sh: seed $seed is not a number" >&2; exit 2 ;;
    esac
done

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
# MAKEFLAGS carries them on to every make below as well, so it goes too.
unset SEEDS SEED RATE TB_ARGS RUN_SUFFIX SOURCE_OVERRIDE
unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# One netlist is synthesized first, and every later make finds it up to
# date. The five place and route runs and the rate runs take hours, so they
# run beside the checks, which run one after another. A failed stage does
# not stop the others, and each one's status is kept for the summary. The
# results of an earlier run are removed first, so that a stage that does not
# run leaves nothing to read.
stages="synth pnr pnr-grade$reference_grade test model ooc top-xcheck top-netlist coverage"
performance=build/performance
stage() {
    local name=$1
    shift
    make BUILD_ROOT="$build_root" "$@" > "$release/$name.log" 2>&1
    echo $? > "$release/$name.status"
}

if [ "$summary_only" = no ]; then
    rm -f "$release"/*.status "$release"/*.figures.txt "$release"/*.verdict "$release/summary.txt"
    rm -f "$build_root/ooc/summary.txt" "$build_root/coverage/units.txt"
    for name in $cases; do
        rm -f "$performance/$name/figures.txt" "$performance/$name/verdict"
    done
    commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
    if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
        commit="$commit, with uncommitted changes"
    fi
    echo "$commit" > "$release/started"

    stage synth synth
    stage pnr SPEED_GRADE=$release_grade SEEDS="$release_seeds" pnr &
    pnr_job=$!
    stage "pnr-grade$reference_grade" SPEED_GRADE=$reference_grade SEEDS="$committed_seed" pnr &
    reference_job=$!
    (
        stage test -j4 test
        for name in model ooc top-xcheck top-netlist coverage; do
            stage "$name" "$name"
        done
    ) &
    checks_job=$!

    # shellcheck disable=SC2086
    tb/performance/run.sh $cases > "$release/performance.log" 2>&1
    echo $? > "$release/performance.status"
    wait "$pnr_job" "$reference_job" "$checks_job"

    for name in $cases; do
        [ -s "$performance/$name/figures.txt" ] && cp "$performance/$name/figures.txt" "$release/$name.figures.txt"
        [ -s "$performance/$name/verdict" ] && cp "$performance/$name/verdict" "$release/$name.verdict"
    done
fi
if [ ! -s "$release/started" ]; then
    echo "release.sh: $release holds no release run" >&2
    exit 1
fi
commit=$(cat "$release/started")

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
routes=$release/routes.part
checks=$release/checks.part
failed=0
declare -A result note

# Place and route, one seed
# make pnr rewrites a seed's output file, so a seed whose file is older than
# the start did not run. pnr.sh stamps a seed only when every clock, hold
# path and crossing passed and the bitstream packed. Without the stamp the
# report must be of this run, since pnr.sh leaves an earlier one in place.
route() {
    local grade=$1 seed=$2 label=$3
    local directory=$build_root/pnr/grade$grade/seed$seed
    local output=$build_root/pnr/grade$grade-seed$seed.out
    echo
    echo "Place and route grade $grade seed $seed$label"
    route_result=none
    if [ ! "$output" -nt "$release/started" ]; then
        echo "result: FAIL, did not run"
        return
    fi
    if [ ! -f "$directory/inputs.sha256" ] && [ ! "$directory/report.json" -nt "$release/started" ]; then
        echo "result: FAIL, no report of this run, see pnr/grade$grade-seed$seed.out"
        return
    fi
    python3 flow/timing_summary.py "$directory/report.json" --log "$directory/nextpnr.log" 2>&1
    local status=$?
    tail -n 1 "$directory/crossings.txt" 2>/dev/null || echo "no crossing check"
    if [ -s "$directory/refit_top.bit" ]; then
        echo "bitstream packed: $(wc -c < "$directory/refit_top.bit") bytes"
    else
        echo "bitstream: not packed"
    fi
    if [ "$status" -eq 2 ]; then
        echo "result: FAIL, no timing figure"
    elif [ "$status" -eq 0 ] && [ -f "$directory/inputs.sha256" ]; then
        route_result=met
        echo "result: met"
    else
        route_result=missed
        echo "result: missed"
    fi
}

# Grade-7 seeds
# The release needs every seed reported, and every clock met on the
# committed seed and on at least one other.
committed_met=no
others_met=0
others=0
unreported=
: > "$routes"
for seed in $release_seeds; do
    label=
    [ "$seed" = "$committed_seed" ] && label=" (committed seed)"
    route "$release_grade" "$seed" "$label" >> "$routes"
    [ "$seed" = "$committed_seed" ] || others=$((others + 1))
    case $route_result in
        met) if [ "$seed" = "$committed_seed" ]; then committed_met=yes; else others_met=$((others_met + 1)); fi ;;
        none) unreported="$unreported $seed" ;;
    esac
done
case " $release_seeds " in
    *" $committed_seed "*) note[pnr]="committed seed $committed_seed met: $committed_met, $others_met of $others others met" ;;
    *) note[pnr]="committed seed $committed_seed not among the seeds" ;;
esac
[ -z "$unreported" ] || note[pnr]="${note[pnr]}, no figure from seed(s)$unreported"
if [ "$committed_met" = yes ] && [ "$others_met" -ge 1 ] && [ -z "$unreported" ]; then
    result[pnr]=pass
else
    result[pnr]=FAIL
fi

# Grade-8 reference
# A miss here is reported and does not fail the release; a run without a
# figure does
reference=pnr-grade$reference_grade
route "$reference_grade" "$committed_seed" " (reference, not a release result)" >> "$routes"
case $route_result in
    met) result[$reference]=met ;;
    missed) result[$reference]=missed ;;
    *) result[$reference]=FAIL ;;
esac
note[$reference]="reference only, committed seed $committed_seed"

# Out-of-context units
ooc_table=$build_root/ooc/summary.txt
: > "$checks"
{
    echo
    echo "Out-of-context units"
    if [ -s "$ooc_table" ] && tail -n 1 "$ooc_table" | grep -q ' runs: '; then
        tail -n 1 "$ooc_table"
        awk 'NR > 2 && !/ runs: / && !/  met$/' "$ooc_table"
    else
        echo "no table in ooc/summary.txt"
        note[ooc]="no figure"
    fi
} >> "$checks"

# Line coverage
units_table=$build_root/coverage/units.txt
{
    echo
    echo "Line coverage per unit (make coverage)"
    if [ -s "$units_table" ] && awk '/^all / { found = 1 } END { exit !found }' "$units_table"; then
        awk '/^$/ { exit } { print }' "$units_table"
        grep '^FAIL ' "$release/coverage.log" 2>/dev/null
    else
        echo "no unit table in coverage/units.txt"
        note[coverage]="no figure"
    fi
} >> "$checks"

# Stage table
for name in $stages; do
    [ -z "${result[$name]:-}" ] || continue
    code=$(cat "$release/$name.status" 2>/dev/null || echo none)
    if [ "$code" = none ]; then
        result[$name]=FAIL
        note[$name]="did not run"
    elif [ "$code" != 0 ]; then
        result[$name]=FAIL
        note[$name]="make exit $code${note[$name]:+, ${note[$name]}}"
    elif [ -n "${note[$name]:-}" ]; then
        result[$name]=FAIL
    else
        result[$name]=pass
    fi
done
{
    echo "Release stages of refit_top, commit $commit"
    echo
    printf '%-12s %-8s %-26s %s\n' stage result log note
    printf '%-12s %-8s %-26s %s\n' ------------ -------- -------------------------- ----
    for name in $stages; do
        [ "${result[$name]}" = FAIL ] && failed=$((failed + 1))
        printf '%-12s %-8s %-26s %s\n' "$name" "${result[$name]}" "release/$name.log" "${note[$name]:-}"
    done
    cat "$routes" "$checks"
} > "$summary"
rm -f "$routes" "$checks"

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
    figures=$release/$name.figures.txt
    verdict=$(cat "$release/$name.verdict" 2>/dev/null || echo "FAIL no verdict")
    seeds=-
    sustained=-
    busy=-
    latency_max=-
    latency_999=-
    problems=()

    if [ ! -s "$figures" ]; then
        problems+=("did not run, see release/performance.log")
    else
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
    load_figures=$release/$name.figures.txt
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
    if [ "$(echo $release_seeds | wc -w)" -lt 4 ]; then
        echo "Routed on grade $release_grade with seed(s) $release_seeds only, so this is not a full release run."
    fi
    run_status=$(cat "$release/performance.status" 2>/dev/null || echo none)
    if [ "$run_status" != 0 ] && [ "$failed" -eq 0 ]; then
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
