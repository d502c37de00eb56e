// ============================================================================
// tb_accumulator.v  Seed blocks in, fit slots compared bit for bit
// ============================================================================

`timescale 1ns / 1ps

module tb_accumulator;

    localparam MAX_ROWS = 1 << 20;

    reg clock = 1'b0;
    reg reset_n = 1'b0;
    always #6.667 clock = ~clock;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    reg [17:0] inv_r_ref;
    reg [71:0] inv_r;
    reg [71:0] step;
    reg [3:0]  angle_shift;
    reg        min_layers_three;
    reg [17:0] value;
    integer    random_seed;
    integer    gap_percent;
    integer    stall_percent;
    integer    reset_at;
    integer    timeout_cycles;
    real       slot_cycles;
    real       slot_cycles_limit;
    reg [1023:0] seed_path;
    reg [1023:0] fit_path;

    initial begin
        if (!$value$plusargs("seed_blocks=%s", seed_path) ||
            !$value$plusargs("fit_slots=%s", fit_path)) begin
            $display("FAIL: +seed_blocks and +fit_slots are required");
            $fatal(1);
        end
        if (!$value$plusargs("INV_R_REF=%h", inv_r_ref) ||
            !$value$plusargs("ANGLE_SHIFT=%h", angle_shift) ||
            !$value$plusargs("MIN_LAYERS_THREE=%h", min_layers_three)) begin
            $display("FAIL: register plusargs missing");
            $fatal(1);
        end
        if (!$value$plusargs("INV_R0=%h", value)) $fatal(1, "INV_R0 missing");
        inv_r[17:0] = value;
        if (!$value$plusargs("INV_R1=%h", value)) $fatal(1, "INV_R1 missing");
        inv_r[35:18] = value;
        if (!$value$plusargs("INV_R2=%h", value)) $fatal(1, "INV_R2 missing");
        inv_r[53:36] = value;
        if (!$value$plusargs("INV_R3=%h", value)) $fatal(1, "INV_R3 missing");
        inv_r[71:54] = value;
        if (!$value$plusargs("STEP0=%h", value)) $fatal(1, "STEP0 missing");
        step[17:0] = value;
        if (!$value$plusargs("STEP1=%h", value)) $fatal(1, "STEP1 missing");
        step[35:18] = value;
        if (!$value$plusargs("STEP2=%h", value)) $fatal(1, "STEP2 missing");
        step[53:36] = value;
        if (!$value$plusargs("STEP3=%h", value)) $fatal(1, "STEP3 missing");
        step[71:54] = value;
        if (!$value$plusargs("random_seed=%d", random_seed))
            random_seed = 1;
        if (!$value$plusargs("gap=%d", gap_percent))
            gap_percent = 0;
        if (!$value$plusargs("stall=%d", stall_percent))
            stall_percent = 0;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = -1;
        if (!$value$plusargs("slot_cycles_limit=%f", slot_cycles_limit))
            slot_cycles_limit = 0.0;
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [71:0] seed_rows [0:MAX_ROWS-1];
    reg [71:0] fit_rows  [0:MAX_ROWS-1];
    integer    seed_count;
    integer    fit_count;

    task read_rows;
        input  [1023:0] path;
        output integer  count;
        input  integer  which;
        integer handle;
        integer status;
        reg [8*256-1:0] line;
        reg [71:0] row;
        begin
            count  = 0;
            handle = $fopen(path, "r");
            if (handle == 0) begin
                $display("FAIL: cannot open %0s", path);
                $fatal(1);
            end
            while (!$feof(handle)) begin
                line = 0;
                status = $fgets(line, handle);
                if (status > 0 && line[8*status-1 -: 8] != "#") begin
                    if ($sscanf(line, "%h", row) == 1) begin
                        if (which == 0)
                            seed_rows[count] = row;
                        else
                            fit_rows[count] = row;
                        count = count + 1;
                    end else if (line[8*status-1 -: 8] != 8'h0a) begin
                        $display("FAIL: unparsed line in %0s: %0s", path, line);
                        $fatal(1);
                    end
                end
            end
            $fclose(handle);
        end
    endtask

    initial begin
        #1;
        read_rows(seed_path, seed_count, 0);
        read_rows(fit_path, fit_count, 1);
        if (seed_count == 0 || seed_count % 8 != 0 || fit_count != seed_count / 8 * 10) begin
            $display("FAIL: %0d seed rows and %0d fit rows do not form whole slots",
                     seed_count, fit_count);
            $fatal(1);
        end
        timeout_cycles = 2000 + seed_count * 20 * (100 + gap_percent + stall_percent) / 100;
        $display("tb_accumulator: %0d slots, gap %0d%%, stall %0d%%, seed %0d",
                 seed_count / 8, gap_percent, stall_percent, random_seed);
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         seed_valid = 1'b0;
    wire        seed_ready;
    reg  [71:0] seed_data = 72'd0;
    reg         seed_last = 1'b0;
    wire        fit_valid;
    reg         fit_ready = 1'b0;
    wire [71:0] fit_data;
    wire        fit_last;

`ifdef ENGINE_ONLY
    accumulator_engine dut (
`else
    accumulator_cluster dut (
`endif
        .clock            (clock),
        .reset_n          (reset_n),
        .inv_r_ref        (inv_r_ref),
        .inv_r            (inv_r),
        .step             (step),
        .angle_shift      (angle_shift),
        .min_layers_three (min_layers_three),
        .seed_valid       (seed_valid),
        .seed_ready       (seed_ready),
        .seed_data        (seed_data),
        .seed_last        (seed_last),
        .fit_valid        (fit_valid),
        .fit_ready        (fit_ready),
        .fit_data         (fit_data),
        .fit_last         (fit_last)
    );

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer sent = 0;
    integer received = 0;
    integer errors = 0;
    integer cycle = 0;
    integer first_fit_cycle = -1;
    integer last_fit_cycle = 0;
    integer random_state;

    initial begin
        #2;
        random_state = random_seed;
        repeat (5) @(posedge clock);
        reset_n <= 1'b1;
    end

    // A reset in mid-traffic loses the slots in flight. Sending resumes at
    // the next whole slot, whose first row is offered in the first cycle
    // after the reset, and checking resumes with its fit slot.
    integer reset_slot = 0;

    always @(posedge clock) begin
        cycle <= cycle + 1;
        if (cycle == reset_at) begin
            reset_n    <= 1'b0;
            reset_slot = (sent + 7) / 8;
            sent       = 8 * reset_slot;
            if (received < 10 * reset_slot)
                received = 10 * reset_slot;
            seed_valid <= (sent < seed_count);
            seed_data  <= seed_rows[sent];
            seed_last  <= 1'b0;
            $display("tb_accumulator: reset at cycle %0d, resuming at slot %0d", cycle, reset_slot);
        end else if (cycle == reset_at + 3) begin
            reset_n <= 1'b1;
        end else if (!reset_n) begin
            if (seed_ready || fit_valid) begin
                errors = errors + 1;
                $display("ready or valid during reset at cycle %0d", cycle);
            end
        end else begin
            if (seed_valid && seed_ready)
                sent = sent + 1;
            if (!seed_valid || seed_ready) begin
                if (sent < seed_count && ($unsigned($random(random_state)) % 100) >= gap_percent) begin
                    seed_valid <= 1'b1;
                    seed_data  <= seed_rows[sent];
                    seed_last  <= (sent % 8 == 7);
                end else begin
                    seed_valid <= 1'b0;
                end
            end
            fit_ready <= ($unsigned($random(random_state)) % 100) >= stall_percent;
        end
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        if (reset_n && fit_valid && fit_ready && cycle != reset_at) begin
            if (first_fit_cycle < 0)
                first_fit_cycle = cycle;
            last_fit_cycle = cycle;
            if (received >= fit_count) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("extra row %h", fit_data);
            end else if (fit_data !== fit_rows[received] || fit_last !== (received % 10 == 9)) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("slot %0d row %0d: got %h last %b, expected %h",
                             received / 10, received % 10, fit_data, fit_last, fit_rows[received]);
            end
            received = received + 1;
        end
    end

