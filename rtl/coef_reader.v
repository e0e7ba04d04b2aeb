// Coefficient table access for initialization, the configuration unit and the window's phase streams.
module coef_reader #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_mode,
    input  wire               coef_start,
    input  wire               select_start,
    input  wire [6*18-1:0]    port_fraction,
    input  wire               init_write,
    input  wire [8:0]         init_address,
    input  wire [63:0]        init_kernel,
    input  wire               coef_write,
    input  wire               coef_read,
    input  wire [8:0]         coef_address,
    input  wire [63:0]        coef_data,
    output reg                coef_done,
    output wire [63:0]        coef_read_data,
    output reg  [15:0]        low_tap,
    output reg  [15:0]        high_tap,
    output reg  [LANES*12-1:0] lane_alpha
);

    localparam integer LAST_GROUP = 96 / LANES - 1;
    localparam [6:0] LANE_COUNT = LANES;

    reg       request_active;
    reg [5:0] request_group;
    reg [4:0] request_position;
    reg [5:0] request_phase;

    reg       request_valid;
    reg       request_upper;
    reg [8:0] request_address;

    reg        sram_enable;
    reg        sram_write;
    reg [8:0]  sram_address;
    reg [63:0] sram_data;
    wire [63:0] sram_out;

    reg        config_busy;
    reg        stream_sent;
    reg        upper_sent;
    reg        config_sent;
    reg        stream_accessed;
    reg        upper_accessed;
    reg        config_accessed;
    reg        stream_captured;
    reg        upper_captured;
    reg [63:0] capture;

    reg [63:0] lower_next;
    reg [63:0] lower_word;
    reg [63:0] upper_word;

    reg       select_active;
    reg [5:0] select_group;
    reg [4:0] select_tap;
    reg       select_last_phase;

    wire       request_load;
    wire [5:0] request_next_group;
    // verilator lint_off UNUSEDSIGNAL
    wire [6:0] request_channel;
    // verilator lint_on UNUSEDSIGNAL
    wire [2:0] request_port;
    wire [5:0] request_word_phase;
    wire       config_accept;
    reg [15:0] low_select;
    reg [15:0] high_select;

    wire       select_load;
    wire [5:0] select_next_group;
    // verilator lint_off UNUSEDSIGNAL
    wire [6:0] select_channel;
    // verilator lint_on UNUSEDSIGNAL
    wire [2:0] select_port;

    // CLOCK GATES
    // Each gated group loads in under a third of the cycles. The gates are open during reset and in the cycle
    // after it, when no register's own load condition holds.
    reg  gates_open;
    wire request_clk;
    wire address_clk;
    wire data_clk;
    wire lower_next_clk;
    wire phase_word_clk;
    wire select_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gates_open <= 1'b1;
        else
            gates_open <= 1'b0;
    end

    clock_gate u_request_gate (
        .clk(clk),
        .enable(request_load | gates_open),
        .test_enable(test_mode),
        .gated_clk(request_clk)
    );

    clock_gate u_address_gate (
        .clk(clk),
        .enable(request_valid | init_write | config_accept | gates_open),
        .test_enable(test_mode),
        .gated_clk(address_clk)
    );

    clock_gate u_data_gate (
        .clk(clk),
        .enable(init_write | config_accept | gates_open),
        .test_enable(test_mode),
        .gated_clk(data_clk)
    );

    clock_gate u_lower_next_gate (
        .clk(clk),
        .enable((stream_captured & ~upper_captured) | gates_open),
        .test_enable(test_mode),
        .gated_clk(lower_next_clk)
    );

    clock_gate u_phase_word_gate (
        .clk(clk),
        .enable((stream_captured & upper_captured) | gates_open),
        .test_enable(test_mode),
        .gated_clk(phase_word_clk)
    );

    clock_gate u_select_gate (
        .clk(clk),
        .enable(select_load | (select_active & (select_tap == 5'd0)) | gates_open),
        .test_enable(test_mode),
        .gated_clk(select_clk)
    );

    // REQUEST SEQUENCE
    // Per group and phase word v, the lower phase word is read at position 4v and the upper at 4v + 2,
    // so a group of 32 taps takes 16 reads, one every other cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request_position <= 5'd0;
        else if (coef_start)
            request_position <= 5'd0;
        else if (request_active)
            request_position <= request_position + 5'd1;
    end

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_active <= 1'b0;
            request_group <= 6'd0;
        end else if (coef_start) begin
            request_active <= 1'b1;
            request_group <= 6'd0;
        end else if (request_active && request_position == 5'd31) begin
            request_group <= request_group + 6'd1;
            if (request_group == LAST_GROUP[5:0])
                request_active <= 1'b0;
        end
    end

    // Both lanes of a group belong to one port at two lanes, so the phase words of the first lane's port
    // serve the whole group.
    assign request_load = coef_start | (request_active & (request_position == 5'd31));
    assign request_next_group = coef_start ? 6'd0 : request_group + 6'd1;
    assign request_channel = {1'b0, request_next_group} * LANE_COUNT;
    assign request_port = request_channel[6:4];

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n)
            request_phase <= 6'd0;
        else if (request_load)
            request_phase <= port_fraction[18*request_port + 12 +: 6];
    end

    // The upper neighbour of phase 63 is phase 0, one tap later, so the address wraps to phase 0.
    assign request_word_phase = request_position[1] ? request_phase + 6'd1 : request_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_upper <= 1'b0;
            request_address <= 9'd0;
        end else begin
            request_valid <= request_active & ~request_position[0];
            request_upper <= request_position[1];
            request_address <= {request_word_phase, request_position[4:2]};
        end
    end

    // SRAM INPUTS
    assign config_accept = (coef_write | coef_read) & ~config_busy & ~request_valid & ~init_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            sram_enable <= request_valid | init_write | config_accept;
            sram_write <= 1'b0;
            if (!request_valid && init_write)
                sram_write <= 1'b1;
            else if (config_accept)
                sram_write <= coef_write;
        end
    end

    always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n)
            sram_address <= 9'd0;
        else if (request_valid)
            sram_address <= request_address;
        else if (init_write)
            sram_address <= init_address;
        else if (config_accept)
            sram_address <= coef_address;
    end

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n)
            sram_data <= 64'd0;
        else if (!request_valid && init_write)
            sram_data <= init_kernel;
        else if (config_accept)
            sram_data <= coef_data;
    end

    coef_sram u_sram (
        .clk      (clk),
        .enable   (sram_enable),
        .write    (sram_write),
        .address  (sram_address),
        .data_in  (sram_data),
        .mask     ({64{1'b1}}),
        .data_out (sram_out)
    );

    // ACCESS TRACKING
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_busy <= 1'b0;
            stream_sent <= 1'b0;
            upper_sent <= 1'b0;
            config_sent <= 1'b0;
            stream_accessed <= 1'b0;
            upper_accessed <= 1'b0;
            config_accessed <= 1'b0;
            stream_captured <= 1'b0;
            upper_captured <= 1'b0;
            coef_done <= 1'b0;
        end else begin
            if (config_accept)
                config_busy <= 1'b1;
            else if (coef_done)
                config_busy <= 1'b0;
            stream_sent <= request_valid;
            upper_sent <= request_upper;
            config_sent <= config_accept;
            stream_accessed <= stream_sent;
            upper_accessed <= upper_sent;
            config_accessed <= config_sent;
            stream_captured <= stream_accessed;
            upper_captured <= upper_accessed;
            coef_done <= config_accessed;
        end
    end

    // CAPTURE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture <= 64'd0;
        else
            capture <= sram_out;
    end

    assign coef_read_data = capture;

    // PHASE WORDS
    // The lower word of the next four taps waits in lower_next until the upper word arrives, and both
    // then move into place together.
    always @(posedge lower_next_clk or negedge rst_n) begin
        if (!rst_n)
            lower_next <= 64'd0;
        else if (stream_captured && !upper_captured)
            lower_next <= capture;
    end

    always @(posedge phase_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            lower_word <= 64'd0;
            upper_word <= 64'd0;
        end else if (stream_captured && upper_captured) begin
            upper_word <= capture;
            lower_word <= lower_next;
        end
    end

    // TAP SELECTION SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            select_tap <= 5'd0;
        else if (select_start)
            select_tap <= 5'd0;
        else if (select_active)
            select_tap <= select_tap + 5'd1;
    end

    always @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_active <= 1'b0;
            select_group <= 6'd0;
        end else if (select_start) begin
            select_active <= 1'b1;
            select_group <= 6'd0;
        end else if (select_active && select_tap == 5'd31) begin
            select_group <= select_group + 6'd1;
            if (select_group == LAST_GROUP[5:0])
                select_active <= 1'b0;
        end
    end

    assign select_load = select_start | (select_active & (select_tap == 5'd31));
    assign select_next_group = select_start ? 6'd0 : select_group + 6'd1;
    assign select_channel = {1'b0, select_next_group} * LANE_COUNT;
    assign select_port = select_channel[6:4];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            // verilator lint_off UNUSEDSIGNAL
            wire [6:0] channel;
            // verilator lint_on UNUSEDSIGNAL
            wire [2:0] port;

            assign channel = {1'b0, select_group} * LANE_COUNT + lane[6:0];
            assign port = channel[6:4];

            // The weight follows the selected taps through their register, one cycle after the selection.
            always @(posedge select_clk or negedge rst_n) begin
                if (!rst_n)
                    lane_alpha[12*lane +: 12] <= 12'd0;
                else if (select_active && select_tap == 5'd0)
                    lane_alpha[12*lane +: 12] <= port_fraction[18*port +: 12];
            end
        end
    endgenerate

    always @(posedge select_clk or negedge rst_n) begin
        if (!rst_n)
            select_last_phase <= 1'b0;
        else if (select_load)
            select_last_phase <= (port_fraction[18*select_port + 12 +: 6] == 6'd63);
    end

    // TAP SELECTION
    // At phase 63 the upper neighbour of tap t is tap t + 1 of phase 0. For the last tap of a word that is
    // the first tap of the next upper word, which stands in the capture register in exactly that cycle.
    always @(*) begin
        case (select_tap[1:0])
            2'd0: low_select = lower_word[15:0];
            2'd1: low_select = lower_word[31:16];
            2'd2: low_select = lower_word[47:32];
            default: low_select = lower_word[63:48];
        endcase

        if (!select_last_phase) begin
            case (select_tap[1:0])
                2'd0: high_select = upper_word[15:0];
                2'd1: high_select = upper_word[31:16];
                2'd2: high_select = upper_word[47:32];
                default: high_select = upper_word[63:48];
            endcase
        end else begin
            case (select_tap[1:0])
                2'd0: high_select = upper_word[31:16];
                2'd1: high_select = upper_word[47:32];
                2'd2: high_select = upper_word[63:48];
                default: high_select = (select_tap == 5'd31) ? 16'd0 : capture[15:0];
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_tap <= 16'd0;
            high_tap <= 16'd0;
        end else begin
            low_tap <= low_select;
            high_tap <= high_select;
        end
    end

endmodule
