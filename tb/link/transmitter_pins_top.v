// ============================================================================
// transmitter_pins_top.v  Output link on real pins for place and route
// ============================================================================

module transmitter_pins_top (
    input  wire       board_clock,
    input  wire       fit_clock,
    input  wire       reset_n,
    input  wire       write_valid,
    output reg        write_ready_out,
    output wire [3:0] tx_data,
    output wire       tx_clock
);

    wire        edge_clock, tx_word_clock, gearing_reset, clocks_locked;
    wire        tx_reset_n, fit_reset_n;
    wire        write_ready;
    wire [10:0] write_level, record_level;
    wire        record_valid, record_ready, record_error;
    wire [15:0] record_data;
    reg  [15:0] pattern;

    transmit_clocks transmit (
        .board_clock   (board_clock),
        .edge_clock    (edge_clock),
        .tx_clock      (tx_word_clock),
        .gearing_reset (gearing_reset),
        .locked        (clocks_locked)
    );

    reset_sync tx_reset (
        .clock       (tx_word_clock),
        .reset_in_n  (reset_n && clocks_locked),
        .reset_out_n (tx_reset_n)
    );

    reset_sync fit_reset (
        .clock       (fit_clock),
        .reset_in_n  (reset_n),
        .reset_out_n (fit_reset_n)
    );

    // Record words from a shift register, so that no logic is removed
    always @(posedge fit_clock or negedge fit_reset_n) begin
        if (!fit_reset_n)
            pattern <= 16'hB0C1;
        else if (write_valid && write_ready)
            pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
    end

    always @(posedge fit_clock)
        write_ready_out <= write_ready ^ ^write_level;

    dual_clock_fifo #(
        .WIDTH           (16),
        .DEPTH_LOG2      (10),
        .OUTPUT_REGISTER (1)
    ) record_fifo (
        .write_clock   (fit_clock),
        .write_reset_n (fit_reset_n),
        .write_valid   (write_valid),
        .write_ready   (write_ready),
        .write_data    (pattern),
        .write_level   (write_level),
        .read_clock    (tx_word_clock),
        .read_reset_n  (tx_reset_n),
        .read_valid    (record_valid),
        .read_ready    (record_ready),
        .read_data     (record_data),
        .read_level    (record_level)
    );

    link_transmitter #(
        .LEVEL_WIDTH (11)
    ) transmitter (
        .clock         (tx_word_clock),
        .edge_clock    (edge_clock),
        .gearing_reset (gearing_reset),
        .reset_n       (tx_reset_n),
        .record_valid  (record_valid),
        .record_ready  (record_ready),
        .record_data   (record_data),
        .record_level  (record_level),
        .tx_data       (tx_data),
        .tx_clock      (tx_clock),
        .record_error  (record_error)
    );

endmodule
