#!/bin/bash
# ============================================================================
# run.sh
# Model checks of the constant bank protocol
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")"
out=../build/formal
budget=300
mkdir -p "$out"

for tool in rumur cc sed sha256sum timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 1
  fi
done
tools="$(rumur --version) / $(cc --version | head -n 1)"

# Configurations of the message model. The full model (both fault switches
# and two groups in flight) runs past the time budget, so it is checked as
# three cut-downs.
sed -e 's/^  LOAD_FAULTS: 1;/  LOAD_FAULTS: 0;/' \
    murphi/bank_messages.m > "$out/bank_messages.links.m"
sed -e 's/^  LINK_LOSS:   1;/  LINK_LOSS:   0;/' \
    murphi/bank_messages.m > "$out/bank_messages.loads.m"
sed -e 's/^  GROUPS:   2;/  GROUPS:   1;/' -e 's/^  SLOTS:    2;/  SLOTS:    1;/' \
    murphi/bank_messages.m > "$out/bank_messages.both.m"
cp murphi/prefetch_pipeline.m "$out/prefetch_pipeline.m"

# The cycle model with acc-domain resets runs past the budget at the sizes
# of the lookup, so it has a queue of two, one fitter and one set read.
sed -e 's/^  ACC_RESETS: 0;/  ACC_RESETS: 1;/' -e 's/^  QUEUE:    3;/  QUEUE:    2;/' \
    -e 's/^  FITTERS:  2;/  FITTERS:  1;/' -e 's/^  READS:    2;/  READS:    1;/' \
    murphi/prefetch_pipeline.m > "$out/prefetch_pipeline.resets.m"
if [ "$(grep -c -e '^  ACC_RESETS: 1;' -e '^  QUEUE:    2;' -e '^  FITTERS:  1;' -e '^  READS:    1;' \
        "$out/prefetch_pipeline.resets.m")" -ne 4 ]; then
  echo "run.sh: configuration prefetch_pipeline.resets misses a size" >&2
  exit 1
fi

for name in bank_messages.links bank_messages.loads bank_messages.both prefetch_pipeline.resets; do
  base=${name%%.*}
  if cmp -s "$out/$name.m" "murphi/$base.m"; then
    echo "run.sh: configuration $name did not change the model" >&2
    exit 1
  fi
done

# Planted bugs, each applied to the configuration it names
plants=()
for plant in plants/*.sed; do
  name=$(basename "$plant" .sed)
  base=$(sed -n 's/^# model: //p' "$plant")
  if [ ! -f "$out/$base.m" ]; then
    echo "run.sh: $plant names unknown model '$base'" >&2
    exit 1
  fi
  sed -f "$plant" "$out/$base.m" > "$out/$name.m"
  if cmp -s "$out/$name.m" "$out/$base.m"; then
    echo "run.sh: $plant changes nothing in $base" >&2
    exit 1
  fi
  plants+=("$name")
done

failed=0
summary="$out/summary.txt"
: > "$summary.new"

# check NAME DEADLOCK THREADS EXPECT
# EXPECT is "pass", or the error text that the planted bug must produce.
check() {
  local name=$1 deadlock=$2 threads=$3 expect=$4
  local flags="--threads $threads --deadlock-detection $deadlock --pack-state off"
  local sum result states rules seconds rc

  sum=$( (cat "$out/$name.m"; echo "$flags" "$tools" "$expect" "$budget") | sha256sum | cut -c1-64)
  if [ -f "$out/$name.done" ] && [ "$(head -n 1 "$out/$name.done")" = "$sum" ]; then
    sed -n 2p "$out/$name.done" >> "$summary.new"
    echo "$name: up to date"
    return
  fi
  rm -f "$out/$name.done" "$out/$name.trace"

  if ! rumur $flags --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $out/$name.rumur.log"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "$name: compile failed, see $out/$name.cc.log"
    failed=1
    return
  fi

  rc=0
  timeout "$budget" "$out/$name" > "$out/$name.log" 2>&1 || rc=$?
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\./\1/p' "$out/$name.log")
  rules=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\./\2/p' "$out/$name.log")
  seconds=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\./\3/p' "$out/$name.log")

  if [ "$rc" -eq 124 ]; then
    result="FAIL: exceeded $budget s"
  elif [ -z "$states" ]; then
    result="FAIL: no state count in log (exit $rc)"
  elif [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      result="pass"
    else
      result="FAIL: $(grep -A 2 'error trace for' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')"
    fi
  else
    if [ "$rc" -eq 1 ] && grep -A 2 'error trace for' "$out/$name.log" | grep -qF "$expect"; then
      result="caught"
      grep '^Startstate\|^Rule' "$out/$name.log" | sed 's/ fired\.$//' > "$out/$name.trace"
    else
      result="FAIL: expected '$expect' (exit $rc)"
    fi
  fi

  local line
  line=$(printf '%-26s %-10s %10s %12s %6s  %s' "$name" "$deadlock" "${states:-?}" "${rules:-?}" "${seconds:-?}" "$result")
  echo "$line" >> "$summary.new"
  echo "$line"
  case $result in
    pass|caught) printf '%s\n%s\n' "$sum" "$line" > "$out/$name.done" ;;
    *) failed=1 ;;
  esac
}

# MODEL_THREADS lowers the thread count on a shared machine
threads=${MODEL_THREADS:-3}
check bank_messages.links stuck "$threads" pass
check bank_messages.loads stuck "$threads" pass
check bank_messages.both stuck "$threads" pass
check prefetch_pipeline stuttering "$threads" pass
check prefetch_pipeline.resets stuttering "$threads" pass

for name in "${plants[@]}"; do
  case $name in
    pipe-*) deadlock=stuttering ;;
    *) deadlock=stuck ;;
  esac
  check "$name" "$deadlock" 1 "$(sed -n 's/^# expect: //p' "plants/$name.sed")"
done

mv "$summary.new" "$summary"
if [ "$failed" -ne 0 ]; then
  echo "run.sh: model checks failed, see $summary" >&2
  exit 1
fi
echo "run.sh: all model checks passed, see $summary"
