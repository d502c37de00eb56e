// ============================================================================
// fill_unit.v  Missing-coordinate fill and refit chi-square
// ============================================================================

`include "fixed_point.vh"

module fill_unit #(
    parameter R_SHIFT      = `R_SHIFT,
    parameter T_SHIFT      = `T_SHIFT,
    parameter F_SHIFT      = `F_SHIFT,
    parameter PHASE_OFFSET = 0
) (
    input              clock,
    input              reset_n,

    input              const_valid,
    input      [1:0]   const_slot,
    input      [3:0]   const_beat,
    input      [215:0] const_data,

    input              request_valid,
    input      [2:0]   request_source,
    input      [119:0] request_beat,

    output reg         return_valid,
    output reg [6:0]   return_tag,
    output reg [17:0]  return_xhat,
    output reg [36:0]  return_chi2
);

    localparam ACC_WIDTH = 40;

    // value is already shifted; it fits when every bit above 17 equals the sign
    function [17:0] saturate18;
        input [ACC_WIDTH-1:0] value;
        begin
            if (&value[ACC_WIDTH-1:17] || ~|value[ACC_WIDTH-1:17])
                saturate18 = value[17:0];
            else
                saturate18 = value[ACC_WIDTH-1] ? 18'h20000 : 18'h1ffff;
        end
    endfunction

    genvar k;
    integer i;

    // ------------------------------------------------------------------------
    // Three-cycle frame
    // ------------------------------------------------------------------------

    // Every fill enters on phase 0 and each multiplier serves one product
    // group per phase: projection on 1, correction on 0, squares on 2.
    reg  [1:0] phase;
    wire [1:0] phase_next = (phase == 2'd2) ? 2'd0 : phase + 2'd1;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            phase <= PHASE_OFFSET;
        else
            phase <= phase_next;

    // The phase drives more than 1,400 enables and operand selects, so it
    // is decoded into kept one-hot copies: 0 for control and the column
    // address, 1 for the fill product and xhat, 2 to 4 for the residual
    // delay memory, 5 for the request beats, 6 to 12 for the lanes, 13 and
    // 14 for the tag and xhat stages and 15 for the sum rounding.
    localparam PHASE_COPIES = 16;
    localparam [2:0] PHASE_RESET = 3'b001 << PHASE_OFFSET;

    reg  [2:0] phase_copy [0:PHASE_COPIES-1];

    generate
        for (k = 0; k < PHASE_COPIES; k = k + 1) begin : phase_decode
            (* keep *)
            always @(posedge clock or negedge reset_n)
                if (!reset_n)
                    phase_copy[k] <= PHASE_RESET;
                else
                    phase_copy[k] <= 3'b001 << phase_next;
        end
    endgenerate

    wire frame_step   = phase_copy[0][0];
    wire request_fire = request_valid && frame_step;

    // ------------------------------------------------------------------------
    // Request beats
    // ------------------------------------------------------------------------

    // Beats of three residual rows arrive on phases 1, 2 and 0, and the
    // last one, with the tag above its row, enters the frame together with
    // request_valid.
    reg  [119:0] beat_low;
    reg  [119:0] beat_middle;
    wire [287:0] request_word      = {request_beat[47:0], beat_middle, beat_low};
    wire [279:0] request_residuals = request_word[279:0];
    wire [3:0]   request_tag       = request_word[283:280];
    wire [1:0]   request_slot      = request_word[285:284];
    wire [1:0]   request_layer     = request_word[287:286];

    always @(posedge clock) begin
        if (phase_copy[5][1])
            beat_low <= request_beat;
        if (phase_copy[5][2])
            beat_middle <= request_beat;
    end

    // ------------------------------------------------------------------------
    // Outer-column constants, one LUT RAM per row, entry {slot, layer}
    // ------------------------------------------------------------------------

    // Beats 0 to 6 carry the outer S columns, four words each. They pass
    // down a chain of registers instead of fanning out to every column, and
    // after beat 6 each column writes its four words from the stage beside
    // it, one a cycle. Beat 13 carries the reciprocals, which are written
    // from a staging register of their own. The beat decode and the words
    // are registered first, so the broadcast ends at this unit. Both fill
    // units hold identical copies, which are kept apart to stop synthesis
    // from merging them into one register for both.
    wire [3:0] column_address_read;
    wire       unused_words = ^const_data[143:72];
    wire [17:0] column_word [0:6];
    reg  [1:0]  column_slot;
    reg  [71:0] column_low;
    reg  [71:0] column_high;

    (* keep *)
    always @(posedge clock) begin
        column_slot <= const_slot;
        column_low  <= const_data[71:0];
        column_high <= const_data[215:144];
    end

    reg  [503:0] column_chain;
    reg          chain_shift;
    reg          chain_last;
    reg          chain_writing;
    reg  [1:0]   chain_layer;
    reg  [1:0]   chain_slot;

    (* keep *)
    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            chain_shift   <= 1'b0;
            chain_last    <= 1'b0;
            chain_writing <= 1'b0;
            chain_layer   <= 2'd0;
        end else begin
            chain_shift <= const_valid && const_beat < 4'd7;
            chain_last  <= const_valid && const_beat == 4'd6;
            if (chain_last) begin
                chain_writing <= 1'b1;
                chain_layer   <= 2'd0;
            end else if (chain_writing) begin
                chain_layer <= chain_layer + 2'd1;
                if (chain_layer == 2'd3)
                    chain_writing <= 1'b0;
            end
        end

    (* keep *)
    always @(posedge clock) begin
        if (chain_shift)
            column_chain <= {column_chain[431:0], column_high};
        if (chain_last)
            chain_slot <= column_slot;
    end

    generate
        for (k = 0; k < 7; k = k + 1) begin : column
            wire [71:0] words = column_chain[72*(6-k) +: 72];
            reg  [17:0] memory [0:15];

            always @(posedge clock)
                if (chain_writing)
                    memory[{chain_slot, chain_layer}] <= words[18*chain_layer +: 18];

            assign column_word[k] = memory[column_address_read];
        end
    endgenerate

    reg  [17:0] reciprocal_memory [0:15];
    reg  [53:0] reciprocal_staging;
    reg  [1:0]  reciprocal_slot;
    reg  [1:0]  reciprocal_layer;
    reg         reciprocal_hit;

    (* keep *)
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            reciprocal_hit <= 1'b0;
        else
            reciprocal_hit <= const_valid && const_beat == 4'd13;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            reciprocal_layer <= 2'd0;
        else if (reciprocal_hit)
            reciprocal_layer <= 2'd1;
        else if (reciprocal_layer != 2'd0)
            reciprocal_layer <= reciprocal_layer + 2'd1;

    always @(posedge clock) begin
        if (reciprocal_hit) begin
            reciprocal_staging <= column_low[71:18];
            reciprocal_slot    <= column_slot;
        end else
            reciprocal_staging <= {18'd0, reciprocal_staging[53:18]};
        if (reciprocal_hit)
            reciprocal_memory[{column_slot, 2'd0}] <= column_low[17:0];
        else if (reciprocal_layer != 2'd0)
            reciprocal_memory[{reciprocal_slot, reciprocal_layer}] <= reciprocal_staging[17:0];
    end

    // ------------------------------------------------------------------------
    // Frame stages
    // ------------------------------------------------------------------------

    reg  [279:0] stage4_residuals;
    reg  [3:0]   stage_address [0:3];
    reg  [6:0]   stage_tag [0:7];
    reg  [7:0]   stage_valid;
    reg  [17:0]  stage_xhat [3:6];
    wire [17:0]  projection [0:6];

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            stage_valid <= 8'd0;
        else if (frame_step)
            stage_valid <= {stage_valid[6:0], request_fire};

    // projection operands, rounded and saturated while the last beat is on the bus
    generate
        for (k = 0; k < 7; k = k + 1) begin : projection_lane
            assign projection[k] = saturate18($signed(request_residuals[ACC_WIDTH*k +: ACC_WIDTH]) >>> R_SHIFT);
        end
    endgenerate

    // The residuals of frame n are needed again four frames later. They
    // wait in a ring of eight frames in block RAM instead of four 280-bit
    // register stages: each frame step writes the new residuals at the
    // pointer and reads the entry four ahead, written four frame steps
    // before. The two addresses always differ. The entry is read on phase 0
    // and taken into stage4_residuals, the output register, on phase 1,
    // a cycle before the correction uses it on phase 2.
    (* ram_style = "block", no_rw_check *)
    reg  [279:0] residual_delay [0:7];
    reg  [279:0] delay_read;
    reg  [2:0]   delay_pointer;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            delay_pointer <= 3'd0;
        else if (phase_copy[2][0])
            delay_pointer <= delay_pointer + 3'd1;

    always @(posedge clock)
        if (phase_copy[3][0])
            residual_delay[delay_pointer] <= request_residuals;

    always @(posedge clock) begin
        if (phase_copy[4][0])
            delay_read <= residual_delay[delay_pointer + 3'd4];
        if (phase_copy[4][1])
            stage4_residuals <= delay_read;
    end

    always @(posedge clock) begin
        if (frame_step) begin
            stage_address[0] <= {request_slot, request_layer};
            stage_address[1] <= stage_address[0];
            stage_address[2] <= stage_address[1];
            stage_address[3] <= stage_address[2];
        end
        if (phase_copy[13][0]) begin
            stage_tag[0] <= {request_source, request_tag};
            for (i = 1; i < 8; i = i + 1)
                stage_tag[i] <= stage_tag[i-1];
        end
        if (phase_copy[14][0]) begin
            stage_xhat[4] <= stage_xhat[3];
            stage_xhat[5] <= stage_xhat[4];
            stage_xhat[6] <= stage_xhat[5];
        end
    end

    // Columns are read for the operand registers a cycle ahead of the
    // multipliers: projection on phase 0 from the request on the bus,
    // correction on phase 2.
    assign column_address_read = phase_copy[0][0] ? {request_slot, request_layer} : stage_address[3];

    // reciprocal of the filled layer, held for the fill multiplier
    reg  [17:0] fill_rc;

    always @(posedge clock)
        if (phase_copy[1][2])
            fill_rc <= reciprocal_memory[stage_address[1]];

    // ------------------------------------------------------------------------
    // Shared multipliers
    // ------------------------------------------------------------------------

    wire signed [35:0] product   [0:6];
    reg  signed [17:0] residual  [0:6];
    reg  signed [ACC_WIDTH-1:0] corrected [0:6];
    reg  [17:0]  xhat;
    reg  signed [ACC_WIDTH-1:0] product_sum;

    generate
        for (k = 0; k < 7; k = k + 1) begin : shared_multiplier
            wire signed [ACC_WIDTH-1:0] stage4_value = stage4_residuals[ACC_WIDTH*k +: ACC_WIDTH];

            wire [2:0] lane_phase = phase_copy[6+k];

            // Operand registers in the fabric, loaded a cycle before the
            // DSP block's own operand registers, so that no logic lies
            // between a flip-flop and the multiplier. product[k] follows
            // three clocks after an operand is loaded here.
            reg signed [17:0] operand_a;
            reg signed [17:0] operand_b;

            always @(posedge clock)
                if (lane_phase[1]) begin
                    operand_a <= residual[k];
                    operand_b <= residual[k];
                end else begin
                    operand_a <= column_word[k];
                    operand_b <= lane_phase[0] ? projection[k] : xhat;
                end

            dsp_multiply multiplier (
                .clock    (clock),
                .enable_a (1'b1),
                .enable_b (1'b1),
                .a        (operand_a),
                .b        (operand_b),
                .p        (product[k])
            );

            always @(posedge clock) begin
                if (lane_phase[2])
                    corrected[k] <= stage4_value + $signed({{4{product[k][35]}}, product[k]});
                if (lane_phase[0])
                    residual[k] <= saturate18(corrected[k] >>> R_SHIFT);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Product sum, filled coordinate and chi-square
    // ------------------------------------------------------------------------

    // Products reach the tree three clocks after their operand registers,
    // projections on phase 0 and squares on phase 1, and leave it summed
    // three clocks later. The rounding of fill_t is added on phase 0 only,
    // so the sum of the squares stays exact.
    reg  signed [36:0] sum_level1 [0:3];
    reg  signed [37:0] sum_level2 [0:1];
    wire signed [36:0] fill_rounding = phase_copy[15][0] ? ($signed(37'd1) <<< (T_SHIFT - 1)) : 37'sd0;
    wire signed [35:0] fill_product;
    reg  [17:0] fill_t;
    reg  signed [ACC_WIDTH-1:0] xhat_sum;

    // fill_t is saturated into a register on phase 0 and fill_product
    // follows three clocks later, on phase 0 of the next frame.
    always @(posedge clock)
        if (phase_copy[1][0])
            fill_t <= saturate18(product_sum >>> T_SHIFT);

    dsp_multiply fill_multiplier (
        .clock    (clock),
        .enable_a (1'b1),
        .enable_b (1'b1),
        .a        (fill_t),
        .b        (fill_rc),
        .p        (fill_product)
    );

    always @(posedge clock) begin
        sum_level1[0] <= product[0] + product[1];
        sum_level1[1] <= product[2] + product[3];
        sum_level1[2] <= product[4] + product[5];
        sum_level1[3] <= product[6] + fill_rounding;
        sum_level2[0] <= sum_level1[0] + sum_level1[1];
        sum_level2[1] <= sum_level1[2] + sum_level1[3];
        product_sum   <= $signed({{2{sum_level2[0][37]}}, sum_level2[0]}) +
                         $signed({{2{sum_level2[1][37]}}, sum_level2[1]});
        if (phase_copy[1][0])
            xhat_sum <= ($signed({{(ACC_WIDTH-1){1'b0}}, 1'b1}) <<< (F_SHIFT - 1)) -
                        $signed({{(ACC_WIDTH-36){fill_product[35]}}, fill_product});
        if (phase_copy[1][1])
            xhat <= saturate18(xhat_sum >>> F_SHIFT);
        if (frame_step)
            stage_xhat[3] <= xhat;
    end

    // Return
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            return_valid <= 1'b0;
        else
            return_valid <= phase_copy[0][1] && stage_valid[7];

    // Every square is non-negative and seven of them stay below 2^37, so the
    // low 37 bits of the signed sum are the chi-square.
    always @(posedge clock)
        if (phase_copy[0][1]) begin
            return_tag  <= stage_tag[7];
            return_xhat <= stage_xhat[6];
            return_chi2 <= product_sum[36:0];
        end

endmodule
