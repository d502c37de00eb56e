#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the top-level testbench cases
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

case_name=${1:-}
simulator=${2:-verilator}
jobs=${JOBS:-3}

usage() {
    echo "usage: tb/top/run.sh CASE [verilator|icarus]"
    echo "cases: ci all coverage faults errors smoke stalls window missing_layer phase crc_error lost_clock swap"
    echo "       frame_errors registers"
    echo "       resets reset_rx_a reset_rx_b reset_acc reset_fit reset_sdram reset_tx reset_qspi"
    echo "       reset_fit_reads"
    echo "       xcheck xcheck_only loopback directed netlist"
    echo "       bank bank-swap-bypass bank-no-invalidate bank-swap-event bank-relock-replay"
    echo "       bank-no-first-swap-rule bank-reset-no-error bank-no-reopen bank-keep-swap-event"
    echo "       bank-release-resyncing bank-direct-clear pipe-no-slot-invalidate pipe-no-lookup-stall"
    echo "       pipe-dispatch-early pipe-slot-not-recycled bank-release-acc-reset bank-swap-after-acc-reset"
    echo "       bank-handshake-resets bank-stalled-port"
    echo "TOP_SOURCE=FILE replaces the design's refit_top.v, FILE_LIST=FILE its file list,"
    echo "EXTRA_SOURCES adds simulation sources, COVERAGE=1 builds with line coverage"
    echo "and writes one coverage file per run next to its log, NETLIST_JSON names the netlist"
    echo "of the netlist case"
}

if [ -z "$case_name" ]; then
    usage
    exit 2
fi
if [ "$simulator" != verilator ] && [ "$simulator" != icarus ]; then
    usage
    exit 2
fi

fail_setup() {
    echo "run.sh: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The netlist case swaps the design for the synthesized netlist, with the
# installed ECP5 cell models and the generic cells for its tristate buffers.
# cells_sim.v itself is not read, because its empty DP16KD would clash with
# the block RAM model of tb/primitives.
if [ "$case_name" = netlist ]; then
    if [ "$simulator" != verilator ]; then
        echo "netlist runs on verilator only"
        exit 2
    fi
    netlist_json=${NETLIST_JSON:-${BUILD_ROOT:-$root/build}/synth/refit_top.json}
    [ -s "$netlist_json" ] || fail_setup "$netlist_json is missing, run make synth first"
    cell_library=$(yosys-config --datdir)
    cell_models="$cell_library/ecp5/common_sim.vh $cell_library/ecp5/ccu2c_sim.vh $cell_library/simcells.v"
    for file in $cell_models; do
        [ -f "$file" ] || fail_setup "no cell model $file"
    done

    netlist_dir=${BUILD_ROOT:-$root/build}/netlist
    mkdir -p "$netlist_dir"
    if [ ! -s "$netlist_dir/refit_top.v" ] || [ "$netlist_json" -nt "$netlist_dir/refit_top.v" ]; then
        rm -f "$netlist_dir/refit_top.v"
        yosys -q -l "$netlist_dir/write.log" \
            -p "read_json $netlist_json; write_verilog -noattr $netlist_dir/refit_top.v" > /dev/null ||
            fail_setup "yosys could not write the netlist, see $netlist_dir/write.log"
    fi
    : > "$netlist_dir/empty.f"

    TOP_SOURCE=$netlist_dir/refit_top.v
    FILE_LIST=$netlist_dir/empty.f
    EXTRA_SOURCES="${EXTRA_SOURCES:-} $cell_models"
    TB_DEFINES="${TB_DEFINES:-} -DNETLIST -DNO_INCLUDES"

    # Verilator emits the flat netlist as functions of about 20,000
    # statements, which gcc compiles at about a minute each. They are split
    # into functions of at most 1,000 statements instead.
    verilator_options="--output-split-cfuncs 1000"
fi

top_source=${TOP_SOURCE:-}
if [ -z "$top_source" ]; then
    top_source=$(find rtl -name refit_top.v | head -1)
    [ -n "$top_source" ] || fail_setup "rtl/refit_top.v is missing, the design has no top level"
fi
[ -f "$top_source" ] || fail_setup "$top_source is missing"

# The design's file list when there is one, else every RTL file
sources=("$top_source")
file_list=${FILE_LIST:-flow/refit_top.f}
if [ -f "$file_list" ]; then
    while read -r file _; do
        case $file in ''|'#'*|*/refit_top.v) continue ;; esac
        sources+=("$file")
    done < "$file_list"
