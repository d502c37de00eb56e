#!/usr/bin/env bash
# ===========================================================================
# ooc_units.sh  Out-of-context timing of every unit
# ===========================================================================
#
# flow/ooc_units.sh OUTPUT_DIR. OOC_UNITS limits the units, OOC_SEEDS sets
# the seeds (1 2).

set -u

if [ $# -ne 1 ]; then
    echo "usage: flow/ooc_units.sh OUTPUT_DIR" >&2
    exit 2
fi
mkdir -p "$1" || exit 2
output=$(cd "$1" && pwd)
cd "$(dirname "$0")/.."

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
# Every target is the unit's clock plus a third, which the placement of the
# whole device takes back.
declare -A file_list=([accumulator_engine]=rtl/accumulator/accumulator.f
                      [accumulator_cluster]=rtl/accumulator/accumulator.f
                      [constant_cache]=flow/constant_cache.f
                      [fitter_engine]=flow/fitter_engine.f
                      [fill_unit]=flow/fill_unit.f
                      [parameter_calculator]=flow/parameter_calculator.f
                      [sector_scheduler]=flow/sector_scheduler.f
                      [block_buffer]=flow/block_buffer.f
                      [table_memory]=flow/table_memory.f
                      [qspi_port]=flow/qspi_port.f
                      [register_file]=flow/register_file.f
                      [output_framer]=flow/output_framer.f
                      [record_fifo]=flow/record_fifo.f
                      [link_block_builder]=flow/link_block_builder.f)
declare -A target=([accumulator_engine]=100
                   [accumulator_cluster]=100
                   [constant_cache]=133
                   [fitter_engine]=133
                   [fill_unit]=133
                   [parameter_calculator]=133
                   [sector_scheduler]=100
                   [block_buffer]=100,160
                   [table_memory]=133,133,67
                   [qspi_port]=67,133
                   [register_file]=133
                   [output_framer]=133
                   [record_fifo]=133,160
                   [link_block_builder]=160)

# Units on more than one clock take an SDC with one create_clock each, and
# their target lists every clock's frequency
declare -A constraints=([block_buffer]=flow/block_buffer.sdc
                        [table_memory]=flow/table_memory.sdc
                        [qspi_port]=flow/qspi_port.sdc
                        [record_fifo]=flow/record_fifo.sdc)

units=${OOC_UNITS:-$(printf '%s\n' "${!target[@]}" | sort | tr '\n' ' ')}
seeds=${OOC_SEEDS:-1 2}
for unit in $units; do
    if [ -z "${target[$unit]:-}" ]; then
        echo "ooc_units: unknown unit $unit (known: ${!target[*]})" >&2
        exit 2
    fi
done
for seed in $seeds; do
    case $seed in
        *[!0-9]*) echo "ooc_units: seed $seed is not a number" >&2; exit 2 ;;
    esac
done
if [ -z "$units" ] || [ -z "$seeds" ]; then
    echo "ooc_units: no unit or no seed to run" >&2
    exit 2
fi

for tool in yosys nextpnr-ecp5 python3 sha256sum; do
    if ! command -v "$tool" > /dev/null; then
        echo "ooc_units: $tool is not installed" >&2
        exit 1
    fi
done

