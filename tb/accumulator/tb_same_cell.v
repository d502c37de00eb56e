// ============================================================================
// tb_same_cell.v  Back-to-back votes into one cell
// ============================================================================

`timescale 1ns / 1ps

module tb_same_cell;

    reg clock = 1'b0;
    reg reset_n = 1'b0;
    always #6.667 clock = ~clock;

    // Unit scale, zero steps and a zero reference put every candidate with
    // coordinate 0 into column 8 of every row, so all votes of a seed go to
    // the sixteen cells of that column in consecutive cycles.
    wire [17:0] inv_r_ref = 18'd0;
    wire [71:0] inv_r     = {4{18'd65536}};
    wire [71:0] step      = 72'd0;

    reg         seed_valid = 1'b0;
    wire        seed_ready;
    reg  [71:0] seed_data = 72'd0;
    reg         seed_last = 1'b0;
    wire        fit_valid;
    wire [71:0] fit_data;
    wire        fit_last;

    accumulator_engine dut (
        .clock            (clock),
        .reset_n          (reset_n),
        .inv_r_ref        (inv_r_ref),
        .inv_r            (inv_r),
        .step             (step),
        .angle_shift      (4'd10),
        .min_layers_three (1'b1),
        .seed_valid       (seed_valid),
        .seed_ready       (seed_ready),
        .seed_data        (seed_data),
        .seed_last        (seed_last),
        .fit_valid        (fit_valid),
        .fit_ready        (1'b1),
        .fit_data         (fit_data),
        .fit_last         (fit_last)
    );

    integer errors = 0;
    integer cycle = 0;
    always @(posedge clock)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Seeds
    // ------------------------------------------------------------------------
    // Seed 0: candidates 0 to 3 on layers 0 to 3, so each layer bit of a cell
    // comes from exactly one vote and a lost vote leaves a three-bit mask.
    // Seed 1: all sixteen candidates, layer i mod 4.
    // Seed 2: four cells (columns 3, 6, 9 and 12, angles A to D), each voted
    // once on every layer in the order AABABCABCDCDBDCD, so a cell is voted
    // again 1, 2 and 3 cycles after its previous vote in every row.

    localparam [63:0] GAP_ORDER = 64'h0_0_1_0_1_2_0_1_2_3_2_3_1_3_2_3;

    reg [71:0] block [0:23];
    reg [3:0]  gap_column [0:15];
    reg [1:0]  gap_layer [0:15];
    reg [3:0]  angle_votes [0:3];
    reg [17:0] coordinate;
    integer    row;
    integer    candidate;
    integer    angle;

    initial begin
        for (row = 0; row < 24; row = row + 1)
            block[row] = 72'd0;
        block[6]  = {24'd0, 16'h000f, 32'he4};
        block[7]  = 72'd0;
        block[14] = {24'd0, 16'hffff, 32'he4e4e4e4};
        block[15] = 72'd1;

        // Unit scale and ANGLE_SHIFT 10 put coordinate (a - 8) * 1024 + 512
        // into column a of every row
        for (angle = 0; angle < 4; angle = angle + 1)
            angle_votes[angle] = 4'd0;
        for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
            angle = GAP_ORDER[4*(15 - candidate) +: 4];
            gap_column[candidate] = 4'd3 + 4'd3 * angle[3:0];
            gap_layer[candidate]  = angle_votes[angle][1:0];
            angle_votes[angle]    = angle_votes[angle] + 4'd1;
            coordinate = ({14'd0, gap_column[candidate]} - 18'd8) * 18'd1024 + 18'd512;
            block[18 + candidate / 4][18 * (candidate % 4) +: 18] = coordinate;
            block[22][2 * candidate +: 2] = gap_layer[candidate];
        end
        block[22][47:32] = 16'hffff;
        block[23] = 72'd2;
    end

    initial begin
        repeat (4) @(posedge clock);
        reset_n <= 1'b1;
        for (row = 0; row < 24; row = row + 1) begin
            seed_valid <= 1'b1;
            seed_data  <= block[row];
            seed_last  <= (row % 8 == 7);
            @(posedge clock);
            while (!seed_ready)
                @(posedge clock);
        end
        seed_valid <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Vote timing
    // ------------------------------------------------------------------------
    // Every row must see the seed's valid candidates in consecutive cycles,
    // row c exactly c cycles after row 0, with no cycle lost to a stall.
    // A row's votes belong to seeds 0, 1 and 2 by their count (4, 16, 16).

    wire [15:0]   row_valid;
    wire [15:0]   row_bank;
    wire [1023:0] bank_zero_masks;
    wire [1023:0] bank_one_masks;

    genvar probe_row;
    genvar probe_address;
    generate
        for (probe_row = 0; probe_row < 16; probe_row = probe_row + 1) begin : probe
            assign row_valid[probe_row] = dut.vote.row[probe_row].row_valid;
            assign row_bank[probe_row]  = dut.vote.row[probe_row].row_bank;
            for (probe_address = 0; probe_address < 16; probe_address = probe_address + 1) begin : word
                assign bank_zero_masks[4*(16*probe_row + probe_address) +: 4] =
                    dut.vote.row[probe_row].bank_zero.memory[probe_address];
                assign bank_one_masks[4*(16*probe_row + probe_address) +: 4] =
                    dut.vote.row[probe_row].bank_one.memory[probe_address];
            end
        end
    endgenerate

    integer first_vote [0:47];
    integer vote_cycles [0:47];
    integer row_votes [0:15];
    integer expected_votes [0:2];
    integer frame;
    integer c;
    integer slot;

    initial begin
        expected_votes[0] = 4;
        expected_votes[1] = 16;
        expected_votes[2] = 16;
        for (slot = 0; slot < 48; slot = slot + 1) begin
            first_vote[slot]  = -1;
            vote_cycles[slot] = 0;
        end
        for (c = 0; c < 16; c = c + 1)
            row_votes[c] = 0;
    end

    always @(negedge clock)
        for (c = 0; c < 16; c = c + 1)
            if (row_valid[c]) begin
                frame = (row_votes[c] < 4) ? 0 : (row_votes[c] < 20) ? 1 : 2;
                row_votes[c] = row_votes[c] + 1;
                if (row_bank[c] !== frame[0]) begin
                    errors = errors + 1;
                    $display("seed %0d row %0d: vote into bank %b", frame, c, row_bank[c]);
                end
                slot = 16 * frame + c;
                if (first_vote[slot] < 0)
                    first_vote[slot] = cycle;
                vote_cycles[slot] = vote_cycles[slot] + 1;
                if (cycle != first_vote[slot] + vote_cycles[slot] - 1) begin
                    errors = errors + 1;
                    $display("seed %0d row %0d: vote at cycle %0d is not consecutive", frame, c, cycle);
                end
            end

    task check_votes;
        begin
            for (frame = 0; frame < 3; frame = frame + 1) begin
                for (c = 0; c < 16; c = c + 1)
                    if (vote_cycles[16*frame + c] != expected_votes[frame] ||
                        first_vote[16*frame + c] != first_vote[16*frame] + c) begin
                        errors = errors + 1;
                        $display("seed %0d row %0d: %0d votes from cycle %0d, expected %0d from %0d",
                                 frame, c, vote_cycles[16*frame + c], first_vote[16*frame + c],
                                 expected_votes[frame], first_vote[16*frame] + c);
                    end
                $display("seed %0d: %0d votes a row, %0d cycles from the first vote of row 0 to the last of row 15",
                         frame, vote_cycles[16*frame],
                         first_vote[16*frame + 15] + vote_cycles[16*frame + 15] - first_vote[16*frame]);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Masks
    // ------------------------------------------------------------------------
    // Read the bank when the vote of a seed is complete. Seeds 0 and 1 fill
    // column 8 of every row, seed 2 columns 3, 6, 9 and 12.

    reg [3:0] mask;
    reg [3:0] expected_mask;
    integer   bank_index;
    integer   address;
    integer   checked = 0;

    always @(posedge clock)
        if (dut.voted_pulse) begin
            bank_index = dut.voted_index;
            if (bank_index != checked % 2) begin
                errors = errors + 1;
                $display("seed %0d voted into bank %0d", checked, bank_index);
            end
            for (c = 0; c < 16; c = c + 1)
                for (address = 0; address < 16; address = address + 1) begin
                    mask = bank_index ? bank_one_masks[4*(16*c + address) +: 4]
                                      : bank_zero_masks[4*(16*c + address) +: 4];
                    if (checked < 2)
                        expected_mask = (address == 8) ? 4'hf : 4'h0;
                    else
                        expected_mask = (address % 3 == 0 && address >= 3 && address <= 12) ? 4'hf : 4'h0;
                    if (mask !== expected_mask) begin
                        errors = errors + 1;
                        $display("seed %0d bank %0d row %0d column %0d: mask %b, expected %b",
                                 checked, bank_index, c, address, mask, expected_mask);
                    end
                end
            checked = checked + 1;
        end

    // ------------------------------------------------------------------------
    // Fit slots
    // ------------------------------------------------------------------------

    reg [71:0] expected [0:29];
    integer    received = 0;

    function [19:0] hit_set;
        input [3:0] a, b, d, e;
        hit_set = {1'b1, e, 1'b1, d, 1'b1, b, 1'b1, a};
    endfunction

    initial begin
        for (row = 0; row < 30; row = row + 1)
            expected[row] = 72'd0;
        expected[6]  = {12'd0, 40'd0, hit_set(0, 1, 2, 3)};
        expected[9]  = {4'd0, 4'd1, 64'd0};
        expected[16] = {12'd0, hit_set(8, 1, 2, 3), hit_set(4, 1, 2, 3), hit_set(0, 1, 2, 3)};
        expected[17] = {12'd0, hit_set(4, 5, 2, 3), hit_set(0, 5, 2, 3), hit_set(12, 1, 2, 3)};
        expected[18] = {32'd0, hit_set(12, 5, 2, 3), hit_set(8, 5, 2, 3)};
        expected[19] = {4'd0, 4'd8, 64'd1};
        for (row = 10; row < 16; row = row + 1)
            expected[row] = block[row - 2];

        // Seed 2 reaches 32 steps in columns 3 and 6, so it keeps the sets of
        // angles A (candidates 0, 1, 3, 6) and B (2, 4, 7, 12)
        expected[26] = {32'd0, hit_set(2, 4, 7, 12), hit_set(0, 1, 3, 6)};
        expected[29] = {4'd0, 4'd2, 64'd2};
        for (row = 20; row < 26; row = row + 1)
            expected[row] = block[row - 4];
    end

    always @(posedge clock)
        if (fit_valid) begin
            if (received >= 30) begin
                errors = errors + 1;
                $display("fit row %0d: %h, none expected", received, fit_data);
            end else if (fit_data !== expected[received] || fit_last !== (received % 10 == 9)) begin
                errors = errors + 1;
                $display("fit row %0d: %h, expected %h", received, fit_data, expected[received]);
            end
            received = received + 1;
        end

    initial begin
        #40000;
        check_votes;
        if (received != 30 || checked != 3)
            errors = errors + 1;
        if (errors != 0) begin
            $display("FAIL: %0d errors, %0d fit rows, %0d banks checked", errors, received, checked);
            $fatal(1);
        end
        $display("PASS: same-cell votes kept, no stall");
        $finish;
    end

endmodule
