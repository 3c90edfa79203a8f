// ------------------------------------------------------------
// cells.v : latch clock gate model for the proofs
// ------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_4 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    // Open while CLK is low
    always @*
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