# Three processes at a time, since nextpnr and yosys use one core each
slots=3
wait_for_slot() {
    while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
        wait -n
    done
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The table of an earlier call is removed, so a call that stops early leaves
# nothing to read
table=$output/summary.txt
rm -f "$table"
for unit in $units; do
    mkdir -p "$output/$unit"
    rm -f "$output/$unit/synth.status"
    wait_for_slot
    (
        netlist=$output/$unit/$unit.json
        TOP=$unit FILE_LIST=${file_list[$unit]} JSON=$netlist \
            yosys -q -c flow/synth.tcl -l "$output/$unit/yosys.log" > /dev/null 2>&1
        status=$?

        # nextpnr can meet syn_useioff only at a pad, so pin registers lose it here
        if [ "$status" -eq 0 ] && grep -q syn_useioff "$netlist"; then
            yosys -q -p "read_json $netlist; setattr -unset syn_useioff; write_json $netlist" \
                -l "$output/$unit/strip.log" > /dev/null 2>&1
            status=$?
        fi
        echo $status > "$output/$unit/synth.status"
    ) &
done
wait

# ---------------------------------------------------------------------------
# Place and route, seeds side by side
# ---------------------------------------------------------------------------
for unit in $units; do
    [ "$(cat "$output/$unit/synth.status" 2>/dev/null)" = 0 ] || continue
    [ -s "$output/$unit/$unit.json" ] && [ -s "$output/$unit/$unit.json.sha256" ] || continue
    for seed in $seeds; do
        run=$output/$unit/seed$seed
        mkdir -p "$run"
        rm -f "$run/ooc.status"

        # A run without a stamp did not pass, so its report is never read again
        [ -f "$run/inputs.sha256" ] || rm -f "$run/report.json" "$run/nextpnr.log"

        wait_for_slot
        (
            flow/ooc.sh "$output/$unit/$unit.json" "${target[$unit]%%,*}" "$seed" "$run" \
                ${constraints[$unit]:+"${constraints[$unit]}"} > "$run/ooc.out" 2>&1
            echo $? > "$run/ooc.status"
        ) &
    done
done
wait

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
# Every row is printed before the exit status is given. A unit below its
# target is listed as a miss, and a miss, a run that did not finish and a
# run without a figure all fail the script.
met=0
missed=0
failed=0
number='^[0-9]+(\.[0-9]+)?$'
{
    printf '%-22s %5s %13s %15s %7s  %s\n' unit seed "target (MHz)" "achieved (MHz)" LUT4 result
    printf '%-22s %5s %13s %15s %7s  %s\n' ---------------------- ----- ------------- \
        --------------- ------- ------
} > "$table"

for unit in $units; do
    synthesized=yes
    if [ "$(cat "$output/$unit/synth.status" 2>/dev/null)" != 0 ]; then
        synthesized="error: synthesis failed, see $unit/yosys.log"
    elif [ ! -s "$output/$unit/$unit.json" ] || [ ! -s "$output/$unit/$unit.json.sha256" ]; then
        synthesized="error: synthesis wrote no netlist $unit/$unit.json"
    fi

    for seed in $seeds; do
        run=$output/$unit/seed$seed
        achieved=-
        luts=-
        if [ "$synthesized" != yes ]; then
            result=$synthesized
        elif [ ! -s "$run/report.json" ] || [ ! -s "$run/nextpnr.log" ]; then
            result="error: no report, see $unit/seed$seed/ooc.out"
        else
            check=$(python3 flow/timing_summary.py "$run/report.json" --log "$run/nextpnr.log" \
                    --expect "${target[$unit]}" 2>&1 > /dev/null)
            check_status=$?
            ooc_status=$(cat "$run/ooc.status" 2>/dev/null || echo none)
            if [ "$check_status" -ne 2 ]; then
                read -r achieved luts < <(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
achieved = min(entry["achieved"] for entry in report["fmax"].values())
luts = report["utilization"].get("TRELLIS_COMB", {}).get("used", "-")
print(f"{achieved:.2f} {luts}")' "$run/report.json")
                achieved=${achieved:--}
                luts=${luts:--}
            fi
            other=$(printf '%s\n' "$check" | grep 'FAIL' \
                    | grep -vE 'reaches [0-9.]+ MHz against|hold violations')
            reason=$(printf '%s\n' "$check" | grep -m 1 FAIL | sed 's/^timing_summary: FAIL: //')
            if [ "$check_status" -eq 0 ] && [ "$ooc_status" = 0 ]; then
                result=met
            elif [ "$check_status" -eq 1 ] && [ "$ooc_status" = 1 ] && [ -z "$other" ]; then
                result=miss
                printf '%s\n' "$check" | grep -q 'hold violations' && result="miss, hold violations"
            else
                result="error: ooc.sh exit $ooc_status${reason:+, $reason}, see $unit/seed$seed"
                achieved=-
                luts=-
            fi
        fi

        if [[ $result == met || $result == miss* ]] && ! [[ $achieved =~ $number ]]; then
            result="error: no frequency in $unit/seed$seed/report.json"
        fi

        case $result in
            met) met=$((met + 1)) ;;
            miss*) missed=$((missed + 1)) ;;
            *) failed=$((failed + 1)) ;;
        esac
        printf '%-22s %5s %13s %15s %7s  %s\n' "$unit" "$seed" "${target[$unit]}" "$achieved" \
            "$luts" "$result" >> "$table"
    done
done

runs=$(( $(echo $units | wc -w) * $(echo $seeds | wc -w) ))
echo "$runs runs: $met met, $missed missed, $failed failed" >> "$table"
cat "$table"
if [ "$missed" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$met" -ne "$runs" ]; then
    echo "ooc_units: FAIL, $((runs - met)) of $runs runs did not meet their target" >&2
    exit 1
fi
