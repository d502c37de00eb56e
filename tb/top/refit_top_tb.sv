// ============================================================================
// refit_top_tb.sv  Top-level testbench against the model's vectors
// ============================================================================

`timescale 1ps/1fs

// ----------------------------------------------------------------------------
// Paths into refit_top
// ----------------------------------------------------------------------------
// The synthesized netlist keeps none of these paths. Its run points them at
// idle testbench signals, so only cases that need no path can run on it.
`ifdef NETLIST
`define RESET_RX_A      netlist_probe
`define RESET_RX_B      netlist_probe
`define RESET_ACC       netlist_probe
`define RESET_FIT       netlist_probe
`define RESET_SDRAM     netlist_probe
`define TRANSMIT_LOCK   netlist_probe
`define TRANSMIT_PLL    netlist_probe
`define TX_CLOCK        netlist_probe
`define RECORD_WRITE    netlist_probe
`define RECORD_READY    netlist_probe
`define RECORD_WORD     netlist_probe_word
`define RESET_QSPI      netlist_probe
`define CORE_LOCKED     netlist_probe
`define TRANSMIT_LOCKED netlist_probe
`define FIT_CLOCK       netlist_probe
`define DISPATCH_VALID  netlist_probe
`define DISPATCH_READY  netlist_probe
`define DISPATCH_DATA   netlist_probe_word
`define DISPATCH_LAST   netlist_probe
`define BROADCAST_VALID netlist_probe
`define BROADCAST_SLOT  netlist_probe
`define BROADCAST_BEAT  netlist_probe_word
`define SLOT_FILL_START netlist_probe
`define SLOT_FILL_SLOT  netlist_probe
`define BANK_RELEASE    netlist_probe
`define RELEASED_BANK   netlist_probe
`define SLOT_BANK(k)    netlist_probe
`define LOADER_LEVEL    netlist_probe_word
`define OLD_LEFT_A      netlist_probe_word
`define OLD_LEFT_B      netlist_probe_word
`define READS_IN_FLIGHT netlist_probe
`define WORD_DROPPED    netlist_probe
`define ACC_CLOCK       netlist_probe
`define SWAP_DRAINING   netlist_probe
`define SWAP_TOGGLE     netlist_probe
`define SWAP_OPEN       netlist_probe
`define REOPEN_TOGGLE   netlist_probe
`define STANDBY_BANK    netlist_probe
`define GROUP_ADMITTED(p)  netlist_probe
`define ADMIT_GROUP(p)     netlist_probe
`define HEAD_ROW(p)        netlist_probe_word
`define GROUPS_TOTAL       netlist_probe_word
`define BUSY_GROUPS_SET    netlist_probe_word
`define PORT_CLOCK_A       netlist_probe
`define PORT_CLOCK_B       netlist_probe
`define PORT_RESET_A       netlist_probe
`define PORT_RESET_B       netlist_probe
`define ROW_WRITE_A        netlist_probe
`define ROW_WRITE_B        netlist_probe
`define ROW_A              netlist_probe_word
`define ROW_B              netlist_probe_word
`define BLOCK_TAKE(p)      netlist_probe
`define BLOCK_ROW(p)       netlist_probe_word
`endif

// Only reset_n and qspi_cs_n reach a domain reset from the pins. The other
// domain resets are forced at the input of the domain's reset_sync, so that
// the release still passes its two flops. The tx domain is reset alone only
// by a loss of transmit PLL lock, so its reset enters at the lock
// synchronizer of the transmit start-up sequence, and the PLL output is
// stopped meanwhile.
`ifndef RESET_RX_A
`define RESET_RX_A      dut.port_a.port_reset.reset_in_n
`endif
`ifndef RESET_RX_B
`define RESET_RX_B      dut.port_b.port_reset.reset_in_n
`endif
`ifndef RESET_ACC
`define RESET_ACC       dut.acc_reset.reset_in_n
`endif
`ifndef RESET_FIT
`define RESET_FIT       dut.fit_reset.reset_in_n
`endif
`ifndef RESET_SDRAM
`define RESET_SDRAM     dut.sdram_reset.reset_in_n
`endif
`ifndef TRANSMIT_LOCK
`define TRANSMIT_LOCK   dut.transmit.lock_sync.reset_in_n
`endif
`ifndef TRANSMIT_PLL
`define TRANSMIT_PLL    dut.transmit.pll_clock
`endif
`ifndef TX_CLOCK
`define TX_CLOCK        dut.tx_word_clock
`endif
`ifndef RESET_QSPI
`define RESET_QSPI      dut.qspi.qspi_reset_n
`endif
`ifndef CORE_LOCKED
`define CORE_LOCKED     dut.clocks.locked
`endif
`ifndef TRANSMIT_LOCKED
`define TRANSMIT_LOCKED dut.transmit.locked
`endif

// Write side of the record FIFO, in the fit clock
`ifndef RECORD_WRITE
`define RECORD_WRITE    (dut.record_valid && dut.record_ready)
`endif
`ifndef RECORD_READY
`define RECORD_READY    dut.record_ready
`endif
`ifndef RECORD_WORD
`define RECORD_WORD     dut.record_data
`endif

