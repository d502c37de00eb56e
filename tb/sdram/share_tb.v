// ============================================================================
// share_tb.v  Loader share of the SDRAM under saturating set reads
// ============================================================================

`timescale 1ns / 1ps

module share_tb #(
    parameter      WINDOWS       = 400,
    parameter      LOADER_WINDOW = 256,
    parameter real T_RCD         = 20.0
);

    localparam real    SDRAM_PERIOD   = 10.0;
    localparam integer LOADER_BURST   = 16;
    localparam integer SET_WORDS      = 90;
    localparam integer FIRST_SECTOR   = 7;
    localparam integer SECTORS        = 160;
    localparam integer STATE_CLOSE    = 11;

    // Pass marks
    localparam real    QSPI_RATE      = 6.16;
    localparam real    READ_INTERVAL  = 1.05;
    localparam integer CREDIT_CAP     = 2 * LOADER_BURST;
    localparam integer RUN_LIMIT      = CREDIT_CAP + LOADER_BURST;

    reg clock   = 1'b0;
    reg reset_n = 1'b0;

    always #(SDRAM_PERIOD / 2.0) clock = !clock;

    integer passed = 0;
    integer failed = 0;

    reg [8*32-1:0] fault;

    `include "bench_helpers.vh"

    // ------------------------------------------------------------------------
    // Controller and device
    // ------------------------------------------------------------------------

    reg         read_valid = 1'b0;
    wire        read_ready;
    reg  [12:0] read_set   = 13'd0;
    wire        response_valid;
    wire [31:0] response_data;
    wire        response_last;

    reg         write_valid  = 1'b0;
    reg         write_urgent = 1'b0;
    reg  [21:0] write_address = 22'd0;
    wire [31:0] write_data   = pattern(write_address);
    wire        write_accept;
    wire        write_done;

    wire        ready;
    wire        refresh_issued;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_address;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_enable;
    wire [31:0] device_dq;

    sdram_controller #(
        .LOADER_WINDOW (LOADER_WINDOW)
    ) dut (
        .clock              (clock),
        .reset_n            (reset_n),
        .ready              (ready),
        .refresh_issued     (refresh_issued),
        .read_request_valid (read_valid),
        .read_request_ready (read_ready),
        .read_request_set   (read_set),
        .response_room      (1'b1),
        .response_valid     (response_valid),
        .response_data      (response_data),
        .response_last      (response_last),
        .write_valid        (write_valid),
        .write_urgent       (write_urgent),
        .write_address      (write_address),
        .write_data         (write_data),
        .write_accept       (write_accept),
        .write_done         (write_done),
        .sdram_cke          (sdram_cke),
        .sdram_cs_n         (sdram_cs_n),
        .sdram_ras_n        (sdram_ras_n),
        .sdram_cas_n        (sdram_cas_n),
        .sdram_we_n         (sdram_we_n),
        .sdram_ba           (sdram_ba),
        .sdram_address      (sdram_address),
        .sdram_dqm          (sdram_dqm),
        .sdram_dq_out       (sdram_dq_out),
        .sdram_dq_enable    (sdram_dq_enable),
        .sdram_dq_in        (device_dq)
    );

    // The device samples on the falling edge, since only writes are checked
    wire device_clock = !clock;

    assign device_dq = sdram_dq_enable ? sdram_dq_out : 32'bz;

    sdram_model #(
        .T_RCD (T_RCD)
    ) memory (
        .clock   (device_clock),
        .cke     (sdram_cke),
        .cs_n    (sdram_cs_n),
        .ras_n   (sdram_ras_n),
        .cas_n   (sdram_cas_n),
        .we_n    (sdram_we_n),
        .ba      (sdram_ba),
        .address (sdram_address),
        .dqm     (sdram_dqm),
        .dq      (device_dq)
    );

    // ------------------------------------------------------------------------
    // Set reads
    // ------------------------------------------------------------------------

    integer seed = 11;

    always @(posedge clock)
        if (read_ready)
            read_set <= {1'b0, $random(seed)} % 4096;

    // ------------------------------------------------------------------------
    // Loader
    // ------------------------------------------------------------------------

    // Sectors of 90 words at their 128-word slots in standby bank 1, each
    // behind a one-cycle address item, as the table loader shows them
    reg         loading   = 1'b0;
    reg         address_item = 1'b1;
    integer     sector    = FIRST_SECTOR;
    integer     word      = 0;

    always @(posedge clock) begin
        if (write_accept) begin
            if (word == SET_WORDS - 1) begin
                word         <= 0;
                sector       <= sector + 1;
                address_item <= 1'b1;
            end else begin
                word <= word + 1;
            end
        end else if (address_item && loading) begin
            address_item <= 1'b0;
        end
    end

    always @(*) begin
        write_address = {3'b001, sector[11:0], word[6:0]};
        write_valid   = loading && !address_item && sector < FIRST_SECTOR + SECTORS;
        write_urgent  = write_valid;
    end

    // ------------------------------------------------------------------------
    // Observation
    // ------------------------------------------------------------------------

    // Loader words between two set reads, and the interval of the reads
    integer words_taken   = 0;
    integer run_words     = 0;
    integer longest_run   = 0;
    integer reads_started = 0;

    always @(posedge clock) begin
        if (write_accept) begin
            words_taken = words_taken + 1;
            run_words   = run_words + 1;
            if (run_words > longest_run)
                longest_run = run_words;
        end
        if (read_ready) begin
            reads_started = reads_started + 1;
            run_words     = 0;
        end
    end

    integer most_credit = 0;

    always @(posedge clock)
        if (dut.credit_words > most_credit)
            most_credit = dut.credit_words;

    // Planted faults: the credit of a burst dropped when it ends, as a
    // credit per burst would, a credit saved beyond the cap, and a wrong
    // write column
    reg in_close = 1'b0;

    wire [5:0] uncapped_credit = dut.credit_sum[5:0];

    initial begin
        if ($test$plusargs("fault=credit_cap"))
            force dut.credit_next = uncapped_credit;
        if ($test$plusargs("fault=column"))
            force dut.issue_column[3] = 1'b0;
    end

    always @(negedge clock) begin
        if (fault == "burst_credit" && dut.state == STATE_CLOSE && !in_close &&
            dut.burst_paid && !dut.reading)
            dut.credit_words = 6'd0;
        in_close = dut.state == STATE_CLOSE;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer i;
    integer j;
    integer errors;
    integer words_before;
    integer reads_before;
    real    start_time;
    real    span;
    real    loader_rate;
    real    read_interval;

    initial begin
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        $display("share_tb, fault %0s", fault);

        #95 reset_n = 1'b1;
        wait (ready === 1'b1);
        repeat (10) @(posedge clock);

        // Loader urgent throughout, set reads saturating
        read_valid = 1'b1;
        loading    = 1'b1;
        repeat (8 * LOADER_WINDOW) @(posedge clock);
        words_before = words_taken;
        reads_before = reads_started;
        start_time   = $realtime;
        repeat (WINDOWS * LOADER_WINDOW) @(posedge clock);
        span          = ($realtime - start_time) / 1000.0;
        loader_rate   = (words_taken - words_before) / span;
        read_interval = span / (reads_started - reads_before);
        $display("loader words %0d in %0d windows: %0.3f M words/s", words_taken - words_before,
                 WINDOWS, loader_rate);
        $display("set reads %0d: interval %0.4f us, %0.4f M sets/s", reads_started - reads_before,
                 read_interval, 1.0 / read_interval);
        $display("longest run of loader words between set reads: %0d", longest_run);
        check(loader_rate >= QSPI_RATE, "loader share covers the 6.16 M words/s quad-SPI rate");
        check(read_interval <= READ_INTERVAL, "set read interval within 1.05 us with the loader");

        // Every word of every loaded sector at its address
        loading = 1'b0;
        repeat (LOADER_WINDOW) @(posedge clock);
        errors = 0;
        for (i = FIRST_SECTOR; i < sector; i = i + 1)
            for (j = 0; j < SET_WORDS; j = j + 1)
                if (memory.peek({3'b001, i[11:0], j[6:0]}) !== pattern({3'b001, i[11:0], j[6:0]}))
                    errors = errors + 1;
        $display("sectors written: %0d, words wrong: %0d", sector - FIRST_SECTOR, errors);
        check(errors == 0 && sector - FIRST_SECTOR > 2, "every word of the loaded sectors written");

        // Credit saved while the loader is idle stays within the cap. Three
        // windows are enough to reach it and too few to wrap an uncapped count.
        longest_run  = 0;
        most_credit  = 0;
        repeat (3 * LOADER_WINDOW) @(posedge clock);
        loading = 1'b1;
        repeat (8 * LOADER_WINDOW) @(posedge clock);
        $display("after an idle spell: credit up to %0d words, longest run %0d words",
                 most_credit, longest_run);
        check(most_credit == CREDIT_CAP && longest_run > 0 && longest_run <= RUN_LIMIT,
              "saved credit capped at two bursts after an idle spell");

        check(memory.errors == 0, "no SDRAM timing error");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "share_tb failed");
        $finish;
    end

    initial begin
        #5000000;
        $display("0 passed, 1 failed");
        $fatal(1, "share_tb timed out");
    end

endmodule
