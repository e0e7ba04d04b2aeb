// Rate trackers of the six receive ports, updated one port at a time after each tick.
module ratio_tracker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         tick,
    input  wire [5:0]   frame_start,
    input  wire [35:0]  frame_count,
    input  wire [5:0]   port_reset,
    input  wire [11:0]  gain,
    input  wire [9:0]   lock_level,
    output wire [203:0] read_phase,
    output wire [41:0]  read_depth,
    output wire [5:0]   read_mute,
    output wire [5:0]   locked,
    output reg  [5:0]   update_locked,
    output reg          update_change,
    output wire         update_done,
    output wire         port0_lost,
    output wire [119:0] status_period,
    output wire [179:0] status_step,
    output wire [191:0] status_error,
    output reg          status_ready
);

    localparam [29:0] STEP_RESET = 30'd268435456;
    localparam [12:0] LOSS_LIMIT = 13'd2600;
    localparam [12:0] PERIOD_LOW = 13'd2557;
    localparam [12:0] PERIOD_HIGH = 13'd2563;
    localparam [5:0]  PASS_LENGTH = 6'd32;

    // (n << 28) - D equals ((n - 2) << 28) plus this fraction
    localparam [27:0] SET_POINT_FRACTION = 28'hE000000;

    // LIMITS
    function [33:0] limit_mask;
        input [4:0] shift;
        reg [4:0] exponent;
        begin
            exponent = (shift >= 5'd28) ? 5'd0 : 5'd28 - shift;
            limit_mask = {34{1'b1}} << exponent;
        end
    endfunction

    // True when |value| < 2^k for a mask that holds ones from bit k up
    function below_limit;
        input [33:0] value;
        input [33:0] mask;
        reg [33:0] upper;
        reg [33:0] lower;
        begin
            upper = value & mask;
            lower = value & ~mask;
            below_limit = (upper == 34'd0) | ((upper == mask) & (lower != 34'd0));
        end
    endfunction

    // 655360 is 320 * 2^11, so adding an 11-bit signed offset only changes the upper bits to 319 or 320.
    function [19:0] period_value;
        input [10:0] offset;
        begin
            period_value = {offset[10] ? 9'd319 : 9'd320, offset};
        end
    endfunction

    reg  [3:0]  kp;
    reg  [3:0]  ki;
    wire [3:0]  kf;
    reg  [33:0] lock_mask;
    reg  [33:0] unlock_mask;

    assign kf = gain[11:8];

    // PORT STATE, GATHERED
    wire [179:0] step_all;
    wire [143:0] integral_all;
    wire [17:0]  good_all;
    wire [65:0]  tick_period_all;
    wire [119:0] queue_load;

    // PASS SEQUENCE
    // The pass reads one port per cycle from the cycle after the tick and writes its last result six
    // cycles after the read. update_done marks the 32nd cycle after the tick (cyc 928), so the lock pin
    // that the config unit loads there changes at the start of cyc 929.
    reg       read_active;
    reg [2:0] read_port;
    reg [5:0] pass_cycle;

    wire pass_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_port <= 3'd0;
            pass_cycle <= 6'd0;
        end else begin
            if (tick) begin
                read_active <= 1'b1;
                read_port <= 3'd0;
            end else if (read_active) begin
                read_port <= read_port + 3'd1;
                if (read_port == 3'd5)
                    read_active <= 1'b0;
            end

            if (tick)
                pass_cycle <= 6'd1;
            else if (pass_cycle == PASS_LENGTH)
                pass_cycle <= 6'd0;
            else if (pass_cycle != 6'd0)
                pass_cycle <= pass_cycle + 6'd1;
        end
    end

    assign update_done = (pass_cycle == PASS_LENGTH);

    // LOOP SETTINGS
    // Local copies are taken at the end of each pass, so a written gain or lock level is used from the next
    // tick's update on, and the configuration registers stay out of the pass's timing paths.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kp <= 4'd4;
            ki <= 4'd9;
            lock_mask <= limit_mask(5'd6);
            unlock_mask <= limit_mask(5'd2);
        end else if (update_done) begin
            kp <= gain[3:0];
            ki <= gain[7:4];
            lock_mask <= limit_mask(lock_level[4:0]);
            unlock_mask <= limit_mask(lock_level[9:5]);
        end
    end

    // TICK QUEUE
    // Each entry holds {seed, track, elapsed[11:0], n[5:0]} as they stood in the tick cycle. Frame starts
    // during the pass therefore cannot change what the pass sees. Port 0 sits at the head.
    reg [119:0] queue;

    wire        head_seed;
    wire        head_track;
    wire [11:0] head_elapsed;
    wire [5:0]  head_count;

    assign head_seed = queue[19];
    assign head_track = queue[18];
    assign head_elapsed = queue[17:6];
    assign head_count = queue[5:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            queue <= 120'd0;
        else if (tick)
            queue <= queue_load;
        else
            queue <= {20'd0, queue[119:20]};
    end

    // READ
    wire [33:0] read_phase_value;
    wire [29:0] read_step_value;
    wire [13:0] read_triple;

    assign read_phase_value = read_phase[34*read_port +: 34];
    assign read_step_value = step_all[30*read_port +: 30];
    assign read_triple = {2'd0, head_elapsed} + {1'b0, head_elapsed, 1'b0};

    reg        sum_valid;
    reg [2:0]  sum_port;
    reg        sum_seed;
    reg        sum_track;
    reg [11:0] sum_elapsed;
    reg [13:0] sum_triple;           // 3 * elapsed
    reg [5:0]  sum_count;
    reg [33:0] sum_predicted;        // R + S, zero for a seed
    reg [5:0]  sum_reference;        // R >> 28 before the update, n for a seed

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_port <= 3'd0;
            sum_seed <= 1'b0;
            sum_track <= 1'b0;
            sum_elapsed <= 12'd0;
            sum_triple <= 14'd0;
            sum_count <= 6'd0;
            sum_predicted <= 34'd0;
            sum_reference <= 6'd0;
        end else begin
            sum_valid <= read_active;
            sum_port <= read_port;
            sum_seed <= head_seed;
            sum_track <= head_track;
            sum_elapsed <= head_elapsed;
            sum_triple <= read_triple;
            sum_count <= head_count;
            sum_predicted <= head_track ? read_phase_value + {4'd0, read_step_value} : 34'd0;
            sum_reference <= head_seed ? head_count : read_phase_value[33:28];
        end
    end

    // ERROR SUM
    // F(x) = 104858 * x = 2x + 3x * (2^3 + 2^7 + 2^11 + 2^15), with 3x formed in the read cycle. The sum
    // gives e = W - D - (R + S), and for a seed, whose prediction is zero, the new phase W - D.
    wire [33:0] sum_base;
    wire [33:0] sum_error;

    assign sum_base = {sum_count - 6'd2, SET_POINT_FRACTION};
    assign sum_error = sum_base
                     + {21'd0, sum_elapsed, 1'b0}
                     + {17'd0, sum_triple, 3'd0}
                     + {13'd0, sum_triple, 7'd0}
                     + {9'd0, sum_triple, 11'd0}
                     + {5'd0, sum_triple, 15'd0}
                     - sum_predicted;

    reg        correct_valid;
    reg [2:0]  correct_port;
    reg        correct_seed;
    reg        correct_track;
    reg [33:0] correct_error;
    reg [33:0] correct_predicted;
    reg [5:0]  correct_reference;
    reg [5:0]  correct_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correct_valid <= 1'b0;
            correct_port <= 3'd0;
            correct_seed <= 1'b0;
            correct_track <= 1'b0;
            correct_error <= 34'd0;
            correct_predicted <= 34'd0;
            correct_reference <= 6'd0;
            correct_count <= 6'd0;
        end else begin
            correct_valid <= sum_valid;
            correct_port <= sum_port;
            correct_seed <= sum_seed;
            correct_track <= sum_track;
            correct_error <= sum_error;
            correct_predicted <= sum_predicted;
            correct_reference <= sum_reference;
            correct_count <= sum_count;
        end
    end

    // INTEGRAL TERM
    wire [23:0] current_integral;
    wire [33:0] error_ki;
    wire [33:0] error_kp;
    wire [34:0] integral_sum;
    wire [23:0] integral_new;

    assign current_integral = integral_all[24*correct_port +: 24];
    assign error_ki = $signed(correct_error) >>> ki;
    assign error_kp = $signed(correct_error) >>> kp;
    assign integral_sum = {error_ki[33], error_ki} + {{11{current_integral[23]}}, current_integral};

    assign integral_new = (~integral_sum[34] & (integral_sum[33:23] != 11'd0)) ? 24'h7F_FFFF :
                          (integral_sum[34] & (integral_sum[33:23] != 11'h7FF)) ? 24'h80_0000 :
                          integral_sum[23:0];

    // LOCK DECISION
    wire [2:0] current_good;
    wire       current_lock;
    wire       error_small;
    wire       error_large;
    wire [2:0] good_up;

    reg        next_seeded;
    reg [2:0]  next_good;
    reg        next_lock;

    assign current_good = good_all[3*correct_port +: 3];
    assign current_lock = locked[correct_port];
    assign error_small = below_limit(correct_error, lock_mask);
    assign error_large = ~below_limit(correct_error, unlock_mask);
    assign good_up = (current_good == 3'd4) ? 3'd4 : current_good + 3'd1;

    always @* begin
        next_seeded = 1'b0;
        next_good = 3'd0;
        next_lock = 1'b0;
        if (correct_seed) begin
            next_seeded = 1'b1;
        end else if (correct_track & ~error_large) begin
            next_seeded = 1'b1;
            next_lock = current_lock;
            if (error_small) begin
                next_good = good_up;
                next_lock = current_lock | (good_up == 3'd4);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_locked <= 6'd0;
            update_change <= 1'b0;
        end else begin
            if (tick)
                update_change <= 1'b0;
            else if (correct_valid & (next_lock != current_lock))
                update_change <= 1'b1;
            if (correct_valid)
                update_locked[correct_port] <= next_lock;
        end
    end

    reg        advance_valid;
    reg [2:0]  advance_port;
    reg        advance_seed;
    reg        advance_update;
    reg [33:0] advance_partial;      // R + S + (e >>> kp), W - D for a seed
    reg [23:0] advance_integral;
    reg [5:0]  advance_reference;
    reg [5:0]  advance_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance_valid <= 1'b0;
            advance_port <= 3'd0;
            advance_seed <= 1'b0;
            advance_update <= 1'b0;
            advance_partial <= 34'd0;
            advance_integral <= 24'd0;
            advance_reference <= 6'd0;
            advance_count <= 6'd0;
        end else begin
            advance_valid <= correct_valid;
            advance_port <= correct_port;
            advance_seed <= correct_seed;
            advance_update <= correct_seed | correct_track;
            advance_partial <= correct_predicted + (correct_seed ? correct_error : error_kp);
            advance_integral <= correct_seed ? 24'd0 : integral_new;
            advance_reference <= correct_reference;
            advance_count <= correct_count;
        end
    end

    // PHASE ADVANCE
    reg        bound_valid;
    reg [2:0]  bound_port;
    reg        bound_seed;
    reg        bound_update;
    reg [33:0] bound_phase;          // R + S + (e >>> kp) + I, W - D for a seed
    reg [5:0]  bound_reference;
    reg [5:0]  bound_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bound_valid <= 1'b0;
            bound_port <= 3'd0;
            bound_seed <= 1'b0;
            bound_update <= 1'b0;
            bound_phase <= 34'd0;
            bound_reference <= 6'd0;
            bound_count <= 6'd0;
        end else begin
            bound_valid <= advance_valid;
            bound_port <= advance_port;
            bound_seed <= advance_seed;
            bound_update <= advance_update;
            bound_phase <= advance_partial + {{10{advance_integral[23]}}, advance_integral};
            bound_reference <= advance_reference;
            bound_count <= advance_count;
        end
    end

    // READ BOUND
    // The integral term can carry R ahead of W - D. The newest tap is held just behind sample n, whose words
    // are still arriving. A seed is always further behind, so it needs no test of its own. The bound has a
    // stage of its own, because after the 34-bit sum it would not fit the cycle.
    wire [5:0]  phase_lead;
    wire [33:0] phase_new;

    assign phase_lead = bound_phase[33:28] - bound_count;
    assign phase_new = phase_lead[5] ? bound_phase : {bound_count - 6'd1, 28'hFFF_FFFF};

    reg       depth_valid;
    reg [2:0] depth_port;
    reg       depth_seed;
    reg       depth_update;
    reg [5:0] depth_top;
    reg [5:0] depth_reference;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            depth_valid <= 1'b0;
            depth_port <= 3'd0;
            depth_seed <= 1'b0;
            depth_update <= 1'b0;
            depth_top <= 6'd0;
            depth_reference <= 6'd0;
        end else begin
            depth_valid <= bound_valid;
            depth_port <= bound_port;
            depth_seed <= bound_seed;
            depth_update <= bound_update;
            depth_top <= phase_new[33:28];
            depth_reference <= bound_reference;
        end
    end

    // DEPTH
    wire [6:0] depth_base;
    wire [5:0] depth_step;
    wire [7:0] depth_sum;
    wire [6:0] depth_new;

    assign depth_base = depth_seed ? 7'd1 : read_depth[7*depth_port +: 7];
    assign depth_step = depth_top - depth_reference;
    assign depth_sum = {depth_base[6], depth_base} + {{2{depth_step[5]}}, depth_step};
    assign depth_new = ($signed(depth_sum) > $signed(8'd32)) ? 7'd32 : depth_sum[6:0];

    assign pass_busy = read_active | sum_valid | correct_valid | advance_valid | bound_valid | depth_valid;

    // WRITE VALUES
    // A port's soft reset is applied only while every stage is idle and no division finishes, and the
    // values below are then the reset values. A clearing port and a pass write thus share one load path.
    // Divisions finish from the 32nd cycle after the tick on, after the last seed of the pass.
    wire        write_seeded;
    wire [2:0]  write_good;
    wire        write_lock;
    wire [23:0] write_integral;
    wire [31:0] write_error;
    wire [33:0] write_phase;
    wire [6:0]  write_depth;
    wire [29:0] write_step;

    assign write_seeded = correct_valid & next_seeded;
    assign write_good = correct_valid ? next_good : 3'd0;
    assign write_lock = correct_valid & next_lock;
    assign write_integral = (correct_valid & correct_track) ? integral_new : 24'd0;
    assign write_error = (correct_valid & correct_track) ? correct_error[33:2] : 32'd0;
    assign write_phase = bound_valid ? phase_new : 34'd0;
    assign write_depth = depth_valid ? depth_new : 7'd0;

    // STEP DIVIDER
    reg       divide_active;
    reg       divide_start;
    reg [2:0] divide_port;

    wire        divide_done;
    wire [29:0] divide_step;

    assign write_step = divide_done ? divide_step : STEP_RESET;

    step_divider u_divider (
        .clk(clk),
        .rst_n(rst_n),
        .start(divide_start),
        .period(period_value(tick_period_all[11*divide_port +: 11])),
        .done(divide_done),
        .step(divide_step)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_active <= 1'b0;
            divide_start <= 1'b0;
            divide_port <= 3'd0;
            status_ready <= 1'b0;
        end else begin
            divide_start <= 1'b0;
            status_ready <= 1'b0;
            if (tick) begin
                divide_active <= 1'b1;
                divide_start <= 1'b1;
                divide_port <= 3'd0;
            end else if (divide_active & divide_done) begin
                if (divide_port == 3'd5) begin
                    divide_active <= 1'b0;
                    status_ready <= 1'b1;
                end else begin
                    divide_port <= divide_port + 3'd1;
                    divide_start <= 1'b1;
                end
            end
        end
    end

    // CLOCK GATES
    // The gates are open during reset and in the cycle after it, so that gated registers also see their
    // reset in a simulation that starts with reset already low. The write values are then reset values.
    reg gates_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gates_open <= 1'b1;
        else
            gates_open <= 1'b0;
    end

    wire tick_clk;

    clock_gate u_tick_gate (
        .clk(clk),
        .enable(tick | gates_open),
        .test_enable(test_mode),
        .gated_clk(tick_clk)
    );

    // PER-PORT STATE
    genvar p;

    generate
        for (p = 0; p < 6; p = p + 1) begin : port
            // The elapsed count stands in for T - ts_last. It restarts at every frame start and, while the
            // port is referenced, stays below 5,160, because a tick every 2,560 cycles ends the reference at 2,600.
            reg        referenced;
            reg [12:0] elapsed;
            reg        seeded;
            reg [33:0] phase;
            reg [29:0] step;
            reg [23:0] integral;
            reg [2:0]  good;
            reg        lock_state;
            reg [6:0]  depth;
            reg [31:0] phase_error;          // e >>> 2
            reg        step_due;
            reg        reset_held;

            // Periods are kept as their offset from 655360. The filter only moves a period towards 256 * p
            // with p from 2557 to 2563, so it never leaves 654592 to 656128 and the offset fits 11 signed bits.
            reg [10:0] period_offset;
            reg [10:0] tick_period;          // offset after the last tick, for the divider and PERIOD_P
            reg        measure_valid;
            reg [3:0]  measure_code;

            wire        lost;
            wire        seed;
            wire        track;
            wire        clear;
            wire        correct_here;
            wire        bound_here;
            wire        depth_here;
            wire        divide_here;
            wire        state_load;
            wire        term_load;
            wire        phase_load;
            wire        depth_load;
            wire        step_load;
            wire        in_range;
            wire        measured;
            wire [11:0] period_target;
            wire [11:0] period_difference;
            // The new offset fits 11 bits, so the top bit of the correction is not needed.
            // verilator lint_off UNUSEDSIGNAL
            wire [11:0] period_correction;
            // verilator lint_on UNUSEDSIGNAL
            wire [10:0] period_filtered;
            wire [10:0] period_after_tick;

            // TICK DECISION
            assign lost = referenced & (elapsed >= LOSS_LIMIT);
            assign seed = referenced & ~seeded & ~lost & ~port_reset[p];
            assign track = seeded & ~lost & ~port_reset[p];

            assign queue_load[20*p +: 20] = {seed, track, elapsed[11:0], frame_count[6*p +: 6]};

            // A soft reset starts in the cycle after a tick, while the pass may still need the port's state
            // of that tick. It is therefore held until the pass has finished, well inside the 16-cycle pulse.
            // It also waits out a cycle in which a division finishes, which owns the shared step value.
            assign clear = (port_reset[p] | reset_held) & ~pass_busy & ~divide_done;

            assign correct_here = correct_valid & (correct_port == p);
            assign bound_here = bound_valid & bound_update & (bound_port == p);
            assign depth_here = depth_valid & depth_update & (depth_port == p);
            assign divide_here = divide_active & divide_done & (divide_port == p) & step_due;

            assign state_load = correct_here | clear;
            assign term_load = (correct_here & (correct_seed | correct_track)) | clear;
            assign phase_load = bound_here | clear;
            assign depth_load = depth_here | clear;
            assign step_load = (correct_here & correct_seed) | divide_here | clear;

            // PERIOD FILTER
            // A measured period is filtered in the cycle after its frame start. A frame start in a tick cycle
            // thus already uses a kf written at that tick, and the tick itself takes the filtered value.
            // With p from 2557 to 2563, p - 2560 is the low four bits of p read as a signed number.
            assign in_range = (elapsed >= PERIOD_LOW) & (elapsed <= PERIOD_HIGH);
            assign measured = frame_start[p] & referenced & ~(tick & lost) & in_range;
            assign period_target = {measure_code, 8'd0};
            assign period_difference = period_target - {period_offset[10], period_offset};
            assign period_correction = $signed(period_difference) >>> kf;
            assign period_filtered = measure_valid ? period_offset + period_correction[10:0] : period_offset;
            assign period_after_tick = (tick & seed) ? 11'd0 : period_filtered;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    reset_held <= 1'b0;
                end else if (clear) begin
                    reset_held <= 1'b0;
                end else if (port_reset[p]) begin
                    reset_held <= 1'b1;
                end
            end

            // FRAME STARTS AND TICK
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    referenced <= 1'b0;
                    elapsed <= 13'd0;
                    measure_valid <= 1'b0;
                    measure_code <= 4'd0;
                    period_offset <= 11'd0;
                end else begin
                    if (clear) begin
                        referenced <= 1'b0;
                        elapsed <= 13'd0;
                    end else if (frame_start[p]) begin
                        referenced <= 1'b1;
                        elapsed <= 13'd1;
                    end else if (referenced) begin
                        elapsed <= elapsed + 13'd1;
                        if (tick & lost)
                            referenced <= 1'b0;
                    end

                    measure_valid <= measured;
                    measure_code <= elapsed[3:0];
                    period_offset <= period_after_tick;
                end
            end

            always @(posedge tick_clk or negedge rst_n) begin
                if (!rst_n)
                    tick_period <= 11'd0;
                else
                    tick_period <= period_after_tick;
            end

            // TRACKING PASS
            // Each group of port registers is written at most a few times per frame, so it sits behind
            // its own clock gate and loads the shared write value directly.
            wire state_clk;
            wire term_clk;
            wire phase_clk;
            wire depth_clk;
            wire step_clk;

            clock_gate u_state_gate (
                .clk(clk),
                .enable(state_load | gates_open),
                .test_enable(test_mode),
                .gated_clk(state_clk)
            );

            clock_gate u_term_gate (
                .clk(clk),
                .enable(term_load | gates_open),
                .test_enable(test_mode),
                .gated_clk(term_clk)
            );

            clock_gate u_phase_gate (
                .clk(clk),
                .enable(phase_load | gates_open),
                .test_enable(test_mode),
                .gated_clk(phase_clk)
            );

            clock_gate u_depth_gate (
                .clk(clk),
                .enable(depth_load | gates_open),
                .test_enable(test_mode),
                .gated_clk(depth_clk)
            );

            clock_gate u_step_gate (
                .clk(clk),
                .enable(step_load | gates_open),
                .test_enable(test_mode),
                .gated_clk(step_clk)
            );

            always @(posedge state_clk or negedge rst_n) begin
                if (!rst_n) begin
                    seeded <= 1'b0;
                    good <= 3'd0;
                    lock_state <= 1'b0;
                end else begin
                    seeded <= write_seeded;
                    good <= write_good;
                    lock_state <= write_lock;
                end
            end

            always @(posedge term_clk or negedge rst_n) begin
                if (!rst_n) begin
                    integral <= 24'd0;
                    phase_error <= 32'd0;
                end else begin
                    integral <= write_integral;
                    phase_error <= write_error;
                end
            end

            always @(posedge phase_clk or negedge rst_n) begin
                if (!rst_n)
                    phase <= 34'd0;
                else
                    phase <= write_phase;
            end

            always @(posedge depth_clk or negedge rst_n) begin
                if (!rst_n)
                    depth <= 7'd0;
                else
                    depth <= write_depth;
            end

            always @(posedge step_clk or negedge rst_n) begin
                if (!rst_n)
                    step <= STEP_RESET;
                else
                    step <= write_step;
            end

            // STEP FOR THE NEXT TICK
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    step_due <= 1'b0;
                end else if (clear) begin
                    step_due <= 1'b0;
                end else if (tick) begin
                    step_due <= track;
                end else if (divide_here) begin
                    step_due <= 1'b0;
                end
            end

            assign locked[p] = lock_state;
            assign read_phase[34*p +: 34] = phase;
            assign read_depth[7*p +: 7] = depth;
            assign read_mute[p] = ~lock_state;
            assign step_all[30*p +: 30] = step;
            assign integral_all[24*p +: 24] = integral;
            assign good_all[3*p +: 3] = good;
            assign tick_period_all[11*p +: 11] = tick_period;
            assign status_period[20*p +: 20] = period_value(tick_period);
            assign status_step[30*p +: 30] = step;
            assign status_error[32*p +: 32] = phase_error;

            if (p == 0) begin : configuration_port
                assign port0_lost = tick & lost;
            end
        end
    endgenerate

endmodule
