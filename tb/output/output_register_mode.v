// ===========================================================================
// output_register_mode.v  FIFO testbench with the RAM output register
// ===========================================================================

module output_register_mode;
    defparam tb_dual_clock_fifo.dut.OUTPUT_REGISTER = 1;
endmodule
