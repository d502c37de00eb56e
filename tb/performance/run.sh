#!/usr/bin/env bash
# ============================================================================
# run.sh  Full-rate Verilator runs of refit_top
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
    echo "usage: tb/performance/run.sh CASE... | all"
    echo "cases: balanced one_port empty_layer new_sector single_seed table_load single_seed_load"
    echo "SEEDS=N sets the number of seeds of every case, RATE=R the offered M seeds/s (6.03),"
    echo "JOBS=N the build threads and the runs side by side (3), TB_ARGS testbench plusargs,"
    echo "RUN_SUFFIX a suffix of the run directories under build/performance,"
    echo "SOURCE_OVERRIDE files that replace the design sources of the same name"
}

fail() {
    echo "FAIL $1"
    exit 1
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Seeds per case fill about 20 minutes of simulation each. The rate check
# applies to every case offered at the rated load; 1-seed groups must raise
# busy instead. The table load streams for 61 ms, its quad-SPI load of 60 ms
# and 1 ms after the swap, and takes about 90 minutes. With 1-seed groups
# busy holds the stream near 1 M seeds/s, so 64,000 seeds last past the swap
# at up to 1.054 M seeds/s, the rate of single_seed with the loader idle.
declare -A case_seeds=([balanced]=60000 [one_port]=60000 [empty_layer]=50000
                       [new_sector]=40000 [single_seed]=6000 [table_load]=368000
                       [single_seed_load]=64000)
declare -A case_checks=([balanced]=--require-rate [one_port]=--require-rate
                        [empty_layer]=--require-rate [new_sector]=--require-rate
                        [single_seed]=--require-busy [table_load]=--require-rate
                        [single_seed_load]=--require-busy)

[ $# -ge 1 ] || { usage; exit 2; }
cases=()
for name in "$@"; do
    if [ "$name" = all ]; then
        cases+=(balanced one_port empty_layer new_sector single_seed table_load single_seed_load)
    elif [ -n "${case_seeds[$name]:-}" ]; then
        cases+=("$name")
    else
        usage
        exit 2
    fi
done
rate=${RATE:-6.03}
jobs=${JOBS:-3}

for tool in verilator make /usr/bin/python3 flock sha256sum; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
[ -f flow/refit_top.f ] || fail "flow/refit_top.f is missing"
sources=()
while read -r file _; do
    case $file in ''|'#'*) continue ;; esac
    sources+=("$file")
done < flow/refit_top.f
sources+=(tb/primitives/*.v tb/models/*.v tb/performance/performance_tb.sv)

# A file of SOURCE_OVERRIDE replaces the source of the same name, so that a
# candidate fix can be measured without touching rtl/.
for override in ${SOURCE_OVERRIDE:-}; do
    [ -f "$override" ] || fail "missing override $override"
    replaced=0
    for index in "${!sources[@]}"; do
        if [ "$(basename "${sources[$index]}")" = "$(basename "$override")" ]; then
            echo "source ${sources[$index]} replaced by $override"
            sources[$index]=$override
            replaced=1
        fi
    done
    [ $replaced -eq 1 ] || fail "no source named $(basename "$override") to replace"
done
for file in "${sources[@]}" rtl/include/*.vh; do
    [ -f "$file" ] || fail "missing source $file"
done

# ----------------------------------------------------------------------------
# Build from a copy of the sources, so that edits made while it runs cannot
# mix into it
# ----------------------------------------------------------------------------
build_root=$root/build/performance
mkdir -p "$build_root"
exec 9> "$build_root/.lock"
flock 9

snapshot=$(mktemp -d "$build_root/snapshot.XXXXXX")
copied=()
for file in "${sources[@]}"; do
    mkdir -p "$snapshot/$(dirname "$file")"
    cp "$file" "$snapshot/$file"
    copied+=("$file")
done
mkdir -p "$snapshot/rtl/include"
cp rtl/include/*.vh "$snapshot/rtl/include/"

options="-O3 --x-assign fast --x-initial fast"
manifest=$( (cd "$snapshot" && sha256sum "${copied[@]}" rtl/include/*.vh) )
digest=$( (echo "$options"; verilator --version; echo "$manifest"; sha256sum tb/performance/run.sh) \
          | sha256sum | cut -c1-16)
build=$build_root/verilator-$digest

if [ ! -f "$build/done" ]; then
    echo "building in $build"
    rm -rf "$build"
    mv "$snapshot" "$build"
    start=$SECONDS
    # shellcheck disable=SC2086
    (cd "$build" && verilator --binary --timing -j "$jobs" --timescale 1ns/1ps $options \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2 \
        --top-module performance_tb -Irtl/include \
        --Mdir obj -o ../performance_tb "${copied[@]}") > "$build/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -x "$build/performance_tb" ]; then
        grep -E "%Error" "$build/build.log" | head -20
        fail "build failed, see $build/build.log"
    fi
    echo "$manifest" > "$build/sources.sha256"
    echo "built in $((SECONDS - start)) s"
    touch "$build/done"
    find "$build_root" -maxdepth 1 -name 'verilator-*' -mtime +2 -exec rm -rf {} +
else
    rm -rf "$snapshot"
fi
flock -u 9

# ----------------------------------------------------------------------------
# One case: stimulus, simulation, figures
# ----------------------------------------------------------------------------
run_case() {
    local name=$1 run=$2 seeds=$3
    local start status wall verdict
    mkdir -p "$run"
    rm -f "$run/seeds.txt" "$run/run.txt" "$run/activates.txt" "$run/figures.txt" "$run/verdict"
    if ! PYTHONPATH=model /usr/bin/python3 tb/performance/stimulus.py "$run/stimulus" \
            --case "$name" --seeds "$seeds" --rate "$rate" --jobs 1 > "$run/stimulus.log" 2>&1; then
        tail -5 "$run/stimulus.log"
        echo "FAIL stimulus generation" > "$run/verdict"
        return
    fi

    start=$SECONDS
    # shellcheck disable=SC2086
    "$build/performance_tb" +stimulus="$run/stimulus" +output="$run" ${TB_ARGS:-} > "$run/simulation.log" 2>&1
    status=$?
    wall=$((SECONDS - start))

    /usr/bin/python3 tb/performance/evaluate.py "$run" ${case_checks[$name]} > "$run/figures.txt"
    verdict=$?
    {
        echo "seeds asked for  $seeds"
        echo "wall time (s)  $wall"
        echo "simulation exit  $status"
        echo "source digest  $digest"
    } >> "$run/figures.txt"
    cp "$build/sources.sha256" "$run/sources.sha256"
    if [ $status -ne 0 ]; then
        echo "FAIL simulation exited with $status" > "$run/verdict"
    elif [ $verdict -ne 0 ]; then
        echo "FAIL $(grep -c '^FAIL' "$run/figures.txt") checks failed" > "$run/verdict"
    else
        echo "pass" > "$run/verdict"
    fi
}

runs=()
for name in "${cases[@]}"; do
    run=$build_root/$name${RUN_SUFFIX:-}
    runs+=("$name:$run")
    run_case "$name" "$run" "${SEEDS:-${case_seeds[$name]}}" &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
done
wait

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
failed=0
for entry in "${runs[@]}"; do
    name=${entry%%:*}
    run=${entry#*:}
    echo "=== $name ($run)"
    grep -E "^ERROR|end of run|Verilator: \\\$finish" "$run/simulation.log" 2>/dev/null | head -6
    cat "$run/figures.txt" 2>/dev/null
    verdict=$(cat "$run/verdict" 2>/dev/null || echo "FAIL no verdict")
    echo "$name: $verdict"
    case $verdict in pass) ;; *) failed=$((failed + 1)) ;; esac
done
echo "${#runs[@]} runs, $failed failed"
[ $failed -eq 0 ]
