// ===========================================================================
// transmit_clocks.v  Transmit PLL, edge clock and divided clock
// ===========================================================================

module transmit_clocks (
    input  wire board_clock,
    output wire edge_clock,
    output wire tx_clock,
    output reg  gearing_reset,
    output reg  locked
);

    // 25 MHz reference, 5 MHz PFD, 480 MHz VCO
    localparam REFERENCE_DIVIDER = 5;
    localparam FEEDBACK_DIVIDER  = 48;
    localparam EDGE_DIVIDER      = 2;

    wire pll_clock;
    wire pll_locked;
    wire pll_locked_sync_n;
    reg  edge_stop;
    reg  [4:0] sequence_count;

    // The upper-right PLL sits beside the board clock ball (A19) and drives
    // the bank 2 edge clock on dedicated routing.
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (REFERENCE_DIVIDER),
        .CLKFB_DIV       (FEEDBACK_DIVIDER),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (EDGE_DIVIDER),
        .CLKOP_CPHASE    (EDGE_DIVIDER / 2),
        .CLKOP_FPHASE    (0)
    ) pll (
        .CLKI         (board_clock),
        .CLKFB        (pll_clock),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_clock),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    ECLKSYNCB edge_sync (
        .ECLKI (pll_clock),
        .STOP  (edge_stop),
        .ECLKO (edge_clock)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (edge_clock),
        .RST     (gearing_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (tx_clock)
    );

    // Start-up sequence
    // The divider and the ODDRX2F gearing leave reset while the edge clock is
    // stopped, so the first edge clock pulse starts all of them in one phase.
    // The sequence runs on the board clock and restarts whenever the PLL
    // loses lock.
    reset_sync lock_sync (
        .clock       (board_clock),
        .reset_in_n  (pll_locked),
        .reset_out_n (pll_locked_sync_n)
    );

    always @(posedge board_clock or negedge pll_locked_sync_n) begin
        if (!pll_locked_sync_n) begin
            sequence_count <= 5'd0;
            edge_stop      <= 1'b1;
        end else begin
            if (sequence_count != 5'd31)
                sequence_count <= sequence_count + 5'd1;
            edge_stop <= sequence_count < 5'd24;
        end
    end

    // A loss of lock stops the edge clock at once, and the divider and the
    // tx domain are reset two board cycles later, once the tx clock has
    // stopped on a whole cycle. The sent state that is kept through the tx
    // reset takes its enable from flops of that reset, so the reset must
    // never land next to a tx clock edge.
    reg gearing_next;
    reg locked_next;

    always @(posedge board_clock) begin
        gearing_next  <= sequence_count < 5'd15;
        locked_next   <= sequence_count == 5'd31;
        gearing_reset <= gearing_next;
        locked        <= locked_next;
    end

endmodule
