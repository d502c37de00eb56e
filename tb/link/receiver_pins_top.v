// ============================================================================
// receiver_pins_top.v  Port A input on real pins for place and route
// ============================================================================

module receiver_pins_top (
    input  wire [7:0] rx_a_data,
    input  wire       rx_a_clock,
    output wire       rx_a_busy,

    input  wire       acc_clock,
    input  wire       fit_clock,
    input  wire       reset_n,
    input  wire       busy,
    input  wire       block_ready,
    output reg        block_valid_out,
    output reg        block_parity,
    output reg        locked_out,
    output reg        status_out
);

    wire        port_clock, port_reset_n, acc_reset_n, fit_reset_n;
    wire        block_valid;
    wire [71:0] block_data;
    wire [10:0] block_level;
    wire        locked_acc, locked;
    wire        crc_error, sequence_error, framing_error, overflow, seed_received;
    wire [15:0] crc_errors, sequence_errors, framing_errors, overflows, training_attempts;
    wire [31:0] seeds_received;

    reset_sync acc_reset (
        .clock       (acc_clock),
        .reset_in_n  (reset_n),
        .reset_out_n (acc_reset_n)
    );

    reset_sync fit_reset (
        .clock       (fit_clock),
        .reset_in_n  (reset_n),
        .reset_out_n (fit_reset_n)
    );

    port_input #(
        .PORT       (0),
        .DEPTH_LOG2 (10)
    ) port_a (
        .rx_clock             (rx_a_clock),
        .rx_data              (rx_a_data),
        .rx_busy              (rx_a_busy),
        .port_reset_request_n (reset_n),
        .port_clock           (port_clock),
        .port_reset_n         (port_reset_n),
        .acc_clock            (acc_clock),
        .acc_reset_n          (acc_reset_n),
        .busy                 (busy),
        .block_valid          (block_valid),
        .block_ready          (block_ready),
        .block_data           (block_data),
        .block_level          (block_level),
        .locked_acc           (locked_acc),
        .fit_clock            (fit_clock),
        .framer_reset_n       (fit_reset_n),
        .closed_seen          (1'b0),
        .closed_event         (16'd0),
        .locked               (locked),
        .crc_error            (crc_error),
        .sequence_error       (sequence_error),
        .framing_error        (framing_error),
        .overflow             (overflow),
        .seed_received        (seed_received),
        .crc_errors           (crc_errors),
        .sequence_errors      (sequence_errors),
        .framing_errors       (framing_errors),
        .overflows            (overflows),
        .seeds_received       (seeds_received),
        .training_attempts    (training_attempts)
    );

    // Outputs folded onto a few pins so that no logic is removed
    always @(posedge acc_clock) begin
        block_valid_out <= block_valid;
        block_parity    <= ^{block_data, block_level};
        locked_out      <= locked_acc;
    end

    always @(posedge port_clock)
        status_out <= ^{locked, crc_error, sequence_error, framing_error, overflow, seed_received,
                        crc_errors, sequence_errors, framing_errors, overflows, training_attempts,
                        seeds_received};

endmodule
