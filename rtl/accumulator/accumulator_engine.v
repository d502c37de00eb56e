// ============================================================================
// accumulator_engine.v  Hough accumulator engine with hit-set extraction
// ============================================================================

module accumulator_engine (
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
    // Geometry registers
    // ------------------------------------------------------------------------

    reg [17:0] inv_r_ref_held;
    reg [71:0] inv_r_held;
    reg [71:0] step_held;
    reg [3:0]  angle_shift_held;
    reg        min_layers_three_held;

    always @(posedge clock) begin
        inv_r_ref_held        <= inv_r_ref;
        inv_r_held            <= inv_r;
        step_held             <= step;
        angle_shift_held      <= angle_shift;
        min_layers_three_held <= min_layers_three;
    end

    // ------------------------------------------------------------------------
    // Seed slots
    // ------------------------------------------------------------------------
    // Eight slots, used in order. Pointers carry a wrap bit.

    reg  [3:0] load_pointer;
    reg  [3:0] vote_pointer;
    reg  [3:0] free_pointer;
    reg  [2:0] load_row;
    reg  [7:0] slot_empty;
    reg        clearing;
    reg  [3:0] clear_column;

    wire       slots_full = (load_pointer - free_pointer) == 4'd8;
    wire       load       = seed_valid & seed_ready;

    assign seed_ready = ~clearing & ~slots_full;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            load_pointer <= 4'd0;
            load_row     <= 3'd0;
        end else if (load) begin
            if (seed_last) begin
                load_pointer <= load_pointer + 4'd1;
                load_row     <= 3'd0;
            end else begin
                load_row <= load_row + 3'd1;
            end
        end
    end

    // End-of-event slots vote nothing and leave with a set count of 0
    always @(posedge clock)
        if (load && seed_last)
            slot_empty[load_pointer[2:0]] <= |seed_data[54:53];

    // Both copies hold every row. The vote reads one, the output the other.
    wire        vote_read_enable;
    wire [5:0]  vote_read_address;
    wire [71:0] vote_read_data;
    wire        output_read_enable;
    wire [5:0]  output_read_address;
    wire [71:0] output_read_data;

    accumulator_seed_store vote_store (
        .clock         (clock),
        .write_enable  (load),
        .write_address ({load_pointer[2:0], load_row}),
        .write_data    (seed_data),
        .read_enable   (vote_read_enable),
        .read_address  (vote_read_address),
        .read_data     (vote_read_data)
    );

    accumulator_seed_store output_store (
        .clock         (clock),
        .write_enable  (load),
        .write_address ({load_pointer[2:0], load_row}),
        .write_data    (seed_data),
        .read_enable   (output_read_enable),
        .read_address  (output_read_address),
        .read_data     (output_read_data)
    );

    // ------------------------------------------------------------------------
    // Bank clear after reset
    // ------------------------------------------------------------------------
    // A reset in mid-traffic can leave votes in either bank, so both are
    // cleared, one column a cycle, before the first seed is taken.

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clearing     <= 1'b1;
            clear_column <= 4'd0;
        end else if (clearing) begin
            clear_column <= clear_column + 4'd1;
            if (clear_column == 4'd15)
                clearing <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame commit
    // ------------------------------------------------------------------------
    // A seed enters the vote when a bank and a bin buffer are free. Banks
    // alternate and bin buffers rotate over three, in seed order.

    wire [3:0] phase;
    reg  [1:0] bank_busy;
    reg  [1:0] bank_voted;
    reg  [2:0] bank_slot_zero;
    reg  [2:0] bank_slot_one;
    reg  [1:0] bank_bin_zero;
    reg  [1:0] bank_bin_one;
    reg  [2:0] bin_busy;
    reg        next_bank;
    reg  [1:0] next_bin;

    wire voted_pulse;
    wire voted_index;
    wire bin_release;
    wire [1:0] bin_release_buffer;

    wire commit = (phase == 4'd6) & ~clearing & (load_pointer != vote_pointer) &
                  ~bank_busy[next_bank] & ~bin_busy[next_bin];

    // ------------------------------------------------------------------------
    // Scan control
    // ------------------------------------------------------------------------

    reg        scan_active;
    reg [3:0]  scan_count;
    reg        scan_bank;
    reg        scan_flag_buffer;
    reg [1:0]  flag_full;
    reg [2:0]  flag_slot_zero;
    reg [2:0]  flag_slot_one;
    reg [1:0]  flag_bin_zero;
    reg [1:0]  flag_bin_one;
    reg        extract_flag_buffer;

    wire        scan_start = ~scan_active & ~clearing & bank_voted[scan_bank] &
                             ~flag_full[scan_flag_buffer];
    wire        scan_last  = scan_active & (scan_count == 4'd15);
    wire [15:0] scan_four;
    wire [15:0] scan_three;

    reg        flag_write;
    reg        flag_write_buffer;
    reg [3:0]  flag_write_column;
    reg [15:0] flag_write_four;
    reg [15:0] flag_write_three;
    reg        flag_write_last;
    reg        flag_written;
    reg        written_buffer;
    reg        flag_settled;
    reg        settled_buffer;

    wire seed_taken;
    wire flag_release;
    wire flag_release_buffer;

    // The extraction's seed_available is registered from the next state of
    // flag_full and extract_flag_buffer, so the finder's start does not wait
    // on the buffer select.
    reg        seed_available;
    wire [1:0] flag_set       = flag_settled ? (settled_buffer ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] flag_clear     = flag_release ? (flag_release_buffer ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] flag_full_next = (flag_full | flag_set) & ~flag_clear;
    wire       extract_flag_buffer_next = extract_flag_buffer ^ seed_taken;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            vote_pointer        <= 4'd0;
            next_bank           <= 1'b0;
            next_bin            <= 2'd0;
            bank_busy           <= 2'b00;
            bank_voted          <= 2'b00;
            bin_busy            <= 3'b000;
            scan_active         <= 1'b0;
            scan_count          <= 4'd0;
            scan_bank           <= 1'b0;
            scan_flag_buffer    <= 1'b0;
            flag_full           <= 2'b00;
            flag_write          <= 1'b0;
            flag_write_last     <= 1'b0;
            flag_written        <= 1'b0;
            flag_settled        <= 1'b0;
            extract_flag_buffer <= 1'b0;
            seed_available      <= 1'b0;
        end else begin
            seed_available <= flag_full_next[extract_flag_buffer_next];

            if (commit) begin
                vote_pointer        <= vote_pointer + 4'd1;
                next_bank           <= ~next_bank;
                next_bin            <= (next_bin == 2'd2) ? 2'd0 : next_bin + 2'd1;
                bank_busy[next_bank] <= 1'b1;
                bin_busy[next_bin]   <= 1'b1;
            end
            if (voted_pulse)
                bank_voted[voted_index] <= 1'b1;

            if (scan_start)
                scan_active <= 1'b1;
            if (scan_active)
                scan_count <= scan_count + 4'd1;
            if (scan_last) begin
                scan_active            <= 1'b0;
                bank_busy[scan_bank]   <= 1'b0;
                bank_voted[scan_bank]  <= 1'b0;
                scan_bank              <= ~scan_bank;
                scan_flag_buffer       <= ~scan_flag_buffer;
            end

            flag_write      <= scan_active;
            flag_write_last <= scan_last;
            flag_written    <= flag_write_last;
            flag_settled    <= flag_written;
            if (flag_settled)
                flag_full[settled_buffer] <= 1'b1;

            if (seed_taken)
                extract_flag_buffer <= ~extract_flag_buffer;
            if (flag_release)
                flag_full[flag_release_buffer] <= 1'b0;
            if (bin_release)
                bin_busy[bin_release_buffer] <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (commit) begin
            if (next_bank) begin
                bank_slot_one <= vote_pointer[2:0];
                bank_bin_one  <= next_bin;
            end else begin
                bank_slot_zero <= vote_pointer[2:0];
                bank_bin_zero  <= next_bin;
            end
        end
        if (scan_start) begin
            if (scan_flag_buffer) begin
                flag_slot_one <= scan_bank ? bank_slot_one : bank_slot_zero;
                flag_bin_one  <= scan_bank ? bank_bin_one  : bank_bin_zero;
            end else begin
                flag_slot_zero <= scan_bank ? bank_slot_one : bank_slot_zero;
                flag_bin_zero  <= scan_bank ? bank_bin_one  : bank_bin_zero;
            end
        end
        flag_write_buffer <= scan_flag_buffer;
        written_buffer    <= flag_write_buffer;
        settled_buffer    <= written_buffer;
        flag_write_column <= scan_count;
        flag_write_four   <= scan_four;
        flag_write_three  <= scan_three;
    end

    // ------------------------------------------------------------------------
    // Vote
    // ------------------------------------------------------------------------

    wire [2:0]  bin_select;
    wire [3:0]  bin_row;
    wire [3:0]  bin_column;
    wire [15:0] bin_match;
    wire [31:0] bin_layer;

    accumulator_vote vote (
        .clock              (clock),
        .reset_n            (reset_n),
        .inv_r_ref          (inv_r_ref_held),
        .inv_r              (inv_r_held),
        .step               (step_held),
        .angle_shift        (angle_shift_held),
        .phase              (phase),
        .frame_commit       (commit),
        .frame_slot         (vote_pointer[2:0]),
        .frame_bank         (next_bank),
        .frame_buffer       (next_bin),
        .frame_empty        (slot_empty[vote_pointer[2:0]]),
        .store_read_enable  (vote_read_enable),
        .store_read_address (vote_read_address),
        .store_read_data    (vote_read_data),
        .bank_voted         (voted_pulse),
        .bank_voted_index   (voted_index),
        .scan_enable        (clearing ? 2'b11 : {scan_active & scan_bank, scan_active & ~scan_bank}),
        .scan_bank          (scan_bank),
        .scan_column        (clearing ? clear_column : scan_count),
        .scan_four          (scan_four),
        .scan_three         (scan_three),
        .bin_select         (bin_select),
        .bin_row            (bin_row),
        .bin_column         (bin_column),
        .bin_match          (bin_match),
        .bin_layer          (bin_layer)
    );

    // ------------------------------------------------------------------------
    // Extraction
    // ------------------------------------------------------------------------

    wire         result_valid;
    wire         result_ready;
    wire [2:0]   result_slot;
    wire [3:0]   result_count;
    wire [159:0] result_sets;

    accumulator_extract extract (
        .clock               (clock),
        .reset_n             (reset_n),
        .min_layers_three    (min_layers_three_held),
        .flag_write          (flag_write),
        .flag_buffer         (flag_write_buffer),
        .flag_column         (flag_write_column),
        .flag_four           (flag_write_four),
        .flag_three          (flag_write_three),
        .seed_available      (seed_available),
        .seed_flag_buffer    (extract_flag_buffer),
        .seed_bin_buffer     (extract_flag_buffer ? flag_bin_one  : flag_bin_zero),
        .seed_slot           (extract_flag_buffer ? flag_slot_one : flag_slot_zero),
        .seed_taken          (seed_taken),
        .flag_release        (flag_release),
        .flag_release_buffer (flag_release_buffer),
        .bin_select          (bin_select),
        .bin_row             (bin_row),
        .bin_column          (bin_column),
        .bin_match           (bin_match),
        .bin_layer           (bin_layer),
        .bin_release         (bin_release),
        .bin_release_buffer  (bin_release_buffer),
        .result_valid        (result_valid),
        .result_ready        (result_ready),
        .result_slot         (result_slot),
        .result_count        (result_count),
        .result_sets         (result_sets)
    );

`ifndef SYNTHESIS
    always @(posedge clock or negedge reset_n)
        if (reset_n && seed_available !== flag_full[extract_flag_buffer])
            $fatal(1, "%m: registered seed_available differs from flag_full at %0t", $time);
`endif

    // ------------------------------------------------------------------------
    // Fit slot output
    // ------------------------------------------------------------------------
    // Rows 0 to 5 and the descriptor come from the seed store, rows 6 to 8
    // from the sets. A row read from the store waits in the pending stage
    // and is taken into staged_word, the block RAM's output register. The
    // store holds its read data until the next read, which is issued only
    // when the pending row moves on, so the stages need no skid register.

    reg         output_busy;
    reg [3:0]   output_row;
    reg [2:0]   output_slot;
    reg [3:0]   output_count;
    reg [159:0] output_sets;

    reg         pending_valid;
    reg         pending_from_store;
    reg         pending_last;
    reg [59:0]  pending_sets;
    reg [3:0]   pending_count;

    reg         staged_valid;
    reg         staged_from_store;
    reg         staged_last;
    reg [59:0]  staged_sets;
    reg [3:0]   staged_count;
    reg [71:0]  staged_word;

    wire staged_advance  = staged_valid & (~fit_valid | fit_ready);
    wire pending_advance = pending_valid & (~staged_valid | staged_advance);
    wire fetch           = output_busy & (~pending_valid | pending_advance);

    assign result_ready        = ~output_busy;
    assign output_read_enable  = fetch;
    assign output_read_address = {output_slot, (output_row < 4'd6) ? output_row[2:0] : 3'd7};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            output_busy   <= 1'b0;
            output_row    <= 4'd0;
            pending_valid <= 1'b0;
            staged_valid  <= 1'b0;
            fit_valid     <= 1'b0;
            free_pointer  <= 4'd0;
        end else begin
            if (result_valid && result_ready) begin
                output_busy <= 1'b1;
                output_row  <= 4'd0;
            end
            if (fetch) begin
                output_row <= output_row + 4'd1;
                if (output_row == 4'd9)
                    output_busy <= 1'b0;
            end

            if (fetch)
                pending_valid <= 1'b1;
            else if (pending_advance)
                pending_valid <= 1'b0;

            if (pending_advance)
                staged_valid <= 1'b1;
            else if (staged_advance)
                staged_valid <= 1'b0;

            if (staged_advance) begin
                fit_valid <= 1'b1;
                if (staged_last)
                    free_pointer <= free_pointer + 4'd1;
            end else if (fit_ready) begin
                fit_valid <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin
        if (result_valid && result_ready) begin
            output_slot  <= result_slot;
            output_count <= result_count;
            output_sets  <= result_sets;
        end
        if (fetch) begin
            pending_from_store <= (output_row < 4'd6) | (output_row == 4'd9);
            pending_last       <= (output_row == 4'd9);
            pending_count      <= output_count;
            case (output_row)
                4'd6:    pending_sets <= output_sets[59:0];
                4'd7:    pending_sets <= output_sets[119:60];
                default: pending_sets <= {20'd0, output_sets[159:120]};
            endcase
        end

        if (pending_advance) begin
            staged_from_store <= pending_from_store;
            staged_last       <= pending_last;
            staged_count      <= pending_count;
            staged_sets       <= pending_sets;
            staged_word       <= output_read_data;
        end

        // Bits [71:60] of a set row are 0, and the descriptor takes the count
        if (staged_advance) begin
            fit_last <= staged_last;
            fit_data <= staged_from_store ? staged_word : {12'd0, staged_sets};
            if (staged_last)
                fit_data[67:64] <= staged_count;
        end
    end

endmodule
