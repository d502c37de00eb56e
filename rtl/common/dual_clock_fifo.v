// ============================================================================
// dual_clock_fifo.v  Gray-pointer FIFO with flush handshake
// ============================================================================

module dual_clock_fifo #(
    parameter WIDTH           = 72,
    parameter DEPTH_LOG2      = 9,
    parameter OUTPUT_REGISTER = 0
) (
    input  wire                  write_clock,
    input  wire                  write_reset_n,
    input  wire                  write_valid,
    output wire                  write_ready,
    input  wire [WIDTH-1:0]      write_data,
    output wire [DEPTH_LOG2:0]   write_level,

    input  wire                  read_clock,
    input  wire                  read_reset_n,
    output wire                  read_valid,
    input  wire                  read_ready,
    output wire [WIDTH-1:0]      read_data,
    output wire [DEPTH_LOG2:0]   read_level
);

    localparam DEPTH        = 1 << DEPTH_LOG2;
    localparam MEMORY_WORDS = DEPTH - 1 - OUTPUT_REGISTER;

    function [DEPTH_LOG2:0] binary_to_gray;
        input [DEPTH_LOG2:0] value;
        binary_to_gray = value ^ (value >> 1);
    endfunction

    function [DEPTH_LOG2:0] gray_to_binary;
        input [DEPTH_LOG2:0] value;
        integer i;
        begin
            gray_to_binary[DEPTH_LOG2] = value[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ value[i];
        end
    endfunction

    reg [WIDTH-1:0]      memory [0:DEPTH-1];
    reg [DEPTH_LOG2:0]   write_gray;
    reg [DEPTH_LOG2:0]   read_gray;

    // ------------------------------------------------------------------------
    // Flush handshake
    // ------------------------------------------------------------------------
    wire write_side_ready, write_clear;
    wire read_side_ready, read_clear;

    flush_handshake flush (
        .a_clock   (write_clock),
        .a_reset_n (write_reset_n),
        .a_ready   (write_side_ready),
        .a_clear   (write_clear),
        .b_clock   (read_clock),
        .b_reset_n (read_reset_n),
        .b_ready   (read_side_ready),
        .b_clear   (read_clear)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    reg  [DEPTH_LOG2:0] write_pointer;
    reg  [DEPTH_LOG2:0] write_pointer_plus;
    reg  [DEPTH_LOG2:0] read_pointer_seen;
    wire [DEPTH_LOG2:0] read_gray_synced;
    wire [DEPTH_LOG2:0] write_used;
    wire [DEPTH_LOG2:0] write_left;
    wire [DEPTH_LOG2:0] write_left_after;
    wire [DEPTH_LOG2:0] read_pointer_next;
    reg                 write_ready_q;
    reg  [DEPTH_LOG2:0] write_level_q;
    wire                write_enable;

    // The pointer copy takes one stage more than the flush request, so a
    // pointer cleared by a reset on the far side is never used before the
    // request has stopped this side.
    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) read_gray_sync (
        .clock   (write_clock),
        .reset_n (write_reset_n),
        .in      (read_gray),
        .out     (read_gray_synced)
    );

    // Room is registered from the count after this cycle's write, so it can
    // only be low one cycle too long, never high too early. The flush state
    // is registered too: a word written in the cycle a flush arrives is
    // flushed with the others. The read side keeps three words ahead of the
    // reader, or four with OUTPUT_REGISTER, and the memory holds one word
    // less for each, so the total stays at DEPTH + 2. The level is taken
    // from the decoded read pointer's register, so it trails the reads by
    // one more write cycle and the Gray decode stays off the level register.
    assign write_used        = write_pointer - read_pointer_seen;
    assign write_enable      = write_valid && write_ready_q;
    assign read_pointer_next = gray_to_binary(read_gray_synced);
    assign write_left        = write_pointer - read_pointer_seen;
    assign write_left_after  = write_pointer_plus - read_pointer_seen;

    always @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_pointer     <= {(DEPTH_LOG2 + 1){1'b0}};
            write_pointer_plus <= {{DEPTH_LOG2{1'b0}}, 1'b1};
            write_gray        <= {(DEPTH_LOG2 + 1){1'b0}};
            read_pointer_seen <= {(DEPTH_LOG2 + 1){1'b0}};
            write_ready_q     <= 1'b0;
            write_level_q     <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (write_clear) begin
            write_pointer     <= {(DEPTH_LOG2 + 1){1'b0}};
            write_pointer_plus <= {{DEPTH_LOG2{1'b0}}, 1'b1};
            write_gray        <= {(DEPTH_LOG2 + 1){1'b0}};
            read_pointer_seen <= {(DEPTH_LOG2 + 1){1'b0}};
            write_ready_q     <= 1'b0;
            write_level_q     <= {(DEPTH_LOG2 + 1){1'b0}};
        end else begin
            read_pointer_seen <= read_pointer_next;
            write_ready_q     <= write_side_ready
                                 && (write_enable ? write_used < MEMORY_WORDS - 1 : write_used < MEMORY_WORDS);
            if (!write_side_ready)
                write_level_q <= {(DEPTH_LOG2 + 1){1'b0}};
            else if (write_enable)
                write_level_q <= write_left_after;
            else
                write_level_q <= write_left;
            if (write_enable) begin
                write_pointer      <= write_pointer_plus;
                write_pointer_plus <= write_pointer_plus + 1'b1;
                write_gray         <= binary_to_gray(write_pointer_plus);
            end
        end
    end

    assign write_ready = write_ready_q;
    assign write_level = write_level_q;

`ifndef SYNTHESIS
    // The write pointer moves by at most one code a cycle outside a clear
    reg  [DEPTH_LOG2:0] write_gray_before;
    reg                 write_stepped;
    wire [DEPTH_LOG2:0] write_gray_step = write_gray ^ write_gray_before;

    always @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_gray_before <= {(DEPTH_LOG2 + 1){1'b0}};
            write_stepped     <= 1'b0;
        end else begin
            write_gray_before <= write_gray;
            write_stepped     <= !write_clear;
            if (write_stepped && (write_gray_step & (write_gray_step - 1'b1)) != {(DEPTH_LOG2 + 1){1'b0}})
                $fatal(1, "%m: write_gray stepped by more than one code");
        end
    end
`endif

    always @(posedge write_clock) begin
        if (write_enable)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    // ------------------------------------------------------------------------
    // Read side, first word fall through
    // ------------------------------------------------------------------------
    // The fetch is decided from registers alone, so the reader's ready never
    // reaches the block RAM enable.
    reg  [DEPTH_LOG2:0] read_pointer;
    reg  [DEPTH_LOG2:0] read_pointer_plus;
    reg                 read_pending;
    reg  [DEPTH_LOG2:0] taken_pointer;
    wire [DEPTH_LOG2:0] write_gray_synced;
    wire [DEPTH_LOG2:0] write_pointer_next;
    wire [DEPTH_LOG2:0] write_pointer_counted;
    wire [DEPTH_LOG2:0] read_left;
    wire [DEPTH_LOG2:0] read_left_after;
    wire                pending_now;
    wire                pending_after_fetch;
    reg  [WIDTH-1:0]    memory_data;
    reg                 read_valid_q;
    reg  [DEPTH_LOG2:0] read_level_q;
    reg                 read_open;
    wire                pop;
    wire                fetch;
    wire                has_word_next;
    wire [WIDTH-1:0]    head_data;

    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) write_gray_sync (
        .clock   (read_clock),
        .reset_n (read_reset_n),
        .in      (write_gray),
        .out     (write_gray_synced)
    );

    assign pop                = read_valid_q && read_ready;
    assign write_pointer_next = gray_to_binary(write_gray_synced);
    // Both levels are registered from the pointers before this cycle's
    // transfer, and the transfer only selects between two sums, so the
    // handshake never runs into a carry chain.
    assign read_left          = write_pointer_counted - taken_pointer;
    assign read_left_after    = write_pointer_counted + ~taken_pointer;

    always @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_pointer       <= {(DEPTH_LOG2 + 1){1'b0}};
            read_pointer_plus  <= {{DEPTH_LOG2{1'b0}}, 1'b1};
            read_pending       <= 1'b0;
            read_gray          <= {(DEPTH_LOG2 + 1){1'b0}};
            taken_pointer      <= {(DEPTH_LOG2 + 1){1'b0}};
            read_valid_q       <= 1'b0;
            read_level_q       <= {(DEPTH_LOG2 + 1){1'b0}};
            read_open          <= 1'b0;
        end else if (read_clear) begin
            read_pointer       <= {(DEPTH_LOG2 + 1){1'b0}};
            read_pointer_plus  <= {{DEPTH_LOG2{1'b0}}, 1'b1};
            read_pending       <= 1'b0;
            read_gray          <= {(DEPTH_LOG2 + 1){1'b0}};
            taken_pointer      <= {(DEPTH_LOG2 + 1){1'b0}};
            read_valid_q       <= 1'b0;
            read_level_q       <= {(DEPTH_LOG2 + 1){1'b0}};
            read_open          <= 1'b0;
        end else if (read_side_ready) begin
            read_open          <= 1'b1;
            read_valid_q       <= has_word_next;
            if (pop) begin
                taken_pointer <= taken_pointer + 1'b1;
                read_level_q  <= read_left_after;
            end else begin
                read_level_q  <= read_left;
            end
            if (fetch) begin
                read_pointer      <= read_pointer_plus;
                read_pointer_plus <= read_pointer_plus + 1'b1;
                read_gray         <= binary_to_gray(read_pointer_plus);
                read_pending      <= pending_after_fetch;
            end else begin
                read_pending      <= pending_now;
            end
        end else begin
            read_open          <= 1'b0;
            read_pending       <= pending_now;
            read_valid_q       <= 1'b0;
            read_level_q       <= {(DEPTH_LOG2 + 1){1'b0}};
        end
    end

    always @(posedge read_clock) begin
        if (fetch)
            memory_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
    end

    assign read_valid = read_valid_q;
    assign read_data  = head_data;
    assign read_level = read_level_q;

`ifndef SYNTHESIS
    // The read pointer moves by at most one code a cycle outside a clear
    reg  [DEPTH_LOG2:0] read_gray_before;
    reg                 read_stepped;
    wire [DEPTH_LOG2:0] read_gray_step = read_gray ^ read_gray_before;

    always @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_gray_before <= {(DEPTH_LOG2 + 1){1'b0}};
            read_stepped     <= 1'b0;
        end else begin
            read_gray_before <= read_gray;
            read_stepped     <= !read_clear;
            if (read_stepped && (read_gray_step & (read_gray_step - 1'b1)) != {(DEPTH_LOG2 + 1){1'b0}})
                $fatal(1, "%m: read_gray stepped by more than one code");
        end
    end
`endif

    generate
        if (OUTPUT_REGISTER == 0) begin : two_words
            // The memory output feeds only fabric registers, so the long clock
            // to output time of the block RAM stays off the reader's logic.
            // The two output words give the fetch a cycle of slack.
            reg         memory_valid;
            reg  [1:0]  held;
            reg  [WIDTH-1:0] output_data;
            reg  [WIDTH-1:0] spare_data;
            wire        load      = memory_valid && (!held[1] || pop);
            wire [1:0]  held_next = held - {1'b0, pop} + {1'b0, load};

            assign fetch                 = read_open && read_pending && !(memory_valid && held[1]);
            assign has_word_next         = held_next != 2'd0;
            assign write_pointer_counted = write_pointer_next;
            assign pending_now           = read_pointer != write_pointer_next;
            assign pending_after_fetch   = read_pointer_plus != write_pointer_next;
            assign head_data             = output_data;

            always @(posedge read_clock or negedge read_reset_n) begin
                if (!read_reset_n) begin
                    memory_valid <= 1'b0;
                    held         <= 2'd0;
                end else if (read_clear) begin
                    memory_valid <= 1'b0;
                    held         <= 2'd0;
                end else if (read_side_ready) begin
                    held <= held_next;
                    if (fetch)
                        memory_valid <= 1'b1;
                    else if (load)
                        memory_valid <= 1'b0;
                end
            end

            // Output words in order: output_data, then spare_data
            always @(posedge read_clock) begin
                if (held == 2'd0 || pop)
                    output_data <= held[1] ? spare_data : memory_data;
                if (load && (held_next == 2'd2))
                    spare_data <= memory_data;
            end
        end else begin : output_register
            // Block RAM output register
            // The word read from the block RAM goes straight into a register
            // of its own, so its long clock to output time ends at a flop.
            // Each fetch reaches the queue two cycles later and cannot stall
            // there, so a fetch needs a free queue place for every word in
            // flight. Four places keep one word a cycle flowing.
            reg  [WIDTH-1:0]    ram_word;
            reg                 fetched;
            reg                 arrived;
            reg  [2:0]          queued;
            reg  [4*WIDTH-1:0]  queue;
            reg  [DEPTH_LOG2:0] read_gray_plus;
            reg  [DEPTH_LOG2:0] write_pointer_seen;
            wire [2:0]          after_pop = queued - {2'd0, pop};
            wire [2:0]          in_flight = {2'd0, fetched} + {2'd0, arrived};
            wire                pointer_top_unused = read_pointer[DEPTH_LOG2];

            assign fetch                 = read_open && read_pending && (queued + in_flight < 3'd4);
            assign has_word_next         = (after_pop + {2'd0, arrived}) != 3'd0;
            // The level takes the write pointer one cycle late, which only
            // understates it. Emptiness is compared on the Gray codes, so no
            // decode sits in front of the fetch.
            assign write_pointer_counted = write_pointer_seen;
            assign pending_now           = read_gray != write_gray_synced;
            assign pending_after_fetch   = read_gray_plus != write_gray_synced;
            assign head_data             = queue[WIDTH-1:0];

            always @(posedge read_clock or negedge read_reset_n) begin
                if (!read_reset_n) begin
                    fetched            <= 1'b0;
                    arrived            <= 1'b0;
                    queued             <= 3'd0;
                    read_gray_plus     <= {{DEPTH_LOG2{1'b0}}, 1'b1};
                    write_pointer_seen <= {(DEPTH_LOG2 + 1){1'b0}};
                end else if (read_clear) begin
                    fetched            <= 1'b0;
                    arrived            <= 1'b0;
                    queued             <= 3'd0;
                    read_gray_plus     <= {{DEPTH_LOG2{1'b0}}, 1'b1};
                    write_pointer_seen <= {(DEPTH_LOG2 + 1){1'b0}};
                end else begin
                    write_pointer_seen <= write_pointer_next;
                    if (read_side_ready) begin
                        fetched <= fetch;
                        arrived <= fetched;
                        queued  <= after_pop + {2'd0, arrived};
                        if (fetch)
                            read_gray_plus <= binary_to_gray(read_pointer_plus + 1'b1);
                    end
                end
            end

            always @(posedge read_clock)
                ram_word <= memory_data;

            // Queue in order from the lowest place, shifted on every pop.
            // Each place's load is worked out for both outcomes of the pop
            // from registers, so the reader's ready only picks between them.
            wire [3:0] load_held;
            wire [3:0] load_popped;
            integer    place;

            assign load_held   = {4{arrived}} & (4'b0001 << queued);
            assign load_popped = {4{arrived}} & (4'b0001 << (queued - 3'd1));

            always @(posedge read_clock) begin
                for (place = 0; place < 3; place = place + 1) begin
                    if (pop || load_held[place])
                        queue[place*WIDTH +: WIDTH] <= (pop && !load_popped[place])
                                                       ? queue[(place + 1)*WIDTH +: WIDTH] : ram_word;
                end
                if (pop || load_held[3])
                    queue[3*WIDTH +: WIDTH] <= ram_word;
            end
        end
    endgenerate

endmodule
