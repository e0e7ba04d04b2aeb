// Received samples into write requests for the six history banks.
module bank_writer (
    input  wire         clk,
    input  wire         rst_n,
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

    // PENDING SAMPLE PER PORT
    reg [5:0]   pending_valid;
    reg [17:0]  pending_bank;
    reg [53:0]  pending_address;
    reg [5:0]   pending_half;
    reg [143:0] pending_sample;

    reg [5:0] taken;

    integer port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 6'd0;
            pending_bank <= 18'd0;
            pending_address <= 54'd0;
            pending_half <= 6'd0;
            pending_sample <= 144'd0;
        end else begin
            for (port = 0; port < 6; port = port + 1) begin
                if (word_valid[port]) begin
                    pending_valid[port] <= 1'b1;
                    pending_bank[3*port +: 3] <= channel_bank(port[2:0], slot[4*port +: 4]);
                    pending_address[9*port +: 9] <= {channel_index(port[2:0], slot[4*port +: 4]), frame_count[6*port+1 +: 5]};
                    pending_half[port] <= frame_count[6*port];
                    pending_sample[24*port +: 24] <= sample[24*port +: 24];
                end else if (taken[port]) begin
                    pending_valid[port] <= 1'b0;
                end
            end
        end
    end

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
    reg [53:0]  offer_address;
    reg [5:0]   offer_half;
    reg [143:0] offer_sample;

    integer target;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bw_valid <= 6'd0;
            offer_address <= 54'd0;
            offer_half <= 6'd0;
            offer_sample <= 144'd0;
        end else begin
            for (target = 0; target < 6; target = target + 1) begin
                if (bw_valid[target]) begin
                    if (bw_accept[target])
                        bw_valid[target] <= 1'b0;
                end else if (chosen_valid[target]) begin
                    bw_valid[target] <= 1'b1;
                    offer_address[9*target +: 9] <= pending_address[9*chosen_port[3*target +: 3] +: 9];
                    offer_half[target] <= pending_half[chosen_port[3*target +: 3]];
                    offer_sample[24*target +: 24] <= pending_sample[24*chosen_port[3*target +: 3] +: 24];
                end
            end
        end
    end

    // HALF MASK
    genvar b;

    generate
        for (b = 0; b < 6; b = b + 1) begin : offer
            assign bw_half[2*b +: 2] = {offer_half[b], ~offer_half[b]};
        end
    endgenerate

    assign bw_address = offer_address;
    assign bw_sample = offer_sample;

endmodule
