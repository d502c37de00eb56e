// ============================================================================
// sdram_tb.v  Table loads, set reads, refresh and SDRAM-domain resets
// ============================================================================

`timescale 1ns / 1ps

module sdram_tb #(
    parameter      REFRESH_INTERVAL = 780,
    parameter real T_RCD            = 20.0,
    parameter real SDRAM_PHASE      = 255.0 / 360.0 * 10.0,
    parameter real SDRAM_OUT_DELAY  = 1.9,
    parameter real SDRAM_IN_DELAY   = 0.6
);

    localparam [15:0] CONTROL         = 16'h0004;
    localparam [15:0] STATUS          = 16'h0008;
    localparam [15:0] REFUSED_WRITES  = 16'h00A8;
    localparam [15:0] LOADER_WORDS    = 16'h00AC;
    localparam [15:0] SDRAM_REFRESHES = 16'h00B0;
    localparam [15:0] REFUSED_SWAPS   = 16'h00BC;

    localparam [31:0] STATUS_WRITABLE    = 32'h001;
    localparam [31:0] STATUS_ACTIVE_BANK = 32'h002;
    localparam [31:0] STATUS_PENDING     = 32'h004;
    localparam [31:0] STATUS_LOAD_ERROR  = 32'h008;
    localparam [31:0] STATUS_TABLE_LOST  = 32'h010;
    localparam [31:0] STATUS_SDRAM_READY = 32'h080;

    localparam real SDRAM_PERIOD = 10.0;

    control_harness #(
        .SDRAM_PHASE      (SDRAM_PHASE),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .T_RCD            (T_RCD),
        .SDRAM_OUT_DELAY  (SDRAM_OUT_DELAY),
        .SDRAM_IN_DELAY   (SDRAM_IN_DELAY)
    ) h ();

    integer passed = 0;
    integer failed = 0;
    reg [8*32-1:0] fault;
    reg [8*32-1:0] test;

    `include "bench_helpers.vh"

    // ------------------------------------------------------------------------
    // Set reads
    // ------------------------------------------------------------------------

    reg         issuing = 1'b0;
    reg         discard = 1'b0;
    reg  [12:0] queue [0:65535];
    integer     queue_in  = 0;
    integer     queue_out = 0;
    integer     word      = 0;
    integer     sets_done = 0;
    integer     read_errors = 0;
    integer     lost_words  = 0;
    integer     seed = 7;
    reg  [5:0]  next_sector;

    always @(posedge h.fit_clock) begin
        if (h.request_valid && h.request_ready) begin
            queue[queue_in % 65536] = h.request_set;
            queue_in = queue_in + 1;
        end
        if (!h.request_valid || h.request_ready) begin
            next_sector = $random(seed);
            h.request_valid <= issuing;
            h.request_set   <= {7'd0, next_sector};
        end
    end

    reg [21:0] expected_address;
    reg [31:0] expected_word;

    always @(posedge h.fit_clock) begin
        if (h.response_valid && !discard) begin
            expected_address = {2'b00, queue[queue_out % 65536], 7'd0} + word;
            expected_word    = pattern(expected_address);
            if (h.response_data !== expected_word) begin
                if (read_errors < 5)
                    $display("read mismatch at %0t: word %h read %h expected %h",
                             $realtime, expected_address, h.response_data, expected_word);
                read_errors = read_errors + 1;
            end
            if (h.response_last !== (word == 89))
                read_errors = read_errors + 1;
            word = word + 1;
            if (word == 90) begin
                word      = 0;
                queue_out = queue_out + 1;
                sets_done = sets_done + 1;
            end
        end
    end

    task automatic stop_reads;
        begin
            issuing = 1'b0;
            wait (queue_out == queue_in && !h.request_valid);
            repeat (4) @(posedge h.fit_clock);
        end
    endtask

    // ------------------------------------------------------------------------
    // Loader observation
    // ------------------------------------------------------------------------

    integer drops = 0;
    integer deepest = 0;

    always @(posedge h.qspi_sck)
        if (h.loader_valid && !h.loader_ready)
            drops = drops + 1;

    always @(posedge h.sdram_clock)
        if (h.store.item_level > deepest)
            deepest = h.store.item_level;

    // Words taken at column 255 with the next word already waiting, where a
    // burst must stop and open the next row
    integer row_ends     = 0;
    reg     row_end_seen = 1'b0;

    always @(posedge h.sdram_clock) begin
        if (row_end_seen && h.store.controller.write_valid)
            row_ends = row_ends + 1;
        row_end_seen = h.store.controller.write_accept && h.store.write_address[7:0] == 8'hFF;
    end

    // Every word of set 100 in bank 0 must be in the SDRAM when the marker
    // behind it is passed on
    reg     marker_watch  = 1'b0;
    integer marker_errors = 0;

    always @(h.swap_toggle)
        if (marker_watch)
            marker_errors = marker_errors + bank_errors(1'b0, 100 * 128, 90);

    // ------------------------------------------------------------------------
    // Host helpers
    // ------------------------------------------------------------------------

    reg [7:0]  status;
    reg [31:0] value;

    task automatic read_reg(input [15:0] address, output [31:0] result);
        begin
            h.master.read_register(address, status, result);
            if (status != 8'hA5)
                $display("read of %h answered %h", address, status);
        end
    endtask

    // Loads count words of the standby bank starting at a table address
    task automatic load_words(input [18:0] address, input integer count, input bank);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                h.master.buffer[i] = pattern({2'b00, bank, address + i[18:0]});
            h.master.write_table({5'd0, address}, 0, count);
        end
    endtask

    function automatic integer bank_errors(input bank, input [18:0] address, input integer count);
        integer i;
        reg [21:0] word_address;
        begin
            bank_errors = 0;
            for (i = 0; i < count; i = i + 1) begin
                word_address = {2'b00, bank, address + i[18:0]};
                if (h.memory.peek(word_address) !== pattern(word_address))
                    bank_errors = bank_errors + 1;
            end
        end
    endfunction

    task automatic wait_ready;
        begin
            wait (h.sdram_ready === 1'b1);
            #1000;
        end
    endtask

    task automatic wait_loaded(input integer words);
        integer guard;
        begin
            guard = 0;
            read_reg(LOADER_WORDS, value);
            while (value < words && guard < 200) begin
                #2000;
                read_reg(LOADER_WORDS, value);
                guard = guard + 1;
            end
        end
    endtask

    // Responses to reads made before or during the reset are dropped, as
    // the cache would repeat them
    task automatic sdram_reset(input real length);
        begin
            discard = 1'b1;
            issuing = 1'b0;
            h.sdram_reset_raw_n = 1'b0;
            #(length);
            h.sdram_reset_raw_n = 1'b1;
            wait_ready;
            wait (!h.request_valid);
            #20000;
            queue_out = queue_in;
            word      = 0;
            discard   = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer i;
    integer errors;
    integer count_a;
    integer count_b;
    integer model_a;
    integer model_b;
    integer stale;
    integer sets_before;
    real    start_time;
    real    reads_per_us;
    reg [31:0] words_before;
    reg [31:0] swaps_refused_before;
    reg        bank_before;

    initial begin
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        if (!$value$plusargs("test=%s", test))
            test = "main";
        $display("test %0s, fault %0s", test, fault);

        if (fault == "address")
            force h.store.write_address[3] = 1'b0;
        if (fault == "set_data")
            force h.store.controller.dq_capture[7] = 1'b0;
        if (fault == "refresh_count")
            force h.store.loader.refreshes_gray = 8'd0;
        if (fault == "long_reset")
            force h.store.loader.refresh_gap = 22'd0;
        if (fault == "refusal")
            force h.store.loader.writable = 1'b1;
        if (fault == "row_end")
            force h.store.controller.row_match = 1'b1;

        // Bank 0 holds sets 0 ... 63 from before, and every row is as old as a
        // steady refresh at the controller's rate leaves it.
        for (i = 0; i < 64 * 128; i = i + 1)
            if (i % 128 < 90)
                h.memory.poke(i, pattern(i));
        h.memory.preset_ages(REFRESH_INTERVAL * SDRAM_PERIOD);

        #50  h.qspi_reset_n = 1'b1;
        #50  h.fit_reset_raw_n = 1'b1;
             h.sdram_reset_raw_n = 1'b1;
             h.device_reset_n = 1'b1;
        wait_ready;
        read_reg(STATUS, value);
        check((value & STATUS_SDRAM_READY) != 0 && (value & STATUS_WRITABLE) != 0,
              "SDRAM ready and standby bank writable after start");

        if (test == "main") begin
            // Table words land at their addresses in the standby bank
            load_words(5 * 128, 90, 1'b1);
            load_words(4095 * 128, 90, 1'b1);
            load_words(7 * 128 + 100, 60, 1'b1);
            wait_loaded(240);
            errors = bank_errors(1'b1, 5 * 128, 90) + bank_errors(1'b1, 4095 * 128, 90) +
                     bank_errors(1'b1, 7 * 128 + 100, 60);
            check(errors == 0 && h.memory.writes == 240,
                  "table words at their standby-bank addresses");

            // Set reads while a continuous table load runs
            issuing    = 1'b1;
            #20000;
            start_time  = $realtime;
            sets_before = sets_done;
            load_words(200 * 128, 1500, 1'b1);
            reads_per_us = (sets_done - sets_before) / (($realtime - start_time) / 1000.0);
            stop_reads;
            wait_loaded(1740);
            $display("set reads during the load: %0.3f M sets/s, deepest loader FIFO level %0d",
                     reads_per_us, deepest);
            check(read_errors == 0 && sets_done > 100, "set reads return their 90 words during a load");
            check(drops == 0 && bank_errors(1'b1, 200 * 128, 1500) == 0,
                  "continuous 25 MB/s load not overrun while reads saturate");
            check(reads_per_us > 0.8, "set read rate above 0.8 M sets/s during a load");

            // Bursts that reach the end of a row
            issuing = 1'b1;
            #20000;
            load_words(240 * 128 - 8, 400, 1'b1);
            stop_reads;
            wait_loaded(2140);
            $display("bursts at a row end with the next word waiting: %0d", row_ends);
            check(row_ends > 0 && bank_errors(1'b1, 240 * 128 - 8, 400) == 0,
                  "bursts across a row end write every word");
            read_reg(STATUS, value);
            check((value & STATUS_LOAD_ERROR) == 0, "no load error after a clean load");

            // Refresh counted, at twice the minimum rate
            read_reg(SDRAM_REFRESHES, value);
            count_a = value;
            model_a = h.memory.refresh_count;
            #1000000;
            read_reg(SDRAM_REFRESHES, value);
            count_b = value;
            model_b = h.memory.refresh_count;
            $display("refreshes in 1 ms: counter %0d, device %0d", count_b - count_a, model_b - model_a);
            check(count_b - count_a >= model_b - model_a - 1 && count_b - count_a <= model_b - model_a + 1 &&
                  model_b - model_a >= 127, "refreshes counted, at least 128 in 1 ms");

            // A 1 ms SDRAM-domain reset in mid-load and mid-read
            issuing = 1'b1;
            read_reg(REFUSED_SWAPS, swaps_refused_before);
            fork
                load_words(300 * 128, 400, 1'b1);
                begin
                    #20000;
                    sdram_reset(1000000.0);
                end
            join
            issuing = 1'b1;
            #50000;
            stop_reads;
            check(read_errors == 0, "set reads correct after a 1 ms reset");
            check(h.memory.expired_rows == 0, "1 ms reset keeps every row within 64 ms");
            read_reg(STATUS, value);
            check((value & STATUS_LOAD_ERROR) != 0 && (value & STATUS_TABLE_LOST) == 0,
                  "interrupted load reported, table kept");

            // A swap is refused until the error is cleared and the load redone
            h.master.write_register(CONTROL, 32'h1);
            #5000;
            read_reg(REFUSED_SWAPS, value);
            check(value == swaps_refused_before + 1 && h.markers_seen == 0, "swap refused after a load error");
            h.master.write_register(CONTROL, 32'h2);
            read_reg(LOADER_WORDS, words_before);
            load_words(300 * 128, 400, 1'b1);
            wait_loaded(words_before + 400);
            h.master.write_register(CONTROL, 32'h1);
            #5000;
            read_reg(STATUS, value);
            check((value & STATUS_LOAD_ERROR) == 0 && (value & STATUS_ACTIVE_BANK) != 0 &&
                  h.markers_seen == 1 && bank_errors(1'b1, 300 * 128, 400) == 0,
                  "cleared, reloaded and swapped");

            // The last set, a swap and a new load back to back, reads saturating
            wait (h.release_toggle == h.swap_toggle);
            read_reg(REFUSED_WRITES, value);
            count_a = value;
            issuing        = 1'b1;
            h.hold_release = 1'b1;
            marker_watch   = 1'b1;
            load_words(100 * 128, 90, 1'b0);
            h.master.write_register(CONTROL, 32'h1);
            load_words(101 * 128, 20, 1'b0);
            #5000;
            stop_reads;
            read_reg(REFUSED_WRITES, value);
            check(h.markers_seen == 2 && marker_errors == 0,
                  "swap marker passed behind the last set");
            check(value == count_a + 20 && bank_errors(1'b0, 101 * 128, 20) == 20,
                  "load right after a swap refused and counted");
            read_reg(STATUS, value);
            check((value & STATUS_LOAD_ERROR) != 0 && (value & STATUS_WRITABLE) == 0,
                  "refused load reported");
            h.release_toggle = h.swap_toggle;
            h.hold_release   = 1'b0;
            h.master.write_register(CONTROL, 32'h2);
            #5000;
            read_reg(STATUS, value);
            check((value & STATUS_LOAD_ERROR) == 0 && (value & STATUS_WRITABLE) != 0,
                  "standby bank writable again after the release");

            // A marker that the scheduler refuses reopens the same standby bank
            read_reg(REFUSED_SWAPS, value);
            count_a        = value;
            bank_before    = h.standby_bank;
            h.hold_release = 1'b1;
            h.master.write_register(CONTROL, 32'h1);
            #5000;
            read_reg(STATUS, value);
            check((value & STATUS_PENDING) != 0 && (value & STATUS_WRITABLE) == 0 && h.markers_seen == 3,
                  "swap pending until the scheduler answers");
            h.refusal_toggle = !h.refusal_toggle;
            #5000;
            read_reg(REFUSED_SWAPS, value);
            count_b = value;
            read_reg(STATUS, value);
            check((value & STATUS_PENDING) == 0 && (value & STATUS_WRITABLE) != 0 &&
                  (value & STATUS_LOAD_ERROR) != 0 && count_b == count_a + 1 && h.standby_bank == bank_before,
                  "scheduler refusal counted, standby bank kept");
            h.hold_release = 1'b0;

            h.memory.check_ages(stale);
            check(stale == 0 && h.memory.errors == 0, "no SDRAM timing or refresh-age error");
        end

        if (test == "set_transfers") begin
            // A table load as the host writes it, one transfer of 90 words a
            // set at 50 MHz with the shortest CS_N gaps, while set reads
            // saturate the SDRAM. Each set ends the loader's burst, so the
            // loader's share moves 90 words in six windows of 256 cycles.
            issuing = 1'b1;
            #20000;
            for (i = 0; i < 200; i = i + 1)
                load_words(i[18:0] * 128, 90, 1'b1);
            stop_reads;
            wait_loaded(200 * 90);
            errors = 0;
            for (i = 0; i < 200; i = i + 1)
                errors = errors + bank_errors(1'b1, i[18:0] * 128, 90);
            $display("set transfers under saturated reads: %0d dropped, deepest loader FIFO level %0d, %0d words wrong",
                     drops, deepest, errors);
            check(drops == 0 && errors == 0, "set-by-set load not overrun while reads saturate");
        end

        if (test == "long") begin
            // A 40 ms SDRAM-domain reset outlives the refresh slack. The fit
            // clock is paused through the reset only to shorten the run, since
            // the refresh gap is timed in the SDRAM domain.
            h.memory.expect_expiry = 1'b1;
            h.fit_clock_running    = 1'b0;
            h.sdram_reset_raw_n    = 1'b0;
            #40000000;
            h.sdram_reset_raw_n    = 1'b1;
            wait_ready;
            h.fit_clock_running    = 1'b1;
            #100000;
            read_reg(STATUS, value);
            $display("rows expired in the device model: %0d", h.memory.expired_rows);
            check((value & STATUS_TABLE_LOST) != 0 && (value & STATUS_LOAD_ERROR) != 0,
                  "40 ms reset reports the table lost");
            check(h.memory.expired_rows > 0, "device model saw rows expire");
            h.master.write_register(CONTROL, 32'h2);
            #5000;
            read_reg(STATUS, value);
            check((value & STATUS_TABLE_LOST) == 0, "table-lost flag cleared by the host");
            check(h.memory.errors == 0, "no SDRAM timing error");
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sdram_tb failed");
        $finish;
    end

    initial begin
        #100000000;
        $display("0 passed, 1 failed");
        $fatal(1, "sdram_tb timed out");
    end

endmodule
