// ============================================================================
// tb_link_receiver.v  Lane source to port buffer, against expected rows
// ============================================================================

`timescale 1ps/1fs

module tb_link_receiver;

    // Lane skews up to one word (8.33 ns) and a clock drifting over 200 ppm
    parameter [127:0] LANE_SKEW_PS = {16'd7700, 16'd3100, 16'd6000, 16'd400,
                                      16'd8333, 16'd2500, 16'd1200, 16'd0};
    parameter integer CLOCK_DELAY_PS = 0;
    parameter integer JITTER_PS      = 20;
    parameter integer SEED           = 1;
    parameter integer ACC_PERIOD_PS  = 13333;
    parameter integer TIMEOUT_US     = 2000;
    parameter integer PORT           = 0;
    parameter integer STALL_US       = 20;
    parameter integer LOST_CYCLES    = 256;
    parameter integer BUSY_REACTION_PS = 500000;

    // Files: +words= (records, one 32-bit word a line, "# relock" waits for
    // the receiver to relock), +rows= (seed blocks of either port, only the
    // blocks of port PORT are expected), +counts= (CRC errors, sequence errors,
    // seeds and frame errors; without it no error is expected). +any_marker
    // lets the source send a control word with a wrong marker.
    reg  [8*256-1:0] words_name;
    reg  [8*256-1:0] rows_name;
    reg  [8*256-1:0] counts_name;

    // ------------------------------------------------------------------------
    // Source, receiver, port buffer
    // ------------------------------------------------------------------------
    wire [7:0]  rx_data;
    wire        rx_clock;
    wire        rx_busy;
    reg         acc_clock = 1'b0;
    reg         acc_reset_n = 1'b0;
    reg         port_reset_request_n = 1'b0;
    reg         busy = 1'b1;
    wire        block_valid;
    reg         block_ready = 1'b0;
    wire [71:0] block_data;
    wire [10:0] block_level;
    wire        locked_acc;
    wire        port_clock, port_reset_n, locked;
    wire        crc_error, sequence_error, framing_error, overflow, seed_received;
    wire [15:0] crc_errors, sequence_errors, framing_errors, overflows, training_attempts;
    wire [31:0] seeds_received;

    // The framer's last closed event of this port, set by +framer_closed=K
    // to the K-th event of the words, so that the receiver discards the
    // first K events. +keep_closed leaves them expected, which must fail.
    reg        fit_clock    = 1'b0;
    reg        closed_seen  = 1'b0;
    reg [15:0] closed_event = 16'd0;
    integer    closed_events = 0;

    // +framer_late_ns=T makes the framer close those events only T ns after
    // the first lock, as when it closes a relocked port's events with the
    // other port's until the lock has reached it. The receiver must still
    // discard them.
    integer    framer_late_ns = 0;

    initial begin
        #1;
        if (framer_late_ns > 0) begin
            wait (locked === 1'b1);
            #(framer_late_ns * 1000);
            closed_seen = 1'b1;
            $display("%0t framer closed event %0d, %0d ns after lock", $time, closed_event,
                     framer_late_ns);
        end
    end

    always #5000 fit_clock = ~fit_clock;

    lvds_lane_source #(
        .LANE_SKEW_PS     (LANE_SKEW_PS),
        .CLOCK_DELAY_PS   (CLOCK_DELAY_PS),
        .JITTER_PS        (JITTER_PS),
        .BUSY_REACTION_PS (BUSY_REACTION_PS),
        .SEED             (SEED)
    ) source (
        .data  (rx_data),
        .clock (rx_clock),
        .busy  (rx_busy)
    );

    port_input #(
        .PORT        (PORT),
        .DEPTH_LOG2  (10),
        .LOST_CYCLES (LOST_CYCLES)
    ) dut (
        .rx_clock             (rx_clock),
        .rx_data              (rx_data),
        .rx_busy              (rx_busy),
        .port_reset_request_n (port_reset_request_n),
        .port_clock           (port_clock),
        .port_reset_n         (port_reset_n),
        .acc_clock            (acc_clock),
        .acc_reset_n          (acc_reset_n),
        .busy                 (busy),
        .block_valid          (block_valid),
        .block_ready          (block_ready),
        .block_data           (block_data),
        .block_level          (block_level),
        .locked_acc           (locked_acc),
        .fit_clock            (fit_clock),
        .framer_reset_n       (acc_reset_n),
        .closed_seen          (closed_seen),
        .closed_event         (closed_event),
        .locked               (locked),
        .crc_error            (crc_error),
        .sequence_error       (sequence_error),
        .framing_error        (framing_error),
        .overflow             (overflow),
        .seed_received        (seed_received),
        .crc_errors           (crc_errors),
        .sequence_errors      (sequence_errors),
        .framing_errors       (framing_errors),
        .overflows            (overflows),
        .seeds_received       (seeds_received),
        .training_attempts    (training_attempts)
    );

    always #(ACC_PERIOD_PS / 2) acc_clock = ~acc_clock;

    // ------------------------------------------------------------------------
    // Expected rows and the read side, with random stalls
    // ------------------------------------------------------------------------
    reg [71:0] expected [0:65535];
    integer    expected_count;
    integer    received = 0;
    integer    mismatches = 0;
    integer    errors = 0;
    integer    seed = SEED;

    // After a reset of either side the reader drops its partial block and
    // resynchronizes on the next whole block that matches an expected one
    // further on. An end-of-event slot found there may be marked incomplete
    // (its event lost records), and the first one after a port buffer flush
    // must be. The resets at power-up end before the first lock, so the
    // first blocks are compared in full.
    reg        lock_seen = 1'b0;
    integer    reset_row = 0;
    integer    stop_word = 0;
    integer    stop_us = 20;
    integer    lost_rises = 0;
    time       stop_time = 0;
    time       lost_time = 0;
    reg        lost_before = 1'b0;
    reg        reset_port = 1'b0;
    reg [71:0] held [0:7];
    integer    held_rows = 0;
    integer    position = 0;
    integer    skipped = 0;
    integer    resyncs = 0;
    reg        resync = 1'b0;
    reg        lenient = 1'b0;
    reg        flushed = 1'b0;
    integer    candidate, q;
    reg        found;

    // After a stopped clock every block is searched for, since the lost bits
    // are found some records later
    task take_block;
        begin
            if (resync || lenient) begin
                candidate = position;
                found   = 1'b0;
                while (!found && candidate < expected_count) begin
                    found = 1'b1;
                    for (q = 0; q < 8; q = q + 1)
                        if (held[q] !== (expected[candidate + q]
                                         | ((q == 7 && expected[candidate + 7][54:53] == 2'd1)
                                            ? {16'd0, held[7][55], 55'd0} : 72'd0)))
                            found = 1'b0;
                    // An event cut short by an overflow closes with the groups
                    // received so far
                    if (!found && held[7][54:53] == 2'd1 && held[7][55]
                        && expected[candidate + 7][54:53] == 2'd1
                        && held[7][55:0] === (expected[candidate + 7][55:0] | {1'b1, 55'd0}))
                        found = 1'b1;
                    if (!found)
                        candidate = candidate + 8;
                end
                // An end-of-event slot of a discarded event keeps the search
                // going, since more of them may follow
                if (found) begin
                    skipped  = skipped + (candidate - position) / 8;
                    position = candidate;
                    resyncs  = resyncs + 1;
                    if (!(held[7][54:53] == 2'd1 && held[7][55] && !expected[candidate + 7][55]))
                        resync = 1'b0;
                end else begin
                    mismatches = mismatches + 1;
                    $display("ERROR block after a reset matches no expected block: %h %h %h %h %h %h %h %h",
                             held[0], held[1], held[2], held[3], held[4], held[5], held[6], held[7]);
                end
            end
            if (found && (resync || lenient)) begin
                position = position + 8;
            end else if (!resync && !lenient) begin
                for (q = 0; q < 8; q = q + 1) begin
                    if (position + q >= expected_count) begin
                        mismatches = mismatches + 1;
                        if (mismatches <= 8)
                            $display("ERROR row %h beyond the %0d expected", held[q], expected_count);
                    end else if (held[q] !== expected[position + q]
                                 && !(q == 7 && flushed && expected[position + 7][54:53] == 2'd1
                                      && held[q] === (expected[position + 7] | 72'h80_0000_0000_0000))) begin
                        mismatches = mismatches + 1;
                        if (mismatches <= 8)
                            $display("ERROR block %0d row %0d: %h, expected %h", position / 8, q,
                                     held[q], expected[position + q]);
                    end
                end
                if (flushed && held[7][54:53] == 2'd1) begin
                    if (!held[7][55]) begin
                        mismatches = mismatches + 1;
                        $display("ERROR end of event after a flush not marked incomplete: %h", held[7]);
                    end
                    flushed = 1'b0;
                end
                position = position + 8;
            end
        end
    endtask

    // +stall_rows=N stops reading for STALL_US after N rows, while busy is
    // held low as if the upstream ignored it, so that the receiver overflows
    integer stall_rows = 0;
    reg     stalled = 1'b0;
    initial if ($value$plusargs("stall_rows=%d", stall_rows)) ;

    always @(posedge acc_clock) begin
        busy <= (!locked_acc || block_level > 900) && !stalled;
        if (!acc_reset_n || !port_reset_n) begin
            held_rows = 0;
            resync    = lock_seen;
        end else if (block_valid && block_ready) begin
            held[held_rows] = block_data;
            held_rows = held_rows + 1;
            received  = received + 1;
            if (held_rows == 8) begin
                held_rows = 0;
                take_block;
            end
        end
        block_ready <= !stalled && ($random(seed) % 4) != 0;
    end

    initial begin
        if (stall_rows != 0) begin
            wait (received >= stall_rows);
            stalled = 1'b1;
            lenient = 1'b1;
            #(STALL_US * 1000000);
            stalled = 1'b0;
            $display("%0t reading resumed after %0d us", $time, STALL_US);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    integer    file, count, expected_crc, expected_sequence, expected_seeds, expected_framing;
    integer    line_count, r;
    reg [71:0] value;
    integer    digits;
    reg [8*256-1:0] line;
    time       deadline;

    // +timeout_us=N shortens the run of a short case that loses rows
    integer    timeout_us = TIMEOUT_US;

    // Hexadecimal digits at the start of a line read with $fgets, since
    // $sscanf does not skip the unused leading bytes in every simulator
    task parse_hex;
        input  [8*256-1:0] text;
        input  integer     length;
        output [71:0]      value;
        output integer     digits;
        integer k;
        reg [7:0] c;
        reg       done;
        begin
            value  = 72'd0;
            digits = 0;
            done   = length == 0 || text[8*length-1 -: 8] == "#";
            for (k = length - 1; k >= 0; k = k - 1) begin
                c = text[8*k +: 8];
                if (!done && c >= "0" && c <= "9") begin
                    value = {value[67:0], c[3:0]};
                    digits = digits + 1;
                end else if (!done && ((c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) begin
                    value = {value[67:0], c[3:0] + 4'd9};
                    digits = digits + 1;
                end else if (digits > 0) begin
                    done = 1'b1;
                end
            end
        end
    endtask

    // Lock losses after the first lock, against the relocks of the words
    integer    lock_losses = 0;
    integer    relocks     = 0;

    always @(negedge locked)
        if (lock_seen)
            lock_losses = lock_losses + 1;

    task wait_relock;
        begin
            wait (locked === 1'b0);
            wait (locked === 1'b1);
        end
    endtask

    reg [71:0] block [0:7];
    integer    block_rows, b, file_ok, kept;
    reg [15:0] difference;

    initial begin
        if (!$value$plusargs("words=%s", words_name) || !$value$plusargs("rows=%s", rows_name)) begin
            $display("ERROR +words= and +rows= are needed");
            $display("FAIL");
            $finish;
        end

        for (r = 0; r < 65536; r = r + 1)
            expected[r] = 72'd0;
        expected_count = 0;
        expected_seeds = 0;
        block_rows     = 0;
        file = $fopen(rows_name, "r");
        if (file == 0) begin
            $display("ERROR cannot open %0s", rows_name);
            $display("FAIL");
            $finish;
        end
        while (!$feof(file)) begin
            line  = 0;
            count = $fgets(line, file);
            parse_hex(line, count, value, digits);
            if (digits > 0) begin
                block[block_rows] = value;
                block_rows = block_rows + 1;
                if (block_rows == 8) begin
                    block_rows = 0;
                    if (block[7][36] == PORT[0]) begin
                        for (b = 0; b < 8; b = b + 1)
                            expected[expected_count + b] = block[b];
                        expected_count = expected_count + 8;
                        if (block[7][54:53] == 2'd0)
                            expected_seeds = expected_seeds + 1;
                    end
                end
            end
        end
        $fclose(file);
        if (block_rows != 0 || expected_count == 0) begin
            $display("ERROR %0s does not hold whole seed blocks of port %0d", rows_name, PORT);
            $display("FAIL");
            $finish;
        end

        if ($value$plusargs("framer_closed=%d", closed_events) && closed_events > 0) begin
            closed_event = expected[7][15:0] + closed_events[15:0] - 16'd1;
            closed_seen  = !$value$plusargs("framer_late_ns=%d", framer_late_ns);
            if (!$test$plusargs("keep_closed")) begin
                kept           = 0;
                expected_seeds = 0;
                for (r = 0; r < expected_count; r = r + 8) begin
                    difference = expected[r + 7][15:0] - closed_event;
                    if (difference != 16'd0 && !difference[15]) begin
                        for (b = 0; b < 8; b = b + 1)
                            expected[kept + b] = expected[r + b];
                        if (expected[r + 7][54:53] == 2'd0)
                            expected_seeds = expected_seeds + 1;
                        kept = kept + 8;
                    end
                end
                $display("framer closed event %0d: %0d of %0d blocks expected", closed_event,
                         kept / 8, expected_count / 8);
                expected_count = kept;
            end
        end

        expected_crc      = 0;
        expected_sequence = 0;
        expected_framing  = 0;
        if ($value$plusargs("counts=%s", counts_name)) begin
            file = $fopen(counts_name, "r");
            file_ok = (file != 0) ? $fscanf(file, "%d %d %d %d", expected_crc, expected_sequence,
                                            expected_seeds, expected_framing) : 0;
            if (file_ok != 4) begin
                $display("ERROR cannot read %0s", counts_name);
                $display("FAIL");
                $finish;
            end
            $fclose(file);
        end

        source.set_ppm(150.0, 40.0, 200.0);
        if ($test$plusargs("any_marker"))
            source.marker_checked = 1'b0;

        #(100000);
        port_reset_request_n = 1'b1;
        #(50000);
        acc_reset_n = 1'b1;

        wait (locked === 1'b1);
        lock_seen = 1'b1;
        $display("%0t locked after %0d attempts", $time, training_attempts);

        file = $fopen(words_name, "r");
        if (file == 0) begin
            $display("ERROR cannot open %0s", words_name);
            $display("FAIL");
            $finish;
        end
        line_count = 0;
        while (!$feof(file)) begin
            line = 0;
            count = $fgets(line, file);
            if (count > 0) begin
                if (count >= 8 && line[8*count-1 -: 64] == "# relock") begin
                    relocks = relocks + 1;
                    wait (source.head == source.tail && source.record_left == 0);
                    wait_relock;
                    $display("%0t relocked, attempt %0d", $time, training_attempts);
                end else begin
                    parse_hex(line, count, value, digits);
                    if (digits > 0) begin
                        source.push(value[31:0]);
                        line_count = line_count + 1;
                    end
                end
            end
        end
        $fclose(file);

        deadline = $time + timeout_us * 1000000;
        wait (position >= expected_count || $time > deadline);
        #(2000000);

        if (position != expected_count || held_rows != 0
            || (reset_row == 0 && stop_word == 0 && stall_rows == 0 && received != expected_count)) begin
            errors = errors + 1;
            $display("ERROR %0d rows received, ended at row %0d of %0d expected", received, position,
                     expected_count);
        end
        if ((reset_row != 0 || stop_word != 0 || stall_rows != 0) && resyncs == 0) begin
            errors = errors + 1;
            $display("ERROR no reset was made");
        end
        // A short stop loses bits of the skewed lanes, which the checks
        // must catch, and a long one resets the port, so only the recovery
        // is required then
        if ((stall_rows == 0 && overflows != 0) || (stall_rows != 0 && overflows == 0)
            || (stop_word == 0
            && (crc_errors != expected_crc || sequence_errors != expected_sequence
                || (reset_row == 0 && stall_rows == 0 && seeds_received != expected_seeds)
                || framing_errors != expected_framing))
            || (stop_word != 0 && lost_time == 0 && crc_errors + framing_errors + sequence_errors == 0)) begin
            errors = errors + 1;
            $display("ERROR counters: CRC %0d (%0d), sequence %0d (%0d), seeds %0d (%0d), framing %0d (%0d), overflow %0d",
                     crc_errors, expected_crc, sequence_errors, expected_sequence,
                     seeds_received, expected_seeds, framing_errors, expected_framing, overflows);
        end
        if (reset_row == 0 && stop_word == 0 && stall_rows == 0 && lock_losses != relocks) begin
            errors = errors + 1;
            $display("ERROR lock lost %0d times, %0d relocks expected", lock_losses, relocks);
        end
        if (stop_word == 0 && lost_rises != 0) begin
            errors = errors + 1;
            $display("ERROR running clock seen lost %0d times", lost_rises);
        end
        errors = errors + mismatches;
        $display("tb_link_receiver: %0d words sent, %0d rows, %0d mismatches, %0d blocks skipped after resets, CRC %0d, sequence %0d, framing %0d, attempts %0d, ppm %f",
                 line_count, received, mismatches, skipped, crc_errors, sequence_errors, framing_errors,
                 training_attempts, source.ppm);
        if (errors == 0) $display("PASS");
        else             $display("FAIL");
        $finish;
    end

    // +acc_reset_row=N resets the read side once N rows have been read,
    // +port_reset_word=N resets the port and +stop_clock_word=N stops the
    // forwarded clock for 20 us once the source has sent N words
    initial begin
        if ($value$plusargs("acc_reset_row=%d", reset_row))
            reset_port = 1'b0;
        else if ($value$plusargs("port_reset_word=%d", reset_row))
            reset_port = 1'b1;
        if (reset_row != 0) begin
            if (reset_port)
                wait (source.words_sent >= reset_row);
            else
                wait (received >= reset_row);
            #(3333);
            if (reset_port) begin
                port_reset_request_n = 1'b0;
                #(200000);
                port_reset_request_n = 1'b1;
            end else begin
                acc_reset_n = 1'b0;
                flushed     = 1'b1;
                #(200000);
                acc_reset_n = 1'b1;
            end
            $display("%0t %0s reset", $time, reset_port ? "port" : "acc");
        end
    end

    // +stop_us=N sets the length of the stop. The clock monitor must see
    // a running clock never as lost, and a stopped one within its bound
    // of LOST_CYCLES fit cycles plus the synchronizer and the toggle
    // period. While the clock is lost the port domain is held in reset,
    // so the lock falls and busy is raised without the clock, and the
    // reset ends once the clock runs again.

    initial if ($value$plusargs("stop_us=%d", stop_us)) ;

    always @(posedge locked)
        $display("%0t port locked", $time);

    always @(posedge fit_clock) begin
        if (dut.clock_lost === 1'b1 && !lost_before) begin
            lost_rises = lost_rises + 1;
            if (lost_time == 0) lost_time = $time;
            $display("%0t port clock seen lost", $time);
        end
        lost_before = dut.clock_lost === 1'b1;
    end

    initial begin
        if ($value$plusargs("stop_clock_word=%d", stop_word)) begin
            wait (source.words_sent >= stop_word);
            source.set_running(1'b0);
            stop_time = $time;
            lenient = 1'b1;
            #(stop_us * 1000000 - 1000000);
            if (lost_time == 0 || lost_time - stop_time > (LOST_CYCLES + 8) * 10000) begin
                errors = errors + 1;
                $display("ERROR clock stopped at %0t not seen lost within %0d fit cycles", stop_time,
                         LOST_CYCLES + 8);
            end else if (port_reset_n !== 1'b0 || locked !== 1'b0 || locked_acc !== 1'b0
                         || rx_busy !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR clock lost: port reset %b, locked %b/%b, busy %b", port_reset_n,
                         locked, locked_acc, rx_busy);
            end
            #(1000000);
            source.set_running(1'b1);
            $display("%0t forwarded clock stopped for %0d us, seen lost after %0d ns", $time,
                     stop_us, (lost_time - stop_time) / 1000);
            #(1000000);
            if (dut.clock_lost !== 1'b0 || port_reset_n !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR 1 us after the clock returned: lost %b, port reset %b",
                         dut.clock_lost, port_reset_n);
            end
        end
    end

    initial begin
        if ($value$plusargs("timeout_us=%d", timeout_us)) ;
        #(timeout_us * 1000000 + 100000000);
        $display("ERROR simulation timeout at row %0d of %0d expected, framing %0d, lock lost %0d times",
                 position, expected_count, framing_errors, lock_losses);
        $display("FAIL");
        $finish;
    end

endmodule
