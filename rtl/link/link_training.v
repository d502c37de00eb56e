// ============================================================================
// link_training.v  Tap sweep, centring and lane alignment sequencer
// ============================================================================

module link_training #(
    parameter LANES          = 8,
    parameter HOLDOFF_CYCLES = 512,
    parameter SETTLE_CYCLES  = 8,
    parameter WINDOW_CYCLES  = 32,
    parameter VERIFY_CYCLES  = 64,
    parameter HALF_EYE_TAPS  = 38,
    parameter MIN_EYE_TAPS   = 16
) (
    input  wire                 clock,
    input  wire                 reset_n,
    input  wire                 retrain,

    output reg                  delay_load,
    output reg                  delay_step,
    output reg                  center_start,
    output reg                  center_step,
    output reg                  window_clear,
    output reg                  window_close,
    output reg                  sweep,
    output reg  [1:0]           phase,
    output reg  [2*LANES-1:0]   word_delays,
    output wire [7*LANES-1:0]   target_choices,

    input  wire [LANES-1:0]     slip_any,
    input  wire [LANES-1:0]     centered,
    input  wire [LANES-1:0]     slip_found,
    input  wire [4*LANES-1:0]   positions,
    input  wire [2*LANES-1:0]   marker_phases,
    input  wire [4*LANES-1:0]   nibbles,

    output reg  [4*LANES-1:0]   word,
    output reg                  locked,
    output reg  [15:0]          attempts
);

    localparam [3:0] HOLDOFF       = 4'd0,
                     SWEEP_SETTLE  = 4'd1,
                     SWEEP_WINDOW  = 4'd2,
                     SWEEP_STEP    = 4'd3,
                     CENTER_LOAD   = 4'd4,
                     CENTER_STEP   = 4'd5,
                     ALIGN_SETTLE  = 4'd6,
                     ALIGN_WINDOW  = 4'd7,
                     DESKEW_WAIT   = 4'd8,
                     DESKEW_SCAN   = 4'd9,
                     DESKEW_APPLY  = 4'd10,
                     VERIFY_WAIT   = 4'd11,
                     VERIFY        = 4'd12,
                     LOCKED        = 4'd13;

    localparam [4*LANES-1:0] IDLE_MARKER = {LANES{4'b1110}};
    localparam [4*LANES-1:0] IDLE_FILL   = {LANES{4'b1100}};

    // Every wait is at most 1023 cycles
    localparam integer LAST_LANE = LANES - 1;
    localparam [9:0] HOLDOFF_WAIT  = HOLDOFF_CYCLES;
    localparam [9:0] SETTLE_WAIT   = SETTLE_CYCLES;
    localparam [9:0] WINDOW_WAIT   = WINDOW_CYCLES;
    localparam [9:0] VERIFY_WAIT_N = VERIFY_CYCLES;
    localparam [9:0] CENTER_LIMIT  = 300;
    localparam [9:0] SCAN_WAIT     = LANES;
    localparam [9:0] EYE_WAIT      = 5 * LANES;

    reg [3:0]  state;
    reg [6:0]  tap;

    // Down-counting timer; expired is high in the cycle it reaches zero
    reg [9:0]  timer;
    reg        expired;
    reg        load_timer;
    reg [9:0]  timer_value;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            timer   <= 10'd0;
            expired <= 1'b0;
        end else if (load_timer) begin
            timer   <= timer_value;
            expired <= 1'b0;
        end else begin
            if (timer != 10'd0)
                timer <= timer - 1'b1;
            expired <= (timer == 10'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Eye search, shared by the lanes
    // ------------------------------------------------------------------------
    // The run and best eye of every lane sit in a ring that turns once
    // through one update stage after each sweep window, a lane a cycle. The
    // last window gets a second turn at a third of the rate without update,
    // in which the centring target of each lane is worked out from the ring
    // head in two registered steps and written back with it. Both turns end
    // before CENTER_LOAD expires. The lengths count as zero in the window at
    // tap 0, which starts a sweep.
    localparam [6:0] HALF_EYE       = HALF_EYE_TAPS;
    localparam [6:0] MINUS_HALF_EYE = 7'd0 - HALF_EYE;

    localparam [3:0] TURN_STEPS     = LANES;

    reg  [43:0]      eyes [0:LANES-1];
    reg  [6:0]       window_tap;
    reg              first_window;
    reg  [LANES-1:0] window_good;
    reg  [3:0]       turn_steps;
    reg              turn_update;
    reg              final_turn;
    reg  [1:0]       target_wait;
    reg  [6:0]       target_base;
    reg  [6:0]       target_offset;
    reg  [6:0]       target_held;

    wire             step = turn_steps != 4'd0 && (turn_update || target_wait == 2'd2);

    // The ring steps on a registered copy of step, one per lane, so that no
    // decode reaches the enables of the 352 ring flip-flops. The copy is
    // taken from the next state of the turn counters.
    wire [3:0]       turn_steps_next  = step ? turn_steps - 4'd1 : turn_steps;
    wire [1:0]       target_wait_next = (target_wait == 2'd2) ? 2'd0 : target_wait + 2'd1;
    wire             step_early       = (sweep && window_close)
                                     || (turn_steps != 4'd0 && turn_steps_next != 4'd0
                                         && (turn_update || target_wait_next == 2'd2));

    (* keep *) reg [LANES-1:0] ring_step;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            ring_step <= {LANES{1'b0}};
        else
            ring_step <= {LANES{step_early}};

    // Head compares, taken from the lane behind the head as the ring steps,
    // so that the carry chains stay off the update stage
    reg         head_empty;
    reg         head_longest;
    reg  [7:0]  head_run_next;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            head_empty    <= 1'b1;
            head_longest  <= 1'b1;
            head_run_next <= 8'd1;
        end else if (step) begin
            head_empty    <= eyes[1][14:7] == 8'd0;
            head_longest  <= eyes[1][14:7] >= eyes[1][36:29];
            head_run_next <= eyes[1][14:7] + 8'd1;
        end

    // Update stage
    wire [6:0]  run_start   = eyes[0][6:0];
    wire [6:0]  best_start  = eyes[0][21:15];
    wire [6:0]  best_end    = eyes[0][28:22];
    wire [7:0]  best_length = eyes[0][36:29];

    wire        run_empty   = first_window || head_empty;
    wire        run_longest = first_window || head_longest;
    wire [7:0]  run_next    = first_window ? 8'd1 : head_run_next;
    wire [6:0]  start_next  = run_empty ? window_tap : run_start;

    // An eye cut off by either end of the range is centred from its one
    // known edge, half an eye away
    wire        long_eye  = best_length > HALF_EYE_TAPS;
    wire        cut_first = best_start == 7'd0 && best_end != 7'd127 && long_eye;
    wire        cut_last  = best_start != 7'd0 && best_end == 7'd127 && long_eye;
    wire [6:0]  eye_base  = cut_first ? best_end : best_start;
    wire [6:0]  eye_step  = cut_first ? MINUS_HALF_EYE : cut_last ? HALF_EYE : best_length[7:1];

    always @(posedge clock) begin
        target_base   <= eye_base;
        target_offset <= eye_step;
        target_held   <= target_base + target_offset;
    end

    reg  [43:0] eye_next;

    always @* begin
        eye_next = {turn_update ? eyes[0][43:37] : target_held, eyes[0][36:0]};
        if (turn_update) begin
            if (first_window)
                eye_next[36:29] = 8'd0;
            if (window_good[0]) begin
                eye_next[6:0]  = start_next;
                eye_next[14:7] = run_next;
                if (run_longest)
                    eye_next[36:15] = {run_next, window_tap, start_next};
            end else begin
                eye_next[14:7] = 8'd0;
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            window_tap   <= 7'd0;
            first_window <= 1'b0;
            window_good  <= {LANES{1'b0}};
            turn_steps   <= 4'd0;
            turn_update  <= 1'b0;
            final_turn   <= 1'b0;
            target_wait  <= 2'd0;
        end else begin
            if (sweep && window_clear) begin
                window_tap   <= tap;
                first_window <= tap == 7'd0;
            end

            if (sweep && window_close) begin
                window_good  <= slip_any;
                turn_steps   <= TURN_STEPS;
                turn_update  <= 1'b1;
                final_turn   <= window_tap == 7'd127;
                target_wait  <= 2'd0;
            end else if (turn_steps != 4'd0) begin
                if (!turn_update)
                    target_wait <= (target_wait == 2'd2) ? 2'd0 : target_wait + 2'd1;
                if (step) begin
                    window_good <= window_good >> 1;
                    turn_steps  <= turn_steps - 4'd1;
                end
            end else if (final_turn) begin
                turn_steps   <= TURN_STEPS;
                turn_update  <= 1'b0;
                final_turn   <= 1'b0;
                target_wait  <= 2'd0;
            end
        end
    end

    // Ring
    genvar g;
    generate
        if (LANES < 2) begin : too_few_lanes
            initial $fatal(1, "link_training: the eye ring needs two lanes or more");
        end

        for (g = 0; g < LANES; g = g + 1) begin : ring
            always @(posedge clock or negedge reset_n)
                if (!reset_n)
                    eyes[g] <= 44'd0;
                else if (ring_step[g])
                    eyes[g] <= (g == LANES - 1) ? eye_next : eyes[(g + 1) % LANES];
        end
    endgenerate

`ifndef SYNTHESIS
    always @(posedge clock or negedge reset_n)
        if (reset_n && ring_step !== {LANES{step}})
            $fatal(1, "%m: registered ring step differs from the turn decode at %0t", $time);
`endif

    wire [LANES-1:0] eye_found;
    reg              eyes_found;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : lane_eyes
            assign eye_found[g]             = eyes[g][36:29] >= MIN_EYE_TAPS;
            assign target_choices[7*g +: 7] = eyes[g][43:37];
        end
    endgenerate

    // Registered per lane and then as a whole, because the ring holds still
    // long before CENTER_LOAD ends
    reg  [LANES-1:0] eye_found_lanes;

    always @(posedge clock) begin
        eye_found_lanes <= eye_found;
        eyes_found      <= &eye_found_lanes;
    end

    // ------------------------------------------------------------------------
    // Reference lane: the latest lane, with every other lane less than half
    // an idle period (8 bits) ahead of it. Lanes that qualify share one
    // position, so any of them will do. The candidates are tried in turn
    // through a three-stage pipeline that runs all the time, with the lane
    // compares registered apart from their AND.
    // ------------------------------------------------------------------------
    reg  [2:0]       candidate;
    reg  [3:0]       candidate_position;
    reg  [1:0]       candidate_phase;
    reg  [LANES-1:0] near_next;
    reg  [LANES-1:0] lanes_near;
    reg  [1:0]       near_phase;
    reg              candidate_ok;
    reg  [1:0]       checked_phase;
    reg  [3:0]       difference;
    reg              deskew_found;
    reg  [1:0]       reference_phase;
    integer          j;
    integer          lane;

    always @* begin
        for (j = 0; j < LANES; j = j + 1) begin
            difference   = candidate_position - positions[4*j +: 4];
            near_next[j] = difference < 4'd8;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            candidate          <= 3'd0;
            candidate_position <= 4'd0;
            candidate_phase    <= 2'd0;
            lanes_near         <= {LANES{1'b0}};
            near_phase         <= 2'd0;
            candidate_ok       <= 1'b0;
            checked_phase      <= 2'd0;
        end else begin
            candidate          <= (candidate == LAST_LANE[2:0]) ? 3'd0 : candidate + 1'b1;
            candidate_position <= positions[4*candidate +: 4];
            candidate_phase    <= marker_phases[2*candidate +: 2];
            lanes_near         <= near_next;
            near_phase         <= candidate_phase;
            candidate_ok       <= &lanes_near;
            checked_phase      <= near_phase;
        end
    end

    // ------------------------------------------------------------------------
    // Aligned word and its idle check
    // ------------------------------------------------------------------------
    // The check runs on its own and is restarted by the sequencer, which
    // only reads the result.
    reg       verify_start;
    reg       verify_pass;
    reg       verify_ok;
    reg       verify_seen;
    reg [1:0] verify_fill;
    reg       word_is_marker;
    reg       word_is_fill;

    always @(posedge clock)
        word <= nibbles;

    // The idle compares take their own copy of the word, apart from the one
    // that fans out to the record check. The copy has a reset only because
    // yosys merges equal flops even when they are marked keep.
    reg [4*LANES-1:0] idle_word;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            idle_word <= {(4*LANES){1'b0}};
        else
            idle_word <= nibbles;

    always @(posedge clock) begin
        word_is_marker <= (idle_word == IDLE_MARKER);
        word_is_fill   <= (idle_word == IDLE_FILL);
    end

    always @(posedge clock)
        verify_pass <= verify_ok && verify_seen;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            verify_ok   <= 1'b0;
            verify_seen <= 1'b0;
            verify_fill <= 2'd0;
        end else if (verify_start) begin
            verify_ok   <= 1'b1;
            verify_seen <= 1'b0;
            verify_fill <= 2'd0;
        end else if (word_is_marker) begin
            if (verify_seen && verify_fill != 2'd3)
                verify_ok <= 1'b0;
            verify_seen <= 1'b1;
            verify_fill <= 2'd0;
        end else if (word_is_fill) begin
            if (verify_fill == 2'd3)
                verify_ok <= 1'b0;
            else
                verify_fill <= verify_fill + 1'b1;
        end else begin
            verify_ok <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    reg       step_turn;
    reg [2:0] center_wait;
    reg       all_centered;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state           <= HOLDOFF;
            load_timer      <= 1'b1;
            timer_value     <= HOLDOFF_WAIT;
            tap             <= 7'd0;
            phase           <= 2'd0;
            step_turn       <= 1'b0;
            center_wait     <= 3'd0;
            all_centered    <= 1'b0;
            delay_load      <= 1'b0;
            delay_step      <= 1'b0;
            center_start    <= 1'b0;
            center_step     <= 1'b0;
            window_clear    <= 1'b0;
            window_close    <= 1'b0;
            sweep           <= 1'b0;
            word_delays     <= {(2*LANES){1'b0}};
            deskew_found    <= 1'b0;
            reference_phase <= 2'd0;
            verify_start    <= 1'b0;
            locked          <= 1'b0;
            attempts        <= 16'd0;
        end else begin
            phase        <= phase + 1'b1;
            all_centered <= &centered;
            load_timer   <= 1'b0;
            delay_load   <= 1'b0;
            delay_step   <= 1'b0;
            center_start <= 1'b0;
            center_step  <= 1'b0;
            window_clear <= 1'b0;
            window_close <= 1'b0;
            verify_start <= 1'b0;

            case (state)
                HOLDOFF: begin
                    locked <= 1'b0;
                    sweep  <= 1'b0;
                    if (expired) begin
                        state       <= SWEEP_SETTLE;
                        attempts    <= attempts + 1'b1;
                        sweep       <= 1'b1;
                        delay_load  <= 1'b1;
                        tap         <= 7'd0;
                        load_timer  <= 1'b1;
                        timer_value <= SETTLE_WAIT;
                    end
                end

                SWEEP_SETTLE: begin
                    if (expired) begin
                        state        <= SWEEP_WINDOW;
                        window_clear <= 1'b1;
                        load_timer   <= 1'b1;
                        timer_value  <= WINDOW_WAIT;
                    end
                end

                SWEEP_WINDOW: begin
                    if (expired) begin
                        window_close <= 1'b1;
                        load_timer   <= 1'b1;
                        if (tap == 7'd127) begin
                            state       <= CENTER_LOAD;
                            timer_value <= EYE_WAIT;
                        end else begin
                            state       <= SWEEP_STEP;
                            delay_step  <= 1'b1;
                            tap         <= tap + 1'b1;
                            timer_value <= 10'd2;
                        end
                    end
                end

                SWEEP_STEP: begin
                    if (expired) begin
                        state       <= SWEEP_SETTLE;
                        load_timer  <= 1'b1;
                        timer_value <= SETTLE_WAIT;
                    end
                end

                // The lanes settle their eye and centre choice first
                CENTER_LOAD: begin
                    sweep <= 1'b0;
                    if (expired) begin
                        load_timer <= 1'b1;
                        if (eyes_found) begin
                            state        <= CENTER_STEP;
                            delay_load   <= 1'b1;
                            center_start <= 1'b1;
                            center_wait  <= 3'd4;
                            timer_value  <= CENTER_LIMIT;
                        end else begin
                            state       <= HOLDOFF;
                            timer_value <= HOLDOFF_WAIT;
                        end
                    end
                end

                // A step every other cycle, so each MOVE pulse has a falling
                // edge. The lanes' centred flags are valid four cycles in.
                CENTER_STEP: begin
                    step_turn <= !step_turn;
                    if (center_wait != 3'd0)
                        center_wait <= center_wait - 1'b1;
                    if (center_wait == 3'd0 && all_centered) begin
                        state       <= ALIGN_SETTLE;
                        load_timer  <= 1'b1;
                        timer_value <= SETTLE_WAIT;
                    end else if (expired) begin
                        state       <= HOLDOFF;
                        load_timer  <= 1'b1;
                        timer_value <= HOLDOFF_WAIT;
                    end else if (step_turn) begin
                        center_step <= 1'b1;
                    end
                end

                ALIGN_SETTLE: begin
                    if (expired) begin
                        state        <= ALIGN_WINDOW;
                        window_clear <= 1'b1;
                        load_timer   <= 1'b1;
                        timer_value  <= WINDOW_WAIT;
                    end
                end

                ALIGN_WINDOW: begin
                    if (expired) begin
                        state        <= DESKEW_WAIT;
                        window_close <= 1'b1;
                        deskew_found <= 1'b0;
                        load_timer   <= 1'b1;
                        timer_value  <= 10'd6;
                    end
                end

                // Slip and phase of every lane are ready two cycles after the
                // window closes, and the candidate pipeline needs four more
                DESKEW_WAIT: begin
                    if (expired) begin
                        state       <= DESKEW_SCAN;
                        load_timer  <= 1'b1;
                        timer_value <= SCAN_WAIT;
                    end
                end

                DESKEW_SCAN: begin
                    if (candidate_ok) begin
                        deskew_found    <= 1'b1;
                        reference_phase <= checked_phase;
                    end
                    if (expired)
                        state <= DESKEW_APPLY;
                end

                DESKEW_APPLY: begin
                    load_timer <= 1'b1;
                    if (deskew_found && (&slip_found)) begin
                        state       <= VERIFY_WAIT;
                        timer_value <= 10'd8;
                        for (lane = 0; lane < LANES; lane = lane + 1)
                            word_delays[2*lane +: 2] <= reference_phase - marker_phases[2*lane +: 2];
                    end else begin
                        state       <= HOLDOFF;
                        timer_value <= HOLDOFF_WAIT;
                    end
                end

                VERIFY_WAIT: begin
                    verify_start <= 1'b1;
                    if (expired) begin
                        state       <= VERIFY;
                        load_timer  <= 1'b1;
                        timer_value <= VERIFY_WAIT_N;
                    end
                end

                VERIFY: begin
                    if (expired) begin
                        if (verify_pass) begin
                            state  <= LOCKED;
                            locked <= 1'b1;
                        end else begin
                            state       <= HOLDOFF;
                            load_timer  <= 1'b1;
                            timer_value <= HOLDOFF_WAIT;
                        end
                    end
                end

                LOCKED: begin
                    if (retrain) begin
                        state       <= HOLDOFF;
                        locked      <= 1'b0;
                        load_timer  <= 1'b1;
                        timer_value <= HOLDOFF_WAIT;
                    end
                end

                default: begin
                    state       <= HOLDOFF;
                    load_timer  <= 1'b1;
                    timer_value <= HOLDOFF_WAIT;
                end
            endcase
        end
    end

`ifndef SYNTHESIS
    // Reference lane check against the single-stage compare, two cycles on
    reg       original_ok;
    reg [3:0] original_difference;
    reg [1:0] original_ok_delay;
    reg [3:0] original_phase_delay;
    integer   m;

    always @* begin
        original_ok = 1'b1;
        for (m = 0; m < LANES; m = m + 1) begin
            original_difference = candidate_position - positions[4*m +: 4];
            if (original_difference >= 4'd8)
                original_ok = 1'b0;
        end
    end

    always @(posedge clock) begin
        original_ok_delay    <= {original_ok_delay[0], original_ok};
        original_phase_delay <= {original_phase_delay[1:0], candidate_phase};
    end

    always @(posedge clock)
        if (state == DESKEW_SCAN && (candidate_ok !== original_ok_delay[1]
                                     || checked_phase !== original_phase_delay[3:2]))
            $fatal(1, "%m: reference lane check differs from its compare at %0t", $time);

    // Eye decision against the ring it is taken from
    always @(posedge clock or negedge reset_n)
        if (reset_n && state == CENTER_LOAD && expired && eyes_found !== &eye_found)
            $fatal(1, "%m: registered eye flag differs from the ring at %0t", $time);
`endif

endmodule
