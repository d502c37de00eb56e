// ===========================================================================
// sent_records.v  Last output records sent, reported to fit
// ===========================================================================

module sent_records (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        kept_reset_n,

    input  wire        word_valid,
    input  wire [15:0] word_data,

    input  wire        fit_clock,
    input  wire        fit_reset_n,
    output wire        sent_update,
    output wire        sent_any,
    output wire [5:0]  sent_sequence,
    output wire [1:0]  sent_seen,
    output wire [15:0] sent_event_a,
    output wire [15:0] sent_event_b
);

    // -----------------------------------------------------------------------
    // Record parse
    // -----------------------------------------------------------------------

    // Only words that leave the record FIFO are seen, so a record counts as
    // sent once its CRC word has been taken. The commit waits one more
    // cycle and is dropped by a transmitter reset in that cycle, which would
    // clear the word before the gearing takes it.
    reg        in_record;
    reg [3:0]  word_index;
    reg [3:0]  last_index;
    reg        is_status;
    reg [5:0]  sequence_number;
    reg [15:0] event_number;
    reg        port;
    reg        commit;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            in_record       <= 1'b0;
            word_index      <= 4'd0;
            last_index      <= 4'd0;
            is_status       <= 1'b0;
            sequence_number <= 6'd0;
            event_number    <= 16'd0;
            port            <= 1'b0;
            commit          <= 1'b0;
        end else begin
            commit <= 1'b0;
            if (word_valid) begin
                if (!in_record) begin
                    if (word_data[15:12] == 4'hB) begin
                        in_record       <= 1'b1;
                        word_index      <= 4'd1;
                        last_index      <= word_data[9:6] + 4'd1;
                        is_status       <= word_data[11:10] == 2'd3;
                        sequence_number <= word_data[5:0];
                    end
                end else begin
                    word_index <= word_index + 4'd1;
                    if (word_index == 4'd1)
                        event_number <= word_data;
                    if (word_index == 4'd2)
                        port <= word_data[0];
                    if (word_index == last_index) begin
                        in_record <= 1'b0;
                        commit    <= 1'b1;
                    end
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Sent state
    // -----------------------------------------------------------------------

    // Kept through a transmitter reset, because the framer rebuilds the
    // records lost in the flush from it.
    reg        any;
    reg [5:0]  last_sequence;
    reg [1:0]  seen;
    reg [31:0] last_event;

    always @(posedge clock or negedge kept_reset_n) begin
        if (!kept_reset_n) begin
            any           <= 1'b0;
            last_sequence <= 6'd0;
            seen          <= 2'b00;
            last_event    <= 32'd0;
        end else if (commit) begin
            any           <= 1'b1;
            last_sequence <= sequence_number;
            if (is_status) begin
                seen[port] <= 1'b1;
                if (port) last_event[31:16] <= event_number;
                else      last_event[15:0]  <= event_number;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Into the fit domain
    // -----------------------------------------------------------------------

    wire        report_ready_unused;
    wire [40:0] report;

    toggle_handshake #(.WIDTH(41)) report_crossing (
        .source_clock        (clock),
        .source_reset_n      (kept_reset_n),
        .source_valid        (1'b1),
        .source_ready        (report_ready_unused),
        .source_data         ({any, last_sequence, seen, last_event}),
        .destination_clock   (fit_clock),
        .destination_reset_n (fit_reset_n),
        .destination_valid   (sent_update),
        .destination_data    (report)
    );

    assign sent_any      = report[40];
    assign sent_sequence = report[39:34];
    assign sent_seen     = report[33:32];
    assign sent_event_a  = report[15:0];
    assign sent_event_b  = report[31:16];

endmodule
