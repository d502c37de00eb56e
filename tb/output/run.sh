#!/usr/bin/env bash
# ===========================================================================
# run.sh  Output framer unit tests and their planted faults
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_ROOT:-$root/build}/output
mkdir -p "$work"
cd "$root"

# ---------------------------------------------------------------------------
# Lint and build
# ---------------------------------------------------------------------------

verilator --lint-only -Wall --top-module output_framer rtl/output/output_framer.v rtl/common/crc16_word.v
verilator --lint-only -Wall --top-module sent_records rtl/output/sent_records.v rtl/common/toggle_handshake.v \
    rtl/common/flush_handshake.v rtl/common/sync_bit.v
iverilog -g2012 -o "$work/framer_tb.vvp" tb/output/output_framer_tb.sv rtl/output/output_framer.v \
    rtl/common/crc16_word.v
fifo_sources="rtl/common/dual_clock_fifo.v rtl/common/flush_handshake.v rtl/common/sync_bit.v"
verilator --lint-only -Wall --top-module record_fifo flow/record_fifo.v $fifo_sources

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
    vvp -n "$work/framer_tb.vvp" "$@" > "$work/$name.log" 2>&1 && grep -q '^PASS$' "$work/$name.log"
}

# Record FIFO at the transmitter's pace, tx word clock faster and slower
# than fit, with and without the block RAM output register
record_fifo() {
    local name=$1 output_register=$2 write_period=$3 read_period=$4 seed=$5; shift 5
    iverilog -g2012 -o "$work/$name.vvp" -P record_fifo_tb.OUTPUT_REGISTER="$output_register" \
        -P record_fifo_tb.WRITE_PERIOD="$write_period" -P record_fifo_tb.READ_PERIOD="$read_period" \
        -P record_fifo_tb.SEED="$seed" tb/output/record_fifo_tb.sv $fifo_sources &&
    vvp -n "$work/$name.vvp" "$@" > "$work/$name.log" 2>&1 && grep -q '^PASS$' "$work/$name.log"
}
for mode in "registered 1 10000 8333 1" "registered_slow_read 1 8333 10000 2" \
            "registered_fast 1 7519 6250 3" "two_words 0 10000 8333 4"; do
    set -- $mode
    if record_fifo "record_fifo_$1" "${@:2}"; then
        echo "pass  record FIFO $1: $(grep -m1 'records,' "$work/record_fifo_$1.log")"
    else
        echo "FAIL  record_fifo_$1 (see $work/record_fifo_$1.log)"
        failed
    fi
done

# The same FIFO under random traffic, flushes and stopped clocks
iverilog -g2012 -o "$work/record_fifo_flushes.vvp" -P tb_dual_clock_fifo.WRITE_PERIOD=10000 \
    -P tb_dual_clock_fifo.READ_PERIOD=8333 -P tb_dual_clock_fifo.DEPTH_LOG2=5 \
    tb/link/tb_dual_clock_fifo.v tb/output/output_register_mode.v $fifo_sources
if vvp -n "$work/record_fifo_flushes.vvp" > "$work/record_fifo_flushes.log" 2>&1 &&
   grep -q '^PASS$' "$work/record_fifo_flushes.log"; then
    echo "pass  record FIFO flushes: $(grep -m1 'reads,' "$work/record_fifo_flushes.log")"
else
    echo "FAIL  record_fifo_flushes (see $work/record_fifo_flushes.log)"
    failed
fi

for seed in 1 2 3; do
    python3 tb/output/framer_vectors.py "$work/vectors_$seed" --seed "$seed"
    if run "directed_$seed" +vectors="$work/vectors_$seed" +seed="$seed"; then
        echo "pass  directed seed $seed: $(grep -m1 'results,' "$work/directed_$seed.log")"
    else
        echo "FAIL  directed_$seed (see $work/directed_$seed.log)"
        failed
    fi
done

# port B down from power-up, never locked, until it joins at event 15
python3 tb/output/framer_vectors.py "$work/vectors_never_locked" --scenario never_locked
if run never_locked +vectors="$work/vectors_never_locked"; then
    echo "pass  port B never locked: $(grep -m1 'results,' "$work/never_locked.log")"
else
    echo "FAIL  never_locked (see $work/never_locked.log)"
    failed
fi

