// Stages 1 to 3 of one history bank, placed beside the bank's pin edge.
module bank_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_done,
    input  wire        init_write,
    input  wire [8:0]  init_address,
    input  wire        request_valid,
    input  wire [8:0]  request_address,
    input  wire        write_valid,
    input  wire [8:0]  write_address,
    input  wire [23:0] write_sample,
    input  wire [1:0]  write_half,
    output wire        write_accept,
    output reg  [47:0] read_word     // bits 55:32 and 23:0 of the word
);

    reg        sram_enable;
    reg        sram_write;
    reg [8:0]  sram_address;
    reg [23:0] sram_sample;
    reg [1:0]  sram_half;

    // verilator lint_off UNUSEDSIGNAL
    wire [63:0] sram_out;
    // verilator lint_on UNUSEDSIGNAL

    assign write_accept = write_valid & init_done & ~request_valid;

    // STAGE 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            sram_address <= 9'd0;
            sram_sample <= 24'd0;
            sram_half <= 2'b00;
        end else begin
            sram_enable <= request_valid | init_write | write_accept;
            sram_write <= ~request_valid & (init_write | write_accept);
            if (request_valid) begin
                sram_address <= request_address;
            end else if (init_write) begin
                sram_address <= init_address;
                sram_sample <= 24'd0;
                sram_half <= 2'b11;
            end else if (write_accept) begin
                sram_address <= write_address;
                sram_sample <= write_sample;
                sram_half <= write_half;
            end
        end
    end

    // STAGE 2
    bank_sram u_sram (
        .clk      (clk),
        .enable   (sram_enable),
        .write    (sram_write),
        .address  (sram_address),
        .sample   (sram_sample),
        .half     (sram_half),
        .data_out (sram_out)
    );

    // STAGE 3
    // The capture loads every cycle with no enable to keep the DOUT path short. The crossbar only takes it
    // three cycles after a request.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_word <= 48'd0;
        else
            read_word <= {sram_out[55:32], sram_out[23:0]};
    end

endmodule
