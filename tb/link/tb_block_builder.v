// ============================================================================
// tb_block_builder.v  Block builder rows against records, flushes and resets
// ============================================================================

`timescale 1ps/1ps

module tb_block_builder;

    localparam integer RECORDS = 4096;
    localparam integer BLOCKS  = 4096;

    reg     clock   = 1'b0;
    reg     reset_n = 1'b0;
    always #4166 clock = ~clock;

    reg     entry_valid = 1'b0;
    wire        entry_ready;
    reg  [33:0] entry_data  = 34'd0;
    wire        row_valid;
    reg     row_ready = 1'b0;
    wire [71:0] row_data;
    reg     row_flush = 1'b0;

    link_block_builder dut (
        .clock       (clock),
        .reset_n     (reset_n),
        .entry_valid (entry_valid),
        .entry_ready (entry_ready),
        .entry_data  (entry_data),
        .row_valid   (row_valid),
        .row_ready   (row_ready),
        .row_data    (row_data),
        .row_flush   (row_flush)
    );

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    // +seed= random seed, +records= records after the directed ones,
    // +events=0 leaves out the flushes and resets.
    integer seed       = 1;
    integer records    = 600;
    integer use_events = 1;
    integer errors     = 0;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("records=%d", records)) ;
        if ($value$plusargs("events=%d", use_events)) ;
    end

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------
    // A seed has ceil((149 + 20n) / 32) payload words with the unused top bits
    // at 0, then both descriptor words. An end-of-event record has only its
    // descriptor.
    reg [479:0] record_payload [0:RECORDS-1];
    reg [3:0]   record_words   [0:RECORDS-1];
    reg [4:0]   record_count   [0:RECORDS-1];
    reg [63:0]  record_descriptor [0:RECORDS-1];
    reg         record_end     [0:RECORDS-1];
    integer record_total = 0;

    task add_seed;
        input integer count;
        integer bits, k;
        reg [479:0] payload;
        reg [63:0]  descriptor;
        begin
            for (k = 0; k < 15; k = k + 1)
                payload[32*k +: 32] = $random(seed);
            payload[148:144] = count[4:0];
            bits = 149 + 20 * count;
            for (k = bits; k < 480; k = k + 1)
                payload[k] = 1'b0;
            descriptor        = {$random(seed), $random(seed)};
            descriptor[55:53] = 3'b000;
            record_payload[record_total]    = payload;
            record_words[record_total]      = (bits + 31) / 32;
            record_count[record_total]      = count[4:0];
            record_descriptor[record_total] = descriptor;
            record_end[record_total]        = 1'b0;
            record_total = record_total + 1;
        end
    endtask

    task add_end;
        input incomplete;
        reg [63:0] descriptor;
        begin
            descriptor        = {$random(seed), $random(seed)};
            descriptor[55:53] = {incomplete, 2'b01};
            record_payload[record_total]    = 480'd0;
            record_words[record_total]      = 4'd0;
            record_count[record_total]      = 5'd0;
            record_descriptor[record_total] = descriptor;
            record_end[record_total]        = 1'b1;
            record_total = record_total + 1;
        end
    endtask

    // Expected rows of a record
    function [71:0] expected_row;
        input integer record;
        input integer row;
        integer     i;
        reg [479:0] payload;
        reg [15:0]  mask;
        reg [31:0]  tags;
        begin
            payload = record_payload[record];
            for (i = 0; i < 16; i = i + 1) begin
                mask[i]       = (i < record_count[record]);
                tags[2*i +: 2] = mask[i] ? payload[167 + 20*i +: 2] : 2'd0;
            end
            expected_row = 72'd0;
            if (row == 7)
                expected_row = {8'd0, record_descriptor[record]};
            else if (record_end[record])
                expected_row = 72'd0;
            else if (row < 2)
                expected_row = payload[72*row +: 72];
            else if (row < 6) begin
                for (i = 0; i < 4; i = i + 1)
                    if (mask[4*(row - 2) + i])
                        expected_row[18*i +: 18] = payload[149 + 20*(4*(row - 2) + i) +: 18];
            end else
                expected_row = {24'd0, mask, tags};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Entry source
    // ------------------------------------------------------------------------
    // Entries leave in order with random gaps. After a reset the source
    // starts again at the next record, in the first cycle after the reset.
    integer entry_record = 0;
    integer entry_step   = 0;
    reg     source_done  = 1'b0;

    task present;
        input at_once;
        begin
            entry_valid = 1'b0;
            if (entry_record >= record_total) begin
                source_done = 1'b1;
            end else if (at_once || ($random(seed) & 3) != 0) begin
                entry_valid = 1'b1;
                if (entry_step < record_words[entry_record])
                    entry_data = {2'd0, record_payload[entry_record][32*entry_step +: 32]};
                else if (entry_step == record_words[entry_record])
                    entry_data = {2'd1, record_descriptor[entry_record][31:0]};
                else
                    entry_data = {2'd2, record_descriptor[entry_record][63:32]};
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Row sink and expected blocks
    // ------------------------------------------------------------------------
    // A block is expected from the cycle its closing entry is taken. A flush
    // loses the rows already taken, the block in hand is sent again from row
    // 0, and the next end-of-event slot is marked incomplete. A block whose
    // eight rows had all been presented is not sent again. An end-of-event
    // block sent again after a flush is marked incomplete.
    integer block_record [0:BLOCKS-1];
    reg     block_marked [0:BLOCKS-1];
    integer block_head       = 0;
    integer block_tail       = 0;
    integer block_rows       = 0;
    integer delivered        = 0;
    integer dropped          = 0;
    integer resent           = 0;
    integer rows_taken       = 0;
    reg     lost             = 1'b0;
    reg     lost_own         = 1'b0;
    integer marked_after_end = 0;
    reg     flush_seen       = 1'b0;

    // Case counts
    integer seeds_empty         = 0;
    integer seeds_full          = 0;
    integer end_after_seed      = 0;
    integer seed_after_end      = 0;
    integer close_at_once       = 0;
    integer flush_seed          = 0;
    integer flush_end           = 0;
    integer flush_last          = 0;
    integer flush_idle          = 0;
    integer resets              = 0;
    integer first_cycle_entries = 0;
    reg     last_closed_end     = 1'b1;
    reg     last_emit           = 1'b0;

    // ------------------------------------------------------------------------
    // Flush and reset events
    // ------------------------------------------------------------------------
    // A flush holds ready low for a cycle, then raises row_flush while ready
    // stays low, and drops it a cycle after ready returns, as port_input does.
    // Directed events fire once each at a chosen point, then at random.
    integer flush_left  = 0;
    integer flush_phase = 0;
    reg     in_reset    = 1'b0;
    reg     reset_ended = 1'b0;
    integer reset_left  = 0;
    reg [7:0] fired = 8'd0;

    task start_flush;
        begin
            flush_phase = 1;
            flush_left  = 2 + ($random(seed) & 7);
        end
    endtask

    task start_reset;
        begin
            in_reset   = 1'b1;
            reset_left = 2 + ($random(seed) & 3);
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks at the clock edge
    // ------------------------------------------------------------------------
    integer record;
    reg [71:0] expected;

    always @(posedge clock) begin
        if (reset_n) begin
            // Record closed
            if (entry_valid && entry_ready && entry_data[33:32] == 2'd2) begin
                record = entry_record;
                if (record_end[record]) begin
                    if (!last_closed_end)
                        end_after_seed = end_after_seed + 1;
                end else begin
                    if (last_closed_end)
                        seed_after_end = seed_after_end + 1;
                    if (record_count[record] == 0)
                        seeds_empty = seeds_empty + 1;
                    if (record_count[record] == 16)
                        seeds_full = seeds_full + 1;
                end
                if (last_emit)
                    close_at_once = close_at_once + 1;
                last_closed_end = record_end[record];
                block_record[block_tail % BLOCKS] = record;
                block_marked[block_tail % BLOCKS] = record_end[record] && lost;
                if (record_end[record]) begin
                    if (lost && !lost_own)
                        marked_after_end = marked_after_end + 1;
                    lost     = 1'b0;
                    lost_own = 1'b0;
                end
                block_tail = block_tail + 1;
            end

            // Row taken
            if (row_valid && row_ready) begin
                rows_taken = rows_taken + 1;
                if (block_head == block_tail) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR %0t row %h with no block expected", $time, row_data);
                end else begin
                    record   = block_record[block_head % BLOCKS];
                    expected = expected_row(record, block_rows);
                    if (block_rows == 7 && block_marked[block_head % BLOCKS])
                        expected[55] = 1'b1;
                    if (row_data !== expected) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("ERROR %0t record %0d row %0d: %h, expected %h",
                                     $time, record, block_rows, row_data, expected);
                    end
                    block_rows = block_rows + 1;
                    if (block_rows == 8) begin
                        block_rows = 0;
                        block_head = block_head + 1;
                        delivered  = delivered + 1;
                    end
                end
            end
            last_emit = dut.emit && dut.row_select[7];

            // First flush cycle
            if (row_flush && !flush_seen) begin
                if (block_head == block_tail) begin
                    flush_idle = flush_idle + 1;
                    if (last_closed_end)
                        flush_end = flush_end + 1;
                end else if (block_rows == 7 && row_valid) begin
                    flush_last = flush_last + 1;
                    block_head = block_head + 1;
                    block_rows = 0;
                    dropped    = dropped + 1;
                end else begin
                    if (record_end[block_record[block_head % BLOCKS]])
                        flush_end = flush_end + 1;
                    else
                        flush_seed = flush_seed + 1;
                    block_rows = 0;
                    resent     = resent + 1;
                end
                // Rows of the event that the next end-of-event slot closes
                // can only have been lost if one of its seeds had closed
                lost     = 1'b1;
                lost_own = lost_own || !last_closed_end;
            end
            if (row_flush && block_tail > block_head &&
                    record_end[block_record[(block_tail - 1) % BLOCKS]])
                block_marked[(block_tail - 1) % BLOCKS] = 1'b1;
            flush_seen = row_flush;

            if (reset_ended && row_valid) begin
                errors = errors + 1;
                $display("ERROR %0t row valid in the first cycle after a reset", $time);
            end
            if (entry_valid && entry_ready) begin
                if (reset_ended)
                    first_cycle_entries = first_cycle_entries + 1;
                if (entry_step == record_words[entry_record] + 1) begin
                    entry_record = entry_record + 1;
                    entry_step   = 0;
                end else begin
                    entry_step = entry_step + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus, on the falling edge
    // ------------------------------------------------------------------------
    always @(negedge clock) begin
        reset_ended = 1'b0;
        if (in_reset) begin
            reset_n     = 1'b0;
            entry_valid = 1'b0;
            row_ready   = 1'b0;
            row_flush   = 1'b0;
            flush_phase = 0;
            reset_left  = reset_left - 1;
            if (reset_left == 0) begin
                in_reset = 1'b0;
                resets   = resets + 1;
            end
        end else if (!reset_n) begin
            // The builder loses the record in hand and every expected block
            reset_n      = 1'b1;
            reset_ended  = 1'b1;
            block_head   = block_tail;
            block_rows   = 0;
            lost         = 1'b0;
            lost_own     = 1'b0;
            flush_seen   = 1'b0;
            last_closed_end = 1'b1;
            if (entry_step != 0) begin
                entry_record = entry_record + 1;
                entry_step   = 0;
            end
            present(1'b1);
            row_ready = 1'b1;
        end else begin
            // Directed events: flush mid seed block, flush with the last row
            // waiting, flush mid end-of-event block, flush after an
            // end-of-event block, reset mid seed block, reset mid end block
            if (use_events && flush_phase == 0) begin
                if (!fired[0] && block_head != block_tail && block_rows == 5 &&
                        !record_end[block_record[block_head % BLOCKS]]) begin
                    fired[0] = 1'b1;
                    start_flush;
                end else if (!fired[1] && block_head != block_tail && block_rows == 7 && row_valid) begin
                    fired[1] = 1'b1;
                    start_flush;
                end else if (!fired[2] && block_head != block_tail && block_rows == 3 &&
                             record_end[block_record[block_head % BLOCKS]]) begin
                    fired[2] = 1'b1;
                    start_flush;
                end else if (!fired[3] && block_head == block_tail && last_closed_end &&
                             delivered > 4 && !row_valid) begin
                    fired[3] = 1'b1;
                    start_flush;
                end else if (!fired[4] && block_head != block_tail && block_rows == 2 &&
                             !record_end[block_record[block_head % BLOCKS]] && delivered > 20) begin
                    fired[4] = 1'b1;
                    start_reset;
                end else if (!fired[5] && block_head != block_tail && block_rows == 4 &&
                             record_end[block_record[block_head % BLOCKS]] && delivered > 30) begin
                    fired[5] = 1'b1;
                    start_reset;
                end else if (delivered > 40 && ($random(seed) % 300) == 0) begin
                    start_flush;
                end else if (delivered > 40 && ($random(seed) % 900) == 0) begin
                    start_reset;
                end
            end

            if (in_reset) begin
                reset_n     = 1'b0;
                entry_valid = 1'b0;
                row_ready   = 1'b0;
                row_flush   = 1'b0;
            end else begin
                present(1'b0);
                case (flush_phase)
                    0: row_ready = ($random(seed) % 4) != 0;
                    1: begin
                        row_ready   = 1'b0;
                        flush_phase = 2;
                    end
                    2: begin
                        row_ready  = 1'b0;
                        row_flush  = 1'b1;
                        flush_left = flush_left - 1;
                        if (flush_left == 0)
                            flush_phase = 3;
                    end
                    3: begin
                        row_ready   = 1'b1;
                        row_flush   = 1'b1;
                        flush_phase = 4;
                    end
                    default: begin
                        row_ready   = ($random(seed) % 4) != 0;
                        row_flush   = 1'b0;
                        flush_phase = 0;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    integer n, cycles;

    initial begin
        // Directed: full seed, empty seed, end after seed, empty seed after
        // end, two ends in a row, a seed of 5 words after a full one
        add_seed(16);
        add_seed(0);
        add_end(1'b0);
        add_seed(0);
        add_seed(16);
        add_end(1'b0);
        add_end(1'b1);
        add_seed(16);
        add_seed(0);
        add_seed(1);
        add_end(1'b0);
        for (n = 0; n < records; n = n + 1) begin
            if (($random(seed) % 5) == 0)
                add_end(($random(seed) % 7) == 0);
            else if (($random(seed) & 3) == 0)
                add_seed((($random(seed) & 1) != 0) ? 16 : 0);
            else
                add_seed(($random(seed) & 32'h7FFF_FFFF) % 17);
        end

        repeat (3) @(negedge clock);
        cycles = 0;
        while (!(source_done && block_head == block_tail && !in_reset && flush_phase == 0)
               && cycles < 200000) begin
            @(posedge clock);
            cycles = cycles + 1;
        end
        repeat (20) @(posedge clock);

        $display("block builder: %0d records, %0d blocks delivered, %0d dropped, %0d sent again, %0d rows, %0d cycles",
                 record_total, delivered, dropped, resent, rows_taken, cycles);
        $display("cases: seeds of 0 candidates %0d, of 16 %0d, end after seed %0d, seed after end %0d, close after the last row %0d",
                 seeds_empty, seeds_full, end_after_seed, seed_after_end, close_at_once);
        $display("events: flush in seed block %0d, in or after end block %0d, with the last row waiting %0d, idle %0d, resets %0d, entries in the first cycle after reset %0d",
                 flush_seed, flush_end, flush_last, flush_idle, resets, first_cycle_entries);
        $display("end-of-event slots marked incomplete by a flush that lost no row of their event: %0d",
                 marked_after_end);

        if (cycles >= 200000) begin
            errors = errors + 1;
            $display("ERROR time-out with %0d blocks expected", block_tail - block_head);
        end
        if (seeds_empty == 0 || seeds_full == 0 || end_after_seed == 0 || seed_after_end == 0 ||
                close_at_once == 0) begin
            errors = errors + 1;
            $display("ERROR a directed case did not occur");
        end
        if (use_events && (flush_seed == 0 || flush_end == 0 || flush_last == 0 || resets == 0 ||
                           first_cycle_entries == 0)) begin
            errors = errors + 1;
            $display("ERROR a flush or reset case did not occur");
        end
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