for flush in 20 120 300; do
    if run "flush_$flush" +vectors="$work/vectors_1" +flush="$flush"; then
        echo "pass  flush in record $flush: $(grep -m1 'results,' "$work/flush_$flush.log")"
    else
        echo "FAIL  flush_$flush (see $work/flush_$flush.log)"
        failed
    fi
done

# A flush that takes only records of one port, while the other port's
# group has seeds to come, with a transmitter that keeps up
for drained in 40 120 300; do
    if run "flush_drained_$drained" +vectors="$work/vectors_1" +flush_drained="$drained" +drain=100; then
        echo "pass  flush of one port from record $drained: $(grep -m1 'results,' "$work/flush_drained_$drained.log")"
    else
        echo "FAIL  flush_drained_$drained (see $work/flush_drained_$drained.log)"
        failed
    fi
done

# A flush more than 256 events after the first, right after a status record
# of event 1260 has entered the FIFO
python3 tb/output/framer_vectors.py "$work/vectors_long" --scenario long
if run flush_long +vectors="$work/vectors_long" +flush_status=1260; then
    echo "pass  flush after 260 events: $(grep -m1 'takes' "$work/flush_long.log"), $(grep -m1 'results,' "$work/flush_long.log")"
else
    echo "FAIL  flush_long (see $work/flush_long.log)"
    failed
fi

# Flushes over a numbering jump wider than the fill limit, in events 100 to
# 111, 700 to 711 and 1500 to 1511 with port B's end of event of 111 lost.
# Record 133 is the status of 111 that the first jump writes for port B, and
# records 142 and 279 follow the status records of 700 and 1500, so each
# flush takes status records written after the last one sent before a jump.
# Records 125, 153 and 272 are not used. Each is a four-word no-track
# record whose CRC word has already left the framer when the flush comes
# after its third word, so no record is cut and the records-cut count fails
# whatever the framer does.
python3 tb/output/framer_vectors.py "$work/vectors_jumps" --scenario jumps
if run jumps +vectors="$work/vectors_jumps"; then
    echo "pass  numbering jumps: $(grep -m1 'results,' "$work/jumps.log")"
else
    echo "FAIL  jumps (see $work/jumps.log)"
    failed
fi
for flush in 133 142 279; do
    if run "flush_jump_$flush" +vectors="$work/vectors_jumps" +flush="$flush"; then
        echo "pass  flush over a jump in record $flush: $(grep -m1 'takes' "$work/flush_jump_$flush.log"), $(grep -m1 'results,' "$work/flush_jump_$flush.log")"
    else
        echo "FAIL  flush_jump_$flush (see $work/flush_jump_$flush.log)"
        failed
    fi
done

# Port A's first slot after a gap is its end of event alone, group count
# 0, once after a gap of 8 events and once after a jump to 23970
python3 tb/output/framer_vectors.py "$work/vectors_gap_without_seeds" --scenario gap_without_seeds
if run gap_without_seeds +vectors="$work/vectors_gap_without_seeds"; then
    echo "pass  end of event alone after a gap: $(grep -m1 'results,' "$work/gap_without_seeds.log")"
else
    echo "FAIL  gap_without_seeds (see $work/gap_without_seeds.log)"
    failed
fi

# ---------------------------------------------------------------------------
# Model cases
# ---------------------------------------------------------------------------

