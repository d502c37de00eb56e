#!/usr/bin/env bash
# ============================================================================
# run.sh  Table store testbench, 40 ms reset run and planted faults
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/sdram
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
    tb/sdram/sdram_tb.v
)

share_sources=(
    rtl/sdram/sdram_controller.v
    tb/models/sdram_model.v
    tb/sdram/share_tb.v
)

for source in "${sources[@]}" "${share_sources[@]}" tb/sdram/bench_helpers.vh; do
    if [ ! -f "$source" ]; then
        echo "run.sh: missing $source"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Builds: as designed with the shortest board round trip of the I/O budget
# (2.5 ns), refresh at the minimum rate, a device with a longer tRCD than
# the controller allows for, the longest round trip of the budget (5.4 ns),
# and no board delay, which puts the capture edge after the data at the
# pin clock phase of the design. The share testbench has the controller and
# the device alone. Its build with a loader window of 128 cycles must break
# the set read interval, and the one with a longer tRCD the device timing.
compile() {
    local name=$1
    local top=$2
    shift 2
    local files=("${sources[@]}")
    if [ "$top" = share_tb ]; then
        files=("${share_sources[@]}")
    fi
    if ! iverilog -g2012 -Wall -Wno-timescale -I rtl/include -I tb/sdram -s "$top" "$@" \
            -o "$build/$name.vvp" "${files[@]}" > "$build/$name.compile.log" 2>&1; then
        cat "$build/$name.compile.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
}
compile sdram_tb sdram_tb
compile sdram_tb_slow_refresh sdram_tb -Psdram_tb.REFRESH_INTERVAL=1560
compile sdram_tb_long_trcd sdram_tb -Psdram_tb.T_RCD=30.0
compile sdram_tb_board_slow sdram_tb -Psdram_tb.SDRAM_OUT_DELAY=3.94 -Psdram_tb.SDRAM_IN_DELAY=1.46
compile sdram_tb_board_none sdram_tb -Psdram_tb.SDRAM_OUT_DELAY=0.0 -Psdram_tb.SDRAM_IN_DELAY=0.0
compile share_tb share_tb
compile share_tb_window share_tb -Pshare_tb.LOADER_WINDOW=128
compile share_tb_long_trcd share_tb -Pshare_tb.T_RCD=30.0

# Runs: name, build, test, fault, check that must fail (empty for a clean run)
runs=(
    "long|sdram_tb|long|none|"
    "long_reset|sdram_tb|long|long_reset|40 ms reset reports the table lost"
    "main|sdram_tb|main|none|"
    "set_transfers|sdram_tb|set_transfers|none|"
    "address|sdram_tb|main|address|table words at their standby-bank addresses"
    "set_data|sdram_tb|main|set_data|set reads return their 90 words during a load"
    "refresh_count|sdram_tb|main|refresh_count|refreshes counted"
    "refusal|sdram_tb|main|refusal|load right after a swap refused and counted"
    "row_end|sdram_tb|main|row_end|bursts across a row end write every word"
    "slow_refresh|sdram_tb_slow_refresh|main|none|1 ms reset keeps every row within 64 ms"
    "long_trcd|sdram_tb_long_trcd|main|none|no SDRAM timing or refresh-age error"
    "board_slow|sdram_tb_board_slow|main|none|"
    "board_none|sdram_tb_board_none|main|none|set reads return their 90 words during a load"
    "share|share_tb|share|none|"
    "burst_credit|share_tb|share|burst_credit|loader share covers the 6.16 M words/s quad-SPI rate"
    "credit_cap|share_tb|share|credit_cap|saved credit capped at two bursts after an idle spell"
    "share_column|share_tb|share|column|every word of the loaded sectors written"
    "share_window|share_tb_window|share|none|set read interval within 1.05 us with the loader"
    "share_long_trcd|share_tb_long_trcd|share|none|no SDRAM timing error"
)

# At most two simulations at a time
for run in "${runs[@]}"; do
    IFS='|' read -r name image test fault expected <<< "$run"
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        sleep 2
    done
    ( vvp -n "$build/$image.vvp" +test="$test" +fault="$fault" > "$build/$name.log" 2>&1
      echo $? > "$build/$name.status" ) &
done
wait

passed=0
failed=0
for run in "${runs[@]}"; do
    IFS='|' read -r name image test fault expected <<< "$run"
    log=$build/$name.log
    status=$(cat "$build/$name.status" 2>/dev/null || echo 1)
    if [ -z "$expected" ]; then
        if [ "$status" -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$log"; then
            passed=$((passed + 1))
            grep -E "^[0-9]+ passed|^set reads|^bursts at a row end|^refreshes in|^rows expired|^loader words|^after an idle" "$log" | sed "s/^/$name: /"
        else
            failed=$((failed + 1))
            grep -E "^(FAIL|ERROR)|failed|Error" "$log" | head -20 | sed "s/^/$name: /"
        fi
    else
        if [ "$status" -ne 0 ] && grep -q "^FAIL $expected" "$log"; then
            passed=$((passed + 1))
            echo "fault $name: caught by '$expected'"
        else
            failed=$((failed + 1))
            echo "fault $name: not caught"
        fi
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
