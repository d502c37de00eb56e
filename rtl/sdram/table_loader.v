// ============================================================================
// table_loader.v  Loader FIFO drain, swap marker and load check
// ============================================================================

module table_loader #(
    parameter COUNT_WIDTH  = 12,
    parameter LEVEL_WIDTH  = 10,
    parameter QUIET_CYCLES = 8,
    parameter URGENT_LEVEL = 16,
    parameter URGENT_AGE   = 256,
    parameter GAP_LIMIT    = 3150000
) (
    input  wire                   clock,
    input  wire                   reset_n,
    input  wire                   bank_reset_n,

    input  wire                   item_valid,
    output wire                   item_ready,
    input  wire [34:0]            item_data,
    input  wire [LEVEL_WIDTH-1:0] fifo_level,
    input  wire [COUNT_WIDTH-1:0] attempts_gray,

    output wire                   write_valid,
    output wire                   write_urgent,
    output wire [21:0]            write_address,
    output wire [31:0]            write_data,
    input  wire                   write_accept,
    input  wire                   write_done,
    input  wire                   refresh_issued,

    output reg                    swap_toggle,
    input  wire                   release_toggle,
    input  wire                   refusal_toggle,

    output reg                    load_error,
    output reg                    table_lost,
    output reg                    standby_writable,
    output reg                    standby_bank,
    output reg  [7:0]             words_written_gray,
    output reg  [7:0]             writes_refused_gray,
    output reg  [7:0]             swaps_passed_gray,
    output reg  [7:0]             swaps_refused_gray,
    output reg  [7:0]             refreshes_gray
);

    localparam       GAP_WIDTH     = 22;

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    wire [COUNT_WIDTH-1:0] attempts_synced;
    wire                   release_synced;
    wire                   refusal_synced;

    sync_bit #(.WIDTH(COUNT_WIDTH)) attempts_sync (
        .clock   (clock),
        .reset_n (reset_n),
        .in      (attempts_gray),
        .out     (attempts_synced)
    );

    sync_bit release_sync (
        .clock   (clock),
        .reset_n (bank_reset_n),
        .in      (release_toggle),
        .out     (release_synced)
    );

    sync_bit refusal_sync (
        .clock   (clock),
        .reset_n (bank_reset_n),
        .in      (refusal_toggle),
        .out     (refusal_synced)
    );

    // The FIFO level is decoded from a Gray pointer, so it is registered
    // before use. The urgency and the quiet check both allow the delay.
    // Items in the head stage below count as still in the FIFO.
    reg  [1:0]             entry_valid;
    reg  [LEVEL_WIDTH-1:0] item_level;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            item_level <= {LEVEL_WIDTH{1'b0}};
        else
            item_level <= fifo_level + entry_valid[0] + entry_valid[1];
    end

    wire [COUNT_WIDTH-1:0] attempts_now;
    reg  [COUNT_WIDTH-1:0] attempts;
    reg  [COUNT_WIDTH-1:0] handled;

    genvar b;
    generate
        for (b = 0; b < COUNT_WIDTH; b = b + 1) begin : gray
            assign attempts_now[b] = ^attempts_synced[b +: COUNT_WIDTH - b];
        end
    endgenerate

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            attempts <= {COUNT_WIDTH{1'b0}};
        else
            attempts <= attempts_now;
    end

    // ------------------------------------------------------------------------
    // Head stage
    // ------------------------------------------------------------------------

    // Two registered entries sit between the FIFO and the head logic, so the
    // FIFO pop is driven from a flop and the SDRAM write handshake never
    // reaches the FIFO pointers. Items arrive with their kind decoded
    // (control and address flags above the word). Entries are written and
    // read through their own pointers, so the entry enables come from flops
    // and only the read pointer waits for the write handshake.
    localparam HEAD_WIDTH = 36;

    wire [HEAD_WIDTH-1:0] item_decoded = {!item_data[32], item_data[33], item_data[34], item_data[32:0]};

    reg  [HEAD_WIDTH-1:0] entry_0;
    reg  [HEAD_WIDTH-1:0] entry_1;
    reg                   write_select;
    reg                   read_select;
    reg                   entry_room;
    wire                  head_taken;
    wire                  item_taken = item_valid && entry_room;

    assign item_ready = entry_room;

    // Entry pointers
    wire [1:0] entry_fill = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid  <= 2'b00;
            write_select <= 1'b0;
            read_select  <= 1'b0;
            entry_room   <= 1'b1;
        end else begin
            if (item_taken)
                write_select <= !write_select;
            if (head_taken)
                read_select <= !read_select;
            entry_valid[0] <= (entry_valid[0] && !(head_taken && !read_select)) ||
                              (item_taken && !write_select);
            entry_valid[1] <= (entry_valid[1] && !(head_taken &&  read_select)) ||
                              (item_taken &&  write_select);
            entry_room <= entry_fill + item_taken - head_taken != 2'd2;
        end
    end

    always @(posedge clock) begin
        if (item_taken && !write_select)
            entry_0 <= item_decoded;
        if (item_taken && write_select)
            entry_1 <= item_decoded;
    end

    // Head flags
    // The head's kind is held in flags of its own, loaded from the entry or
    // the item that becomes the head. The write handshake then starts at
    // flops rather than at the entry select. head_skip marks an address or a
    // command of unknown kind, which leave at once. An empty head entry
    // always has an empty entry behind it.
    reg head_valid;
    reg head_data;
    reg head_address;
    reg head_command;
    reg head_skip;

    wire       next_valid   = read_select ? entry_valid[0] : entry_valid[1];
    wire [3:0] entry_0_kind = {entry_0[35:33], entry_0[32] && !entry_0[33]};
    wire [3:0] entry_1_kind = {entry_1[35:33], entry_1[32] && !entry_1[33]};
    wire [3:0] next_kind    = read_select ? entry_0_kind : entry_1_kind;
    wire [3:0] item_kind    = {item_decoded[35:33], item_data[32] && !item_data[34]};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            {head_data, head_address, head_command, head_skip} <= 4'b0000;
        end else if (head_taken || !head_valid) begin
            head_valid <= next_valid || item_taken;
            {head_data, head_address, head_command, head_skip} <=
                next_valid ? next_kind : item_taken ? item_kind : 4'b0000;
        end
    end

    // ------------------------------------------------------------------------
    // Head decode
    // ------------------------------------------------------------------------

    reg  [18:0] pointer;
    reg         pointer_valid;
    reg         check_held;
    reg         taken_last;
    reg         stirred_counts;
    reg         quiet_full;
    wire        quiet_settled;
    wire        mismatch;

    wire [31:0] head_word    = read_select ? entry_1[31:0] : entry_0[31:0];
    reg         writable;

    // quiet_settled is low in the cycle after a take, which stands in for a
    // check flag of its own
    wire        data_refused = head_data && !(pointer_valid && writable);
    wire        command_done = head_command && check_held && quiet_settled;
    wire        item_skip    = head_skip || data_refused || command_done;

    assign write_valid   = head_data && pointer_valid && writable;
    assign write_address = {2'b00, standby_bank, pointer};
    assign write_data    = head_word[31:0];
    assign head_taken    = item_skip || write_accept;

    // ------------------------------------------------------------------------
    // Urgency
    // ------------------------------------------------------------------------

    // The age and the check flag below see the head change through a
    // registered copy of head_taken, so the write handshake drives one flop
    // here instead of their enables. head_age is the age of the head before
    // the take of the last cycle, and both read as zero after a take.
    reg [8:0] head_age;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            taken_last <= 1'b0;
        else
            taken_last <= head_taken;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            head_age <= 9'd0;
        else if (!head_valid)
            head_age <= 9'd0;
        else if (taken_last)
            head_age <= 9'd1;
        else if (head_age != URGENT_AGE - 1)
            head_age <= head_age + 9'd1;
    end

    assign write_urgent = item_level >= URGENT_LEVEL || (head_age == URGENT_AGE - 1 && !taken_last);

    // ------------------------------------------------------------------------
    // Quiet check
    // ------------------------------------------------------------------------

    // Every item the quad-SPI side tried to push is in the FIFO or has been
    // handled here once nothing has moved for QUIET_CYCLES. The handled count
    // and the flags below have no reset, so that a reset of this domain,
    // which flushes the FIFO, shows up as a shortfall.
    reg  [COUNT_WIDTH-1:0] last_attempts;
    reg  [LEVEL_WIDTH-1:0] last_level;
    reg  [COUNT_WIDTH-1:0] last_handled;
    reg  [COUNT_WIDTH-1:0] balance;
    reg                    shortfall;
    reg  [3:0]             quiet_count;

    wire moved = attempts != last_attempts || item_level != last_level || handled != last_handled;

    // Activity is registered, so the check starts at flops and stays off the
    // write handshake. The spell then ends a cycle before the check, and the
    // balance and the shortfall lag the counts by one and two cycles, which
    // the spell covers. A change in the cycle of the check is counted after
    // the re-based count. A take of the head is seen through taken_last,
    // which keeps head_taken off the count side.
    wire stirred = stirred_counts || taken_last;

    assign quiet_settled = quiet_full && !stirred;
    assign mismatch      = quiet_settled && shortfall;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            balance        <= {COUNT_WIDTH{1'b0}};
            shortfall      <= 1'b0;
            last_attempts  <= {COUNT_WIDTH{1'b0}};
            last_level     <= {LEVEL_WIDTH{1'b0}};
            last_handled   <= {COUNT_WIDTH{1'b0}};
            stirred_counts <= 1'b1;
            quiet_count    <= 4'd0;
            quiet_full     <= 1'b0;
        end else begin
            balance        <= attempts - {{(COUNT_WIDTH - LEVEL_WIDTH){1'b0}}, item_level};
            shortfall      <= balance != handled;
            last_attempts  <= attempts;
            last_level     <= item_level;
            last_handled   <= handled;
            stirred_counts <= moved || write_done || mismatch;
            if (stirred)
                quiet_count <= 4'd0;
            else if (quiet_count != QUIET_CYCLES)
                quiet_count <= quiet_count + 4'd1;
            quiet_full     <= !stirred && quiet_count >= QUIET_CYCLES - 1;
        end
    end

    // A command item waits at the head for a quiet check, so that a swap
    // never passes a loss that has not been reported yet. A check that finds
    // a loss re-bases the count, which ends the quiet spell, so the command
    // waits for the next one and then sees the error flag.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            check_held <= 1'b0;
        else if (!quiet_settled)
            check_held <= 1'b0;
        else if (head_command && !mismatch)
            check_held <= 1'b1;
        else if (taken_last)
            check_held <= 1'b0;
    end

`ifndef SYNTHESIS
    // Head flags against the entry select and the kind field of the word
    wire [8:0] check_field   = read_select ? entry_1[32:24] : entry_0[32:24];
    wire       check_valid   = read_select ? entry_valid[1] : entry_valid[0];
    wire       check_address = check_field[8] && check_field[7:0] == 8'h32;
    wire       check_command = check_field[8] && check_field[7:0] == 8'h02;
    wire [4:0] check_flags   = {check_valid, {4{check_valid}} &
                                {!check_field[8], check_address, check_command,
                                 check_field[8] && !check_command}};

    always @(posedge clock or negedge reset_n)
        if (reset_n && {head_valid, head_data, head_address, head_command, head_skip} !== check_flags)
            $fatal(1, "%m: head flags %b differ from the head entry (%b) at %0t",
                   {head_valid, head_data, head_address, head_command, head_skip}, check_flags, $time);
`endif

    // ------------------------------------------------------------------------
    // Table pointer
    // ------------------------------------------------------------------------

    // After a reset the pointer is unknown until the next address item, so
    // words of a transfer cut by the reset are refused rather than misplaced.
    // A refused word still takes its address.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pointer       <= 19'd0;
            pointer_valid <= 1'b0;
        end else if (head_address) begin
            pointer       <= head_word[18:0];
            pointer_valid <= 1'b1;
        end else if (write_accept || data_refused) begin
            pointer       <= pointer + 19'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Handled count and error flags
    // ------------------------------------------------------------------------

    // Events are taken through one sampling flop each, because the sources
    // are cleared asynchronously by this domain's reset and the counters
    // below are not. A refused word or marker leaves the standby bank
    // incomplete, so it sets the load error as a loss does.
    reg sample_done;
    reg sample_skip;
    reg sample_refused;
    reg sample_mismatch;
    reg sample_clear;
    reg sample_clear_error;
    reg sample_swap;
    reg sample_swap_refused;
    reg sample_refusal;
    reg sample_refresh;

    // A clear keeps LOAD_ERROR when it was still queued at the last report,
    // because that report can hold a loss from behind it in the FIFO.
    reg  [LEVEL_WIDTH-1:0] queued_at_report;
    wire [LEVEL_WIDTH-1:0] items_counted = {{(LEVEL_WIDTH - 2){1'b0}}, {1'b0, sample_done} + {1'b0, sample_skip}};
    wire report_queued = queued_at_report != {LEVEL_WIDTH{1'b0}};

    wire swap_asked   = command_done && head_word[0];
    wire clear_asked  = command_done && head_word[1];
    wire clear_error  = clear_asked && !report_queued;
    reg  bank_running;
    reg  refusal_seen;
    wire refusal_arrived = refusal_synced != refusal_seen;
    wire swap_blocked = (load_error && !clear_error) || !writable || !bank_running;

    reg [GAP_WIDTH-1:0]    refresh_gap;
    reg [1:0]              passed_delay;
    reg [7:0]              words_written;
    reg [7:0]              writes_refused;
    reg [7:0]              swaps_passed;
    reg [7:0]              swaps_refused;
    reg [7:0]              refreshes;
    reg                    refusal_carried;

    wire [1:0] refusals_now = {1'b0, sample_swap_refused} + {1'b0, sample_refusal} + {1'b0, refusal_carried};

    initial begin
        sample_done         = 1'b0;
        sample_skip         = 1'b0;
        sample_refused      = 1'b0;
        sample_mismatch     = 1'b0;
        sample_clear        = 1'b0;
        sample_clear_error  = 1'b0;
        sample_swap         = 1'b0;
        sample_swap_refused = 1'b0;
        sample_refusal      = 1'b0;
        sample_refresh      = 1'b0;
        handled             = {COUNT_WIDTH{1'b0}};
        queued_at_report    = {LEVEL_WIDTH{1'b0}};
        passed_delay        = 2'b00;
        refresh_gap         = {GAP_WIDTH{1'b0}};
        load_error          = 1'b0;
        table_lost          = 1'b0;
        words_written       = 8'd0;
        writes_refused      = 8'd0;
        swaps_passed        = 8'd0;
        swaps_refused       = 8'd0;
        refreshes           = 8'd0;
        refusal_carried     = 1'b0;
        words_written_gray  = 8'd0;
        writes_refused_gray = 8'd0;
        swaps_passed_gray   = 8'd0;
        swaps_refused_gray  = 8'd0;
        refreshes_gray      = 8'd0;
    end

    // Written as if statements, so that nothing unknown is latched before
    // the first reset has reached the sources.
    always @(posedge clock) begin
        sample_done         <= 1'b0;
        sample_skip         <= 1'b0;
        sample_refused      <= 1'b0;
        sample_mismatch     <= 1'b0;
        sample_clear        <= 1'b0;
        sample_clear_error  <= 1'b0;
        sample_swap         <= 1'b0;
        sample_swap_refused <= 1'b0;
        sample_refusal      <= 1'b0;
        sample_refresh      <= 1'b0;
        if (write_done)
            sample_done <= 1'b1;
        if (item_skip)
            sample_skip <= 1'b1;
        if (data_refused)
            sample_refused <= 1'b1;
        if (mismatch)
            sample_mismatch <= 1'b1;
        if (clear_asked)
            sample_clear <= 1'b1;
        if (clear_error)
            sample_clear_error <= 1'b1;
        if (swap_asked && !swap_blocked)
            sample_swap <= 1'b1;
        if (swap_asked && swap_blocked)
            sample_swap_refused <= 1'b1;
        if (refusal_arrived)
            sample_refusal <= 1'b1;
        if (refresh_issued)
            sample_refresh <= 1'b1;
        passed_delay <= {passed_delay[0], sample_swap};

        // A quiet check re-bases the count, so each loss is reported once.
        // No item is handled in the cycle of a check.
        if (mismatch)
            handled <= balance;
        else
            handled <= handled + {{(COUNT_WIDTH - 1){1'b0}}, sample_done}
                               + {{(COUNT_WIDTH - 1){1'b0}}, sample_skip};

        if (mismatch)
            queued_at_report <= last_level;
        else if (queued_at_report > items_counted)
            queued_at_report <= queued_at_report - items_counted;
        else
            queued_at_report <= {LEVEL_WIDTH{1'b0}};

        if (sample_refresh)
            refresh_gap <= {GAP_WIDTH{1'b0}};
        else if (refresh_gap != GAP_LIMIT)
            refresh_gap <= refresh_gap + 1'b1;

        if (refresh_gap == GAP_LIMIT)
            table_lost <= 1'b1;
        else if (sample_clear)
            table_lost <= 1'b0;

        if (sample_mismatch || sample_refused || sample_swap_refused || sample_refusal ||
            refresh_gap == GAP_LIMIT)
            load_error <= 1'b1;
        else if (sample_clear_error)
            load_error <= 1'b0;

        // A refused SWAP at the head and a refused marker can land in one
        // cycle. The second is carried to the next cycle, so the Gray count
        // never steps by two. Refusals of either kind alone are many cycles
        // apart, so the carry is free again before it can be needed.
        refusal_carried <= refusals_now[1];

        words_written  <= words_written  + sample_done;
        writes_refused <= writes_refused + sample_refused;
        swaps_passed   <= swaps_passed   + passed_delay[1];
        swaps_refused  <= swaps_refused  + (refusals_now != 2'd0);
        refreshes      <= refreshes      + sample_refresh;

        words_written_gray  <= words_written  ^ (words_written  >> 1);
        writes_refused_gray <= writes_refused ^ (writes_refused >> 1);
        swaps_passed_gray   <= swaps_passed   ^ (swaps_passed   >> 1);
        swaps_refused_gray  <= swaps_refused  ^ (swaps_refused  >> 1);
        refreshes_gray      <= refreshes      ^ (refreshes      >> 1);
    end

`ifndef SYNTHESIS
    // Gray counts move by at most one code a cycle
    wire [39:0] grays_now = {words_written_gray, writes_refused_gray, swaps_passed_gray,
                             swaps_refused_gray, refreshes_gray};
    reg  [39:0] grays_before;
    wire [39:0] grays_step = grays_now ^ grays_before;
    integer     count;

    initial grays_before = 40'd0;

    always @(posedge clock) begin
        grays_before <= grays_now;
        for (count = 0; count < 5; count = count + 1)
            if ((grays_step[8*count +: 8] & (grays_step[8*count +: 8] - 8'd1)) != 8'd0)
                $fatal(1, "%m: Gray count %0d of 5 (words written first) stepped by more than one code",
                       5 - count);
        if (refusals_now == 2'd3)
            $fatal(1, "%m: three swap refusals in one cycle");
    end
`endif

    // ------------------------------------------------------------------------
    // Swap handshake
    // ------------------------------------------------------------------------

    // The marker toggle and the standby bank belong to the bank state and
    // are reset with it, never by this domain alone. The passed count moves
    // two cycles after the toggle, so the host never sees a swap that is
    // neither pending nor passed.
    //
    // The writable flag is registered from the next toggle, so it falls in
    // the cycle the toggle flips. It rises with the standby bank, one cycle
    // after the release is seen, or one cycle after a refusal, which keeps
    // the standby bank.
    reg release_seen;

    always @(posedge clock or negedge bank_reset_n) begin
        if (!bank_reset_n) begin
            bank_running     <= 1'b0;
            swap_toggle      <= 1'b0;
            standby_bank     <= 1'b1;
            release_seen     <= 1'b0;
            refusal_seen     <= 1'b0;
            writable         <= 1'b1;
            standby_writable <= 1'b0;
        end else begin
            writable     <= (release_synced ^ refusal_synced) == (swap_toggle ^ sample_swap);
            refusal_seen <= refusal_synced;
            bank_running <= 1'b1;
            if (sample_swap)
                swap_toggle <= !swap_toggle;
            if (release_synced != release_seen) begin
                release_seen <= release_synced;
                standby_bank <= !standby_bank;
            end
            standby_writable <= writable && !sample_swap;
        end
    end

endmodule
