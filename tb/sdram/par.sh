#!/bin/bash
# ============================================================================
# par.sh  Table store and register port placed on their real pins
# ============================================================================
#
# tb/sdram/par.sh [SEED]; products in build/sdram/par
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
out=$root/build/sdram/par
mkdir -p "$out"
cd "$root"
. flow/speed_grade.sh

# Synthesis
TOP=sdram_pins_top FILE_LIST=tb/sdram/sdram_pins_top.f JSON=$out/sdram_pins_top.json \
    yosys -q -c flow/synth.tcl -l "$out/yosys.log"

# Every pin of the harness with its board constraint
pins='"sdram_\|"qspi_\|"board_clock"\|"reset_n"\|"irq"\|^SYSCONFIG'
grep "$pins" constraints/refit_top.lpf > "$out/sdram_pins_top.lpf"
if [ "$(grep -c "^LOCATE COMP" "$out/sdram_pins_top.lpf")" -ne 65 ]; then
    echo "par.sh: board pins of the harness not found in constraints/refit_top.lpf" >&2
    exit 1
fi

# Place and route
rm -f "$out/clock_insertion.tsv"
IO_REGISTERS=$out/io_registers.tsv CLOCK_INSERTION=$out/clock_insertion.tsv \
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed_grade" --json "$out/sdram_pins_top.json" \
    --lpf "$out/sdram_pins_top.lpf" --seed "$seed" --report "$out/report.json" \
    --detailed-timing-report --pre-route tb/sdram/io_registers.py \
    --post-route tb/sdram/clock_insertion.py --log "$out/nextpnr.log" --quiet

# Pin registers
/usr/bin/python3 tb/sdram/check_io_registers.py "$out/io_registers.tsv" "$out/nextpnr.log"
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -3

# Clock insertion to the I/O cells
if [ ! -s "$out/clock_insertion.tsv" ]; then
    echo "par.sh: no clock insertion listing, see $out/nextpnr.log" >&2
    exit 1
fi
column -t "$out/clock_insertion.tsv"
