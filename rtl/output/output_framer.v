// ===========================================================================
// output_framer.v  Track, group and event status records
// ===========================================================================

module output_framer #(
    parameter LEVEL_WIDTH = 11,
    parameter LEVEL_LAG   = 2,
    parameter COUNT_WIDTH = 10,
    parameter FILL_LIMIT  = 256
) (
    input  wire                   clock,
    input  wire                   reset_n,

    input  wire                   result_valid,
    output wire                   result_ready,
    input  wire [71:0]            result_descriptor,
    input  wire                   result_track,
    input  wire [2:0]             result_set_index,
    input  wire [19:0]            result_hits,
    input  wire [23:0]            result_chi2,
    input  wire [3:0]             result_set_count,
    input  wire [89:0]            result_parameters,

    input  wire                   port_a_down,
    input  wire                   port_b_down,

    output wire                   record_valid,
    input  wire                   record_ready,
    output wire [15:0]            record_data,
    input  wire [LEVEL_WIDTH-1:0] record_level,

    input  wire                   sent_update,
    input  wire                   sent_any,
    input  wire [5:0]             sent_sequence,
    input  wire [1:0]             sent_seen,
    input  wire [15:0]            sent_event_a,
    input  wire [15:0]            sent_event_b,

    output reg                    retire_seed_a,
    output reg                    retire_seed_b,
    output reg                    retire_group_a,
    output reg                    retire_group_b,
    output reg  [COUNT_WIDTH-1:0] retired_seeds_a_gray,
    output reg  [COUNT_WIDTH-1:0] retired_seeds_b_gray,
    output reg  [COUNT_WIDTH-1:0] retired_groups_a_gray,
    output reg  [COUNT_WIDTH-1:0] retired_groups_b_gray,

    output reg  [1:0]             closed_seen_ports,
    output reg  [15:0]            closed_event_a,
    output reg  [15:0]            closed_event_b,
    output reg  [15:0]            decided_event_a,
    output reg  [15:0]            decided_event_b,

    output reg                    track_written,
    output reg                    no_track_written,
    output reg  [31:0]            records_written,
    output reg  [31:0]            records_cut
);

    localparam KIND_END_OF_EVENT = 2'd1;

    localparam RECORD_HEADER   = 3'd0;
    localparam RECORD_TRACK    = 3'd1;
    localparam RECORD_NO_TRACK = 3'd2;
    localparam RECORD_STATUS   = 3'd3;

    // largest result: group header and track record
    localparam MOST_WORDS  = 17;
    localparam FIFO_DEPTH  = 1 << (LEVEL_WIDTH - 1);
    localparam LEVEL_LIMIT = FIFO_DEPTH - MOST_WORDS - LEVEL_LAG - 1;

    localparam [15:0] FILL_SPAN = FILL_LIMIT;

    function ahead;
        input [15:0] difference;
        ahead = (difference != 16'd0) && !difference[15];
    endfunction

    function later;
        input [15:0] a;
        input [15:0] b;
        later = ahead(a - b);
    endfunction

    function [3:0] record_length;
        input [2:0] kind;
        begin
            case (kind)
                RECORD_TRACK:    record_length = 4'd10;
                RECORD_NO_TRACK: record_length = 4'd2;
                default:         record_length = 4'd3;
            endcase
        end
    endfunction

    function [1:0] record_type;
        input [2:0] kind;
        begin
            case (kind)
                RECORD_HEADER:   record_type = 2'd0;
                RECORD_TRACK:    record_type = 2'd1;
                RECORD_NO_TRACK: record_type = 2'd2;
                default:         record_type = 2'd3;
            endcase
        end
    endfunction

    // -----------------------------------------------------------------------
    // Record FIFO flush
    // -----------------------------------------------------------------------

    // The framer keeps the record FIFO below its depth, so write ready is
    // low only while the FIFO is closed for a flush. The records that were
    // in it are rebuilt from what the transmitter reports as sent, and that
    // report is used only from its second arrival after the flush began,
    // because the first may have left before the flush.
    reg       running;
    reg       fifo_open;
    reg       rewind_wait;
    reg [1:0] sent_updates;
    reg       emitting;
    reg       rewind_fresh;

    wire flush_start  = fifo_open && !record_ready;
    wire rewind_apply = rewind_wait && rewind_fresh && !sent_update && !emitting && record_ready;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running      <= 1'b0;
            fifo_open    <= 1'b0;
            rewind_wait  <= 1'b0;
            sent_updates <= 2'd0;
        end else begin
            running <= 1'b1;
            if (flush_start)
                fifo_open <= 1'b0;
            else if (record_ready && !rewind_wait)
                fifo_open <= 1'b1;

            if (flush_start) begin
                rewind_wait  <= 1'b1;
                sent_updates <= 2'd0;
            end else if (rewind_apply) begin
                rewind_wait  <= 1'b0;
            end else if (sent_update && sent_updates != 2'd2) begin
                sent_updates <= sent_updates + 2'd1;
            end
        end
    end

    // A result is taken only when all records it can produce fit in the
    // record FIFO, so a record is never written in part. The level check is
    // registered one word short, since the level rises by at most one word
    // a cycle.
    reg level_room;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            level_room <= 1'b0;
        else
            level_room <= record_level < LEVEL_LIMIT;
    end

    wire space = record_ready && !rewind_wait && level_room;

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------

    reg        take;
    reg        input_valid;
    reg [63:0] input_descriptor;
    reg        input_track;
    reg [2:0]  input_set_index;
    reg [19:0] input_hits;
    reg [23:0] input_chi2;
    reg [3:0]  input_set_count;
    reg [89:0] input_parameters;
    reg [15:0] input_event_before;

    // Ready is registered, so it is computed for the next cycle. The level
    // can rise by one word in that cycle, hence the strict comparison.
    reg result_ready_q;

    assign result_ready = result_ready_q;

    wire capture = result_valid && result_ready;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            result_ready_q <= 1'b0;
        else
            result_ready_q <= running && !input_valid && !capture && record_ready && !rewind_wait
                              && (record_level < LEVEL_LIMIT);
    end

    // set count and constant slot of the fit slot are not recorded
    wire unused_descriptor = ^result_descriptor[71:64];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            input_valid        <= 1'b0;
            input_descriptor   <= 64'd0;
            input_track        <= 1'b0;
            input_set_index    <= 3'd0;
            input_hits         <= 20'd0;
            input_chi2         <= 24'd0;
            input_set_count    <= 4'd0;
            input_parameters   <= 90'd0;
            input_event_before <= 16'd0;
        end else if (capture) begin
            input_valid        <= 1'b1;
            input_descriptor   <= result_descriptor[63:0];
            input_track        <= result_track;
            input_set_index    <= result_set_index;
            input_hits         <= result_hits;
            input_chi2         <= result_chi2;
            input_set_count    <= result_set_count;
            input_parameters   <= result_parameters;
            input_event_before <= result_descriptor[15:0] - 16'd1;
        end else if (take) begin
            input_valid        <= 1'b0;
        end
    end

    wire [15:0] in_event        = input_descriptor[15:0];
    wire [7:0]  in_group        = input_descriptor[23:16];
    wire        in_port         = input_descriptor[36];
    wire        in_first        = input_descriptor[38];
    wire        in_group_last   = input_descriptor[39];
    wire [5:0]  in_seed         = input_descriptor[45:40];
    wire        in_incomplete   = input_descriptor[55];
    wire [7:0]  in_group_count  = input_descriptor[63:56];
    wire        in_end_of_event = (input_descriptor[54:53] == KIND_END_OF_EVENT);

    // -----------------------------------------------------------------------
    // Port state
    // -----------------------------------------------------------------------

    // The first event taken on either port fixes the status origin of both
    // ports. A port's status then advances one event number at a time, and
    // a gap is closed with incomplete status records by the fill step.
    reg         origin_seen;
    reg  [15:0] origin;
    reg  [1:0]  closed_seen;
    reg  [31:0] closed_event;
    reg  [1:0]  fill_pending;
    reg  [31:0] fill_to;
    reg  [1:0]  event_active;
    reg  [31:0] event_number;
    reg  [15:0] event_groups;
    reg  [1:0]  event_intact;
    reg  [1:0]  group_open;
    reg  [31:0] group_event;
    reg  [15:0] group_index;
    reg  [11:0] next_seed;
    reg  [1:0]  header_lost;

    wire [1:0]  port_down = {port_b_down, port_a_down};
    wire        state_change;

    wire        port_closed_seen  = in_port ? closed_seen[1]      : closed_seen[0];
    wire [15:0] port_closed_event = in_port ? closed_event[31:16] : closed_event[15:0];
    wire        port_open         = in_port ? group_open[1]       : group_open[0];
    wire [15:0] port_group_event  = in_port ? group_event[31:16]  : group_event[15:0];
    wire [7:0]  port_group_index  = in_port ? group_index[15:8]   : group_index[7:0];
    wire [5:0]  port_next_seed    = in_port ? next_seed[11:6]     : next_seed[5:0];
    wire        port_active       = in_port ? event_active[1]     : event_active[0];
    wire [15:0] port_event        = in_port ? event_number[31:16] : event_number[15:0];
    wire [7:0]  port_groups       = in_port ? event_groups[15:8]  : event_groups[7:0];
    wire        port_intact       = in_port ? event_intact[1]     : event_intact[0];
    wire        port_header_lost  = in_port ? header_lost[1]      : header_lost[0];

    wire        port_other_closed_seen  = in_port ? closed_seen[0]     : closed_seen[1];
    wire [15:0] port_other_closed_event = in_port ? closed_event[15:0] : closed_event[31:16];
    wire        port_other_fill_pending = in_port ? fill_pending[0]    : fill_pending[1];
    wire [15:0] port_other_fill_to      = in_port ? fill_to[15:0]      : fill_to[31:16];
    wire        other_down              = in_port ? port_down[0]       : port_down[1];

    wire        port_same_event = port_active && port_event == in_event;

    // -----------------------------------------------------------------------
    // View of the held result
    // -----------------------------------------------------------------------

    // The port state of the held result and its event distances, registered
    // ahead of the plan so that no path runs through the port select, a
    // subtraction and a comparison at once. The view is valid one cycle
    // after the last change of the result or of the port state.
    reg         view_fresh;
    reg         own_closed_seen;
    reg         own_open;
    reg         own_intact;
    reg         own_header_lost;
    reg         own_same_event;
    reg  [7:0]  own_groups;
    reg         own_base_valid;
    reg         new_group;
    reg         new_event;
    reg         group_follows;
    reg         seed_follows;
    reg         complete_here;
    reg         other_closed_seen;
    reg         other_fill_pending;
    reg  [15:0] other_fill_to;
    reg  [15:0] gap_distance;
    reg  [15:0] status_distance;
    reg  [15:0] mirror_distance;
    reg  [15:0] fill_distance;

    // The base is the event before the next one this port may close, and
    // the gap distance is measured from the event after the base.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            view_fresh         <= 1'b0;
            own_closed_seen    <= 1'b0;
            own_open           <= 1'b0;
            own_intact         <= 1'b0;
            own_header_lost    <= 1'b0;
            own_same_event     <= 1'b0;
            own_groups         <= 8'd0;
            own_base_valid     <= 1'b0;
            new_group          <= 1'b0;
            new_event          <= 1'b0;
            group_follows      <= 1'b0;
            seed_follows       <= 1'b0;
            complete_here      <= 1'b0;
            other_closed_seen  <= 1'b0;
            other_fill_pending <= 1'b0;
            other_fill_to      <= 16'd0;
            gap_distance       <= 16'd0;
            status_distance    <= 16'd0;
            mirror_distance    <= 16'd0;
            fill_distance      <= 16'd0;
        end else begin
            view_fresh         <= input_valid && !state_change;
            own_closed_seen    <= port_closed_seen;
            own_open           <= port_open;
            own_intact         <= port_intact;
            own_header_lost    <= port_header_lost;
            own_same_event     <= port_same_event;
            own_groups         <= port_groups;
            own_base_valid     <= port_closed_seen || port_active;
            new_group          <= !in_end_of_event &&
                                  (in_first || !port_open ||
                                   in_event != port_group_event || in_group != port_group_index);
            new_event          <= !port_active || in_event != port_event;
            group_follows      <= in_group == port_group_index + 8'd1;
            seed_follows       <= in_seed == port_next_seed;
            complete_here      <= port_same_event ? (port_intact && !port_open && port_groups == in_group_count)
                                                  : (in_group_count == 8'd0);
            other_closed_seen  <= port_other_closed_seen;
            other_fill_pending <= port_other_fill_pending;
            other_fill_to      <= port_other_fill_to;
            gap_distance       <= port_closed_seen ? in_event + ~port_closed_event : in_event - port_event;
            status_distance    <= in_event - port_closed_event;
            mirror_distance    <= in_event - port_other_closed_event;
            fill_distance      <= in_event - port_other_fill_to;
        end
    end

    // -----------------------------------------------------------------------
    // Plan of the held result
    // -----------------------------------------------------------------------

    // The plan is valid two cycles after the last change of the result or
    // of the port state.
    reg        plan_fresh;
    reg        plan_ready;
    reg        plan_origin;
    reg        plan_gap;
    reg        plan_header;
    reg        plan_implicit_close;
    reg        plan_status;
    reg        plan_incomplete;
    reg        plan_mirror;
    reg [15:0] plan_mirror_to;
    reg        plan_own_match;
    reg        plan_intact;
    reg [7:0]  plan_groups_next;
    reg [7:0]  plan_received;

    wire seed_intact = new_event ? (in_group == 8'd0 && in_seed == 6'd0) :
                       new_group ? (own_intact && !own_open && group_follows && in_seed == 6'd0) :
                                   (own_intact && seed_follows);

    wire mirror_later = !other_fill_pending || ahead(fill_distance);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            plan_fresh          <= 1'b0;
            plan_ready          <= 1'b0;
            plan_origin         <= 1'b0;
            plan_gap            <= 1'b0;
            plan_header         <= 1'b0;
            plan_implicit_close <= 1'b0;
            plan_status         <= 1'b0;
            plan_incomplete     <= 1'b0;
            plan_mirror         <= 1'b0;
            plan_mirror_to      <= 16'd0;
            plan_own_match      <= 1'b0;
            plan_intact         <= 1'b0;
            plan_groups_next    <= 8'd0;
            plan_received       <= 8'd0;
        end else begin
            plan_fresh          <= view_fresh && !state_change;
            plan_ready          <= view_fresh && !state_change && origin_seen
                                   && !(own_base_valid && ahead(gap_distance));
            plan_origin         <= !origin_seen;
            plan_gap            <= own_base_valid && ahead(gap_distance);
            plan_header         <= new_group || own_header_lost;
            plan_implicit_close <= own_open && (in_end_of_event || new_group);
            plan_status         <= in_end_of_event && (!own_closed_seen || ahead(status_distance));
            plan_incomplete     <= in_incomplete || !complete_here;
            plan_mirror         <= in_end_of_event && other_down && other_closed_seen
                                   && ahead(mirror_distance);
            plan_mirror_to      <= mirror_later ? in_event : other_fill_to;
            plan_own_match      <= own_same_event;
            plan_intact         <= seed_intact;
            plan_groups_next    <= new_event ? {7'd0, new_group} :
                                   (own_groups + {7'd0, new_group && own_groups != 8'hFF});
            plan_received       <= own_same_event ? own_groups : 8'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Fill step
    // -----------------------------------------------------------------------

    // One incomplete status record for the event after the port's closed
    // event, until the fill target is reached. A gap wider than FILL_LIMIT
    // is not an outage but a jump of the upstream numbering, so only the
    // port's open event is closed and the status moves to the target.
    //
    // After a rewind the events up to the last status written before it are
    // rewritten one by one, whatever the span, because a span that is wider
    // than FILL_LIMIT there holds records that were written and flushed. The
    // port's last jump is kept so that its skipped events stay skipped.
    reg  [1:0]  rewrite;
    reg  [31:0] rewrite_to;
    reg  [1:0]  jump_seen;
    reg  [31:0] jump_from;
    reg  [31:0] jump_to;

    reg         fill_fresh;
    reg         fill_port;
    reg         fill_done;
    reg         fill_record;
    reg  [15:0] fill_event;
    reg  [15:0] fill_closed;
    reg         fill_clear;
    reg         fill_close_open;
    reg         fill_group_close;
    reg  [7:0]  fill_received;
    reg         fill_jump;

    reg         fill_view_fresh;
    reg         select_port;
    reg  [15:0] select_event;
    reg  [15:0] select_to;
    reg  [15:0] select_next;
    reg  [15:0] select_span;
    reg  [15:0] select_after;
    reg  [15:0] select_beyond;
    reg         select_active;
    reg         select_open;
    reg         select_seen;
    reg  [7:0]  select_groups;
    reg         select_rewrite;
    reg  [15:0] select_rewrite_after;
    reg         select_jump_seen;
    reg  [15:0] select_from;
    reg  [15:0] select_from_after;
    reg  [15:0] select_jump_to;
    reg  [15:0] select_jump_beyond;
    reg  [15:0] select_jump_left;

    // Port view, with the distances of its event from the closed event and
    // from the fill target
    wire        fill_select   = !fill_pending[0];
    wire [15:0] port_closed   = fill_select ? closed_event[31:16] : closed_event[15:0];
    wire [15:0] port_to       = fill_select ? fill_to[31:16]      : fill_to[15:0];
    wire [15:0] port_number   = fill_select ? event_number[31:16] : event_number[15:0];
    wire [15:0] port_rewrite  = fill_select ? rewrite_to[31:16]   : rewrite_to[15:0];
    wire [15:0] port_from     = fill_select ? jump_from[31:16]    : jump_from[15:0];
    wire [15:0] port_jump     = fill_select ? jump_to[31:16]      : jump_to[15:0];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fill_view_fresh <= 1'b0;
            select_port     <= 1'b0;
            select_event    <= 16'd0;
            select_to       <= 16'd0;
            select_next     <= 16'd0;
            select_span     <= 16'd0;
            select_after    <= 16'd0;
            select_beyond   <= 16'd0;
            select_active   <= 1'b0;
            select_open     <= 1'b0;
            select_seen     <= 1'b0;
            select_groups   <= 8'd0;
            select_rewrite       <= 1'b0;
            select_rewrite_after <= 16'd0;
            select_jump_seen     <= 1'b0;
            select_from          <= 16'd0;
            select_from_after    <= 16'd0;
            select_jump_to       <= 16'd0;
            select_jump_beyond   <= 16'd0;
            select_jump_left     <= 16'd0;
        end else begin
            fill_view_fresh <= (|fill_pending) && !state_change;
            select_port     <= fill_select;
            select_event    <= port_number;
            select_to       <= port_to;
            select_next     <= port_closed + 16'd1;
            select_span     <= port_to - port_closed;
            select_after    <= port_number - port_closed;
            select_beyond   <= port_number - port_to;
            select_active   <= fill_select ? event_active[1] : event_active[0];
            select_open     <= fill_select ? group_open[1]   : group_open[0];
            select_seen     <= fill_select ? closed_seen[1]  : closed_seen[0];
            select_groups   <= fill_select ? event_groups[15:8] : event_groups[7:0];
            select_rewrite       <= fill_select ? rewrite[1] : rewrite[0];
            select_rewrite_after <= port_rewrite - port_closed;
            select_jump_seen     <= fill_select ? jump_seen[1] : jump_seen[0];
            select_from          <= port_from;
            select_from_after    <= port_from - port_closed;
            select_jump_to       <= port_jump;
            select_jump_beyond   <= port_jump - port_rewrite;
            select_jump_left     <= port_to - port_jump;
        end
    end

    wire select_far     = select_span > FILL_SPAN;
    wire select_open_in = select_active && ahead(select_after) && !ahead(select_beyond);
    wire select_follows = select_active && select_after == 16'd1;

    // A replay that has the port's last jump ahead moves to its start and
    // over it without records. No record of the port lies before that
    // start, because a jump waits until every record before it was sent.
    wire select_replay = select_rewrite && ahead(select_rewrite_after);
    wire jump_ahead    = select_replay && select_jump_seen && !select_from_after[15]
                         && !ahead(select_jump_beyond);
    wire jump_start    = select_from_after == 16'd0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fill_fresh       <= 1'b0;
            fill_port        <= 1'b0;
            fill_done        <= 1'b0;
            fill_record      <= 1'b0;
            fill_event       <= 16'd0;
            fill_closed      <= 16'd0;
            fill_clear       <= 1'b0;
            fill_close_open  <= 1'b0;
            fill_group_close <= 1'b0;
            fill_received    <= 8'd0;
            fill_jump        <= 1'b0;
        end else begin
            fill_fresh  <= fill_view_fresh && !state_change;
            fill_port   <= select_port;
            fill_done   <= !select_seen || !ahead(select_span);
            if (jump_ahead) begin
                fill_record      <= 1'b0;
                fill_event       <= select_event;
                fill_closed      <= jump_start ? select_jump_to : select_from;
                fill_clear       <= jump_start && select_jump_left == 16'd0;
                fill_close_open  <= 1'b0;
                fill_group_close <= 1'b0;
                fill_received    <= select_groups;
                fill_jump        <= 1'b0;
            end else if (select_far && !select_replay) begin
                fill_record      <= select_open_in;
                fill_event       <= select_event;
                fill_closed      <= select_open_in ? select_event : select_to;
                fill_clear       <= !select_open_in;
                fill_close_open  <= select_open_in;
                fill_group_close <= select_open_in && select_open;
                fill_received    <= select_groups;
                fill_jump        <= !select_open_in;
            end else begin
                fill_record      <= 1'b1;
                fill_event       <= select_next;
                fill_closed      <= select_next;
                fill_clear       <= select_span == 16'd1;
                fill_close_open  <= select_follows;
                fill_group_close <= select_follows && select_open;
                fill_received    <= select_follows ? select_groups : 8'd0;
                fill_jump        <= 1'b0;
            end
        end
    end

    // A jump waits until every record written before it has been sent, so
    // that a flush never holds a record of the port from before its last
    // jump. The wait lasts at most until the record FIFO has drained.
    reg sent_all;
    reg written_any;

    wire jump_wait  = fill_jump && !fill_done && !sent_all;
    wire fill_ready = fill_fresh && !emitting && !rewind_wait && space && !jump_wait;
    wire fill_stop  = fill_ready && fill_done;
    wire fill_step  = fill_ready && !fill_done;

    // -----------------------------------------------------------------------
    // Input actions
    // -----------------------------------------------------------------------

    wire input_ready = input_valid && plan_fresh && !emitting && !rewind_wait && space
                       && !(|fill_pending) && !fill_fresh;
    wire set_origin  = input_ready && plan_origin;
    wire open_gap    = input_ready && !plan_origin && plan_gap;

    // A fresh plan implies a held input, so the take reads only the
    // combined plan flag and the record path state.
    always @(*) take = plan_ready && !emitting && !rewind_wait && space
                       && !(|fill_pending) && !fill_fresh;

    // The plans are registered, so any change of the port state makes
    // them stale for one cycle. An input action is an origin, a gap or a
    // take, so input_ready stands for all three.
    assign state_change = input_ready || fill_ready || rewind_apply;

    // -----------------------------------------------------------------------
    // Port state updates
    // -----------------------------------------------------------------------

    wire [15:0] rewind_a = sent_seen[0] ? sent_event_a : origin;
    wire [15:0] rewind_b = sent_seen[1] ? sent_event_b : origin;
    wire [1:0]  last_record_lost;
    wire [1:0]  last_header_lost;

    // Rewind view
    // The rewind compares are registered from the report and the port state
    // one cycle earlier. The port state holds still while a rewind waits,
    // and no rewind is applied in the cycle a new report arrives, so the
    // registered compares always belong to the report in hand.
    reg [31:0] rewind_event;
    reg [1:0]  rewind_later;
    reg [1:0]  rewind_extend;
    reg [1:0]  rewind_keep;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rewind_fresh  <= 1'b0;
            rewind_event  <= 32'd0;
            rewind_later  <= 2'b00;
            rewind_extend <= 2'b00;
            rewind_keep   <= 2'b00;
        end else begin
            rewind_fresh     <= rewind_wait && sent_updates == 2'd2;
            rewind_event     <= {rewind_b, rewind_a};
            rewind_later[0]  <= closed_seen[0] && later(closed_event[15:0], rewind_a);
            rewind_later[1]  <= closed_seen[1] && later(closed_event[31:16], rewind_b);
            rewind_extend[0] <= !fill_pending[0] || later(closed_event[15:0], fill_to[15:0]);
            rewind_extend[1] <= !fill_pending[1] || later(closed_event[31:16], fill_to[31:16]);
            rewind_keep[0]   <= rewrite[0] && later(rewrite_to[15:0], closed_event[15:0]);
            rewind_keep[1]   <= rewrite[1] && later(rewrite_to[31:16], closed_event[31:16]);
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            origin_seen  <= 1'b0;
            origin       <= 16'd0;
            closed_seen  <= 2'b00;
            fill_pending <= 2'b00;
            group_open   <= 2'b00;
            group_event  <= 32'd0;
            group_index  <= 16'd0;
            next_seed    <= 12'd0;
            event_active <= 2'b00;
            event_number <= 32'd0;
            event_groups <= 16'd0;
            event_intact <= 2'b00;
            header_lost  <= 2'b00;
        end else begin
            if (set_origin) begin
                origin_seen  <= 1'b1;
                origin       <= input_event_before;
                closed_seen  <= 2'b11;
            end

            if (open_gap)
                fill_pending[in_port] <= 1'b1;

            if (fill_stop)
                fill_pending[fill_port] <= 1'b0;

            if (fill_step) begin
                if (fill_clear)
                    fill_pending[fill_port] <= 1'b0;
                if (fill_close_open)
                    event_active[fill_port] <= 1'b0;
                if (fill_group_close)
                    group_open[fill_port] <= 1'b0;
            end

            if (take) begin
                if (in_end_of_event) begin
                    group_open[in_port]  <= 1'b0;
                    header_lost[in_port] <= 1'b0;
                    if (plan_own_match)
                        event_active[in_port] <= 1'b0;
                    if (plan_status)
                        closed_seen[in_port] <= 1'b1;
                    if (plan_mirror)
                        fill_pending[!in_port] <= 1'b1;
                end else begin
                    group_open[in_port]   <= !in_group_last;
                    event_active[in_port] <= 1'b1;
                    event_intact[in_port] <= plan_intact;
                    header_lost[in_port]  <= 1'b0;
                    if (in_port) begin
                        group_event[31:16]  <= in_event;
                        group_index[15:8]   <= in_group;
                        next_seed[11:6]     <= in_seed + 6'd1;
                        event_number[31:16] <= in_event;
                        event_groups[15:8]  <= plan_groups_next;
                    end else begin
                        group_event[15:0]   <= in_event;
                        group_index[7:0]    <= in_group;
                        next_seed[5:0]      <= in_seed + 6'd1;
                        event_number[15:0]  <= in_event;
                        event_groups[7:0]   <= plan_groups_next;
                    end
                end
            end

            // Status records lost in the flush are written again as
            // incomplete. An open event is incomplete only when the flush
            // took its last record, and its group header is written again
            // only when that was taken too.
            if (rewind_apply) begin
                if (rewind_later[0])
                    fill_pending[0] <= 1'b1;
                if (rewind_later[1])
                    fill_pending[1] <= 1'b1;
                event_intact <= event_intact & ~(event_active & last_record_lost);
                header_lost  <= event_active & last_header_lost;
            end
        end
    end

    // Rewrite bound and last jump
    // A rewind during a rewrite keeps the bound of the first one, because
    // the records between them were never sent either.
    integer port;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rewrite    <= 2'b00;
            rewrite_to <= 32'd0;
            jump_seen  <= 2'b00;
            jump_from  <= 32'd0;
            jump_to    <= 32'd0;
        end else begin
            for (port = 0; port < 2; port = port + 1) begin
                if (rewind_apply && rewind_later[port]) begin
                    rewrite[port] <= 1'b1;
                    if (!rewind_keep[port])
                        rewrite_to[16*port +: 16] <= closed_event[16*port +: 16];
                end

                if ((fill_stop || (fill_step && fill_clear)) && fill_port == port[0])
                    rewrite[port] <= 1'b0;

                if (fill_step && fill_jump && fill_port == port[0]) begin
                    jump_seen[port]          <= 1'b1;
                    jump_from[16*port +: 16] <= closed_event[16*port +: 16];
                    jump_to[16*port +: 16]   <= fill_closed;
                end
            end
        end
    end

    // Closed events and fill targets
    // Input actions, fill steps and rewinds never meet, and the registers
    // tell which of them can act next (a waiting rewind, then a fresh fill
    // step, then the input). Each event register therefore takes
    // its value and its enable from registers, and the action itself only
    // gates the enable.
    wire        input_family = !fill_fresh && !rewind_wait;
    wire [15:0] input_closed = plan_origin ? input_event_before : in_event;
    wire [15:0] input_fill   = plan_gap ? input_event_before : plan_mirror_to;
    wire        input_status = !plan_origin && !plan_gap && in_end_of_event;
    wire [1:0]  port_is      = {in_port, !in_port};
    reg  [1:0]  closed_load;
    reg  [1:0]  fill_load;
    reg  [31:0] closed_next;
    reg  [31:0] fill_next;
    integer     side;

    always @(*) begin
        for (side = 0; side < 2; side = side + 1) begin
            if (rewind_wait) begin
                closed_load[side] = rewind_later[side];
                fill_load[side]   = rewind_later[side] && rewind_extend[side];
                closed_next[16*side +: 16] = rewind_event[16*side +: 16];
            end else if (fill_fresh) begin
                closed_load[side] = !fill_done && fill_port == side[0];
                fill_load[side]   = 1'b0;
                closed_next[16*side +: 16] = fill_closed;
            end else begin
                closed_load[side] = plan_origin || (input_status && plan_status && port_is[side]);
                fill_load[side]   = !plan_origin && (plan_gap ? port_is[side]
                                                              : in_end_of_event && plan_mirror && !port_is[side]);
                closed_next[16*side +: 16] = input_closed;
            end
            fill_next[16*side +: 16] = input_family ? input_fill : closed_event[16*side +: 16];
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            closed_event <= 32'd0;
            fill_to      <= 32'd0;
        end else begin
            for (side = 0; side < 2; side = side + 1) begin
                if (state_change && closed_load[side])
                    closed_event[16*side +: 16] <= closed_next[16*side +: 16];
                if (state_change && fill_load[side])
                    fill_to[16*side +: 16] <= fill_next[16*side +: 16];
            end
        end
    end

    // A pending fill has already decided the status of every event up to
    // its target, so the receivers resume only after the target. The
    // closed and decided events leave through one register stage together.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            closed_seen_ports <= 2'b00;
            closed_event_a    <= 16'd0;
            closed_event_b    <= 16'd0;
            decided_event_a   <= 16'd0;
            decided_event_b   <= 16'd0;
        end else begin
            closed_seen_ports <= closed_seen;
            closed_event_a    <= closed_event[15:0];
            closed_event_b    <= closed_event[31:16];
            decided_event_a <= fill_pending[0] ? fill_to[15:0]  : closed_event[15:0];
            decided_event_b <= fill_pending[1] ? fill_to[31:16] : closed_event[31:16];
        end
    end

    // -----------------------------------------------------------------------
    // Held result
    // -----------------------------------------------------------------------

    // Between records the held result follows the input register, so the
    // take needs no enable of its own here and it is loaded in time. The
    // enable and the fill select come straight from registers, so the record
    // path stays off this wide enable. A take never meets a fresh fill, and
    // the fields are read only while a record is emitted.

    reg [15:0] event_field;
    reg [7:0]  group_field;
    reg [11:0] sector_field;
    reg        port_field;
    reg        bank_field;
    reg        group_last;
    reg [5:0]  seed_index;
    reg [6:0]  seed_count;
    reg        incomplete;
    reg [7:0]  group_count;
    reg [2:0]  set_index;
    reg [19:0] hits;
    reg [23:0] chi2;
    reg [3:0]  set_count;
    reg [89:0] parameters;
    reg [7:0]  received;

    wire fill_held = fill_fresh && fill_record;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            event_field  <= 16'd0;
            port_field   <= 1'b0;
            incomplete   <= 1'b0;
            group_count  <= 8'd0;
            received     <= 8'd0;
            group_last   <= 1'b0;
        end else if (!emitting) begin
            event_field  <= fill_held ? fill_event    : in_event;
            port_field   <= fill_held ? fill_port     : in_port;
            incomplete   <= fill_held ? 1'b1          : plan_incomplete;
            group_count  <= fill_held ? 8'd0          : in_group_count;
            received     <= fill_held ? fill_received : plan_received;
            group_last   <= fill_held ? 1'b0          : in_group_last;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            group_field  <= 8'd0;
            sector_field <= 12'd0;
            bank_field   <= 1'b0;
            seed_index   <= 6'd0;
            seed_count   <= 7'd0;
            set_index    <= 3'd0;
            hits         <= 20'd0;
            chi2         <= 24'd0;
            set_count    <= 4'd0;
            parameters   <= 90'd0;
        end else if (!emitting) begin
            group_field  <= in_group;
            sector_field <= input_descriptor[35:24];
            bank_field   <= input_descriptor[37];
            seed_index   <= in_seed;
            seed_count   <= input_descriptor[52:46];
            set_index    <= input_set_index;
            hits         <= input_hits;
            chi2         <= input_chi2;
            set_count    <= input_set_count;
            parameters   <= input_parameters;
        end
    end

    // -----------------------------------------------------------------------
    // Payloads
    // -----------------------------------------------------------------------

    wire [159:0] header_payload   = {115'd0, bank_field, sector_field, event_field,
                                     seed_count, group_field, port_field};
    wire [159:0] track_payload    = {7'd0, parameters, chi2, hits, set_index,
                                     1'b0, seed_index, group_field, port_field};
    wire [159:0] no_track_payload = {140'd0, set_count, 1'b0, seed_index,
                                     group_field, port_field};
    wire [159:0] status_payload   = {126'd0, group_count, received, incomplete,
                                     port_field, event_field};

    // -----------------------------------------------------------------------
    // Record sequence
    // -----------------------------------------------------------------------

    reg  [2:0]   kind;
    reg  [2:0]   next_kind;
    reg          second;
    reg  [3:0]   word_index;
    reg  [159:0] payload;
    reg  [15:0]  crc;
    reg  [5:0]   sequence_number;

    reg          crc_word;

    wire [3:0]   length     = record_length(kind);
    wire [15:0]  control    = {4'hB, record_type(kind), length, sequence_number};

    wire [15:0] word_data;
    wire [15:0] crc_next;

    crc16_word record_crc (
        .crc_in  ((word_index == 4'd0) ? 16'hFFFF : crc),
        .data    (word_data),
        .crc_out (crc_next)
    );

    // Records that are being emitted while the FIFO is flushed run on into
    // nothing, so their seeds are still retired. A word reaches the FIFO
    // from the output register one cycle after it was written, and one
    // that meets the start of a flush there is lost with the flushed ones.
    reg        output_valid;
    reg [15:0] output_data;

    assign word_data = (word_index == 4'd0) ? control :
                       crc_word             ? crc     : payload[15:0];

    wire write      = emitting && (rewind_wait ? 1'b1 : record_ready);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
            output_data  <= 16'd0;
        end else begin
            output_valid <= write && !rewind_wait;
            output_data  <= word_data;
        end
    end

    assign record_valid = output_valid;
    assign record_data  = output_data;
    wire record_end = write && crc_word;
    wire cut        = flush_start && emitting && word_index != 4'd0;

    wire [2:0] first_kind  = in_end_of_event ? RECORD_STATUS :
                             plan_header     ? RECORD_HEADER :
                             input_track     ? RECORD_TRACK : RECORD_NO_TRACK;
    wire [2:0] last_kind   = input_track ? RECORD_TRACK : RECORD_NO_TRACK;
    wire       two_records = !in_end_of_event && plan_header;
    wire       any_record  = !in_end_of_event || plan_status;

    reg [159:0] kind_payload;
    always @(*) begin
        case (kind)
            RECORD_HEADER:   kind_payload = header_payload;
            RECORD_TRACK:    kind_payload = track_payload;
            RECORD_NO_TRACK: kind_payload = no_track_payload;
            default:         kind_payload = status_payload;
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            emitting        <= 1'b0;
            kind            <= RECORD_HEADER;
            next_kind       <= RECORD_HEADER;
            second          <= 1'b0;
            word_index      <= 4'd0;
            crc_word        <= 1'b0;
            payload         <= 160'd0;
            crc             <= 16'hFFFF;
            sequence_number <= 6'd0;
        end else if (take) begin
            emitting   <= any_record;
            kind       <= first_kind;
            next_kind  <= last_kind;
            second     <= two_records;
            word_index <= 4'd0;
            crc_word   <= 1'b0;
        end else if (fill_step && fill_record) begin
            emitting   <= 1'b1;
            kind       <= RECORD_STATUS;
            second     <= 1'b0;
            word_index <= 4'd0;
            crc_word   <= 1'b0;
        end else if (rewind_apply) begin
            sequence_number <= sent_any ? sent_sequence + 6'd1 : 6'd0;
        end else if (emitting) begin
            if (word_index == 4'd0)
                payload <= kind_payload;
            else if (write)
                payload <= payload >> 16;

            if (write && !crc_word)
                crc <= crc_next;

            if (record_end) begin
                sequence_number <= sequence_number + 6'd1;
                word_index      <= 4'd0;
                crc_word        <= 1'b0;
                kind            <= next_kind;
                second          <= 1'b0;
                emitting        <= second;
            end else if (write) begin
                word_index <= word_index + 4'd1;
                crc_word   <= word_index == length;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Records not yet sent
    // -----------------------------------------------------------------------

    // Each port's last header or seed record and its last group header stay
    // marked until the transmitter reports a record at or after them, so the
    // marks left at a rewind are the records that the flush took. The report
    // arrives within a few cycles, far fewer than the 64 records that would
    // make the 6-bit sequence ambiguous.
    function sent_since;
        input [5:0] sent;
        input [5:0] record;
        input [5:0] next;
        reg   [5:0] sent_offset;
        reg   [5:0] next_offset;
        begin
            sent_offset = sent - record;
            next_offset = next - record;
            sent_since  = sent_offset < next_offset;
        end
    endfunction

    reg [11:0] record_sequence;
    reg [11:0] header_sequence;
    reg [1:0]  record_unsent;
    reg [1:0]  header_unsent;

    wire [1:0] record_sent = {2{sent_any}} &
        {sent_since(sent_sequence, record_sequence[11:6], sequence_number),
         sent_since(sent_sequence, record_sequence[5:0],  sequence_number)};
    wire [1:0] header_sent = {2{sent_any}} &
        {sent_since(sent_sequence, header_sequence[11:6], sequence_number),
         sent_since(sent_sequence, header_sequence[5:0],  sequence_number)};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            record_sequence <= 12'd0;
            header_sequence <= 12'd0;
            record_unsent   <= 2'b00;
            header_unsent   <= 2'b00;
        end else begin
            if (rewind_apply) begin
                record_unsent <= 2'b00;
                header_unsent <= 2'b00;
            end else if (sent_update) begin
                record_unsent <= record_unsent & ~record_sent;
                header_unsent <= header_unsent & ~header_sent;
            end

            if (record_end && kind != RECORD_STATUS) begin
                record_unsent[port_field] <= 1'b1;
                if (port_field) record_sequence[11:6] <= sequence_number;
                else            record_sequence[5:0]  <= sequence_number;
                if (kind == RECORD_HEADER) begin
                    header_unsent[port_field] <= 1'b1;
                    if (port_field) header_sequence[11:6] <= sequence_number;
                    else            header_sequence[5:0]  <= sequence_number;
                end
            end
        end
    end

    assign last_record_lost = record_unsent;
    assign last_header_lost = header_unsent;

    // Everything written has been sent
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sent_all    <= 1'b0;
            written_any <= 1'b0;
        end else begin
            sent_all <= (sent_any ? sent_sequence == sequence_number - 6'd1 : !written_any)
                        && record_level == {LEVEL_WIDTH{1'b0}};
            if (record_end && !rewind_wait)
                written_any <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Retire
    // -----------------------------------------------------------------------

    // The parts of each event are registered before they are combined and
    // counted, so that the counts do not sit behind the take and record
    // logic. A take and a fill step never meet, and neither meets the end of
    // a record. A count leaves two cycles after its event, crosses to the acc
    // domain through two-flop synchronizers and moves by at most one step
    // per cycle.
    wire seed_retire = record_end && (kind == RECORD_TRACK || kind == RECORD_NO_TRACK);

    reg seed_ended;
    reg seed_port;
    reg seed_group_last;
    reg taken;
    reg taken_close;
    reg taken_port;
    reg stepped;
    reg stepped_close;
    reg stepped_port;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            seed_ended      <= 1'b0;
            seed_port       <= 1'b0;
            seed_group_last <= 1'b0;
            taken           <= 1'b0;
            taken_close     <= 1'b0;
            taken_port      <= 1'b0;
            stepped         <= 1'b0;
            stepped_close   <= 1'b0;
            stepped_port    <= 1'b0;
        end else begin
            seed_ended      <= seed_retire;
            seed_port       <= port_field;
            seed_group_last <= group_last;
            taken           <= take;
            taken_close     <= plan_implicit_close;
            taken_port      <= in_port;
            stepped         <= fill_step;
            stepped_close   <= fill_group_close;
            stepped_port    <= fill_port;
        end
    end

    wire seed_now_a  = seed_ended && !seed_port;
    wire seed_now_b  = seed_ended &&  seed_port;
    wire group_now_a = (seed_ended && seed_group_last && !seed_port) ||
                       (taken && taken_close && !taken_port) || (stepped && stepped_close && !stepped_port);
    wire group_now_b = (seed_ended && seed_group_last &&  seed_port) ||
                       (taken && taken_close &&  taken_port) || (stepped && stepped_close &&  stepped_port);

    reg  [COUNT_WIDTH-1:0] seeds_a;
    reg  [COUNT_WIDTH-1:0] seeds_b;
    reg  [COUNT_WIDTH-1:0] groups_a;
    reg  [COUNT_WIDTH-1:0] groups_b;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            retire_seed_a         <= 1'b0;
            retire_seed_b         <= 1'b0;
            retire_group_a        <= 1'b0;
            retire_group_b        <= 1'b0;
            seeds_a               <= {COUNT_WIDTH{1'b0}};
            seeds_b               <= {COUNT_WIDTH{1'b0}};
            groups_a              <= {COUNT_WIDTH{1'b0}};
            groups_b              <= {COUNT_WIDTH{1'b0}};
            retired_seeds_a_gray  <= {COUNT_WIDTH{1'b0}};
            retired_seeds_b_gray  <= {COUNT_WIDTH{1'b0}};
            retired_groups_a_gray <= {COUNT_WIDTH{1'b0}};
            retired_groups_b_gray <= {COUNT_WIDTH{1'b0}};
        end else begin
            retire_seed_a         <= seed_now_a;
            retire_seed_b         <= seed_now_b;
            retire_group_a        <= group_now_a;
            retire_group_b        <= group_now_b;
            seeds_a               <= seeds_a  + seed_now_a;
            seeds_b               <= seeds_b  + seed_now_b;
            groups_a              <= groups_a + group_now_a;
            groups_b              <= groups_b + group_now_b;
            retired_seeds_a_gray  <= seeds_a  ^ (seeds_a  >> 1);
            retired_seeds_b_gray  <= seeds_b  ^ (seeds_b  >> 1);
            retired_groups_a_gray <= groups_a ^ (groups_a >> 1);
            retired_groups_b_gray <= groups_b ^ (groups_b >> 1);
        end
    end

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            track_written    <= 1'b0;
            no_track_written <= 1'b0;
            records_written  <= 32'd0;
            records_cut      <= 32'd0;
        end else begin
            track_written    <= record_end && !rewind_wait && kind == RECORD_TRACK;
            no_track_written <= record_end && !rewind_wait && kind == RECORD_NO_TRACK;
            records_written  <= records_written + (record_end && !rewind_wait);
            records_cut      <= records_cut + cut;
        end
    end

endmodule
