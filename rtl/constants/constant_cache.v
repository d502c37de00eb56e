// ============================================================================
// constant_cache.v  Constant set cache, engine slots and fit dispatch
// ============================================================================

module constant_cache #(
    parameter COUNT_WIDTH  = 10,
    parameter LINE_BITS    = 5,
    parameter QUEUE_BITS   = 4,
    parameter QUIET_CYCLES = 512
) (
    input  wire                   clock,
    input  wire                   reset_n,
    input  wire                   upstream_running,
    input  wire                   memory_running,

    input  wire                   request_valid,
    output wire                   request_ready,
    input  wire [11:0]            request_sector,
    input  wire                   request_bank,
    input  wire                   request_port,
    input  wire [7:0]             request_group,

    input  wire                   slot_in_valid,
    output wire                   slot_in_ready,
    input  wire [71:0]            slot_in_data,
    input  wire                   slot_in_last,

    output wire                   slot_out_valid,
    input  wire                   slot_out_ready,
    output wire [71:0]            slot_out_data,
    output wire                   slot_out_last,

    output reg                    read_request_valid,
    input  wire                   read_request_ready,
    output reg  [12:0]            read_request_set,
    input  wire                   read_data_valid,
    output wire                   read_data_ready,
    input  wire [31:0]            read_data,
    input  wire                   read_data_last,

    output reg                    const_valid,
    output reg  [1:0]             const_slot,
    output reg  [3:0]             const_beat,
    output reg  [215:0]           const_data,

    input  wire                   bank_release,
    input  wire                   released_bank,

    input  wire                   retire_valid,
    input  wire [1:0]             retire_slot,

    output reg  [COUNT_WIDTH-1:0] delivered_groups_a_gray,
    output reg  [COUNT_WIDTH-1:0] delivered_groups_b_gray,
    output reg                    cache_hit,
    output reg                    cache_miss
);

    localparam SLOTS       = 4;
    localparam LINES       = 1 << LINE_BITS;
    localparam QUEUE_DEPTH = 1 << QUEUE_BITS;
    localparam BEATS       = 14;
    localparam SDRAM_WORDS = 90;
    localparam REF_WIDTH   = 6;

    localparam [1:0] SLOT_EMPTY   = 2'd0;
    localparam [1:0] SLOT_FILLING = 2'd1;
    localparam [1:0] SLOT_READY   = 2'd2;

    localparam [1:0] LINE_INVALID  = 2'd0;
    localparam [1:0] LINE_FETCHING = 2'd1;
    localparam [1:0] LINE_VALID    = 2'd2;

    // one-hot decision bits
    localparam DECIDE_JOIN     = 0;
    localparam DECIDE_HIT      = 1;
    localparam DECIDE_MISS     = 2;
    localparam DECIDE_ATTACH   = 3;
    localparam DECIDE_PREFETCH = 4;

    localparam [1:0] READS = 2'd2;

    integer s, n, u, v, w, g, t, e, r, f, h, p, c, q, i, m, x;

    // no transfer is taken in reset or in the cycle it ends
    reg running;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            running <= 1'b0;
        else
            running <= 1'b1;

    // The release comes from the bank state across the die, so it is
    // registered here and only the copy is used. bank_state tells the loader
    // on the edge that ends this copy.
    reg invalidate;
    reg invalidated_bank;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            invalidate       <= 1'b0;
            invalidated_bank <= 1'b0;
        end else begin
            invalidate       <= bank_release;
            invalidated_bank <= released_bank;
        end

    // ------------------------------------------------------------------------
    // Request input
    // ------------------------------------------------------------------------

    wire        held_valid;
    wire [21:0] held_request;
    wire        held_pop;

    constant_cache_skid #(
        .WIDTH (22)
    ) request_input (
        .clock     (clock),
        .reset_n   (reset_n),
        .enable    (running),
        .flush     (!upstream_running),
        .in_valid  (request_valid),
        .in_ready  (request_ready),
        .in_data   ({request_group, request_port, request_bank, request_sector}),
        .out_valid (held_valid),
        .out_ready (held_pop),
        .out_data  (held_request)
    );

    wire [11:0] held_sector = held_request[11:0];
    wire        held_bank   = held_request[12];
    wire        held_port   = held_request[13];
    wire [7:0]  held_group  = held_request[21:14];

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    reg [1:0]           slot_state  [0:SLOTS-1];
    reg [11:0]          slot_sector [0:SLOTS-1];
    reg                 slot_bank   [0:SLOTS-1];
    reg [REF_WIDTH-1:0] group_refs  [0:SLOTS-1];
    reg [REF_WIDTH-1:0] seed_refs   [0:SLOTS-1];
    reg [SLOTS-1:0]     group_idle;
    reg [SLOTS-1:0]     seed_idle;
    reg [4:0]           waiting_a   [0:SLOTS-1];
    reg [4:0]           waiting_b   [0:SLOTS-1];

    reg [1:0]           line_state  [0:LINES-1];
    reg [11:0]          line_sector [0:LINES-1];
    reg                 line_bank   [0:LINES-1];

    reg [SLOTS-1:0]     slot_broadcast;
    reg [SLOTS-1:0]     slot_free;
    reg [SLOTS-1:0]     group_taken;

    // A slot stays taken while a broadcast into it is under way, even after
    // an invalidation, so that the broadcast never lands in a new owner.
    // A reference taken in the last cycle is still on its way to the count.
    always @(*)
        for (s = 0; s < SLOTS; s = s + 1)
            slot_free[s] = group_idle[s] && seed_idle[s] &&
                           slot_state[s] != SLOT_FILLING && !slot_broadcast[s] &&
                           !group_taken[s];

    wire two_free = (slot_free[0] && (slot_free[1] || slot_free[2] || slot_free[3])) ||
                    (slot_free[1] && (slot_free[2] || slot_free[3])) ||
                    (slot_free[2] && slot_free[3]);

    // ------------------------------------------------------------------------
    // Read and broadcast state
    // ------------------------------------------------------------------------

    reg                 action_valid;
    reg [4:0]           action_decision;
    reg                 action_entry;

    // Set reads are kept in issue order, and the SDRAM returns them in that
    // order. The head is the read being filled.
    reg [1:0]           read_count;
    reg                 read_head;
    reg                 head_returned;
    reg                 entry_issued [0:1];
    reg                 entry_stale  [0:1];
    reg                 entry_owned  [0:1];
    reg [LINE_BITS-1:0] entry_line   [0:1];
    reg [1:0]           entry_slot   [0:1];
    reg [12:0]          entry_set    [0:1];

    reg                 bus_active;
    reg [3:0]           bus_beat;
    reg [1:0]           bus_slot;
    reg [LINE_BITS-1:0] bus_line;

    wire                 bus_free      = !bus_active;
    // The count's flags are registered with it
    reg                  head_valid;
    reg                  second_valid;
    reg                  read_room;
    wire [LINE_BITS-1:0] head_line     = entry_line[read_head];
    wire [1:0]           head_slot     = entry_slot[read_head];

    // A read of a released bank is still taken from the SDRAM in order, but
    // its set is neither kept nor broadcast. A prefetched set that no slot
    // has claimed yet is only kept in its line. The head stays while a slot
    // is being attached to it.
    //
    // The head flags (fill, park, drop) are registered one cycle ahead, so
    // no read queue lookup lies in front of the bus and the action stage. A
    // pop waits out the cycle of an invalidation, which marks the head stale
    // for the next cycle.
    reg  head_fill;
    reg  head_park;
    reg  head_drop;

    wire head_claim  = action_decision[DECIDE_ATTACH] && action_entry == read_head;
    wire fill_start  = bus_free && head_fill && !invalidate;
    wire fill_park   = head_park && !invalidate && !head_claim;
    wire fill_drop   = head_drop && !invalidate && !head_claim;
    wire read_pop    = fill_start || fill_park || fill_drop;

    // read_pop while the action stage is empty, for the lookup
    wire pop_idle    = !invalidate && ((bus_free && head_fill) || head_park || head_drop);
    // A read that leaves the queue makes room for a new one only in the
    // next cycle, which keeps the pop off the line table writes.
    wire [0:0] push_index = read_head ^ read_count[0];

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    // The lookup reads the tables as they stand at the start of the cycle and
    // hands its decision to the action stage. A new lookup waits until the
    // action stage is empty, so no decision is ever taken on stale tables.
    reg [1:0]           action_slot;
    reg [SLOTS-1:0]     slot_select;
    reg [LINE_BITS-1:0] action_line;
    reg [11:0]          action_sector;
    reg                 action_bank;
    reg                 action_port;
    reg [7:0]           action_group;
    reg                 action_orphan;

    reg                 orphan_valid;
    reg [11:0]          orphan_sector;
    reg                 orphan_bank;
    reg                 orphan_port;
    reg [7:0]           orphan_group;

    reg [QUEUE_BITS:0]  queue_count;
    reg                 queue_empty;
    reg                 recovering;
    reg                 resolver_waiting;

    wire        lookup_from_orphan = orphan_valid;
    wire        lookup_present     = orphan_valid || held_valid;
    wire [11:0] lookup_sector      = lookup_from_orphan ? orphan_sector : held_sector;
    wire        lookup_bank        = lookup_from_orphan ? orphan_bank   : held_bank;

    // The tables are compared with a registered copy of the request, which
    // keeps the request select off the 38 compares. A probe is only valid
    // while the copy equals the request, so a new request is probed one
    // cycle after it arrives.
    reg  [11:0] key_sector;
    reg         key_bank;
    reg         key_orphan;

    always @(posedge clock) begin
        key_sector <= lookup_sector;
        key_bank   <= lookup_bank;
        key_orphan <= lookup_from_orphan;
    end

    wire key_current = key_sector == lookup_sector && key_bank == lookup_bank &&
                       key_orphan == lookup_from_orphan;

    // Each group of eight lines compares with its own copy of the key, so
    // that no copy drives more than about ten compares. The keep attribute
    // stops synthesis from merging the copies.
    reg [13*LINES/8-1:0] line_keys;

    (* keep *)
    always @(posedge clock)
        for (x = 0; x < LINES / 8; x = x + 1)
            line_keys[13*x +: 13] <= {lookup_bank, lookup_sector};

    reg                 slot_found;
    reg                 free_found;
    reg                 attach_found;
    reg                 attach_entry;
    reg                 victim_found;
    reg [LINE_BITS-1:0] victim_line;
    reg [1:0]           slot_pointer;

    // Victim candidates, one cycle old. A probe is dropped after any write
    // that could make a line unusable in that cycle. The invalid lines are
    // kept as the lowest one of each group of eight.
    reg [LINES/8-1:0]       empty_groups;
    reg [3*LINES/8-1:0]     empty_offsets;
    reg [3:0]               usable_window;
    reg [4*LINE_BITS-1:0]   window_lines;
    reg                     table_written;

    // The four window lines are kept as registers, and the fetching state
    // as one flag a line, so that the window lookup is a plain multiplexer.
    reg [4*LINE_BITS-1:0]   pointer_lines;
    reg [LINES-1:0]         line_fetching;

    function [2:0] lowest_of_eight;
        input [7:0] vector;
        integer k;
        begin
            lowest_of_eight = 3'd0;
            for (k = 7; k >= 0; k = k - 1)
                if (vector[k])
                    lowest_of_eight = k[2:0];
        end
    endfunction

    reg [LINES-1:0] line_invalid;

    always @(*)
        for (v = 0; v < LINES; v = v + 1)
            line_invalid[v] = line_state[v] == LINE_INVALID;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            empty_groups  <= {(LINES / 8){1'b0}};
            empty_offsets <= {(3 * LINES / 8){1'b0}};
            usable_window <= 4'd0;
            window_lines  <= {(4 * LINE_BITS){1'b0}};
            table_written <= 1'b1;
        end else begin
            for (u = 0; u < 4; u = u + 1) begin
                window_lines[u*LINE_BITS +: LINE_BITS] <= pointer_lines[u*LINE_BITS +: LINE_BITS];
                usable_window[u] <= !line_fetching[pointer_lines[u*LINE_BITS +: LINE_BITS]] &&
                                    !(bus_active && bus_line == pointer_lines[u*LINE_BITS +: LINE_BITS]);
            end
            for (u = 0; u < LINES / 8; u = u + 1) begin
                empty_groups[u]         <= |line_invalid[8*u +: 8];
                empty_offsets[3*u +: 3] <= lowest_of_eight(line_invalid[8*u +: 8]);
            end
            table_written <= action_valid || read_pop || invalidate;
        end
    end

    // lowest matching slot
    function [1:0] lowest_slot;
        input [SLOTS-1:0] match;
        integer k;
        begin
            lowest_slot = 2'd0;
            for (k = SLOTS - 1; k >= 0; k = k - 1)
                if (match[k])
                    lowest_slot = k[1:0];
        end
    endfunction

    // empty slots first, then the next free one after the last choice
    function [1:0] free_pick;
        input [SLOTS-1:0] free;
        input [SLOTS-1:0] empty;
        input [1:0]       pointer;
        integer   k;
        reg [1:0] rotated;
        begin
            free_pick = 2'd0;
            for (k = SLOTS - 1; k >= 0; k = k - 1) begin
                rotated = pointer + k[1:0];
                if (free[rotated])
                    free_pick = rotated;
            end
            for (k = SLOTS - 1; k >= 0; k = k - 1)
                if (empty[k])
                    free_pick = k[1:0];
        end
    endfunction

    reg [LINES-1:0] line_match;
    reg [SLOTS-1:0] slot_match;
    reg [SLOTS-1:0] slot_empty;

    always @(*) begin
        for (n = 0; n < SLOTS; n = n + 1) begin
            slot_match[n] = slot_state[n] != SLOT_EMPTY && slot_sector[n] == key_sector &&
                            slot_bank[n] == key_bank;
            slot_empty[n] = slot_free[n] && slot_state[n] == SLOT_EMPTY;
        end
        slot_found     = |slot_match;
        free_found     = |slot_free;

        for (n = 0; n < LINES; n = n + 1)
            line_match[n] = line_state[n] == LINE_VALID &&
                            {line_bank[n], line_sector[n]} == line_keys[13*(n/8) +: 13];

        // a prefetched read of the set that no slot has claimed
        attach_found = 1'b0;
        attach_entry = 1'b0;
        for (n = 1; n >= 0; n = n - 1)
            if ((n[0] == read_head ? head_valid : second_valid) && !entry_stale[n] && !entry_owned[n] &&
                entry_set[n] == {key_bank, key_sector}) begin
                attach_found = 1'b1;
                attach_entry = n[0];
            end

        // A victim is neither being filled nor being broadcast from. An
        // invalid line is taken first, else the first usable line from the
        // round-robin pointer. At most three lines are unusable at a time.
        victim_found = 1'b0;
        victim_line  = {LINE_BITS{1'b0}};
        for (n = 3; n >= 0; n = n - 1)
            if (usable_window[n]) begin
                victim_found = 1'b1;
                victim_line  = window_lines[n*LINE_BITS +: LINE_BITS];
            end
        for (n = LINES / 8 - 1; n >= 0; n = n - 1)
            if (empty_groups[n]) begin
                victim_found = 1'b1;
                victim_line  = {n[LINE_BITS-4:0], empty_offsets[3*n +: 3]};
            end
    end

    // ------------------------------------------------------------------------
    // Probe register
    // ------------------------------------------------------------------------

    // The compares are registered and decided on in the next cycle. A probe
    // is dropped when the action stage, a read leaving the read queue or an
    // invalidation wrote the tables in its cycle or the cycle before. Other
    // writes can only free a slot or a line, so the decision stays safe.
    reg                 probe_valid;
    reg                 probe_from_orphan;
    reg                 probe_slot_found;
    reg [SLOTS-1:0]     probe_slot_match;
    reg                 probe_free_found;
    reg [SLOTS-1:0]     probe_slot_free;
    reg [SLOTS-1:0]     probe_slot_empty;
    reg                 probe_two_free;
    reg [LINES/8-1:0]   probe_line_groups;
    reg [LINES-1:0]     probe_line_match;
    reg                 probe_attach_found;
    reg                 probe_attach_entry;
    reg                 probe_victim_found;
    reg [LINE_BITS-1:0] probe_victim_line;
    reg                 probe_read_room;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            probe_valid        <= 1'b0;
            probe_from_orphan  <= 1'b0;
            probe_slot_found   <= 1'b0;
            probe_slot_match   <= {SLOTS{1'b0}};
            probe_free_found   <= 1'b0;
            probe_slot_free    <= {SLOTS{1'b0}};
            probe_slot_empty   <= {SLOTS{1'b0}};
            probe_two_free     <= 1'b0;
            probe_line_groups  <= {(LINES / 8){1'b0}};
            probe_line_match   <= {LINES{1'b0}};
            probe_attach_found <= 1'b0;
            probe_attach_entry <= 1'b0;
            probe_victim_found <= 1'b0;
            probe_victim_line  <= {LINE_BITS{1'b0}};
            probe_read_room    <= 1'b0;
        end else begin
            probe_valid        <= running && upstream_running && lookup_present && key_current &&
                                  !action_valid && !pop_idle && !invalidate && !table_written;
            probe_from_orphan  <= lookup_from_orphan;
            probe_slot_found   <= slot_found;
            probe_slot_match   <= slot_match;
            probe_free_found   <= free_found;
            probe_slot_free    <= slot_free;
            probe_slot_empty   <= slot_empty;
            probe_two_free     <= two_free;
            for (n = 0; n < LINES / 8; n = n + 1)
                probe_line_groups[n] <= |line_match[8*n +: 8];
            probe_line_match   <= line_match;
            probe_attach_found <= attach_found;
            probe_attach_entry <= attach_entry;
            probe_victim_found <= victim_found;
            probe_victim_line  <= victim_line;
            probe_read_room    <= read_room;
        end
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    // A valid probe saw neither an action nor a pop in its cycle, so the
    // read count it registered still holds.
    wire lookup_valid = probe_valid && probe_from_orphan == lookup_from_orphan && running &&
                        upstream_running && !action_valid && !pop_idle &&
                        (orphan_valid || (held_valid && !queue_count[QUEUE_BITS]));

    // Hit line after the probe register
    // The lowest matching group of eight is taken, and in it the lowest
    // line. The choice is an AND-OR of one-hot terms, because a loop of ifs
    // maps to a chain of multiplexers.
    wire                 probe_line_hit = |probe_line_groups;
    reg  [LINES/8-1:0]   first_group;
    reg  [LINE_BITS-1:0] probe_hit_line;

    always @(*) begin
        probe_hit_line = {LINE_BITS{1'b0}};
        for (m = 0; m < LINES / 8; m = m + 1) begin
            first_group[m] = probe_line_groups[m] && (probe_line_groups & ((1 << m) - 1)) == 0;
            probe_hit_line = probe_hit_line | ({LINE_BITS{first_group[m]}} &
                             {m[LINE_BITS-4:0], lowest_of_eight(probe_line_match[8*m +: 8])});
        end
    end

    // While groups without a request may still arrive, a queued request
    // leaves one slot free for them, unless the dispatch waits for it.
    wire slot_allowed = probe_free_found &&
                        (!recovering || lookup_from_orphan || probe_two_free ||
                         (resolver_waiting && queue_empty));

    // A request that finds no free slot still starts its set read into a
    // line, so that the SDRAM does not wait for the fitters to free a slot.
    // The slot choices are encoded after the probe register. The slot
    // pointer cannot move between a valid probe and its decision.
    wire [1:0] probe_found_slot = lowest_slot(probe_slot_match);
    wire [1:0] probe_free_slot  = free_pick(probe_slot_free, probe_slot_empty, slot_pointer);

    wire lookup_join     = probe_slot_found;
    wire lookup_hit      = !probe_slot_found && slot_allowed && probe_line_hit;
    wire lookup_attach   = !probe_slot_found && slot_allowed && !probe_line_hit && probe_attach_found;
    wire lookup_miss     = !probe_slot_found && slot_allowed && !probe_line_hit && !probe_attach_found &&
                           probe_read_room && probe_victim_found;
    wire lookup_prefetch = !lookup_from_orphan && !probe_slot_found && !slot_allowed &&
                           !probe_line_hit && !probe_attach_found && probe_read_room &&
                           probe_victim_found;
    wire lookup_go       = lookup_valid && (lookup_join || lookup_hit || lookup_attach || lookup_miss);
    wire prefetch_go     = lookup_valid && lookup_prefetch;

    // The request taken by a decision leaves the held register and the
    // orphan register one cycle later, which keeps the decision off their
    // enables. The action stage is full in that cycle, so no lookup reads
    // the old entry.
    reg held_taken;
    reg orphan_taken;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            held_taken   <= 1'b0;
            orphan_taken <= 1'b0;
        end else begin
            held_taken   <= lookup_go && !lookup_from_orphan;
            orphan_taken <= lookup_go && lookup_from_orphan;
        end

    assign held_pop = held_taken;

    // ------------------------------------------------------------------------
    // Action
    // ------------------------------------------------------------------------

    // A decision bit is only set while action_valid is, so action_valid
    // is left out of the action terms.
    wire action_join     = action_decision[DECIDE_JOIN];
    wire action_hit      = action_decision[DECIDE_HIT] && bus_free && !fill_start;
    wire action_attach   = action_decision[DECIDE_ATTACH];
    wire action_miss     = action_decision[DECIDE_MISS] && read_room;
    wire action_prefetch = action_decision[DECIDE_PREFETCH] && read_room;
    wire action_done     = action_join || action_hit || action_attach || action_miss;
    wire action_read     = (action_decision[DECIDE_MISS] || action_decision[DECIDE_PREFETCH]) && read_room;

    wire hit_start   = action_hit;

    // ------------------------------------------------------------------------
    // Assignment queue
    // ------------------------------------------------------------------------

    reg [23:0]         queue [0:QUEUE_DEPTH-1];
    reg [QUEUE_BITS:0] queue_head;
    reg [QUEUE_BITS:0] queue_tail;
    wire               queue_push = action_done && !action_orphan;
    wire               queue_pop;
    wire [QUEUE_BITS:0] queue_tail_next  = queue_tail + 1'b1;
    wire [QUEUE_BITS:0] queue_count_up   = queue_count + 1'b1;
    wire [QUEUE_BITS:0] queue_count_down = queue_count - 1'b1;
    wire [23:0]         queue_entry      = {action_slot, action_port, action_group,
                                            action_bank, action_sector};

    always @(posedge clock)
        if (queue_push)
            queue[queue_tail[QUEUE_BITS-1:0]] <= queue_entry;

    // Registered queue head
    // The head entry is read a cycle early into a register, so the resolver
    // compare starts at a flip-flop. The register is only meaningful while
    // the queue holds an entry, which covers the flush of an acc-domain
    // reset. Where the queue ends the cycle holding at most the entry
    // pushed in it, the register takes the action's entry, pushed or not,
    // which keeps the push off the register.
    reg [23:0]           queue_front;
    reg [QUEUE_BITS-1:0] queue_head_plus;
    reg                  queue_single;

    wire [QUEUE_BITS-1:0] queue_read     = queue_pop ? queue_head_plus : queue_head[QUEUE_BITS-1:0];
    wire                  queue_to_entry = queue_pop ? queue_single : queue_empty;

    always @(posedge clock)
        queue_front <= queue_to_entry ? queue_entry : queue[queue_read];

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!queue_empty && queue_front !== queue[queue_head[QUEUE_BITS-1:0]])
            $fatal(1, "constant_cache: registered queue head %h differs from entry %h",
                   queue_front, queue[queue_head[QUEUE_BITS-1:0]]);
`endif

    reg        orphan_assigned;
    reg [1:0]  orphan_slot;

    // ------------------------------------------------------------------------
    // Slot buffer
    // ------------------------------------------------------------------------

    // Every fit slot is held whole before it is passed on, so that a slot
    // cut short by an acc-domain flush never reaches the fitters.
    reg [71:0] rows [0:31];
    reg [1:0]  half_full;
    reg [1:0]  half_committed;
    reg [41:0] half_descriptor [0:1];
    reg [1:0]  half_slot [0:1];
    reg        fill_half;
    reg [3:0]  fill_count;
    reg        fill_skip;

    wire        row_valid;
    wire        row_ready = running && (!upstream_running || !half_full[fill_half]);
    wire [71:0] row_data;
    wire        row_last;
    wire        row_accept = row_valid && row_ready;

    constant_cache_skid #(
        .WIDTH (73)
    ) slot_input (
        .clock     (clock),
        .reset_n   (reset_n),
        .enable    (running),
        .flush     (!upstream_running),
        .in_valid  (slot_in_valid),
        .in_ready  (slot_in_ready),
        .in_data   ({slot_in_last, slot_in_data}),
        .out_valid (row_valid),
        .out_ready (row_ready),
        .out_data  ({row_last, row_data})
    );

    always @(posedge clock)
        if (row_accept && upstream_running)
            rows[{fill_half, fill_count}] <= row_data;

    // ------------------------------------------------------------------------
    // Resolver
    // ------------------------------------------------------------------------

    localparam [1:0] RESOLVE_DECODE = 2'd0;
    localparam [1:0] RESOLVE_ASSIGN = 2'd1;
    localparam [1:0] RESOLVE_WAIT   = 2'd2;

    reg         send_half;
    reg  [3:0]  send_row;

    reg [1:0]  resolve_state;
    reg        resolve_half;
    reg [1:0]  resolve_slot;
    reg [SLOTS-1:0] resolve_select;

    reg [1:0]  port_open;
    reg [15:0] port_event [0:1];
    reg [7:0]  port_group [0:1];
    reg [1:0]  port_slot  [0:1];

    // kept descriptor fields: kind, last, first, bank, port, sector, group, event
    wire [41:0] descriptor   = half_descriptor[resolve_half];
    wire        d_eoe        = descriptor[41:40] != 2'd0;
    wire        d_last       = descriptor[39];
    wire        d_first      = descriptor[38];
    wire        d_bank       = descriptor[37];
    wire        d_port       = descriptor[36];
    wire [11:0] d_sector     = descriptor[35:24];
    wire [7:0]  d_group      = descriptor[23:16];
    wire [15:0] d_event      = descriptor[15:0];
    // The event and group compare of each half against each port's state is
    // kept in flags, which move with the only two writes that can change it,
    // so the decode needs no compare.
    reg [3:0] port_match;
    reg       halves_same;

    wire        d_new_group  = d_first || !port_open[d_port] || !port_match[{resolve_half, d_port}];

    wire resolve_ready = half_full[resolve_half] && !half_committed[resolve_half];

    // the next group the queue expects, wherever it is
    wire        next_in_queue  = !queue_empty;
    wire        next_in_action = !next_in_queue && action_valid && !action_orphan;
    wire        next_in_fifo   = !next_in_queue && !action_valid && held_valid;
    // Each candidate is compared on its own and the results selected, so
    // the select does not lie in front of the compare.
    wire [21:0] resolved_group = {d_port, d_group, d_bank, d_sector};
    wire        queue_matches  = queue_front[21:0] == resolved_group;
    wire        action_matches = {action_port, action_group, action_bank, action_sector} == resolved_group;
    wire        held_matches   = {held_port, held_group, held_bank, held_sector} == resolved_group;

    // The match against the next group is registered and acted on in the
    // next cycle. The queue head changes only by this pop, so a match taken
    // in the cycle of a pop is dropped. An orphan is declared after two
    // cycles without a match, because a request on the input is seen in the
    // held register only one cycle later.
    reg assign_match;
    reg orphan_seen;
    reg orphan_confirmed;

    wire assign_from_queue  = resolve_state == RESOLVE_ASSIGN && assign_match;
    wire assign_from_orphan = resolve_state == RESOLVE_ASSIGN && orphan_assigned;
    wire assign_orphan      = resolve_state == RESOLVE_ASSIGN && orphan_confirmed && !orphan_valid &&
                              !orphan_assigned && !(action_valid && action_orphan);
    wire no_match           = resolve_state == RESOLVE_ASSIGN && !(next_in_queue && queue_matches) &&
                              !(next_in_action && action_matches) && !(next_in_fifo && held_matches);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            assign_match     <= 1'b0;
            orphan_seen      <= 1'b0;
            orphan_confirmed <= 1'b0;
        end else begin
            assign_match     <= next_in_queue && queue_matches && !queue_pop && upstream_running;
            orphan_seen      <= no_match && !assign_orphan && upstream_running;
            orphan_confirmed <= no_match && orphan_seen && !assign_orphan && upstream_running;
        end
    end

    assign queue_pop = assign_from_queue;

    // The resolved slot is kept one-hot too, so that the commit and the
    // seed reference need no slot state multiplexer.
    reg [SLOTS-1:0] slot_ready;

    always @(*)
        for (c = 0; c < SLOTS; c = c + 1)
            slot_ready[c] = slot_state[c] == SLOT_READY;

    wire [SLOTS-1:0] commit_select     = {SLOTS{resolve_state == RESOLVE_WAIT}} & resolve_select & slot_ready;
    wire             resolve_wait_done = |commit_select;

    // ------------------------------------------------------------------------
    // Sender
    // ------------------------------------------------------------------------

    wire        send_ready;
    wire [71:0] send_entry  = rows[{send_half, send_row}];
    wire        send_active = half_committed[send_half];
    wire        send_fire   = send_active && send_ready;
    wire        send_done   = send_fire && send_row == 4'd9;
    wire [1:0]  upstream_slot_unused = send_entry[69:68];

    wire [72:0] send_word = send_row == 4'd9 ?
                            {1'b1, send_entry[71:70], half_slot[send_half], send_entry[67:0]} :
                            {1'b0, send_entry};

    constant_cache_skid #(
        .WIDTH (73)
    ) slot_output (
        .clock     (clock),
        .reset_n   (reset_n),
        .enable    (1'b1),
        .flush     (1'b0),
        .in_valid  (send_active),
        .in_ready  (send_ready),
        .in_data   (send_word),
        .out_valid (slot_out_valid),
        .out_ready (slot_out_ready),
        .out_data  ({slot_out_last, slot_out_data})
    );

    // ------------------------------------------------------------------------
    // Slot buffer and dispatch state
    // ------------------------------------------------------------------------

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            half_full       <= 2'b00;
            half_committed  <= 2'b00;
            half_descriptor[0] <= 42'd0;
            half_descriptor[1] <= 42'd0;
            half_slot[0]    <= 2'd0;
            half_slot[1]    <= 2'd0;
            fill_half       <= 1'b0;
            fill_count      <= 4'd0;
            fill_skip       <= 1'b0;
            send_half       <= 1'b0;
            send_row        <= 4'd0;
            resolve_state   <= RESOLVE_DECODE;
            resolve_half    <= 1'b0;
            resolve_slot    <= 2'd0;
            resolve_select  <= 4'b0001;
            port_open       <= 2'b00;
            port_event[0]   <= 16'd0;
            port_event[1]   <= 16'd0;
            port_group[0]   <= 8'd0;
            port_group[1]   <= 8'd0;
            port_slot[0]    <= 2'd0;
            port_slot[1]    <= 2'd0;
            orphan_valid    <= 1'b0;
            orphan_sector   <= 12'd0;
            orphan_bank     <= 1'b0;
            orphan_port     <= 1'b0;
            orphan_group    <= 8'd0;
            recovering      <= 1'b1;
        end else begin
            if (!upstream_running) begin
                // An acc-domain reset drops every slot that has not been
                // committed. Committed slots hold their seed reference and are
                // still sent.
                fill_count     <= 4'd0;
                fill_skip      <= 1'b0;
                half_full      <= half_committed;
                resolve_state  <= RESOLVE_DECODE;
                port_open      <= 2'b00;
                orphan_valid   <= 1'b0;
                if (half_committed == 2'b11) begin
                    fill_half    <= send_half;
                    resolve_half <= send_half;
                end else if (half_committed[send_half]) begin
                    fill_half    <= !send_half;
                    resolve_half <= !send_half;
                end else begin
                    fill_half    <= send_half;
                    resolve_half <= send_half;
                end
            end else begin
                // Fill: a slot of exactly ten rows is kept, anything else dropped
                if (row_accept) begin
                    if (row_last) begin
                        fill_count <= 4'd0;
                        fill_skip  <= 1'b0;
                        if (!fill_skip && fill_count == 4'd9) begin
                            half_full[fill_half]       <= 1'b1;
                            half_descriptor[fill_half] <= {row_data[54:53], row_data[39:0]};
                            fill_half                  <= !fill_half;
                        end
                    end else if (fill_count == 4'd15) begin
                        fill_count <= 4'd0;
                        fill_skip  <= 1'b1;
                    end else begin
                        fill_count <= fill_count + 4'd1;
                    end
                end

                // Resolve in slot order
                case (resolve_state)
                    RESOLVE_DECODE:
                        if (resolve_ready) begin
                            if (d_eoe) begin
                                port_open[d_port]          <= 1'b0;
                                half_slot[resolve_half]    <= 2'd0;
                                half_committed[resolve_half] <= 1'b1;
                                resolve_half               <= !resolve_half;
                            end else if (!d_new_group) begin
                                resolve_slot   <= port_slot[d_port];
                                resolve_select <= 4'b0001 << port_slot[d_port];
                                resolve_state  <= RESOLVE_WAIT;
                            end else begin
                                port_open[d_port] <= 1'b0;
                                resolve_state     <= RESOLVE_ASSIGN;
                            end
                        end
                    RESOLVE_ASSIGN: begin
                        if (assign_from_queue || assign_from_orphan) begin
                            resolve_slot       <= assign_from_queue ? queue_front[23:22] : orphan_slot;
                            resolve_select     <= 4'b0001 << (assign_from_queue ? queue_front[23:22] :
                                                                              orphan_slot);
                            port_open[d_port]  <= 1'b1;
                            port_event[d_port] <= d_event;
                            port_group[d_port] <= d_group;
                            port_slot[d_port]  <= assign_from_queue ? queue_front[23:22] : orphan_slot;
                            resolve_state      <= RESOLVE_WAIT;
                            if (assign_from_queue)
                                recovering <= 1'b0;
                        end else if (assign_orphan) begin
                            orphan_valid  <= 1'b1;
                            orphan_sector <= d_sector;
                            orphan_bank   <= d_bank;
                            orphan_port   <= d_port;
                            orphan_group  <= d_group;
                            recovering    <= 1'b1;
                        end
                    end
                    default:
                        if (resolve_wait_done) begin
                            half_slot[resolve_half]      <= resolve_slot;
                            half_committed[resolve_half] <= 1'b1;
                            resolve_half                 <= !resolve_half;
                            resolve_state                <= RESOLVE_DECODE;
                            if (d_last)
                                port_open[d_port] <= 1'b0;
                        end
                endcase

                if (orphan_taken)
                    orphan_valid <= 1'b0;
            end

            // Send committed slots in order
            if (send_fire) begin
                send_row <= send_row + 4'd1;
                if (send_done) begin
                    send_row                  <= 4'd0;
                    send_half                 <= !send_half;
                    half_full[send_half]      <= 1'b0;
                    half_committed[send_half] <= 1'b0;
                end
            end
        end
    end

    always @(*)
        resolver_waiting = resolve_state == RESOLVE_ASSIGN;

    // Port match flags
    // A half is written only while it is not full, and a port's event and
    // group only by ASSIGN, whose half is full, so the two writes never meet
    // in one half. halves_same compares the two halves' events and groups.
    wire        half_write   = upstream_running && row_accept && row_last && !fill_skip && fill_count == 4'd9;
    wire        port_write   = upstream_running && resolve_state == RESOLVE_ASSIGN &&
                               (assign_from_queue || assign_from_orphan);
    wire [23:0] row_tag      = row_data[23:0];
    wire [23:0] other_tag    = half_descriptor[!fill_half][23:0];
    wire        row_as_other = row_tag == other_tag;
    wire [1:0]  row_as_port  = {row_tag == {port_group[1], port_event[1]},
                                row_tag == {port_group[0], port_event[0]}};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            port_match  <= 4'b1111;
            halves_same <= 1'b1;
        end else begin
            if (half_write)
                halves_same <= row_as_other;
            for (h = 0; h < 2; h = h + 1)
                for (p = 0; p < 2; p = p + 1)
                    if (half_write && fill_half == h[0])
                        port_match[2 * h + p] <= port_write && d_port == p[0] ? row_as_other : row_as_port[p];
                    else if (port_write && d_port == p[0])
                        port_match[2 * h + p] <= resolve_half == h[0] || halves_same;
        end
    end

    // ------------------------------------------------------------------------
    // Set fill
    // ------------------------------------------------------------------------

    // SDRAM words are cut into 18-bit set words, up to two a cycle, and each
    // set word is written straight to its place in the fourteen broadcast
    // beats of the interface specification. The places depend only on the
    // number of the SDRAM word within the set, so they come from a table.
    reg [15:0]  gear_bits;
    reg [4:0]   gear_count;
    reg [6:0]   sdram_word;
    reg         set_taken;
    reg         pair_valid;
    reg         pair_two;
    reg         pair_complete;
    reg [17:0]  pair_word0;
    reg [17:0]  pair_word1;
    reg [3:0]   pair_beat0;
    reg [3:0]   pair_position0;
    reg [3:0]   pair_beat1;
    reg [3:0]   pair_position1;
    reg [9:0]   quiet_count;

    wire        word_valid;
    reg         word_ready;
    wire [31:0] word;
    wire        word_last;

    constant_cache_skid #(
        .WIDTH (33)
    ) word_input (
        .clock     (clock),
        .reset_n   (reset_n),
        .enable    (running),
        .flush     (1'b0),
        .in_valid  (read_data_valid),
        .in_ready  (read_data_ready),
        .in_data   ({read_data_last, read_data}),
        .out_valid (word_valid),
        .out_ready (word_ready),
        .out_data  ({word_last, word})
    );

    // The gear stops after the last word of a set until the set has left
    // the read queue.
    wire        fill_word  = word_valid && running && head_valid && !head_returned && !set_taken &&
                             entry_issued[read_head] && memory_running;
    // The count of bits left over is always even (32 n - 18 k), so the
    // shifter drops its one-bit stage.
    wire [47:0] gear_in    = ({16'd0, word} << {gear_count[4:1], 1'b0}) | {32'd0, gear_bits};
    wire [5:0]  gear_total = {1'b0, gear_count} + 6'd32;
    wire        gear_two   = gear_total >= 6'd36;
    wire [17:0] word0      = gear_in[17:0];
    wire [17:0] word1      = gear_in[35:18];

    // Words of the next set wait in the read FIFO while the head waits for
    // the bus. Words with no issued read are dropped.
    wire word_dropped = word_valid && word_ready && !fill_word;

    // Set layout: S in beats 0 to 6, h at the head of beat 7, B in beats 8
    // to 12, q at the tail of beat 7 and the reciprocals in beat 13. The
    // places are worked out in integers, of which only the low bits are kept.
    /* verilator lint_off WIDTHTRUNC */
    function [7:0] word_place;
        input integer index;
        integer beat, position;
        begin
            if (index < 84) begin
                beat     = index / 12;
                position = index % 12;
            end else if (index < 91) begin
                beat     = 7;
                position = index - 84;
            end else if (index < 151) begin
                beat     = 8 + (index - 91) / 12;
                position = (index - 91) % 12;
            end else if (index < 156) begin
                beat     = 7;
                position = index - 151 + 7;
            end else begin
                beat     = 13;
                position = index - 156;
            end
            word_place = 16 * beat + position;
        end
    endfunction
    /* verilator lint_on WIDTHTRUNC */

    // beat and position of the first and second set word of an SDRAM word
    (* rom_style = "logic" *)
    reg [15:0] place_table [0:127];
    integer    number;

    initial
        for (number = 0; number < 128; number = number + 1)
            place_table[number] = {word_place(number * 32 / 18), word_place(number * 32 / 18 + 1)};

    wire [15:0] place = place_table[sdram_word];

    wire set_complete = pair_valid && pair_complete;
    wire frame_error  = fill_word && (word_last != (sdram_word == SDRAM_WORDS - 1));

    // ------------------------------------------------------------------------
    // Line store
    // ------------------------------------------------------------------------

    // Each of the six block RAMs holds two positions of every beat and takes
    // its own address, because the two words of a pair can fall into two
    // beats. The last word of a set also clears positions 4 to 11 of beat
    // 13. A line is never written while it is broadcast, so the read port
    // needs no collision logic (checked by the unit testbench).
    reg [11:0]  take0;
    reg [11:0]  take1;
    reg [11:0]  place_write;
    reg [215:0] place_data;
    wire [215:0] line_read_data;

    always @(*)
        for (w = 0; w < 12; w = w + 1) begin
            take0[w]       = pair_position0 == w[3:0];
            take1[w]       = pair_two && pair_position1 == w[3:0];
            place_write[w] = pair_valid && (take0[w] || take1[w] || (pair_complete && w >= 4));
            place_data[18*w +: 18] = take0[w] ? pair_word0 : take1[w] ? pair_word1 : 18'd0;
        end

    genvar column;
    generate
        for (column = 0; column < 6; column = column + 1) begin : line_store
            (* no_rw_check *)
            reg [35:0] memory [0:LINES*16-1];
            reg [35:0] column_data;

            wire [3:0] write_beat = take0[2*column] || take0[2*column+1] ? pair_beat0 : pair_beat1;

            always @(posedge clock) begin
                if (place_write[2*column])
                    memory[{head_line, write_beat}][17:0] <= place_data[36*column +: 18];
                if (place_write[2*column+1])
                    memory[{head_line, write_beat}][35:18] <= place_data[36*column+18 +: 18];
            end

            always @(posedge clock)
                column_data <= memory[{bus_line, bus_beat}];

            assign line_read_data[36*column +: 36] = column_data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Broadcast
    // ------------------------------------------------------------------------

    reg       bus_pending;
    reg [1:0] bus_pending_slot;
    reg [3:0] bus_pending_beat;
    reg       bus_pending_last;
    reg       bus_finished;
    reg [1:0] bus_finished_slot;
    reg [3:0] slot_finished;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bus_active        <= 1'b0;
            bus_beat          <= 4'd0;
            bus_slot          <= 2'd0;
            bus_line          <= {LINE_BITS{1'b0}};
            bus_pending       <= 1'b0;
            bus_pending_slot  <= 2'd0;
            bus_pending_beat  <= 4'd0;
            bus_pending_last  <= 1'b0;
            const_valid       <= 1'b0;
            const_slot        <= 2'd0;
            const_beat        <= 4'd0;
            bus_finished      <= 1'b0;
            bus_finished_slot <= 2'd0;
            slot_finished     <= 4'd0;
            slot_broadcast    <= {SLOTS{1'b0}};
        end else begin
            bus_pending      <= bus_active;
            bus_pending_slot <= bus_slot;
            bus_pending_beat <= bus_beat;
            bus_pending_last <= bus_active && bus_beat == BEATS - 1;
            const_valid      <= bus_pending;
            const_slot       <= bus_pending_slot;
            const_beat       <= bus_pending_beat;
            bus_finished      <= bus_pending_last;
            bus_finished_slot <= bus_pending_slot;
            slot_finished     <= {4{bus_pending_last}} & (4'd1 << bus_pending_slot);

            if (bus_active) begin
                bus_beat <= bus_beat + 4'd1;
                if (bus_beat == BEATS - 1)
                    bus_active <= 1'b0;
            end
            if (bus_finished)
                slot_broadcast[bus_finished_slot] <= 1'b0;
            if (fill_start)
                slot_broadcast[head_slot] <= 1'b1;
            else if (hit_start)
                slot_broadcast[action_slot] <= 1'b1;

            if (fill_start) begin
                bus_active <= 1'b1;
                bus_beat   <= 4'd0;
                bus_slot   <= head_slot;
                bus_line   <= head_line;
            end else if (hit_start) begin
                bus_active <= 1'b1;
                bus_beat   <= 4'd0;
                bus_slot   <= action_slot;
                bus_line   <= action_line;
            end
        end
    end

    // output register of the line store
    always @(posedge clock)
        const_data <= line_read_data;

    // ------------------------------------------------------------------------
    // Read, fill and table updates
    // ------------------------------------------------------------------------

    wire read_restart = !memory_running || frame_error;

    // the next read to hand to the SDRAM, oldest first
    wire [1:0] read_count_next = read_count - {1'b0, read_pop} + {1'b0, action_read};

    wire issue_head   = head_valid && !head_returned && !entry_issued[read_head];
    wire issue_second = second_valid && !entry_issued[!read_head] &&
                        (head_returned || entry_issued[read_head]);
    wire issue_go     = !read_restart && !read_request_valid && quiet_count == QUIET_CYCLES[9:0] &&
                        (issue_head || issue_second);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_count         <= 2'd0;
            head_valid         <= 1'b0;
            second_valid       <= 1'b0;
            read_room          <= 1'b1;
            read_head          <= 1'b0;
            head_returned      <= 1'b0;
            for (g = 0; g < 2; g = g + 1) begin
                entry_issued[g] <= 1'b0;
                entry_stale[g]  <= 1'b0;
                entry_owned[g]  <= 1'b0;
                entry_line[g]   <= {LINE_BITS{1'b0}};
                entry_slot[g]   <= 2'd0;
                entry_set[g]    <= 13'd0;
            end
            read_request_valid <= 1'b0;
            read_request_set   <= 13'd0;
            gear_bits          <= 16'd0;
            gear_count         <= 5'd0;
            sdram_word         <= 7'd0;
            set_taken          <= 1'b0;
            pair_valid         <= 1'b0;
            pair_two           <= 1'b0;
            pair_complete      <= 1'b0;
            pair_word0         <= 18'd0;
            pair_word1         <= 18'd0;
            pair_beat0         <= 4'd0;
            pair_position0     <= 4'd0;
            pair_beat1         <= 4'd0;
            pair_position1     <= 4'd0;
            quiet_count        <= 10'd0;
        end else begin
            // A fit-domain reset or a broken set leaves the tail of a read in
            // flight, so reads are issued only once no word has arrived for
            // the quiet time.
            if (read_restart || word_dropped)
                quiet_count <= 10'd0;
            else if (quiet_count != QUIET_CYCLES[9:0])
                quiet_count <= quiet_count + 10'd1;

            if (read_request_valid && read_request_ready)
                read_request_valid <= 1'b0;

            // Issue
            if (read_restart) begin
                read_request_valid <= 1'b0;
                for (g = 0; g < 2; g = g + 1)
                    if (!(g[0] == read_head && head_returned))
                        entry_issued[g] <= 1'b0;
            end else if (issue_go) begin
                read_request_valid <= 1'b1;
                if (issue_head) begin
                    read_request_set        <= entry_set[read_head];
                    entry_issued[read_head] <= 1'b1;
                end else begin
                    read_request_set         <= entry_set[!read_head];
                    entry_issued[!read_head] <= 1'b1;
                end
            end

            // Gear and place
            // The pair is loaded in every cycle and used only with pair_valid,
            // which keeps fill_word off its enables.
            pair_two      <= gear_two;
            pair_complete <= sdram_word == SDRAM_WORDS - 1;
            pair_word0    <= word0;
            pair_word1    <= word1;
            {pair_beat0, pair_position0, pair_beat1, pair_position1} <= place;

            if (read_restart || read_pop) begin
                gear_bits  <= 16'd0;
                gear_count <= 5'd0;
                sdram_word <= 7'd0;
                set_taken  <= 1'b0;
                pair_valid <= 1'b0;
            end else begin
                pair_valid <= fill_word;
                if (fill_word) begin
                    sdram_word     <= sdram_word + 7'd1;
                    gear_bits      <= gear_two ? {4'd0, gear_in[47:36]} : gear_in[33:18];
                    gear_count     <= gear_two ? gear_total[4:0] - 5'd4 : gear_total[4:0] + 5'd14;
                    if (sdram_word == SDRAM_WORDS - 1) begin
                        sdram_word <= 7'd0;
                        set_taken  <= 1'b1;
                    end
                end
            end

            // A pair is still written in the cycle of a restart. It lands
            // only in a line that is still fetching, and it completes the set
            // only if the last word had been taken before the restart.
            if (set_complete)
                head_returned <= 1'b1;

            // Invalidation of queued reads, written before a new entry
            if (invalidate)
                for (g = 0; g < 2; g = g + 1)
                    if ((g[0] == read_head ? head_valid : second_valid) &&
                        entry_set[g][12] == invalidated_bank)
                        entry_stale[g] <= 1'b1;

            // Queue
            if (read_pop) begin
                read_head     <= !read_head;
                head_returned <= 1'b0;
            end
            if (action_attach) begin
                entry_owned[action_entry] <= 1'b1;
                entry_slot[action_entry]  <= action_slot;
            end
            if (action_read) begin
                entry_issued[push_index] <= 1'b0;
                entry_stale[push_index]  <= 1'b0;
                entry_owned[push_index]  <= action_miss;
                entry_line[push_index]   <= action_line;
                entry_slot[push_index]   <= action_slot;
                entry_set[push_index]    <= {action_bank, action_sector};
            end
            read_count   <= read_count_next;
            head_valid   <= read_count_next != 2'd0;
            second_valid <= read_count_next == READS;
            read_room    <= read_count_next != READS;
        end
    end

    // head flags for the next cycle
    wire next_returned = !read_pop && (head_returned || set_complete);
    wire next_owned    = entry_owned[read_head] || (action_attach && action_entry == read_head);
    wire next_stale    = entry_stale[read_head] ||
                         (invalidate && entry_set[read_head][12] == invalidated_bank);

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            head_fill <= 1'b0;
            head_park <= 1'b0;
            head_drop <= 1'b0;
        end else begin
            head_fill <= next_returned && next_owned && !next_stale;
            head_park <= next_returned && !next_owned && !next_stale;
            head_drop <= next_returned && next_stale;
        end

    // The read FIFO's ready is registered from the next state of the head,
    // which keeps the head logic off the FIFO's register enables. A pop
    // always opens the FIFO. Without one, the FIFO closes once the head's set
    // has returned or its last word is taken, because a returned set always
    // has a valid head.
    wire next_taken = !read_restart && (set_taken || (fill_word && sdram_word == SDRAM_WORDS - 1));

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            word_ready <= 1'b0;
        else
            word_ready <= read_pop || (!head_returned && !set_complete && !next_taken);

`ifndef SYNTHESIS
    always @(posedge clock)
        if (running && word_ready !== (!(head_valid && head_returned) && !set_taken))
            $fatal(1, "constant_cache: registered read FIFO ready %b differs from the head state", word_ready);
`endif

    // ------------------------------------------------------------------------
    // Lookup and action registers
    // ------------------------------------------------------------------------

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            action_valid    <= 1'b0;
            action_decision <= 5'd0;
            action_entry    <= 1'b0;
            action_slot     <= 2'd0;
            slot_select     <= {SLOTS{1'b0}};
            action_line     <= {LINE_BITS{1'b0}};
            action_sector   <= 12'd0;
            action_bank     <= 1'b0;
            action_port     <= 1'b0;
            action_group    <= 8'd0;
            action_orphan   <= 1'b0;
            orphan_assigned <= 1'b0;
            orphan_slot     <= 2'd0;
            slot_pointer    <= 2'd0;
            for (q = 0; q < 4; q = q + 1)
                pointer_lines[q*LINE_BITS +: LINE_BITS] <= q[LINE_BITS-1:0];
            queue_head      <= {(QUEUE_BITS + 1){1'b0}};
            queue_head_plus <= {{(QUEUE_BITS - 1){1'b0}}, 1'b1};
            queue_tail      <= {(QUEUE_BITS + 1){1'b0}};
            queue_count     <= {(QUEUE_BITS + 1){1'b0}};
            queue_empty     <= 1'b1;
            queue_single    <= 1'b0;
            cache_hit       <= 1'b0;
            cache_miss      <= 1'b0;
        end else begin
            cache_hit  <= action_join || action_hit;
            cache_miss <= action_attach || action_miss;

            if (action_done || action_prefetch) begin
                action_valid    <= 1'b0;
                action_decision <= 5'd0;
            end
            if (lookup_go || prefetch_go) begin
                action_valid                     <= 1'b1;
                action_decision[DECIDE_JOIN]     <= lookup_join;
                action_decision[DECIDE_HIT]      <= lookup_hit;
                action_decision[DECIDE_ATTACH]   <= lookup_attach;
                action_decision[DECIDE_MISS]     <= lookup_miss;
                action_decision[DECIDE_PREFETCH] <= !(lookup_join || lookup_hit || lookup_attach ||
                                                      lookup_miss);
            end
            // The other action fields are loaded whenever the stage is
            // empty, so only the decision waits for the lookup.
            if (!action_valid) begin
                action_entry    <= probe_attach_entry;
                action_slot     <= probe_slot_found ? probe_found_slot : probe_free_slot;
                slot_select     <= {{(SLOTS - 1){1'b0}}, 1'b1} <<
                                   (probe_slot_found ? probe_found_slot : probe_free_slot);
                action_line     <= probe_line_hit ? probe_hit_line : probe_victim_line;
                action_sector   <= lookup_sector;
                action_bank     <= lookup_bank;
                action_port     <= lookup_from_orphan ? orphan_port  : held_port;
                action_group    <= lookup_from_orphan ? orphan_group : held_group;
                action_orphan   <= lookup_from_orphan;
            end
            if (action_done && !action_join)
                slot_pointer <= action_slot + 2'd1;
            if (action_read)
                for (q = 0; q < 4; q = q + 1)
                    pointer_lines[q*LINE_BITS +: LINE_BITS] <= action_line + q[LINE_BITS-1:0] + 1'b1;

            if (action_done && action_orphan) begin
                orphan_assigned <= 1'b1;
                orphan_slot     <= action_slot;
            end
            if (assign_from_orphan)
                orphan_assigned <= 1'b0;

            // Push and pop select precomputed sums, so that they stay off
            // the carry chains.
            if (queue_push)
                queue_tail <= queue_tail_next;
            if (queue_pop) begin
                queue_head      <= queue_head + 1'b1;
                queue_head_plus <= queue_head_plus + 1'b1;
            end
            if (queue_push && !queue_pop) begin
                queue_count  <= queue_count_up;
                queue_empty  <= 1'b0;
                queue_single <= queue_empty;
            end else if (queue_pop && !queue_push) begin
                queue_count  <= queue_count_down;
                queue_empty  <= queue_count == 1;
                queue_single <= queue_count == 2;
            end

            if (!upstream_running) begin
                action_valid    <= 1'b0;
                action_decision <= 5'd0;
                orphan_assigned <= 1'b0;
                queue_head      <= queue_push ? queue_tail_next : queue_tail;
                queue_head_plus <= queue_push ? queue_tail_next[QUEUE_BITS-1:0] + 1'b1 :
                                                queue_tail_next[QUEUE_BITS-1:0];
                queue_tail      <= queue_push ? queue_tail_next : queue_tail;
                queue_count     <= {(QUEUE_BITS + 1){1'b0}};
                queue_empty     <= 1'b1;
                queue_single    <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot and line tables
    // ------------------------------------------------------------------------

    // A join on a ready slot, or on one whose broadcast ends in this cycle,
    // is delivered at once.
    wire join_delivers = action_join && (slot_state[action_slot] == SLOT_READY ||
                                         (bus_finished && bus_finished_slot == action_slot));

    // Group references are taken by the action and dropped when the group
    // closes in the dispatch. Seed references are taken when a seed is
    // committed and dropped when it retires. The counts move one cycle
    // after their events, and slot_free masks a reference still on its way.
    wire [1:0] closing_slot = port_slot[d_port];
    wire       close_open   = resolve_state == RESOLVE_DECODE && resolve_ready &&
                              (d_eoe || d_new_group) && port_open[d_port];

    reg [SLOTS-1:0] slot_allocated;

    // A line leaves the fetching state one cycle after its read leaves the
    // read queue. The probe is dropped for two cycles after a pop, so no
    // decision sees the late state, and a release in the cycle between
    // still keeps the line from becoming valid.
    reg [LINES-1:0] line_filled;
    reg [LINES-1:0] line_dropped;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            line_filled  <= {LINES{1'b0}};
            line_dropped <= {LINES{1'b0}};
        end else begin
            for (f = 0; f < LINES; f = f + 1) begin
                line_filled[f]  <= (fill_start || fill_park) && head_line == f[LINE_BITS-1:0];
                line_dropped[f] <= fill_drop && head_line == f[LINE_BITS-1:0];
            end
        end
    // A hit, attach or miss is added to its slot's waiting count one cycle
    // after the action, which keeps action_done off the count enables. Its
    // slot was free or owned by a read not yet returned, so no broadcast
    // into it can end in that cycle (checked by the unit testbench). A join
    // never stalls and is counted at once.
    reg [SLOTS-1:0] waiting_added;
    reg             waiting_port;
    reg [SLOTS-1:0] join_waits;

    always @(*)
        for (t = 0; t < SLOTS; t = t + 1)
            join_waits[t] = action_join && slot_select[t] && !action_orphan &&
                            slot_state[t] != SLOT_READY;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            waiting_added <= {SLOTS{1'b0}};
            waiting_port  <= 1'b0;
        end else begin
            for (t = 0; t < SLOTS; t = t + 1)
                waiting_added[t] <= slot_allocated[t] && !action_join && !action_orphan;
            waiting_port <= action_port;
        end

    reg [SLOTS-1:0] group_closed_open;
    reg [SLOTS-1:0] group_closed_last;
    reg [SLOTS-1:0] seed_taken;
    reg [SLOTS-1:0] seed_retired;

    always @(*)
        for (t = 0; t < SLOTS; t = t + 1)
            slot_allocated[t] = action_done && slot_select[t];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            group_taken       <= {SLOTS{1'b0}};
            group_closed_open <= {SLOTS{1'b0}};
            group_closed_last <= {SLOTS{1'b0}};
            seed_taken        <= {SLOTS{1'b0}};
            seed_retired      <= {SLOTS{1'b0}};
        end else begin
            for (t = 0; t < SLOTS; t = t + 1) begin
                group_taken[t]       <= slot_allocated[t] && upstream_running;
                group_closed_open[t] <= close_open && upstream_running && closing_slot == t[1:0];
                group_closed_last[t] <= commit_select[t] && d_last && upstream_running;
                seed_taken[t]        <= commit_select[t] && upstream_running;
                seed_retired[t]      <= retire_valid && retire_slot == t[1:0];
            end
        end
    end

    // The zero flags of the counts are registered with them, so that
    // slot_free needs no compare.
    reg [REF_WIDTH-1:0] group_refs_next [0:SLOTS-1];
    reg [REF_WIDTH-1:0] seed_refs_next  [0:SLOTS-1];

    always @(*)
        for (r = 0; r < SLOTS; r = r + 1) begin
            // An acc-domain reset ends every group that has not reached
            // the fitters.
            if (!upstream_running)
                group_refs_next[r] = {REF_WIDTH{1'b0}};
            else
                group_refs_next[r] = group_refs[r] + group_taken[r]
                                     - group_closed_open[r] - group_closed_last[r];
            seed_refs_next[r] = seed_refs[r] + seed_taken[r] - seed_retired[r];
        end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            group_idle <= {SLOTS{1'b1}};
            seed_idle  <= {SLOTS{1'b1}};
            for (e = 0; e < SLOTS; e = e + 1) begin
                slot_state[e]  <= SLOT_EMPTY;
                slot_sector[e] <= 12'd0;
                slot_bank[e]   <= 1'b0;
                group_refs[e]  <= {REF_WIDTH{1'b0}};
                seed_refs[e]   <= {REF_WIDTH{1'b0}};
                waiting_a[e]   <= 5'd0;
                waiting_b[e]   <= 5'd0;
            end
            for (e = 0; e < LINES; e = e + 1) begin
                line_state[e]  <= LINE_INVALID;
                line_sector[e] <= 12'd0;
                line_bank[e]   <= 1'b0;
            end
            line_fetching <= {LINES{1'b0}};
        end else begin
            for (e = 0; e < SLOTS; e = e + 1) begin
                group_refs[e] <= group_refs_next[e];
                seed_refs[e]  <= seed_refs_next[e];
                group_idle[e] <= group_refs_next[e] == {REF_WIDTH{1'b0}};
                seed_idle[e]  <= seed_refs_next[e] == {REF_WIDTH{1'b0}};

                // An invalidation is written first, so an allocation in the
                // same cycle keeps its new set.
                if (invalidate && slot_state[e] != SLOT_EMPTY && slot_bank[e] == invalidated_bank)
                    slot_state[e] <= SLOT_EMPTY;
                if (slot_allocated[e]) begin
                    slot_sector[e] <= action_sector;
                    slot_bank[e]   <= action_bank;
                    if (!action_join)
                        slot_state[e] <= SLOT_FILLING;
                end
                if (slot_finished[e] && slot_state[e] == SLOT_FILLING &&
                    !(invalidate && slot_bank[e] == invalidated_bank))
                    slot_state[e] <= SLOT_READY;

                // deliveries waiting for a broadcast
                if (slot_finished[e]) begin
                    waiting_a[e] <= 5'd0;
                    waiting_b[e] <= 5'd0;
                end else begin
                    if ((waiting_added[e] && waiting_port) || (join_waits[e] && action_port))
                        waiting_b[e] <= waiting_b[e] + 5'd1;
                    if ((waiting_added[e] && !waiting_port) || (join_waits[e] && !action_port))
                        waiting_a[e] <= waiting_a[e] + 5'd1;
                end
            end

            for (e = 0; e < LINES; e = e + 1) begin
                if (invalidate && line_state[e] == LINE_VALID && line_bank[e] == invalidated_bank)
                    line_state[e] <= LINE_INVALID;
                // A release that meets the late end of a fill leaves the line
                // invalid, because no read is left to end its fetching state
                if (line_filled[e])
                    line_state[e] <= invalidate && line_bank[e] == invalidated_bank ? LINE_INVALID : LINE_VALID;
                if (line_dropped[e])
                    line_state[e] <= LINE_INVALID;
                if (line_filled[e] || line_dropped[e])
                    line_fetching[e] <= 1'b0;

                // A new read never takes a fetching line, so it never meets
                // the end of a fill on its line and is written last, next to
                // the register (checked in simulation).
                if (action_read && action_line == e[LINE_BITS-1:0]) begin
                    line_state[e]    <= LINE_FETCHING;
                    line_sector[e]   <= action_sector;
                    line_bank[e]     <= action_bank;
                    line_fetching[e] <= 1'b1;
                end
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (running)
            for (i = 0; i < LINES; i = i + 1) begin
                if (line_fetching[i] !== (line_state[i] == LINE_FETCHING))
                    $fatal(1, "constant_cache: fetching flag of line %0d differs from its state", i);
                if (action_read && action_line == i[LINE_BITS-1:0] && (line_filled[i] || line_dropped[i]))
                    $fatal(1, "constant_cache: new read of line %0d meets the end of its fill", i);
            end
`endif

    // ------------------------------------------------------------------------
    // Delivery counts
    // ------------------------------------------------------------------------

    // The counts cross to the acc domain as Gray codes, so each moves by at
    // most one a cycle. A delivering join is only registered and takes the
    // next step while the broadcasts wait in the pending count. The sum of
    // the two moves exactly as one pending count, and the action stage
    // stays off the carry chain.
    reg [6:0]             pending_a;
    reg [6:0]             pending_b;
    reg                   joined_a;
    reg                   joined_b;
    reg [COUNT_WIDTH-1:0] delivered_a;
    reg [COUNT_WIDTH-1:0] delivered_b;

    wire [4:0] arriving_a = bus_finished ? waiting_a[bus_finished_slot] : 5'd0;
    wire [4:0] arriving_b = bus_finished ? waiting_b[bus_finished_slot] : 5'd0;
    wire       join_a     = join_delivers && !action_orphan && !action_port;
    wire       join_b     = join_delivers && !action_orphan && action_port;
    wire       step_a     = joined_a || pending_a != 7'd0;
    wire       step_b     = joined_b || pending_b != 7'd0;

    wire [COUNT_WIDTH-1:0] delivered_a_next = delivered_a + 1'b1;
    wire [COUNT_WIDTH-1:0] delivered_b_next = delivered_b + 1'b1;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pending_a               <= 7'd0;
            pending_b               <= 7'd0;
            joined_a                <= 1'b0;
            joined_b                <= 1'b0;
            delivered_a             <= {COUNT_WIDTH{1'b0}};
            delivered_b             <= {COUNT_WIDTH{1'b0}};
            delivered_groups_a_gray <= {COUNT_WIDTH{1'b0}};
            delivered_groups_b_gray <= {COUNT_WIDTH{1'b0}};
        end else begin
            joined_a  <= join_a;
            joined_b  <= join_b;
            pending_a <= pending_a + {2'd0, arriving_a} - {6'd0, !joined_a && pending_a != 7'd0};
            pending_b <= pending_b + {2'd0, arriving_b} - {6'd0, !joined_b && pending_b != 7'd0};
            if (step_a) begin
                delivered_a             <= delivered_a_next;
                delivered_groups_a_gray <= delivered_a_next ^ (delivered_a_next >> 1);
            end
            if (step_b) begin
                delivered_b             <= delivered_b_next;
                delivered_groups_b_gray <= delivered_b_next ^ (delivered_b_next >> 1);
            end
        end
    end

`ifndef SYNTHESIS
    // Delivery counts move by at most one code a cycle
    reg  [COUNT_WIDTH-1:0] delivered_a_gray_before;
    reg  [COUNT_WIDTH-1:0] delivered_b_gray_before;
    wire [COUNT_WIDTH-1:0] delivered_a_gray_step = delivered_groups_a_gray ^ delivered_a_gray_before;
    wire [COUNT_WIDTH-1:0] delivered_b_gray_step = delivered_groups_b_gray ^ delivered_b_gray_before;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            delivered_a_gray_before <= {COUNT_WIDTH{1'b0}};
            delivered_b_gray_before <= {COUNT_WIDTH{1'b0}};
        end else begin
            delivered_a_gray_before <= delivered_groups_a_gray;
            delivered_b_gray_before <= delivered_groups_b_gray;
            if ((delivered_a_gray_step & (delivered_a_gray_step - 1'b1)) != {COUNT_WIDTH{1'b0}})
                $fatal(1, "%m: delivered_groups_a_gray stepped by more than one code");
            if ((delivered_b_gray_step & (delivered_b_gray_step - 1'b1)) != {COUNT_WIDTH{1'b0}})
                $fatal(1, "%m: delivered_groups_b_gray stepped by more than one code");
        end
    end
`endif

endmodule