// Constant cache and dispatch, seen by the bank protocol cases where the
// pins cannot show them
`ifndef FIT_CLOCK
`define FIT_CLOCK       dut.fit_clock
`endif
`ifndef DISPATCH_VALID
`define DISPATCH_VALID  dut.dispatch_valid
`endif
`ifndef DISPATCH_READY
`define DISPATCH_READY  dut.dispatch_ready
`endif
`ifndef DISPATCH_DATA
`define DISPATCH_DATA   dut.dispatch_data
`endif
`ifndef DISPATCH_LAST
`define DISPATCH_LAST   dut.dispatch_last
`endif
`ifndef BROADCAST_VALID
`define BROADCAST_VALID dut.const_valid
`endif
`ifndef BROADCAST_SLOT
`define BROADCAST_SLOT  dut.const_slot
`endif
`ifndef BROADCAST_BEAT
`define BROADCAST_BEAT  dut.const_beat
`endif
`ifndef SLOT_FILL_START
`define SLOT_FILL_START (dut.cache.action_hit || dut.cache.action_miss || dut.cache.action_attach)
`endif
`ifndef SLOT_FILL_SLOT
`define SLOT_FILL_SLOT  dut.cache.action_slot
`endif
`ifndef BANK_RELEASE
`define BANK_RELEASE    dut.cache.invalidate
`endif
`ifndef RELEASED_BANK
`define RELEASED_BANK   dut.cache.invalidated_bank
`endif
`ifndef SLOT_BANK
`define SLOT_BANK(k)    dut.cache.slot_bank[k]
`endif
`ifndef LOADER_LEVEL
`define LOADER_LEVEL    dut.table_store.item_level
`endif
`ifndef READS_IN_FLIGHT
`define READS_IN_FLIGHT (dut.cache.read_count == 2'd2 && dut.table_store.controller.state == 4'd9 && \
                         dut.table_store.controller.count < 7'd20)
`endif
`ifndef WORD_DROPPED
`define WORD_DROPPED    dut.cache.word_dropped
`endif

// Bank state handshakes, seen by the cases that reset one side of them
`ifndef ACC_CLOCK
`define ACC_CLOCK       dut.acc_clock
`endif
`ifndef SWAP_DRAINING
`define SWAP_DRAINING   dut.scheduler.swap_draining
`endif
`ifndef SWAP_TOGGLE
`define SWAP_TOGGLE     dut.swap_toggle
`endif
`ifndef SWAP_OPEN
`define SWAP_OPEN       dut.banks.swap_open
`endif
`ifndef REOPEN_TOGGLE
`define REOPEN_TOGGLE   dut.release_toggle
`endif
`ifndef STANDBY_BANK
`define STANDBY_BANK    dut.standby_bank
`endif
`ifndef OLD_LEFT_A
`define OLD_LEFT_A      dut.scheduler.old_left_a
`endif
`ifndef OLD_LEFT_B
`define OLD_LEFT_B      dut.scheduler.old_left_b
`endif

// Group admission and the group backlog compare that raises busy
`ifndef GROUP_ADMITTED
`define GROUP_ADMITTED(p)  dut.scheduler.group_admitted[p]
`endif
`ifndef ADMIT_GROUP
`define ADMIT_GROUP(p)     ((p) ? dut.scheduler.admit_group_b : dut.scheduler.admit_group_a)
`endif
`ifndef HEAD_ROW
`define HEAD_ROW(p)        dut.scheduler.head_data[(p)*72 +: 72]
`endif
`ifndef GROUPS_TOTAL
`define GROUPS_TOTAL       dut.scheduler.groups_total
`endif
`ifndef BUSY_GROUPS_SET
`define BUSY_GROUPS_SET    dut.scheduler.busy_groups
`endif

// Port buffer writes in the port clock and whole blocks into the scheduler
`ifndef PORT_CLOCK_A
`define PORT_CLOCK_A       dut.rx_a_word_clock
`endif
`ifndef PORT_CLOCK_B
`define PORT_CLOCK_B       dut.rx_b_word_clock
`endif
`ifndef PORT_RESET_A
`define PORT_RESET_A       dut.rx_a_reset_n
`endif
`ifndef PORT_RESET_B
`define PORT_RESET_B       dut.rx_b_reset_n
`endif
`ifndef ROW_WRITE_A
`define ROW_WRITE_A        (dut.port_a.row_valid && dut.port_a.row_ready)
`endif
`ifndef ROW_WRITE_B
`define ROW_WRITE_B        (dut.port_b.row_valid && dut.port_b.row_ready)
`endif
`ifndef ROW_A
`define ROW_A              dut.port_a.row_data
`endif
`ifndef ROW_B
`define ROW_B              dut.port_b.row_data
`endif
`ifndef BLOCK_TAKE
`define BLOCK_TAKE(p)      ((p) ? dut.port_b_valid && dut.port_b_ready && dut.port_b_last \
                                : dut.port_a_valid && dut.port_a_ready && dut.port_a_last)
`endif
`ifndef BLOCK_ROW
`define BLOCK_ROW(p)       ((p) ? dut.port_b_data : dut.port_a_data)
`endif

module refit_top_tb #(
    // Lane i at [16i+15:16i], at most one word (8,333 ps)
    parameter [127:0] LANE_SKEW_A_PS   = {16'd7900, 16'd2600, 16'd5400, 16'd300,
                                          16'd8300, 16'd1800, 16'd6700, 16'd0},
    parameter [127:0] LANE_SKEW_B_PS   = {16'd1200, 16'd8100, 16'd0,    16'd4400,
                                          16'd2900, 16'd7300, 16'd500,  16'd6100},
    parameter integer CLOCK_DELAY_A_PS = 0,
    parameter integer CLOCK_DELAY_B_PS = 0,
    parameter integer JITTER_PS        = 20,
    parameter integer BUSY_REACTION_PS = 500000,
    // Board round trip of the SDRAM, the shortest of the I/O timing
    // specification, section 3.2 (K = 2.5 ns)
    parameter integer SDRAM_OUT_DELAY_PS = 1900,
    parameter integer SDRAM_IN_DELAY_PS  = 600
);

`ifdef NETLIST
    logic        netlist_probe      = 1'b0;
    logic [71:0] netlist_probe_word = 72'd0;
`endif

    localparam real    NS          = 1000.0;
    localparam real    US          = 1.0e6;
    localparam real    WORD_PS     = 1.0e6 / 120.0;
    localparam integer MAX_WORDS   = 16384;
    localparam integer MAX_RECORDS = 2048;
    localparam integer MAX_SETS    = 128;
    localparam integer MAX_LOADS   = 3;
    localparam integer SET_WORDS   = 160;
    localparam integer SDRAM_WORDS = 90;
    localparam integer SINK_WORDS  = 1 << 18;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [15:0] REGISTER_ID               = 16'h0000;
    localparam [15:0] REGISTER_CONTROL          = 16'h0004;
    localparam [15:0] REGISTER_STATUS           = 16'h0008;
    localparam [15:0] REGISTER_IRQ_ENABLE       = 16'h000C;
    localparam [15:0] REGISTER_IRQ_PENDING      = 16'h0010;
    localparam [15:0] REGISTER_SCRATCH          = 16'h0014;
    localparam [15:0] REGISTER_CHI2_CUT         = 16'h0020;
    localparam [15:0] REGISTER_INV_R_REF        = 16'h0024;
    localparam [15:0] REGISTER_INV_R0           = 16'h0028;
    localparam [15:0] REGISTER_STEP0            = 16'h0038;
    localparam [15:0] REGISTER_ANGLE_SHIFT      = 16'h0048;
    localparam [15:0] REGISTER_MIN_LAYERS_THREE = 16'h004C;
    localparam [15:0] REGISTER_BUSY_SEEDS       = 16'h0050;
    localparam [15:0] REGISTER_BUSY_GROUPS      = 16'h0054;
    localparam [15:0] REGISTER_BUSY_PORT_SEEDS  = 16'h0058;
    localparam [15:0] REGISTER_BUSY_PORT_GROUPS = 16'h005C;
    localparam [15:0] REGISTER_COUNTERS         = 16'h0080;

    localparam [31:0] CONTROL_SWAP             = 32'h1;
    localparam [31:0] CONTROL_CLEAR_LOAD_ERROR = 32'h2;
    localparam [31:0] CONTROL_CLEAR_COUNTERS   = 32'h4;
    localparam [31:0] CONTROL_CLEAR_RESET_SEEN = 32'h8;

    localparam integer STATUS_WRITABLE    = 0;
    localparam integer STATUS_ACTIVE_BANK = 1;
    localparam integer STATUS_PENDING     = 2;
    localparam integer STATUS_LOAD_ERROR  = 3;
    localparam integer STATUS_TABLE_LOST  = 4;
    localparam integer STATUS_LOCKED_A    = 5;
    localparam integer STATUS_LOCKED_B    = 6;
    localparam integer STATUS_SDRAM_READY = 7;
    localparam integer STATUS_RESET_SEEN  = 8;

    localparam integer COUNTER_SEEDS_A   = 0;
    localparam integer COUNTER_SEEDS_B   = 1;
    localparam integer COUNTER_TRACKS    = 2;
    localparam integer COUNTER_NO_TRACKS = 3;
    localparam integer COUNTER_CRC_A     = 4;
    localparam integer COUNTER_CRC_B     = 5;
    localparam integer COUNTER_SEQ_A     = 6;
    localparam integer COUNTER_SEQ_B     = 7;
    localparam integer COUNTER_FRAME_A   = 8;
    localparam integer COUNTER_FRAME_B   = 9;
    localparam integer COUNTER_REFUSED_WRITES = 10;
    localparam integer COUNTER_LOADER_WORDS   = 11;
    localparam integer COUNTER_CACHE_HITS     = 13;
    localparam integer COUNTER_CACHE_MISSES   = 14;
    localparam integer COUNTER_REFUSED_SWAPS  = 15;

    // ------------------------------------------------------------------------
    // Board
    // ------------------------------------------------------------------------
    reg         board_clock = 1'b0;
    reg         reset_n     = 1'b0;
    wire        irq;
    wire        qspi_sck, qspi_cs_n;
    wire [3:0]  qspi_io;
    wire [7:0]  rx_a_data, rx_b_data;
    wire        rx_a_clock, rx_b_clock, rx_a_busy, rx_b_busy;
    wire [3:0]  tx_data;
    wire        tx_clock;
    wire        sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_address;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;

    always #(20.0 * NS) board_clock = ~board_clock;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : qspi_pulls
            pullup (qspi_io[g]);
        end
        for (g = 0; g < 32; g = g + 1) begin : dq_pulls
            pulldown (sdram_dq[g]);
        end
    endgenerate

    // Busy reaches each source through a hold that the sequence releases
    // when streaming starts.
    reg  hold_a = 1'b1;
    reg  hold_b = 1'b1;
    wire source_busy_a = rx_a_busy | hold_a;
    wire source_busy_b = rx_b_busy | hold_b;

    lvds_lane_source #(
        .LANE_SKEW_PS     (LANE_SKEW_A_PS),
        .CLOCK_DELAY_PS   (CLOCK_DELAY_A_PS),
        .JITTER_PS        (JITTER_PS),
        .BUSY_REACTION_PS (BUSY_REACTION_PS),
        .SEED             (11)
    ) source_a (
        .data  (rx_a_data),
        .clock (rx_a_clock),
        .busy  (source_busy_a)
    );

    lvds_lane_source #(
        .LANE_SKEW_PS     (LANE_SKEW_B_PS),
        .CLOCK_DELAY_PS   (CLOCK_DELAY_B_PS),
        .JITTER_PS        (JITTER_PS),
        .BUSY_REACTION_PS (BUSY_REACTION_PS),
        .SEED             (23)
    ) source_b (
        .data  (rx_b_data),
        .clock (rx_b_clock),
        .busy  (source_busy_b)
    );

    refit_top dut (
        .board_clock   (board_clock),
        .reset_n       (reset_n),
        .irq           (irq),
        .qspi_sck      (qspi_sck),
        .qspi_cs_n     (qspi_cs_n),
        .qspi_io       (qspi_io),
        .rx_a_data     (rx_a_data),
        .rx_a_clock    (rx_a_clock),
        .rx_a_busy     (rx_a_busy),
        .rx_b_data     (rx_b_data),
        .rx_b_clock    (rx_b_clock),
        .rx_b_busy     (rx_b_busy),
        .tx_data       (tx_data),
        .tx_clock      (tx_clock),
        .sdram_clock   (sdram_clock),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_ba      (sdram_ba),
        .sdram_address (sdram_address),
        .sdram_dqm     (sdram_dqm),
        .sdram_dq      (sdram_dq)
    );

    // SDRAM board
    wire [23:0] device_pins;
    wire [31:0] device_dq;

    sdram_board #(
        .OUT_DELAY_PS (SDRAM_OUT_DELAY_PS),
        .IN_DELAY_PS  (SDRAM_IN_DELAY_PS)
    ) board (
        .fpga_pins    ({sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                        sdram_we_n, sdram_ba, sdram_address, sdram_dqm}),
        .fpga_dq      (sdram_dq),
        .device_pins  (device_pins),
        .device_dq    (device_dq),
        .device_drive (sdram.drive_enable)
    );

    sdram_model sdram (
        .clock   (device_pins[23]),
        .cke     (device_pins[22]),
        .cs_n    (device_pins[21]),
        .ras_n   (device_pins[20]),
        .cas_n   (device_pins[19]),
        .we_n    (device_pins[18]),
        .ba      (device_pins[17:16]),
        .address (device_pins[15:4]),
        .dqm     (device_pins[3:0]),
        .dq      (device_dq)
    );

    qspi_master master (
        .sck  (qspi_sck),
        .cs_n (qspi_cs_n),
        .io   (qspi_io)
    );

    // The loopback self-test feeds the sink from the testbench instead
    reg        loopback      = 1'b0;
    reg        loopback_clock = 1'b0;
    reg  [3:0] loopback_data = 4'd0;
    wire       sink_clock    = loopback ? loopback_clock : tx_clock;
    wire [3:0] sink_data     = loopback ? loopback_data  : tx_data;

    lvds_link_sink #(
        .MAX_WORDS (SINK_WORDS)
    ) sink (
        .clock (sink_clock),
        .data  (sink_data)
    );

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------
    string  vectors;
    string  test_case;
    string  reset_domain;
    integer gap_words;
    integer pause_percent;
    integer pause_max_ns;
    integer start_b_ns;
    integer busy_seeds;
    integer busy_groups;
    integer reset_length_ns;
    integer stop_length_ns;
    integer progress_timeout_us;
    integer max_time_us;
    integer xcheck_us;
    integer corrupt_expected;
    integer loopback_cut;
    string  tolerance;
    string  frame_fault;
    integer register_checks;
    integer random_seed;
    integer sources_at_start;
    integer dump_records;
    bit     bank_case = 1'b0;
    string  plant;
    integer saturation_margin;
    integer reset_at_reads;
    real    ppm_a, ppm_b, drift_a, drift_b;
    real    admission_limit_ns;
    real    busy_path_limit_ns;

    task automatic read_options;
        if (!$value$plusargs("vectors=%s", vectors))             vectors = "tests/cases/smoke";
        if (!$value$plusargs("case=%s", test_case))              test_case = "normal";
        if (!$value$plusargs("reset_domain=%s", reset_domain))   reset_domain = "none";
        if (!$value$plusargs("gap_words=%d", gap_words))         gap_words = 8;
        if (!$value$plusargs("pause_percent=%d", pause_percent)) pause_percent = 0;
        if (!$value$plusargs("pause_max_ns=%d", pause_max_ns))   pause_max_ns = 3000;
        if (!$value$plusargs("start_b_ns=%d", start_b_ns))       start_b_ns = 0;
        if (!$value$plusargs("busy_seeds=%d", busy_seeds))       busy_seeds = -1;
        if (!$value$plusargs("busy_groups=%d", busy_groups))     busy_groups = -1;
        if (!$value$plusargs("reset_length_ns=%d", reset_length_ns)) reset_length_ns = 2000;
        if (!$value$plusargs("stop_length_ns=%d", stop_length_ns))   stop_length_ns = 5000;
        if (!$value$plusargs("progress_timeout_us=%d", progress_timeout_us)) progress_timeout_us = 100;
        if (!$value$plusargs("max_time_us=%d", max_time_us))     max_time_us = 20000;
        if (!$value$plusargs("xcheck_us=%d", xcheck_us))         xcheck_us = 240;
        if (!$value$plusargs("corrupt_expected=%d", corrupt_expected)) corrupt_expected = -1;
        if (!$value$plusargs("loopback_cut=%d", loopback_cut))   loopback_cut = -1;
        if (!$value$plusargs("tolerance=%s", tolerance))         tolerance = "";
        if (!$value$plusargs("frame_fault=%s", frame_fault))     frame_fault = "crc";
        if (!$value$plusargs("register_checks=%d", register_checks)) register_checks = 0;
        if (!$value$plusargs("seed=%d", random_seed))            random_seed = 1;
        if (!$value$plusargs("sources_at_start=%d", sources_at_start)) sources_at_start = 0;
        if (!$value$plusargs("dump_records=%d", dump_records))   dump_records = 0;
        if (!$value$plusargs("reset_at_reads=%d", reset_at_reads)) reset_at_reads = 0;
        if (!$value$plusargs("ppm_a=%f", ppm_a))                 ppm_a = 150.0;
        if (!$value$plusargs("ppm_b=%f", ppm_b))                 ppm_b = -150.0;
        if (!$value$plusargs("drift_a=%f", drift_a))             drift_a = 20.0;
        if (!$value$plusargs("drift_b=%f", drift_b))             drift_b = -20.0;
        if (!$value$plusargs("admission_limit_ns=%f", admission_limit_ns)) admission_limit_ns = -1.0;
        if (!$value$plusargs("busy_path_limit_ns=%f", busy_path_limit_ns)) busy_path_limit_ns = -1.0;
    endtask

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;
    string  missed = "";
    string  phase  = "start";

    task automatic result(input bit ok, input string name, input string detail);
        if (ok) begin
            passed = passed + 1;
            $display("PASS %0s%0s%0s", name, detail.len() ? ": " : "", detail);
        end else begin
            failed = failed + 1;
            if (missed.len())
                missed = {missed, ", "};
            missed = {missed, name};
            $display("FAIL %0s%0s%0s", name, detail.len() ? ": " : "", detail);
        end
    endtask

    function automatic string now_us;
        now_us = $sformatf("%0.3f us", $realtime / US);
    endfunction

    // ------------------------------------------------------------------------
    // Vector set
    // ------------------------------------------------------------------------
    reg [31:0]  input_word   [0:2*MAX_WORDS-1];
    integer     input_count  [0:1];
    integer     record_first [0:2*MAX_WORDS-1];
    integer     record_event [0:2*MAX_WORDS-1];
    reg [1:0]   record_type  [0:2*MAX_WORDS-1];
    reg [7:0]   record_group [0:2*MAX_WORDS-1];
    integer     record_count [0:1];
    integer     seed_count   [0:1];

    reg [175:0] expected_record [0:2*MAX_RECORDS-1];
    integer     expected_count  [0:1];
    integer     expected_tracks;
    integer     expected_no_tracks;

    reg [11:0]  set_sector [0:MAX_SETS-1];
    reg         set_bank   [0:MAX_SETS-1];
    reg [17:0]  set_word   [0:MAX_SETS*SET_WORDS-1];
    integer     set_count;
    reg         vector_bank;

    reg [15:0]  config_address [0:31];
    reg [31:0]  config_value   [0:31];
    string      config_name    [0:31];
    integer     config_count;

    bit         vectors_ok = 1'b1;
    string      source_directory;

    // A bank case has one vector set per load, in swap order, each a
    // constant generation written into one bank over the same events.
    integer     load_count = 0;
    reg         load_bank         [0:MAX_LOADS-1];
    integer     load_set_first    [0:MAX_LOADS-1];
    integer     load_set_last     [0:MAX_LOADS-1];
    reg [175:0] load_record       [0:MAX_LOADS*2*MAX_RECORDS-1];
    integer     load_record_count [0:2*MAX_LOADS-1];

    task automatic vector_error(input string message);
        vectors_ok = 1'b0;
        $display("ERROR vectors %0s: %0s", vectors, message);
    endtask

    function automatic bit data_line(input string line);
        data_line = line.len() > 0 && line[0] != "#" && line[0] != "\n";
    endfunction

    task automatic read_input_words(input integer port);
        integer file, count, position;
        string  line;
        reg [31:0] value;
        string path;
        path  = port ? "/port_b.words32" : "/port_a.words32";
        file  = $fopen({source_directory, path}, "r");
        count = 0;
        if (file == 0) begin
            vector_error("cannot open the input words");
        end else begin
            while ($fgets(line, file) > 0)
                if (data_line(line) && $sscanf(line, "%h", value) == 1) begin
                    if (count == MAX_WORDS) begin
                        vector_error("too many input words");
                        break;
                    end
                    input_word[port*MAX_WORDS + count] = value;
                    count = count + 1;
                end
            $fclose(file);
        end
        input_count[port] = count;

        // Record boundaries
        record_count[port] = 0;
        seed_count[port]   = 0;
        position = 0;
        value    = 0;
        while (position < count) begin
            value = input_word[port*MAX_WORDS + position];
            if (value[31:24] != 8'hD5) begin
                vector_error($sformatf("port %0d word %0d (%h) is not a control word", port, position, value));
                break;
            end
            record_first[port*MAX_WORDS + record_count[port]] = position;
            record_type[port*MAX_WORDS + record_count[port]]  = value[23:22];
            if (value[23:22] == 2'd0) begin
                record_event[port*MAX_WORDS + record_count[port]] = input_word[port*MAX_WORDS + position + 1][31:16];
                record_group[port*MAX_WORDS + record_count[port]] = input_word[port*MAX_WORDS + position + 1][15:8];
            end else if (value[23:22] == 2'd2) begin
                record_event[port*MAX_WORDS + record_count[port]] = input_word[port*MAX_WORDS + position + 1][31:16];
                record_group[port*MAX_WORDS + record_count[port]] = 8'd0;
            end else begin
                record_event[port*MAX_WORDS + record_count[port]] =
                    record_count[port] ? record_event[port*MAX_WORDS + record_count[port] - 1] : -1;
                record_group[port*MAX_WORDS + record_count[port]] =
                    record_count[port] ? record_group[port*MAX_WORDS + record_count[port] - 1] : 8'd0;
                seed_count[port] = seed_count[port] + 1;
            end
            record_count[port] = record_count[port] + 1;
            position = position + value[21:16] + 2;
        end
        if (position != count)
            vector_error($sformatf("port %0d: last record cut short", port));
    endtask

    task automatic read_expected(input integer port);
        integer file, count, n, k;
        string  line;
        reg [15:0] w [0:10];
        reg [175:0] record;
        string path;
        path  = port ? "/output_records_b.txt" : "/output_records_a.txt";
        file  = $fopen({source_directory, path}, "r");
        count = 0;
        if (file == 0) begin
            vector_error("cannot open the expected records");
        end else begin
            while ($fgets(line, file) > 0)
                if (data_line(line)) begin
                    n = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h",
                                w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7], w[8], w[9], w[10]);
                    if (n != 11) begin
                        vector_error($sformatf("unparsed record line '%0s'", line));
                        continue;
                    end
                    for (k = 0; k < 11; k = k + 1)
                        record[16*k +: 16] = w[k];
                    if (count == MAX_RECORDS) begin
                        vector_error("too many expected records");
                        break;
                    end
                    if (record_port(record) != port)
                        vector_error($sformatf("expected record %0d of port %0d carries port %0d",
                                               count, port, record_port(record)));
                    expected_record[port*MAX_RECORDS + count] = record;
                    if (record[11:10] == 2'd1) expected_tracks    = expected_tracks + 1;
                    if (record[11:10] == 2'd2) expected_no_tracks = expected_no_tracks + 1;
                    count = count + 1;
                end
            $fclose(file);
        end
        expected_count[port] = count;
        if (count == 0)
            vector_error($sformatf("no expected records for port %0d", port));
    endtask

    // Appends the sets of one vector set to the set table
    task automatic read_constant_sets(output reg bank);
        integer file, n, sector, bank_number, count, first;
        string  line;
        reg [17:0] value;
        file  = $fopen({source_directory, "/constants.sets"}, "r");
        first = set_count;
        count = 0;
        bank  = 1'b0;
        if (file == 0) begin
            vector_error("cannot open the constant sets");
            return;
        end
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "# sector %d bank %d", sector, bank_number) == 2) begin
                if (set_count > first && count != SET_WORDS)
                    vector_error($sformatf("set %0d has %0d words", set_count - 1, count));
                if (set_count == MAX_SETS) begin
                    vector_error("too many constant sets");
                    break;
                end
                set_sector[set_count] = sector;
                set_bank[set_count]   = bank_number;
                set_count = set_count + 1;
                count     = 0;
            end else if (data_line(line) && set_count > first && $sscanf(line, "%h", value) == 1) begin
                if (count < SET_WORDS)
                    set_word[(set_count - 1)*SET_WORDS + count] = value;
                count = count + 1;
            end
        end
        $fclose(file);
        if (set_count == first || count != SET_WORDS)
            vector_error("constant sets missing or cut short");
        bank = set_count > first ? set_bank[first] : 1'b0;
        for (n = first + 1; n < set_count; n = n + 1)
            if (set_bank[n] != bank)
                vector_error("constant sets of both banks in one vector set");
    endtask

    function automatic [15:0] register_address(input string name);
        register_address = 16'hFFFF;
        if (name == "CHI2_CUT")         register_address = REGISTER_CHI2_CUT;
        if (name == "INV_R_REF")        register_address = REGISTER_INV_R_REF;
        if (name == "INV_R0")           register_address = REGISTER_INV_R0;
        if (name == "INV_R1")           register_address = REGISTER_INV_R0 + 16'd4;
        if (name == "INV_R2")           register_address = REGISTER_INV_R0 + 16'd8;
        if (name == "INV_R3")           register_address = REGISTER_INV_R0 + 16'd12;
        if (name == "STEP0")            register_address = REGISTER_STEP0;
        if (name == "STEP1")            register_address = REGISTER_STEP0 + 16'd4;
        if (name == "STEP2")            register_address = REGISTER_STEP0 + 16'd8;
        if (name == "STEP3")            register_address = REGISTER_STEP0 + 16'd12;
        if (name == "ANGLE_SHIFT")      register_address = REGISTER_ANGLE_SHIFT;
        if (name == "MIN_LAYERS_THREE") register_address = REGISTER_MIN_LAYERS_THREE;
        if (name == "BUSY_SEEDS")       register_address = REGISTER_BUSY_SEEDS;
        if (name == "BUSY_GROUPS")      register_address = REGISTER_BUSY_GROUPS;
    endfunction

    task automatic add_config(input string name, input [31:0] value);
        config_name[config_count]    = name;
        config_address[config_count] = register_address(name);
        config_value[config_count]   = value;
        if (config_address[config_count] == 16'hFFFF)
            vector_error($sformatf("unknown register %0s", name));
        config_count = config_count + 1;
    endtask

    task automatic read_registers_file;
        integer file;
        string  line, name;
        reg [31:0] value;
        file = $fopen({source_directory, "/registers.txt"}, "r");
        config_count = 0;
        if (file == 0) begin
            vector_error("cannot open registers.txt");
            return;
        end
        while ($fgets(line, file) > 0)
            if (data_line(line)) begin
                if ($sscanf(line, "%s 0x%h", name, value) != 2)
                    vector_error($sformatf("unparsed register line '%0s'", line));
                else
                    add_config(name, value);
            end
        $fclose(file);
        if (config_count == 0)
            vector_error("no registers");
        if (busy_seeds >= 0)  add_config("BUSY_SEEDS", busy_seeds);
        if (busy_groups >= 0) add_config("BUSY_GROUPS", busy_groups);
    endtask

    // Every event must appear on both ports, or the expected streams lack the
    // status record that the other port owes for it.
    task automatic check_event_coverage;
        integer r, k, found;
        for (r = 0; r < record_count[0]; r = r + 1)
            if (record_type[r] == 2'd2) begin
                found = 0;
                for (k = 0; k < record_count[1]; k = k + 1)
                    if (record_type[MAX_WORDS + k] == 2'd2 && record_event[MAX_WORDS + k] == record_event[r])
                        found = 1;
                if (!found)
                    vector_error($sformatf("event %0d has no groups on port B", record_event[r]));
            end
        for (k = 0; k < record_count[1]; k = k + 1)
            if (record_type[MAX_WORDS + k] == 2'd2) begin
                found = 0;
                for (r = 0; r < record_count[0]; r = r + 1)
                    if (record_type[r] == 2'd2 && record_event[r] == record_event[MAX_WORDS + k])
                        found = 1;
                if (!found)
                    vector_error($sformatf("event %0d has no groups on port A", record_event[MAX_WORDS + k]));
            end
    endtask

    task automatic read_vectors;
        integer load, port, k, tracks, no_tracks;
        reg     bank;
        string  banks;
        expected_tracks    = 0;
        expected_no_tracks = 0;
        set_count          = 0;
        source_directory   = vectors;
        if (load_count)
            source_directory = {vectors, "/load0"};
        read_input_words(0);
        read_input_words(1);
        read_registers_file;
        check_event_coverage;
        for (load = load_count - 1; load >= 0; load = load - 1) begin
            // Load 0 is read last, so its records stay the expected ones
            source_directory = $sformatf("%0s/load%0d", vectors, load);
            tracks    = expected_tracks;
            no_tracks = expected_no_tracks;
            read_expected(0);
            read_expected(1);
            if (load != 0) begin
                expected_tracks    = tracks;
                expected_no_tracks = no_tracks;
            end
            for (port = 0; port < 2; port = port + 1) begin
                load_record_count[2*load + port] = expected_count[port];
                for (k = 0; k < expected_count[port]; k = k + 1)
                    load_record[(2*load + port)*MAX_RECORDS + k] = expected_record[port*MAX_RECORDS + k];
                if (expected_count[port] != load_record_count[2*(load_count - 1) + port])
                    vector_error($sformatf("load %0d has %0d records on port %0d, load %0d has %0d", load,
                                           expected_count[port], port, load_count - 1,
                                           load_record_count[2*(load_count - 1) + port]));
            end
        end
        for (load = 0; load < load_count; load = load + 1) begin
            source_directory = $sformatf("%0s/load%0d", vectors, load);
            load_set_first[load] = set_count;
            read_constant_sets(bank);
            load_bank[load]     = bank;
            load_set_last[load] = set_count;
        end
        if (load_count == 0) begin
            read_expected(0);
            read_expected(1);
            read_constant_sets(vector_bank);
        end else begin
            vector_bank = load_bank[0];
        end
        banks = " -";
        if (load_count)
            banks = "";
        for (load = 0; load < load_count; load = load + 1)
            banks = {banks, $sformatf(" %0d", load_bank[load])};
        $display("vectors %0s: port A %0d words %0d records, port B %0d words %0d records, %0d + %0d expected records, %0d sets, %0d loads in banks%0s",
                 vectors, input_count[0], record_count[0], input_count[1], record_count[1],
                 expected_count[0], expected_count[1], set_count, load_count, banks);
    endtask

    // ------------------------------------------------------------------------
    // Output records
    // ------------------------------------------------------------------------
    function automatic integer record_port(input [175:0] record);
        record_port = record[11:10] == 2'd3 ? record[32] : record[16];
    endfunction

    function automatic integer record_length(input [1:0] kind);
        case (kind)
            2'd0:    record_length = 3;
            2'd1:    record_length = 10;
            2'd2:    record_length = 2;
            default: record_length = 3;
        endcase
    endfunction

    function automatic string record_text(input [175:0] record);
        integer k;
        record_text = "";
        for (k = 0; k <= record[9:6] && k < 11; k = k + 1)
            record_text = {record_text, $sformatf("%h ", record[16*k +: 16])};
    endfunction

    function automatic [15:0] crc16(input [15:0] state, input [15:0] value);
        integer k;
        crc16 = state;
        for (k = 15; k >= 0; k = k - 1)
            crc16 = {crc16[14:0], 1'b0} ^ ((crc16[15] ^ value[k]) ? 16'h1021 : 16'h0);
    endfunction

    // Bank bit of a group header, ignored while a swap runs
    bit mask_bank = 1'b0;

    function automatic bit same_record(input [175:0] received, input [175:0] expected);
        reg [175:0] a, b;
        a = received;
        b = expected;
        a[5:0] = 6'd0;
        b[5:0] = 6'd0;
        if (mask_bank && a[11:10] == 2'd0) begin
            a[48+12] = 1'b0;
            b[48+12] = 1'b0;
        end
        same_record = a == b;
    endfunction

    reg [175:0] received_record [0:2*MAX_RECORDS-1];
    realtime    received_time   [0:2*MAX_RECORDS-1];
    integer     received_count  [0:1];
    integer     received_total  = 0;
    integer     link_crc_errors = 0;
    integer     link_sequence_errors = 0;
    integer     link_format_errors = 0;
    integer     link_errors_excused = 0;
    realtime    last_progress = 0.0;
    realtime    excuse_from = -1.0;
    realtime    excuse_until = -1.0;

    function automatic bit in_reset_window;
        in_reset_window = excuse_from >= 0.0 && $realtime >= excuse_from && $realtime <= excuse_until;
    endfunction

    task automatic link_error(input string message, inout integer counter);
        if (in_reset_window()) begin
            link_errors_excused = link_errors_excused + 1;
            $display("note: %0s at %0s, inside the reset window", message, now_us());
        end else begin
            counter = counter + 1;
            if (counter <= 5)
                $display("ERROR %0s at %0s", message, now_us());
        end
    endtask

    initial begin : decoder
        integer    consumed, left, words, port;
        reg [15:0] word, crc;
        reg [5:0]  previous;
        reg [5:0]  cut_sequence;
        bit        have_previous;
        bit        have_cut;
        reg [175:0] record;
        received_count[0] = 0;
        received_count[1] = 0;
        consumed      = 0;
        left          = -1;
        words         = 0;
        have_previous = 1'b0;
        have_cut      = 1'b0;
        previous      = 6'd0;
        cut_sequence  = 6'd0;
        crc           = 16'hFFFF;
        record        = 176'd0;
        forever begin
            wait (sink.word_count > consumed);
            word     = sink.words[consumed % SINK_WORDS];
            consumed = consumed + 1;
            if (left < 0) begin
                record = 176'd0;
                record[15:0] = word;
                words = 1;
                left  = word[9:6];
                crc   = crc16(16'hFFFF, word);
            end else if (left > 0) begin
                if (words < 11)
                    record[16*words +: 16] = word;
                words = words + 1;
                left  = left - 1;
                crc   = crc16(crc, word);
            end else begin
                left = -1;
                if (word != crc) begin
                    if (in_reset_window() && record[5:0] == previous + 6'd1) begin
                        have_cut     = 1'b1;
                        cut_sequence = record[5:0];
                    end
                    link_error($sformatf("output record %0s: CRC %h, expected %h", record_text(record), word, crc),
                               link_crc_errors);
                end else begin
                    // The sequence runs on through a tx reset, and no window
                    // excuses a break. It may step over the record that the
                    // reset cut on the wire, since that record can have
                    // counted as sent.
                    if (have_previous && record[5:0] != previous + 6'd1
                        && !(have_cut && record[5:0] == cut_sequence + 6'd1)) begin
                        link_sequence_errors = link_sequence_errors + 1;
                        if (link_sequence_errors <= 5)
                            $display("ERROR output sequence %0d after %0d at %0s", record[5:0], previous, now_us());
                    end
                    have_previous = 1'b1;
                    have_cut      = 1'b0;
                    previous      = record[5:0];
                    if (record[9:6] != record_length(record[11:10]))
                        link_error($sformatf("output record %0s: length %0d for type %0d",
                                             record_text(record), record[9:6], record[11:10]),
                                   link_format_errors);
                    port = record_port(record);
                    if (received_count[port] < MAX_RECORDS) begin
                        received_record[port*MAX_RECORDS + received_count[port]] = record;
                        received_time[port*MAX_RECORDS + received_count[port]]   = $realtime;
                    end
                    received_count[port] = received_count[port] + 1;
                    received_total = received_total + 1;
                    last_progress  = $realtime;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream comparison
    // ------------------------------------------------------------------------
    // Each port's stream is compared event by event. An event either matches
    // the model exactly, or, where a fault was injected on that port, is
    // closed by an incomplete status record after a subsequence of its
    // records in which every seed record follows its group header.
    integer incomplete_events [0:1];
    bit     incomplete_event  [0:2*65536-1];
    integer first_incomplete  [0:1];
    integer last_incomplete   [0:1];
    bit     last_event_complete [0:1];

    function automatic integer received_event(input integer port, input integer index, input integer current);
        reg [175:0] r;
        r = received_record[port*MAX_RECORDS + index];
        case (r[11:10])
            2'd0:    received_event = r[47:32];
            2'd3:    received_event = r[31:16];
            default: received_event = current;
        endcase
    endfunction

    task automatic compare_port(input integer port, input bit tolerant, output bit ok, output string detail);
        integer e_first, e_count, e_number, r, r_first, k, j, current, reports, total;
        reg [175:0] status, seed_record;
        bit header_seen [0:255];
        bit matched;
        string message;
        ok      = 1'b1;
        detail  = "";
        reports = 0;
        r       = 0;
        current = -1;
        e_first = 0;
        incomplete_events[port] = 0;
        first_incomplete[port]  = -1;
        last_incomplete[port]   = -1;
        for (k = 0; k < 65536; k = k + 1)
            incomplete_event[port*65536 + k] = 1'b0;
        last_event_complete[port] = 1'b0;
        total = received_count[port] < MAX_RECORDS ? received_count[port] : MAX_RECORDS;

        while (e_first < expected_count[port]) begin
            // Expected records of one event, ending with its status record
            e_count = 0;
            while (e_first + e_count < expected_count[port]
                   && expected_record[port*MAX_RECORDS + e_first + e_count][11:10] != 2'd3)
                e_count = e_count + 1;
            e_count  = e_count + 1;
            e_number = expected_record[port*MAX_RECORDS + e_first + e_count - 1][31:16];

            // Received records of the same event
            r_first = r;
            while (r < total && received_event(port, r, current) == e_number) begin
                current = received_event(port, r, current);
                r = r + 1;
                if (received_record[port*MAX_RECORDS + r - 1][11:10] == 2'd3)
                    break;
            end
            status = r > r_first ? received_record[port*MAX_RECORDS + r - 1] : 176'd0;

            if (r == r_first || status[11:10] != 2'd3) begin
                ok = 1'b0;
                if (r > r_first)
                    message = "no status record";
                else if (r < total)
                    message = {"next record is ", record_text(received_record[port*MAX_RECORDS + r])};
                else
                    message = "no record received";
                if (reports < 3)
                    $display("ERROR port %0s event %0d: %0s", port ? "B" : "A", e_number, message);
                reports = reports + 1;
                if (r == r_first && r < total && received_event(port, r, current) != e_number) begin
                    // Resynchronize on the event that the design sent
                    current = received_event(port, r, current);
                end
            end else if (!status[33]) begin
                // Complete: exact match
                matched = (r - r_first) == e_count;
                for (k = 0; matched && k < e_count; k = k + 1)
                    if (!same_record(received_record[port*MAX_RECORDS + r_first + k],
                                     expected_record[port*MAX_RECORDS + e_first + k]))
                        matched = 1'b0;
                if (!matched) begin
                    ok = 1'b0;
                    for (k = 0; k < e_count || k < r - r_first; k = k + 1) begin
                        if (k < e_count && k < r - r_first
                            && same_record(received_record[port*MAX_RECORDS + r_first + k],
                                           expected_record[port*MAX_RECORDS + e_first + k]))
                            continue;
                        if (reports < 3) begin
                            message = "none (extra record)";
                            if (k < e_count)
                                message = record_text(expected_record[port*MAX_RECORDS + e_first + k]);
                            $display("ERROR port %0s event %0d record %0d:", port ? "B" : "A", e_number, k);
                            $display("    expected %0s", message);
                            message = "none (missing record)";
                            if (k < r - r_first)
                                message = record_text(received_record[port*MAX_RECORDS + r_first + k]);
                            $display("    received %0s", message);
                        end
                        reports = reports + 1;
                        break;
                    end
                end
                last_event_complete[port] = 1'b1;
            end else begin
                // Incomplete
                incomplete_events[port] = incomplete_events[port] + 1;
                incomplete_event[port*65536 + e_number] = 1'b1;
                if (first_incomplete[port] < 0)
                    first_incomplete[port] = e_number;
                last_incomplete[port]     = e_number;
                last_event_complete[port] = 1'b0;
                $display("note: port %0s event %0d reported incomplete after %0d of %0d records (groups received %0d, group count %0d)",
                         port ? "B" : "A", e_number, r - r_first - 1, e_count - 1,
                         status[41:34], status[49:42]);
                if (!tolerant) begin
                    ok = 1'b0;
                    if (reports < 3)
                        $display("ERROR port %0s event %0d reported incomplete", port ? "B" : "A", e_number);
                    reports = reports + 1;
                end else begin
                    for (k = 0; k < 256; k = k + 1)
                        header_seen[k] = 1'b0;
                    j = 0;
                    for (k = r_first; k < r - 1; k = k + 1) begin
                        seed_record = received_record[port*MAX_RECORDS + k];
                        while (j < e_count - 1 && !same_record(seed_record, expected_record[port*MAX_RECORDS + e_first + j]))
                            j = j + 1;
                        if (j == e_count - 1 || (seed_record[11:10] != 2'd0 && !header_seen[seed_record[24:17]])) begin
                            ok = 1'b0;
                            if (reports < 3)
                                $display("ERROR port %0s event %0d: record %0s %0s", port ? "B" : "A", e_number,
                                         record_text(seed_record),
                                         j == e_count - 1 ? "is not one of the model's" : "precedes its group header");
                            reports = reports + 1;
                            break;
                        end
                        if (seed_record[11:10] == 2'd0)
                            header_seen[seed_record[24:17]] = 1'b1;
                        j = j + 1;
                    end
                end
            end
            e_first = e_first + e_count;
        end

        if (r < total) begin
            ok = 1'b0;
            $display("ERROR port %0s: %0d records beyond the model's, first %0s", port ? "B" : "A",
                     total - r, record_text(received_record[port*MAX_RECORDS + r]));
            reports = reports + 1;
        end
        detail = $sformatf("%0d of %0d records, %0d events incomplete, %0d faults",
                           received_count[port], expected_count[port], incomplete_events[port], reports);
        if (received_count[port] == 0)
            detail = {detail, ", no record received (missing records)"};
        if (expected_count[port] == 0) begin
            ok = 1'b0;
            detail = {detail, ", no expected record to compare with"};
        end
    endtask

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    bit qspi_in_use = 1'b0;

    task automatic qspi_acquire;
        while (qspi_in_use)
            #(100.0 * NS);
        qspi_in_use = 1'b1;
    endtask

    task automatic qspi_release;
        qspi_in_use   = 1'b0;
        last_progress = $realtime;
    endtask

    task automatic register_write(input [15:0] address, input [31:0] value);
        qspi_acquire;
        master.write_register(address, value);
        qspi_release;
    endtask

    // Retries while the answer is "not ready"
    task automatic register_read(input [15:0] address, output [31:0] value, output bit ok);
        integer   attempt;
        reg [7:0] status;
        ok = 1'b0;
        value = 32'd0;
        for (attempt = 0; attempt < 20 && !ok; attempt = attempt + 1) begin
            qspi_acquire;
            master.read_register(address, status, value);
            qspi_release;
            ok = status == 8'hA5;
            if (!ok)
                #(1.0 * US);
        end
        if (!ok)
            $display("ERROR register %h: status byte %h at %0s", address, status, now_us());
    endtask

    task automatic wait_status(input [31:0] mask, input [31:0] value, input real limit_us,
                               output bit ok, output [31:0] status);
        realtime deadline;
        bit      valid;
        deadline = $realtime + limit_us * US;
        ok = 1'b0;
        status = 32'd0;
        while (!ok && $realtime < deadline) begin
            register_read(REGISTER_STATUS, status, valid);
            ok = valid && (status & mask) == value;
            if (!ok)
                #(2.0 * US);
        end
    endtask

    task automatic write_configuration(output bit ok);
        integer k;
        reg [31:0] value;
        bit valid;
        for (k = 0; k < config_count; k = k + 1)
            register_write(config_address[k], config_value[k]);
        ok = 1'b1;
        for (k = 0; k < config_count; k = k + 1) begin
            register_read(config_address[k], value, valid);
            if (!valid || value != config_value[k]) begin
                ok = 1'b0;
                $display("ERROR register %0s reads %h (%0s), wrote %h", config_name[k], value,
                         valid ? "valid" : "not ready", config_value[k]);
            end
        end
    endtask

    // Registers and commands that the configuration does not reach. Every
    // value written is written back unchanged or restored, so the traffic
    // that follows runs as in the normal case.
    task automatic check_registers;
        reg [31:0] status, pending, enable, scratch, seeds, groups, seeds_back, groups_back;
        reg [31:0] outside, high, unaligned;
        bit        v0, v1, v2, v3, ok, irq_set, irq_clear;

        // Sticky reset flag and its interrupt
        register_write(REGISTER_CONTROL, CONTROL_CLEAR_RESET_SEEN);
        register_read(REGISTER_STATUS, status, v0);
        register_write(REGISTER_IRQ_ENABLE, 32'h1 << STATUS_RESET_SEEN);
        register_read(REGISTER_IRQ_ENABLE, enable, v1);
        register_read(REGISTER_IRQ_PENDING, pending, v2);
        #(100.0 * NS);
        irq_set = irq;
        register_write(REGISTER_IRQ_PENDING, 32'h1 << STATUS_RESET_SEEN);
        register_read(REGISTER_IRQ_PENDING, status, v3);
        #(100.0 * NS);
        irq_clear = !irq;
        register_write(REGISTER_IRQ_ENABLE, 32'h0);
        ok = v0 && v1 && v2 && v3 && enable == (32'h1 << STATUS_RESET_SEEN) && pending[STATUS_RESET_SEEN]
             && !status[STATUS_RESET_SEEN] && irq_set && irq_clear;
        result(ok, "reset seen cleared, its interrupt raised and cleared",
               $sformatf("enable %h, pending %h then %h, irq %b then %b", enable, pending, status,
                         irq_set, !irq_clear));

        // Per-port busy thresholds written back with their own values
        register_read(REGISTER_BUSY_PORT_SEEDS, seeds, v0);
        register_read(REGISTER_BUSY_PORT_GROUPS, groups, v1);
        register_write(REGISTER_BUSY_PORT_SEEDS, seeds);
        register_write(REGISTER_BUSY_PORT_GROUPS, groups);
        register_read(REGISTER_BUSY_PORT_SEEDS, seeds_back, v2);
        register_read(REGISTER_BUSY_PORT_GROUPS, groups_back, v3);
        result(v0 && v1 && v2 && v3 && seeds_back == seeds && groups_back == groups,
               "per-port busy thresholds read back", $sformatf("seeds %0d, groups %0d", seeds_back, groups_back));

        // Outside the map, and a command the port does not know, which
        // carries the address and data of a SCRATCH write
        register_write(REGISTER_SCRATCH, 32'h5EED_0001);
        register_write(16'h0060, 32'hFFFF_FFFF);
        register_read(16'h0060, outside, v0);
        register_read(16'h1000, high, v2);
        register_read(REGISTER_SCRATCH + 16'd2, unaligned, v3);
        qspi_acquire;
        master.select;
        master.send_bits(32'h9F, 2, 1'b0);
        master.send_bits({16'd0, REGISTER_SCRATCH}, 4, 1'b0);
        master.send_bits(32'hBAD0_0002, 8, 1'b1);
        qspi_release;
        register_read(REGISTER_SCRATCH, scratch, v1);
        result(v0 && v1 && v2 && v3 && outside == 32'd0 && high == 32'd0 && unaligned == 32'd0
               && scratch == 32'h5EED_0001,
               "addresses outside the map read 0, unknown command ignored",
               $sformatf("0x060, 0x1000 and 0x016 read %h, %h and %h, SCRATCH %h", outside, high, unaligned,
                         scratch));
    endtask

    // ------------------------------------------------------------------------
    // Constant table
    // ------------------------------------------------------------------------
    task automatic pack_set(input integer index);
        reg [2879:0] stream;
        integer n;
        for (n = 0; n < SET_WORDS; n = n + 1)
            stream[18*n +: 18] = set_word[index*SET_WORDS + n];
        for (n = 0; n < SDRAM_WORDS; n = n + 1)
            master.buffer[n] = stream[32*n +: 32];
    endtask

    task automatic load_sets(input integer first, input integer last);
        integer s;
        for (s = first; s < last; s = s + 1) begin
            qspi_acquire;
            pack_set(s);
            master.write_table({12'd0, set_sector[s]} * 24'd128, 0, SDRAM_WORDS);
            qspi_release;
        end
    endtask

    // Set (bank, sector) starts at word bank * 2^19 + sector * 128
    task automatic check_sets(input reg bank, input integer first, input integer last,
                              output bit ok, output string detail);
        integer s, n, wrong;
        reg [2879:0] stream;
        reg [31:0] value;
        wrong = 0;
        for (s = first; s < last; s = s + 1) begin
            for (n = 0; n < SET_WORDS; n = n + 1)
                stream[18*n +: 18] = set_word[s*SET_WORDS + n];
            for (n = 0; n < SDRAM_WORDS; n = n + 1) begin
                value = sdram.peek({2'd0, bank, 19'd0} + {10'd0, set_sector[s]} * 22'd128 + n);
                if (value !== stream[32*n +: 32]) begin
                    if (wrong < 3)
                        $display("ERROR SDRAM bank %0d sector %0d word %0d: %h, expected %h",
                                 bank, set_sector[s], n, value, stream[32*n +: 32]);
                    wrong = wrong + 1;
                end
            end
        end
        ok     = wrong == 0;
        detail = $sformatf("%0d sets of bank %0d, %0d words differ", last - first, bank, wrong);
    endtask

    task automatic check_table(input reg bank, output bit ok, output string detail);
        check_sets(bank, 0, set_count, ok, detail);
    endtask

    reg active_bank;

    // Puts the vector set's bank in place, swapping first when it is active
    task automatic prepare_bank(input reg bank, input integer first, input integer last, output bit ok);
        reg [31:0] status;
        bit valid;
        register_read(REGISTER_STATUS, status, valid);
        ok = valid;
        active_bank = status[STATUS_ACTIVE_BANK];
        if (valid && status[STATUS_ACTIVE_BANK] == bank) begin
            $display("%0s: bank %0d is active, swapping to free it", now_us(), bank);
            register_write(REGISTER_CONTROL, CONTROL_SWAP);
            wait_status(32'h1 << STATUS_ACTIVE_BANK | 32'h1 << STATUS_PENDING,
                        {31'd0, ~bank} << STATUS_ACTIVE_BANK, 200.0, ok, status);
        end
        if (ok)
            wait_status(32'h1 << STATUS_WRITABLE, 32'h1 << STATUS_WRITABLE, 200.0, ok, status);
        if (!ok)
            $display("ERROR bank %0d did not become writable, status %h", bank, status);
        load_sets(first, last);
    endtask

    task automatic swap_to(input reg bank, input real limit_us, output bit ok);
        reg [31:0] status;
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        wait_status(32'h1 << STATUS_ACTIVE_BANK | 32'h1 << STATUS_PENDING,
                    {31'd0, bank} << STATUS_ACTIVE_BANK, limit_us, ok, status);
        if (ok)
            active_bank = bank;
        else
            $display("ERROR swap to bank %0d not seen, status %h", bank, status);
    endtask

    // ------------------------------------------------------------------------
    // Input streams
    // ------------------------------------------------------------------------
    integer  corrupt_port   = -1;
    integer  corrupt_record = -1;
    integer  sent_records [0:1];
    bit      feeder_done  [0:1];
    bit      feeder_hold  [0:1];
    integer  feed_limit   [0:1];
    integer  feed_jump    [0:1];
    integer  current_event [0:1];
    bit      feeder_waiting [0:1];
    integer  newest_sent_event = -1;
    integer  random_state;
    realtime busy_high_time [0:1];
    realtime streaming_start = -1.0;

    task automatic push_word(input integer port, input [31:0] word);
        if (port == 0) source_a.push(word);
        else           source_b.push(word);
    endtask

    task automatic wait_sent(input integer port);
        if (port == 0) wait (source_a.head == source_a.tail && source_a.record_left == 0);
        else           wait (source_b.head == source_b.tail && source_b.record_left == 0);
    endtask

    function automatic [31:0] crc32_next(input [31:0] crc, input [31:0] word);
        integer k;
        crc32_next = crc;
        for (k = 31; k >= 0; k = k - 1)
            crc32_next = {crc32_next[30:0], 1'b0} ^ ((crc32_next[31] ^ word[k]) ? 32'h04C11DB7 : 32'h0);
    endfunction

    // Apart from the crc fault the CRC word is recomputed, so that only the
    // check aimed at fires
    task automatic corrupt_word(input integer k, input integer length, input [31:0] crc, inout [31:0] word);
        if (k == length - 1) begin
            if (frame_fault == "crc")
                word[0] = ~word[0];
            else
                word = crc;
        end else if (k == 0 && frame_fault == "sequence") begin
            word[11:0] = word[11:0] + 12'd5;
        end else if (k == 0 && frame_fault == "reserved") begin
            word[15:12] = 4'hA;
        end else if (k == 5 && frame_fault == "candidates") begin
            word[20:16] = 5'd17;
        end else if (k == 1 && frame_fault == "event") begin
            word[31:16] = word[31:16] + 16'd1;
        end else if (k == 1 && frame_fault == "count") begin
            word[6:0] = 7'd0;
        end else if (k == 1 && (frame_fault == "group" || frame_fault == "first")) begin
            word[15:8] = word[15:8] + 8'd1;
        end
    endtask

    task automatic feed_port(input integer port);
        integer r, k, first, length, pause;
        reg [31:0] word, crc;
        sent_records[port] = 0;
        feeder_done[port]  = 1'b0;
        if (port == 1 && start_b_ns > 0)
            #(start_b_ns * NS);
        if (port == 0) hold_a = 1'b0;
        else           hold_b = 1'b0;
        r = 0;
        while (r < record_count[port]) begin
            // A bank case moves a port on or holds it before a later event
            if (feed_jump[port] >= 0) begin
                r = feed_jump[port];
                feed_jump[port] = -1;
            end
            while (feeder_hold[port] || record_event[port*MAX_WORDS + r] > feed_limit[port]) begin
                feeder_waiting[port] = 1'b1;
                #(100.0 * NS);
            end
            feeder_waiting[port] = 1'b0;
            current_event[port] = record_event[port*MAX_WORDS + r];
            first  = record_first[port*MAX_WORDS + r];
            length = input_word[port*MAX_WORDS + first][21:16] + 2;
            crc = 32'hFFFFFFFF;
            for (k = 0; k < length; k = k + 1) begin
                word = input_word[port*MAX_WORDS + first + k];
                if (port == corrupt_port && r == corrupt_record) begin
                    corrupt_word(k, length, crc, word);
                    if (k == length - 1)
                        $display("%0s: port %0s record %0d (event %0d) sent with a %0s fault", now_us(),
                                 port ? "B" : "A", r, record_event[port*MAX_WORDS + r], frame_fault);
                end
                crc = crc32_next(crc, word);
                push_word(port, word);
            end
            wait_sent(port);
            if (record_type[port*MAX_WORDS + r] == 2'd0
                && (newest_sent_event < 0 || record_event[port*MAX_WORDS + r] > newest_sent_event))
                newest_sent_event = record_event[port*MAX_WORDS + r];
            sent_records[port] = sent_records[port] + 1;
            last_progress = $realtime;
            #(gap_words * WORD_PS);
            if (pause_percent > 0 && {$random(random_state)} % 100 < pause_percent) begin
                pause = 200 + {$random(random_state)} % pause_max_ns;
                #(pause * NS);
            end
            r = r + 1;
        end
        feeder_done[port] = 1'b1;
    endtask

    always @(posedge rx_a_busy) if (streaming_start >= 0.0) busy_high_time[0] = $realtime;
    always @(posedge rx_b_busy) if (streaming_start >= 0.0) busy_high_time[1] = $realtime;
    always @(rx_a_busy) if (dump_records && streaming_start >= 0.0) $display("%0s: busy A %b", now_us(), rx_a_busy);
    always @(rx_b_busy) if (dump_records && streaming_start >= 0.0) $display("%0s: busy B %b", now_us(), rx_b_busy);

    // ------------------------------------------------------------------------
    // Busy window timing
    // ------------------------------------------------------------------------
    // A group is timed from the end of the CRC word of its first seed record
    // at the source to the acc edge at which the group backlog takes its
    // admission. The scheduler admits a group with the descriptor of its
    // first seed block, so that CRC word is the last one the admission
    // waits for. The header's CRC word is timed as well and only reported.
    // Groups are kept by port, event and group index, newest last
    localparam integer TIMED_GROUPS = 1024;

    reg [24:0] timed_key    [0:TIMED_GROUPS-1];
    bit        timed_open   [0:TIMED_GROUPS-1];
    realtime   header_end   [0:TIMED_GROUPS-1];
    realtime   seed_end     [0:TIMED_GROUPS-1];
    realtime   buffer_write [0:TIMED_GROUPS-1];
    realtime   block_take   [0:TIMED_GROUPS-1];
    integer    timed_count = 0;

    function automatic integer timed_group(input [24:0] key);
        integer k;
        timed_group = -1;
        for (k = timed_count - 1; k >= 0 && k >= timed_count - TIMED_GROUPS && timed_group < 0; k = k - 1)
            if (timed_open[k % TIMED_GROUPS] && timed_key[k % TIMED_GROUPS] == key)
                timed_group = k % TIMED_GROUPS;
    endfunction

    bit        source_in_record [0:1];
    reg  [1:0] source_kind      [0:1];
    integer    source_index     [0:1];
    reg [24:0] source_group     [0:1];
    integer    source_entry     [0:1];
    bit        first_seed_due   [0:1];

    task automatic source_word(input integer port, input [31:0] word, input integer left);
        if (!source_in_record[port]) begin
            if (word[31:24] != 8'hD5)
                return;
            source_in_record[port] = 1'b1;
            source_kind[port]      = word[23:22];
            source_index[port]     = 0;
        end else begin
            source_index[port] = source_index[port] + 1;
        end
        if (source_kind[port] == 2'd0 && source_index[port] == 1)
            source_group[port] = {port[0], word[31:16], word[15:8]};
        if (left == 0) begin
            source_in_record[port] = 1'b0;
            if (source_kind[port] == 2'd0) begin
                source_entry[port] = timed_count % TIMED_GROUPS;
                timed_key[source_entry[port]]    = source_group[port];
                timed_open[source_entry[port]]   = 1'b1;
                header_end[source_entry[port]]   = $realtime + WORD_PS;
                seed_end[source_entry[port]]     = -1.0;
                buffer_write[source_entry[port]] = -1.0;
                block_take[source_entry[port]]   = -1.0;
                timed_count = timed_count + 1;
                first_seed_due[port] = 1'b1;
            end else if (source_kind[port] == 2'd1 && first_seed_due[port]) begin
                seed_end[source_entry[port]] = $realtime + WORD_PS;
                first_seed_due[port] = 1'b0;
            end
        end
    endtask

    initial begin : source_word_setup
        integer port;
        for (port = 0; port < 2; port = port + 1) begin
            source_in_record[port] = 1'b0;
            first_seed_due[port]   = 1'b0;
        end
    end

    always @(source_a.words_sent) source_word(0, source_a.word, source_a.record_left);
    always @(source_b.words_sent) source_word(1, source_b.word, source_b.record_left);

    // Stage times of each group's first seed block: its descriptor written
    // into the port buffer and taken from the block buffer
    integer port_rows [0:1];

    initial begin
        port_rows[0] = 0;
        port_rows[1] = 0;
    end

    task automatic port_row(input integer port, input [71:0] row);
        integer entry;
        port_rows[port] = port_rows[port] + 1;
        if (port_rows[port] % 8 == 0 && row[54:53] == 2'd0 && row[38]) begin
            entry = timed_group({port[0], row[15:0], row[23:16]});
            if (entry >= 0)
                buffer_write[entry] = $realtime;
        end
    endtask

    always @(posedge `PORT_CLOCK_A) if (`ROW_WRITE_A === 1'b1) port_row(0, `ROW_A);
    always @(posedge `PORT_CLOCK_B) if (`ROW_WRITE_B === 1'b1) port_row(1, `ROW_B);
    always @(negedge `PORT_RESET_A) port_rows[0] = 0;
    always @(negedge `PORT_RESET_B) port_rows[1] = 0;

    always @(posedge `ACC_CLOCK) begin : block_monitor
        integer    port, entry;
        reg [71:0] row;
        for (port = 0; port < 2; port = port + 1) begin
            row = `BLOCK_ROW(port);
            if (`BLOCK_TAKE(port) === 1'b1 && row[54:53] == 2'd0 && row[38]) begin
                entry = timed_group({port[0], row[15:0], row[23:16]});
                if (entry >= 0)
                    block_take[entry] = $realtime;
            end
        end
    end

    // Admissions
    // The values sampled at an edge are those before it. A group flagged by
    // group_admitted reaches admit_group a cycle later, and the backlog
    // register takes it at the edge after that.
    reg [24:0]  admitted_group [0:1];
    integer     admitted_groups      = 0;
    integer     unmatched_admissions = 0;
    realtime    admission_max        = -1.0;
    realtime    admission_min        = -1.0;
    realtime    header_admission_max = -1.0;
    realtime    receiver_max         = -1.0;
    realtime    crossing_max         = -1.0;
    realtime    scheduler_max        = -1.0;
    integer     staged_groups        = 0;
    reg [24:0]  admission_max_group;

    always @(posedge `ACC_CLOCK) begin : admission_monitor
        integer    port, entry;
        realtime   latency;
        reg [71:0] row;
        for (port = 0; port < 2; port = port + 1) begin
            if (`ADMIT_GROUP(port) === 1'b1) begin
                entry = timed_group(admitted_group[port]);
                if (entry >= 0 && seed_end[entry] >= 0.0) begin
                    latency = $realtime - seed_end[entry];
                    if (admission_max < 0.0 || latency > admission_max) begin
                        admission_max       = latency;
                        admission_max_group = admitted_group[port];
                    end
                    if (admission_min < 0.0 || latency < admission_min)
                        admission_min = latency;
                    latency = $realtime - header_end[entry];
                    if (latency > header_admission_max)
                        header_admission_max = latency;
                    if (buffer_write[entry] >= 0.0 && block_take[entry] >= 0.0) begin
                        latency = buffer_write[entry] - seed_end[entry];
                        if (latency > receiver_max) receiver_max = latency;
                        latency = block_take[entry] - buffer_write[entry];
                        if (latency > crossing_max) crossing_max = latency;
                        latency = $realtime - block_take[entry];
                        if (latency > scheduler_max) scheduler_max = latency;
                        staged_groups = staged_groups + 1;
                    end
                    timed_open[entry] = 1'b0;
                    admitted_groups = admitted_groups + 1;
                end else begin
                    unmatched_admissions = unmatched_admissions + 1;
                end
            end
            row = `HEAD_ROW(port);
            if (`GROUP_ADMITTED(port) === 1'b1)
                admitted_group[port] = {port[0], row[15:0], row[23:16]};
        end
    end

    // Backlog count to the busy pin
    // The group backlog registers loaded at one edge are compared at the
    // next, so a count seen at or above the threshold there reached it at
    // the edge before. A rise is timed only on a pin that is still low then.
    realtime previous_acc_edge  = 0.0;
    bit      threshold_reached  = 1'b0;
    realtime busy_start [0:1];
    integer  busy_rises         = 0;
    integer  busy_misses        = 0;
    realtime busy_path_max      = -1.0;

    initial begin
        busy_start[0] = -1.0;
        busy_start[1] = -1.0;
    end

    task automatic busy_pin_rise(input integer port);
        realtime delay;
        if (busy_start[port] < 0.0)
            return;
        delay = $realtime - busy_start[port];
        if (delay > busy_path_max)
            busy_path_max = delay;
        busy_rises = busy_rises + 1;
        busy_start[port] = -1.0;
    endtask

    always @(posedge rx_a_busy) busy_pin_rise(0);
    always @(posedge rx_b_busy) busy_pin_rise(1);

    always @(posedge `ACC_CLOCK) begin : busy_count_monitor
        bit reached;
        reached = `GROUPS_TOTAL >= `BUSY_GROUPS_SET && `BUSY_GROUPS_SET != 0;
        if (streaming_start >= 0.0 && reached && !threshold_reached) begin
            if (rx_a_busy === 1'b0 && busy_start[0] < 0.0) busy_start[0] = previous_acc_edge;
            if (rx_b_busy === 1'b0 && busy_start[1] < 0.0) busy_start[1] = previous_acc_edge;
        end
        // A pin that has not risen within a microsecond is counted as a miss
        if (busy_start[0] >= 0.0 && $realtime - busy_start[0] > US) begin
            busy_misses = busy_misses + 1;
            busy_start[0] = -1.0;
        end
        if (busy_start[1] >= 0.0 && $realtime - busy_start[1] > US) begin
            busy_misses = busy_misses + 1;
            busy_start[1] = -1.0;
        end
        threshold_reached = reached;
        previous_acc_edge = $realtime;
    end

    task automatic check_busy_window;
        if (admission_limit_ns >= 0.0)
            result(admitted_groups > 0 && unmatched_admissions == 0 && admission_max <= admission_limit_ns * NS,
                   "pins to group admission within the window limit",
                   $sformatf("%0d groups, %0.2f to %0.2f ns from the first seed's CRC word (port %0s event %0d group %0d), limit %0.2f ns, %0d admissions unmatched, %0.2f ns at most from the header's CRC word",
                             admitted_groups, admission_min / NS, admission_max / NS,
                             admission_max_group[24] ? "B" : "A", admission_max_group[23:8],
                             admission_max_group[7:0], admission_limit_ns, unmatched_admissions,
                             header_admission_max / NS));
        if (admitted_groups > 0)
            $display("pins to admission over %0d groups: %0.2f to %0.2f ns", admitted_groups,
                     admission_min / NS, admission_max / NS);
        if (staged_groups > 0)
            $display("pins to admission by stage over %0d groups: CRC word to port buffer %0.2f ns, port buffer to block taken %0.2f ns, block taken to backlog %0.2f ns at most",
                     staged_groups, receiver_max / NS, crossing_max / NS, scheduler_max / NS);
        if (busy_path_limit_ns >= 0.0)
            result(busy_rises > 0 && busy_misses == 0 && busy_path_max <= busy_path_limit_ns * NS,
                   "group backlog count to busy pin within the limit",
                   $sformatf("%0d rises, %0.2f ns at most, limit %0.2f ns, %0d without a rise",
                             busy_rises, busy_path_max / NS, busy_path_limit_ns, busy_misses));
    endtask

    // Index of the n-th seed record of a port's event
    function automatic integer seed_record_of(input integer port, input integer event_number, input integer n);
        integer r, seen;
        seed_record_of = -1;
        seen = 0;
        for (r = 0; r < record_count[port] && seed_record_of < 0; r = r + 1)
            if (record_event[port*MAX_WORDS + r] == event_number && record_type[port*MAX_WORDS + r] == 2'd1) begin
                if (seen == n)
                    seed_record_of = r;
                seen = seen + 1;
            end
    endfunction

    function automatic integer end_record_of(input integer port, input integer event_number);
        integer r;
        end_record_of = -1;
        for (r = 0; r < record_count[port] && end_record_of < 0; r = r + 1)
            if (record_event[port*MAX_WORDS + r] == event_number && record_type[port*MAX_WORDS + r] == 2'd2)
                end_record_of = r;
    endfunction

    function automatic integer header_record_of(input integer port, input integer event_number,
                                                input integer group_index);
        integer r, first;
        header_record_of = -1;
        for (r = 0; r < record_count[port] && header_record_of < 0; r = r + 1) begin
            first = record_first[port*MAX_WORDS + r];
            if (record_event[port*MAX_WORDS + r] == event_number && record_type[port*MAX_WORDS + r] == 2'd0
                && input_word[port*MAX_WORDS + first + 1][15:8] == group_index)
                header_record_of = r;
        end
    endfunction

    // Second seed of the middle event of port A, or its first when alone
    function automatic integer fault_record(input integer unused);
        fault_record = seed_record_of(0, nth_event(0, event_count(0) / 2), 1);
        if (fault_record < 0)
            fault_record = seed_record_of(0, nth_event(0, event_count(0) / 2), 0);
    endfunction

    function automatic integer nth_event(input integer port, input integer n);
        integer r, seen;
        nth_event = -1;
        seen = 0;
        for (r = 0; r < record_count[port] && nth_event < 0; r = r + 1)
            if (record_type[port*MAX_WORDS + r] == 2'd2) begin
                if (seen == n)
                    nth_event = record_event[port*MAX_WORDS + r];
                seen = seen + 1;
            end
    endfunction

    function automatic integer event_count(input integer port);
        integer r;
        event_count = 0;
        for (r = 0; r < record_count[port]; r = r + 1)
            if (record_type[port*MAX_WORDS + r] == 2'd2)
                event_count = event_count + 1;
    endfunction

    // Waits until a port is inside the given record
    task automatic wait_inside_record(input integer port, input integer record);
        if (port == 0) while (!(sent_records[0] >= record && source_a.record_left > 0)) #(2.0 * NS);
        else           while (!(sent_records[1] >= record && source_b.record_left > 0)) #(2.0 * NS);
    endtask

    // After a fault on one port the other port is held at a record boundary
    // until the faulted port has relocked, so that some event is still open
    // for it afterwards. Without the hold the other port closes every
    // remaining event during the outage, and recovery cannot be seen.
    task automatic hold_until_relock(input integer port);
        realtime deadline, low_since;
        bit      busy;
        feeder_hold[1 - port] = 1'b1;
        deadline = $realtime + 5.0 * US;
        busy = port ? rx_b_busy : rx_a_busy;
        while (busy !== 1'b1 && $realtime < deadline) begin
            #(100.0 * NS);
            busy = port ? rx_b_busy : rx_a_busy;
        end
        deadline  = $realtime + 1500.0 * US;
        low_since = -1.0;
        while ($realtime < deadline && !(low_since >= 0.0 && $realtime - low_since >= 1.0 * US)) begin
            #(100.0 * NS);
            busy = port ? rx_b_busy : rx_a_busy;
            if (busy !== 1'b0)
                low_since = -1.0;
            else if (low_since < 0.0)
                low_since = $realtime;
        end
        feeder_hold[1 - port] = 1'b0;
        $display("%0s: port %0s busy low again, port %0s goes on", now_us(), port ? "B" : "A", port ? "A" : "B");
    endtask

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------
    task automatic force_reset(input string domain, input bit active);
        if (domain == "rx_a") begin
            if (active) force `RESET_RX_A = 1'b0; else release `RESET_RX_A;
        end else if (domain == "rx_b") begin
            if (active) force `RESET_RX_B = 1'b0; else release `RESET_RX_B;
        end else if (domain == "acc") begin
            if (active) force `RESET_ACC = 1'b0; else release `RESET_ACC;
        end else if (domain == "fit") begin
            if (active) force `RESET_FIT = 1'b0; else release `RESET_FIT;
        end else if (domain == "sdram") begin
            if (active) force `RESET_SDRAM = 1'b0; else release `RESET_SDRAM;
        end else if (domain == "tx") begin
            if (active) force `TRANSMIT_LOCK = 1'b0; else release `TRANSMIT_LOCK;
        end else if (domain == "qspi") begin
            if (active) force `RESET_QSPI = 1'b0; else release `RESET_QSPI;
        end else begin
            $display("ERROR unknown reset domain %0s", domain);
            vectors_ok = 1'b0;
        end
    endtask

    bit      fault_done = 1'b0;
    realtime fault_time = -1.0;
    integer  fault_event = -1;
    bit      first_access_ok = 1'b1;
    string   first_access_detail = "not made";

    // ------------------------------------------------------------------------
    // Transmit PLL lock loss
    // ------------------------------------------------------------------------
    // The records that the framer writes into the record FIFO, parsed on its
    // write side, show which records a tx reset flushed. A record counts as
    // written before the flush when its control word entered the FIFO before
    // the write side first closed after the reset.
    localparam integer MAX_WRITTEN = 2 * MAX_RECORDS;

    integer    written_port  [0:MAX_WRITTEN-1];
    bit        written_whole [0:MAX_WRITTEN-1];
    realtime   written_time  [0:MAX_WRITTEN-1];
    integer    written_count    = 0;
    integer    status_writes    = 0;
    realtime   flush_close_time = -1.0;
    integer    write_index      = 0;
    integer    write_length     = 0;
    reg [15:0] write_control    = 16'd0;

    always @(posedge `FIT_CLOCK) begin : record_writes
        integer    k;
        reg [15:0] word;
        if (reset_domain == "tx" && fault_time >= 0.0 && flush_close_time < 0.0 && `RECORD_READY === 1'b0) begin
            flush_close_time = $realtime;
            write_index = 0;
        end
        if (`RECORD_WRITE === 1'b1) begin
            word = `RECORD_WORD;
            k = written_count - 1;
            if (write_index == 0) begin
                k = written_count;
                if (k < MAX_WRITTEN) begin
                    written_port[k]  = -1;
                    written_whole[k] = 1'b0;
                    written_time[k]  = $realtime;
                end
                written_count = written_count + 1;
                write_control = word;
                write_length  = word[9:6];
                write_index   = 1;
            end else begin
                // The port is bit 0 of the first payload word, of the second
                // in a status record
                if (k < MAX_WRITTEN && write_index == (write_control[11:10] == 2'd3 ? 2 : 1))
                    written_port[k] = word[0];
                if (write_index == write_length + 1) begin
                    if (k < MAX_WRITTEN)
                        written_whole[k] = 1'b1;
                    if (write_control[11:10] == 2'd3)
                        status_writes = status_writes + 1;
                    write_index = 0;
                end else begin
                    write_index = write_index + 1;
                end
            end
        end
    end

    // The reset falls right after a status record has entered the record
    // FIFO, so the flush takes at least that status record.
    bit status_in_flush = 1'b0;

    task automatic wait_status_written;
        integer  writes;
        realtime deadline;
        writes   = status_writes;
        deadline = $realtime + 200.0 * US;
        while (status_writes == writes && $realtime < deadline)
            @(status_writes or posedge `FIT_CLOCK);
        status_in_flush = status_writes != writes;
    endtask

    // Tx word clock edges while the PLL output is stopped, core PLL lock
    // lost during traffic, and transmit lock seen low
    bit      pll_stopped       = 1'b0;
    realtime pll_stop_length   = 0.0;
    integer  tx_edges_stopped  = 0;
    integer  core_lock_losses  = 0;
    bit      transmit_lock_low = 1'b0;

    always @(posedge `TX_CLOCK)
        if (pll_stopped)
            tx_edges_stopped = tx_edges_stopped + 1;

    always @(negedge `CORE_LOCKED)
        if (streaming_start >= 0.0)
            core_lock_losses = core_lock_losses + 1;

    always @(negedge `TRANSMIT_LOCKED)
        if (fault_time >= 0.0)
            transmit_lock_low = 1'b1;

    // The lock falls at the synchronizer of the start-up sequence and the
    // PLL output stops. It runs again 1 us before the lock returns, as a
    // PLL that relocks, so the start-up sequence sees a running clock.
    task automatic transmit_lock_loss;
        pll_stop_length = reset_length_ns > 1000 ? (reset_length_ns - 1000) * NS : 0.0;
        force_reset("tx", 1'b1);
        force `TRANSMIT_PLL = 1'b0;
        pll_stopped = 1'b1;
        #(pll_stop_length);
        pll_stopped = 1'b0;
        release `TRANSMIT_PLL;
        #(reset_length_ns * NS - pll_stop_length);
        force_reset("tx", 1'b0);
    endtask

    // Set words of the reads in flight at a fit reset that still arrive
    // after it, and whether the reset met two reads with one being read
    integer  words_after_reset = 0;
    bit      reads_met = 1'b0;
    bit      reads_watch = 1'b0;

    always @(posedge `FIT_CLOCK)
        if (reads_watch && `WORD_DROPPED)
            words_after_reset = words_after_reset + 1;

    task automatic reset_in_traffic;
        integer record;
        realtime deadline;
        reg [31:0] value;
        bit valid;
        record = fault_record(0);
        if (reset_at_reads != 0) begin
            // The reset falls while the SDRAM reads the older of two set
            // reads and the younger one waits for it.
            deadline = $realtime + 400.0 * US;
            while (!`READS_IN_FLIGHT && $realtime < deadline)
                @(posedge `FIT_CLOCK);
            reads_met = `READS_IN_FLIGHT;
            record = sent_records[0] < record_count[0] ? sent_records[0] : record_count[0] - 1;
        end else begin
            wait_inside_record(0, record);
        end
        if (reset_domain == "tx")
            wait_status_written;
        fault_event = record_event[record];
        fault_time  = $realtime;
        if (reset_domain == "tx") begin
            excuse_from  = $realtime;
            excuse_until = $realtime + reset_length_ns * NS + 2.0 * US;
        end
        $display("%0s: %0s domain reset asserted, port A inside record %0d of event %0d",
                 now_us(), reset_domain, record, fault_event);
        if (reset_domain == "rx_a")
            fork hold_until_relock(0); join_none
        if (reset_domain == "rx_b")
            fork hold_until_relock(1); join_none

        if (reset_domain == "qspi") begin
            // A write cut by the reset, then the first transfer after it
            qspi_acquire;
            fork
                master.write_register(REGISTER_SCRATCH, 32'hBAD0BAD0);
                begin
                    repeat (6) @(posedge qspi_sck);
                    force_reset("qspi", 1'b1);
                end
            join
            #(reset_length_ns * NS);
            force_reset("qspi", 1'b0);
            master.write_register(REGISTER_SCRATCH, 32'h5A7E0001);
            qspi_release;
            register_read(REGISTER_SCRATCH, value, valid);
            first_access_ok     = valid && value == 32'h5A7E0001;
            first_access_detail = $sformatf("write in the first transfer after the reset reads back %h (%0s)",
                                            value, valid ? "valid" : "not ready");
        end else if (reset_domain == "fit") begin
            force_reset("fit", 1'b1);
            reads_watch = reset_at_reads != 0;
            #(reset_length_ns * NS);
            // The write ends about one fit cycle after the reset input is
            // released, so its command meets the end of the reset.
            fork
                begin
                    #(270.0 * NS);
                    force_reset("fit", 1'b0);
                end
                register_write(REGISTER_SCRATCH, 32'h5A7E0002);
            join
            register_read(REGISTER_SCRATCH, value, valid);
            first_access_ok = valid && (value == 32'h5A7E0002 || value == 32'd0);
            first_access_detail = $sformatf("write at the end of the reset reads back %h (%0s), taken or dropped whole",
                                            value, valid ? "valid" : "not ready");
            register_write(REGISTER_SCRATCH, 32'h5A7E0003);
            register_read(REGISTER_SCRATCH, value, valid);
            if (!valid || value != 32'h5A7E0003) begin
                first_access_ok = 1'b0;
                first_access_detail = {first_access_detail, $sformatf(", next write reads %h", value)};
            end
            write_configuration(valid);
            if (!valid)
                first_access_ok = 1'b0;
        end else if (reset_domain == "tx") begin
            transmit_lock_loss;
            first_access_detail = "records held back during the loss of lock leave after the release";
        end else begin
            force_reset(reset_domain, 1'b1);
            #(reset_length_ns * NS);
            force_reset(reset_domain, 1'b0);
            first_access_detail = "traffic continued through the release";
        end
        $display("%0s: %0s domain reset released", now_us(), reset_domain);
        fault_done = 1'b1;
    endtask

    task automatic stop_clock_in_traffic;
        integer record;
        record = fault_record(0);
        wait_inside_record(0, record);
        fault_event = record_event[record];
        fault_time  = $realtime;
        $display("%0s: port A clock stopped inside record %0d of event %0d for %0d ns",
                 now_us(), record, fault_event, stop_length_ns);
        fork hold_until_relock(0); join_none
        source_a.set_running(1'b0);
        #(stop_length_ns * NS);
        source_a.set_running(1'b1);
        fault_done = 1'b1;
    endtask

    // Swap while traffic runs: the last sets of the other bank, then the swap
    realtime swap_request_time = -1.0;
    realtime swap_done_time    = -1.0;
    integer  swap_low_bound    = -1;
    integer  swap_high_bound   = -1;
    bit      swap_seen         = 1'b0;
    reg      bank_before;

    function automatic integer newest_closed_event;
        integer port, k, both;
        reg [175:0] r;
        newest_closed_event = -1;
        // Newest event whose status has left on both ports
        for (k = 0; k < received_count[0] && k < MAX_RECORDS; k = k + 1) begin
            r = received_record[k];
            if (r[11:10] == 2'd3) begin
                both = 0;
                for (port = 0; port < received_count[1] && port < MAX_RECORDS; port = port + 1)
                    if (received_record[MAX_RECORDS + port][11:10] == 2'd3
                        && received_record[MAX_RECORDS + port][31:16] == r[31:16])
                        both = 1;
                if (both && r[31:16] > newest_closed_event)
                    newest_closed_event = r[31:16];
            end
        end
    endfunction

    task automatic swap_in_traffic;
        bit ok;
        while (sent_records[0] < record_count[0] / 5)
            #(100.0 * NS);
        load_sets(set_count > 3 ? set_count - 3 : 0, set_count);
        swap_low_bound    = newest_closed_event() + 1;
        swap_request_time = $realtime;
        $display("%0s: swap requested, newest event closed on both ports %0d", now_us(), swap_low_bound - 1);
        swap_to(~bank_before, 500.0, ok);
        swap_seen       = ok;
        swap_done_time  = $realtime;
        swap_high_bound = newest_sent_event + 1;
        $display("%0s: swap %0s, newest event sent %0d", now_us(), ok ? "seen" : "not seen", newest_sent_event);
        fault_done = 1'b1;
    endtask

    reg bank_of [0:65535];
    bit seen_of [0:65535];

    // Bank of each event from the group headers of both ports, counting
    // the events whose headers carry both banks
    task automatic collect_event_banks(output integer errors);
        integer port, k, e;
        reg [175:0] r;
        errors = 0;
        for (e = 0; e < 65536; e = e + 1)
            seen_of[e] = 1'b0;
        for (port = 0; port < 2; port = port + 1)
            for (k = 0; k < received_count[port] && k < MAX_RECORDS; k = k + 1) begin
                r = received_record[port*MAX_RECORDS + k];
                if (r[11:10] != 2'd0)
                    continue;
                e = r[47:32];
                if (seen_of[e] && bank_of[e] != r[60]) begin
                    if (errors < 3)
                        $display("ERROR event %0d has group headers of both banks", e);
                    errors = errors + 1;
                end
                seen_of[e] = 1'b1;
                bank_of[e] = r[60];
            end
    endtask

    task automatic check_swap(output bit ok, output string detail);
        integer e, switch_event, errors;
        switch_event = -1;
        collect_event_banks(errors);
        for (e = 0; e < 65536; e = e + 1)
            if (seen_of[e]) begin
                if (bank_of[e] == bank_before && switch_event >= 0) begin
                    if (errors < 3)
                        $display("ERROR event %0d uses the old bank after event %0d used the new one", e, switch_event);
                    errors = errors + 1;
                end
                if (bank_of[e] != bank_before && switch_event < 0)
                    switch_event = e;
            end
        if (switch_event < 0)
            switch_event = nth_event(0, event_count(0) - 1) + 1;
        if (!swap_seen || switch_event < swap_low_bound || switch_event > swap_high_bound)
            errors = errors + 1;
        ok = errors == 0;
        detail = $sformatf("swap %0s, first event on bank %0d is %0d, allowed %0d ... %0d",
                           swap_seen ? "completed" : "not completed", ~bank_before,
                           switch_event, swap_low_bound, swap_high_bound);
    endtask

    // ------------------------------------------------------------------------
    // Loopback self-test of the capture and comparison
    // ------------------------------------------------------------------------
    task automatic loopback_word(input [15:0] word);
        integer b, lane;
        for (b = 3; b >= 0; b = b - 1) begin
            for (lane = 0; lane < 4; lane = lane + 1)
                loopback_data[lane] = word[4*lane + b];
            loopback_clock = ~loopback_clock;
            #(WORD_PS / 4.0);
        end
    endtask

    task automatic loopback_idle(input integer periods);
        integer p;
        for (p = 0; p < periods; p = p + 1) begin
            loopback_word(16'hEEEE);
            loopback_word(16'hCCCC);
            loopback_word(16'hCCCC);
            loopback_word(16'hCCCC);
        end
    endtask

    // loopback_cut keeps only the first two records of that event of port A
    // and closes it as incomplete, as a lost frame would.
    task automatic run_loopback;
        integer next [0:1];
        integer port, k, link_sequence, cut_event, cut_kept;
        reg [175:0] r;
        reg [15:0] crc;
        cut_event = loopback_cut >= 0 ? nth_event(0, loopback_cut) : -1;
        cut_kept  = 0;
        loopback = 1'b1;
        next[0] = 0;
        next[1] = 0;
        link_sequence = 0;
        port = 0;
        loopback_idle(16);
        while (next[0] < expected_count[0] || next[1] < expected_count[1]) begin
            if (next[port] >= expected_count[port])
                port = 1 - port;
            r = expected_record[port*MAX_RECORDS + next[port]];
            next[port] = next[port] + 1;
            if (port == 0 && cut_event >= 0 && (r[11:10] == 2'd0 ? r[47:32] == cut_event : cut_kept > 0)) begin
                if (r[11:10] == 2'd3) begin
                    r[33]    = 1'b1;
                    cut_kept = 0;
                    cut_event = -1;
                end else if (cut_kept >= 2) begin
                    port = 1 - port;
                    continue;
                end else begin
                    cut_kept = cut_kept + 1;
                end
            end
            r[5:0] = link_sequence;
            link_sequence = link_sequence + 1;
            crc = 16'hFFFF;
            for (k = 0; k <= r[9:6]; k = k + 1) begin
                loopback_word(r[16*k +: 16]);
                crc = crc16(crc, r[16*k +: 16]);
            end
            loopback_word(crc);
            if ({$random(random_state)} % 3 == 0)
                loopback_idle(1);
            port = 1 - port;
        end
        loopback_idle(16);
    endtask

    // ------------------------------------------------------------------------
    // Four-state check of the control outputs
    // ------------------------------------------------------------------------
    bit      xcheck_active = 1'b0;
    integer  xcheck_hits   = 0;
    string   xcheck_first  = "";

    wire [29:0] control_outputs = {rx_a_busy, rx_b_busy, irq, tx_data, tx_clock, sdram_clock,
                                   sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                   sdram_ba, sdram_address, sdram_dqm};

    // qspi_io is pulled up and sdram_dq pulled down, so either is unknown
    // only when the design drives an unknown value, leaves its enable unknown
    // or fights the master or the SDRAM. Both are left out while the other
    // side drives, because the SDRAM model drives X before its data is valid.
    wire qspi_io_unknown  = !master.driving && ((^qspi_io) === 1'bx);
    wire sdram_dq_unknown = !sdram.drive_enable && ((^sdram_dq) === 1'bx);

    task automatic xcheck_sample;
        if (xcheck_active && ((^control_outputs) === 1'bx || qspi_io_unknown || sdram_dq_unknown)) begin
            if (xcheck_hits == 0)
                xcheck_first = $sformatf("at %0s busy %b%b irq %b tx %b/%b sdram clock %b cke %b command %b%b%b%b ba %b address %b dqm %b dq %h qspi_io %b",
                                         now_us(), rx_a_busy, rx_b_busy, irq, tx_data, tx_clock, sdram_clock,
                                         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                         sdram_ba, sdram_address, sdram_dqm, sdram_dq, qspi_io);
            xcheck_hits = xcheck_hits + 1;
        end
    endtask

    always @(control_outputs or qspi_io_unknown or sdram_dq_unknown) xcheck_sample;
    always @(posedge board_clock) xcheck_sample;

    task automatic run_xcheck;
        realtime deadline;
        reg [31:0] value;
        bit valid;
        integer k;
        deadline = $realtime + 200.0 * US;
        while (!((`CORE_LOCKED === 1'b1 && `TRANSMIT_LOCKED === 1'b1) || $realtime > deadline))
            #(100.0 * NS);
        result(`CORE_LOCKED === 1'b1 && `TRANSMIT_LOCKED === 1'b1, "PLLs locked after reset",
               $sformatf("core %b, transmit %b at %0s", `CORE_LOCKED, `TRANSMIT_LOCKED, now_us()));
        // Time for every reset_sync to release after lock
        #(200.0 * NS);
        xcheck_active = 1'b1;
        $display("%0s: checking the control outputs for %0d us", now_us(), xcheck_us);
        fork
            repeat (xcheck_us) begin
                #(1.0 * US);
                last_progress = $realtime;
            end
            begin
                register_read(REGISTER_ID, value, valid);
                register_write(REGISTER_SCRATCH, 32'h0123ABCD);
                register_read(REGISTER_SCRATCH, value, valid);
                register_read(REGISTER_STATUS, value, valid);

                // One set of table words waits in the loader until the SDRAM
                // is ready, so that its writes switch the DQ drivers on and off
                for (k = 0; k < SDRAM_WORDS; k = k + 1)
                    master.buffer[k] = {16'(k), ~16'(k)};
                qspi_acquire;
                master.write_table(24'd0, 0, SDRAM_WORDS);
                qspi_release;
            end
        join
        xcheck_active = 1'b0;
        if (xcheck_hits == 0)
            xcheck_first = $sformatf("%0d us checked, qspi_io and sdram_dq included while driven", xcheck_us);
        else
            xcheck_first = $sformatf("%0d unknown samples, first %0s", xcheck_hits, xcheck_first);
        result(xcheck_hits == 0, "no unknown control output after reset and lock", xcheck_first);
        result(sdram.writes == SDRAM_WORDS && sdram.errors == 0, "DQ drivers switched by SDRAM writes",
               $sformatf("%0d of %0d table words written, %0d SDRAM errors", sdram.writes, SDRAM_WORDS, sdram.errors));
    endtask

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    bit      finishing = 1'b0;
    realtime run_start_wall;

    task automatic read_counter(input integer index, output [31:0] value, output bit valid);
        register_read(REGISTER_COUNTERS + 16'(4 * index), value, valid);
    endtask

    task automatic check_counters;
        reg [31:0] seeds_a, seeds_b, tracks, no_tracks, crc_a, crc_b, seq_a, seq_b, frame_a, frame_b;
        bit v0, v1, v2, v3, v4, v5, v6, v7, v8, v9, ok;
        read_counter(COUNTER_SEEDS_A, seeds_a, v0);
        read_counter(COUNTER_SEEDS_B, seeds_b, v1);
        read_counter(COUNTER_TRACKS, tracks, v2);
        read_counter(COUNTER_NO_TRACKS, no_tracks, v3);
        read_counter(COUNTER_CRC_A, crc_a, v4);
        read_counter(COUNTER_CRC_B, crc_b, v5);
        read_counter(COUNTER_SEQ_A, seq_a, v6);
        read_counter(COUNTER_SEQ_B, seq_b, v7);
        read_counter(COUNTER_FRAME_A, frame_a, v8);
        read_counter(COUNTER_FRAME_B, frame_b, v9);
        ok = v0 && v1 && v2 && v3 && v4 && v5 && v6 && v7 && v8 && v9
             && crc_b == 0 && seq_b == 0 && frame_b == 0;
        if (test_case == "crc_error")
            ok = ok && (frame_fault == "crc"      ? crc_a >= 1 :
                        frame_fault == "sequence" ? seq_a >= 1 : frame_a >= 1);
        else
            ok = ok && crc_a == 0 && seq_a == 0 && frame_a == 0 && seeds_a == seed_count[0]
                 && seeds_b == seed_count[1] && tracks == expected_tracks && no_tracks == expected_no_tracks;
        result(ok, "counters",
               $sformatf("seeds %0d/%0d (%0d/%0d), tracks %0d (%0d), no track %0d (%0d), CRC %0d/%0d, sequence %0d/%0d, framing %0d/%0d",
                         seeds_a, seeds_b, seed_count[0], seed_count[1], tracks, expected_tracks,
                         no_tracks, expected_no_tracks, crc_a, crc_b, seq_a, seq_b, frame_a, frame_b));
    endtask

    // ------------------------------------------------------------------------
    // Records flushed by the tx reset
    // ------------------------------------------------------------------------
    // Up to the flush each port's records follow the model, so the n-th
    // record written for a port is its n-th expected record.
    function automatic integer expected_event(input integer port, input integer index);
        integer     k;
        reg [175:0] r;
        expected_event = -1;
        for (k = index; k >= 0 && expected_event < 0; k = k - 1) begin
            r = expected_record[port*MAX_RECORDS + k];
            if (r[11:10] == 2'd0)
                expected_event = r[47:32];
            else if (r[11:10] == 2'd3 && k == index)
                expected_event = r[31:16];
        end
    endfunction

    // Flushed status records and the events that the flush touched
    localparam MAX_FLUSHED = 256;
    integer flushed_port  [0:MAX_FLUSHED-1];
    integer flushed_event [0:MAX_FLUSHED-1];
    reg     touched       [0:2*65536-1];

    task automatic check_transmit_flush;
        integer     port, k, e, index, copies, last, lost, lost_status, bad_status, bad_incomplete;
        integer     received_before [0:1];
        integer     written_before  [0:1];
        bit         incomplete_copy;
        realtime    close, copy_time;
        reg [175:0] r;
        string      detail;

        for (k = 0; k < 2*65536; k = k + 1)
            touched[k] = 1'b0;

        // Records that had left whole before the reset
        for (port = 0; port < 2; port = port + 1) begin
            received_before[port] = 0;
            written_before[port]  = 0;
            last = received_count[port] < MAX_RECORDS ? received_count[port] : MAX_RECORDS;
            for (k = 0; k < last; k = k + 1)
                if (received_time[port*MAX_RECORDS + k] < fault_time)
                    received_before[port] = received_before[port] + 1;
        end

        // Records written before the write side closed and not sent
        close = flush_close_time >= 0.0 ? flush_close_time : $realtime;
        lost  = 0;
        lost_status = 0;
        last  = written_count < MAX_WRITTEN ? written_count : MAX_WRITTEN;
        for (k = 0; k < last && written_time[k] < close; k = k + 1) begin
            for (port = 0; port < 2; port = port + 1) begin
                if (written_port[k] >= 0 && written_port[k] != port)
                    continue;
                // A record cut at the close may lack its port, and then it
                // is the next record of either port.
                index = written_before[port];
                if (written_port[k] >= 0)
                    written_before[port] = index + 1;
                if (index < received_before[port] || index >= expected_count[port])
                    continue;
                e = expected_event(port, index);
                touched[port*65536 + e] = 1'b1;
                if (written_port[k] < 0)
                    continue;
                lost = lost + 1;
                r = expected_record[port*MAX_RECORDS + index];
                if (written_whole[k] && r[11:10] == 2'd3) begin
                    if (lost_status < MAX_FLUSHED) begin
                        flushed_port[lost_status]  = port;
                        flushed_event[lost_status] = e;
                    end
                    lost_status = lost_status + 1;
                    $display("note: port %0s status record of event %0d flushed from the record FIFO",
                             port ? "B" : "A", e);
                end
            end
        end

        // Each flushed status record comes again once, incomplete
        bad_status = 0;
        for (k = 0; k < lost_status && k < MAX_FLUSHED; k = k + 1) begin
            port   = flushed_port[k];
            copies = 0;
            incomplete_copy = 1'b0;
            copy_time = -1.0;
            last = received_count[port] < MAX_RECORDS ? received_count[port] : MAX_RECORDS;
            for (index = 0; index < last; index = index + 1) begin
                r = received_record[port*MAX_RECORDS + index];
                if (r[11:10] == 2'd3 && r[31:16] == flushed_event[k]) begin
                    copies          = copies + 1;
                    incomplete_copy = r[33];
                    copy_time       = received_time[port*MAX_RECORDS + index];
                end
            end
            if (copies != 1 || !incomplete_copy || copy_time < fault_time) begin
                bad_status = bad_status + 1;
                if (bad_status <= 3)
                    $display("ERROR port %0s event %0d: flushed status record received %0d times, %0s",
                             port ? "B" : "A", flushed_event[k], copies,
                             incomplete_copy ? "incomplete" : "not marked incomplete");
            end
        end

        // No event is incomplete unless the flush took one of its records
        bad_incomplete = 0;
        for (port = 0; port < 2; port = port + 1)
            for (e = 0; e < 65536; e = e + 1)
                if (incomplete_event[port*65536 + e] && !touched[port*65536 + e]) begin
                    bad_incomplete = bad_incomplete + 1;
                    if (bad_incomplete <= 3)
                        $display("ERROR port %0s event %0d reported incomplete, but the flush took none of its records",
                                 port ? "B" : "A", e);
                end

        detail = $sformatf("%0d records flushed, %0d of them status records, PLL output stopped %0.1f us with %0d tx clock edges, transmit lock %0s, core lock lost %0d times",
                           lost, lost_status, pll_stop_length / US, tx_edges_stopped,
                           transmit_lock_low ? "fell" : "stayed high", core_lock_losses);
        result(status_in_flush && lost_status > 0 && lost_status <= MAX_FLUSHED
               && flush_close_time >= 0.0 && transmit_lock_low
               && pll_stop_length >= 1.0 * US && tx_edges_stopped == 0 && core_lock_losses == 0,
               "stimulus: transmit lock lost with status records in the record FIFO", detail);
        result(bad_status == 0, "tx reset: flushed status records sent again once, incomplete",
               $sformatf("%0d of %0d wrong", bad_status, lost_status));
        result(bad_incomplete == 0, "tx reset: only events that lost records in the flush incomplete",
               $sformatf("%0d events incomplete on A and %0d on B, %0d of them without a flushed record",
                         incomplete_events[0], incomplete_events[1], bad_incomplete));
    endtask

    task automatic finish_run(input string reason);
        bit    ok_a, ok_b, ok, tolerant_a, tolerant_b;
        string detail_a, detail_b, detail, name;
        integer k;
        if (finishing)
            return;
        finishing = 1'b1;
        $display("%0s: end of run (%0s)", now_us(), reason);
        $display("output link: sink %0s, %0d words, %0d records; sources sent %0d and %0d records",
                 sink.aligned ? "aligned" : "never aligned or lost alignment", sink.word_count,
                 received_total, source_a.records_sent, source_b.records_sent);

        if (test_case != "xcheck") begin
            tolerant_a = test_case == "crc_error" || test_case == "lost_clock"
                         || (test_case == "reset" && (reset_domain == "rx_a" || reset_domain == "acc"
                                                      || reset_domain == "fit" || reset_domain == "tx"));
            tolerant_b = test_case == "reset" && (reset_domain == "rx_b" || reset_domain == "acc"
                                                  || reset_domain == "fit" || reset_domain == "tx");
            if (tolerance.len()) begin
                tolerant_a = tolerance == "a" || tolerance == "ab";
                tolerant_b = tolerance == "b" || tolerance == "ab";
            end
            if (corrupt_expected >= 0 && corrupt_expected < expected_count[1]) begin
                expected_record[MAX_RECORDS + corrupt_expected][32] = ~expected_record[MAX_RECORDS + corrupt_expected][32];
                $display("expected record %0d of port B changed on purpose", corrupt_expected);
            end
            if (dump_records)
                for (k = 0; k < 2*MAX_RECORDS; k = k + 1)
                    if (k % MAX_RECORDS < received_count[k / MAX_RECORDS])
                        $display("record port %0s %0d at %0.3f us: %0s", k / MAX_RECORDS ? "B" : "A",
                                 k % MAX_RECORDS, received_time[k] / US, record_text(received_record[k]));
            if (load_count > 0) begin
                choose_loads(0);
                choose_loads(1);
            end
            compare_port(0, tolerant_a, ok_a, detail_a);
            compare_port(1, tolerant_b, ok_b, detail_b);
            result(ok_a, "port A records against the model", detail_a);
            result(ok_b, "port B records against the model", detail_b);
            if (test_case == "reset" && reset_domain == "tx")
                check_transmit_flush;
            result(link_crc_errors == 0 && link_sequence_errors == 0 && link_format_errors == 0
                   && (loopback || sink.framing_errors == 0 || link_errors_excused > 0),
                   "output link CRC, sequence and framing",
                   $sformatf("%0d records, CRC %0d, sequence %0d, length %0d, sink framing %0d, %0d inside a reset window",
                             received_total, link_crc_errors, link_sequence_errors, link_format_errors,
                             sink.framing_errors, link_errors_excused));
        end

        if (!loopback && test_case != "xcheck")
            result(sdram.errors == 0, "SDRAM commands and timing",
                   $sformatf("%0d violations, %0d reads, %0d writes", sdram.errors, sdram.reads, sdram.writes));

        if (!loopback && test_case != "xcheck")
            check_busy_window;

        if (test_case == "stalls")
            result(busy_high_time[0] >= 0.0 || busy_high_time[1] >= 0.0, "busy raised under load, no record dropped",
                   $sformatf("last rise on A at %0.3f us, on B at %0.3f us",
                             busy_high_time[0] / US, busy_high_time[1] / US));

        if (test_case == "crc_error" || test_case == "lost_clock" || test_case == "reset") begin
            ok = fault_done;
            detail = $sformatf("fault in event %0d at %0.3f us", fault_event, fault_time / US);
            // A fault on one port leaves the earlier events of that port
            // whole. A reset of acc or fit also hits events still in the
            // pipeline, so there the event of the fault need not be the first.
            if (test_case != "reset" || reset_domain == "rx_a") begin
                ok = ok && first_incomplete[0] == fault_event;
                detail = {detail, $sformatf(", port A events %0d ... %0d incomplete", first_incomplete[0], last_incomplete[0])};
            end else if ((reset_domain == "acc" || reset_domain == "fit") && reset_at_reads == 0) begin
                ok = ok && fault_event >= 0 && incomplete_event[fault_event];
                detail = {detail, $sformatf(", port A events %0d ... %0d incomplete, %0d of them",
                                            first_incomplete[0], last_incomplete[0], incomplete_events[0])};
            end
            if (reset_domain == "rx_b") begin
                ok = ok && first_incomplete[1] >= 0;
                detail = {detail, $sformatf(", port B events %0d ... %0d incomplete", first_incomplete[1], last_incomplete[1])};
            end
            ok = ok && last_event_complete[0] && last_event_complete[1];
            if (last_event_complete[0] && last_event_complete[1])
                detail = {detail, ", last event complete on both ports"};
            else
                detail = {detail, ", not recovered by the last event"};
            // A reset timed on the set reads may meet no slot in the fit
            // domain, and then no event needs to be incomplete.
            if (test_case == "reset" && reset_at_reads != 0)
                name = $sformatf("%0s reset: traffic resumed", reset_domain);
            else if (test_case == "reset")
                name = $sformatf("%0s reset: open events reported, traffic resumed", reset_domain);
            else
                name = $sformatf("%0s: event reported incomplete, port resumed", test_case);
            result(ok, name, detail);
        end

        if (test_case == "reset")
            result(first_access_ok, $sformatf("%0s reset: access right after the release", reset_domain),
                   first_access_detail);

        if (test_case == "reset" && reset_at_reads != 0)
            result(reads_met && words_after_reset > 0, "stimulus: fit reset with two set reads in flight",
                   $sformatf("%0s at the reset, %0d set words of those reads dropped after it",
                             reads_met ? "two reads, the older one being read" : "never two reads",
                             words_after_reset));

        if (test_case == "swap") begin
            check_swap(ok, detail);
            result(ok, "swap in traffic: one bank per event, switch at the swap event", detail);
        end

        if (bank_case && !loopback)
            finish_bank_case;

        $display("refit_top_tb %0s %0s: %0d passed, %0d failed%0s%0s", test_case, vectors, passed, failed,
                 failed ? "; missed: " : "", missed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "refit_top_tb: %0d checks failed", failed);
        $finish;
    endtask

    // No progress (record sent or received, register transfer) for the
    // bounded time ends the run.
    initial begin : watchdog
        forever begin
            #(1.0 * US);
            if (!finishing && $realtime - last_progress > progress_timeout_us * US) begin
                result(1'b0, "progress", $sformatf("timeout, nothing sent or received for %0d us while %0s",
                                                  progress_timeout_us, phase));
                finish_run("timeout");
            end
            if (!finishing && $realtime > max_time_us * US) begin
                result(1'b0, "run time", $sformatf("%0d us reached while %0s", max_time_us, phase));
                finish_run("time limit");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank protocol cases
    // ------------------------------------------------------------------------
    integer  event_load   [0:2*65536-1];
    integer  status_count [0:2*65536-1];
    integer  switch_low   [0:MAX_LOADS-1];
    integer  switch_high  [0:MAX_LOADS-1];
    integer  first_event_number;
    integer  last_event_number;

    function automatic bit is_bank_case(input string name);
        is_bank_case = name == "bank-swap-bypass" || name == "bank-no-invalidate" || name == "bank-swap-event"
                       || name == "bank-relock-replay" || name == "bank-no-first-swap-rule"
                       || name == "bank-reset-no-error" || name == "bank-no-reopen"
                       || name == "bank-keep-swap-event" || name == "bank-release-resyncing"
                       || name == "bank-direct-clear" || name == "pipe-no-slot-invalidate"
                       || name == "pipe-no-lookup-stall" || name == "pipe-dispatch-early"
                       || name == "pipe-slot-not-recycled" || name == "bank-release-acc-reset"
                       || name == "bank-swap-after-acc-reset" || name == "bank-handshake-resets"
                       || name == "bank-stalled-port";
    endfunction

    // Picks for each event of a port the load whose records it matches
    // exactly, and puts those records in the expected stream. An event that
    // matches none is compared with the load of the event before it.
    integer received_event_of [0:MAX_RECORDS-1];

    task automatic choose_loads(input integer port);
        integer e_first, e_count, e_number, r, k, load, chosen, fallback, here, total, count, first_received, current;
        bit same;
        total   = received_count[port] < MAX_RECORDS ? received_count[port] : MAX_RECORDS;
        current = -1;
        for (r = 0; r < total; r = r + 1) begin
            current = received_event(port, r, current);
            received_event_of[r] = current;
        end
        fallback = 0;
        e_first = 0;
        while (e_first < expected_count[port]) begin
            e_count = 0;
            while (e_first + e_count < expected_count[port]
                   && load_record[port*MAX_RECORDS + e_first + e_count][11:10] != 2'd3)
                e_count = e_count + 1;
            e_count  = e_count + 1;
            e_number = load_record[port*MAX_RECORDS + e_first + e_count - 1][31:16];

            first_received = -1;
            for (r = 0; r < total && first_received < 0; r = r + 1)
                if (received_event_of[r] == e_number)
                    first_received = r;
            count = 0;
            if (first_received >= 0)
                while (first_received + count < total && received_event_of[first_received + count] == e_number) begin
                    count = count + 1;
                    if (received_record[port*MAX_RECORDS + first_received + count - 1][11:10] == 2'd3)
                        break;
                end

            chosen = -1;
            for (load = 0; load < load_count && chosen < 0; load = load + 1)
                if (count == e_count) begin
                    same = 1'b1;
                    for (k = 0; k < e_count && same; k = k + 1)
                        if (!same_record(received_record[port*MAX_RECORDS + first_received + k],
                                         load_record[(2*load + port)*MAX_RECORDS + e_first + k]))
                            same = 1'b0;
                    if (same)
                        chosen = load;
                end
            event_load[port*65536 + e_number] = chosen;
            if (chosen >= 0)
                fallback = chosen;

            // An event cut short is compared with the load that holds its
            // first received record, because it can be the first event of a
            // new load.
            here = fallback;
            if (chosen < 0 && first_received >= 0)
                for (load = load_count - 1; load >= 0; load = load - 1)
                    for (k = 0; k < e_count; k = k + 1)
                        if (same_record(received_record[port*MAX_RECORDS + first_received],
                                        load_record[(2*load + port)*MAX_RECORDS + e_first + k]))
                            here = load;
            for (k = 0; k < e_count; k = k + 1)
                expected_record[port*MAX_RECORDS + e_first + k] = load_record[(2*here + port)*MAX_RECORDS + e_first + k];
            e_first = e_first + e_count;
        end
    endtask

    // Every event must use one load on both ports, the loads must follow
    // the swaps in order, and the switch to load k must lie inside its
    // allowed range. An event reported incomplete on both ports has no load,
    // so the switch is only known to lie after the last event of an earlier
    // load and at or before the first event of load k. A reset can cut the
    // events on either side of it.
    task automatic check_loads(output bit ok, output string detail);
        integer e, la, lb, l, highest, errors, k, first_of [0:MAX_LOADS-1], last_before [0:MAX_LOADS-1];
        integer first, last;
        highest = 0;
        detail  = "";
        for (k = 0; k < MAX_LOADS; k = k + 1) begin
            first_of[k]    = -1;
            last_before[k] = -1;
        end
        collect_event_banks(errors);
        for (e = first_event_number; e <= last_event_number; e = e + 1) begin
            la = event_load[e];
            lb = event_load[65536 + e];
            if (la >= 0 && lb >= 0 && la != lb) begin
                if (errors < 3)
                    $display("ERROR event %0d uses load %0d on port A and load %0d on port B", e, la, lb);
                errors = errors + 1;
            end
            l = la >= 0 ? la : lb;
            if (l < 0)
                continue;
            if (l < highest) begin
                if (errors < 3)
                    $display("ERROR event %0d uses load %0d after an earlier event used load %0d", e, l, highest);
                errors = errors + 1;
            end else begin
                highest = l;
            end
            for (k = 1; k <= l; k = k + 1)
                if (first_of[k] < 0)
                    first_of[k] = e;
            for (k = l + 1; k < MAX_LOADS; k = k + 1)
                last_before[k] = e;
        end
        for (k = 1; k < load_count; k = k + 1) begin
            first = first_of[k] < 0 ? last_event_number + 1 : first_of[k];
            last  = last_before[k] < 0 ? first_event_number - 1 : last_before[k];
            if (switch_low[k] >= 0 && (first < switch_low[k] || last >= switch_high[k])) begin
                $display("ERROR load %0d starts after event %0d and at or before event %0d, allowed %0d ... %0d",
                         k, last, first, switch_low[k], switch_high[k]);
                errors = errors + 1;
            end
            detail = {detail, $sformatf("%0sload %0d from event %0d, earlier loads to event %0d (allowed %0d ... %0d)",
                                        k > 1 ? ", " : "", k, first, last, switch_low[k], switch_high[k])};
        end
        if (load_count < 2)
            detail = "one load";
        ok = errors == 0;
        detail = {detail, $sformatf(", %0d faults", errors)};
    endtask

    function automatic bit status_seen(input integer port, input integer event_number);
        integer k;
        status_seen = 1'b0;
        for (k = 0; k < received_count[port] && k < MAX_RECORDS && !status_seen; k = k + 1)
            if (received_record[port*MAX_RECORDS + k][11:10] == 2'd3
                && received_record[port*MAX_RECORDS + k][31:16] == event_number)
                status_seen = 1'b1;
    endfunction

    function automatic bit status_incomplete(input integer port, input integer event_number);
        integer k;
        status_incomplete = 1'b0;
        for (k = 0; k < received_count[port] && k < MAX_RECORDS; k = k + 1)
            if (received_record[port*MAX_RECORDS + k][11:10] == 2'd3
                && received_record[port*MAX_RECORDS + k][31:16] == event_number)
                status_incomplete = received_record[port*MAX_RECORDS + k][33];
    endfunction

    // Newest event with a status record on either port
    function automatic integer newest_status_event;
        integer port, k;
        reg [175:0] r;
        newest_status_event = -1;
        for (port = 0; port < 2; port = port + 1)
            for (k = 0; k < received_count[port] && k < MAX_RECORDS; k = k + 1) begin
                r = received_record[port*MAX_RECORDS + k];
                if (r[11:10] == 2'd3 && (newest_status_event < 0 || r[31:16] > newest_status_event))
                    newest_status_event = r[31:16];
            end
    endfunction

    // Records of an event already sent, or still to send
    function automatic integer event_records(input integer port, input integer event_number, input bit left);
        integer r;
        event_records = 0;
        for (r = 0; r < record_count[port]; r = r + 1)
            if (record_event[port*MAX_WORDS + r] == event_number && (r >= sent_records[port]) == left)
                event_records = event_records + 1;
    endfunction

    function automatic integer first_record_of(input integer port, input integer event_number);
        integer r;
        first_record_of = -1;
        for (r = 0; r < record_count[port] && first_record_of < 0; r = r + 1)
            if (record_event[port*MAX_WORDS + r] == event_number)
                first_record_of = r;
    endfunction

    // ------------------------------------------------------------------------
    // Dispatch monitor
    // ------------------------------------------------------------------------
    // A slot counts as filled once the last broadcast beat of its newest
    // set has been sent. Each seed's first row must leave the cache in a
    // later cycle than that beat.
    localparam integer MAX_DISPATCHES = 4096;

    integer  dispatch_row     = 0;
    integer  dispatch_count   = 0;
    integer  early_dispatches = 0;
    bit      slot_filled        [0:3];
    bit      filled_at_first_row [0:3];
    realtime last_beat_time     [0:3];
    realtime first_row_time;
    integer  dispatch_event  [0:MAX_DISPATCHES-1];
    reg [7:0] dispatch_group [0:MAX_DISPATCHES-1];
    reg      dispatch_port   [0:MAX_DISPATCHES-1];
    reg [11:0] dispatch_sector [0:MAX_DISPATCHES-1];
    reg      dispatch_bank   [0:MAX_DISPATCHES-1];
    reg [1:0] dispatch_slot  [0:MAX_DISPATCHES-1];
    realtime dispatch_gap    [0:MAX_DISPATCHES-1];

    initial begin : dispatch_setup
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            slot_filled[k]    = 1'b0;
            last_beat_time[k] = -1.0;
        end
    end

    always @(posedge `FIT_CLOCK) begin : dispatch_monitor
        integer k;
        reg [71:0] d;
        if (`DISPATCH_VALID === 1'b1 && `DISPATCH_READY === 1'b1) begin
            if (dispatch_row == 0) begin
                for (k = 0; k < 4; k = k + 1)
                    filled_at_first_row[k] = slot_filled[k];
                first_row_time = $realtime;
            end
            if (`DISPATCH_LAST === 1'b1) begin
                d = `DISPATCH_DATA;
                if (d[54:53] == 2'd0 && dispatch_count < MAX_DISPATCHES) begin
                    dispatch_event[dispatch_count]  = d[15:0];
                    dispatch_group[dispatch_count]  = d[23:16];
                    dispatch_sector[dispatch_count] = d[35:24];
                    dispatch_port[dispatch_count]   = d[36];
                    dispatch_bank[dispatch_count]   = d[37];
                    dispatch_slot[dispatch_count]   = d[69:68];
                    dispatch_gap[dispatch_count]    = first_row_time - last_beat_time[d[69:68]];
                    if (!filled_at_first_row[d[69:68]]) begin
                        if (early_dispatches < 3)
                            $display("ERROR %0s: seed %0d of port %0s event %0d group %0d left for the fitters before slot %0d was filled",
                                     now_us(), d[45:40], d[36] ? "B" : "A", d[15:0], d[23:16], d[69:68]);
                        early_dispatches = early_dispatches + 1;
                    end
                    dispatch_count = dispatch_count + 1;
                end
                dispatch_row = 0;
            end else begin
                dispatch_row = dispatch_row + 1;
            end
        end
        if (`SLOT_FILL_START === 1'b1)
            slot_filled[`SLOT_FILL_SLOT] = 1'b0;
        if (`BANK_RELEASE === 1'b1)
            for (k = 0; k < 4; k = k + 1)
                if (`SLOT_BANK(k) === `RELEASED_BANK)
                    slot_filled[k] = 1'b0;
        if (`BROADCAST_VALID === 1'b1 && `BROADCAST_BEAT == 4'd13) begin
            slot_filled[`BROADCAST_SLOT]    = 1'b1;
            last_beat_time[`BROADCAST_SLOT] = $realtime;
        end
    end

    function automatic integer slot_of_group(input integer port, input integer event_number, input integer group);
        integer k;
        slot_of_group = -1;
        for (k = 0; k < dispatch_count && slot_of_group < 0; k = k + 1)
            if (dispatch_port[k] == port && dispatch_event[k] == event_number && dispatch_group[k] == group)
                slot_of_group = dispatch_slot[k];
    endfunction

    // ------------------------------------------------------------------------
    // Bank case steps
    // ------------------------------------------------------------------------
    localparam [31:0] SWAP_DONE_MASK = 32'h1 << STATUS_ACTIVE_BANK | 32'h1 << STATUS_PENDING
                                       | 32'h1 << STATUS_WRITABLE;

    function automatic [31:0] swap_done_value(input reg bank);
        swap_done_value = {31'd0, bank} << STATUS_ACTIVE_BANK | 32'h1 << STATUS_WRITABLE;
    endfunction

    task automatic wait_swap_done(input reg bank, input real limit_us, output bit ok, output [31:0] status);
        wait_status(SWAP_DONE_MASK, swap_done_value(bank), limit_us, ok, status);
        if (ok)
            active_bank = bank;
    endtask

    task automatic install_first_load(output bit ok);
        string detail;
        bit    swapped;
        prepare_bank(load_bank[0], load_set_first[0], load_set_last[0], ok);
        swap_to(load_bank[0], 200.0, swapped);
        check_sets(load_bank[0], load_set_first[0], load_set_last[0], ok, detail);
        ok = ok && swapped;
        result(ok, "constant sets loaded and bank swapped in",
               $sformatf("%0s, active bank %0d at %0s", detail, active_bank, now_us()));
    endtask

    // Loads sets and reports the highest loader FIFO level seen meanwhile
    task automatic load_sets_watched(input integer first, input integer last, output integer peak);
        bit done;
        done = 1'b0;
        peak = 0;
        fork
            begin
                load_sets(first, last);
                done = 1'b1;
            end
            while (!done) begin
                if (`LOADER_LEVEL > peak)
                    peak = `LOADER_LEVEL;
                #(50.0 * NS);
            end
        join
    endtask

    task automatic load_standby(input integer load, input real limit_us, output bit ok);
        reg [31:0] status;
        wait_status(32'h1 << STATUS_WRITABLE, 32'h1 << STATUS_WRITABLE, limit_us, ok, status);
        if (!ok)
            $display("ERROR %0s: standby bank not writable before load %0d, status %h", now_us(), load, status);
        load_sets(load_set_first[load], load_set_last[load]);
    endtask

    task automatic lock_ports(input bit port_a, input bit port_b, output bit ok);
        reg [31:0] value, mask;
        phase = "waiting for the ports to lock";
        if (port_a) source_a.set_running(1'b1);
        if (port_b) source_b.set_running(1'b1);
        mask = {31'd0, port_a} << STATUS_LOCKED_A | {31'd0, port_b} << STATUS_LOCKED_B;
        wait_status(mask, mask, 400.0, ok, value);
        result(ok, $sformatf("input port%0s locked", port_a && port_b ? "s A and B" : port_a ? " A" : " B"),
               $sformatf("status %h at %0s", value, now_us()));
        register_write(REGISTER_CONTROL, CONTROL_CLEAR_COUNTERS);
    endtask

    task automatic start_feeding(input bit port_a, input bit port_b);
        phase = "streaming";
        if (streaming_start < 0.0)
            streaming_start = $realtime;
        last_progress = $realtime;
        if (port_a)
            fork feed_port(0); join_none
        if (port_b)
            fork feed_port(1); join_none
    endtask

    task automatic wait_event_closed(input integer event_number, input real limit_us, output bit ok);
        realtime deadline;
        deadline = $realtime + limit_us * US;
        while (!(status_seen(0, event_number) && status_seen(1, event_number)) && $realtime < deadline)
            #(1.0 * US);
        ok = status_seen(0, event_number) && status_seen(1, event_number);
        if (!ok)
            $display("ERROR %0s: event %0d not closed on both ports within %0.0f us", now_us(), event_number, limit_us);
    endtask

    // Requests a swap in traffic and bounds the first event of the new load:
    // it is later than every event with a status record before the request
    // and not later than the newest event sent once the new bank is active.
    task automatic swap_in_traffic_to(input integer load, output bit ok);
        reg [31:0] status;
        switch_low[load] = newest_status_event() + 1;
        $display("%0s: swap to load %0d requested, newest event with a status %0d, events sent %0d/%0d",
                 now_us(), load, switch_low[load] - 1, current_event[0], current_event[1]);
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        wait_status(32'h1 << STATUS_ACTIVE_BANK, {31'd0, load_bank[load]} << STATUS_ACTIVE_BANK, 300.0, ok, status);
        switch_high[load] = newest_sent_event + 1;
        $display("%0s: bank %0d %0s, newest event sent %0d", now_us(), load_bank[load],
                 ok ? "active" : "not active", newest_sent_event);
    endtask

    task automatic sdram_reset_pulse;
        $display("%0s: SDRAM domain reset for %0d ns", now_us(), reset_length_ns);
        force_reset("sdram", 1'b1);
        #(reset_length_ns * NS);
        force_reset("sdram", 1'b0);
    endtask

    task automatic finish_traffic;
        while (!(feeder_done[0] && feeder_done[1]))
            #(100.0 * NS);
        phase = "waiting for the last records";
        $display("%0s: all input records sent", now_us());
        while (!(last_status_received(0) && last_status_received(1)))
            #(1.0 * US);
        phase = "draining";
        #(30.0 * US);
        last_progress = $realtime;
        finish_run("all records received");
    endtask

    task automatic read_counters_now(output [31:0] refused_writes, output [31:0] loader_words,
                                     output [31:0] refused_swaps, output bit ok);
        bit v0, v1, v2;
        // The counters lag the SDRAM domain by up to 19 fit cycles
        #(1.0 * US);
        read_counter(COUNTER_REFUSED_WRITES, refused_writes, v0);
        read_counter(COUNTER_LOADER_WORDS, loader_words, v1);
        read_counter(COUNTER_REFUSED_SWAPS, refused_swaps, v2);
        ok = v0 && v1 && v2;
    endtask

    // ------------------------------------------------------------------------
    // Bank cases
    // ------------------------------------------------------------------------
    bit      slow_fitters_done = 1'b0;
    integer  request_event_a   = -1;
    integer  request_event_b   = -1;

    task automatic case_swap_bypass;
        bit ok, valid, kept;
        string detail;
        reg [31:0] status, refused0, words0, swaps0, refused1, words1, swaps1, refused_last, words_last;
        realtime settle_time;
        integer level, idle_level, last_set, misses;
        install_first_load(ok);

        // Every set but the last, with the SDRAM idle
        phase = "loading the new bank";
        last_set = load_set_last[1] - 1;
        wait_status(32'h1 << STATUS_WRITABLE, 32'h1 << STATUS_WRITABLE, 200.0, ok, status);
        load_sets_watched(load_set_first[1], last_set, idle_level);
        lock_ports(1'b1, 1'b1, ok);
        start_feeding(1'b1, 1'b1);
        while (sent_records[0] < record_count[0] / 4)
            #(100.0 * NS);

        read_counters_now(refused0, words0, swaps0, valid);
        phase = "last set, swap and new load in traffic";
        switch_low[1] = newest_status_event() + 1;
        load_sets_watched(last_set, last_set + 1, level);
        register_write(REGISTER_CONTROL, CONTROL_SWAP);

        // A new load at once: the first set of the old load again
        load_sets(load_set_first[0], load_set_first[0] + 1);
        swap_in_traffic_bounds(1, ok);
        wait_swap_done(load_bank[1], 300.0, ok, status);

        // Words accepted after the release are written at the loader's
        // share of a busy SDRAM, so the counts are read once they stay put
        read_counters_now(refused1, words1, swaps1, valid);
        settle_time = $realtime + 100.0 * US;
        do begin
            refused_last = refused1;
            words_last   = words1;
            #(5.0 * US);
            read_counters_now(refused1, words1, swaps1, valid);
        end while ((refused1 != refused_last || words1 != words_last) && $realtime < settle_time);
        read_counter(COUNTER_CACHE_MISSES, misses, valid);
        check_sets(load_bank[1], load_set_first[1], load_set_last[1], kept, detail);
        result(kept, "active bank keeps the swapped-in words", detail);
        result(level >= idle_level + saturation_margin, "stimulus: SDRAM saturated by set reads",
               $sformatf("loader FIFO held up to %0d words while the last set was written in traffic and %0d with the SDRAM idle (hierarchical), %0d set reads",
                         level, idle_level, misses));
        result(ok && status[STATUS_LOAD_ERROR] && refused1 - refused0 >= 1
               && (refused1 - refused0) + (words1 - words0 - SDRAM_WORDS) == SDRAM_WORDS,
               "new load after the swap refused and counted",
               $sformatf("swap %0s, status %h, %0d words written (%0d of the last set), %0d refused, load error %b",
                         ok ? "completed" : "not completed", status, words1 - words0, SDRAM_WORDS,
                         refused1 - refused0, status[STATUS_LOAD_ERROR]));
        finish_traffic;
    endtask

    // Bounds of a swap requested by a case that already wrote the SWAP
    task automatic swap_in_traffic_bounds(input integer load, output bit ok);
        reg [31:0] status;
        wait_status(32'h1 << STATUS_ACTIVE_BANK, {31'd0, load_bank[load]} << STATUS_ACTIVE_BANK, 300.0, ok, status);
        switch_high[load] = newest_sent_event + 1;
        $display("%0s: bank %0d %0s, newest event sent %0d", now_us(), load_bank[load],
                 ok ? "active" : "not active", newest_sent_event);
    endtask

    task automatic case_phased_reload;
        bit ok, ok_swap;
        reg [31:0] status;
        integer k, slot, slots_used, phase_three_slot;
        install_first_load(ok);
        load_standby(1, 200.0, ok);
        lock_ports(1'b1, 1'b1, ok);
        feed_limit[0] = 2;
        feed_limit[1] = 2;
        start_feeding(1'b1, 1'b1);
        wait_event_closed(2, 300.0, ok);

        phase = "swap to the second load";
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        wait_swap_done(load_bank[1], 100.0, ok_swap, status);
        result(ok && ok_swap, "swap to bank 1 after events 1 and 2",
               $sformatf("events closed %b, status %h at %0s", ok, status, now_us()));
        load_standby(2, 100.0, ok);
        feed_limit[0] = 4;
        feed_limit[1] = 4;
        wait_event_closed(4, 300.0, ok);

        phase = "swap to the reloaded bank";
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        wait_swap_done(load_bank[2], 100.0, ok_swap, status);
        result(ok && ok_swap, "swap back to the reloaded bank 0 after events 3 and 4",
               $sformatf("events closed %b, status %h at %0s", ok, status, now_us()));
        feed_limit[0] = 1 << 30;
        feed_limit[1] = 1 << 30;
        switch_low[1]  = 3;
        switch_high[1] = 3;
        switch_low[2]  = 5;
        switch_high[2] = 5;
        finish_traffic;
    endtask

    // Port A one event ahead of port B. Port A has sent a seed of its new
    // event, so the scheduler has seen that event, and port B has most of
    // its event still to send, so it stays behind until the swap marker has
    // arrived, about 3 us after the request.
    task automatic start_with_port_a_ahead;
        bit ok;
        realtime deadline;
        install_first_load(ok);
        load_standby(1, 200.0, ok);
        lock_ports(1'b1, 1'b1, ok);
        start_feeding(1'b1, 1'b1);
        while (sent_records[0] < record_count[0] / 3)
            #(100.0 * NS);
        deadline = $realtime + 300.0 * US;
        while (!(current_event[0] == current_event[1] + 1 && source_a.record_left > 0 && source_b.record_left > 0
                 && event_records(0, current_event[0], 1'b0) >= 2 && event_records(1, current_event[1], 1'b1) >= 6)
               && $realtime < deadline)
            #(20.0 * NS);
        request_event_a = current_event[0];
        request_event_b = current_event[1];
        result(request_event_a == request_event_b + 1, "stimulus: port A one event ahead at the swap request",
               $sformatf("port A in event %0d, port B in event %0d at %0s, port B started %0d ns later",
                         request_event_a, request_event_b, now_us(), start_b_ns));
    endtask

    task automatic case_swap_event;
        bit ok;
        start_with_port_a_ahead;
        swap_in_traffic_to(1, ok);
        finish_traffic;
    endtask

    task automatic case_relock_replay;
        bit ok, ok_swap;
        reg [31:0] status;
        integer record;
        tolerance = "a";
        install_first_load(ok);
        load_standby(1, 200.0, ok);
        feed_limit[1] = 200;
        lock_ports(1'b1, 1'b1, ok);
        start_feeding(1'b1, 1'b1);

        record = seed_record_of(0, 100, 0);
        wait_inside_record(0, record);
        fault_event = 100;
        fault_time  = $realtime;
        phase = "port A clock stopped";
        $display("%0s: port A clock stopped inside record %0d of event 100", now_us(), record);
        source_a.set_running(1'b0);

        wait_event_closed(200, 500.0, ok);
        result(ok, "port A closed along with port B up to event 200 while down",
               $sformatf("at %0s", now_us()));
        phase = "swap and reload during the outage";
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        wait_swap_done(load_bank[1], 100.0, ok_swap, status);
        result(ok_swap, "swap to bank 1 and release of bank 0 while port A is down",
               $sformatf("status %h at %0s", status, now_us()));
        load_standby(2, 100.0, ok);

        // The upstream of port A resumes at event 101
        phase = "port A relocking";
        feed_jump[0] = first_record_of(0, 101);
        source_a.head = source_a.tail;
        source_a.record_left = 0;
        source_a.set_running(1'b1);
        $display("%0s: port A clock restored, its upstream resumes at event 101", now_us());
        wait_status(32'h1 << STATUS_LOCKED_A, 32'h1 << STATUS_LOCKED_A, 1200.0, ok, status);
        result(ok, "port A relocked", $sformatf("status %h at %0s", status, now_us()));
        while (current_event[0] < 201)
            #(1.0 * US);
        feed_limit[1] = 1 << 30;
        switch_low[1]  = 201;
        switch_high[1] = 201;
        switch_low[2]  = last_event_number + 1;
        switch_high[2] = last_event_number + 1;
        finish_traffic;
    endtask

    task automatic case_no_first_swap_rule;
        bit ok, valid, busy_ok;
        reg [31:0] status, refused0, words0, swaps0, refused1, words1, swaps1;
        realtime stop_time;
        string detail;
        register_read(REGISTER_STATUS, status, valid);
        result(valid && status[STATUS_WRITABLE] && !status[STATUS_PENDING], "standby bank writable after reset",
               $sformatf("status %h", status));

        lock_ports(1'b1, 1'b1, ok);
        busy_ok = 1'b1;
        stop_time = $realtime + 5.0 * US;
        while ($realtime < stop_time) begin
            if (rx_a_busy !== 1'b1 || rx_b_busy !== 1'b1)
                busy_ok = 1'b0;
            #(50.0 * NS);
        end
        result(busy_ok, "busy raised on both locked ports before the first swap",
               $sformatf("sampled every 50 ns for 5 us, busy A %b B %b at %0s", rx_a_busy, rx_b_busy, now_us()));

        // After reset the loader is open on bank 1
        phase = "first swap";
        load_sets(load_set_first[1], load_set_last[1]);
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        wait_swap_done(1'b1, 50.0, ok, status);
        result(ok, "first swap before any event completes, bank 0 writable",
               $sformatf("status %h at %0s", status, now_us()));

        read_counters_now(refused0, words0, swaps0, valid);
        load_sets(load_set_first[0], load_set_first[0] + 1);
        read_counters_now(refused1, words1, swaps1, valid);
        check_sets(1'b0, load_set_first[0], load_set_first[0] + 1, ok, detail);
        result(ok && valid && words1 - words0 == SDRAM_WORDS && refused1 == refused0,
               "bank 0 takes table words after the first swap",
               $sformatf("%0d words written, %0d refused, %0s", words1 - words0, refused1 - refused0, detail));

        switch_low[1]  = first_event_number;
        switch_high[1] = first_event_number;
        switch_low[2]  = last_event_number + 1;
        switch_high[2] = last_event_number + 1;
        start_feeding(1'b1, 1'b1);
        finish_traffic;
    endtask

    // Two SDRAM resets: the first holds the loader FIFO behind the
    // initialization, so the second finds words queued. A status read after
    // the first reset completes the loader FIFO's flush, which needs SCK,
    // before the table words are written.
    task automatic queue_behind_reset(input integer words, input bit swap, output integer level);
        reg [31:0] status;
        bit valid, ready_ok;
        integer k;
        if (plant != "skip-first-reset")
            sdram_reset_pulse;
        register_read(REGISTER_STATUS, status, valid);
        ready_ok = valid && !status[STATUS_SDRAM_READY] && !status[STATUS_LOAD_ERROR];
        qspi_acquire;
        for (k = 0; k < words; k = k + 1)
            master.buffer[k] = 32'hDEAD0000 + k;
        master.write_table({12'd0, set_sector[load_set_first[1]]} * 24'd128, 0, words);
        qspi_release;
        if (swap)
            register_write(REGISTER_CONTROL, CONTROL_SWAP);
        register_read(REGISTER_STATUS, status, valid);
        level = `LOADER_LEVEL;
        result(ready_ok && valid && !status[STATUS_SDRAM_READY] && !status[STATUS_LOAD_ERROR] && level > 0,
               "stimulus: table words queued behind the SDRAM initialization",
               $sformatf("status %h, loader FIFO holds %0d items (hierarchical)", status, level));
        sdram_reset_pulse;
    endtask

    task automatic case_reset_no_error;
        bit ok, valid;
        reg [31:0] status, refused0, words0, swaps0, refused1, words1, swaps1;
        integer level;
        string detail;
        install_first_load(ok);
        phase = "SDRAM resets with table words queued";
        queue_behind_reset(2 * SDRAM_WORDS, 1'b0, level);
        wait_status(32'h1 << STATUS_SDRAM_READY, 32'h1 << STATUS_SDRAM_READY, 400.0, ok, status);
        read_counters_now(refused0, words0, swaps0, valid);
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        #(10.0 * US);
        wait_status(32'h1 << STATUS_PENDING, 32'h0, 100.0, ok, status);
        read_counters_now(refused1, words1, swaps1, valid);
        result(ok && valid && status[STATUS_LOAD_ERROR] && status[STATUS_ACTIVE_BANK] == load_bank[0]
               && swaps1 - swaps0 == 1, "load error set and swap refused",
               $sformatf("status %h, %0d swaps refused, active bank %0d", status, swaps1 - swaps0,
                         status[STATUS_ACTIVE_BANK]));
        check_sets(load_bank[0], load_set_first[0], load_set_last[0], ok, detail);
        result(ok, "active bank kept through both resets", detail);
        lock_ports(1'b1, 1'b1, ok);
        switch_low[1]  = last_event_number + 1;
        switch_high[1] = last_event_number + 1;
        switch_low[2]  = last_event_number + 1;
        switch_high[2] = last_event_number + 1;
        start_feeding(1'b1, 1'b1);
        finish_traffic;
    endtask

    task automatic case_direct_clear;
        bit ok, ok_swap, valid;
        reg [31:0] status;
        integer level;
        string detail;
        install_first_load(ok);
        phase = "two words and a swap queued, SDRAM reset";
        queue_behind_reset(2, 1'b1, level);
        wait_status(32'h1 << STATUS_SDRAM_READY, 32'h1 << STATUS_SDRAM_READY, 400.0, ok, status);
        #(10.0 * US);
        register_read(REGISTER_STATUS, status, valid);
        result(valid && status[STATUS_LOAD_ERROR] && status[STATUS_ACTIVE_BANK] == load_bank[0],
               "first swap lost in the reset, load error set", $sformatf("status %h", status));
        result(valid && !status[STATUS_PENDING] && status[STATUS_WRITABLE],
               "lost swap not pending, standby bank writable", $sformatf("status %h", status));

        phase = "error clear, reload and swap";
        register_write(REGISTER_CONTROL, CONTROL_CLEAR_LOAD_ERROR);
        load_standby(1, 100.0, ok);
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        wait_swap_done(load_bank[1], 100.0, ok_swap, status);
        check_sets(load_bank[1], load_set_first[1], load_set_last[1], ok, detail);
        result(ok && ok_swap && !status[STATUS_LOAD_ERROR], "second swap completes with the reloaded words",
               $sformatf("status %h at %0s, %0s", status, now_us(), detail));
        lock_ports(1'b1, 1'b1, ok);
        switch_low[1]  = first_event_number;
        switch_high[1] = first_event_number;
        switch_low[2]  = last_event_number + 1;
        switch_high[2] = last_event_number + 1;
        start_feeding(1'b1, 1'b1);
        finish_traffic;
    endtask

    task automatic case_no_reopen;
        bit ok;
        reg [31:0] status;
        integer limit;
        realtime stopped;
        install_first_load(ok);
        load_standby(1, 200.0, ok);
        lock_ports(1'b1, 1'b1, ok);
        start_feeding(1'b1, 1'b1);
        while (sent_records[0] < record_count[0] / 3)
            #(100.0 * NS);

        // Both ports finish the events already seen and then stop
        limit = current_event[0] > current_event[1] ? current_event[0] : current_event[1];
        feed_limit[0] = limit;
        feed_limit[1] = limit;
        swap_in_traffic_to(1, ok);
        while (!(feeder_waiting[0] && feeder_waiting[1] && source_a.pending(0) == 0 && source_b.pending(0) == 0
                 && source_a.record_left == 0 && source_b.record_left == 0))
            #(100.0 * NS);
        stopped = $realtime;
        phase = "all traffic stopped after the swap";
        $display("%0s: all traffic stopped after event %0d", now_us(), limit);
        wait_swap_done(load_bank[1], 100.0, ok, status);
        result(ok, "standby bank writable again with all traffic stopped",
               $sformatf("status %h, %0.1f us after the traffic stopped", status, ($realtime - stopped) / US));
        switch_high[1] = limit + 1;
        feed_limit[0] = 1 << 30;
        feed_limit[1] = 1 << 30;
        finish_traffic;
    endtask

    task automatic case_keep_swap_event;
        bit ok, passed;
        reg [31:0] status;
        realtime stop_time;
        bit kept, queued;
        integer left_a, left_b;
        install_first_load(ok);

        // Busy at its highest thresholds, so that both ports run on while
        // the fitters are held
        register_write(REGISTER_BUSY_SEEDS, 32'd1023);
        register_write(REGISTER_BUSY_GROUPS, 32'd1023);
        register_write(REGISTER_BUSY_PORT_SEEDS, 32'd1023);
        register_write(REGISTER_BUSY_PORT_GROUPS, 32'd1023);
        load_standby(1, 200.0, ok);
        lock_ports(1'b1, 1'b1, ok);
        start_feeding(1'b1, 1'b1);
        while (sent_records[0] < record_count[0] / 4)
            #(100.0 * NS);

        phase = "fitters stalled";
        $display("%0s: fitter dispatch stalled (hierarchical)", now_us());
        force `DISPATCH_READY = 1'b0;
        #(3.0 * US);
        swap_in_traffic_to(1, ok);

        // Both ports run on while the old bank's last group waits
        kept   = 1'b1;
        passed = 1'b0;
        stop_time = $realtime + 40.0 * US;
        while ($realtime < stop_time) begin
            register_read(REGISTER_STATUS, status, ok);
            if (!ok || !status[STATUS_PENDING] || status[STATUS_WRITABLE])
                kept = 1'b0;
            #(2.0 * US);
        end
        passed = current_event[0] >= switch_high[1] && current_event[1] >= switch_high[1];
        result(passed, "stimulus: both ports passed the event before the swap event during the stall",
               $sformatf("both upstream sources in event %0d or later, swap event at most %0d",
                         current_event[0] < current_event[1] ? current_event[0] : current_event[1],
                         switch_high[1]));
        result(kept, "old bank kept while its last group is queued",
               $sformatf("status %h after 40 us of stall, ports sent up to events %0d/%0d",
                         status, current_event[0], current_event[1]));

        // Old-bank groups left in the scheduler's 10-bit counts, 512 and above negative
        left_a = `OLD_LEFT_A;
        left_b = `OLD_LEFT_B;
        queued = (left_a > 0 && left_a < 512) || (left_b > 0 && left_b < 512);
        result(queued, "stimulus: old-bank groups unretired at the end of the stall",
               $sformatf("%0d on port A and %0d on port B (hierarchical)", left_a, left_b));
        release `DISPATCH_READY;
        $display("%0s: fitter dispatch released", now_us());
        wait_swap_done(load_bank[1], 200.0, ok, status);
        result(ok, "old bank released once the group drains", $sformatf("status %h at %0s", status, now_us()));
        result(switch_high[1] <= last_event_number, "stimulus: events left after the swap",
               $sformatf("bank %0d active while events up to %0d were sent, last event %0d",
                         load_bank[1], switch_high[1] - 1, last_event_number));
        finish_traffic;
    endtask

    task automatic case_release_resyncing;
        bit ok, released;
        reg [31:0] status;
        tolerance = "b";
        install_first_load(ok);
        load_standby(1, 200.0, ok);
        lock_ports(1'b1, 1'b0, ok);
        feed_limit[0] = 10;
        feed_limit[1] = 10;
        start_feeding(1'b1, 1'b0);
        while (current_event[0] < 5)
            #(100.0 * NS);

        // Port B has never locked, so it is down and closes with port A
        phase = "swap with port B down";
        swap_in_traffic_to(1, ok);
        wait_swap_done(load_bank[1], 300.0, released, status);
        result(released, "old bank released while port B is down",
               $sformatf("status %h at %0s, port A held after event 10", status, now_us()));

        // The order of the counterexample: reload and swap again before B resumes
        load_standby(2, 100.0, ok);
        swap_in_traffic_to(2, ok);
        wait_swap_done(load_bank[2], 100.0, ok, status);
        result(ok, "second swap completes before port B locks", $sformatf("status %h at %0s", status, now_us()));

        // Port A stays after event 10 until port B has locked
        phase = "port B resuming";
        lock_ports(1'b0, 1'b1, ok);
        feed_limit[0] = 1 << 30;
        feed_limit[1] = 1 << 30;
        start_feeding(1'b0, 1'b1);
        finish_traffic;
    endtask

    task automatic case_lookup;
        bit ok, valid;
        reg [31:0] misses0, misses1, hits0, hits1;
        integer reads0, reads1;
        install_first_load(ok);
        lock_ports(1'b1, 1'b1, ok);
        feed_limit[0] = 1;
        feed_limit[1] = 1;
        start_feeding(1'b1, 1'b1);
        wait_event_closed(1, 300.0, ok);
        #(1.0 * US);
        read_counter(COUNTER_CACHE_MISSES, misses0, valid);
        read_counter(COUNTER_CACHE_HITS, hits0, valid);
        reads0 = sdram.reads;
        feed_limit[0] = 1 << 30;
        feed_limit[1] = 1 << 30;
        wait_event_closed(2, 300.0, ok);
        #(1.0 * US);
        read_counter(COUNTER_CACHE_MISSES, misses1, valid);
        read_counter(COUNTER_CACHE_HITS, hits1, valid);
        reads1 = sdram.reads;
        if (test_case == "pipe-no-lookup-stall") begin
            result(valid && misses1 - misses0 == 1 && reads1 - reads0 == SDRAM_WORDS,
                   "one set read for two groups of a new sector",
                   $sformatf("event 2: %0d cache misses, %0d hits, %0d SDRAM column reads", misses1 - misses0,
                             hits1 - hits0, reads1 - reads0));
            result(slot_of_group(0, 2, 0) >= 0 && slot_of_group(0, 2, 0) == slot_of_group(0, 2, 1),
                   "both groups use one slot",
                   $sformatf("port A event 2 groups 0 and 1 dispatched with slots %0d and %0d (hierarchical)",
                             slot_of_group(0, 2, 0), slot_of_group(0, 2, 1)));
        end
        finish_traffic;
    endtask

    task automatic case_slot_not_recycled;
        bit ok, busy_ok;
        reg [31:0] status;
        realtime stop_time;
        install_first_load(ok);
        lock_ports(1'b1, 1'b1, ok);
        fork
            begin : slow_fitters
                while (!slow_fitters_done) begin
                    force `DISPATCH_READY = 1'b0;
                    #(3.0 * US);
                    release `DISPATCH_READY;
                    #(1.0 * US);
                end
            end
        join_none
        switch_low[1]  = last_event_number + 1;
        switch_high[1] = last_event_number + 1;
        switch_low[2]  = last_event_number + 1;
        switch_high[2] = last_event_number + 1;
        start_feeding(1'b1, 1'b1);
        stop_time = $realtime + 800.0 * US;
        while (!(feeder_done[0] && feeder_done[1] && last_status_received(0) && last_status_received(1))
               && $realtime < stop_time)
            #(1.0 * US);
        slow_fitters_done = 1'b1;
        busy_ok = 1'b0;
        stop_time = $realtime + 20.0 * US;
        while ($realtime < stop_time && !busy_ok) begin
            #(100.0 * NS);
            busy_ok = rx_a_busy === 1'b0 && rx_b_busy === 1'b0;
        end
        result(busy_ok, "busy clears after the last group",
               $sformatf("busy A %b B %b at %0s", rx_a_busy, rx_b_busy, now_us()));
        finish_traffic;
    endtask


    // ------------------------------------------------------------------------
    // Resets of one side of the bank handshakes
    // ------------------------------------------------------------------------
    integer reopen_count = 0;

    always @(`REOPEN_TOGGLE) if (reset_n) reopen_count = reopen_count + 1;

    // Acc reset a given number of acc cycles after the scheduler ends the
    // drain, which is when it decides the release
    task automatic case_release_acc_reset;
        bit ok, ok_swap, kept, reset_done;
        reg [31:0] status;
        integer reopens, offset;
        reg old_bank;
        string detail;
        tolerance = "ab";
        if (!$value$plusargs("release_offset=%d", offset))
            offset = 0;
        install_first_load(ok);
        load_standby(1, 200.0, ok);
        lock_ports(1'b1, 1'b1, ok);
        start_feeding(1'b1, 1'b1);
        while (sent_records[0] < record_count[0] / 4)
            #(100.0 * NS);

        reopens    = reopen_count;
        old_bank   = load_bank[0];
        reset_done = 1'b0;
        fork
            begin
                @(negedge `SWAP_DRAINING);
                repeat (offset) @(posedge `ACC_CLOCK);
                $display("%0s: acc domain reset %0d acc cycles after the drain ended", now_us(), offset);
                force_reset("acc", 1'b1);
                #(reset_length_ns * NS);
                force_reset("acc", 1'b0);
                reset_done = 1'b1;
            end
        join_none
        swap_in_traffic_to(1, ok);
        wait_swap_done(load_bank[1], 300.0, ok_swap, status);
        #(20.0 * US);
        result(reset_done, "stimulus: acc reset after the end of the drain",
               $sformatf("%0d acc cycles after the drain ended, %0d ns long", offset, reset_length_ns));
        result(ok_swap && reopen_count - reopens == 1 && `STANDBY_BANK === old_bank,
               "one release and one reopen for the swap",
               $sformatf("swap %0s, status %h, %0d reopens, loader standby bank %0d (hierarchical), old bank %0d",
                         ok_swap ? "completed" : "not completed", status, reopen_count - reopens,
                         `STANDBY_BANK, old_bank));

        phase = "reload of the old bank and swap back";
        load_standby(2, 100.0, ok);
        check_sets(load_bank[1], load_set_first[1], load_set_last[1], kept, detail);
        result(kept, "active bank kept while the old bank is reloaded", detail);
        swap_in_traffic_to(2, ok);
        wait_swap_done(load_bank[2], 300.0, ok_swap, status);
        result(ok_swap, "swap back to the reloaded bank completes", $sformatf("status %h at %0s", status, now_us()));
        finish_traffic;
    endtask

    // The swap marker reaches fit and is held there through an acc reset,
    // so the scheduler takes it in the first cycles after the reset while
    // port A is one event ahead of port B.
    task automatic case_swap_after_acc_reset;
        bit ok, marker_held;
        reg [31:0] status;
        tolerance = "ab";
        start_with_port_a_ahead;
        switch_low[1] = newest_status_event() + 1;
        marker_held = 1'b0;
        fork
            begin
                @(posedge `SWAP_OPEN);
                force_reset("acc", 1'b1);
                marker_held = `SWAP_DRAINING === 1'b0;
                $display("%0s: swap marker in fit, acc domain reset for %0d ns", now_us(), reset_length_ns);
                #(reset_length_ns * NS);
                force_reset("acc", 1'b0);
            end
        join_none
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        wait_status(32'h1 << STATUS_ACTIVE_BANK, {31'd0, load_bank[1]} << STATUS_ACTIVE_BANK, 300.0, ok, status);
        switch_high[1] = newest_sent_event + 1;
        result(marker_held, "stimulus: swap marker held through the acc reset",
               "marker in fit and not yet taken when the reset started (hierarchical)");
        wait_swap_done(load_bank[1], 300.0, ok, status);
        result(ok, "swap completes after the acc reset", $sformatf("status %h at %0s", status, now_us()));
        finish_traffic;
    endtask

    // Snapshot of the handshake levels and the status bits they drive
    task automatic handshake_state(output reg [31:0] status, output reg swap_level, output reg standby,
                                   output integer reopens);
        bit valid;
        register_read(REGISTER_STATUS, status, valid);
        status = valid ? status & 32'h1F : 32'hFFFF_FFFF;
        swap_level = `SWAP_TOGGLE;
        standby    = `STANDBY_BANK;
        reopens    = reopen_count;
    endtask

    task automatic reset_alone(input string domain);
        bit ok;
        reg [31:0] value;
        $display("%0s: %0s domain reset for %0d ns", now_us(), domain, reset_length_ns);
        force_reset(domain, 1'b1);
        #(reset_length_ns * NS);
        force_reset(domain, 1'b0);
        if (domain == "fit") begin
            #(2.0 * US);
            write_configuration(ok);
        end
        if (domain == "sdram")
            wait_status(32'h1 << STATUS_SDRAM_READY, 32'h1 << STATUS_SDRAM_READY, 400.0, ok, value);
        #(20.0 * US);
    endtask

    // After the first swap every handshake of the bank protocol has made one
    // transfer. A reset of acc, fit or sdram alone must then neither invent
    // nor lose a message, and a swap must survive a reset of each side while
    // its messages are under way.
    task automatic case_handshake_resets;
        bit ok, ok_swap;
        reg [31:0] status0, status1, status;
        reg swap0, swap1, standby0, standby1, old_bank;
        integer reopens0, reopens1, k;
        string domain;
        tolerance = "ab";
        install_first_load(ok);
        lock_ports(1'b1, 1'b1, ok);
        start_feeding(1'b1, 1'b1);
        while (sent_records[0] < record_count[0] / 8)
            #(100.0 * NS);

        for (k = 0; k < 3; k = k + 1) begin
            domain = k == 0 ? "acc" : k == 1 ? "fit" : "sdram";
            phase = {domain, " reset after an odd number of transfers"};
            handshake_state(status0, swap0, standby0, reopens0);
            reset_alone(domain);
            handshake_state(status1, swap1, standby1, reopens1);
            result(status1 == status0 && swap1 == swap0 && standby1 == standby0 && reopens1 == reopens0,
                   $sformatf("%0s reset after the first swap invents and loses no message", domain),
                   $sformatf("status %h before and %h after, swap level %b/%b, standby bank %b/%b, %0d reopens (hierarchical)",
                             status0, status1, swap0, swap1, standby0, standby1, reopens1 - reopens0));
        end

        // Swap marker held in fit through an acc reset
        phase = "swap with an acc reset behind the marker";
        load_standby(1, 100.0, ok);
        reopens0 = reopen_count;
        old_bank = load_bank[0];
        switch_low[1] = newest_status_event() + 1;
        fork
            begin
                @(posedge `SWAP_OPEN);
                reset_alone("acc");
            end
        join_none
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        wait_status(32'h1 << STATUS_ACTIVE_BANK, {31'd0, load_bank[1]} << STATUS_ACTIVE_BANK, 300.0, ok, status);
        switch_high[1] = newest_sent_event + 1;
        wait_swap_done(load_bank[1], 300.0, ok_swap, status);
        #(25.0 * US);
        result(ok_swap && reopen_count - reopens0 == 1 && `STANDBY_BANK === old_bank,
               "swap marker held through an acc reset is applied once",
               $sformatf("status %h, %0d reopens, standby bank %0d (hierarchical)", status,
                         reopen_count - reopens0, `STANDBY_BANK));

        // SDRAM reset right behind the marker, fit reset at the release
        phase = "swap with sdram and fit resets behind its messages";
        load_standby(2, 100.0, ok);
        reopens0 = reopen_count;
        old_bank = load_bank[1];
        switch_low[2] = newest_status_event() + 1;
        fork
            begin
                @(`SWAP_TOGGLE);
                reset_alone("sdram");
            end
            begin
                @(posedge `BANK_RELEASE);
                $display("%0s: release at the cache, fit domain reset", now_us());
                reset_alone("fit");
            end
        join_none
        register_write(REGISTER_CONTROL, CONTROL_SWAP);
        wait_status(32'h1 << STATUS_ACTIVE_BANK, {31'd0, load_bank[2]} << STATUS_ACTIVE_BANK, 300.0, ok, status);
        switch_high[2] = newest_sent_event + 1;
        wait_swap_done(load_bank[2], 400.0, ok_swap, status);
        #(25.0 * US);
        result(ok_swap && reopen_count - reopens0 == 1 && `STANDBY_BANK === old_bank && !status[STATUS_LOAD_ERROR],
               "swap with an sdram reset behind the marker and a fit reset at the release completes once",
               $sformatf("status %h, %0d reopens, standby bank %0d (hierarchical)", status,
                         reopen_count - reopens0, `STANDBY_BANK));
        finish_traffic;
    endtask

    // Port B's upstream stops inside an event and keeps its lock while port
    // A runs on and a swap is requested. Port A waits two events later until
    // port B has been retrained, because a port that is down closes its
    // status only with the other port's next event.
    task automatic case_stalled_port;
        bit ok, ok_swap, retrained;
        reg [31:0] status;
        integer stop_record, stop_event;
        realtime requested;
        tolerance = "b";
        install_first_load(ok);
        load_standby(1, 200.0, ok);
        lock_ports(1'b1, 1'b1, ok);
        stop_event  = nth_event(1, 4);
        stop_record = first_record_of(1, stop_event) + 2;
        feed_limit[0] = stop_event + 2;
        fork
            begin
                while (sent_records[1] < stop_record)
                    #(2.0 * NS);
                feeder_hold[1] = 1'b1;
                $display("%0s: port B's upstream stops inside event %0d", now_us(), stop_event);
            end
        join_none
        start_feeding(1'b1, 1'b1);
        while (!(feeder_hold[1] && feeder_waiting[1] && current_event[0] >= stop_event + 2))
            #(100.0 * NS);
        swap_in_traffic_to(1, ok);
        requested = $realtime;
        wait_status(32'h1 << STATUS_LOCKED_B, 32'h0, 600.0, retrained, status);
        result(retrained, "port B retrained while it holds the swap",
               $sformatf("lock of port B lost %0.0f us after the request, status %h", ($realtime - requested) / US,
                         status));
        feed_limit[0] = 1 << 30;
        wait_swap_done(load_bank[1], 400.0, ok_swap, status);
        result(ok_swap, "swap completes while port B is stopped inside an event",
               $sformatf("status %h, %0.0f us after the request, port B locked %b", status,
                         ($realtime - requested) / US, status[STATUS_LOCKED_B]));
        result(status_seen(1, stop_event) && status_incomplete(1, stop_event),
               "port B's stopped event reported incomplete",
               $sformatf("event %0d of port B %0s", stop_event,
                         !status_seen(1, stop_event) ? "without a status record" :
                         status_incomplete(1, stop_event) ? "incomplete" : "complete"));
        feeder_hold[1] = 1'b0;
        finish_traffic;
    endtask

    task automatic run_bank_case;
        bit ok;
        first_event_number = nth_event(0, 0);
        last_event_number  = nth_event(0, event_count(0) - 1);
        begin : clear_loads
            integer k;
            for (k = 0; k < 2*65536; k = k + 1)
                event_load[k] = -1;
            // A load that a case does not swap in is never used
            for (k = 0; k < MAX_LOADS; k = k + 1) begin
                switch_low[k]  = last_event_number + 1;
                switch_high[k] = last_event_number + 1;
            end
        end
        if (load_count == 0) begin
            result(1'b0, "vector set", "a bank case needs +loads");
            finish_run("bad vectors");
        end
        if (test_case == "bank-swap-bypass")
            case_swap_bypass;
        else if (test_case == "bank-no-invalidate" || test_case == "pipe-no-slot-invalidate")
            case_phased_reload;
        else if (test_case == "bank-swap-event")
            case_swap_event;
        else if (test_case == "bank-relock-replay")
            case_relock_replay;
        else if (test_case == "bank-no-first-swap-rule")
            case_no_first_swap_rule;
        else if (test_case == "bank-reset-no-error")
            case_reset_no_error;
        else if (test_case == "bank-direct-clear")
            case_direct_clear;
        else if (test_case == "bank-no-reopen")
            case_no_reopen;
        else if (test_case == "bank-keep-swap-event")
            case_keep_swap_event;
        else if (test_case == "bank-release-resyncing")
            case_release_resyncing;
        else if (test_case == "pipe-no-lookup-stall" || test_case == "pipe-dispatch-early")
            case_lookup;
        else if (test_case == "bank-release-acc-reset")
            case_release_acc_reset;
        else if (test_case == "bank-swap-after-acc-reset")
            case_swap_after_acc_reset;
        else if (test_case == "bank-handshake-resets")
            case_handshake_resets;
        else if (test_case == "bank-stalled-port")
            case_stalled_port;
        else
            case_slot_not_recycled;
    endtask

    // Load matched by the received records of one port from index first up
    // to the status record of that event
    task automatic run_load(input integer port, input integer first, output integer load, output bit incomplete);
        integer k, count, e_first, e_number, l;
        bit same;
        reg [175:0] r;
        load       = -1;
        incomplete = 1'b0;
        if (first < 0)
            return;
        e_number = received_record[port*MAX_RECORDS + first][47:32];
        count = 0;
        while (first + count < received_count[port] && first + count < MAX_RECORDS) begin
            count = count + 1;
            r = received_record[port*MAX_RECORDS + first + count - 1];
            if (r[11:10] == 2'd3)
                break;
        end
        incomplete = r[11:10] == 2'd3 && r[33];
        e_first = -1;
        for (k = 0; k < load_record_count[port] && e_first < 0; k = k + 1)
            if (load_record[port*MAX_RECORDS + k][11:10] == 2'd0 && load_record[port*MAX_RECORDS + k][47:32] == e_number)
                e_first = k;
        if (e_first < 0)
            return;
        for (l = 0; l < load_count && load < 0; l = l + 1) begin
            same = 1'b1;
            for (k = 0; k < count && same; k = k + 1)
                if (e_first + k >= load_record_count[2*l + port]
                    || !same_record(received_record[port*MAX_RECORDS + first + k],
                                    load_record[(2*l + port)*MAX_RECORDS + e_first + k]))
                    same = 1'b0;
            if (same && load_record[(2*l + port)*MAX_RECORDS + e_first + count - 1][11:10] == 2'd3)
                load = l;
        end
    endtask

    // Checks made once every record is in
    task automatic finish_bank_case;
        bit ok, incomplete;
        string detail;
        integer e, port, k, first_complete, extra, missing, slot, first, load, closed;
        reg [175:0] r;
        check_loads(ok, detail);
        result(ok, "one load per event on both ports, switching at the swaps", detail);

        if (test_case == "bank-relock-replay") begin
            for (k = 0; k < 2*65536; k = k + 1)
                status_count[k] = 0;
            extra   = 0;
            missing = 0;
            for (port = 0; port < 2; port = port + 1)
                for (k = 0; k < received_count[port] && k < MAX_RECORDS; k = k + 1) begin
                    r = received_record[port*MAX_RECORDS + k];
                    if (r[11:10] == 2'd3)
                        status_count[port*65536 + r[31:16]] = status_count[port*65536 + r[31:16]] + 1;
                end
            for (port = 0; port < 2; port = port + 1)
                for (e = 0; e < 65536; e = e + 1)
                    if (status_count[port*65536 + e] > 1 || (status_count[port*65536 + e] == 1
                        && (e < first_event_number || e > last_event_number))) begin
                        if (extra < 3)
                            $display("ERROR port %0s event %0d has %0d status records", port ? "B" : "A", e,
                                     status_count[port*65536 + e]);
                        extra = extra + 1;
                    end else if (status_count[port*65536 + e] == 0 && e >= first_event_number
                                 && e <= last_event_number) begin
                        missing = missing + 1;
                    end
            result(extra == 0 && missing == 0, "one status record per event and port",
                   $sformatf("%0d events with a second or stray status record, %0d without one", extra, missing));
            first_complete = -1;
            ok = 1'b1;
            for (e = 101; e <= last_event_number && first_complete < 0; e = e + 1)
                if (status_seen(0, e) && !status_incomplete(0, e))
                    first_complete = e;
            for (e = 100; e <= 200; e = e + 1)
                if (!status_seen(0, e) || !status_incomplete(0, e))
                    ok = 1'b0;
            result(ok && first_complete == 201, "port A resumes at event 201",
                   $sformatf("events 100 ... 200 of port A %0s, first complete event after them %0d",
                             ok ? "all incomplete" : "not all incomplete", first_complete));
        end

        if (test_case == "bank-release-resyncing") begin
            // The records of port B from its first group header to the
            // status record of that event
            first = -1;
            for (k = 0; k < received_count[1] && k < MAX_RECORDS && first < 0; k = k + 1)
                if (received_record[MAX_RECORDS + k][11:10] == 2'd0)
                    first = k;
            e = first >= 0 ? received_record[MAX_RECORDS + first][47:32] : -1;
            run_load(1, first, load, incomplete);
            ok = first >= 0 && (incomplete || (load >= 0 && load == event_load[e]));
            result(ok, "port B's first event uses the load of port A or is incomplete",
                   $sformatf("first group header of port B in event %0d, %0s, load %0d on port A and %0d on port B",
                             e, incomplete ? "reported incomplete" : "complete", e >= 0 ? event_load[e] : -1, load));

            // Port B closed with port A while down, and resumes after that
            closed = -1;
            for (k = 0; k < first && k < MAX_RECORDS; k = k + 1) begin
                r = received_record[MAX_RECORDS + k];
                if (r[11:10] == 2'd3 && (closed < 0 || r[31:16] > closed))
                    closed = r[31:16];
            end
            ok = closed >= 10;
            for (k = first_event_number; k <= closed; k = k + 1)
                if (!status_seen(1, k) || !status_incomplete(1, k))
                    ok = 1'b0;
            result(ok, "port B closed as incomplete along with port A while down",
                   $sformatf("port B's newest status before its first group header %0d, events %0d ... %0d %0s",
                             closed, first_event_number, closed, ok ? "incomplete" : "not all incomplete"));
            extra = 0;
            for (k = 0; k < 65536; k = k + 1)
                status_count[k] = 0;
            for (k = 0; k < received_count[1] && k < MAX_RECORDS; k = k + 1) begin
                r = received_record[MAX_RECORDS + k];
                if (r[11:10] == 2'd3) begin
                    status_count[r[31:16]] = status_count[r[31:16]] + 1;
                    if (status_count[r[31:16]] == 2)
                        extra = extra + 1;
                end
            end
            result(first >= 0 && e > closed && extra == 0, "port B resumes after its last closed event",
                   $sformatf("first group header in event %0d, newest status before it %0d, %0d events with a second status record",
                             e, closed, extra));
        end

        if (test_case == "pipe-dispatch-early") begin
            result(dispatch_count > 0 && early_dispatches == 0, "first seed dispatched after the last broadcast beat",
                   $sformatf("%0d seeds dispatched, %0d before their slot was filled, first seed %0.0f ns after the last beat of slot %0d (hierarchical)",
                             dispatch_count, early_dispatches, dispatch_count ? dispatch_gap[0] / NS : -1.0,
                             dispatch_count ? dispatch_slot[0] : -1));
        end

        if (test_case == "pipe-no-slot-invalidate") begin
            slot = -1;
            ok   = 1'b1;
            for (k = 0; k < dispatch_count; k = k + 1)
                if (dispatch_event[k] <= 2) begin
                    if (slot < 0)
                        slot = dispatch_slot[k];
                    else if (dispatch_slot[k] != slot)
                        ok = 1'b0;
                end
            result(ok && slot >= 0, "stimulus: groups of sector S in events 1 and 2 kept in one slot",
                   $sformatf("slot %0d (hierarchical)", slot));
        end

        if (test_case == "pipe-slot-not-recycled") begin
            for (e = 0; e < 65536; e = e + 1)
                seen_of[e] = 1'b0;
            slot = 0;
            for (k = 0; k < dispatch_count; k = k + 1)
                if (!seen_of[dispatch_sector[k]]) begin
                    seen_of[dispatch_sector[k]] = 1'b1;
                    slot = slot + 1;
                end
            result(slot > 4, "stimulus: more distinct sets than slots",
                   $sformatf("%0d sets in 4 slots, dispatch held 3 us in every 4 us (hierarchical)", slot));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    function automatic bit last_status_received(input integer port);
        integer k;
        reg [175:0] r;
        last_status_received = 1'b0;
        for (k = 0; k < received_count[port] && k < MAX_RECORDS; k = k + 1) begin
            r = received_record[port*MAX_RECORDS + k];
            if (r[11:10] == 2'd3 && r[31:16] == nth_event(port, event_count(port) - 1))
                last_status_received = 1'b1;
        end
    endfunction

    initial begin : sequence_main
        bit        ok;
        reg [31:0] value;
        string     detail;
        integer    e;

        read_options;
        bank_case = is_bank_case(test_case);
        if (!$value$plusargs("loads=%d", load_count))
            load_count = 0;
        if (!$value$plusargs("plant=%s", plant))
            plant = "";
        if (!$value$plusargs("saturation_margin=%d", saturation_margin))
            saturation_margin = 3;
        if (bank_case) begin
            if (!$value$plusargs("progress_timeout_us=%d", progress_timeout_us))
                progress_timeout_us = 1200;
            if (!$value$plusargs("max_time_us=%d", max_time_us))
                max_time_us = 6000;
        end
        random_state = random_seed;
        busy_high_time[0] = -1.0;
        busy_high_time[1] = -1.0;
        incomplete_events[0] = 0;
        incomplete_events[1] = 0;
        first_incomplete[0] = -1;
        first_incomplete[1] = -1;
        last_event_complete[0] = 1'b0;
        last_event_complete[1] = 1'b0;
        sent_records[0] = 0;
        sent_records[1] = 0;
        feeder_done[0] = 1'b0;
        feeder_done[1] = 1'b0;
        feeder_hold[0] = 1'b0;
        feeder_hold[1] = 1'b0;
        feed_limit[0] = 1 << 30;
        feed_limit[1] = 1 << 30;
        feed_jump[0] = -1;
        feed_jump[1] = -1;
        current_event[0] = -1;
        current_event[1] = -1;
        if (BUSY_REACTION_PS + 17 * WORD_PS > 1.0 * US)
            $fatal(1, "busy reaction of %0d ps plus one record exceeds 1 us", BUSY_REACTION_PS);
        if (test_case == "crc_error" || test_case == "lost_clock" || test_case == "reset" || test_case == "swap")
            if (!$value$plusargs("progress_timeout_us=%d", progress_timeout_us))
                progress_timeout_us = 1200;

        $display("refit_top_tb: case %0s, vectors %0s, reset domain %0s, gap %0d words, pauses %0d %%, port B start %0d ns, ppm %0.1f/%0.1f drift %0.1f/%0.1f per us",
                 test_case, vectors, reset_domain, gap_words, pause_percent, start_b_ns, ppm_a, ppm_b, drift_a, drift_b);
        if (test_case != "xcheck")
            read_vectors;
        if (!vectors_ok) begin
            result(1'b0, "vector set", "unusable, see the errors above");
            finish_run("bad vectors");
        end
        if (frame_fault != "crc" && frame_fault != "sequence" && frame_fault != "reserved"
            && frame_fault != "candidates" && frame_fault != "event" && frame_fault != "count"
            && frame_fault != "group" && frame_fault != "first") begin
            result(1'b0, "frame fault", $sformatf("%0s is none of crc, sequence, reserved, candidates, event, count, group, first",
                                                   frame_fault));
            finish_run("bad options");
        end
        source_a.set_ppm(ppm_a, drift_a, 300.0);
        source_b.set_ppm(ppm_b, drift_b, 300.0);

        // The upstream boards start once the tables are loaded, unless asked
        // otherwise, because their serial lanes take most of the simulation
        // time. The ports then lock from a stopped clock.
        if (!sources_at_start && test_case != "xcheck") begin
            source_a.set_running(1'b0);
            source_b.set_running(1'b0);
        end

        if (test_case == "loopback") begin
            phase = "looping the expected records back";
            run_loopback;
            #(2.0 * US);
            finish_run("loopback done");
        end

        // Reset and lock
        phase = "in reset";
        #(1.0 * US);
        reset_n = 1'b1;
        last_progress = $realtime;
        if (test_case == "xcheck") begin
            phase = "checking unknown outputs";
            run_xcheck;
            finish_run("four-state check done");
        end

        phase = "waiting for the register port";
        register_read(REGISTER_ID, value, ok);
        if (!ok) begin
            #(20.0 * US);
            register_read(REGISTER_ID, value, ok);
        end
        result(ok, "register port answers", $sformatf("identification %h at %0s", value, now_us()));

        phase = "writing the configuration";
        write_configuration(ok);
        result(ok, "configuration written and read back", $sformatf("%0d registers", config_count));
        if (register_checks) begin
            phase = "checking the registers";
            check_registers;
        end

        phase = "waiting for the SDRAM";
        wait_status(32'h1 << STATUS_SDRAM_READY, 32'h1 << STATUS_SDRAM_READY, 400.0, ok, value);
        result(ok, "SDRAM initialized", $sformatf("status %h at %0s", value, now_us()));
        if (bank_case) begin
            run_bank_case;
            finish_run("bank case ended early");
        end

        phase = "loading the constant sets";
        prepare_bank(vector_bank, 0, set_count, ok);
        swap_to(vector_bank, 200.0, ok);
        check_table(vector_bank, ok, detail);
        result(ok && active_bank == vector_bank, "constant sets loaded and bank swapped in",
               $sformatf("%0s, active bank %0d at %0s", detail, active_bank, now_us()));
        bank_before = vector_bank;
        if (test_case == "swap") begin
            phase = "loading the other bank";
            prepare_bank(~vector_bank, 0, set_count > 3 ? set_count - 3 : 0, ok);
            mask_bank = 1'b1;
        end

        phase = "waiting for both ports to lock";
        source_a.set_running(1'b1);
        source_b.set_running(1'b1);
        wait_status(32'h3 << STATUS_LOCKED_A, 32'h3 << STATUS_LOCKED_A, 200.0, ok, value);
        result(ok, "both input ports locked", $sformatf("status %h at %0s", value, now_us()));
        register_write(REGISTER_CONTROL, CONTROL_CLEAR_COUNTERS);

        // Traffic
        phase = "streaming";
        streaming_start = $realtime;
        last_progress   = $realtime;
        if (test_case == "crc_error") begin
            corrupt_port   = 0;
            e = nth_event(0, event_count(0) / 2);
            if (frame_fault == "event")
                corrupt_record = end_record_of(0, e);
            else if (frame_fault == "group")
                corrupt_record = header_record_of(0, e, 1);
            else if (frame_fault == "count" || frame_fault == "first")
                corrupt_record = header_record_of(0, e, 0);
            else
                corrupt_record = fault_record(0);
            if (corrupt_record < 0) begin
                result(1'b0, "frame fault", $sformatf("event %0d has no record for a %0s fault", e, frame_fault));
                finish_run("bad vectors");
            end
            fault_event    = record_event[corrupt_record];
            fault_time     = $realtime;
            fault_done     = 1'b1;
        end
        fork
            feed_port(0);
            feed_port(1);
        join_none
        if (test_case == "crc_error")
            fork
                begin
                    while (sent_records[0] <= corrupt_record)
                        #(10.0 * NS);
                    hold_until_relock(0);
                end
            join_none
        if (test_case == "reset")
            fork reset_in_traffic; join_none
        if (test_case == "lost_clock")
            fork stop_clock_in_traffic; join_none
        if (test_case == "swap")
            fork swap_in_traffic; join_none

        while (!(feeder_done[0] && feeder_done[1]))
            #(100.0 * NS);
        phase = "waiting for the last records";
        $display("%0s: all input records sent", now_us());
        while (!(last_status_received(0) && last_status_received(1) && (fault_done
                 || (test_case != "reset" && test_case != "swap" && test_case != "lost_clock"))))
            #(1.0 * US);
        phase = "draining";
        #(30.0 * US);
        last_progress = $realtime;
        if (test_case == "normal" || test_case == "stalls" || test_case == "crc_error")
            check_counters;
        if (test_case == "reset" && reset_domain == "sdram") begin
            register_read(REGISTER_STATUS, value, ok);
            result(ok && !value[STATUS_LOAD_ERROR] && !value[STATUS_TABLE_LOST], "sdram reset: table kept",
                   $sformatf("status %h", value));
        end
        finish_run("all records received");
    end

endmodule
