# ============================================================================
# receiver_pins_top.lpf  Stand-in pins for the receiver place and route
# ============================================================================

# ----------------------------------------------------------------------------
# Port A word clock, derived from the forwarded clock in the pin constraints
# ----------------------------------------------------------------------------
FREQUENCY NET "port_clock" 160 MHZ;

# ----------------------------------------------------------------------------
# Scheduler side, stand-in pins in bank 6
# ----------------------------------------------------------------------------
LOCATE COMP "acc_clock" SITE "H2";
IOBUF  PORT "acc_clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "acc_clock" 100 MHZ;

LOCATE COMP "fit_clock" SITE "K4";
IOBUF  PORT "fit_clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "fit_clock" 133 MHZ;

LOCATE COMP "reset_n"         SITE "J4";
LOCATE COMP "busy"            SITE "J5";
LOCATE COMP "block_ready"     SITE "J3";
LOCATE COMP "block_valid_out" SITE "K3";
LOCATE COMP "block_parity"    SITE "K2";
LOCATE COMP "locked_out"      SITE "J1";
LOCATE COMP "status_out"      SITE "H1";
IOBUF  PORT "reset_n"         IO_TYPE=LVCMOS25;
IOBUF  PORT "busy"            IO_TYPE=LVCMOS25;
IOBUF  PORT "block_ready"     IO_TYPE=LVCMOS25;
IOBUF  PORT "block_valid_out" IO_TYPE=LVCMOS25;
IOBUF  PORT "block_parity"    IO_TYPE=LVCMOS25;
IOBUF  PORT "locked_out"      IO_TYPE=LVCMOS25;
IOBUF  PORT "status_out"      IO_TYPE=LVCMOS25;
