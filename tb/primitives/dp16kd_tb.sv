// ============================================================================
// dp16kd_tb.sv  Block RAM model in the modes yosys maps
// ============================================================================

`timescale 1ns/1ps

module dp16kd_tb;

    localparam CYCLES   = 4000;
    localparam REPORTED = 10;
    localparam ROWS     = 16;

    // Row 1 of the wide RAM's contents, 16 words of 18 bits at a 20-bit pitch
    localparam [319:0] FIRST_ROW = {16{2'b00, 18'h2A5C3}} ^ {16'h1234, 304'd0} ^ 320'h3FFFF;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // The read clock's edges never meet the write clock's
    reg write_clock = 1'b0;
    reg read_clock  = 1'b0;
    always #5   write_clock = ~write_clock;
    always #7.3 read_clock  = ~read_clock;

    // ------------------------------------------------------------------------
    // Wide RAM: 36 bits written on port A, read on port B
    // ------------------------------------------------------------------------
    reg  [35:0] wide_data     = 36'd0;
    reg  [8:0]  wide_write    = 9'd0;
    reg  [3:0]  wide_bytes    = 4'd0;
    reg         wide_enable   = 1'b0;
    reg  [8:0]  wide_read     = 9'd0;
    reg         wide_read_on  = 1'b0;
    reg         wide_reset    = 1'b0;
    wire [35:0] wide_out;

    DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .RESETMODE    ("ASYNC"),
        .INITVAL_01   (FIRST_ROW)
    ) wide_ram (
        .DIA17(wide_data[17]), .DIA16(wide_data[16]), .DIA15(wide_data[15]), .DIA14(wide_data[14]),
        .DIA13(wide_data[13]), .DIA12(wide_data[12]), .DIA11(wide_data[11]), .DIA10(wide_data[10]),
        .DIA9(wide_data[9]), .DIA8(wide_data[8]), .DIA7(wide_data[7]), .DIA6(wide_data[6]),
        .DIA5(wide_data[5]), .DIA4(wide_data[4]), .DIA3(wide_data[3]), .DIA2(wide_data[2]),
        .DIA1(wide_data[1]), .DIA0(wide_data[0]),
        .DIB17(wide_data[35]), .DIB16(wide_data[34]), .DIB15(wide_data[33]), .DIB14(wide_data[32]),
        .DIB13(wide_data[31]), .DIB12(wide_data[30]), .DIB11(wide_data[29]), .DIB10(wide_data[28]),
        .DIB9(wide_data[27]), .DIB8(wide_data[26]), .DIB7(wide_data[25]), .DIB6(wide_data[24]),
        .DIB5(wide_data[23]), .DIB4(wide_data[22]), .DIB3(wide_data[21]), .DIB2(wide_data[20]),
        .DIB1(wide_data[19]), .DIB0(wide_data[18]),
        .ADA13(wide_write[8]), .ADA12(wide_write[7]), .ADA11(wide_write[6]), .ADA10(wide_write[5]),
        .ADA9(wide_write[4]), .ADA8(wide_write[3]), .ADA7(wide_write[2]), .ADA6(wide_write[1]),
        .ADA5(wide_write[0]), .ADA4(1'b0), .ADA3(wide_bytes[3]), .ADA2(wide_bytes[2]),
        .ADA1(wide_bytes[1]), .ADA0(wide_bytes[0]),
        .ADB13(wide_read[8]), .ADB12(wide_read[7]), .ADB11(wide_read[6]), .ADB10(wide_read[5]),
        .ADB9(wide_read[4]), .ADB8(wide_read[3]), .ADB7(wide_read[2]), .ADB6(wide_read[1]),
        .ADB5(wide_read[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .CEA(wide_enable), .OCEA(1'b0), .CLKA(write_clock), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .CEB(wide_read_on), .OCEB(1'b1), .CLKB(read_clock), .WEB(1'b0), .RSTB(wide_reset),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOA17(wide_out[17]), .DOA16(wide_out[16]), .DOA15(wide_out[15]), .DOA14(wide_out[14]),
        .DOA13(wide_out[13]), .DOA12(wide_out[12]), .DOA11(wide_out[11]), .DOA10(wide_out[10]),
        .DOA9(wide_out[9]), .DOA8(wide_out[8]), .DOA7(wide_out[7]), .DOA6(wide_out[6]),
        .DOA5(wide_out[5]), .DOA4(wide_out[4]), .DOA3(wide_out[3]), .DOA2(wide_out[2]),
        .DOA1(wide_out[1]), .DOA0(wide_out[0]),
        .DOB17(wide_out[35]), .DOB16(wide_out[34]), .DOB15(wide_out[33]), .DOB14(wide_out[32]),
        .DOB13(wide_out[31]), .DOB12(wide_out[30]), .DOB11(wide_out[29]), .DOB10(wide_out[28]),
        .DOB9(wide_out[27]), .DOB8(wide_out[26]), .DOB7(wide_out[25]), .DOB6(wide_out[24]),
        .DOB5(wide_out[23]), .DOB4(wide_out[22]), .DOB3(wide_out[21]), .DOB2(wide_out[20]),
        .DOB1(wide_out[19]), .DOB0(wide_out[18])
    );

    // ------------------------------------------------------------------------
    // True dual-port RAM: 18 bits, read before write on both ports
    // ------------------------------------------------------------------------
    reg  [17:0] port_data    [0:1];
    reg  [9:0]  port_address [0:1];
    reg  [1:0]  port_bytes   [0:1];
    reg         port_enable  [0:1];
    reg         port_write   [0:1];
    wire [17:0] port_out     [0:1];

    initial
        for (integer p = 0; p < 2; p = p + 1) begin
            port_data[p]    = 18'd0;
            port_address[p] = 10'd0;
            port_bytes[p]   = 2'd0;
            port_enable[p]  = 1'b0;
            port_write[p]   = 1'b0;
        end

    DP16KD #(
        .DATA_WIDTH_A (18),
        .DATA_WIDTH_B (18),
        .RESETMODE    ("ASYNC"),
        .WRITEMODE_A  ("READBEFOREWRITE"),
        .WRITEMODE_B  ("READBEFOREWRITE")
    ) dual_ram (
        .DIA17(port_data[0][17]), .DIA16(port_data[0][16]), .DIA15(port_data[0][15]),
        .DIA14(port_data[0][14]), .DIA13(port_data[0][13]), .DIA12(port_data[0][12]),
        .DIA11(port_data[0][11]), .DIA10(port_data[0][10]), .DIA9(port_data[0][9]),
        .DIA8(port_data[0][8]), .DIA7(port_data[0][7]), .DIA6(port_data[0][6]),
        .DIA5(port_data[0][5]), .DIA4(port_data[0][4]), .DIA3(port_data[0][3]),
        .DIA2(port_data[0][2]), .DIA1(port_data[0][1]), .DIA0(port_data[0][0]),
        .ADA13(port_address[0][9]), .ADA12(port_address[0][8]), .ADA11(port_address[0][7]),
        .ADA10(port_address[0][6]), .ADA9(port_address[0][5]), .ADA8(port_address[0][4]),
        .ADA7(port_address[0][3]), .ADA6(port_address[0][2]), .ADA5(port_address[0][1]),
        .ADA4(port_address[0][0]), .ADA3(1'b0), .ADA2(1'b0),
        .ADA1(port_bytes[0][1]), .ADA0(port_bytes[0][0]),
        .CEA(port_enable[0]), .OCEA(1'b1), .CLKA(write_clock), .WEA(port_write[0]), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(port_out[0][17]), .DOA16(port_out[0][16]), .DOA15(port_out[0][15]),
        .DOA14(port_out[0][14]), .DOA13(port_out[0][13]), .DOA12(port_out[0][12]),
        .DOA11(port_out[0][11]), .DOA10(port_out[0][10]), .DOA9(port_out[0][9]),
        .DOA8(port_out[0][8]), .DOA7(port_out[0][7]), .DOA6(port_out[0][6]),
        .DOA5(port_out[0][5]), .DOA4(port_out[0][4]), .DOA3(port_out[0][3]),
        .DOA2(port_out[0][2]), .DOA1(port_out[0][1]), .DOA0(port_out[0][0]),
        .DIB17(port_data[1][17]), .DIB16(port_data[1][16]), .DIB15(port_data[1][15]),
        .DIB14(port_data[1][14]), .DIB13(port_data[1][13]), .DIB12(port_data[1][12]),
        .DIB11(port_data[1][11]), .DIB10(port_data[1][10]), .DIB9(port_data[1][9]),
        .DIB8(port_data[1][8]), .DIB7(port_data[1][7]), .DIB6(port_data[1][6]),
        .DIB5(port_data[1][5]), .DIB4(port_data[1][4]), .DIB3(port_data[1][3]),
        .DIB2(port_data[1][2]), .DIB1(port_data[1][1]), .DIB0(port_data[1][0]),
        .ADB13(port_address[1][9]), .ADB12(port_address[1][8]), .ADB11(port_address[1][7]),
        .ADB10(port_address[1][6]), .ADB9(port_address[1][5]), .ADB8(port_address[1][4]),
        .ADB7(port_address[1][3]), .ADB6(port_address[1][2]), .ADB5(port_address[1][1]),
        .ADB4(port_address[1][0]), .ADB3(1'b0), .ADB2(1'b0),
        .ADB1(port_bytes[1][1]), .ADB0(port_bytes[1][0]),
        .CEB(port_enable[1]), .OCEB(1'b1), .CLKB(write_clock), .WEB(port_write[1]), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(port_out[1][17]), .DOB16(port_out[1][16]), .DOB15(port_out[1][15]),
        .DOB14(port_out[1][14]), .DOB13(port_out[1][13]), .DOB12(port_out[1][12]),
        .DOB11(port_out[1][11]), .DOB10(port_out[1][10]), .DOB9(port_out[1][9]),
        .DOB8(port_out[1][8]), .DOB7(port_out[1][7]), .DOB6(port_out[1][6]),
        .DOB5(port_out[1][5]), .DOB4(port_out[1][4]), .DOB3(port_out[1][3]),
        .DOB2(port_out[1][2]), .DOB1(port_out[1][1]), .DOB0(port_out[1][0])
    );

    // ------------------------------------------------------------------------
    // Reference contents
    // ------------------------------------------------------------------------
    reg [35:0] wide_memory [0:511];
    reg [17:0] dual_memory [0:1023];

    initial begin
        for (integer row = 0; row < 512; row = row + 1)
            wide_memory[row] = 36'd0;
        for (integer word = 0; word < 8; word = word + 1)
            wide_memory[8 + word] = {FIRST_ROW[40 * word + 20 +: 18], FIRST_ROW[40 * word +: 18]};
        for (integer row = 0; row < 1024; row = row + 1)
            dual_memory[row] = 18'd0;
    end

    function automatic [35:0] merge(input [35:0] old, input [35:0] data, input [3:0] bytes);
        for (integer k = 0; k < 4; k = k + 1)
            if (bytes[k])
                old[9 * k +: 9] = data[9 * k +: 9];
        merge = old;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    integer checks [0:2];
    integer errors [0:2];
    string  names  [0:2];

    initial begin
        names[0] = "wide 36-bit ports";
        names[1] = "dual 18-bit port A";
        names[2] = "dual 18-bit port B";
        for (integer k = 0; k < 3; k = k + 1) begin
            checks[k] = 0;
            errors[k] = 0;
        end
    end

    task automatic compare(input integer index, input [35:0] seen, input [35:0] expected);
        checks[index] = checks[index] + 1;
        if (seen !== expected) begin
            if (errors[index] < REPORTED)
                $display("ERROR %0s at %0t: read %h, expected %h", names[index], $time, seen, expected);
            errors[index] = errors[index] + 1;
        end
    endtask

    // Wide RAM
    always @(posedge write_clock) begin
        if (wide_enable)
            wide_memory[wide_write] <= merge(wide_memory[wide_write], wide_data, wide_bytes);
        wide_enable <= ($urandom % 4) != 0;
        wide_write  <= $urandom % ROWS;
        wide_bytes  <= $urandom;
        wide_data   <= {$urandom, $urandom};
    end

    reg [35:0] wide_expected = 36'd0;

    always @(posedge read_clock) begin
        if (wide_reset)
            wide_expected = 36'd0;
        else if (wide_read_on)
            wide_expected = wide_memory[wide_read];
        #1;
        compare(0, wide_out, wide_expected);
        wide_read_on = ($urandom % 3) != 0;
        wide_read    = $urandom % ROWS;
        wide_reset   = ($urandom % 50) == 0;
    end

    // Dual RAM, both ports on the write clock. A port that reads the row
    // the other port writes in the same cycle is not compared.
    reg [17:0] dual_expected [0:1];
    reg        dual_known    [0:1];

    initial
        for (integer p = 0; p < 2; p = p + 1) begin
            dual_expected[p] = 18'd0;
            dual_known[p]    = 1'b1;
        end

    always @(posedge write_clock) begin
        #1;
        for (integer p = 0; p < 2; p = p + 1)
            if (dual_known[p])
                compare(1 + p, {18'd0, port_out[p]}, {18'd0, dual_expected[p]});
    end

    always @(negedge write_clock) begin : dual_reference
        reg [17:0] next [0:1];
        for (integer p = 0; p < 2; p = p + 1) begin
            if (port_enable[p]) begin
                dual_expected[p] = dual_memory[port_address[p]];
                dual_known[p]    = !(port_enable[1 - p] && port_write[1 - p]
                                     && port_address[1 - p] == port_address[p]);
            end
        end
        for (integer p = 0; p < 2; p = p + 1)
            next[p] = dual_memory[port_address[p]];
        for (integer p = 0; p < 2; p = p + 1)
            if (port_enable[p] && port_write[p])
                next[p] = merge(next[p], port_data[p], port_bytes[p]);
        for (integer p = 0; p < 2; p = p + 1)
            if (port_enable[p] && port_write[p])
                dual_memory[port_address[p]] = next[p];
    end

    // New dual-port stimulus after each rising edge, never two writes to one row
    always @(posedge write_clock) begin
        #2;
        for (integer p = 0; p < 2; p = p + 1) begin
            port_enable[p]  = ($urandom % 4) != 0;
            port_write[p]   = ($urandom % 2) != 0;
            port_address[p] = $urandom % ROWS;
            port_bytes[p]   = $urandom;
            port_data[p]    = $urandom;
        end
        if (port_write[0] && port_write[1] && port_address[0] == port_address[1])
            port_write[1] = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    initial begin : summary
        integer failed;
        repeat (CYCLES) @(posedge write_clock);
        #3;
        failed = 0;
        for (integer k = 0; k < 3; k = k + 1) begin
            $display("%0s %0s: %0d checks, %0d mismatches", errors[k] == 0 && checks[k] > CYCLES / 4 ? "PASS" : "FAIL",
                     names[k], checks[k], errors[k]);
            if (errors[k] != 0 || checks[k] <= CYCLES / 4)
                failed = failed + 1;
        end
        if (failed != 0)
            $fatal(1, "FAIL dp16kd_tb: %0d of 3 checks failed", failed);
        $display("PASS dp16kd_tb: %0d cycles", CYCLES);
        $finish;
    end

endmodule
