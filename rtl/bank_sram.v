// History bank macro with its BIST port tied off.
module bank_sram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [23:0] sample,
    input  wire [1:0]  half,        // write mask of bits 55:32 and 23:0
    output wire [63:0] data_out
);

    // WORD AND MASK
    wire [63:0] data_in;
    wire [63:0] mask;

    assign data_in = {8'h00, sample, 8'h00, sample};
    assign mask = {{32{half[1]}}, {32{half[0]}}};

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (data_in),
        .A_DLY       (1'b1),
        .A_DOUT      (data_out),
        .A_BM        (mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
