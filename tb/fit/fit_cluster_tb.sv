// ============================================================================
// fit_cluster_tb.sv  Fit cluster against expected results, with stalls
// ============================================================================

`timescale 1ns/1ps

module fit_cluster_tb;

    // +case=FOLDER  +stall=PERCENT  +seed=N  +reset_after=RESULTS
    string  case_folder;
    integer stall_percent;
    integer random_seed;

    localparam MAX_ROWS    = 1 << 20;
    localparam MAX_RESULTS = 1 << 17;

    // stimulus: 0 row {last, data}, 1 constant beat {slot, beat, data}, 2 wait for results
    reg [1:0]   command_kind   [0:MAX_ROWS-1];
    reg [221:0] command_data   [0:MAX_ROWS-1];
    reg [71:0]  expect_descriptor [0:MAX_RESULTS-1];
    reg         expect_track      [0:MAX_RESULTS-1];
    reg [2:0]   expect_set_index  [0:MAX_RESULTS-1];
    reg [19:0]  expect_hits       [0:MAX_RESULTS-1];
    reg [23:0]  expect_chi2       [0:MAX_RESULTS-1];
    reg [3:0]   expect_set_count  [0:MAX_RESULTS-1];
    reg [89:0]  expect_parameters [0:MAX_RESULTS-1];
    integer     command_count, result_count;
    reg [31:0]  cut;

    reg clock = 1'b0;
    reg reset_n = 1'b0;
    always #5 clock = ~clock;

    reg          slot_valid = 1'b0;
    wire         slot_ready;
    reg  [71:0]  slot_data = 72'd0;
    reg          slot_last = 1'b0;
    reg          const_valid = 1'b0;
    reg  [1:0]   const_slot = 2'd0;
    reg  [3:0]   const_beat = 4'd0;
    reg  [215:0] const_data = 216'd0;
    wire         result_valid;
    reg          result_ready = 1'b0;
    wire [71:0]  result_descriptor;
    wire         result_track;
    wire [2:0]   result_set_index;
    wire [19:0]  result_hits;
    wire [23:0]  result_chi2;
    wire [3:0]   result_set_count;
    wire [89:0]  result_parameters;
    wire [31:0]  rotation_stall_cycles;
    wire [31:0]  rotation_stall_slots;
    wire         retire_valid;
    wire [1:0]   retire_slot;

    fit_cluster dut (
        .clock                 (clock),
        .reset_n               (reset_n),
        .slot_valid            (slot_valid),
        .slot_ready            (slot_ready),
        .slot_data             (slot_data),
        .slot_last             (slot_last),
        .const_valid           (const_valid),
        .const_slot            (const_slot),
        .const_beat            (const_beat),
        .const_data            (const_data),
        .chi2_cut              (cut),
        .result_valid          (result_valid),
        .result_ready          (result_ready),
        .result_descriptor     (result_descriptor),
        .result_track          (result_track),
        .result_set_index      (result_set_index),
        .result_hits           (result_hits),
        .result_chi2           (result_chi2),
        .result_set_count      (result_set_count),
        .result_parameters     (result_parameters),
        .retire_valid          (retire_valid),
        .retire_slot           (retire_slot),
        .rotation_stall_cycles (rotation_stall_cycles),
        .rotation_stall_slots  (rotation_stall_slots)
    );

    // ------------------------------------------------------------------------
    // Vector files
    // ------------------------------------------------------------------------

    task automatic load_files;
        integer handle, count, last;
        reg [71:0]  row;
        reg [3:0]   slot_number, beat_number;
        reg [215:0] data;
        reg [71:0]  d;
        reg [3:0]   track, count_field;
        reg [3:0]   set_index;
        reg [19:0]  hits;
        reg [23:0]  chi2;
        reg [89:0]  values;
        reg [7:0]   letter;
        integer     wait_count;
        begin
            handle = $fopen({case_folder, "/stimulus.txt"}, "r");
            if (handle == 0) $fatal(1, "cannot open %s/stimulus.txt", case_folder);
            command_count = 0;
            while (!$feof(handle)) begin
                count = $fscanf(handle, "%s", letter);
                if (count != 1) begin
                    if (!$feof(handle)) $fatal(1, "unparsed stimulus after command %0d", command_count);
                end else if (letter == "r") begin
                    if ($fscanf(handle, "%d %h\n", last, row) != 2)
                        $fatal(1, "bad row after command %0d", command_count);
                    command_kind[command_count] = 2'd0;
                    command_data[command_count] = {149'd0, last[0], row};
                    command_count = command_count + 1;
                end else if (letter == "c") begin
                    if ($fscanf(handle, "%h %h %h\n", slot_number, beat_number, data) != 3)
                        $fatal(1, "bad constant beat after command %0d", command_count);
                    command_kind[command_count] = 2'd1;
                    command_data[command_count] = {slot_number[1:0], beat_number, data};
                    command_count = command_count + 1;
                end else if (letter == "w") begin
                    if ($fscanf(handle, "%d\n", wait_count) != 1)
                        $fatal(1, "bad wait after command %0d", command_count);
                    command_kind[command_count] = 2'd2;
                    command_data[command_count] = wait_count;
                    command_count = command_count + 1;
                end else
                    $fatal(1, "unknown stimulus command %s", letter);
            end
            $fclose(handle);

            handle = $fopen({case_folder, "/expected.hex"}, "r");
            if (handle == 0) $fatal(1, "cannot open %s/expected.hex", case_folder);
            result_count = 0;
            while ($fscanf(handle, "%h %h %h %h %h %h %h\n", d, track, set_index, hits, chi2,
                           count_field, values) == 7) begin
                expect_descriptor[result_count] = d;
                expect_track[result_count]      = track[0];
                expect_set_index[result_count]  = set_index[2:0];
                expect_hits[result_count]       = hits;
                expect_chi2[result_count]       = chi2;
                expect_set_count[result_count]  = count_field;
                expect_parameters[result_count] = values;
                result_count = result_count + 1;
            end
            if (!$feof(handle)) $fatal(1, "unparsed line in expected.hex after result %0d", result_count);
            $fclose(handle);

            handle = $fopen({case_folder, "/cut.hex"}, "r");
            if (handle == 0) $fatal(1, "cannot open %s/cut.hex", case_folder);
            count = $fscanf(handle, "%h\n", cut);
            if (count != 1) $fatal(1, "unparsed cut.hex");
            $fclose(handle);

            if (command_count == 0 || result_count == 0)
                $fatal(1, "empty vector files in %s", case_folder);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer command_index;
    reg     transfer;
    reg     restart_pending;
    reg     reset_done = 1'b0;
    reg     reset_seen_high = 1'b0;
    integer reset_after;
    integer received = 0;
    integer hazards = 0;
    integer mismatches = 0;
    integer tracks = 0;
    integer seed_state;
    integer cycle = 0;
    integer first_slot_cycle = -1;
    integer last_result_cycle = 0;

    always @(posedge clock) cycle <= cycle + 1;

    initial begin
        if (!$value$plusargs("case=%s", case_folder)) $fatal(1, "no +case=FOLDER");
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
        if (!$value$plusargs("seed=%d", random_seed)) random_seed = 1;
        if (!$value$plusargs("reset_after=%d", reset_after)) reset_after = 0;
        seed_state = random_seed;
        load_files();

        repeat (4) @(posedge clock);
        reset_n <= 1'b1;
        repeat (4) @(posedge clock);

        // inputs change on the falling edge, transfers happen on the rising edge
        restart_pending = 1'b1;
        while (restart_pending) begin
            restart_pending = 1'b0;
            command_index = 0;
            transfer = 1'b0;
            while ((command_index < command_count || transfer) && !restart_pending) begin
                @(negedge clock);
                const_valid = 1'b0;
                if (reset_after > 0 && !reset_done && received >= reset_after) begin
                    // reset in mid-traffic, then replay the stimulus from the start
                    // a row is offered throughout and must not be taken
                    reset_done = 1'b1;
                    reset_n = 1'b0;
                    slot_valid = 1'b1;
                    slot_last = 1'b1;
                    slot_data = {8{9'h155}};
                    repeat (5) begin
                        @(negedge clock);
                        if (slot_ready || result_valid) begin
                            hazards = hazards + 1;
                            $display("HAZARD ready or result during reset");
                        end
                    end
                    reset_n = 1'b1;
                    @(negedge clock);
                    received = 0;
                    tracks = 0;
                    restart_pending = 1'b1;
                    slot_valid = 1'b0;
                    transfer = 1'b0;
                    $display("reset after %0d results, stimulus replayed", reset_after);
                end else begin
                    if (transfer) begin
                        if (first_slot_cycle < 0) first_slot_cycle = cycle;
                        command_index = command_index + 1;
                        slot_valid = 1'b0;
                        transfer = 1'b0;
                    end
                    if (!slot_valid && command_index < command_count) begin
                        case (command_kind[command_index])
                            2'd1: begin
                                const_valid = 1'b1;
                                {const_slot, const_beat, const_data} = command_data[command_index];
                                command_index = command_index + 1;
                            end
                            2'd2: begin
                                if (received >= command_data[command_index])
                                    command_index = command_index + 1;
                            end
                            default: begin
                                seed_state = seed_state + 1;
                                if (stall_percent == 0 || ($urandom(seed_state) % 100) >= stall_percent) begin
                                    slot_valid = 1'b1;
                                    {slot_last, slot_data} = command_data[command_index][72:0];
                                end
                            end
                        endcase
                    end
                    transfer = slot_valid && slot_ready;
                end
            end
        end
        @(negedge clock);
        slot_valid = 1'b0;
        const_valid = 1'b0;
    end

    // the first cycle after reset must not take a row
    always @(posedge clock)
        if (reset_n && !reset_seen_high && slot_valid && slot_ready) begin
            hazards = hazards + 1;
            $display("HAZARD row taken in the first cycle after reset");
        end
    always @(posedge clock)
        reset_seen_high <= reset_n;

    integer ready_state;
    initial ready_state = 7;
    always @(negedge clock) begin
        ready_state = ready_state * 1103515245 + 12345;
        result_ready = (stall_percent == 0) || (((ready_state >>> 16) & 127) >= stall_percent);
    end

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------


    always @(posedge clock)
        if (reset_n && result_valid && result_ready) begin
            if (received >= result_count) begin
                $display("MISMATCH result %0d: more results than expected", received);
                mismatches = mismatches + 1;
            end else if (result_descriptor !== expect_descriptor[received] ||
                         result_track      !== expect_track[received] ||
                         result_set_index  !== expect_set_index[received] ||
                         result_hits       !== expect_hits[received] ||
                         result_chi2       !== expect_chi2[received] ||
                         result_set_count  !== expect_set_count[received] ||
                         result_parameters !== expect_parameters[received]) begin
                mismatches = mismatches + 1;
                if (mismatches <= 10) begin
                    $display("MISMATCH result %0d", received);
                    $display("  got      %h %h %h %h %h %h %h", result_descriptor, result_track,
                             result_set_index, result_hits, result_chi2, result_set_count,
                             result_parameters);
                    $display("  expected %h %h %h %h %h %h %h", expect_descriptor[received],
                             expect_track[received], expect_set_index[received],
                             expect_hits[received], expect_chi2[received],
                             expect_set_count[received], expect_parameters[received]);
                end
            end
            if (result_track) tracks = tracks + 1;
            received = received + 1;
            last_result_cycle = cycle;
        end

    // row cycles spent by all fitters, for the cycles-per-seed figure
    integer row_cycles = 0;
    always @(posedge clock)
        if (reset_n)
            row_cycles = row_cycles + dut.fitter[0].engine.issue_valid + dut.fitter[1].engine.issue_valid +
                     dut.fitter[2].engine.issue_valid + dut.fitter[3].engine.issue_valid +
                     dut.fitter[4].engine.issue_valid;

    // internal invariants: a collection never lands on a slot that waits or
    // is being sent, and a holding register is never overwritten before it
    // is read
    genvar f;
    generate
        for (f = 0; f < 5; f = f + 1) begin : watch
            always @(posedge clock)
                if (reset_n) begin
                    if ((dut.fitter[f].engine.write_group != 3'd0 && dut.fitter[f].engine.waiting == 2'd3 &&
                         dut.fitter[f].engine.sending) ||
                        (dut.fitter[f].engine.collect_done && dut.fitter[f].engine.waiting == 2'd3 &&
                         !dut.fitter[f].engine.granted)) begin
                        hazards = hazards + 1;
                        $display("HAZARD fitter %0d: collection into a full buffer", f);
                    end
                    if ((dut.fitter[f].engine.fill_return0_valid && dut.fitter[f].engine.hold0_valid &&
                         !dut.fitter[f].engine.pop0) ||
                        (dut.fitter[f].engine.fill_return1_valid && dut.fitter[f].engine.hold1_valid &&
                         !dut.fitter[f].engine.pop1) ||
                        (dut.fitter[f].engine.own_done && dut.fitter[f].engine.hold_own_valid &&
                         !dut.fitter[f].engine.pop_own)) begin
                        hazards = hazards + 1;
                        $display("HAZARD fitter %0d: holding register overwritten", f);
                    end
                end
        end
    endgenerate

    // the registered views of the parameter units must never hand a job to a
    // busy unit or pop an empty one
    always @(posedge clock)
        if (reset_n && ((dut.parameters_unit0.job_valid && !dut.parameters_unit0.job_ready) ||
                        (dut.parameters_unit1.job_valid && !dut.parameters_unit1.job_ready) ||
                        (dut.parameters_ready[0] && !dut.parameters_valid[0]) ||
                        (dut.parameters_ready[1] && !dut.parameters_valid[1]))) begin
            hazards = hazards + 1;
            $display("HAZARD parameter unit hand-off without ready or valid");
        end

    // Beats: a grant only to a waiting request, one sender per bus, every
    // request on its unit's phase 0 and no result beat into a full register
    function automatic integer senders(input [4:0] flags);
        integer index;
        begin
            senders = 0;
            for (index = 0; index < 5; index = index + 1)
                senders = senders + flags[index];
        end
    endfunction

    wire [4:0] sending0 = {dut.fitter[4].engine.send_to0, dut.fitter[3].engine.send_to0,
                           dut.fitter[2].engine.send_to0, dut.fitter[1].engine.send_to0,
                           dut.fitter[0].engine.send_to0};
    wire [4:0] sending1 = {dut.fitter[4].engine.send_to1, dut.fitter[3].engine.send_to1,
                           dut.fitter[2].engine.send_to1, dut.fitter[1].engine.send_to1,
                           dut.fitter[0].engine.send_to1};
    wire [4:0] sending_result = {dut.fitter[4].engine.result_sending, dut.fitter[3].engine.result_sending,
                                 dut.fitter[2].engine.result_sending, dut.fitter[1].engine.result_sending,
                                 dut.fitter[0].engine.result_sending};

    integer fill_taken = 0;
    integer fill_offered = 0;
    always @(posedge clock)
        if (reset_n) begin
            if (((dut.fitter_grant0 | dut.fitter_grant1) & ~dut.request_valid_unused) != 5'd0 ||
                (dut.fitter_grant0 & dut.fitter_grant1) != 5'd0) begin
                hazards = hazards + 1;
                $display("HAZARD fill grant without a waiting request");
            end
            if (senders(sending0) > 1 || senders(sending1) > 1 || senders(sending_result) > 1) begin
                hazards = hazards + 1;
                $display("HAZARD two fitters send beats on one bus");
            end
            if ((dut.fill0.request_valid && dut.fill0.phase != 2'd0) ||
                (dut.fill1.request_valid && dut.fill1.phase != 2'd0)) begin
                hazards = hazards + 1;
                $display("HAZARD fill request off the unit's accept phase");
            end
            if (dut.held_step != 4'd0 && dut.held_valid) begin
                hazards = hazards + 1;
                $display("HAZARD result beat into a full held register");
            end
            if (dut.fill0.phase == 2'd0)
                fill_offered = fill_offered + 1;
            if (dut.fill1.phase == 2'd0)
                fill_offered = fill_offered + 1;
            fill_taken = fill_taken + dut.fill0.request_valid + dut.fill1.request_valid;
        end

    // Every seed result retires its slot exactly once, no later than the
    // result leaves the cluster
    integer retired [0:3];
    integer seeds_out [0:3];
    integer retire_errors = 0;
    integer slot_index;

    initial
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            retired[slot_index]   = 0;
            seeds_out[slot_index] = 0;
        end

    always @(posedge clock)
        if (!reset_n) begin
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
                retired[slot_index]   = 0;
                seeds_out[slot_index] = 0;
            end
        end else begin
            if (retire_valid)
                retired[retire_slot] = retired[retire_slot] + 1;
            if (result_valid && result_ready && result_descriptor[54:53] == 2'd0) begin
                seeds_out[result_descriptor[69:68]] = seeds_out[result_descriptor[69:68]] + 1;
                if (seeds_out[result_descriptor[69:68]] > retired[result_descriptor[69:68]]) begin
                    retire_errors = retire_errors + 1;
                    if (retire_errors <= 10)
                        $display("RETIRE result %0d of slot %0d left before its retire",
                                 received, result_descriptor[69:68]);
                end
            end
        end

    // ------------------------------------------------------------------------
    // Slot scribble
    // ------------------------------------------------------------------------

    // With +scribble=1 every constant store entry of a slot is inverted as
    // soon as the last seed dispatched into it retires, and put back when a
    // seed or a constant beat for that slot arrives. A unit that still reads
    // the slot after its retire then gives a result that differs from the
    // model. The stores change on the falling edge, away from their reads.
    integer scribble_enable;
    integer in_flight [0:3];
    integer scribbles = 0;
    integer restores  = 0;
    reg [3:0] scribbled = 4'd0;
    reg [3:0] scribble_now = 4'd0;
    reg [3:0] restore_now  = 4'd0;
    reg       restore_all  = 1'b0;
    reg [3:0] flip_now     = 4'd0;
    wire [1:0] arriving_slot = slot_data[69:68];
    wire       seed_arrives  = slot_valid && slot_ready && slot_last && slot_data[54:53] == 2'd0;

    initial begin
        if (!$value$plusargs("scribble=%d", scribble_enable)) scribble_enable = 0;
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1)
            in_flight[slot_index] = 0;
    end

    always @(posedge clock) begin : scribble_decide
        integer k;
        scribble_now = 4'd0;
        restore_now  = 4'd0;
        restore_all  = !reset_n;
        if (!reset_n) begin
            for (k = 0; k < 4; k = k + 1)
                in_flight[k] = 0;
        end else if (scribble_enable != 0) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (seed_arrives && arriving_slot == k)
                    in_flight[k] = in_flight[k] + 1;
                if (retire_valid && retire_slot == k) begin
                    in_flight[k] = in_flight[k] - 1;
                    if (in_flight[k] == 0 && !scribbled[k])
                        scribble_now[k] = 1'b1;
                end
                if ((seed_arrives && arriving_slot == k) || (const_valid && const_slot == k))
                    restore_now[k] = 1'b1;
            end
        end
        for (k = 0; k < 4; k = k + 1)
            flip_now[k] = (scribble_now[k] && !restore_now[k] && !scribbled[k]) ||
                          ((restore_now[k] || restore_all) && scribbled[k]);
    end

    always @(negedge clock) begin : scribble_count
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            if (flip_now[k] && !scribbled[k])
                scribbles = scribbles + 1;
            if (flip_now[k] && scribbled[k])
                restores = restores + 1;
            if (flip_now[k])
                scribbled[k] = !scribbled[k];
        end
    end

    // Each store flips a slot's entries on a scribble and flips them back on
    // the restore, so no copy is needed.
    genvar scribble_unit, scribble_column;
    generate
        for (scribble_unit = 0; scribble_unit < 5; scribble_unit = scribble_unit + 1) begin : fitter_scribble
            always @(negedge clock) begin : flip
                integer k, e;
                for (k = 0; k < 4; k = k + 1)
                    if (flip_now[k])
                        for (e = 0; e < 8; e = e + 1) begin
                            dut.fitter[scribble_unit].engine.s_store[8*k + e] =
                                ~dut.fitter[scribble_unit].engine.s_store[8*k + e];
                            dut.fitter[scribble_unit].engine.h_store[8*k + e] =
                                ~dut.fitter[scribble_unit].engine.h_store[8*k + e];
                        end
            end
        end

        for (scribble_column = 0; scribble_column < 7; scribble_column = scribble_column + 1) begin : fill_scribble
            always @(negedge clock) begin : flip
                integer k, e;
                for (k = 0; k < 4; k = k + 1)
                    if (flip_now[k])
                        for (e = 0; e < 4; e = e + 1) begin
                            dut.fill0.column[scribble_column].memory[4*k + e] =
                                ~dut.fill0.column[scribble_column].memory[4*k + e];
                            dut.fill1.column[scribble_column].memory[4*k + e] =
                                ~dut.fill1.column[scribble_column].memory[4*k + e];
                            if (scribble_column == 0) begin
                                dut.fill0.reciprocal_memory[4*k + e] = ~dut.fill0.reciprocal_memory[4*k + e];
                                dut.fill1.reciprocal_memory[4*k + e] = ~dut.fill1.reciprocal_memory[4*k + e];
                            end
                        end
            end
        end
    endgenerate

    always @(negedge clock) begin : calculator_scribble
        integer k, e;
        for (k = 0; k < 4; k = k + 1)
            if (flip_now[k])
                for (e = 0; e < 8; e = e + 1) begin
                    dut.parameters_unit0.bq_store[8*k + e] = ~dut.parameters_unit0.bq_store[8*k + e];
                    dut.parameters_unit1.bq_store[8*k + e] = ~dut.parameters_unit1.bq_store[8*k + e];
                end
    end

    initial begin : finish
        integer waited;
        waited = 0;
        wait (reset_n);
        while (received < result_count && waited < 200000 + 200 * result_count) begin
            @(posedge clock);
            waited = waited + 1;
        end
        repeat (200) @(posedge clock);
        $display("case %s: %0d results of %0d expected, %0d tracks, %0d mismatches",
                 case_folder, received, result_count, tracks, mismatches);
        $display("cycles from first row to last result: %0d (%0.2f per slot)",
                 last_result_cycle - first_slot_cycle,
                 (last_result_cycle - first_slot_cycle) * 1.0 / result_count);
        $display("fitter row cycles: %0d (%0.2f per slot)", row_cycles, row_cycles * 1.0 / result_count);
        $display("rotation stalls: %0d slots, %0d cycles", rotation_stall_slots, rotation_stall_cycles);
        $display("fills: %0d taken in %0d accept cycles", fill_taken, fill_offered);
        $display("hazards: %0d", hazards);
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1)
            if (retired[slot_index] != seeds_out[slot_index]) begin
                retire_errors = retire_errors + 1;
                $display("RETIRE slot %0d: %0d retires for %0d seed results", slot_index,
                         retired[slot_index], seeds_out[slot_index]);
            end
        $display("retire errors: %0d", retire_errors);
        if (scribble_enable != 0)
            $display("scribbles: %0d slots inverted, %0d put back", scribbles, restores);
        if (received == result_count && mismatches == 0 && hazards == 0 && retire_errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
