// ===========================================================================
// sector_scheduler_tb.sv  Scheduler merge, bank swap and busy checks
// ===========================================================================

`timescale 1ns / 1ps

module sector_scheduler_tb;

    localparam MAX_SLOTS   = 4096;
    localparam COUNT_WIDTH = 10;

    // -----------------------------------------------------------------------
    // Options
    // -----------------------------------------------------------------------

    string  test;
    string  inject;
    integer random_seed;
    integer lost_until;

    // lost_until sets the cycle at which the table_lost case clears the loss
    initial begin
        if (!$value$plusargs("test=%s", test)) test = "overlap";
        if (!$value$plusargs("inject=%s", inject)) inject = "";
        if (!$value$plusargs("seed=%d", random_seed)) random_seed = 1;
        if (!$value$plusargs("lost_until=%d", lost_until)) lost_until = 1100;
        void'($urandom(random_seed));
    end

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------

    reg acc_clock   = 1'b0;
    reg fit_clock   = 1'b0;
    reg acc_reset_n = 1'b1;
    reg fit_reset_n = 1'b1;

    initial begin
        #1;
        acc_reset_n = 1'b0;
        fit_reset_n = 1'b0;
    end

    always #6.667 acc_clock = ~acc_clock;
    always #5.000 fit_clock = ~fit_clock;

    integer acc_cycle = 0;
    integer fit_cycle = 0;
    always @(posedge acc_clock) acc_cycle = acc_cycle + 1;
    always @(posedge fit_clock) fit_cycle = fit_cycle + 1;

    integer errors = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 12) $display("FAIL %0t %s", $time, message);
        end
    endtask

    function automatic later(input [15:0] a, input [15:0] b);
        reg [15:0] difference;
        begin
            difference = a - b;
            later = (difference != 16'd0) && !difference[15];
        end
    endfunction

    function automatic [COUNT_WIDTH-1:0] to_gray(input [COUNT_WIDTH-1:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    // -----------------------------------------------------------------------
    // Devices under test
    // -----------------------------------------------------------------------

    reg         port_a_valid = 1'b0, port_b_valid = 1'b0;
    wire        port_a_ready, port_b_ready;
    reg  [71:0] port_a_data = 72'd0, port_b_data = 72'd0;
    reg         port_a_last = 1'b0, port_b_last = 1'b0;
    reg  [10:0] port_a_level = 11'd0, port_b_level = 11'd0;
    reg         port_a_locked = 1'b1, port_b_locked = 1'b1;

    wire        seed_valid;
    reg         seed_ready = 1'b1;
    wire [71:0] seed_data;
    wire        seed_last;

    wire        request_valid;
    reg         request_ready = 1'b1;
    wire [11:0] request_sector;
    wire        request_bank;
    wire        request_port;
    wire [7:0]  request_group;

    reg         swap_marker_valid = 1'b0;
    wire        swap_marker_ready;
    reg         swap_marker_bank = 1'b0;
    reg         held_table = 1'b1;
    wire        held_table_in;
    wire        held_bank_in;
    wire        held_pending_in;
    wire [15:0] held_event_in;
    wire        held_draining_in;
    wire        held_refusal_in;
    wire        refusal_toggle;
    wire        table_valid;
    wire        swap_pending;
    wire [15:0] swap_event;
    wire        swap_draining;
    reg  [1:0]  closed_seen_acc = 2'b00;
    reg  [15:0] closed_event_a_acc = 16'd0, closed_event_b_acc = 16'd0;
    wire        active_bank;
    wire        event_seen_out;
    wire [15:0] newest_out;
    wire [15:0] origin_out;
    wire [1:0]  started_out;
    wire        state_valid;
    wire        held_seen_in;
    wire [15:0] held_newest_in;
    wire [15:0] held_origin_in;
    wire [1:0]  held_started_in;
    wire        held_valid_in;
    reg         table_lost = 1'b0;
    wire        retrain_a, retrain_b;

    reg                    retire_running = 1'b1;
    reg  [COUNT_WIDTH-1:0] seeds_a_sync, seeds_b_sync, groups_a_sync, groups_b_sync;
    reg  [COUNT_WIDTH-1:0] delivered_a_sync, delivered_b_sync;
    reg  [COUNT_WIDTH-1:0] busy_seeds_limit       = 10'd96;
    reg  [COUNT_WIDTH-1:0] busy_groups_limit      = 10'd4;
    reg  [COUNT_WIDTH-1:0] busy_port_seeds_limit  = 10'd96;
    reg  [COUNT_WIDTH-1:0] busy_port_groups_limit = 10'd4;
    wire                   busy_a, busy_b;
    wire [COUNT_WIDTH-1:0] backlog_seeds, backlog_groups;
    wire                   port_a_down, port_b_down;
    wire [31:0]            merged_seeds_a, merged_seeds_b, merged_groups, swaps_applied;

    sector_scheduler #(
        .LEVEL_WIDTH (11),
        .COUNT_WIDTH (COUNT_WIDTH)
    ) scheduler (
        .clock                 (acc_clock),
        .reset_n               (acc_reset_n),
        .port_a_valid          (port_a_valid),
        .port_a_ready          (port_a_ready),
        .port_a_data           (port_a_data),
        .port_a_last           (port_a_last),
        .port_a_level          (port_a_level),
        .port_a_locked         (port_a_locked),
        .port_b_valid          (port_b_valid),
        .port_b_ready          (port_b_ready),
        .port_b_data           (port_b_data),
        .port_b_last           (port_b_last),
        .port_b_level          (port_b_level),
        .port_b_locked         (port_b_locked),
        .seed_valid            (seed_valid),
        .seed_ready            (seed_ready),
        .seed_data             (seed_data),
        .seed_last             (seed_last),
        .request_valid         (request_valid),
        .request_ready         (request_ready),
        .request_sector        (request_sector),
        .request_bank          (request_bank),
        .request_port          (request_port),
        .request_group         (request_group),
        .swap_marker_valid     (swap_marker_valid),
        .swap_marker_ready     (swap_marker_ready),
        .swap_marker_bank      (swap_marker_bank),
        .swap_pending          (swap_pending),
        .swap_event            (swap_event),
        .swap_draining         (swap_draining),
        .refusal_toggle        (refusal_toggle),
        .held_table            (held_table_in),
        .held_bank             (held_bank_in),
        .held_pending          (held_pending_in),
        .held_event            (held_event_in),
        .held_draining         (held_draining_in),
        .held_refusal          (held_refusal_in),
        .held_seen             (held_seen_in),
        .held_newest           (held_newest_in),
        .held_origin           (held_origin_in),
        .held_started          (held_started_in),
        .held_valid            (held_valid_in),
        .table_lost            (table_lost),
        .table_valid           (table_valid),
        .active_bank           (active_bank),
        .event_seen            (event_seen_out),
        .newest_event          (newest_out),
        .origin_event          (origin_out),
        .port_started          (started_out),
        .state_valid           (state_valid),
        .closed_seen           (closed_seen_acc),
        .closed_event_a        (closed_event_a_acc),
        .closed_event_b        (closed_event_b_acc),
        .retire_running        (retire_running),
        .retired_seeds_a_gray  (seeds_a_sync),
        .retired_seeds_b_gray  (seeds_b_sync),
        .retired_groups_a_gray (groups_a_sync),
        .retired_groups_b_gray (groups_b_sync),
        .delivered_groups_a_gray (delivered_a_sync),
        .delivered_groups_b_gray (delivered_b_sync),
        .busy_seeds            (busy_seeds_limit),
        .busy_groups           (busy_groups_limit),
        .busy_port_seeds       (busy_port_seeds_limit),
        .busy_port_groups      (busy_port_groups_limit),
        .busy_a                (busy_a),
        .busy_b                (busy_b),
        .backlog_seeds         (backlog_seeds),
        .backlog_groups        (backlog_groups),
        .port_a_down           (port_a_down),
        .port_b_down           (port_b_down),
        .retrain_a             (retrain_a),
        .retrain_b             (retrain_b),
        .merged_seeds_a        (merged_seeds_a),
        .merged_seeds_b        (merged_seeds_b),
        .merged_groups         (merged_groups),
        .swaps_applied         (swaps_applied)
    );

    reg          result_valid = 1'b0;
    wire         result_ready;
    reg  [71:0]  result_descriptor = 72'd0;
    reg          result_track = 1'b0;
    reg  [2:0]   result_set_index = 3'd0;
    reg  [19:0]  result_hits = 20'd0;
    reg  [23:0]  result_chi2 = 24'd0;
    reg  [3:0]   result_set_count = 4'd0;
    reg  [89:0]  result_parameters = 90'd0;
    reg  [1:0]   down_fit_meta = 2'b00, down_fit = 2'b00;
    wire         record_valid;
    wire [15:0]  record_data;
    wire retire_seed_a, retire_seed_b, retire_group_a, retire_group_b;
    wire [COUNT_WIDTH-1:0] seeds_a_gray, seeds_b_gray, groups_a_gray, groups_b_gray;
    wire [1:0]  closed_seen_ports;
    wire [15:0] closed_event_a, closed_event_b;
    wire [31:0] records_written, records_cut;

    output_framer #(
        .LEVEL_WIDTH (11),
        .COUNT_WIDTH (COUNT_WIDTH)
    ) framer (
        .clock                 (fit_clock),
        .reset_n               (fit_reset_n),
        .result_valid          (result_valid),
        .result_ready          (result_ready),
        .result_descriptor     (result_descriptor),
        .result_track          (result_track),
        .result_set_index      (result_set_index),
        .result_hits           (result_hits),
        .result_chi2           (result_chi2),
        .result_set_count      (result_set_count),
        .result_parameters     (result_parameters),
        .port_a_down           (down_fit[0]),
        .port_b_down           (down_fit[1]),
        .record_valid          (record_valid),
        .record_ready          (1'b1),
        .record_data           (record_data),
        .record_level          (11'd0),
        .sent_update           (1'b0),
        .sent_any              (1'b0),
        .sent_sequence         (6'd0),
        .sent_seen             (2'b00),
        .sent_event_a          (16'd0),
        .sent_event_b          (16'd0),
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
        .decided_event_a       (),
        .decided_event_b       (),
        .track_written         (),
        .no_track_written      (),
        .records_written       (records_written),
        .records_cut           (records_cut)
    );

    // The scheduler's release decision, which the fit side acts on: the
    // drain ends, or a swap with no table makes the new bank active at once
    reg  draining_before = 1'b0, table_before = 1'b0, bank_before = 1'b0, running_before = 1'b0;
    wire bank_release  = running_before && state_valid && !swap_draining && !swap_pending &&
                         (draining_before || (table_valid && (!table_before || active_bank != bank_before)));
    wire released_bank = !active_bank;

    always @(posedge acc_clock) begin
        draining_before <= swap_draining;
        table_before    <= table_valid;
        bank_before     <= active_bank;
        running_before  <= state_valid;
    end

    // -----------------------------------------------------------------------
    // Crossings of the test bench
    // -----------------------------------------------------------------------

    // two-flop synchronizers, as the top level places them
    reg [COUNT_WIDTH-1:0] seeds_a_meta, seeds_b_meta, groups_a_meta, groups_b_meta;
    reg [COUNT_WIDTH-1:0] delivered_a_meta, delivered_b_meta;
    reg [COUNT_WIDTH-1:0] delivered_a_gray = 0, delivered_b_gray = 0;
    reg                   swap_taken = 1'b0;
    reg                   retry_swap = 1'b0;

    always @(posedge acc_clock) begin
        seeds_a_meta   <= seeds_a_gray;    seeds_a_sync   <= seeds_a_meta;
        seeds_b_meta   <= seeds_b_gray;    seeds_b_sync   <= seeds_b_meta;
        groups_a_meta  <= groups_a_gray;   groups_a_sync  <= groups_a_meta;
        groups_b_meta  <= groups_b_gray;   groups_b_sync  <= groups_b_meta;
        delivered_a_meta <= delivered_a_gray; delivered_a_sync <= delivered_a_meta;
        delivered_b_meta <= delivered_b_gray; delivered_b_sync <= delivered_b_meta;
    end

    always @(posedge fit_clock) begin
        down_fit_meta <= {port_b_down, port_a_down};
        down_fit      <= down_fit_meta;
    end

    // The framer's status word reaches acc some cycles late, as through the
    // toggle handshake of the top level.
    reg [33:0] closed_word_meta = 34'd0, closed_word_held = 34'd0;
    always @(posedge acc_clock) begin
        closed_word_meta <= {closed_seen_ports, closed_event_b, closed_event_a};
        closed_word_held <= closed_word_meta;
        {closed_seen_acc, closed_event_b_acc, closed_event_a_acc} <= acc_reset_n ? closed_word_held : 34'd0;
    end

    // -----------------------------------------------------------------------
    // Scenario
    // -----------------------------------------------------------------------

    reg [71:0] rows_a [0:MAX_SLOTS*8-1];
    reg [71:0] rows_b [0:MAX_SLOTS*8-1];
    integer    arrive_a [0:MAX_SLOTS-1];
    integer    arrive_b [0:MAX_SLOTS-1];
    integer    slots_a = 0, slots_b = 0;
    integer    cursor_a = 0, cursor_b = 0;
    integer    seeds_total = 0;

    // expected records per port: type, group, index, count, event, sector
    reg [63:0] records_a [$];
    reg [63:0] records_b [$];

    function automatic [71:0] descriptor(input [15:0] event_number, input [7:0] group,
                                         input [11:0] sector, input port, input first,
                                         input last, input [5:0] index, input [6:0] count,
                                         input end_of_event, input [7:0] group_count);
        descriptor = {8'd0, group_count, 1'b0, 1'b0, end_of_event, count, index, last, first,
                      1'b0, port, sector, group, event_number};
    endfunction

    task automatic add_slot(input port, input [71:0] slot_descriptor, input integer interval);
        integer row;
        reg [71:0] value;
        begin
            for (row = 0; row < 8; row = row + 1) begin
                value = {$urandom, $urandom, $urandom};
                if (slot_descriptor[53] && row < 7) value = 72'd0;
                if (row == 7) value = slot_descriptor;
                if (port) rows_b[slots_b * 8 + row] = value;
                else      rows_a[slots_a * 8 + row] = value;
            end
            if (port) begin
                arrive_b[slots_b] = cursor_b;
                cursor_b = cursor_b + interval;
                slots_b = slots_b + 1;
            end else begin
                arrive_a[slots_a] = cursor_a;
                cursor_a = cursor_a + interval;
                slots_a = slots_a + 1;
            end
        end
    endtask

    // Slots of port B before this event leave as end-of-event slots in the
    // early_port test, because port A's first event is merged first.
    reg [15:0] first_event = 16'd0;

    function automatic bit early_slot(input port, input [15:0] event_number);
        early_slot = test == "early_port" && port && later(first_event, event_number);
    endfunction

    task automatic add_group(input port, input [15:0] event_number, input [7:0] group,
                             input [11:0] sector, input integer count, input integer interval);
        integer index;
        reg [63:0] entry;
        begin
            if (early_slot(port, event_number)) begin
                for (index = 0; index < count; index = index + 1)
                    add_slot(port, descriptor(event_number, group, sector, port, index == 0,
                                              index == count - 1, index, count, 1'b0, 8'd0), interval);
                return;
            end
            entry = {2'd0, group, 7'd0, count[6:0], event_number, sector, 12'd0};
            if (port) records_b.push_back(entry); else records_a.push_back(entry);
            for (index = 0; index < count; index = index + 1) begin
                add_slot(port, descriptor(event_number, group, sector, port, index == 0,
                                          index == count - 1, index, count, 1'b0, 8'd0), interval);
                entry = {2'd1, group, index[6:0], count[6:0], event_number, sector, 12'd0};
                if (port) records_b.push_back(entry); else records_a.push_back(entry);
                seeds_total = seeds_total + 1;
            end
        end
    endtask

    task automatic add_end(input port, input [15:0] event_number, input [7:0] group_count,
                           input integer interval);
        add_slot(port, descriptor(event_number, 8'd0, 12'd0, port, 1'b0, 1'b0, 6'd0, 7'd0,
                                  1'b1, group_count), interval);
    endtask

    task automatic add_event(input port, input [15:0] event_number, input integer groups,
                             input integer smallest, input integer largest, input integer interval);
        integer group;
        begin
            for (group = 0; group < groups; group = group + 1)
                add_group(port, event_number, group, $urandom % 4096,
                          smallest + $urandom % (largest - smallest + 1), interval);
            if (!(inject == "status" && port && event_number == 16'd8))
                add_end(port, event_number, groups, interval);
        end
    endtask

    // A model case gives the seed blocks of both ports in one file, eight
    // rows a slot with the descriptor last.
    reg [71:0] model_rows [0:MAX_SLOTS*8-1];

    task automatic add_model_slot(input integer slot);
        reg [71:0] slot_descriptor;
        reg [63:0] entry;
        reg        port;
        integer    row;
        begin
            slot_descriptor = model_rows[slot * 8 + 7];
            port = slot_descriptor[36];
            if (!slot_descriptor[53]) begin
                if (slot_descriptor[38]) begin
                    entry = {2'd0, slot_descriptor[23:16], 7'd0, slot_descriptor[52:46],
                             slot_descriptor[15:0], slot_descriptor[35:24], 12'd0};
                    if (port) records_b.push_back(entry); else records_a.push_back(entry);
                end
                entry = {2'd1, slot_descriptor[23:16], 1'b0, slot_descriptor[45:40], slot_descriptor[52:46],
                         slot_descriptor[15:0], slot_descriptor[35:24], 12'd0};
                if (port) records_b.push_back(entry); else records_a.push_back(entry);
                seeds_total = seeds_total + 1;
            end
            for (row = 0; row < 8; row = row + 1) begin
                if (port) rows_b[slots_b * 8 + row] = model_rows[slot * 8 + row];
                else      rows_a[slots_a * 8 + row] = model_rows[slot * 8 + row];
            end
            if (port) begin
                arrive_b[slots_b] = cursor_b;
                cursor_b = cursor_b + 10;
                slots_b = slots_b + 1;
            end else begin
                arrive_a[slots_a] = cursor_a;
                cursor_a = cursor_a + 10;
                slots_a = slots_a + 1;
            end
        end
    endtask

    integer swap_cycle = -1;
    integer lost_slots_a = 0, lost_slots_b = 0;
    integer lost_cycle = -1;
    integer lost_merges = 0;
    integer event_number;
    integer model_slots;
    string  model_path;

    initial begin
        #1;
        if (test == "overlap" || test == "port_limits") begin
            cursor_a = 20; cursor_b = 23;
            for (event_number = 1; event_number <= 8; event_number = event_number + 1) begin
                add_event(0, event_number, 1 + $urandom % 4, 1, 12, 9);
                add_event(1, event_number, 1 + $urandom % 4, 1, 12, 9);
            end
            // the swap is tested elsewhere, here it lands in mid-stream
            swap_cycle = 700;
        end else if (test == "lag_swap" || test == "reset_swap") begin
            // port B runs 5 us (375 acc cycles) behind port A
            cursor_a = 20; cursor_b = 20 + 375;
            for (event_number = 1; event_number <= 10; event_number = event_number + 1) begin
                add_event(0, event_number, 3, 2, 6, 14);
                cursor_b = cursor_a + 375;
                add_event(1, event_number, 3, 2, 6, 14);
            end
            swap_cycle = 20 + 3 * 14 * 14;
        end else if (test == "early_swap") begin
            // no table yet: the slots must wait for the first swap
            held_table = (inject == "table");
            cursor_a = 5; cursor_b = 5;
            for (event_number = 1; event_number <= 4; event_number = event_number + 1) begin
                add_event(0, event_number, 2, 1, 8, 10);
                add_event(1, event_number, 2, 1, 8, 10);
            end
            swap_cycle = 60;
        end else if (test == "small_groups") begin
            cursor_a = 20; cursor_b = 20;
            for (event_number = 1; event_number <= 12; event_number = event_number + 1) begin
                add_event(0, event_number, 16, 1, 1, 12);
                add_event(1, event_number, 16, 1, 1, 12);
            end
        end else if (test == "pause") begin
            cursor_a = 20; cursor_b = 25;
            for (event_number = 1; event_number <= 4; event_number = event_number + 1) begin
                add_event(0, event_number, 2, 1, 8, 10);
                add_event(1, event_number, 2, 1, 8, 10);
            end
        end else if (test == "model") begin
            if (!$value$plusargs("rows=%s", model_path) || !$value$plusargs("slots=%d", model_slots))
                $fatal(1, "FAIL the model test needs +rows and +slots");
            $readmemh(model_path, model_rows, 0, model_slots * 8 - 1);
            cursor_a = 20; cursor_b = 24;
            for (event_number = 0; event_number < model_slots; event_number = event_number + 1)
                add_model_slot(event_number);
        end else if (test == "rate") begin
            cursor_a = 10; cursor_b = 10;
            for (event_number = 1; event_number <= 3; event_number = event_number + 1) begin
                add_event(0, event_number, 2, 6, 6, 0);
                add_event(1, event_number, 2, 6, 6, 0);
            end
        end else if (test == "resync") begin
            // port B is locked but sends nothing until port A has finished,
            // as a port waiting for its first group 0
            cursor_a = 20;
            for (event_number = 1; event_number <= 6; event_number = event_number + 1)
                add_event(0, event_number, 2, 1, 6, 10);
            cursor_b = 900;
            for (event_number = 1; event_number <= 6; event_number = event_number + 1)
                add_event(1, event_number, 2, 1, 6, 10);
            swap_cycle = 150;
        end else if (test == "early_port") begin
            // Port A starts at event 1000 and is merged first. Port B was
            // already streaming and starts at event 998, so its events 998
            // and 999 come before the first event F = 1000.
            first_event = 16'd1000;
            cursor_a = 20; cursor_b = 60;
            for (event_number = 1000; event_number <= 1003; event_number = event_number + 1)
                add_event(0, event_number, 2, 1, 6, 10);
            for (event_number = 998; event_number <= 1003; event_number = event_number + 1)
                add_event(1, event_number, 2, 1, 6, 10);
        end else if (test == "stall") begin
            // Port B's upstream stops after two of four seeds of group 1 of
            // event 3 and port B keeps its lock, while port A runs to event
            // 4 and a swap is requested.
            // Port A's events 5 and 6 come after port B has been retrained,
            // and port B's status closes with them.
            cursor_a = 20; cursor_b = 25;
            for (event_number = 1; event_number <= 4; event_number = event_number + 1)
                add_event(0, event_number, 2, 1, 6, 10);
            cursor_a = 19000;
            for (event_number = 5; event_number <= 6; event_number = event_number + 1)
                add_event(0, event_number, 2, 1, 6, 10);
            for (event_number = 1; event_number <= 2; event_number = event_number + 1)
                add_event(1, event_number, 2, 1, 6, 10);
            add_group(1, 16'd3, 8'd0, 12'd77, 3, 10);
            records_b.push_back({2'd0, 8'd1, 7'd0, 7'd4, 16'd3, 12'd78, 12'd0});
            for (event_number = 0; event_number < 2; event_number = event_number + 1) begin
                add_slot(1, descriptor(16'd3, 8'd1, 12'd78, 1'b1, event_number == 0, 1'b0, event_number, 7'd4,
                                       1'b0, 8'd0), 10);
                records_b.push_back({2'd1, 8'd1, event_number[6:0], 7'd4, 16'd3, 12'd78, 12'd0});
                seeds_total = seeds_total + 1;
            end
            swap_cycle = 1500;
        end else if (test == "table_lost") begin
            // Events 1 to 4 are merged, the table is lost, events 5 to 8
            // wait in the port buffers and the next swap applies at once.
            cursor_a = 20; cursor_b = 25;
            for (event_number = 1; event_number <= 4; event_number = event_number + 1) begin
                add_event(0, event_number, 2, 1, 6, 10);
                add_event(1, event_number, 2, 1, 6, 10);
            end
            lost_slots_a = slots_a; lost_slots_b = slots_b;
            cursor_a = 950; cursor_b = 955;
            for (event_number = 5; event_number <= 8; event_number = event_number + 1) begin
                add_event(0, event_number, 2, 1, 6, 10);
                add_event(1, event_number, 2, 1, 6, 10);
            end
            swap_cycle = 1300;
        end else if (test == "down") begin
            cursor_a = 20;
            for (event_number = 1; event_number <= 6; event_number = event_number + 1)
                add_event(0, event_number, 2, 1, 6, 10);
            swap_cycle = 300;
        end else begin
            $fatal(1, "FAIL unknown test %s", test);
        end
    end

    // -----------------------------------------------------------------------
    // Port buffer models
    // -----------------------------------------------------------------------

    // The receiver writes two rows per acc cycle, as 120 MHz against 75 MHz.
    reg [72:0] buffer_a [$];
    reg [72:0] buffer_b [$];
    integer    pushed_a = 0, pushed_b = 0;
    integer    popped_a = 0, popped_b = 0;
    reg        hold_ports = 1'b0;
    integer    row_a = 0, row_b = 0;

    // port side view of the merge
    reg        events_seen = 1'b0;
    reg [15:0] newest_event = 16'd0;
    reg [1:0]  port_seen = 2'b00;
    reg [15:0] last_event [0:1];
    reg [1:0]  last_closed = 2'b00;
    reg [1:0]  at_boundary = 2'b11;
    integer    admitted_seeds [0:1];
    integer    admitted_groups [0:1];
    initial begin
        admitted_seeds[0] = 0;  admitted_seeds[1] = 0;
        admitted_groups[0] = 0; admitted_groups[1] = 0;
    end

    task automatic note_descriptor(input [71:0] data);
        reg port;
        begin
            port = data[36];
            if (!events_seen || later(data[15:0], newest_event)) newest_event = data[15:0];
            events_seen = 1'b1;
            port_seen[port] = 1'b1;
            last_event[port] = data[15:0];
            last_closed[port] = data[53];
            at_boundary[port] = data[53] || data[39];
            if (!data[53] && !early_slot(port, data[15:0])) admitted_seeds[port] = admitted_seeds[port] + 1;
            if (!data[53] && data[38] && !early_slot(port, data[15:0]))
                admitted_groups[port] = admitted_groups[port] + 1;
        end
    endtask

    // a planted fault sends slots 4 and 5 of port A in the wrong order
    function automatic integer input_slot(input integer index);
        if (inject == "order" && index == 4)      input_slot = 5;
        else if (inject == "order" && index == 5) input_slot = 4;
        else                                      input_slot = index;
    endfunction

    integer k;
    reg [72:0] head_a, head_b;
    always @(posedge acc_clock) begin
        if (port_a_valid && port_a_ready) begin
            if (port_a_last) note_descriptor(port_a_data);
            void'(buffer_a.pop_front());
            popped_a = popped_a + 1;
        end
        if (port_b_valid && port_b_ready) begin
            if (port_b_last) note_descriptor(port_b_data);
            void'(buffer_b.pop_front());
            popped_b = popped_b + 1;
        end

        for (k = 0; k < 2; k = k + 1) begin
            if (pushed_a < slots_a && arrive_a[pushed_a] <= acc_cycle) begin
                buffer_a.push_back({row_a == 7, rows_a[input_slot(pushed_a) * 8 + row_a]});
                row_a = row_a + 1;
                if (row_a == 8) begin row_a = 0; pushed_a = pushed_a + 1; end
            end
            if (pushed_b < slots_b && arrive_b[pushed_b] <= acc_cycle) begin
                buffer_b.push_back({row_b == 7, rows_b[pushed_b * 8 + row_b]});
                row_b = row_b + 1;
                if (row_b == 8) begin row_b = 0; pushed_b = pushed_b + 1; end
            end
        end

        head_a = buffer_a.size() > 0 ? buffer_a[0] : 73'd0;
        head_b = buffer_b.size() > 0 ? buffer_b[0] : 73'd0;
        port_a_valid <= buffer_a.size() > 0 && !(hold_ports && popped_a % 8 == 0);
        port_a_data  <= head_a[71:0];
        port_a_last  <= head_a[72];
        port_a_level <= buffer_a.size();
        port_b_valid <= buffer_b.size() > 0 && !(hold_ports && popped_b % 8 == 0);
        port_b_data  <= head_b[71:0];
        port_b_last  <= head_b[72];
        port_b_level <= buffer_b.size();
    end

    // -----------------------------------------------------------------------
    // Swap marker
    // -----------------------------------------------------------------------

    reg        swap_at_once = 1'b0;
    reg [15:0] expected_swap_event = 16'd0;
    reg        old_bank = 1'b0;
    reg        new_bank = 1'b1;
    integer    swap_taken_cycle = 0;
    integer    releases = 0;
    integer    old_groups = 0;
    integer    old_groups_retired = 0;
    reg        acc_was_reset = 1'b0;
    reg        acc_was_reset_now = 1'b0;
    integer    reset_cycle = -1;

    // the framer has emitted the status of E - 1 for the port
    function automatic status_passed(input integer port);
        reg [15:0] closed;
        begin
            closed = port ? closed_event_b : closed_event_a;
            status_passed = closed_seen_ports[port] && !later(expected_swap_event - 16'd1, closed);
        end
    endfunction

    // The port models above run first in this time step, so the newest
    // event already includes a descriptor taken in the same cycle.
    always @(posedge acc_clock) begin
        #0;
        if (swap_marker_valid && swap_marker_ready) begin
            swap_marker_valid <= 1'b0;
            swap_taken        = 1'b1;
            swap_taken_cycle  = acc_cycle;
            swap_at_once      = !events_seen || test == "table_lost";
            old_bank          = active_bank;
            new_bank          = swap_marker_bank;
            if (test == "early_swap" && events_seen)
                fail("slots merged before the first table");
            expected_swap_event = newest_event + 16'd1 + (inject == "swap_event" ? 16'd1 : 16'd0);
        end
        if (acc_cycle == swap_cycle || (retry_swap && !table_lost)) begin
            swap_marker_valid <= 1'b1;
            swap_marker_bank  <= (test == "early_swap") ? 1'b1 : !active_bank;
            retry_swap        = 1'b0;
        end

        if (swap_taken && !swap_at_once && acc_cycle == swap_taken_cycle + 2 &&
            swap_event !== expected_swap_event)
            fail($sformatf("swap event %0d, expected %0d", swap_event, expected_swap_event));

        if (bank_release || (inject == "release" && acc_cycle == swap_cycle + 3)) begin
            releases = releases + 1;
            if (released_bank !== !new_bank)
                fail($sformatf("bank %0d released after a swap to bank %0d", released_bank, new_bank));
            if (!swap_taken) begin
                fail("bank released without a swap");
            end else if (swap_at_once) begin
                if (acc_cycle > swap_taken_cycle + 2) fail("swap before any event released late");
            end else begin
                if (!status_passed(0))
                    fail("bank released before the framer closed E - 1 for port A");
                if (!status_passed(1))
                    fail("bank released before the framer closed E - 1 for port B");
                // Groups admitted before an acc reset are not counted by the
                // scheduler again, and the engines hold their sets.
                if (old_groups_retired != old_groups && !acc_was_reset)
                    fail($sformatf("bank released with %0d of %0d old-bank groups retired",
                                   old_groups_retired, old_groups));
            end
        end
    end

    // E may be dropped only once the framer has closed E - 1 for both ports,
    // whatever the ports' lock state.
    reg pending_before = 1'b0;
    integer drops = 0;
    always @(posedge acc_clock) begin
        #0;
        if (pending_before && !swap_pending && acc_reset_n && !acc_was_reset_now) begin
            drops = drops + 1;
            if (!status_passed(0) || !status_passed(1))
                fail($sformatf("swap event %0d dropped with the framer at events %0d and %0d",
                               expected_swap_event, closed_event_a, closed_event_b));
        end
        pending_before = swap_pending;
    end

    // -----------------------------------------------------------------------
    // Acc-domain reset with a swap draining
    // -----------------------------------------------------------------------

    // The bank state copy stands in for the fit-side copy of the top level,
    // which follows the scheduler while acc runs and holds during its reset.
    // The reset is placed where no slot is inside the scheduler, so no slot
    // is lost, and it must leave the swap event and the release in place.
    reg        copy_table = 1'b1;
    reg        copy_bank = 1'b0;
    reg        copy_pending = 1'b0;
    reg        copy_draining = 1'b0;
    reg        copy_refusal = 1'b0;
    reg [15:0] copy_event = 16'd0;
    reg        copy_seen = 1'b0;
    reg [15:0] copy_newest = 16'd0;
    reg [15:0] copy_origin = 16'd0;
    reg [1:0]  copy_started = 2'b00;
    integer    copy_age = 0;
    reg        use_copy = 1'b0;
    reg        drop_pending = 1'b0;
    reg        pending_held = 1'b0;

    initial begin
        #1;
        use_copy     = (test == "reset_swap");
        drop_pending = (inject == "held");
    end

    assign held_table_in   = use_copy ? copy_table : held_table;
    assign held_bank_in    = use_copy ? copy_bank : 1'b0;
    assign held_pending_in  = use_copy ? copy_pending && !drop_pending : 1'b0;
    assign held_draining_in = use_copy ? copy_draining && !drop_pending : 1'b0;
    assign held_refusal_in  = use_copy ? copy_refusal : 1'b0;
    assign held_event_in    = use_copy ? copy_event : 16'd0;
    assign held_seen_in     = use_copy ? copy_seen : 1'b0;
    assign held_newest_in   = use_copy ? copy_newest : 16'd0;
    assign held_origin_in   = use_copy ? copy_origin : 16'd0;
    assign held_started_in  = use_copy ? copy_started : 2'b00;
    assign held_valid_in    = copy_age > 2;

    always @(posedge acc_clock) begin
        copy_age = acc_reset_n ? copy_age + 1 : 0;
        if (copy_age > 4) begin
            copy_table   <= table_valid;
            copy_bank    <= active_bank;
            copy_pending  <= swap_pending;
            copy_draining <= swap_draining;
            copy_refusal  <= refusal_toggle;
            copy_event    <= swap_event;
            copy_seen     <= event_seen_out;
            copy_newest   <= newest_out;
            copy_origin   <= origin_out;
            copy_started  <= started_out;
        end
    end

    initial begin
        if (test == "reset_swap") begin
            wait (swap_pending === 1'b1);
            repeat (40) @(posedge acc_clock);
            // No new slot starts until the scheduler and its input registers
            // are empty at a group boundary of both ports, because a group
            // cut by the reset asks for its constants again.
            #1;
            while (seed_valid || scheduler.active || scheduler.head_valid != 2'b00 || request_valid
                   || port_a_valid || port_b_valid || at_boundary != 2'b11) begin
                hold_ports = at_boundary == 2'b11;
                @(posedge acc_clock);
                #1;
            end
            acc_reset_n   = 1'b0;
            acc_was_reset = 1'b1;
            acc_was_reset_now = 1'b1;
            reset_cycle   = acc_cycle;
            pending_held  = copy_pending;
            if (!copy_draining)
                fail("the acc reset does not fall while the old bank drains");
            repeat (5) @(posedge acc_clock);
            #1;
            acc_reset_n = 1'b1;
            hold_ports  = 1'b0;
            repeat (2) @(posedge acc_clock);
            #1;
            acc_was_reset_now = 1'b0;
            repeat (6) @(posedge acc_clock);
            if (swap_draining !== 1'b1 && releases == 0)
                fail("after the acc reset the old bank no longer drains");
            if (pending_held && swap_event !== expected_swap_event)
                fail($sformatf("after the acc reset swap event %0d, expected %0d",
                               swap_event, expected_swap_event));
        end
    end

    // -----------------------------------------------------------------------
    // Accumulator side
    // -----------------------------------------------------------------------

    reg [71:0] collected [0:7];
    integer    collected_rows = 0;
    integer    out_a = 0, out_b = 0;
    reg        bank_seen [0:65535];
    reg        bank_of   [0:65535];
    integer    descriptors_out = 0;
    integer    first_descriptor_cycle = 0, last_descriptor_cycle = 0;
    reg        previous_port = 1'b0;
    integer    same_port_runs = 0;

    // fit-domain pipeline stand-in: descriptor and the time it may leave
    reg [71:0] pipe [$];
    real       pipe_time [$];

    // groups seen here and requests seen, per port, matched in order
    reg [20:0] groups_seen_a [$];
    reg [20:0] groups_seen_b [$];
    reg [20:0] requests_a [$];
    reg [20:0] requests_b [$];

    initial begin : clear_banks
        integer index;
        for (index = 0; index < 65536; index = index + 1) begin
            bank_seen[index] = 1'b0;
            bank_of[index] = 1'b0;
        end
    end

    task automatic take_slot;
        reg [71:0] slot_descriptor;
        reg [71:0] want;
        reg        port;
        integer    row, index;
        begin
            slot_descriptor = collected[7];
            port = slot_descriptor[36];
            index = port ? out_b : out_a;
            if (index >= (port ? slots_b : slots_a)) begin
                fail($sformatf("port %0d slot %0d beyond the input", port, index));
            end else begin
                for (row = 0; row < 8; row = row + 1) begin
                    want = port ? rows_b[index * 8 + row] : rows_a[index * 8 + row];
                    if (row == 7 && test != "model") want[37] = slot_descriptor[37];
                    if (row == 7 && early_slot(port, want[15:0])) want[54:53] = 2'd1;
                    if (collected[row] !== want)
                        fail($sformatf("port %0d slot %0d row %0d is %h, expected %h",
                                       port, index, row, collected[row], want));
                end
            end
            if (port) out_b = out_b + 1; else out_a = out_a + 1;

            if (!slot_descriptor[53]) begin
                if (bank_seen[slot_descriptor[15:0]] &&
                    bank_of[slot_descriptor[15:0]] !== slot_descriptor[37])
                    fail($sformatf("event %0d uses both banks", slot_descriptor[15:0]));
                bank_seen[slot_descriptor[15:0]] = 1'b1;
                bank_of[slot_descriptor[15:0]] = slot_descriptor[37];
                if (slot_descriptor[38]) begin
                    if (port) groups_seen_b.push_back({slot_descriptor[37], slot_descriptor[23:16], slot_descriptor[35:24]});
                    else      groups_seen_a.push_back({slot_descriptor[37], slot_descriptor[23:16], slot_descriptor[35:24]});
                    if (swap_taken && !swap_at_once && slot_descriptor[37] == old_bank)
                        old_groups = old_groups + 1;
                    if (!swap_taken)
                        old_groups = old_groups + 1;
                end
            end

            if (lost_cycle >= 0 && acc_cycle > lost_cycle + 8 && !(swap_taken && acc_cycle > swap_taken_cycle)) begin
                lost_merges = lost_merges + 1;
                if (lost_merges == 1)
                    fail($sformatf("port %0d slot of event %0d merged with the table lost", port,
                                   slot_descriptor[15:0]));
            end
            if (descriptors_out == 0) first_descriptor_cycle = acc_cycle;
            last_descriptor_cycle = acc_cycle;
            if (descriptors_out > 0 && port == previous_port) same_port_runs = same_port_runs + 1;
            previous_port = port;
            descriptors_out = descriptors_out + 1;

            pipe.push_back(slot_descriptor);
            pipe_time.push_back($realtime + 2000.0);
        end
    endtask

    reg [71:0] observed;
    integer    stall_count = 0;
    always @(posedge acc_clock) begin
        if (seed_valid && seed_ready) begin
            observed = seed_data;
            if (inject == "row" && descriptors_out == 3 && collected_rows == 2) observed[5] = !observed[5];
            if (inject == "bank" && descriptors_out == 5 && seed_last) observed[37] = !observed[37];
            collected[collected_rows] = observed;
            if (seed_last != (collected_rows == 7))
                fail($sformatf("slot of %0d rows", collected_rows + 1));
            collected_rows = collected_rows + 1;
            if (seed_last) begin
                take_slot;
                collected_rows = 0;
            end
        end
        // The stall count is kept here, because acc_cycle changes in another
        // process on the same edge and its value here depends on the order.
        stall_count = stall_count == 9 ? 0 : stall_count + 1;
        if (test == "rate")
            seed_ready <= !(inject == "rate" && stall_count == 0);
        else
            seed_ready <= ($urandom % 100) < 85;
    end

    // -----------------------------------------------------------------------
    // Stalled port
    // -----------------------------------------------------------------------

    // The scheduler retrains port B, which then stays down here
    integer retrains = 0;
    integer retrain_cycle = -1;

    always @(posedge acc_clock) begin
        if (retrain_a)
            fail("port A retrained");
        if (retrain_b && port_b_locked) begin
            retrains = retrains + 1;
            retrain_cycle = acc_cycle;
            port_b_locked <= 1'b0;
            if (test != "stall")
                fail("port B retrained");
            else if (!swap_taken || acc_cycle < swap_taken_cycle + (1 << 14))
                fail($sformatf("port B retrained %0d cycles after the swap", acc_cycle - swap_taken_cycle));
        end
    end

    // -----------------------------------------------------------------------
    // Table lost in an SDRAM reset
    // -----------------------------------------------------------------------

    // The lost flag stands for an SDRAM reset beyond the refresh slack and
    // stays up until the host clears the load error. The cycle count is
    // compared with >=, because this block can see it before or after its
    // increment in the same time step, so a single value can be skipped.
    always @(posedge acc_clock) begin
        if (test == "table_lost") begin
            if (lost_cycle < 0 && acc_cycle >= 900) begin
                table_lost <= 1'b1;
                lost_cycle = acc_cycle;
                if (out_a != lost_slots_a || out_b != lost_slots_b)
                    fail($sformatf("stimulus: %0d+%0d slots out at the loss, expected %0d+%0d",
                                   out_a, out_b, lost_slots_a, lost_slots_b));
            end else if (lost_cycle >= 0 && acc_cycle >= lost_until) begin
                table_lost <= 1'b0;
            end
            if (lost_cycle >= 0 && acc_cycle >= lost_cycle + 4 && table_lost && table_valid)
                fail("table valid 4 cycles after it was lost");
        end
    end

    // A marker fixed while the table is lost must be refused, with the bank
    // state left as it was. The host then requests the swap again once the
    // loss has been cleared.
    integer refusals          = 0;
    integer refusals_expected = 0;
    reg     refusal_before    = 1'b0;

    always @(posedge acc_clock) begin
        if (acc_reset_n && scheduler.running && scheduler.swap_fixing && table_lost)
            refusals_expected = refusals_expected + 1;
        if (acc_reset_n && refusal_toggle !== refusal_before) begin
            refusals = refusals + 1;
            if (table_valid || active_bank !== old_bank)
                fail("refused swap changed the bank state");
            swap_taken = 1'b0;
            retry_swap = 1'b1;
        end
        refusal_before <= refusal_toggle;
    end

    // -----------------------------------------------------------------------
    // Constant requests and delivery
    // -----------------------------------------------------------------------

    real    request_time [$];
    reg     request_from [$];
    integer requests_seen = 0;
    integer delivered_a = 0, delivered_b = 0;

    always @(posedge acc_clock) begin
        if (request_valid && request_ready) begin
            requests_seen = requests_seen + 1;
            if (request_port)
                requests_b.push_back({request_bank, request_group,
                                      request_sector ^ ((inject == "request" && requests_seen == 2) ? 12'd1 : 12'd0)});
            else
                requests_a.push_back({request_bank, request_group,
                                      request_sector ^ ((inject == "request" && requests_seen == 2) ? 12'd1 : 12'd0)});
            request_time.push_back($realtime);
            request_from.push_back(request_port);
        end
        request_ready <= (test == "rate") ? 1'b1 : (($urandom % 100) < 70);

        while (requests_a.size() > 0 && groups_seen_a.size() > 0) begin
            if (requests_a[0] !== groups_seen_a[0])
                fail($sformatf("port A request %h for group %h", requests_a[0], groups_seen_a[0]));
            void'(requests_a.pop_front());
            void'(groups_seen_a.pop_front());
        end
        while (requests_b.size() > 0 && groups_seen_b.size() > 0) begin
            if (requests_b[0] !== groups_seen_b[0])
                fail($sformatf("port B request %h for group %h", requests_b[0], groups_seen_b[0]));
            void'(requests_b.pop_front());
            void'(groups_seen_b.pop_front());
        end
    end

    // one constant set per 98 fit cycles, 1 us after its request
    integer delivery_wait = 0;
    always @(posedge fit_clock) begin
        if (delivery_wait > 0) delivery_wait = delivery_wait - 1;
        if (delivery_wait == 0 && request_time.size() > 0 && request_time[0] + 1000.0 <= $realtime) begin
            void'(request_time.pop_front());
            if (request_from.pop_front()) begin
                delivered_b = delivered_b + 1;
                delivered_b_gray <= to_gray(delivered_b);
            end else begin
                delivered_a = delivered_a + 1;
                delivered_a_gray <= to_gray(delivered_a);
            end
            delivery_wait = 98;
        end
    end

    // -----------------------------------------------------------------------
    // Fit stand-in
    // -----------------------------------------------------------------------

    integer result_gap = 0;
    reg [71:0] head;
    always @(posedge fit_clock) begin
        if (result_valid && result_ready) result_valid <= 1'b0;
        if (result_gap > 0) result_gap = result_gap - 1;
        if ((!result_valid || result_ready) && result_gap == 0 && pipe.size() > 0 &&
            pipe_time[0] <= $realtime) begin
            head = pipe[0];
            result_descriptor <= head;
            result_track      <= ^head[45:24];
            result_set_index  <= head[42:40];
            result_hits       <= {head[35:24], head[23:16]};
            result_chi2       <= {head[15:0], head[23:16]};
            result_set_count  <= head[43:40];
            result_parameters <= {5{head[17:0]}};
            result_valid      <= 1'b1;
            void'(pipe.pop_front());
            void'(pipe_time.pop_front());
            result_gap = (test == "small_groups") ? 10 : 0;
        end
    end

    // -----------------------------------------------------------------------
    // Record checker
    // -----------------------------------------------------------------------

    reg [15:0] record [0:11];
    integer    record_words = 0;
    reg [15:0] crc;
    integer    retired_seed_records = 0;
    integer    status_count [0:131071];
    reg        event_used   [0:65535];
    reg        header_bank  [0:1];
    reg [6:0]  header_count [0:1];

    initial begin : clear_status
        integer index;
        for (index = 0; index < 131072; index = index + 1) status_count[index] = 0;
        for (index = 0; index < 65536; index = index + 1) event_used[index] = 1'b0;
    end

    function automatic [15:0] crc16_word(input [15:0] state, input [15:0] data);
        integer bit_index;
        begin
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1)
                state = {state[14:0], 1'b0} ^ ((state[15] ^ data[bit_index]) ? 16'h1021 : 16'h0000);
            crc16_word = state;
        end
    endfunction

    task automatic take_record;
        reg [1:0]  kind;
        reg        port;
        reg [63:0] want;
        begin
            kind = record[0][11:10];
            port = record[1][0];
            if (kind == 2'd3) begin
                port = record[2][0];
                status_count[record[1] * 2 + port] = status_count[record[1] * 2 + port] + 1;
                event_used[record[1]] = 1'b1;
                // The group cut short in the stall test retires when the
                // framer closes its event.
                if (test == "stall" && port && record[1] == 16'd3)
                    old_groups_retired = old_groups_retired + 1;
            end else begin
                if (port ? records_b.size() == 0 : records_a.size() == 0) begin
                    fail($sformatf("port %0d record beyond the input", port));
                end else begin
                    want = port ? records_b.pop_front() : records_a.pop_front();
                    if (kind == 2'd0) begin
                        event_used[record[2]] = 1'b1;
                        header_bank[port]  = record[3][12];
                        header_count[port] = record[1][15:9];
                        if (want[63:62] != 2'd0 || record[1][8:1] != want[61:54] ||
                            record[1][15:9] != want[46:40] || record[2] != want[39:24] ||
                            record[3][11:0] != want[23:12])
                            fail($sformatf("port %0d header %h %h %h, expected %h", port,
                                           record[1], record[2], record[3], want));
                        if (record[3][12] !== bank_of[record[2]])
                            fail($sformatf("port %0d header of event %0d with bank %0d", port,
                                           record[2], record[3][12]));
                    end else begin
                        if (want[63:62] != 2'd1 || record[1][8:1] != want[61:54] ||
                            record[1][15:9] != want[53:47])
                            fail($sformatf("port %0d seed record group %0d index %0d, expected %h",
                                           port, record[1][8:1], record[1][15:9], want));
                        retired_seed_records = retired_seed_records + 1;
                        if (record[1][15:9] == header_count[port] - 7'd1 &&
                            (!swap_taken || (!swap_at_once && header_bank[port] == old_bank)))
                            old_groups_retired = old_groups_retired + 1;
                    end
                end
            end
        end
    endtask

    always @(posedge fit_clock) begin
        if (record_valid) begin
            record[record_words] = record_data;
            if (inject == "record" && records_written == 12 && record_words == 1)
                record[1] = record[1] ^ 16'h0002;
            if (record_words == 0) begin
                crc = crc16_word(16'hFFFF, record_data);
                record_words = 1;
            end else if (record_words <= record[0][9:6]) begin
                crc = crc16_word(crc, record_data);
                record_words = record_words + 1;
            end else begin
                if (record_data !== crc) fail("record CRC");
                take_record;
                record_words = 0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Busy
    // -----------------------------------------------------------------------

    // The test bench recomputes the backlogs of each port and allows a few
    // entries of slack for the crossing delays.
    integer check_seeds, check_groups, check_port_seeds, check_port_groups;
    integer busy_cycles = 0;
    integer seed_backlog [0:1];
    integer group_backlog [0:1];
    integer seeds_all, groups_all;
    integer high_run [0:1];
    integer low_run [0:1];
    integer retired_seeds [0:1];
    integer port;
    reg     busy_port;

    initial begin
        check_seeds = 96; check_groups = 4; check_port_seeds = 96; check_port_groups = 4;
        high_run[0] = 0; high_run[1] = 0; low_run[0] = 0; low_run[1] = 0;
        retired_seeds[0] = 0; retired_seeds[1] = 0;
    end

    always @(posedge fit_clock) begin
        retired_seeds[0] = retired_seeds[0] + retire_seed_a;
        retired_seeds[1] = retired_seeds[1] + retire_seed_b;
    end

    always @(posedge acc_clock) begin
        if (acc_reset_n && acc_cycle > 10) begin
            seed_backlog[0]  = admitted_seeds[0] - retired_seeds[0] + (buffer_a.size() + 7) / 8;
            seed_backlog[1]  = admitted_seeds[1] - retired_seeds[1] + (buffer_b.size() + 7) / 8;
            group_backlog[0] = admitted_groups[0] - delivered_a;
            group_backlog[1] = admitted_groups[1] - delivered_b;
            seeds_all  = seed_backlog[0] + seed_backlog[1];
            groups_all = group_backlog[0] + group_backlog[1];
            if (busy_a || busy_b) busy_cycles = busy_cycles + 1;
            for (port = 0; port < 2; port = port + 1) begin
                busy_port = port ? busy_b : busy_a;
                high_run[port] = (seeds_all >= check_seeds + 4 || groups_all >= check_groups + 2 ||
                                  seed_backlog[port] >= check_port_seeds + 4 ||
                                  group_backlog[port] >= check_port_groups + 2) ? high_run[port] + 1 : 0;
                low_run[port]  = (seeds_all + 4 < check_seeds && groups_all + 2 < check_groups &&
                                  seed_backlog[port] + 4 < check_port_seeds &&
                                  group_backlog[port] + 2 < check_port_groups) ? low_run[port] + 1 : 0;
                // A fit-domain or acc-domain reset restarts the scheduler's
                // counts from zero, which this model does not follow.
                if ((test == "pause" && acc_cycle >= 400) || acc_was_reset) begin
                    high_run[port] = 0;
                    low_run[port]  = 0;
                end
                if (high_run[port] > 8 && !busy_port)
                    fail($sformatf("busy %0d low at backlog %0d/%0d seeds, %0d/%0d groups", port,
                                   seed_backlog[port], seeds_all, group_backlog[port], groups_all));
                if (!table_valid)
                    low_run[port] = 0;
                if (low_run[port] > 8 && busy_port && (port ? port_b_locked : port_a_locked))
                    fail($sformatf("busy %0d high at backlog %0d/%0d seeds, %0d/%0d groups", port,
                                   seed_backlog[port], seeds_all, group_backlog[port], groups_all));
            end
            if ((!port_a_locked && !busy_a) ||
                (!port_b_locked && !(busy_b && !(inject == "unlocked" && acc_cycle == 500)) &&
                 acc_cycle > retrain_cycle + 2))
                fail("busy low on an unlocked port");
            if (!table_valid && (!busy_a || !busy_b))
                fail("busy low before the first swap");
        end
    end

    // -----------------------------------------------------------------------
    // Reset, pause and unknown values
    // -----------------------------------------------------------------------

    // Reduction XOR is used for unknown values, because this simulator
    // reports any concatenation as unknown in $isunknown.
    // retire_running stands for the fit domain being out of reset
    integer running_cycles = 0;
    always @(posedge acc_clock) begin
        if (test == "pause") retire_running <= !(acc_cycle >= 400 && acc_cycle < 460);
        if ((port_a_ready || port_b_ready || swap_marker_ready) && !acc_reset_n)
            fail("ready in reset");
        if ((port_a_valid && port_a_ready || port_b_valid && port_b_ready) &&
            (running_cycles < 4 || (inject == "pause" && running_cycles < 8)))
            fail("slot taken while the retire counts are not steady");
        if (acc_reset_n && acc_cycle > 8 &&
            (^{port_a_ready, port_b_ready, seed_valid, seed_last, request_valid,
                        swap_marker_ready, swap_pending, active_bank, bank_release, busy_a, busy_b,
                        port_a_down, port_b_down, backlog_seeds, backlog_groups} === 1'bx))
            fail("unknown scheduler output");
        running_cycles = retire_running ? running_cycles + 1 : 0;
    end

    always @(posedge fit_clock)
        if (fit_reset_n && fit_cycle > 8 &&
            (^{result_ready, record_valid, retire_seed_a, retire_seed_b, retire_group_a,
                        retire_group_b, seeds_a_gray, seeds_b_gray, groups_a_gray, groups_b_gray} === 1'bx))
            fail("unknown framer output");

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------

    integer timeout;
    integer event_index, port_index;

    initial begin
        #2;
        if (test == "down") port_b_locked = 1'b0;
        if (inject == "busy") begin
            busy_seeds_limit  = 10'h3FF;
            busy_groups_limit = 10'h3FF;
        end
        if (test == "port_limits") begin
            busy_port_seeds_limit  = 10'd24;
            busy_port_groups_limit = 10'd2;
            check_port_seeds       = 24;
            check_port_groups      = 2;
        end
        if (inject == "port_limits") busy_port_seeds_limit = 10'd96;
        if (inject == "busy_low") begin
            busy_seeds_limit  = 10'd8;
            busy_groups_limit = 10'd1;
        end
        repeat (3) @(posedge acc_clock);
        fit_reset_n = 1'b1;
        acc_reset_n = 1'b1;

        timeout = 200000;
        while (timeout > 0 && !(pushed_a == slots_a && pushed_b == slots_b &&
                                buffer_a.size() == 0 && buffer_b.size() == 0 &&
                                out_a == slots_a && out_b == slots_b && pipe.size() == 0 &&
                                !result_valid && records_a.size() == 0 && records_b.size() == 0 &&
                                request_time.size() == 0 && (test != "stall" || releases > 0))) begin
            @(posedge acc_clock);
            timeout = timeout - 1;
        end
        repeat (200) @(posedge acc_clock);

        if (timeout == 0)
            fail($sformatf("time-out: %0d/%0d and %0d/%0d slots out, %0d/%0d records left",
                           out_a, slots_a, out_b, slots_b, records_a.size(), records_b.size()));
        // The merge counters restart in an acc reset.
        if (!acc_was_reset && merged_seeds_a + merged_seeds_b != seeds_total)
            fail($sformatf("%0d seeds merged of %0d", merged_seeds_a + merged_seeds_b, seeds_total));
        if (requests_a.size() || requests_b.size() || groups_seen_a.size() || groups_seen_b.size())
            fail("constant requests and groups do not pair up");

        // one bank per event, the new one from the swap event on
        for (event_index = 0; event_index < 65536; event_index = event_index + 1)
            if (bank_seen[event_index]) begin
                if (test == "table_lost" && event_index <= 4 && bank_of[event_index] != old_bank)
                    fail($sformatf("event %0d merged before the table was lost has bank %0d",
                                   event_index, bank_of[event_index]));
                else if (swap_taken && swap_at_once && bank_of[event_index] != new_bank &&
                         !(test == "table_lost" && event_index <= 4))
                    fail($sformatf("event %0d has bank %0d after a swap before any event to bank %0d",
                                   event_index, bank_of[event_index], new_bank));
                if (swap_taken && !swap_at_once &&
                    bank_of[event_index] != (later(expected_swap_event, event_index) ? old_bank : new_bank))
                    fail($sformatf("event %0d has bank %0d with swap event %0d", event_index,
                                   bank_of[event_index], expected_swap_event));
            end
        if (swap_cycle >= 0 && releases != 1)
            fail($sformatf("%0d bank releases", releases));
        if (swap_cycle >= 0 && !acc_was_reset && swaps_applied != 1)
            fail($sformatf("%0d swaps counted", swaps_applied));
        if (refusals != refusals_expected)
            fail($sformatf("%0d swaps refused, %0d taken with the table lost", refusals, refusals_expected));

        // one status record per port for every event
        for (event_index = 0; event_index < 65536; event_index = event_index + 1)
            if (event_used[event_index])
                for (port_index = 0; port_index < 2; port_index = port_index + 1)
                    if (status_count[event_index * 2 + port_index] != 1)
                        fail($sformatf("event %0d port %0d has %0d status records", event_index,
                                       port_index, status_count[event_index * 2 + port_index]));

        if (test == "rate" && last_descriptor_cycle - first_descriptor_cycle > 8 * (descriptors_out - 1))
            fail($sformatf("%0d slots in %0d cycles", descriptors_out,
                           last_descriptor_cycle - first_descriptor_cycle));
        if (test == "rate" && same_port_runs > 0)
            fail($sformatf("%0d slots followed one of the same port while the other waited", same_port_runs));
        if (test == "small_groups" && busy_cycles == 0)
            fail("busy never raised");
        if (busy_a || busy_b) begin
            if (port_a_locked && port_b_locked) fail("busy still raised after the drain");
        end

        if (test == "rate")
            $display("rate: %0d slots in %0d cycles", descriptors_out,
                     last_descriptor_cycle - first_descriptor_cycle);
        $display("%s: %0d+%0d slots, %0d seeds, %0d groups, %0d records, busy %0d cycles, swap event %0d, %0d releases, %0d refused",
                 test, slots_a, slots_b, seeds_total, merged_groups, records_written, busy_cycles,
                 expected_swap_event, releases, refusals);
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $fatal(1, "FAIL %0d errors", errors);
        end
    end

endmodule
