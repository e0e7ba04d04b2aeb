// Stage 0 of the bank read pipeline, one request per lane and new sample word.
module read_scheduler #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,
    input  wire                window_start,
    input  wire                request_start,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [6*34-1:0]     read_phase,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [6*7-1:0]      read_depth,
    input  wire [5:0]          read_mute,
    output reg  [6*18-1:0]     port_fraction,    // phase and weight of each port
    output reg  [5:0]          request_valid,
    // Each bank's slice loads on its own gated clock.
    // verilator lint_off MULTIDRIVEN
    output reg  [6*9-1:0]      request_address,
    // verilator lint_on MULTIDRIVEN
    output reg  [LANES*10-1:0] request_control   // per lane, see read_crossbar
);

    localparam integer LAST_GROUP = 96 / LANES - 1;
    localparam [6:0] LANE_COUNT = LANES;

    reg [6*6-1:0] port_newest;
    reg [6*7-1:0] port_depth;
    reg [5:0]     port_mute;

    reg       active;
    reg [5:0] group;
    reg [4:0] tap;

    wire       group_load;
    wire [5:0] next_group;

    reg [LANES*3-1:0] lane_bank;
    reg [LANES*4-1:0] lane_index;
    reg [LANES*6-1:0] lane_newest;
    reg [LANES*7-1:0] lane_depth;
    reg [LANES-1:0]   lane_mute;

    wire [LANES-1:0]   lane_read;
    wire [LANES*9-1:0] lane_address;
    wire [LANES*10-1:0] lane_control;

    // Bank and index of a channel: the bank is (port + slot) mod 6 and the index is the channel's rank
    // among the channels of that bank, ordered by port and then slot.
    function [6:0] bank_location;
        input [6:0] channel;
        reg [2:0] port;
        reg [3:0] slot;
        reg [4:0] bank;
        reg [4:0] offset;
        reg [3:0] index;
        reg [2:0] earlier;
        begin
            port = channel[6:4];
            slot = channel[3:0];
            bank = ({2'b00, port} + {1'b0, slot}) % 5'd6;
            index = slot / 4'd6;
            for (earlier = 3'd0; earlier < 3'd5; earlier = earlier + 3'd1) begin
                if (earlier < port) begin
                    offset = (bank + 5'd6 - {2'b00, earlier}) % 5'd6;
                    index = index + ((offset < 5'd4) ? 4'd3 : 4'd2);
                end
            end
            bank_location = {bank[2:0], index};
        end
    endfunction

    // CLOCK GATES
    // The snapshot loads once per frame and the group registers once per group of 32 taps. The gates are open
    // during reset and in the cycle after it, when no register's own load condition holds.
    reg  gates_open;
    wire snapshot_clk;
    wire group_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gates_open <= 1'b1;
        else
            gates_open <= 1'b0;
    end

    clock_gate u_snapshot_gate (
        .clk(clk),
        .enable(window_start | gates_open),
        .test_enable(test_mode),
        .gated_clk(snapshot_clk)
    );

    clock_gate u_group_gate (
        .clk(clk),
        .enable(group_load | gates_open),
        .test_enable(test_mode),
        .gated_clk(group_clk)
    );

    // WINDOW SNAPSHOT
    genvar port;
    generate
        for (port = 0; port < 6; port = port + 1) begin : ports
            always @(posedge snapshot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    port_newest[6*port +: 6] <= 6'd0;
                    port_fraction[18*port +: 18] <= 18'd0;
                    port_depth[7*port +: 7] <= 7'd0;
                    port_mute[port] <= 1'b0;
                end else if (window_start) begin
                    port_newest[6*port +: 6] <= read_phase[34*port + 28 +: 6];
                    port_fraction[18*port +: 18] <= read_phase[34*port + 10 +: 18];
                    port_depth[7*port +: 7] <= read_depth[7*port +: 7];
                    port_mute[port] <= read_mute[port];
                end
            end
        end
    endgenerate

    // GROUP AND TAP COUNTERS
    // The group count and the active flag only change where a group starts, so they run on the group clock.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tap <= 5'd0;
        else if (request_start)
            tap <= 5'd0;
        else if (active)
            tap <= tap + 5'd1;
    end

    always @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            group <= 6'd0;
        end else if (request_start) begin
            active <= 1'b1;
            group <= 6'd0;
        end else if (active && tap == 5'd31) begin
            group <= group + 6'd1;
            if (group == LAST_GROUP[5:0])
                active <= 1'b0;
        end
    end

    assign group_load = request_start | (active & (tap == 5'd31));
    assign next_group = request_start ? 6'd0 : group + 6'd1;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire [6:0] channel;
            wire [2:0] channel_port;
            wire [6:0] location;
            wire [5:0] sample;
            wire       beyond_depth;

            // GROUP SETUP
            assign channel = {1'b0, next_group} * LANE_COUNT + lane[6:0];
            assign channel_port = channel[6:4];
            assign location = bank_location(channel);

            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    lane_bank[3*lane +: 3] <= 3'd0;
                    lane_index[4*lane +: 4] <= 4'd0;
                    lane_newest[6*lane +: 6] <= 6'd0;
                    lane_depth[7*lane +: 7] <= 7'd0;
                    lane_mute[lane] <= 1'b0;
                end else if (group_load) begin
                    lane_bank[3*lane +: 3] <= location[6:4];
                    lane_index[4*lane +: 4] <= location[3:0];
                    lane_newest[6*lane +: 6] <= port_newest[6*channel_port +: 6];
                    lane_depth[7*lane +: 7] <= port_depth[7*channel_port +: 7];
                    lane_mute[lane] <= port_mute[channel_port];
                end
            end

            // TAP REQUEST
            // Sample i - t sits in word (i - t) / 2, so a new word is needed at tap 0 and at every odd sample.
            assign sample = lane_newest[6*lane +: 6] - {1'b0, tap};
            assign lane_read[lane] = active & ((tap == 5'd0) | sample[0]);
            assign lane_address[9*lane +: 9] = {lane_index[4*lane +: 4], sample[5:1]};
            assign beyond_depth = $signed(lane_depth[7*lane +: 7]) <= $signed({2'b00, tap});

            assign lane_control[10*lane +: 10] = {lane_mute[lane],
                                                  active,
                                                  active & (tap == 5'd31),
                                                  active & (tap == 5'd0),
                                                  beyond_depth,
                                                  sample[0],
                                                  lane_read[lane],
                                                  lane_bank[3*lane +: 3]};
        end
    endgenerate

    // STAGE 0 REGISTERS
    // The lanes of one group never share a bank, so each bank takes at most one lane's request.
    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : banks
            reg       wanted;
            reg [8:0] address;
            integer   source;

            always @(*) begin
                wanted = 1'b0;
                address = 9'd0;
                for (source = 0; source < LANES; source = source + 1) begin
                    if (lane_read[source] && lane_bank[3*source +: 3] == bank) begin
                        wanted = 1'b1;
                        address = lane_address[9*source +: 9];
                    end
                end
            end

            // A bank takes a read in about one cycle of ten, so its address register has its own gate.
            wire address_clk;

            clock_gate u_address_gate (
                .clk(clk),
                .enable(wanted | gates_open),
                .test_enable(test_mode),
                .gated_clk(address_clk)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    request_valid[bank] <= 1'b0;
                else
                    request_valid[bank] <= wanted;
            end

            always @(posedge address_clk or negedge rst_n) begin
                if (!rst_n)
                    request_address[9*bank +: 9] <= 9'd0;
                else if (wanted)
                    request_address[9*bank +: 9] <= address;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request_control <= {LANES*10{1'b0}};
        else
            request_control <= lane_control;
    end

endmodule
