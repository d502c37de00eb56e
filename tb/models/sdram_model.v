// ============================================================================
// sdram_model.v  Behavioural 4M x 32 SDR SDRAM with timing checks
// ============================================================================

`timescale 1ns / 1ps

module sdram_model #(
    parameter real T_RCD      = 20.0,
    parameter real T_RP       = 20.0,
    parameter real T_RAS      = 45.0,
    parameter real T_RAS_MAX  = 100000.0,
    parameter real T_RC       = 65.0,
    parameter real T_RRD      = 15.0,
    parameter real T_WR       = 15.0,
    parameter real T_RFC      = 70.0,
    parameter integer T_MRD   = 2,
    parameter real T_AC       = 5.4,
    parameter real T_OH       = 2.7,
    parameter real T_POWER_UP = 100000.0,
    parameter real T_RETAIN   = 64.0e6
) (
    input  wire        clock,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] address,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    localparam ROWS    = 4096;
    localparam COLUMNS = 256;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Word address {bank, row, column}, unknown until written
    reg [31:0] memory [0:4*ROWS*COLUMNS-1];

    realtime   row_refreshed [0:ROWS-1];

    integer    refresh_pointer;
    integer    refresh_count;
    integer    expired_rows;
    integer    errors;
    integer    writes;
    integer    reads;
    bit        expect_expiry;

    // ------------------------------------------------------------------------
    // Bank and device state
    // ------------------------------------------------------------------------

    reg        bank_active  [0:3];
    reg [11:0] bank_row     [0:3];
    realtime   last_activate [0:3];
    realtime   last_precharge [0:3];
    realtime   last_write   [0:3];
    realtime   any_activate;
    realtime   last_refresh;
    integer    last_mode_cycle;
    integer    cycle;

    integer    cas_latency;
    bit        mode_set;
    integer    precharge_all_count;
    integer    init_refreshes;
    bit        initialized;
    realtime   power_start;

    integer    i;

    initial begin
        for (i = 0; i < 4; i = i + 1) begin
            bank_active[i]    = 1'b0;
            bank_row[i]       = 12'd0;
            last_activate[i]  = -1.0e9;
            last_precharge[i] = -1.0e9;
            last_write[i]     = -1.0e9;
        end
        for (i = 0; i < ROWS; i = i + 1)
            row_refreshed[i] = 0.0;
        any_activate        = -1.0e9;
        last_refresh        = -1.0e9;
        last_mode_cycle     = -1000;
        cycle               = 0;
        cas_latency         = 0;
        mode_set            = 1'b0;
        precharge_all_count = 0;
        init_refreshes      = 0;
        initialized         = 1'b0;
        refresh_pointer     = 0;
        refresh_count       = 0;
        expired_rows        = 0;
        errors              = 0;
        writes              = 0;
        reads               = 0;
        expect_expiry       = 1'b0;
        power_start         = $realtime;
    end

    // ------------------------------------------------------------------------
    // Test access
    // ------------------------------------------------------------------------

    function automatic [31:0] peek(input [21:0] word_address);
        peek = memory[word_address];
    endfunction

    task automatic poke(input [21:0] word_address, input [31:0] value);
        memory[word_address] = value;
    endtask

    // Ages every row as if refresh had been running for a full period at
    // the given interval, so that a long stop is caught by the first row due.
    task automatic preset_ages(input real interval);
        integer j;
        for (j = 0; j < ROWS; j = j + 1)
            row_refreshed[(refresh_pointer + j) % ROWS] = $realtime - (ROWS - j) * interval;
    endtask

    // Reports every row older than the retention time without refreshing it
    task automatic check_ages(output integer stale);
        integer j;
        stale = 0;
        for (j = 0; j < ROWS; j = j + 1)
            if ($realtime - row_refreshed[j] > T_RETAIN)
                stale = stale + 1;
    endtask

    task automatic fail(input [8*96-1:0] message);
        errors = errors + 1;
        $error("sdram_model: %0s at %0t", message, $realtime);
    endtask

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------

    localparam [3:0] COMMAND_NOP       = 4'b0111;
    localparam [3:0] COMMAND_ACTIVE    = 4'b0011;
    localparam [3:0] COMMAND_READ      = 4'b0101;
    localparam [3:0] COMMAND_WRITE     = 4'b0100;
    localparam [3:0] COMMAND_TERMINATE = 4'b0110;
    localparam [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam [3:0] COMMAND_MODE      = 4'b0000;

    wire [3:0] command = {cs_n, ras_n, cas_n, we_n};

    reg  [31:0] drive_data;
    reg         drive_enable;
    assign dq = drive_enable ? drive_data : 32'hzzzzzzzz;

    // Read pipeline, one entry per cycle of CAS latency
    reg [3:0]   pipe_valid;
    reg [127:0] pipe_data;
    reg [7:0]   dqm_delay;

    initial begin
        drive_enable = 1'b0;
        drive_data   = 32'd0;
        pipe_valid   = 4'd0;
        pipe_data    = 128'd0;
        dqm_delay    = 8'd0;
    end

    reg cke_previous;
    reg output_scheduled;

    initial begin
        cke_previous     = 1'b0;
        output_scheduled = 1'b0;
    end

    // A limit of whole cycles is met exactly, and the difference of two
    // times late in a run loses its last digits, so each minimum is checked
    // 1 ps short.
    localparam real ROUNDING = 0.001;

    realtime   now;
    reg [21:0] word_address;
    reg [31:0] word;
    integer    b;

    always @(posedge clock) begin
        now   = $realtime;
        cycle = cycle + 1;

        // Output of the data scheduled one cycle before its edge
        dqm_delay  = {dqm_delay[3:0], dqm};
        pipe_valid = {pipe_valid[2:0], 1'b0};
        pipe_data  = {pipe_data[95:0], 32'd0};

        if (cas_latency >= 1 && pipe_valid[cas_latency - 1] && !(&dqm_delay[7:4])) begin
            schedule_output(pipe_data[32*(cas_latency - 1) +: 32]);
            output_scheduled = 1'b1;
        end else if (output_scheduled) begin
            schedule_release();
            output_scheduled = 1'b0;
        end

        if (cke_previous && cke && command != COMMAND_NOP && !cs_n)
            execute();
        else if (!cke_previous && cke && !cs_n && command != COMMAND_NOP)
            fail("command while leaving power-down");

        cke_previous = cke;
    end

    // Data goes valid T_AC after the edge and is held T_OH after the next
    task automatic schedule_output(input [31:0] value);
        fork
            begin
                #(T_OH);
                drive_enable = 1'b1;
                drive_data   = 32'hxxxxxxxx;
                #(T_AC - T_OH);
                drive_data   = value;
            end
        join_none
    endtask

    task automatic schedule_release;
        fork
            begin
                #(T_OH);
                drive_enable = 1'b0;
            end
        join_none
    endtask

    task automatic execute;
        b = ba;
        case (command)
            COMMAND_MODE: begin
                if (now - power_start < T_POWER_UP - ROUNDING)
                    fail("mode register set before the power-up wait");
                for (i = 0; i < 4; i = i + 1)
                    if (bank_active[i])
                        fail("mode register set with a bank open");
                if (now - last_refresh < T_RFC - ROUNDING)
                    fail("mode register set within tRFC");
                if (address[2:0] != 3'b000)
                    fail("burst length other than 1");
                if (address[6:4] != 3'd2 && address[6:4] != 3'd3)
                    fail("CAS latency other than 2 or 3");
                cas_latency     = address[6:4];
                last_mode_cycle = cycle;
                if (precharge_all_count == 0 || init_refreshes < 2)
                    fail("mode register set before precharge and two refreshes");
                mode_set    = 1'b1;
                initialized = 1'b1;
            end

            COMMAND_REFRESH: begin
                for (i = 0; i < 4; i = i + 1)
                    if (bank_active[i])
                        fail("refresh with a bank open");
                for (i = 0; i < 4; i = i + 1)
                    if (now - last_precharge[i] < T_RP - ROUNDING)
                        fail("refresh within tRP");
                if (now - last_refresh < T_RFC - ROUNDING)
                    fail("refresh within tRFC");
                if (cycle - last_mode_cycle < T_MRD)
                    fail("refresh within tMRD");
                if (now - power_start < T_POWER_UP - ROUNDING)
                    fail("refresh before the power-up wait");
                refresh_row(refresh_pointer);
                refresh_pointer = (refresh_pointer + 1) % ROWS;
                refresh_count   = refresh_count + 1;
                last_refresh    = now;
                if (!initialized)
                    init_refreshes = init_refreshes + 1;
            end

            COMMAND_PRECHARGE: begin
                if (now - power_start < T_POWER_UP - ROUNDING)
                    fail("precharge before the power-up wait");
                if (address[10]) begin
                    for (i = 0; i < 4; i = i + 1)
                        precharge_bank(i);
                    if (!initialized)
                        precharge_all_count = precharge_all_count + 1;
                end else begin
                    precharge_bank(b);
                end
            end

            COMMAND_ACTIVE: begin
                if (!initialized)
                    fail("activate before initialization");
                if (bank_active[b])
                    fail("activate to an open bank");
                if (now - last_precharge[b] < T_RP - ROUNDING)
                    fail("activate within tRP");
                if (now - last_activate[b] < T_RC - ROUNDING)
                    fail("activate within tRC");
                if (now - any_activate < T_RRD - ROUNDING)
                    fail("activate within tRRD");
                if (now - last_refresh < T_RFC - ROUNDING)
                    fail("activate within tRFC");
                if (cycle - last_mode_cycle < T_MRD)
                    fail("activate within tMRD");
                bank_active[b]   = 1'b1;
                bank_row[b]      = address;
                last_activate[b] = now;
                any_activate     = now;
            end

            COMMAND_READ: begin
                if (!bank_active[b])
                    fail("read from a closed bank");
                if (now - last_activate[b] < T_RCD - ROUNDING)
                    fail("read within tRCD");
                if (address[10])
                    fail("read with auto precharge");
                word_address = {ba, bank_row[b], address[7:0]};
                pipe_valid[0]    = 1'b1;
                pipe_data[31:0]  = peek(word_address);
                reads = reads + 1;
            end

            COMMAND_WRITE: begin
                if (!bank_active[b])
                    fail("write to a closed bank");
                if (now - last_activate[b] < T_RCD - ROUNDING)
                    fail("write within tRCD");
                if (address[10])
                    fail("write with auto precharge");
                if (drive_enable)
                    fail("write while the device drives the bus");
                word_address = {ba, bank_row[b], address[7:0]};
                word = memory[word_address];
                for (i = 0; i < 4; i = i + 1)
                    if (!dqm[i])
                        word[8*i +: 8] = dq[8*i +: 8];
                if (^word === 1'bx && dqm == 4'd0)
                    fail("write data unknown");
                memory[word_address] = word;
                last_write[b] = now;
                writes = writes + 1;
            end

            COMMAND_TERMINATE: ;

            default: fail("illegal command");
        endcase
    endtask

    task automatic precharge_bank(input integer index);
        if (bank_active[index]) begin
            if (now - last_activate[index] < T_RAS - ROUNDING)
                fail("precharge within tRAS");
            if (now - last_write[index] < T_WR - ROUNDING)
                fail("precharge within tWR");
        end
        if (bank_active[index] && now - last_activate[index] > T_RAS_MAX)
            fail("row open longer than tRAS max");
        bank_active[index]    = 1'b0;
        last_precharge[index] = now;
    endtask

    // ------------------------------------------------------------------------
    // Refresh age
    // ------------------------------------------------------------------------

    // An expired row loses its words in every bank, so they read as unknown
    // until written again.
    task automatic refresh_row(input integer row);
        integer k;
        integer column;
        if (now - row_refreshed[row] > T_RETAIN) begin
            expired_rows = expired_rows + 1;
            for (k = 0; k < 4; k = k + 1)
                for (column = 0; column < COLUMNS; column = column + 1)
                    memory[{k[1:0], row[11:0], column[7:0]}] = 32'hxxxxxxxx;
            if (!expect_expiry)
                fail("row refreshed after its retention time");
        end
        row_refreshed[row] = now;
    endtask

endmodule
