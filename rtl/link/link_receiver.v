// ============================================================================
// link_receiver.v  Input link port: clocking, lanes, framing, seed blocks
// ============================================================================

module link_receiver #(
    parameter PORT           = 0,
    parameter STAGING_LOG2   = 9,
    parameter HOLDOFF_CYCLES = 512,
    parameter WINDOW_CYCLES  = 32
) (
    input  wire [7:0]  rx_data,
    input  wire        rx_clock,

    output wire        port_clock,
    input  wire        port_reset_n,

    output wire        row_valid,
    input  wire        row_ready,
    output wire [71:0] row_data,
    input  wire        row_flush,

    input  wire        framer_current,
    input  wire        framer_closed_valid,
    input  wire [15:0] framer_closed,

    output wire        locked,
    output wire        crc_error,
    output wire        sequence_error,
    output wire        framing_error,
    output wire        overflow,
    output wire        seed_received,
    output reg  [15:0] crc_errors,
    output reg  [15:0] sequence_errors,
    output reg  [15:0] framing_errors,
    output reg  [15:0] overflows,
    output reg  [31:0] seeds_received,
    output wire [15:0] training_attempts
);

    // ------------------------------------------------------------------------
    // Clocks: 240 MHz edge clock, 120 MHz port clock
    // ------------------------------------------------------------------------
    wire edge_clock;

    ECLKSYNCB edge_sync (
        .ECLKI (rx_clock),
        .STOP  (1'b0),
        .ECLKO (edge_clock)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (edge_clock),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (port_clock)
    );

    // ------------------------------------------------------------------------
    // Lanes and training
    // ------------------------------------------------------------------------
    wire        delay_load, delay_step, center_start, center_step;
    wire        window_clear, window_close, sweep;
    wire [1:0]  phase;
    wire [15:0] word_delays;
    wire [7:0]  slip_any, centered, slip_found;
    wire [55:0] target_choices;
    wire [31:0] positions;
    wire [15:0] marker_phases;
    wire [31:0] nibbles;
    wire [31:0] word;
    wire        retrain;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            link_lane input_lane (
                .clock         (port_clock),
                .edge_clock    (edge_clock),
                .reset_n       (port_reset_n),
                .pin           (rx_data[lane]),
                .delay_load    (delay_load),
                .delay_step    (delay_step),
                .center_start  (center_start),
                .center_step   (center_step),
                .window_clear  (window_clear),
                .window_close  (window_close),
                .sweep         (sweep),
                .phase         (phase),
                .word_delay    (word_delays[2*lane +: 2]),
                .target_choice (target_choices[7*lane +: 7]),
                .slip_any      (slip_any[lane]),
                .centered      (centered[lane]),
                .slip_found    (slip_found[lane]),
                .position      (positions[4*lane +: 4]),
                .marker_phase  (marker_phases[2*lane +: 2]),
                .nibble        (nibbles[4*lane +: 4])
            );
        end
    endgenerate

    link_training #(
        .LANES          (8),
        .HOLDOFF_CYCLES (HOLDOFF_CYCLES),
        .WINDOW_CYCLES  (WINDOW_CYCLES)
    ) training (
        .clock          (port_clock),
        .reset_n        (port_reset_n),
        .retrain        (retrain),
        .delay_load     (delay_load),
        .delay_step     (delay_step),
        .center_start   (center_start),
        .center_step    (center_step),
        .window_clear   (window_clear),
        .window_close   (window_close),
        .sweep          (sweep),
        .phase          (phase),
        .word_delays    (word_delays),
        .target_choices (target_choices),
        .slip_any       (slip_any),
        .centered       (centered),
        .slip_found     (slip_found),
        .positions      (positions),
        .marker_phases  (marker_phases),
        .nibbles        (nibbles),
        .word           (word),
        .locked         (locked),
        .attempts       (training_attempts)
    );

    // ------------------------------------------------------------------------
    // Record checks, staging and seed blocks
    // ------------------------------------------------------------------------
    wire                  entry_write, commit, rollback;
    wire [33:0]           entry_write_data;
    wire [STAGING_LOG2:0] staging_free;
    wire                  entry_valid, entry_ready;
    wire [33:0]           entry_data;

    link_record_check #(
        .PORT                (PORT),
        .STAGING_LOG2        (STAGING_LOG2)
    ) record_check (
        .clock               (port_clock),
        .reset_n             (port_reset_n),
        .locked              (locked),
        .word                (word),
        .retrain             (retrain),
        .framer_current      (framer_current),
        .framer_closed_valid (framer_closed_valid),
        .framer_closed       (framer_closed),
        .entry_valid         (entry_write),
        .entry_data          (entry_write_data),
        .commit              (commit),
        .rollback            (rollback),
        .staging_free        (staging_free),
        .crc_error           (crc_error),
        .sequence_error      (sequence_error),
        .framing_error       (framing_error),
        .overflow            (overflow),
        .seed_accepted       (seed_received)
    );

    link_staging #(
        .WIDTH      (34),
        .DEPTH_LOG2 (STAGING_LOG2)
    ) staging (
        .clock       (port_clock),
        .reset_n     (port_reset_n),
        .write_valid (entry_write),
        .write_data  (entry_write_data),
        .commit      (commit),
        .rollback    (rollback),
        .free        (staging_free),
        .read_valid  (entry_valid),
        .read_ready  (entry_ready),
        .read_data   (entry_data)
    );

    link_block_builder builder (
        .clock       (port_clock),
        .reset_n     (port_reset_n),
        .entry_valid (entry_valid),
        .entry_ready (entry_ready),
        .entry_data  (entry_data),
        .row_valid   (row_valid),
        .row_ready   (row_ready),
        .row_data    (row_data),
        .row_flush   (row_flush)
    );

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------
    always @(posedge port_clock or negedge port_reset_n) begin
        if (!port_reset_n) begin
            crc_errors      <= 16'd0;
            sequence_errors <= 16'd0;
            framing_errors  <= 16'd0;
            overflows       <= 16'd0;
            seeds_received  <= 32'd0;
        end else begin
            crc_errors      <= crc_errors      + crc_error;
            sequence_errors <= sequence_errors + sequence_error;
            framing_errors  <= framing_errors  + framing_error;
            overflows       <= overflows       + overflow;
            seeds_received  <= seeds_received  + seed_received;
        end
    end

endmodule
