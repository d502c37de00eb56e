// ============================================================================
// DP16KD.v  Behavioral model of the 18 kbit block RAM
// ============================================================================

`timescale 1ps/1fs

// The model takes the settings that yosys gives the block RAMs it maps:
// widths 1 to 18 per port and 36 across both ports, chip selects decoded at
// zero, clocks of either polarity. It also takes the output register
// (OUTREG), which in the 36-bit mode is set on both ports and clocked from
// port B. A setting outside these stops the simulation.
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'd0, INITVAL_01 = 320'd0, INITVAL_02 = 320'd0, INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0, INITVAL_05 = 320'd0, INITVAL_06 = 320'd0, INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0, INITVAL_09 = 320'd0, INITVAL_0A = 320'd0, INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0, INITVAL_0D = 320'd0, INITVAL_0E = 320'd0, INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0, INITVAL_11 = 320'd0, INITVAL_12 = 320'd0, INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0, INITVAL_15 = 320'd0, INITVAL_16 = 320'd0, INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0, INITVAL_19 = 320'd0, INITVAL_1A = 320'd0, INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0, INITVAL_1D = 320'd0, INITVAL_1E = 320'd0, INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0, INITVAL_21 = 320'd0, INITVAL_22 = 320'd0, INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0, INITVAL_25 = 320'd0, INITVAL_26 = 320'd0, INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0, INITVAL_29 = 320'd0, INITVAL_2A = 320'd0, INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0, INITVAL_2D = 320'd0, INITVAL_2E = 320'd0, INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0, INITVAL_31 = 320'd0, INITVAL_32 = 320'd0, INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0, INITVAL_35 = 320'd0, INITVAL_36 = 320'd0, INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0, INITVAL_39 = 320'd0, INITVAL_3A = 320'd0, INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0, INITVAL_3D = 320'd0, INITVAL_3E = 320'd0, INITVAL_3F = 320'd0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6,
    input  wire ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6,
    input  wire ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    function integer address_shift(input integer width);
        case (width)
            1:       address_shift = 0;
            2:       address_shift = 1;
            4:       address_shift = 2;
            9:       address_shift = 3;
            18:      address_shift = 4;
            36:      address_shift = 5;
            default: address_shift = -1;
        endcase
    endfunction

    localparam integer SHIFT_A = address_shift(DATA_WIDTH_A);
    localparam integer SHIFT_B = address_shift(DATA_WIDTH_B);

    initial begin
        if (SHIFT_A < 0 || SHIFT_B < 0)
            $fatal(1, "DP16KD model: data width %0d/%0d is not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD model: only REGMODE NOREG and OUTREG are modelled");
        if (WIDE && REGMODE_A != REGMODE_B)
            $fatal(1, "DP16KD model: the 36-bit mode takes one REGMODE on both ports");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD model: only CSDECODE 0b000 is modelled");
        if (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36))
            $fatal(1, "DP16KD model: width 36 is modelled on both ports only");
        if ((DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9) && DATA_WIDTH_A != DATA_WIDTH_B)
            $fatal(1, "DP16KD model: widths below 9 are modelled with equal port widths only");
    end

    // ------------------------------------------------------------------------
    // Array
    // ------------------------------------------------------------------------
    // 1,024 words of 18 bits, as the INITVAL rows hold them: 16 words a row
    // at a pitch of 20 bits. Narrow words fill the 18-bit words from bit 0,
    // and a 36-bit word is two consecutive 18-bit words, low half first.
    reg [17:0] memory [0:1023];

    localparam [64*320-1:0] INITIAL_ROWS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    integer word;

    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INITIAL_ROWS[20 * word +: 18];

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6,
                             ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6,
                             ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

    reg [17:0] out_a = 18'd0;
    reg [17:0] out_b = 18'd0;

    // Byte enables of the wide modes sit on the low address bits
    function [17:0] byte_mask(input [1:0] enables);
        byte_mask = {{9{enables[1]}}, {9{enables[0]}}};
    endfunction

    function integer narrow_position(input integer width, input [13:0] address);
        case (width)
            9:       narrow_position = 9 * address[3];
            4:       narrow_position = 4 * address[3:2];
            2:       narrow_position = 2 * address[3:1];
            1:       narrow_position = address[3:0];
            default: narrow_position = 0;
        endcase
    endfunction

    // An asynchronous reset also clears the output at once. Both modes
    // clear it at a clock edge while the reset is high.
    wire clear_a = (RESETMODE == "ASYNC") && RSTA;
    wire clear_b = (RESETMODE == "ASYNC") && RSTB;

    // Port A is the write side and port B the read side in the 36-bit mode
    generate
        if (WIDE) begin : wide
            wire [8:0] row_a = address_a[13:5];
            wire [8:0] row_b = address_b[13:5];

            always @(posedge clock_a)
                if (CEA && WEA) begin
                    memory[{row_a, 1'b0}] <= (memory[{row_a, 1'b0}] & ~byte_mask(address_a[1:0]))
                                             | (data_a & byte_mask(address_a[1:0]));
                    memory[{row_a, 1'b1}] <= (memory[{row_a, 1'b1}] & ~byte_mask(address_a[3:2]))
                                             | (data_b & byte_mask(address_a[3:2]));
                end

            always @(posedge clock_b or posedge clear_b)
                if (RSTB)
                    {out_b, out_a} <= 36'd0;
                else if (CEB)
                    {out_b, out_a} <= {memory[{row_b, 1'b1}], memory[{row_b, 1'b0}]};
        end else begin : dual
            wire [9:0]  row_a  = address_a[13:4];
            wire [9:0]  row_b  = address_b[13:4];
            wire [17:0] mask_a = (DATA_WIDTH_A == 18) ? byte_mask(address_a[1:0])
                                 : ((18'd1 << DATA_WIDTH_A) - 18'd1) << narrow_position(DATA_WIDTH_A, address_a);
            wire [17:0] mask_b = (DATA_WIDTH_B == 18) ? byte_mask(address_b[1:0])
                                 : ((18'd1 << DATA_WIDTH_B) - 18'd1) << narrow_position(DATA_WIDTH_B, address_b);
            wire [17:0] wide_a = (DATA_WIDTH_A == 18) ? data_a : data_a << narrow_position(DATA_WIDTH_A, address_a);
            wire [17:0] wide_b = (DATA_WIDTH_B == 18) ? data_b : data_b << narrow_position(DATA_WIDTH_B, address_b);
            wire [17:0] new_a  = (memory[row_a] & ~mask_a) | (wide_a & mask_a);
            wire [17:0] new_b  = (memory[row_b] & ~mask_b) | (wide_b & mask_b);
            wire [17:0] read_a = (DATA_WIDTH_A == 18) ? memory[row_a]
                                 : memory[row_a] >> narrow_position(DATA_WIDTH_A, address_a);
            wire [17:0] read_b = (DATA_WIDTH_B == 18) ? memory[row_b]
                                 : memory[row_b] >> narrow_position(DATA_WIDTH_B, address_b);
            wire [17:0] through_a = (DATA_WIDTH_A == 18) ? new_a : new_a >> narrow_position(DATA_WIDTH_A, address_a);
            wire [17:0] through_b = (DATA_WIDTH_B == 18) ? new_b : new_b >> narrow_position(DATA_WIDTH_B, address_b);
            wire [17:0] keep_a = (DATA_WIDTH_A == 18) ? 18'h3FFFF : (18'd1 << DATA_WIDTH_A) - 18'd1;
            wire [17:0] keep_b = (DATA_WIDTH_B == 18) ? 18'h3FFFF : (18'd1 << DATA_WIDTH_B) - 18'd1;

            // Bit by bit, so that the two ports can write different words
            // of one row in the same cycle
            integer bit_a;
            integer bit_b;

            always @(posedge clock_a)
                if (CEA && WEA)
                    for (bit_a = 0; bit_a < 18; bit_a = bit_a + 1)
                        if (mask_a[bit_a])
                            memory[row_a][bit_a] <= wide_a[bit_a];

            always @(posedge clock_b)
                if (CEB && WEB)
                    for (bit_b = 0; bit_b < 18; bit_b = bit_b + 1)
                        if (mask_b[bit_b])
                            memory[row_b][bit_b] <= wide_b[bit_b];

            always @(posedge clock_a or posedge clear_a)
                if (RSTA)
                    out_a <= 18'd0;
                else if (CEA)
                    out_a <= !WEA ? read_a & keep_a
                             : (WRITEMODE_A == "WRITETHROUGH") ? through_a & keep_a
                             : (WRITEMODE_A == "READBEFOREWRITE") ? read_a & keep_a : out_a;

            always @(posedge clock_b or posedge clear_b)
                if (RSTB)
                    out_b <= 18'd0;
                else if (CEB)
                    out_b <= !WEB ? read_b & keep_b
                             : (WRITEMODE_B == "WRITETHROUGH") ? through_b & keep_b
                             : (WRITEMODE_B == "READBEFOREWRITE") ? read_b & keep_b : out_b;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    reg [17:0] held_a = 18'd0;
    reg [17:0] held_b = 18'd0;

    wire register_clock_a = WIDE ? clock_b : clock_a;
    wire register_enable_a = WIDE ? OCEB : OCEA;
    wire register_reset_a  = WIDE ? RSTB : RSTA;
    wire register_clear_a  = WIDE ? clear_b : clear_a;

    always @(posedge register_clock_a or posedge register_clear_a)
        if (register_reset_a)
            held_a <= 18'd0;
        else if (register_enable_a)
            held_a <= out_a;

    always @(posedge clock_b or posedge clear_b)
        if (RSTB)
            held_b <= 18'd0;
        else if (OCEB)
            held_b <= out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = (REGMODE_A == "OUTREG") ? held_a : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = (REGMODE_B == "OUTREG") ? held_b : out_b;

endmodule

// verilator lint_on WIDTHTRUNC
// verilator lint_on WIDTHEXPAND
