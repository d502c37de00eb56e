// ============================================================================
// domain_status.v  Running and lock flags between clock domains
// ============================================================================

module domain_status (
    input  wire acc_clock,
    input  wire acc_reset_n,
    input  wire fit_clock,
    input  wire fit_reset_n,
    input  wire sdram_clock,
    input  wire sdram_reset_n,

    input  wire port_a_locked,
    input  wire port_b_locked,

    output wire acc_running_fit,
    output wire sdram_running_fit,
    output wire fit_running_acc,
    output wire port_a_locked_fit,
    output wire port_b_locked_fit
);

    // ------------------------------------------------------------------------
    // Running flags
    // ------------------------------------------------------------------------

    reg acc_running;
    reg fit_running;
    reg sdram_running;

    // kept apart from the identical flags of other units
    (* keep *)
    always @(posedge acc_clock or negedge acc_reset_n) begin
        if (!acc_reset_n)
            acc_running <= 1'b0;
        else
            acc_running <= 1'b1;
    end

    (* keep *)
    always @(posedge fit_clock or negedge fit_reset_n) begin
        if (!fit_reset_n)
            fit_running <= 1'b0;
        else
            fit_running <= 1'b1;
    end

    (* keep *)
    always @(posedge sdram_clock or negedge sdram_reset_n) begin
        if (!sdram_reset_n)
            sdram_running <= 1'b0;
        else
            sdram_running <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Into the fit domain
    // ------------------------------------------------------------------------

    sync_bit #(.WIDTH(4)) fit_sync (
        .clock   (fit_clock),
        .reset_n (fit_reset_n),
        .in      ({port_b_locked, port_a_locked, sdram_running, acc_running}),
        .out     ({port_b_locked_fit, port_a_locked_fit, sdram_running_fit, acc_running_fit})
    );

    // ------------------------------------------------------------------------
    // Into the acc domain
    // ------------------------------------------------------------------------

    sync_bit fit_running_sync (
        .clock   (acc_clock),
        .reset_n (acc_reset_n),
        .in      (fit_running),
        .out     (fit_running_acc)
    );

endmodule
