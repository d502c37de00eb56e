// ============================================================================
// register_file.v  Host registers, status, interrupt and counters
// ============================================================================

`include "fixed_point.vh"

module register_file #(
    parameter        BUSY_WIDTH           = 10,
    parameter [31:0] DEVICE_ID            = 32'h58520100,
    parameter        DEFAULT_BUSY_SEEDS   = 96,
    parameter        DEFAULT_BUSY_GROUPS  = 4
) (
    input  wire                  clock,
    input  wire                  reset_n,

    input  wire                  bus_write,
    input  wire                  bus_read,
    input  wire [15:0]           bus_address,
    input  wire [31:0]           bus_write_data,
    input  wire                  bus_marker_pushed,
    output reg  [31:0]           bus_read_data,

    input  wire                  active_bank,
    input  wire                  port_a_locked,
    input  wire                  port_b_locked,

    input  wire                  loader_load_error,
    input  wire                  loader_table_lost,
    input  wire                  loader_standby_writable,
    input  wire                  sdram_ready,
    input  wire                  sdram_running,
    input  wire [7:0]            words_written_gray,
    input  wire [7:0]            writes_refused_gray,
    input  wire [7:0]            swaps_passed_gray,
    input  wire [7:0]            swaps_refused_gray,
    input  wire [7:0]            refreshes_gray,
    input  wire [7:0]            loader_drops_gray,

    input  wire                  seed_in_a,
    input  wire                  seed_in_b,
    input  wire                  track_out,
    input  wire                  no_track_out,
    input  wire                  crc_error_a,
    input  wire                  crc_error_b,
    input  wire                  sequence_error_a,
    input  wire                  sequence_error_b,
    input  wire                  framing_error_a,
    input  wire                  framing_error_b,
    input  wire                  cache_hit,
    input  wire                  cache_miss,

    output wire [31:0]           chi2_cut,
    output wire [17:0]           inv_r_ref,
    output wire [17:0]           inv_r0,
    output wire [17:0]           inv_r1,
    output wire [17:0]           inv_r2,
    output wire [17:0]           inv_r3,
    output wire [17:0]           step0,
    output wire [17:0]           step1,
    output wire [17:0]           step2,
    output wire [17:0]           step3,
    output wire [3:0]            angle_shift,
    output wire                  min_layers_three,
    output wire [BUSY_WIDTH-1:0] busy_seeds,
    output wire [BUSY_WIDTH-1:0] busy_groups,
    output wire [BUSY_WIDTH-1:0] busy_port_seeds,
    output wire [BUSY_WIDTH-1:0] busy_port_groups,

    output wire                  table_lost,
    output reg                   irq
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------

    localparam [5:0] ADDRESS_ID               = 6'h00;
    localparam [5:0] ADDRESS_CONTROL          = 6'h01;
    localparam [5:0] ADDRESS_STATUS           = 6'h02;
    localparam [5:0] ADDRESS_IRQ_ENABLE       = 6'h03;
    localparam [5:0] ADDRESS_IRQ_PENDING      = 6'h04;
    localparam [5:0] ADDRESS_SCRATCH          = 6'h05;
    localparam [5:0] ADDRESS_CHI2_CUT         = 6'h08;
    localparam [5:0] ADDRESS_INV_R_REF        = 6'h09;
    localparam [5:0] ADDRESS_INV_R0           = 6'h0A;
    localparam [5:0] ADDRESS_INV_R1           = 6'h0B;
    localparam [5:0] ADDRESS_INV_R2           = 6'h0C;
    localparam [5:0] ADDRESS_INV_R3           = 6'h0D;
    localparam [5:0] ADDRESS_STEP0            = 6'h0E;
    localparam [5:0] ADDRESS_STEP1            = 6'h0F;
    localparam [5:0] ADDRESS_STEP2            = 6'h10;
    localparam [5:0] ADDRESS_STEP3            = 6'h11;
    localparam [5:0] ADDRESS_ANGLE_SHIFT      = 6'h12;
    localparam [5:0] ADDRESS_MIN_LAYERS_THREE = 6'h13;
    localparam [5:0] ADDRESS_BUSY_SEEDS       = 6'h14;
    localparam [5:0] ADDRESS_BUSY_GROUPS      = 6'h15;
    localparam [5:0] ADDRESS_BUSY_PORT_SEEDS  = 6'h16;
    localparam [5:0] ADDRESS_BUSY_PORT_GROUPS = 6'h17;
    localparam [5:0] ADDRESS_COUNTERS         = 6'h20;

    localparam STATUS_BITS = 9;

    wire       in_map     = bus_address[15:8] == 8'h00 && bus_address[1:0] == 2'b00;
    wire [5:0] word_index = bus_address[7:2];
    wire       write_here = bus_write && in_map;

    function [31:0] sign_extend;
        input [17:0] value;
        sign_extend = {{14{value[17]}}, value};
    endfunction

    // ------------------------------------------------------------------------
    // Crossings from the loader and the quad-SPI side
    // ------------------------------------------------------------------------

    wire [3:0]  flags_synced;
    wire [47:0] grays_synced;

    sync_bit #(.WIDTH(4)) flags_sync (
        .clock   (clock),
        .reset_n (reset_n),
        .in      ({sdram_ready, loader_standby_writable, loader_table_lost, loader_load_error}),
        .out     (flags_synced)
    );

    sync_bit #(.WIDTH(48)) grays_sync (
        .clock   (clock),
        .reset_n (reset_n),
        .in      ({loader_drops_gray, refreshes_gray, swaps_refused_gray,
                   swaps_passed_gray, writes_refused_gray, words_written_gray}),
        .out     (grays_synced)
    );

    wire load_error_synced = flags_synced[0];
    wire table_lost_synced = flags_synced[1];
    wire writable_synced   = flags_synced[2];
    wire ready_synced      = flags_synced[3];

    assign table_lost = table_lost_synced;

    // The remote counts keep running through a reset of this domain, so the
    // first values seen after it are taken as the base, not as events.
    reg  [2:0]  settle;
    wire [47:0] counts_now;
    reg  [47:0] counts;
    reg  [47:0] last_counts;
    reg  [47:0] deltas;
    wire        settled = settle == 3'd6;

    genvar g, b;
    generate
        for (g = 0; g < 6; g = g + 1) begin : remote
            for (b = 0; b < 8; b = b + 1) begin : gray
                assign counts_now[8*g + b] = ^grays_synced[8*g + b +: 8 - b];
            end

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n)
                    deltas[8*g +: 8] <= 8'd0;
                else if (settled)
                    deltas[8*g +: 8] <= counts[8*g +: 8] - last_counts[8*g +: 8];
            end
        end
    endgenerate

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            settle      <= 3'd0;
            counts      <= 48'd0;
            last_counts <= 48'd0;
        end else begin
            if (!settled)
                settle <= settle + 3'd1;
            counts      <= counts_now;
            last_counts <= counts;
        end
    end

    wire [7:0] delta_words          = deltas[7:0];
    wire [7:0] delta_writes_refused = deltas[15:8];
    wire [7:0] delta_swaps_passed   = deltas[23:16];
    wire [7:0] delta_swaps_refused  = deltas[31:24];
    wire [7:0] delta_refreshes      = deltas[39:32];
    wire [7:0] delta_drops          = deltas[47:40];

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    // The write is registered as one strobe per word and its data, so that
    // every register's enable and data come from one register each. A write
    // takes effect one cycle after its strobe.
    localparam WRITE_WORDS = 32;

    reg [WRITE_WORDS-1:0] write_select;
    reg [31:0]            write_data;

    integer word;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            write_select <= {WRITE_WORDS{1'b0}};
        else
            for (word = 0; word < WRITE_WORDS; word = word + 1)
                write_select[word] <= write_here && word_index == word[5:0];
    end

    always @(posedge clock)
        write_data <= bus_write_data;

    reg [STATUS_BITS-1:0] irq_enable;
    reg [31:0]            scratch;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            irq_enable <= {STATUS_BITS{1'b0}};
            scratch    <= 32'd0;
        end else begin
            if (write_select[ADDRESS_IRQ_ENABLE[4:0]]) irq_enable <= write_data[STATUS_BITS-1:0];
            if (write_select[ADDRESS_SCRATCH[4:0]])    scratch    <= write_data;
        end
    end

    // Copies of the configuration
    // Copy 0 drives the units and is placed beside them, copy 1 feeds the
    // read multiplexer beside the register file. Both take the same writes
    // and are kept from merging.
    genvar copy;
    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : configuration
            reg [31:0]           chi2_cut_copy;
            reg [17:0]           inv_r_ref_copy;
            reg [17:0]           inv_r0_copy;
            reg [17:0]           inv_r1_copy;
            reg [17:0]           inv_r2_copy;
            reg [17:0]           inv_r3_copy;
            reg [17:0]           step0_copy;
            reg [17:0]           step1_copy;
            reg [17:0]           step2_copy;
            reg [17:0]           step3_copy;
            reg [3:0]            angle_shift_copy;
            reg                  min_layers_three_copy;
            reg [BUSY_WIDTH-1:0] busy_seeds_copy;
            reg [BUSY_WIDTH-1:0] busy_groups_copy;
            reg [BUSY_WIDTH-1:0] busy_port_seeds_copy;
            reg [BUSY_WIDTH-1:0] busy_port_groups_copy;

            (* keep *)
            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    chi2_cut_copy         <= `DEFAULT_CHI2_CUT;
                    inv_r_ref_copy        <= `DEFAULT_INV_R_REF;
                    inv_r0_copy           <= `DEFAULT_INV_R0;
                    inv_r1_copy           <= `DEFAULT_INV_R1;
                    inv_r2_copy           <= `DEFAULT_INV_R2;
                    inv_r3_copy           <= `DEFAULT_INV_R3;
                    step0_copy            <= `DEFAULT_STEP0;
                    step1_copy            <= `DEFAULT_STEP1;
                    step2_copy            <= `DEFAULT_STEP2;
                    step3_copy            <= `DEFAULT_STEP3;
                    angle_shift_copy      <= `DEFAULT_ANGLE_SHIFT;
                    min_layers_three_copy <= `DEFAULT_MIN_LAYERS_THREE;
                    busy_seeds_copy       <= DEFAULT_BUSY_SEEDS;
                    busy_groups_copy      <= DEFAULT_BUSY_GROUPS;
                    busy_port_seeds_copy  <= DEFAULT_BUSY_SEEDS;
                    busy_port_groups_copy <= DEFAULT_BUSY_GROUPS;
                end else begin
                    if (write_select[ADDRESS_CHI2_CUT[4:0]])         chi2_cut_copy         <= write_data;
                    if (write_select[ADDRESS_INV_R_REF[4:0]])        inv_r_ref_copy        <= write_data[17:0];
                    if (write_select[ADDRESS_INV_R0[4:0]])           inv_r0_copy           <= write_data[17:0];
                    if (write_select[ADDRESS_INV_R1[4:0]])           inv_r1_copy           <= write_data[17:0];
                    if (write_select[ADDRESS_INV_R2[4:0]])           inv_r2_copy           <= write_data[17:0];
                    if (write_select[ADDRESS_INV_R3[4:0]])           inv_r3_copy           <= write_data[17:0];
                    if (write_select[ADDRESS_STEP0[4:0]])            step0_copy            <= write_data[17:0];
                    if (write_select[ADDRESS_STEP1[4:0]])            step1_copy            <= write_data[17:0];
                    if (write_select[ADDRESS_STEP2[4:0]])            step2_copy            <= write_data[17:0];
                    if (write_select[ADDRESS_STEP3[4:0]])            step3_copy            <= write_data[17:0];
                    if (write_select[ADDRESS_ANGLE_SHIFT[4:0]])      angle_shift_copy      <= write_data[3:0];
                    if (write_select[ADDRESS_MIN_LAYERS_THREE[4:0]]) min_layers_three_copy <= write_data[0];
                    if (write_select[ADDRESS_BUSY_SEEDS[4:0]])       busy_seeds_copy       <= write_data[BUSY_WIDTH-1:0];
                    if (write_select[ADDRESS_BUSY_GROUPS[4:0]])      busy_groups_copy      <= write_data[BUSY_WIDTH-1:0];
                    if (write_select[ADDRESS_BUSY_PORT_SEEDS[4:0]])  busy_port_seeds_copy  <= write_data[BUSY_WIDTH-1:0];
                    if (write_select[ADDRESS_BUSY_PORT_GROUPS[4:0]]) busy_port_groups_copy <= write_data[BUSY_WIDTH-1:0];
                end
            end
        end
    endgenerate

    assign chi2_cut         = configuration[0].chi2_cut_copy;
    assign inv_r_ref        = configuration[0].inv_r_ref_copy;
    assign inv_r0           = configuration[0].inv_r0_copy;
    assign inv_r1           = configuration[0].inv_r1_copy;
    assign inv_r2           = configuration[0].inv_r2_copy;
    assign inv_r3           = configuration[0].inv_r3_copy;
    assign step0            = configuration[0].step0_copy;
    assign step1            = configuration[0].step1_copy;
    assign step2            = configuration[0].step2_copy;
    assign step3            = configuration[0].step3_copy;
    assign angle_shift      = configuration[0].angle_shift_copy;
    assign min_layers_three = configuration[0].min_layers_three_copy;
    assign busy_seeds       = configuration[0].busy_seeds_copy;
    assign busy_groups      = configuration[0].busy_groups_copy;
    assign busy_port_seeds  = configuration[0].busy_port_seeds_copy;
    assign busy_port_groups = configuration[0].busy_port_groups_copy;

    // ------------------------------------------------------------------------
    // Control and status
    // ------------------------------------------------------------------------

    wire control_write  = write_here && word_index == ADDRESS_CONTROL;
    wire swap_request   = control_write && bus_write_data[0] && bus_marker_pushed;
    wire clear_counters = control_write && bus_write_data[2];
    wire clear_reset    = control_write && bus_write_data[3];

    // Swaps that the loader has not yet passed or refused. An SDRAM-domain
    // reset flushes the loader FIFO, so every swap still queued is lost and
    // the count restarts from zero while that domain is in reset.
    //
    // The count stays at zero for SWAP_SETTLE cycles after the reset. A swap
    // whose marker was pushed just before the flush reaches the register file
    // up to 6 cycles after the push, which can be after the reset has ended. A
    // marker pushed after the reset waits for the loader FIFO's flush
    // handshake, at least 9 SCK edges, so it is never dropped.
    localparam SWAP_SETTLE = 8;

    reg  [3:0] swap_settle;
    reg        reset_seen;
    wire       swap_flush = !sdram_running || swap_settle != 4'd0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            swap_settle <= SWAP_SETTLE[3:0];
            reset_seen  <= 1'b1;
        end else begin
            if (!sdram_running)
                swap_settle <= SWAP_SETTLE[3:0];
            else if (swap_settle != 4'd0)
                swap_settle <= swap_settle - 4'd1;

            if (clear_reset)
                reset_seen <= 1'b0;
        end
    end

    // The requests and the settled swaps reach the count through two
    // register stages, so that each stage holds one adder. Every stage is
    // cleared under the flush, which drops the same swaps as a clear of the
    // count alone would.
    reg         swap_request_taken;
    reg  [8:0]  settled_swaps;
    reg  [9:0]  swap_change;
    reg  [7:0]  swaps_outstanding;
    wire [10:0] outstanding_left = {3'd0, swaps_outstanding} - {swap_change[9], swap_change};
    wire [1:0]  outstanding_wrap_unused = outstanding_left[9:8];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            swap_request_taken <= 1'b0;
            settled_swaps      <= 9'd0;
            swap_change        <= 10'd0;
            swaps_outstanding  <= 8'd0;
        end else if (swap_flush) begin
            swap_request_taken <= 1'b0;
            settled_swaps      <= 9'd0;
            swap_change        <= 10'd0;
            swaps_outstanding  <= 8'd0;
        end else begin
            swap_request_taken <= swap_request;
            settled_swaps      <= delta_swaps_passed + delta_swaps_refused;
            swap_change        <= {1'b0, settled_swaps} - swap_request_taken;
            swaps_outstanding  <= outstanding_left[10] ? 8'd0 : outstanding_left[7:0];
        end
    end

    wire swap_pending = swaps_outstanding != 8'd0 || !writable_synced;

    wire [STATUS_BITS-1:0] status = {
        reset_seen,
        ready_synced,
        port_b_locked,
        port_a_locked,
        table_lost_synced,
        load_error_synced,
        swap_pending,
        active_bank,
        writable_synced && swaps_outstanding == 8'd0
    };

    // An event and a host clear in the same cycle leave the bit set
    reg  [STATUS_BITS-1:0] last_status;
    reg  [STATUS_BITS-1:0] irq_pending;
    wire [STATUS_BITS-1:0] irq_clear = write_here && word_index == ADDRESS_IRQ_PENDING
                                       ? bus_write_data[STATUS_BITS-1:0] : {STATUS_BITS{1'b0}};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            last_status <= {STATUS_BITS{1'b0}};
            irq_pending <= {STATUS_BITS{1'b0}};
            irq         <= 1'b0;
        end else begin
            last_status <= status;
            if (settled)
                irq_pending <= (irq_pending & ~irq_clear) | (status ^ last_status);
            irq <= |(irq_pending & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // A clear and an event in the same cycle leave the count at the event,
    // so no event is lost to a clear.
    wire [127:0] increments = {
        delta_swaps_refused,
        7'd0, cache_miss,
        7'd0, cache_hit,
        delta_refreshes,
        delta_words,
        delta_writes_refused + delta_drops,
        7'd0, framing_error_b,
        7'd0, framing_error_a,
        7'd0, sequence_error_b,
        7'd0, sequence_error_a,
        7'd0, crc_error_b,
        7'd0, crc_error_a,
        7'd0, no_track_out,
        7'd0, track_out,
        7'd0, seed_in_b,
        7'd0, seed_in_a
    };

    wire [31:0] counter_value;

    // The clear reaches the counter bank a cycle after the write, which keeps
    // the bus decode off the enables of its cleared flags
    reg clear_counters_taken;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            clear_counters_taken <= 1'b0;
        else
            clear_counters_taken <= clear_counters;
    end

    counter_bank counters (
        .clock      (clock),
        .reset_n    (reset_n),
        .increments (increments),
        .clear      (clear_counters_taken),
        .read_index (word_index[3:0]),
        .read_value (counter_value)
    );

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    // The first stage picks one word in each group of eight addresses and
    // the second stage picks the group one cycle after the read strobe.
    reg [31:0] system_word;
    reg [31:0] scale_word;
    reg [31:0] threshold_word;

    always @(*) begin
        case ({3'd0, word_index[2:0]})
            ADDRESS_ID:               system_word = DEVICE_ID;
            ADDRESS_STATUS:           system_word = {{(32 - STATUS_BITS){1'b0}}, status};
            ADDRESS_IRQ_ENABLE:       system_word = {{(32 - STATUS_BITS){1'b0}}, irq_enable};
            ADDRESS_IRQ_PENDING:      system_word = {{(32 - STATUS_BITS){1'b0}}, irq_pending};
            ADDRESS_SCRATCH:          system_word = scratch;
            default:                  system_word = 32'd0;
        endcase

        case ({3'd1, word_index[2:0]})
            ADDRESS_CHI2_CUT:         scale_word = configuration[1].chi2_cut_copy;
            ADDRESS_INV_R_REF:        scale_word = sign_extend(configuration[1].inv_r_ref_copy);
            ADDRESS_INV_R0:           scale_word = sign_extend(configuration[1].inv_r0_copy);
            ADDRESS_INV_R1:           scale_word = sign_extend(configuration[1].inv_r1_copy);
            ADDRESS_INV_R2:           scale_word = sign_extend(configuration[1].inv_r2_copy);
            ADDRESS_INV_R3:           scale_word = sign_extend(configuration[1].inv_r3_copy);
            ADDRESS_STEP0:            scale_word = sign_extend(configuration[1].step0_copy);
            ADDRESS_STEP1:            scale_word = sign_extend(configuration[1].step1_copy);
            default:                  scale_word = 32'd0;
        endcase

        case ({3'd2, word_index[2:0]})
            ADDRESS_STEP2:            threshold_word = sign_extend(configuration[1].step2_copy);
            ADDRESS_STEP3:            threshold_word = sign_extend(configuration[1].step3_copy);
            ADDRESS_ANGLE_SHIFT:      threshold_word = {28'd0, configuration[1].angle_shift_copy};
            ADDRESS_MIN_LAYERS_THREE: threshold_word = {31'd0, configuration[1].min_layers_three_copy};
            ADDRESS_BUSY_SEEDS:       threshold_word = {{(32 - BUSY_WIDTH){1'b0}}, configuration[1].busy_seeds_copy};
            ADDRESS_BUSY_GROUPS:      threshold_word = {{(32 - BUSY_WIDTH){1'b0}}, configuration[1].busy_groups_copy};
            ADDRESS_BUSY_PORT_SEEDS:  threshold_word = {{(32 - BUSY_WIDTH){1'b0}}, configuration[1].busy_port_seeds_copy};
            ADDRESS_BUSY_PORT_GROUPS: threshold_word = {{(32 - BUSY_WIDTH){1'b0}}, configuration[1].busy_port_groups_copy};
            default:                  threshold_word = 32'd0;
        endcase
    end

    wire [3:0] group_now = {
        in_map && word_index[5:4] == ADDRESS_COUNTERS[5:4],
        in_map && word_index[5:3] == 3'd2,
        in_map && word_index[5:3] == 3'd1,
        in_map && word_index[5:3] == 3'd0
    };

    reg [31:0] system_read;
    reg [31:0] scale_read;
    reg [31:0] threshold_read;
    reg [31:0] counter_read;
    reg [3:0]  group_read;
    reg        read_taken;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            system_read    <= 32'd0;
            scale_read     <= 32'd0;
            threshold_read <= 32'd0;
            counter_read   <= 32'd0;
            group_read     <= 4'd0;
            read_taken     <= 1'b0;
        end else begin
            system_read    <= system_word;
            scale_read     <= scale_word;
            threshold_read <= threshold_word;
            counter_read   <= counter_value;
            group_read     <= group_now;
            read_taken     <= bus_read;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            bus_read_data <= 32'd0;
        else if (read_taken)
            bus_read_data <= ({32{group_read[0]}} & system_read)
                           | ({32{group_read[1]}} & scale_read)
                           | ({32{group_read[2]}} & threshold_read)
                           | ({32{group_read[3]}} & counter_read);
    end

endmodule
