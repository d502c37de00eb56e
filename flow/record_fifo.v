// ============================================================================
// record_fifo.v  Record FIFO at its top-level size
// ============================================================================

module record_fifo (
    input  wire        write_clock,
    input  wire        write_reset_n,
    input  wire        write_valid,
    output wire        write_ready,
    input  wire [15:0] write_data,
    output wire [10:0] write_level,

    input  wire        read_clock,
    input  wire        read_reset_n,
    output wire        read_valid,
    input  wire        read_ready,
    output wire [15:0] read_data,
    output wire [10:0] read_level
);

    dual_clock_fifo #(
        .WIDTH           (16),
        .DEPTH_LOG2      (10),
        .OUTPUT_REGISTER (1)
    ) fifo (
        .write_clock   (write_clock),
        .write_reset_n (write_reset_n),
        .write_valid   (write_valid),
        .write_ready   (write_ready),
        .write_data    (write_data),
        .write_level   (write_level),
        .read_clock    (read_clock),
        .read_reset_n  (read_reset_n),
        .read_valid    (read_valid),
        .read_ready    (read_ready),
        .read_data     (read_data),
        .read_level    (read_level)
    );

endmodule
