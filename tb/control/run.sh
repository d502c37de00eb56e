#!/usr/bin/env bash
# ============================================================================
# run.sh  Register port testbench and its planted faults
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/control
mkdir -p "$build"
cd "$root"

sources=(
    rtl/clocking/reset_sync.v
    rtl/common/sync_bit.v
    rtl/common/flush_handshake.v
    rtl/common/dual_clock_fifo.v
    rtl/control/qspi_port.v
    rtl/control/counter_bank.v
    rtl/control/register_file.v
    rtl/sdram/sdram_controller.v
    rtl/sdram/table_loader.v
    rtl/sdram/table_memory.v
    tb/models/sdram_model.v
    tb/models/qspi_master.v
    tb/control/control_harness.v
)

for source in "${sources[@]}" tb/control/control_tb.v tb/control/loader_queue_tb.v; do
    if [ ! -f "$source" ]; then
        echo "run.sh: missing $source"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Builds: read data at the host after the slowest and the fastest
# SCK-to-pin path of the assumed delays
compile() {
    local name=$1
    shift
    compile_top control_tb "$name" "$@" "${sources[@]}" tb/control/control_tb.v
}

compile_top() {
    local top=$1 name=$2
    shift 2
    if ! iverilog -g2012 -Wall -Wno-timescale -I rtl/include -s "$top" \
            -o "$build/$name.vvp" "$@" > "$build/$name.compile.log" 2>&1; then
        cat "$build/$name.compile.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
}
compile control_tb
compile control_tb_fast -Pcontrol_tb.QSPI_READ_DELAY=4.0

# Fit clocks just above and below the register port's minimum of 66.7 MHz
compile control_tb_fit_slow -Pcontrol_tb.FIT_PERIOD=14.9
compile control_tb_fit_low -Pcontrol_tb.FIT_PERIOD=15.4

# Full loader FIFO, queued swap and refused swap cases
compile_top loader_queue_tb loader_queue_tb "${sources[@]}" tb/control/loader_queue_tb.v

# The same with a planted loader whose CLEAR_LOAD_ERROR also clears a loss
# reported while the clear was queued
plant=$build/plant_clear_queued.v
sed 's/wire clear_error  = clear_asked && !report_queued;/wire clear_error  = clear_asked;/' \
    rtl/sdram/table_loader.v > "$plant"
if cmp -s rtl/sdram/table_loader.v "$plant"; then
    echo "run.sh: planted fault clear_queued does not change rtl/sdram/table_loader.v"
    echo "0 passed, 1 failed"
    exit 1
fi
compile_top loader_queue_tb loader_queue_clear_queued "${sources[@]/rtl\/sdram\/table_loader.v/$plant}" \
    tb/control/loader_queue_tb.v

passed=0
failed=0

# A run that must pass every check
clean_run() {
    local name=$1 image=$2
    shift 2
    local log=$build/$name.log
    if vvp -n "$build/$image.vvp" "$@" > "$log" 2>&1 &&
            grep -q "^[0-9]* passed, 0 failed$" "$log"; then
        passed=$((passed + 1))
        grep "^[0-9]* passed" "$log" | sed "s/^/$name: /"
    else
        failed=$((failed + 1))
        grep -E "^(FAIL|ERROR)|failed" "$log" | sed "s/^/$name: /"
    fi
}

# A run with a planted fault, which must fail on the named check
fault_run() {
    local name=$1 check=$2 image=$3
    shift 3
    local log=$build/fault_$name.log status
    if vvp -n "$build/$image.vvp" "$@" > "$log" 2>&1; then
        status=0
    else
        status=$?
    fi
    if [ "$status" -ne 0 ] && grep -q "^FAIL $check" "$log"; then
        passed=$((passed + 1))
        echo "fault $name: caught by '$check'"
    else
        failed=$((failed + 1))
        echo "fault $name: not caught"
    fi
}

# Clean runs: every check must pass
for image in control_tb control_tb_fast control_tb_fit_slow; do
    clean_run "clean_$image" "$image"
done

for test in drop_clear fit_reset_window refusal_meets_swap; do
    clean_run "queue_$test" loader_queue_tb +test="$test"
done

# Below the minimum fit clock the first read of a transfer must fail
fault_run fit_low "scratch write and read back" control_tb_fit_low

# Each planted fault must make the named check fail
declare -A expected=(
    [readback]="scratch write and read back"
    [qspi_reset]="first transfer after a quad-SPI reset"
    [fit_reset_read]="read during a fit-domain reset answers not ready"
    [swap_once]="swap taken once"
    [qspi_cut]="transfer cut by a quad-SPI reset ignored"
    [interrupt]="interrupt on the bank change"
    [lost_event]="clear and increment in one cycle leave 1"
    [read_late]="read data meets the host's setup and hold"
    [swap_flushed]="swap flushed by an SDRAM reset not left pending"
    [swap_fit_reset]="swap during a fit-domain reset refused"
    [swap_after_fit_reset]="swap right after a fit-domain reset applied"
    [swap_reset_start]="swap at the start of a fit-domain reset bounded"
    [control_split]="control write at a fit reset release taken whole"
    [irq_same_cycle]="clear and change in one cycle leave the bit set"
    [second_swap]="second of two swaps refused"
    [drop_count]="swap dropped at a flushing FIFO and counted"
    [action_attempts]="control word without action passed"
    [action_drop_count]="control word without action dropped and counted"
    [action_layout]="words after a dropped address follow an action-less control word"
)

for fault in readback qspi_reset fit_reset_read swap_once qspi_cut interrupt lost_event read_late swap_flushed \
             swap_fit_reset swap_after_fit_reset control_split swap_reset_start \
             irq_same_cycle second_swap drop_count action_attempts action_drop_count action_layout; do
    fault_run "$fault" "${expected[$fault]}" control_tb +fault="$fault"
done

# Planted faults of the queued swap case
fault_run writable_stuck "swap pending once the loader passes the marker" \
    loader_queue_tb +test=fit_reset_window +fault=writable_stuck
fault_run count_kept "standby writable and no swap pending until the marker passes" \
    loader_queue_tb +test=fit_reset_window +fault=count_kept

# Planted design fault of the full FIFO case
fault_run clear_queued "word dropped at a full FIFO before SWAP and CLEAR_LOAD_ERROR" \
    loader_queue_clear_queued +test=drop_clear

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
