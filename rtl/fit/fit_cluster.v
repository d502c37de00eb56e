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
    // arbiter and 11 to the collector.
    localparam RESET_COPIES = 12;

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
    // Registered broadcast and cut
    // ------------------------------------------------------------------------

    // Constants and the cut reach nine units spread over the die, so they
    // are registered once here.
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

    // ------------------------------------------------------------------------
    // Fitters
    // ------------------------------------------------------------------------

    reg                    row_valid;
    reg  [71:0]            row_data;
    reg                    row_last;

    wire [FITTERS-1:0]     fitter_slot_valid;
    wire [FITTERS-1:0]     fitter_slot_ready;
    wire [FITTERS-1:0]     request_valid;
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

    generate
        for (f = 0; f < FITTERS; f = f + 1) begin : fitter
            fitter_engine #(.R_SHIFT(R_SHIFT)) engine (
                .clock              (clock),
                .reset_n            (unit_reset_n[f]),
                .slot_valid         (fitter_slot_valid[f]),
                .slot_ready         (fitter_slot_ready[f]),
                .slot_data          (row_data),
                .slot_last          (row_last),
                .const_valid        (broadcast_valid),
                .const_slot         (broadcast_slot),
                .const_beat         (broadcast_beat),
                .const_data         (broadcast_data),
                .chi2_cut           (cut),
                .fill_request_valid (request_valid[f]),
                .fill_grant0        (grant0[f]),
                .fill_grant1        (grant1[f]),
                .fill_beat          (fitter_beat[f]),
                .fill_return0_valid (fill0_valid && fill0_tag[6:4] == f),
                .fill_return0_tag   (fill0_tag[3:0]),
                .fill_return0_xhat  (fill0_xhat),
                .fill_return0_chi2  (fill0_chi2),
                .fill_return1_valid (fill1_valid && fill1_tag[6:4] == f),
                .fill_return1_tag   (fill1_tag[3:0]),
                .fill_return1_xhat  (fill1_xhat),
                .fill_return1_chi2  (fill1_chi2),
                .result_valid       (fitter_result_valid[f]),
                .result_grant       (result_grant[f]),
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
    // and the rotation has moved on by then, so a view one cycle old is safe.
    always @(posedge clock or negedge dealer_reset_n)
        if (!dealer_reset_n)
            ready_view <= {FITTERS{1'b0}};
        else
            ready_view <= fitter_slot_ready;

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

    // a slot waiting at its first row for the fitter in turn
    reg stall_counted;
    wire stalled = row_valid && !ready_view[deal] && !slot_started;

    always @(posedge clock or negedge dealer_reset_n)
        if (!dealer_reset_n) begin
            rotation_stall_cycles <= 32'd0;
            rotation_stall_slots  <= 32'd0;
            stall_counted         <= 1'b0;
        end else begin
            if (stalled)
                rotation_stall_cycles <= rotation_stall_cycles + 32'd1;
            if (stalled && !stall_counted)
                rotation_stall_slots <= rotation_stall_slots + 32'd1;
            stall_counted <= stalled;
        end

    // ------------------------------------------------------------------------
    // Fill arbiter, round robin over the fitters
    // ------------------------------------------------------------------------

    // A one-hot grant starts three request beats in the fitter. They reach
    // the unit five cycles after the grant, on its phases 1, 2 and 0, so
    // unit 0 is chosen on phase 0 and unit 1 on phase 2 of this count. A
    // fitter's request still looks valid while its grant is visible and is
    // masked for that cycle.
    reg  [1:0]  phase;
    reg  [2:0]  fill_pointer;
    reg  [2:0]  choice;
    reg         choice_any;
    reg  [3:0]  rank;
    reg  [3:0]  candidate;
    reg  [2:0]  grant_index;
    wire        choose0 = (phase == 2'd0);
    wire        choose1 = (phase == 2'd2);
    wire [FITTERS-1:0] available = request_valid & ~(grant0 | grant1);
    wire [FITTERS-1:0] choice_one_hot = {{(FITTERS-1){1'b0}}, 1'b1} << choice;

    always @(*) begin
        choice_any = 1'b0;
        choice     = 3'd0;
        for (rank = 4'd0; rank < FITTERS; rank = rank + 4'd1) begin
            candidate = {1'b0, fill_pointer} + rank;
            if (candidate >= FITTERS)
                candidate = candidate - FITTERS;
            if (!choice_any && available[candidate[2:0]]) begin
                choice_any = 1'b1;
                choice     = candidate[2:0];
            end
        end
    end

    // grant, then five stages to the unit's request_valid and source
    reg  [4:0]  fill0_line, fill1_line;
    reg  [2:0]  fill0_source [0:4];
    reg  [2:0]  fill1_source [0:4];
    integer     stage;

    always @(posedge clock or negedge arbiter_reset_n)
        if (!arbiter_reset_n) begin
            phase        <= 2'd0;
            fill_pointer <= 3'd0;
            grant0       <= {FITTERS{1'b0}};
            grant1       <= {FITTERS{1'b0}};
            fill0_line   <= 5'd0;
            fill1_line   <= 5'd0;
        end else begin
            phase      <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            grant0     <= (choose0 && choice_any) ? choice_one_hot : {FITTERS{1'b0}};
            grant1     <= (choose1 && choice_any) ? choice_one_hot : {FITTERS{1'b0}};
            fill0_line <= {fill0_line[3:0], |grant0};
            fill1_line <= {fill1_line[3:0], |grant1};
            if ((choose0 || choose1) && choice_any)
                fill_pointer <= (choice == FITTERS - 1) ? 3'd0 : choice + 3'd1;
        end

    always @(posedge clock) begin
        grant_index     <= choice;
        fill0_source[0] <= grant_index;
        fill1_source[0] <= grant_index;
        for (stage = 1; stage < 5; stage = stage + 1) begin
            fill0_source[stage] <= fill0_source[stage-1];
            fill1_source[stage] <= fill1_source[stage-1];
        end
    end

    // beat selects, two to four cycles after the grant
    reg  [3*FITTERS-1:0] grant0_history, grant1_history;
    reg  [FITTERS-1:0]   beat_select0, beat_select1;

    always @(posedge clock or negedge arbiter_reset_n)
        if (!arbiter_reset_n) begin
            grant0_history <= {3*FITTERS{1'b0}};
            grant1_history <= {3*FITTERS{1'b0}};
        end else begin
            grant0_history <= {grant0_history[2*FITTERS-1:0], grant0};
            grant1_history <= {grant1_history[2*FITTERS-1:0], grant1};
        end

    // The selects are left out of the reset so that beats already in the
    // fitters' registers when a reset arrives still reach the buses.
    always @(posedge clock) begin
        beat_select0 <= grant0_history[0 +: FITTERS] | grant0_history[FITTERS +: FITTERS] |
                        grant0_history[2*FITTERS +: FITTERS];
        beat_select1 <= grant1_history[0 +: FITTERS] | grant1_history[FITTERS +: FITTERS] |
                        grant1_history[2*FITTERS +: FITTERS];
    end

    // Each fitter has one beat register for both units, so its beat is
    // steered by the select of the unit it was granted. Idle beats are zero
    // and the buses are registered once on the way to the units.
    reg  [119:0] fill0_beats, fill1_beats;
    reg  [119:0] fill0_bus, fill1_bus;

    always @(*) begin
        fill0_beats = 120'd0;
        fill1_beats = 120'd0;
        for (source = 0; source < FITTERS; source = source + 1) begin
            fill0_beats = fill0_beats | (fitter_beat[source] & {120{beat_select0[source]}});
            fill1_beats = fill1_beats | (fitter_beat[source] & {120{beat_select1[source]}});
        end
    end

    always @(posedge clock) begin
        fill0_bus <= fill0_beats;
        fill1_bus <= fill1_beats;
    end

    fill_unit #(.R_SHIFT(R_SHIFT), .T_SHIFT(T_SHIFT), .F_SHIFT(F_SHIFT), .PHASE_OFFSET(0)) fill0 (
        .clock          (clock),
        .reset_n        (unit_reset_n[5]),
        .const_valid    (broadcast_valid),
        .const_slot     (broadcast_slot),
        .const_beat     (broadcast_beat),
        .const_data     (broadcast_data),
        .request_valid  (fill0_line[4]),
        .request_source (fill0_source[4]),
        .request_beat   (fill0_bus),
        .return_valid   (fill0_valid),
        .return_tag     (fill0_tag),
        .return_xhat    (fill0_xhat),
        .return_chi2    (fill0_chi2)
    );

    fill_unit #(.R_SHIFT(R_SHIFT), .T_SHIFT(T_SHIFT), .F_SHIFT(F_SHIFT), .PHASE_OFFSET(1)) fill1 (
        .clock          (clock),
        .reset_n        (unit_reset_n[6]),
        .const_valid    (broadcast_valid),
        .const_slot     (broadcast_slot),
        .const_beat     (broadcast_beat),
        .const_data     (broadcast_data),
        .request_valid  (fill1_line[4]),
        .request_source (fill1_source[4]),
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

    // A take grants the fitter in turn, whose four result beats shift into
    // the held register, which holds the whole result eight cycles after
    // the take. A take waits until the held register is free and no result
    // is on its way.
    reg  [FITTERS-1:0] collect_select;
    reg  [6:0]         collect_timer;
    reg  [84:0]        result_beats;
    reg  [84:0]        result_bus;
    reg  [3:0]         held_step;
    reg  [339:0]       held_word;
    reg                held_valid;
    reg                dispatch_unit;
    wire [1:0]         job_ready;
    reg  [1:0]         job_ready_view;

    wire [ENTRY_WIDTH-1:0] held_entry       = held_word[339:216];
    wire [215:0]           held_coordinates = held_word[215:0];
    wire                   held_track       = held_entry[51];
    wire [1:0]             held_slot        = held_entry[121:120];

    reg  [ENTRY_WIDTH-1:0] entry_queue [0:7];
    reg  [2:0]  queue_head, queue_tail;
    reg  [3:0]  queue_count;
    wire        queue_full = queue_count[3];

    // A parameter unit's ready falls only after a job dispatched to it, and
    // the next track goes to the other unit, so a one-cycle-old view is safe.
    wire        held_drain = held_valid && !queue_full && (!held_track || job_ready_view[dispatch_unit]);
    wire        collect_take = |(fitter_result_valid & collect_select) && collect_timer == 7'd0 &&
                               (!held_valid || held_drain);
    wire        queue_pop;

    always @(*) begin
        result_beats = 85'd0;
        for (source = 0; source < FITTERS; source = source + 1)
            result_beats = result_beats | fitter_result_beat[source];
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
                    held_step[f] <= |collect_timer[5:2];

            always @(posedge clock)
                if (held_step[f])
                    held_word[85*f +: 85] <= held_shifted[85*f +: 85];
        end
    endgenerate

    always @(posedge clock)
        if (held_drain)
            entry_queue[queue_tail] <= held_entry;

    always @(posedge clock or negedge collector_reset_n)
        if (!collector_reset_n) begin
            collect_select <= {{(FITTERS-1){1'b0}}, 1'b1};
            collect_timer  <= 7'd0;
            result_grant   <= {FITTERS{1'b0}};
            job_ready_view <= 2'b00;
            held_valid     <= 1'b0;
            dispatch_unit  <= 1'b0;
            queue_head     <= 3'd0;
            queue_tail     <= 3'd0;
            queue_count    <= 4'd0;
        end else begin
            collect_timer  <= {collect_timer[5:0], collect_take};
            result_grant   <= collect_take ? collect_select : {FITTERS{1'b0}};
            job_ready_view <= job_ready;
            if (collect_take)
                collect_select <= {collect_select[FITTERS-2:0], collect_select[FITTERS-1]};
            if (collect_timer[6])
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

    wire [1:0]  parameters_valid;
    wire [1:0]  parameters_ready;
    wire [89:0] parameters0, parameters1;

    parameter_calculator #(
        .P_SHIFT0(P_SHIFT0), .P_SHIFT1(P_SHIFT1), .P_SHIFT2(P_SHIFT2),
        .P_SHIFT3(P_SHIFT3), .P_SHIFT4(P_SHIFT4)
    ) parameters_unit0 (
        .clock             (clock),
        .reset_n           (unit_reset_n[7]),
        .const_valid       (broadcast_valid),
        .const_slot        (broadcast_slot),
        .const_beat        (broadcast_beat),
        .const_data        (broadcast_data),
        .job_valid         (held_drain && held_track && !dispatch_unit),
        .job_ready         (job_ready[0]),
        .job_slot          (held_slot),
        .job_coordinates   (held_coordinates),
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
        .const_valid       (broadcast_valid),
        .const_slot        (broadcast_slot),
        .const_beat        (broadcast_beat),
        .const_data        (broadcast_data),
        .job_valid         (held_drain && held_track && dispatch_unit),
        .job_ready         (job_ready[1]),
        .job_slot          (held_slot),
        .job_coordinates   (held_coordinates),
        .result_valid      (parameters_valid[1]),
        .result_ready      (parameters_ready[1]),
        .result_parameters (parameters1)
    );

    // ------------------------------------------------------------------------
    // Output in seed order
    // ------------------------------------------------------------------------

    // As with the jobs, a unit's valid falls only after a pop from it and
    // the next track comes from the other unit.
    reg                    output_unit;
    reg  [1:0]             parameters_valid_view;
    wire [ENTRY_WIDTH-1:0] head = entry_queue[queue_head];
    wire                   head_track = head[51];
    wire                   head_ready = queue_count != 4'd0 &&
                                        (!head_track || parameters_valid_view[output_unit]);

    assign queue_pop = head_ready && (!result_valid || result_ready);
    assign parameters_ready[0] = queue_pop && head_track && !output_unit;
    assign parameters_ready[1] = queue_pop && head_track && output_unit;

    always @(posedge clock or negedge collector_reset_n)
        if (!collector_reset_n) begin
            result_valid          <= 1'b0;
            output_unit           <= 1'b0;
            parameters_valid_view <= 2'b00;
        end else begin
            parameters_valid_view <= parameters_valid;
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
            result_parameters <= !head_track ? 90'd0 : output_unit ? parameters1 : parameters0;
        end

endmodule
