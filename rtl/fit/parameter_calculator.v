// ============================================================================
// parameter_calculator.v  Track parameters of the best set
// ============================================================================

`include "fixed_point.vh"

module parameter_calculator #(
    parameter P_SHIFT0 = `P_SHIFT0,
    parameter P_SHIFT1 = `P_SHIFT1,
    parameter P_SHIFT2 = `P_SHIFT2,
    parameter P_SHIFT3 = `P_SHIFT3,
    parameter P_SHIFT4 = `P_SHIFT4
) (
    input              clock,
    input              reset_n,

    input              const_valid,
    input      [1:0]   const_slot,
    input      [3:0]   const_beat,
    input      [215:0] const_data,

    input              job_valid,
    output             job_ready,
    input      [1:0]   job_slot,
    input      [215:0] job_coordinates,

    output reg         job_read_valid,
    output reg [1:0]   job_read_slot,

    output             result_valid,
    input              result_ready,
    output     [89:0]  result_parameters
);

    localparam ACC_WIDTH = 40;

    function signed [ACC_WIDTH-1:0] offset_term;
        input [17:0] offset;
        input integer shift;
        begin
            offset_term = ($signed({{(ACC_WIDTH-18){offset[17]}}, offset}) <<< shift) +
                          ($signed({{(ACC_WIDTH-1){1'b0}}, 1'b1}) <<< (shift - 1));
        end
    endfunction

    genvar n;
    integer i;

    // ------------------------------------------------------------------------
    // B and q store, entry {slot, beat - 7}: q row first, then B rows
    // ------------------------------------------------------------------------

    (* ram_style = "block" *)
    reg  [215:0] bq_store [0:31];
    reg  [215:0] ram_data;
    reg  [215:0] read_data;
    reg  [4:0]   read_address;

    always @(posedge clock)
        if (const_valid && const_beat >= 4'd7 && const_beat <= 4'd12)
            bq_store[{const_slot, const_beat[2:0] + 3'd1}] <= const_data;

    // block RAM register, then the output register
    always @(posedge clock) begin
        ram_data  <= bq_store[read_address];
        read_data <= ram_data;
    end

    // ------------------------------------------------------------------------
    // Job sequence: q read, then five rows of three groups
    // ------------------------------------------------------------------------

    reg          running;
    reg  [4:0]   step;
    reg  [1:0]   slot;
    reg  [215:0] coordinates;
    reg  [1:0]   reserved;
    wire         job_fire = job_valid && job_ready;
    wire         result_pop = result_valid && result_ready;

    assign job_ready = !running && reserved != 2'd2;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            running  <= 1'b0;
            step     <= 5'd0;
            reserved <= 2'd0;
        end else begin
            if (job_fire) begin
                running <= 1'b1;
                step    <= 5'd0;
            end else if (running) begin
                step <= step + 5'd1;
                // three idle steps keep the coordinates until the last group
                // has left the operand stage
                if (step == 5'd18)
                    running <= 1'b0;
            end
            case ({job_fire, result_pop})
                2'b10:   reserved <= reserved + 2'd1;
                2'b01:   reserved <= reserved - 2'd1;
                default: ;
            endcase
        end

    always @(posedge clock)
        if (job_fire) begin
            slot        <= job_slot;
            coordinates <= job_coordinates;
        end

    // step 0 reads q, steps 1 ... 15 walk rows 0 ... 4 in groups of four columns
    reg  [2:0] step_row;
    reg  [1:0] step_group;
    reg        step_first;

    // step_first is high exactly while step is 0, so that the row and group
    // counters are cleared by one register. Their value in the cycle of
    // job_fire is not used, because step 0 reads q and issues no product.
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            step_first <= 1'b1;
        else if (job_fire)
            step_first <= 1'b1;
        else if (running)
            step_first <= 1'b0;

`ifndef SYNTHESIS
    // checks start with the first reset
    reg checks_armed;

    initial
        checks_armed = 1'b0;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            checks_armed <= 1'b1;

    always @(posedge clock)
        if (checks_armed && step_first != (step == 5'd0))
            $fatal(1, "parameter_calculator: step_first %b at step %0d", step_first, step);
`endif

    always @(posedge clock)
        if (step_first) begin
            step_row   <= 3'd0;
            step_group <= 2'd0;
        end else if (step_group == 2'd2) begin
            step_row   <= step_row + 3'd1;
            step_group <= 2'd0;
        end else
            step_group <= step_group + 2'd1;

    // The address is registered from the next step, so that no step decode
    // lies in front of the block RAM.
    always @(posedge clock)
        if (job_fire)
            read_address <= {job_slot, 3'd0};
        else if (running)
            read_address <= {slot, step == 5'd0        ? 3'd1 :
                                   step_group == 2'd2 ? step_row + 3'd2 : step_row + 3'd1};

    // The last row is read in step 15, so the slot's lines are free of this
    // job from the next cycle on.
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            job_read_valid <= 1'b0;
        else
            job_read_valid <= running && step == 5'd15;

    always @(posedge clock)
        job_read_slot <= slot;

`ifndef SYNTHESIS
    always @(posedge clock)
        if (checks_armed && const_valid && const_beat >= 4'd7 && const_beat <= 4'd12 &&
            const_slot == slot && running && step <= 5'd15)
            $fatal(1, "parameter_calculator: slot %0d written at step %0d of its job", slot, step);
`endif

    wire step_product = running && step >= 5'd1 && step <= 5'd15;
    wire step_offsets = running && step == 5'd0;

    // token stages 1 ... 10 after the read address
    reg  [10:1] token_valid;
    reg  [2:0]  token_row   [1:10];
    reg  [1:0]  token_group [1:10];
    reg         offsets_read;
    reg         offsets_ready;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            token_valid   <= 10'd0;
            offsets_read  <= 1'b0;
            offsets_ready <= 1'b0;
        end else begin
            token_valid   <= {token_valid[9:1], step_product};
            offsets_read  <= step_offsets;
            offsets_ready <= offsets_read;
        end

    always @(posedge clock) begin
        token_row[1]   <= step_row;
        token_group[1] <= step_group;
        for (i = 2; i <= 10; i = i + 1) begin
            token_row[i]   <= token_row[i-1];
            token_group[i] <= token_group[i-1];
        end
    end

    // ------------------------------------------------------------------------
    // Offset terms q_i * 2^P_SHIFTi plus the rounding half
    // ------------------------------------------------------------------------

    reg  signed [ACC_WIDTH-1:0] offset [0:4];

    always @(posedge clock)
        if (offsets_ready) begin
            offset[0] <= offset_term(read_data[18*7  +: 18], P_SHIFT0);
            offset[1] <= offset_term(read_data[18*8  +: 18], P_SHIFT1);
            offset[2] <= offset_term(read_data[18*9  +: 18], P_SHIFT2);
            offset[3] <= offset_term(read_data[18*10 +: 18], P_SHIFT3);
            offset[4] <= offset_term(read_data[18*11 +: 18], P_SHIFT4);
        end

    // ------------------------------------------------------------------------
    // Four multipliers and accumulation
    // ------------------------------------------------------------------------

    reg  [215:0] row_data;
    reg  [215:0] coordinate_lanes;
    wire signed [35:0] product   [0:3];
    reg  signed [36:0] pair_sum  [0:1];
    reg  signed [37:0] group_sum;
    reg  signed [ACC_WIDTH-1:0] accumulator;
    reg  signed [ACC_WIDTH-1:0] row_offset;
    reg                         row_first;

    // A row and the coordinates are loaded on group 0 and shifted down by
    // four lanes on groups 1 and 2, so that lanes 0 to 3 feed the multiplier
    // operand registers straight from flip-flops. The load selects are kept
    // copies of about 70 loads each.
    reg  [2:0] row_load;
    reg  [2:0] lane_load;

    generate
        for (n = 0; n < 3; n = n + 1) begin : row_load_copy
            (* keep *)
            always @(posedge clock or negedge reset_n)
                if (!reset_n) begin
                    row_load[n]  <= 1'b0;
                    lane_load[n] <= 1'b0;
                end else begin
                    row_load[n]  <= token_valid[1] && token_group[1] == 2'd0;
                    lane_load[n] <= token_valid[1] && token_group[1] == 2'd0;
                end

            if (n < 2) begin : shift
                always @(posedge clock) begin
                    row_data[72*n +: 72]         <= row_load[n]  ? read_data[72*n +: 72] :
                                                                   row_data[72*(n+1) +: 72];
                    coordinate_lanes[72*n +: 72] <= lane_load[n] ? coordinates[72*n +: 72] :
                                                                   coordinate_lanes[72*(n+1) +: 72];
                end
            end else begin : last
                always @(posedge clock) begin
                    row_data[72*n +: 72]         <= row_load[n]  ? read_data[72*n +: 72] : 72'd0;
                    coordinate_lanes[72*n +: 72] <= lane_load[n] ? coordinates[72*n +: 72] : 72'd0;
                end
            end
        end

        // product[n] follows its operands by two clocks
        for (n = 0; n < 4; n = n + 1) begin : multiplier
            dsp_multiply multiplier (
                .clock    (clock),
                .enable_a (1'b1),
                .enable_b (1'b1),
                .a        (row_data[18*n +: 18]),
                .b        (coordinate_lanes[18*n +: 18]),
                .p        (product[n])
            );
        end
    endgenerate

    // adder tree
    always @(posedge clock) begin
        pair_sum[0] <= product[0] + product[1];
        pair_sum[1] <= product[2] + product[3];
        group_sum   <= pair_sum[0] + pair_sum[1];
    end

    // The row's offset and first-group flag are taken a stage early, so that
    // only a 2:1 select lies in front of the accumulator's carry chain.
    always @(posedge clock) begin
        row_offset <= offset[token_row[6]];
        row_first  <= token_group[6] == 2'd0;
        if (token_valid[7])
            accumulator <= (row_first ? row_offset : accumulator) +
                           $signed({{2{group_sum[37]}}, group_sum});
    end

    // ------------------------------------------------------------------------
    // Rounded parameters and result queue
    // ------------------------------------------------------------------------

    // The row sum is shifted, then checked for range, then saturated, one
    // stage each
    reg  [ACC_WIDTH-1:0] row_shifted;
    reg  [17:0] row_low;
    reg         row_fits;
    reg         row_negative;
    reg  [17:0] parameter_value [0:3];
    wire        row_end = token_valid[8] && token_group[8] == 2'd2;
    wire        row_shifted_end = token_valid[9] && token_group[9] == 2'd2;
    wire        row_checked_end = token_valid[10] && token_group[10] == 2'd2;

    always @(posedge clock)
        if (row_end)
            case (token_row[8])
                3'd0:    row_shifted <= accumulator >>> P_SHIFT0;
                3'd1:    row_shifted <= accumulator >>> P_SHIFT1;
                3'd2:    row_shifted <= accumulator >>> P_SHIFT2;
                3'd3:    row_shifted <= accumulator >>> P_SHIFT3;
                default: row_shifted <= accumulator >>> P_SHIFT4;
            endcase

    // range check
    always @(posedge clock)
        if (row_shifted_end) begin
            row_low      <= row_shifted[17:0];
            row_fits     <= &row_shifted[ACC_WIDTH-1:17] || ~|row_shifted[ACC_WIDTH-1:17];
            row_negative <= row_shifted[ACC_WIDTH-1];
        end

    // saturation
    wire [17:0] row_saturated = row_fits     ? row_low :
                                row_negative ? 18'h20000 : 18'h1ffff;

    always @(posedge clock)
        if (row_checked_end)
            case (token_row[10])
                3'd0:    parameter_value[0] <= row_saturated;
                3'd1:    parameter_value[1] <= row_saturated;
                3'd2:    parameter_value[2] <= row_saturated;
                3'd3:    parameter_value[3] <= row_saturated;
                default: ;
            endcase

    // The last row goes into the queue straight from the saturation.
    wire        push = row_checked_end && token_row[10] == 3'd4;
    reg  [89:0] queue [0:1];
    reg  [1:0]  queue_count;
    reg         queue_head;
    reg         queue_tail;

    always @(posedge clock)
        if (push)
            queue[queue_tail] <= {row_saturated, parameter_value[3], parameter_value[2],
                                  parameter_value[1], parameter_value[0]};

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            queue_count <= 2'd0;
            queue_head  <= 1'b0;
            queue_tail  <= 1'b0;
        end else begin
            if (push)
                queue_tail <= ~queue_tail;
            if (result_pop)
                queue_head <= ~queue_head;
            case ({push, result_pop})
                2'b10:   queue_count <= queue_count + 2'd1;
                2'b01:   queue_count <= queue_count - 2'd1;
                default: ;
            endcase
        end

    assign result_valid      = queue_count != 2'd0;
    assign result_parameters = queue[queue_head];

endmodule
