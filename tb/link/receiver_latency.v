// ============================================================================
// receiver_latency.v  Pins-to-port-buffer latency of tb_link_receiver
// ============================================================================

`timescale 1ps/1fs

module receiver_latency;

    // The window W of the busy thresholds counts the receiver's cycles in
    // front of admission. Each seed or end-of-event record is timed from the
    // end of its CRC word at the source to the write of its block's last row
    // into the port buffer. A register added on that path raises every
    // figure by a port cycle (8.33 ns), which the limit does not allow.
    localparam integer WORD_PS = 8333;
    localparam integer SLOTS   = 4096;

    integer limit_ps = 0;

    initial
        if (!$value$plusargs("receiver_limit_ps=%d", limit_ps)) begin
            $display("ERROR receiver_latency: +receiver_limit_ps= is needed");
            $display("FAIL");
            $finish;
        end

    // Record ends at the source
    // records_sent counts a record when its CRC word starts, so the word
    // ends one word period later.
    integer sent = 0;
    integer checked = 0;
    time    sent_end [0:SLOTS-1];

    always @(tb_link_receiver.source.records_sent) begin
        sent_end[sent % SLOTS] = $time + WORD_PS;
        sent = sent + 1;
    end

    // Records that close with a good CRC, in order
    // Seed and end-of-event records give a block, headers do not.
    integer block_head = 0;
    integer block_tail = 0;
    time    block_end [0:SLOTS-1];

    always @(posedge tb_link_receiver.dut.port_clock)
        if (tb_link_receiver.dut.receiver.record_check.end_event && checked < sent) begin
            if (tb_link_receiver.dut.receiver.record_check.active_type != 2'd0) begin
                block_end[block_tail % SLOTS] = sent_end[checked % SLOTS];
                block_tail = block_tail + 1;
            end
            checked = checked + 1;
        end

    // Port buffer writes
    integer rows_written = 0;
    integer blocks = 0;
    time    latency;
    time    latency_min = 0;
    time    latency_max = 0;

    always @(posedge tb_link_receiver.dut.port_clock)
        if (tb_link_receiver.dut.row_valid && tb_link_receiver.dut.row_ready) begin
            rows_written = rows_written + 1;
            if (rows_written % 8 == 0 && block_head < block_tail) begin
                latency = $time - block_end[block_head % SLOTS];
                block_head = block_head + 1;
                if (blocks == 0 || latency < latency_min) latency_min = latency;
                if (blocks == 0 || latency > latency_max) latency_max = latency;
                blocks = blocks + 1;
            end
        end

    // Verdict
    // A limit that is exceeded ends the run before the testbench can print
    // its own PASS.
    reg reported = 1'b0;

    always @(tb_link_receiver.position)
        if (!reported && tb_link_receiver.expected_count > 0
            && tb_link_receiver.position >= tb_link_receiver.expected_count) begin
            reported = 1'b1;
            $display("receiver latency: %0d blocks, %0.2f to %0.2f ns from the CRC word to the last row",
                     blocks, latency_min / 1000.0, latency_max / 1000.0);
            if (blocks == 0) begin
                $display("ERROR receiver_latency: no block was timed");
                $display("FAIL");
                $finish;
            end else if (latency_max > limit_ps) begin
                $display("ERROR receiver latency %0d ps above the limit of %0d ps", latency_max, limit_ps);
                $display("FAIL");
                $finish;
            end
        end

endmodule
