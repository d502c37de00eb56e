// ============================================================================
// port_input.v  Link receiver with its port buffer and busy output
// ============================================================================

module port_input #(
    parameter PORT           = 0,
    parameter DEPTH_LOG2     = 10,
    parameter HOLDOFF_CYCLES = 512,
    parameter WINDOW_CYCLES  = 32,
    parameter LOST_CYCLES    = 256,
    parameter RESUME_HOLD    = 32
) (
    input  wire                  rx_clock,
    input  wire [7:0]            rx_data,
    output wire                  rx_busy,

    input  wire                  port_reset_request_n,
    output wire                  port_clock,
    output wire                  port_reset_n,

    input  wire                  acc_clock,
    input  wire                  acc_reset_n,
    input  wire                  busy,
    output wire                  block_valid,
    input  wire                  block_ready,
    output wire [71:0]           block_data,
    output wire [DEPTH_LOG2:0]   block_level,
    output wire                  locked_acc,

    input  wire                  fit_clock,
    input  wire                  framer_reset_n,
    input  wire                  closed_seen,
    input  wire [15:0]           closed_event,

    output wire                  locked,
    output wire                  crc_error,
    output wire                  sequence_error,
    output wire                  framing_error,
    output wire                  overflow,
    output wire                  seed_received,
    output wire [15:0]           crc_errors,
    output wire [15:0]           sequence_errors,
    output wire [15:0]           framing_errors,
    output wire [15:0]           overflows,
    output wire [31:0]           seeds_received,
    output wire [15:0]           training_attempts
);

    // ------------------------------------------------------------------------
    // Lost clock
    // ------------------------------------------------------------------------
    // A stopped port clock holds the port domain in reset. The reset is
    // asserted at once without the clock and released two port cycles
    // after the monitor has seen the clock run again, so the port retrains.
    wire clock_lost;

    clock_monitor #(
        .LOST_CYCLES (LOST_CYCLES)
    ) monitor (
        .port_clock           (port_clock),
        .port_reset_request_n (port_reset_request_n),
        .fit_clock            (fit_clock),
        .fit_reset_n          (framer_reset_n),
        .lost                 (clock_lost)
    );

    wire port_reset_held_n = port_reset_request_n && !clock_lost;

    reset_sync #(
        .GLOBAL (1)
    ) port_reset (
        .clock       (port_clock),
        .reset_in_n  (port_reset_held_n),
        .reset_out_n (port_reset_n)
    );

    // ------------------------------------------------------------------------
    // Framer's decided event of this port
    // ------------------------------------------------------------------------
    // The word is sent again as soon as the previous one has arrived, so
    // the receiver's copy trails the framer by one round trip.
    wire        closed_arrived;
    wire [16:0] closed_word;
    wire        closed_ready_unused;
    reg         framer_closed_valid;
    reg  [15:0] framer_closed;

    toggle_handshake #(.WIDTH(17)) closed_crossing (
        .source_clock        (fit_clock),
        .source_reset_n      (framer_reset_n),
        .source_valid        (1'b1),
        .source_ready        (closed_ready_unused),
        .source_data         ({closed_seen, closed_event}),
        .destination_clock   (port_clock),
        .destination_reset_n (port_reset_n),
        .destination_valid   (closed_arrived),
        .destination_data    (closed_word)
    );

    always @(posedge port_clock or negedge port_reset_n) begin
        if (!port_reset_n) begin
            framer_closed_valid <= 1'b0;
            framer_closed       <= 16'd0;
        end else if (closed_arrived) begin
            framer_closed_valid <= closed_word[16];
            framer_closed       <= closed_word[15:0];
        end
    end

    // The framer may still close this port's events along with the other
    // port for a few cycles after lock, until the lock has reached it
    // through acc. Resuming therefore waits RESUME_HOLD cycles after lock
    // and then for two more words, the second of which left the framer
    // after the hold.
    localparam HOLD_WIDTH = $clog2(RESUME_HOLD + 1);

    reg [HOLD_WIDTH-1:0] lock_age;
    reg [1:0]            words_after_hold;
    wire                 framer_current = words_after_hold == 2'd2;

    always @(posedge port_clock or negedge port_reset_n) begin
        if (!port_reset_n) begin
            lock_age         <= {HOLD_WIDTH{1'b0}};
            words_after_hold <= 2'd0;
        end else if (!locked) begin
            lock_age         <= {HOLD_WIDTH{1'b0}};
            words_after_hold <= 2'd0;
        end else if (lock_age != RESUME_HOLD[HOLD_WIDTH-1:0]) begin
            lock_age         <= lock_age + 1'b1;
        end else if (closed_arrived && !framer_current) begin
            words_after_hold <= words_after_hold + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Receiver
    // ------------------------------------------------------------------------
    wire              row_valid, row_ready;
    wire [71:0]       row_data;
    wire [DEPTH_LOG2:0] row_level;
    reg               row_side_seen_ready;
    reg               row_flush;

    link_receiver #(
        .PORT           (PORT),
        .HOLDOFF_CYCLES (HOLDOFF_CYCLES),
        .WINDOW_CYCLES  (WINDOW_CYCLES)
    ) receiver (
        .rx_data             (rx_data),
        .rx_clock            (rx_clock),
        .port_clock          (port_clock),
        .port_reset_n        (port_reset_n),
        .row_valid           (row_valid),
        .row_ready           (row_ready),
        .row_data            (row_data),
        .row_flush           (row_flush),
        .framer_current      (framer_current),
        .framer_closed_valid (framer_closed_valid),
        .framer_closed       (framer_closed),
        .locked              (locked),
        .crc_error           (crc_error),
        .sequence_error      (sequence_error),
        .framing_error       (framing_error),
        .overflow            (overflow),
        .seed_received       (seed_received),
        .crc_errors          (crc_errors),
        .sequence_errors     (sequence_errors),
        .framing_errors      (framing_errors),
        .overflows           (overflows),
        .seeds_received      (seeds_received),
        .training_attempts   (training_attempts)
    );

    // A write side that is not ready while the buffer is empty is in a flush,
    // which the read side's reset started. No row moves during the flush, so
    // seeing it a cycle late is harmless.
    always @(posedge port_clock or negedge port_reset_n) begin
        if (!port_reset_n) begin
            row_side_seen_ready <= 1'b0;
            row_flush           <= 1'b0;
        end else begin
            row_flush <= row_side_seen_ready && !row_ready && row_level == 0;
            if (row_ready)
                row_side_seen_ready <= 1'b1;
            else if (row_level == 0)
                row_side_seen_ready <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Port buffer
    // ------------------------------------------------------------------------
    wire                buffer_valid;
    wire                buffer_ready;
    wire [71:0]         buffer_data;
    wire [DEPTH_LOG2:0] buffer_level;

    dual_clock_fifo #(
        .WIDTH      (72),
        .DEPTH_LOG2 (DEPTH_LOG2)
    ) port_buffer (
        .write_clock   (port_clock),
        .write_reset_n (port_reset_n),
        .write_valid   (row_valid),
        .write_ready   (row_ready),
        .write_data    (row_data),
        .write_level   (row_level),
        .read_clock    (acc_clock),
        .read_reset_n  (acc_reset_n),
        .read_valid    (buffer_valid),
        .read_ready    (buffer_ready),
        .read_data     (buffer_data),
        .read_level    (buffer_level)
    );

    // ------------------------------------------------------------------------
    // Output register and skid
    // ------------------------------------------------------------------------
    // The rows leave from a register, with a skid register that keeps the
    // buffer's ready off block_ready. The level counts both, and a row that
    // leaves is taken off at once, so the level never runs ahead of the rows
    // that the block buffer holds.
    reg                 output_valid;
    reg  [71:0]         output_data;
    reg                 skid_valid;
    reg  [71:0]         skid_data;
    reg  [DEPTH_LOG2:0] output_level;

    wire take  = buffer_valid && buffer_ready;
    wire leave = output_valid && block_ready;
    wire [DEPTH_LOG2:0] staged = {{DEPTH_LOG2{1'b0}}, output_valid} + {{DEPTH_LOG2{1'b0}}, skid_valid};
    wire [DEPTH_LOG2:0] left   = {{DEPTH_LOG2{1'b0}}, leave};

    assign buffer_ready = !skid_valid;

    always @(posedge acc_clock or negedge acc_reset_n) begin
        if (!acc_reset_n) begin
            output_valid <= 1'b0;
            skid_valid   <= 1'b0;
            output_level <= {(DEPTH_LOG2 + 1){1'b0}};
        end else begin
            if (!output_valid || block_ready) begin
                output_valid <= skid_valid || take;
                skid_valid   <= 1'b0;
            end else if (take) begin
                skid_valid   <= 1'b1;
            end
            output_level <= buffer_level + staged - left;
        end
    end

    always @(posedge acc_clock) begin
        if (!output_valid || block_ready)
            output_data <= skid_valid ? skid_data : buffer_data;
        if (take)
            skid_data <= buffer_data;
    end

    assign block_valid = output_valid;
    assign block_data  = output_data;
    assign block_level = output_level;

    // ------------------------------------------------------------------------
    // Busy and lock in the acc domain
    // ------------------------------------------------------------------------
    // Busy is retimed in acc, which keeps running when the port clock stops,
    // and is high while acc is in reset. The pin is driven from a flop after
    // the synchronizer, preset by the reset, rather than through an inverter.
    wire not_busy;
    reg  busy_out;

    sync_bit busy_sync (
        .clock   (acc_clock),
        .reset_n (acc_reset_n),
        .in      (!busy),
        .out     (not_busy)
    );

    always @(posedge acc_clock or negedge acc_reset_n) begin
        if (!acc_reset_n)
            busy_out <= 1'b1;
        else
            busy_out <= !not_busy;
    end

    assign rx_busy = busy_out;

    // The lock flag is copied into a flop of its own that drives only the
    // acc synchronizer, so the placer can put the copy beside it. The
    // receiver's flag also feeds the fit domain and the port logic, and its
    // route into acc took 4.69 ns against the 4.17 ns bound.
    (* keep *) reg locked_crossing;

    always @(posedge port_clock or negedge port_reset_n) begin
        if (!port_reset_n)
            locked_crossing <= 1'b0;
        else
            locked_crossing <= locked;
    end

    sync_bit lock_sync (
        .clock   (acc_clock),
        .reset_n (acc_reset_n),
        .in      (locked_crossing),
        .out     (locked_acc)
    );

endmodule