cases=0
for case in tests/cases/*/; do
    [ -f "$case/output_records_a.txt" ] || continue
    name=$(basename "$case")
    cases=$((cases + 1))
    python3 tb/output/model_case.py prepare "$case" "$work/model_$name"
    if run "model_$name" +vectors="$work/model_$name" +dump="$work/model_$name/words.dump" &&
       python3 tb/output/model_case.py compare "$case" "$work/model_$name/words.dump" >> "$work/model_$name.log"; then
        echo "pass  model case $name: $(tail -1 "$work/model_$name.log")"
    else
        echo "FAIL  model case $name (see $work/model_$name.log)"
        failed
    fi
done
if [ "$cases" -eq 0 ]; then
    echo "FAIL  no model case with output records under tests/cases"
    failed
fi

# ---------------------------------------------------------------------------
# Planted faults, each must be caught
# ---------------------------------------------------------------------------

for fault in word retire overflow crc gray reset flush status pulse; do
    if run "fault_$fault" +vectors="$work/vectors_1" +inject="$fault" > /dev/null; then
        echo "FAIL  planted fault '$fault' was not caught"
        failed
    else
        echo "pass  planted fault '$fault' caught: $(grep -m1 '^FAIL' "$work/fault_$fault.log" || echo 'no message')"
    fi
done

# a fetch that waits for three free queue places, too few for full rate
if record_fifo fault_queue 1 10000 8333 1 +fault=1 > /dev/null; then
    echo "FAIL  planted fault 'queue' was not caught"
    failed
else
    echo "pass  planted fault 'queue' caught: $(grep -m1 '^ERROR' "$work/fault_queue.log" || echo 'no message')"
fi

# a report of what was sent that never arrives, and one that claims a
# status record too many, each with a flush
for fault in report sent_late; do
    if run "fault_$fault" +vectors="$work/vectors_1" +flush=120 +inject="$fault" > /dev/null; then
        echo "FAIL  planted fault '$fault' was not caught"
        failed
    else
        echo "pass  planted fault '$fault' caught: $(grep -m1 '^FAIL' "$work/fault_$fault.log" || echo 'no message')"
    fi
done

# a report of what was sent that restarts with the flush, so the status
# moves back to the first event, more than 256 events away
if run fault_sent_cleared +vectors="$work/vectors_long" +flush_status=1260 +inject=sent_cleared > /dev/null; then
    echo "FAIL  planted fault 'sent_cleared' was not caught"
    failed
else
    echo "pass  planted fault 'sent_cleared' caught: $(grep -m1 '^FAIL' "$work/fault_sent_cleared.log" || echo 'no message')"
fi

# one payload word of an expected smoke record changed, CRC untouched
planted=$work/planted_smoke
rm -rf "$planted"
cp -r tests/cases/smoke "$planted"
awk '!/^#/ && !done { $3 = "ffff"; done = 1 } { print }' tests/cases/smoke/output_records_b.txt \
    > "$planted/output_records_b.txt"
if python3 tb/output/model_case.py compare "$planted" "$work/model_smoke/words.dump" > "$work/fault_model.log" 2>&1; then
    echo "FAIL  planted fault 'model' was not caught"
    failed
else
    echo "pass  planted fault 'model' caught: $(grep -m1 '^FAIL' "$work/fault_model.log")"
fi

# Design faults in a copy of the framer: never_locked_open does not close
# a down port with the other port, the rule for a port that had never
# locked, jump_filled rewrites the events of a numbering jump after a flush
# instead of passing over them, and closed_export gives the receivers the
# last status written instead of the decided one, which moves back in a
# flush.
plant() {
    local name=$1 pattern=$2
    shift 2
    local copy=$work/plant_$name.v
    sed "$pattern" rtl/output/output_framer.v > "$copy"
    if cmp -s rtl/output/output_framer.v "$copy"; then
        echo "FAIL  planted design fault '$name' does not change the framer"
        failed
        return
    fi
    if ! iverilog -g2012 -o "$work/plant_$name.vvp" tb/output/output_framer_tb.sv "$copy" \
            rtl/common/crc16_word.v > "$work/plant_$name.build.log" 2>&1; then
        echo "FAIL  planted design fault '$name' does not build"
        failed
        return
    fi
    if vvp -n "$work/plant_$name.vvp" "$@" > "$work/plant_$name.log" 2>&1 \
            && grep -q '^PASS$' "$work/plant_$name.log"; then
        echo "FAIL  planted design fault '$name' was not caught"
        failed
    else
        echo "pass  planted design fault '$name' caught: $(grep -m1 '^FAIL' "$work/plant_$name.log" || echo 'no message')"
    fi
}
plant never_locked_open \
    's/in_end_of_event \&\& other_down \&\& other_closed_seen/in_end_of_event \&\& other_down \&\& 1'"'"'b0 \&\& other_closed_seen/' \
    +vectors="$work/vectors_never_locked"
plant jump_filled \
    's/wire jump_ahead    = select_replay \&\&/wire jump_ahead    = 1'"'"'b0 \&\&/' \
    +vectors="$work/vectors_jumps" +flush=142
plant closed_export \
    's/^\(            decided_event_a <= \).*/\1closed_event[15:0];/' \
    +vectors="$work/vectors_1" +flush=120

if [ "$failures" -ne 0 ]; then
    echo "output framer: $failures failures"
    exit 1
fi
echo "output framer: all checks passed"
