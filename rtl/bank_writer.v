// Received samples into write requests for the six history banks.
module bank_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [5:0]   word_valid,
    input  wire [143:0] sample,
    input  wire [23:0]  slot,
    input  wire [35:0]  frame_count,
    input  wire [5:0]   bw_accept,
    output reg  [5:0]   bw_valid,
    output wire [53:0]  bw_address,
    output wire [143:0] bw_sample,
    output wire [11:0]  bw_half
);

    // CHANNEL PLACEMENT
    function [2:0] channel_bank;
        input [2:0] port;
        input [3:0] slot_number;
        reg [4:0] sum;
        begin
            sum = {2'b00, port} + {1'b0, slot_number};
            if (sum >= 5'd18)
                sum = sum - 5'd18;
            else if (sum >= 5'd12)
                sum = sum - 5'd12;
            else if (sum >= 5'd6)
                sum = sum - 5'd6;
            channel_bank = sum[2:0];
        end
    endfunction

    // Rank of the channel among the channels of its bank, ordered by port and then slot.
    function [3:0] channel_index;
        input [2:0] port;
        input [3:0] slot_number;
        integer other;
        reg [2:0] bank;
        reg [3:0] residue;
        begin
            bank = channel_bank(port, slot_number);
            channel_index = 4'd0;
            for (other = 0; other < 6; other = other + 1) begin
                residue = {1'b0, bank} + 4'd6 - {1'b0, other[2:0]};
                if (residue >= 4'd6)
                    residue = residue - 4'd6;
                if (other[2:0] < port)
                    channel_index = channel_index + ((residue < 4'd4) ? 4'd3 : 4'd2);
            end
            if (slot_number >= 4'd12)
                channel_index = channel_index + 4'd2;
            else if (slot_number >= 4'd6)
                channel_index = channel_index + 4'd1;
        end
    endfunction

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

    // PENDING SAMPLE PER PORT
    reg  [5:0]   pending_valid;
    wire [17:0]  pending_bank;
    wire [53:0]  pending_address;
    wire [5:0]   pending_half;
    wire [143:0] pending_sample;

    reg [5:0] taken;

    integer port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 6'd0;
        end else begin
            for (port = 0; port < 6; port = port + 1) begin
                if (word_valid[port])
                    pending_valid[port] <= 1'b1;
                else if (taken[port])
                    pending_valid[port] <= 1'b0;
            end
        end
    end

    genvar p;

    generate
        for (p = 0; p < 6; p = p + 1) begin : g_pending
            localparam [2:0] PORT = p;

            wire       hold_clk;
            reg [2:0]  held_bank;
            reg [8:0]  held_address;
            reg        held_half;
            reg [23:0] held_sample;

            clock_gate u_hold_gate (
                .clk(clk),
                .enable(word_valid[p] | gates_open),
                .test_enable(test_mode),
                .gated_clk(hold_clk)
            );

            always @(posedge hold_clk or negedge rst_n) begin
                if (!rst_n) begin
                    held_bank <= 3'd0;
                    held_address <= 9'd0;
                    held_half <= 1'b0;
                    held_sample <= 24'd0;
                end else if (word_valid[p]) begin
                    held_bank <= channel_bank(PORT, slot[4*p +: 4]);
                    held_address <= {channel_index(PORT, slot[4*p +: 4]), frame_count[6*p+1 +: 5]};
                    held_half <= frame_count[6*p];
                    held_sample <= sample[24*p +: 24];
                end
            end

            assign pending_bank[3*p +: 3] = held_bank;
            assign pending_address[9*p +: 9] = held_address;
            assign pending_half[p] = held_half;
            assign pending_sample[24*p +: 24] = held_sample;
        end
    endgenerate

    // BANK SELECTION IN PORT ORDER
    reg [17:0] chosen_port;
    reg [5:0]  chosen_valid;

    integer bank;
    integer candidate;

    always @* begin
        taken = 6'd0;
        chosen_port = 18'd0;
        chosen_valid = 6'd0;
        for (bank = 0; bank < 6; bank = bank + 1) begin
            for (candidate = 5; candidate >= 0; candidate = candidate - 1) begin
                if (pending_valid[candidate] && pending_bank[3*candidate +: 3] == bank[2:0]) begin
                    chosen_valid[bank] = 1'b1;
                    chosen_port[3*bank +: 3] = candidate[2:0];
                end
            end
            if (chosen_valid[bank] && !bw_valid[bank])
                taken[chosen_port[3*bank +: 3]] = 1'b1;
        end
    end

    // OFFERED WRITES
    wire [5:0] offer_load;

    integer target;

    assign offer_load = chosen_valid & ~bw_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bw_valid <= 6'd0;
        end else begin
            for (target = 0; target < 6; target = target + 1) begin
                if (bw_valid[target]) begin
                    if (bw_accept[target])
                        bw_valid[target] <= 1'b0;
                end else if (chosen_valid[target]) begin
                    bw_valid[target] <= 1'b1;
                end
            end
        end
    end

    genvar b;

    generate
        for (b = 0; b < 6; b = b + 1) begin : g_offer
            wire       offer_clk;
            wire [2:0] source;
            reg [8:0]  offer_address;
            reg        offer_half;
            reg [23:0] offer_sample;

            assign source = chosen_port[3*b +: 3];

            clock_gate u_offer_gate (
                .clk(clk),
                .enable(offer_load[b] | gates_open),
                .test_enable(test_mode),
                .gated_clk(offer_clk)
            );

            always @(posedge offer_clk or negedge rst_n) begin
                if (!rst_n) begin
                    offer_address <= 9'd0;
                    offer_half <= 1'b0;
                    offer_sample <= 24'd0;
                end else if (offer_load[b]) begin
                    offer_address <= pending_address[9*source +: 9];
                    offer_half <= pending_half[source];
                    offer_sample <= pending_sample[24*source +: 24];
                end
            end

            assign bw_address[9*b +: 9] = offer_address;
            assign bw_sample[24*b +: 24] = offer_sample;
            assign bw_half[2*b +: 2] = {offer_half, ~offer_half};
        end
    endgenerate

endmodule
