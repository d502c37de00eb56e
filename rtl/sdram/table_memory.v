// ============================================================================
// table_memory.v  Constant table store with its clock crossings
// ============================================================================

module table_memory #(
    parameter CAS_LATENCY      = 2,
    parameter CAPTURE_LATENCY  = 3,
    parameter POWER_UP_CYCLES  = 20000,
    parameter REFRESH_INTERVAL = 780,
    parameter GAP_LIMIT        = 3150000,
    parameter COUNT_WIDTH      = 12,
    parameter SET_WORDS        = 90
) (
    input  wire                   sdram_clock,
    input  wire                   sdram_reset_n,
    input  wire                   fit_clock,
    input  wire                   fit_reset_n,
    input  wire                   bank_reset_n,

    input  wire                   qspi_sck,
    input  wire                   loader_valid,
    output wire                   loader_ready,
    input  wire [32:0]            loader_data,
    input  wire [COUNT_WIDTH-1:0] loader_attempts_gray,

    input  wire                   request_valid,
    output wire                   request_ready,
    input  wire [12:0]            request_set,
    output wire                   response_valid,
    input  wire                   response_ready,
    output wire [31:0]            response_data,
    output wire                   response_last,

    output wire                   swap_toggle,
    input  wire                   release_toggle,
    input  wire                   refusal_toggle,

    output wire                   load_error,
    output wire                   table_lost,
    output wire                   standby_writable,
    output wire                   standby_bank,
    output wire                   sdram_ready,
    output wire [7:0]             words_written_gray,
    output wire [7:0]             writes_refused_gray,
    output wire [7:0]             swaps_passed_gray,
    output wire [7:0]             swaps_refused_gray,
    output wire [7:0]             refreshes_gray,

    output wire                   sdram_cke,
    output wire                   sdram_cs_n,
    output wire                   sdram_ras_n,
    output wire                   sdram_cas_n,
    output wire                   sdram_we_n,
    output wire [1:0]             sdram_ba,
    output wire [11:0]            sdram_address,
    output wire [3:0]             sdram_dqm,
    output wire [31:0]            sdram_dq_out,
    output wire                   sdram_dq_enable,
    input  wire [31:0]            sdram_dq_in
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The loader FIFO is flushed by an SDRAM-domain reset only. A reset of
    // the quad-SPI or fit domain keeps the words it has accepted.
    wire loader_write_reset_n;
    wire bank_sdram_reset_n;

    reset_sync loader_write_reset (
        .clock       (qspi_sck),
        .reset_in_n  (sdram_reset_n),
        .reset_out_n (loader_write_reset_n)
    );

    reset_sync bank_reset (
        .clock       (sdram_clock),
        .reset_in_n  (bank_reset_n),
        .reset_out_n (bank_sdram_reset_n)
    );

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    // FIFO levels that no logic here needs
    wire [9:0]  loader_level_unused;
    wire [4:0]  request_write_level_unused;
    wire [4:0]  request_read_level_unused;
    wire [9:0]  response_level_unused;

    wire        item_valid;
    wire        item_ready;
    wire [34:0] item_data;
    wire [9:0]  item_level;

    // Item kinds
    // Control and address items are told apart before the FIFO, in the
    // quad-SPI domain, so the loader reads its head flags from flops
    localparam [7:0] KIND_ADDRESS = 8'h32;
    localparam [7:0] KIND_CONTROL = 8'h02;

    wire loader_address = loader_data[32] && loader_data[31:24] == KIND_ADDRESS;
    wire loader_control = loader_data[32] && loader_data[31:24] == KIND_CONTROL;

    dual_clock_fifo #(.WIDTH(35), .DEPTH_LOG2(9)) loader_fifo (
        .write_clock   (qspi_sck),
        .write_reset_n (loader_write_reset_n),
        .write_valid   (loader_valid),
        .write_ready   (loader_ready),
        .write_data    ({loader_control, loader_address, loader_data}),
        .write_level   (loader_level_unused),
        .read_clock    (sdram_clock),
        .read_reset_n  (sdram_reset_n),
        .read_valid    (item_valid),
        .read_ready    (item_ready),
        .read_data     (item_data),
        .read_level    (item_level)
    );

    wire        set_valid;
    wire        set_ready;
    wire [12:0] set_address;

    dual_clock_fifo #(.WIDTH(13), .DEPTH_LOG2(4)) request_fifo (
        .write_clock   (fit_clock),
        .write_reset_n (fit_reset_n),
        .write_valid   (request_valid),
        .write_ready   (request_ready),
        .write_data    (request_set),
        .write_level   (request_write_level_unused),
        .read_clock    (sdram_clock),
        .read_reset_n  (sdram_reset_n),
        .read_valid    (set_valid),
        .read_ready    (set_ready),
        .read_data     (set_address),
        .read_level    (request_read_level_unused)
    );

    wire        word_valid;
    wire [31:0] word_data;
    wire        word_last;
    wire        word_ready;
    wire [9:0]  word_level;

    // Room for two sets, because up to one set is still in the capture
    // pipeline when the next read is started. The level is decoded from a
    // Gray pointer, so the comparison is registered.
    reg response_room;

    always @(posedge sdram_clock or negedge sdram_reset_n) begin
        if (!sdram_reset_n)
            response_room <= 1'b0;
        else
            response_room <= word_ready && word_level <= 10'd512 - 2 * SET_WORDS;
    end

    dual_clock_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) response_fifo (
        .write_clock   (sdram_clock),
        .write_reset_n (sdram_reset_n),
        .write_valid   (word_valid),
        .write_ready   (word_ready),
        .write_data    ({word_last, word_data}),
        .write_level   (word_level),
        .read_clock    (fit_clock),
        .read_reset_n  (fit_reset_n),
        .read_valid    (response_valid),
        .read_ready    (response_ready),
        .read_data     ({response_last, response_data}),
        .read_level    (response_level_unused)
    );

    // ------------------------------------------------------------------------
    // Loader and controller
    // ------------------------------------------------------------------------

    wire        write_urgent;
    wire [21:0] write_address;
    wire [31:0] write_data;
    wire        write_done;
    wire        refresh_issued;

    // Handshake nets kept for the accept LUT
    (* keep *) wire write_valid;
    (* keep *) wire write_accept;

    table_loader #(
        .COUNT_WIDTH (COUNT_WIDTH),
        .LEVEL_WIDTH (10),
        .GAP_LIMIT   (GAP_LIMIT)
    ) loader (
        .clock               (sdram_clock),
        .reset_n             (sdram_reset_n),
        .bank_reset_n        (bank_sdram_reset_n),
        .item_valid          (item_valid),
        .item_ready          (item_ready),
        .item_data           (item_data),
        .fifo_level          (item_level),
        .attempts_gray       (loader_attempts_gray),
        .write_valid         (write_valid),
        .write_urgent        (write_urgent),
        .write_address       (write_address),
        .write_data          (write_data),
        .write_accept        (write_accept),
        .write_done          (write_done),
        .refresh_issued      (refresh_issued),
        .swap_toggle         (swap_toggle),
        .release_toggle      (release_toggle),
        .refusal_toggle      (refusal_toggle),
        .load_error          (load_error),
        .table_lost          (table_lost),
        .standby_writable    (standby_writable),
        .standby_bank        (standby_bank),
        .words_written_gray  (words_written_gray),
        .writes_refused_gray (writes_refused_gray),
        .swaps_passed_gray   (swaps_passed_gray),
        .swaps_refused_gray  (swaps_refused_gray),
        .refreshes_gray      (refreshes_gray)
    );

    sdram_controller #(
        .CAS_LATENCY      (CAS_LATENCY),
        .CAPTURE_LATENCY  (CAPTURE_LATENCY),
        .POWER_UP_CYCLES  (POWER_UP_CYCLES),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .SET_WORDS        (SET_WORDS)
    ) controller (
        .clock              (sdram_clock),
        .reset_n            (sdram_reset_n),
        .ready              (sdram_ready),
        .refresh_issued     (refresh_issued),
        .read_request_valid (set_valid),
        .read_request_ready (set_ready),
        .read_request_set   (set_address),
        .response_room      (response_room),
        .response_valid     (word_valid),
        .response_data      (word_data),
        .response_last      (word_last),
        .write_valid        (write_valid),
        .write_urgent       (write_urgent),
        .write_address      (write_address),
        .write_data         (write_data),
        .write_accept       (write_accept),
        .write_done         (write_done),
        .sdram_cke          (sdram_cke),
        .sdram_cs_n         (sdram_cs_n),
        .sdram_ras_n        (sdram_ras_n),
        .sdram_cas_n        (sdram_cas_n),
        .sdram_we_n         (sdram_we_n),
        .sdram_ba           (sdram_ba),
        .sdram_address      (sdram_address),
        .sdram_dqm          (sdram_dqm),
        .sdram_dq_out       (sdram_dq_out),
        .sdram_dq_enable    (sdram_dq_enable),
        .sdram_dq_in        (sdram_dq_in)
    );

endmodule
