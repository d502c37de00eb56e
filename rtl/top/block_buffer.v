// ============================================================================
// block_buffer.v  Whole seed blocks from a port buffer
// ============================================================================

module block_buffer #(
    parameter LEVEL_WIDTH = 11,
    parameter HOLD_CYCLES = 8
) (
    input  wire                   clock,
    input  wire                   reset_n,
    input  wire                   port_clock,
    input  wire                   port_reset_n,

    input  wire                   row_valid,
    output reg                    row_ready,
    input  wire [71:0]            row_data,
    input  wire [LEVEL_WIDTH-1:0] row_level,

    output reg                    block_valid,
    input  wire                   block_ready,
    output reg  [71:0]            block_data,
    output reg                    block_last,
    output reg  [LEVEL_WIDTH-1:0] block_level
);

    // The port buffer carries eight-row blocks without a last flag, and a
    // port-domain reset flushes it wherever its writer stood. Rows are
    // therefore gathered here into whole blocks, and only whole blocks are
    // offered, so the scheduler never takes part of a block.

    // ------------------------------------------------------------------------
    // Port reset window
    // ------------------------------------------------------------------------

    // The port side stays unsettled for HOLD_CYCLES after its reset, so the
    // window seen here outlasts the flush of the port buffer's read side.
    reg [3:0] settle_count;
    reg       port_settled;
    wire      port_settled_seen;

    always @(posedge port_clock or negedge port_reset_n) begin
        if (!port_reset_n) begin
            settle_count <= 4'd0;
            port_settled <= 1'b0;
        end else begin
            if (settle_count != HOLD_CYCLES[3:0])
                settle_count <= settle_count + 4'd1;
            port_settled <= settle_count == HOLD_CYCLES[3:0];
        end
    end

    sync_bit settled_sync (
        .clock   (clock),
        .reset_n (reset_n),
        .in      (port_settled),
        .out     (port_settled_seen)
    );

    // A third register lets the ready below be a flip-flop that follows
    // the same window as the discard.
    reg port_settled_held;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            port_settled_held <= 1'b0;
        else
            port_settled_held <= port_settled_seen;

    // ------------------------------------------------------------------------
    // Two halves of eight rows
    // ------------------------------------------------------------------------

    reg [71:0] rows [0:15];
    reg [1:0]  half_full;
    reg        write_half;
    reg [2:0]  write_row;
    reg        read_half;
    reg [2:0]  read_row;

    // rows that arrive while the port is unsettled are dropped
    wire discard = !port_settled_held;

    wire write = row_valid && row_ready && !discard;
    wire fetch = half_full[read_half] && (!block_valid || block_ready);

    wire       write_wrap      = write && write_row == 3'd7;
    wire       read_wrap       = fetch && read_row == 3'd7;
    wire [1:0] half_full_next  = (half_full | {write_wrap && write_half, write_wrap && !write_half})
                                 & ~{read_wrap && read_half, read_wrap && !read_half};
    wire       write_half_next = write_half ^ write_wrap;

    always @(posedge clock)
        if (write)
            rows[{write_half, write_row}] <= row_data;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            row_ready  <= 1'b1;
            half_full  <= 2'b00;
            write_half <= 1'b0;
            write_row  <= 3'd0;
            read_half  <= 1'b0;
            read_row   <= 3'd0;
        end else begin
            row_ready  <= !port_settled_seen || !half_full_next[write_half_next];
            half_full  <= half_full_next;
            write_half <= write_half_next;

            if (discard)
                write_row <= 3'd0;
            else if (write)
                write_row <= write_row + 3'd1;

            if (fetch) begin
                read_row <= read_row + 3'd1;
                if (read_wrap)
                    read_half <= !read_half;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            block_valid <= 1'b0;
        else if (fetch)
            block_valid <= 1'b1;
        else if (block_ready)
            block_valid <= 1'b0;
    end

    always @(posedge clock)
        if (fetch) begin
            block_data <= rows[{read_half, read_row}];
            block_last <= read_row == 3'd7;
        end

    // ------------------------------------------------------------------------
    // Level
    // ------------------------------------------------------------------------

    // Rows held here count with the port buffer's, for the scheduler's slot
    // start and backlog.
    wire [4:0] held_rows = {1'b0, half_full[0], 3'd0} + {1'b0, half_full[1], 3'd0}
                           - {2'b00, read_row} + {2'b00, write_row} + {4'd0, block_valid};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            block_level <= {LEVEL_WIDTH{1'b0}};
        else
            block_level <= row_level + {{(LEVEL_WIDTH-5){1'b0}}, held_rows};
    end

endmodule
