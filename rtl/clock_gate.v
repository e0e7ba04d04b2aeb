// Latch-based clock gate from the kit with a scan test enable.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_gate (
        .CLK(clk),
        .GATE(enable),
        .SCE(test_enable),
        .GCLK(gated_clk)
    );

`ifndef SYNTHESIS
    // GATED CLOCK CHECK
    // The gated clock may only rise as a result of a clk rise, which has already happened when this
    // process wakes in the same time step, so the check sees clk high unless the gate is clocked wrongly.
    always @(posedge gated_clk)
        assert (clk) else $error("gated clock rose while clk was low");
`endif

endmodule
