// ============================================================================
// clock_monitor.v  Port clock activity seen from the fit domain
// ============================================================================

module clock_monitor #(
    parameter LOST_CYCLES = 256
) (
    input  wire port_clock,
    input  wire port_reset_request_n,

    input  wire fit_clock,
    input  wire fit_reset_n,
    output reg  lost
);

    // ------------------------------------------------------------------------
    // Activity toggle
    // ------------------------------------------------------------------------

    // The toggle has its own reset, which the lost flag does not reach, so
    // it runs again as soon as the clock returns and ends the held reset.
    wire activity_reset_n;

    reset_sync activity_reset (
        .clock       (port_clock),
        .reset_in_n  (port_reset_request_n),
        .reset_out_n (activity_reset_n)
    );

    // Bit 2 changes every fourth port cycle, so each level lasts longer
    // than three fit cycles and is sampled cleanly.
    reg [2:0] activity;

    always @(posedge port_clock or negedge activity_reset_n) begin
        if (!activity_reset_n)
            activity <= 3'd0;
        else
            activity <= activity + 3'd1;
    end

    // ------------------------------------------------------------------------
    // Gap counter
    // ------------------------------------------------------------------------

    localparam WIDTH = $clog2(LOST_CYCLES + 1);

    wire             activity_seen;
    reg              activity_before;
    reg  [WIDTH-1:0] quiet_cycles;

    sync_bit activity_sync (
        .clock   (fit_clock),
        .reset_n (fit_reset_n),
        .in      (activity[2]),
        .out     (activity_seen)
    );

    always @(posedge fit_clock or negedge fit_reset_n) begin
        if (!fit_reset_n) begin
            activity_before <= 1'b0;
            quiet_cycles    <= {WIDTH{1'b0}};
            lost            <= 1'b0;
        end else begin
            activity_before <= activity_seen;
            if (activity_seen != activity_before) begin
                quiet_cycles <= {WIDTH{1'b0}};
                lost         <= 1'b0;
            end else if (quiet_cycles == LOST_CYCLES[WIDTH-1:0]) begin
                lost         <= 1'b1;
            end else begin
                quiet_cycles <= quiet_cycles + 1'b1;
            end
        end
    end

endmodule
