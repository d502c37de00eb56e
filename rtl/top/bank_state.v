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

    input  wire        table_valid,
    input  wire        active_bank,
    input  wire        swap_pending,
    input  wire [15:0] swap_event,
    input  wire        swap_draining,
    input  wire        bank_release,
    input  wire        released_bank,
    output wire        swap_marker_valid,
    input  wire        swap_marker_ready,
    output wire        swap_marker_bank,
    output wire        held_table,
    output wire        held_bank,
    output wire        held_pending,
    output wire [15:0] held_event,
    output wire        held_draining,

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
    // the acknowledge. An acc reset flushes the handshake, and the first
    // copy after it is sent only once the flush has completed on both
    // sides, long after the scheduler has taken back the held state.
    wire        state_ready_unused;
    wire        state_arrived;
    wire [19:0] state_copy;

    toggle_handshake #(.WIDTH(20)) scheduler_copy (
        .source_clock        (acc_clock),
        .source_reset_n      (acc_reset_n),
        .source_valid        (1'b1),
        .source_ready        (state_ready_unused),
        .source_data         ({table_valid, active_bank, swap_draining, swap_pending, swap_event}),
        .destination_clock   (fit_clock),
        .destination_reset_n (bank_reset_n),
        .destination_valid   (state_arrived),
        .destination_data    (state_copy)
    );

    reg         fit_swap_draining;
    reg         fit_swap_pending;
    reg  [15:0] fit_swap_event;

    always @(posedge fit_clock or negedge bank_reset_n) begin
        if (!bank_reset_n) begin
            fit_table_valid   <= 1'b0;
            fit_active_bank   <= 1'b0;
            fit_swap_draining <= 1'b0;
            fit_swap_pending  <= 1'b0;
            fit_swap_event    <= 16'd0;
        end else if (state_arrived) begin
            {fit_table_valid, fit_active_bank, fit_swap_draining, fit_swap_pending, fit_swap_event}
                <= state_copy;
        end
    end

    // The scheduler loads the held state in the first cycle after its reset,
    // so this synchronizer has no reset and is filled while acc is held.
    sync_bit #(.WIDTH(20)) held_sync (
        .clock   (acc_clock),
        .reset_n (1'b1),
        .in      ({fit_table_valid, fit_active_bank, fit_swap_draining, fit_swap_pending, fit_swap_event}),
        .out     ({held_table, held_bank, held_draining, held_pending, held_event})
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
    // shows its bank. The standby bank settles long before the toggle moves,
    // and the toggle is delayed two more cycles so the two never split.
    reg [1:0] swap_delayed;
    reg       marker_level;
    wire      swap_open = swap_delayed[1] != release_toggle;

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

    reg  release_pending;
    reg  release_bank;
    wire release_ready;
    wire release_arrived;
    wire release_arrived_bank;

    always @(posedge acc_clock or negedge acc_reset_n) begin
        if (!acc_reset_n) begin
            release_pending <= 1'b0;
            release_bank    <= 1'b0;
        end else if (bank_release) begin
            release_pending <= 1'b1;
            release_bank    <= released_bank;
        end else if (release_ready) begin
            release_pending <= 1'b0;
        end
    end

    toggle_handshake #(.WIDTH(1)) release_crossing (
        .source_clock        (acc_clock),
        .source_reset_n      (acc_reset_n),
        .source_valid        (release_pending),
        .source_ready        (release_ready),
        .source_data         (release_bank),
        .destination_clock   (fit_clock),
        .destination_reset_n (bank_reset_n),
        .destination_valid   (release_arrived),
        .destination_data    (release_arrived_bank)
    );

    // The cache drops the bank's lines and slots on the edge that ends
    // cache_release, and the loader is told on the same edge.
    always @(posedge fit_clock or negedge bank_reset_n) begin
        if (!bank_reset_n) begin
            cache_release       <= 1'b0;
            cache_released_bank <= 1'b0;
            release_toggle      <= 1'b0;
        end else begin
            cache_release <= release_arrived;
            if (release_arrived)
                cache_released_bank <= release_arrived_bank;
            if (cache_release)
                release_toggle <= !release_toggle;
        end
    end

endmodule
