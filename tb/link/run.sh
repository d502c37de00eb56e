#!/bin/bash
# ============================================================================
# run.sh  Link and clock-crossing unit tests
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-${BUILD_ROOT:-$root/build}/link/tests}
mkdir -p "$out"
cd "$out" || exit 1

rm -f "$out"/*.result

# Runs a test whose log must end in PASS; the result goes to a file, so
# tests can run in the background
check() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS" "$out/$name.log"; then
        echo pass > "$out/$name.result"
        echo "pass  $name"
    else
        echo fail > "$out/$name.result"
        echo "FAIL  $name (see $out/$name.log)"
    fi
}

# Runs a test on bad input, whose log must end in FAIL
check_fails() {
    local name=$1
    shift
    "$@" > "$out/$name.log" 2>&1
    if grep -q "^FAIL" "$out/$name.log" && ! grep -q "^PASS" "$out/$name.log"; then
        echo pass > "$out/$name.result"
        echo "pass  $name (bad input caught)"
    else
        echo fail > "$out/$name.result"
        echo "FAIL  $name: bad input not caught (see $out/$name.log)"
    fi
}

# At most three simulations at a time
throttle() {
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        sleep 1
    done
}

rtl="$root/rtl"
tb="$root/tb"
common="$rtl/common/dual_clock_fifo.v $rtl/common/flush_handshake.v $rtl/common/sync_bit.v"
receiver="$rtl/link/port_input.v $rtl/link/clock_monitor.v $rtl/link/link_receiver.v $rtl/link/link_lane.v \
 $rtl/link/link_training.v $rtl/link/link_record_check.v $rtl/link/link_staging.v \
 $rtl/link/link_block_builder.v $rtl/common/crc32_word.v $rtl/clocking/reset_sync.v \
 $rtl/common/toggle_handshake.v $common"
primitives="$tb/primitives/ECLKSYNCB.v $tb/primitives/CLKDIVF.v $tb/primitives/DELAYF.v \
 $tb/primitives/IDDRX2F.v $tb/primitives/ODDRX2F.v $tb/primitives/DCCA.v $tb/primitives/DP16KD.v"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint() {
    local top=$1
    shift
    verilator --lint-only -Wall --timescale 1ps/1fs "$tb/link/lint_models.vlt" \
        --top-module "$top" "$@" $primitives && echo PASS
}
check lint_port_input lint port_input $receiver
check lint_link_transmitter lint link_transmitter "$rtl/link/link_transmitter.v"
check lint_toggle_handshake lint toggle_handshake "$rtl/common/toggle_handshake.v" \
    "$rtl/common/flush_handshake.v" "$rtl/common/sync_bit.v"
check lint_crc16_word lint crc16_word "$rtl/common/crc16_word.v"

# ----------------------------------------------------------------------------
# Clock-crossing cells and CRC
# ----------------------------------------------------------------------------
iverilog -g2012 -o fifo.vvp "$tb/link/tb_dual_clock_fifo.v" $common || exit 1
iverilog -g2012 -o crc.vvp "$tb/link/tb_crc.v" "$rtl/common/crc32_word.v" \
    "$rtl/common/crc16_word.v" || exit 1

fifo() {
    iverilog -g2012 -o "fifo_$1.vvp" -P tb_dual_clock_fifo.WRITE_PERIOD="$2" \
        -P tb_dual_clock_fifo.READ_PERIOD="$3" -P tb_dual_clock_fifo.DEPTH_LOG2="$4" \
        -P tb_dual_clock_fifo.SEED="$5" "$tb/link/tb_dual_clock_fifo.v" $common &&
    vvp -n "fifo_$1.vvp" "${@:6}"
}
check fifo_rx_to_acc fifo rx_to_acc 8333 13333 4 2 &
check fifo_acc_to_fit fifo acc_to_fit 13333 10000 4 3 &
check fifo_slow_read fifo slow_read 8333 41000 3 4 &
wait
check fifo_slow_write fifo slow_write 41000 7000 5 5 &
check fifo_deep fifo deep 10000 10001 9 6 &
check_fails fifo_lost_word fifo lost_word 8333 13333 4 2 +inject=1 &
wait
toggle() {
    iverilog -g2012 -o "toggle_$1.vvp" -P tb_toggle_handshake.SOURCE_PERIOD="$2" \
        -P tb_toggle_handshake.DESTINATION_PERIOD="$3" -P tb_toggle_handshake.SEED="$4" \
        "$tb/link/tb_toggle_handshake.v" "$rtl/common/toggle_handshake.v" $common &&
    vvp -n "toggle_$1.vvp" "${@:5}"
}
check toggle_slow_source toggle slow_source 20000 10000 1 &
check toggle_fast_source toggle fast_source 7000 41000 2 &
check_fails toggle_lost_word toggle lost_word 20000 10000 1 +inject=1 &
wait
check crc vvp -n crc.vvp
check_fails crc_wrong_value vvp -n crc.vvp +inject=1

# ----------------------------------------------------------------------------
# Block builder: rows against records, with flushes and resets
# ----------------------------------------------------------------------------
iverilog -g2012 -o builder.vvp "$tb/link/tb_block_builder.v" "$rtl/link/link_block_builder.v" || exit 1
check builder_seed_1 vvp -n builder.vvp +seed=1 &
check builder_seed_2 vvp -n builder.vvp +seed=2 &
check builder_no_events vvp -n builder.vvp +seed=3 +events=0 &
wait

# Each planted builder must fail: end-of-event rows left uncleared, the mask
# taken from payload word 5, and a block sent again after a flush without
# its incomplete mark. The copies are built without the builder's own
# assertions, so that the testbench's row compare must catch each.
plant_builder() {
    local name=$1 pattern=$2
    local copy=$out/plant_builder_$name.v
    sed "$pattern" "$rtl/link/link_block_builder.v" > "$copy"
    if cmp -s "$rtl/link/link_block_builder.v" "$copy"; then
        echo fail > "$out/plant_builder_$name.result"
        echo "FAIL  plant_builder_$name: the substitution does not change link_block_builder.v"
        return
    fi
    iverilog -g2012 -DSYNTHESIS -o "builder_$name.vvp" "$tb/link/tb_block_builder.v" "$copy" || exit 1
    check_fails "plant_builder_$name" vvp -n "builder_$name.vvp" +seed=1
}
plant_builder end_rows_kept 's/row_pick    <= blank_next ? 7.d0 : row_select_next\[6:0\];/row_pick    <= row_select_next[6:0];/'
plant_builder mask_late 's/payload_write_index == 4.d4)/payload_write_index == 4'"'"'d5)/'
plant_builder flush_unmarked '/^                if (block_end_slot)$/,/block_descriptor\[55\] <= 1.b1;/d'

# ----------------------------------------------------------------------------
# Receiver: directed records with errors, and the model's vectors
# ----------------------------------------------------------------------------
cases="$out/cases"
python3 "$tb/link/link_case.py" --out "$cases/basic" --events 3 --seed 1 > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/errors" --events 6 --seed 1 \
    --crc-error 8 --sequence-error 22 --crc-error 47 --sequence-error 69 > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/port_b" --events 2 --seed 3 --port 1 > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/long" --events 40 --seed 5 > /dev/null || exit 1
# The bad expected file has one digit of one row changed
python3 -c 'import sys; rows = open(sys.argv[1]).read().split("\n"); \
rows[20] = rows[20][:-1] + "%x" % (int(rows[20][-1], 16) ^ 1); \
open(sys.argv[2], "w").write("\n".join(rows))' "$cases/basic/expected.rows" "$cases/basic/bad.rows"

receiver_sources="$tb/link/tb_link_receiver.v $tb/models/lvds_lane_source.v \
 $tb/models/lvds_transport_delay.v $receiver $primitives"
iverilog -g2012 -s tb_link_receiver -o receiver.vvp $receiver_sources || exit 1
iverilog -g2012 -s tb_link_receiver -P tb_link_receiver.PORT=1 -o receiver_b.vvp \
    $receiver_sources || exit 1

directed() {
    vvp -n receiver.vvp +words="$cases/$1/port.words32" +rows="$cases/$1/${2:-expected.rows}" \
        +counts="$cases/$1/expected.counts" "${@:3}"
}
check receiver_basic directed basic &
check receiver_errors directed errors &
check_fails receiver_bad_rows directed basic bad.rows &
wait

# Control words with a wrong marker, length or type directly after an end of
# event or a seed, an event closed without its end of event, and an event
# without seeds sent as its end of event alone
python3 "$tb/link/link_case.py" --out "$cases/end_then_bad_marker" --events 6 --seed 7 \
    --error-after-end 1:marker > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/end_then_bad_length" --events 6 --seed 7 \
    --error-after-end 1:length > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/end_then_type_3" --events 6 --seed 7 \
    --error-after-end 1:type > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/seed_then_type_3" --events 6 --seed 7 \
    --error-after-seed 3:type > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/missing_end" --events 6 --seed 7 \
    --no-end 1 > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/event_without_seeds" --events 5 --seed 7 \
    --no-seeds 1 > /dev/null || exit 1
frame_run() {
    directed "$1" expected.rows +timeout_us=500 "${@:2}"
}
check receiver_end_then_bad_marker frame_run end_then_bad_marker +any_marker &
check receiver_end_then_bad_length frame_run end_then_bad_length &
check receiver_end_then_type_3 frame_run end_then_type_3 &
wait
check receiver_seed_then_type_3 frame_run seed_then_type_3 &
check receiver_missing_end frame_run missing_end &
check receiver_event_without_seeds frame_run event_without_seeds &
wait

# Events without seeds after a gap in the numbering: 113 after 104, the
# jump to 23970 after 104, and on port B. A lone end of event after a
# relock must close its event as complete as well. A lone end of event
# with a group count, or with the number of the event before it, is a
# frame error.
python3 "$tb/link/link_case.py" --out "$cases/gap_without_seeds" --events 9 --seed 7 \
    --first-event 100 --gap 5:8 --no-seeds 5 > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/jump_without_seeds" --events 9 --seed 7 \
    --first-event 100 --gap 5:23865 --no-seeds 5 > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/gap_without_seeds_b" --events 9 --seed 7 --port 1 \
    --first-event 100 --gap 5:8 --no-seeds 5 > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/gap_end_with_groups" --events 9 --seed 7 \
    --first-event 100 --gap 5:8 --no-seeds 5:2 > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/repeated_end" --events 9 --seed 7 \
    --first-event 100 --repeat 5 --no-seeds 5 > /dev/null || exit 1
python3 "$tb/link/link_case.py" --out "$cases/relock_then_without_seeds" --events 6 --seed 7 \
    --error-after-seed 1:type --no-seeds 2 > /dev/null || exit 1
check receiver_gap_without_seeds frame_run gap_without_seeds &
check receiver_jump_without_seeds frame_run jump_without_seeds &
check receiver_b_gap_without_seeds vvp -n receiver_b.vvp +timeout_us=500 \
    +words="$cases/gap_without_seeds_b/port.words32" +rows="$cases/gap_without_seeds_b/expected.rows" \
    +counts="$cases/gap_without_seeds_b/expected.counts" &
wait
check receiver_gap_end_with_groups frame_run gap_end_with_groups &
check receiver_repeated_end frame_run repeated_end &
check receiver_relock_then_without_seeds frame_run relock_then_without_seeds &
wait

# The framer has closed the first two events of the port already, so they
# are discarded without a status
check receiver_framer_closed vvp -n receiver.vvp +words="$cases/long/port.words32" \
    +rows="$cases/long/expected.rows" +framer_closed=2 &
check_fails receiver_framer_closed_kept vvp -n receiver.vvp +words="$cases/long/port.words32" \
    +rows="$cases/long/expected.rows" +framer_closed=2 +keep_closed &

# The framer has decided event 107, in the gap before the lone end of event
# of 113, so the receiver resumes there
check receiver_framer_closed_in_gap vvp -n receiver.vvp +timeout_us=500 \
    +words="$cases/gap_without_seeds/port.words32" +rows="$cases/gap_without_seeds/expected.rows" \
    +framer_closed=8 &
wait

# The framer closes the two events 150 ns after lock, and the upstream
# reacts to busy at once, so the first group 0 arrives before that and the
# receiver must wait for a word sent later. framer_current_early takes the
# framer's word as current at lock, in a copy of port_input, and must fail.
iverilog -g2012 -s tb_link_receiver -P tb_link_receiver.BUSY_REACTION_PS=0 \
    -o receiver_fast.vvp $receiver_sources || exit 1
check receiver_framer_late vvp -n receiver_fast.vvp +words="$cases/long/port.words32" \
    +rows="$cases/long/expected.rows" +framer_closed=2 +framer_late_ns=150 &
check_fails receiver_framer_late_kept vvp -n receiver_fast.vvp +words="$cases/long/port.words32" \
    +rows="$cases/long/expected.rows" +framer_closed=2 +framer_late_ns=150 +keep_closed &
planted_input=$out/plant_framer_current_early.v
sed 's/^    wire                 framer_current = words_after_hold == 2.d2;/    wire                 framer_current = 1'"'"'b1;/' \
    "$rtl/link/port_input.v" > "$planted_input"
if cmp -s "$rtl/link/port_input.v" "$planted_input"; then
    echo fail > "$out/plant_framer_current_early.result"
    echo "FAIL  plant_framer_current_early: the substitution does not change port_input.v"
else
    iverilog -g2012 -s tb_link_receiver -P tb_link_receiver.BUSY_REACTION_PS=0 -o receiver_early.vvp \
        $(echo $receiver_sources | sed "s#$rtl/link/port_input.v#$planted_input#") || exit 1
    check_fails plant_framer_current_early vvp -n receiver_early.vvp \
        +words="$cases/long/port.words32" +rows="$cases/long/expected.rows" \
        +framer_closed=2 +framer_late_ns=150 &
fi
wait

# Latency from the pins to the port buffer on 1-seed groups of 16
# candidates, the groups of the busy bound. The limit holds the receiver's
# cycle count as built, within half a port cycle, so a register added in
# front of admission fails here. A staging commit taken a cycle late must.
python3 "$tb/link/link_case.py" --out "$cases/one_seed" --events 30 --seed 2 \
    --one-seed-groups > /dev/null || exit 1
iverilog -g2012 -s tb_link_receiver -s receiver_latency -o receiver_latency.vvp \
    $receiver_sources "$tb/link/receiver_latency.v" || exit 1
latency_run() {
    vvp -n "$1" +words="$cases/one_seed/port.words32" +rows="$cases/one_seed/expected.rows" \
        +counts="$cases/one_seed/expected.counts" +receiver_limit_ps=370000
}
check receiver_latency latency_run receiver_latency.vvp &
planted_staging=$out/plant_staging_commit_late.v
sed -e 's/^            if (commit)$/            if (commit_late)/' \
    -e 's/committed <= write_pointer + write_enable;/committed <= write_pointer;/' \
    -e 's/^    wire write_enable = write_valid \&\& !rollback;$/&\n    reg  commit_late;\n    always @(posedge clock) commit_late <= commit;/' \
    "$rtl/link/link_staging.v" > "$planted_staging"
if [ "$(diff "$rtl/link/link_staging.v" "$planted_staging" | grep -c '^>')" -ne 4 ]; then
    echo fail > "$out/plant_staging_commit_late.result"
    echo "FAIL  plant_staging_commit_late: the substitution does not apply to link_staging.v"
else
    iverilog -g2012 -s tb_link_receiver -s receiver_latency -o receiver_latency_late.vvp \
        $(echo $receiver_sources | sed "s#$rtl/link/link_staging.v#$planted_staging#") \
        "$tb/link/receiver_latency.v" || exit 1
    check_fails plant_staging_commit_late latency_run receiver_latency_late.vvp &
fi
wait

# Resets of either side, a stopped forwarded clock, and an overflow while
# the upstream ignores busy
check receiver_acc_reset directed basic expected.rows +acc_reset_row=60 &
check receiver_port_reset directed basic expected.rows +port_reset_word=7100 &
check receiver_clock_stop directed basic expected.rows +stop_clock_word=7100 &
wait
# A stop of 2 us is shorter than the lost-clock bound, so the check that a
# stop is seen must fail.
check_fails receiver_clock_stop_short directed basic expected.rows +stop_clock_word=7100 +stop_us=2 &
check receiver_overflow vvp -n receiver.vvp +words="$cases/long/port.words32" \
    +rows="$cases/long/expected.rows" +stall_rows=8 &
check receiver_port_b vvp -n receiver_b.vvp +words="$cases/port_b/port.words32" \
    +rows="$cases/port_b/expected.rows" +counts="$cases/port_b/expected.counts" &
throttle
for model_case in "$root"/tests/cases/*/; do
    name=$(basename "$model_case")
    if [ -f "$model_case/port_a.words32" ] && [ -f "$model_case/seed_blocks.rows" ]; then
        check "receiver_model_${name}_a" vvp -n receiver.vvp +words="$model_case/port_a.words32" \
            +rows="$model_case/seed_blocks.rows" &
        throttle
    fi
