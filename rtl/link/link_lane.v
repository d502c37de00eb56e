// ============================================================================
// link_lane.v  One input lane: delay, 4:1 gearing, eye and slip search
// ============================================================================

module link_lane (
    input  wire       clock,
    input  wire       edge_clock,
    input  wire       reset_n,
    input  wire       pin,

    input  wire       delay_load,
    input  wire       delay_step,
    input  wire       center_start,
    input  wire       center_step,
    input  wire       window_clear,
    input  wire       window_close,
    input  wire       sweep,
    input  wire [1:0] phase,
    input  wire [1:0] word_delay,
    input  wire [6:0] target_choice,

    output wire       slip_any,
    output reg        centered,
    output reg        slip_found,
    output wire [3:0] position,
    output wire [1:0] marker_phase,
    output wire [3:0] nibble
);

    localparam [3:0] IDLE_MARKER = 4'b1110;
    localparam [3:0] IDLE_FILL   = 4'b1100;

    // ------------------------------------------------------------------------
    // Delay line and gearing
    // ------------------------------------------------------------------------
    reg  [6:0] tap;
    reg  [6:0] target;
    reg        move;
    reg        load_n;
    wire       delayed;
    wire       delay_limit;
    wire       q0, q1, q2, q3;

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) delay (
        .A         (pin),
        .LOADN     (load_n),
        .MOVE      (move),
        .DIRECTION (1'b0),
        .Z         (delayed),
        .CFLAG     (delay_limit)
    );

    IDDRX2F gearing (
        .D       (delayed),
        .SCLK    (clock),
        .ECLK    (edge_clock),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .Q0      (q0),
        .Q1      (q1),
        .Q2      (q2),
        .Q3      (q3)
    );

    // Q0 is the earliest bit and the most significant bit of a nibble
    reg  [3:0] capture;
    reg  [3:0] previous;
    wire [6:0] window = {previous, capture[3:1]};
    wire [3:0] view [0:3];

    assign view[0] = window[6:3];
    assign view[1] = window[5:2];
    assign view[2] = window[4:1];
    assign view[3] = window[3:0];

    always @(posedge clock) begin
        capture  <= {q0, q1, q2, q3};
        previous <= capture;
    end

    // ------------------------------------------------------------------------
    // Tap control
    // ------------------------------------------------------------------------
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            tap    <= 7'd0;
            move   <= 1'b0;
            load_n <= 1'b0;
        end else begin
            load_n <= !delay_load;
            move   <= 1'b0;
            if (delay_load) begin
                tap <= 7'd0;
            end else if ((delay_step || (center_step && tap != target)) && !delay_limit) begin
                tap  <= tap + 1'b1;
                move <= 1'b1;
            end
        end
    end

    // Registered for timing; a centring step that comes while it is late
    // finds the tap on target and is ignored
    always @(posedge clock)
        centered <= (tap == target);

    // ------------------------------------------------------------------------
    // Idle check per slip over one window
    // ------------------------------------------------------------------------
    reg  [3:0] slip_ok;
    reg  [3:0] slip_seen;
    reg  [1:0] fill_count [0:3];
    reg  [1:0] slip_phase [0:3];
    reg  [1:0] slip;
    reg  [1:0] lane_phase;
    integer    s;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slip_ok   <= 4'd0;
            slip_seen <= 4'd0;
            for (s = 0; s < 4; s = s + 1) begin
                fill_count[s] <= 2'd0;
                slip_phase[s] <= 2'd0;
            end
        end else if (window_clear) begin
            slip_ok   <= 4'hF;
            slip_seen <= 4'd0;
            for (s = 0; s < 4; s = s + 1)
                fill_count[s] <= 2'd0;
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                if (view[s] == IDLE_MARKER) begin
                    if (slip_seen[s] && fill_count[s] != 2'd3)
                        slip_ok[s] <= 1'b0;
                    slip_seen[s]  <= 1'b1;
                    fill_count[s] <= 2'd0;
                    slip_phase[s] <= phase;
                end else if (view[s] == IDLE_FILL) begin
                    if (fill_count[s] == 2'd3)
                        slip_ok[s] <= 1'b0;
                    else
                        fill_count[s] <= fill_count[s] + 1'b1;
                end else begin
                    slip_ok[s] <= 1'b0;
                end
            end
        end
    end

    wire [3:0] slip_good = slip_ok & slip_seen;

    assign slip_any = |slip_good;

    // ------------------------------------------------------------------------
    // Centring target from the shared eye search
    // ------------------------------------------------------------------------
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            target <= 7'd0;
        else if (center_start)
            target <= target_choice;
    end

    // ------------------------------------------------------------------------
    // Slip and marker phase after centring
    // ------------------------------------------------------------------------
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slip       <= 2'd0;
            lane_phase <= 2'd0;
            slip_found <= 1'b0;
        end else if (window_close && !sweep) begin
            slip_found <= 1'b1;
            case (slip_good)
                4'b0001: begin slip <= 2'd0; lane_phase <= slip_phase[0]; end
                4'b0010: begin slip <= 2'd1; lane_phase <= slip_phase[1]; end
                4'b0100: begin slip <= 2'd2; lane_phase <= slip_phase[2]; end
                4'b1000: begin slip <= 2'd3; lane_phase <= slip_phase[3]; end
                default: slip_found <= 1'b0;
            endcase
        end
    end

    assign position     = {lane_phase, slip};
    assign marker_phase = lane_phase;

    // ------------------------------------------------------------------------
    // Word delay for lane alignment
    // ------------------------------------------------------------------------
    reg [3:0] aligned [0:3];

    always @(posedge clock) begin
        aligned[0] <= view[slip];
        aligned[1] <= aligned[0];
        aligned[2] <= aligned[1];
        aligned[3] <= aligned[2];
    end

    assign nibble = aligned[word_delay];

endmodule
