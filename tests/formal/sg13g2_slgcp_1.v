// Function of the kit's latch-based clock gate, for formal runs only.
module sg13g2_slgcp_1 (
    (* gated_clock *) output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    (* keep *) wire enable;
    reg latched;

    assign enable = GATE | SCE;

    always @*
        if (!CLK)
            latched = enable;

    assign GCLK = CLK & latched;

endmodule
