// ============================================================================
// control_tb.v  Register port checks across domain resets
// ============================================================================

`timescale 1ns / 1ps

module control_tb #(
    parameter real FIT_PERIOD      = 10.13,
    parameter real QSPI_READ_DELAY = 9.4
);

    localparam [15:0] ID          = 16'h0000;
    localparam [15:0] CONTROL     = 16'h0004;
    localparam [15:0] STATUS      = 16'h0008;
    localparam [15:0] IRQ_ENABLE  = 16'h000C;
    localparam [15:0] IRQ_PENDING = 16'h0010;
    localparam [15:0] SCRATCH     = 16'h0014;
    localparam [15:0] CHI2_CUT    = 16'h0020;
    localparam [15:0] INV_R_REF   = 16'h0024;
    localparam [15:0] INV_R0      = 16'h0028;
    localparam [15:0] BUSY_SEEDS  = 16'h0050;
    localparam [15:0] SEEDS_IN_A  = 16'h0080;
    localparam [15:0] REFUSED_WRITES = 16'h00A8;
    localparam [15:0] REFUSED_SWAPS  = 16'h00BC;

    localparam [18:0] TABLE_ADDRESS   = 19'h01A40;
    localparam [18:0] DROPPED_ADDRESS = 19'h00300;

    localparam [31:0] STATUS_WRITABLE     = 32'h001;
    localparam [31:0] STATUS_ACTIVE_BANK  = 32'h002;
    localparam [31:0] STATUS_SWAP_PENDING = 32'h004;
    localparam [31:0] STATUS_LOAD_ERROR   = 32'h008;
    localparam [31:0] STATUS_PORT_B       = 32'h040;
    localparam [31:0] STATUS_SDRAM_READY  = 32'h080;
    localparam [31:0] STATUS_RESET_SEEN   = 32'h100;

    control_harness #(
        .FIT_PERIOD      (FIT_PERIOD),
        .QSPI_READ_DELAY (QSPI_READ_DELAY)
    ) h ();

    integer passed = 0;
    integer failed = 0;
    reg [8*32-1:0] fault;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $realtime);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Observation
    // ------------------------------------------------------------------------

    integer control_writes = 0;

    always @(posedge h.fit_clock)
        if (h.bus_write && h.bus_address == CONTROL)
            control_writes = control_writes + 1;

    // Taken CONTROL items at the loader FIFO, pushed or dropped
    integer control_items_pushed  = 0;
    integer control_items_dropped = 0;

    always @(posedge h.qspi_sck)
        if (h.port.control_word_last && h.loader_valid) begin
            if (h.loader_ready)
                control_items_pushed = control_items_pushed + 1;
            else
                control_items_dropped = control_items_dropped + 1;
        end

    // ------------------------------------------------------------------------
    // Planted faults
    // ------------------------------------------------------------------------

    // The request toggle cleared by CS_N, as in the plan's first front end
    always @(posedge h.qspi_cs_n)
        if (fault == "swap_once")
            force h.port.request_toggle = 1'b0;

    always @(negedge h.qspi_cs_n)
        if (fault == "swap_once")
            release h.port.request_toggle;

    // CONTROL item without action pushed in the table address layout, as
    // by a multiplexer selected by the action bits. The value is taken 1 ns
    // after the falling edge, once the last nibble is on the pins.
    reg [32:0] layout_fault_data;

    always @(negedge h.qspi_sck)
        if (fault == "action_layout") begin
            release h.port.loader_data;
            #1;
            if (h.port.control_word_last && h.port.qspi_io_in[1:0] == 2'b00) begin
                layout_fault_data = {1'b1, 8'h32, h.port.address_now};
                force h.port.loader_data = layout_fault_data;
            end
        end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [7:0]  status;
    reg [31:0] value;
    integer    count_before;
    integer    delay;
    integer    stuck;
    integer    split;
    integer    taken;
    integer    early;
    integer    markers_before;
    reg [31:0] bank_before;
    reg [31:0] refused_before;
    reg [31:0] refused_after;
    reg [31:0] swaps_refused_before;
    reg [31:0] swaps_refused_after;
    reg        standby;
    reg [31:0] status_before;
    integer    pushed_before;
    integer    dropped_before;
    integer    table_errors;
    integer    guard;
    integer    i;

    // Counts held over one push by the planted faults
    reg [11:0] held_attempts;
    reg [11:0] held_attempts_gray;
    reg [7:0]  held_drops;
    reg [7:0]  held_drops_gray;

    initial begin
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        $display("fault %0s", fault);

        if (fault == "readback")
            force h.port.held[1] = 1'b1;
        if (fault == "lost_event")
            force h.registers.increments[7:0] = 8'd0;
        if (fault == "interrupt")
            force h.registers.irq_enable = 9'd0;
        if (fault == "read_late")
            h.read_delay = QSPI_READ_DELAY + 10.0;
        if (fault == "swap_flushed")
            force h.registers.swap_settle = 4'd0;

        #50  h.qspi_reset_n = 1'b1;
        #50  h.fit_reset_raw_n = 1'b1;
             h.sdram_reset_raw_n = 1'b1;
             h.device_reset_n = 1'b1;
        #200;

        // Register write and read back
        h.master.write_register(SCRATCH, 32'h12345678);
        h.master.read_register(SCRATCH, status, value);
        check(status == 8'hA5 && value == 32'h12345678, "scratch write and read back");

        h.master.read_register(ID, status, value);
        check(status == 8'hA5 && value == 32'h58520100, "identification word");

        // Busy thresholds after reset, as derived in the specification
        h.master.read_registers(BUSY_SEEDS, 4);
        check(h.master.status == 8'hA5 && h.master.buffer[0] == 32'd96 && h.master.buffer[1] == 32'd4 &&
              h.master.buffer[2] == 32'd96 && h.master.buffer[3] == 32'd4,
              "busy threshold reset values");

        h.master.buffer[0] = 32'h00001234;
        h.master.buffer[1] = 32'h0003FFFE;
        h.master.buffer[2] = 32'h00020001;
        h.master.write_registers(CHI2_CUT, 3);
        h.master.read_registers(CHI2_CUT, 3);
        check(h.master.status == 8'hA5 && h.master.buffer[0] == 32'h00001234 &&
              h.master.buffer[1] == 32'hFFFFFFFE && h.master.buffer[2] == 32'hFFFE0001,
              "burst write and burst read, sign extension");

        // Quad-SPI reset while CS_N is high, then the first transfer after it
        h.qspi_reset_n = 1'b0;
        #30 h.qspi_reset_n = 1'b1;
        // The planted fault releases the front end two edges late, as a
        // reset synchronized to SCK would
        fork
            h.master.write_register(SCRATCH, 32'hCAFE0001);
            if (fault == "qspi_reset") begin
                force h.port.armed = 1'b0;
                @(posedge h.qspi_sck);
                @(posedge h.qspi_sck);
                #1 force h.port.armed = 1'b1;
                @(posedge h.qspi_cs_n);
                release h.port.armed;
            end
        join
        h.master.read_register(SCRATCH, status, value);
        check(status == 8'hA5 && value == 32'hCAFE0001, "first transfer after a quad-SPI reset");

        // Quad-SPI reset ending inside a transfer: that transfer is ignored
        // The planted fault leaves the front end out of that reset
        if (fault == "qspi_cut")
            force h.port.armed = 1'b1;
        fork
            h.master.write_register(SCRATCH, 32'hBAD00BAD);
            begin
                h.qspi_reset_n = 1'b0;
                @(posedge h.qspi_sck);
                @(posedge h.qspi_sck);
                @(posedge h.qspi_sck);
                h.qspi_reset_n = 1'b1;
            end
        join
        if (fault == "qspi_cut")
            release h.port.armed;
        h.master.read_register(SCRATCH, status, value);
        check(status == 8'hA5 && value == 32'hCAFE0001, "transfer cut by a quad-SPI reset ignored");
        h.master.write_register(SCRATCH, 32'hCAFE0002);
        h.master.read_register(SCRATCH, status, value);
        check(status == 8'hA5 && value == 32'hCAFE0002, "next transfer after it decoded");

        // Read during a fit-domain reset
        h.fit_reset_raw_n = 1'b0;
        #100;
        if (fault == "fit_reset_read")
            force h.port.answer_void = 1'b0;
        h.master.read_register(SCRATCH, status, value);
        check(status == 8'h5A, "read during a fit-domain reset answers not ready");
        h.master.read_registers(SCRATCH, 2);
        check(h.master.status == 8'h5A && h.master.buffer[1] == 32'h5A5A5A5A,
              "burst read during a fit-domain reset");
        if (fault == "fit_reset_read")
            release h.port.answer_void;

        // First access right after the fit-domain reset ends
        h.fit_reset_raw_n = 1'b1;
        h.master.read_register(STATUS, status, value);
        check(status == 8'hA5 && (value & STATUS_RESET_SEEN) != 0,
              "first read after a fit-domain reset");
        h.master.read_register(SCRATCH, status, value);
        check(status == 8'hA5 && value == 32'd0, "fit-domain reset restores register defaults");

        // Fit-domain reset between the read request and the status byte
        fork
            h.master.read_register(SCRATCH, status, value);
            begin
                repeat (8) @(posedge h.qspi_sck);
                h.fit_reset_raw_n = 1'b0;
                #40 h.fit_reset_raw_n = 1'b1;
            end
        join
        check(status == 8'h5A, "fit-domain reset during a read answers not ready");
        h.master.write_register(SCRATCH, 32'h0000BEEF);
        h.master.read_register(SCRATCH, status, value);
        check(status == 8'hA5 && value == 32'h0000BEEF, "write and read after that reset");

        // One swap command, CS_N rising half a period after the last edge
        h.master.write_register(IRQ_ENABLE, STATUS_ACTIVE_BANK);
        h.master.write_register(CONTROL, 32'h8);
        h.master.write_register(IRQ_PENDING, 32'h1FF);
        count_before = control_writes;
        h.master.hold = 10.0;
        h.master.write_register(CONTROL, 32'h1);
        #5000;
        check(control_writes - count_before == 1 && h.markers_seen == 1,
              "swap taken once, CS_N hold of half a period");
        h.master.read_register(STATUS, status, value);
        check(status == 8'hA5 && (value & STATUS_ACTIVE_BANK) != 0 && (value & STATUS_SWAP_PENDING) == 0,
              "swap completed and bank switched");
        check(h.irq === 1'b1, "interrupt on the bank change");
        h.master.write_register(IRQ_PENDING, STATUS_ACTIVE_BANK);
        #200;
        check(h.irq === 1'b0, "interrupt cleared by the host");

        // The same with a long CS_N hold
        count_before = control_writes;
        h.master.hold = 1000.0;
        h.master.write_register(CONTROL, 32'h1);
        #5000;
        check(control_writes - count_before == 1 && h.markers_seen == 2,
              "swap taken once, CS_N hold of 1 us");
        h.master.hold = 10.0;

        // Swap written in the last SCK cycles before an SDRAM-domain reset.
        // The reset flushes the marker from the loader FIFO while the
        // command is still crossing into the fit domain. The reset is
        // placed at several delays after the marker is pushed.
        stuck = 0;
        markers_before = h.markers_seen;
        for (delay = 0; delay <= 24; delay = delay + 1) begin
            fork
                h.master.write_register(CONTROL, 32'h1);
                begin
                    wait (h.port.control_word && h.loader_ready);
                    @(posedge h.qspi_sck);
                    #(delay + 1);
                    h.sdram_reset_raw_n = 1'b0;
                    #1 h.sdram_reset_raw_n = 1'b1;
                end
            join
            #10000;
            h.master.read_register(STATUS, status, value);
            if (status != 8'hA5 || (value & STATUS_SWAP_PENDING) != 0 || (value & STATUS_LOAD_ERROR) == 0) begin
                stuck = stuck + 1;
                $display("reset %0d ns after the marker: status %h", delay + 1, value);
            end
            h.master.write_register(CONTROL, 32'h2);
            #5000;
        end
        h.master.read_register(STATUS, status, value);
        check(stuck == 0 && h.markers_seen == markers_before && (value & STATUS_LOAD_ERROR) == 0,
              "swap flushed by an SDRAM reset not left pending");

        // Swap written while the fit domain alone is in reset. The front end
        // refuses the CONTROL write, so no marker reaches the loader and the
        // standby bank stays writable. The planted fault hides the reset from
        // the front end.
        h.master.read_register(STATUS, status, value);
        bank_before = value & STATUS_ACTIVE_BANK;
        markers_before = h.markers_seen;
        if (fault == "swap_fit_reset")
            force h.port.fit_running_synced = 1'b1;
        h.fit_reset_raw_n = 1'b0;
        #100;
        h.master.write_register(CONTROL, 32'h1);
        #5000;
        h.fit_reset_raw_n = 1'b1;
        #200;
        h.master.read_register(STATUS, status, value);
        check(status == 8'hA5 && h.markers_seen == markers_before &&
              (value & STATUS_ACTIVE_BANK) == bank_before &&
              (value & (STATUS_WRITABLE | STATUS_SWAP_PENDING | STATUS_LOAD_ERROR)) == STATUS_WRITABLE,
              "swap during a fit-domain reset refused");
        if (fault == "swap_fit_reset")
            release h.port.fit_running_synced;

        // Swap in the first transfer after the fit-domain reset ends. The
        // planted fault keeps the front end seeing the reset.
        markers_before = h.markers_seen;
        if (fault == "swap_after_fit_reset")
            force h.port.fit_running_synced = 1'b0;
        h.fit_reset_raw_n = 1'b0;
        #100 h.fit_reset_raw_n = 1'b1;
        h.master.write_register(CONTROL, 32'h1);
        #5000;
        if (fault == "swap_after_fit_reset")
            release h.port.fit_running_synced;
        h.master.read_register(STATUS, status, value);
        check(status == 8'hA5 && h.markers_seen == markers_before + 1 &&
              (value & STATUS_ACTIVE_BANK) != bank_before &&
              (value & (STATUS_SWAP_PENDING | STATUS_LOAD_ERROR)) == 0,
              "swap right after a fit-domain reset applied");

        // The two sweeps below run in the clean runs and under their own
        // planted faults only, to keep the fault runs short
        if (fault == "none" || fault == "control_split") begin
            // SWAP with CLEAR_RESET_SEEN while the fit-domain reset ends, the
            // release placed at 5 ns steps across the transfer. The write must
            // act whole or not at all: a marker and RESET_SEEN cleared, or
            // neither. The planted fault lets the register write through when
            // the SWAP has been refused.
            split = 0;
            taken = 0;
            if (fault == "control_split")
                force h.port.control_word_refused = 1'b0;
            for (delay = 0; delay <= 30; delay = delay + 1) begin
                markers_before = h.markers_seen;
                h.fit_reset_raw_n = 1'b0;
                #100;
                fork
                    h.master.write_register(CONTROL, 32'h9);
                    begin
                        #(150.0 + 5.0 * delay);
                        h.fit_reset_raw_n = 1'b1;
                    end
                join
                #5000;
                h.master.read_register(STATUS, status, value);
                if (status != 8'hA5 || h.markers_seen > markers_before + 1 ||
                        ((value & STATUS_RESET_SEEN) == 0) != (h.markers_seen == markers_before + 1) ||
                        (value & (STATUS_SWAP_PENDING | STATUS_LOAD_ERROR)) != 0) begin
                    split = split + 1;
                    $display("release %0.1f ns into the write: status %h, %0d markers",
                             150.0 + 5.0 * delay, value, h.markers_seen - markers_before);
                end
                if (h.markers_seen == markers_before + 1)
                    taken = taken + 1;
            end
            if (fault == "control_split")
                release h.port.control_word_refused;
            $display("CONTROL write at the end of a fit-domain reset: taken at %0d of 31 release times",
                     taken);
            check(split == 0 && taken > 0 && taken < 31, "control write at a fit reset release taken whole");
        end

        if (fault == "none" || fault == "swap_reset_start") begin
            // SWAP with a fit-domain reset asserted at 5 ns steps around its
            // last nibble, which the master samples 280 ns after CS_N falls. A
            // reset 3 SCK periods or more before that edge refuses the word, a
            // later one finds it taken and lets the marker through uncounted.
            // The planted fault hides the reset from the front end.
            early = 0;
            if (fault == "swap_reset_start")
                force h.port.fit_running_synced = 1'b1;
            for (delay = 0; delay <= 30; delay = delay + 1) begin
                markers_before = h.markers_seen;
                fork
                    h.master.write_register(CONTROL, 32'h1);
                    begin
                        #(150.0 + 5.0 * delay);
                        h.fit_reset_raw_n = 1'b0;
                    end
                join
                #1000 h.fit_reset_raw_n = 1'b1;
                #5000;
                h.master.read_register(STATUS, status, value);
                if (status != 8'hA5 || (value & (STATUS_SWAP_PENDING | STATUS_LOAD_ERROR)) != 0 ||
                        (150.0 + 5.0 * delay < 215.0 && h.markers_seen != markers_before) ||
                        (150.0 + 5.0 * delay > 225.0 && h.markers_seen != markers_before + 1)) begin
                    early = early + 1;
                    $display("reset %0.1f ns into the write: status %h, %0d markers",
                             150.0 + 5.0 * delay, value, h.markers_seen - markers_before);
                end
            end
            if (fault == "swap_reset_start")
                release h.port.fit_running_synced;
            check(early == 0, "swap at the start of a fit-domain reset bounded");
        end

        // Two swaps back to back, the first held unreleased. The planted
        // fault keeps the loader writable, so the second passes too.
        h.hold_release = 1'b1;
        markers_before = h.markers_seen;
        h.master.read_register(REFUSED_SWAPS, status, refused_before);
        if (fault == "second_swap")
            force h.store.loader.writable = 1'b1;
        h.master.write_register(CONTROL, 32'h1);
        h.master.write_register(CONTROL, 32'h1);
        #5000;
        if (fault == "second_swap")
            release h.store.loader.writable;
        h.master.read_register(REFUSED_SWAPS, status, refused_after);
        h.master.read_register(STATUS, status, value);
        check(status == 8'hA5 && h.markers_seen == markers_before + 1 &&
              refused_after == refused_before + 1 &&
              (value & (STATUS_SWAP_PENDING | STATUS_LOAD_ERROR)) == (STATUS_SWAP_PENDING | STATUS_LOAD_ERROR),
              "second of two swaps refused");
        h.hold_release = 1'b0;
        h.release_toggle = h.swap_toggle;
        #2000;
        h.master.write_register(CONTROL, 32'h2);
        #5000;

        // Swap written while an SDRAM reset flushes the loader FIFO. The
        // planted fault lets the front end see the FIFO ready.
        markers_before = h.markers_seen;
        h.master.read_register(REFUSED_WRITES, status, refused_before);
        h.sdram_reset_raw_n = 1'b0;
        #100;
        if (fault == "drop_count")
            force h.port.loader_ready = 1'b1;
        h.master.write_register(CONTROL, 32'h1);
        if (fault == "drop_count")
            release h.port.loader_ready;
        h.sdram_reset_raw_n = 1'b1;
        #10000;
        h.master.read_register(REFUSED_WRITES, status, refused_after);
        h.master.read_register(STATUS, status, value);
        check(status == 8'hA5 && h.markers_seen == markers_before && refused_after == refused_before + 1 &&
              (value & (STATUS_SWAP_PENDING | STATUS_LOAD_ERROR)) == STATUS_LOAD_ERROR,
              "swap dropped at a flushing FIFO and counted");
        h.master.write_register(CONTROL, 32'h2);
        #5000;

        // Interrupt clear and a change of the same STATUS bit in one cycle
        h.master.write_register(IRQ_ENABLE, STATUS_PORT_B);
        h.lock_on_write = 1'b1;
        h.master.write_register(SCRATCH, 32'd0);
        #200 h.lock_on_write = 1'b0;
        h.master.write_register(IRQ_PENDING, 32'h1FF);
        #200;
        h.master.read_register(IRQ_PENDING, status, value);
        check(status == 8'hA5 && value == 32'd0 && h.irq === 1'b0, "interrupt pending cleared");
        if (fault == "irq_same_cycle")
            force h.registers.last_status = h.registers.status;
        h.lock_on_write = 1'b1;
        h.master.write_register(IRQ_PENDING, STATUS_PORT_B);
        #200 h.lock_on_write = 1'b0;
        if (fault == "irq_same_cycle")
            release h.registers.last_status;
        h.master.read_register(IRQ_PENDING, status, value);
        check(status == 8'hA5 && value == STATUS_PORT_B && h.irq === 1'b1,
              "clear and change in one cycle leave the bit set");

        // A counter clear and an increment in the same cycle
        // Each write reaches the fit domain after the transfer has ended
        count_before = control_writes;
        h.master.write_register(CONTROL, 32'h4);
        wait (control_writes == count_before + 1);
        h.seed_on_write = 1'b1;
        h.master.write_register(CONTROL, 32'h4);
        wait (control_writes == count_before + 2);
        h.seed_on_write = 1'b0;
        // Longer than a counter's update round at the slowest fit clock
        #400;
        h.master.read_register(SEEDS_IN_A, status, value);
        check(status == 8'hA5 && value == 32'd1, "clear and increment in one cycle leave 1");

        // CONTROL word without SWAP or CLEAR_LOAD_ERROR, FIFO with room. It
        // is pushed between two halves of a table load, and the loader must
        // pass it without a swap, an error or a refused write. The planted
        // fault holds the attempt count over the push, so the loader finds
        // one item more than was counted.
        guard = 0;
        h.master.read_register(STATUS, status, value);
        while ((status != 8'hA5 || (value & (STATUS_SDRAM_READY | STATUS_WRITABLE)) !=
                (STATUS_SDRAM_READY | STATUS_WRITABLE)) && guard < 100) begin
            #5000;
            h.master.read_register(STATUS, status, value);
            guard = guard + 1;
        end
        bank_before = value & STATUS_ACTIVE_BANK;
        standby     = bank_before == 0;

        for (i = 0; i < 4; i = i + 1)
            h.master.buffer[i] = 32'h7AB10000 | i;
        h.master.write_table({5'd0, TABLE_ADDRESS}, 0, 4);

        markers_before = h.markers_seen;
        pushed_before  = control_items_pushed;
        h.master.read_register(REFUSED_WRITES, status, refused_before);
        h.master.read_register(REFUSED_SWAPS, status, swaps_refused_before);
        fork
            h.master.write_register(CONTROL, 32'h8);
            if (fault == "action_attempts") begin
                wait (h.port.control_word_last);
                held_attempts      = h.port.loader_attempts;
                held_attempts_gray = h.port.loader_attempts_gray;
                force h.port.loader_attempts      = held_attempts;
                force h.port.loader_attempts_gray = held_attempts_gray;
                @(posedge h.qspi_sck) #1;
                release h.port.loader_attempts;
                release h.port.loader_attempts_gray;
            end
        join
        #5000;
        h.master.read_register(REFUSED_WRITES, status, refused_after);
        h.master.read_register(REFUSED_SWAPS, status, swaps_refused_after);
        h.master.read_register(STATUS, status, value);
        check(status == 8'hA5 && control_items_pushed == pushed_before + 1 &&
              h.markers_seen == markers_before && refused_after == refused_before &&
              swaps_refused_after == swaps_refused_before &&
              (value & (STATUS_ACTIVE_BANK | STATUS_WRITABLE | STATUS_SWAP_PENDING |
                        STATUS_LOAD_ERROR | STATUS_RESET_SEEN)) == (bank_before | STATUS_WRITABLE),
              "control word without action passed");

        // Second half of the load, then the swap
        for (i = 4; i < 8; i = i + 1)
            h.master.buffer[i] = 32'h7AB10000 | i;
        h.master.write_table({5'd0, TABLE_ADDRESS + 19'd4}, 4, 4);
        h.master.write_register(CONTROL, 32'h1);
        #10000;
        h.master.read_register(STATUS, status, value);
        table_errors = 0;
        for (i = 0; i < 8; i = i + 1)
            if (h.memory.peek({2'b00, standby, TABLE_ADDRESS + i[18:0]}) !== (32'h7AB10000 | i))
                table_errors = table_errors + 1;
        check(status == 8'hA5 && table_errors == 0 && h.markers_seen == markers_before + 1 &&
              (value & (STATUS_ACTIVE_BANK | STATUS_WRITABLE | STATUS_SWAP_PENDING | STATUS_LOAD_ERROR)) ==
              ((bank_before ^ STATUS_ACTIVE_BANK) | STATUS_WRITABLE),
              "table load and swap around it applied");

        // The same word while an SDRAM reset flushes the loader FIFO. It is
        // dropped, counted and sets LOAD_ERROR like any other item, and its
        // CLEAR_RESET_SEEN still acts. The planted fault holds the drop count
        // over the push.
        h.fit_reset_raw_n = 1'b0;
        #100 h.fit_reset_raw_n = 1'b1;
        #500;
        markers_before = h.markers_seen;
        dropped_before = control_items_dropped;
        h.master.read_register(STATUS, status, status_before);
        h.master.read_register(REFUSED_WRITES, status, refused_before);
        h.sdram_reset_raw_n = 1'b0;
        #100;
        fork
            h.master.write_register(CONTROL, 32'h8);
            if (fault == "action_drop_count") begin
                wait (h.port.control_word_last);
                held_drops      = h.port.loader_drops;
                held_drops_gray = h.port.loader_drops_gray;
                force h.port.loader_drops      = held_drops;
                force h.port.loader_drops_gray = held_drops_gray;
                @(posedge h.qspi_sck) #1;
                release h.port.loader_drops;
                release h.port.loader_drops_gray;
            end
        join
        h.sdram_reset_raw_n = 1'b1;
        #10000;
        h.master.read_register(REFUSED_WRITES, status, refused_after);
        h.master.read_register(STATUS, status, value);
        check(status == 8'hA5 && (status_before & (STATUS_LOAD_ERROR | STATUS_RESET_SEEN)) == STATUS_RESET_SEEN &&
              control_items_dropped == dropped_before + 1 && h.markers_seen == markers_before &&
              refused_after == refused_before + 1 &&
              (value & (STATUS_SWAP_PENDING | STATUS_LOAD_ERROR | STATUS_RESET_SEEN)) == STATUS_LOAD_ERROR,
              "control word without action dropped and counted");
        h.master.write_register(CONTROL, 32'h2);
        #5000;

        // Table transfer whose address item is dropped, after a CONTROL word
        // without action. Its words must follow on from the transfer before
        // the CONTROL word. The FIFO's write ready is held low over the
        // address push alone, as a full FIFO would refuse it.
        guard = 0;
        h.master.read_register(STATUS, status, value);
        while ((status != 8'hA5 || (value & (STATUS_SDRAM_READY | STATUS_WRITABLE)) !=
                (STATUS_SDRAM_READY | STATUS_WRITABLE)) && guard < 100) begin
            #5000;
            h.master.read_register(STATUS, status, value);
            guard = guard + 1;
        end
        standby = (value & STATUS_ACTIVE_BANK) == 0;
        h.master.read_register(REFUSED_WRITES, status, refused_before);

        for (i = 0; i < 8; i = i + 1)
            h.master.buffer[i] = 32'h7AB20000 | i;
        h.master.write_table({5'd0, TABLE_ADDRESS}, 0, 4);
        h.master.write_register(CONTROL, 32'h8);
        #3000;

        fork
            h.master.write_table({5'd0, DROPPED_ADDRESS}, 4, 4);
            begin
                wait (h.port.table_address_last);
                @(negedge h.qspi_sck) force h.store.loader_fifo.write_ready_q = 1'b0;
                @(negedge h.qspi_sck) release h.store.loader_fifo.write_ready_q;
            end
        join
        #10000;

        h.master.read_register(REFUSED_WRITES, status, refused_after);
        h.master.read_register(STATUS, status, value);
        table_errors = 0;
        for (i = 0; i < 8; i = i + 1)
            if (h.memory.peek({2'b00, standby, TABLE_ADDRESS + i[18:0]}) !== (32'h7AB20000 | i))
                table_errors = table_errors + 1;
        for (i = 0; i < 4; i = i + 1)
            if (h.memory.peek({2'b00, standby, DROPPED_ADDRESS + i[18:0]}) === (32'h7AB20004 | i))
                table_errors = table_errors + 1;
        check(status == 8'hA5 && table_errors == 0 && refused_after == refused_before + 1 &&
              (value & (STATUS_SWAP_PENDING | STATUS_LOAD_ERROR)) == STATUS_LOAD_ERROR,
              "words after a dropped address follow an action-less control word");
        h.master.write_register(CONTROL, 32'h2);
        #5000;

        check(h.read_timing_errors == 0, "read data meets the host's setup and hold");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "control_tb failed");
        $finish;
    end

    initial begin
        #2000000;
        $display("0 passed, 1 failed");
        $fatal(1, "control_tb timed out");
    end

endmodule
