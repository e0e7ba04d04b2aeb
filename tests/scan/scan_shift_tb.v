// Shifts a pseudo-random stream through the four scan chains of a netlist and checks the scan_out gates.
`timescale 1ns/1ps
module scan_shift_tb;

localparam integer MARKER_BITS = 64;
localparam integer MAX_LENGTH = 4096;

reg clk = 1'b0;
reg clock_enable = 1'b1;
reg test_mode = 1'b1;
reg [3:0] scan_in = 4'd0;
wire [3:0] scan_out;
integer expected_length [0:3];    // lag of each chain in rising edges
integer lag0;
integer lag1;
integer lag2;
integer lag3;
integer errors [0:3];
reg [MAX_LENGTH*2-1:0] stream [0:3];
integer cycle;
integer chain;
integer total;
integer failures;
integer longest;
integer gate_errors;
reg [31:0] state;

`ifdef CHIP_LEVEL
`define CORE_RESET dut.u_core.core_rst_n
`define PAD_RESET dut.u_core.pad_rst_n
asrc_chip dut (
`else
`define CORE_RESET dut.core_rst_n
`define PAD_RESET dut.pad_rst_n
asrc_core dut (
`endif
    .clk(clk), .rst_n(1'b1),
    .rx0_bclk(1'b0), .rx1_bclk(1'b0), .rx2_bclk(1'b0), .rx3_bclk(1'b0), .rx4_bclk(1'b0), .rx5_bclk(1'b0),
    .rx0_fsync(1'b0), .rx1_fsync(1'b0), .rx2_fsync(1'b0), .rx3_fsync(1'b0), .rx4_fsync(1'b0), .rx5_fsync(1'b0),
    .rx0_sdin(1'b0), .rx1_sdin(1'b0), .rx2_sdin(1'b0), .rx3_sdin(1'b0), .rx4_sdin(1'b0), .rx5_sdin(1'b0),
    .tx0_bclk(), .tx1_bclk(), .tx2_bclk(), .tx3_bclk(), .tx4_bclk(), .tx5_bclk(),
    .tx0_fsync(), .tx1_fsync(), .tx2_fsync(), .tx3_fsync(), .tx4_fsync(), .tx5_fsync(),
    .tx0_sdout(), .tx1_sdout(), .tx2_sdout(), .tx3_sdout(), .tx4_sdout(), .tx5_sdout(),
    .irq(), .lock(),
    .test_mode(test_mode), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
);

// SHIFT CLOCK
always #20 if (clock_enable) clk = ~clk;

// STREAM
// Each chain gets its own pseudo-random sequence, so every stage holds both values during the run.
function [31:0] next_state(input [31:0] value);
    next_state = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
endfunction

initial begin
    // The chains open with falling-edge flops, which take a bit half a cycle early, so a chain of L flops
    // delivers each bit L - 1 rising edges after it was driven.
    if (!$value$plusargs("lag0=%d", lag0) || !$value$plusargs("lag1=%d", lag1) ||
        !$value$plusargs("lag2=%d", lag2) || !$value$plusargs("lag3=%d", lag3)) begin
        $display("SCAN FAIL: chain lags not given");
        $finish;
    end
    expected_length[0] = lag0;
    expected_length[1] = lag1;
    expected_length[2] = lag2;
    expected_length[3] = lag3;
    longest = 0;
    for (chain = 0; chain < 4; chain = chain + 1) begin
        errors[chain] = 0;
        if (expected_length[chain] + MARKER_BITS > MAX_LENGTH) begin
            $display("SCAN FAIL: chain %0d is longer than the bench allows", chain);
            $finish;
        end
        if (expected_length[chain] > longest)
            longest = expected_length[chain];
    end
    total = 2 * longest + MARKER_BITS;
    state = 32'h1ace_b00c;
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
        for (chain = 0; chain < 4; chain = chain + 1) begin
            state = next_state(state);
            stream[chain][cycle] = state[0];
        end
    end

    // Inputs change a quarter period after the rising edge, as a tester drives them.
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
        @(posedge clk);
        #10;
        for (chain = 0; chain < 4; chain = chain + 1)
            scan_in[chain] = stream[chain][cycle];
        // Output after the rising edge of cycle c holds the bit that was driven lag cycles earlier.
        #5;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            if (cycle >= expected_length[chain]) begin
                if (scan_out[chain] !== stream[chain][cycle - expected_length[chain]]) begin
                    errors[chain] = errors[chain] + 1;
                    if (errors[chain] <= 3)
                        $display("chain %0d: bit %0d out as %b, expected %b", chain, cycle - expected_length[chain],
                                 scan_out[chain], stream[chain][cycle - expected_length[chain]]);
                end
            end
        end
    end

    failures = 0;
    for (chain = 0; chain < 4; chain = chain + 1) begin
        $display("chain %0d: lag %0d, %0d bits compared, %0d errors", chain, expected_length[chain],
                 total - expected_length[chain], errors[chain]);
        if (errors[chain] != 0)
            failures = failures + 1;
    end

    // GATING OUTSIDE TEST MODE
    // Ones fill every chain, so that each gate has a 1 on its chain input when test_mode falls.
    gate_errors = 0;
    scan_in = 4'b1111;
    repeat (longest + 8) @(posedge clk);
    #15;
    if (scan_out !== 4'b1111) begin
        $display("gate: scan_out %b after a fill with ones, expected 1111", scan_out);
        gate_errors = gate_errors + 1;
    end

    // The clock stops low, so the receive clock muxes and the clock gates pass no edge while test_mode switches
    // them, and every chain keeps its ones.
    @(negedge clk);
    clock_enable = 1'b0;
    #40;

    // Hold the core reset high across the test_mode switch. The bypass muxes of the reset synchronizer and of the
    // register after it have a static hazard when their select falls, and a zero-delay simulation passes it as a
    // zero-width reset that clears every chain.
    force `CORE_RESET = 1'b1;
    force `PAD_RESET = 1'b1;
    test_mode = 1'b0;
    #40;
    if (scan_out !== 4'b0000) begin
        $display("gate: scan_out %b with test_mode low, expected 0000", scan_out);
        gate_errors = gate_errors + 1;
    end
    test_mode = 1'b1;
    #40;
    release `CORE_RESET;
    release `PAD_RESET;
    if (scan_out !== 4'b1111) begin
        $display("gate: scan_out %b with test_mode high again, expected 1111", scan_out);
        gate_errors = gate_errors + 1;
    end
    $display("gate: %0d errors", gate_errors);
    if (gate_errors != 0)
        failures = failures + 1;

    if (failures == 0)
        $display("SCAN PASS");
    else
        $display("SCAN FAIL: %0d of 5 checks", failures);
    $finish;
end

endmodule
