// ============================================================================
// link_block_builder.v  Staged records to seed block rows
// ============================================================================

module link_block_builder (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        entry_valid,
    output wire        entry_ready,
    input  wire [33:0] entry_data,

    output wire        row_valid,
    input  wire        row_ready,
    output reg  [71:0] row_data,
    input  wire        row_flush
);

    localparam [1:0] ENTRY_PAYLOAD = 2'd0,
                     ENTRY_LOW     = 2'd1,
                     ENTRY_HIGH    = 2'd2;

    // ------------------------------------------------------------------------
    // Assembly of one record
    // ------------------------------------------------------------------------
    reg  [479:0] payload;
    reg  [3:0]   payload_index;
    reg  [31:0]  descriptor_low;

    wire [1:0]   entry_kind = entry_data[33:32];

    // A record with no payload word is an end-of-event slot, because every
    // seed has at least five payload words
    reg          payload_seen;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            payload_index  <= 4'd0;
            payload_seen   <= 1'b0;
            descriptor_low <= 32'd0;
        end else if (entry_valid && entry_ready) begin
            case (entry_kind)
                ENTRY_PAYLOAD: begin
                    payload_index <= payload_index + 1'b1;
                    payload_seen  <= 1'b1;
                end
                ENTRY_LOW:     descriptor_low <= entry_data[31:0];
                default: begin
                    payload_index <= 4'd0;
                    payload_seen  <= 1'b0;
                end
            endcase
        end
    end

    // Payload words are written a cycle after they are taken, so that the
    // staging RAM's output and the kind decode stay off the enables of the
    // 480 payload flip-flops. Both descriptor words follow the last payload
    // word, so the payload is complete by the time a record closes.
    reg          payload_write;
    reg  [3:0]   payload_write_index;
    reg  [31:0]  payload_write_data;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            payload_write <= 1'b0;
        else
            payload_write <= entry_valid && entry_kind == ENTRY_PAYLOAD;

    always @(posedge clock) begin
        payload_write_index <= payload_index;
        payload_write_data  <= entry_data[31:0];
    end

    genvar w;
    generate
        for (w = 0; w < 15; w = w + 1) begin : payload_words
            always @(posedge clock)
                if (payload_write && payload_write_index == w)
                    payload[32*w +: 32] <= payload_write_data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Rows of the assembled record
    // ------------------------------------------------------------------------
    // The candidate mask is taken from the registered write of payload word
    // 4, together with that word. Both descriptor words follow it, so the
    // mask is settled by the closing entry even for a seed of five words.
    reg  [15:0] valid_mask;
    reg  [71:0] candidate_rows [0:3];
    reg  [31:0] tags;
    integer     i;
    integer     slot;

    always @(posedge clock)
        if (payload_write && payload_write_index == 4'd4)
            for (slot = 0; slot < 16; slot = slot + 1)
                valid_mask[slot] <= (slot < payload_write_data[20:16]);

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            tags[2*i +: 2] = valid_mask[i] ? payload[149 + 20*i + 18 +: 2] : 2'd0;
            candidate_rows[i / 4][18*(i % 4) +: 18] =
                valid_mask[i] ? payload[149 + 20*i +: 18] : 18'd0;
        end
    end

    wire [503:0] seed_rows = {{24'd0, valid_mask, tags},
                              candidate_rows[3], candidate_rows[2],
                              candidate_rows[1], candidate_rows[0],
                              payload[143:0]};

    // ------------------------------------------------------------------------
    // Output block, eight rows built when the record closes
    // ------------------------------------------------------------------------
    // A port buffer flush loses the rows already written for the open event.
    // The block being written is sent again from its first row, and the next
    // end-of-event slot is marked incomplete.
    reg  [503:0] block_rows;
    reg          block_end_slot;
    reg  [63:0]  block_descriptor;
    reg          block_full;
    reg  [7:0]   row_select;
    reg          lost;
    reg          output_valid;

    wire close      = entry_valid && entry_ready && entry_kind == ENTRY_HIGH;
    wire end_slot   = (entry_data[22:21] == 2'd1);
    wire emit       = block_full && !row_flush && (!output_valid || row_ready);
    wire block_next = close || (block_full && !(emit && row_select[7]));

    // A closing entry waits until the output block is empty, which keeps the
    // port buffer's ready off the load of the row bits.
    assign entry_ready = (entry_kind != ENTRY_HIGH) || (!block_full && !row_flush);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            block_full       <= 1'b0;
            block_end_slot   <= 1'b0;
            lost             <= 1'b0;
            output_valid     <= 1'b0;
            block_descriptor <= 64'd0;
        end else begin
            if (row_flush) begin
                lost         <= 1'b1;
                output_valid <= 1'b0;
                if (block_end_slot)
                    block_descriptor[55] <= 1'b1;
            end else begin
                if (emit) begin
                    output_valid <= 1'b1;
                end else if (row_ready) begin
                    output_valid <= 1'b0;
                end
            end

            block_full <= block_next;

            if (close) begin
                block_end_slot   <= end_slot;
                block_descriptor <= {entry_data[31:0], descriptor_low};
                if (end_slot) begin
                    block_descriptor[55] <= entry_data[23] | lost;
                    lost                 <= 1'b0;
                end
            end
        end
    end

    // The rows follow the staged record while the block is empty, so their
    // last load is that of the closing entry and no row waits on close. Each
    // row takes its enable from its own kept copy of the empty flag.
    reg [6:0] rows_open;

    genvar r;
    generate
        for (r = 0; r < 7; r = r + 1) begin : row_load
            (* keep *)
            always @(posedge clock or negedge reset_n)
                if (!reset_n)
                    rows_open[r] <= 1'b1;
                else
                    rows_open[r] <= !block_next;

            always @(posedge clock)
                if (rows_open[r])
                    block_rows[72*r +: 72] <= seed_rows[72*r +: 72];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Row selection into the output register
    // ------------------------------------------------------------------------
    // The row to send is a one-hot register that steps with each row, so the
    // output register sees an AND-OR of registers. An end-of-event block
    // sends zero rows before its descriptor. Its row picks are cleared a
    // cycle ahead from the payload flag, which keeps both the clear and the
    // closing entry from the staging RAM off the output register.
    reg  [6:0]  row_pick;
    reg         block_blank;
    reg  [71:0] row_next;
    integer     row;

    wire [7:0] row_select_next = row_flush ? 8'd1
                               : emit      ? {row_select[6:0], row_select[7]}
                               : row_select;
    wire       blank_next      = block_full ? block_blank : !payload_seen;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            row_select  <= 8'd1;
            row_pick    <= 7'd1;
            block_blank <= 1'b0;
        end else begin
            row_select  <= row_select_next;
            row_pick    <= blank_next ? 7'd0 : row_select_next[6:0];
            block_blank <= blank_next;
        end

    always @* begin
        row_next = row_select[7] ? {8'd0, block_descriptor} : 72'd0;
        for (row = 0; row < 7; row = row + 1)
            if (row_pick[row])
                row_next = row_next | block_rows[72*row +: 72];
    end

`ifndef SYNTHESIS
    // Row select one-hot, row picks and blank flag against the end slot
    always @(posedge clock)
        if (emit && (row_select == 8'd0 || (row_select & (row_select - 8'd1)) != 8'd0
                     || row_pick !== (block_blank ? 7'd0 : row_select[6:0])
                     || block_blank !== block_end_slot))
            $fatal(1, "%m: row select %b, picks %b, blank %b against end slot %b at %0t",
                   row_select, row_pick, block_blank, block_end_slot, $time);
`endif

    always @(posedge clock)
        if (emit)
            row_data <= row_next;

    assign row_valid = output_valid;

endmodule