else
    while IFS= read -r file; do
        [ "$(basename "$file")" = refit_top.v ] && continue
        sources+=("$file")
    done < <(find rtl -name '*.v' | sort)
fi
# shellcheck disable=SC2206
sources+=(tb/primitives/*.v tb/models/*.v ${EXTRA_SOURCES:-} tb/top/refit_top_tb.sv)

for file in "${sources[@]}"; do
    [ -f "$file" ] || fail_setup "missing source $file"
done

# The build is redone when the content of a source or an option changes
build_root=${BUILD_ROOT:-$root/build}/top
coverage=${COVERAGE:-0}
if [ "$coverage" = 1 ] && [ "$simulator" != verilator ]; then
    fail_setup "line coverage needs verilator"
fi
options="$simulator ${TB_DEFINES:-} ${TB_PARAMETERS:-} coverage=$coverage ${verilator_options:-}"
build_inputs=("${sources[@]}" tb/top/run.sh)
[ "$coverage" = 1 ] && build_inputs+=(tb/top/coverage_main.cpp)
digest=$( (echo "$options"; verilator --version; iverilog -V 2>&1 | head -1; cat "${build_inputs[@]}") \
          | sha256sum | cut -c1-16)
# The netlist keeps its build apart, so that neither build removes the other
images=$build_root
[ "$case_name" = netlist ] && images=$build_root/netlist
build=$images/$simulator-$digest
logs=$build_root/logs
mkdir -p "$build" "$logs"

build_design() {
    local log=$build/build.log
    if [ -f "$build/done" ]; then
        return 0
    fi
    echo "building with $simulator in $build"
    local start=$SECONDS
    if [ "$simulator" = verilator ]; then
        # Verilator inlines every task of the testbench's main initial block
        # into one coroutine of about 240,000 lines, which gcc takes over 25
        # minutes to compile at -Os and under 2 minutes at -O0. Files that
        # large are compiled at -O0 and without the precompiled header, the
        # rest of the model at the default -Os.
        local main_options="--main"
        [ "$coverage" = 1 ] && main_options="--coverage-line $root/tb/top/coverage_main.cpp"
        # shellcheck disable=SC2086
        verilator --cc --exe $main_options --timing --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            --top-module refit_top_tb -Irtl/include ${TB_DEFINES:-} ${TB_PARAMETERS:-} ${verilator_options:-} \
            --Mdir "$build/obj" -o "$build/refit_top_tb" \
            "${sources[@]}" > "$log" 2>&1 &&
        find "$build/obj" -name '*.cpp' -size +4M -printf '%f\n' | sed 's/\.cpp$/.o/' |
            while read -r object; do
                echo "$object: OPT_FAST = -O0"
                echo "$object: VK_PCH_I_FAST ="
            done > "$build/obj/large_files.mk" &&
        make -C "$build/obj" -f Vrefit_top_tb.mk -f large_files.mk -j "$jobs" >> "$log" 2>&1
    else
        # shellcheck disable=SC2086
        iverilog -g2012 -Wno-timescale -Wno-portbind -s refit_top_tb -I rtl/include \
            ${TB_DEFINES:-} ${TB_PARAMETERS:-} -o "$build/refit_top_tb.vvp" \
            "${sources[@]}" > "$log" 2>&1
    fi
    local status=$?
    if [ $status -ne 0 ]; then
        grep -E "%Error|error|Error" "$log" | head -20
        echo "build failed after $((SECONDS - start)) s, see $log"
        return 1
    fi
    echo "built in $((SECONDS - start)) s"
    touch "$build/done"
    find "$images" -maxdepth 1 -name "$simulator-*" ! -path "$build" -exec rm -rf {} +
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
total_passed=0
total_failed=0

simulate() {
    local name=$1
    shift
    local log=$logs/$name-$simulator.log
    if [ "$coverage" = 1 ]; then
        rm -f "$logs/$name.dat"
        "$build/refit_top_tb" "$@" "+verilator+coverage+file+$logs/$name.dat" > "$log" 2>&1
    elif [ "$simulator" = verilator ]; then
        "$build/refit_top_tb" "$@" > "$log" 2>&1
    else
        vvp -n "$build/refit_top_tb.vvp" "$@" > "$log" 2>&1
    fi
}

# Each run writes its verdict into a result file: passed and failed counts,
# then the lines to print. Up to JOBS runs go side by side.
names=()

evaluate_case() {
    local name=$1 status=$2 wall=$3
    local log=$logs/$name-$simulator.log
    local summary passed failed
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$summary" ]; then
        echo "0 1"
        echo "FAIL  $name: no summary (exit $status, $wall s), see $log"
        tail -5 "$log"
        return
    fi
    if [ "$coverage" = 1 ] && [ ! -s "$logs/$name.dat" ]; then
        echo "0 1"
        echo "FAIL  $name: $summary, but no coverage file $logs/$name.dat"
        return
    fi
    passed=$(echo "$summary" | cut -d' ' -f1)
    failed=$(echo "$summary" | cut -d' ' -f3)
    if [ "$failed" -eq 0 ] && [ "$status" -eq 0 ]; then
        echo "$passed 0"
        echo "pass  $name: $summary, $wall s"
    else
        [ "$failed" -eq 0 ] && failed=1
        echo "$passed $failed"
        echo "FAIL  $name: $summary, exit $status, $wall s, see $log"
        grep -E '^FAIL' "$log" | sed 's/^/      /'
    fi
}

evaluate_must_fail() {
    local name=$1 status=$2 wall=$3 check=$4
    local log=$logs/$name-$simulator.log
    if [ "$status" -ne 0 ] && grep -q "^FAIL $check" "$log"; then
        echo "1 0"
        echo "pass  $name: caught by '$check', $wall s"
    else
        echo "0 1"
        echo "FAIL  $name: '$check' did not fail (exit $status), see $log"
    fi
}

launch() {
    local kind=$1 name=$2 check=$3
    shift 3
    names+=("$name")
    # Only this run's own result is cleared, since CI runs several groups
    # side by side in one log folder.
    rm -f "$logs/$name-$simulator.result"
    (
        start=$SECONDS
        if [ "$kind" = plant ]; then
            simulate_plant "$name"
        else
            simulate "$name" "$@"
        fi
        status=$?
        if [ "$kind" = case ]; then
            evaluate_case "$name" "$status" $((SECONDS - start))
        else
            evaluate_must_fail "$name" "$status" $((SECONDS - start)) "$check"
        fi > "$logs/$name-$simulator.result"
    ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
}

run_case() {
    local name=$1
    shift
    launch case "$name" "" "$@"
}

# A run that must fail on the named check, to show the check works
run_must_fail() {
    local name=$1 check=$2
    shift 2
    launch must_fail "$name" "$check" "$@"
}

# Four-state plant
# The reset of the transmitter's idle counter is taken out of a copy of
# link_transmitter.v, which replaces the original through the file list. The
# counter then stays unknown and so do the output lanes. The copy is built on
# its own and must fail the four-state check.
simulate_plant() {
    local name=$1
    local log=$logs/$name-$simulator.log
    local original=rtl/link/link_transmitter.v
    local plant=$build_root/plant
    local copy=$plant/link_transmitter.v
    mkdir -p "$plant"

    awk '/if \(!reset_n\)/ { in_reset = 1 }
         in_reset && !done && /idle_phase *<=/ { done = 1; next }
         /end else begin/ { in_reset = 0 }
         { print }' "$original" > "$copy"
    if [ "$(diff "$original" "$copy" | grep -c '^<')" -ne 1 ]; then
        echo "plant not applied: no reset of idle_phase found in $original" > "$log"
        return 1
    fi
    sed "s|^$original\$|$copy|" "$file_list" > "$plant/refit_top.f"
    if [ "$(grep -cx "$copy" "$plant/refit_top.f")" -ne 1 ]; then
        echo "plant not applied: $original is not in $file_list" > "$log"
        return 1
    fi

    TOP_SOURCE=$top_source FILE_LIST=$plant/refit_top.f BUILD_ROOT=$plant JOBS=1 \
        tb/top/run.sh xcheck_only icarus > "$log" 2>&1
    local status=$?
    cat "$plant/top/logs/xcheck-icarus.log" >> "$log" 2> /dev/null
    return $status
}

collect() {
    local name result counts
    wait
    for name in "${names[@]}"; do
        result=$logs/$name-$simulator.result
        if [ ! -s "$result" ]; then
            echo "FAIL  $name: no result"
            total_failed=$((total_failed + 1))
            continue
        fi
        read -r -a counts < "$result"
        total_passed=$((total_passed + counts[0]))
        total_failed=$((total_failed + counts[1]))
        tail -n +2 "$result"
    done
}

events=+vectors=tests/cases/top_events

# Limits of the busy window W: pins to admission and backlog count to the
# busy pin (specification, section 5.1)
window_limits="+admission_limit_ns=568 +busy_path_limit_ns=50"
bank_cases="bank-swap-bypass bank-no-invalidate bank-swap-event bank-relock-replay bank-no-first-swap-rule
            bank-reset-no-error bank-no-reopen bank-keep-swap-event bank-release-resyncing bank-direct-clear
            pipe-no-slot-invalidate pipe-no-lookup-stall pipe-dispatch-early pipe-slot-not-recycled
            bank-swap-after-acc-reset bank-handshake-resets bank-stalled-port"

bank_options() {
    case $1 in
        bank-swap-bypass)        echo "+vectors=tests/cases/top_bank_saturate +loads=2" ;;
        bank-no-invalidate)      echo "+vectors=tests/cases/top_bank_reload +loads=3" ;;
        pipe-no-slot-invalidate) echo "+vectors=tests/cases/top_bank_one_slot +loads=3" ;;
        bank-swap-event)         echo "+vectors=tests/cases/top_bank_traffic +loads=3 +start_b_ns=5000 +gap_words=48" ;;
        bank-relock-replay)      echo "+vectors=tests/cases/top_bank_relock +loads=3" ;;
        bank-swap-after-acc-reset) echo "+vectors=tests/cases/top_bank_traffic +loads=3 +start_b_ns=5000 +gap_words=48" ;;
        pipe-no-lookup-stall)    echo "+vectors=tests/cases/top_bank_lookup +loads=1" ;;
        pipe-dispatch-early)     echo "+vectors=tests/cases/top_bank_saturate +loads=2" ;;
        *)                       echo "+vectors=tests/cases/top_bank_traffic +loads=3" ;;
    esac
}

# Planted faults of tb/top/bank_plants.sh: case, plusarg, check that must fail.
# A fault shown to be equivalent stays listed with the check "equivalent",
# and its case must then pass with it.
bank_plants="bank-swap-bypass        plant_swap_bypass         new load after the swap refused and counted
bank-no-invalidate      plant_no_invalidate       one load per event on both ports, switching at the swaps
pipe-no-slot-invalidate plant_no_slot_invalidate  one load per event on both ports, switching at the swaps
bank-swap-event         plant_swap_event          one load per event on both ports, switching at the swaps
bank-no-first-swap-rule plant_no_first_swap_rule  first swap before any event completes, bank 0 writable
bank-reset-no-error     plant_reset_no_error      load error set and swap refused
bank-no-reopen          plant_no_reopen           standby bank writable again with all traffic stopped
bank-keep-swap-event    plant_keep_swap_event     equivalent
bank-keep-swap-event    plant_early_release       old bank kept while its last group is queued
bank-direct-clear       plant_reset_no_error      first swap lost in the reset, load error set
pipe-no-lookup-stall    plant_no_lookup_stall     one set read for two groups of a new sector
pipe-dispatch-early     plant_dispatch_early      first seed dispatched after the last broadcast beat
pipe-slot-not-recycled  plant_slot_not_recycled   busy clears after the last group"

run_named() {
    case $1 in
        loopback)
            run_case loopback +vectors=tests/cases/smoke +case=loopback
            run_must_fail loopback_corrupt "port B records against the model" \
                +vectors=tests/cases/smoke +case=loopback +corrupt_expected=3
            run_case loopback_incomplete +vectors=tests/cases/top_events +case=loopback \
                +loopback_cut=3 +tolerance=a
            run_must_fail loopback_incomplete_strict "port A records against the model" \
                +vectors=tests/cases/top_events +case=loopback +loopback_cut=3 ;;
        smoke)
            run_case smoke +vectors=tests/cases/smoke +case=normal ;;
        stalls)
            run_case stalls +vectors=tests/cases/smoke +case=stalls +pause_percent=30 +pause_max_ns=3000 \
                +busy_seeds=4 +busy_groups=1 +start_b_ns=700 +gap_words=4 +seed=7 ;;
        window)
            run_case window $events +case=normal $window_limits ;;
        missing_layer)
            run_case missing_layer +vectors=tests/cases/top_missing_layer +case=normal ;;
        phase)
            run_case phase_0 +vectors=tests/cases/smoke +case=normal +start_b_ns=0 \
                +ppm_a=250 +ppm_b=-250 +drift_a=0 +drift_b=0 +sources_at_start=1
            run_case phase_1 +vectors=tests/cases/smoke +case=normal +start_b_ns=1234 \
                +ppm_a=-100 +ppm_b=200 +drift_a=40 +drift_b=-40
            run_case phase_2 +vectors=tests/cases/smoke +case=normal +start_b_ns=5000 \
                +ppm_a=0 +ppm_b=300 +drift_a=-10 +drift_b=10 ;;
        faults)
            for name in crc_error lost_clock reset_rx_a reset_rx_b; do
                run_named "$name"
            done ;;
        errors)
            run_named crc_error
            run_named lost_clock ;;
        crc_error)
            run_case crc_error $events +case=crc_error ;;
        frame_errors)
            for kind in sequence reserved candidates event count group first; do
                run_case "frame_$kind" $events +case=crc_error +frame_fault="$kind"
            done ;;
        registers)
            run_case registers +vectors=tests/cases/smoke +case=normal +register_checks=1 ;;
        lost_clock)
            run_case lost_clock $events +case=lost_clock ;;
        swap)
            run_case swap $events +case=swap +gap_words=48 ;;
        reset_rx_a|reset_rx_b|reset_acc|reset_fit|reset_sdram|reset_qspi)
            run_case "$1" $events +case=reset +reset_domain="${1#reset_}" ;;
        reset_tx)
            # transmit lock lost for 4 us, PLL output stopped for 3 us of it
            run_case reset_tx $events +case=reset +reset_domain=tx +reset_length_ns=4000 ;;
        reset_fit_reads)
            run_case reset_fit_reads $events +case=reset +reset_domain=fit +reset_at_reads=1 +reset_length_ns=20 ;;
        resets)
            for domain in rx_a rx_b acc fit sdram tx qspi; do
                run_named "reset_$domain"
            done
            run_named reset_fit_reads ;;
        xcheck)
            run_case xcheck +case=xcheck
            launch plant xcheck_no_reset "no unknown control output after reset and lock" ;;
        xcheck_only)
            run_case xcheck +case=xcheck ;;
        netlist)
            run_case netlist_smoke +vectors=tests/cases/smoke +case=normal ;;
        directed)
            for directory in tests/cases/accumulator_* tests/cases/fit_*; do
                run_case "directed_$(basename "$directory")" +vectors="$directory" +case=normal
            done ;;
        bank-plants)
            while read -r name plusarg check; do
                if [ "$check" = equivalent ]; then
                    # shellcheck disable=SC2046
                    run_case "$name-$plusarg-equivalent" +case="$name" $(bank_options "$name") +"$plusarg"
                else
                    # shellcheck disable=SC2046
                    run_must_fail "$name-$plusarg" "$check" +case="$name" $(bank_options "$name") +"$plusarg"
                fi
            done <<< "$bank_plants"
            run_must_fail reset_fit_reads-plant_no_quiet_wait "port A records against the model" \
                $events +case=reset +reset_domain=fit +reset_at_reads=1 +reset_length_ns=20 +plant_no_quiet_wait ;;
        bank-release-acc-reset)
            # The acc reset lands at each of these acc cycles after the drain ends
            for offset in 0 2 4 6 8 12; do
                # shellcheck disable=SC2046
                run_case "$1-$offset" +case="$1" $(bank_options "$1") +release_offset="$offset"
            done ;;
        bank-*|pipe-*)
            # shellcheck disable=SC2086
            case " $(echo $bank_cases) " in
                *" $1 "*) ;;
                *) usage; exit 2 ;;
            esac
            # shellcheck disable=SC2046
            run_case "$1" +case="$1" $(bank_options "$1") ;;
        bank)
            for name in $bank_cases bank-release-acc-reset; do
                run_named "$name"
            done ;;
        coverage)
            for name in smoke stalls errors resets phase swap frame_errors registers \
                        bank-reset-no-error bank-direct-clear; do
                run_named "$name"
            done
            run_case directed_accumulator_step_cap +vectors=tests/cases/accumulator_step_cap +case=normal ;;
        ci)
            run_named loopback
            run_named smoke
            run_named stalls ;;
        all)
            for name in loopback smoke stalls window missing_layer phase crc_error lost_clock swap frame_errors \
                        registers resets directed bank; do
                run_named "$name"
            done ;;
        *)
            usage
            exit 2 ;;
    esac
}

if { [ "$case_name" = xcheck ] || [ "$case_name" = xcheck_only ]; } && [ "$simulator" != icarus ]; then
    echo "xcheck is a four-state run and needs icarus"
    exit 2
fi

# Runs started side by side share one build
exec 9> "$images/.lock-$simulator"
flock 9
build_design || fail_setup "build failed"
flock -u 9
start=$SECONDS
run_named "$case_name"
collect
echo "top-level testbench, $case_name on $simulator: $((SECONDS - start)) s of simulation"
echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
