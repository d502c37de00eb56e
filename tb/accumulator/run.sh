#!/bin/sh
# ============================================================================
# run.sh  Accumulator unit tests against the model's vectors
# ============================================================================
#
# tb/accumulator/run.sh [CASE_DIR...], run from the repository root. Without
# arguments every case under tests/cases that has seed blocks is run, and
# stress cases from tb/accumulator/stress_case.py are written and run too.
# tb/accumulator/run.sh --self-test corrupts one expected row of a case and
# passes only when the testbench then fails.

set -u

build=build/accumulator/sim
mkdir -p "$build"
failures=0

fail() {
    echo "run.sh: FAIL: $*" >&2
    failures=$((failures + 1))
}

# Compile
sources="rtl/accumulator/accumulator_lutram.v rtl/accumulator/accumulator_seed_store.v
         rtl/accumulator/accumulator_vote.v rtl/accumulator/accumulator_extract.v
         rtl/accumulator/accumulator_engine.v rtl/accumulator/accumulator_cluster.v"
iverilog -g2012 -o "$build/cluster.vvp" tb/accumulator/tb_accumulator.v $sources || exit 1
iverilog -g2012 -DENGINE_ONLY -o "$build/engine.vvp" tb/accumulator/tb_accumulator.v $sources || exit 1
iverilog -g2012 -o "$build/same_cell.vvp" tb/accumulator/tb_same_cell.v $sources || exit 1

# Register plusargs from a case's registers.txt
registers() {
    python3 - "$1" <<'EOF'
import sys
names = ["INV_R_REF", "INV_R0", "INV_R1", "INV_R2", "INV_R3",
         "STEP0", "STEP1", "STEP2", "STEP3", "ANGLE_SHIFT", "MIN_LAYERS_THREE"]
values = {}
for number, line in enumerate(open(sys.argv[1]), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 2:
        sys.exit("%s:%d: unparsed line" % (sys.argv[1], number))
    values[fields[0]] = int(fields[1], 0)
missing = [name for name in names if name not in values]
if missing:
    sys.exit("%s: missing %s" % (sys.argv[1], " ".join(missing)))
print(" ".join("+%s=%x" % (name, values[name] & 0x3FFFF) for name in names))
EOF
}

# One case, one configuration
run_case() {
    case_dir=$1
    image=$2
    shift 2
    plusargs=$(registers "$case_dir/registers.txt") || { fail "$case_dir: registers"; return 1; }
    log="$build/$(basename "$case_dir").$(basename "$image" .vvp).log"
    vvp -n "$image" +seed_blocks="$case_dir/seed_blocks.rows" +fit_slots="$case_dir/fit_slots.rows" \
        $plusargs "$@" > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^PASS" "$log"; then
        tail -n 12 "$log" >&2
        return 1
    fi
    echo "$(basename "$case_dir") $(basename "$image" .vvp): $(grep "^PASS" "$log")"
    grep -E "^(stages|occupancy):" "$log" | sed 's/^/    /'
    return 0
}

# Self-test
if [ "${1:-}" = "--self-test" ]; then
    source_case=${2:-tests/cases/accumulator_eight_sets}
    corrupt=build/accumulator/corrupt_case
    rm -rf "$corrupt"
    mkdir -p "$corrupt"
    cp "$source_case/seed_blocks.rows" "$source_case/registers.txt" "$corrupt/" || exit 1
    # Flip the lowest bit of the first hit-set row
    python3 - "$source_case/fit_slots.rows" "$corrupt/fit_slots.rows" <<'EOF' || exit 1
import sys
lines = open(sys.argv[1]).read().splitlines()
rows = [k for k, line in enumerate(lines) if line and not line.startswith("#")]
target = rows[6]
lines[target] = "%018x" % (int(lines[target], 16) ^ 1)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
    if run_case "$corrupt" "$build/cluster.vvp" > /dev/null 2>&1; then
        echo "run.sh: FAIL: corrupted expected file was not detected" >&2
        exit 1
    fi
    echo "run.sh: corrupted expected file detected, self-test passes"
    exit 0
fi

# Directed vote case
if vvp -n "$build/same_cell.vvp" > "$build/same_cell.log" 2>&1 && grep -q "^PASS" "$build/same_cell.log"; then
    grep -E "^seed|^PASS" "$build/same_cell.log"
else
    cat "$build/same_cell.log" >&2
    fail "tb_same_cell"
fi

# Model cases, then stress cases written with the model as reference
stress=build/accumulator/stress
all_cases=0
if [ $# -eq 0 ]; then
    all_cases=1
    set --
    for seeds in tests/cases/*/seed_blocks.rows; do
        [ -f "$seeds" ] && set -- "$@" "$(dirname "$seeds")"
    done
    if [ $# -eq 0 ]; then
        fail "no case with seed_blocks.rows found"
    fi
    python3 tb/accumulator/stress_case.py "$stress/step_cap" step_cap 1 200 || fail "stress case step_cap"
    python3 tb/accumulator/stress_case.py "$stress/bin_gaps" bin_gaps 3 100 || fail "stress case bin_gaps"
    set -- "$@" "$stress/step_cap" "$stress/bin_gaps"
    for seed in 1 2 9 12; do
        python3 tb/accumulator/stress_case.py "$stress/registers_$seed" registers $seed 150 \
            || fail "stress case registers_$seed"
        set -- "$@" "$stress/registers_$seed"
    done
fi

# Every seed of the step-cap case takes the longest extraction, so its
# cycles per slot on one engine are the engine's cycles a seed at full load
# (38.44 at cd56752), which pipeline registers must not raise.
random_seed=1
for case_dir in "$@"; do
    limit=
    [ "$case_dir" = "$stress/step_cap" ] && limit=+slot_cycles_limit=38.44
    run_case "$case_dir" "$build/engine.vvp" $limit || fail "$case_dir: engine"
    run_case "$case_dir" "$build/cluster.vvp" || fail "$case_dir: cluster"
    run_case "$case_dir" "$build/cluster.vvp" +gap=25 +stall=35 +random_seed=$random_seed \
        || fail "$case_dir: cluster with gaps and stalls"
    random_seed=$((random_seed + 1))
done

# Reset in mid-traffic, once on each configuration
if [ $all_cases -eq 1 ]; then
    run_case "$stress/registers_1" "$build/cluster.vvp" +gap=20 +stall=30 +reset_at=700 \
        || fail "cluster reset in mid-traffic"
    run_case "$stress/step_cap" "$build/engine.vvp" +reset_at=777 || fail "engine reset in mid-traffic"
fi

if [ $failures -ne 0 ]; then
    echo "run.sh: $failures failure(s)" >&2
    exit 1
fi
echo "run.sh: all accumulator tests pass"
