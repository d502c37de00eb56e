// ============================================================================
// accumulator_cluster.v  Four accumulator engines in strict rotation
// ============================================================================

module accumulator_cluster (
    input  wire        clock,
    input  wire        reset_n,

    input  wire [17:0] inv_r_ref,
    input  wire [71:0] inv_r,
    input  wire [71:0] step,
    input  wire [3:0]  angle_shift,
    input  wire        min_layers_three,

    input  wire        seed_valid,
    output wire        seed_ready,
    input  wire [71:0] seed_data,
    input  wire        seed_last,

    output reg         fit_valid,
    input  wire        fit_ready,
    output reg  [71:0] fit_data,
    output reg         fit_last
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    // Two entries, so no combinational path runs from the engines back to
    // the scheduler. seed_ready is the registered inverse of the next spare
    // state, and its reset value holds the port not ready through reset and
    // the first cycle after it.

    reg        seed_ready_register;
    reg        head_valid;
    reg [72:0] head;
    reg        spare_valid;
    reg [72:0] spare;
    wire       deal;

    assign seed_ready = seed_ready_register;

    wire push = seed_valid & seed_ready;
    wire pop  = head_valid & deal;

    wire spare_next = pop ? 1'b0 : (push & head_valid) | spare_valid;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head_valid          <= 1'b0;
            spare_valid         <= 1'b0;
            seed_ready_register <= 1'b0;
        end else begin
            spare_valid         <= spare_next;
            seed_ready_register <= ~spare_next;
            if (pop) begin
                if (!spare_valid)
                    head_valid <= push;
            end else if (push) begin
                head_valid <= 1'b1;
            end
        end
    end

    always @(posedge clock) begin
        if (pop) begin
            if (spare_valid)
                head <= spare;
            else
                head <= {seed_last, seed_data};
        end else if (push) begin
            if (head_valid)
                spare <= {seed_last, seed_data};
            else
                head <= {seed_last, seed_data};
        end
    end

    // ------------------------------------------------------------------------
    // Dealer
    // ------------------------------------------------------------------------

    reg  [1:0]  deal_engine;
    wire [3:0]  engine_seed_ready;
    wire [3:0]  engine_fit_valid;
    wire [3:0]  engine_fit_last;
    wire [71:0] engine_fit_data [0:3];
    reg  [1:0]  collect_engine;
    wire        collect;

    assign deal = engine_seed_ready[deal_engine];

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            deal_engine <= 2'd0;
        else if (pop && head[72])
            deal_engine <= deal_engine + 2'd1;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : engine
            accumulator_engine accumulator (
                .clock            (clock),
                .reset_n          (reset_n),
                .inv_r_ref        (inv_r_ref),
                .inv_r            (inv_r),
                .step             (step),
                .angle_shift      (angle_shift),
                .min_layers_three (min_layers_three),
                .seed_valid       (head_valid && deal_engine == e),
                .seed_ready       (engine_seed_ready[e]),
                .seed_data        (head[71:0]),
                .seed_last        (head[72]),
                .fit_valid        (engine_fit_valid[e]),
                .fit_ready        (collect && collect_engine == e),
                .fit_data         (engine_fit_data[e]),
                .fit_last         (engine_fit_last[e])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Collector
    // ------------------------------------------------------------------------

    assign collect = engine_fit_valid[collect_engine] & (~fit_valid | fit_ready);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            collect_engine <= 2'd0;
            fit_valid      <= 1'b0;
        end else begin
            if (collect) begin
                fit_valid <= 1'b1;
                if (engine_fit_last[collect_engine])
                    collect_engine <= collect_engine + 2'd1;
            end else if (fit_ready) begin
                fit_valid <= 1'b0;
            end
        end
    end

    always @(posedge clock)
        if (collect) begin
            fit_data <= engine_fit_data[collect_engine];
            fit_last <= engine_fit_last[collect_engine];
        end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Order check
    // ------------------------------------------------------------------------
    // Every descriptor dealt is queued and must come back as the next
    // collected descriptor, with only the set count changed.

    reg [71:0] dealt [0:63];
    reg [5:0]  dealt_write;
    reg [5:0]  dealt_read;
    integer    order_errors;

    initial order_errors = 0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            dealt_write <= 6'd0;
            dealt_read  <= 6'd0;
        end else begin
            if (pop && head[72]) begin
                dealt[dealt_write] <= head[71:0];
                dealt_write        <= dealt_write + 6'd1;
            end
            if (fit_valid && fit_ready && fit_last) begin
                if (dealt_read == dealt_write) begin
                    order_errors <= order_errors + 1;
                    $display("%m: fit slot collected with none dealt at %0t", $time);
                end else begin
                    if ({fit_data[71:68], fit_data[63:0]} !=
                        {dealt[dealt_read][71:68], dealt[dealt_read][63:0]}) begin
                        order_errors <= order_errors + 1;
                        $display("%m: descriptor %h collected, %h expected at %0t",
                                 fit_data, dealt[dealt_read], $time);
                    end
                    if (fit_data[67:64] > 4'd8 ||
                        (fit_data[54:53] != 2'd0 && fit_data[67:64] != 4'd0)) begin
                        order_errors <= order_errors + 1;
                        $display("%m: set count %0d in descriptor %h at %0t",
                                 fit_data[67:64], fit_data, $time);
                    end
                    dealt_read <= dealt_read + 6'd1;
                end
            end
        end
    end
`endif

endmodule
