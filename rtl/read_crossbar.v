// Stage 4 of the bank read pipeline, where each lane takes the word of its own bank.
module read_crossbar #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [6*48-1:0]     bank_word,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [LANES*10-1:0] request_control,
    // verilator lint_on UNUSEDSIGNAL
    output reg  [LANES*48-1:0] lane_word,
    output reg  [5:0]          group_control    // half 0, zero 1, first 2, last 3, valid 4, mute 5
);

    // Lane control fields: bank 2:0, read 3, half 4, zero 5, first 6, last 7, valid 8, mute 9.
    // The lanes of a group take channels of one port at the same tap, so only the bank differs between
    // them, and the other fields are delayed once, from lane 0.

    reg [LANES*3-1:0] bank_sent;
    reg [LANES*3-1:0] bank_accessed;
    reg [LANES*3-1:0] bank_captured;
    reg [6:0]         shared_sent;
    reg [6:0]         shared_accessed;
    reg [6:0]         shared_captured;

    integer source;

    // CONTROL DELAY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_sent <= {LANES*3{1'b0}};
            bank_accessed <= {LANES*3{1'b0}};
            bank_captured <= {LANES*3{1'b0}};
            shared_sent <= 7'd0;
            shared_accessed <= 7'd0;
            shared_captured <= 7'd0;
            group_control <= 6'd0;
        end else begin
            for (source = 0; source < LANES; source = source + 1)
                bank_sent[3*source +: 3] <= request_control[10*source +: 3];
            bank_accessed <= bank_sent;
            bank_captured <= bank_accessed;
            shared_sent <= request_control[9:3];
            shared_accessed <= shared_sent;
            shared_captured <= shared_accessed;
            group_control <= shared_captured[6:1];
        end
    end

    // WORD SELECT
    // A lane keeps its word until its next read, because every word serves two taps.
    wire read;

    assign read = shared_captured[0];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire [2:0] bank;
            reg [47:0] selected;

            assign bank = bank_captured[3*lane +: 3];

            always @(*) begin
                case (bank)
                    3'd0: selected = bank_word[0 +: 48];
                    3'd1: selected = bank_word[48 +: 48];
                    3'd2: selected = bank_word[96 +: 48];
                    3'd3: selected = bank_word[144 +: 48];
                    3'd4: selected = bank_word[192 +: 48];
                    default: selected = bank_word[240 +: 48];
                endcase
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    lane_word[48*lane +: 48] <= 48'd0;
                else if (read)
                    lane_word[48*lane +: 48] <= selected;
            end
        end
    endgenerate

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    // SHARED CONTROL CHECK
    // A random start can begin with the synchronized reset already released, so the check waits for a
    // clock edge with reset low.
    bit reset_acted = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_acted <= 1'b1;

    genvar other;
    generate
        for (other = 1; other < LANES; other = other + 1) begin : g_shared_check
            assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
                             !(request_control[8] || request_control[10*other + 8])
                             || request_control[10*other + 3 +: 7] == request_control[3 +: 7]);
        end
    endgenerate
`endif

endmodule
