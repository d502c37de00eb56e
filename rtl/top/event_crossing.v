// ============================================================================
// event_crossing.v  Event pulses counted across clock domains
// ============================================================================

module event_crossing #(
    parameter WIDTH = 4
) (
    input  wire source_clock,
    input  wire source_reset_n,
    input  wire source_event,

    input  wire destination_clock,
    input  wire destination_reset_n,
    output reg  destination_event
);

    // ------------------------------------------------------------------------
    // Source count, Gray coded
    // ------------------------------------------------------------------------

    reg [WIDTH-1:0] source_count;
    reg [WIDTH-1:0] source_gray;
    reg             source_running;

    wire [WIDTH-1:0] count_next = source_count + 1'b1;

    always @(posedge source_clock or negedge source_reset_n) begin
        if (!source_reset_n) begin
            source_count   <= {WIDTH{1'b0}};
            source_gray    <= {WIDTH{1'b0}};
            source_running <= 1'b0;
        end else begin
            source_running <= 1'b1;
            if (source_event) begin
                source_count <= count_next;
                source_gray  <= count_next ^ (count_next >> 1);
            end
        end
    end

`ifndef SYNTHESIS
    // The count moves by at most one code a cycle
    reg  [WIDTH-1:0] source_gray_before;
    wire [WIDTH-1:0] source_gray_step = source_gray ^ source_gray_before;

    always @(posedge source_clock or negedge source_reset_n) begin
        if (!source_reset_n) begin
            source_gray_before <= {WIDTH{1'b0}};
        end else begin
            source_gray_before <= source_gray;
            if ((source_gray_step & (source_gray_step - 1'b1)) != {WIDTH{1'b0}})
                $fatal(1, "%m: source_gray stepped by more than one code");
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Destination pulses
    // ------------------------------------------------------------------------

    wire [WIDTH-1:0] gray_seen;
    wire             running_seen;

    sync_bit #(.WIDTH(WIDTH + 1)) count_sync (
        .clock   (destination_clock),
        .reset_n (destination_reset_n),
        .in      ({source_running, source_gray}),
        .out     ({running_seen, gray_seen})
    );

    wire [WIDTH-1:0] remote_now;

    genvar b;
    generate
        for (b = 0; b < WIDTH; b = b + 1) begin : gray
            assign remote_now[b] = ^gray_seen[WIDTH-1:b];
        end
    endgenerate

    // The count is used two cycles late and only after the source has been
    // seen running for four cycles. A source reset clears its count and its
    // running flag together, and the synchronizers may split the two by a
    // cycle, so the delay keeps the cleared count from reading as events.
    reg [WIDTH-1:0] remote_delayed [0:1];
    reg [2:0]       running_age;
    reg [WIDTH-1:0] taken;
    wire            settled = running_age == 3'd4;

    always @(posedge destination_clock or negedge destination_reset_n) begin
        if (!destination_reset_n) begin
            remote_delayed[0] <= {WIDTH{1'b0}};
            remote_delayed[1] <= {WIDTH{1'b0}};
            running_age       <= 3'd0;
            taken             <= {WIDTH{1'b0}};
            destination_event <= 1'b0;
        end else begin
            remote_delayed[0] <= remote_now;
            remote_delayed[1] <= remote_delayed[0];
            if (!running_seen)
                running_age <= 3'd0;
            else if (!settled)
                running_age <= running_age + 3'd1;

            destination_event <= 1'b0;
            if (!settled || !running_seen) begin
                taken <= remote_delayed[1];
            end else if (taken != remote_delayed[1]) begin
                taken             <= taken + 1'b1;
                destination_event <= 1'b1;
            end
        end
    end

endmodule
