// ============================================================================
// loader_queue_tb.v  Full loader FIFO and queued swap checks
// ============================================================================

`timescale 1ns / 1ps

module loader_queue_tb;

    localparam [15:0] CONTROL        = 16'h0004;
    localparam [15:0] STATUS         = 16'h0008;
    localparam [15:0] IRQ_PENDING    = 16'h0010;
    localparam [15:0] REFUSED_WRITES = 16'h00A8;
    localparam [15:0] LOADER_WORDS   = 16'h00AC;
    localparam [15:0] REFUSED_SWAPS  = 16'h00BC;

    localparam [18:0] TABLE_ADDRESS = 19'h01000;

    localparam [31:0] STATUS_WRITABLE     = 32'h001;
    localparam [31:0] STATUS_ACTIVE_BANK  = 32'h002;
    localparam [31:0] STATUS_SWAP_PENDING = 32'h004;
    localparam [31:0] STATUS_LOAD_ERROR   = 32'h008;
    localparam [31:0] STATUS_SDRAM_READY  = 32'h080;
    localparam [31:0] STATUS_RESET_SEEN   = 32'h100;
    localparam [31:0] STATUS_BANK_BITS    = STATUS_WRITABLE | STATUS_ACTIVE_BANK |
                                            STATUS_SWAP_PENDING | STATUS_LOAD_ERROR;

    // Items that the loader FIFO and the loader's head stage take before one
    // is dropped, counted in a run with the loader held
    localparam integer ITEMS_HELD = 517;

    // SDRAM initialization after the release of its reset (200 us and the
    // reset synchronizer), and the drop offsets swept around its end
    localparam real    INIT_TIME   = 200000.0;
    localparam real    SWEEP_START = -350.0;
    localparam real    SWEEP_STEP  = 50.0;
    localparam integer SWEEP_RUNS  = 15;

    // Fit edges at 0.5 ns to 4.25 ns after a change of the refused-swap
    // count, one run each, inside the 4.5 ns by which the late bits follow
    localparam integer LEAD_RUNS  = 16;
    localparam real    LEAD_FIRST = 0.5;
    localparam real    LEAD_STEP  = 0.25;

    control_harness h ();

    integer passed = 0;
    integer failed = 0;
    reg [8*32-1:0] test;
    reg [8*32-1:0] fault;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $realtime);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Observation
    // ------------------------------------------------------------------------

    // Items dropped at the loader FIFO, and the edge of the last CONTROL item
    integer  items_dropped   = 0;
    integer  control_dropped = 0;
    realtime control_time    = 0.0;

    always @(posedge h.qspi_sck)
        if (h.loader_valid) begin
            if (!h.loader_ready)
                items_dropped = items_dropped + 1;
            if (h.port.control_word_last) begin
                if (!h.loader_ready)
                    control_dropped = control_dropped + 1;
                control_time = $realtime;
            end
        end

    // First rise of the loader's LOAD_ERROR once armed
    realtime error_time  = 0.0;
    reg      error_armed = 1'b0;

    always @(posedge h.sdram_clock)
        if (error_armed && h.load_error) begin
            error_time  = $realtime;
            error_armed = 1'b0;
        end

    // Last fit edge and the fit period
    realtime fit_edge   = 0.0;
    realtime fit_period = 0.0;

    always @(posedge h.fit_clock) begin
        if (fit_edge != 0.0)
            fit_period = $realtime - fit_edge;
        fit_edge = $realtime;
    end

    // SDRAM cycles, first rises of LOAD_ERROR and STANDBY_WRITABLE at the
    // loader once cleared, and event counts that move by more than one code
    // in a cycle
    integer                       sdram_cycle   = 0;
    integer                       error_rose    = 0;
    integer                       writable_rose = 0;
    integer                       gray_jumps    = 0;
    integer                       refused_moved = 0;
    reg [7:0]                     refused_last  = 8'd0;
    reg                           error_last    = 1'b0;
    reg                           writable_last = 1'b0;
    reg [$bits(h.grays_sent)-1:0] grays_last    = 0;
    reg [7:0]                     gray_step;
    integer                       count;

    always @(posedge h.sdram_clock) begin
        sdram_cycle = sdram_cycle + 1;
        if (h.load_error === 1'b1 && !error_last && error_rose == 0)
            error_rose = sdram_cycle;
        if (h.standby_writable === 1'b1 && !writable_last && writable_rose == 0)
            writable_rose = sdram_cycle;
        if (h.swaps_refused_gray !== refused_last && refused_moved == 0)
            refused_moved = sdram_cycle;
        error_last    = h.load_error === 1'b1;
        writable_last = h.standby_writable === 1'b1;
        refused_last  = h.swaps_refused_gray;

        for (count = 0; count < $bits(h.grays_sent) / 8; count = count + 1) begin
            gray_step = h.grays_sent[8*count +: 8] ^ grays_last[8*count +: 8];
            if ((gray_step & (gray_step - 8'd1)) != 8'd0) begin
                gray_jumps = gray_jumps + 1;
                $display("SDRAM event count %0d moved from %b to %b in one cycle at %0t",
                         count, grays_last[8*count +: 8], h.grays_sent[8*count +: 8], $realtime);
            end
        end
        grays_last = h.grays_sent;
    end

    // ------------------------------------------------------------------------
    // Planted faults
    // ------------------------------------------------------------------------

    // The loader's writable flag held high, so STATUS never shows a marker
    // that has passed the loader
    initial begin
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        if (fault == "writable_stuck")
            force h.standby_writable = 1'b1;
    end

    // The count of pending swaps kept through the fit reset until the
    // marker has passed the loader
    reg [7:0] kept_count;

    always @(negedge h.fit_reset_raw_n)
        if (fault == "count_kept" && h.registers.swaps_outstanding != 8'd0) begin
            kept_count = h.registers.swaps_outstanding;
            force h.registers.swaps_outstanding = kept_count;
        end

    always @(h.markers_seen)
        if (fault == "count_kept")
            release h.registers.swaps_outstanding;

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    reg [7:0]  status;
    reg [31:0] value;

    task wait_ready;
        integer guard;
        begin
            guard = 0;
            h.master.read_register(STATUS, status, value);
            while ((status != 8'hA5 || (value & STATUS_SDRAM_READY) == 0) && guard < 100) begin
                #5000;
                h.master.read_register(STATUS, status, value);
                guard = guard + 1;
            end
        end
    endtask

    task read_counters(output [31:0] refused_writes, output [31:0] loader_words,
                       output [31:0] refused_swaps);
        begin
            h.master.read_register(REFUSED_WRITES, status, refused_writes);
            h.master.read_register(LOADER_WORDS, status, loader_words);
            h.master.read_register(REFUSED_SWAPS, status, refused_swaps);
        end
    endtask

    task wait_cycle(input integer cycle);
        begin
            while (sdram_cycle < cycle) begin
                @(posedge h.sdram_clock);
                #1;
            end
        end
    endtask

    // SDRAM and fit resets. The SDRAM reset is released 1 ns after an SDRAM
    // edge chosen so that, distance cycles after it, the next fit edge
    // follows by lead to lead + 0.2 ns. The loader works at fixed distances
    // in SDRAM cycles from the release, so this sets the fit phase of its
    // changes. The fit reset is released fit_cycles fit edges later, which
    // sets the phase of the counter update round.
    integer  release_cycle;
    realtime change_time;
    realtime edge_lead;

    task reset_domains(input integer distance, input real lead, input integer fit_cycles);
        begin
            h.sdram_reset_raw_n = 1'b0;
            h.fit_reset_raw_n   = 1'b0;
            #100;
            edge_lead = -1.0;
            while (edge_lead < lead || edge_lead >= lead + 0.2) begin
                @(posedge h.sdram_clock);
                change_time = $realtime + distance * h.SDRAM_PERIOD;
                edge_lead   = fit_edge + fit_period * ($floor((change_time - fit_edge) / fit_period) + 1.0)
                              - change_time;
            end
            #1 h.sdram_reset_raw_n = 1'b1;
            release_cycle = sdram_cycle;
            repeat (fit_cycles + 1)
                @(posedge h.fit_clock);
            #1 h.fit_reset_raw_n = 1'b1;
            #200;
        end
    endtask

    // A table word and four swaps, the third with CLEAR_LOAD_ERROR, queued
    // behind the SDRAM initialization. The write side of the FIFO leaves
    // its flush with the first SCK edges, so a read goes first.
    reg [31:0] queue_status;

    task queue_swaps(input [31:0] table_word);
        begin
            h.master.read_register(STATUS, status, value);
            h.master.buffer[0] = table_word;
            h.master.write_table({5'd0, TABLE_ADDRESS}, 0, 1);
            h.master.write_register(CONTROL, 32'h1);
            h.master.write_register(CONTROL, 32'h1);
            h.master.write_register(CONTROL, 32'h3);
            h.master.write_register(CONTROL, 32'h1);
            h.master.write_register(IRQ_PENDING, 32'h1FF);
            h.master.read_register(STATUS, status, queue_status);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [31:0] writes_before, writes_after;
    reg [31:0] words_before,  words_after;
    reg [31:0] swaps_before,  swaps_after;
    reg [31:0] irq_pending;
    reg [31:0] bank_before;
    reg        standby;
    reg        mismatch;
    realtime   release_time;
    realtime   offset;
    integer    markers_before;
    integer    controls_before;
    integer    dropped_before;
    integer    words;
    integer    table_errors;
    integer    run;
    integer    unreported;
    integer    reported;
    integer    both_dropped;
    integer    none_dropped;
    integer    wrong;
    integer    window_reads;
    integer    window_wrong;
    integer    error_offset;
    integer    refused_offset;
    integer    refusal_latency;
    integer    flip_cycle;
    integer    unaligned;
    integer    late_queue;
    integer    guard;
    reg [31:0] word;
    integer    i;

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "drop_clear";
        $display("test %0s, fault %0s", test, fault);

        #50  h.qspi_reset_n = 1'b1;
        #50  h.fit_reset_raw_n = 1'b1;
             h.sdram_reset_raw_n = 1'b1;
             h.device_reset_n = 1'b1;
        #200;

        if (test == "drop_clear") begin
            // A table load fills the FIFO while the SDRAM initialization
            // holds the loader. Its last word is dropped and a SWAP with
            // CLEAR_LOAD_ERROR follows in the next transfer. The drop is
            // swept across the end of the initialization, so that the
            // loader finds the loss at its quiet check before the CONTROL
            // item is taken, or only once that item is at its head.
            unreported   = 0;
            reported     = 0;
            both_dropped = 0;
            none_dropped = 0;
            wrong        = 0;
            wait_ready;
            for (run = 0; run < SWEEP_RUNS; run = run + 1) begin
                offset   = SWEEP_START + SWEEP_STEP * run;
                mismatch = 1'b0;
                h.master.write_register(CONTROL, 32'h2);
                #2000;
                h.master.read_register(STATUS, status, value);
                bank_before = value & STATUS_ACTIVE_BANK;
                standby     = bank_before == 0;
                read_counters(writes_before, words_before, swaps_before);
                h.master.write_register(IRQ_PENDING, 32'h1FF);

                // Stall
                h.sdram_reset_raw_n = 1'b0;
                #100 h.sdram_reset_raw_n = 1'b1;
                release_time = $realtime;

                // The write side of the FIFO leaves its flush with the first
                // SCK edges, so a read goes ahead of the load
                h.master.read_register(STATUS, status, value);
                if (status != 8'hA5 || (value & (STATUS_SDRAM_READY | STATUS_LOAD_ERROR)) != 0)
                    mismatch = 1'b1;

                // Fill, leaving room for one item
                for (i = 0; i <= ITEMS_HELD; i = i + 1)
                    h.master.buffer[i] = {8'h5E, run[7:0], i[15:0]};
                words          = ITEMS_HELD - 2;
                dropped_before = items_dropped;
                controls_before = control_dropped;
                h.master.write_table({5'd0, TABLE_ADDRESS}, 0, words);

                // Last word, then SWAP with CLEAR_LOAD_ERROR
                markers_before = h.markers_seen;
                #(release_time + INIT_TIME + offset - $realtime);
                error_time  = 0.0;
                error_armed = 1'b1;
                h.master.write_table({5'd0, TABLE_ADDRESS + words[18:0]}, words, 1);
                h.master.write_register(CONTROL, 32'h3);
                #20000;
                error_armed = 1'b0;

                read_counters(writes_after, words_after, swaps_after);
                h.master.read_register(IRQ_PENDING, status, irq_pending);
                h.master.read_register(STATUS, status, value);
                table_errors = 0;
                for (i = 0; i < words; i = i + 1)
                    if (h.memory.peek({2'b00, standby, TABLE_ADDRESS + i[18:0]}) !== {8'h5E, run[7:0], i[15:0]})
                        table_errors = table_errors + 1;
                if (h.memory.peek({2'b00, standby, TABLE_ADDRESS + words[18:0]}) === {8'h5E, run[7:0], words[15:0]})
                    words = words + 1;

                if (items_dropped == dropped_before) begin
                    // Last word taken: a plain load and swap
                    none_dropped = none_dropped + 1;
                    if (status != 8'hA5 || table_errors != 0 || words_after - words_before != words ||
                            words != ITEMS_HELD - 1 || h.markers_seen != markers_before + 1 ||
                            writes_after != writes_before || swaps_after != swaps_before ||
                            (value & STATUS_BANK_BITS) != ((bank_before ^ STATUS_ACTIVE_BANK) | STATUS_WRITABLE))
                        mismatch = 1'b1;
                    $display("drop %0.0f ns from the end of the initialization: no drop, status %h",
                             offset, value);
                end else if (control_dropped != controls_before) begin
                    // CONTROL item dropped as well: no swap and no clear
                    both_dropped = both_dropped + 1;
                    if (status != 8'hA5 || table_errors != 0 || items_dropped != dropped_before + 2 ||
                            words != ITEMS_HELD - 2 || words_after - words_before != words ||
                            h.markers_seen != markers_before ||
                            writes_after - writes_before != 2 || swaps_after != swaps_before ||
                            (irq_pending & STATUS_LOAD_ERROR) == 0 ||
                            (value & STATUS_BANK_BITS) != (bank_before | STATUS_WRITABLE | STATUS_LOAD_ERROR))
                        mismatch = 1'b1;
                    $display("drop %0.0f ns from the end of the initialization: CONTROL dropped too, status %h",
                             offset, value);
                end else if (error_time != 0.0 && error_time < control_time) begin
                    // Loss reported before the CONTROL item was taken: the
                    // clear acts on it and the swap passes
                    reported = reported + 1;
                    if (status != 8'hA5 || table_errors != 0 || items_dropped != dropped_before + 1 ||
                            words != ITEMS_HELD - 2 || words_after - words_before != words ||
                            writes_after - writes_before != 1 || swaps_after != swaps_before ||
                            h.markers_seen != markers_before + 1 || (irq_pending & STATUS_LOAD_ERROR) == 0 ||
                            (value & STATUS_BANK_BITS) != ((bank_before ^ STATUS_ACTIVE_BANK) | STATUS_WRITABLE))
                        mismatch = 1'b1;
                    $display("drop %0.0f ns from the end of the initialization: reported %0.0f ns before the CONTROL item, status %h, %0d marker(s)",
                             offset, control_time - error_time, value, h.markers_seen - markers_before);
                end else begin
                    // Loss not reported when the CONTROL item was taken. It
                    // must set LOAD_ERROR after the clear, and the swap must
                    // not pass over the incomplete bank.
                    unreported = unreported + 1;
                    if (status != 8'hA5 || table_errors != 0 || items_dropped != dropped_before + 1 ||
                            words != ITEMS_HELD - 2 || words_after - words_before != words ||
                            writes_after - writes_before != 1 || swaps_after - swaps_before != 1 ||
                            h.markers_seen != markers_before || (irq_pending & STATUS_LOAD_ERROR) == 0 ||
                            (value & STATUS_BANK_BITS) != (bank_before | STATUS_WRITABLE | STATUS_LOAD_ERROR))
                        mismatch = 1'b1;
                    $display("drop %0.0f ns from the end of the initialization: not reported when the CONTROL item was taken, status %h, %0d marker(s), %0d refused swap(s), irq %h",
                             offset, value, h.markers_seen - markers_before, swaps_after - swaps_before,
                             irq_pending);
                end
                if (mismatch) begin
                    wrong = wrong + 1;
                    $display("    against the specification");
                end
            end
            check(unreported > 0 && reported > 0 && both_dropped > 0 && none_dropped > 0,
                  "stimulus: drop before, at and after the loss check");
            check(wrong == 0, "word dropped at a full FIFO before SWAP and CLEAR_LOAD_ERROR");
        end

        if (test == "fit_reset_window") begin
            // A load and its SWAP wait in the loader FIFO behind the SDRAM
            // initialization while the fit domain alone is reset. STATUS
            // then shows the standby bank writable and no swap pending
            // until the loader passes the marker.
            standby = 1'b1;
            h.master.read_register(STATUS, status, value);
            for (i = 0; i < 256; i = i + 1)
                h.master.buffer[i] = 32'h7C000000 | i;
            h.master.write_table({5'd0, TABLE_ADDRESS}, 0, 256);
            h.master.write_register(CONTROL, 32'h1);
            h.master.read_register(STATUS, status, value);
            check(status == 8'hA5 && h.markers_seen == 0 &&
                  (value & (STATUS_SDRAM_READY | STATUS_BANK_BITS)) == STATUS_SWAP_PENDING,
                  "stimulus: swap queued and shown pending");

            h.hold_release = 1'b1;
            h.fit_reset_raw_n = 1'b0;
            #2000 h.fit_reset_raw_n = 1'b1;

            window_reads = 0;
            window_wrong = 0;
            h.master.read_register(STATUS, status, value);
            while (status == 8'hA5 && (value & STATUS_SDRAM_READY) == 0 && window_reads < 100) begin
                window_reads = window_reads + 1;
                if ((value & (STATUS_BANK_BITS | STATUS_RESET_SEEN)) != (STATUS_WRITABLE | STATUS_RESET_SEEN))
                    window_wrong = window_wrong + 1;
                #10000;
                h.master.read_register(STATUS, status, value);
            end
            $display("%0d STATUS reads before the SDRAM was ready, %0d wrong", window_reads, window_wrong);
            check(window_reads > 0 && h.markers_seen == 0, "stimulus: marker queued through the fit reset");
            check(window_wrong == 0, "standby writable and no swap pending until the marker passes");

            wait (h.markers_seen == 1);
            #1000;
            h.master.read_register(STATUS, status, value);
            check(status == 8'hA5 && (value & STATUS_BANK_BITS) == STATUS_SWAP_PENDING,
                  "swap pending once the loader passes the marker");

            h.hold_release = 1'b0;
            h.release_toggle = h.swap_toggle;
            #2000;
            read_counters(writes_after, words_after, swaps_after);
            h.master.read_register(STATUS, status, value);
            table_errors = 0;
            for (i = 0; i < 256; i = i + 1)
                if (h.memory.peek({2'b00, standby, TABLE_ADDRESS + i[18:0]}) !== (32'h7C000000 | i))
                    table_errors = table_errors + 1;
            check(status == 8'hA5 && table_errors == 0 && h.markers_seen == 1 &&
                  writes_after == 0 && swaps_after == 0 &&
                  (value & STATUS_BANK_BITS) == (STATUS_ACTIVE_BANK | STATUS_WRITABLE),
                  "queued swap applied after the fit reset");
        end

        if (test == "refusal_meets_swap") begin
            // A swap passes the loader and the scheduler refuses it in the
            // SDRAM cycle in which the loader refuses a second swap, held at
            // its head because the first is outstanding. Two more swaps wait
            // behind it, the first of them with CLEAR_LOAD_ERROR, so that it
            // passes once the refusal has reopened the standby bank. With
            // the release held, SWAP_PENDING must stay set throughout.
            h.hold_release = 1'b1;
            wait_ready;

            // Timing, with the refusal after every swap is judged
            markers_before = h.markers_seen;
            reset_domains(0, 0.0, 0);
            h.master.read_register(REFUSED_SWAPS, status, swaps_before);
            queue_swaps(32'h6A000000);
            error_rose    = 0;
            refused_moved = 0;
            guard         = 0;
            while ((error_rose == 0 || h.markers_seen != markers_before + 1) && guard < 400) begin
                #1000;
                guard = guard + 1;
            end
            error_offset   = error_rose - release_cycle;
            refused_offset = refused_moved - 1 - release_cycle;
            #3000;
            @(posedge h.sdram_clock) #1;
            flip_cycle    = sdram_cycle;
            writable_rose = 0;
            h.refusal_toggle = !h.refusal_toggle;
            #3000;
            refusal_latency = writable_rose - flip_cycle;
            h.master.read_register(REFUSED_SWAPS, status, swaps_after);
            h.master.read_register(STATUS, status, value);
            $display("second swap refused %0d SDRAM cycles after the release, refused-swap count moved %0d cycles after the release, refusal seen %0d cycles after its toggle",
                     error_offset, refused_offset, refusal_latency);
            check(error_rose != 0 && refused_moved != 0 && writable_rose != 0 &&
                  refusal_latency > 0 && refusal_latency < 10,
                  "stimulus: timing of the second swap and of a refusal");
            check(status == 8'hA5 && h.markers_seen == markers_before + 1 && swaps_after - swaps_before == 4 &&
                  (value & STATUS_BANK_BITS) == ((queue_status & STATUS_ACTIVE_BANK) | STATUS_WRITABLE |
                                                STATUS_LOAD_ERROR),
                  "swaps behind an unreleased swap refused");
            h.master.write_register(CONTROL, 32'h2);
            #5000;

            // The refused-swap count reaches the register file with the
            // bits that a move by two codes from its present value changes
            // second held back, so a fit edge inside the skew reads a code
            // that is neither. The fit edge is swept across the skew and the
            // counter update round across its 16 cycles.
            unaligned  = 0;
            late_queue = 0;
            wrong      = 0;
            for (run = 0; run < LEAD_RUNS; run = run + 1) begin
                h.gray_late_bits = ^h.swaps_refused_gray ? 8'hFE : 8'h01;
                markers_before   = h.markers_seen;
                mismatch         = 1'b0;
                word             = {8'h6B, run[7:0], 16'h0000};
                reset_domains(refused_offset, LEAD_FIRST + LEAD_STEP * run, run);
                h.master.read_register(REFUSED_SWAPS, status, swaps_before);
                queue_swaps(word);
                bank_before = queue_status & STATUS_ACTIVE_BANK;
                standby     = bank_before == 0;
                if (status != 8'hA5 || (queue_status & (STATUS_SWAP_PENDING | STATUS_LOAD_ERROR |
                                                        STATUS_SDRAM_READY)) != STATUS_SWAP_PENDING)
                    mismatch = 1'b1;

                // Refusal
                flip_cycle = release_cycle + error_offset - refusal_latency;
                if (sdram_cycle >= flip_cycle)
                    late_queue = late_queue + 1;
                error_rose    = 0;
                writable_rose = 0;
                wait_cycle(flip_cycle);
                h.refusal_toggle = !h.refusal_toggle;
                if (h.markers_seen != markers_before + 1)
                    unaligned = unaligned + 1;

                // Third swap passed, fourth refused
                guard = 0;
                while (h.markers_seen != markers_before + 2 && guard < 100) begin
                    #100;
                    guard = guard + 1;
                end
                #3000;
                if (error_rose != release_cycle + error_offset || writable_rose != error_rose)
                    unaligned = unaligned + 1;
                h.master.read_register(REFUSED_SWAPS, status, swaps_after);
                h.master.read_register(IRQ_PENDING, status, irq_pending);
                h.master.read_register(STATUS, status, value);
                if (status != 8'hA5 || h.markers_seen != markers_before + 2 || swaps_after - swaps_before != 3 ||
                        (irq_pending & (STATUS_SWAP_PENDING | STATUS_WRITABLE)) != 0 ||
                        (value & STATUS_BANK_BITS) != (bank_before | STATUS_SWAP_PENDING | STATUS_LOAD_ERROR))
                    mismatch = 1'b1;
                $display("fit edge %0.2f ns after the count moves, late bits %b: REFUSED_SWAPS up by %0d, IRQ_PENDING %h, status %h",
                         edge_lead, h.gray_late_bits, swaps_after - swaps_before, irq_pending, value);

                // Release of the third swap
                h.release_toggle = !h.release_toggle;
                #3000;
                h.master.write_register(CONTROL, 32'h2);
                #5000;
                h.master.read_register(STATUS, status, value);
                if (status != 8'hA5 || h.memory.peek({2'b00, standby, TABLE_ADDRESS}) !== word ||
                        (value & STATUS_BANK_BITS) != ((bank_before ^ STATUS_ACTIVE_BANK) | STATUS_WRITABLE))
                    mismatch = 1'b1;
                if (mismatch) begin
                    wrong = wrong + 1;
                    $display("    against the specification, status %h after the release", value);
                end
            end
            h.gray_late_bits = 8'h00;
            check(late_queue == 0 && unaligned == 0, "stimulus: refusal in the cycle that refuses the second swap");
            check(gray_jumps == 0, "SDRAM event counts move by one code a cycle");
            check(wrong == 0, "refusal meeting a refused swap counted, later swaps pending");
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "loader_queue_tb failed");
        $finish;
    end

    initial begin
        #10000000;
        $display("0 passed, 1 failed");
        $fatal(1, "loader_queue_tb timed out");
    end

endmodule