done
wait
if ! ls "$root"/tests/cases/*/port_a.words32 > /dev/null 2>&1; then
    echo fail > "$out/receiver_model.result"
    echo "FAIL  receiver_model: no tests/cases/*/port_a.words32"
fi
for model_case in "$root"/tests/cases/top_events/; do
    if [ -f "$model_case/port_b.words32" ]; then
        check receiver_model_top_events_b vvp -n receiver_b.vvp \
            +words="$model_case/port_b.words32" +rows="$model_case/seed_blocks.rows"
    fi
done

# ----------------------------------------------------------------------------
# Transmitter to sink loopback
# ----------------------------------------------------------------------------
transmitter_sources="$tb/link/tb_link_transmitter.v $tb/models/lvds_link_sink.v \
 $tb/models/lvds_transport_delay.v $rtl/link/link_transmitter.v $common $primitives"
iverilog -g2012 -s tb_link_transmitter -o transmitter.vvp $transmitter_sources || exit 1
iverilog -g2012 -s tb_link_transmitter -P tb_link_transmitter.FIT_PERIOD_PS=4000 \
    -o transmitter_fast.vvp $transmitter_sources || exit 1
check transmitter_loopback vvp -n transmitter.vvp &
check transmitter_back_to_back vvp -n transmitter_fast.vvp &
check_fails transmitter_bad_word vvp -n transmitter.vvp +corrupt=1 &
wait

# ----------------------------------------------------------------------------
# Verilator runs of the receiver and the transmitter
# ----------------------------------------------------------------------------
verilate() {
    local top=$1
    shift
    rm -rf "verilator_$top"
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs \
        --top-module "$top" -Mdir "verilator_$top" -o sim "$@" > "verilate_$top.log" 2>&1
}
if verilate tb_link_receiver $receiver_sources; then
    check verilator_receiver_errors ./verilator_tb_link_receiver/sim \
        +words="$cases/errors/port.words32" +rows="$cases/errors/expected.rows" \
        +counts="$cases/errors/expected.counts"
else
    echo fail > "$out/verilator_receiver.result"
    echo "FAIL  verilator_receiver: build failed (see $out/verilate_tb_link_receiver.log)"
fi
if verilate tb_link_transmitter $transmitter_sources; then
    check verilator_transmitter_loopback ./verilator_tb_link_transmitter/sim
else
    echo fail > "$out/verilator_transmitter.result"
    echo "FAIL  verilator_transmitter: build failed (see $out/verilate_tb_link_transmitter.log)"
fi

passed=$(grep -l '^pass' "$out"/*.result | wc -l)
failed=$(grep -l '^fail' "$out"/*.result | wc -l)
echo "link: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
