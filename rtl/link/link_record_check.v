// ============================================================================
// link_record_check.v  Input record framing, checks and staging writes
// ============================================================================

module link_record_check #(
    parameter PORT         = 0,
    parameter STAGING_LOG2 = 9
) (
    input  wire                  clock,
    input  wire                  reset_n,
    input  wire                  locked,
    input  wire [31:0]           word,
    output reg                   retrain,

    input  wire                  framer_current,
    input  wire                  framer_closed_valid,
    input  wire [15:0]           framer_closed,

    output reg                   entry_valid,
    output reg  [33:0]           entry_data,
    output reg                   commit,
    output reg                   rollback,
    input  wire [STAGING_LOG2:0] staging_free,

    output reg                   crc_error,
    output reg                   sequence_error,
    output reg                   framing_error,
    output reg                   overflow,
    output reg                   seed_accepted
);

    localparam [31:0] IDLE_MARKER = 32'hEEEEEEEE;
    localparam [31:0] IDLE_FILL   = 32'hCCCCCCCC;

    localparam [1:0] FRAME_SYNC    = 2'd0,
                     FRAME_IDLE    = 2'd1,
                     FRAME_PAYLOAD = 2'd2,
                     FRAME_CRC     = 2'd3;

    localparam [1:0] TYPE_HEADER = 2'd0,
                     TYPE_SEED   = 2'd1,
                     TYPE_END    = 2'd2;

    localparam [1:0] ENTRY_PAYLOAD = 2'd0,
                     ENTRY_LOW     = 2'd1,
                     ENTRY_HIGH    = 2'd2;

    // Words a seed needs for n candidates, ceil((149 + 20 n) / 32)
    function [3:0] seed_length;
        input [4:0] candidates;
        case (candidates)
            5'd0:         seed_length = 4'd5;
            5'd1, 5'd2:   seed_length = 4'd6;
            5'd3:         seed_length = 4'd7;
            5'd4, 5'd5:   seed_length = 4'd8;
            5'd6:         seed_length = 4'd9;
            5'd7, 5'd8:   seed_length = 4'd10;
            5'd9, 5'd10:  seed_length = 4'd11;
            5'd11:        seed_length = 4'd12;
            5'd12, 5'd13: seed_length = 4'd13;
            5'd14:        seed_length = 4'd14;
            default:      seed_length = 4'd15;
        endcase
    endfunction

    // Wrap-safe event order: a is later than b
    // The inequality is taken from the operands, beside the subtraction,
    // so that only the sign waits for the carry chain.
    function later;
        input [15:0] a;
        input [15:0] b;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [15:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference = a - b;
            later      = (a != b) && !difference[15];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Record state, owned by the record stage
    // ------------------------------------------------------------------------
    reg        accepting;
    reg        halted;
    reg [15:0] event_number;
    reg [7:0]  group_index;
    reg [7:0]  next_group;
    reg [6:0]  seed_count;
    reg [11:0] sector;
    reg [6:0]  seed_index;
    reg [6:0]  seeds_left;
    reg        seeds_pending;
    reg [7:0]  groups_received;
    reg        event_open;
    reg [15:0] last_closed;
    reg        last_closed_valid;

    // The framer's decided event of this port runs ahead of the receiver's
    // own while the port is down, because the framer closes the port's
    // status along with the other port. Resuming compares with the later of
    // the two, and only once the framer's word is current after lock, so no
    // event is accepted after its status has been decided.
    reg [15:0] resume_after;
    reg        resume_after_valid;

    // ------------------------------------------------------------------------
    // Decode stage: the word and its comparisons, one cycle ahead
    // ------------------------------------------------------------------------
    // The registers compared here change at least two cycles before the
    // word that they are compared with, so the early compare is exact.
    reg [31:0]  current;
    reg         is_marker;
    reg         is_fill;
    reg         control_ok;
    reg         sequence_ok;
    reg         candidates_ok;

    reg [11:0]  expected_sequence;
    reg         sequence_valid;
    reg [3:0]   record_length;

    wire [1:0]  word_type   = word[23:22];
    wire [5:0]  word_length = word[21:16];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            current        <= 32'd0;
            is_marker      <= 1'b0;
            is_fill        <= 1'b0;
            control_ok     <= 1'b0;
            sequence_ok    <= 1'b0;
            candidates_ok  <= 1'b0;
        end else begin
            current        <= word;
            is_marker      <= (word == IDLE_MARKER);
            is_fill        <= (word == IDLE_FILL);
            control_ok     <= (word[31:24] == 8'hD5) && word[15:12] == 4'd0
                              && ((word_type == TYPE_HEADER && word_length == 6'd2)
                               || (word_type == TYPE_END    && word_length == 6'd1)
                               || (word_type == TYPE_SEED   && word_length >= 6'd5
                                                            && word_length <= 6'd15));
            sequence_ok    <= !sequence_valid || word[11:0] == expected_sequence;
            candidates_ok  <= word[20:16] <= 5'd16 && seed_length(word[20:16]) == record_length;
        end
    end

    // ------------------------------------------------------------------------
    // Frame stage: idle, control word, payload and CRC, as events
    // ------------------------------------------------------------------------
    reg  [1:0]  frame;
    reg  [1:0]  idle_phase;
    reg  [1:0]  record_type;
    reg  [3:0]  last_index;
    reg  [3:0]  payload_index;
    reg         count_word;
    reg  [31:0] crc;
    reg         frame_halted;
    wire [31:0] crc_next;

    // The data word is as wide as the CRC, so it is folded into the state
    // ahead of a single parity network
    crc32_word crc_word (
        .crc_in  (((frame == FRAME_PAYLOAD) ? crc : 32'hFFFFFFFF) ^ current),
        .data    (32'd0),
        .crc_out (crc_next)
    );

    reg         start_event;
    reg  [1:0]  start_type;
    reg         payload_event;
    reg  [3:0]  payload_number;
    reg  [31:0] payload_word;

    // The CRC word's compare goes straight into the end and CRC error
    // events, and the frame fault merges the framing and sequence events,
    // which keeps the record stage's error decision short
    reg         crc_checked;
    reg         end_event;
    reg         crc_event;
    reg         framing_event;
    reg         sequence_event;
    reg         frame_fault;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame             <= FRAME_SYNC;
            idle_phase        <= 2'd0;
            record_type       <= 2'd0;
            record_length     <= 4'd0;
            last_index        <= 4'd0;
            payload_index     <= 4'd0;
            count_word        <= 1'b0;
            crc               <= 32'd0;
            expected_sequence <= 12'd0;
            sequence_valid    <= 1'b0;
            frame_halted      <= 1'b0;
            start_event       <= 1'b0;
            start_type        <= 2'd0;
            payload_event     <= 1'b0;
            payload_number    <= 4'd0;
            payload_word      <= 32'd0;
            crc_checked       <= 1'b0;
            end_event         <= 1'b0;
            crc_event         <= 1'b0;
            framing_event     <= 1'b0;
            sequence_event    <= 1'b0;
            frame_fault       <= 1'b0;
        end else begin
            start_event    <= 1'b0;
            payload_event  <= 1'b0;
            crc_checked    <= 1'b0;
            end_event      <= 1'b0;
            crc_event      <= 1'b0;
            framing_event  <= 1'b0;
            sequence_event <= 1'b0;
            frame_fault    <= 1'b0;
            payload_word   <= current;
            payload_number <= payload_index;

            // The candidate count of a seed is in payload word 4
            count_word     <= frame == FRAME_PAYLOAD && record_type == TYPE_SEED
                              && payload_index == 4'd3;

            // Every error and every retrain request stops the frame until
            // the lock drops
            if (!locked || frame_halted || halted) begin
                frame          <= FRAME_SYNC;
                frame_halted   <= frame_halted && locked;
                sequence_valid <= 1'b0;
            end else begin
                case (frame)
                    FRAME_SYNC: begin
                        if (is_marker) begin
                            frame      <= FRAME_IDLE;
                            idle_phase <= 2'd1;
                        end else if (!is_fill) begin
                            framing_event <= 1'b1;
                            frame_fault   <= 1'b1;
                            frame_halted  <= 1'b1;
                        end
                    end

                    FRAME_IDLE: begin
                        if (idle_phase == 2'd0 && is_marker) begin
                            idle_phase <= 2'd1;
                        end else if (idle_phase != 2'd0 && is_fill) begin
                            idle_phase <= idle_phase + 1'b1;
                        end else if (idle_phase == 2'd0 && control_ok && sequence_ok) begin
                            frame             <= FRAME_PAYLOAD;
                            crc               <= crc_next;
                            expected_sequence <= current[11:0] + 12'd1;
                            sequence_valid    <= 1'b1;
                            record_type       <= current[23:22];
                            record_length     <= current[19:16];
                            last_index        <= current[19:16] - 4'd1;
                            payload_index     <= 4'd0;
                            start_event       <= 1'b1;
                            start_type        <= current[23:22];
                        end else if (idle_phase == 2'd0 && control_ok) begin
                            sequence_event <= 1'b1;
                            frame_fault    <= 1'b1;
                            frame_halted   <= 1'b1;
                        end else begin
                            framing_event <= 1'b1;
                            frame_fault   <= 1'b1;
                            frame_halted  <= 1'b1;
                        end
                    end

                    FRAME_PAYLOAD: begin
                        crc           <= crc_next;
                        payload_index <= payload_index + 1'b1;
                        payload_event <= 1'b1;
                        if (payload_index == last_index)
                            frame <= FRAME_CRC;
                        if (count_word && !candidates_ok) begin
                            payload_event <= 1'b0;
                            framing_event <= 1'b1;
                            frame_fault   <= 1'b1;
                            frame_halted  <= 1'b1;
                        end
                    end

                    FRAME_CRC: begin
                        frame       <= FRAME_IDLE;
                        idle_phase  <= 2'd0;
                        crc_checked <= 1'b1;
                        end_event   <= (current == crc);
                        crc_event   <= (current != crc);
                    end
                endcase

                // A record whose CRC failed stops the frame a cycle after
                // its CRC word. Events of that cycle reach a record stage
                // that the CRC error has halted.
                if (crc_event)
                    frame_halted <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Record stage: order, group context, seed blocks into the staging buffer
    // ------------------------------------------------------------------------
    // Room for the longest seed (17 entries), a closing slot (2) and the two
    // entries that may have been written since the free count was taken
    localparam [STAGING_LOG2:0] ROOM = 21;
    reg room;

    // The compare is split at bit 5 into a wide OR and a 5-bit compare, which
    // keeps a second carry chain off the staging buffer's free count
    generate
        if (ROOM >= 32) begin : room_too_large
            initial $fatal(1, "link_record_check: ROOM must be below 32");
        end
    endgenerate

    // Unsigned value >= limit, bit by bit from the top, so that synthesis
    // builds it from LUTs rather than a carry chain
    function at_least;
        input [4:0] value;
        input [4:0] limit;
        integer     k;
        reg         greater;
        reg         equal;
        begin
            greater = 1'b0;
            equal   = 1'b1;
            for (k = 4; k >= 0; k = k - 1) begin
                greater = greater || (equal && value[k] && !limit[k]);
                equal   = equal && (value[k] == limit[k]);
            end
            at_least = greater || equal;
        end
    endfunction

    wire room_high = |staging_free[STAGING_LOG2:5];
    wire room_low  = at_least(staging_free[4:0], ROOM[4:0]);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            room <= 1'b0;
        else
            room <= room_high || room_low;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            resume_after       <= 16'd0;
            resume_after_valid <= 1'b0;
        end else begin
            resume_after_valid <= last_closed_valid || framer_closed_valid;
            if (framer_closed_valid && (!last_closed_valid || later(framer_closed, last_closed)))
                resume_after <= framer_closed;
            else
                resume_after <= last_closed;
        end
    end

    reg [1:0]  active_type;
    reg        store;
    reg [15:0] field_event;
    reg [7:0]  field_group;
    reg [6:0]  field_count;
    reg [11:0] field_sector;
    reg        field_later;
    reg        field_same;
    reg        field_zero;
    reg        field_next;
    reg        field_total_ok;
    reg        field_count_ok;

    reg        high_pending;
    reg [31:0] high_word;
    reg        synthetic_pending;
    reg [63:0] synthetic_descriptor;

    // Seed descriptor from the group context
    wire [63:0] seed_descriptor = {
        8'd0,                          // group count
        1'b0,                          // incomplete
        2'd0,                          // kind
        seed_count,
        seed_index[5:0],
        (seeds_left == 7'd1),          // last
        (seed_index == 7'd0),          // first
        1'b0,                          // bank
        PORT[0],
        sector,
        group_index,
        event_number
    };

    function [63:0] end_descriptor;
        input [15:0] number;
        input        incomplete;
        input [7:0]  group_total;
        end_descriptor = {group_total, incomplete, 2'd1, 16'd0, PORT[0], 12'd0, 8'd0, number};
    endfunction

    // ------------------------------------------------------------------------
    // End decisions, one cycle ahead of the end event
    // ------------------------------------------------------------------------
    // A record's CRC is checked the cycle after its last payload word, and
    // that word is the only event of the cycle before, so the record state is
    // the same in both cycles. A header's fields come from its first word,
    // two cycles ahead. An end-of-event record has a single payload word,
    // which is compared here as it is loaded into the fields.

    // Event compares of the payload word, a cycle ahead
    // The event number changes only as a header or an end of event ends,
    // and the cycle after that has no payload word, so the compares hold at
    // every payload word.
    reg         word_same;
    reg         word_zero;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            word_same <= 1'b0;
            word_zero <= 1'b0;
        end else begin
            word_same <= (current[31:16] == event_number);
            word_zero <= (current[15:8] == 8'd0);
        end

    wire [15:0] word_event = payload_word[31:16];
    wire        word_later = framer_current
                             && (!resume_after_valid || later(word_event, resume_after));

    // An open event is always accepting, so event_open stands for both
    wire        in_event    = event_open;
    wire        continue_ok = field_count_ok && field_same && field_next;
    wire        opens_ok    = field_count_ok && field_zero && field_later;
    wire        closes_ok   = in_event ? word_same : word_later && word_zero;

    reg         end_continue;
    reg         end_opens;
    reg         end_fails;
    reg         end_seed;
    reg         end_close;
    reg         end_discard;
    reg  [31:0] end_low;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            end_continue <= 1'b0;
            end_opens    <= 1'b0;
            end_fails    <= 1'b0;
            end_seed     <= 1'b0;
            end_close    <= 1'b0;
            end_discard  <= 1'b0;
        end else begin
            end_continue <= active_type == TYPE_HEADER && in_event && continue_ok;
            end_opens    <= active_type == TYPE_HEADER && !in_event && opens_ok;
            end_fails    <= (active_type == TYPE_HEADER
                             && (in_event ? !continue_ok
                                          : !opens_ok && (accepting || !field_count_ok)))
                         || (active_type == TYPE_END && store && accepting && !closes_ok);
            end_seed     <= active_type == TYPE_SEED && store;
            end_close    <= active_type == TYPE_END && store && accepting && closes_ok;
            end_discard  <= active_type == TYPE_END && store && !accepting && word_later;
        end
    end

    // Low descriptor word, read only with a descriptor write
    always @(posedge clock)
        if (active_type == TYPE_SEED)
            end_low <= {sector[7:0], group_index, event_number};
        else
            end_low <= {16'd0, word_event};

    // ------------------------------------------------------------------------
    // Record stage decisions
    // ------------------------------------------------------------------------
    wire live = !halted;

    wire type_bad   = seeds_pending ? start_type != TYPE_SEED : start_type == TYPE_SEED;
    wire needs_room = (accepting && start_type == TYPE_SEED) || start_type == TYPE_END;
    wire order_bad  = accepting && type_bad;

    wire start_bad   = start_event && order_bad;
    wire start_full  = start_event && !order_bad && needs_room && !room;
    wire start_store = !order_bad && needs_room && room;
    wire end_bad     = end_event && end_fails;
    wire frame_stops = frame_fault || crc_event || end_bad;

    // Errors that stop the frame until the lock drops, and all errors. In an
    // open event a start fails on its order or on a lack of room, which is
    // decoded apart so that the closing slot sees fewer terms.
    wire open_start_fails = (seeds_pending ? start_type != TYPE_SEED : start_type == TYPE_SEED)
                            || ((start_type == TYPE_SEED || start_type == TYPE_END) && !room);

    wire framing_now = live && (framing_event || start_bad || end_bad);
    wire stop        = live && (frame_stops || start_bad);
    wire fail        = live && (frame_stops || start_bad || start_full);
    wire fail_close  = live && in_event && (frame_stops || (start_event && open_start_fails));

    wire open_now     = live && end_event && end_opens && room;
    wire continue_now = live && end_event && end_continue;
    wire seed_now     = live && end_event && end_seed;
    wire close_now    = live && end_event && (end_close || end_discard);
    wire describe     = seed_now || close_now;
    wire payload_now  = live && payload_event && store && active_type == TYPE_SEED;
    wire rollback_now = live && store && (framing_event || crc_event);

    // High descriptor word
    // An end of event without groups loses nothing while the port resumes
    wire        incomplete  = accepting ? in_event && !field_total_ok : !field_zero;
    wire [31:0] seed_high   = seed_descriptor[63:32];
    wire [31:0] end_high    = {field_group, incomplete, 2'd1, 16'd0, PORT[0], 4'd0};
    wire        closing_low = synthetic_pending && !high_pending;

    // ------------------------------------------------------------------------
    // Record state
    // ------------------------------------------------------------------------
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            halted      <= 1'b0;
            retrain     <= 1'b0;
            accepting   <= 1'b0;
            event_open  <= 1'b0;
            store       <= 1'b0;
            active_type <= 2'd0;
        end else begin
            retrain <= stop;
            if (halted)
                halted <= locked;
            else
                halted <= stop;

            accepting  <= (accepting && !fail) || open_now;
            event_open <= (event_open && !fail_close && !(live && end_event && end_close))
                          || open_now;

            // The record's flag is cleared at its end, because an error in
            // the control word that follows must not roll back its pending
            // descriptor word.
            if (live && start_event) begin
                active_type <= start_type;
                store       <= start_store;
            end else if (fail || end_event) begin
                store <= 1'b0;
            end
        end
    end

    // Group context
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            event_number    <= 16'd0;
            group_index     <= 8'd0;
            next_group      <= 8'd1;
            seed_count      <= 7'd0;
            sector          <= 12'd0;
            seed_index      <= 7'd0;
            seeds_left      <= 7'd0;
            seeds_pending   <= 1'b0;
            groups_received <= 8'd0;
            seed_accepted   <= 1'b0;
        end else begin
            seed_accepted <= seed_now;

            if (open_now || continue_now) begin
                group_index     <= field_group;
                next_group      <= field_group + 8'd1;
                seed_count      <= field_count;
                seeds_left      <= field_count;
                seeds_pending   <= 1'b1;
                sector          <= field_sector;
                seed_index      <= 7'd0;
                groups_received <= open_now ? 8'd1 : groups_received + 8'd1;
            end else if (seed_now) begin
                seed_index      <= seed_index + 7'd1;
                seeds_left      <= seeds_left - 7'd1;
                seeds_pending   <= seeds_left != 7'd1;
            end

            if (open_now || close_now)
                event_number <= field_event;
        end
    end

    // Fields of the record being received
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            field_event    <= 16'd0;
            field_group    <= 8'd0;
            field_count    <= 7'd0;
            field_sector   <= 12'd0;
            field_later    <= 1'b0;
            field_same     <= 1'b0;
            field_zero     <= 1'b0;
            field_next     <= 1'b0;
            field_total_ok <= 1'b0;
            field_count_ok <= 1'b0;
        end else if (live && payload_event) begin
            if (payload_number == 4'd0) begin
                field_event    <= word_event;
                field_group    <= payload_word[15:8];
                field_count    <= payload_word[6:0];
                field_later    <= word_later;
                field_same     <= word_same;
                field_zero     <= (payload_word[15:8] == 8'd0);
                field_next     <= (payload_word[15:8] == next_group);
                field_total_ok <= (payload_word[15:8] == groups_received);
                field_count_ok <= (payload_word[6:0] != 7'd0) && (payload_word[6:0] <= 7'd64);
            end
            if (payload_number == 4'd1)
                field_sector <= payload_word[11:0];
        end
    end

    // Event close, taken a cycle after an error
    // An error closes the event a cycle late, which keeps the error decision
    // off the 16 enables. The resume point is next compared at the first
    // word of a later record, at least three cycles on.
    reg fail_closed;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fail_closed       <= 1'b0;
            last_closed       <= 16'd0;
            last_closed_valid <= 1'b0;
        end else begin
            fail_closed <= fail_close;
            if (fail_closed || close_now) begin
                last_closed       <= fail_closed ? event_number : field_event;
                last_closed_valid <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Staging writes and error flags
    // ------------------------------------------------------------------------
    // The word is chosen from the pending words and the record's own, and is
    // read by the staging buffer only with entry_valid. A descriptor or a
    // payload word is never written while a descriptor word is pending.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid       <= 1'b0;
            entry_data        <= 34'd0;
            commit            <= 1'b0;
            rollback          <= 1'b0;
            high_pending      <= 1'b0;
            high_word         <= 32'd0;
            synthetic_pending <= 1'b0;
            crc_error         <= 1'b0;
            sequence_error    <= 1'b0;
            framing_error     <= 1'b0;
            overflow          <= 1'b0;
        end else begin
            entry_valid <= (high_pending || synthetic_pending || payload_now || describe)
                           && !rollback_now;
            if (high_pending)
                entry_data <= {ENTRY_HIGH, high_word};
            else if (synthetic_pending)
                entry_data <= {ENTRY_LOW, synthetic_descriptor[31:0]};
            else if (crc_checked)
                entry_data <= {ENTRY_LOW, end_low};
            else
                entry_data <= {ENTRY_PAYLOAD, payload_word};

            commit            <= high_pending;
            rollback          <= rollback_now;
            high_pending      <= describe || closing_low;
            high_word         <= closing_low ? synthetic_descriptor[63:32]
                                 : active_type == TYPE_SEED ? seed_high : end_high;
            synthetic_pending <= fail_close || (synthetic_pending && high_pending);

            crc_error      <= live && crc_event;
            sequence_error <= live && sequence_event;
            framing_error  <= framing_now;
            overflow       <= live && (start_full || (end_event && end_opens && !room));
        end
    end

    // The closing slot is taken from the context every cycle until it is
    // pending, which keeps the error decision off its 64 enables. An error
    // that closes an event cannot come while a closing slot is pending,
    // because the error clears accepting.
    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            synthetic_descriptor <= 64'd0;
        else if (!synthetic_pending)
            synthetic_descriptor <= end_descriptor(event_number, 1'b1, 8'd0);

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Early decisions against their original expressions
    // ------------------------------------------------------------------------
    wire [31:0] described = (active_type == TYPE_SEED) ? seed_descriptor[31:0] : {16'd0, field_event};

    // An end of event closes the open event, or outside one a later event
    // without groups
    wire        field_closes = event_open ? field_same : field_later && field_zero;

    always @(posedge clock or negedge reset_n)
        if (reset_n && live && end_event) begin
            if (end_continue !== (active_type == TYPE_HEADER && accepting && event_open
                                  && field_count_ok && field_same && field_next))
                $fatal(1, "%m: end_continue differs from its fields at %0t", $time);
            if (end_opens !== (active_type == TYPE_HEADER && !(accepting && event_open) && field_count_ok
                               && field_zero && field_later))
                $fatal(1, "%m: end_opens differs from its fields at %0t", $time);
            if (end_fails !== ((active_type == TYPE_HEADER
                                && ((accepting && event_open)
                                    ? !(field_count_ok && field_same && field_next)
                                    : !(field_count_ok && field_zero && field_later)
                                     && (accepting || !field_count_ok)))
                               || (active_type == TYPE_END && store && accepting && !field_closes)))
                $fatal(1, "%m: end_fails differs from its fields at %0t", $time);
            if (end_seed !== (active_type == TYPE_SEED && store))
                $fatal(1, "%m: end_seed differs from the record state at %0t", $time);
            if (end_close !== (active_type == TYPE_END && store && accepting && field_closes))
                $fatal(1, "%m: end_close differs from its fields at %0t", $time);
            if (end_discard !== (active_type == TYPE_END && store && !accepting && field_later))
                $fatal(1, "%m: end_discard differs from its fields at %0t", $time);
            if (describe && end_low !== described)
                $fatal(1, "%m: descriptor word %h differs from %h at %0t",
                       end_low, described, $time);
        end

    // Split room compare
    always @(posedge clock or negedge reset_n)
        if (reset_n && (room_high || room_low) !== (staging_free >= ROOM))
            $fatal(1, "%m: split room compare differs at %0t", $time);

    // Early event compare and merged frame events
    always @(posedge clock or negedge reset_n)
        if (reset_n && payload_event && (word_same !== (word_event == event_number)
                                         || word_zero !== (payload_word[15:8] == 8'd0)))
            $fatal(1, "%m: early event compare differs from its word at %0t", $time);

    always @(posedge clock or negedge reset_n)
        if (reset_n && (frame_fault !== (framing_event || sequence_event)
                        || (end_event || crc_event) !== crc_checked || (end_event && crc_event)))
            $fatal(1, "%m: merged frame events differ at %0t", $time);

    // One frame event a cycle, so no two decisions meet
    always @(posedge clock or negedge reset_n)
        if (reset_n && (framing_event + sequence_event + start_event + payload_event
                        + crc_checked) > 1)
            $fatal(1, "%m: two frame events in one cycle at %0t", $time);

    // Writes of the record never meet a pending descriptor word
    always @(posedge clock or negedge reset_n)
        if (reset_n && (payload_now || describe) && (high_pending || synthetic_pending))
            $fatal(1, "%m: record write meets a pending descriptor word at %0t", $time);

    // The late event close is seen by no resume compare
    reg resume_late;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            resume_late <= 1'b0;
        end else begin
            resume_late <= fail_closed;
            if (resume_late && live && payload_event && payload_number == 4'd0)
                $fatal(1, "%m: resume compare a cycle after an error close at %0t", $time);
            if (fail_closed && close_now)
                $fatal(1, "%m: event close meets an error close at %0t", $time);
        end

    // No event may close on an error while a closing slot is pending
    always @(posedge clock or negedge reset_n)
        if (reset_n && synthetic_pending && in_event)
            $fatal(1, "%m: event open while a closing slot is pending at %0t", $time);

    // An open event is accepting, and the closing slot follows every error in it
    always @(posedge clock or negedge reset_n)
        if (reset_n) begin
            if (event_open && !accepting)
                $fatal(1, "%m: event open while not accepting at %0t", $time);
            if (fail_close !== (fail && accepting && event_open))
                $fatal(1, "%m: error close differs from its original at %0t", $time);
        end
`endif

endmodule
