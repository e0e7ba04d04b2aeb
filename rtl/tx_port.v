// Pad registers of one transmit port.
module tx_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pad_rst_n,      // released one edge before rst_n
    input  wire        test_mode,
    input  wire [2:0]  bit_phase,
    input  wire [8:0]  bit_count,
    input  wire        load,
    input  wire [31:0] word,
    output reg         bclk,
    output reg         fsync,
    output reg         sdout
);

    reg [31:0] next_word;
    reg [31:0] shift;

    // BIT CLOCK
    // High in the cycles with bit phase 0 and 1, so it is set when the current phase is 4 or 0.
    // Every pad keeps its own register, so synthesis must not merge the six ports' equal copies.
    // It leaves reset one edge before the time base does, so it is set at the edge that begins cycle 0
    // from the reset value of the bit phase.
    (* keep *)
    always @(posedge clk or negedge pad_rst_n) begin
        if (!pad_rst_n)
            bclk <= 1'b0;
        else
            bclk <= (bit_phase == 3'd4) | (bit_phase == 3'd0);
    end

    // CLOCK GATES
    // The next word loads once per slot and the shift register once per bit period, so each has its own gate. Both
    // gates are open during reset and in the cycle after it, when neither load condition holds.
    reg  gates_open;
    wire next_word_clk;
    wire shift_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gates_open <= 1'b1;
        else
            gates_open <= 1'b0;
    end

    clock_gate u_next_word_gate (
        .clk(clk),
        .enable(load | gates_open),
        .test_enable(test_mode),
        .gated_clk(next_word_clk)
    );

    clock_gate u_shift_gate (
        .clk(clk),
        .enable((bit_phase == 3'd2) | gates_open),
        .test_enable(test_mode),
        .gated_clk(shift_clk)
    );

    // SLOT WORDS
    // In phase 2 the falling edge takes shift[31] for the next bit period, and the shift then moves on.
    // At bit 30 of a slot the word of the next slot takes its place.
    always @(posedge next_word_clk or negedge rst_n) begin
        if (!rst_n)
            next_word <= 32'd0;
        else if (load)
            next_word <= word;
    end

    always @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 32'd0;
        end else if (bit_phase == 3'd2) begin
            if (bit_count[4:0] == 5'd30)
                shift <= next_word;
            else
                shift <= {shift[30:0], 1'b0};
        end
    end

    // FALLING EDGE OUTPUTS
    (* keep *)
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sdout <= 1'b0;
            fsync <= 1'b0;
        end else if (bit_phase == 3'd2) begin
            sdout <= shift[31];
            fsync <= (bit_count == 9'd511);
        end
    end

endmodule
