// ============================================================================
// refit_top.v  Extension-and-refit stage, device top level
// ============================================================================

`include "fixed_point.vh"

module refit_top (
    input  wire        board_clock,
    input  wire        reset_n,
    output wire        irq,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,

    input  wire [7:0]  rx_a_data,
    input  wire        rx_a_clock,
    output wire        rx_a_busy,

    input  wire [7:0]  rx_b_data,
    input  wire        rx_b_clock,
    output wire        rx_b_busy,

    output wire [3:0]  tx_data,
    output wire        tx_clock,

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

    localparam COUNT_WIDTH = 10;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    wire acc_clock;
    wire fit_clock;
    wire sdram_core_clock;
    wire sdram_pin_clock;
    wire core_locked;
    wire tx_edge_clock;
    wire tx_word_clock;
    wire tx_gearing_reset;
    wire transmit_locked;

    // The pin clock lags the controller by 255 degrees so that the read
    // capture edge falls inside the data window (register specification,
    // SDRAM interface).
    core_clocks #(
        .SDRAM_CLOCK_PHASE (255)
    ) clocks (
        .board_clock         (board_clock),
        .acc_clock           (acc_clock),
        .fit_clock           (fit_clock),
        .sdram_clock         (sdram_core_clock),
        .sdram_clock_shifted (sdram_pin_clock),
        .locked              (core_locked)
    );

    transmit_clocks transmit (
        .board_clock   (board_clock),
        .edge_clock    (tx_edge_clock),
        .tx_clock      (tx_word_clock),
        .gearing_reset (tx_gearing_reset),
        .locked        (transmit_locked)
    );

    // The pin clock leaves an output register in the I/O cell of its ball,
    // so that it shares the global network and output path of the commands.
    // Fed straight to the pad, the PLL output would cross the die in general
    // routing that nextpnr neither promotes nor times.
    ODDRX1F sdram_clock_register (
        .SCLK (sdram_pin_clock),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clock)
    );

    // Port B's edge clock enters through the left bridge, so that nextpnr
    // gives it edge clock 1 and CLKDIV1 while port A takes CLKDIV0.
    wire rx_b_bridged_clock;

    ECLKBRIDGECS rx_b_bridge (
        .CLK0   (rx_b_clock),
        .CLK1   (rx_b_clock),
        .SEL    (1'b0),
        .ECSOUT (rx_b_bridged_clock)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each domain has its own request net, so that a testbench can force one
    // reset_sync input without touching the others. The scheduler retrains a
    // port that holds a swap for too long through its port reset.
    wire port_a_retrain;
    wire port_b_retrain;
    wire rx_a_reset_request_n  = reset_n && !port_a_retrain;
    wire rx_b_reset_request_n  = reset_n && !port_b_retrain;
    wire acc_reset_request_n   = reset_n && core_locked;
    wire fit_reset_request_n   = reset_n && core_locked;
    wire sdram_reset_request_n = reset_n && core_locked;
    wire bank_reset_request_n  = reset_n && core_locked;
    wire tx_reset_request_n    = reset_n && transmit_locked;
    wire sent_reset_request_n  = reset_n && core_locked;
    wire qspi_reset_n          = reset_n;

    wire acc_reset_n;
    wire fit_reset_n;
    wire sdram_reset_n;
    wire bank_reset_n;
    wire framer_reset_n;
    wire tx_reset_n;
    wire sent_reset_n;

    reset_sync #(
        .GLOBAL (1)
    ) acc_reset (
        .clock       (acc_clock),
        .reset_in_n  (acc_reset_request_n),
        .reset_out_n (acc_reset_n)
    );

    // The fit reset reaches about 2,800 flip-flops (cache, registers,
    // FIFOs), so it runs on a global line as well.
    reset_sync #(
        .GLOBAL (1)
    ) fit_reset (
        .clock       (fit_clock),
        .reset_in_n  (fit_reset_request_n),
        .reset_out_n (fit_reset_n)
    );

    // On grade 7 the sdram reset's local net routed 9.4 ns to the loader's
    // synchronizers and FIFO pointers, so it takes the last global line.
    reset_sync #(
        .GLOBAL (1)
    ) sdram_reset (
        .clock       (sdram_core_clock),
        .reset_in_n  (sdram_reset_request_n),
        .reset_out_n (sdram_reset_n)
    );

    // The bank state lives in the fit clock but is reset only with the
    // whole device, so a reset of one domain keeps it.
    reset_sync #(
        .GLOBAL (1)
    ) bank_reset (
        .clock       (fit_clock),
        .reset_in_n  (bank_reset_request_n),
        .reset_out_n (bank_reset_n)
    );

    // The output framer and the write side of the record FIFO are kept
    // through a fit-domain reset, so no record already written is lost and
    // the status of every port runs on.
    reset_sync #(
        .GLOBAL (1)
    ) framer_reset (
        .clock       (fit_clock),
        .reset_in_n  (bank_reset_request_n),
        .reset_out_n (framer_reset_n)
    );

    reset_sync tx_reset (
        .clock       (tx_word_clock),
        .reset_in_n  (tx_reset_request_n),
        .reset_out_n (tx_reset_n)
    );

    // What has left on the output link is kept through a tx-domain reset,
    // because the framer rebuilds the records lost in the record FIFO from
    // it. It is cleared with the framer, and never by the transmit lock.
    reset_sync sent_reset (
        .clock       (tx_word_clock),
        .reset_in_n  (sent_reset_request_n),
        .reset_out_n (sent_reset_n)
    );

    // ------------------------------------------------------------------------
    // Input ports
    // ------------------------------------------------------------------------

    wire        busy_a;
    wire        busy_b;

    wire [1:0]  closed_seen_ports;
    wire [15:0] closed_event_a;
    wire [15:0] closed_event_b;
    wire [15:0] decided_event_a;
    wire [15:0] decided_event_b;

    wire        rx_a_word_clock;
    wire        rx_a_reset_n;
    wire        block_a_valid;
    wire        block_a_ready;
    wire [71:0] block_a_data;
    wire [10:0] block_a_level;
    wire        port_a_valid;
    wire        port_a_ready;
    wire [71:0] port_a_data;
    wire        port_a_last;
    wire [10:0] port_a_level;
    wire        port_a_locked_acc;
    wire        port_a_locked;
    wire        crc_error_a;
    wire        sequence_error_a;
    wire        framing_error_a;
    wire        overflow_a_unused;
    wire        seed_received_a_unused;
    wire [15:0] crc_errors_a_unused;
    wire [15:0] sequence_errors_a_unused;
    wire [15:0] framing_errors_a_unused;
    wire [15:0] overflows_a_unused;
    wire [31:0] seeds_received_a_unused;
    wire [15:0] training_attempts_a_unused;

    port_input #(
        .PORT       (0),
        .DEPTH_LOG2 (10)
    ) port_a (
        .rx_clock             (rx_a_clock),
        .rx_data              (rx_a_data),
        .rx_busy              (rx_a_busy),
        .port_reset_request_n (rx_a_reset_request_n),
        .port_clock           (rx_a_word_clock),
        .port_reset_n         (rx_a_reset_n),
        .acc_clock            (acc_clock),
        .acc_reset_n          (acc_reset_n),
        .busy                 (busy_a),
        .block_valid          (block_a_valid),
        .block_ready          (block_a_ready),
        .block_data           (block_a_data),
        .block_level          (block_a_level),
        .locked_acc           (port_a_locked_acc),
        .fit_clock            (fit_clock),
        .framer_reset_n       (framer_reset_n),
        .closed_seen          (closed_seen_ports[0]),
        .closed_event         (decided_event_a),
        .locked               (port_a_locked),
        .crc_error            (crc_error_a),
        .sequence_error       (sequence_error_a),
        .framing_error        (framing_error_a),
        .overflow             (overflow_a_unused),
        .seed_received        (seed_received_a_unused),
        .crc_errors           (crc_errors_a_unused),
        .sequence_errors      (sequence_errors_a_unused),
        .framing_errors       (framing_errors_a_unused),
        .overflows            (overflows_a_unused),
        .seeds_received       (seeds_received_a_unused),
        .training_attempts    (training_attempts_a_unused)
    );

    wire        rx_b_word_clock;
    wire        rx_b_reset_n;
    wire        block_b_valid;
    wire        block_b_ready;
    wire [71:0] block_b_data;
    wire [10:0] block_b_level;
    wire        port_b_valid;
    wire        port_b_ready;
    wire [71:0] port_b_data;
    wire        port_b_last;
    wire [10:0] port_b_level;
    wire        port_b_locked_acc;
    wire        port_b_locked;
    wire        crc_error_b;
    wire        sequence_error_b;
    wire        framing_error_b;
    wire        overflow_b_unused;
    wire        seed_received_b_unused;
    wire [15:0] crc_errors_b_unused;
    wire [15:0] sequence_errors_b_unused;
    wire [15:0] framing_errors_b_unused;
    wire [15:0] overflows_b_unused;
    wire [31:0] seeds_received_b_unused;
    wire [15:0] training_attempts_b_unused;

    port_input #(
        .PORT       (1),
        .DEPTH_LOG2 (10)
    ) port_b (
        .rx_clock             (rx_b_bridged_clock),
        .rx_data              (rx_b_data),
        .rx_busy              (rx_b_busy),
        .port_reset_request_n (rx_b_reset_request_n),
        .port_clock           (rx_b_word_clock),
        .port_reset_n         (rx_b_reset_n),
        .acc_clock            (acc_clock),
        .acc_reset_n          (acc_reset_n),
        .busy                 (busy_b),
        .block_valid          (block_b_valid),
        .block_ready          (block_b_ready),
        .block_data           (block_b_data),
        .block_level          (block_b_level),
        .locked_acc           (port_b_locked_acc),
        .fit_clock            (fit_clock),
        .framer_reset_n       (framer_reset_n),
        .closed_seen          (closed_seen_ports[1]),
        .closed_event         (decided_event_b),
        .locked               (port_b_locked),
        .crc_error            (crc_error_b),
        .sequence_error       (sequence_error_b),
        .framing_error        (framing_error_b),
        .overflow             (overflow_b_unused),
        .seed_received        (seed_received_b_unused),
        .crc_errors           (crc_errors_b_unused),
        .sequence_errors      (sequence_errors_b_unused),
        .framing_errors       (framing_errors_b_unused),
        .overflows            (overflows_b_unused),
        .seeds_received       (seeds_received_b_unused),
        .training_attempts    (training_attempts_b_unused)
    );

    block_buffer #(
        .LEVEL_WIDTH (11)
    ) blocks_a (
        .clock        (acc_clock),
        .reset_n      (acc_reset_n),
        .port_clock   (rx_a_word_clock),
        .port_reset_n (rx_a_reset_n),
        .row_valid    (block_a_valid),
        .row_ready    (block_a_ready),
        .row_data     (block_a_data),
        .row_level    (block_a_level),
        .block_valid  (port_a_valid),
        .block_ready  (port_a_ready),
        .block_data   (port_a_data),
        .block_last   (port_a_last),
        .block_level  (port_a_level)
    );
    block_buffer #(
        .LEVEL_WIDTH (11)
    ) blocks_b (
        .clock        (acc_clock),
        .reset_n      (acc_reset_n),
        .port_clock   (rx_b_word_clock),
        .port_reset_n (rx_b_reset_n),
        .row_valid    (block_b_valid),
        .row_ready    (block_b_ready),
        .row_data     (block_b_data),
        .row_level    (block_b_level),
        .block_valid  (port_b_valid),
        .block_ready  (port_b_ready),
        .block_data   (port_b_data),
        .block_last   (port_b_last),
        .block_level  (port_b_level)
    );
    // ------------------------------------------------------------------------
    // Domain flags
    // ------------------------------------------------------------------------

    wire acc_running_fit;
    wire sdram_running_fit;
    wire fit_running_acc;
    wire port_a_locked_fit;
    wire port_b_locked_fit;

    domain_status status (
        .acc_clock         (acc_clock),
        .acc_reset_n       (acc_reset_n),
        .fit_clock         (fit_clock),
        .fit_reset_n       (fit_reset_n),
        .sdram_clock       (sdram_core_clock),
        .sdram_reset_n     (sdram_reset_n),
        .port_a_locked     (port_a_locked),
        .port_b_locked     (port_b_locked),
        .acc_running_fit   (acc_running_fit),
        .sdram_running_fit (sdram_running_fit),
        .fit_running_acc   (fit_running_acc),
        .port_a_locked_fit (port_a_locked_fit),
        .port_b_locked_fit (port_b_locked_fit)
    );

    // ------------------------------------------------------------------------
    // Register copy into acc
    // ------------------------------------------------------------------------

    wire [31:0]            chi2_cut;
    wire [17:0]            inv_r_ref;
    wire [17:0]            inv_r0;
    wire [17:0]            inv_r1;
    wire [17:0]            inv_r2;
    wire [17:0]            inv_r3;
    wire [17:0]            step0;
    wire [17:0]            step1;
    wire [17:0]            step2;
    wire [17:0]            step3;
    wire [3:0]             angle_shift;
    wire                   min_layers_three;
    wire [COUNT_WIDTH-1:0] busy_seeds;
    wire [COUNT_WIDTH-1:0] busy_groups;
    wire [COUNT_WIDTH-1:0] busy_port_seeds;
    wire [COUNT_WIDTH-1:0] busy_port_groups;

    localparam CONFIG_WIDTH = 18 * 9 + 4 + 1 + 4 * COUNT_WIDTH;

    localparam [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = {
        `DEFAULT_INV_R_REF,
        `DEFAULT_INV_R3, `DEFAULT_INV_R2, `DEFAULT_INV_R1, `DEFAULT_INV_R0,
        `DEFAULT_STEP3,  `DEFAULT_STEP2,  `DEFAULT_STEP1,  `DEFAULT_STEP0,
        `DEFAULT_ANGLE_SHIFT,
        `DEFAULT_MIN_LAYERS_THREE,
        10'd96, 10'd4, 10'd96, 10'd4
    };

    wire [17:0]            acc_inv_r_ref;
    wire [71:0]            acc_inv_r;
    wire [71:0]            acc_step;
    wire [3:0]             acc_angle_shift;
    wire                   acc_min_layers_three;
    wire [COUNT_WIDTH-1:0] acc_busy_seeds;
    wire [COUNT_WIDTH-1:0] acc_busy_groups;
    wire [COUNT_WIDTH-1:0] acc_busy_port_seeds;
    wire [COUNT_WIDTH-1:0] acc_busy_port_groups;
    wire                   acc_config_loaded;

    register_snapshot #(
        .WIDTH   (CONFIG_WIDTH),
        .DEFAULT (CONFIG_DEFAULT)
    ) config_copy (
        .source_clock        (fit_clock),
        .source_reset_n      (fit_reset_n),
        .source_data         ({inv_r_ref, inv_r3, inv_r2, inv_r1, inv_r0,
                               step3, step2, step1, step0, angle_shift, min_layers_three,
                               busy_seeds, busy_groups, busy_port_seeds, busy_port_groups}),
        .destination_clock   (acc_clock),
        .destination_reset_n (acc_reset_n),
        .destination_data    ({acc_inv_r_ref, acc_inv_r, acc_step, acc_angle_shift,
                               acc_min_layers_three, acc_busy_seeds, acc_busy_groups,
                               acc_busy_port_seeds, acc_busy_port_groups}),
        .destination_loaded  (acc_config_loaded)
    );

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------

    wire        seed_valid;
    wire        seed_ready;
    wire [71:0] seed_data;
    wire        seed_last;

    wire        group_request_valid;
    wire        group_request_ready;
    wire [11:0] group_request_sector;
    wire        group_request_bank;
    wire        group_request_port;
    wire [7:0]  group_request_group;

    wire        swap_marker_valid;
    wire        swap_marker_ready;
    wire        swap_marker_bank;
    wire        held_table;
    wire        held_bank;
    wire        held_pending;
    wire [15:0] held_event;
    wire        held_draining;
    wire        held_refusal;
    wire        held_seen;
    wire [15:0] held_newest;
    wire [15:0] held_origin;
    wire [1:0]  held_started;
    wire        held_valid;
    wire        scheduler_table_valid;
    wire        scheduler_active_bank;
    wire        scheduler_event_seen;
    wire [15:0] scheduler_newest_event;
    wire [15:0] scheduler_origin_event;
    wire [1:0]  scheduler_port_started;
    wire        scheduler_state_valid;
    wire        table_lost_acc;

    wire [COUNT_WIDTH-1:0] retired_seeds_a_gray;
    wire [COUNT_WIDTH-1:0] retired_seeds_b_gray;
    wire [COUNT_WIDTH-1:0] retired_groups_a_gray;
    wire [COUNT_WIDTH-1:0] retired_groups_b_gray;
    wire [COUNT_WIDTH-1:0] delivered_groups_a_gray;
    wire [COUNT_WIDTH-1:0] delivered_groups_b_gray;
    wire [COUNT_WIDTH-1:0] retired_seeds_a_acc;
    wire [COUNT_WIDTH-1:0] retired_seeds_b_acc;
    wire [COUNT_WIDTH-1:0] retired_groups_a_acc;
    wire [COUNT_WIDTH-1:0] retired_groups_b_acc;
    wire [COUNT_WIDTH-1:0] delivered_groups_a_acc;
    wire [COUNT_WIDTH-1:0] delivered_groups_b_acc;

    wire        port_a_down;
    wire        port_b_down;
    wire        merged_seed_a_bit;
    wire        merged_seed_b_bit;
    wire [30:0] merged_seeds_a_unused;
    wire [30:0] merged_seeds_b_unused;

    wire                   swap_pending;
    wire [15:0]            swap_event;
    wire                   swap_draining;
    wire                   swap_refusal;
    wire [COUNT_WIDTH-1:0] backlog_seeds_unused;
    wire [COUNT_WIDTH-1:0] backlog_groups_unused;
    wire [31:0]            merged_groups_unused;
    wire [31:0]            swaps_applied_unused;

    sync_bit #(.WIDTH(6 * COUNT_WIDTH)) retire_sync (
        .clock   (acc_clock),
        .reset_n (acc_reset_n),
        .in      ({delivered_groups_b_gray, delivered_groups_a_gray,
                   retired_groups_b_gray,   retired_groups_a_gray,
                   retired_seeds_b_gray,    retired_seeds_a_gray}),
        .out     ({delivered_groups_b_acc,  delivered_groups_a_acc,
                   retired_groups_b_acc,    retired_groups_a_acc,
                   retired_seeds_b_acc,     retired_seeds_a_acc})
    );

    // The framer's emitted status reaches the scheduler for the bank release.
    // The word is sent again as soon as the previous one has arrived.
    wire        closed_arrived_unused;
    wire        closed_source_ready_unused;
    wire [1:0]  closed_seen_acc;
    wire [15:0] closed_event_a_acc;
    wire [15:0] closed_event_b_acc;

    toggle_handshake #(.WIDTH(34)) closed_crossing (
        .source_clock        (fit_clock),
        .source_reset_n      (framer_reset_n),
        .source_valid        (1'b1),
        .source_ready        (closed_source_ready_unused),
        .source_data         ({closed_seen_ports, closed_event_b, closed_event_a}),
        .destination_clock   (acc_clock),
        .destination_reset_n (acc_reset_n),
        .destination_valid   (closed_arrived_unused),
        .destination_data    ({closed_seen_acc, closed_event_b_acc, closed_event_a_acc})
    );

    // A table lost in an SDRAM reset stops the merge until the next swap
    wire table_lost;

    sync_bit table_lost_sync (
        .clock   (acc_clock),
        .reset_n (acc_reset_n),
        .in      (table_lost),
        .out     (table_lost_acc)
    );

    sector_scheduler #(
        .LEVEL_WIDTH (11),
        .COUNT_WIDTH (COUNT_WIDTH)
    ) scheduler (
        .clock                   (acc_clock),
        .reset_n                 (acc_reset_n),
        .port_a_valid            (port_a_valid),
        .port_a_ready            (port_a_ready),
        .port_a_data             (port_a_data),
        .port_a_last             (port_a_last),
        .port_a_level            (port_a_level),
        .port_a_locked           (port_a_locked_acc),
        .port_b_valid            (port_b_valid),
        .port_b_ready            (port_b_ready),
        .port_b_data             (port_b_data),
        .port_b_last             (port_b_last),
        .port_b_level            (port_b_level),
        .port_b_locked           (port_b_locked_acc),
        .seed_valid              (seed_valid),
        .seed_ready              (seed_ready),
        .seed_data               (seed_data),
        .seed_last               (seed_last),
        .request_valid           (group_request_valid),
        .request_ready           (group_request_ready),
        .request_sector          (group_request_sector),
        .request_bank            (group_request_bank),
        .request_port            (group_request_port),
        .request_group           (group_request_group),
        .swap_marker_valid       (swap_marker_valid),
        .swap_marker_ready       (swap_marker_ready),
        .swap_marker_bank        (swap_marker_bank),
        .swap_pending            (swap_pending),
        .swap_event              (swap_event),
        .swap_draining           (swap_draining),
        .refusal_toggle          (swap_refusal),
        .held_table              (held_table),
        .held_bank               (held_bank),
        .held_pending            (held_pending),
        .held_event              (held_event),
        .held_draining           (held_draining),
        .held_refusal            (held_refusal),
        .held_seen               (held_seen),
        .held_newest             (held_newest),
        .held_origin             (held_origin),
        .held_started            (held_started),
        .held_valid              (held_valid),
        .table_lost              (table_lost_acc),
        .table_valid             (scheduler_table_valid),
        .active_bank             (scheduler_active_bank),
        .event_seen              (scheduler_event_seen),
        .newest_event            (scheduler_newest_event),
        .origin_event            (scheduler_origin_event),
        .port_started            (scheduler_port_started),
        .state_valid             (scheduler_state_valid),
        .closed_seen             (closed_seen_acc),
        .closed_event_a          (closed_event_a_acc),
        .closed_event_b          (closed_event_b_acc),
        .retire_running          (fit_running_acc),
        .retired_seeds_a_gray    (retired_seeds_a_acc),
        .retired_seeds_b_gray    (retired_seeds_b_acc),
        .retired_groups_a_gray   (retired_groups_a_acc),
        .retired_groups_b_gray   (retired_groups_b_acc),
        .delivered_groups_a_gray (delivered_groups_a_acc),
        .delivered_groups_b_gray (delivered_groups_b_acc),
        .busy_seeds              (acc_busy_seeds),
        .busy_groups             (acc_busy_groups),
        .busy_port_seeds         (acc_busy_port_seeds),
        .busy_port_groups        (acc_busy_port_groups),
        .busy_a                  (busy_a),
        .busy_b                  (busy_b),
        .backlog_seeds           (backlog_seeds_unused),
        .backlog_groups          (backlog_groups_unused),
        .port_a_down             (port_a_down),
        .port_b_down             (port_b_down),
        .retrain_a               (port_a_retrain),
        .retrain_b               (port_b_retrain),
        .merged_seeds_a          ({merged_seeds_a_unused, merged_seed_a_bit}),
        .merged_seeds_b          ({merged_seeds_b_unused, merged_seed_b_bit}),
        .merged_groups           (merged_groups_unused),
        .swaps_applied           (swaps_applied_unused)
    );

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    // No seed enters the accumulators before the geometry registers have
    // arrived from the fit domain.
    wire        cluster_seed_valid = seed_valid && acc_config_loaded;
    wire        cluster_seed_ready;
    wire        fit_row_valid;
    wire        fit_row_ready;
    wire [71:0] fit_row_data;
    wire        fit_row_last;

    assign seed_ready = cluster_seed_ready && acc_config_loaded;

    accumulator_cluster accumulators (
        .clock            (acc_clock),
        .reset_n          (acc_reset_n),
        .inv_r_ref        (acc_inv_r_ref),
        .inv_r            (acc_inv_r),
        .step             (acc_step),
        .angle_shift      (acc_angle_shift),
        .min_layers_three (acc_min_layers_three),
        .seed_valid       (cluster_seed_valid),
        .seed_ready       (cluster_seed_ready),
        .seed_data        (seed_data),
        .seed_last        (seed_last),
        .fit_valid        (fit_row_valid),
        .fit_ready        (fit_row_ready),
        .fit_data         (fit_row_data),
        .fit_last         (fit_row_last)
    );

    // ------------------------------------------------------------------------
    // Crossings into the fit domain
    // ------------------------------------------------------------------------

    wire        slot_valid;
    wire        slot_ready;
    wire [71:0] slot_data;
    wire        slot_last;
    wire [9:0]  fit_fifo_write_level_unused;
    wire [9:0]  fit_fifo_read_level_unused;

    dual_clock_fifo #(
        .WIDTH      (73),
        .DEPTH_LOG2 (9)
    ) fit_fifo (
        .write_clock   (acc_clock),
        .write_reset_n (acc_reset_n),
        .write_valid   (fit_row_valid),
        .write_ready   (fit_row_ready),
        .write_data    ({fit_row_last, fit_row_data}),
        .write_level   (fit_fifo_write_level_unused),
        .read_clock    (fit_clock),
        .read_reset_n  (fit_reset_n),
        .read_valid    (slot_valid),
        .read_ready    (slot_ready),
        .read_data     ({slot_last, slot_data}),
        .read_level    (fit_fifo_read_level_unused)
    );

    wire        request_valid;
    wire        request_ready;
    wire [11:0] request_sector;
    wire        request_bank;
    wire        request_port;
    wire [7:0]  request_group;
    wire [4:0]  request_write_level_unused;
    wire [4:0]  request_read_level_unused;

    dual_clock_fifo #(
        .WIDTH      (22),
        .DEPTH_LOG2 (4)
    ) request_fifo (
        .write_clock   (acc_clock),
        .write_reset_n (acc_reset_n),
        .write_valid   (group_request_valid),
        .write_ready   (group_request_ready),
        .write_data    ({group_request_group, group_request_port, group_request_bank,
                         group_request_sector}),
        .write_level   (request_write_level_unused),
        .read_clock    (fit_clock),
        .read_reset_n  (fit_reset_n),
        .read_valid    (request_valid),
        .read_ready    (request_ready),
        .read_data     ({request_group, request_port, request_bank, request_sector}),
        .read_level    (request_read_level_unused)
    );

    // ------------------------------------------------------------------------
    // Bank state
    // ------------------------------------------------------------------------

    wire swap_toggle;
    wire standby_bank;
    wire release_toggle;
    wire refusal_toggle;
    wire fit_table_valid_unused;
    wire fit_active_bank;
    wire cache_release;
    wire cache_released_bank;

    bank_state banks (
        .fit_clock           (fit_clock),
        .bank_reset_n        (bank_reset_n),
        .acc_clock           (acc_clock),
        .acc_reset_n         (acc_reset_n),
        .swap_toggle         (swap_toggle),
        .standby_bank        (standby_bank),
        .release_toggle      (release_toggle),
        .refusal_toggle      (refusal_toggle),
        .table_valid         (scheduler_table_valid),
        .active_bank         (scheduler_active_bank),
        .swap_pending        (swap_pending),
        .swap_event          (swap_event),
        .swap_draining       (swap_draining),
        .swap_refusal        (swap_refusal),
        .event_seen          (scheduler_event_seen),
        .newest_event        (scheduler_newest_event),
        .origin_event        (scheduler_origin_event),
        .port_started        (scheduler_port_started),
        .state_valid         (scheduler_state_valid),
        .swap_marker_valid   (swap_marker_valid),
        .swap_marker_ready   (swap_marker_ready),
        .swap_marker_bank    (swap_marker_bank),
        .held_table          (held_table),
        .held_bank           (held_bank),
        .held_pending        (held_pending),
        .held_event          (held_event),
        .held_draining       (held_draining),
        .held_refusal        (held_refusal),
        .held_seen           (held_seen),
        .held_newest         (held_newest),
        .held_origin         (held_origin),
        .held_started        (held_started),
        .held_valid          (held_valid),
        .fit_table_valid     (fit_table_valid_unused),
        .fit_active_bank     (fit_active_bank),
        .cache_release       (cache_release),
        .cache_released_bank (cache_released_bank)
    );

    // ------------------------------------------------------------------------
    // Constant cache
    // ------------------------------------------------------------------------

    wire         dispatch_valid;
    wire         dispatch_ready;
    wire [71:0]  dispatch_data;
    wire         dispatch_last;

    wire         set_request_valid;
    wire         set_request_ready;
    wire [12:0]  set_request;
    wire         set_word_valid;
    wire         set_word_ready;
    wire [31:0]  set_word;
    wire         set_word_last;

    wire         const_valid;
    wire [1:0]   const_slot;
    wire [3:0]   const_beat;
    wire [215:0] const_data;

    wire         retire_valid;
    wire [1:0]   retire_slot;
    wire         cache_hit;
    wire         cache_miss;

    constant_cache #(
        .COUNT_WIDTH (COUNT_WIDTH)
    ) cache (
        .clock                   (fit_clock),
        .reset_n                 (fit_reset_n),
        .upstream_running        (acc_running_fit),
        .memory_running          (sdram_running_fit),
        .request_valid           (request_valid),
        .request_ready           (request_ready),
        .request_sector          (request_sector),
        .request_bank            (request_bank),
        .request_port            (request_port),
        .request_group           (request_group),
        .slot_in_valid           (slot_valid),
        .slot_in_ready           (slot_ready),
        .slot_in_data            (slot_data),
        .slot_in_last            (slot_last),
        .slot_out_valid          (dispatch_valid),
        .slot_out_ready          (dispatch_ready),
        .slot_out_data           (dispatch_data),
        .slot_out_last           (dispatch_last),
        .read_request_valid      (set_request_valid),
        .read_request_ready      (set_request_ready),
        .read_request_set        (set_request),
        .read_data_valid         (set_word_valid),
        .read_data_ready         (set_word_ready),
        .read_data               (set_word),
        .read_data_last          (set_word_last),
        .const_valid             (const_valid),
        .const_slot              (const_slot),
        .const_beat              (const_beat),
        .const_data              (const_data),
        .bank_release            (cache_release),
        .released_bank           (cache_released_bank),
        .retire_valid            (retire_valid),
        .retire_slot             (retire_slot),
        .delivered_groups_a_gray (delivered_groups_a_gray),
        .delivered_groups_b_gray (delivered_groups_b_gray),
        .cache_hit               (cache_hit),
        .cache_miss              (cache_miss)
    );

    // ------------------------------------------------------------------------
    // Fit cluster
    // ------------------------------------------------------------------------

    wire        result_valid;
    wire        result_ready;
    wire [71:0] result_descriptor;
    wire        result_track;
    wire [2:0]  result_set_index;
    wire [19:0] result_hits;
    wire [23:0] result_chi2;
    wire [3:0]  result_set_count;
    wire [89:0] result_parameters;
    wire [31:0] rotation_stall_cycles_unused;
    wire [31:0] rotation_stall_slots_unused;

    fit_cluster fitters (
        .clock                 (fit_clock),
        .reset_n               (fit_reset_n),
        .slot_valid            (dispatch_valid),
        .slot_ready            (dispatch_ready),
        .slot_data             (dispatch_data),
        .slot_last             (dispatch_last),
        .const_valid           (const_valid),
        .const_slot            (const_slot),
        .const_beat            (const_beat),
        .const_data            (const_data),
        .chi2_cut              (chi2_cut),
        .result_valid          (result_valid),
        .result_ready          (result_ready),
        .result_descriptor     (result_descriptor),
        .result_track          (result_track),
        .result_set_index      (result_set_index),
        .result_hits           (result_hits),
        .result_chi2           (result_chi2),
        .result_set_count      (result_set_count),
        .result_parameters     (result_parameters),
        .retire_valid          (retire_valid),
        .retire_slot           (retire_slot),
        .rotation_stall_cycles (rotation_stall_cycles_unused),
        .rotation_stall_slots  (rotation_stall_slots_unused)
    );

    // ------------------------------------------------------------------------
    // Output framer and link
    // ------------------------------------------------------------------------

    wire        record_valid;
    wire        record_ready;
    wire [15:0] record_data;
    wire [10:0] record_write_level;
    wire        link_record_valid;
    wire        link_record_ready;
    wire [15:0] link_record_data;
    wire [10:0] link_record_level;

    wire        track_written;
    wire        no_track_written;
    wire        retire_seed_a_unused;
    wire        retire_seed_b_unused;
    wire        retire_group_a_unused;
    wire        retire_group_b_unused;
    wire [31:0] records_written_unused;
    wire [31:0] records_cut_unused;
    wire        port_a_down_fit;
    wire        port_b_down_fit;

    sync_bit #(.WIDTH(2)) down_sync (
        .clock   (fit_clock),
        .reset_n (fit_reset_n),
        .in      ({port_b_down, port_a_down}),
        .out     ({port_b_down_fit, port_a_down_fit})
    );

    wire        sent_update;
    wire        sent_any;
    wire [5:0]  sent_sequence;
    wire [1:0]  sent_seen;
    wire [15:0] sent_event_a;
    wire [15:0] sent_event_b;

    output_framer #(
        .LEVEL_WIDTH (11),
        .COUNT_WIDTH (COUNT_WIDTH)
    ) framer (
        .clock                 (fit_clock),
        .reset_n               (framer_reset_n),
        .result_valid          (result_valid),
        .result_ready          (result_ready),
        .result_descriptor     (result_descriptor),
        .result_track          (result_track),
        .result_set_index      (result_set_index),
        .result_hits           (result_hits),
        .result_chi2           (result_chi2),
        .result_set_count      (result_set_count),
        .result_parameters     (result_parameters),
        .port_a_down           (port_a_down_fit),
        .port_b_down           (port_b_down_fit),
        .record_valid          (record_valid),
        .record_ready          (record_ready),
        .record_data           (record_data),
        .record_level          (record_write_level),
        .sent_update           (sent_update),
        .sent_any              (sent_any),
        .sent_sequence         (sent_sequence),
        .sent_seen             (sent_seen),
        .sent_event_a          (sent_event_a),
        .sent_event_b          (sent_event_b),
        .retire_seed_a         (retire_seed_a_unused),
        .retire_seed_b         (retire_seed_b_unused),
        .retire_group_a        (retire_group_a_unused),
        .retire_group_b        (retire_group_b_unused),
        .retired_seeds_a_gray  (retired_seeds_a_gray),
        .retired_seeds_b_gray  (retired_seeds_b_gray),
        .retired_groups_a_gray (retired_groups_a_gray),
        .retired_groups_b_gray (retired_groups_b_gray),
        .closed_seen_ports     (closed_seen_ports),
        .closed_event_a        (closed_event_a),
        .closed_event_b        (closed_event_b),
        .decided_event_a       (decided_event_a),
        .decided_event_b       (decided_event_b),
        .track_written         (track_written),
        .no_track_written      (no_track_written),
        .records_written       (records_written_unused),
        .records_cut           (records_cut_unused)
    );

    dual_clock_fifo #(
        .WIDTH           (16),
        .DEPTH_LOG2      (10),
        .OUTPUT_REGISTER (1)
    ) record_fifo (
        .write_clock   (fit_clock),
        .write_reset_n (framer_reset_n),
        .write_valid   (record_valid),
        .write_ready   (record_ready),
        .write_data    (record_data),
        .write_level   (record_write_level),
        .read_clock    (tx_word_clock),
        .read_reset_n  (tx_reset_n),
        .read_valid    (link_record_valid),
        .read_ready    (link_record_ready),
        .read_data     (link_record_data),
        .read_level    (link_record_level)
    );

    sent_records sent (
        .clock         (tx_word_clock),
        .reset_n       (tx_reset_n),
        .kept_reset_n  (sent_reset_n),
        .word_valid    (link_record_valid && link_record_ready),
        .word_data     (link_record_data),
        .fit_clock     (fit_clock),
        .fit_reset_n   (framer_reset_n),
        .sent_update   (sent_update),
        .sent_any      (sent_any),
        .sent_sequence (sent_sequence),
        .sent_seen     (sent_seen),
        .sent_event_a  (sent_event_a),
        .sent_event_b  (sent_event_b)
    );

    wire record_error_unused;

    link_transmitter #(
        .LEVEL_WIDTH (11)
    ) transmitter (
        .clock         (tx_word_clock),
        .edge_clock    (tx_edge_clock),
        .gearing_reset (tx_gearing_reset),
        .reset_n       (tx_reset_n),
        .record_valid  (link_record_valid),
        .record_ready  (link_record_ready),
        .record_data   (link_record_data),
        .record_level  (link_record_level),
        .tx_data       (tx_data),
        .tx_clock      (tx_clock),
        .record_error  (record_error_unused)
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
    wire [31:0] bus_read_data;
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

    // Counted events of other domains
    wire seed_in_a;
    wire seed_in_b;
    wire crc_error_a_fit;
    wire crc_error_b_fit;
    wire sequence_error_a_fit;
    wire sequence_error_b_fit;
    wire framing_error_a_fit;
    wire framing_error_b_fit;
    reg  merged_a_parity;
    reg  merged_b_parity;

    always @(posedge acc_clock or negedge acc_reset_n) begin
        if (!acc_reset_n) begin
            merged_a_parity <= 1'b0;
            merged_b_parity <= 1'b0;
        end else begin
            merged_a_parity <= merged_seed_a_bit;
            merged_b_parity <= merged_seed_b_bit;
        end
    end

    event_crossing seeds_a_events (
        .source_clock        (acc_clock),
        .source_reset_n      (acc_reset_n),
        .source_event        (merged_seed_a_bit != merged_a_parity),
        .destination_clock   (fit_clock),
        .destination_reset_n (fit_reset_n),
        .destination_event   (seed_in_a)
    );

    event_crossing seeds_b_events (
        .source_clock        (acc_clock),
        .source_reset_n      (acc_reset_n),
        .source_event        (merged_seed_b_bit != merged_b_parity),
        .destination_clock   (fit_clock),
        .destination_reset_n (fit_reset_n),
        .destination_event   (seed_in_b)
    );

    event_crossing crc_a_events (
        .source_clock        (rx_a_word_clock),
        .source_reset_n      (rx_a_reset_n),
        .source_event        (crc_error_a),
        .destination_clock   (fit_clock),
        .destination_reset_n (fit_reset_n),
        .destination_event   (crc_error_a_fit)
    );

    event_crossing crc_b_events (
        .source_clock        (rx_b_word_clock),
        .source_reset_n      (rx_b_reset_n),
        .source_event        (crc_error_b),
        .destination_clock   (fit_clock),
        .destination_reset_n (fit_reset_n),
        .destination_event   (crc_error_b_fit)
    );

    event_crossing sequence_a_events (
        .source_clock        (rx_a_word_clock),
        .source_reset_n      (rx_a_reset_n),
        .source_event        (sequence_error_a),
        .destination_clock   (fit_clock),
        .destination_reset_n (fit_reset_n),
        .destination_event   (sequence_error_a_fit)
    );

    event_crossing sequence_b_events (
        .source_clock        (rx_b_word_clock),
        .source_reset_n      (rx_b_reset_n),
        .source_event        (sequence_error_b),
        .destination_clock   (fit_clock),
        .destination_reset_n (fit_reset_n),
        .destination_event   (sequence_error_b_fit)
    );

    event_crossing framing_a_events (
        .source_clock        (rx_a_word_clock),
        .source_reset_n      (rx_a_reset_n),
        .source_event        (framing_error_a),
        .destination_clock   (fit_clock),
        .destination_reset_n (fit_reset_n),
        .destination_event   (framing_error_a_fit)
    );

    event_crossing framing_b_events (
        .source_clock        (rx_b_word_clock),
        .source_reset_n      (rx_b_reset_n),
        .source_event        (framing_error_b),
        .destination_clock   (fit_clock),
        .destination_reset_n (fit_reset_n),
        .destination_event   (framing_error_b_fit)
    );

    wire       load_error;
    wire       standby_writable;
    wire       sdram_ready;
    wire [7:0] words_written_gray;
    wire [7:0] writes_refused_gray;
    wire [7:0] swaps_passed_gray;
    wire [7:0] swaps_refused_gray;
    wire [7:0] refreshes_gray;
    wire       table_lost_fit_unused;

    register_file registers (
        .clock                   (fit_clock),
        .reset_n                 (fit_reset_n),
        .bus_write               (bus_write),
        .bus_read                (bus_read),
        .bus_address             (bus_address),
        .bus_write_data          (bus_write_data),
        .bus_marker_pushed       (bus_marker_pushed),
        .bus_read_data           (bus_read_data),
        .active_bank             (fit_active_bank),
        .port_a_locked           (port_a_locked_fit),
        .port_b_locked           (port_b_locked_fit),
        .loader_load_error       (load_error),
        .loader_table_lost       (table_lost),
        .loader_standby_writable (standby_writable),
        .sdram_ready             (sdram_ready),
        .sdram_running           (sdram_running_fit),
        .words_written_gray      (words_written_gray),
        .writes_refused_gray     (writes_refused_gray),
        .swaps_passed_gray       (swaps_passed_gray),
        .swaps_refused_gray      (swaps_refused_gray),
        .refreshes_gray          (refreshes_gray),
        .loader_drops_gray       (loader_drops_gray),
        .seed_in_a               (seed_in_a),
        .seed_in_b               (seed_in_b),
        .track_out               (track_written),
        .no_track_out            (no_track_written),
        .crc_error_a             (crc_error_a_fit),
        .crc_error_b             (crc_error_b_fit),
        .sequence_error_a        (sequence_error_a_fit),
        .sequence_error_b        (sequence_error_b_fit),
        .framing_error_a         (framing_error_a_fit),
        .framing_error_b         (framing_error_b_fit),
        .cache_hit               (cache_hit),
        .cache_miss              (cache_miss),
        .chi2_cut                (chi2_cut),
        .inv_r_ref               (inv_r_ref),
        .inv_r0                  (inv_r0),
        .inv_r1                  (inv_r1),
        .inv_r2                  (inv_r2),
        .inv_r3                  (inv_r3),
        .step0                   (step0),
        .step1                   (step1),
        .step2                   (step2),
        .step3                   (step3),
        .angle_shift             (angle_shift),
        .min_layers_three        (min_layers_three),
        .busy_seeds              (busy_seeds),
        .busy_groups             (busy_groups),
        .busy_port_seeds         (busy_port_seeds),
        .busy_port_groups        (busy_port_groups),
        .table_lost              (table_lost_fit_unused),
        .irq                     (irq)
    );

    // ------------------------------------------------------------------------
    // Constant table store
    // ------------------------------------------------------------------------

    wire [31:0] sdram_dq_out;
    wire        sdram_dq_enable;

    table_memory table_store (
        .sdram_clock          (sdram_core_clock),
        .sdram_reset_n        (sdram_reset_n),
        .fit_clock            (fit_clock),
        .fit_reset_n          (fit_reset_n),
        .bank_reset_n         (bank_reset_request_n),
        .qspi_sck             (qspi_sck),
        .loader_valid         (loader_valid),
        .loader_ready         (loader_ready),
        .loader_data          (loader_data),
        .loader_attempts_gray (loader_attempts_gray),
        .request_valid        (set_request_valid),
        .request_ready        (set_request_ready),
        .request_set          (set_request),
        .response_valid       (set_word_valid),
        .response_ready       (set_word_ready),
        .response_data        (set_word),
        .response_last        (set_word_last),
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
        .sdram_dq_in          (sdram_dq)
    );

    assign sdram_dq = sdram_dq_enable ? sdram_dq_out : 32'bz;

endmodule
