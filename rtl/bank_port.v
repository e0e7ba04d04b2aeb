// Stages 1 to 3 of one history bank, placed beside the bank's pin edge.
module bank_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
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

    wire access;
    wire write_load;

    // Initialization is over at cycle 512, long before the window's first read request, so an initialization
    // write never meets one.
    assign write_accept = write_valid & init_done & ~request_valid;
    assign write_load = init_write | write_accept;
    assign access = request_valid | write_load;

    // CLOCK GATES
    // The gates are open during reset and in the cycle after it, so that the gated registers also see their
    // reset in a simulation that starts with reset already low. Each register keeps its own load condition.
    reg gates_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gates_open <= 1'b1;
        else
            gates_open <= 1'b0;
    end

    wire address_clk;
    wire write_clk;

    clock_gate u_address_gate (
        .clk(clk),
        .enable(access | gates_open),
        .test_enable(test_mode),
        .gated_clk(address_clk)
    );

    clock_gate u_write_gate (
        .clk(clk),
        .enable(write_load | gates_open),
        .test_enable(test_mode),
        .gated_clk(write_clk)
    );

    // STAGE 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            sram_enable <= access;
            sram_write <= write_load;
        end
    end

    always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n)
            sram_address <= 9'd0;
        else if (request_valid)
            sram_address <= request_address;
        else if (init_write)
            sram_address <= init_address;
        else if (write_accept)
            sram_address <= write_address;
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_sample <= 24'd0;
            sram_half <= 2'b00;
        end else if (write_load) begin
            if (init_write) begin
                sram_sample <= 24'd0;
                sram_half <= 2'b11;
            end else begin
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
