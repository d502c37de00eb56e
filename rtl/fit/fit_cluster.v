// ============================================================================
// fit_cluster.v  Five fitters, two fill units, two parameter calculators
// ============================================================================

`include "fixed_point.vh"

module fit_cluster #(
    parameter R_SHIFT  = `R_SHIFT,
    parameter T_SHIFT  = `T_SHIFT,
    parameter F_SHIFT  = `F_SHIFT,
    parameter P_SHIFT0 = `P_SHIFT0,
    parameter P_SHIFT1 = `P_SHIFT1,
    parameter P_SHIFT2 = `P_SHIFT2,
    parameter P_SHIFT3 = `P_SHIFT3,
    parameter P_SHIFT4 = `P_SHIFT4
) (
    input              clock,
    input              reset_n,

    input              slot_valid,
    output             slot_ready,
    input      [71:0]  slot_data,
    input              slot_last,

    input              const_valid,
    input      [1:0]   const_slot,
    input      [3:0]   const_beat,
    input      [215:0] const_data,

    input      [31:0]  chi2_cut,

    output reg         result_valid,
    input              result_ready,
    output reg [71:0]  result_descriptor,
    output reg         result_track,
    output reg [2:0]   result_set_index,
    output reg [19:0]  result_hits,
    output reg [23:0]  result_chi2,
    output reg [3:0]   result_set_count,
    output reg [89:0]  result_parameters,

    output reg         retire_valid,
    output reg [1:0]   retire_slot,

    output reg [31:0]  rotation_stall_cycles,
    output reg [31:0]  rotation_stall_slots
);

    localparam FITTERS = 5;

    genvar f;
    integer source;

    // ------------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------------

    // Every unit gets its own reset register, kept apart from the identical
    // copies, so that no reset net spans the die. All copies release in the
    // same cycle, which keeps the fill units' phases in step with the
    // arbiter. Copies 0 to 4 go to the fitters, 5 and 6 to the fill units,
    // 7 and 8 to the parameter calculators, 9 to the dealer, 10 to the fill
    // arbiter, 11 to the collector and 12 to 14 to the broadcast groups.
    localparam RESET_COPIES = 15;

    reg  [RESET_COPIES-1:0] unit_reset_n;

    generate
        for (f = 0; f < RESET_COPIES; f = f + 1) begin : reset_copy
            (* keep *)
            always @(posedge clock or negedge reset_n)
                if (!reset_n)
                    unit_reset_n[f] <= 1'b0;
                else
                    unit_reset_n[f] <= 1'b1;
        end
    endgenerate

    wire dealer_reset_n    = unit_reset_n[9];
    wire arbiter_reset_n   = unit_reset_n[10];
    wire collector_reset_n = unit_reset_n[11];

    // ------------------------------------------------------------------------
    // Broadcast tree
    // ------------------------------------------------------------------------

    // Constants and the cut are registered at the input, then once for each
    // band of units placed together, then once more at every fitter and
    // parameter calculator. Group 0 serves fitters 0 and 1 and parameter
    // calculator 0, group 1 fitter 2 and both fill units, group 2 fitters 3
    // and 4 and parameter calculator 1. The fill units register their words
    // and beat decode themselves, so they take the group copy.
    localparam GROUPS = 3;

    reg          broadcast_valid;
    reg  [1:0]   broadcast_slot;
    reg  [3:0]   broadcast_beat;
    reg  [215:0] broadcast_data;
    reg  [31:0]  cut;

    always @(posedge clock or negedge dealer_reset_n)
        if (!dealer_reset_n)
            broadcast_valid <= 1'b0;
        else
            broadcast_valid <= const_valid;

    always @(posedge clock) begin
        broadcast_slot <= const_slot;
        broadcast_beat <= const_beat;
        broadcast_data <= const_data;
        cut            <= chi2_cut;
    end

    reg  [GROUPS-1:0]     group_valid;
    reg  [2*GROUPS-1:0]   group_slot;
    reg  [4*GROUPS-1:0]   group_beat;
    reg  [216*GROUPS-1:0] group_data;
    reg  [32*GROUPS-1:0]  group_cut;

    generate
        for (f = 0; f < GROUPS; f = f + 1) begin : broadcast_group
            (* keep *)
            always @(posedge clock or negedge unit_reset_n[12+f])
                if (!unit_reset_n[12+f])
                    group_valid[f] <= 1'b0;
                else
                    group_valid[f] <= broadcast_valid;

            (* keep *)
            always @(posedge clock) begin
                group_slot[2*f +: 2]     <= broadcast_slot;
                group_beat[4*f +: 4]     <= broadcast_beat;
                group_data[216*f +: 216] <= broadcast_data;
                group_cut[32*f +: 32]    <= cut;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fitters
    // ------------------------------------------------------------------------

    reg                    row_valid;
    reg  [71:0]            row_data;
    reg                    row_last;

    wire [FITTERS-1:0]     fitter_slot_valid;
    wire [FITTERS-1:0]     fitter_slot_ready;
    wire [FITTERS-1:0]     request_valid_unused;
    wire [2*FITTERS-1:0]   request_waiting;
    reg  [FITTERS-1:0]     grant0;
    reg  [FITTERS-1:0]     grant1;
    wire [119:0]           fitter_beat [0:FITTERS-1];
    wire [FITTERS-1:0]     fitter_result_valid;
    reg  [FITTERS-1:0]     result_grant;
    wire [84:0]            fitter_result_beat [0:FITTERS-1];

    wire        fill0_valid, fill1_valid;
    wire [6:0]  fill0_tag, fill1_tag;
    wire [17:0] fill0_xhat, fill1_xhat;
    wire [36:0] fill0_chi2, fill1_chi2;

    // Copies at each fitter: the group's broadcast, its own row, its grants
    // and both fill returns, decoded by source. Each fitter's ready and
    // result valid are registered on the way out.
    reg  [FITTERS-1:0]      fitter_const_valid;
    reg  [2*FITTERS-1:0]    fitter_const_slot;
    reg  [4*FITTERS-1:0]    fitter_const_beat;
    reg  [216*FITTERS-1:0]  fitter_const_data;
    reg  [32*FITTERS-1:0]   fitter_cut;
    reg  [FITTERS-1:0]      fitter_row_valid;
    reg  [72*FITTERS-1:0]   fitter_row_data;
    reg  [FITTERS-1:0]      fitter_row_last;
    reg  [FITTERS-1:0]      fitter_grant0;
    reg  [FITTERS-1:0]      fitter_grant1;
    reg  [FITTERS-1:0]      fitter_result_grant;
    reg  [FITTERS-1:0]      fitter_return0_valid;
    reg  [FITTERS-1:0]      fitter_return1_valid;
    reg  [59*FITTERS-1:0]   fitter_return0;
    reg  [59*FITTERS-1:0]   fitter_return1;
    wire [FITTERS-1:0]      ready_source;
    wire [FITTERS-1:0]      result_valid_source;

    generate
        for (f = 0; f < FITTERS; f = f + 1) begin : fitter
            localparam GROUP = (f < 2) ? 0 : (f == 2) ? 1 : 2;

            reg ready_out;
            reg result_valid_out;

            assign ready_source[f]        = ready_out;
            assign result_valid_source[f] = result_valid_out;

            (* keep *)
            always @(posedge clock or negedge unit_reset_n[f])
                if (!unit_reset_n[f]) begin
                    fitter_const_valid[f]   <= 1'b0;
                    fitter_row_valid[f]     <= 1'b0;
                    fitter_grant0[f]        <= 1'b0;
                    fitter_grant1[f]        <= 1'b0;
                    fitter_result_grant[f]  <= 1'b0;
                    fitter_return0_valid[f] <= 1'b0;
                    fitter_return1_valid[f] <= 1'b0;
                    ready_out               <= 1'b0;
                    result_valid_out        <= 1'b0;
                end else begin
                    fitter_const_valid[f]   <= group_valid[GROUP];
                    fitter_row_valid[f]     <= fitter_slot_valid[f];
                    fitter_grant0[f]        <= grant0[f];
                    fitter_grant1[f]        <= grant1[f];
                    fitter_result_grant[f]  <= result_grant[f];
                    fitter_return0_valid[f] <= fill0_valid && fill0_tag[6:4] == f;
                    fitter_return1_valid[f] <= fill1_valid && fill1_tag[6:4] == f;
                    ready_out               <= fitter_slot_ready[f];
                    result_valid_out        <= fitter_result_valid[f];
                end

            (* keep *)
            always @(posedge clock) begin
                fitter_const_slot[2*f +: 2]     <= group_slot[2*GROUP +: 2];
                fitter_const_beat[4*f +: 4]     <= group_beat[4*GROUP +: 4];
                fitter_const_data[216*f +: 216] <= group_data[216*GROUP +: 216];
                fitter_cut[32*f +: 32]          <= group_cut[32*GROUP +: 32];
                fitter_row_data[72*f +: 72]     <= row_data;
                fitter_row_last[f]              <= row_last;
                fitter_return0[59*f +: 59]      <= {fill0_tag[3:0], fill0_xhat, fill0_chi2};
                fitter_return1[59*f +: 59]      <= {fill1_tag[3:0], fill1_xhat, fill1_chi2};
            end

            fitter_engine #(.R_SHIFT(R_SHIFT)) engine (
                .clock              (clock),
                .reset_n            (unit_reset_n[f]),
                .slot_valid         (fitter_row_valid[f]),
                .slot_ready         (fitter_slot_ready[f]),
                .slot_data          (fitter_row_data[72*f +: 72]),
                .slot_last          (fitter_row_last[f]),
                .const_valid        (fitter_const_valid[f]),
                .const_slot         (fitter_const_slot[2*f +: 2]),
                .const_beat         (fitter_const_beat[4*f +: 4]),
                .const_data         (fitter_const_data[216*f +: 216]),
                .chi2_cut           (fitter_cut[32*f +: 32]),
                .fill_request_valid (request_valid_unused[f]),
                .fill_waiting       (request_waiting[2*f +: 2]),
                .fill_grant0        (fitter_grant0[f]),
                .fill_grant1        (fitter_grant1[f]),
                .fill_beat          (fitter_beat[f]),
                .fill_return0_valid (fitter_return0_valid[f]),
                .fill_return0_tag   (fitter_return0[59*f+55 +: 4]),
                .fill_return0_xhat  (fitter_return0[59*f+37 +: 18]),
                .fill_return0_chi2  (fitter_return0[59*f +: 37]),
                .fill_return1_valid (fitter_return1_valid[f]),
                .fill_return1_tag   (fitter_return1[59*f+55 +: 4]),
                .fill_return1_xhat  (fitter_return1[59*f+37 +: 18]),
                .fill_return1_chi2  (fitter_return1[59*f +: 37]),
                .result_valid       (fitter_result_valid[f]),
                .result_grant       (fitter_result_grant[f]),
                .result_beat        (fitter_result_beat[f])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Dealer, strict rotation
    // ------------------------------------------------------------------------

    reg  [2:0]  deal;
    reg         slot_started;
    reg         running;
    reg  [FITTERS-1:0] ready_view;
    wire        row_take = row_valid && ready_view[deal];
    wire        slot_fire = slot_valid && slot_ready;

    // no row is taken during reset or in the cycle it ends
    always @(posedge clock or negedge dealer_reset_n)
        if (!dealer_reset_n)
            running <= 1'b0;
        else
            running <= 1'b1;

    // A fitter's ready falls only after the last row of a slot dealt to it,
    // and the rotation has moved on by then, so a view three cycles old is
    // safe. The dealer comes back to a fitter after four slots of ten rows.
    always @(posedge clock or negedge dealer_reset_n)
        if (!dealer_reset_n)
            ready_view <= {FITTERS{1'b0}};
        else
            ready_view <= ready_source;

    assign slot_ready = running && (!row_valid || row_take);

    always @(posedge clock or negedge dealer_reset_n)
        if (!dealer_reset_n)
            row_valid <= 1'b0;
        else if (slot_fire)
            row_valid <= 1'b1;
        else if (row_take)
            row_valid <= 1'b0;

    always @(posedge clock)
        if (slot_fire) begin
            row_data <= slot_data;
            row_last <= slot_last;
        end

    generate
        for (f = 0; f < FITTERS; f = f + 1) begin : deal_select
            assign fitter_slot_valid[f] = row_take && deal == f;
        end
    endgenerate

    always @(posedge clock or negedge dealer_reset_n)
        if (!dealer_reset_n) begin
            deal         <= 3'd0;
            slot_started <= 1'b0;
        end else if (row_take) begin
            slot_started <= !row_last;
            if (row_last)
                deal <= (deal == FITTERS - 1) ? 3'd0 : deal + 3'd1;
        end

    // A slot waiting at its first row for the fitter in turn. The stall is
    // registered before it enables the 64 counter bits, so the counts lag
    // by one cycle.
    reg stall_seen;
    reg stall_counted;
    wire stalled = row_valid && !ready_view[deal] && !slot_started;

    always @(posedge clock or negedge dealer_reset_n)
        if (!dealer_reset_n) begin
            rotation_stall_cycles <= 32'd0;
            rotation_stall_slots  <= 32'd0;
            stall_seen            <= 1'b0;
            stall_counted         <= 1'b0;
        end else begin
            stall_seen <= stalled;
            if (stall_seen)
                rotation_stall_cycles <= rotation_stall_cycles + 32'd1;
            if (stall_seen && !stall_counted)
                rotation_stall_slots <= rotation_stall_slots + 32'd1;
            stall_counted <= stall_seen;
        end

    // ------------------------------------------------------------------------
    // Fill arbiter, round robin over the fitters
    // ------------------------------------------------------------------------

    // A one-hot grant reaches the fitter a cycle later and starts three
    // request beats there. They reach the unit seven cycles after the grant,
    // on its phases 1, 2 and 0, so unit 0 is chosen on phase 1 and unit 1 on
    // phase 0 of this count. The arbiter sees each fitter's count of waiting
    // requests two cycles after a grant has lowered it, and a fitter may take
    // a new grant only after its three beats, so a fitter is not chosen in
    // the three cycles after a choice.
    //
    // The view of waiting fitters is registered with the grants of the two
    // cycles before already masked. The grant of the cycle before is masked
    // at the new grant instead. That fitter was the last choice and comes
    // last in turn, so it is picked only when no other fitter waits, and the
    // grant is then dropped and the turn stays where it was.
    reg  [1:0]  phase;
    wire [FITTERS-1:0]   waiting;
    reg  [FITTERS-1:0]   available;
    reg  [FITTERS-1:0]   after_last;
    wire [FITTERS-1:0]   choice_one_hot;
    wire [FITTERS-1:0]   after_choice;
    reg  [5*FITTERS-1:0] grant0_history, grant1_history;
    wire        choose0 = (phase == 2'd1);
    wire        choose1 = (phase == 2'd0);
    wire [FITTERS-1:0] ahead = available & after_last;

    // The turn starts after the last choice. A waiting fitter below this one
    // comes first unless the turn starts between them, and one above it
    // comes first only when the turn starts between them.
    generate
        for (f = 0; f < FITTERS; f = f + 1) begin : fill_turn
            localparam [FITTERS-1:0] BELOW = (1 << f) - 1;
            localparam [FITTERS-1:0] ABOVE = ~BELOW & ~(1 << f);

            wire passed = after_last[f] ? |(ahead & BELOW)
                                        : |(available & BELOW) || |(ahead & ABOVE);

            assign waiting[f]        = |request_waiting[2*f +: 2];
            assign choice_one_hot[f] = available[f] && !passed;
            assign after_choice[f]   = (|ahead) ? |(ahead & BELOW) : |(available & BELOW);
        end
    endgenerate

    function [2:0] grant_source;
        input [FITTERS-1:0] grant;
        integer index;
        begin
            grant_source = 3'd0;
            for (index = 0; index < FITTERS; index = index + 1)
                if (grant[index])
                    grant_source = grant_source | index[2:0];
        end
    endfunction

    // grant, then seven stages to the unit's request_valid and source
    localparam REQUEST_STAGES = 7;

    reg  [REQUEST_STAGES-1:0] fill0_line, fill1_line;
    reg  [2:0]  fill0_source [0:REQUEST_STAGES-1];
    reg  [2:0]  fill1_source [0:REQUEST_STAGES-1];
    integer     stage;

    always @(posedge clock or negedge arbiter_reset_n)
        if (!arbiter_reset_n) begin
            phase      <= 2'd0;
            available  <= {FITTERS{1'b0}};
            after_last <= {FITTERS{1'b0}};
            grant0     <= {FITTERS{1'b0}};
            grant1     <= {FITTERS{1'b0}};
            fill0_line <= {REQUEST_STAGES{1'b0}};
            fill1_line <= {REQUEST_STAGES{1'b0}};
        end else begin
            phase      <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            available  <= waiting & ~(grant0 | grant1 | grant0_history[0 +: FITTERS] |
                                      grant1_history[0 +: FITTERS]);
            grant0     <= choose0 ? choice_one_hot & ~grant1 : {FITTERS{1'b0}};
            grant1     <= choose1 ? choice_one_hot : {FITTERS{1'b0}};
            fill0_line <= {fill0_line[REQUEST_STAGES-2:0], |grant0};
            fill1_line <= {fill1_line[REQUEST_STAGES-2:0], |grant1};
            if ((choose0 || choose1) && |available)
                after_last <= after_choice;
        end

    // The two units are never granted in the same cycle.
    always @(posedge clock) begin
        fill0_source[0] <= grant_source(grant0 | grant1);
        fill1_source[0] <= grant_source(grant0 | grant1);
        for (stage = 1; stage < REQUEST_STAGES; stage = stage + 1) begin
            fill0_source[stage] <= fill0_source[stage-1];
            fill1_source[stage] <= fill1_source[stage-1];
        end
    end

    // beat selects, four to six cycles after the grant
    reg  [FITTERS-1:0]   beat_select0, beat_select1;

    always @(posedge clock or negedge arbiter_reset_n)
        if (!arbiter_reset_n) begin
            grant0_history <= {5*FITTERS{1'b0}};
            grant1_history <= {5*FITTERS{1'b0}};
        end else begin
            grant0_history <= {grant0_history[4*FITTERS-1:0], grant0};
            grant1_history <= {grant1_history[4*FITTERS-1:0], grant1};
        end

    // The selects are left out of the reset so that beats already in the
    // fitters' registers when a reset arrives still reach the buses.
    always @(posedge clock) begin
        beat_select0 <= grant0_history[2*FITTERS +: FITTERS] | grant0_history[3*FITTERS +: FITTERS] |
                        grant0_history[4*FITTERS +: FITTERS];
        beat_select1 <= grant1_history[2*FITTERS +: FITTERS] | grant1_history[3*FITTERS +: FITTERS] |
                        grant1_history[4*FITTERS +: FITTERS];
    end

    // Each fitter has one beat register for both units, so every unit keeps
    // its own copy of all five beats and steers them by the select of its
    // grants. Idle beats are zero.
    reg  [120*FITTERS-1:0] fill0_copy, fill1_copy;
    reg  [119:0] fill0_beats, fill1_beats;
    reg  [119:0] fill0_bus, fill1_bus;

    generate
        for (f = 0; f < FITTERS; f = f + 1) begin : fill_copy
            (* keep *)
            always @(posedge clock) begin
                fill0_copy[120*f +: 120] <= fitter_beat[f];
                fill1_copy[120*f +: 120] <= fitter_beat[f];
            end
        end
    endgenerate

    always @(*) begin
        fill0_beats = 120'd0;
        fill1_beats = 120'd0;
        for (source = 0; source < FITTERS; source = source + 1) begin
            fill0_beats = fill0_beats | (fill0_copy[120*source +: 120] & {120{beat_select0[source]}});
            fill1_beats = fill1_beats | (fill1_copy[120*source +: 120] & {120{beat_select1[source]}});
        end
    end

    always @(posedge clock) begin
        fill0_bus <= fill0_beats;
        fill1_bus <= fill1_beats;
    end

    fill_unit #(.R_SHIFT(R_SHIFT), .T_SHIFT(T_SHIFT), .F_SHIFT(F_SHIFT), .PHASE_OFFSET(0)) fill0 (
        .clock          (clock),
        .reset_n        (unit_reset_n[5]),
        .const_valid    (group_valid[1]),
        .const_slot     (group_slot[3:2]),
        .const_beat     (group_beat[7:4]),
        .const_data     (group_data[431:216]),
        .request_valid  (fill0_line[REQUEST_STAGES-1]),
        .request_source (fill0_source[REQUEST_STAGES-1]),
        .request_beat   (fill0_bus),
        .return_valid   (fill0_valid),
        .return_tag     (fill0_tag),
        .return_xhat    (fill0_xhat),
        .return_chi2    (fill0_chi2)
    );

    fill_unit #(.R_SHIFT(R_SHIFT), .T_SHIFT(T_SHIFT), .F_SHIFT(F_SHIFT), .PHASE_OFFSET(1)) fill1 (
        .clock          (clock),
        .reset_n        (unit_reset_n[6]),
        .const_valid    (group_valid[1]),
        .const_slot     (group_slot[3:2]),
        .const_beat     (group_beat[7:4]),
        .const_data     (group_data[431:216]),
        .request_valid  (fill1_line[REQUEST_STAGES-1]),
        .request_source (fill1_source[REQUEST_STAGES-1]),
        .request_beat   (fill1_bus),
        .return_valid   (fill1_valid),
        .return_tag     (fill1_tag),
        .return_xhat    (fill1_xhat),
        .return_chi2    (fill1_chi2)
    );

    // ------------------------------------------------------------------------
    // Collector, same rotation, and parameter dispatch
    // ------------------------------------------------------------------------

    localparam ENTRY_WIDTH = 72 + 1 + 3 + 20 + 24 + 4;

    // A take grants the fitter in turn a cycle later and the fitter sees
    // the grant a cycle after that. Its four result beats are copied here,
    // ORed onto the bus and shifted into the held register, which holds the
    // whole result ten cycles after the take. A take waits until the held
    // register is free and no result is on its way. The valid view is two
    // cycles old, which is safe because the rotation has moved on.
    localparam TIMER_WIDTH = 9;

    reg  [FITTERS-1:0]     collect_select;
    reg  [TIMER_WIDTH-1:0] collect_timer;
    reg  [FITTERS-1:0]     result_valid_view;
    reg  [85*FITTERS-1:0]  result_copy;
    reg  [84:0]            result_beats;
    reg  [84:0]            result_bus;
    reg  [3:0]             held_step;
    reg  [339:0]           held_word;
    reg                    held_valid;
    reg                    dispatch_unit;
    wire [1:0]             job_ready;
    reg  [1:0]             job_ready_view;

    wire [ENTRY_WIDTH-1:0] held_entry       = held_word[339:216];
    wire [215:0]           held_coordinates = held_word[215:0];
    wire                   held_track       = held_entry[51];
    wire [1:0]             held_slot        = held_entry[121:120];

    reg  [ENTRY_WIDTH-1:0] entry_queue [0:7];
    reg  [7:0]  entry_track;
    reg  [2:0]  queue_head, queue_tail;
    reg  [3:0]  queue_count;
    wire        queue_full = queue_count[3];

    // A parameter unit's ready falls only after a job dispatched to it, and
    // the next track goes to the other unit, so a view up to three cycles
    // old is safe.
    wire        held_drain = held_valid && !queue_full && (!held_track || job_ready_view[dispatch_unit]);
    wire        collect_take = |(result_valid_view & collect_select) && collect_timer == {TIMER_WIDTH{1'b0}} &&
                               (!held_valid || held_drain);
    wire        queue_pop;

    generate
        for (f = 0; f < FITTERS; f = f + 1) begin : result_input
            always @(posedge clock)
                result_copy[85*f +: 85] <= fitter_result_beat[f];
        end
    endgenerate

    always @(*) begin
        result_beats = 85'd0;
        for (source = 0; source < FITTERS; source = source + 1)
            result_beats = result_beats | result_copy[85*source +: 85];
    end

    always @(posedge clock)
        result_bus <= result_beats;

    wire [339:0] held_shifted = {result_bus, held_word[339:85]};

    generate
        for (f = 0; f < 4; f = f + 1) begin : held_slice
            (* keep *)
            always @(posedge clock or negedge collector_reset_n)
                if (!collector_reset_n)
                    held_step[f] <= 1'b0;
                else
                    held_step[f] <= |collect_timer[7:4];

            always @(posedge clock)
                if (held_step[f])
                    held_word[85*f +: 85] <= held_shifted[85*f +: 85];
        end
    endgenerate

    // The track flags are also kept in flip-flops, since the pop decision
    // reads the head's flag and should not wait for the LUT RAM.
    always @(posedge clock)
        if (held_drain) begin
            entry_queue[queue_tail] <= held_entry;
            entry_track[queue_tail] <= held_track;
        end

    always @(posedge clock or negedge collector_reset_n)
        if (!collector_reset_n) begin
            collect_select    <= {{(FITTERS-1){1'b0}}, 1'b1};
            collect_timer     <= {TIMER_WIDTH{1'b0}};
            result_valid_view <= {FITTERS{1'b0}};
            result_grant      <= {FITTERS{1'b0}};
            job_ready_view    <= 2'b00;
            held_valid        <= 1'b0;
            dispatch_unit     <= 1'b0;
            queue_head        <= 3'd0;
            queue_tail        <= 3'd0;
            queue_count       <= 4'd0;
        end else begin
            collect_timer     <= {collect_timer[TIMER_WIDTH-2:0], collect_take};
            result_valid_view <= result_valid_source;
            result_grant      <= collect_take ? collect_select : {FITTERS{1'b0}};
            job_ready_view    <= job_ready;
            if (collect_take)
                collect_select <= {collect_select[FITTERS-2:0], collect_select[FITTERS-1]};
            if (collect_timer[TIMER_WIDTH-1])
                held_valid <= 1'b1;
            else if (held_drain)
                held_valid <= 1'b0;
            if (held_drain) begin
                queue_tail <= queue_tail + 3'd1;
                if (held_track)
                    dispatch_unit <= ~dispatch_unit;
            end
            if (queue_pop)
                queue_head <= queue_head + 3'd1;
            case ({held_drain, queue_pop})
                2'b10:   queue_count <= queue_count + 4'd1;
                2'b01:   queue_count <= queue_count - 4'd1;
                default: ;
            endcase
        end

    // ------------------------------------------------------------------------
    // Parameter calculators
    // ------------------------------------------------------------------------

    // Each calculator has its own copy of its group's broadcast and of the
    // job, and the collector keeps a copy of each calculator's result and
    // acknowledges it a cycle late.
    wire [1:0]  parameters_valid;
    reg  [1:0]  parameters_ready;
    wire [89:0] parameters0, parameters1;
    wire [1:0]  job_read_valid;
    wire [3:0]  job_read_slot;

    reg  [1:0]   unit_const_valid;
    reg  [3:0]   unit_const_slot;
    reg  [7:0]   unit_const_beat;
    reg  [431:0] unit_const_data;
    reg  [1:0]   unit_job_valid;
    reg  [3:0]   unit_job_slot;
    reg  [431:0] unit_job_coordinates;
    reg  [179:0] parameters_copy;

    generate
        for (f = 0; f < 2; f = f + 1) begin : parameter_input
            localparam GROUP = 2 * f;

            (* keep *)
            always @(posedge clock or negedge unit_reset_n[7+f])
                if (!unit_reset_n[7+f]) begin
                    unit_const_valid[f] <= 1'b0;
                    unit_job_valid[f]   <= 1'b0;
                end else begin
                    unit_const_valid[f] <= group_valid[GROUP];
                    unit_job_valid[f]   <= held_drain && held_track && dispatch_unit == f;
                end

            (* keep *)
            always @(posedge clock) begin
                unit_const_slot[2*f +: 2]        <= group_slot[2*GROUP +: 2];
                unit_const_beat[4*f +: 4]        <= group_beat[4*GROUP +: 4];
                unit_const_data[216*f +: 216]    <= group_data[216*GROUP +: 216];
                unit_job_slot[2*f +: 2]          <= held_slot;
                unit_job_coordinates[216*f +: 216] <= held_coordinates;
            end

            always @(posedge clock)
                parameters_copy[90*f +: 90] <= f ? parameters1 : parameters0;
        end
    endgenerate

    parameter_calculator #(
        .P_SHIFT0(P_SHIFT0), .P_SHIFT1(P_SHIFT1), .P_SHIFT2(P_SHIFT2),
        .P_SHIFT3(P_SHIFT3), .P_SHIFT4(P_SHIFT4)
    ) parameters_unit0 (
        .clock             (clock),
        .reset_n           (unit_reset_n[7]),
        .const_valid       (unit_const_valid[0]),
        .const_slot        (unit_const_slot[1:0]),
        .const_beat        (unit_const_beat[3:0]),
        .const_data        (unit_const_data[215:0]),
        .job_valid         (unit_job_valid[0]),
        .job_ready         (job_ready[0]),
        .job_slot          (unit_job_slot[1:0]),
        .job_coordinates   (unit_job_coordinates[215:0]),
        .job_read_valid    (job_read_valid[0]),
        .job_read_slot     (job_read_slot[1:0]),
        .result_valid      (parameters_valid[0]),
        .result_ready      (parameters_ready[0]),
        .result_parameters (parameters0)
    );

    parameter_calculator #(
        .P_SHIFT0(P_SHIFT0), .P_SHIFT1(P_SHIFT1), .P_SHIFT2(P_SHIFT2),
        .P_SHIFT3(P_SHIFT3), .P_SHIFT4(P_SHIFT4)
    ) parameters_unit1 (
        .clock             (clock),
        .reset_n           (unit_reset_n[8]),
        .const_valid       (unit_const_valid[1]),
        .const_slot        (unit_const_slot[3:2]),
        .const_beat        (unit_const_beat[7:4]),
        .const_data        (unit_const_data[431:216]),
        .job_valid         (unit_job_valid[1]),
        .job_ready         (job_ready[1]),
        .job_slot          (unit_job_slot[3:2]),
        .job_coordinates   (unit_job_coordinates[431:216]),
        .job_read_valid    (job_read_valid[1]),
        .job_read_slot     (job_read_slot[3:2]),
        .result_valid      (parameters_valid[1]),
        .result_ready      (parameters_ready[1]),
        .result_parameters (parameters1)
    );

    // ------------------------------------------------------------------------
    // Seed retire
    // ------------------------------------------------------------------------

    // A seed no longer reads its constant slot once its result has left the
    // fitter and, for a track, once its calculator has read the last row.
    // The retire is sent from there, ahead of the output, to free the slot
    // early. Held entries drain at least ten cycles apart and each job
    // reports once, so a seed without a track that meets a job's report
    // waits one cycle in retire_held and meets nothing there.
    reg                    drained_retire;
    reg  [1:0]             drained_slot;
    reg                    read_retire;
    reg  [1:0]             read_slot;
    reg                    retire_held;
    reg  [1:0]             retire_held_slot;

    always @(posedge clock or negedge collector_reset_n)
        if (!collector_reset_n) begin
            drained_retire <= 1'b0;
            read_retire    <= 1'b0;
            retire_held    <= 1'b0;
            retire_valid   <= 1'b0;
        end else begin
            drained_retire <= held_drain && !held_track && held_entry[106:105] == 2'd0;
            read_retire    <= |job_read_valid;
            retire_held    <= drained_retire && (read_retire || retire_held);
            retire_valid   <= drained_retire || read_retire || retire_held;
        end

    always @(posedge clock) begin
        drained_slot     <= held_slot;
        read_slot        <= job_read_valid[1] ? job_read_slot[3:2] : job_read_slot[1:0];
        retire_held_slot <= drained_slot;
        retire_slot      <= read_retire ? read_slot : retire_held ? retire_held_slot : drained_slot;
    end

`ifndef SYNTHESIS
    // checks start with the first reset
    reg checks_armed;

    initial
        checks_armed = 1'b0;

    always @(posedge clock or negedge collector_reset_n)
        if (!collector_reset_n)
            checks_armed <= 1'b1;

    always @(posedge clock)
        if (checks_armed && (&job_read_valid || (retire_held && read_retire)))
            $fatal(1, "fit_cluster: two retires left in one cycle");

    always @(posedge clock)
        if (checks_armed && held_drain && held_track && held_entry[106:105] != 2'd0)
            $fatal(1, "fit_cluster: track on an entry that is not a seed");
`endif

    // ------------------------------------------------------------------------
    // Output in seed order
    // ------------------------------------------------------------------------

    // As with the jobs, a unit's valid falls only after a pop from it and
    // the next track comes from the other unit. The view and the copy show
    // a pop two cycles late because the acknowledge is registered, so a unit
    // is not popped again in the two cycles after its last pop.
    reg                    output_unit;
    reg  [1:0]             parameters_valid_view;
    reg  [3:0]             pop_history;
    wire [1:0]             popped_recently = pop_history[1:0] | pop_history[3:2];
    wire [ENTRY_WIDTH-1:0] head = entry_queue[queue_head];
    wire                   head_track = entry_track[queue_head];
    wire                   head_ready = queue_count != 4'd0 &&
                                        (!head_track || (parameters_valid_view[output_unit] &&
                                                         !popped_recently[output_unit]));
    wire [1:0]             unit_pop = {queue_pop && head_track && output_unit,
                                       queue_pop && head_track && !output_unit};

    assign queue_pop = head_ready && (!result_valid || result_ready);

    always @(posedge clock or negedge collector_reset_n)
        if (!collector_reset_n) begin
            result_valid          <= 1'b0;
            output_unit           <= 1'b0;
            parameters_valid_view <= 2'b00;
            parameters_ready      <= 2'b00;
            pop_history           <= 4'd0;
        end else begin
            parameters_valid_view <= parameters_valid;
            parameters_ready      <= unit_pop;
            pop_history           <= {pop_history[1:0], unit_pop};
            if (queue_pop)
                result_valid <= 1'b1;
            else if (result_ready)
                result_valid <= 1'b0;
            if (queue_pop && head_track)
                output_unit <= ~output_unit;
        end

    always @(posedge clock)
        if (queue_pop) begin
            {result_descriptor, result_track, result_set_index, result_hits,
             result_chi2, result_set_count} <= head;
            result_parameters <= !head_track ? 90'd0 :
                                 output_unit ? parameters_copy[179:90] : parameters_copy[89:0];
        end

endmodule
