#!/bin/bash
# ============================================================================
# par.sh  Place and route of the link receiver or transmitter on real pins
# ============================================================================
#
# tb/link/par.sh receiver|transmitter [SEED ...]; products in build/link/par_UNIT
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
unit=${1:?"usage: par.sh receiver|transmitter [SEED ...]"}
shift
seeds=${*:-1 2 3}
out=$root/build/link/par_$unit
mkdir -p "$out"
. "$root/flow/speed_grade.sh"

common="$root/rtl/common/sync_bit.v $root/rtl/common/flush_handshake.v \
 $root/rtl/common/dual_clock_fifo.v $root/rtl/clocking/reset_sync.v"
case $unit in
    receiver)
        top=receiver_pins_top
        sources="$root/tb/link/receiver_pins_top.v $root/rtl/link/port_input.v $root/rtl/link/clock_monitor.v \
 $root/rtl/link/link_receiver.v $root/rtl/link/link_lane.v $root/rtl/link/link_training.v \
 $root/rtl/link/link_record_check.v $root/rtl/link/link_staging.v \
 $root/rtl/link/link_block_builder.v $root/rtl/common/crc32_word.v \
 $root/rtl/common/toggle_handshake.v $common"
        board_pins='"rx_a_'
        pin_count=10
        ;;
    transmitter)
        top=transmitter_pins_top
        sources="$root/tb/link/transmitter_pins_top.v $root/rtl/link/link_transmitter.v \
 $root/rtl/clocking/transmit_clocks.v $common"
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

# Place and route, seeds side by side
status=0
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed "$speed_grade" --json "$out/$unit.json" \
        --lpf "$out/$unit.lpf" --seed "$seed" --report "$out/report_$seed.json" \
        > "$out/pnr_$seed.log" 2>&1 &
done
for job in $(jobs -p); do
    wait "$job" || status=1
done

for seed in $seeds; do
    grep -E "Max frequency for clock" "$out/pnr_$seed.log" | tail -3 | sed "s/^/seed $seed: /"
done
exit $status
