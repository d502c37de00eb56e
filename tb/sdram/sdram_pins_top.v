// ============================================================================
// sdram_pins_top.v  Table store and register port on real pins
// ============================================================================

module sdram_pins_top (
    input  wire        board_clock,
    input  wire        reset_n,
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output reg         irq,
    output wire        sdram_clock,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_address,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire acc_clock_unused;
    wire fit_clock;
    wire sdram_core_clock;
    wire sdram_pin_clock;
    wire core_locked;
    wire fit_reset_n;
    wire sdram_reset_n;

    core_clocks #(
        .SDRAM_CLOCK_PHASE (255)
    ) clocks (
        .board_clock         (board_clock),
        .acc_clock           (acc_clock_unused),
        .fit_clock           (fit_clock),
        .sdram_clock         (sdram_core_clock),
        .sdram_clock_shifted (sdram_pin_clock),
        .locked              (core_locked)
    );

    ODDRX1F sdram_clock_register (
        .SCLK (sdram_pin_clock),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clock)
    );

    reset_sync fit_reset (
        .clock       (fit_clock),
        .reset_in_n  (reset_n && core_locked),
        .reset_out_n (fit_reset_n)
    );

    reset_sync sdram_reset (
        .clock       (sdram_core_clock),
        .reset_in_n  (reset_n && core_locked),
        .reset_out_n (sdram_reset_n)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    wire [3:0]  qspi_io_out;
    wire        qspi_io_enable;
    wire        bus_write;
    wire        bus_read;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    wire        bus_marker_pushed;
    reg  [31:0] scratch;
    wire        loader_valid;
    wire        loader_ready;
    wire [32:0] loader_data;
    wire [11:0] loader_attempts_gray;
    wire [7:0]  loader_drops_gray;

    assign qspi_io = qspi_io_enable ? qspi_io_out : 4'bzzzz;

    qspi_port qspi (
        .qspi_sck             (qspi_sck),
        .qspi_cs_n            (qspi_cs_n),
        .qspi_io_in           (qspi_io),
        .qspi_io_out          (qspi_io_out),
        .qspi_io_enable       (qspi_io_enable),
        .qspi_reset_n         (reset_n),
        .fit_clock            (fit_clock),
        .fit_reset_n          (fit_reset_n),
        .bus_write            (bus_write),
        .bus_read             (bus_read),
        .bus_address          (bus_address),
        .bus_write_data       (bus_write_data),
        .bus_marker_pushed    (bus_marker_pushed),
        .bus_read_data        (scratch),
        .loader_valid         (loader_valid),
        .loader_ready         (loader_ready),
        .loader_data          (loader_data),
        .loader_attempts_gray (loader_attempts_gray),
        .loader_drops_gray    (loader_drops_gray)
    );

    // Stand-in register file
    always @(posedge fit_clock)
        if (bus_write)
            scratch <= bus_write_data ^ {bus_address, 15'd0, bus_marker_pushed};
        else if (bus_read)
            scratch <= {scratch[30:0], scratch[31]};

    // ------------------------------------------------------------------------
    // Table store
    // ------------------------------------------------------------------------

    reg  [12:0] request_set;
    reg         release_toggle;
    wire        request_ready;
    wire        response_valid;
    wire [31:0] response_data;
    wire        response_last;
    wire        swap_toggle;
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
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_enable;

    table_memory table_store (
        .sdram_clock          (sdram_core_clock),
        .sdram_reset_n        (sdram_reset_n),
        .fit_clock            (fit_clock),
        .fit_reset_n          (fit_reset_n),
        .bank_reset_n         (reset_n && core_locked),
        .qspi_sck             (qspi_sck),
        .loader_valid         (loader_valid),
        .loader_ready         (loader_ready),
        .loader_data          (loader_data),
        .loader_attempts_gray (loader_attempts_gray),
        .request_valid        (1'b1),
        .request_ready        (request_ready),
        .request_set          (request_set),
        .response_valid       (response_valid),
        .response_ready       (1'b1),
        .response_data        (response_data),
        .response_last        (response_last),
        .swap_toggle          (swap_toggle),
        .release_toggle       (release_toggle),
        .refusal_toggle       (1'b0),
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
        .sdram_dq_in          (sdram_dq)
    );

    assign sdram_dq = sdram_dq_enable ? sdram_dq_out : 32'bz;

    // Set requests, release and a folded view of every output, so that no
    // logic is removed
    always @(posedge fit_clock) begin
        if (request_ready)
            request_set <= {request_set[11:0], request_set[12] ^ request_set[3]};
        release_toggle <= swap_toggle;
        irq <= ^{irq, response_valid, response_data, response_last, load_error, table_lost,
                 standby_writable, standby_bank, sdram_ready, words_written_gray,
                 writes_refused_gray, swaps_passed_gray, swaps_refused_gray, refreshes_gray,
                 loader_drops_gray};
    end

endmodule
