// Everything that runs on the core frame: time base, memories, read path, lanes and transmit ports.
module engine #(
    parameter LANES = 2
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            pad_rst_n,
    input  wire            test_mode,
    output wire [15:0]     cycle,
    output wire            tick,
    output wire            init_done,
    input  wire [6*34-1:0] read_phase,
    input  wire [6*7-1:0]  read_depth,
    input  wire [5:0]      read_mute,
    input  wire [5:0]      bw_valid,
    input  wire [6*9-1:0]  bw_address,
    input  wire [6*24-1:0] bw_sample,
    input  wire [6*2-1:0]  bw_half,
    output wire [5:0]      bw_accept,
    input  wire            coef_write,
    input  wire            coef_read,
    input  wire [8:0]      coef_address,
    input  wire [63:0]     coef_data,
    output wire            coef_done,
    output wire [63:0]     coef_read_data,
    input  wire            route_write,
    input  wire [6:0]      route_address,
    input  wire [6:0]      route_data,
    output wire [6:0]      route_read_data,
    input  wire [31:0]     answer_word,
    output wire            answer_taken,
    output wire [15:0]     compute_cycles,
    output wire [5:0]      tx_bclk,
    output wire [5:0]      tx_fsync,
    output wire [5:0]      tx_sdout
);

    // TIME BASE
    wire       frame_parity;
    wire [2:0] bit_phase;
    wire [8:0] bit_count;
    wire       window_start;
    wire       coef_start;
    wire       request_start;
    wire       select_start;
    wire       lane_enable;

    wire [LANES-1:0] tap_valid;

    frame_timer u_timer (
        .clk            (clk),
        .rst_n          (rst_n),
        .tap_valid      (tap_valid[0]),
        .cycle          (cycle),
        .frame_parity   (frame_parity),
        .bit_phase      (bit_phase),
        .bit_count      (bit_count),
        .tick           (tick),
        .window_start   (window_start),
        .coef_start     (coef_start),
        .request_start  (request_start),
        .select_start   (select_start),
        .lane_enable    (lane_enable),
        .compute_cycles (compute_cycles)
    );

    // INITIALIZATION
    wire        init_write;
    wire        txbuf_init_write;
    wire [8:0]  init_address;
    wire [63:0] init_kernel;

    init_sequencer u_init (
        .clk              (clk),
        .rst_n            (rst_n),
        .init_done        (init_done),
        .init_write       (init_write),
        .txbuf_init_write (txbuf_init_write),
        .init_address     (init_address),
        .init_kernel      (init_kernel)
    );

    // READ REQUESTS
    wire [6*18-1:0]     port_fraction;
    wire [5:0]          request_valid;
    wire [6*9-1:0]      request_address;
    wire [LANES*10-1:0] request_control;

    read_scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .window_start    (window_start),
        .request_start   (request_start),
        .read_phase      (read_phase),
        .read_depth      (read_depth),
        .read_mute       (read_mute),
        .port_fraction   (port_fraction),
        .request_valid   (request_valid),
        .request_address (request_address),
        .request_control (request_control)
    );

    // HISTORY BANKS
    wire [6*48-1:0] bank_word;

    bank_port u_bank0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .init_done       (init_done),
        .init_write      (init_write),
        .init_address    (init_address),
        .request_valid   (request_valid[0]),
        .request_address (request_address[0 +: 9]),
        .write_valid     (bw_valid[0]),
        .write_address   (bw_address[0 +: 9]),
        .write_sample    (bw_sample[0 +: 24]),
        .write_half      (bw_half[0 +: 2]),
        .write_accept    (bw_accept[0]),
        .read_word       (bank_word[0 +: 48])
    );

    bank_port u_bank1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .init_done       (init_done),
        .init_write      (init_write),
        .init_address    (init_address),
        .request_valid   (request_valid[1]),
        .request_address (request_address[9 +: 9]),
        .write_valid     (bw_valid[1]),
        .write_address   (bw_address[9 +: 9]),
        .write_sample    (bw_sample[24 +: 24]),
        .write_half      (bw_half[2 +: 2]),
        .write_accept    (bw_accept[1]),
        .read_word       (bank_word[48 +: 48])
    );

    bank_port u_bank2 (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .init_done       (init_done),
        .init_write      (init_write),
        .init_address    (init_address),
        .request_valid   (request_valid[2]),
        .request_address (request_address[18 +: 9]),
        .write_valid     (bw_valid[2]),
        .write_address   (bw_address[18 +: 9]),
        .write_sample    (bw_sample[48 +: 24]),
        .write_half      (bw_half[4 +: 2]),
        .write_accept    (bw_accept[2]),
        .read_word       (bank_word[96 +: 48])
    );

    bank_port u_bank3 (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .init_done       (init_done),
        .init_write      (init_write),
        .init_address    (init_address),
        .request_valid   (request_valid[3]),
        .request_address (request_address[27 +: 9]),
        .write_valid     (bw_valid[3]),
        .write_address   (bw_address[27 +: 9]),
        .write_sample    (bw_sample[72 +: 24]),
        .write_half      (bw_half[6 +: 2]),
        .write_accept    (bw_accept[3]),
        .read_word       (bank_word[144 +: 48])
    );

    bank_port u_bank4 (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .init_done       (init_done),
        .init_write      (init_write),
        .init_address    (init_address),
        .request_valid   (request_valid[4]),
        .request_address (request_address[36 +: 9]),
        .write_valid     (bw_valid[4]),
        .write_address   (bw_address[36 +: 9]),
        .write_sample    (bw_sample[96 +: 24]),
        .write_half      (bw_half[8 +: 2]),
        .write_accept    (bw_accept[4]),
        .read_word       (bank_word[192 +: 48])
    );

    bank_port u_bank5 (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .init_done       (init_done),
        .init_write      (init_write),
        .init_address    (init_address),
        .request_valid   (request_valid[5]),
        .request_address (request_address[45 +: 9]),
        .write_valid     (bw_valid[5]),
        .write_address   (bw_address[45 +: 9]),
        .write_sample    (bw_sample[120 +: 24]),
        .write_half      (bw_half[10 +: 2]),
        .write_accept    (bw_accept[5]),
        .read_word       (bank_word[240 +: 48])
    );

    // CROSSBAR
    wire [LANES*48-1:0] lane_word;
    wire [5:0]          group_control;

    read_crossbar #(
        .LANES (LANES)
    ) u_crossbar (
        .clk             (clk),
        .rst_n           (rst_n),
        .bank_word       (bank_word),
        .request_control (request_control),
        .lane_word       (lane_word),
        .group_control   (group_control)
    );

    // COEFFICIENTS
    wire [15:0]         low_tap;
    wire [15:0]         high_tap;
    wire [LANES*12-1:0] lane_alpha;

    coef_reader #(
        .LANES (LANES)
    ) u_coef (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .coef_start     (coef_start),
        .select_start   (select_start),
        .port_fraction  (port_fraction),
        .init_write     (init_write),
        .init_address   (init_address),
        .init_kernel    (init_kernel),
        .coef_write     (coef_write),
        .coef_read      (coef_read),
        .coef_address   (coef_address),
        .coef_data      (coef_data),
        .coef_done      (coef_done),
        .coef_read_data (coef_read_data),
        .low_tap        (low_tap),
        .high_tap       (high_tap),
        .lane_alpha     (lane_alpha)
    );

    // LANE COUNT CHECK
    // Only two lanes are built. At three, the groups that span two ports would need the coefficient reader's
    // per-lane rotation, which is missing, so elaboration stops for any other value.
    generate
        if (LANES != 2) begin : g_lanes_unsupported
            $fatal(1, "engine: only LANES = 2 is built");
        end
    endgenerate

    // LANES
    wire [LANES-1:0]    result_valid;
    wire [LANES*24-1:0] result;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire        lane_clk;
            wire [17:0] coefficient;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_enable),
                .test_enable (test_mode),
                .gated_clk   (lane_clk)
            );

            coef_interp u_interp (
                .clk         (lane_clk),
                .rst_n       (rst_n),
                .low_tap     (low_tap),
                .high_tap    (high_tap),
                .alpha       (lane_alpha[12*lane +: 12]),
                .coefficient (coefficient)
            );

            mac_lane u_lane (
                .clk          (lane_clk),
                .rst_n        (rst_n),
                .word         (lane_word[48*lane +: 48]),
                .control      (group_control),
                .coefficient  (coefficient),
                .tap_valid    (tap_valid[lane]),
                .result_valid (result_valid[lane]),
                .result       (result[24*lane +: 24])
            );
        end
    endgenerate

    // RESULTS
    wire        write_valid;
    wire [7:0]  write_address;
    wire [31:0] write_data;
    wire        write_accept;

    result_writer #(
        .LANES (LANES)
    ) u_results (
        .clk           (clk),
        .rst_n         (rst_n),
        .window_start  (window_start),
        .frame_parity  (frame_parity),
        .result_valid  (result_valid),
        .result        (result),
        .write_valid   (write_valid),
        .write_address (write_address),
        .write_data    (write_data),
        .write_accept  (write_accept)
    );

    // TRANSMIT BUFFER AND ROUTES
    wire [6:0]  fetch_index;
    wire [6:0]  fetch_channel;
    wire [5:0]  fetch_load;
    wire [31:0] fetch_word;

    txbuf_port u_txbuf (
        .clk           (clk),
        .rst_n         (rst_n),
        .init_done     (init_done),
        .frame_parity  (frame_parity),
        .init_write    (txbuf_init_write),
        .init_address  (init_address[7:0]),
        .write_valid   (write_valid),
        .write_address (write_address),
        .write_data    (write_data),
        .write_accept  (write_accept),
        .fetch_index   (fetch_index),
        .fetch_channel (fetch_channel),
        .answer_word   (answer_word),
        .answer_taken  (answer_taken),
        .fetch_load    (fetch_load),
        .fetch_word    (fetch_word)
    );

    route_table u_routes (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .route_write     (route_write),
        .route_address   (route_address),
        .route_data      (route_data),
        .route_read_data (route_read_data),
        .fetch_index     (fetch_index),
        .fetch_channel   (fetch_channel)
    );

    // TRANSMIT PORTS
    tx_port u_tx0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .pad_rst_n (pad_rst_n),
        .test_mode (test_mode),
        .bit_phase (bit_phase),
        .bit_count (bit_count),
        .load      (fetch_load[0]),
        .word      (fetch_word),
        .bclk      (tx_bclk[0]),
        .fsync     (tx_fsync[0]),
        .sdout     (tx_sdout[0])
    );

    tx_port u_tx1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .pad_rst_n (pad_rst_n),
        .test_mode (test_mode),
        .bit_phase (bit_phase),
        .bit_count (bit_count),
        .load      (fetch_load[1]),
        .word      (fetch_word),
        .bclk      (tx_bclk[1]),
        .fsync     (tx_fsync[1]),
        .sdout     (tx_sdout[1])
    );

    tx_port u_tx2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .pad_rst_n (pad_rst_n),
        .test_mode (test_mode),
        .bit_phase (bit_phase),
        .bit_count (bit_count),
        .load      (fetch_load[2]),
        .word      (fetch_word),
        .bclk      (tx_bclk[2]),
        .fsync     (tx_fsync[2]),
        .sdout     (tx_sdout[2])
    );

    tx_port u_tx3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .pad_rst_n (pad_rst_n),
        .test_mode (test_mode),
        .bit_phase (bit_phase),
        .bit_count (bit_count),
        .load      (fetch_load[3]),
        .word      (fetch_word),
        .bclk      (tx_bclk[3]),
        .fsync     (tx_fsync[3]),
        .sdout     (tx_sdout[3])
    );

    tx_port u_tx4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .pad_rst_n (pad_rst_n),
        .test_mode (test_mode),
        .bit_phase (bit_phase),
        .bit_count (bit_count),
        .load      (fetch_load[4]),
        .word      (fetch_word),
        .bclk      (tx_bclk[4]),
        .fsync     (tx_fsync[4]),
        .sdout     (tx_sdout[4])
    );

    tx_port u_tx5 (
        .clk       (clk),
        .rst_n     (rst_n),
        .pad_rst_n (pad_rst_n),
        .test_mode (test_mode),
        .bit_phase (bit_phase),
        .bit_count (bit_count),
        .load      (fetch_load[5]),
        .word      (fetch_word),
        .bclk      (tx_bclk[5]),
        .fsync     (tx_fsync[5]),
        .sdout     (tx_sdout[5])
    );

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    // READ PIPELINE CHECK
    // Each bank read is tracked to its DOUT capture three cycles after its request register and must reach
    // a lane's sample register two cycles later, and nothing arrives that was not requested.
    // A random start can begin with the synchronized reset already released, so the check waits for a
    // clock edge with reset low, after which every pipeline register holds a known value. A reset shorter
    // than the pipeline clears the stages of requests made before it, which $past still sees, so the check
    // also waits until five edges in a row have seen reset high.
    bit       reset_acted = 1'b0;
    bit [4:0] reset_history = 5'd0;

    // The history clears at once, because in test mode the pin is the reset and its pulse can fall between
    // two edges.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_acted <= 1'b1;
            reset_history <= 5'd0;
        end else begin
            reset_history <= {reset_history[3:0], 1'b1};
        end
    end

    // Each lane's read bit and bank go through the crossbar's four stages beside its control, and the last
    // stage loads only while the lane clock runs, as the lane's sample register does.
    reg [5:0]         read_sent;
    reg [5:0]         read_accessed;
    reg [5:0]         read_done;
    reg [LANES*4-1:0] lane_sent;
    reg [LANES*4-1:0] lane_accessed;
    reg [LANES*4-1:0] lane_captured;
    reg [LANES*4-1:0] lane_delivered;
    reg [LANES*4-1:0] lane_tap;

    integer checked_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sent <= 6'd0;
            read_accessed <= 6'd0;
            read_done <= 6'd0;
            lane_sent <= {LANES*4{1'b0}};
            lane_accessed <= {LANES*4{1'b0}};
            lane_captured <= {LANES*4{1'b0}};
            lane_delivered <= {LANES*4{1'b0}};
            lane_tap <= {LANES*4{1'b0}};
        end else begin
            read_sent <= request_valid;
            read_accessed <= read_sent;
            read_done <= read_accessed;
            for (checked_lane = 0; checked_lane < LANES; checked_lane = checked_lane + 1)
                lane_sent[4*checked_lane +: 4] <= request_control[10*checked_lane +: 4];
            lane_accessed <= lane_sent;
            lane_captured <= lane_accessed;
            lane_delivered <= lane_captured;
            if (lane_enable | test_mode)
                lane_tap <= lane_delivered;
        end
    end

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : g_latency
            reg arrival;
            integer source;

            always @(*) begin
                arrival = 1'b0;
                for (source = 0; source < LANES; source = source + 1)
                    if (tap_valid[source] && lane_tap[4*source + 3] && lane_tap[4*source +: 3] == bank)
                        arrival = 1'b1;
            end

            assert property (@(posedge clk) disable iff (!rst_n || !reset_acted || !(&reset_history))
                             read_done[bank] == $past(request_valid[bank], 3));
            assert property (@(posedge clk) disable iff (!rst_n || !reset_acted || !(&reset_history))
                             arrival == $past(request_valid[bank], 5));
        end
    endgenerate
`endif

endmodule
