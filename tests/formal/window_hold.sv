// Read scheduler beside a copy that takes its window snapshot in every cycle, with the outputs compared where used.
module window_hold (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [5:0]   frame_start,
    input  wire [5:0]   word_valid,
    input  wire [191:0] word,
    input  wire [23:0]  slot,
    input  wire [35:0]  frame_count,
    input  wire         tap_valid,
    input  wire         init_write,
    input  wire [8:0]   init_address,
    input  wire [63:0]  init_kernel,
    input  wire [6:0]   route_read_data,
    input  wire         answer_taken
);

    localparam LANES = 2;

    // TIME BASE
    wire [15:0] cycle;
    wire        frame_parity;
    wire [2:0]  bit_phase;
    wire [8:0]  bit_count;
    wire        lane_enable;
    wire        tick;
    wire        window_start;
    wire        coef_start;
    wire        request_start;
    wire        select_start;
    wire [15:0] compute_cycles;

    frame_timer u_timer (
        .clk            (clk),
        .rst_n          (rst_n),
        .tap_valid      (tap_valid),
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

    // RATE TRACKING
    wire [5:0]   soft_reset;
    wire [11:0]  gain;
    wire [9:0]   lock_level;
    wire [203:0] read_phase;
    wire [41:0]  read_depth;
    wire [5:0]   read_mute;
    wire [5:0]   locked;
    wire [5:0]   update_locked;
    wire         update_change;
    wire         update_done;
    wire         port0_lost;
    wire [119:0] status_period;
    wire [179:0] status_step;
    wire [191:0] status_error;
    wire         status_ready;

    ratio_tracker u_tracker (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .tick(tick),
        .frame_start(frame_start),
        .frame_count(frame_count),
        .port_reset(soft_reset),
        .gain(gain),
        .lock_level(lock_level),
        .read_phase(read_phase),
        .read_depth(read_depth),
        .read_mute(read_mute),
        .locked(locked),
        .update_locked(update_locked),
        .update_change(update_change),
        .update_done(update_done),
        .port0_lost(port0_lost),
        .status_period(status_period),
        .status_step(status_step),
        .status_error(status_error),
        .status_ready(status_ready)
    );

    // CONFIGURATION
    wire        coef_write;
    wire        coef_read;
    wire [8:0]  coef_address;
    wire [63:0] coef_data;
    wire        coef_done;
    wire [63:0] coef_read_data;
    wire        route_write;
    wire [6:0]  route_address;
    wire [6:0]  route_data;
    wire [31:0] answer_word;
    wire        irq;
    wire        lock;

    config_unit u_config (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .tick(tick),
        .word_valid(word_valid[0]),
        .word(word[31:0]),
        .word_slot(slot[3:0]),
        .frame_start(frame_start[0]),
        .source_lost(port0_lost),
        .locked(locked),
        .update_locked(update_locked),
        .update_change(update_change),
        .update_done(update_done),
        .status_period(status_period),
        .status_step(status_step),
        .status_error(status_error),
        .status_ready(status_ready),
        .compute_cycles(compute_cycles),
        .gain(gain),
        .lock_level(lock_level),
        .soft_reset(soft_reset),
        .coef_write(coef_write),
        .coef_read(coef_read),
        .coef_address(coef_address),
        .coef_data(coef_data),
        .coef_done(coef_done),
        .coef_read_data(coef_read_data),
        .route_write(route_write),
        .route_address(route_address),
        .route_data(route_data),
        .route_read_data(route_read_data),
        .answer_word(answer_word),
        .answer_taken(answer_taken),
        .irq(irq),
        .lock(lock)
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

    // COPY WITH THE SNAPSHOT TAKEN IN EVERY CYCLE
    wire [6*18-1:0]     copy_fraction;
    wire [5:0]          copy_valid;
    wire [6*9-1:0]      copy_address;
    wire [LANES*10-1:0] copy_control;

    read_scheduler #(
        .LANES (LANES)
    ) u_copy (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .window_start    (1'b1),
        .request_start   (request_start),
        .read_phase      (read_phase),
        .read_depth      (read_depth),
        .read_mute       (read_mute),
        .port_fraction   (copy_fraction),
        .request_valid   (copy_valid),
        .request_address (copy_address),
        .request_control (copy_control)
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

    // FUNCTIONAL MODE FROM A RESET
    // The power-up state is arbitrary, so the run starts in reset. In test mode every clock gate is open and the
    // tracker registers reload in every cycle, so the proof holds test_mode low.
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @* begin
        assume (started | !rst_n);
        assume (!test_mode);
    end

    // OUTPUTS WHERE USED
    // The bank ports take the request valid and address, and the crossbar the read and valid bits of each lane's
    // control, in every cycle. The other control bits only count in a cycle whose valid bit is set, because the
    // last group's setup loads the lanes from the port past the end (x) as the sequence stops. The coefficient
    // reader reads the fractions only when it loads a phase word, a last-phase flag or a lane weight.
    wire fraction_used;

    assign fraction_used = u_coef.request_load
                         | u_coef.select_load
                         | (u_coef.select_active & (u_coef.select_tap == 5'd0));

    always @* begin
        assert (copy_valid == request_valid);
        assert (copy_address == request_address);
        if (fraction_used)
            assert (copy_fraction == port_fraction);
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire [9:0] control;
            wire [9:0] copy;

            assign control = request_control[10*lane +: 10];
            assign copy = copy_control[10*lane +: 10];

            always @* begin
                assert (copy[8] == control[8]);
                assert (copy[3] == control[3]);
                if (control[8])
                    assert (copy == control);
            end
        end
    endgenerate

    // FRAME EVENTS
    // The invariants below tie every counter to the frame cycle, so that the induction needs only a few steps
    // instead of a whole frame. They are proved along with the comparison.
    wire [11:0] frame_cycle;
    wire        in_window;

    assign frame_cycle = u_timer.frame_cycle;
    assign in_window = (frame_cycle >= 12'd961) & (frame_cycle <= 12'd2559);

    always @* begin
        assert (frame_cycle <= 12'd2559);
        assert (tick == (frame_cycle == 12'd896));
        assert (window_start == (frame_cycle == 12'd960));
        assert (coef_start == (frame_cycle == 12'd961));
        assert (request_start == (frame_cycle == 12'd966));
        assert (select_start == (frame_cycle == 12'd968));
    end

    // TRACKER PASS, DIVISIONS AND CLEARS
    always @* begin
        assert (u_tracker.read_active == ((frame_cycle >= 12'd897) & (frame_cycle <= 12'd902)));
        assert (!u_tracker.read_active | ({9'd0, u_tracker.read_port} == frame_cycle - 12'd897));
        assert (u_tracker.sum_valid == ((frame_cycle >= 12'd898) & (frame_cycle <= 12'd903)));
        assert (u_tracker.correct_valid == ((frame_cycle >= 12'd899) & (frame_cycle <= 12'd904)));
        assert (u_tracker.advance_valid == ((frame_cycle >= 12'd900) & (frame_cycle <= 12'd905)));
        assert (u_tracker.bound_valid == ((frame_cycle >= 12'd901) & (frame_cycle <= 12'd906)));
        assert (u_tracker.depth_valid == ((frame_cycle >= 12'd902) & (frame_cycle <= 12'd907)));
        assert (!u_tracker.gates_open | (frame_cycle == 12'd0));
        assert (!u_tracker.u_divider.busy | (frame_cycle[4:0] + u_tracker.u_divider.count == 5'd31));
        assert (!u_tracker.u_divider.done | (frame_cycle[4:0] == 5'd0));
        assert (!u_tracker.divide_start | (frame_cycle[4:0] == 5'd1));
        assert (u_config.soft_count <= 5'd16);
        assert ((u_config.soft_count == 5'd0) | (frame_cycle + {7'd0, u_config.soft_count} == 12'd913));
        assert (u_config.soft_pulse == ((u_config.soft_count != 5'd0) ? u_config.soft_mask : 6'd0));
    end

    genvar port;
    generate
        for (port = 0; port < 6; port = port + 1) begin : ports
            wire held;

            assign held = u_tracker.port[port].reset_held;

            always @* begin
                assert (!held | ((frame_cycle >= 12'd898) & (frame_cycle <= 12'd908)));
            end
        end
    endgenerate

    // SEQUENCES OF THE WINDOW
    always @* begin
        assert (!u_scheduler.active | (u_scheduler.group <= 6'd47));
        assert (!u_scheduler.active | (frame_cycle == 12'd967 + {1'b0, u_scheduler.group, u_scheduler.tap}));
        assert (!u_coef.request_active | (u_coef.request_group <= 6'd47));
        assert (!u_coef.request_active | (frame_cycle == 12'd962 + {1'b0, u_coef.request_group, u_coef.request_position}));
        assert (!u_coef.select_active | (u_coef.select_group <= 6'd47));
        assert (!u_coef.select_active | (frame_cycle == 12'd969 + {1'b0, u_coef.select_group, u_coef.select_tap}));
    end

    // SNAPSHOTS AND LANES
    wire [6*6-1:0]  newest;
    wire [6*18-1:0] fraction;

    generate
        for (port = 0; port < 6; port = port + 1) begin : slices
            assign newest[6*port +: 6] = read_phase[34*port + 28 +: 6];
            assign fraction[18*port +: 18] = read_phase[34*port + 10 +: 18];
        end
    endgenerate

    always @* begin
        if (in_window) begin
            assert (u_scheduler.port_newest == newest);
            assert (u_scheduler.port_fraction == fraction);
            assert (u_scheduler.port_depth == read_depth);
            assert (u_scheduler.port_mute == read_mute);
            assert (u_copy.port_newest == newest);
            assert (u_copy.port_fraction == fraction);
            assert (u_copy.port_depth == read_depth);
            assert (u_copy.port_mute == read_mute);
        end
        assert (u_copy.active == u_scheduler.active);
        assert (u_copy.group == u_scheduler.group);
        assert (u_copy.tap == u_scheduler.tap);
        assert (u_copy.lane_bank == u_scheduler.lane_bank);
        assert (u_copy.lane_index == u_scheduler.lane_index);
        if (u_scheduler.active) begin
            assert (u_copy.lane_newest == u_scheduler.lane_newest);
            assert (u_copy.lane_depth == u_scheduler.lane_depth);
            assert (u_copy.lane_mute == u_scheduler.lane_mute);
        end
    end

endmodule
