// ============================================================================
// constant_cache_skid.v  Register stage with a skid register
// ============================================================================

module constant_cache_skid #(
    parameter WIDTH = 8
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire             enable,
    input  wire             flush,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire in_take   = in_valid && in_ready;
    wire out_stays = out_valid && !out_ready;
    wire skid_next = out_stays ? skid_valid || in_take : skid_valid && in_take;

    // A flush takes and drops every transfer, and in_ready follows enable
    // one cycle late.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            in_ready   <= 1'b0;
            out_valid  <= 1'b0;
            out_data   <= {WIDTH{1'b0}};
            skid_valid <= 1'b0;
            skid_data  <= {WIDTH{1'b0}};
        end else if (flush) begin
            in_ready   <= enable;
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (!out_stays) begin
                out_valid <= skid_valid || in_take;
                out_data  <= skid_valid ? skid_data : in_data;
            end
            if (in_take)
                skid_data <= in_data;
            skid_valid <= skid_next;
            in_ready   <= enable && !skid_next;
        end
    end

endmodule
