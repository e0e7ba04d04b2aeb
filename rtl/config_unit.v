// Configuration packets, registers, interrupt and lock output.
module config_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         tick,
    input  wire         word_valid,
    input  wire [31:0]  word,
    input  wire [3:0]   word_slot,
    input  wire         frame_start,
    input  wire         source_lost,
    input  wire [5:0]   locked,
    input  wire [5:0]   update_locked,
    input  wire         update_change,
    input  wire         update_done,
    input  wire [119:0] status_period,
    input  wire [179:0] status_step,
    input  wire [191:0] status_error,
    input  wire         status_ready,
    input  wire [15:0]  compute_cycles,
    output wire [11:0]  gain,
    output wire [9:0]   lock_level,
    output wire [5:0]   soft_reset,
    output wire         coef_write,
    output wire         coef_read,
    output wire [8:0]   coef_address,
    output wire [63:0]  coef_data,
    input  wire         coef_done,
    input  wire [63:0]  coef_read_data,
    output wire         route_write,
    output wire [6:0]   route_address,
    output wire [6:0]   route_data,
    input  wire [6:0]   route_read_data,
    output reg  [31:0]  answer_word,
    input  wire         answer_taken,
    output reg          irq,
    output reg          lock
);

    localparam [7:0]  HOST_MARKER = 8'hA5;
    localparam [7:0]  ANSWER_MARKER = 8'h5A;
    localparam [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
    localparam [31:0] CRC_START = 32'hFFFF_FFFF;

    localparam [3:0] WRITE_ROUTE = 4'h1;
    localparam [3:0] WRITE_COEF = 4'h2;
    localparam [3:0] WRITE_REGISTER = 4'h3;
    localparam [3:0] READ_REGISTER = 4'h4;
    localparam [3:0] READ_ROUTE = 4'h5;
    localparam [3:0] READ_COEF = 4'h6;

    localparam [15:0] GAIN_ADDRESS = 16'h0000;
    localparam [15:0] LOCK_LEVEL_ADDRESS = 16'h0001;
    localparam [15:0] PORT_ENABLE_ADDRESS = 16'h0002;
    localparam [15:0] IRQ_MASK_ADDRESS = 16'h0003;
    localparam [15:0] IRQ_STATUS_ADDRESS = 16'h0004;
    localparam [15:0] SOFT_RESET_ADDRESS = 16'h0005;
    localparam [15:0] LOCK_STATUS_ADDRESS = 16'h0006;
    localparam [15:0] COMPUTE_CYCLES_ADDRESS = 16'h0007;

    localparam [1:0] PARSE_IDLE = 2'd0;
    localparam [1:0] PARSE_DATA = 2'd1;
    localparam [1:0] PARSE_CHECK = 2'd2;
    localparam [1:0] PARSE_ACCEPT = 2'd3;

    // CRC OF ONE WORD, MOST SIGNIFICANT BIT FIRST
    function [31:0] crc_word;
        input [31:0] crc;
        input [31:0] data;
        integer i;
        reg feedback;
        begin
            crc_word = crc;
            for (i = 31; i >= 0; i = i - 1) begin
                feedback = crc_word[31] ^ data[i];
                crc_word = {crc_word[30:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 32'd0);
            end
        end
    endfunction

    function [1:0] data_words;
        input [3:0] opcode;
        begin
            case (opcode)
                WRITE_ROUTE: data_words = 2'd1;
                WRITE_COEF: data_words = 2'd2;
                WRITE_REGISTER: data_words = 2'd1;
                default: data_words = 2'd0;
            endcase
        end
    endfunction

    // REGISTERS
    reg [11:0] gain_register;
    reg [4:0]  lock_shift;
    reg [4:0]  unlock_shift;
    reg [5:0]  port_enable;
    reg [3:0]  irq_mask;
    reg [3:0]  irq_status;
    reg [5:0]  soft_mask;
    reg [4:0]  soft_count;
    reg [5:0]  soft_pulse;

    assign gain = gain_register;
    assign lock_level = {unlock_shift, lock_shift};
    // Each soft reset leaves a flip-flop of its own, because it also clears a receive BCLK domain asynchronously
    // and decode logic could glitch. test_mode only gates it, as a constant.
    assign soft_reset = test_mode ? 6'd0 : soft_pulse;

    // HOST WORD REGISTER
    // Every parser input is taken one cycle late, so their order is kept. The slot word is held by its
    // receive port until acknowledged, so the extra cycle keeps the port's register out of the CRC path.
    reg        host_valid;
    reg [31:0] host_word;
    reg        host_frame_start;
    reg        host_tick;
    reg        host_lost;
    reg        host_reset;

    wire host_load;

    assign host_load = word_valid & (word_slot == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_valid <= 1'b0;
            host_frame_start <= 1'b0;
            host_tick <= 1'b0;
            host_lost <= 1'b0;
            host_reset <= 1'b0;
        end else begin
            host_valid <= host_load;
            host_frame_start <= frame_start;
            host_tick <= tick;
            host_lost <= source_lost;
            host_reset <= soft_reset[0];
        end
    end

    // PARSER
    reg [1:0]  parse_state;
    reg [3:0]  packet_opcode;
    reg [15:0] packet_argument;
    reg [31:0] packet_crc;
    reg [1:0]  words_left;
    reg [1:0]  ticks_without_word;
    reg [31:0] data_first;
    reg [31:0] data_second;

    wire [31:0] packet_crc_next;
    wire        drop_packet;
    wire        accept;
    wire        known_opcode;
    wire        read_opcode;

    assign packet_crc_next = crc_word((parse_state == PARSE_IDLE) ? CRC_START : packet_crc, host_word);

    // A packet in progress is lost with port 0's reset or source, or at the third tick without a word. Two
    // ticks are 2,560 cycles apart, less than the gap between two words of a slow port 0.
    assign drop_packet = (parse_state != PARSE_IDLE) &
                         (host_reset | host_lost | (host_tick & (ticks_without_word == 2'd2) & ~host_valid));

    assign accept = (parse_state == PARSE_ACCEPT) & host_frame_start & ~drop_packet;
    assign known_opcode = (packet_opcode >= WRITE_ROUTE) & (packet_opcode <= READ_COEF);
    assign read_opcode = (packet_opcode >= READ_REGISTER) & (packet_opcode <= READ_COEF);

    // COMMANDS
    reg        pending_valid;
    reg [3:0]  pending_opcode;
    reg [15:0] pending_argument;
    reg        coef_write_active;
    reg        coef_read_active;

    wire commit;
    wire commit_register_write;
    wire commit_coef_write;
    wire commit_coef_read;
    wire commit_read;

    assign commit = tick & pending_valid;
    assign commit_register_write = commit & (pending_opcode == WRITE_REGISTER);
    assign commit_coef_write = commit & (pending_opcode == WRITE_COEF) & (pending_argument < 16'd512);
    assign commit_coef_read = commit & (pending_opcode == READ_COEF) & (pending_argument < 16'd512);
    assign commit_read = commit & (pending_opcode >= READ_REGISTER) & (pending_opcode <= READ_COEF);

    // SOFT RESET PULSE
    wire       soft_write;
    wire [5:0] soft_mask_next;
    wire [4:0] soft_count_next;

    assign soft_write = commit_register_write & (pending_argument == SOFT_RESET_ADDRESS);
    assign soft_mask_next = soft_write ? data_second[5:0] : soft_mask;
    assign soft_count_next = soft_write ? 5'd16 :
                             (commit_register_write | (soft_count == 5'd0)) ? soft_count : soft_count - 5'd1;

    assign route_write = commit & (pending_opcode == WRITE_ROUTE) & (pending_argument < 16'd96);
    assign route_address = pending_argument[6:0];
    assign route_data = data_second[6:0];

    assign coef_write = coef_write_active | commit_coef_write;
    assign coef_read = coef_read_active | commit_coef_read;
    assign coef_address = pending_argument[8:0];
    assign coef_data = {data_first, data_second};

    // ANSWER
    reg        answer_active;
    reg [1:0]  answer_index;
    reg [3:0]  answer_opcode;
    reg [15:0] answer_argument;
    reg [31:0] answer_first;

    // The selected register and tracker values pass one register before the answer, because the tracker sits
    // across the die and its status buses are wide. The answer is sent more than a thousand cycles later.
    reg [31:0] register_selected;
    reg [31:0] tracker_selected;
    reg        read_selected;
    reg        route_capture;
    reg        update_seen;
    reg [31:0] answer_second;
    reg [31:0] answer_crc;
    reg        read_capture;
    reg        tracker_capture;
    reg        step_capture;

    // EVENTS
    wire lock_change;
    wire crc_error;
    wire lost_word;
    wire command_error;

    assign lock_change = update_done & update_change;
    assign crc_error = (parse_state == PARSE_CHECK) & host_valid & ~drop_packet & (host_word != packet_crc);
    assign lost_word = drop_packet;
    assign command_error = accept & (~known_opcode | (read_opcode & answer_active));

    // INTERRUPT
    // irq is loaded from the next flags and mask, so it changes with IRQ_STATUS and leaves from a register.
    wire       status_write;
    wire       mask_write;
    wire [3:0] irq_events;
    wire [3:0] irq_kept;
    wire [3:0] irq_status_next;
    wire [3:0] irq_mask_next;

    assign status_write = commit_register_write & (pending_argument == IRQ_STATUS_ADDRESS);
    assign mask_write = commit_register_write & (pending_argument == IRQ_MASK_ADDRESS);
    assign irq_events = {command_error, lost_word, crc_error, lock_change};
    assign irq_kept = status_write ? irq_status & ~data_second[3:0] : irq_status;
    assign irq_status_next = irq_kept | irq_events;
    assign irq_mask_next = mask_write ? data_second[3:0] : irq_mask;

    // REGISTER READ
    // Plain registers are read in the cycle after the tick. Tracker values are read when the tracking pass
    // has finished (update_done), and a step when every division is done (status_ready).
    reg [31:0] register_value;
    reg [31:0] tracker_value;

    wire [2:0] status_port;
    wire       port_address;
    wire       status_address;
    wire       tracker_address;
    wire       step_address;

    assign status_port = answer_argument[2:0];
    assign port_address = (pending_argument[2:0] < 3'd6);
    assign status_address = (pending_argument[15:3] == 13'h0002) | (pending_argument[15:3] == 13'h0004);
    assign tracker_address = (pending_argument == LOCK_STATUS_ADDRESS) | (status_address & port_address);
    assign step_address = (pending_argument[15:3] == 13'h0003) & port_address;

    always @* begin
        register_value = 32'd0;
        case (answer_argument)
            GAIN_ADDRESS: register_value = {20'd0, gain_register};
            LOCK_LEVEL_ADDRESS: register_value = {19'd0, unlock_shift, 3'd0, lock_shift};
            PORT_ENABLE_ADDRESS: register_value = {26'd0, port_enable};
            IRQ_MASK_ADDRESS: register_value = {28'd0, irq_mask};
            IRQ_STATUS_ADDRESS: register_value = {28'd0, irq_status};
            COMPUTE_CYCLES_ADDRESS: register_value = {16'd0, compute_cycles};
            default: register_value = 32'd0;
        endcase
    end

    always @* begin
        tracker_value = {26'd0, locked};
        if (answer_argument[15:3] == 13'h0002)
            tracker_value = {12'd0, status_period[20*status_port +: 20]};
        if (answer_argument[15:3] == 13'h0004)
            tracker_value = status_error[32*status_port +: 32];
    end

    // ANSWER WORDS
    wire [1:0] answer_last;

    assign answer_last = (answer_opcode == READ_COEF) ? 2'd3 : 2'd2;

    always @* begin
        answer_word = 32'd0;
        if (answer_active) begin
            case (answer_index)
                2'd0: answer_word = {ANSWER_MARKER, answer_opcode, 4'h0, answer_argument};
                2'd1: answer_word = answer_first;
                2'd2: answer_word = (answer_opcode == READ_COEF) ? answer_second : answer_crc;
                default: answer_word = answer_crc;
            endcase
        end
    end

    // CLOCK GATES
    // Packets arrive at one word per frame, so every register group that only changes with a packet, a tick or a
    // frame start sits behind a gate. The gates are open during reset and in the cycle after it, when no register's
    // own load condition holds.
    reg  gates_open;
    wire host_clk;
    wire parser_clk;
    wire pending_clk;
    wire register_clk;
    wire answer_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gates_open <= 1'b1;
        else
            gates_open <= 1'b0;
    end

    clock_gate u_host_gate (
        .clk(clk),
        .enable(host_load | gates_open),
        .test_enable(test_mode),
        .gated_clk(host_clk)
    );

    // The parser only moves on a slot word, a tick, a frame start or a loss or reset of port 0.
    clock_gate u_parser_gate (
        .clk(clk),
        .enable(host_valid | host_tick | host_frame_start | host_reset | host_lost | gates_open),
        .test_enable(test_mode),
        .gated_clk(parser_clk)
    );

    // A packet is accepted only at a frame start, and a pending command is cleared at the tick.
    clock_gate u_pending_gate (
        .clk(clk),
        .enable(tick | host_frame_start | gates_open),
        .test_enable(test_mode),
        .gated_clk(pending_clk)
    );

    clock_gate u_register_gate (
        .clk(clk),
        .enable(commit | coef_done | (soft_count != 5'd0) | gates_open),
        .test_enable(test_mode),
        .gated_clk(register_clk)
    );

    clock_gate u_answer_gate (
        .clk(clk),
        .enable(commit | answer_taken | route_capture | read_selected | update_seen | status_ready | coef_done
                | gates_open),
        .test_enable(test_mode),
        .gated_clk(answer_clk)
    );

    // HOST WORD
    always @(posedge host_clk or negedge rst_n) begin
        if (!rst_n)
            host_word <= 32'd0;
        else if (host_load)
            host_word <= word;
    end

    // PARSER STATE
    always @(posedge parser_clk or negedge rst_n) begin
        if (!rst_n) begin
            parse_state <= PARSE_IDLE;
            packet_opcode <= 4'd0;
            packet_argument <= 16'd0;
            packet_crc <= CRC_START;
            words_left <= 2'd0;
            ticks_without_word <= 2'd0;
            data_first <= 32'd0;
            data_second <= 32'd0;
        end else begin
            if (host_valid)
                ticks_without_word <= 2'd0;
            else if (host_tick & (parse_state != PARSE_IDLE))
                ticks_without_word <= ticks_without_word + 2'd1;

            if (drop_packet) begin
                parse_state <= PARSE_IDLE;
                ticks_without_word <= 2'd0;
            end else begin
                case (parse_state)
                    PARSE_IDLE: begin
                        if (host_valid && host_word[31:24] == HOST_MARKER) begin
                            packet_opcode <= host_word[23:20];
                            packet_argument <= host_word[15:0];
                            packet_crc <= packet_crc_next;
                            words_left <= data_words(host_word[23:20]);
                            parse_state <= (data_words(host_word[23:20]) == 2'd0) ? PARSE_CHECK : PARSE_DATA;
                        end
                    end
                    PARSE_DATA: begin
                        if (host_valid) begin
                            data_first <= data_second;
                            data_second <= host_word;
                            packet_crc <= packet_crc_next;
                            words_left <= words_left - 2'd1;
                            if (words_left == 2'd1)
                                parse_state <= PARSE_CHECK;
                        end
                    end
                    PARSE_CHECK: begin
                        if (host_valid)
                            parse_state <= (host_word == packet_crc) ? PARSE_ACCEPT : PARSE_IDLE;
                    end
                    default: begin
                        if (host_frame_start)
                            parse_state <= PARSE_IDLE;
                    end
                endcase
            end
        end
    end

    // COMMAND EXECUTION
    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_opcode <= 4'd0;
            pending_argument <= 16'd0;
        end else begin
            if (tick)
                pending_valid <= 1'b0;
            if (accept & known_opcode & ~(read_opcode & answer_active)) begin
                pending_valid <= 1'b1;
                pending_opcode <= packet_opcode;
                pending_argument <= packet_argument;
            end
        end
    end

    // The mask loads its own next value, which only differs from it in a mask write at a commit.
    always @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_write_active <= 1'b0;
            coef_read_active <= 1'b0;
            gain_register <= 12'h494;
            lock_shift <= 5'd6;
            unlock_shift <= 5'd2;
            port_enable <= 6'h3F;
            irq_mask <= 4'hF;
            soft_mask <= 6'd0;
            soft_count <= 5'd0;
            soft_pulse <= 6'd0;
        end else begin
            if (coef_done) begin
                coef_write_active <= 1'b0;
                coef_read_active <= 1'b0;
            end else begin
                if (commit_coef_write)
                    coef_write_active <= 1'b1;
                if (commit_coef_read)
                    coef_read_active <= 1'b1;
            end

            if (commit_register_write) begin
                case (pending_argument)
                    GAIN_ADDRESS: gain_register <= data_second[11:0];
                    LOCK_LEVEL_ADDRESS: begin
                        lock_shift <= data_second[4:0];
                        unlock_shift <= data_second[12:8];
                    end
                    PORT_ENABLE_ADDRESS: port_enable <= data_second[5:0];
                    default: begin
                    end
                endcase
            end

            soft_mask <= soft_mask_next;
            soft_count <= soft_count_next;
            soft_pulse <= (soft_count_next != 5'd0) ? soft_mask_next : 6'd0;

            irq_mask <= irq_mask_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq <= 1'b0;
            lock <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq <= |(irq_status_next & irq_mask_next);

            if (update_done)
                lock <= &(update_locked | ~port_enable);
        end
    end

    // ANSWER SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_capture <= 1'b0;
            read_selected <= 1'b0;
            route_capture <= 1'b0;
            register_selected <= 32'd0;
            tracker_selected <= 32'd0;
            update_seen <= 1'b0;
        end else begin
            read_capture <= commit_read & (pending_opcode == READ_REGISTER);
            read_selected <= read_capture;
            route_capture <= commit_read & (pending_opcode == READ_ROUTE) & (pending_argument < 16'd96);
            register_selected <= register_value;
            tracker_selected <= tracker_value;
            update_seen <= update_done;
        end
    end

    always @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_active <= 1'b0;
            answer_index <= 2'd0;
            answer_opcode <= 4'd0;
            answer_argument <= 16'd0;
            answer_first <= 32'd0;
            answer_second <= 32'd0;
            answer_crc <= CRC_START;
            tracker_capture <= 1'b0;
            step_capture <= 1'b0;
        end else begin
            if (commit_read) begin
                answer_active <= 1'b1;
                answer_index <= 2'd0;
                answer_opcode <= pending_opcode;
                answer_argument <= pending_argument;
                answer_first <= 32'd0;
                answer_second <= 32'd0;
                answer_crc <= CRC_START;
                tracker_capture <= (pending_opcode == READ_REGISTER) & tracker_address;
                step_capture <= (pending_opcode == READ_REGISTER) & step_address;
            end else if (answer_active & answer_taken) begin
                answer_crc <= crc_word(answer_crc, answer_word);
                answer_index <= answer_index + 2'd1;
                if (answer_index == answer_last)
                    answer_active <= 1'b0;
            end

            if (route_capture)
                answer_first <= {25'd0, route_read_data};
            if (read_selected)
                answer_first <= register_selected;
            if (tracker_capture & update_seen) begin
                answer_first <= tracker_selected;
                tracker_capture <= 1'b0;
            end
            if (step_capture & status_ready) begin
                answer_first <= {2'd0, status_step[30*status_port +: 30]};
                step_capture <= 1'b0;
            end
            if (coef_read & coef_done) begin
                answer_first <= coef_read_data[63:32];
                answer_second <= coef_read_data[31:0];
            end
        end
    end

endmodule
