#!/bin/sh
# ===========================================================================
# pnr.sh  Place, route and pack refit_top
# ===========================================================================
#
# flow/pnr.sh NETLIST SEED [OUTPUT_DIR], run from the repository root.
# LPF overrides constraints/refit_top.lpf.

set -eu

if [ $# -lt 2 ]; then
    echo "usage: flow/pnr.sh NETLIST SEED [OUTPUT_DIR]" >&2
    exit 2
fi
netlist=$1
seed=$2
output=${3:-build/platform/pnr/seed$seed}
lpf=${LPF:-constraints/refit_top.lpf}
mkdir -p "$output"
. flow/speed_grade.sh

# Skip when no input changed
options=${PNR_OPTIONS:-}
router=${PNR_ROUTER:-router1}
placer=${PNR_PLACER:-static}
case ${PNR_TIMING_DRIVEN:-1} in
    1) ;;
    0) options="--no-tmdriv $options" ;;
    *) echo "pnr.sh: PNR_TIMING_DRIVEN must be 0 or 1" >&2; exit 2 ;;
esac
case ${PNR_ALLOW_FAIL:-0} in
    0) ;;
    1) options="--timing-allow-fail $options" ;;
    *) echo "pnr.sh: PNR_ALLOW_FAIL must be 0 or 1" >&2; exit 2 ;;
esac
case $placer in
    static|sa|heap) ;;
    *) echo "pnr.sh: unknown placer $placer" >&2; exit 2 ;;
esac
case $router in
    router2) options="--router2-alt-weights $options" ;;
    router1) ;;
    *) echo "pnr.sh: unknown router $router" >&2; exit 2 ;;
esac
stamp=$( (cat "$netlist" "$lpf" doc/pins.rst flow/pnr.sh flow/floorplan.py flow/write_cells.py \
              flow/check_pins.py flow/timing_summary.py flow/endpoint_report.py \
              flow/check_crossings.py flow/speed_grade.sh
          echo "grade $speed_grade seed $seed placer $placer router $router options $options plan ${FLOORPLAN_PLAN:-rows}"; nextpnr-ecp5 --version 2>&1; ecppack --version 2>&1) | sha256sum)
if [ -f "$output/refit_top.bit" ] && [ "$(cat "$output/inputs.sha256" 2>/dev/null)" = "$stamp" ]; then
    echo "pnr.sh: $output is up to date"
    exit 0
fi
rm -f "$output/inputs.sha256" "$output/refit_top.bit"

# Pins
python3 flow/check_pins.py --netlist "$netlist" --lpf "$lpf"

# Router settings
# router1 is the router. router2 flattened out between 8,000 and 15,000
# overused wires on every netlist and seed tried, while router1 finished
# (runs/pnr-grade8-fitdomain). For router2 trials, its search margin
# round each net's bounding box is widened from 3 to 20 tiles, which
# nextpnr takes only from the netlist's settings.
python3 -c '
import json, sys
netlist = json.load(open(sys.argv[1]))
top = [module for module in netlist["modules"].values()
       if module.get("attributes", {}).get("top")]
if len(top) != 1:
    sys.exit("pnr.sh: no single top module in " + sys.argv[1])
top[0].setdefault("settings", {}).update({
    "router2/bbMargin/x": "20", "router2/bbMargin/y": "20"})
json.dump(netlist, open(sys.argv[2], "w"))
' "$netlist" "$output/netlist.json"

# Place and route
# Placement is timing driven, with the multiplier and block RAM sites of
# flow/floorplan.py. Without allow-fail nextpnr ends a run that misses a
# clock with an error, after it has written the report and the
# configuration, so the endpoint list and the crossing check below still
# run and the bitstream is not packed. PNR_ALLOW_FAIL=1 only turns that
# error into a warning, and timing_summary.py still fails the run. PNR_TIMING_DRIVEN=0 places without timing weights,
# PNR_OPTIONS adds options, PNR_ROUTER=router2 swaps the router,
# PNR_PLACER=sa or heap swaps the placer and FLOORPLAN_PLAN picks a plan of
# flow/floorplan.py. Every one of them enters the stamp. The placed cells
# are written before routing for the placement picture.
status=0
CELLS_TSV="$output/cells.tsv" nextpnr-ecp5 --85k --package CABGA381 --speed "$speed_grade" \
    --json "$output/netlist.json" --lpf "$lpf" \
    --placer "$placer" --seed "$seed" \
    --pre-place flow/floorplan.py --pre-route flow/write_cells.py \
    --router "$router" $options \
    --textcfg "$output/refit_top.config" \
    --report "$output/report.json" --detailed-timing-report \
    --log "$output/nextpnr.log" --quiet || status=$?

# Timing
# The endpoint list covers every register input within 1 ns of its period,
# where the report holds only the worst path of each clock pair
if [ -s "$output/report.json" ]; then
    python3 flow/endpoint_report.py "$output/report.json" --cells "$output/cells.tsv" \
        --netlist "$output/netlist.json" --margin 1.0 \
        > "$output/endpoints.txt" || status=1
fi

# Clock crossings
# Every crossing is checked against the routed delays; a missing report
# fails here too
python3 flow/check_crossings.py "$output/report.json" --netlist "$output/netlist.json" \
    > "$output/crossings.txt" 2>&1 || status=1

# Setup and hold of every clock
python3 flow/timing_summary.py "$output/report.json" --log "$output/nextpnr.log" \
    --expect 25,50,75,100,100,120,120,120 || status=1
if [ "$status" -ne 0 ]; then
    echo "pnr.sh: seed $seed failed, see $output/nextpnr.log" >&2
    exit 1
fi

# Bitstream
ecppack --compress --spimode qspi --freq 38.8 "$output/refit_top.config" "$output/refit_top.bit"

echo "$stamp" > "$output/inputs.sha256"
