// ============================================================================
// accumulator_extract.v  Cell search and hit-set extraction
// ============================================================================

module accumulator_extract (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         min_layers_three,

    input  wire         flag_write,
    input  wire         flag_buffer,
    input  wire [3:0]   flag_column,
    input  wire [15:0]  flag_four,
    input  wire [15:0]  flag_three,

    input  wire         seed_available,
    input  wire         seed_flag_buffer,
    input  wire [1:0]   seed_bin_buffer,
    input  wire [2:0]   seed_slot,
    output reg          seed_taken,
    output reg          flag_release,
    output reg          flag_release_buffer,

    output reg  [2:0]   bin_select,
    output wire [3:0]   bin_row,
    output wire [3:0]   bin_column,
    input  wire [15:0]  bin_match,
    input  wire [31:0]  bin_layer,
    output reg          bin_release,
    output reg  [1:0]   bin_release_buffer,

    output wire         result_valid,
    input  wire         result_ready,
    output wire [2:0]   result_slot,
    output wire [3:0]   result_count,
    output wire [159:0] result_sets
);

    // Encoders and single-bit tests
    // Trees over 4-bit groups take about half the LUT levels of a priority
    // chain. single16 keeps the search's empty flags off the carry chain.
    function [1:0] lowest4;
        input [3:0] value;
        lowest4 = value[0] ? 2'd0 : value[1] ? 2'd1 : value[2] ? 2'd2 : value[3] ? 2'd3 : 2'd0;
    endfunction

    function single4;
        input [3:0] value;
        single4 = (value == 4'b0000) | (value == 4'b0001) | (value == 4'b0010) |
                  (value == 4'b0100) | (value == 4'b1000);
    endfunction

    function [2:0] lowest8;
        input [7:0] value;
        lowest8 = (|value[3:0]) ? {1'b0, lowest4(value[3:0])} : {|value[7:4], lowest4(value[7:4])};
    endfunction

    // The index within every group is found beside the group's presence, so
    // the group select is the last step
    function [3:0] lowest16;
        input [15:0] value;
        reg   [3:0]  any;
        reg   [7:0]  local_index;
        reg   [1:0]  group;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                any[k]                = |value[4*k +: 4];
                local_index[2*k +: 2] = lowest4(value[4*k +: 4]);
            end
            group    = lowest4(any);
            lowest16 = {group, local_index[2*group +: 2]};
        end
    endfunction

    function [4:0] lowest32;
        input [31:0] value;
        reg   [3:0]  any;
        reg   [11:0] local_index;
        reg   [1:0]  group;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                any[k]                = |value[8*k +: 8];
                local_index[3*k +: 3] = lowest8(value[8*k +: 8]);
            end
            group    = lowest4(any);
            lowest32 = {group, local_index[3*group +: 3]};
        end
    endfunction

    // At most one bit set
    function single16;
        input [15:0] value;
        reg   [3:0]  any;
        reg          groups_single;
        integer k;
        begin
            groups_single = 1'b1;
            for (k = 0; k < 4; k = k + 1) begin
                any[k]        = |value[4*k +: 4];
                groups_single = groups_single & single4(value[4*k +: 4]);
            end
            single16 = groups_single & single4(any);
        end
    endfunction

    function single32;
        input [31:0] value;
        single32 = single16(value[15:0]) & single16(value[31:16]) &
                   ~(|value[15:0] & |value[31:16]);
    endfunction

    // ------------------------------------------------------------------------
    // Cell flags
    // ------------------------------------------------------------------------
    // One word per column: three-layer rows [31:16], four-layer rows [15:0].

    reg  [15:0] summary_four_zero;
    reg  [15:0] summary_three_zero;
    reg  [15:0] summary_four_one;
    reg  [15:0] summary_three_one;
    reg  [4:0]  unit;
    wire [31:0] flags_zero;
    wire [31:0] flags_one;

    accumulator_lutram #(.WIDTH(32)) flags_buffer_zero (
        .clock         (clock),
        .write_enable  (flag_write & ~flag_buffer),
        .write_address (flag_column),
        .write_data    ({flag_three, flag_four}),
        .read_address  (unit[3:0]),
        .read_data     (flags_zero)
    );

    accumulator_lutram #(.WIDTH(32)) flags_buffer_one (
        .clock         (clock),
        .write_enable  (flag_write & flag_buffer),
        .write_address (flag_column),
        .write_data    ({flag_three, flag_four}),
        .read_address  (unit[3:0]),
        .read_data     (flags_one)
    );

    always @(posedge clock)
        if (flag_write) begin
            if (flag_buffer) begin
                summary_four_one[flag_column]   <= |flag_four;
                summary_three_one[flag_column]  <= |flag_three;
            end else begin
                summary_four_zero[flag_column]  <= |flag_four;
                summary_three_zero[flag_column] <= |flag_three;
            end
        end

    // ------------------------------------------------------------------------
    // Cell finder
    // ------------------------------------------------------------------------
    // Units 0 to 15 are the columns of four-layer cells, units 16 to 31 those
    // of three-layer cells, so the unit order is the visiting order. Units are
    // picked, their row vectors read, and the rows emitted one cell a cycle.

    reg        finder_active;
    reg        finder_buffer;
    reg [1:0]  finder_bin;
    reg [2:0]  finder_slot;
    reg [1:0]  finder_sequence;
    reg [31:0] remaining;
    reg        unit_valid;
    reg        column_valid;
    reg [3:0]  column_unit;
    reg [15:0] column_rows;
    reg        cell_valid;
    reg [3:0]  cell_unit;
    reg [15:0] cell_rest;
    reg [3:0]  cell_row;
    reg [1:0]  taken_delay;

    wire        token_ready;
    wire        seed_ending;
    reg  [1:0]  search_sequence;

    // The finder is stopped one cycle after the 32nd step, or two after the
    // 8th set, if it is still on the seed being searched (the search can lag
    // up to three seeds, hence the 2-bit sequence numbers). Every token still
    // queued is then of that seed, so the queue is flushed and the end token
    // goes straight in, and a new seed may start in the same cycle. This
    // keeps a seed that is cut short at 32 steps within 39 cycles. The stop
    // is registered because the search state is too far from the finder.
    // The finder can only have left the seed by an end token in the cycle
    // before, so the stop is taken unless that token was sent.
    //
    // The stop and the start hold-off are kept as registers of their own,
    // each equal to the term it replaces, so that the finder does not wait
    // on seed_taken and flag_release, which are placed beside their loads in
    // the engine.
    wire        same_seed   = finder_active & (finder_sequence == search_sequence);
    reg         abort;
    reg         start_allowed;
    wire        send_cell   = cell_valid & token_ready;
    reg         cell_single;
    wire        cell_take   = ~cell_valid | (send_cell & cell_single);
    wire        column_take = ~column_valid | cell_take;
    wire        unit_take   = finder_active & (~unit_valid | column_take);
    reg         remaining_empty;
    reg         finder_idle;
    wire        send_end    = finder_active & (abort | (finder_idle & token_ready));
    wire        start       = (~finder_active | send_end) & seed_available & start_allowed;
    wire [31:0] unit_flags  = finder_buffer ? flags_one : flags_zero;

    // The next cell comes from the column in hand when the current cell is
    // its last, and from the rows left over otherwise.
    wire [15:0] cell_source      = (~cell_valid | cell_single) ? column_rows : cell_rest;
    wire [15:0] cell_source_rest = cell_source & (cell_source - 16'd1);

    // First unit of the flag buffer that starts next, kept ready for the
    // start. The summary is registered once more first, so the priority
    // encoder starts at a local register. The flag buffer is reported full
    // two cycles after its last write to let both stages settle, and after
    // a start the buffer select takes three cycles to reach the first unit,
    // so no seed starts in that time.
    reg  [31:0] summary;
    reg  [4:0]  first_unit;
    reg         any_unit;
    reg  [31:0] later_units;
    reg         no_later;
    reg         later_single;

    always @(posedge clock) begin
        summary     <= seed_flag_buffer
                       ? {summary_three_one & {16{min_layers_three}}, summary_four_one}
                       : {summary_three_zero & {16{min_layers_three}}, summary_four_zero};
        first_unit  <= lowest32(summary);
        any_unit    <= |summary;
        later_units <= summary & (summary - 32'd1);
        no_later    <= ~|(summary & (summary - 32'd1));
        later_single <= single32(summary & (summary - 32'd1));
    end

    // Next finder state
    // finder_idle is registered from these, so start depends on six
    // registers only and not on the take chain of the finder stages. The
    // empty test after a take is an at-most-one-bit tree, off the carry chain.
    // remaining_single holds single32(remaining) for the register in hand,
    // so the empty flag after a take is a register and not a tree behind
    // the take chain.
    reg         remaining_single;
    wire [31:0] remaining_rest       = remaining & (remaining - 32'd1);
    wire        unit_valid_next      = start ? any_unit : abort ? 1'b0 :
                                       unit_take ? ~remaining_empty : unit_valid;
    wire        remaining_empty_next = start ? no_later : abort ? 1'b1 :
                                       unit_take ? remaining_single : remaining_empty;
    wire        remaining_single_next = start ? later_single : abort ? 1'b1 :
                                        unit_take ? single32(remaining_rest) : remaining_single;
    wire        column_valid_next    = ~abort & (column_take ? unit_valid : column_valid);
    wire        cell_valid_next      = ~abort & (cell_take ? column_valid : cell_valid);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            finder_active   <= 1'b0;
            finder_sequence <= 2'd0;
            abort           <= 1'b0;
            start_allowed   <= 1'b1;
            seed_taken      <= 1'b0;
            taken_delay     <= 2'b00;
            flag_release    <= 1'b0;
            remaining       <= 32'd0;
            remaining_empty <= 1'b1;
            remaining_single <= 1'b1;
            unit_valid      <= 1'b0;
            column_valid    <= 1'b0;
            cell_valid      <= 1'b0;
            finder_idle     <= 1'b1;
        end else begin
            seed_taken    <= start;
            taken_delay   <= {taken_delay[0], seed_taken};
            flag_release  <= send_end;
            abort         <= seed_ending & same_seed & ~send_end;
            start_allowed <= ~start & ~seed_taken & ~taken_delay[0];

            unit_valid      <= unit_valid_next;
            remaining_empty <= remaining_empty_next;
            remaining_single <= remaining_single_next;
            column_valid    <= column_valid_next;
            cell_valid      <= cell_valid_next;
            finder_idle     <= ~cell_valid_next & ~column_valid_next &
                               ~unit_valid_next & remaining_empty_next;

            if (start)
                remaining <= later_units;
            else if (abort)
                remaining <= 32'd0;
            else if (unit_take)
                remaining <= remaining_rest;

            if (send_end) begin
                finder_active   <= 1'b0;
                finder_sequence <= finder_sequence + 2'd1;
            end
            if (start)
                finder_active <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (start) begin
            finder_buffer <= seed_flag_buffer;
            finder_bin    <= seed_bin_buffer;
            finder_slot   <= seed_slot;
        end
        if (send_end)
            flag_release_buffer <= finder_buffer;

        if (start)
            unit <= first_unit;
        else if (unit_take)
            unit <= lowest32(remaining);
        if (column_take) begin
            column_unit <= unit[3:0];
            column_rows <= unit[4] ? unit_flags[31:16] : unit_flags[15:0];
        end
        if (cell_take)
            cell_unit <= column_unit;
        if (cell_take || send_cell) begin
            cell_rest   <= cell_source_rest;
            cell_row    <= lowest16(cell_source);
            cell_single <= single16(cell_source);
        end
    end

    // ------------------------------------------------------------------------
    // Cell queue
    // ------------------------------------------------------------------------
    // Token: end [13], row [12:9], column [8:5], bin buffer [4:3], slot [2:0].
    // Two entries, so the finder sees a registered ready.

    wire        push       = send_cell | send_end;
    wire [13:0] push_token = {send_end, send_end ? 8'd0 : {cell_row, cell_unit},
                              finder_bin, finder_slot};

    reg         head_valid;
    reg  [13:0] head;
    reg         spare_valid;
    reg  [13:0] spare;
    wire        list_accept;
    wire        pop        = head_valid & list_accept;
    wire        head_load  = abort | pop | ~head_valid;
    wire        from_spare = spare_valid & ~abort;

    assign token_ready = ~spare_valid;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (head_load)
                head_valid <= from_spare | push;
            if (abort || (pop && spare_valid))
                spare_valid <= 1'b0;
            else if (push && head_valid && !pop)
                spare_valid <= 1'b1;
        end
    end

    // The head's bin buffer is also kept one-hot for the bin store select
    wire [1:0] head_buffer_next = from_spare ? spare[4:3] : finder_bin;

    always @(posedge clock) begin
        if (head_load) begin
            head       <= from_spare ? spare : push_token;
            bin_select <= 3'b001 << head_buffer_next;
        end
        if (push && head_valid && !pop)
            spare <= push_token;
    end

    // ------------------------------------------------------------------------
    // Candidate lists
    // ------------------------------------------------------------------------

    assign bin_row    = head[12:9];
    assign bin_column = head[8:5];

    wire [63:0] head_lists;

    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : candidate
            wire       match = bin_match[j];
            wire [1:0] layer = bin_layer[2*j +: 2];
            assign head_lists[j]      = match & (layer == 2'd0);
            assign head_lists[16 + j] = match & (layer == 2'd1);
            assign head_lists[32 + j] = match & (layer == 2'd2);
            assign head_lists[48 + j] = match & (layer == 2'd3);
        end
    endgenerate

    reg        list_valid;
    reg        list_end;
    reg [2:0]  list_slot;
    reg [63:0] list_lists;
    wire       search_take;

    assign list_accept = ~list_valid | search_take;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            list_valid  <= 1'b0;
            bin_release <= 1'b0;
        end else begin
            if (abort)
                list_valid <= 1'b0;
            else if (list_accept)
                list_valid <= head_valid;
            bin_release <= pop & head[13];
        end
    end

    always @(posedge clock) begin
        if (list_accept) begin
            list_end   <= head[13];
            list_slot  <= head[2:0];
            list_lists <= head_lists;
        end
        if (pop)
            bin_release_buffer <= head[4:3];
    end

    // ------------------------------------------------------------------------
    // Combination search
    // ------------------------------------------------------------------------
    // Odometer over the four lists, layer 0 fastest. Per layer, remain holds
    // the candidates after the current choice and restart the list without
    // its first entry. An empty list is the single "none" choice.

    reg        search_cell;
    reg [5:0]  steps;
    reg        search_done;

    reg        emit_valid;
    reg        emit_end;
    reg [19:0] emit_set;
    reg [2:0]  emit_slot;
    reg [3:0]  count;
    reg        count_full;
    wire [159:0] sets;

    wire emit_hold  = emit_valid & emit_end & ~result_ready;
    wire emit_ready = ~emit_hold;

    wire stop_seed = search_done | (count_full & ~(emit_valid & emit_end));

    wire [3:0] remain_empty;
    wire       step_now    = search_cell & ~stop_seed & emit_ready;
    wire       last        = &remain_empty;
    wire       search_free = ~search_cell | stop_seed;
    wire       take_cell   = list_valid & ~list_end & emit_ready & (search_free | last);
    wire       take_end    = list_valid & list_end & emit_ready & search_free;
    wire       load        = take_cell & ~stop_seed;

    assign search_take = list_valid & emit_ready & (search_free | (~list_end & last));

    wire [2:0]  carry_chain;
    wire [3:0]  carry = {carry_chain, 1'b1};
    wire [19:0] step_set;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : layer
            reg        present;
            reg [3:0]  choice;
            reg [3:0]  first;
            reg [15:0] remain;
            reg [15:0] restart;
            reg        empty;
            reg        restart_empty;

            // A layer that steps on is never empty, and a new cell is loaded
            // only when every layer is empty, so one encoder serves both.
            wire [15:0] list_entry  = list_lists[16*l +: 16];
            wire [15:0] source      = (search_cell & ~empty) ? remain : list_entry;
            wire [15:0] source_rest = source & (source - 16'd1);
            wire [3:0]  source_low  = lowest16(source);
            wire        source_last = single16(source);

            assign remain_empty[l]    = empty;
            assign step_set[5*l +: 5] = {present, choice};
            if (l < 3) begin : chain
                assign carry_chain[l] = carry[l] & empty;
            end

            always @(posedge clock) begin
                if (step_now && carry[l]) begin
                    if (!empty) begin
                        choice <= source_low;
                        remain <= source_rest;
                        empty  <= source_last;
                    end else begin
                        choice <= first;
                        remain <= restart;
                        empty  <= restart_empty;
                    end
                end
                if (load) begin
                    present       <= |list_entry;
                    first         <= source_low;
                    choice        <= source_low;
                    restart       <= source_rest;
                    remain        <= source_rest;
                    restart_empty <= source_last;
                    empty         <= source_last;
                end
            end
        end
    endgenerate

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            search_cell     <= 1'b0;
            steps           <= 6'd0;
            search_done     <= 1'b0;
            search_sequence <= 2'd0;
        end else begin
            if (step_now) begin
                steps <= steps + 6'd1;
                if (steps == 6'd31)
                    search_done <= 1'b1;
                if (last)
                    search_cell <= 1'b0;
            end
            if (stop_seed)
                search_cell <= 1'b0;
            if (load)
                search_cell <= 1'b1;
            if (take_end) begin
                search_cell     <= 1'b0;
                steps           <= 6'd0;
                search_done     <= 1'b0;
                search_sequence <= search_sequence + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Set emission
    // ------------------------------------------------------------------------

    // The duplicate test of a set is made one cycle early, against the step
    // set that becomes emit_set. A set stored in that cycle is compared with
    // emit_set instead, since its slot does not hold it yet.
    wire [7:0] stored_equal;
    wire       handoff = emit_valid & emit_end & result_ready;
    wire       store;
    reg  [7:0] filled;
    reg  [7:0] equal_stored;
    reg        equal_last;
    wire       duplicate = |{equal_stored, equal_last};

    generate
        for (j = 0; j < 8; j = j + 1) begin : stored
            reg [19:0] set;

            always @(posedge clock or negedge reset_n)
                if (!reset_n)
                    set <= 20'd0;
                else if (handoff)
                    set <= 20'd0;
                else if (store && count == j)
                    set <= emit_set;

            assign stored_equal[j]  = set == step_set;
            assign sets[20*j +: 20] = set;
        end
    endgenerate

    assign store = emit_valid & ~emit_end & ~count_full & ~duplicate;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            filled <= 8'd0;
        else if (handoff)
            filled <= 8'd0;
        else if (store)
            filled <= filled | (8'd1 << count[2:0]);

    always @(posedge clock)
        if (emit_ready) begin
            equal_stored <= {8{~handoff}} & filled & stored_equal;
            equal_last   <= store & (emit_set == step_set);
        end

    // Registered terms only: a cell in hand at step 31 always takes its
    // 32nd step in this cycle, since the emitter never holds an end token
    // of the same seed.
    assign seed_ending = stop_seed | (search_cell & (steps == 6'd31));

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            emit_valid <= 1'b0;
            emit_end   <= 1'b0;
            count      <= 4'd0;
            count_full <= 1'b0;
        end else begin
            if (emit_ready) begin
                emit_valid <= step_now | take_end;
                emit_end   <= take_end;
            end
            if (store) begin
                count      <= count + 4'd1;
                count_full <= (count == 4'd7);
            end
            if (handoff) begin
                count      <= 4'd0;
                count_full <= 1'b0;
            end
        end
    end

    always @(posedge clock)
        if (emit_ready) begin
            emit_set  <= step_set;
            emit_slot <= list_slot;
        end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Stop check
    // ------------------------------------------------------------------------

    reg ending;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            ending <= 1'b0;
        else
            ending <= seed_ending & same_seed;

    always @(posedge clock or negedge reset_n)
        if (reset_n) begin
            if (abort != (ending & same_seed))
                $fatal(1, "%m: finder stop %b differs from the sequence compare at %0t", abort, $time);
            if (abort != (ending & ~flag_release))
                $fatal(1, "%m: registered stop differs from ending & ~flag_release at %0t", $time);
            if (start_allowed != (~seed_taken & ~|taken_delay))
                $fatal(1, "%m: registered start hold-off differs from seed_taken at %0t", $time);
            if (finder_idle != (~cell_valid & ~column_valid & ~unit_valid & remaining_empty))
                $fatal(1, "%m: registered finder_idle differs from the stage flags at %0t", $time);
            if (remaining_single != single32(remaining))
                $fatal(1, "%m: registered remaining_single differs from the remaining units at %0t", $time);
            if (remaining_empty != ~|remaining)
                $fatal(1, "%m: registered remaining_empty differs from the remaining units at %0t", $time);
        end
`endif

    assign result_valid = emit_valid & emit_end;
    assign result_slot  = emit_slot;
    assign result_count = count;
    assign result_sets  = sets;

endmodule
