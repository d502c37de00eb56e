// ============================================================================
// constant_cache_tb.sv  Constant cache against a modelled SDRAM and fitters
// ============================================================================

`timescale 1ns/1ps

module constant_cache_tb;

    localparam SET_WORDS   = 160;
    localparam SDRAM_WORDS = 90;
    localparam SLOTS       = 4;
    localparam MAX_SETS    = 96;
    localparam MAX_ROWS    = 65536;
    localparam MAX_GROUPS  = 4096;
    localparam MAX_FLIGHT  = 256;

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------
    // +sets=FILE          constants.sets of a model case
    // +skip_release       never release a bank (the stale-line check must fail)
    // +corrupt_word=N     flip bit 0 of SDRAM word N of every set read
    // +seed=N             random seed
    // +drain_cycles=N     shorter drain limit, for runs that must fail
    string  sets_file;
    integer seed;
    integer skip_release;
    integer corrupt_word;
    integer drain_cycles;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    reg clock   = 1'b0;
    reg reset_n = 1'b0;
    reg upstream_running = 1'b1;
    reg memory_running   = 1'b1;

    integer cycle = 0;

    always #5 clock = ~clock;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    reg          request_valid = 1'b0;
    wire         request_ready;
    reg  [11:0]  request_sector = 12'd0;
    reg          request_bank   = 1'b0;
    reg          request_port   = 1'b0;
    reg  [7:0]   request_group  = 8'd0;

    reg          slot_in_valid = 1'b0;
    wire         slot_in_ready;
    reg  [71:0]  slot_in_data  = 72'd0;
    reg          slot_in_last  = 1'b0;

    wire         slot_out_valid;
    reg          slot_out_ready = 1'b0;
    wire [71:0]  slot_out_data;
    wire         slot_out_last;

    wire         read_request_valid;
    reg          read_request_ready = 1'b0;
    wire [12:0]  read_request_set;
    reg          read_data_valid = 1'b0;
    wire         read_data_ready;
    reg  [31:0]  read_data      = 32'd0;
    reg          read_data_last = 1'b0;

    wire         const_valid;
    wire [1:0]   const_slot;
    wire [3:0]   const_beat;
    wire [215:0] const_data;

    reg          bank_release  = 1'b0;
    reg          released_bank = 1'b0;
    reg          retire_valid  = 1'b0;
    reg  [1:0]   retire_slot   = 2'd0;

    wire [9:0]   delivered_groups_a_gray;
    wire [9:0]   delivered_groups_b_gray;
    wire         cache_hit;
    wire         cache_miss;

    constant_cache dut (
        .clock                   (clock),
        .reset_n                 (reset_n),
        .upstream_running        (upstream_running),
        .memory_running          (memory_running),
        .request_valid           (request_valid),
        .request_ready           (request_ready),
        .request_sector          (request_sector),
        .request_bank            (request_bank),
        .request_port            (request_port),
        .request_group           (request_group),
        .slot_in_valid           (slot_in_valid),
        .slot_in_ready           (slot_in_ready),
        .slot_in_data            (slot_in_data),
        .slot_in_last            (slot_in_last),
        .slot_out_valid          (slot_out_valid),
        .slot_out_ready          (slot_out_ready),
        .slot_out_data           (slot_out_data),
        .slot_out_last           (slot_out_last),
        .read_request_valid      (read_request_valid),
        .read_request_ready      (read_request_ready),
        .read_request_set        (read_request_set),
        .read_data_valid         (read_data_valid),
        .read_data_ready         (read_data_ready),
        .read_data               (read_data),
        .read_data_last          (read_data_last),
        .const_valid             (const_valid),
        .const_slot              (const_slot),
        .const_beat              (const_beat),
        .const_data              (const_data),
        .bank_release            (bank_release),
        .released_bank           (released_bank),
        .retire_valid            (retire_valid),
        .retire_slot             (retire_slot),
        .delivered_groups_a_gray (delivered_groups_a_gray),
        .delivered_groups_b_gray (delivered_groups_b_gray),
        .cache_hit               (cache_hit),
        .cache_miss              (cache_miss)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed <= 20)
                $display("FAIL %0t ns: %s", $time, what);
        end
    endtask

    // ------------------------------------------------------------------------
    // Constant sets and the SDRAM table
    // ------------------------------------------------------------------------
    // Content c holds 160 set words. The table maps (bank, sector) to a
    // content index, and a reload of a bank points its sectors at new
    // contents.
    reg   [17:0] content [0:MAX_SETS-1][0:SET_WORDS-1];
    integer      content_count = 0;
    integer      file_sectors [0:MAX_SETS-1];
    integer      file_count = 0;
    integer      table_map [0:8191];

    task automatic load_sets(input string path);
        integer handle, status, sector, bank, value, n;
        string  line;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s", path);
            $fatal(1);
        end
        n = 0;
        while (!$feof(handle)) begin
            status = $fgets(line, handle);
            if (status == 0)
                break;
            if ($sscanf(line, "# sector %d bank %d", sector, bank) == 2) begin
                file_sectors[file_count] = sector;
                file_count = file_count + 1;
                content_count = file_count;
                n = 0;
            end else if (line.len() > 0 && line[0] != "#") begin
                if ($sscanf(line, "%h", value) == 1 && file_count > 0) begin
                    content[file_count-1][n] = value[17:0];
                    n = n + 1;
                end
            end
        end
        $fclose(handle);
    endtask

    // a reloaded table gets contents that differ in every word
    function automatic integer derived_content(input integer base, input integer generation);
        integer c, n;
        c = content_count;
        if (c >= MAX_SETS) begin
            $display("FAIL more than %0d constant sets", MAX_SETS);
            $fatal(1);
        end
        for (n = 0; n < SET_WORDS; n = n + 1)
            content[c][n] = content[base][n] ^ (18'h15A5A + generation * 18'h00101 + n);
        content_count = content_count + 1;
        return c;
    endfunction

    function automatic [12:0] set_key(input integer bank, input integer sector);
        return {bank[0], sector[11:0]};
    endfunction

    // beat b of content c as the interface specification lays it out
    function automatic [215:0] expected_beat(input integer c, input integer beat);
        reg [215:0] data;
        integer     w, n;
        data = 216'd0;
        for (w = 0; w < 12; w = w + 1) begin
            n = -1;
            if (beat <= 6)
                n = 12 * beat + w;
            else if (beat == 7)
                n = (w < 7) ? 84 + w : 151 + (w - 7);
            else if (beat <= 12)
                n = 91 + 12 * (beat - 8) + w;
            else if (w < 4)
                n = 156 + w;
            if (n >= 0)
                data[18*w +: 18] = content[c][n];
        end
        return data;
    endfunction

    // ------------------------------------------------------------------------
    // SDRAM model
    // ------------------------------------------------------------------------
    reg   [12:0] read_queue [0:63];
    integer      read_head = 0;
    integer      read_tail = 0;
    reg   [31:0] words [0:SDRAM_WORDS-1];
    integer      word_index = SDRAM_WORDS;
    integer      reads_served = 0;
    integer      reads_done = 0;
    integer      most_outstanding = 0;
    reg          sdram_hold = 1'b0;
    integer      init_cycles = 0;
    integer      init_left = 0;
    reg          memory_was_running = 1'b1;

    task automatic pack_set(input integer c);
        reg [2879:0] stream;
        integer n, w;
        stream = 2880'd0;
        for (n = 0; n < SET_WORDS; n = n + 1)
            stream[18*n +: 18] = content[c][n];
        for (w = 0; w < SDRAM_WORDS; w = w + 1)
            words[w] = stream[32*w +: 32];
        if (corrupt_word >= 0 && corrupt_word < SDRAM_WORDS)
            words[corrupt_word][0] = ~words[corrupt_word][0];
    endtask

    always @(posedge clock) begin
        read_request_ready <= memory_running && ($urandom(seed) % 4 != 0);
        if (read_request_valid && read_request_ready && memory_running) begin
            read_queue[read_tail % 64] <= read_request_set;
            read_tail <= read_tail + 1;
        end

        if (read_data_valid && read_data_ready) begin
            word_index = word_index + 1;
            if (read_data_last)
                reads_done = reads_done + 1;
        end
        if (read_tail - reads_done > most_outstanding)
            most_outstanding = read_tail - reads_done;

        // After a reset the SDRAM takes requests but answers only once it
        // has been initialized again.
        memory_was_running <= memory_running;
        if (memory_running && !memory_was_running)
            init_left = init_cycles;
        else if (init_left > 0)
            init_left = init_left - 1;

        if (!memory_running) begin
            read_head  = read_tail;
            reads_done = read_tail;
            word_index = SDRAM_WORDS;
            read_data_valid <= 1'b0;
        end else begin
            if (word_index >= SDRAM_WORDS && read_head != read_tail && !sdram_hold && init_left == 0) begin
                check(table_map[read_queue[read_head % 64]] >= 0, "read of a set that the table does not hold");
                pack_set(table_map[read_queue[read_head % 64]] < 0 ? 0 : table_map[read_queue[read_head % 64]]);
                read_head    = read_head + 1;
                word_index   = 0;
                reads_served = reads_served + 1;
            end
            if (word_index < SDRAM_WORDS && $urandom(seed) % 8 != 0) begin
                read_data_valid <= 1'b1;
                read_data       <= words[word_index];
                read_data_last  <= word_index == SDRAM_WORDS - 1;
            end else if (!(read_data_valid && !read_data_ready)) begin
                read_data_valid <= 1'b0;
            end
        end
    end

    // Words are offered one at a time: a held word stays until taken, and
    // the index moves only on a transfer.
    always @(posedge clock) begin
        if (read_data_valid && !read_data_ready && memory_running)
            check(read_data == words[word_index], $sformatf("SDRAM model held word changed: %h %h index %0d", read_data, words[word_index], word_index));
    end

    // ------------------------------------------------------------------------
    // Broadcast monitor
    // ------------------------------------------------------------------------
    reg [215:0] slot_beats [0:SLOTS-1][0:13];
    integer     users [0:SLOTS-1];
    integer     beat_expected = 0;
    integer     broadcasts = 0;

    initial begin : clear_users
        integer k;
        for (k = 0; k < SLOTS; k = k + 1)
            users[k] = 0;
    end

    always @(posedge clock) begin
        if (reset_n && const_valid) begin
            check(users[const_slot] == 0, $sformatf("broadcast into slot %0d while %0d seeds use it",
                                                   const_slot, users[const_slot]));
            check(const_beat == beat_expected, "broadcast beats out of order");
            slot_beats[const_slot][const_beat] <= const_data;
            beat_expected = (const_beat == 13) ? 0 : const_beat + 1;
            if (const_beat == 13)
                broadcasts = broadcasts + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus queues
    // ------------------------------------------------------------------------
    reg  [72:0] rows [0:MAX_ROWS-1];
    integer     row_need [0:MAX_ROWS-1];
    integer     row_tail = 0;
    integer     row_head = 0;
    integer     row_out  = 0;
    reg  [21:0] requests [0:MAX_GROUPS-1];
    integer     request_time [0:MAX_GROUPS-1];
    integer     request_tail = 0;
    integer     request_head = 0;

    // groups per port, for the delivery counts
    integer     groups_a = 0;
    integer     groups_b = 0;
    integer     seeds_total = 0;
    integer     seeds_out = 0;
    integer     bank_in_flight [0:1];

    function automatic [71:0] descriptor(input integer event_number, input integer group,
                                         input integer sector, input integer port,
                                         input integer bank, input integer first,
                                         input integer last, input integer index,
                                         input integer count, input integer kind);
        reg [71:0] d;
        d = 72'd0;
        d[15:0]  = event_number[15:0];
        d[23:16] = group[7:0];
        d[35:24] = sector[11:0];
        d[36]    = port[0];
        d[37]    = bank[0];
        d[38]    = first[0];
        d[39]    = last[0];
        d[45:40] = index[5:0];
        d[52:46] = count[6:0];
        d[54:53] = kind[1:0];
        d[67:64] = kind == 0 ? 4'd1 : 4'd0;
        return d;
    endfunction

    task automatic push_slot(input [71:0] d, input integer need);
        integer r;
        for (r = 0; r < 9; r = r + 1) begin
            rows[row_tail % MAX_ROWS]     = {1'b0, d[31:0], 8'(r), 8'(row_tail), 24'(seeds_total)};
            row_need[row_tail % MAX_ROWS] = need;
            row_tail = row_tail + 1;
        end
        rows[row_tail % MAX_ROWS]     = {1'b1, d};
        row_need[row_tail % MAX_ROWS] = need;
        row_tail = row_tail + 1;
    endtask

    // One group: the request, then its seeds
    task automatic push_group(input integer event_number, input integer group,
                              input integer sector, input integer port, input integer bank,
                              input integer seeds);
        integer i;
        requests[request_tail % MAX_GROUPS]     = {group[7:0], port[0], bank[0], sector[11:0]};
        request_time[request_tail % MAX_GROUPS] = -1;
        request_tail = request_tail + 1;
        if (port == 0) groups_a = groups_a + 1; else groups_b = groups_b + 1;
        bank_in_flight[bank] = bank_in_flight[bank] + seeds;
        for (i = 0; i < seeds; i = i + 1) begin
            push_slot(descriptor(event_number, group, sector, port, bank, i == 0, i == seeds - 1,
                                 i, seeds, 0), request_tail - 1);
            seeds_total = seeds_total + 1;
        end
    endtask

    task automatic push_end_of_event(input integer event_number, input integer port,
                                     input integer group_count);
        push_slot(descriptor(event_number, 0, 0, port, 0, 0, 0, 0, 0, 1) | (72'(group_count) << 56), -1);
    endtask

    // Requests lead their seeds, as the scheduler sends them at admission
    always @(posedge clock) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
        end else begin
            if (request_valid && request_ready)
                request_head = request_head + 1;
            if (request_head < request_tail && upstream_running) begin
                request_valid <= 1'b1;
                if (request_time[request_head % MAX_GROUPS] < 0)
                    request_time[request_head % MAX_GROUPS] = cycle;
                {request_group, request_port, request_bank, request_sector} <=
                    requests[request_head % MAX_GROUPS];
            end else begin
                request_valid <= 1'b0;
            end
        end
    end

    // Seeds follow at least 40 cycles behind their group's request, as the
    // accumulators delay them
    function automatic bit row_due(input integer row);
        integer need;
        need = row_need[row % MAX_ROWS];
        if (need < 0)
            return 1'b1;
        if (need >= request_tail || request_time[need % MAX_GROUPS] < 0)
            return 1'b0;
        return cycle >= request_time[need % MAX_GROUPS] + 40;
    endfunction

    always @(posedge clock) begin
        if (!reset_n) begin
            slot_in_valid <= 1'b0;
        end else begin
            if (slot_in_valid && slot_in_ready)
                row_head = row_head + 1;
            if (row_head < row_tail && row_due(row_head) && $urandom(seed) % 5 != 0 && upstream_running) begin
                slot_in_valid <= 1'b1;
                {slot_in_last, slot_in_data} <= rows[row_head % MAX_ROWS];
            end else begin
                slot_in_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fitter model
    // ------------------------------------------------------------------------
    // Each dispatched seed holds its constant slot for a random time, then
    // retires. The slot contents seen at dispatch must be the set that the
    // table holds for the seed's sector and bank at that moment.
    integer flight_slot [0:MAX_FLIGHT-1];
    integer flight_due  [0:MAX_FLIGHT-1];
    integer flight_bank [0:MAX_FLIGHT-1];
    integer flight_count = 0;
    integer dispatch_errors = 0;

    always @(posedge clock) begin
        cycle <= cycle + 1;
        slot_out_ready <= $urandom(seed) % 6 != 0;
    end

    integer resync_active = 0;
    reg     fitters_hold = 1'b0;
    integer resync_to = 0;
    integer out_row = 0;

    always @(posedge clock) begin : fitters
        integer k, c, b, f;
        reg [71:0] d;
        reg        same;
        // After an acc-domain reset the slots the cache had committed are
        // still sent and then the new rows follow. Anything else is an error.
        if (reset_n && slot_out_valid && slot_out_ready && resync_active && out_row == 0 &&
            slot_out_data != rows[row_out % MAX_ROWS][71:0]) begin
            check(slot_out_data == rows[resync_to % MAX_ROWS][71:0],
                  "first slot after the acc reset is neither an old one nor a new one");
            row_out       = resync_to;
            resync_active = 0;
        end

        if (reset_n && slot_out_valid && slot_out_ready) begin
            out_row = slot_out_last ? 0 : out_row + 1;
            check(row_out < row_tail, "dispatch of a row that was never sent");
            d = rows[row_out % MAX_ROWS][71:0];
            if (slot_out_last) begin
                check(rows[row_out % MAX_ROWS][72], "slot framing changed");
                check({slot_out_data[71:70], slot_out_data[67:0]} == {d[71:70], d[67:0]},
                      "descriptor changed apart from the constant slot");
                if (d[54:53] == 2'd0) begin
                    k = slot_out_data[69:68];
                    c = table_map[set_key(d[37], d[35:24])];
                    same = 1'b1;
                    for (b = 0; b < 14; b = b + 1)
                        if (slot_beats[k][b] !== expected_beat(c, b) || ^expected_beat(c, b) === 1'bx)
                            same = 1'b0;
                    check(same, $sformatf("seed of sector %0d bank %0d dispatched on slot %0d without its current set",
                                          d[35:24], d[37], k));
                    if (!same) begin
                        dispatch_errors = dispatch_errors + 1;
                        if (dispatch_errors == 1)
                            for (b = 0; b < 14; b = b + 1)
                                if (slot_beats[k][b] !== expected_beat(c, b))
                                    $display("  beat %0d: got %h\n           want %h", b,
                                             slot_beats[k][b], expected_beat(c, b));
                    end
                    users[k] = users[k] + 1;
                    flight_slot[flight_count] = k;
                    flight_bank[flight_count] = d[37];
                    flight_due[flight_count]  = cycle + 5 + $urandom(seed) % 120;
                    flight_count = flight_count + 1;
                    seeds_out = seeds_out + 1;
                end
            end else begin
                check(slot_out_data == d, "slot row changed on its way through");
            end
            row_out = row_out + 1;
        end

        retire_valid <= 1'b0;
        for (f = 0; f < flight_count; f = f + 1) begin
            if (flight_due[f] <= cycle && !fitters_hold) begin
                retire_valid <= 1'b1;
                retire_slot  <= flight_slot[f];
                users[flight_slot[f]] = users[flight_slot[f]] - 1;
                bank_in_flight[flight_bank[f]] = bank_in_flight[flight_bank[f]] - 1;
                flight_slot[f] = flight_slot[flight_count - 1];
                flight_due[f]  = flight_due[flight_count - 1];
                flight_bank[f] = flight_bank[flight_count - 1];
                flight_count = flight_count - 1;
                break;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    integer hits = 0;
    integer misses = 0;
    integer prefetches = 0;
    integer claims = 0;

    // reads started without a slot, and slots later given to them
    always @(posedge clock) begin
        if (reset_n) begin
            hits       <= hits + cache_hit;
            misses     <= misses + cache_miss;
            prefetches <= prefetches + dut.action_prefetch;
            claims     <= claims + dut.action_attach;
        end
    end

    // A decision is taken on compares registered one cycle earlier. At the
    // decision the hit, join and attach results must still hold, and the
    // slot and line it takes must still be usable.
    integer probe_checks = 0;

    always @(posedge clock) begin
        if (reset_n && (dut.lookup_go || dut.prefetch_go)) begin
            probe_checks <= probe_checks + 1;
            check(dut.probe_slot_found == dut.slot_found, "probe join differs from the tables");
            check(dut.probe_line_hit == |dut.line_match &&
                  (!dut.probe_line_hit || dut.probe_line_match == dut.line_match),
                  "probe line hit differs from the tables");
            check(dut.probe_attach_found == dut.attach_found &&
                  (!dut.attach_found || dut.probe_attach_entry == dut.attach_entry),
                  "probe attach differs from the tables");
            if (!dut.lookup_join && !dut.lookup_prefetch)
                check(dut.slot_free[dut.probe_free_slot], "decision takes a slot that is not free");
            if (dut.lookup_miss || dut.lookup_prefetch)
                check(dut.line_state[dut.probe_victim_line] != 2'd1 &&
                      !(dut.bus_active && dut.bus_line == dut.probe_victim_line),
                      "decision takes a line that is being filled or broadcast");
        end
    end

    // The registered head flags must match the read queue in every cycle
    integer head_checks = 0;
    integer head_errors = 0;

    always @(posedge clock) begin : head_flags
        reg done, stale, owned;
        if (reset_n) begin
            done  = dut.head_valid && dut.head_returned;
            stale = dut.entry_stale[dut.read_head];
            owned = dut.entry_owned[dut.read_head];
            head_checks = head_checks + 1;
            if (dut.head_fill != (done && !stale && owned) || dut.head_park != (done && !stale && !owned) ||
                dut.head_drop != (done && stale)) begin
                head_errors = head_errors + 1;
                if (head_errors <= 5)
                    check(1'b0, $sformatf("head flags %b%b%b differ from the read queue (done %b stale %b owned %b)",
                                          dut.head_fill, dut.head_park, dut.head_drop, done, stale, owned));
            end
        end
    end

    // The line store's read port has no collision logic, so a line that is
    // being written must never be the one on the bus.
    integer store_writes = 0;
    integer store_collisions = 0;

    always @(posedge clock)
        if (reset_n && |dut.place_write) begin
            store_writes <= store_writes + 1;
            if (dut.bus_active && dut.bus_line == dut.head_line) begin
                store_collisions <= store_collisions + 1;
                if (store_collisions < 5)
                    check(1'b0, $sformatf("line %0d written while it is broadcast", dut.head_line));
            end
        end

    // A hit, attach or miss reaches its slot's waiting count one cycle
    // late, so the broadcast into that slot must not end in that cycle.
    integer late_adds = 0;
    integer late_errors = 0;

    always @(posedge clock)
        if (reset_n && |dut.waiting_added) begin
            late_adds <= late_adds + 1;
            if (|(dut.waiting_added & dut.slot_finished)) begin
                late_errors <= late_errors + 1;
                if (late_errors < 5)
                    check(1'b0, $sformatf("late waiting count of slot mask %b meets its broadcast end",
                                          dut.waiting_added));
            end
        end

    // A slot that an outstanding read will fill is never given to another
    // set, even when no group refers to it any more.
    integer slot_reuse_errors = 0;

    always @(posedge clock) begin : slot_reuse
        integer g;
        if (reset_n && dut.action_done && !dut.action_join)
            for (g = 0; g < 2; g = g + 1)
                if ((g == dut.read_head ? dut.head_valid : dut.second_valid) && dut.entry_owned[g] &&
                    !dut.entry_stale[g] && !(dut.invalidate && dut.invalidated_bank == dut.entry_set[g][12]) &&
                    dut.entry_slot[g] == dut.action_slot) begin
                    slot_reuse_errors = slot_reuse_errors + 1;
                    check(1'b0, $sformatf("slot %0d given to sector %0d while a read of sector %0d will fill it",
                                          dut.action_slot, dut.action_sector, dut.entry_set[g][11:0]));
                end
    end

    // The port match flags and the one-hot resolved slot stand for compares
    // and a decode that the resolver no longer makes, so they are checked
    // against them in every cycle.
    integer match_checks = 0;
    integer match_errors = 0;

    always @(posedge clock) begin : match_flags
        integer h, p;
        reg [3:0] expected;
        if (reset_n) begin
            for (h = 0; h < 2; h = h + 1)
                for (p = 0; p < 2; p = p + 1)
                    expected[2 * h + p] = dut.half_descriptor[h][23:0] == {dut.port_group[p], dut.port_event[p]};
            match_checks = match_checks + 1;
            if (dut.port_match != expected || dut.halves_same != (dut.half_descriptor[0][23:0] ==
                                                                  dut.half_descriptor[1][23:0]) ||
                dut.resolve_select != 4'b0001 << dut.resolve_slot) begin
                match_errors = match_errors + 1;
                check(1'b0, $sformatf("port match flags %b against %b, halves same %b, resolved slot %b against %0d",
                                      dut.port_match, expected, dut.halves_same, dut.resolve_select,
                                      dut.resolve_slot));
            end
        end
    end

    // acc-domain reset as the scheduler and fit FIFO see it: requests and
    // rows not yet taken are flushed
    task automatic acc_reset_pulse();
        @(posedge clock);
        upstream_running <= 1'b0;
        repeat (2) @(posedge clock);
        request_head  = request_tail;
        row_head      = row_tail;
        resync_to     = row_tail;
        resync_active = 1;
        repeat (4) @(posedge clock);
        upstream_running <= 1'b1;
    endtask

    // One-seed groups on new sectors, kept in the fitters until released
    task automatic hold_groups(input integer event_number, input integer first_sector, input integer count);
        integer k;
        fitters_hold = 1'b1;
        for (k = 0; k < count; k = k + 1)
            push_group(event_number, k, first_sector + k, k % 2, 0, 1);
        for (k = 0; k < 40000 && flight_count != count; k = k + 1)
            @(posedge clock);
        check(flight_count == count, $sformatf("%0d of %0d one-seed groups held in the fitters at once",
                                               flight_count, count));
    endtask

    function automatic integer gray_value(input [9:0] gray);
        integer i;
        reg [9:0] value;
        value[9] = gray[9];
        for (i = 8; i >= 0; i = i - 1)
            value[i] = value[i+1] ^ gray[i];
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------------
    task automatic wait_drained(input integer limit);
        integer waited;
        waited = 0;
        if (drain_cycles > 0 && limit > drain_cycles)
            limit = drain_cycles;
        while ((row_out < row_tail || flight_count != 0 || request_head < request_tail)
               && waited < limit) begin
            @(posedge clock);
            waited = waited + 1;
        end
        check(waited < limit, $sformatf("drain timed out with %0d of %0d rows out, %0d in flight",
                                        row_out, row_tail, flight_count));
    endtask

    // Bank b is released as the scheduler would: once nothing refers to it
    task automatic release_bank(input integer bank);
        wait_drained(200000);
        check(bank_in_flight[bank] == 0, "bank released while seeds still use it");
        if (!skip_release) begin
            @(posedge clock);
            bank_release  <= 1'b1;
            released_bank <= bank[0];
            @(posedge clock);
            bank_release  <= 1'b0;
        end
    endtask

    integer event_number = 0;
    integer stale_sector;
    integer misses_before;
    integer reads_before;
    integer i, s, p;

    initial begin
        if (!$value$plusargs("sets=%s", sets_file))
            sets_file = "tests/cases/smoke/constants.sets";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        skip_release = $test$plusargs("skip_release");
        if (!$value$plusargs("corrupt_word=%d", corrupt_word))
            corrupt_word = -1;
        if (!$value$plusargs("drain_cycles=%d", drain_cycles))
            drain_cycles = 0;
        bank_in_flight[0] = 0;
        bank_in_flight[1] = 0;

        load_sets(sets_file);
        check(file_count >= 3, $sformatf("%s holds %0d sets, at least 3 needed", sets_file, file_count));
        for (i = 0; i < 8192; i = i + 1)
            table_map[i] = -1;

        // Bank 0 holds the file's sets at their sectors, and derived sets at
        // sixteen more sectors so that the engine slots must be reused.
        for (s = 0; s < file_count; s = s + 1)
            table_map[set_key(0, file_sectors[s])] = s;
        for (s = 0; s < 16; s = s + 1)
            table_map[set_key(0, 100 + 37 * s)] = derived_content(s % file_count, 1);

        repeat (10) @(posedge clock);
        reset_n = 1'b1;
        repeat (10) @(posedge clock);

        // ---- 1: set fill, both ports, groups of one to five seeds ----------
        for (i = 0; i < 24; i = i + 1) begin
            p = i % 2;
            s = (i < 12) ? file_sectors[(i / 2) % file_count] : 100 + 37 * ((i * 7) % 16);
            push_group(event_number, i / 2, s, p, 0, 1 + (i % 5));
        end
        for (p = 0; p < 2; p = p + 1)
            push_end_of_event(event_number, p, 12);
        event_number = event_number + 1;
        wait_drained(200000);
        check(broadcasts > 0, "no set was broadcast");
        check(reads_served > 0, "no set was read from the SDRAM");
        check(hits > 0, "no request was served by the cache");
        check(most_outstanding >= 2, $sformatf("at most %0d set reads outstanding", most_outstanding));
        check(prefetches > 0 && claims > 0,
              $sformatf("%0d reads started without a slot, %0d of them claimed", prefetches, claims));

        // ---- 2: one sector again and again, served without a read ----------
        misses_before = misses;
        for (i = 0; i < 8; i = i + 1)
            push_group(event_number, i, file_sectors[0], i % 2, 0, 2);
        wait_drained(200000);
        event_number = event_number + 1;

        // ---- 3: stale line after a swap and a reload -----------------------
        // (S, bank 0) is cached, groups move to bank 1, bank 0 is released
        // and reloaded, groups move back and bank 1 is released. S must then
        // be read again and carry the reloaded contents.
        stale_sector = file_sectors[1];
        push_group(event_number, 0, stale_sector, 0, 0, 3);
        wait_drained(200000);
        for (s = 0; s < file_count; s = s + 1)
            table_map[set_key(1, file_sectors[s])] = derived_content(s, 2);
        push_group(event_number + 1, 0, stale_sector, 0, 1, 2);
        push_group(event_number + 1, 1, file_sectors[2], 1, 1, 2);
        release_bank(0);
        for (s = 0; s < file_count; s = s + 1)
            table_map[set_key(0, file_sectors[s])] = derived_content(s, 3);
        push_group(event_number + 2, 0, file_sectors[2], 1, 1, 1);
        wait_drained(200000);
        release_bank(1);
        misses_before = misses;
        push_group(event_number + 3, 0, stale_sector, 0, 0, 3);
        push_group(event_number + 3, 1, stale_sector, 1, 0, 2);
        wait_drained(200000);
        check(misses > misses_before, "reloaded sector was not read again");
        event_number = event_number + 4;

        // ---- 4: SDRAM reset in the middle of a set read --------------------
        table_map[set_key(0, 3001)] = derived_content(0, 4);
        table_map[set_key(0, 3002)] = derived_content(1, 4);
        push_group(event_number, 0, 3001, 0, 0, 2);
        push_group(event_number, 1, 3002, 1, 0, 2);
        wait (dut.read_data_valid && dut.read_data_ready);
        repeat (20) @(posedge clock);
        memory_running <= 1'b0;
        repeat (8) @(posedge clock);
        memory_running <= 1'b1;
        wait_drained(200000);
        event_number = event_number + 1;

        // ---- checks of the runs without a fit reset -------------------------
        repeat (50) @(posedge clock);
        check(seeds_out == seeds_total, $sformatf("%0d of %0d seeds dispatched", seeds_out, seeds_total));
        check(row_out == row_tail, "rows left behind");
        check(gray_value(delivered_groups_a_gray) == groups_a,
              $sformatf("port A deliveries %0d, groups %0d", gray_value(delivered_groups_a_gray), groups_a));
        check(gray_value(delivered_groups_b_gray) == groups_b,
              $sformatf("port B deliveries %0d, groups %0d", gray_value(delivered_groups_b_gray), groups_b));
        check(hits + misses == groups_a + groups_b,
              $sformatf("hits %0d and misses %0d for %0d groups", hits, misses, groups_a + groups_b));
        $display("constant_cache_tb: %0d seeds, %0d groups, %0d reads, %0d broadcasts, %0d hits, %0d misses, %0d prefetches, %0d claimed, %0d decisions checked",
                 seeds_total, groups_a + groups_b, reads_served, broadcasts, hits, misses, prefetches, claims,
                 probe_checks);
        check(probe_checks >= groups_a + groups_b, "fewer checked decisions than groups");
        check(match_checks > 0 && match_errors == 0,
              $sformatf("port match flags held in %0d cycles, %0d errors", match_checks, match_errors));
        check(head_checks > 0 && head_errors == 0,
              $sformatf("head flags matched the read queue in %0d cycles, %0d errors", head_checks, head_errors));
        check(late_adds > 0 && late_errors == 0,
              $sformatf("late waiting counts in %0d cycles, %0d at a broadcast end", late_adds, late_errors));
        check(store_writes > 0 && store_collisions == 0,
              $sformatf("line store written in %0d cycles, %0d while broadcast", store_writes, store_collisions));

        // ---- 5: fit-domain reset with seeds in flight ----------------------
        // The requests of the groups in flight are lost with the reset, so
        // their remaining seeds reach the cache without one.
        for (i = 0; i < 12; i = i + 1)
            push_group(event_number, i, 100 + 37 * ((i * 5) % 16), i % 2, 0, 3);
        event_number = event_number + 1;
        wait (row_out >= row_tail - 200);
        fit_reset_pulse();
        for (i = 0; i < 8; i = i + 1)
            push_group(event_number, i, (i < 4) ? file_sectors[i % file_count] : 100 + 37 * i, i % 2, 0, 2);
        event_number = event_number + 1;
        wait_drained(200000);
        check(row_out == row_tail, "rows left behind after the fit-domain reset");

        // ---- 6: acc-domain reset with seeds in flight -----------------------
        // Requests and rows not yet taken are flushed with the fit FIFO.
        for (i = 0; i < 12; i = i + 1)
            push_group(event_number, i, 100 + 37 * ((i * 3) % 16), i % 2, 0, 4);
        wait (row_out >= row_tail - 250);
        acc_reset_pulse();
        event_number = event_number + 1;
        for (i = 0; i < 6; i = i + 1)
            push_group(event_number, i, 100 + 37 * i, i % 2, 0, 2);
        event_number = event_number + 1;
        wait_drained(200000);
        check(row_out == row_tail, "rows left behind after the acc-domain reset");
        check(resync_active == 0, "no new slot after the acc-domain reset");

        // ---- 7: bank release between two outstanding set reads -------------
        // The group of (A, bank 0) is dropped by an acc-domain reset while its
        // read is outstanding, (B, bank 1) is read behind it, and bank 0 is
        // released before either set returns. B must arrive whole, and A
        // must be read again with the reloaded contents.
        table_map[set_key(0, 3201)] = derived_content(0, 5);
        table_map[set_key(1, 3202)] = derived_content(1, 5);
        sdram_hold = 1'b1;
        reads_before = read_tail;
        push_group(event_number, 0, 3201, 0, 0, 2);
        wait (read_tail == reads_before + 1);
        acc_reset_pulse();
        bank_in_flight[0] = bank_in_flight[0] - 2;
        event_number = event_number + 1;
        push_group(event_number, 0, 3202, 1, 1, 3);
        for (i = 0; i < 2000 && read_tail != reads_before + 2; i = i + 1)
            @(posedge clock);
        @(posedge clock);
        check(read_tail - reads_done == 2,
              $sformatf("%0d set reads outstanding before the release, 2 expected", read_tail - reads_done));
        bank_release  <= 1'b1;
        released_bank <= 1'b0;
        @(posedge clock);
        bank_release  <= 1'b0;
        repeat (5) @(posedge clock);
        sdram_hold = 1'b0;
        wait_drained(200000);
        check(resync_active == 0, "no new slot after the acc-domain reset");
        check(reads_done == reads_before + 2, "set reads lost or repeated around the release");
        table_map[set_key(0, 3201)] = derived_content(0, 6);
        misses_before = misses;
        push_group(event_number + 1, 0, 3201, 0, 0, 2);
        push_group(event_number + 1, 1, 3202, 1, 1, 2);
        wait_drained(200000);
        check(misses == misses_before + 1,
              $sformatf("%0d misses for a released set and a cached one, 1 expected", misses - misses_before));
        event_number = event_number + 2;

        // ---- 8: acc-domain reset with a read outstanding into a slot -----
        // Three slots are held by seeds in the fitters. A group of new
        // sector A takes the fourth slot, and its read waits in the SDRAM.
        // An acc-domain reset ends the group, and a group of new sector B
        // follows. B must not get that slot before A's set has filled it.
        for (s = 0; s < 5; s = s + 1)
            table_map[set_key(0, 3301 + s)] = derived_content(s % file_count, 7);
        hold_groups(event_number, 3301, 3);
        sdram_hold = 1'b1;
        reads_before = read_tail;
        push_group(event_number, 3, 3304, 1, 0, 2);
        for (i = 0; i < 2000 && read_tail != reads_before + 1; i = i + 1)
            @(posedge clock);
        check(read_tail == reads_before + 1 && dut.slot_state[dut.entry_slot[dut.read_head]] == 2'd1,
              "read of the dropped group outstanding into its slot");
        acc_reset_pulse();
        bank_in_flight[0] = bank_in_flight[0] - 2;
        event_number = event_number + 1;
        push_group(event_number, 0, 3305, 0, 0, 2);
        repeat (600) @(posedge clock);
        sdram_hold = 1'b0;
        for (i = 0; i < 20000 && read_tail - reads_done != 0; i = i + 1)
            @(posedge clock);
        fitters_hold = 1'b0;
        wait_drained(200000);
        check(resync_active == 0, "no new slot after the acc-domain reset");
        check(reads_done == reads_before + 2 && slot_reuse_errors == 0,
              $sformatf("%0d set reads for the dropped group and the next one, 2 expected", reads_done - reads_before));
        event_number = event_number + 1;

        // ---- 9: acc-domain reset inside a dispatched group ----------------
        // Half of a 12-seed group has reached the fitters when the reset
        // flushes the rest. Its slot must be freed once those seeds retire.
        for (s = 0; s < 6; s = s + 1)
            table_map[set_key(0, 3311 + s)] = derived_content(s % file_count, 8);
        i = seeds_out;
        push_group(event_number, 0, 3311, 0, 0, 12);
        for (s = 0; s < 20000 && seeds_out < i + 6; s = s + 1)
            @(posedge clock);
        check(seeds_out >= i + 6 && seeds_out < i + 12,
              $sformatf("%0d seeds of the group dispatched at the reset", seeds_out - i));
        acc_reset_pulse();
        event_number = event_number + 1;
        push_group(event_number, 0, 3312, 1, 0, 1);
        event_number = event_number + 1;
        wait_drained(200000);
        repeat (20) @(posedge clock);
        check(dut.slot_free == 4'hF, $sformatf("every slot free after an acc reset cut a dispatched group (free %b)",
                                              dut.slot_free));
        hold_groups(event_number, 3313, 4);
        fitters_hold = 1'b0;
        wait_drained(200000);
        event_number = event_number + 1;

        // ---- 10: SDRAM reset held for 30 us, then a long initialization ----
        // Each read lost in the reset is issued again once, however long
        // the SDRAM stays silent afterwards.
        table_map[set_key(0, 3321)] = derived_content(0, 9);
        table_map[set_key(0, 3322)] = derived_content(1, 9);
        push_group(event_number, 0, 3321, 0, 0, 2);
        push_group(event_number, 1, 3322, 1, 0, 2);
        for (i = 0; i < 20000 && !(dut.read_data_valid && dut.read_data_ready); i = i + 1)
            @(posedge clock);
        repeat (20) @(posedge clock);
        check(read_tail - reads_done == 2, $sformatf("%0d set reads in flight at the SDRAM reset, 2 expected",
                                                     read_tail - reads_done));
        memory_running <= 1'b0;
        repeat (3000) @(posedge clock);
        init_cycles  = 20000;
        reads_before = read_tail;
        memory_running <= 1'b1;
        repeat (10) @(posedge clock);
        check(init_left > 0, "SDRAM initializing after the reset");
        wait_drained(400000);
        init_cycles = 0;
        check(read_tail == reads_before + 2,
              $sformatf("each lost set read repeated once: %0d requests after the reset, 2 expected",
                        read_tail - reads_before));
        event_number = event_number + 1;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "constant_cache_tb failed");
        $finish;
    end

    // A fit-domain reset clears the cache, the fitters and the request
    // FIFO. Rows the cache had taken are lost, and the rest of a slot that
    // was cut short still arrives and must be dropped.
    task automatic fit_reset_pulse();
        integer k;
        @(posedge clock);
        reset_n <= 1'b0;
        @(posedge clock);
        for (k = 0; k < request_tail; k = k + 1)
            if (request_time[k % MAX_GROUPS] < 0)
                request_time[k % MAX_GROUPS] = cycle - 40;
        request_head = request_tail;
        row_out      = ((row_head + 9) / 10) * 10;
        flight_count = 0;
        for (k = 0; k < SLOTS; k = k + 1)
            users[k] = 0;
        repeat (3) @(posedge clock);
        reset_n <= 1'b1;
    endtask

    initial begin
        #20ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "constant_cache_tb timed out");
    end

endmodule
