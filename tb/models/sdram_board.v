// ============================================================================
// sdram_board.v  Board traces between the FPGA and the SDRAM
// ============================================================================

`timescale 1ps/1fs

// The pin clock, commands and written data reach the device after the
// output delay, and read data reaches the FPGA after the input delay. DQ
// turns around with the device's own driver enable, which the FPGA side
// sees after the input delay.
module sdram_board #(
    parameter integer OUT_DELAY_PS = 1900,
    parameter integer IN_DELAY_PS  = 600
) (
    input  wire [23:0] fpga_pins,
    inout  wire [31:0] fpga_dq,
    output wire [23:0] device_pins,
    inout  wire [31:0] device_dq,
    input  wire        device_drive
);

    wire [32:0] device_written;
    wire [32:0] board_read;

    genvar g;
    generate
        for (g = 0; g < 24; g = g + 1) begin : pin_delays
            lvds_transport_delay pin_delay (
                .in       (fpga_pins[g]),
                .delay_ps (1.0 * OUT_DELAY_PS),
                .out      (device_pins[g])
            );
        end

        for (g = 0; g < 33; g = g + 1) begin : dq_delays
            lvds_transport_delay write_delay (
                .in       (g == 32 ? device_drive : fpga_dq[g % 32]),
                .delay_ps (1.0 * OUT_DELAY_PS),
                .out      (device_written[g])
            );
            lvds_transport_delay read_delay (
                .in       (g == 32 ? device_drive : device_dq[g % 32]),
                .delay_ps (1.0 * IN_DELAY_PS),
                .out      (board_read[g])
            );
        end
    endgenerate

    assign device_dq = device_written[32] ? 32'bz : device_written[31:0];
    assign fpga_dq   = board_read[32] ? board_read[31:0] : 32'bz;

endmodule