`ifdef ENGINE_ONLY
    // ------------------------------------------------------------------------
    // Stage occupancy
    // ------------------------------------------------------------------------
    // Frames start at most every 16 cycles by construction. The scan is
    // counted while active, and the search from one end token to the next.
    // A seed's occupancy is that search interval less the cycles in which
    // the finder was idle with no scanned seed waiting, so it counts only
    // the cycles that the engine itself spends on the seed.

    integer commits = 0;
    integer last_commit = -1;
    integer min_commit_gap = 1 << 30;
    integer scan_cycles = 0;
    integer scans = 0;
    integer search_ends = 0;
    integer last_end = -1;
    integer max_search = 0;
    integer sum_search = 0;
    integer steps_in_seed = 0;
    integer max_steps = 0;
    integer starved = 0;
    integer occupancy;
    integer max_occupancy = 0;

    always @(posedge clock) begin
        if (dut.commit) begin
            if (last_commit >= 0 && cycle - last_commit < min_commit_gap)
                min_commit_gap = cycle - last_commit;
            last_commit = cycle;
            commits = commits + 1;
        end
        if (dut.scan_active)
            scan_cycles = scan_cycles + 1;
        if (dut.scan_start)
            scans = scans + 1;
        if (dut.extract.step_now)
            steps_in_seed = steps_in_seed + 1;
        if (!dut.extract.finder_active && !dut.extract.seed_available)
            starved = starved + 1;
        if (dut.extract.take_end) begin
            if (last_end >= 0) begin
                if (cycle - last_end > max_search)
                    max_search = cycle - last_end;
                sum_search = sum_search + (cycle - last_end);
                occupancy = cycle - last_end - starved;
                if (occupancy > max_occupancy)
                    max_occupancy = occupancy;
            end
            starved = 0;
            if (steps_in_seed > max_steps)
                max_steps = steps_in_seed;
            steps_in_seed = 0;
            last_end = cycle;
            search_ends = search_ends + 1;
        end
    end

    task report_stages;
        begin
            $display("stages: vote frame gap min %0d cycles, scan %0.2f cycles a seed, search %0d max and %0.2f mean cycles from end to end (%0d steps max)",
                     min_commit_gap, scan_cycles * 1.0 / (scans > 0 ? scans : 1),
                     max_search, sum_search * 1.0 / (search_ends > 1 ? search_ends - 1 : 1), max_steps);
            $display("occupancy: %0d cycles a seed at most", max_occupancy);
        end
    endtask
`endif

    initial begin
        #3;
        wait (reset_n);
        while (received < fit_count && cycle < timeout_cycles)
            @(posedge clock);
        repeat (50) @(posedge clock);
`ifndef ENGINE_ONLY
        errors = errors + dut.order_errors;
`endif
        if (received != fit_count) begin
            $display("FAIL: %0d of %0d fit rows received by cycle %0d", received, fit_count, cycle);
            $fatal(1);
        end
        if (errors != 0) begin
            $display("FAIL: %0d mismatches", errors);
            $fatal(1);
        end
`ifdef ENGINE_ONLY
        report_stages;
`endif
        // The engine's cycles a seed at full load, checked on the step-cap case
        slot_cycles = (last_fit_cycle - first_fit_cycle) * 1.0 / (fit_count / 10 - 1 > 0 ? fit_count / 10 - 1 : 1);
        if (slot_cycles_limit > 0.0 && slot_cycles > slot_cycles_limit) begin
            $display("FAIL: %0.2f cycles per slot, limit %0.2f", slot_cycles, slot_cycles_limit);
            $fatal(1);
        end
        $display("PASS: %0d slots, %0d cycles from first to last fit row, %0.2f cycles per slot",
                 fit_count / 10, last_fit_cycle - first_fit_cycle, slot_cycles);
        $finish;
    end

endmodule
