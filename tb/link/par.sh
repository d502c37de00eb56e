#!/bin/bash
# ============================================================================
# par.sh  Place and route of the link receiver or transmitter on real pins
# ============================================================================
#
# tb/link/par.sh receiver|transmitter [SEED ...]; products in build/link/par_UNIT
# The register inputs near the period are listed by flow/endpoint_report.py
# from report_SEED.json and cells_SEED.tsv.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
unit=${1:?"usage: par.sh receiver|transmitter [SEED ...]"}
shift
seeds=${*:-1 2 3}
out=$root/build/link/par_$unit
mkdir -p "$out"
. "$root/flow/speed_grade.sh"

common="rtl/common/sync_bit.v rtl/common/flush_handshake.v \
 rtl/common/dual_clock_fifo.v rtl/clocking/reset_sync.v"
case $unit in
    receiver)
        top=receiver_pins_top
        sources="tb/link/receiver_pins_top.v rtl/link/port_input.v rtl/link/clock_monitor.v \
 rtl/link/link_receiver.v rtl/link/link_lane.v rtl/link/link_training.v \
 rtl/link/link_record_check.v rtl/link/link_staging.v \
 rtl/link/link_block_builder.v rtl/common/crc32_word.v \
 rtl/common/toggle_handshake.v $common"
        board_pins='"rx_a_'
        pin_count=10
        ;;
    transmitter)
        top=transmitter_pins_top
        sources="tb/link/transmitter_pins_top.v rtl/link/link_transmitter.v \
 rtl/clocking/transmit_clocks.v $common"
        board_pins='"tx_\|"board_clock"'
        pin_count=6
        ;;
    *)
        echo "par.sh: unknown unit $unit" >&2
        exit 2
        ;;
esac

# Synthesis
yosys -q -l "$out/synth.log" -p "read_verilog $sources; synth_ecp5 -nowidelut -top $top -json $out/$unit.json"

# Board pins from the board constraints, stand-in pins for the rest
grep "$board_pins" "$root/constraints/refit_top.lpf" > "$out/$unit.lpf"
cat "$root/tb/link/${top}.lpf" >> "$out/$unit.lpf"
if [ "$(grep -c "LOCATE COMP \($board_pins\)" "$out/$unit.lpf")" -ne "$pin_count" ]; then
    echo "par.sh: board pins of the $unit not found in constraints/refit_top.lpf" >&2
    exit 1
fi

# Place and route, seeds side by side on one thread each
status=0
for seed in $seeds; do
    CELLS_TSV="$out/cells_$seed.tsv" nextpnr-ecp5 --85k --package CABGA381 --speed "$speed_grade" \
        --threads 1 --json "$out/$unit.json" --lpf "$out/$unit.lpf" --seed "$seed" \
        --pre-route "$root/flow/write_cells.py" \
        --report "$out/report_$seed.json" --detailed-timing-report \
        > "$out/pnr_$seed.log" 2>&1 &
done
for job in $(jobs -p); do
    wait "$job" || status=1
done

for seed in $seeds; do
    grep -E "Max frequency for clock" "$out/pnr_$seed.log" | tail -3 | sed "s/^/seed $seed: /"
done
exit $status
