// ===========================================================================
// record_fifo_tb.sv  Record FIFO read at the transmitter's pace
// ===========================================================================

`timescale 1ps / 1ps

module record_fifo_tb;

    parameter integer WRITE_PERIOD    = 10000;
    parameter integer READ_PERIOD     = 8333;
    parameter integer OUTPUT_REGISTER = 1;
    parameter integer SEED            = 1;
    parameter integer RECORDS         = 5000;

    localparam integer DEPTH_LOG2 = 10;
    localparam integer DEPTH      = 1 << DEPTH_LOG2;
    localparam [10:0]  LONGEST    = 11'd17;

    reg         write_clock   = 1'b0;
    reg         read_clock    = 1'b0;
    reg         write_reset_n = 1'b0;
    reg         read_reset_n  = 1'b0;
    reg         write_valid   = 1'b0;
    reg  [15:0] write_data    = 16'd0;
    wire        write_ready;
    wire [10:0] write_level;
    wire        read_valid;
    wire        read_ready;
    wire [15:0] read_data;
    wire [10:0] read_level;

    integer seed         = SEED;
    integer errors       = 0;
    integer records_read = 0;
    integer words_read   = 0;
    integer fault        = 0;

    initial if ($value$plusargs("fault=%d", fault)) ;

    dual_clock_fifo #(
        .WIDTH           (16),
        .DEPTH_LOG2      (DEPTH_LOG2),
        .OUTPUT_REGISTER (OUTPUT_REGISTER)
    ) dut (
        .write_clock   (write_clock),
        .write_reset_n (write_reset_n),
        .write_valid   (write_valid),
        .write_ready   (write_ready),
        .write_data    (write_data),
        .write_level   (write_level),
        .read_clock    (read_clock),
        .read_reset_n  (read_reset_n),
        .read_valid    (read_valid),
        .read_ready    (read_ready),
        .read_data     (read_data),
        .read_level    (read_level)
    );

    always #(WRITE_PERIOD / 2) write_clock = ~write_clock;
    always #(READ_PERIOD / 2)  read_clock  = ~read_clock;

    initial begin
        #(20 * WRITE_PERIOD + 3000);
        write_reset_n = 1'b1;
        read_reset_n  = 1'b1;
    end

    // -----------------------------------------------------------------------
    // Writer
    // -----------------------------------------------------------------------
    // Records of 2 to 17 words, a control word (0xB, length in bits 9:6,
    // sequence in bits 5:0) and payload words that count up. Bursts of
    // records alternate with pauses, so the FIFO is seen empty, part full
    // and near full.
    integer    words_left   = 0;
    integer    record_count = 0;
    integer    pause        = 0;
    integer    burst        = 0;
    reg [15:0] payload      = 16'd0;

    always @(posedge write_clock) begin
        if (write_valid && write_ready) begin
            write_valid <= 1'b0;
        end
        if (write_reset_n && !(write_valid && !write_ready)) begin
            write_valid <= 1'b0;
            if (pause > 0) begin
                pause <= pause - 1;
            end else if (words_left == 0) begin
                if (record_count < RECORDS && write_level < DEPTH - 40) begin
                    words_left   = 1 + ($urandom(seed) % 16);
                    seed         = seed + 1;
                    write_valid <= 1'b1;
                    write_data  <= {4'hB, 2'd1, words_left[3:0] - 4'd1, record_count[5:0]};
                    record_count = record_count + 1;
                    burst        = burst - 1;
                    if (burst <= 0) begin
                        burst = $urandom(seed) % 200;
                        pause <= $urandom(seed) % 3000;
                    end else if ($urandom(seed) % 4 == 0) begin
                        pause <= $urandom(seed) % 20;
                    end
                end
            end else begin
                write_valid <= 1'b1;
                write_data  <= payload;
                payload     <= payload + 16'd1;
                words_left   = words_left - 1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Reader with the transmitter's start rule
    // -----------------------------------------------------------------------
    // A record starts at an idle boundary when the registered level shows
    // all of it, or more than the longest record right after a record, and
    // its words are then taken in consecutive cycles without a look at
    // read_valid. The reader pauses now and then, so the FIFO fills.
    reg  [1:0]  idle_phase    = 2'd0;
    reg  [4:0]  record_left   = 5'd0;
    reg         after_record  = 1'b0;
    reg         head_whole    = 1'b0;
    reg         longest_whole = 1'b0;
    reg         stalled       = 1'b0;
    reg  [15:0] expected      = 16'd0;
    reg  [5:0]  next_sequence      = 6'd0;

    wire        head_is_control = read_data[15:12] == 4'hB;
    wire [4:0]  record_words    = {1'b0, read_data[9:6]} + 5'd2;
    wire        in_record       = record_left != 5'd0;
    wire        at_boundary     = !in_record && idle_phase == 2'd0 && !stalled;
    wire        start           = at_boundary && read_valid && head_is_control
                                  && (after_record ? longest_whole : head_whole);

    assign read_ready = in_record || start;

    always @(posedge read_clock) begin
        if (read_reset_n) begin
            head_whole    <= read_valid && read_level >= {6'd0, record_words};
            longest_whole <= read_level > LONGEST;
            after_record  <= record_left == 5'd1;
            if (!in_record && $urandom(seed) % 64 == 0)
                stalled <= !stalled;
            if (dut.read_level > DEPTH + 2) begin
                errors = errors + 1;
                $display("ERROR read level %0d above DEPTH + 2", read_level);
            end

            if (in_record) begin
                words_read = words_read + 1;
                if (!read_valid || read_data !== expected) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR record %0d word %0d: valid %b data %h, expected %h",
                                 records_read, record_words - record_left, read_valid, read_data, expected);
                end
                expected    <= expected + 16'd1;
                record_left <= record_left - 5'd1;
                if (record_left == 5'd1) begin
                    idle_phase   <= 2'd0;
                    records_read = records_read + 1;
                end
            end else if (start) begin
                words_read = words_read + 1;
                if (read_data[5:0] !== next_sequence) begin
                    errors = errors + 1;
                    $display("ERROR record %0d: next_sequence %0d, expected %0d", records_read, read_data[5:0], next_sequence);
                end
                next_sequence    <= next_sequence + 6'd1;
                record_left <= record_words - 5'd1;
            end else begin
                idle_phase <= idle_phase + 2'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Planted fault
    // -----------------------------------------------------------------------
    // +fault=1 lets a fetch wait for three free queue places instead of
    // four, so reading at full rate leaves gaps
    generate
        if (OUTPUT_REGISTER != 0) begin : planted
            always @(negedge read_clock)
                if (fault == 1 && dut.output_register.queued + dut.output_register.in_flight == 3'd3)
                    force dut.fetch = 1'b0;
                else
                    release dut.fetch;
        end
    endgenerate

    initial begin
        wait (records_read >= RECORDS || errors >= 10);
        $display("record_fifo_tb: %0d records, %0d words, %0d errors", records_read, words_read, errors);
        if (errors == 0 && words_read > RECORDS * 5)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #(64'd4000 * RECORDS * WRITE_PERIOD / 10);
        $display("record_fifo_tb: timed out after %0d records", records_read);
        $display("FAIL");
        $finish;
    end

endmodule
