// ============================================================================
// sdram_controller.v  SDR SDRAM sequencer for set reads and loader writes
// ============================================================================

module sdram_controller #(
    parameter CAS_LATENCY      = 2,
    parameter CAPTURE_LATENCY  = 3,
    parameter POWER_UP_CYCLES  = 20000,
    parameter REFRESH_INTERVAL = 780,
    parameter LOADER_WINDOW    = 256,
    parameter LOADER_BURST     = 16,
    parameter SET_WORDS        = 90,
    parameter T_RCD            = 2,
    parameter T_RP             = 2,
    parameter T_RAS            = 5,
    parameter T_RC             = 7,
    parameter T_WR             = 2,
    parameter T_RFC            = 7,
    parameter T_MRD            = 2
) (
    input  wire        clock,
    input  wire        reset_n,

    output reg         ready,
    output reg         refresh_issued,

    input  wire        read_request_valid,
    output reg         read_request_ready,
    input  wire [12:0] read_request_set,
    input  wire        response_room,
    output reg         response_valid,
    output reg  [31:0] response_data,
    output reg         response_last,

    input  wire        write_valid,
    input  wire        write_urgent,
    input  wire [21:0] write_address,
    input  wire [31:0] write_data,
    output wire        write_accept,
    output reg         write_done,

    (* syn_useioff = 1, keep *) output reg         sdram_cke,
    (* syn_useioff = 1, keep *) output reg         sdram_cs_n,
    (* syn_useioff = 1, keep *) output reg         sdram_ras_n,
    (* syn_useioff = 1, keep *) output reg         sdram_cas_n,
    (* syn_useioff = 1, keep *) output reg         sdram_we_n,
    (* syn_useioff = 1, keep *) output reg  [1:0]  sdram_ba,
    (* syn_useioff = 1, keep *) output reg  [11:0] sdram_address,
    output wire [3:0]  sdram_dqm,
    (* syn_useioff = 1, keep *) output reg  [31:0] sdram_dq_out,
    output reg         sdram_dq_enable,
    input  wire [31:0] sdram_dq_in
);

    localparam [3:0] COMMAND_NOP       = 4'b0111;
    localparam [3:0] COMMAND_ACTIVE    = 4'b0011;
    localparam [3:0] COMMAND_READ      = 4'b0101;
    localparam [3:0] COMMAND_WRITE     = 4'b0100;
    localparam [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam [3:0] COMMAND_MODE      = 4'b0000;

    // Burst length 1, sequential, CAS latency, write bursts as programmed
    localparam [11:0] MODE_WORD = {5'b00000, CAS_LATENCY[2:0], 4'b0000};

    localparam [3:0] STATE_RESET      = 4'd0;
    localparam [3:0] STATE_REOPEN     = 4'd1;
    localparam [3:0] STATE_POWER_UP   = 4'd2;
    localparam [3:0] STATE_INIT_CLOSE = 4'd3;
    localparam [3:0] STATE_INIT_FIRST = 4'd4;
    localparam [3:0] STATE_INIT_NEXT  = 4'd5;
    localparam [3:0] STATE_INIT_MODE  = 4'd6;
    localparam [3:0] STATE_IDLE       = 4'd7;
    localparam [3:0] STATE_OPEN       = 4'd8;
    localparam [3:0] STATE_READ       = 4'd9;
    localparam [3:0] STATE_WRITE      = 4'd10;
    localparam [3:0] STATE_CLOSE      = 4'd11;

    // ------------------------------------------------------------------------
    // Reset observation
    // ------------------------------------------------------------------------

    // The pin registers have no reset. They follow a synchronized copy of
    // the domain reset, so a reset in mid-burst can still close the open row
    // once tRAS, tWR and tRFC have passed. A row left open through a long
    // reset would break tRAS(max).
    (* async_reg = "true" *) reg [1:0] reset_seen;
    reg [3:0] reset_age;
    reg       device_initialized;

    initial begin
        reset_seen         = 2'b00;
        reset_age          = 4'd0;
        device_initialized = 1'b0;
    end

    reg running;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            running <= 1'b0;
        else
            running <= 1'b1;
    end

    always @(posedge clock) begin
        reset_seen <= {reset_seen[0], running};
        if (reset_seen[1])
            reset_age <= 4'd0;
        else if (reset_age != 4'd15)
            reset_age <= reset_age + 4'd1;
    end

    wire reset_close = !reset_seen[1] && reset_age == 4'd8 && device_initialized;

    // ------------------------------------------------------------------------
    // Refresh and loader pacing
    // ------------------------------------------------------------------------

    reg [9:0] refresh_timer;
    reg [3:0] refresh_owed;
    reg       refresh_take;
    reg [8:0] window_timer;
    reg       loader_credit;
    reg       loader_take;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            refresh_timer <= 10'd0;
            refresh_owed  <= 4'd0;
            window_timer  <= 9'd0;
            loader_credit <= 1'b0;
        end else begin
            if (!ready) begin
                refresh_timer <= 10'd0;
            end else if (refresh_timer == REFRESH_INTERVAL - 1) begin
                refresh_timer <= 10'd0;
            end else begin
                refresh_timer <= refresh_timer + 10'd1;
            end

            if (ready && refresh_timer == REFRESH_INTERVAL - 1 && !refresh_take)
                refresh_owed <= refresh_owed + (refresh_owed != 4'd15);
            else if (refresh_take && !(ready && refresh_timer == REFRESH_INTERVAL - 1))
                refresh_owed <= refresh_owed - 4'd1;

            if (window_timer == LOADER_WINDOW - 1)
                window_timer <= 9'd0;
            else
                window_timer <= window_timer + 9'd1;

            if (window_timer == LOADER_WINDOW - 1)
                loader_credit <= 1'b1;
            else if (loader_take)
                loader_credit <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    reg [3:0]  state;
    reg [14:0] timer;
    reg [2:0]  since_activate;
    reg [1:0]  since_write;
    reg [6:0]  count;
    reg        reading;
    reg [1:0]  open_bank;
    reg [11:0] open_row;
    reg [7:0]  column;
    reg        write_window;

    reg [3:0]  command;
    reg [1:0]  command_bank;
    reg [11:0] command_address;

    wire refresh_due  = refresh_owed != 4'd0;
    wire write_now    = write_valid && write_urgent && loader_credit;
    wire read_now     = read_request_valid && response_room;
    wire same_row     = write_address[21:8] == {open_bank, open_row};
    wire write_more   = write_window && write_valid && same_row;
    wire close_ok     = since_activate >= T_RAS - 1 && since_write >= T_WR - 1;

    wire [21:0] set_address = {2'b00, read_request_set, 7'd0};
    wire        open_write  = write_now || (!read_now && write_valid);

    assign write_accept = write_more;

    always @(*) begin
        command         = COMMAND_NOP;
        command_bank    = open_bank;
        command_address = 12'd0;
        refresh_take    = 1'b0;
        loader_take     = 1'b0;
        case (state)
            STATE_REOPEN, STATE_INIT_CLOSE:
                if (timer == 15'd0) begin
                    command         = COMMAND_PRECHARGE;
                    command_address = 12'h400;
                end
            STATE_INIT_FIRST, STATE_INIT_NEXT:
                if (timer == 15'd0)
                    command = COMMAND_REFRESH;
            STATE_INIT_MODE:
                if (timer == 15'd0) begin
                    command         = COMMAND_MODE;
                    command_bank    = 2'b00;
                    command_address = MODE_WORD;
                end
            STATE_IDLE:
                if (timer == 15'd0) begin
                    if (refresh_due) begin
                        command      = COMMAND_REFRESH;
                        refresh_take = 1'b1;
                    end else if (since_activate == T_RC - 1) begin
                        if (open_write) begin
                            command         = COMMAND_ACTIVE;
                            command_bank    = write_address[21:20];
                            command_address = write_address[19:8];
                            loader_take     = write_now;
                        end else if (read_now) begin
                            command         = COMMAND_ACTIVE;
                            command_bank    = set_address[21:20];
                            command_address = set_address[19:8];
                        end
                    end
                end
            STATE_READ: begin
                command         = COMMAND_READ;
                command_address = {4'd0, column};
            end
            STATE_WRITE:
                if (write_more) begin
                    command         = COMMAND_WRITE;
                    command_address = {4'd0, write_address[7:0]};
                end else if (close_ok) begin
                    command = COMMAND_PRECHARGE;
                end
            STATE_CLOSE:
                if (close_ok)
                    command = COMMAND_PRECHARGE;
            default: ;
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state              <= STATE_RESET;
            timer              <= 15'd8;
            since_activate     <= T_RC - 1;
            since_write        <= T_WR - 1;
            count              <= 7'd0;
            reading            <= 1'b0;
            open_bank          <= 2'b00;
            open_row           <= 12'd0;
            column             <= 8'd0;
            write_window       <= 1'b0;
            ready              <= 1'b0;
            read_request_ready <= 1'b0;
            write_done         <= 1'b0;
            refresh_issued     <= 1'b0;
        end else begin
            read_request_ready <= 1'b0;
            write_done         <= write_accept;
            refresh_issued     <= command == COMMAND_REFRESH;

            // Registered form of state == STATE_WRITE && count != LOADER_BURST,
            // which keeps the state decode off the loader's pop path
            write_window <= (state == STATE_OPEN && timer == 15'd0 && !reading)
                            || (write_accept && count != LOADER_BURST - 1);

            if (timer != 15'd0)
                timer <= timer - 15'd1;

            if (command == COMMAND_ACTIVE)
                since_activate <= 3'd0;
            else if (since_activate != T_RC - 1)
                since_activate <= since_activate + 3'd1;

            if (command == COMMAND_WRITE)
                since_write <= 2'd0;
            else if (since_write != T_WR - 1)
                since_write <= since_write + 2'd1;

            case (state)
                STATE_RESET:
                    if (timer == 15'd0) begin
                        state <= device_initialized ? STATE_REOPEN : STATE_POWER_UP;
                        timer <= device_initialized ? 15'd0 : POWER_UP_CYCLES[14:0];
                    end
                STATE_REOPEN: begin
                    state <= STATE_POWER_UP;
                    timer <= POWER_UP_CYCLES[14:0];
                end
                STATE_POWER_UP:
                    if (timer == 15'd0)
                        state <= STATE_INIT_CLOSE;
                STATE_INIT_CLOSE:
                    if (timer == 15'd0) begin
                        state <= STATE_INIT_FIRST;
                        timer <= T_RP - 1;
                    end
                STATE_INIT_FIRST:
                    if (timer == 15'd0) begin
                        state <= STATE_INIT_NEXT;
                        timer <= T_RFC - 1;
                    end
                STATE_INIT_NEXT:
                    if (timer == 15'd0) begin
                        state <= STATE_INIT_MODE;
                        timer <= T_RFC - 1;
                    end
                STATE_INIT_MODE:
                    if (timer == 15'd0) begin
                        state <= STATE_IDLE;
                        timer <= T_MRD - 1;
                        ready <= 1'b1;
                    end

                STATE_IDLE:
                    if (command == COMMAND_REFRESH) begin
                        timer <= T_RFC - 1;
                    end else if (command == COMMAND_ACTIVE) begin
                        state     <= STATE_OPEN;
                        timer     <= T_RCD - 2;
                        open_bank <= command_bank;
                        open_row  <= command_address;
                        reading   <= !open_write;
                        column    <= set_address[7:0];
                        count     <= 7'd0;
                        read_request_ready <= !open_write;
                    end
                STATE_OPEN:
                    if (timer == 15'd0)
                        state <= reading ? STATE_READ : STATE_WRITE;
                STATE_READ: begin
                    column <= column + 8'd1;
                    count  <= count + 7'd1;
                    if (count == SET_WORDS - 1)
                        state <= STATE_CLOSE;
                end
                STATE_WRITE:
                    if (command == COMMAND_WRITE) begin
                        count <= count + 7'd1;
                    end else if (command == COMMAND_PRECHARGE) begin
                        state <= STATE_IDLE;
                        timer <= T_RP - 1;
                    end else begin
                        state <= STATE_CLOSE;
                    end
                STATE_CLOSE:
                    if (command == COMMAND_PRECHARGE) begin
                        state <= STATE_IDLE;
                        timer <= T_RP - 1;
                    end
                default:
                    state <= STATE_RESET;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------

    reg [CAPTURE_LATENCY:0] read_pipe;
    reg [CAPTURE_LATENCY:0] last_pipe;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pipe      <= {(CAPTURE_LATENCY + 1){1'b0}};
            last_pipe      <= {(CAPTURE_LATENCY + 1){1'b0}};
            response_valid <= 1'b0;
            response_last  <= 1'b0;
        end else begin
            read_pipe      <= {read_pipe[CAPTURE_LATENCY-1:0], command == COMMAND_READ};
            last_pipe      <= {last_pipe[CAPTURE_LATENCY-1:0],
                               command == COMMAND_READ && count == SET_WORDS - 1};
            response_valid <= read_pipe[CAPTURE_LATENCY];
            response_last  <= last_pipe[CAPTURE_LATENCY];
        end
    end

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    // The data drivers are switched on a cycle before the first write of a
    // burst and off a cycle after the last, so their enable can be one
    // fabric register. Identical enables would be merged by synthesis and
    // could not go into the I/O cells.
    assign sdram_dqm = 4'b0000;

    (* syn_useioff = 1, keep *) reg [31:0] dq_capture;

    initial begin
        sdram_cke       = 1'b0;
        sdram_cs_n      = 1'b1;
        sdram_ras_n     = 1'b1;
        sdram_cas_n     = 1'b1;
        sdram_we_n      = 1'b1;
        sdram_ba        = 2'b00;
        sdram_address   = 12'd0;
        sdram_dq_out    = 32'd0;
        sdram_dq_enable = 1'b0;
        dq_capture      = 32'd0;
        response_data   = 32'd0;
    end

    always @(posedge clock) begin
        if (reset_close) begin
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
            sdram_address <= 12'h400;
        end else begin
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
            sdram_address <= command_address;
        end
        sdram_ba        <= command_bank;
        sdram_dq_out    <= write_data;
        sdram_dq_enable <= (state == STATE_OPEN && !reading) || state == STATE_WRITE;
        dq_capture      <= sdram_dq_in;
        response_data   <= dq_capture;

        if (state == STATE_POWER_UP)
            sdram_cke <= 1'b1;
        if (command == COMMAND_MODE)
            device_initialized <= 1'b1;
    end

endmodule
