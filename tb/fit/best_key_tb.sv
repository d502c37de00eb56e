// ============================================================================
// best_key_tb.sv  Fitter best-key update against a running minimum
// ============================================================================

`timescale 1ns/1ps

module best_key_tb;

    localparam UPDATES   = 100000;
    localparam KEY_WIDTH = 41;

    reg clock = 1'b0;
    reg reset_n = 1'b0;

    always #5 clock = ~clock;

    fitter_engine dut (
        .clock              (clock),
        .reset_n            (reset_n),
        .slot_valid         (1'b0),
        .slot_ready         (),
        .slot_data          (72'd0),
        .slot_last          (1'b0),
        .const_valid        (1'b0),
        .const_slot         (2'd0),
        .const_beat         (4'd0),
        .const_data         (216'd0),
        .chi2_cut           (32'd0),
        .fill_request_valid (),
        .fill_waiting       (),
        .fill_grant0        (1'b0),
        .fill_grant1        (1'b0),
        .fill_beat          (),
        .fill_return0_valid (1'b0),
        .fill_return0_tag   (4'd0),
        .fill_return0_xhat  (18'd0),
        .fill_return0_chi2  (37'd0),
        .fill_return1_valid (1'b0),
        .fill_return1_tag   (4'd0),
        .fill_return1_xhat  (18'd0),
        .fill_return1_chi2  (37'd0),
        .result_valid       (),
        .result_grant       (1'b0),
        .result_beat        ()
    );

    // ------------------------------------------------------------------------
    // Running minimum per context, one cycle behind the update stage
    // ------------------------------------------------------------------------

    reg                 valid;
    reg                 pass;
    reg                 context_index;
    reg [KEY_WIDTH-1:0] key;
    reg [17:0]          xhat;

    reg [KEY_WIDTH-1:0] minimum      [0:1];
    reg [17:0]          minimum_xhat [0:1];
    reg [1:0]           minimum_set;
    reg [KEY_WIDTH-1:0] expect_key   [0:1];
    reg [17:0]          expect_xhat  [0:1];
    reg [1:0]           expect_set;
    reg                 checking = 1'b0;

    integer errors = 0;
    integer taken = 0;
    integer follows = 0;
    integer c;
    reg     previous_valid = 1'b0;
    reg     previous_context = 1'b0;

    always @(posedge clock) begin
        for (c = 0; c < 2; c = c + 1) begin
            expect_key[c]  <= minimum[c];
            expect_xhat[c] <= minimum_xhat[c];
        end
        expect_set <= minimum_set;
        if (checking && valid && pass && key < minimum[context_index]) begin
            minimum[context_index]      <= key;
            minimum_xhat[context_index] <= xhat;
            minimum_set[context_index]  <= 1'b1;
            taken = taken + 1;
        end
        if (checking && valid && previous_valid && previous_context == context_index)
            follows = follows + 1;
        previous_valid   <= checking && valid;
        previous_context <= context_index;
    end

    always @(negedge clock)
        if (checking)
            for (c = 0; c < 2; c = c + 1)
                if (dut.best_key[c] !== expect_key[c] || dut.best_valid[c] !== expect_set[c] ||
                    (expect_set[c] && dut.best_xhat[c] !== expect_xhat[c])) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("MISMATCH t=%0t context %0d: key %h expected %h, xhat %h expected %h",
                                 $time, c, dut.best_key[c], expect_key[c], dut.best_xhat[c],
                                 expect_xhat[c]);
                end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // The update stage is driven directly. Keys are drawn from a narrow range
    // so that back-to-back updates of one context often both improve on it.
    integer update;
    integer seed = 7;

    initial begin
        valid = 1'b0;
        pass = 1'b0;
        context_index = 1'b0;
        key = {KEY_WIDTH{1'b1}};
        xhat = 18'd0;
        force dut.update_valid   = valid;
        force dut.update_pass    = pass;
        force dut.update_context = context_index;
        force dut.update_key     = key;
        force dut.update_xhat    = xhat;

        repeat (3) @(negedge clock);
        reset_n = 1'b1;

        // clear both contexts as an allocation would
        force dut.gather_context   = 1'b0;
        force dut.context_allocate = 1'b1;
        @(negedge clock);
        force dut.gather_context   = 1'b1;
        @(negedge clock);
        force dut.context_allocate = 1'b0;
        release dut.gather_context;
        minimum[0] = {KEY_WIDTH{1'b1}};
        minimum[1] = {KEY_WIDTH{1'b1}};
        minimum_set = 2'b00;
        expect_key[0] = {KEY_WIDTH{1'b1}};
        expect_key[1] = {KEY_WIDTH{1'b1}};
        expect_set = 2'b00;
        @(negedge clock);
        checking = 1'b1;

        for (update = 0; update < UPDATES; update = update + 1) begin
            // a fresh context now and then, as after a seed's result
            if ($urandom(seed) % 64 == 0) begin
                checking = 1'b0;
                valid = 1'b0;
                repeat (3) @(negedge clock);
                if (update[0])
                    force dut.gather_context = 1'b1;
                else
                    force dut.gather_context = 1'b0;
                force dut.context_allocate = 1'b1;
                @(negedge clock);
                force dut.context_allocate = 1'b0;
                release dut.gather_context;
                minimum[update[0]] = {KEY_WIDTH{1'b1}};
                minimum_set[update[0]] = 1'b0;
                @(negedge clock);
                checking = 1'b1;
            end
            valid         = ($urandom % 4) != 0;
            pass          = ($urandom % 5) != 0;
            context_index = $urandom % 2;
            key           = $urandom % 1024;
            key[40]       = $urandom % 2;
            xhat          = $urandom;
            @(negedge clock);
        end
        valid = 1'b0;
        repeat (4) @(negedge clock);

        $display("best key: %0d updates, %0d taken, %0d back to back in one context",
                 UPDATES, taken, follows);
        if (errors == 0 && taken > 1000 && follows > 1000)
            $display("PASS");
        else
            $display("FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
