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
    reg       refresh_tick;
    reg [3:0] refresh_owed;
    reg       refresh_due;
    reg       refresh_take;
    reg [8:0] window_timer;
    reg [5:0] credit_words;
    reg       loader_credit;
    reg       burst_paid;

    // Credit is counted in words, so a burst cut short at a row end keeps
    // the rest for the next one. The cap of two bursts limits what an idle
    // loader can save up against the set reads. Words are paid for from
    // write_done, a cycle after they are taken, to keep the sum off the
    // write handshake.
    localparam [6:0] CREDIT_GRANT = LOADER_BURST;
    localparam [6:0] CREDIT_CAP   = 2 * LOADER_BURST;

    wire       window_end   = window_timer == LOADER_WINDOW - 1;
    wire       credit_spend = burst_paid && write_done;
    wire [6:0] credit_sum   = {1'b0, credit_words} + (window_end ? CREDIT_GRANT : 7'd0)
                              - {6'd0, credit_spend};
    wire [5:0] credit_next  = credit_sum > CREDIT_CAP ? CREDIT_CAP[5:0] : credit_sum[5:0];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            refresh_timer <= 10'd0;
            refresh_tick  <= 1'b0;
            refresh_owed  <= 4'd0;
            refresh_due   <= 1'b0;
            window_timer  <= 9'd0;
            credit_words  <= 6'd0;
            loader_credit <= 1'b0;
        end else begin
            // The tick is high while the timer holds REFRESH_INTERVAL - 1
            if (!ready || refresh_tick)
                refresh_timer <= 10'd0;
            else
                refresh_timer <= refresh_timer + 10'd1;
            refresh_tick <= ready && !refresh_tick && refresh_timer == REFRESH_INTERVAL - 2;

            // refresh_due is refresh_owed != 0, kept as a flop for the idle choice
            if (refresh_tick && !refresh_take) begin
                refresh_owed <= refresh_owed + (refresh_owed != 4'd15);
                refresh_due  <= 1'b1;
            end else if (refresh_take && !refresh_tick) begin
                refresh_owed <= refresh_owed - 4'd1;
                refresh_due  <= refresh_owed != 4'd1;
            end

            if (window_end)
                window_timer <= 9'd0;
            else
                window_timer <= window_timer + 9'd1;

            credit_words  <= credit_next;
            loader_credit <= credit_next >= CREDIT_GRANT[5:0];
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    reg [3:0]  state;
    reg [3:0]  timer;
    reg        timer_done;
    reg [14:0] power_timer;
    reg        power_done;
    reg [2:0]  since_activate;
    reg        activate_ready;
    reg [1:0]  since_write;
    reg [6:0]  count;
    reg        last_read;
    reg        reading;
    reg [1:0]  open_bank;
    reg [11:0] open_row;
    reg [7:0]  column;
    reg        write_seen;
    reg        urgent_seen;

    reg [3:0]  command;
    reg [1:0]  command_bank;
    reg [11:0] command_address;

    // Idle choice from registered inputs
    // A loader word seen a cycle late at worst opens a row that the burst
    // check below then closes unused, so the choice may use old flags.
    // activate_ready is since_activate == T_RC - 1 kept as a flop.
    wire write_now    = write_seen && urgent_seen && loader_credit;
    wire read_now     = read_request_valid && response_room;
    wire open_write   = write_now || (!read_now && write_seen);
    wire close_ok     = since_activate >= T_RAS - 1 && since_write >= T_WR - 1;
    wire idle_open    = state == STATE_IDLE && timer_done && !refresh_due && activate_ready;
    wire issue_active = idle_open && (write_seen || read_now);
    wire issue_write  = state == STATE_WRITE && write_done;

    wire [21:0] set_address = {2'b00, read_request_set, 7'd0};

    // Burst check
    // The loader's word is accepted in the cycle before its WRITE, which
    // then leaves from flops (write_done, issue_column, issue_data). The row
    // of the head word is compared a cycle ahead. The compare holds while
    // the loader shows the same word, and an accepted word is followed by
    // the next address, which leaves the row only after column 255. A word
    // is therefore taken only if the loader showed one in the cycle before
    // as well. The standby bank bit is compared live, because a reset of
    // the bank logic can change it in any cycle.
    reg        row_match;
    reg        write_window;
    reg [7:0]  issue_column;
    reg [31:0] issue_data;

    wire same_row = write_address[21:8] == {open_bank, open_row};

    // Kept as a net, so the accept maps as one LUT on it, the loader's valid
    // flag and the two bank bits
    (* keep *) wire accept_open = write_window && write_seen && row_match;

    assign write_accept = accept_open && write_valid && write_address[19] == open_row[11];

    always @(*) begin
        command         = COMMAND_NOP;
        command_bank    = open_bank;
        command_address = 12'd0;
        refresh_take    = 1'b0;
        case (state)
            STATE_REOPEN, STATE_INIT_CLOSE:
                if (timer_done) begin
                    command         = COMMAND_PRECHARGE;
                    command_address = 12'h400;
                end
            STATE_INIT_FIRST, STATE_INIT_NEXT:
                if (timer_done)
                    command = COMMAND_REFRESH;
            STATE_INIT_MODE:
                if (timer_done) begin
                    command         = COMMAND_MODE;
                    command_bank    = 2'b00;
                    command_address = MODE_WORD;
                end
            STATE_IDLE:
                if (timer_done) begin
                    if (refresh_due) begin
                        command      = COMMAND_REFRESH;
                        refresh_take = 1'b1;
                    end else if (activate_ready) begin
                        if (open_write) begin
                            command         = COMMAND_ACTIVE;
                            command_bank    = write_address[21:20];
                            command_address = write_address[19:8];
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
                if (write_done) begin
                    command         = COMMAND_WRITE;
                    command_address = {4'd0, issue_column};
                end
            STATE_CLOSE:
                if (close_ok)
                    command = COMMAND_PRECHARGE;
            default: ;
        endcase
    end

    // Wait timer
    // Every command is given with the timer done, which holds it at zero,
    // so the load depends on the state and the command condition alone. The
    // power-up wait has a timer of its own, and with tRCD = 2 the ACTIVE
    // loads nothing.
    reg       timer_load;
    reg [3:0] timer_value;

    always @(*) begin
        timer_load  = 1'b0;
        timer_value = T_RP - 1;
        case (state)
            STATE_INIT_CLOSE:
                timer_load = timer_done;
            STATE_INIT_FIRST, STATE_INIT_NEXT: begin
                timer_load  = timer_done;
                timer_value = T_RFC - 1;
            end
            STATE_INIT_MODE: begin
                timer_load  = timer_done;
                timer_value = T_MRD - 1;
            end
            STATE_IDLE:
                if (refresh_take) begin
                    timer_load  = 1'b1;
                    timer_value = T_RFC - 1;
                end else if (issue_active && T_RCD > 2) begin
                    timer_load  = 1'b1;
                    timer_value = T_RCD - 2;
                end
            STATE_CLOSE:
                timer_load = close_ok;
            default: ;
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            timer      <= 4'd8;
            timer_done <= 1'b0;
        end else if (timer_load) begin
            timer      <= timer_value;
            timer_done <= timer_value == 4'd0;
        end else if (!timer_done) begin
            timer      <= timer - 4'd1;
            timer_done <= timer == 4'd1;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state              <= STATE_RESET;
            power_timer        <= 15'd0;
            power_done         <= 1'b1;
            since_activate     <= T_RC - 1;
            activate_ready     <= 1'b1;
            since_write        <= T_WR - 1;
            count              <= 7'd0;
            last_read          <= 1'b0;
            reading            <= 1'b0;
            burst_paid         <= 1'b0;
            open_bank          <= 2'b00;
            open_row           <= 12'd0;
            column             <= 8'd0;
            write_seen         <= 1'b0;
            urgent_seen        <= 1'b0;
            row_match          <= 1'b0;
            write_window       <= 1'b0;
            ready              <= 1'b0;
            read_request_ready <= 1'b0;
            write_done         <= 1'b0;
            refresh_issued     <= 1'b0;
        end else begin
            read_request_ready <= 1'b0;
            write_done         <= write_accept;
            write_seen         <= write_valid;
            urgent_seen        <= write_urgent;
            refresh_issued     <= command == COMMAND_REFRESH;

            if (issue_active)
                row_match <= 1'b1;
            else if (write_accept)
                row_match <= row_match && write_address[7:0] != 8'hFF;
            else
                row_match <= same_row;

            // Words are taken from the last cycle of tRCD on, back to back.
            // count holds the WRITEs issued, one behind the words taken, and
            // a burst ends at the first cycle without a word.
            write_window <= (issue_active && open_write && T_RCD == 2)
                            || (state == STATE_OPEN && !reading && timer == 4'd1)
                            || (write_accept && (write_done ? count != LOADER_BURST - 2
                                                            : count != LOADER_BURST - 1));

            if (!power_done) begin
                power_timer <= power_timer - 15'd1;
                power_done  <= power_timer == 15'd1;
            end

            if (issue_active) begin
                since_activate <= 3'd0;
                activate_ready <= T_RC == 1;
            end else if (since_activate != T_RC - 1) begin
                since_activate <= since_activate + 3'd1;
                activate_ready <= since_activate == T_RC - 2;
            end

            if (issue_write)
                since_write <= 2'd0;
            else if (since_write != T_WR - 1)
                since_write <= since_write + 2'd1;

            case (state)
                STATE_RESET:
                    if (timer_done) begin
                        state       <= device_initialized ? STATE_REOPEN : STATE_POWER_UP;
                        power_timer <= POWER_UP_CYCLES[14:0];
                        power_done  <= POWER_UP_CYCLES == 0;
                    end
                STATE_REOPEN: begin
                    state       <= STATE_POWER_UP;
                    power_timer <= POWER_UP_CYCLES[14:0];
                    power_done  <= POWER_UP_CYCLES == 0;
                end
                STATE_POWER_UP:
                    if (power_done)
                        state <= STATE_INIT_CLOSE;
                STATE_INIT_CLOSE:
                    if (timer_done)
                        state <= STATE_INIT_FIRST;
                STATE_INIT_FIRST:
                    if (timer_done)
                        state <= STATE_INIT_NEXT;
                STATE_INIT_NEXT:
                    if (timer_done)
                        state <= STATE_INIT_MODE;
                STATE_INIT_MODE:
                    if (timer_done) begin
                        state <= STATE_IDLE;
                        ready <= 1'b1;
                    end

                // The row registers follow the idle choice in every idle
                // cycle and hold the opened row from the ACTIVE on, which
                // keeps the choice off their enables.
                STATE_IDLE: begin
                    open_bank  <= open_write ? write_address[21:20] : set_address[21:20];
                    open_row   <= open_write ? write_address[19:8] : set_address[19:8];
                    reading    <= !open_write;
                    burst_paid <= write_now;
                    column     <= set_address[7:0];
                    count      <= 7'd0;
                    last_read  <= 1'b0;
                    if (issue_active) begin
                        state              <= STATE_OPEN;
                        read_request_ready <= !open_write;
                    end
                end
                STATE_OPEN:
                    if (timer_done)
                        state <= reading ? STATE_READ : STATE_WRITE;
                STATE_READ: begin
                    column    <= column + 8'd1;
                    count     <= count + 7'd1;
                    last_read <= count == SET_WORDS - 2;
                    if (last_read)
                        state <= STATE_CLOSE;
                end
                STATE_WRITE:
                    if (write_done)
                        count <= count + 7'd1;
                    else if (!write_window)
                        state <= STATE_CLOSE;
                STATE_CLOSE:
                    if (close_ok)
                        state <= STATE_IDLE;
                default:
                    state <= STATE_RESET;
            endcase
        end
    end

`ifndef SYNTHESIS
    // Decision flags against the command and the counts they stand for
    always @(posedge clock or negedge reset_n)
        if (reset_n && (issue_active !== (command == COMMAND_ACTIVE) ||
                        issue_write !== (command == COMMAND_WRITE) ||
                        refresh_due !== (refresh_owed != 4'd0) ||
                        activate_ready !== (since_activate == T_RC - 1)))
            $fatal(1, "%m: decision flags differ from the command at %0t", $time);

    initial
        if (T_RFC > 15 || T_RCD > 15 || T_RP > 15 || T_MRD > 15)
            $fatal(1, "%m: a device wait does not fit the 4-bit timer");

    always @(posedge clock or negedge reset_n)
        if (reset_n && timer_done && timer != 4'd0)
            $fatal(1, "%m: timer %0d with its done flag set at %0t", timer, $time);
`endif

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------

    // The command stage adds one cycle to CAPTURE_LATENCY, which counts
    // from the edge that sends the read at the pins
    localparam READ_DELAY = CAPTURE_LATENCY + 1;

    reg [READ_DELAY:0] read_pipe;
    reg [READ_DELAY:0] last_pipe;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pipe      <= {(READ_DELAY + 1){1'b0}};
            last_pipe      <= {(READ_DELAY + 1){1'b0}};
            response_valid <= 1'b0;
            response_last  <= 1'b0;
        end else begin
            read_pipe      <= {read_pipe[READ_DELAY-1:0], state == STATE_READ};
            last_pipe      <= {last_pipe[READ_DELAY-1:0], state == STATE_READ && last_read};
            response_valid <= read_pipe[READ_DELAY];
            response_last  <= last_pipe[READ_DELAY];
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

    reg [3:0]  command_out;
    reg [1:0]  bank_out;
    reg [11:0] address_out;
    reg [31:0] data_out;
    reg        drive_out;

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
        issue_column    = 8'd0;
        issue_data      = 32'd0;
        command_out     = COMMAND_NOP;
        bank_out        = 2'b00;
        address_out     = 12'd0;
        data_out        = 32'd0;
        drive_out       = 1'b0;
        dq_capture      = 32'd0;
        response_data   = 32'd0;
    end

    // Command stage
    // Every pin register is fed straight from a fabric register of this
    // stage, so the command decode ends in the fabric and only a route
    // reaches the I/O cells. The whole interface is one cycle later for it.
    always @(posedge clock) begin
        if (reset_close) begin
            command_out <= COMMAND_PRECHARGE;
            address_out <= 12'h400;
        end else begin
            command_out <= command;
            address_out <= command_address;
        end
        bank_out     <= command_bank;
        issue_column <= write_address[7:0];
        issue_data   <= write_data;
        data_out     <= issue_data;
        drive_out    <= (state == STATE_OPEN && !reading) || state == STATE_WRITE;
    end

    // Pins
    always @(posedge clock) begin
        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command_out;
        sdram_address   <= address_out;
        sdram_ba        <= bank_out;
        sdram_dq_out    <= data_out;
        sdram_dq_enable <= drive_out;
        dq_capture      <= sdram_dq_in;
        response_data   <= dq_capture;

        if (state == STATE_POWER_UP)
            sdram_cke <= 1'b1;
        if (command == COMMAND_MODE)
            device_initialized <= 1'b1;
    end

endmodule
