// ============================================================================
// accumulator_vote.v  Candidate vote, accumulator banks and bin store
// ============================================================================

module accumulator_vote (
    input  wire        clock,
    input  wire        reset_n,

    input  wire [17:0] inv_r_ref,
    input  wire [71:0] inv_r,
    input  wire [71:0] step,
    input  wire [3:0]  angle_shift,

    output reg  [3:0]  phase,
    input  wire        frame_commit,
    input  wire [2:0]  frame_slot,
    input  wire        frame_bank,
    input  wire [1:0]  frame_buffer,
    input  wire        frame_empty,
    output reg         store_read_enable,
    output reg  [5:0]  store_read_address,
    input  wire [71:0] store_read_data,
    output reg         bank_voted,
    output reg         bank_voted_index,

    input  wire [1:0]  scan_enable,
    input  wire        scan_bank,
    input  wire [3:0]  scan_column,
    output wire [15:0] scan_four,
    output wire [15:0] scan_three,

    input  wire [2:0]  bin_select,
    input  wire [3:0]  bin_row,
    input  wire [3:0]  bin_column,
    output wire [15:0] bin_match,
    output wire [31:0] bin_layer
);

    // ------------------------------------------------------------------------
    // Frame schedule
    // ------------------------------------------------------------------------
    // Candidate 0 of every seed enters row 0 when phase is 0, so a seed is a
    // 16-cycle frame and the bin store lanes follow the phase alone. The
    // commit for the frame starting at the next phase 0 is sampled at phase 6.

    reg        up_active;
    reg [2:0]  up_slot;
    reg        up_bank;
    reg [1:0]  up_buffer;
    reg        up_empty;
    reg        current_active;
    reg [2:0]  current_slot;
    reg        current_bank;
    reg [1:0]  current_buffer;
    reg        previous_active;
    reg        previous_bank;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            phase           <= 4'd0;
            up_active       <= 1'b0;
            current_active  <= 1'b0;
            previous_active <= 1'b0;
            bank_voted      <= 1'b0;
        end else begin
            phase <= phase + 4'd1;
            if (phase == 4'd6)
                up_active <= frame_commit;
            if (phase == 4'd15) begin
                current_active  <= up_active;
                previous_active <= current_active;
            end
            bank_voted <= (phase == 4'd14) && previous_active;
        end
    end

    always @(posedge clock) begin
        if (phase == 4'd6) begin
            up_slot   <= frame_slot;
            up_bank   <= frame_bank;
            up_buffer <= frame_buffer;
            up_empty  <= frame_empty;
        end
        if (phase == 4'd15) begin
            current_slot   <= up_slot;
            current_bank   <= up_bank;
            current_buffer <= up_buffer;
            previous_bank  <= current_bank;
        end
        if (phase == 4'd14)
            bank_voted_index <= previous_bank;
    end

    // Seed store reads
    // Rows 1, 6 and 2 to 5 arrive on phases 8, 9, 10, 14, 2 and 6, through
    // the block RAM's read register and the output register store_word.
    // The first read is issued at phase 5, before the commit at phase 6,
    // whose slot is the same, and its word is dropped when no frame starts.
    reg [71:0] store_word;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            store_read_enable  <= 1'b0;
            store_read_address <= 6'd0;
        end else begin
            store_read_enable <= 1'b1;
            case (phase)
                4'd5:    store_read_address <= {frame_slot, 3'd1};
                4'd6:    store_read_address <= {frame_slot, 3'd6};
                4'd7:    store_read_address <= {up_slot, 3'd2};
                4'd11:   store_read_address <= {up_slot, 3'd3};
                4'd15:   store_read_address <= {up_slot, 3'd4};
                4'd3:    store_read_address <= {current_slot, 3'd5};
                default: store_read_enable  <= 1'b0;
            endcase
        end
    end

    always @(posedge clock)
        store_word <= store_read_data;

    // ------------------------------------------------------------------------
    // Reference angle
    // ------------------------------------------------------------------------

    // The reference is lowered by 8 bins, so every angle carries the +8 of
    // the column and the range test becomes a test for zero.
    reg signed [17:0] reference_coordinate;
    reg signed [35:0] reference_product;
    reg        [18:0] column_offset;
    reg signed [20:0] phi_ref;

    always @(posedge clock) begin
        if (phase == 4'd8)
            reference_coordinate <= store_word[53:36];
        reference_product <= reference_coordinate * $signed(inv_r_ref);
        column_offset     <= 19'd8 << angle_shift;
        if (phase == 4'd11)
            phi_ref <= {reference_product[35], reference_product[35:16]} - {2'b00, column_offset};
    end

    // ------------------------------------------------------------------------
    // Candidate feed
    // ------------------------------------------------------------------------

    reg [31:0] tag_hold;
    reg [15:0] valid_hold;
    reg [71:0] window;
    reg [31:0] tag_shift;
    reg [15:0] valid_shift;
    reg        feed_bank;

    always @(posedge clock) begin
        if (phase == 4'd9)
            tag_hold <= store_word[31:0];

        if (phase == 4'd10 || phase == 4'd14 || phase == 4'd2 || phase == 4'd6)
            window <= store_word;
        else
            window <= {18'd0, window[71:18]};

        if (phase == 4'd10) begin
            tag_shift <= tag_hold;
            feed_bank <= up_bank;
        end else begin
            tag_shift <= {2'd0, tag_shift[31:2]};
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid_hold  <= 16'd0;
            valid_shift <= 16'd0;
        end else begin
            if (phase == 4'd9)
                valid_hold <= (up_active && !up_empty) ? store_word[47:32] : 16'd0;
            if (phase == 4'd10)
                valid_shift <= valid_hold;
            else
                valid_shift <= {1'b0, valid_shift[15:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Candidate angle
    // ------------------------------------------------------------------------

    wire [3:0] shift_amount = ~angle_shift;

    reg signed [17:0] feed_coordinate;
    reg signed [17:0] feed_scale;
    reg signed [17:0] feed_step;
    reg [1:0]         feed_layer;
    reg               feed_valid;
    reg               feed_row_bank;

    reg signed [35:0] product;
    reg signed [22:0] product_offset;
    reg signed [18:0] product_slope;
    reg [1:0]         product_layer;
    reg               product_valid;
    reg               product_bank;

    reg signed [23:0] angle;
    reg signed [18:0] angle_slope;
    reg [1:0]         angle_layer;
    reg               angle_valid;
    reg               angle_bank;

    reg [35:0]        coarse_angle;
    reg [30:0]        coarse_slope;
    reg [1:0]         coarse_layer;
    reg               coarse_valid;
    reg               coarse_bank;

    wire unused_fraction = &{1'b0, reference_product[15:0], product[15:0]};

    always @(posedge clock) begin
        feed_coordinate <= window[17:0];
        feed_layer      <= tag_shift[1:0];
        feed_row_bank   <= feed_bank;
        case (tag_shift[1:0])
            2'd0:    begin feed_scale <= inv_r[17:0];  feed_step <= step[17:0];  end
            2'd1:    begin feed_scale <= inv_r[35:18]; feed_step <= step[35:18]; end
            2'd2:    begin feed_scale <= inv_r[53:36]; feed_step <= step[53:36]; end
            default: begin feed_scale <= inv_r[71:54]; feed_step <= step[71:54]; end
        endcase

        product        <= feed_coordinate * feed_scale;
        product_offset <= {{2{phi_ref[20]}}, phi_ref}
                          + {feed_step[17], feed_step, 4'd0}
                          - {{5{feed_step[17]}}, feed_step};
        product_slope  <= {feed_step, 1'b0};
        product_layer  <= feed_layer;
        product_bank   <= feed_row_bank;

        angle       <= {{4{product[35]}}, product[35:16]} - {product_offset[22], product_offset};
        angle_slope <= product_slope;
        angle_layer <= product_layer;
        angle_bank  <= product_bank;

        coarse_angle <= {{12{angle[23]}}, angle} << {shift_amount[3:2], 2'b00};
        coarse_slope <= {{12{angle_slope[18]}}, angle_slope} << {shift_amount[3:2], 2'b00};
        coarse_layer <= angle_layer;
        coarse_bank  <= angle_bank;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            feed_valid    <= 1'b0;
            product_valid <= 1'b0;
            angle_valid   <= 1'b0;
            coarse_valid  <= 1'b0;
        end else begin
            feed_valid    <= valid_shift[0];
            product_valid <= feed_valid;
            angle_valid   <= product_valid;
            coarse_valid  <= angle_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Vote
    // ------------------------------------------------------------------------
    // Row c holds candidate i in the cycle with phase i + c. Its angle is
    // pre-shifted left by 15 - ANGLE_SHIFT, so the column sits at bits
    // [18:15] and the row needs no shifter. A vote reads the mask
    // asynchronously and writes it back on the same edge, so the next
    // candidate already sees it.

    wire [79:0] rotate_input;
    wire [15:0] cell_four;
    wire [15:0] cell_three;

    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : row
            reg [38:0]  row_angle;
            reg         row_in_range;
            reg [33:0]  row_slope;
            reg [1:0]   row_layer;
            reg         row_valid;
            reg         row_bank;
            wire [38:0] angle_next;

            if (c == 0) begin : first
                assign angle_next = {{3{coarse_angle[35]}}, coarse_angle} << shift_amount[1:0];
                always @(posedge clock) begin
                    row_slope <= {{3{coarse_slope[30]}}, coarse_slope} << shift_amount[1:0];
                    row_layer <= coarse_layer;
                    row_bank  <= coarse_bank;
                end
                always @(posedge clock or negedge reset_n)
                    if (!reset_n)
                        row_valid <= 1'b0;
                    else
                        row_valid <= coarse_valid;
            end else begin : next
                assign angle_next = row[c-1].row_angle + {{5{row[c-1].row_slope[33]}}, row[c-1].row_slope};
                always @(posedge clock) begin
                    row_slope <= row[c-1].row_slope;
                    row_layer <= row[c-1].row_layer;
                    row_bank  <= row[c-1].row_bank;
                end
                always @(posedge clock or negedge reset_n)
                    if (!reset_n)
                        row_valid <= 1'b0;
                    else
                        row_valid <= row[c-1].row_valid;
            end

            // The range test is registered with the angle, which keeps it
            // out of the read-modify-write path of the bank.
            always @(posedge clock) begin
                row_angle    <= angle_next;
                row_in_range <= ~|angle_next[38:19];
            end

            if (c == 15) begin : tail
                wire unused_tail = &{1'b0, row_angle[38:19], row_angle[14:0], row_slope};
            end

            wire       in_range = row_in_range;
            wire [3:0] column   = row_angle[18:15];
            wire       cast     = row_valid & in_range;
            wire [3:0] layer_bit = 4'd1 << row_layer;

            assign rotate_input[5*((16-c)%16) +: 5] = {in_range, column};

            wire [3:0] zero_address = scan_enable[0] ? scan_column : column;
            wire [3:0] zero_mask;
            accumulator_lutram #(.WIDTH(4)) bank_zero (
                .clock         (clock),
                .write_enable  (scan_enable[0] | (cast & ~row_bank)),
                .write_address (zero_address),
                .write_data    (scan_enable[0] ? 4'd0 : (zero_mask | layer_bit)),
                .read_address  (zero_address),
                .read_data     (zero_mask)
            );

            wire [3:0] one_address = scan_enable[1] ? scan_column : column;
            wire [3:0] one_mask;
            accumulator_lutram #(.WIDTH(4)) bank_one (
                .clock         (clock),
                .write_enable  (scan_enable[1] | (cast & row_bank)),
                .write_address (one_address),
                .write_data    (scan_enable[1] ? 4'd0 : (one_mask | layer_bit)),
                .read_address  (one_address),
                .read_data     (one_mask)
            );

            // Scan
            wire [3:0] mask = scan_bank ? one_mask : zero_mask;
            assign cell_four[c]  = &mask;
            assign cell_three[c] = (mask == 4'b0111) | (mask == 4'b1011) |
                                   (mask == 4'b1101) | (mask == 4'b1110);
        end
    endgenerate

    assign scan_four  = cell_four;
    assign scan_three = cell_three;

    // ------------------------------------------------------------------------
    // Bin rotation
    // ------------------------------------------------------------------------
    // In the cycle with phase k, row c holds candidate (k - c) mod 16. Lane j
    // of the bin store belongs to candidate j, so it takes row (k - j) mod 16,
    // which is the row vector reversed and rotated by k.

    // Rotation by 1, 2, 4 and 8 lanes in turn, so each level is a 2:1 mux.
    wire [79:0] rotate_one   = phase[0] ? {rotate_input[74:0], rotate_input[79:75]} : rotate_input;
    wire [79:0] rotate_two   = phase[1] ? {rotate_one[69:0], rotate_one[79:70]}     : rotate_one;
    reg  [79:0] rotate_first;
    reg  [1:0]  rotate_high;
    wire [79:0] rotate_four  = rotate_high[0] ? {rotate_first[59:0], rotate_first[79:60]} : rotate_first;
    wire [79:0] rotate_eight = rotate_high[1] ? {rotate_four[39:0], rotate_four[79:40]}   : rotate_four;
    reg  [79:0] rotate_second;

    always @(posedge clock) begin
        rotate_first  <= rotate_two;
        rotate_high   <= phase[3:2];
        rotate_second <= rotate_eight;
    end

    // ------------------------------------------------------------------------
    // Bin store
    // ------------------------------------------------------------------------
    // Lane j writes rows 0 to 15 of its candidate on phases j + 2 onwards and
    // takes the frame's layer and valid bit one cycle before. A word is the
    // column, the layer and a present bit (valid and in range). Lane j runs
    // one cycle behind lane j - 1, so the write address and the buffer
    // enables pass down the lanes through plain registers.

    reg [2:0]  lane_frame_enable;
    reg [31:0] lane_frame_tags;
    reg [15:0] lane_frame_valid;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            lane_frame_enable <= 3'b000;
        else if (phase == 4'd0)
            lane_frame_enable <= current_active ? (3'b001 << current_buffer) : 3'b000;

    always @(posedge clock)
        if (phase == 4'd0) begin
            lane_frame_tags  <= tag_hold;
            lane_frame_valid <= valid_hold;
        end

    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : lane
            localparam [31:0] LOAD_PHASE = (j + 1) % 16;

            reg [2:0] lane_enable;
            reg [3:0] lane_address;
            reg       lane_valid;
            reg [1:0] lane_layer;

            if (j == 0) begin : first
                always @(posedge clock or negedge reset_n)
                    if (!reset_n)
                        lane_enable <= 3'b000;
                    else
                        lane_enable <= lane_frame_enable;
                always @(posedge clock)
                    lane_address <= phase - 4'd1;
            end else begin : next
                always @(posedge clock or negedge reset_n)
                    if (!reset_n)
                        lane_enable <= 3'b000;
                    else
                        lane_enable <= lane[j-1].lane_enable;
                always @(posedge clock)
                    lane_address <= lane[j-1].lane_address;
            end

            always @(posedge clock)
                if (phase == LOAD_PHASE[3:0]) begin
                    lane_valid <= lane_frame_valid[j];
                    lane_layer <= lane_frame_tags[2*j +: 2];
                end

            wire [4:0] bin       = rotate_second[5*j +: 5];
            wire [6:0] lane_data = {bin[4] & lane_valid, lane_layer, bin[3:0]};

            wire [6:0] read_zero;
            wire [6:0] read_one;
            wire [6:0] read_two;

            accumulator_lutram #(.WIDTH(7)) buffer_zero (
                .clock         (clock),
                .write_enable  (lane_enable[0]),
                .write_address (lane_address),
                .write_data    (lane_data),
                .read_address  (bin_row),
                .read_data     (read_zero)
            );
            accumulator_lutram #(.WIDTH(7)) buffer_one (
                .clock         (clock),
                .write_enable  (lane_enable[1]),
                .write_address (lane_address),
                .write_data    (lane_data),
                .read_address  (bin_row),
                .read_data     (read_one)
            );
            accumulator_lutram #(.WIDTH(7)) buffer_two (
                .clock         (clock),
                .write_enable  (lane_enable[2]),
                .write_address (lane_address),
                .write_data    (lane_data),
                .read_address  (bin_row),
                .read_data     (read_two)
            );

            // Each buffer is compared before the one-hot select, which
            // saves a LUT level behind the distributed RAM read
            wire match_zero = read_zero[6] & (read_zero[3:0] == bin_column);
            wire match_one  = read_one[6]  & (read_one[3:0]  == bin_column);
            wire match_two  = read_two[6]  & (read_two[3:0]  == bin_column);

            assign bin_match[j] = |(bin_select & {match_two, match_one, match_zero});
            assign bin_layer[2*j +: 2] = ({2{bin_select[0]}} & read_zero[5:4]) |
                                         ({2{bin_select[1]}} & read_one[5:4])  |
                                         ({2{bin_select[2]}} & read_two[5:4]);
        end
    endgenerate

endmodule
