// ============================================================================
// control_harness.v  Register port, table store and board models
// ============================================================================

`timescale 1ns / 1ps

module control_harness #(
    parameter real FIT_PERIOD       = 10.13,
    parameter real SDRAM_PERIOD     = 10.0,
    parameter real SDRAM_PHASE      = 7.5,
    parameter real RELEASE_TIME     = 2000.0,
    parameter      REFRESH_INTERVAL = 780,
    parameter real T_RCD            = 20.0,
    parameter real SDRAM_OUT_DELAY  = 0.0,
    parameter real SDRAM_IN_DELAY   = 0.0,
    parameter real QSPI_READ_DELAY  = 9.4,
    parameter real HOST_SETUP       = 2.0,
    parameter real HOST_HOLD        = 1.0
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg fit_clock   = 1'b0;
    reg sdram_clock = 1'b0;

    // A test may stop the fit clock through a long wait that does not need it
    reg fit_clock_running = 1'b1;

    always #(FIT_PERIOD / 2.0)   fit_clock   = !fit_clock && fit_clock_running;
    always #(SDRAM_PERIOD / 2.0) sdram_clock = !sdram_clock;

    // The SDRAM clock pin lags the controller's clock (transport delay,
    // since the lag is longer than a clock phase)
    reg sdram_pin_clock = 1'b0;

    always @(sdram_clock)
        sdram_pin_clock <= #(SDRAM_PHASE) sdram_clock;

    reg fit_reset_raw_n   = 1'b0;
    reg sdram_reset_raw_n = 1'b0;
    reg qspi_reset_n      = 1'b0;

    // The bank state takes the device reset only, as in the top level. A
    // test may tie it to the fit reset instead.
    reg  device_reset_n   = 1'b0;
    reg  bank_follows_fit = 1'b0;
    wire bank_reset_n     = bank_follows_fit ? fit_reset_raw_n : device_reset_n;

    wire fit_reset_n;
    wire sdram_reset_n;

    reset_sync fit_reset (
        .clock       (fit_clock),
        .reset_in_n  (fit_reset_raw_n),
        .reset_out_n (fit_reset_n)
    );

    reset_sync sdram_reset (
        .clock       (sdram_clock),
        .reset_in_n  (sdram_reset_raw_n),
        .reset_out_n (sdram_reset_n)
    );

    // SDRAM running flag, as the top level passes it to the register file
    reg  sdram_running = 1'b0;
    wire sdram_running_fit;

    always @(posedge sdram_clock or negedge sdram_reset_n) begin
        if (!sdram_reset_n)
            sdram_running <= 1'b0;
        else
            sdram_running <= 1'b1;
    end

    sync_bit running_sync (
        .clock   (fit_clock),
        .reset_n (fit_reset_n),
        .in      (sdram_running),
        .out     (sdram_running_fit)
    );

    // ------------------------------------------------------------------------
    // Board models
    // ------------------------------------------------------------------------

    wire       qspi_sck;
    wire       qspi_cs_n;
    wire [3:0] qspi_io;
    wire [3:0] qspi_io_out;
    wire       qspi_io_enable;

    // Read data reaches the host a whole SCK-to-pin path after the front
    // end's clock edge (transport delay, SCK insertion and output buffer)
    real      read_delay = QSPI_READ_DELAY;
    reg [3:0] read_drive = 4'bzzzz;

    always @(qspi_io_enable or qspi_io_out)
        read_drive <= #(read_delay) qspi_io_enable ? qspi_io_out : 4'bzzzz;

    assign qspi_io = read_drive;

    qspi_master master (
        .sck  (qspi_sck),
        .cs_n (qspi_cs_n),
        .io   (qspi_io)
    );

    // Host setup and hold on read data
    realtime  read_changed       = 0.0;
    realtime  sck_rose           = 0.0;
    reg [3:0] read_previous      = 4'bzzzz;
    integer   read_timing_errors = 0;

    always @(posedge qspi_sck) begin
        if (read_drive !== 4'bzzzz && $realtime - read_changed < HOST_SETUP)
            read_timing_errors = read_timing_errors + 1;
        sck_rose = $realtime;
    end

    always @(read_drive) begin
        if (read_previous !== 4'bzzzz && $realtime - sck_rose < HOST_HOLD)
            read_timing_errors = read_timing_errors + 1;
        read_previous = read_drive;
        read_changed  = $realtime;
    end

    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_address;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_enable;

    // The clock and every command and data output take the same path to
    // the device (register, buffer and trace), and read data comes back
    // over the trace and the input buffer (transport delays)
    reg         device_clock   = 1'b0;
    reg  [22:0] device_command = {1'b0, 4'b1111, 18'd0};
    reg  [31:0] device_drive   = 32'bz;
    reg  [31:0] sdram_dq_in    = 32'bz;
    wire [31:0] device_dq;

    always @(sdram_pin_clock)
        device_clock <= #(SDRAM_OUT_DELAY) sdram_pin_clock;

    always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or
             sdram_ba or sdram_address or sdram_dqm)
        device_command <= #(SDRAM_OUT_DELAY) {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                              sdram_we_n, sdram_ba, sdram_address, sdram_dqm};

    always @(sdram_dq_enable or sdram_dq_out)
        device_drive <= #(SDRAM_OUT_DELAY) sdram_dq_enable ? sdram_dq_out : 32'bz;

    assign device_dq = device_drive;

    always @(device_dq)
        sdram_dq_in <= #(SDRAM_IN_DELAY) device_dq;

    sdram_model #(
        .T_RCD (T_RCD)
    ) memory (
        .clock   (device_clock),
        .cke     (device_command[22]),
        .cs_n    (device_command[21]),
        .ras_n   (device_command[20]),
        .cas_n   (device_command[19]),
        .we_n    (device_command[18]),
        .ba      (device_command[17:16]),
        .address (device_command[15:4]),
        .dqm     (device_command[3:0]),
        .dq      (device_dq)
    );

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    wire        bus_write;
    wire        bus_read;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    wire        bus_marker_pushed;
    wire [31:0] bus_read_data;

    wire        loader_valid;
    wire        loader_ready;
    wire [32:0] loader_data;
    wire [11:0] loader_attempts_gray;
    wire [7:0]  loader_drops_gray;

    qspi_port port (
        .qspi_sck             (qspi_sck),
        .qspi_cs_n            (qspi_cs_n),
        .qspi_io_in           (qspi_io),
        .qspi_io_out          (qspi_io_out),
        .qspi_io_enable       (qspi_io_enable),
        .qspi_reset_n         (qspi_reset_n),
        .fit_clock            (fit_clock),
        .fit_reset_n          (fit_reset_n),
        .bus_write            (bus_write),
        .bus_read             (bus_read),
        .bus_address          (bus_address),
        .bus_write_data       (bus_write_data),
        .bus_marker_pushed    (bus_marker_pushed),
        .bus_read_data        (bus_read_data),
        .loader_valid         (loader_valid),
        .loader_ready         (loader_ready),
        .loader_data          (loader_data),
        .loader_attempts_gray (loader_attempts_gray),
        .loader_drops_gray    (loader_drops_gray)
    );

    // Set reads driven by the test
    reg         request_valid = 1'b0;
    wire        request_ready;
    reg  [12:0] request_set   = 13'd0;
    wire        response_valid;
    wire [31:0] response_data;
    wire        response_last;

    wire        swap_toggle;
    reg         release_toggle = 1'b0;
    reg         refusal_toggle = 1'b0;
    wire        load_error;
    wire        table_lost;
    wire        standby_writable;
    wire        standby_bank;
    wire        sdram_ready;
    wire [7:0]  words_written_gray;
    wire [7:0]  writes_refused_gray;
    wire [7:0]  swaps_passed_gray;
    wire [7:0]  swaps_refused_gray;
    wire [7:0]  refreshes_gray;

    table_memory #(
        .REFRESH_INTERVAL (REFRESH_INTERVAL)
    ) store (
        .sdram_clock          (sdram_clock),
        .sdram_reset_n        (sdram_reset_n),
        .fit_clock            (fit_clock),
        .fit_reset_n          (fit_reset_n),
        .bank_reset_n         (bank_reset_n),
        .qspi_sck             (qspi_sck),
        .loader_valid         (loader_valid),
        .loader_ready         (loader_ready),
        .loader_data          (loader_data),
        .loader_attempts_gray (loader_attempts_gray),
        .request_valid        (request_valid),
        .request_ready        (request_ready),
        .request_set          (request_set),
        .response_valid       (response_valid),
        .response_ready       (1'b1),
        .response_data        (response_data),
        .response_last        (response_last),
        .swap_toggle          (swap_toggle),
        .release_toggle       (release_toggle),
        .refusal_toggle       (refusal_toggle),
        .load_error           (load_error),
        .table_lost           (table_lost),
        .standby_writable     (standby_writable),
        .standby_bank         (standby_bank),
        .sdram_ready          (sdram_ready),
        .words_written_gray   (words_written_gray),
        .writes_refused_gray  (writes_refused_gray),
        .swaps_passed_gray    (swaps_passed_gray),
        .swaps_refused_gray   (swaps_refused_gray),
        .refreshes_gray       (refreshes_gray),
        .sdram_cke            (sdram_cke),
        .sdram_cs_n           (sdram_cs_n),
        .sdram_ras_n          (sdram_ras_n),
        .sdram_cas_n          (sdram_cas_n),
        .sdram_we_n           (sdram_we_n),
        .sdram_ba             (sdram_ba),
        .sdram_address        (sdram_address),
        .sdram_dqm            (sdram_dqm),
        .sdram_dq_out         (sdram_dq_out),
        .sdram_dq_enable      (sdram_dq_enable),
        .sdram_dq_in          (sdram_dq_in)
    );

    // ------------------------------------------------------------------------
    // SDRAM event counts
    // ------------------------------------------------------------------------

    // A test can route chosen bits of every count to the register file
    // GRAY_SKEW later than the others, so that a fit edge can fall between
    // the bits of one change. The skew stays inside the crossing bound of
    // 5.00 ns.
    localparam      GRAY_COUNTS = 5;
    localparam real GRAY_SKEW   = 4.5;

    reg  [7:0]               gray_late_bits = 8'h00;
    wire [8*GRAY_COUNTS-1:0] grays_sent = {refreshes_gray, swaps_refused_gray, swaps_passed_gray,
                                           writes_refused_gray, words_written_gray};
    wire [8*GRAY_COUNTS-1:0] grays_late;
    wire [8*GRAY_COUNTS-1:0] grays_seen;

    genvar gray_bit;
    generate
        for (gray_bit = 0; gray_bit < 8 * GRAY_COUNTS; gray_bit = gray_bit + 1) begin : gray_route
            assign #(GRAY_SKEW) grays_late[gray_bit] = grays_sent[gray_bit];
            assign grays_seen[gray_bit] = gray_late_bits[gray_bit % 8] ? grays_late[gray_bit]
                                                                       : grays_sent[gray_bit];
        end
    endgenerate

    // A seed event can be placed in the cycle of the next register write
    reg  seed_on_write = 1'b0;
    wire seed_in_a     = seed_on_write && bus_write;

    // Port B's lock can be flipped so that STATUS changes in the cycle in
    // which the next register write is applied
    reg port_b_locked = 1'b0;
    reg lock_on_write = 1'b0;

    always @(posedge fit_clock)
        if (lock_on_write && port.stage[0] && !port.held_synced[49])
            port_b_locked <= !port_b_locked;

    wire        table_lost_fit;
    wire        irq;
    wire [31:0] chi2_cut;

    register_file registers (
        .clock                   (fit_clock),
        .reset_n                 (fit_reset_n),
        .bus_write               (bus_write),
        .bus_read                (bus_read),
        .bus_address             (bus_address),
        .bus_write_data          (bus_write_data),
        .bus_marker_pushed       (bus_marker_pushed),
        .bus_read_data           (bus_read_data),
        .active_bank             (!standby_bank),
        .port_a_locked           (1'b1),
        .port_b_locked           (port_b_locked),
        .loader_load_error       (load_error),
        .loader_table_lost       (table_lost),
        .loader_standby_writable (standby_writable),
        .sdram_ready             (sdram_ready),
        .sdram_running           (sdram_running_fit),
        .words_written_gray      (grays_seen[7:0]),
        .writes_refused_gray     (grays_seen[15:8]),
        .swaps_passed_gray       (grays_seen[23:16]),
        .swaps_refused_gray      (grays_seen[31:24]),
        .refreshes_gray          (grays_seen[39:32]),
        .loader_drops_gray       (loader_drops_gray),
        .seed_in_a               (seed_in_a),
        .seed_in_b               (1'b0),
        .track_out               (1'b0),
        .no_track_out            (1'b0),
        .crc_error_a             (1'b0),
        .crc_error_b             (1'b0),
        .sequence_error_a        (1'b0),
        .sequence_error_b        (1'b0),
        .framing_error_a         (1'b0),
        .framing_error_b         (1'b0),
        .cache_hit               (1'b0),
        .cache_miss              (1'b0),
        .chi2_cut                (chi2_cut),
        .inv_r_ref               (),
        .inv_r0                  (),
        .inv_r1                  (),
        .inv_r2                  (),
        .inv_r3                  (),
        .step0                   (),
        .step1                   (),
        .step2                   (),
        .step3                   (),
        .angle_shift             (),
        .min_layers_three        (),
        .busy_seeds              (),
        .busy_groups             (),
        .busy_port_seeds         (),
        .busy_port_groups        (),
        .table_lost              (table_lost_fit),
        .irq                     (irq)
    );

    // ------------------------------------------------------------------------
    // Bank release
    // ------------------------------------------------------------------------

    // Stands in for the scheduler and the cache: each swap marker is answered
    // by a release after RELEASE_TIME, unless the test holds it back.
    reg     hold_release   = 1'b0;
    integer markers_seen   = 0;
    reg     swap_seen      = 1'b0;

    always @(swap_toggle) begin
        if (swap_toggle !== swap_seen && bank_reset_n) begin
            swap_seen    = swap_toggle;
            markers_seen = markers_seen + 1;
            if (!hold_release)
                #(RELEASE_TIME) release_toggle = swap_toggle;
        end
    end

    always @(negedge bank_reset_n) begin
        release_toggle = 1'b0;
        refusal_toggle = 1'b0;
        swap_seen      = 1'b0;
    end

endmodule
