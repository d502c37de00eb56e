// ============================================================================
// fitter_engine.v  Row-parallel chi-square fitter with best-track select
// ============================================================================

`include "fixed_point.vh"

module fitter_engine #(
    parameter R_SHIFT = `R_SHIFT
) (
    input              clock,
    input              reset_n,

    input              slot_valid,
    output             slot_ready,
    input      [71:0]  slot_data,
    input              slot_last,

    input              const_valid,
    input      [1:0]   const_slot,
    input      [3:0]   const_beat,
    input      [215:0] const_data,

    input      [31:0]  chi2_cut,

    output             fill_request_valid,
    output     [1:0]   fill_waiting,
    input              fill_grant0,
    input              fill_grant1,
    output reg [119:0] fill_beat,

    input              fill_return0_valid,
    input      [3:0]   fill_return0_tag,
    input      [17:0]  fill_return0_xhat,
    input      [36:0]  fill_return0_chi2,
    input              fill_return1_valid,
    input      [3:0]   fill_return1_tag,
    input      [17:0]  fill_return1_xhat,
    input      [36:0]  fill_return1_chi2,

    output             result_valid,
    input              result_grant,
    output reg [84:0]  result_beat
);

    localparam ACC_WIDTH = 40;

    function [17:0] round_saturate;
        input [ACC_WIDTH-1:0] value;
        begin
            if (value[ACC_WIDTH-1:R_SHIFT+17] == {(ACC_WIDTH-R_SHIFT-17){1'b0}} ||
                value[ACC_WIDTH-1:R_SHIFT+17] == {(ACC_WIDTH-R_SHIFT-17){1'b1}})
                round_saturate = value[R_SHIFT+17:R_SHIFT];
            else
                round_saturate = value[ACC_WIDTH-1] ? 18'h20000 : 18'h1ffff;
        end
    endfunction

    genvar j;

    // ------------------------------------------------------------------------
    // Seed store, two banks of ten rows
    // ------------------------------------------------------------------------

    (* ram_style = "block", no_rw_check *)
    reg  [71:0] seed_store [0:31];
    reg  [3:0]  write_row;
    reg         write_bank;
    reg  [1:0]  bank_full;
    wire        slot_fire = slot_valid && slot_ready;
    wire [3:0]  write_address = slot_last ? 4'd9 : write_row;

    assign slot_ready = !bank_full[write_bank];

    always @(posedge clock)
        if (slot_fire)
            seed_store[{write_bank, write_address}] <= slot_data;

    // The set words of rows 6 to 8 are also kept in LUT RAM, indexed by the
    // low two bits of the row, which differ for the three. Candidate
    // addresses are formed from this copy, because a block RAM row is
    // available only three cycles after its address is chosen.
    reg  [59:0] set_words [0:7];
    wire        set_row_fire = slot_fire && (write_address == 4'd6 || write_address == 4'd7 ||
                                             write_address == 4'd8);

    always @(posedge clock)
        if (set_row_fire)
            set_words[{write_bank, write_address[1:0]}] <= slot_data[59:0];

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            write_row  <= 4'd0;
            write_bank <= 1'b0;
        end else if (slot_fire) begin
            if (slot_last) begin
                write_row  <= 4'd0;
                write_bank <= ~write_bank;
            end else if (write_row != 4'd8)
                write_row <= write_row + 4'd1;
        end

    // ------------------------------------------------------------------------
    // Constant store: S rows and offsets in block RAM
    // ------------------------------------------------------------------------

    // A slot is rewritten only after every set that uses it has retired, so
    // a set never reads a row while it is being written.
    (* ram_style = "block", no_rw_check *)
    reg  [215:0] s_store [0:31];
    (* ram_style = "block", no_rw_check *)
    reg  [17:0]  h_store [0:31];
    reg  [125:0] h_staging;
    reg  [1:0]   h_staging_slot;
    reg  [2:0]   h_staging_row;
    reg          h_staging_busy;

    always @(posedge clock)
        if (const_valid && const_beat < 4'd7)
            s_store[{const_slot, const_beat[2:0]}] <= const_data;

    // Offsets arrive seven to a beat, so they are written one a cycle.
    always @(posedge clock)
        if (h_staging_busy)
            h_store[{h_staging_slot, h_staging_row}] <= h_staging[17:0];

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            h_staging_busy <= 1'b0;
            h_staging_row  <= 3'd0;
        end else if (const_valid && const_beat == 4'd7) begin
            h_staging_busy <= 1'b1;
            h_staging_row  <= 3'd0;
        end else if (h_staging_busy) begin
            h_staging_row  <= h_staging_row + 3'd1;
            if (h_staging_row == 3'd6)
                h_staging_busy <= 1'b0;
        end

    always @(posedge clock)
        if (const_valid && const_beat == 4'd7) begin
            h_staging      <= const_data[125:0];
            h_staging_slot <= const_slot;
        end else if (h_staging_busy)
            h_staging      <= {18'd0, h_staging[125:18]};

    // ------------------------------------------------------------------------
    // Seed contexts
    // ------------------------------------------------------------------------

    reg  [1:0]   context_active;
    reg  [71:0]  context_descriptor [0:1];
    reg  [143:0] context_inner [0:1];

    // per-set outer coordinates, hit set and missing layer
    (* ram_style = "block", no_rw_check *)
    reg  [93:0]  set_info [0:15];

    // ------------------------------------------------------------------------
    // Gather: descriptor, inner coordinates, then each set's outer hits
    // ------------------------------------------------------------------------

    // Every read is chosen into the address register and comes back through
    // the block RAM register and the output register three cycles later,
    // with its kind, candidate lane and hit flag beside it.
    localparam GATHER_IDLE  = 3'd0;
    localparam GATHER_HEAD0 = 3'd1;
    localparam GATHER_HEAD1 = 3'd2;
    localparam GATHER_SET   = 3'd3;
    localparam GATHER_CAND  = 3'd4;
    localparam GATHER_WAIT  = 3'd5;
    localparam GATHER_PUSH  = 3'd6;
    localparam GATHER_EMPTY = 3'd7;

    localparam KIND_NONE   = 3'd0;
    localparam KIND_DESC   = 3'd1;
    localparam KIND_INNER0 = 3'd2;
    localparam KIND_INNER1 = 3'd3;
    localparam KIND_CAND   = 3'd4;

    reg  [2:0]   gather_state;
    reg  [2:0]   gather_next;
    reg          gather_bank;
    reg          gather_context;
    reg  [71:0]  gather_descriptor;
    reg  [71:0]  gather_inner_low;
    reg  [143:0] gather_inner;
    reg  [3:0]   gather_set_count;
    reg  [2:0]   gather_set;
    reg  [1:0]   gather_layer;
    reg  [19:0]  gather_hits;
    reg  [71:0]  gather_outer;
    reg          context_allocate;
    reg          bank_release;
    wire         gather_last_set = {1'b0, gather_set} == gather_set_count - 4'd1;

    // read pipeline: address, block RAM register, output register
    reg  [4:0]   read_address;
    reg  [2:0]   address_kind;
    reg  [1:0]   address_lane;
    reg          address_hit;
    reg  [71:0]  ram_data;
    reg  [2:0]   ram_kind;
    reg  [1:0]   ram_lane;
    reg          ram_hit;
    reg  [71:0]  read_data;
    reg  [2:0]   read_kind;
    reg  [1:0]   read_lane;
    reg          read_hit;

    always @(posedge clock) begin
        ram_data  <= seed_store[read_address];
        read_data <= ram_data;
        ram_lane  <= address_lane;
        ram_hit   <= address_hit;
        read_lane <= ram_lane;
        read_hit  <= ram_hit;
    end

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            ram_kind  <= KIND_NONE;
            read_kind <= KIND_NONE;
        end else begin
            ram_kind  <= address_kind;
            read_kind <= ram_kind;
        end

    // next set word: row 6, 7 or 8 (low bits 2, 3, 0) and lane 0 to 2
    reg  [1:0]   word_row;
    reg  [1:0]   word_lane;
    reg  [19:0]  set_word;
    wire [59:0]  word_row_data = set_words[{gather_bank, word_row}];

    always @(*)
        case (word_lane)
            2'd0:    set_word = word_row_data[19:0];
            2'd1:    set_word = word_row_data[39:20];
            default: set_word = word_row_data[59:40];
        endcase

    reg  [17:0]  candidate_word;
    reg  [4:0]   candidate_field;

    always @(*) begin
        case (read_lane)
            2'd0:    candidate_word = read_data[17:0];
            2'd1:    candidate_word = read_data[35:18];
            2'd2:    candidate_word = read_data[53:36];
            default: candidate_word = read_data[71:54];
        endcase
        case (gather_layer)
            2'd0:    candidate_field = gather_hits[4:0];
            2'd1:    candidate_field = gather_hits[9:5];
            2'd2:    candidate_field = gather_hits[14:10];
            default: candidate_field = gather_hits[19:15];
        endcase
    end

    // descriptor kind 0 is a seed; every other kind carries no sets
    wire [3:0]   descriptor_sets = (read_data[54:53] != 2'd0) ? 4'd0 :
                                   (read_data[67:64] > 4'd8) ? 4'd8 : read_data[67:64];

    reg          next_valid;
    reg  [215:0] next_coordinates;
    reg          next_context;
    reg  [2:0]   next_set;
    reg          next_three;
    reg  [1:0]   next_layer;
    reg  [1:0]   next_slot;
    wire         next_release;

    wire [3:0]   gather_outer_valid = {gather_hits[19], gather_hits[14], gather_hits[9], gather_hits[4]};
    wire [2:0]   missing_first = !gather_outer_valid[0] ? 3'd0 :
                                 !gather_outer_valid[1] ? 3'd1 :
                                 !gather_outer_valid[2] ? 3'd2 :
                                 !gather_outer_valid[3] ? 3'd3 : 3'd4;

    // The last candidate arrives in the first cycle of GATHER_PUSH and is
    // taken into the pushed set directly.
    wire [71:0]  candidate_outer = {read_hit ? candidate_word : 18'd0, gather_outer[71:18]};
    wire [71:0]  push_outer = (read_kind == KIND_CAND) ? candidate_outer : gather_outer;
    // A set may be pushed in the cycle that releases the one before, since
    // the multipliers take that one's x on the same edge.
    wire         push = gather_state == GATHER_PUSH && (!next_valid || next_release);
    wire         set_load = (gather_state == GATHER_SET && descriptor_sets != 4'd0) ||
                            (push && !gather_last_set);

    always @(*) begin
        gather_next = gather_state;
        case (gather_state)
            GATHER_IDLE:
                if (bank_full[gather_bank] && !context_active[gather_context])
                    gather_next = GATHER_HEAD0;
            GATHER_HEAD0:
                gather_next = GATHER_HEAD1;
            GATHER_HEAD1:
                gather_next = GATHER_SET;
            GATHER_SET:
                gather_next = (descriptor_sets == 4'd0) ? GATHER_EMPTY : GATHER_CAND;
            GATHER_CAND:
                if (gather_layer == 2'd3)
                    gather_next = GATHER_WAIT;
            GATHER_WAIT:
                if (gather_layer == 2'd1)
                    gather_next = GATHER_PUSH;
            GATHER_PUSH:
                if (push)
                    gather_next = gather_last_set ? GATHER_IDLE : GATHER_CAND;
            // GATHER_EMPTY
            default:
                if (gather_layer == 2'd1)
                    gather_next = GATHER_IDLE;
        endcase
    end

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            gather_state   <= GATHER_IDLE;
            gather_bank    <= 1'b0;
            gather_context <= 1'b0;
            next_valid     <= 1'b0;
            address_kind   <= KIND_NONE;
        end else begin
            gather_state <= gather_next;
            if (bank_release) begin
                gather_bank    <= ~gather_bank;
                gather_context <= ~gather_context;
            end
            if (next_release)
                next_valid <= 1'b0;
            if (push)
                next_valid <= 1'b1;
            case (gather_state)
                GATHER_IDLE:  address_kind <= (gather_next == GATHER_HEAD0) ? KIND_DESC : KIND_NONE;
                GATHER_HEAD0: address_kind <= KIND_INNER0;
                GATHER_HEAD1: address_kind <= KIND_INNER1;
                GATHER_CAND:  address_kind <= KIND_CAND;
                default:      address_kind <= set_load ? KIND_CAND : KIND_NONE;
            endcase
        end

    // Read addresses
    // The first candidate is read in the cycle that loads its set word, so
    // a set takes six cycles and the gather stays ahead of the row issue.
    wire [4:0]   address_field = set_load ? set_word[4:0] : candidate_field;

    always @(posedge clock) begin
        case (gather_state)
            GATHER_IDLE:  read_address <= {gather_bank, 4'd9};
            GATHER_HEAD0: read_address <= {gather_bank, 4'd0};
            GATHER_HEAD1: read_address <= {gather_bank, 4'd1};
            default:      read_address <= {gather_bank, {2'b00, address_field[3:2]} + 4'd2};
        endcase
        address_lane <= address_field[1:0];
        address_hit  <= address_field[4];
    end

    // Set sequence
    always @(posedge clock) begin
        if (gather_state == GATHER_IDLE) begin
            word_row  <= 2'd2;
            word_lane <= 2'd0;
        end else if (set_load) begin
            word_row  <= (word_lane != 2'd2) ? word_row : word_row + 2'd1;
            word_lane <= (word_lane == 2'd2) ? 2'd0 : word_lane + 2'd1;
        end

        if (set_load) begin
            gather_hits  <= set_word;
            gather_layer <= 2'd1;
        end else if (gather_state == GATHER_SET)
            gather_layer <= 2'd0;
        else
            gather_layer <= gather_layer + 2'd1;

        if (gather_state == GATHER_IDLE)
            gather_set <= 3'd0;
        else if (push)
            gather_set <= gather_set + 3'd1;

        if (push) begin
            next_coordinates <= {push_outer, gather_inner};
            next_context     <= gather_context;
            next_set         <= gather_set;
            next_three       <= (missing_first != 3'd4);
            next_layer       <= missing_first[1:0];
            next_slot        <= gather_descriptor[69:68];
        end
    end

    // Returned rows
    always @(posedge clock) begin
        case (read_kind)
            KIND_DESC: begin
                gather_descriptor <= read_data;
                gather_set_count  <= descriptor_sets;
            end
            KIND_INNER0:
                gather_inner_low <= read_data;
            KIND_INNER1:
                gather_inner <= {read_data, gather_inner_low};
            default: ;
        endcase
        if (read_kind == KIND_CAND)
            gather_outer <= candidate_outer;
    end

    always @(posedge clock)
        if (push)
            set_info[{gather_context, gather_set}] <= {missing_first[1:0], gather_hits, push_outer};

    always @(*) begin
        context_allocate = (read_kind == KIND_INNER1);
        bank_release = (gather_state == GATHER_EMPTY && gather_layer == 2'd1) ||
                       (push && gather_last_set);
    end

    always @(posedge clock)
        if (context_allocate) begin
            context_descriptor[gather_context] <= gather_descriptor;
            context_inner[gather_context]      <= {read_data, gather_inner_low};
        end

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            bank_full <= 2'b00;
        else begin
            if (slot_fire && slot_last)
                bank_full[write_bank] <= 1'b1;
            if (bank_release)
                bank_full[gather_bank] <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Row issue, seven rows a set
    // ------------------------------------------------------------------------

    reg          issue_valid;
    reg  [2:0]   issue_row;
    reg  [1:0]   issue_slot;
    reg  [1:0]   fill_pending;
    wire         issue_free = !issue_valid || issue_row == 3'd6;
    wire         issue_start = issue_free && next_valid &&
                               (!next_three || fill_pending != 2'd3);

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            issue_valid  <= 1'b0;
            issue_row    <= 3'd0;
            fill_pending <= 2'd0;
        end else begin
            if (issue_start) begin
                issue_valid  <= 1'b1;
                issue_row    <= 3'd0;
            end else if (issue_valid && issue_row != 3'd6)
                issue_row <= issue_row + 3'd1;
            else
                issue_valid <= 1'b0;
            case ({issue_start && next_three, fill_grant0 || fill_grant1})
                2'b10:   fill_pending <= fill_pending + 2'd1;
                2'b01:   fill_pending <= fill_pending - 2'd1;
                default: ;
            endcase
        end

    always @(posedge clock)
        if (issue_start)
            issue_slot <= next_slot;

    // offset read address, a copy of the issue row and slot
    reg  [2:0]   offset_row;
    reg  [1:0]   offset_slot;

    (* keep *)
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            offset_row <= 3'd0;
        else if (issue_start)
            offset_row <= 3'd0;
        else if (issue_valid && offset_row != 3'd6)
            offset_row <= offset_row + 3'd1;

    (* keep *)
    always @(posedge clock)
        if (issue_start)
            offset_slot <= next_slot;

    // set tag follows the rows: missing layer, three-layer flag, set, context
    localparam TAG_WIDTH = 7;
    wire [TAG_WIDTH-1:0] issue_tag = {next_layer, next_three, next_set, next_context};
    reg  [TAG_WIDTH-1:0] set_tag;
    always @(posedge clock)
        if (issue_start)
            set_tag <= issue_tag;

    // The S row and offset pass the block RAM register and an output
    // register, so the stage tokens start a cycle after the issue.
    reg                   issue_valid_late;
    reg  [2:0]            issue_row_late;
    reg  [TAG_WIDTH-1:0]  set_tag_late;
    reg  [1:0]            issue_slot_late;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            issue_valid_late <= 1'b0;
        else
            issue_valid_late <= issue_valid;

    always @(posedge clock) begin
        issue_row_late  <= issue_row;
        set_tag_late    <= set_tag;
        issue_slot_late <= issue_slot;
    end

    // stage tokens: valid, row, set tag
    reg  [3:0]            token_row   [1:11];
    reg  [TAG_WIDTH-1:0]  token_tag   [1:11];
    reg  [11:1]           token_valid;
    integer               stage;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            token_valid <= 11'd0;
        else
            token_valid <= {token_valid[10:1], issue_valid_late};

    always @(posedge clock) begin
        token_row[1] <= {1'b0, issue_row_late};
        token_tag[1] <= set_tag_late;
        for (stage = 2; stage <= 11; stage = stage + 1) begin
            token_row[stage] <= token_row[stage-1];
            token_tag[stage] <= token_tag[stage-1];
        end
    end

    wire [1:0] tag_layer_7  = token_tag[7][6:5];
    wire       tag_three_11 = token_tag[11][4];

    // ------------------------------------------------------------------------
    // Row multipliers and adder tree
    // ------------------------------------------------------------------------

    reg  [215:0] s_row_read;
    reg  [215:0] s_row_data;
    reg  [17:0]  h_read;
    reg  [17:0]  h_value;
    reg  signed [ACC_WIDTH-1:0] h_term;
    reg  signed [ACC_WIDTH-1:0] h_term_delayed;

    // x changes with the first row of a set, one stage before its products.
    // The load enable is registered, one copy per four multipliers, and
    // loads the multipliers' own B operand registers.
    reg  [2:0] x_load;

    generate
        for (j = 0; j < 3; j = j + 1) begin : x_load_copy
            (* keep *)
            always @(posedge clock or negedge reset_n)
                if (!reset_n)
                    x_load[j] <= 1'b0;
                else
                    x_load[j] <= issue_valid_late && issue_row_late == 3'd0;
        end
    endgenerate

    assign next_release = x_load[0];

    always @(posedge clock) begin
        s_row_read <= s_store[{issue_slot, issue_row}];
        h_read     <= h_store[{offset_slot, offset_row}];
        s_row_data <= s_row_read;
        h_value    <= h_read;
    end

    // The rounding half rides with the offset, so every residual sum, also
    // the ones handed to a fill unit, is rounded by a plain shift.
    always @(posedge clock) begin
        h_term         <= ($signed({{(ACC_WIDTH-18){h_value[17]}}, h_value}) <<< R_SHIFT) +
                          ($signed({{(ACC_WIDTH-1){1'b0}}, 1'b1}) <<< (R_SHIFT - 1));
        h_term_delayed <= h_term;
    end

    // product[j] = S_kj * x_j, with the S row and x registered inside the
    // DSP block and the product registered at its output: two clocks from
    // s_row_data and the x load, as the fabric registers were before.
    wire signed [35:0] product [0:11];
    generate
        for (j = 0; j < 12; j = j + 1) begin : row_multiplier
            dsp_multiply #(
                .LOAD_B (1)
            ) multiplier (
                .clock    (clock),
                .enable_a (1'b1),
                .enable_b (x_load[j / 4]),
                .a        (s_row_data[18*j +: 18]),
                .b        (next_coordinates[18*j +: 18]),
                .p        (product[j])
            );
        end
    endgenerate

    reg  signed [36:0] level1 [0:5];
    reg  signed [ACC_WIDTH-1:0] level1_h;
    reg  signed [37:0] level2 [0:2];
    reg  signed [ACC_WIDTH-1:0] level2_h;
    reg  signed [38:0] level3;
    reg  signed [ACC_WIDTH-1:0] level3_h;
    reg  signed [ACC_WIDTH-1:0] residual_sum;

    integer pair;

    always @(posedge clock) begin
        for (pair = 0; pair < 6; pair = pair + 1)
            level1[pair] <= product[2*pair] + product[2*pair+1];
        level1_h <= h_term_delayed;
        level2[0] <= level1[0] + level1[1];
        level2[1] <= level1[2] + level1[3];
        level2[2] <= level1[4] + level1[5];
        level2_h <= level1_h;
        level3    <= level2[0] + level2[1];
        level3_h  <= $signed({{2{level2[2][37]}}, level2[2]}) + level2_h;
        residual_sum <= level3 + level3_h;
    end

    // ------------------------------------------------------------------------
    // Four-layer sets: round, square, sum
    // ------------------------------------------------------------------------

    // The residual is rounded into a register of its own, so that the
    // squarer's operand registers are loaded straight from a flip-flop.
    reg  [17:0] residual;
    wire [35:0] square;
    reg  [36:0] chi2_sum;

    always @(posedge clock)
        residual <= round_saturate(residual_sum);

    dsp_multiply squarer (
        .clock    (clock),
        .enable_a (1'b1),
        .enable_b (1'b1),
        .a        (residual),
        .b        (residual),
        .p        (square)
    );

    always @(posedge clock)
        chi2_sum <= (token_row[10] == 4'd0 ? 37'd0 : chi2_sum) + {1'b0, square};

    // ------------------------------------------------------------------------
    // Three-layer sets: collect residuals for a fill unit
    // ------------------------------------------------------------------------

    // The residual rows of a set are written straight into one of four
    // request slots in block RAM, three rows to a 120-bit beat, and a request
    // is sent from there. A set is issued only while fewer than three wait
    // for a grant, and at most one more is being sent, so the slot being
    // collected is always free and no buffer is ever copied.
    reg  [1:0]   token_slot [1:7];
    integer      slot_stage;

    always @(posedge clock) begin
        token_slot[1] <= issue_slot_late;
        for (slot_stage = 2; slot_stage <= 7; slot_stage = slot_stage + 1)
            token_slot[slot_stage] <= token_slot[slot_stage-1];
    end

    // row 3b+g of a set goes to column group g of beat b
    reg  [2:0]   write_group;
    reg  [1:0]   write_beat;
    reg          collect_done;
    reg  [1:0]   collect_pointer;
    reg  [1:0]   send_pointer;
    reg  [1:0]   waiting;
    wire [7:0]   request_tag = {tag_layer_7, token_slot[7], token_tag[7][3:0]};

    // The request tag sits beside group 0 and is written with each of its
    // rows. Only the copy written with row 6, as the set completes, is sent.
    (* ram_style = "block", no_rw_check *)
    reg  [127:0] request_memory [0:15];

    wire         collect_next = token_valid[6] && token_tag[6][4];
    reg  [2:0]   group_next;
    reg  [1:0]   beat_next;

    always @(*)
        case (token_row[6][2:0])
            3'd0:    {beat_next, group_next} = {2'd0, 3'b001};
            3'd1:    {beat_next, group_next} = {2'd0, 3'b010};
            3'd2:    {beat_next, group_next} = {2'd0, 3'b100};
            3'd3:    {beat_next, group_next} = {2'd1, 3'b001};
            3'd4:    {beat_next, group_next} = {2'd1, 3'b010};
            3'd5:    {beat_next, group_next} = {2'd1, 3'b100};
            default: {beat_next, group_next} = {2'd2, 3'b001};
        endcase

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            write_group  <= 3'd0;
            collect_done <= 1'b0;
        end else begin
            write_group  <= collect_next ? group_next : 3'd0;
            collect_done <= collect_next && token_row[6] == 4'd6;
        end

    always @(posedge clock)
        write_beat <= beat_next;

    always @(posedge clock) begin
        if (write_group[0])
            request_memory[{collect_pointer, write_beat}][47:0]   <= {request_tag, residual_sum};
        if (write_group[1])
            request_memory[{collect_pointer, write_beat}][87:48]  <= residual_sum;
        if (write_group[2])
            request_memory[{collect_pointer, write_beat}][127:88] <= residual_sum;
    end

    // ------------------------------------------------------------------------
    // Fill request in three beats
    // ------------------------------------------------------------------------

    // A grant starts three beats, low rows first, towards the granted unit.
    // Both units share the one beat register, which is zero while it does not
    // send. The cluster steers it with its own copy of the grants.
    reg          send_to0;
    reg          send_to1;
    reg  [1:0]   send_beat;
    wire         sending = send_to0 || send_to1;
    wire         granted = fill_grant0 || fill_grant1;
    wire         send_end = !granted && sending && send_beat == 2'd2;
    wire [1:0]   send_beat_next = granted ? 2'd0 : sending ? send_beat + 2'd1 : send_beat;
    wire [1:0]   send_pointer_next = send_end ? send_pointer + 2'd1 : send_pointer;
    wire [1:0]   read_beat_next = granted ? 2'd1 : (sending && send_beat == 2'd0) ? 2'd2 : 2'd0;
    reg  [127:0] request_read;
    reg  [127:0] request_word;

    // A beat passes the block RAM register and an output register, so it is
    // read two cycles ahead. Beat 0 of the next request is read while no
    // grant is known, beat 1 in the cycle of the grant and beat 2 after it.
    // A grant needs a waiting request, so the slot being sent is never the
    // slot being collected and no beat that is sent is read while written.
    always @(posedge clock) begin
        request_read <= request_memory[{send_pointer_next, read_beat_next}];
        request_word <= request_read;
    end

    wire [119:0] read_beat = {request_word[127:48], request_word[39:0]};
    wire [119:0] send_word = (send_beat == 2'd2) ?
                             {72'd0, request_word[47:40], read_beat[39:0]} : read_beat;

    assign fill_request_valid = waiting != 2'd0 && !sending;
    assign fill_waiting       = waiting;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            send_to0        <= 1'b0;
            send_to1        <= 1'b0;
            send_beat       <= 2'd0;
            send_pointer    <= 2'd0;
            collect_pointer <= 2'd0;
            waiting         <= 2'd0;
        end else begin
            send_beat    <= send_beat_next;
            send_pointer <= send_pointer_next;
            if (granted) begin
                send_to0 <= fill_grant0;
                send_to1 <= fill_grant1;
            end else if (send_end) begin
                send_to0 <= 1'b0;
                send_to1 <= 1'b0;
            end
            if (collect_done)
                collect_pointer <= collect_pointer + 2'd1;
            case ({collect_done, granted})
                2'b10:   waiting <= waiting + 2'd1;
                2'b01:   waiting <= waiting - 2'd1;
                default: ;
            endcase
        end

    always @(posedge clock)
        fill_beat <= sending ? send_word : 120'd0;

    // ------------------------------------------------------------------------
    // Set completions: own sums and both fill units
    // ------------------------------------------------------------------------

    // Each fill unit returns at most once in three cycles and own sums come
    // once in seven, so one holding register per source never overflows
    // with the fixed priority fill 0, fill 1, own. The cut is compared as a
    // result enters its holding register.
    reg          hold_own_valid;
    reg  [3:0]   hold_own_tag;
    reg  [36:0]  hold_own_chi2;
    reg          hold_own_pass;
    reg          hold0_valid;
    reg  [3:0]   hold0_tag;
    reg  [17:0]  hold0_xhat;
    reg  [36:0]  hold0_chi2;
    reg          hold0_pass;
    reg          hold1_valid;
    reg  [3:0]   hold1_tag;
    reg  [17:0]  hold1_xhat;
    reg  [36:0]  hold1_chi2;
    reg          hold1_pass;

    wire own_done = token_valid[11] && token_row[11] == 4'd6 && !tag_three_11;
    wire pop0     = hold0_valid;
    wire pop1     = hold1_valid && !hold0_valid;
    wire pop_own  = hold_own_valid && !hold0_valid && !hold1_valid;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            hold_own_valid <= 1'b0;
            hold0_valid    <= 1'b0;
            hold1_valid    <= 1'b0;
        end else begin
            hold_own_valid <= own_done || (hold_own_valid && !pop_own);
            hold0_valid    <= fill_return0_valid || (hold0_valid && !pop0);
            hold1_valid    <= fill_return1_valid || (hold1_valid && !pop1);
        end

    always @(posedge clock) begin
        if (own_done) begin
            hold_own_tag  <= token_tag[11][3:0];
            hold_own_chi2 <= chi2_sum;
            hold_own_pass <= chi2_sum < {5'd0, chi2_cut};
        end
        if (fill_return0_valid) begin
            hold0_tag  <= fill_return0_tag;
            hold0_xhat <= fill_return0_xhat;
            hold0_chi2 <= fill_return0_chi2;
            hold0_pass <= fill_return0_chi2 < {5'd0, chi2_cut};
        end
        if (fill_return1_valid) begin
            hold1_tag  <= fill_return1_tag;
            hold1_xhat <= fill_return1_xhat;
            hold1_chi2 <= fill_return1_chi2;
            hold1_pass <= fill_return1_chi2 < {5'd0, chi2_cut};
        end
    end

    // Key order is the best-track order: four layers first, then lower
    // chi2, then lower set index, so the best set is the smallest key.
    localparam KEY_WIDTH = 41;

    reg          update_valid;
    reg          update_pass;
    reg          update_context;
    reg  [KEY_WIDTH-1:0] update_key;
    reg  [17:0]  update_xhat;
    reg  [36:0]  pop_chi2;
    reg  [3:0]   pop_tag;
    reg          pop_pass;

    always @(*)
        if (pop0) begin
            pop_chi2 = hold0_chi2;
            pop_tag  = hold0_tag;
            pop_pass = hold0_pass;
        end else if (pop1) begin
            pop_chi2 = hold1_chi2;
            pop_tag  = hold1_tag;
            pop_pass = hold1_pass;
        end else begin
            pop_chi2 = hold_own_chi2;
            pop_tag  = hold_own_tag;
            pop_pass = hold_own_pass;
        end

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            update_valid <= 1'b0;
        else
            update_valid <= pop0 || pop1 || pop_own;

    always @(posedge clock) begin
        update_pass    <= pop_pass;
        update_context <= pop_tag[0];
        update_key     <= {!pop_own, pop_chi2, pop_tag[3:1]};
        update_xhat    <= pop0 ? hold0_xhat : hold1_xhat;
    end

    // ------------------------------------------------------------------------
    // Best track per context
    // ------------------------------------------------------------------------

    reg  [1:0]   best_valid;
    reg  [KEY_WIDTH-1:0] best_key [0:1];
    reg  [17:0]  best_xhat [0:1];
    reg  [3:0]   context_done [0:1];
    reg  [3:0]   context_set_count [0:1];
    reg  [1:0]   context_complete;
    reg  [1:0]   complete_early;
    reg          output_context;
    wire         output_complete;
    wire         output_load;

    // The key is compared in the cycle before the update is applied, with
    // the best key and with the update ahead of it. When that update went
    // to the same context and was taken, it is the best key now.
    reg          decide_valid;
    reg          decide_pass;
    reg          decide_context;
    reg  [KEY_WIDTH-1:0] decide_key;
    reg  [17:0]  decide_xhat;
    reg          decide_follows;
    reg          decide_lower_previous;
    reg  [1:0]   decide_lower_best;
    reg  [1:0]   applied;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            decide_valid <= 1'b0;
        else
            decide_valid <= update_valid;

    always @(posedge clock) begin
        decide_pass           <= update_pass;
        decide_context        <= update_context;
        decide_key            <= update_key;
        decide_xhat           <= update_xhat;
        decide_follows        <= decide_valid && decide_context == update_context;
        decide_lower_previous <= update_key < decide_key;
    end

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : seed_context
            wire mine   = decide_valid && decide_context == c;
            wire lower  = (decide_follows && applied[c]) ? decide_lower_previous : decide_lower_best[c];
            wire better = mine && decide_pass && lower;

            always @(posedge clock) begin
                decide_lower_best[c] <= update_key < best_key[c];
                applied[c]           <= better;
            end

            always @(posedge clock or negedge reset_n)
                if (!reset_n)
                    best_valid[c] <= 1'b0;
                else if (context_allocate && gather_context == c)
                    best_valid[c] <= 1'b0;
                else if (better)
                    best_valid[c] <= 1'b1;

            // Completion is seen two cycles after the last update, which
            // leaves the best set's record time for both of its registers.
            always @(posedge clock or negedge reset_n)
                if (!reset_n) begin
                    complete_early[c]   <= 1'b0;
                    context_complete[c] <= 1'b0;
                end else begin
                    complete_early[c]   <= context_active[c] && context_done[c] == context_set_count[c] &&
                                           !(output_load && output_context == c);
                    context_complete[c] <= complete_early[c] && !(output_load && output_context == c);
                end

            always @(posedge clock)
                if (context_allocate && gather_context == c) begin
                    best_key[c]          <= {KEY_WIDTH{1'b1}};
                    context_done[c]      <= 4'd0;
                    context_set_count[c] <= gather_set_count;
                end else begin
                    if (better) begin
                        best_key[c]  <= decide_key;
                        best_xhat[c] <= decide_xhat;
                    end
                    if (mine)
                        context_done[c] <= context_done[c] + 4'd1;
                end
        end
    endgenerate

    reg          result_full;
    reg          result_sending;
    reg  [1:0]   result_count;
    wire         result_done = result_sending && result_count == 2'd3;

    assign output_complete = context_complete[output_context];
    assign output_load = output_complete && (!result_full || result_done);

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            context_active <= 2'b00;
            output_context <= 1'b0;
        end else begin
            if (context_allocate)
                context_active[gather_context] <= 1'b1;
            if (output_load) begin
                context_active[output_context] <= 1'b0;
                output_context <= ~output_context;
            end
        end

    // ------------------------------------------------------------------------
    // Seed result
    // ------------------------------------------------------------------------

    wire [KEY_WIDTH-1:0] output_key = best_key[output_context];
    wire        output_four = !output_key[40];
    wire [36:0] output_chi2 = output_key[39:3];
    wire [2:0]  output_set  = output_key[2:0];
    reg  [93:0] best_read;
    reg  [93:0] best_info;

    // The best set's record is read two cycles late from the current
    // address, through the block RAM register and an output register. Key
    // and context are settled at least two cycles before output_load, the
    // only cycle the record is used, and the context has no set left to write.
    always @(posedge clock) begin
        best_read <= set_info[{output_context, output_set}];
        best_info <= best_read;
    end

    // The context's own fields are registered from the output context
    // every cycle. They are settled in the cycle before output_load too,
    // since the key and context are, so only the set record is used in the
    // cycle it arrives.
    reg  [71:0]  load_descriptor;
    reg  [3:0]   load_set_count;
    reg  [143:0] load_inner;
    reg          load_track;
    reg  [2:0]   load_set;
    reg  [23:0]  load_chi2;
    reg          load_four;
    reg  [17:0]  load_xhat;

    always @(posedge clock) begin
        load_descriptor <= context_descriptor[output_context];
        load_set_count  <= context_set_count[output_context];
        load_track      <= best_valid[output_context];
        load_inner      <= best_valid[output_context] ? context_inner[output_context] : 144'd0;
        load_set        <= best_valid[output_context] ? output_set : 3'd0;
        load_chi2       <= !best_valid[output_context] ? 24'd0 :
                           (output_chi2[36:24] != 13'd0) ? 24'hffffff : output_chi2[23:0];
        load_four       <= output_four;
        load_xhat       <= best_xhat[output_context];
    end

    wire [1:0]  best_layer = best_info[93:92];
    reg  [71:0] best_outer;

    integer layer;

    always @(*) begin
        best_outer = load_track ? best_info[71:0] : 72'd0;
        for (layer = 0; layer < 4; layer = layer + 1)
            if (load_track && !load_four && best_layer == layer[1:0])
                best_outer[18*layer +: 18] = load_xhat;
    end

    // ------------------------------------------------------------------------
    // Result in four beats
    // ------------------------------------------------------------------------

    // The collector's grant starts four beats of 85 bits, low bits first.
    // As with the fill beats, the beat register is zero while idle.
    reg  [339:0] result_word;
    reg  [3:0]   result_step;

    genvar e;

    assign result_valid = result_full && !result_sending;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            result_full    <= 1'b0;
            result_sending <= 1'b0;
            result_count   <= 2'd0;
        end else begin
            if (output_load)
                result_full <= 1'b1;
            else if (result_done)
                result_full <= 1'b0;
            if (result_grant) begin
                result_sending <= 1'b1;
                result_count   <= 2'd0;
            end else if (result_sending) begin
                result_count <= result_count + 2'd1;
                if (result_count == 2'd3)
                    result_sending <= 1'b0;
            end
        end

    generate
        for (e = 0; e < 4; e = e + 1) begin : result_step_copy
            (* keep *)
            always @(posedge clock or negedge reset_n)
                if (!reset_n)
                    result_step[e] <= 1'b0;
                else
                    result_step[e] <= result_grant || (result_sending && result_count != 2'd3);
        end
    endgenerate

    wire [339:0] result_load_word = {
        load_descriptor,
        load_track,
        load_set,
        load_track ? best_info[91:72] : 20'd0,
        load_chi2,
        load_set_count,
        best_outer,
        load_inner
    };
    wire [339:0] result_shifted = {85'd0, result_word[339:85]};

    generate
        for (e = 0; e < 4; e = e + 1) begin : result_slice
            always @(posedge clock)
                if (output_load)
                    result_word[85*e +: 85] <= result_load_word[85*e +: 85];
                else if (result_step[e])
                    result_word[85*e +: 85] <= result_shifted[85*e +: 85];
        end
    endgenerate

    always @(posedge clock)
        result_beat <= result_sending ? result_word[84:0] : 85'd0;

endmodule
