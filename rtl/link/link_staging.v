// ============================================================================
// link_staging.v  Record staging buffer with commit and rollback
// ============================================================================

module link_staging #(
    parameter WIDTH      = 34,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                clock,
    input  wire                reset_n,

    input  wire                write_valid,
    input  wire [WIDTH-1:0]    write_data,
    input  wire                commit,
    input  wire                rollback,
    output wire [DEPTH_LOG2:0] free,

    output wire                read_valid,
    input  wire                read_ready,
    output wire [WIDTH-1:0]    read_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [DEPTH_LOG2:0] write_pointer;
    reg [DEPTH_LOG2:0] committed;
    reg [DEPTH_LOG2:0] read_pointer;
    reg                memory_valid;
    reg                output_valid;

    wire write_enable = write_valid && !rollback;
    wire advance      = memory_valid && (!output_valid || read_ready);
    wire fetch        = (read_pointer != committed) && (!memory_valid || advance);

    assign free = DEPTH - (write_pointer - read_pointer);

    // ------------------------------------------------------------------------
    // Write side: entries become readable only when their record commits
    // ------------------------------------------------------------------------
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
            committed     <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (rollback) begin
            write_pointer <= committed;
        end else begin
            if (write_enable)
                write_pointer <= write_pointer + 1'b1;
            if (commit)
                committed <= write_pointer + write_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Read side, first word fall through
    // ------------------------------------------------------------------------
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
            memory_valid <= 1'b0;
            output_valid <= 1'b0;
        end else begin
            if (fetch)
                read_pointer <= read_pointer + 1'b1;
            if (fetch)
                memory_valid <= 1'b1;
            else if (advance)
                memory_valid <= 1'b0;
            if (advance)
                output_valid <= 1'b1;
            else if (read_ready)
                output_valid <= 1'b0;
        end
    end

    assign read_valid = output_valid;

    // ------------------------------------------------------------------------
    // Memory, 512 words of 36 bits in one block RAM
    // ------------------------------------------------------------------------
    // The block RAM is instantiated because yosys does not map its output
    // register, whose clock to output is 0.8 ns against the 5 ns of the
    // unregistered output. The word read at a fetch (CEB) is held inside the
    // RAM and enters the output register at an advance (OCEB), so the output
    // register takes the place of the fabric register without an extra cycle.
    // A read never meets a write to the same word, because only committed
    // words are read. OCEA follows OCEB in case the upper half of the wide
    // mode takes its output enable from port A.
    wire [35:0] write_word = {{(36 - WIDTH){1'b0}}, write_data};
    wire [13:0] write_address = {write_pointer[DEPTH_LOG2-1:0], 5'b01111};
    wire [13:0] read_address  = {read_pointer[DEPTH_LOG2-1:0], 5'b00000};
    wire [35:0] read_word;

    generate
        if (WIDTH > 36 || DEPTH_LOG2 != 9) begin : unsupported
            initial $fatal(1, "link_staging: one block RAM holds 512 words of up to 36 bits");
        end
    endgenerate

    DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .GSR          ("DISABLED")
    ) memory (
        .CLKA (clock), .CEA (write_enable), .WEA (1'b1), .OCEA (advance), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (write_address[13]), .ADA12 (write_address[12]), .ADA11 (write_address[11]),
        .ADA10 (write_address[10]), .ADA9 (write_address[9]), .ADA8 (write_address[8]),
        .ADA7 (write_address[7]), .ADA6 (write_address[6]), .ADA5 (write_address[5]),
        .ADA4 (write_address[4]), .ADA3 (write_address[3]), .ADA2 (write_address[2]),
        .ADA1 (write_address[1]), .ADA0 (write_address[0]),
        .DIA17 (write_word[17]), .DIA16 (write_word[16]), .DIA15 (write_word[15]),
        .DIA14 (write_word[14]), .DIA13 (write_word[13]), .DIA12 (write_word[12]),
        .DIA11 (write_word[11]), .DIA10 (write_word[10]), .DIA9 (write_word[9]),
        .DIA8 (write_word[8]), .DIA7 (write_word[7]), .DIA6 (write_word[6]),
        .DIA5 (write_word[5]), .DIA4 (write_word[4]), .DIA3 (write_word[3]),
        .DIA2 (write_word[2]), .DIA1 (write_word[1]), .DIA0 (write_word[0]),
        .DIB17 (write_word[35]), .DIB16 (write_word[34]), .DIB15 (write_word[33]),
        .DIB14 (write_word[32]), .DIB13 (write_word[31]), .DIB12 (write_word[30]),
        .DIB11 (write_word[29]), .DIB10 (write_word[28]), .DIB9 (write_word[27]),
        .DIB8 (write_word[26]), .DIB7 (write_word[25]), .DIB6 (write_word[24]),
        .DIB5 (write_word[23]), .DIB4 (write_word[22]), .DIB3 (write_word[21]),
        .DIB2 (write_word[20]), .DIB1 (write_word[19]), .DIB0 (write_word[18]),
        .DOA17 (read_word[17]), .DOA16 (read_word[16]), .DOA15 (read_word[15]),
        .DOA14 (read_word[14]), .DOA13 (read_word[13]), .DOA12 (read_word[12]),
        .DOA11 (read_word[11]), .DOA10 (read_word[10]), .DOA9 (read_word[9]),
        .DOA8 (read_word[8]), .DOA7 (read_word[7]), .DOA6 (read_word[6]),
        .DOA5 (read_word[5]), .DOA4 (read_word[4]), .DOA3 (read_word[3]),
        .DOA2 (read_word[2]), .DOA1 (read_word[1]), .DOA0 (read_word[0]),

        .CLKB (clock), .CEB (fetch), .WEB (1'b0), .OCEB (advance), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (read_address[13]), .ADB12 (read_address[12]), .ADB11 (read_address[11]),
        .ADB10 (read_address[10]), .ADB9 (read_address[9]), .ADB8 (read_address[8]),
        .ADB7 (read_address[7]), .ADB6 (read_address[6]), .ADB5 (read_address[5]),
        .ADB4 (read_address[4]), .ADB3 (read_address[3]), .ADB2 (read_address[2]),
        .ADB1 (read_address[1]), .ADB0 (read_address[0]),
        .DOB17 (read_word[35]), .DOB16 (read_word[34]), .DOB15 (read_word[33]),
        .DOB14 (read_word[32]), .DOB13 (read_word[31]), .DOB12 (read_word[30]),
        .DOB11 (read_word[29]), .DOB10 (read_word[28]), .DOB9 (read_word[27]),
        .DOB8 (read_word[26]), .DOB7 (read_word[25]), .DOB6 (read_word[24]),
        .DOB5 (read_word[23]), .DOB4 (read_word[22]), .DOB3 (read_word[21]),
        .DOB2 (read_word[20]), .DOB1 (read_word[19]), .DOB0 (read_word[18])
    );

    wire [35-WIDTH:0] read_spare_unused = read_word[35:WIDTH];

    assign read_data = read_word[WIDTH-1:0];

endmodule
