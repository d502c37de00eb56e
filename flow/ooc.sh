#!/bin/sh
# ===========================================================================
# ooc.sh  Out-of-context place and route of one unit
# ===========================================================================
#
# flow/ooc.sh NETLIST FREQUENCY_MHZ SEED OUTPUT_DIR [SDC], run from the
# repository root. The SDC file, when given, sets per-clock periods with
# create_clock, and FREQUENCY_MHZ covers every clock it leaves out.

set -eu

if [ $# -lt 4 ]; then
    echo "usage: flow/ooc.sh NETLIST FREQUENCY_MHZ SEED OUTPUT_DIR [SDC]" >&2
    exit 2
fi
netlist=$1
frequency=$2
seed=$3
output=$4
sdc=${5:-}
mkdir -p "$output"
. flow/speed_grade.sh

# Skip when no input changed
stamp=$( (cat "$netlist" ${sdc:+"$sdc"} flow/ooc.sh flow/speed_grade.sh flow/timing_summary.py
          echo "frequency $frequency seed $seed grade $speed_grade"; nextpnr-ecp5 --version 2>&1) | sha256sum)
if [ -f "$output/report.json" ] && [ "$(cat "$output/inputs.sha256" 2>/dev/null)" = "$stamp" ]; then
    echo "ooc.sh: $output is up to date"
    exit 0
fi
rm -f "$output/inputs.sha256" "$output/report.json" "$output/nextpnr.log"

# Place and route
# The unit's ports stay unbound and no I/O buffer is inserted. Clocks are
# not promoted to the global network, so they are routed in the fabric.
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed_grade" --out-of-context \
    --json "$netlist" --freq "$frequency" ${sdc:+--sdc "$sdc"} \
    --placer static --seed "$seed" \
    --report "$output/report.json" --detailed-timing-report \
    --log "$output/nextpnr.log" --quiet || status=$?

# Timing
python3 flow/timing_summary.py "$output/report.json" --log "$output/nextpnr.log" || status=1
if [ "$status" -ne 0 ]; then
    echo "ooc.sh: seed $seed failed, see $output/nextpnr.log" >&2
    exit 1
fi

echo "$stamp" > "$output/inputs.sha256"
