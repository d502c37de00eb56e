// ============================================================================
// qspi_port.v  Quad-SPI register and table port
// ============================================================================

module qspi_port #(
    parameter        COUNT_WIDTH     = 12,
    parameter [15:0] CONTROL_ADDRESS = 16'h0004
) (
    input  wire                   qspi_sck,
    input  wire                   qspi_cs_n,
    input  wire [3:0]             qspi_io_in,
    (* syn_useioff = 1 *)
    output reg  [3:0]             qspi_io_out,
    output reg                    qspi_io_enable,
    input  wire                   qspi_reset_n,

    input  wire                   fit_clock,
    input  wire                   fit_reset_n,
    output reg                    bus_write,
    output reg                    bus_read,
    output reg  [15:0]            bus_address,
    output reg  [31:0]            bus_write_data,
    output reg                    bus_marker_pushed,
    input  wire [31:0]            bus_read_data,

    output wire                   loader_valid,
    input  wire                   loader_ready,
    output wire [32:0]            loader_data,
    output reg  [COUNT_WIDTH-1:0] loader_attempts_gray,
    output reg  [7:0]             loader_drops_gray
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h0B;
    localparam [7:0] COMMAND_TABLE = 8'h32;

    localparam [2:0] PHASE_COMMAND = 3'd0;
    localparam [2:0] PHASE_ADDRESS = 3'd1;
    localparam [2:0] PHASE_DUMMY   = 3'd2;
    localparam [2:0] PHASE_STATUS  = 3'd3;
    localparam [2:0] PHASE_WRITE   = 3'd4;
    localparam [2:0] PHASE_READ    = 3'd5;
    localparam [2:0] PHASE_IGNORE  = 3'd6;

    localparam [31:0] NOT_READY_WORD = 32'h5A5A5A5A;

    // ------------------------------------------------------------------------
    // Front-end reset
    // ------------------------------------------------------------------------

    // SCK stops between transfers, so a reset synchronized to it would only
    // release inside the next transfer. The port is armed by the falling
    // edge of CS_N instead: a transfer that was under way when the reset
    // ended is ignored, and the next one is decoded from its first edge.
    reg armed;

    always @(negedge qspi_cs_n or negedge qspi_reset_n) begin
        if (!qspi_reset_n)
            armed <= 1'b0;
        else
            armed <= 1'b1;
    end

    wire front_reset_n = armed && !qspi_cs_n;

    // The handshake side of this port is reset with the fit domain only
    wire link_reset_n;

    reset_sync link_reset (
        .clock       (qspi_sck),
        .reset_in_n  (fit_reset_n),
        .reset_out_n (link_reset_n)
    );

    // Fit reset state for the CONTROL decode. It crosses as a level through
    // a two-flop synchronizer, not from link_reset_n, whose asynchronous
    // assertion would reach the loader FIFO's write enable. The synchronizer
    // is cleared between transfers and refills within two edges.
    reg  fit_running;
    wire fit_running_synced;

    // kept apart from the identical flag of domain_status
    (* keep *)
    always @(posedge fit_clock or negedge fit_reset_n) begin
        if (!fit_reset_n)
            fit_running <= 1'b0;
        else
            fit_running <= 1'b1;
    end

    sync_bit fit_running_sync (
        .clock   (qspi_sck),
        .reset_n (front_reset_n),
        .in      (fit_running),
        .out     (fit_running_synced)
    );

    // ------------------------------------------------------------------------
    // Decoder
    // ------------------------------------------------------------------------

    reg  [2:0]  phase;
    reg  [2:0]  nibble;
    reg  [7:0]  command;
    reg  [23:0] address;
    reg  [27:0] shift;
    reg         table_address_last;
    reg         table_word_last;
    reg         control_word_last;
    reg         control_word_refused;

    wire [7:0]  command_now   = {command[3:0], qspi_io_in};
    wire [23:0] address_now   = {address[19:0], qspi_io_in};
    wire [31:0] word_now      = {shift, qspi_io_in};
    wire        table_command = command == COMMAND_TABLE;
    wire        read_command  = command == COMMAND_READ;
    wire [2:0]  address_last  = table_command ? 3'd5 : 3'd3;
    wire        address_done  = phase == PHASE_ADDRESS && nibble == address_last;
    wire        word_done     = phase == PHASE_WRITE && nibble == 3'd7;
    wire        control_word  = control_word_last && qspi_io_in[1:0] != 2'b00;

    always @(posedge qspi_sck or negedge front_reset_n) begin
        if (!front_reset_n) begin
            phase   <= PHASE_COMMAND;
            nibble  <= 3'd0;
            command <= 8'd0;
            address <= 24'd0;
            shift   <= 28'd0;
        end else begin
            nibble <= nibble + 3'd1;
            case (phase)
                PHASE_COMMAND: begin
                    command <= command_now;
                    if (nibble == 3'd1) begin
                        nibble <= 3'd0;
                        if (command_now == COMMAND_WRITE || command_now == COMMAND_READ ||
                            command_now == COMMAND_TABLE)
                            phase <= PHASE_ADDRESS;
                        else
                            phase <= PHASE_IGNORE;
                    end
                end
                PHASE_ADDRESS: begin
                    address <= address_now;
                    if (address_done) begin
                        nibble <= 3'd0;
                        phase  <= read_command ? PHASE_DUMMY : PHASE_WRITE;
                    end
                end
                PHASE_DUMMY:
                    if (nibble == 3'd7)
                        phase <= PHASE_STATUS;
                PHASE_STATUS:
                    if (nibble == 3'd1) begin
                        nibble <= 3'd0;
                        phase  <= PHASE_READ;
                    end
                PHASE_WRITE: begin
                    shift <= word_now[27:0];
                    if (word_done)
                        address <= table_command ? address + 24'd1 : address + 24'd4;
                end
                PHASE_READ:
                    if (nibble == 3'd0)
                        address <= address + 24'd4;
                default:
                    nibble <= 3'd0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Loader FIFO
    // ------------------------------------------------------------------------

    // Items are written on the edge that samples their last nibble, because
    // there may be no further SCK edge after it. The loader outputs therefore
    // cannot be registered. To keep the pad to FIFO path short, the item
    // kinds are decoded one edge early, which holds because the phase, the
    // command and the address do not change on the nibble before the last.
    //
    // A CONTROL word is taken or refused whole on that edge. A refused word
    // neither pushes its SWAP or CLEAR_LOAD_ERROR nor issues its register
    // write, so the register file counts every swap that enters the FIFO.
    //
    // The push and the counts come from flops only: every CONTROL word that
    // is taken is pushed, also one whose SWAP and CLEAR_LOAD_ERROR are both
    // clear, and the loader passes such an item without action. The pads
    // therefore reach the FIFO only through the data multiplexer, not
    // through its write enable, pointers, room flag or the counts.
    wire control_nibble = phase == PHASE_WRITE && nibble == 3'd6 && !table_command
                          && address[15:0] == CONTROL_ADDRESS;

    always @(posedge qspi_sck or negedge front_reset_n) begin
        if (!front_reset_n) begin
            table_address_last   <= 1'b0;
            table_word_last      <= 1'b0;
            control_word_last    <= 1'b0;
            control_word_refused <= 1'b0;
        end else begin
            table_address_last   <= phase == PHASE_ADDRESS && nibble == 3'd4 && table_command;
            table_word_last      <= phase == PHASE_WRITE && nibble == 3'd6 && table_command;
            control_word_last    <= control_nibble && fit_running_synced;
            control_word_refused <= control_nibble && !fit_running_synced;
        end
    end

    assign loader_valid = table_address_last || table_word_last || control_word_last;
    assign loader_data  = table_word_last   ? {1'b0, word_now} :
                          control_word_last ? {1'b1, 8'h02, 22'd0, word_now[1:0]} :
                                              {1'b1, COMMAND_TABLE, address_now};

    reg [COUNT_WIDTH-1:0] loader_attempts;
    reg [7:0]             loader_drops;

    // No reset: the loader compares these counts with what it has handled
    initial begin
        loader_attempts      = {COUNT_WIDTH{1'b0}};
        loader_attempts_gray = {COUNT_WIDTH{1'b0}};
        loader_drops         = 8'd0;
        loader_drops_gray    = 8'd0;
    end

    always @(posedge qspi_sck) begin
        if (loader_valid) begin
            loader_attempts      <= loader_attempts + 1'b1;
            loader_attempts_gray <= (loader_attempts + 1'b1) ^ ((loader_attempts + 1'b1) >> 1);
        end
        if (loader_valid && !loader_ready) begin
            loader_drops      <= loader_drops + 8'd1;
            loader_drops_gray <= (loader_drops + 8'd1) ^ ((loader_drops + 8'd1) >> 1);
        end
    end

`ifndef SYNTHESIS
    // Gray counts move by at most one code an SCK edge
    reg [COUNT_WIDTH-1:0] attempts_gray_before;
    reg [7:0]             drops_gray_before;
    wire [COUNT_WIDTH-1:0] attempts_step = loader_attempts_gray ^ attempts_gray_before;
    wire [7:0]             drops_step    = loader_drops_gray ^ drops_gray_before;

    initial begin
        attempts_gray_before = {COUNT_WIDTH{1'b0}};
        drops_gray_before    = 8'd0;
    end

    always @(posedge qspi_sck) begin
        attempts_gray_before <= loader_attempts_gray;
        drops_gray_before    <= loader_drops_gray;
        if ((attempts_step & (attempts_step - 1'b1)) != {COUNT_WIDTH{1'b0}})
            $fatal(1, "%m: loader_attempts_gray stepped by more than one code");
        if ((drops_step & (drops_step - 8'd1)) != 8'd0)
            $fatal(1, "%m: loader_drops_gray stepped by more than one code");
    end
`endif

    // ------------------------------------------------------------------------
    // Command handshake, quad-SPI side
    // ------------------------------------------------------------------------

    // The toggle and the held command survive CS_N high, so a command whose
    // last edge is followed at once by CS_N is taken exactly once. They are
    // reset only with the fit side. Both directions cross in two-flop
    // synchronizers: the fit side takes the held command one cycle after it
    // sees the toggle, and it moves its answer one cycle before its
    // acknowledge, so neither word can be caught half way.
    reg         request_toggle;
    reg  [49:0] held;
    reg         answer_void;
    reg         read_issued;
    wire        acknowledge_synced;
    wire [31:0] answer_synced;
    reg         acknowledge;
    reg  [31:0] answer;

    sync_bit acknowledge_sync (
        .clock   (qspi_sck),
        .reset_n (link_reset_n),
        .in      (acknowledge),
        .out     (acknowledge_synced)
    );

    sync_bit #(.WIDTH(32)) answer_sync (
        .clock   (qspi_sck),
        .reset_n (link_reset_n),
        .in      (answer),
        .out     (answer_synced)
    );

    // Reads fetch one word ahead: the first with the address, the next one
    // as soon as the word before it has been taken for output.
    wire idle          = acknowledge_synced == request_toggle;
    wire first_read    = address_done && read_command;
    wire next_read     = (phase == PHASE_DUMMY || phase == PHASE_READ) && nibble == 3'd7;
    wire read_request  = first_read || next_read;
    wire write_request = word_done && command == COMMAND_WRITE && !control_word_refused;
    wire issue         = idle && (read_request || write_request);
    wire [15:0] read_address = first_read ? address_now[15:0] : address[15:0] + 16'd4;

    always @(posedge qspi_sck or negedge link_reset_n) begin
        if (!link_reset_n) begin
            request_toggle <= 1'b0;
            held           <= 50'd0;
        end else if (issue) begin
            request_toggle <= !request_toggle;
            held           <= {read_request, read_request ? read_address : address[15:0],
                               word_now, control_word && loader_ready};
        end
    end

    // A fit-domain reset between a read request and its answer clears the
    // toggles on both sides, so the answer is marked void until the next
    // request is issued.
    always @(posedge qspi_sck or negedge link_reset_n) begin
        if (!link_reset_n)
            answer_void <= 1'b1;
        else if (read_request)
            answer_void <= !issue;
    end

    always @(posedge qspi_sck or negedge front_reset_n) begin
        if (!front_reset_n)
            read_issued <= 1'b0;
        else if (read_request)
            read_issued <= issue;
    end

    wire answer_ready = read_issued && !answer_void && idle;

    // ------------------------------------------------------------------------
    // Read output
    // ------------------------------------------------------------------------

    // Read data leaves on the rising edge that ends the host's previous
    // nibble, because SCK comes through the fabric and a falling-edge launch
    // would leave the host no setup at 50 MHz. Every decode below is
    // therefore one nibble ahead. The first word is latched with the status
    // byte, so the two agree even if the fit domain is reset in between.
    reg        status_ok;
    reg [31:0] out_word;

    wire [31:0] next_word = answer_ready ? answer_synced : NOT_READY_WORD;

    always @(posedge qspi_sck or negedge front_reset_n) begin
        if (!front_reset_n) begin
            qspi_io_enable <= 1'b0;
            qspi_io_out    <= 4'h0;
            status_ok      <= 1'b0;
            out_word       <= 32'd0;
        end else begin
            case (phase)
                PHASE_DUMMY: begin
                    qspi_io_enable <= nibble == 3'd7;
                    if (nibble == 3'd7) begin
                        status_ok   <= answer_ready;
                        out_word    <= next_word;
                        qspi_io_out <= answer_ready ? 4'hA : 4'h5;
                    end
                end
                PHASE_STATUS: begin
                    qspi_io_enable <= 1'b1;
                    if (nibble == 3'd0) begin
                        qspi_io_out <= status_ok ? 4'h5 : 4'hA;
                    end else begin
                        qspi_io_out <= out_word[31:28];
                        out_word    <= {out_word[27:0], 4'h0};
                    end
                end
                PHASE_READ: begin
                    qspi_io_enable <= 1'b1;
                    if (nibble == 3'd7) begin
                        qspi_io_out <= next_word[31:28];
                        out_word    <= {next_word[27:0], 4'h0};
                    end else begin
                        qspi_io_out <= out_word[31:28];
                        out_word    <= {out_word[27:0], 4'h0};
                    end
                end
                default:
                    qspi_io_enable <= 1'b0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Command handshake, fit side
    // ------------------------------------------------------------------------

    wire        request_synced;
    wire [49:0] held_synced;
    reg         seen;
    reg  [4:0]  stage;

    sync_bit request_sync (
        .clock   (fit_clock),
        .reset_n (fit_reset_n),
        .in      (request_toggle),
        .out     (request_synced)
    );

    sync_bit #(.WIDTH(50)) held_sync (
        .clock   (fit_clock),
        .reset_n (fit_reset_n),
        .in      (held),
        .out     (held_synced)
    );

    always @(posedge fit_clock or negedge fit_reset_n) begin
        if (!fit_reset_n) begin
            seen              <= 1'b0;
            stage             <= 5'd0;
            acknowledge       <= 1'b0;
            answer            <= 32'd0;
            bus_write         <= 1'b0;
            bus_read          <= 1'b0;
            bus_address       <= 16'd0;
            bus_write_data    <= 32'd0;
            bus_marker_pushed <= 1'b0;
        end else begin
            bus_write <= 1'b0;
            bus_read  <= 1'b0;
            stage     <= {stage[3:0], request_synced != seen};
            if (request_synced != seen)
                seen <= request_synced;
            if (stage[0]) begin
                bus_write         <= !held_synced[49];
                bus_read          <= held_synced[49];
                bus_address       <= held_synced[48:33];
                bus_write_data    <= held_synced[32:1];
                bus_marker_pushed <= held_synced[0];
            end
            // Register file answers two cycles after the strobe
            if (stage[3])
                answer <= bus_read_data;
            if (stage[4])
                acknowledge <= seen;
        end
    end

endmodule
