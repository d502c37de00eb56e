#!/bin/sh
# ============================================================================
# harness.sh  Placement of the fit cluster in its few-pin harness
# ============================================================================
#
# runs/ooc-fit/harness.sh [SEED...]    (run from the repository root)
# The cluster is placed in the normal flow so that its clock is promoted to
# a global network. Products go to build/fit/harness/.

set -e

seeds=${*:-1 2}
out=build/fit/harness
mkdir -p "$out"
. flow/speed_grade.sh

# Synthesis
yosys -q -l "$out/synth.log" -p "
    read_verilog -Irtl/include rtl/fit/fitter_engine.v rtl/fit/fill_unit.v \
        rtl/fit/parameter_calculator.v rtl/fit/fit_cluster.v \
        rtl/common/dsp_multiply.v runs/ooc-fit/fit_cluster_harness.v;
    synth_ecp5 -nowidelut -top fit_cluster_harness -json $out/harness.json;
    tee -o $out/stat.txt stat"

# Place and route, one seed a process
pids=""
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed "$speed_grade" --placer static \
        --freq 133 --seed "$seed" \
        --json "$out/harness.json" --report "$out/report-$seed.json" --detailed-timing-report \
        --log "$out/pnr-$seed.log" --quiet &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done

for seed in $seeds; do
    grep "Max frequency for clock" "$out/pnr-$seed.log" | tail -1 | sed "s/^/seed $seed: /"
done
exit $status
