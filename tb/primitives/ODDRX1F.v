// ============================================================================
// ODDRX1F.v  Behavioral model of the 2:1 output register
// ============================================================================

`timescale 1ps/1fs

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg high_half = 1'b0;
    reg low_half  = 1'b0;

    // Both bits are taken on the rising edge, D0 leaves while SCLK is high
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            high_half <= 1'b0;
            low_half  <= 1'b0;
        end else begin
            high_half <= D0;
            low_half  <= D1;
        end
    end

    assign Q = SCLK ? high_half : low_half;

endmodule
