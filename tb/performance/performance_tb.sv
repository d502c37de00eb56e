// ============================================================================
// performance_tb.sv  Full-rate seed stream through refit_top at the pins
// ============================================================================

`timescale 1ps/1fs

module performance_tb #(
    // Lane i at [16i+15:16i]
    parameter [127:0] LANE_SKEW_A_PS   = {16'd6100, 16'd900,  16'd4700, 16'd2300,
                                          16'd7800, 16'd0,    16'd5500, 16'd3100},
    parameter [127:0] LANE_SKEW_B_PS   = {16'd300,  16'd7200, 16'd1500, 16'd5900,
                                          16'd2800, 16'd8000, 16'd0,    16'd4100},
    parameter integer JITTER_PS        = 20,
    // Busy reaction plus the longest record (17 words) is 992 ns, just
    // inside the 1 us reaction that the busy thresholds assume.
    parameter integer BUSY_REACTION_PS = 850000,
    // Board round trip of the SDRAM, the shortest of the I/O timing
    // specification, section 3.2 (K = 2.5 ns), as in the top-level testbench
    parameter integer SDRAM_OUT_DELAY_PS = 1900,
    parameter integer SDRAM_IN_DELAY_PS  = 600,
    parameter integer SINK_WORDS       = 1 << 23
);

    localparam real NS      = 1000.0;
    localparam real US      = 1.0e6;
    localparam real WORD_PS = 1.0e6 / 120.0;

    localparam [15:0] REGISTER_ID      = 16'h0000;
    localparam [15:0] REGISTER_CONTROL = 16'h0004;
    localparam [15:0] REGISTER_STATUS  = 16'h0008;
    localparam [15:0] REGISTER_BUSY    = 16'h0050;

    localparam integer STATUS_WRITABLE    = 0;
    localparam integer STATUS_ACTIVE_BANK = 1;
    localparam integer STATUS_PENDING     = 2;
    localparam integer STATUS_LOAD_ERROR  = 3;
    localparam integer STATUS_LOCKED_A    = 5;
    localparam integer STATUS_LOCKED_B    = 6;
    localparam integer STATUS_SDRAM_READY = 7;

    localparam [31:0] CONTROL_SWAP           = 32'h1;
    localparam [31:0] CONTROL_CLEAR_COUNTERS = 32'h4;

    // ------------------------------------------------------------------------
    // Board
    // ------------------------------------------------------------------------
    reg         board_clock = 1'b0;
    reg         reset_n     = 1'b0;
    wire        irq;
    wire        qspi_sck, qspi_cs_n;
    wire [3:0]  qspi_io;
    wire [7:0]  rx_a_data, rx_b_data;
    wire        rx_a_clock, rx_b_clock, rx_a_busy, rx_b_busy;
    wire [3:0]  tx_data;
    wire        tx_clock;
    wire        sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_address;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;

    always #(20.0 * NS) board_clock = ~board_clock;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : qspi_pulls
            pullup (qspi_io[g]);
        end
        for (g = 0; g < 32; g = g + 1) begin : dq_pulls
            pulldown (sdram_dq[g]);
        end
    endgenerate

    lvds_lane_source #(
        .LANE_SKEW_PS     (LANE_SKEW_A_PS),
        .JITTER_PS        (JITTER_PS),
        .BUSY_REACTION_PS (BUSY_REACTION_PS),
        .SEED             (5)
    ) source_a (
        .data  (rx_a_data),
        .clock (rx_a_clock),
        .busy  (rx_a_busy)
    );

    lvds_lane_source #(
        .LANE_SKEW_PS     (LANE_SKEW_B_PS),
        .JITTER_PS        (JITTER_PS),
        .BUSY_REACTION_PS (BUSY_REACTION_PS),
        .SEED             (9)
    ) source_b (
        .data  (rx_b_data),
        .clock (rx_b_clock),
        .busy  (rx_b_busy)
    );

    refit_top dut (
        .board_clock   (board_clock),
        .reset_n       (reset_n),
        .irq           (irq),
        .qspi_sck      (qspi_sck),
        .qspi_cs_n     (qspi_cs_n),
        .qspi_io       (qspi_io),
        .rx_a_data     (rx_a_data),
        .rx_a_clock    (rx_a_clock),
        .rx_a_busy     (rx_a_busy),
        .rx_b_data     (rx_b_data),
        .rx_b_clock    (rx_b_clock),
        .rx_b_busy     (rx_b_busy),
        .tx_data       (tx_data),
        .tx_clock      (tx_clock),
        .sdram_clock   (sdram_clock),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_ba      (sdram_ba),
        .sdram_address (sdram_address),
        .sdram_dqm     (sdram_dqm),
        .sdram_dq      (sdram_dq)
    );

    // SDRAM board
    // The pin clock lags the controller by 255 degrees, which needs the
    // board's round trip for the read capture (I/O timing specification,
    // section 3.5).
    wire [23:0] device_pins;
    wire [31:0] device_dq;

    sdram_board #(
        .OUT_DELAY_PS (SDRAM_OUT_DELAY_PS),
        .IN_DELAY_PS  (SDRAM_IN_DELAY_PS)
    ) board (
        .fpga_pins    ({sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                        sdram_we_n, sdram_ba, sdram_address, sdram_dqm}),
        .fpga_dq      (sdram_dq),
        .device_pins  (device_pins),
        .device_dq    (device_dq),
        .device_drive (sdram.drive_enable)
    );

    sdram_model sdram (
        .clock   (device_pins[23]),
        .cke     (device_pins[22]),
        .cs_n    (device_pins[21]),
        .ras_n   (device_pins[20]),
        .cas_n   (device_pins[19]),
        .we_n    (device_pins[18]),
        .ba      (device_pins[17:16]),
        .address (device_pins[15:4]),
        .dqm     (device_pins[3:0]),
        .dq      (device_dq)
    );

    qspi_master master (
        .sck  (qspi_sck),
        .cs_n (qspi_cs_n),
        .io   (qspi_io)
    );

    lvds_link_sink #(
        .MAX_WORDS (SINK_WORDS)
    ) sink (
        .clock (tx_clock),
        .data  (tx_data)
    );

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------
    string  stimulus;
    string  output_directory;
    integer timeout_us;
    integer busy_seeds;
    integer busy_groups;
    integer max_time_us;
    integer load_sectors;
    real    ppm_a, ppm_b, drift_a, drift_b;

    task automatic read_options;
        if (!$value$plusargs("stimulus=%s", stimulus))       stimulus = "build/performance/balanced/stimulus";
        if (!$value$plusargs("output=%s", output_directory)) output_directory = ".";
        if (!$value$plusargs("timeout_us=%d", timeout_us))   timeout_us = 200;
        if (!$value$plusargs("busy_seeds=%d", busy_seeds))   busy_seeds = -1;
        if (!$value$plusargs("busy_groups=%d", busy_groups)) busy_groups = -1;
        if (!$value$plusargs("max_time_us=%d", max_time_us)) max_time_us = 100000;
        if (!$value$plusargs("load_sectors=%d", load_sectors)) load_sectors = 4096;
        if (!$value$plusargs("ppm_a=%f", ppm_a))             ppm_a = 100.0;
        if (!$value$plusargs("ppm_b=%f", ppm_b))             ppm_b = -100.0;
        if (!$value$plusargs("drift_a=%f", drift_a))         drift_a = 20.0;
        if (!$value$plusargs("drift_b=%f", drift_b))         drift_b = -20.0;
    endtask

    function automatic string now_us;
        now_us = $sformatf("%0.3f us", $realtime / US);
    endfunction

    integer errors = 0;

    task automatic error(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR %0s at %0s", message, now_us());
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Records of each port in order, with the time upstream offers them
    longint     release_ps  [2][$];
    int         record_kind [2][$];
    int         record_head [2][$];
    int         record_size [2][$];
    int         record_seed [2][$];
    bit [31:0]  input_word  [2][$];
    int         seed_total  [2];

    bit [175:0] expected    [2][$];
    int         expected_seed [2][$];
    int         expected_event [2][$];
    int         expected_seed_records [2];

    int         bank_wanted;
    int         set_total = 0;

    // Table load: records of the new bank, the table and the swap window
    int         new_bank = -1;
    real        load_delay_us = 0.0;
    int         window_first = -1;
    int         window_last  = -1;
    bit [175:0] expected_new [2][$];
    bit [31:0]  table_word [$];

    // Per seed of each port
    longint     seed_release [2][$];
    real        seed_in      [2][$];
    real        seed_out     [2][$];

    task automatic skip_banner(input int handle);
        string line;
        void'($fgets(line, handle));
    endtask

    task automatic read_port(input int port, input string name);
        int      handle, kind, size, k;
        longint  release_time;
        bit [31:0] word;
        handle = $fopen({stimulus, "/port_", name, ".records"}, "r");
        if (handle == 0)
            $fatal(1, "cannot open %0s/port_%0s.records", stimulus, name);
        skip_banner(handle);
        seed_total[port] = 0;
        while ($fscanf(handle, "%d %d %d", release_time, kind, size) == 3) begin
            release_ps[port].push_back(release_time);
            record_kind[port].push_back(kind);
            record_head[port].push_back(input_word[port].size());
            record_size[port].push_back(size);
            for (k = 0; k < size; k = k + 1) begin
                if ($fscanf(handle, "%h", word) != 1)
                    $fatal(1, "port %0s: record %0d is cut short", name, record_kind[port].size() - 1);
                input_word[port].push_back(word);
            end
            if (kind == 1) begin
                record_seed[port].push_back(seed_total[port]);
                seed_release[port].push_back(release_time);
                seed_in[port].push_back(-1.0);
                seed_out[port].push_back(-1.0);
                seed_total[port] = seed_total[port] + 1;
            end else begin
                record_seed[port].push_back(-1);
            end
        end
        $fclose(handle);
    endtask

    // The records of the new bank (file expected_new_X) line up with those
    // of the old bank, so only their content is kept.
    task automatic read_expected(input int port, input string name, input bit new_bank_file);
        int    handle, k, count, event_number;
        string file;
        bit [15:0]  word;
        bit [175:0] record;
        file   = {"expected_", new_bank_file ? "new_" : "", name, ".records"};
        handle = $fopen({stimulus, "/", file}, "r");
        if (handle == 0)
            $fatal(1, "cannot open %0s/%0s", stimulus, file);
        skip_banner(handle);
        if (!new_bank_file)
            expected_seed_records[port] = 0;
        event_number = -1;
        forever begin
            record = '0;
            count  = 0;
            for (k = 0; k < 11; k = k + 1)
                if ($fscanf(handle, "%h", word) == 1) begin
                    record[16*k +: 16] = word;
                    count = count + 1;
                end
            if (count == 0)
                break;
            if (count != 11)
                $fatal(1, "%0s: a line has %0d words", file, count);
            if (new_bank_file) begin
                expected_new[port].push_back(record);
                continue;
            end
            expected[port].push_back(record);
            if (record[11:10] == 2'd0)
                event_number = int'(record[47:32]);
            else if (record[11:10] == 2'd3)
                event_number = int'(record[31:16]);
            expected_event[port].push_back(event_number);
            if (record[11:10] == 2'd1 || record[11:10] == 2'd2) begin
                expected_seed[port].push_back(expected_seed_records[port]);
                expected_seed_records[port] = expected_seed_records[port] + 1;
            end else begin
                expected_seed[port].push_back(-1);
            end
        end
        $fclose(handle);
        if (new_bank_file && expected_new[port].size() != expected[port].size())
            $fatal(1, "port %0s: %0d records of the new bank, %0d of the old", name,
                   expected_new[port].size(), expected[port].size());
        if (!new_bank_file && expected_seed_records[port] != seed_total[port])
            $fatal(1, "port %0s: %0d seeds sent, %0d seed records expected", name, seed_total[port],
                   expected_seed_records[port]);
    endtask

    // Sets of every sector as make table writes them, 128 words a sector
    // of which the first 90 are the set
    task automatic read_table;
        int handle, k;
        bit [31:0] word;
        handle = $fopen({stimulus, "/table.hex"}, "r");
        if (handle == 0)
            $fatal(1, "cannot open %0s/table.hex", stimulus);
        k = 0;
        while ($fscanf(handle, "%h", word) == 1) begin
            if (k % 128 < 90)
                table_word.push_back(word);
            k = k + 1;
        end
        $fclose(handle);
        if (k != 4096 * 128)
            $fatal(1, "table.hex holds %0d words, expected %0d", k, 4096 * 128);
    endtask

    // The constant sets are written straight into both banks of the SDRAM
    // model, so no quad-SPI table load takes simulation time.
    task automatic preload_constants;
        int handle, k;
        bit [11:0] sector;
        bit [31:0] word;
        handle = $fopen({stimulus, "/constants.sdram"}, "r");
        if (handle == 0)
            $fatal(1, "cannot open %0s/constants.sdram", stimulus);
        skip_banner(handle);
        while ($fscanf(handle, "%h", sector) == 1) begin
            for (k = 0; k < 90; k = k + 1) begin
                if ($fscanf(handle, "%h", word) != 1)
                    $fatal(1, "constants.sdram: set of sector %0d is cut short", sector);
                sdram.poke({2'b00, 1'b0, sector, 7'd0} + 22'(k), word);
                sdram.poke({2'b00, 1'b1, sector, 7'd0} + 22'(k), word);
            end
            set_total = set_total + 1;
        end
        $fclose(handle);
    endtask

    task automatic read_summary;
        int    handle;
        string key, value;
        bank_wanted = -1;
        handle = $fopen({stimulus, "/summary.txt"}, "r");
        if (handle == 0)
            $fatal(1, "cannot open %0s/summary.txt", stimulus);
        skip_banner(handle);
        while ($fscanf(handle, "%s %s", key, value) == 2)
            if (key == "bank")
                bank_wanted = value.atoi();
            else if (key == "new_bank")
                new_bank = value.atoi();
            else if (key == "load_delay_us")
                load_delay_us = value.atoreal();
            else if (key == "window_first_event")
                window_first = value.atoi();
            else if (key == "window_last_event")
                window_last = value.atoi();
        $fclose(handle);
        if (bank_wanted < 0)
            $fatal(1, "summary.txt gives no bank");
    endtask

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    task automatic register_write(input [15:0] address, input [31:0] value);
        master.write_register(address, value);
    endtask

    task automatic register_read(input [15:0] address, output [31:0] value, output bit ok);
        int       attempt;
        bit [7:0] status;
        ok = 1'b0;
        for (attempt = 0; attempt < 50 && !ok; attempt = attempt + 1) begin
            master.read_register(address, status, value);
            ok = status == 8'hA5;
            if (!ok)
                #(1.0 * US);
        end
    endtask

    task automatic wait_status(input [31:0] mask, input [31:0] value, input real limit_us,
                               input string what);
        realtime   deadline;
        bit [31:0] status;
        bit        ok;
        deadline = $realtime + limit_us * US;
        forever begin
            register_read(REGISTER_STATUS, status, ok);
            if (ok && (status & mask) == value)
                break;
            if ($realtime > deadline)
                $fatal(1, "%0s: status %h after %0.0f us", what, status, limit_us);
            #(2.0 * US);
        end
        $display("%0s: %0s, status %h", now_us(), what, status);
    endtask

    // ------------------------------------------------------------------------
    // Upstream
    // ------------------------------------------------------------------------
    // The source model holds at most QUEUE_LIMIT words, so an upstream
    // that busy has stopped keeps its backlog here.
    localparam integer QUEUE_LIMIT = 4096;

    realtime stream_start = -1.0;
    int      records_pushed [2];
    bit      feeder_done    [2];

    task automatic feed(input int port);
        int      r, k;
        realtime due;
        records_pushed[port] = 0;
        feeder_done[port]    = 1'b0;
        for (r = 0; r < record_kind[port].size(); r = r + 1) begin
            due = stream_start + release_ps[port][r];
            if (due > $realtime)
                #(due - $realtime);
            while ((port == 0 ? source_a.pending(0) : source_b.pending(0)) > QUEUE_LIMIT)
                #(100.0 * NS);
            for (k = 0; k < record_size[port][r]; k = k + 1)
                if (port == 0) source_a.push(input_word[port][record_head[port][r] + k]);
                else           source_b.push(input_word[port][record_head[port][r] + k]);
            records_pushed[port] = records_pushed[port] + 1;
        end
        feeder_done[port] = 1'b1;
    endtask

    // A record's last word leaves the source one word time after the source
    // takes it from its queue, which is when records_sent counts it.
    int      records_seen [2] = '{0, 0};
    int      seeds_in     [2] = '{0, 0};
    realtime last_in = -1.0;
    realtime last_progress = 0.0;

    int      newest_sent_event = -1;

    task automatic record_sent(input int port);
        int r;
        r = records_seen[port];
        records_seen[port] = r + 1;
        if (r < record_kind[port].size() && record_kind[port][r] == 0
            && int'(input_word[port][record_head[port][r] + 1][31:16]) > newest_sent_event)
            newest_sent_event = int'(input_word[port][record_head[port][r] + 1][31:16]);
        if (r < record_seed[port].size() && record_seed[port][r] >= 0) begin
            seed_in[port][record_seed[port][r]] = $realtime + WORD_PS;
            seeds_in[port] = seeds_in[port] + 1;
            last_in = $realtime + WORD_PS;
        end
        last_progress = $realtime;
    endtask

    always @(source_a.records_sent) if (stream_start >= 0.0) record_sent(0);
    always @(source_b.records_sent) if (stream_start >= 0.0) record_sent(1);

    // ------------------------------------------------------------------------
    // Output link
    // ------------------------------------------------------------------------
    int       received       [2] = '{0, 0};
    int       seeds_out      [2] = '{0, 0};
    int       mismatches     [2] = '{0, 0};
    int       extra_records  [2] = '{0, 0};
    int       incomplete     [2] = '{0, 0};
    int       link_errors    = 0;
    realtime  last_out       = -1.0;

    function automatic [15:0] crc16(input [15:0] state, input [15:0] value);
        int k;
        crc16 = state;
        for (k = 15; k >= 0; k = k - 1)
            crc16 = {crc16[14:0], 1'b0} ^ ((crc16[15] ^ value[k]) ? 16'h1021 : 16'h0);
    endfunction

    function automatic string record_text(input [175:0] record);
        int k;
        record_text = "";
        for (k = 0; k <= record[9:6] && k < 11; k = k + 1)
            record_text = {record_text, $sformatf("%h ", record[16*k +: 16])};
    endfunction

    // Each port's records are compared in order with the sequence number
    // left out. A record that matches one of the next few expected records
    // counts the ones before it as lost and carries on from there, so one
    // lost record does not make every later one differ.
    localparam integer LOOK_AHEAD = 8;

    int position [2] = '{0, 0};
    int lost     [2] = '{0, 0};

    // Bank of every event as its group headers carry it (-1 until the
    // first), and the newest event status of each port
    int event_bank [65536];
    int bank_conflicts = 0;
    int newest_status [2] = '{-1, -1};

    initial
        for (int e = 0; e < 65536; e = e + 1)
            event_bank[e] = -1;

    // Expected record at an index. During a table load the model of the
    // bank that the event used is taken.
    function automatic [175:0] reference(input int port, input int index);
        int number;
        number = expected_event[port][index];
        if (new_bank >= 0 && number >= 0 && event_bank[number] == new_bank)
            return expected_new[port][index];
        return expected[port][index];
    endfunction

    task automatic take_record(input [175:0] record);
        int         port, index, ahead, seed, number;
        bit [175:0] got;
        port = record[11:10] == 2'd3 ? int'(record[32]) : int'(record[16]);
        received[port] = received[port] + 1;
        last_progress  = $realtime;
        got      = record;
        got[5:0] = 6'd0;
        index    = position[port];
        if (record[11:10] == 2'd0 && new_bank >= 0) begin
            number = int'(record[47:32]);
            if (event_bank[number] >= 0 && event_bank[number] != int'(record[60])) begin
                bank_conflicts = bank_conflicts + 1;
                error($sformatf("event %0d has group headers of both banks", number));
            end
            event_bank[number] = int'(record[60]);
        end
        if (record[11:10] == 2'd3)
            newest_status[port] = int'(record[31:16]);
        if (index >= expected[port].size()) begin
            extra_records[port] = extra_records[port] + 1;
            error($sformatf("port %0s: record %0s beyond the %0d expected", port ? "B" : "A",
                            record_text(record), expected[port].size()));
            return;
        end
        if (got != reference(port, index)) begin
            for (ahead = 1; ahead <= LOOK_AHEAD && index + ahead < expected[port].size(); ahead = ahead + 1)
                if (got == reference(port, index + ahead))
                    break;
            if (ahead <= LOOK_AHEAD && index + ahead < expected[port].size()) begin
                lost[port] = lost[port] + ahead;
                error($sformatf("port %0s: %0d records lost before record %0d", port ? "B" : "A", ahead,
                                index + ahead));
                index = index + ahead;
            end else begin
                mismatches[port] = mismatches[port] + 1;
                error($sformatf("port %0s record %0d: %0s, expected %0s", port ? "B" : "A", index,
                                record_text(record), record_text(reference(port, index))));
            end
        end
        position[port] = index + 1;
        if (record[11:10] == 2'd3 && record[33])
            incomplete[port] = incomplete[port] + 1;
        seed = expected_seed[port][index];
        if (seed >= 0 && (record[11:10] == 2'd1 || record[11:10] == 2'd2)) begin
            seed_out[port][seed] = $realtime;
            seeds_out[port] = seeds_out[port] + 1;
            last_out = $realtime;
        end
    endtask

    initial begin : decoder
        int         consumed, left, words;
        bit [15:0]  word, crc;
        bit [175:0] record;
        consumed = 0;
        left     = -1;
        words    = 0;
        crc      = 16'hFFFF;
        record   = '0;
        forever begin
            wait (sink.word_count > consumed);
            if (consumed >= SINK_WORDS)
                $fatal(1, "output link sink is full at %0d words", SINK_WORDS);
            word     = sink.words[consumed];
            consumed = consumed + 1;
            if (left < 0) begin
                record       = '0;
                record[15:0] = word;
                words        = 1;
                left         = int'(word[9:6]);
                crc          = crc16(16'hFFFF, word);
            end else if (left > 0) begin
                if (words < 11)
                    record[16*words +: 16] = word;
                words = words + 1;
                left  = left - 1;
                crc   = crc16(crc, word);
            end else begin
                left = -1;
                if (word != crc) begin
                    link_errors = link_errors + 1;
                    error($sformatf("output record %0s: CRC %h, expected %h", record_text(record), word, crc));
                end else begin
                    take_record(record);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------
    // Counted from the start of the stream to the last seed's input word
    bit      measuring = 1'b0;
    realtime busy_since  [2] = '{-1.0, -1.0};
    real     busy_time   [2] = '{0.0, 0.0};
    int      busy_rises  [2] = '{0, 0};
    longint  sdram_cycles = 0;
    longint  sdram_open_cycles = 0;
    longint  fit_cycles = 0;
    longint  broadcast_cycles = 0;
    longint  cache_hits = 0;
    longint  cache_misses = 0;

    // Fitter rotation stalls over the measurement
    longint  stall_cycles_start = 0;
    longint  stall_slots_start  = 0;
    longint  stall_cycles = 0;
    longint  stall_slots  = 0;

    task automatic stalls_open;
        stall_cycles_start = longint'(dut.fitters.rotation_stall_cycles);
        stall_slots_start  = longint'(dut.fitters.rotation_stall_slots);
    endtask

    task automatic stalls_close;
        stall_cycles = longint'(dut.fitters.rotation_stall_cycles) - stall_cycles_start;
        stall_slots  = longint'(dut.fitters.rotation_stall_slots) - stall_slots_start;
    endtask

    task automatic busy_edge(input int port, input bit level);
        if (level && measuring) begin
            busy_since[port] = $realtime;
            busy_rises[port] = busy_rises[port] + 1;
        end else if (busy_since[port] >= 0.0) begin
            busy_time[port]  = busy_time[port] + ($realtime - busy_since[port]);
            busy_since[port] = -1.0;
        end
    endtask

    always @(rx_a_busy) busy_edge(0, rx_a_busy);
    always @(rx_b_busy) busy_edge(1, rx_b_busy);

    always @(posedge sdram_clock)
        if (measuring) begin
            sdram_cycles = sdram_cycles + 1;
            if (sdram.bank_active[0] || sdram.bank_active[1] || sdram.bank_active[2] || sdram.bank_active[3])
                sdram_open_cycles = sdram_open_cycles + 1;
        end

    // Set reads: an activate that a read follows, for the read interval.
    // Loader bursts open rows too and are counted by their writes.
    int      activate_log = 0;
    realtime row_opened   = -1.0;
    longint  sdram_writes = 0;

    always @(posedge sdram_clock)
        if (measuring && !sdram_cs_n) begin
            if (!sdram_ras_n && sdram_cas_n && sdram_we_n)
                row_opened = $realtime;
            if (sdram_ras_n && !sdram_cas_n && sdram_we_n && row_opened >= 0.0) begin
                if (activate_log != 0)
                    $fdisplay(activate_log, "%0.0f", row_opened);
                row_opened = -1.0;
            end
            if (sdram_ras_n && !sdram_cas_n && !sdram_we_n) begin
                sdram_writes = sdram_writes + 1;
                row_opened   = -1.0;
            end
        end

    always @(posedge dut.fit_clock)
        if (measuring) begin
            fit_cycles       = fit_cycles + 1;
            broadcast_cycles = broadcast_cycles + longint'(dut.const_valid);
            cache_hits       = cache_hits + longint'(dut.cache_hit);
            cache_misses     = cache_misses + longint'(dut.cache_miss);
        end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    realtime measure_start = 0.0;
    realtime measure_end   = 0.0;

    task automatic write_report(input string reason);
        int  handle, port, k;
        handle = $fopen({output_directory, "/seeds.txt"}, "w");
        if (handle == 0)
            $fatal(1, "cannot write %0s/seeds.txt", output_directory);
        $fdisplay(handle, "# port seed release_ps in_ps out_ps (-1: none)");
        for (port = 0; port < 2; port = port + 1)
            for (k = 0; k < seed_total[port]; k = k + 1)
                $fdisplay(handle, "%0d %0d %0d %0.0f %0.0f", port, k, seed_release[port][k] + longint'(stream_start),
                          seed_in[port][k], seed_out[port][k]);
        $fclose(handle);

        handle = $fopen({output_directory, "/run.txt"}, "w");
        if (handle == 0)
            $fatal(1, "cannot write %0s/run.txt", output_directory);
        $fdisplay(handle, "end_reason %0s", reason);
        $fdisplay(handle, "end_time_ps %0.0f", $realtime);
        $fdisplay(handle, "stream_start_ps %0.0f", stream_start);
        $fdisplay(handle, "measure_start_ps %0.0f", measure_start);
        $fdisplay(handle, "measure_end_ps %0.0f", measure_end);
        for (port = 0; port < 2; port = port + 1) begin
            $fdisplay(handle, "seeds_sent_%0d %0d", port, seed_total[port]);
            $fdisplay(handle, "seeds_in_%0d %0d", port, seeds_in[port]);
            $fdisplay(handle, "seed_records_%0d %0d", port, seeds_out[port]);
            $fdisplay(handle, "records_expected_%0d %0d", port, expected[port].size());
            $fdisplay(handle, "records_received_%0d %0d", port, received[port]);
            $fdisplay(handle, "mismatches_%0d %0d", port, mismatches[port]);
            $fdisplay(handle, "lost_records_%0d %0d", port, lost[port]);
            $fdisplay(handle, "extra_records_%0d %0d", port, extra_records[port]);
            $fdisplay(handle, "incomplete_events_%0d %0d", port, incomplete[port]);
            $fdisplay(handle, "busy_ps_%0d %0.0f", port, busy_time[port]);
            $fdisplay(handle, "busy_rises_%0d %0d", port, busy_rises[port]);
        end
        $fdisplay(handle, "link_errors %0d", link_errors);
        $fdisplay(handle, "sdram_errors %0d", sdram.errors);
        $fdisplay(handle, "sdram_cycles %0d", sdram_cycles);
        $fdisplay(handle, "sdram_open_cycles %0d", sdram_open_cycles);
        $fdisplay(handle, "fit_cycles %0d", fit_cycles);
        $fdisplay(handle, "broadcast_cycles %0d", broadcast_cycles);
        $fdisplay(handle, "rotation_stall_cycles %0d", stall_cycles);
        $fdisplay(handle, "rotation_stall_slots %0d", stall_slots);
        $fdisplay(handle, "cache_hits %0d", cache_hits);
        $fdisplay(handle, "cache_misses %0d", cache_misses);
        $fdisplay(handle, "constant_sets %0d", set_total);
        $fdisplay(handle, "sdram_write_commands %0d", sdram_writes);
        if (new_bank >= 0)
            write_load_report(handle);
        $fclose(handle);
    endtask

    // ------------------------------------------------------------------------
    // Table load
    // ------------------------------------------------------------------------
    realtime load_start      = -1.0;
    realtime load_end        = -1.0;
    realtime swap_request    = -1.0;
    realtime swap_done       = -1.0;
    int      swap_low_bound  = -1;
    int      swap_high_bound = -1;
    int      load_status     = -1;
    int      table_wrong     = -1;
    int      event_status_of_swap = -1;

    // Writes every sector of the table into the standby bank, one transfer
    // a sector, at the full SCK rate of qspi_master
    real     busy_at_load [2];

    function automatic real busy_so_far(input int port);
        return busy_time[port] + (busy_since[port] >= 0.0 ? $realtime - busy_since[port] : 0.0);
    endfunction

    task automatic load_table;
        int s, k;
        load_start = $realtime;
        busy_at_load[0] = busy_so_far(0);
        busy_at_load[1] = busy_so_far(1);
        $display("%0s: table load of %0d sectors into bank %0d", now_us(), load_sectors, new_bank);
        for (s = 0; s < table_word.size() / 90 && s < load_sectors; s = s + 1) begin
            for (k = 0; k < 90; k = k + 1)
                master.buffer[k] = table_word[90 * s + k];
            master.write_table(24'(s) * 24'd128, 0, 90);
        end
        load_end = $realtime;
        busy_at_load[0] = busy_so_far(0) - busy_at_load[0];
        busy_at_load[1] = busy_so_far(1) - busy_at_load[1];
        $display("%0s: table load done", now_us());
    endtask

    // The swap event must follow every event already closed on both ports
    // when SWAP is written, and come no later than one past the newest
    // event that upstream had started when the swap is seen done.
    task automatic swap_in_stream;
        bit [31:0] value;
        bit        ok;
        realtime   deadline;
        swap_low_bound = (newest_status[0] < newest_status[1] ? newest_status[0] : newest_status[1]) + 1;
        swap_request   = $realtime;
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        deadline = $realtime + 2000.0 * US;
        forever begin
            register_read(REGISTER_STATUS, value, ok);
            if (ok && value[STATUS_ACTIVE_BANK] == new_bank[0] && !value[STATUS_PENDING]
                && value[STATUS_WRITABLE])
                break;
            if ($realtime > deadline) begin
                error($sformatf("swap to bank %0d not seen, status %h", new_bank, value));
                break;
            end
            #(1.0 * US);
        end
        swap_done       = $realtime;
        swap_high_bound = newest_sent_event + 1;
        load_status     = int'(value);
        $display("%0s: swap to bank %0d %0s, status %h, swap event between %0d and %0d", now_us(), new_bank,
                 swap_high_bound >= 0 && value[STATUS_ACTIVE_BANK] == new_bank[0] ? "done" : "not done",
                 value, swap_low_bound, swap_high_bound);
    endtask

    // Words of the loaded bank in the SDRAM against the table
    task automatic check_table;
        int s, k;
        bit [31:0] value;
        table_wrong = 0;
        for (s = 0; s < table_word.size() / 90; s = s + 1)
            for (k = 0; k < 90; k = k + 1) begin
                value = sdram.peek({2'b00, new_bank[0], 12'(s), 7'd0} + 22'(k));
                if (value != table_word[90 * s + k]) begin
                    if (table_wrong < 5)
                        $display("ERROR table bank %0d sector %0d word %0d: %h, expected %h", new_bank, s, k,
                                 value, table_word[90 * s + k]);
                    table_wrong = table_wrong + 1;
                end
            end
    endtask

    task automatic write_load_report(input int handle);
        int e, switch_event, order_errors, old_events, new_events;
        switch_event = -1;
        order_errors = 0;
        old_events   = 0;
        new_events   = 0;
        for (e = 0; e < 65536; e = e + 1) begin
            if (event_bank[e] < 0)
                continue;
            if (event_bank[e] == new_bank) begin
                new_events = new_events + 1;
                if (switch_event < 0)
                    switch_event = e;
            end else begin
                old_events = old_events + 1;
                if (switch_event >= 0)
                    order_errors = order_errors + 1;
            end
        end
        check_table;
        $fdisplay(handle, "load_start_ps %0.0f", load_start);
        $fdisplay(handle, "load_end_ps %0.0f", load_end);
        $fdisplay(handle, "swap_request_ps %0.0f", swap_request);
        $fdisplay(handle, "swap_done_ps %0.0f", swap_done);
        $fdisplay(handle, "new_bank %0d", new_bank);
        $fdisplay(handle, "load_status %0d", load_status);
        $fdisplay(handle, "load_busy_ps_0 %0.0f", busy_at_load[0]);
        $fdisplay(handle, "load_busy_ps_1 %0.0f", busy_at_load[1]);
        $fdisplay(handle, "table_words %0d", 90 * (load_sectors < 4096 ? load_sectors : 4096));
        $fdisplay(handle, "table_words_wrong %0d", table_wrong);
        $fdisplay(handle, "swap_event %0d", switch_event);
        $fdisplay(handle, "swap_low_bound %0d", swap_low_bound);
        $fdisplay(handle, "swap_high_bound %0d", swap_high_bound);
        $fdisplay(handle, "window_first_event %0d", window_first);
        $fdisplay(handle, "window_last_event %0d", window_last);
        $fdisplay(handle, "events_old_bank %0d", old_events);
        $fdisplay(handle, "events_new_bank %0d", new_events);
        $fdisplay(handle, "bank_order_errors %0d", order_errors);
        $fdisplay(handle, "bank_conflicts %0d", bank_conflicts);
    endtask

    bit finishing = 1'b0;

    task automatic finish_run(input string reason);
        if (finishing)
            return;
        finishing = 1'b1;
        if (measuring) begin
            measuring   = 1'b0;
            measure_end = $realtime;
            busy_edge(0, 1'b0);
            busy_edge(1, 1'b0);
            stalls_close;
        end
        write_report(reason);
        if (activate_log != 0)
            $fclose(activate_log);
        $display("%0s: end of run (%0s), %0d + %0d seeds in, %0d + %0d seed records out, %0d errors",
                 now_us(), reason, seeds_in[0], seeds_in[1], seeds_out[0], seeds_out[1], errors);
        $finish;
    endtask

    // Ends the run when nothing moves on either link for timeout_us
    initial begin : watchdog
        forever begin
            #(10.0 * US);
            if (stream_start >= 0.0 && $realtime - last_progress > timeout_us * US)
                finish_run("timeout");
            if ($realtime > max_time_us * US)
                finish_run("time_limit");
        end
    end

    // Progress line every 500 us of simulated time
    initial begin : progress
        forever begin
            #(500.0 * US);
            if (stream_start >= 0.0)
                $display("%0s: %0d + %0d seeds in, %0d + %0d seed records out, busy %b%b", now_us(),
                         seeds_in[0], seeds_in[1], seeds_out[0], seeds_out[1], rx_a_busy, rx_b_busy);
            $fflush;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin : sequence_main
        bit [31:0] value;
        bit        ok;
        int        swaps;

        read_options;
        read_summary;
        read_port(0, "a");
        read_port(1, "b");
        read_expected(0, "a", 1'b0);
        read_expected(1, "b", 1'b0);
        if (new_bank >= 0) begin
            read_expected(0, "a", 1'b1);
            read_expected(1, "b", 1'b1);
            read_table;
        end
        $display("stimulus %0s: %0d + %0d seeds, %0d + %0d expected records, bank %0d",
                 stimulus, seed_total[0], seed_total[1], expected[0].size(), expected[1].size(), bank_wanted);

        // The sources stay stopped until the table is in place, because
        // their serial lanes cost most of the simulation time.
        source_a.set_ppm(ppm_a, drift_a, 150.0);
        source_b.set_ppm(ppm_b, drift_b, 150.0);
        source_a.set_running(1'b0);
        source_b.set_running(1'b0);

        #(1.0 * NS);
        preload_constants;
        $display("%0s: %0d constant sets preloaded into both SDRAM banks", now_us(), set_total);
        #(1.0 * US);
        reset_n = 1'b1;

        register_read(REGISTER_ID, value, ok);
        if (!ok || value != 32'h58520100)
            $fatal(1, "register port: identification %h (%0s)", value, ok ? "valid" : "not ready");

        // Busy thresholds other than the defaults set both the totals and
        // the per-port thresholds (BUSY_SEEDS ... BUSY_PORT_GROUPS).
        if (busy_seeds >= 0 || busy_groups >= 0) begin
            if (busy_seeds < 0)  busy_seeds  = 96;
            if (busy_groups < 0) busy_groups = 4;
            register_write(REGISTER_BUSY,       busy_seeds);
            register_write(REGISTER_BUSY + 4,   busy_groups);
            register_write(REGISTER_BUSY + 8,   busy_seeds);
            register_write(REGISTER_BUSY + 12,  busy_groups);
            register_read(REGISTER_BUSY + 12, value, ok);
            if (!ok || value != busy_groups)
                $fatal(1, "BUSY_PORT_GROUPS reads %h", value);
            $display("%0s: busy thresholds %0d seeds, %0d groups", now_us(), busy_seeds, busy_groups);
        end
        wait_status(32'h1 << STATUS_SDRAM_READY, 32'h1 << STATUS_SDRAM_READY, 400.0, "SDRAM ready");

        // No table word is written, so a swap only selects a bank. The
        // scheduler keeps both ports busy until the first swap.
        for (swaps = 0; swaps < 2; swaps = swaps + 1) begin
            register_write(REGISTER_CONTROL, CONTROL_SWAP);
            wait_status(32'h1 << STATUS_PENDING, 32'h0, 200.0, "swap done");
            register_read(REGISTER_STATUS, value, ok);
            if (value[STATUS_LOAD_ERROR])
                $fatal(1, "swap: load error, status %h", value);
            if (ok && value[STATUS_ACTIVE_BANK] == bank_wanted[0])
                break;
        end
        if (value[STATUS_ACTIVE_BANK] != bank_wanted[0])
            $fatal(1, "bank %0d did not become active, status %h", bank_wanted, value);

        source_a.set_running(1'b1);
        source_b.set_running(1'b1);
        wait_status(32'h3 << STATUS_LOCKED_A, 32'h3 << STATUS_LOCKED_A, 300.0, "both ports locked");
        register_write(REGISTER_CONTROL, CONTROL_CLEAR_COUNTERS);

        // Stream
        #(1.0 * US);
        activate_log = $fopen({output_directory, "/activates.txt"}, "w");
        if (activate_log == 0)
            $fatal(1, "cannot write %0s/activates.txt", output_directory);
        stream_start  = $realtime;
        measure_start = $realtime;
        measuring     = 1'b1;
        stalls_open;
        last_progress = $realtime;
        busy_edge(0, rx_a_busy);
        busy_edge(1, rx_b_busy);
        fork
            feed(0);
            feed(1);
        join_none

        // Table load under traffic, then the swap
        if (new_bank >= 0) begin
            #(stream_start + load_delay_us * US - $realtime);
            load_table;
            swap_in_stream;
        end

        wait (seeds_in[0] == seed_total[0] && seeds_in[1] == seed_total[1]);
        measuring   = 1'b0;
        measure_end = $realtime;
        busy_edge(0, 1'b0);
        busy_edge(1, 1'b0);
        stalls_close;
        $display("%0s: last seed sent", now_us());

        wait (position[0] >= expected[0].size() && position[1] >= expected[1].size());
        #(5.0 * US);
        finish_run("all_records");
    end

endmodule
