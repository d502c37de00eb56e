// ============================================================================
// bank_state.v  Constant bank state and swap crossings
// ============================================================================

module bank_state (
    input  wire        fit_clock,
    input  wire        bank_reset_n,

    input  wire        acc_clock,
    input  wire        acc_reset_n,

    input  wire        swap_toggle,
    input  wire        standby_bank,
    output reg         release_toggle,
    output reg         refusal_toggle,

    input  wire        table_valid,
    input  wire        active_bank,
    input  wire        swap_pending,
    input  wire [15:0] swap_event,
    input  wire        swap_draining,
    input  wire        swap_refusal,
    input  wire        event_seen,
    input  wire [15:0] newest_event,
    input  wire [15:0] origin_event,
    input  wire [1:0]  port_started,
    input  wire        state_valid,
    output wire        swap_marker_valid,
    input  wire        swap_marker_ready,
    output wire        swap_marker_bank,
    output wire        held_table,
    output wire        held_bank,
    output wire        held_pending,
    output wire [15:0] held_event,
    output wire        held_draining,
    output wire        held_refusal,
    output wire        held_seen,
    output wire [15:0] held_newest,
    output wire [15:0] held_origin,
    output wire [1:0]  held_started,
    output reg         held_valid,

    output reg         fit_table_valid,
    output reg         fit_active_bank,
    output reg         cache_release,
    output reg         cache_released_bank
);

    // The fit-side registers take the global reset only (bank_reset_n), so
    // the bank state survives a reset of any single domain.

    // ------------------------------------------------------------------------
    // Scheduler state copy
    // ------------------------------------------------------------------------

    // The state is a word, so it crosses in a handshake that holds it until
    // the acknowledge. An acc reset flushes the handshake, but a word already
    // on its way can still land in fit during the flush. The scheduler
    // therefore takes the held state back only after the flush has
    // completed and the synchronizer below has caught up, and nothing is
    // sent until it has.
    wire        state_ready;
    wire        state_arrived;
    wire [55:0] state_copy;

    toggle_handshake #(.WIDTH(56)) scheduler_copy (
        .source_clock        (acc_clock),
        .source_reset_n      (acc_reset_n),
        .source_valid        (state_valid),
        .source_ready        (state_ready),
        .source_data         ({swap_refusal, table_valid, active_bank, swap_draining, swap_pending,
                               swap_event, event_seen, newest_event, origin_event, port_started}),
        .destination_clock   (fit_clock),
        .destination_reset_n (bank_reset_n),
        .destination_valid   (state_arrived),
        .destination_data    (state_copy)
    );

    reg  [2:0] settle;

    always @(posedge acc_clock or negedge acc_reset_n) begin
        if (!acc_reset_n) begin
            settle     <= 3'd0;
            held_valid <= 1'b0;
        end else begin
            settle     <= {settle[1:0], state_ready};
            held_valid <= &settle;
        end
    end

    reg         fit_swap_draining;
    reg         fit_swap_pending;
    reg  [15:0] fit_swap_event;
    reg         fit_event_seen;
    reg  [15:0] fit_newest_event;
    reg  [15:0] fit_origin_event;
    reg  [1:0]  fit_port_started;

    always @(posedge fit_clock or negedge bank_reset_n) begin
        if (!bank_reset_n) begin
            fit_table_valid   <= 1'b0;
            fit_active_bank   <= 1'b0;
            fit_swap_draining <= 1'b0;
            fit_swap_pending  <= 1'b0;
            fit_swap_event    <= 16'd0;
            fit_event_seen    <= 1'b0;
            fit_newest_event  <= 16'd0;
            fit_origin_event  <= 16'd0;
            fit_port_started  <= 2'b00;
            refusal_toggle    <= 1'b0;
        end else if (state_arrived) begin
            {refusal_toggle, fit_table_valid, fit_active_bank, fit_swap_draining, fit_swap_pending,
             fit_swap_event, fit_event_seen, fit_newest_event, fit_origin_event, fit_port_started} <= state_copy;
        end
    end

    // No reset, so the synchronizer is filled while acc is held
    sync_bit #(.WIDTH(56)) held_sync (
        .clock   (acc_clock),
        .reset_n (1'b1),
        .in      ({refusal_toggle, fit_table_valid, fit_active_bank, fit_swap_draining, fit_swap_pending,
                   fit_swap_event, fit_event_seen, fit_newest_event, fit_origin_event, fit_port_started}),
        .out     ({held_refusal, held_table, held_bank, held_draining, held_pending,
                   held_event, held_seen, held_newest, held_origin, held_started})
    );

    // ------------------------------------------------------------------------
    // Swap marker
    // ------------------------------------------------------------------------

    wire swap_seen;
    wire standby_seen;

    sync_bit #(.WIDTH(2)) loader_sync (
        .clock   (fit_clock),
        .reset_n (bank_reset_n),
        .in      ({swap_toggle, standby_bank}),
        .out     ({swap_seen, standby_seen})
    );

    // A marker is outstanding from the toggle until the scheduler's state
    // shows its bank or its refusal. The standby bank settles long before
    // the toggle moves, and the toggle is delayed two more cycles so the two
    // never split.
    reg [1:0] swap_delayed;
    reg       marker_level;
    wire      swap_open = swap_delayed[1] != (release_toggle ^ refusal_toggle);

    always @(posedge fit_clock or negedge bank_reset_n) begin
        if (!bank_reset_n) begin
            swap_delayed <= 2'b00;
            marker_level <= 1'b0;
        end else begin
            swap_delayed <= {swap_delayed[0], swap_seen};
            marker_level <= swap_open && !(fit_table_valid && fit_active_bank == standby_seen);
        end
    end

    wire marker_seen;
    wire marker_bank_seen;
    reg  marker_blocked;

    sync_bit #(.WIDTH(2)) marker_sync (
        .clock   (acc_clock),
        .reset_n (acc_reset_n),
        .in      ({marker_level, standby_seen}),
        .out     ({marker_seen, marker_bank_seen})
    );

    // A taken marker stays blocked until its level has fallen, which needs
    // the round trip through the fit-side copy.
    always @(posedge acc_clock or negedge acc_reset_n) begin
        if (!acc_reset_n)
            marker_blocked <= 1'b0;
        else if (swap_marker_valid && swap_marker_ready)
            marker_blocked <= 1'b1;
        else if (!marker_seen)
            marker_blocked <= 1'b0;
    end

    assign swap_marker_valid = marker_seen && !marker_blocked;
    assign swap_marker_bank  = marker_bank_seen;

    // ------------------------------------------------------------------------
    // Bank release
    // ------------------------------------------------------------------------

    // The old bank is owed a release from the copy that shows a swap, and it
    // is released once a copy shows no drain. The scheduler takes back this
    // same copy after an acc reset, so every swap releases exactly once. A
    // swap is recognised by the bank alone, because a table loss in the next
    // few cycles can clear the table flag before any copy has shown it set.
    wire copy_swapped = state_copy[53] != fit_active_bank || (state_copy[54] && !fit_table_valid);
    reg  release_owed;

    // The cache registers cache_release and drops the bank's lines and
    // slots one cycle after it, so the loader is told one cycle late too and
    // never sees the bank open while the cache still holds it.
    reg release_sent;

    always @(posedge fit_clock or negedge bank_reset_n) begin
        if (!bank_reset_n) begin
            release_owed        <= 1'b0;
            cache_release       <= 1'b0;
            cache_released_bank <= 1'b0;
            release_sent        <= 1'b0;
            release_toggle      <= 1'b0;
        end else begin
            cache_release <= 1'b0;
            release_sent  <= cache_release;
            if (state_arrived && copy_swapped) begin
                release_owed <= 1'b1;
            end else if (release_owed && !fit_swap_draining) begin
                release_owed        <= 1'b0;
                cache_release       <= 1'b1;
                cache_released_bank <= !fit_active_bank;
            end
            if (release_sent)
                release_toggle <= !release_toggle;
        end
    end

endmodule
