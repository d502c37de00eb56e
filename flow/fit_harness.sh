#!/bin/sh
# ===========================================================================
# fit_harness.sh  Place and route of the fit cluster harness
# ===========================================================================
#
# flow/fit_harness.sh OUTPUT_DIR [SEED...], run from the repository root.
# Seeds (default 1 2) run side by side. The cluster is placed in the normal
# flow, not out of context, so that its clock is promoted to a global
# network, and every seed must meet 133 MHz.

set -eu

if [ $# -lt 1 ]; then
    echo "usage: flow/fit_harness.sh OUTPUT_DIR [SEED...]" >&2
    exit 2
fi
output=$1
shift
seeds=${*:-1 2}
frequency=133
mkdir -p "$output"
. flow/speed_grade.sh

# Synthesis
# synth.tcl skips the run when no source changed
TOP=fit_cluster_harness FILE_LIST=flow/fit_harness.f JSON="$output/harness.json" \
    yosys -q -c flow/synth.tcl -l "$output/yosys.log" > /dev/null
netlist=$output/harness.json

# Place and route, one seed a process
pids=""
for seed in $seeds; do
    run=$output/seed$seed
    mkdir -p "$run"
    (
        stamp=$( (cat "$netlist" flow/fit_harness.sh flow/speed_grade.sh flow/timing_summary.py
                  echo "frequency $frequency seed $seed grade $speed_grade"; nextpnr-ecp5 --version 2>&1) | sha256sum)
        if [ -f "$run/report.json" ] && [ "$(cat "$run/inputs.sha256" 2>/dev/null)" = "$stamp" ]; then
            echo "fit_harness.sh: $run is up to date"
            exit 0
        fi
        rm -f "$run/inputs.sha256" "$run/report.json" "$run/nextpnr.log"

        # nextpnr exits with an error on a missed clock, after its report
        status=0
        nextpnr-ecp5 --85k --package CABGA381 --speed "$speed_grade" --placer static \
            --freq "$frequency" --seed "$seed" --json "$netlist" \
            --report "$run/report.json" --detailed-timing-report \
            --log "$run/nextpnr.log" --quiet || status=$?
        python3 flow/timing_summary.py "$run/report.json" --log "$run/nextpnr.log" \
            --expect "$frequency" > "$run/summary.txt" || status=1
        if [ "$status" -ne 0 ]; then
            exit 1
        fi
        echo "$stamp" > "$run/inputs.sha256"
    ) &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done

# Summary
for seed in $seeds; do
    run=$output/seed$seed
    achieved=$(grep -h "Max frequency for clock" "$run/nextpnr.log" 2>/dev/null | tail -1)
    echo "seed $seed: ${achieved:-no routed figure, see $run/nextpnr.log}"
done
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D" "$output/harness.stat.txt" | sed 's/^ */  /'
exit $status
