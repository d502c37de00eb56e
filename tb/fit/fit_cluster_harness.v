// ============================================================================
// fit_cluster_harness.v  Few-pin timing harness around the fit cluster
// ============================================================================

// Every cluster input comes from a register of a serial chain and every
// output is folded into a registered signature, so the cluster can be
// placed with a global clock and a handful of pins.

module fit_cluster_harness (
    input  clock,
    input  reset_n,
    input  serial_in,
    output serial_out
);

    localparam INPUTS  = 1 + 72 + 1 + 1 + 2 + 4 + 216 + 32 + 1;
    localparam OUTPUTS = 1 + 1 + 72 + 1 + 3 + 20 + 24 + 4 + 90 + 32 + 32 + 1 + 2;

    reg  [INPUTS-1:0] chain;

    always @(posedge clock)
        chain <= {chain[INPUTS-2:0], serial_in};

    wire [OUTPUTS-1:0] observed;

    fit_cluster cluster (
        .clock                 (clock),
        .reset_n               (reset_n),
        .slot_valid            (chain[0]),
        .slot_ready            (observed[0]),
        .slot_data             (chain[72:1]),
        .slot_last             (chain[73]),
        .const_valid           (chain[74]),
        .const_slot            (chain[76:75]),
        .const_beat            (chain[80:77]),
        .const_data            (chain[296:81]),
        .chi2_cut              (chain[328:297]),
        .result_valid          (observed[1]),
        .result_ready          (chain[329]),
        .result_descriptor     (observed[73:2]),
        .result_track          (observed[74]),
        .result_set_index      (observed[77:75]),
        .result_hits           (observed[97:78]),
        .result_chi2           (observed[121:98]),
        .result_set_count      (observed[125:122]),
        .result_parameters     (observed[215:126]),
        .retire_valid          (observed[280]),
        .retire_slot           (observed[282:281]),
        .rotation_stall_cycles (observed[247:216]),
        .rotation_stall_slots  (observed[279:248])
    );

    // ------------------------------------------------------------------------
    // Signature, four inputs a level
    // ------------------------------------------------------------------------

    reg  [70:0] level1;
    reg  [17:0] level2;
    reg  [4:0]  level3;
    reg         signature;
    wire [71:0] level1_padded = {1'b0, level1};
    wire [283:0] observed_padded = {1'b0, observed};
    wire [19:0] level2_padded = {2'b00, level2};
    integer     i;

    always @(posedge clock) begin
        for (i = 0; i < 71; i = i + 1)
            level1[i] <= ^observed_padded[4*i +: 4];
        for (i = 0; i < 18; i = i + 1)
            level2[i] <= ^level1_padded[4*i +: 4];
        for (i = 0; i < 5; i = i + 1)
            level3[i] <= ^level2_padded[4*i +: 4];
        signature <= ^level3;
    end

    assign serial_out = signature;

endmodule
