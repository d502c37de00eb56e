// ============================================================================
// lvds_lane_source.v  Upstream port model: eight lanes and forwarded clock
// ============================================================================

`timescale 1ps/1fs

module lvds_lane_source #(
    parameter [127:0] LANE_SKEW_PS    = 128'd0,
    parameter integer CLOCK_DELAY_PS  = 0,
    parameter integer JITTER_PS       = 0,
    parameter integer BUSY_REACTION_PS = 500000,
    parameter integer QUEUE_WORDS     = 1 << 16,
    parameter integer SEED            = 1
) (
    output wire [7:0] data,
    output wire       clock,
    input  wire       busy
);

    // Lane i is delayed by LANE_SKEW_PS[16i+15:16i]. The clock runs at
    // 240 MHz with an edge at every bit boundary (edge aligned) and is
    // delayed by CLOCK_DELAY_PS.
    real    ppm            = 0.0;
    real    ppm_drift      = 0.0;
    real    ppm_limit      = 200.0;
    reg     running        = 1'b1;

    reg [31:0] queue [0:QUEUE_WORDS-1];
    integer    head = 0;
    integer    tail = 0;
    integer    words_sent   = 0;
    integer    records_sent = 0;
    integer    seed         = SEED;

    // ------------------------------------------------------------------------
    // Task interface
    // ------------------------------------------------------------------------
    task push;
        input [31:0] word;
        begin
            if (tail - head >= QUEUE_WORDS) begin
                $display("lvds_lane_source: queue full");
                $finish;
            end
            queue[tail % QUEUE_WORDS] = word;
            tail = tail + 1;
        end
    endtask

    task set_ppm;
        input real offset;
        input real drift_per_us;
        input real limit;
        begin
            ppm       = offset;
            ppm_drift = drift_per_us;
            ppm_limit = limit;
        end
    endtask

    task set_running;
        input state;
        running = state;
    endtask

    function integer pending;
        input unused;
        pending = tail - head;
    endfunction

    // ------------------------------------------------------------------------
    // Word sequence: idle periods of four words, records whole
    // ------------------------------------------------------------------------
    localparam [31:0] IDLE_MARKER = 32'hEEEEEEEE;
    localparam [31:0] IDLE_FILL   = 32'hCCCCCCCC;

    integer record_left = 0;
    integer idle_phase  = 0;
    reg     busy_seen   = 1'b1;

    // A testbench clears this to send a record with a wrong marker on
    // purpose. The record's length is still taken from its control word.
    reg     marker_checked = 1'b1;

    always @(busy)
        busy_seen <= #(BUSY_REACTION_PS) busy;

    function [31:0] next_word;
        input unused;
        integer length;
        begin
            if (record_left > 0) begin
                next_word   = queue[head % QUEUE_WORDS];
                head        = head + 1;
                record_left = record_left - 1;
                if (record_left == 0) begin
                    idle_phase   = 0;
                    records_sent = records_sent + 1;
                end
            end else begin
                length = (tail > head) ? queue[head % QUEUE_WORDS][21:16] + 2 : 0;
                if (idle_phase == 0 && !busy_seen && tail > head && tail - head >= length) begin
                    if (marker_checked && queue[head % QUEUE_WORDS][31:24] != 8'hD5) begin
                        $display("lvds_lane_source: word %h is not a control word", queue[head % QUEUE_WORDS]);
                        $finish;
                    end
                    next_word   = queue[head % QUEUE_WORDS];
                    head        = head + 1;
                    record_left = length - 1;
                end else begin
                    next_word  = (idle_phase == 0) ? IDLE_MARKER : IDLE_FILL;
                    idle_phase = (idle_phase + 1) % 4;
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Serializer
    // ------------------------------------------------------------------------
    reg  [7:0] raw_data  = 8'd0;
    reg        raw_clock = 1'b0;
    real       bit_time;
    real       period;
    reg [31:0] word;
    integer    b, lane;

    initial begin
        bit_time = 0.0;
        forever begin
            // A stopped clock stops at a word boundary and holds its level
            if (!running) begin
                wait (running);
                bit_time = $realtime;
            end
            word = next_word(0);
            words_sent = words_sent + 1;
            for (b = 3; b >= 0; b = b - 1) begin
                period = 1.0e6 / 480.0 / (1.0 + ppm * 1.0e-6);
                for (lane = 0; lane < 8; lane = lane + 1)
                    raw_data[lane] = word[4*lane + b];
                raw_clock = ~raw_clock;
                bit_time = bit_time + period;
                #(bit_time - $realtime);
            end
            ppm = ppm + ppm_drift * period * 4.0e-6;
            if (ppm > ppm_limit || ppm < -ppm_limit)
                ppm_drift = -ppm_drift;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : lanes
            integer lane_seed = SEED * 17 + g;
            real    delay_ps = 0.0;

            always @(raw_data[g])
                delay_ps = LANE_SKEW_PS[16*g +: 16] + JITTER_PS
                         + ((JITTER_PS > 0) ? ($random(lane_seed) % (JITTER_PS + 1)) : 0);

            lvds_transport_delay line (
                .in       (raw_data[g]),
                .delay_ps (delay_ps),
                .out      (data[g])
            );
        end
    endgenerate

    real clock_delay_ps = CLOCK_DELAY_PS + JITTER_PS;

    lvds_transport_delay clock_line (
        .in       (raw_clock),
        .delay_ps (clock_delay_ps),
        .out      (clock)
    );

endmodule
