// ===========================================================================
// sector_scheduler.v  Two-port slot merge, constant bank and busy
// ===========================================================================

module sector_scheduler #(
    parameter LEVEL_WIDTH = 11,
    parameter COUNT_WIDTH = 10,
    parameter SLOT_ROWS   = 8,
    parameter STALL_LOG2  = 14
) (
    input  wire                   clock,
    input  wire                   reset_n,

    input  wire                   port_a_valid,
    output wire                   port_a_ready,
    input  wire [71:0]            port_a_data,
    input  wire                   port_a_last,
    input  wire [LEVEL_WIDTH-1:0] port_a_level,
    input  wire                   port_a_locked,

    input  wire                   port_b_valid,
    output wire                   port_b_ready,
    input  wire [71:0]            port_b_data,
    input  wire                   port_b_last,
    input  wire [LEVEL_WIDTH-1:0] port_b_level,
    input  wire                   port_b_locked,

    output wire                   seed_valid,
    input  wire                   seed_ready,
    output wire [71:0]            seed_data,
    output wire                   seed_last,

    output reg                    request_valid,
    input  wire                   request_ready,
    output reg  [11:0]            request_sector,
    output reg                    request_bank,
    output reg                    request_port,
    output reg  [7:0]             request_group,

    input  wire                   swap_marker_valid,
    output wire                   swap_marker_ready,
    input  wire                   swap_marker_bank,
    output reg                    swap_pending,
    output reg  [15:0]            swap_event,
    output reg                    swap_draining,
    output reg                    refusal_toggle,
    input  wire                   held_table,
    input  wire                   held_bank,
    input  wire                   held_pending,
    input  wire [15:0]            held_event,
    input  wire                   held_draining,
    input  wire                   held_refusal,
    input  wire                   held_seen,
    input  wire [15:0]            held_newest,
    input  wire [15:0]            held_origin,
    input  wire [1:0]             held_started,
    input  wire                   held_valid,
    input  wire                   table_lost,
    output reg                    table_valid,
    output reg                    active_bank,
    output reg                    event_seen,
    output reg  [15:0]            newest_event,
    output reg  [15:0]            origin_event,
    output reg  [1:0]             port_started,
    output wire                   state_valid,

    input  wire [1:0]             closed_seen,
    input  wire [15:0]            closed_event_a,
    input  wire [15:0]            closed_event_b,

    input  wire                   retire_running,
    input  wire [COUNT_WIDTH-1:0] retired_seeds_a_gray,
    input  wire [COUNT_WIDTH-1:0] retired_seeds_b_gray,
    input  wire [COUNT_WIDTH-1:0] retired_groups_a_gray,
    input  wire [COUNT_WIDTH-1:0] retired_groups_b_gray,
    input  wire [COUNT_WIDTH-1:0] delivered_groups_a_gray,
    input  wire [COUNT_WIDTH-1:0] delivered_groups_b_gray,

    input  wire [COUNT_WIDTH-1:0] busy_seeds,
    input  wire [COUNT_WIDTH-1:0] busy_groups,
    input  wire [COUNT_WIDTH-1:0] busy_port_seeds,
    input  wire [COUNT_WIDTH-1:0] busy_port_groups,
    output reg                    busy_a,
    output reg                    busy_b,
    output reg  [COUNT_WIDTH-1:0] backlog_seeds,
    output reg  [COUNT_WIDTH-1:0] backlog_groups,
    output reg                    port_a_down,
    output reg                    port_b_down,
    output reg                    retrain_a,
    output reg                    retrain_b,

    output reg  [31:0]            merged_seeds_a,
    output reg  [31:0]            merged_seeds_b,
    output reg  [31:0]            merged_groups,
    output reg  [31:0]            swaps_applied
);

    localparam KIND_END_OF_EVENT = 2'd1;
    localparam HALF_COUNT        = {1'b1, {(COUNT_WIDTH-1){1'b0}}};

    // a is later than b when (a - b) mod 2^16 is in 1 ... 2^15 - 1
    function later;
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] difference;
        begin
            difference = a - b;
            later = (difference != 16'd0) && !difference[15];
        end
    endfunction

    function [COUNT_WIDTH-1:0] gray_to_binary;
        input [COUNT_WIDTH-1:0] gray;
        integer i;
        begin
            gray_to_binary[COUNT_WIDTH-1] = gray[COUNT_WIDTH-1];
            for (i = COUNT_WIDTH - 2; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // -----------------------------------------------------------------------
    // Run enable
    // -----------------------------------------------------------------------

    // The retire counts restart whenever the fit domain is reset, so merging
    // and bank release wait until they have been steady for four cycles.
    // After an acc reset the unit runs only once the held bank state has
    // settled, and it takes that state back in every cycle until then.
    reg       running;
    reg [3:0] retire_history;
    wire      retire_stable      = &retire_history;
    wire      retire_stable_next = &{retire_history[2:0], retire_running};

    // Yosys would merge the running flag with the identical ones of other
    // units, so this unit keeps its own copy.
    (* keep *)
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running        <= 1'b0;
            retire_history <= 4'd0;
        end else begin
            running        <= running || held_valid;
            retire_history <= {retire_history[2:0], retire_running};
        end
    end

    // Merging waits for a loaded table and pauses for the cycle in which a
    // swap event is fixed.
    reg  swap_fixing;
    wire merge_enable = running && retire_stable && table_valid && !swap_fixing;

    assign state_valid = running;

    // -----------------------------------------------------------------------
    // Input registers
    // -----------------------------------------------------------------------

    // Each port has a head and a spare row register, so the port's ready
    // comes from a flip-flop and the merge works on registered rows. The
    // new-group compare of a descriptor is made when it enters and kept
    // with the row. Its port's group state cannot move in between, because
    // the previous descriptor of that port left seven rows earlier.
    wire [1:0]   in_valid = {port_b_valid, port_a_valid};
    wire [143:0] in_data  = {port_b_data, port_a_data};
    wire [1:0]   in_last  = {port_b_last, port_a_last};

    reg  [1:0]   in_space;
    reg  [1:0]   head_valid;
    reg  [143:0] head_data;
    reg  [1:0]   head_last;
    reg  [1:0]   head_new_group;
    reg  [1:0]   head_end_of_event;
    reg  [1:0]   spare_valid;
    reg  [143:0] spare_data;
    reg  [1:0]   spare_last;
    reg  [1:0]   spare_new_group;
    reg  [1:0]   spare_end_of_event;
    wire [1:0]   head_pop;

    reg  [1:0]  group_open;
    reg  [31:0] group_event;
    reg  [15:0] group_index;
    reg  [1:0]  group_bank;

    assign port_a_ready = in_space[0];
    assign port_b_ready = in_space[1];

    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : inputs
            wire [71:0] data         = in_data[port*72 +: 72];
            wire        take         = in_valid[port] && in_space[port];
            wire        end_of_event = data[54:53] == KIND_END_OF_EVENT;
            wire        new_group_in = !end_of_event &&
                                       (data[38] || !group_open[port] ||
                                        data[15:0] != group_event[port*16 +: 16] ||
                                        data[23:16] != group_index[port*8 +: 8]);
            wire        head_free    = head_pop[port] || !head_valid[port];
            wire        spare_next   = head_free ? spare_valid[port] && take
                                                 : spare_valid[port] || take;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    in_space[port]    <= 1'b0;
                    head_valid[port]  <= 1'b0;
                    spare_valid[port] <= 1'b0;
                end else begin
                    in_space[port]    <= retire_stable_next && !spare_next;
                    spare_valid[port] <= spare_next;
                    if (head_free)
                        head_valid[port] <= spare_valid[port] || take;
                end
            end

            always @(posedge clock) begin
                if (head_free && spare_valid[port]) begin
                    head_data[port*72 +: 72]  <= spare_data[port*72 +: 72];
                    head_last[port]           <= spare_last[port];
                    head_new_group[port]      <= spare_new_group[port];
                    head_end_of_event[port]   <= spare_end_of_event[port];
                end else if (head_free) begin
                    head_data[port*72 +: 72]  <= data;
                    head_last[port]           <= in_last[port];
                    head_new_group[port]      <= new_group_in;
                    head_end_of_event[port]   <= end_of_event;
                end
                // Written on every take, so its enable does not wait on
                // head_pop. A row that goes straight to the head leaves the
                // spare invalid, and the spare is read only while valid.
                if (take) begin
                    spare_data[port*72 +: 72] <= data;
                    spare_last[port]          <= in_last[port];
                    spare_new_group[port]     <= new_group_in;
                    spare_end_of_event[port]  <= end_of_event;
                end
            end
        end
    endgenerate

    // Rows held here count with the block buffer's level
    localparam TOTAL_WIDTH = LEVEL_WIDTH + 1;

    reg  [TOTAL_WIDTH-1:0] level_total_a;
    reg  [TOTAL_WIDTH-1:0] level_total_b;
    reg  [1:0]             level_ready;
    wire [TOTAL_WIDTH-1:0] level_sum_a = {1'b0, port_a_level} + head_valid[0] + spare_valid[0];
    wire [TOTAL_WIDTH-1:0] level_sum_b = {1'b0, port_b_level} + head_valid[1] + spare_valid[1];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            level_total_a <= {TOTAL_WIDTH{1'b0}};
            level_total_b <= {TOTAL_WIDTH{1'b0}};
            level_ready   <= 2'b00;
        end else begin
            level_total_a <= level_sum_a;
            level_total_b <= level_sum_b;
            level_ready   <= {level_sum_b >= SLOT_ROWS, level_sum_a >= SLOT_ROWS};
        end
    end

    // -----------------------------------------------------------------------
    // Slot arbitration
    // -----------------------------------------------------------------------

    reg        active;
    reg        current_port;
    reg        older_b;

    wire slot_ready_a = head_valid[0] && (head_last[0] || level_ready[0]);
    wire slot_ready_b = head_valid[1] && (head_last[1] || level_ready[1]);

    wire waiting_a = slot_ready_a && !(active && !current_port);
    wire waiting_b = slot_ready_b && !(active &&  current_port);

    // The port whose head slot has waited longer goes first, port A on a tie.
    wire pick_b    = waiting_b && (!waiting_a || older_b);
    wire select_b  = active ? current_port : pick_b;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            older_b <= 1'b0;
        else if (waiting_a != waiting_b)
            older_b <= waiting_b;
        else if (!waiting_a)
            older_b <= 1'b0;
    end

    wire [71:0] row_data  = select_b ? head_data[143:72] : head_data[71:0];
    wire        row_last  = select_b ? head_last[1] : head_last[0];

    // -----------------------------------------------------------------------
    // Descriptor
    // -----------------------------------------------------------------------

    wire [15:0] row_event        = row_data[15:0];
    wire [7:0]  row_group        = row_data[23:16];
    wire [11:0] row_sector       = row_data[35:24];
    wire        row_group_last   = row_data[39];
    wire        row_end_of_event = select_b ? head_end_of_event[1] : head_end_of_event[0];

    wire new_group      = select_b ? head_new_group[1] : head_new_group[0];
    wire open_bank_here = select_b ? group_bank[1] : group_bank[0];

    // Both ports are compared with the swap event in parallel so that the
    // port choice stays off the compare path. While the old bank drains,
    // events before the swap event keep it.
    wire old_event_a = later(swap_event, head_data[15:0]);
    wire old_event_b = later(swap_event, head_data[87:72]);
    wire old_event   = swap_pending && (select_b ? old_event_b : old_event_a);
    wire event_bank  = old_event ? !active_bank : active_bank;

    // A port that was already streaming when the first event F was merged
    // from the other port can still bring events before F. Their slots
    // leave as end-of-event slots of closed events, which every later unit
    // passes over, so that port starts at F. The compare feeds only
    // registers, so it stays off the merge control path.
    wire early_a     = event_seen && !port_started[0] && later(origin_event, head_data[15:0]);
    wire early_b     = event_seen && !port_started[1] && later(origin_event, head_data[87:72]);
    wire row_discard = select_b ? early_b : early_a;
    wire row_closing = row_end_of_event || row_discard;
    wire row_bank    = (new_group || row_end_of_event) ? event_bank : open_bank_here;

    // -----------------------------------------------------------------------
    // Output skid buffer
    // -----------------------------------------------------------------------

    reg        output_valid;
    reg [72:0] output_row;
    reg        skid_valid;
    reg [72:0] skid_row;

    wire output_space = !skid_valid;
    wire request_free = !request_valid || request_ready;

    // A new group's descriptor waits for a free request register so that no
    // group leaves without its constant request. Each port's accept is
    // formed from its own head registers and the arbitration picks one of
    // the two at the end, so the port choice and the row checks run side by
    // side.
    wire [1:0] descriptor_hold = head_last & head_new_group & {2{!request_free}};
    wire [1:0] head_accept     = {2{merge_enable && output_space}} & head_valid & ~descriptor_hold;
    wire [1:0] head_chosen     = active ? {current_port, !current_port}
                                        : {pick_b && slot_ready_b, !pick_b && slot_ready_a};
    wire [1:0] head_early      = {early_b, early_a};

    assign head_pop = head_chosen & head_accept;

    wire [1:0] descriptor_taken = head_pop & head_last;
    wire [1:0] seed_admitted    = descriptor_taken & ~(head_end_of_event | head_early);
    wire [1:0] group_admitted   = descriptor_taken & head_new_group & ~head_early;

    wire row_accept        = |head_pop;
    wire descriptor_accept = |descriptor_taken;
    wire admit_group       = |group_admitted;

    wire [1:0]  row_kind = row_discard ? KIND_END_OF_EVENT : row_data[54:53];
    wire [72:0] row_out  = {row_last,
                            row_last ? {row_data[71:55], row_kind, row_data[52:38], row_bank, row_data[36:0]}
                                     : row_data};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
            output_row   <= 73'd0;
            skid_valid   <= 1'b0;
            skid_row     <= 73'd0;
        end else if (seed_ready || !output_valid) begin
            if (skid_valid) begin
                output_row   <= skid_row;
                output_valid <= 1'b1;
                skid_valid   <= 1'b0;
            end else begin
                output_row   <= row_out;
                output_valid <= row_accept;
            end
        end else if (row_accept) begin
            skid_row   <= row_out;
            skid_valid <= 1'b1;
        end
    end

    assign seed_valid = output_valid;
    assign seed_data  = output_row[71:0];
    assign seed_last  = output_row[72];

    // -----------------------------------------------------------------------
    // Slot and group state
    // -----------------------------------------------------------------------

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            active       <= 1'b0;
            current_port <= 1'b0;
        end else if (row_accept) begin
            active       <= !row_last;
            current_port <= select_b;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            group_open  <= 2'b00;
            group_event <= 32'd0;
            group_index <= 16'd0;
            group_bank  <= 2'b00;
        end else if (descriptor_accept) begin
            if (select_b) begin
                group_open[1]       <= !row_closing && !row_group_last;
                group_event[31:16]  <= row_event;
                group_index[15:8]   <= row_group;
                group_bank[1]       <= row_bank;
            end else begin
                group_open[0]       <= !row_closing && !row_group_last;
                group_event[15:0]   <= row_event;
                group_index[7:0]    <= row_group;
                group_bank[0]       <= row_bank;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Constant request
    // -----------------------------------------------------------------------

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            request_valid  <= 1'b0;
            request_sector <= 12'd0;
            request_bank   <= 1'b0;
            request_port   <= 1'b0;
            request_group  <= 8'd0;
        end else if (request_free) begin
            // The request fields follow the chosen row in every free cycle
            // and only the valid flag waits for the admission, which keeps
            // the merge decision off their enables.
            request_valid  <= admit_group;
            request_sector <= row_sector;
            request_bank   <= row_bank;
            request_port   <= select_b;
            request_group  <= row_group;
        end
    end

    // -----------------------------------------------------------------------
    // Events seen
    // -----------------------------------------------------------------------

    wire        newer_a          = later(head_data[15:0], newest_event);
    wire        newer_b          = later(head_data[87:72], newest_event);
    wire        newest_moves     = descriptor_accept && (!event_seen || (select_b ? newer_b : newer_a));
    wire        event_seen_next  = event_seen || descriptor_accept;
    wire [15:0] newest_next      = newest_moves ? row_event : newest_event;

    // The newest event is kept with the bank state through an acc reset, so
    // a swap after the reset still lands after every event already admitted.
    // A port counts as started from its first slot at or after F, or once
    // it is down after F, because it then resumes only after the framer's
    // decided event.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            event_seen   <= 1'b0;
            newest_event <= 16'd0;
            origin_event <= 16'd0;
            port_started <= 2'b00;
        end else if (!running) begin
            event_seen   <= held_seen;
            newest_event <= held_newest;
            origin_event <= held_origin;
            port_started <= held_started;
        end else begin
            event_seen   <= event_seen_next;
            newest_event <= newest_next;
            if (descriptor_accept && !event_seen)
                origin_event <= row_event;
            if ((descriptor_taken[0] && !early_a) || (event_seen && port_a_down))
                port_started[0] <= 1'b1;
            if ((descriptor_taken[1] && !early_b) || (event_seen && port_b_down))
                port_started[1] <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Retire and delivery counts
    // -----------------------------------------------------------------------

    // Each count arrives Gray coded through a synchronizer and is turned
    // into the number of steps taken since the previous cycle.
    localparam COUNTS = 6;

    wire [COUNTS*COUNT_WIDTH-1:0] count_gray = {delivered_groups_b_gray, delivered_groups_a_gray,
                                                retired_groups_b_gray,   retired_groups_a_gray,
                                                retired_seeds_b_gray,    retired_seeds_a_gray};
    reg  [COUNTS*COUNT_WIDTH-1:0] count_now;
    reg  [COUNTS*COUNT_WIDTH-1:0] count_before;
    wire [COUNTS*COUNT_WIDTH-1:0] count_step;

    genvar index;
    generate
        for (index = 0; index < COUNTS; index = index + 1) begin : counts
            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    count_now[index*COUNT_WIDTH +: COUNT_WIDTH]    <= {COUNT_WIDTH{1'b0}};
                    count_before[index*COUNT_WIDTH +: COUNT_WIDTH] <= {COUNT_WIDTH{1'b0}};
                end else begin
                    count_now[index*COUNT_WIDTH +: COUNT_WIDTH]    <=
                        gray_to_binary(count_gray[index*COUNT_WIDTH +: COUNT_WIDTH]);
                    count_before[index*COUNT_WIDTH +: COUNT_WIDTH] <=
                        count_now[index*COUNT_WIDTH +: COUNT_WIDTH];
                end
            end
            assign count_step[index*COUNT_WIDTH +: COUNT_WIDTH] =
                count_now[index*COUNT_WIDTH +: COUNT_WIDTH] - count_before[index*COUNT_WIDTH +: COUNT_WIDTH];
        end
    endgenerate

    wire [COUNT_WIDTH-1:0] retired_groups_a = count_now[2*COUNT_WIDTH +: COUNT_WIDTH];
    wire [COUNT_WIDTH-1:0] retired_groups_b = count_now[3*COUNT_WIDTH +: COUNT_WIDTH];

    // -----------------------------------------------------------------------
    // Backlog
    // -----------------------------------------------------------------------

    // Admissions reach the counters one cycle late to keep the counter
    // arithmetic off the merge path.
    reg admit_seed_a, admit_seed_b, admit_group_a, admit_group_b;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            admit_seed_a  <= 1'b0;
            admit_seed_b  <= 1'b0;
            admit_group_a <= 1'b0;
            admit_group_b <= 1'b0;
        end else begin
            admit_seed_a  <= seed_admitted[0];
            admit_seed_b  <= seed_admitted[1];
            admit_group_a <= group_admitted[0];
            admit_group_b <= group_admitted[1];
        end
    end

    // count plus admitted less retired, floored at zero
    function [COUNT_WIDTH-1:0] backlog_step;
        input [COUNT_WIDTH-1:0] count;
        input                   admitted;
        input [COUNT_WIDTH-1:0] retired;
        reg   [COUNT_WIDTH:0]   raised;
        begin
            raised = {1'b0, count} + {{COUNT_WIDTH{1'b0}}, admitted};
            if ({1'b0, retired} >= raised)
                backlog_step = {COUNT_WIDTH{1'b0}};
            else if (raised[COUNT_WIDTH])
                backlog_step = {COUNT_WIDTH{1'b1}};
            else
                backlog_step = raised[COUNT_WIDTH-1:0] - retired;
        end
    endfunction

    // Seeds count until the framer retires them, groups until their
    // constant set is delivered. Both floor at zero, so a count that
    // restarts in a fit-domain reset can only lower them.
    wire [COUNTS-1:0] admissions = {admit_group_b, admit_group_a, admit_group_b, admit_group_a,
                                    admit_seed_b, admit_seed_a};
    reg  [COUNTS*COUNT_WIDTH-1:0] backlog;

    generate
        for (index = 0; index < COUNTS; index = index + 1) begin : backlogs
            always @(posedge clock or negedge reset_n) begin
                if (!reset_n)
                    backlog[index*COUNT_WIDTH +: COUNT_WIDTH] <= {COUNT_WIDTH{1'b0}};
                else if (!retire_stable)
                    backlog[index*COUNT_WIDTH +: COUNT_WIDTH] <= {COUNT_WIDTH{1'b0}};
                else
                    backlog[index*COUNT_WIDTH +: COUNT_WIDTH] <=
                        backlog_step(backlog[index*COUNT_WIDTH +: COUNT_WIDTH], admissions[index],
                                     count_step[index*COUNT_WIDTH +: COUNT_WIDTH]);
            end
        end
    endgenerate

    wire [COUNT_WIDTH-1:0] flight_seeds_a   = backlog[0*COUNT_WIDTH +: COUNT_WIDTH];
    wire [COUNT_WIDTH-1:0] flight_seeds_b   = backlog[1*COUNT_WIDTH +: COUNT_WIDTH];
    wire [COUNT_WIDTH-1:0] flight_groups_a  = backlog[2*COUNT_WIDTH +: COUNT_WIDTH];
    wire [COUNT_WIDTH-1:0] flight_groups_b  = backlog[3*COUNT_WIDTH +: COUNT_WIDTH];
    wire [COUNT_WIDTH-1:0] waiting_groups_a = backlog[4*COUNT_WIDTH +: COUNT_WIDTH];
    wire [COUNT_WIDTH-1:0] waiting_groups_b = backlog[5*COUNT_WIDTH +: COUNT_WIDTH];

    // Seeds still in a port buffer count as backlog, a partial slot as one.
    localparam SUM_WIDTH = (COUNT_WIDTH > LEVEL_WIDTH ? COUNT_WIDTH : LEVEL_WIDTH) + 2;

    function [SUM_WIDTH-1:0] widen;
        input [COUNT_WIDTH-1:0] value;
        widen = {{(SUM_WIDTH-COUNT_WIDTH){1'b0}}, value};
    endfunction

    function [SUM_WIDTH-1:0] slots_in;
        input [TOTAL_WIDTH-1:0] level;
        slots_in = {{(SUM_WIDTH-TOTAL_WIDTH+3){1'b0}}, level[TOTAL_WIDTH-1:3]} +
                   {{(SUM_WIDTH-1){1'b0}}, level[2:0] != 3'd0};
    endfunction

    // The seed sums are registered, which delays the seed busy by one
    // cycle. The group busy stays on the backlog registers, because its
    // window sets the bound for 1-seed groups.
    reg  [SUM_WIDTH-1:0] seeds_a;
    reg  [SUM_WIDTH-1:0] seeds_b;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            seeds_a <= {SUM_WIDTH{1'b0}};
            seeds_b <= {SUM_WIDTH{1'b0}};
        end else begin
            seeds_a <= widen(flight_seeds_a) + slots_in(level_total_a);
            seeds_b <= widen(flight_seeds_b) + slots_in(level_total_b);
        end
    end

    wire [SUM_WIDTH-1:0] seeds_total  = seeds_a + seeds_b;
    wire [SUM_WIDTH-1:0] groups_total = widen(waiting_groups_a) + widen(waiting_groups_b);

    wire total_busy = seeds_total  >= widen(busy_seeds) ||
                      groups_total >= widen(busy_groups);
    wire busy_own_a = seeds_a >= widen(busy_port_seeds) || waiting_groups_a >= busy_port_groups;
    wire busy_own_b = seeds_b >= widen(busy_port_seeds) || waiting_groups_b >= busy_port_groups;

    // A group whose last seeds never come is closed by the framer only once
    // its port is down, so one open group with no seed in flight counts as
    // drained.
    wire drained_a = flight_seeds_a == {COUNT_WIDTH{1'b0}} && flight_groups_a <= {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
    wire drained_b = flight_seeds_b == {COUNT_WIDTH{1'b0}} && flight_groups_b <= {{(COUNT_WIDTH-1){1'b0}}, 1'b1};

    // A port is down once it has lost lock and nothing of it is left in the
    // port buffer or in flight. The level, not the valid flag, is tested,
    // because a block still crossing from the port buffer shows only in the
    // level, and the condition must hold for four cycles so that rows
    // written just before the lock fell have reached the level.
    wire quiet_a = !port_a_locked && level_total_a == {TOTAL_WIDTH{1'b0}} && retire_stable && drained_a;
    wire quiet_b = !port_b_locked && level_total_b == {TOTAL_WIDTH{1'b0}} && retire_stable && drained_b;
    reg  [2:0] quiet_age_a;
    reg  [2:0] quiet_age_b;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            quiet_age_a <= 3'd0;
            quiet_age_b <= 3'd0;
        end else begin
            quiet_age_a <= !quiet_a ? 3'd0 : quiet_age_a + {2'd0, quiet_age_a != 3'd4};
            quiet_age_b <= !quiet_b ? 3'd0 : quiet_age_b + {2'd0, quiet_age_b != 3'd4};
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy_a         <= 1'b1;
            busy_b         <= 1'b1;
            backlog_seeds  <= {COUNT_WIDTH{1'b0}};
            backlog_groups <= {COUNT_WIDTH{1'b0}};
            port_a_down    <= 1'b0;
            port_b_down    <= 1'b0;
        end else begin
            busy_a         <= !port_a_locked || !table_valid || total_busy || busy_own_a;
            busy_b         <= !port_b_locked || !table_valid || total_busy || busy_own_b;
            backlog_seeds  <= |seeds_total[SUM_WIDTH-1:COUNT_WIDTH] ? {COUNT_WIDTH{1'b1}} :
                                                                       seeds_total[COUNT_WIDTH-1:0];
            backlog_groups <= |groups_total[SUM_WIDTH-1:COUNT_WIDTH] ? {COUNT_WIDTH{1'b1}} :
                                                                        groups_total[COUNT_WIDTH-1:0];
            port_a_down    <= quiet_a && quiet_age_a == 3'd4;
            port_b_down    <= quiet_b && quiet_age_b == 3'd4;
        end
    end

    // -----------------------------------------------------------------------
    // Bank swap
    // -----------------------------------------------------------------------

    reg  [COUNT_WIDTH-1:0] admitted_groups_a;
    reg  [COUNT_WIDTH-1:0] admitted_groups_b;
    reg  [COUNT_WIDTH-1:0] old_mark_a;
    reg  [COUNT_WIDTH-1:0] old_mark_b;

    wire [COUNT_WIDTH-1:0] admitted_next_a = admitted_groups_a + admit_group_a;
    wire [COUNT_WIDTH-1:0] admitted_next_b = admitted_groups_b + admit_group_b;

    // A marker is taken in one cycle and the swap event is fixed in the next
    // from the registered newest event, which then includes every slot
    // merged with the old bank.
    wire swap_accept = swap_marker_valid && swap_marker_ready;
    wire swap_taken  = swap_fixing && event_seen && table_valid;

    // The marker ready is registered and falls in the cycle after a take
    reg marker_space;
    assign swap_marker_ready = marker_space;

    // The old-bank marks follow the admissions one cycle late, and no
    // release is decided while a mark is still to be moved.
    reg swap_bank;
    reg old_admit_a;
    reg old_admit_b;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            marker_space <= 1'b0;
            swap_fixing  <= 1'b0;
            swap_bank    <= 1'b0;
            old_admit_a  <= 1'b0;
            old_admit_b  <= 1'b0;
        end else begin
            marker_space <= running && !swap_pending && !swap_draining && !swap_fixing && !swap_accept;
            swap_fixing  <= swap_accept;
            if (swap_accept)
                swap_bank    <= swap_marker_bank;
            old_admit_a  <= group_admitted[0] && swap_pending && (row_bank != active_bank);
            old_admit_b  <= group_admitted[1] && swap_pending && (row_bank != active_bank);
        end
    end

    // E is dropped once the framer has emitted the status of E - 1 for both
    // ports. The framer's copy lags and can only be behind, which delays
    // the drop and never advances it. The compare is registered and is
    // cleared while E is being fixed, so it never uses the previous E.
    reg  [15:0] last_old_event;
    reg         event_passed;
    wire passed_a = closed_seen[0] && !later(last_old_event, closed_event_a);
    wire passed_b = closed_seen[1] && !later(last_old_event, closed_event_b);
    wire drop_now = swap_pending && event_passed;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            event_passed <= 1'b0;
        else
            event_passed <= running && !swap_fixing && passed_a && passed_b;
    end

    // A locked port that brings nothing while the swap waits for its status
    // of E - 1 is retrained after 2^STALL_LOG2 cycles (218 us). It is then
    // down, its status closes with the other port's and E can drop, so E
    // never stays long enough to leave the wrap-safe range.
    reg  [STALL_LOG2:0] stall_age_a;
    reg  [STALL_LOG2:0] stall_age_b;
    reg                 starved_a;
    reg                 starved_b;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            starved_a   <= 1'b0;
            starved_b   <= 1'b0;
            stall_age_a <= {(STALL_LOG2+1){1'b0}};
            stall_age_b <= {(STALL_LOG2+1){1'b0}};
            retrain_a   <= 1'b0;
            retrain_b   <= 1'b0;
        end else begin
            starved_a   <= running && swap_pending && !passed_a && port_a_locked &&
                           level_total_a == {TOTAL_WIDTH{1'b0}};
            starved_b   <= running && swap_pending && !passed_b && port_b_locked &&
                           level_total_b == {TOTAL_WIDTH{1'b0}};
            stall_age_a <= !starved_a ? {(STALL_LOG2+1){1'b0}} :
                           stall_age_a + {{STALL_LOG2{1'b0}}, !stall_age_a[STALL_LOG2]};
            stall_age_b <= !starved_b ? {(STALL_LOG2+1){1'b0}} :
                           stall_age_b + {{STALL_LOG2{1'b0}}, !stall_age_b[STALL_LOG2]};
            retrain_a   <= starved_a && stall_age_a[STALL_LOG2];
            retrain_b   <= starved_b && stall_age_b[STALL_LOG2];
        end
    end

    wire [COUNT_WIDTH-1:0] old_left_a = old_mark_a - retired_groups_a;
    wire [COUNT_WIDTH-1:0] old_left_b = old_mark_b - retired_groups_b;
    wire old_retired_a = (old_left_a == {COUNT_WIDTH{1'b0}}) || (old_left_a >= HALF_COUNT);
    wire old_retired_b = (old_left_b == {COUNT_WIDTH{1'b0}}) || (old_left_b >= HALF_COUNT);

    // The release terms are registered, so a mark that moves in either of
    // the last two cycles holds the release back.
    reg  release_ready;
    reg  mark_moved;
    wire mark_moving = swap_taken || old_admit_a || old_admit_b;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            release_ready <= 1'b0;
            mark_moved    <= 1'b0;
        end else begin
            release_ready <= old_retired_a && old_retired_b;
            mark_moved    <= mark_moving;
        end
    end

    wire release_now = swap_draining && !swap_pending && retire_stable && release_ready
                       && !mark_moving && !mark_moved;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            admitted_groups_a <= {COUNT_WIDTH{1'b0}};
            admitted_groups_b <= {COUNT_WIDTH{1'b0}};
            old_mark_a        <= {COUNT_WIDTH{1'b0}};
            old_mark_b        <= {COUNT_WIDTH{1'b0}};
        end else if (!retire_stable) begin
            admitted_groups_a <= retired_groups_a;
            admitted_groups_b <= retired_groups_b;
            old_mark_a        <= retired_groups_a;
            old_mark_b        <= retired_groups_b;
        end else begin
            admitted_groups_a <= admitted_next_a;
            admitted_groups_b <= admitted_next_b;
            if (swap_taken || old_admit_a)
                old_mark_a <= admitted_next_a;
            if (swap_taken || old_admit_b)
                old_mark_b <= admitted_next_b;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            swap_pending   <= 1'b0;
            swap_draining  <= 1'b0;
            swap_event     <= 16'd0;
            last_old_event <= 16'd0;
            table_valid    <= 1'b0;
            active_bank    <= 1'b0;
            refusal_toggle <= 1'b0;
        end else begin
            // The bank state survives an acc-domain reset in the fit domain
            // and is taken back from there, a swap still draining included.
            // The fit side releases the old bank when its copy shows the
            // drain ended, so a release is never lost or repeated here.
            if (!running) begin
                table_valid    <= held_table;
                active_bank    <= held_bank;
                swap_pending   <= held_pending;
                swap_draining  <= held_draining;
                swap_event     <= held_event;
                last_old_event <= held_event - 16'd1;
                refusal_toggle <= held_refusal;
            end else if (table_lost) begin
                // Both banks lost their contents, so merging stops, busy is
                // raised and a drain in progress ends at once. The next swap
                // then applies at once, as one before any event does. A
                // marker being fixed now is refused, because its bank is lost
                // too, and the refusal reopens the loader on the same bank.
                table_valid    <= 1'b0;
                swap_pending   <= 1'b0;
                swap_draining  <= 1'b0;
                if (swap_fixing)
                    refusal_toggle <= !refusal_toggle;
            end else if (swap_fixing && !swap_taken) begin
                table_valid    <= 1'b1;
                active_bank    <= swap_bank;
            end else if (swap_fixing) begin
                table_valid    <= 1'b1;
                active_bank    <= swap_bank;
                swap_pending   <= 1'b1;
                swap_draining  <= 1'b1;
                swap_event     <= newest_event + 16'd1;
                last_old_event <= newest_event;
            end else begin
                if (drop_now)
                    swap_pending  <= 1'b0;
                if (release_now)
                    swap_draining <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            merged_seeds_a <= 32'd0;
            merged_seeds_b <= 32'd0;
            merged_groups  <= 32'd0;
            swaps_applied  <= 32'd0;
        end else begin
            merged_seeds_a <= merged_seeds_a + admit_seed_a;
            merged_seeds_b <= merged_seeds_b + admit_seed_b;
            merged_groups  <= merged_groups  + (admit_group_a || admit_group_b);
            swaps_applied  <= swaps_applied  + (swap_fixing && !table_lost);
        end
    end

endmodule
