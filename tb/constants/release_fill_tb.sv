// ============================================================================
// release_fill_tb.sv  Bank release around a set read leaving the queue
// ============================================================================

`timescale 1ns/1ps

module release_fill_tb;

    localparam SDRAM_WORDS = 90;
    localparam LINES       = 32;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    reg clock   = 1'b0;
    reg reset_n = 1'b0;
    reg upstream_running = 1'b1;

    always #5 clock = ~clock;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    reg          request_valid   = 1'b0;
    wire         request_ready;
    reg  [11:0]  request_sector  = 12'd0;

    wire         read_request_valid;
    reg          read_data_valid = 1'b0;
    wire         read_data_ready;
    reg  [31:0]  read_data       = 32'd0;
    reg          read_data_last  = 1'b0;

    reg          bank_release    = 1'b0;

    // one bank, no seeds and no retirements
    constant_cache dut (
        .memory_running          (1'b1),
        .request_bank            (1'b0),
        .request_port            (1'b0),
        .request_group           (8'd0),
        .slot_in_valid           (1'b0),
        .slot_in_ready           (),
        .slot_in_data            (72'd0),
        .slot_in_last            (1'b0),
        .slot_out_valid          (),
        .slot_out_ready          (1'b1),
        .slot_out_data           (),
        .slot_out_last           (),
        .read_request_ready      (1'b1),
        .read_request_set        (),
        .const_valid             (),
        .const_slot              (),
        .const_beat              (),
        .const_data              (),
        .released_bank           (1'b0),
        .retire_valid            (1'b0),
        .retire_slot             (2'd0),
        .delivered_groups_a_gray (),
        .delivered_groups_b_gray (),
        .cache_hit               (),
        .cache_miss              (),
        .*
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed = passed + 1;
            $display("PASS %s", what);
        end else begin
            failed = failed + 1;
            $display("FAIL %0t ns: %s", $time, what);
        end
    endtask

    // ------------------------------------------------------------------------
    // SDRAM
    // ------------------------------------------------------------------------
    // Requests are taken at once. Words of the oldest request follow one a
    // cycle while sdram_hold is low, and a word stays until it is taken.
    reg     sdram_hold = 1'b1;
    integer requested  = 0;
    integer answered   = 0;
    integer word_index = 0;

    always @(posedge clock) begin
        if (read_request_valid)
            requested = requested + 1;

        if (read_data_valid && read_data_ready) begin
            word_index = word_index + 1;
            if (read_data_last) begin
                answered   = answered + 1;
                word_index = 0;
            end
        end

        if (!(read_data_valid && !read_data_ready)) begin
            if (!sdram_hold && answered < requested) begin
                read_data_valid <= 1'b1;
                read_data       <= 32'h5a5a0000 + word_index;
                read_data_last  <= word_index == SDRAM_WORDS - 1;
            end else begin
                read_data_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    function automatic integer fetching_lines();
        integer k, n;
        n = 0;
        for (k = 0; k < LINES; k = k + 1)
            if (dut.line_state[k] == 2'd1)
                n = n + 1;
        return n;
    endfunction

    task automatic send_request(input integer sector);
        @(negedge clock);
        request_sector = sector[11:0];
        request_valid  = 1'b1;
        @(posedge clock);
        while (!request_ready)
            @(posedge clock);
        @(negedge clock);
        request_valid = 1'b0;
    endtask

    // The release reaches the tables one cycle after bank_release, so it
    // is raised offset - 1 cycles after the cycle in which the read leaves.
    // A negative offset releases the bank while the read is outstanding.
    task automatic release_run(input integer sector, input integer offset);
        integer line, waited, fetching_before;

        fetching_before = fetching_lines();
        sdram_hold = 1'b1;
        send_request(sector);
        waited = 0;
        while (requested == answered && waited < 2000) begin
            @(posedge clock);
            waited = waited + 1;
        end
        check(requested == answered + 1, $sformatf("offset %0d: set read of sector %0d issued", offset, sector));
        line = dut.entry_line[dut.read_head];

        // acc-domain reset drops the group and keeps its read
        @(negedge clock);
        upstream_running = 1'b0;
        repeat (4) @(negedge clock);
        upstream_running = 1'b1;

        if (offset < 0) begin
            @(negedge clock);
            bank_release = 1'b1;
            @(negedge clock);
            bank_release = 1'b0;
            repeat (4) @(negedge clock);
        end
        sdram_hold = 1'b0;

        if (offset > 0) begin
            waited = 0;
            @(negedge clock);
            while (!dut.read_pop && waited < 2000) begin
                @(negedge clock);
                waited = waited + 1;
            end
            check(waited < 2000, $sformatf("offset %0d: read leaves the queue", offset));
            repeat (offset - 1) @(negedge clock);
            bank_release = 1'b1;
            @(negedge clock);
            bank_release = 1'b0;
        end

        waited = 0;
        while ((dut.read_count != 0 || dut.bus_active) && waited < 2000) begin
            @(posedge clock);
            waited = waited + 1;
        end
        repeat (20) @(posedge clock);
        check(dut.read_count == 0 && fetching_lines() == fetching_before,
              $sformatf("offset %0d: no line left fetching (line %0d state %0d, %0d reads queued, %0d lines fetching earlier, %0d after)",
                        offset, line, dut.line_state[line], dut.read_count, fetching_before, fetching_lines()));
        check(dut.line_state[line] == 2'd0,
              $sformatf("offset %0d: line %0d of the released bank invalid", offset, line));
    endtask

    integer offset;

    initial begin
        $timeformat(-9, 0, "", 1);
        repeat (10) @(posedge clock);
        reset_n = 1'b1;
        repeat (10) @(posedge clock);

        release_run(1000, -1);
        for (offset = 1; offset <= 3; offset = offset + 1)
            release_run(1000 + offset, offset);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "release_fill_tb failed");
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "release_fill_tb timed out");
    end

endmodule
