#!/usr/bin/env bash
# ============================================================================
# bank_plants.sh  Bank protocol cases against planted design faults
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

simulator=${1:-verilator}
build_root=${BUILD_ROOT:-$root/build}/plants
planted=$build_root/rtl
rm -rf "$planted"
mkdir -p "$planted"

fail_setup() {
    echo "bank_plants.sh: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Planted copies
# ----------------------------------------------------------------------------
# Each fault is off unless its plusarg is given, so one build serves every
# plant. A sed script that leaves its line unchanged fails the run.
plant_file() {
    local file=$1 names=$2
    shift 2
    local copy=$planted/$file declarations="" name
    mkdir -p "$(dirname "$copy")"
    for name in $names; do
        declarations="$declarations\n    reg $name;\n    initial $name = \$test\$plusargs(\"$name\");"
    done
    sed -e "0,/^);\$/s//);$declarations/" "$@" "$file" > "$copy"
    # Every sed script that names a plant must have changed its own line
    local scripts
    for name in $names; do
        scripts=$(printf '%s\n' "$@" | grep -c "$name")
        [ "$(grep -c "$name" "$copy")" -ge $((scripts + 2)) ] || fail_setup "$name not planted in $file"
    done
}

plant_file rtl/constants/constant_cache.v \
    "plant_no_invalidate plant_no_slot_invalidate plant_no_lookup_stall plant_dispatch_early plant_slot_not_recycled plant_no_quiet_wait" \
    -e 's/wire issue_go     = !read_restart && !read_request_valid && quiet_count == QUIET_CYCLES\[9:0\] &&/wire issue_go     = !read_restart \&\& !read_request_valid \&\& (quiet_count == QUIET_CYCLES[9:0] || plant_no_quiet_wait) \&\&/' \
    -e 's/if (invalidate && slot_state\[e\] != SLOT_EMPTY && slot_bank\[e\] == invalidated_bank)/if (invalidate \&\& slot_state[e] != SLOT_EMPTY \&\& slot_bank[e] == invalidated_bank \&\& !plant_no_slot_invalidate)/' \
    -e 's/if (invalidate && line_state\[e\] == LINE_VALID && line_bank\[e\] == invalidated_bank)/if (invalidate \&\& line_state[e] == LINE_VALID \&\& line_bank[e] == invalidated_bank \&\& !plant_no_invalidate)/' \
    -e 's/if (slot_state\[n\] != SLOT_EMPTY && slot_sector\[n\] == lookup_sector &&/if ((plant_no_lookup_stall ? slot_state[n] == SLOT_READY : slot_state[n] != SLOT_EMPTY) \&\& slot_sector[n] == lookup_sector \&\&/' \
    -e 's/slot_state\[resolve_slot\] == SLOT_READY;/(slot_state[resolve_slot] == SLOT_READY || (plant_dispatch_early \&\& slot_state[resolve_slot] == SLOT_FILLING));/' \
    -e 's/- group_closed_open\[r\] - group_closed_last\[r\];/- (plant_slot_not_recycled ? 1'"'"'b0 : group_closed_open[r]) - (plant_slot_not_recycled ? 1'"'"'b0 : group_closed_last[r]);/'

plant_file rtl/scheduler/sector_scheduler.v \
    "plant_no_first_swap_rule plant_swap_event plant_no_reopen plant_keep_swap_event plant_early_release" \
    -e 's/end else if (swap_fixing && !swap_taken) begin/end else if (swap_fixing \&\& !swap_taken \&\& !plant_no_first_swap_rule) begin/' \
    -e "s/swap_event     <= newest_event + 16'd1;/swap_event     <= (plant_swap_event ? group_event[31:16] : newest_event) + 16'd1;/" \
    -e 's/last_old_event <= newest_event;/last_old_event <= plant_swap_event ? group_event[31:16] : newest_event;/' \
    -e 's/wire release_now = \(.*\)release_ready$/wire release_now = \1release_ready \&\& (!plant_no_reopen || port_a_valid || port_b_valid)/' \
    -e 's/wire old_retired_a = (old_left_a/wire old_retired_a = plant_keep_swap_event || (old_left_a/' \
    -e 's/wire old_retired_b = (old_left_b/wire old_retired_b = plant_keep_swap_event || (old_left_b/' \
    -e 's/wire drop_now = swap_pending && event_passed;/wire drop_now = swap_pending \&\& (event_passed || plant_early_release);/' \
    -e 's/release_ready <= old_retired_a && old_retired_b;/release_ready <= plant_early_release || old_retired_a \&\& old_retired_b;/'

plant_file rtl/sdram/table_loader.v \
    "plant_reset_no_error plant_swap_bypass" \
    -e 's/if (sample_mismatch || sample_refused || sample_swap_refused/if (((sample_mismatch || sample_refused) \&\& !plant_reset_no_error) || sample_swap_refused/' \
    -e 's/wire        data_refused = head_data && !(pointer_valid && writable);/wire        data_refused = head_data \&\& !(pointer_valid \&\& (writable || plant_swap_bypass));/' \
    -e 's/assign write_valid   = head_data && pointer_valid && writable;/assign write_valid   = head_data \&\& pointer_valid \&\& (writable || plant_swap_bypass);/'

file_list=$planted/refit_top.f
while read -r file rest; do
    case $file in
        ''|'#'*) echo "$file $rest" ;;
        *) if [ -f "$planted/$file" ]; then echo "$planted/$file"; else echo "$file"; fi ;;
    esac
done < flow/refit_top.f > "$file_list"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
FILE_LIST=$file_list BUILD_ROOT=$build_root tb/top/run.sh bank-plants "$simulator"
