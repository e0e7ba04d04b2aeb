// The 96 routing entries, one input channel for each output slot.
module route_table (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       route_write,
    input  wire [6:0] route_address,
    input  wire [6:0] route_data,
    output wire [6:0] route_read_data,
    input  wire [6:0] fetch_index,
    output wire [6:0] fetch_channel
);

    reg [96*7-1:0] entries;

    // CLOCK GATE
    // The table is written only by configuration packets, so all entries share one gate that opens for any write.
    // It is also open during reset and in the cycle after it, so that the entries see their reset in a run that
    // starts with reset already low. Each entry keeps its own write condition, so that cycle writes nothing.
    reg  gates_open;
    wire entries_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gates_open <= 1'b1;
        else
            gates_open <= 1'b0;
    end

    clock_gate u_entries_gate (
        .clk(clk),
        .enable(route_write | gates_open),
        .test_enable(test_mode),
        .gated_clk(entries_clk)
    );

    // ENTRIES
    genvar slot;
    generate
        for (slot = 0; slot < 96; slot = slot + 1) begin : slots
            always @(posedge entries_clk or negedge rst_n) begin
                if (!rst_n)
                    entries[7*slot +: 7] <= slot[6:0];
                else if (route_write && route_address == slot[6:0])
                    entries[7*slot +: 7] <= route_data;
            end
        end
    endgenerate

    // READ PORTS
    // Addresses from 96 to 127 read zero.
    assign route_read_data = (route_address < 7'd96) ? entries[7*route_address +: 7] : 7'd0;
    assign fetch_channel = (fetch_index < 7'd96) ? entries[7*fetch_index +: 7] : 7'd0;

endmodule
