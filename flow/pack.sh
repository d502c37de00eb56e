#!/bin/sh
# ===========================================================================
# pack.sh  Pin check and nextpnr packing of refit_top
# ===========================================================================
#
# flow/pack.sh NETLIST OUTPUT_DIR, run from the repository root.

set -eu

if [ $# -ne 2 ]; then
    echo "usage: flow/pack.sh NETLIST OUTPUT_DIR" >&2
    exit 2
fi
netlist=$1
output=$2
lpf=${LPF:-constraints/refit_top.lpf}
mkdir -p "$output"
. flow/speed_grade.sh

/usr/bin/python3 flow/check_pins.py --netlist "$netlist" --lpf "$lpf"

nextpnr-ecp5 --85k --package CABGA381 --speed "$speed_grade" \
    --json "$netlist" --lpf "$lpf" --pack-only \
    --log "$output/nextpnr-pack.log" --quiet

# Utilization
grep -A 40 "Device utilisation" "$output/nextpnr-pack.log" | grep -E "TRELLIS_(SLICE|COMB|FF|RAMW)|DP16KD|MULT18X18D|EHXPLLL|IOLOGIC" \
    > "$output/utilization.txt" || true
if ! grep -q "MULT18X18D" "$output/utilization.txt"; then
    echo "pack.sh: no utilization table in $output/nextpnr-pack.log" >&2
    exit 1
fi
cat "$output/utilization.txt"
