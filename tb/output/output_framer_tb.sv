// ===========================================================================
// output_framer_tb.sv  Directed record checks of the output framer
// ===========================================================================

`timescale 1ns / 1ps

module output_framer_tb;

    localparam LEVEL_WIDTH = 6;
    localparam LEVEL_LAG   = 2;
    localparam DEPTH       = 1 << (LEVEL_WIDTH - 1);
    localparam MAX_RESULTS = 4096;
    localparam MAX_WORDS   = 65536;

    // -----------------------------------------------------------------------
    // Options
    // -----------------------------------------------------------------------

    string  directory;
    string  dump_path;
    integer dump = 0;
    string  inject;
    integer flush_record;
    integer flush_drained;
    integer flush_status;
    reg     flush_wanted;
    integer random_seed;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) directory = "build/output/vectors";
        if (!$value$plusargs("inject=%s", inject)) inject = "";
        if ($value$plusargs("dump=%s", dump_path)) dump = $fopen(dump_path, "w");
        if (!$value$plusargs("flush=%d", flush_record)) flush_record = -1;
        if (!$value$plusargs("flush_drained=%d", flush_drained)) flush_drained = -1;
        if (!$value$plusargs("flush_status=%d", flush_status)) flush_status = -1;
        flush_wanted = flush_record >= 0 || flush_drained >= 0 || flush_status >= 0;
        if (!$value$plusargs("seed=%d", random_seed)) random_seed = 1;
        void'($urandom(random_seed));
    end

    // -----------------------------------------------------------------------
    // Clock and reset
    // -----------------------------------------------------------------------

    reg clock   = 1'b0;
    reg reset_n = 1'b1;
    always #5 clock = ~clock;
    initial #1 reset_n = 1'b0;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------

    reg          result_valid = 1'b0;
    wire         result_ready;
    reg  [215:0] result_line  = 216'd0;
    reg  [1:0]   down         = 2'b00;
    wire         record_valid;
    reg          record_ready = 1'b1;
    wire [15:0]  record_data;
    reg  [LEVEL_WIDTH-1:0] record_level = 0;
    wire retire_seed_a, retire_seed_b, retire_group_a, retire_group_b;
    wire [9:0] seeds_a_gray, seeds_b_gray, groups_a_gray, groups_b_gray;
    wire [1:0] closed_seen_ports;
    wire [15:0] closed_event_a, closed_event_b;
    wire [15:0] decided_event_a, decided_event_b;
    wire [31:0] records_written, records_cut;
    wire        track_written, no_track_written;
    reg         sent_update   = 1'b0;
    reg         sent_any      = 1'b0;
    reg  [5:0]  sent_sequence = 6'd0;
    reg  [1:0]  sent_seen     = 2'b00;
    reg  [15:0] sent_event_a  = 16'd0;
    reg  [15:0] sent_event_b  = 16'd0;

    output_framer #(
        .LEVEL_WIDTH (LEVEL_WIDTH),
        .LEVEL_LAG   (LEVEL_LAG),
        .COUNT_WIDTH (10)
    ) framer (
        .clock                 (clock),
        .reset_n               (reset_n),
        .result_valid          (result_valid),
        .result_ready          (result_ready),
        .result_descriptor     (result_line[71:0]),
        .result_track          (result_line[213]),
        .result_set_index      (result_line[212:210]),
        .result_hits           (result_line[205:186]),
        .result_chi2           (result_line[185:162]),
        .result_set_count      (result_line[209:206]),
        .result_parameters     (result_line[161:72]),
        .port_a_down           (down[0]),
        .port_b_down           (down[1]),
        .record_valid          (record_valid),
        .record_ready          (record_ready),
        .record_data           (record_data),
        .record_level          (record_level),
        .sent_update           (sent_update),
        .sent_any              (sent_any),
        .sent_sequence         (sent_sequence),
        .sent_seen             (sent_seen),
        .sent_event_a          (sent_event_a),
        .sent_event_b          (sent_event_b),
        .retire_seed_a         (retire_seed_a),
        .retire_seed_b         (retire_seed_b),
        .retire_group_a        (retire_group_a),
        .retire_group_b        (retire_group_b),
        .retired_seeds_a_gray  (seeds_a_gray),
        .retired_seeds_b_gray  (seeds_b_gray),
        .retired_groups_a_gray (groups_a_gray),
        .retired_groups_b_gray (groups_b_gray),
        .closed_seen_ports     (closed_seen_ports),
        .closed_event_a        (closed_event_a),
        .closed_event_b        (closed_event_b),
        .decided_event_a       (decided_event_a),
        .decided_event_b       (decided_event_b),
        .track_written         (track_written),
        .no_track_written      (no_track_written),
        .records_written       (records_written),
        .records_cut           (records_cut)
    );

    // -----------------------------------------------------------------------
    // Decided events
    // -----------------------------------------------------------------------

    // The event up to which a port's status is decided goes to the
    // receivers. It never moves back, a rewind after a flush included, and
    // it is never behind the last status written.
    function automatic later(input [15:0] a, input [15:0] b);
        reg [15:0] difference;
        begin
            difference = a - b;
            later = (difference != 16'd0) && !difference[15];
        end
    endfunction

    reg [15:0] decided_before [0:1];
    reg [1:0]  decided_known = 2'b00;
    integer    decided_moves = 0;

    always @(posedge clock) begin : decided_check
        integer port;
        reg [15:0] decided, closed;
        for (port = 0; port < 2; port = port + 1) begin
            decided = port ? decided_event_b : decided_event_a;
            closed  = port ? closed_event_b : closed_event_a;
            if (reset_n && closed_seen_ports[port]) begin
                if (later(closed, decided))
                    fail($sformatf("port %0d decided event %0d behind closed event %0d", port,
                                   decided, closed));
                if (decided_known[port] && later(decided_before[port], decided))
                    fail($sformatf("port %0d decided event moved back from %0d to %0d", port,
                                   decided_before[port], decided));
                if (decided_known[port] && decided != decided_before[port])
                    decided_moves = decided_moves + 1;
                decided_before[port] = decided;
                decided_known[port]  = 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Vectors
    // -----------------------------------------------------------------------

    reg [215:0] results  [0:MAX_RESULTS-1];
    reg [15:0]  expected [0:MAX_WORDS-1];
    integer result_count, word_count, record_count;
    integer want_seeds_a, want_seeds_b, want_groups_a, want_groups_b;
    integer errors = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10) $display("FAIL %0t %s", $time, message);
        end
    endtask

    initial begin : load
        integer handle, count;
        handle = $fopen({directory, "/counts.txt"}, "r");
        if (handle == 0) begin
            $fatal(1, "FAIL cannot open %s/counts.txt", directory);
        end
        count = $fscanf(handle, "%d %d %d\n", result_count, word_count, record_count);
        count = count + $fscanf(handle, "%d %d %d %d\n", want_seeds_a, want_seeds_b,
                                want_groups_a, want_groups_b);
        $fclose(handle);
        if (count != 7) begin
            $fatal(1, "FAIL counts.txt unreadable");
        end
        $readmemh({directory, "/results.hex"}, results, 0, result_count - 1);
        // A word count of -1 leaves the comparison to the dump.
        if (word_count >= 0) $readmemh({directory, "/words.hex"}, expected, 0, word_count - 1);
        if (inject == "word") expected[word_count / 2] = expected[word_count / 2] ^ 16'h0100;
        if (inject == "retire") want_seeds_a = want_seeds_a + 1;
    end

    // -----------------------------------------------------------------------
    // Result driver
    // -----------------------------------------------------------------------

    integer next_result = 0;
    integer gap_state;

    initial gap_state = 0;

    always @(posedge clock) begin
        if (reset_n) begin
            // The down levels of a result hold from its capture on, as they
            // are levels of another clock domain and not part of the bus.
            if (result_valid && result_ready) begin
                down <= result_line[215:214];
                next_result = next_result + 1;
                result_valid <= 1'b0;
            end
            if ((!result_valid || result_ready) && next_result < result_count &&
                ($urandom % 10) < 7) begin
                result_line  <= results[next_result];
                result_valid <= 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Record FIFO model
    // -----------------------------------------------------------------------

    // The level reaches the framer LEVEL_LAG cycles late, as through a
    // synchronized pointer. The model depth can be cut to plant an overflow.
    reg [15:0] fifo [$];
    integer level_history [0:LEVEL_LAG];
    integer model_depth;
    integer drain_percent;
    integer flush_countdown = 0;
    integer flushes = 0;
    integer boundary_flushes = 0;
    integer words_of_record = 0;
    integer length_of_record = 0;
    integer records_started = 0;
    reg     resync = 1'b0;
    integer i;

    // Records of each port written and not yet drained, whether each port's
    // last written group has seeds to come, and the ports that lost records
    // in the flush
    integer    undrained [0:1];
    reg [15:0] written_head [0:2];
    reg        head_complete;
    reg        head_port;
    reg [6:0]  header_count [0:1];
    reg [1:0]  group_pending = 2'b00;
    reg [1:0]  ports_lost    = 2'b00;
    reg        sent_clear    = 1'b0;

    // Status records in the FIFO model, as event * 2 + port, and those that
    // a flush took
    integer    status_queued  [$];
    integer    flushed_keys   [$];
    reg        status_flushed [0:131071];
    integer    status_written = -1;

    task note_written;
        begin
            head_port = (written_head[0][11:10] == 2'd3) ? written_head[2][0] : written_head[1][0];
            undrained[head_port] = undrained[head_port] + 1;
            case (written_head[0][11:10])
                2'd0: begin
                    header_count[head_port]  = written_head[1][15:9];
                    group_pending[head_port] = written_head[1][15:9] != 7'd0;
                end
                2'd3: group_pending[head_port] = 1'b0;
                default: group_pending[head_port] = written_head[1][15:9] + 7'd1 < header_count[head_port];
            endcase
        end
    endtask

    initial begin
        model_depth   = (inject == "overflow") ? DEPTH - 8 : DEPTH;
        if (!$value$plusargs("drain=%d", drain_percent)) drain_percent = 35;
        undrained[0] = 0;
        undrained[1] = 0;
        for (i = 0; i <= LEVEL_LAG; i = i + 1) level_history[i] = 0;
    end

    always @(posedge clock) begin
        head_complete  = 1'b0;
        status_written = -1;
        if (record_valid && record_ready) begin
            if (fifo.size() >= model_depth)
                fail($sformatf("record FIFO overflow at %0d words", fifo.size()));
            else
                fifo.push_back(record_data);
            if (words_of_record < 3) begin
                written_head[words_of_record] = record_data;
                if (words_of_record == 2) begin
                    note_written;
                    head_complete = 1'b1;
                end
            end
            if (words_of_record == 0) begin
                length_of_record = record_data[9:6];
                records_started  = records_started + 1;
                words_of_record  = 1;
            end else if (words_of_record == length_of_record + 1) begin
                words_of_record  = 0;
                if (written_head[0][11:10] == 2'd3) begin
                    status_written = written_head[1];
                    status_queued.push_back(written_head[1] * 2 + written_head[2][0]);
                end
            end else begin
                words_of_record  = words_of_record + 1;
            end
        end

        // Flush inside record number flush_record, after its third word,
        // inside the first record from number flush_drained on that is
        // alone in the FIFO while the other port's group has seeds to come,
        // or right after the first status record of event flush_status or
        // later has entered the FIFO.
        if (flush_countdown > 0) begin
            flush_countdown = flush_countdown - 1;
            if (flush_countdown == 0) record_ready <= 1'b1;
        end else if ((flush_record >= 0 && records_started == flush_record + 1 &&
                      words_of_record == 3) ||
                     (flush_drained >= 0 && records_started > flush_drained && head_complete &&
                      fifo.size() <= 3 && group_pending[!head_port]) ||
                     (flush_status >= 0 && status_written >= flush_status)) begin
            record_ready    <= 1'b0;
            flush_countdown = 3;
            ports_lost      = {undrained[1] != 0, undrained[0] != 0};
            undrained[0]    = 0;
            undrained[1]    = 0;
            if (flush_drained >= 0)
                $display("flush in record %0d of port %0d, ports losing records %b",
                         records_started - 1, head_port, ports_lost);
            foreach (status_queued[k]) begin
                status_flushed[status_queued[k]] = 1'b1;
                flushed_keys.push_back(status_queued[k]);
            end
            // A flush at a record boundary cuts a record only when the
            // framer starts one before it sees the flush.
            if (words_of_record == 0)
                boundary_flushes = boundary_flushes + 1;
            if (inject == "sent_cleared")
                sent_clear = 1'b1;
            $display("flush at %0t takes %0d status records", $time, status_queued.size());
            status_queued.delete();
            fifo.delete();
            words_of_record = 0;
            resync          = 1'b1;
            flush_record    = -1;
            flush_drained   = -1;
            flush_status    = -1;
            flushes         = flushes + 1;
        end

        for (i = LEVEL_LAG; i > 0; i = i - 1) level_history[i] = level_history[i-1];
        level_history[0] = fifo.size();
        record_level <= level_history[LEVEL_LAG];
    end

    // -----------------------------------------------------------------------
    // Record checker
    // -----------------------------------------------------------------------

    // Every event that appears gets exactly one status record per port, a
    // flush of the record FIFO included.
    integer status_count [0:131071];
    reg     event_count  [0:65535];
    integer status_records = 0;
    integer tracks_parsed = 0, no_tracks_parsed = 0;
    integer tracks_pulsed = 0, no_tracks_pulsed = 0;
    reg [15:0] record_buffer [0:11];

    initial begin : clear_status
        integer index;
        for (index = 0; index < 131072; index = index + 1) status_count[index] = 0;
        for (index = 0; index < 131072; index = index + 1) status_flushed[index] = 1'b0;
        for (index = 0; index < 65536; index = index + 1) event_count[index] = 1'b0;
    end

    // A port that lost no record in the flush keeps the model's status, an
    // event that the model gives no status, such as one that a numbering
    // jump skips, gets none after a flush either, and no group header is
    // written twice in a row on one port.
    reg [31:0] model_status [0:131071];
    reg        model_known  [0:131071];
    reg [23:0] last_header  [0:1];
    reg [1:0]  header_seen = 2'b00;

    task note_record;
        integer key;
        reg     port;
        begin
            case (record_buffer[0][11:10])
                2'd0: begin
                    event_count[record_buffer[2]] = 1'b1;
                    port = record_buffer[1][0];
                    if (header_seen[port] && last_header[port] == {record_buffer[2], record_buffer[1][8:1]})
                        fail($sformatf("port %0d group header of event %04x group %0d written twice",
                                       port, record_buffer[2], record_buffer[1][8:1]));
                    header_seen[port] = 1'b1;
                    last_header[port] = {record_buffer[2], record_buffer[1][8:1]};
                end
                2'd1: tracks_parsed = tracks_parsed + 1;
                2'd2: no_tracks_parsed = no_tracks_parsed + 1;
                2'd3: begin
                    status_records = status_records + 1;
                    key = record_buffer[1] * 2 + record_buffer[2][0];
                    if (!ports_lost[record_buffer[2][0]] && model_known[key] &&
                        {record_buffer[3], record_buffer[2]} !== model_status[key])
                        fail($sformatf("event %04x port %0d status %04x %04x, model %04x %04x",
                                       record_buffer[1], record_buffer[2][0], record_buffer[2],
                                       record_buffer[3], model_status[key][15:0], model_status[key][31:16]));
                    if (word_count >= 0 && !model_known[key])
                        fail($sformatf("event %04x port %0d status record that the model does not write",
                                       record_buffer[1], record_buffer[2][0]));
                    if (!(inject == "status" && status_records == 5)) begin
                        event_count[record_buffer[1]] = 1'b1;
                        status_count[key] = status_count[key] + 1;
                    end
                    if (status_queued.size() > 0 && status_queued[0] == key)
                        void'(status_queued.pop_front());
                    if (status_flushed[key] && !record_buffer[2][1])
                        fail($sformatf("event %04x port %0d status written again after the flush without the incomplete mark",
                                       record_buffer[1], record_buffer[2][0]));
                end
                default: ;
            endcase
        end
    endtask

    task check_status;
        integer event_number, port;
        begin
            for (event_number = 0; event_number < 65536; event_number = event_number + 1)
                if (event_count[event_number])
                    for (port = 0; port < 2; port = port + 1)
                        if (status_count[event_number * 2 + port] != 1)
                            fail($sformatf("event %04x port %0d has %0d status records", event_number,
                                           port, status_count[event_number * 2 + port]));
        end
    endtask

    reg     record_start [0:MAX_WORDS-1];
    integer checked = 0;
    integer record_words = 0;
    integer record_length = 0;
    reg [15:0] crc;
    reg [15:0] word;
    reg        sequence_seen = 1'b0;
    reg [5:0]  last_sequence = 6'd0;
    reg        free_run = 1'b0;

    initial begin : starts
        integer position;
        #1;
        for (position = 0; position < MAX_WORDS; position = position + 1)
            record_start[position] = 1'b0;
        for (position = 0; position < 131072; position = position + 1)
            model_known[position] = 1'b0;
        position = 0;
        while (position < word_count) begin
            record_start[position] = 1'b1;
            if (expected[position][11:10] == 2'd3) begin
                model_known[expected[position + 1] * 2 + expected[position + 2][0]]  = 1'b1;
                model_status[expected[position + 1] * 2 + expected[position + 2][0]] =
                    {expected[position + 3], expected[position + 2]};
            end
            position = position + expected[position][9:6] + 2;
        end
    end

    function automatic [15:0] crc16_word(input [15:0] state, input [15:0] data);
        integer bit_index;
        begin
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1)
                state = {state[14:0], 1'b0} ^ ((state[15] ^ data[bit_index]) ? 16'h1021 : 16'h0000);
            crc16_word = state;
        end
    endfunction

    // After a flush the framer writes the lost status records again, so the
    // words no longer follow the model. From there on the records are
    // checked for CRC, sequence and one status record per event and port.
    always @(posedge clock) begin
        if (fifo.size() > 0 && ($urandom % 100) < drain_percent) begin
            word = fifo.pop_front();

            if (resync) begin
                record_words = 0;
                resync       = 1'b0;
                free_run     = 1'b1;
            end

            if (dump != 0) $fdisplay(dump, "%04x", word);
            if (word_count < 0 || free_run)
                ;
            else if (checked >= word_count)
                fail($sformatf("word %0d beyond the expected %0d", checked, word_count));
            else if (word !== expected[checked])
                fail($sformatf("word %0d is %04x, expected %04x", checked, word, expected[checked]));
            checked = checked + 1;

            if (inject == "crc" && checked == 40) word = word ^ 16'h0001;
            if (record_words <= 11) record_buffer[record_words] = word;
            if (record_words == 0) begin
                if (word[15:12] != 4'hB) fail($sformatf("control word %04x without marker", word));
                record_length = word[9:6];
                crc = crc16_word(16'hFFFF, word);
                record_words = 1;
            end else if (record_words <= record_length) begin
                crc = crc16_word(crc, word);
                record_words = record_words + 1;
            end else begin
                if (word !== crc) fail($sformatf("CRC %04x, computed %04x", word, crc));
                if (sequence_seen && record_buffer[0][5:0] != last_sequence + 6'd1)
                    fail($sformatf("sequence %0d after %0d", record_buffer[0][5:0], last_sequence));
                sequence_seen = 1'b1;
                last_sequence = record_buffer[0][5:0];
                note_record;
                note_sent;
                if (record_buffer[0][11:10] == 2'd3)
                    undrained[record_buffer[2][0]] = undrained[record_buffer[2][0]] - 1;
                else
                    undrained[record_buffer[1][0]] = undrained[record_buffer[1][0]] - 1;
                record_words = 0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Sent records, as the transmitter side reports them
    // -----------------------------------------------------------------------

    // Every record drained from the FIFO model counts as sent. The report
    // is taken every eight cycles and arrives four cycles later, as through
    // a toggle handshake.
    reg        popped_any = 1'b0;
    reg [5:0]  popped_sequence = 6'd0;
    reg [1:0]  popped_seen = 2'b00;
    reg [15:0] popped_event [0:1];
    reg [40:0] report_taken;
    integer    report_cycle = 0;

    task note_sent;
        begin
            popped_any      = 1'b1;
            popped_sequence = record_buffer[0][5:0];
            if (record_buffer[0][11:10] == 2'd3) begin
                popped_seen[record_buffer[2][0]]  = 1'b1;
                popped_event[record_buffer[2][0]] = record_buffer[1];
            end
        end
    endtask

    always @(posedge clock) begin
        // planted: the report of what was sent restarts with the flush
        if (sent_clear) begin
            popped_any      = 1'b0;
            popped_sequence = 6'd0;
            popped_seen     = 2'b00;
            sent_clear      = 1'b0;
        end
        report_cycle = report_cycle + 1;
        sent_update <= 1'b0;
        if (report_cycle % 8 == 0)
            report_taken = {popped_any, popped_sequence, popped_seen, popped_event[1],
                            popped_event[0] + (inject == "sent_late" ? 16'd1 : 16'd0)};
        if (report_cycle % 8 == 4) begin
            sent_update <= (inject != "report");
            {sent_any, sent_sequence, sent_seen, sent_event_b, sent_event_a} <= report_taken;
        end
    end

    // -----------------------------------------------------------------------
    // Retire and interface checks
    // -----------------------------------------------------------------------

    integer seeds_a = 0, seeds_b = 0, groups_a = 0, groups_b = 0;

    function automatic [9:0] gray(input integer value);
        gray = value[9:0] ^ (value[9:0] >> 1);
    endfunction

    // A Gray count shows the retire pulses up to the cycle before
    integer counted [0:3];

    initial
        for (int count = 0; count < 4; count++)
            counted[count] = 0;

    always @(posedge clock) begin
        if (reset_n) begin
            tracks_pulsed    = tracks_pulsed + track_written;
            no_tracks_pulsed = no_tracks_pulsed + (no_track_written && !(inject == "pulse"));
            seeds_a  = seeds_a  + retire_seed_a;
            seeds_b  = seeds_b  + retire_seed_b;
            groups_a = groups_a + retire_group_a;
            groups_b = groups_b + retire_group_b;
            if ((inject == "gray" ? seeds_a_gray ^ 10'd4 : seeds_a_gray) !== gray(counted[0]) ||
                seeds_b_gray !== gray(counted[1]) ||
                groups_a_gray !== gray(counted[2]) || groups_b_gray !== gray(counted[3]))
                fail("retire gray count differs from the retire pulses");
            counted[0] = seeds_a;
            counted[1] = seeds_b;
            counted[2] = groups_a;
            counted[3] = groups_b;
        end
        if (result_ready && record_level > DEPTH - 17 - LEVEL_LAG)
            fail($sformatf("result taken at record FIFO level %0d", record_level));
    end

    always @(negedge clock)
        if (!reset_n && (result_ready || (inject == "reset" && $time > 20 && $time < 40)))
            fail("result_ready asserted in reset");

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------

    integer cycles = 0;
    integer quiet = 0;

    // The run ends after 200 cycles without a record, because the framer
    // may still write status records once every result is in.
    initial begin
        repeat (5) @(posedge clock);
        reset_n = 1'b1;
        while (quiet < 200 && cycles < 400000) begin
            @(posedge clock);
            cycles = cycles + 1;
            if (next_result >= result_count && !record_valid) drain_percent = 100;
            if (next_result >= result_count && fifo.size() == 0 && !record_valid)
                quiet = quiet + 1;
            else
                quiet = 0;
        end
        repeat (10) @(posedge clock);

        if (cycles >= 400000) fail("time-out");
        if (dump != 0) $fclose(dump);
        if (word_count >= 0 && !free_run && checked != word_count)
            fail($sformatf("%0d words checked of %0d", checked, word_count));
        if (seeds_a != want_seeds_a || seeds_b != want_seeds_b)
            fail($sformatf("seed retires %0d/%0d, expected %0d/%0d",
                           seeds_a, seeds_b, want_seeds_a, want_seeds_b));
        if (groups_a != want_groups_a || groups_b != want_groups_b)
            fail($sformatf("group retires %0d/%0d, expected %0d/%0d",
                           groups_a, groups_b, want_groups_a, want_groups_b));
        check_status;
        foreach (flushed_keys[k])
            if (status_count[flushed_keys[k]] != 1)
                fail($sformatf("event %04x port %0d status flushed, then written %0d times", flushed_keys[k] / 2,
                               flushed_keys[k] % 2, status_count[flushed_keys[k]]));
        if (flushes == 0 && (tracks_pulsed != tracks_parsed || no_tracks_pulsed != no_tracks_parsed))
            fail($sformatf("%0d/%0d track and no-track pulses for %0d/%0d records", tracks_pulsed,
                           no_tracks_pulsed, tracks_parsed, no_tracks_parsed));
        if (flush_wanted && flushes == 0)
            fail("no flush was placed");
        if (records_cut > flushes + (inject == "flush" ? 1 : 0) ||
            records_cut < flushes - boundary_flushes + (inject == "flush" ? 1 : 0))
            fail($sformatf("%0d records cut after %0d flushes, %0d of them at a record boundary", records_cut,
                           flushes, boundary_flushes));

        $display("%0d results, %0d words, %0d records, %0d flushes, %0d cycles",
                 result_count, checked, records_written, flushes, cycles);
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $fatal(1, "FAIL %0d errors", errors);
        end
    end

endmodule
