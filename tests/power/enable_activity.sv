`timescale 1ns/1ps

`define CORE bench.dut.u_core
`define ENGINE bench.dut.u_core.u_engine

module enable_activity;

    asrc_chip_tb bench ();

    // WINDOW
    // The default start is the sign-off power window's, 709,000 ns into the dense case. It runs to the bench's end.
    real from_ns = 709000.0;
    bit  window = 1'b0;
    longint cycles = 0;
    realtime first_ns = 0;
    realtime last_ns = 0;

    wire clk = `CORE.clk;

    initial begin
        void'($value$plusargs("from_ns=%f", from_ns));
        #(from_ns);
        window = 1'b1;
    end

    always @(posedge clk) begin
        if (window) begin
            if (cycles == 0)
                first_ns = $realtime;
            last_ns = $realtime;
            cycles++;
        end
    end

    final begin
        $display("ACTIVITY WINDOW %.0f ns to %.0f ns, %0d clk cycles", first_ns, last_ns, cycles);
        if (cycles == 0)
            $display("ACTIVITY FAIL empty window");
    end

    // ROUTE TABLE
    enable_counter #(.ORDER(100), .UNIT("route_table"), .GROUP("entries"), .WIDTH(672)) u_route_table (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_routes.route_write),
        .value(`ENGINE.u_routes.entries)
    );

    genvar slot;
    generate
        for (slot = 0; slot < 96; slot = slot + 1) begin : route_entries
            enable_counter #(.ORDER(101 + slot), .UNIT("route_table"), .GROUP("entry"), .INDEX(slot), .WIDTH(7)) u_entry (
                .clk(clk), .window(window),
                .enable(`ENGINE.u_routes.route_write && `ENGINE.u_routes.route_address == slot),
                .value(`ENGINE.u_routes.entries[7*slot +: 7])
            );
        end
    endgenerate

    // CONFIGURATION UNIT
    enable_counter #(.ORDER(300), .UNIT("config_unit"), .GROUP("host_word"), .WIDTH(32)) u_host_word (
        .clk(clk), .window(window),
        .enable(`CORE.u_config.word_valid & (`CORE.u_config.word_slot == 4'd15)),
        .value(`CORE.u_config.host_word)
    );

    enable_counter #(.ORDER(301), .UNIT("config_unit"), .GROUP("host_flags"), .WIDTH(5)) u_host_flags (
        .clk(clk), .window(window),
        .enable(1'b1),
        .value({`CORE.u_config.host_valid, `CORE.u_config.host_frame_start, `CORE.u_config.host_tick,
                `CORE.u_config.host_lost, `CORE.u_config.host_reset})
    );

    enable_counter #(.ORDER(302), .UNIT("config_unit"), .GROUP("parser"), .WIDTH(121)) u_parser (
        .clk(clk), .window(window),
        .enable(`CORE.u_config.host_valid | `CORE.u_config.host_tick | `CORE.u_config.host_frame_start
                | `CORE.u_config.host_reset | `CORE.u_config.host_lost),
        .value({`CORE.u_config.parse_state, `CORE.u_config.packet_opcode, `CORE.u_config.packet_argument,
                `CORE.u_config.packet_crc, `CORE.u_config.words_left, `CORE.u_config.tick_without_word,
                `CORE.u_config.data_first, `CORE.u_config.data_second})
    );

    enable_counter #(.ORDER(303), .UNIT("config_unit"), .GROUP("pending_command"), .WIDTH(21)) u_pending (
        .clk(clk), .window(window),
        .enable(`CORE.u_config.tick | `CORE.u_config.host_frame_start),
        .value({`CORE.u_config.pending_valid, `CORE.u_config.pending_opcode, `CORE.u_config.pending_argument})
    );

    enable_counter #(.ORDER(304), .UNIT("config_unit"), .GROUP("registers"), .WIDTH(45)) u_registers (
        .clk(clk), .window(window),
        .enable(`CORE.u_config.commit | `CORE.u_config.coef_done | (`CORE.u_config.soft_count != 5'd0)),
        .value({`CORE.u_config.coef_write_active, `CORE.u_config.coef_read_active, `CORE.u_config.gain_register,
                `CORE.u_config.lock_shift, `CORE.u_config.unlock_shift, `CORE.u_config.port_enable,
                `CORE.u_config.irq_mask, `CORE.u_config.soft_mask, `CORE.u_config.soft_count})
    );

    enable_counter #(.ORDER(305), .UNIT("config_unit"), .GROUP("irq_status"), .WIDTH(5)) u_irq (
        .clk(clk), .window(window),
        .enable(1'b1),
        .value({`CORE.u_config.irq_status, `CORE.u_config.irq})
    );

    enable_counter #(.ORDER(306), .UNIT("config_unit"), .GROUP("lock"), .WIDTH(1)) u_lock (
        .clk(clk), .window(window),
        .enable(`CORE.u_config.update_done),
        .value(`CORE.u_config.lock)
    );

    enable_counter #(.ORDER(307), .UNIT("config_unit"), .GROUP("answer"), .WIDTH(121)) u_answer (
        .clk(clk), .window(window),
        .enable(`CORE.u_config.commit | `CORE.u_config.answer_taken | `CORE.u_config.route_capture
                | `CORE.u_config.read_selected | `CORE.u_config.update_seen | `CORE.u_config.status_ready
                | `CORE.u_config.coef_done),
        .value({`CORE.u_config.answer_active, `CORE.u_config.answer_index, `CORE.u_config.answer_opcode,
                `CORE.u_config.answer_argument, `CORE.u_config.answer_first, `CORE.u_config.answer_second,
                `CORE.u_config.answer_crc, `CORE.u_config.tracker_capture, `CORE.u_config.step_capture})
    );

    enable_counter #(.ORDER(308), .UNIT("config_unit"), .GROUP("read_staging"), .WIDTH(68)) u_staging (
        .clk(clk), .window(window),
        .enable(1'b1),
        .value({`CORE.u_config.read_capture, `CORE.u_config.read_selected, `CORE.u_config.route_capture,
                `CORE.u_config.update_seen, `CORE.u_config.register_selected, `CORE.u_config.tracker_selected})
    );

    // TRANSMIT PORTS
    `define TX_PORT(port) \
    enable_counter #(.ORDER(400 + 3 * port), .UNIT("tx_port"), .GROUP("next_word"), .INDEX(port), .WIDTH(32)) u_tx``port``_next ( \
        .clk(clk), .window(window), \
        .enable(`ENGINE.fetch_load[port]), \
        .value(`ENGINE.u_tx``port``.next_word) \
    ); \
    enable_counter #(.ORDER(401 + 3 * port), .UNIT("tx_port"), .GROUP("shift"), .INDEX(port), .WIDTH(32)) u_tx``port``_shift ( \
        .clk(clk), .window(window), \
        .enable(`ENGINE.bit_phase == 3'd2), \
        .value(`ENGINE.u_tx``port``.shift) \
    ); \
    enable_counter #(.ORDER(402 + 3 * port), .UNIT("tx_port"), .GROUP("bclk"), .INDEX(port), .WIDTH(1)) u_tx``port``_bclk ( \
        .clk(clk), .window(window), \
        .enable(1'b1), \
        .value(`ENGINE.u_tx``port``.bclk) \
    );

    `TX_PORT(0)
    `TX_PORT(1)
    `TX_PORT(2)
    `TX_PORT(3)
    `TX_PORT(4)
    `TX_PORT(5)

    // READ SCHEDULER
    enable_counter #(.ORDER(500), .UNIT("read_scheduler"), .GROUP("window_snapshot"), .WIDTH(192)) u_snapshot (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_scheduler.window_start),
        .value({`ENGINE.u_scheduler.port_newest, `ENGINE.u_scheduler.port_fraction,
                `ENGINE.u_scheduler.port_depth, `ENGINE.u_scheduler.port_mute})
    );

    enable_counter #(.ORDER(501), .UNIT("read_scheduler"), .GROUP("group_setup"), .WIDTH(49)) u_group_setup (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_scheduler.group_load),
        .value({`ENGINE.u_scheduler.active, `ENGINE.u_scheduler.group, `ENGINE.u_scheduler.lane_bank,
                `ENGINE.u_scheduler.lane_index, `ENGINE.u_scheduler.lane_newest, `ENGINE.u_scheduler.lane_depth,
                `ENGINE.u_scheduler.lane_mute})
    );

    enable_counter #(.ORDER(502), .UNIT("read_scheduler"), .GROUP("tap"), .WIDTH(5)) u_tap (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_scheduler.active),
        .value(`ENGINE.u_scheduler.tap)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : request_banks
            enable_counter #(.ORDER(503 + bank), .UNIT("read_scheduler"), .GROUP("request_address"), .INDEX(bank), .WIDTH(9)) u_address (
                .clk(clk), .window(window),
                .enable(`ENGINE.u_scheduler.banks[bank].wanted),
                .value(`ENGINE.u_scheduler.request_address[9*bank +: 9])
            );
        end
    endgenerate

    enable_counter #(.ORDER(509), .UNIT("read_scheduler"), .GROUP("request_stage"), .WIDTH(26)) u_request_stage (
        .clk(clk), .window(window),
        .enable(1'b1),
        .value({`ENGINE.u_scheduler.request_valid, `ENGINE.u_scheduler.request_control})
    );

    // COEFFICIENT READER
    enable_counter #(.ORDER(600), .UNIT("coef_reader"), .GROUP("request_setup"), .WIDTH(13)) u_request_setup (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_coef.request_load),
        .value({`ENGINE.u_coef.request_active, `ENGINE.u_coef.request_group, `ENGINE.u_coef.request_phase})
    );

    enable_counter #(.ORDER(601), .UNIT("coef_reader"), .GROUP("request_position"), .WIDTH(5)) u_request_position (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_coef.request_active),
        .value(`ENGINE.u_coef.request_position)
    );

    enable_counter #(.ORDER(602), .UNIT("coef_reader"), .GROUP("sram_address"), .WIDTH(9)) u_coef_address (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_coef.request_valid | `ENGINE.u_coef.init_write | `ENGINE.u_coef.config_accept),
        .value(`ENGINE.u_coef.sram_address)
    );

    enable_counter #(.ORDER(603), .UNIT("coef_reader"), .GROUP("sram_data"), .WIDTH(64)) u_coef_data (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_coef.init_write | `ENGINE.u_coef.config_accept),
        .value(`ENGINE.u_coef.sram_data)
    );

    enable_counter #(.ORDER(604), .UNIT("coef_reader"), .GROUP("lower_next"), .WIDTH(64)) u_lower_next (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_coef.stream_captured & ~`ENGINE.u_coef.upper_captured),
        .value(`ENGINE.u_coef.lower_next)
    );

    enable_counter #(.ORDER(605), .UNIT("coef_reader"), .GROUP("phase_words"), .WIDTH(128)) u_phase_words (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_coef.stream_captured & `ENGINE.u_coef.upper_captured),
        .value({`ENGINE.u_coef.lower_word, `ENGINE.u_coef.upper_word})
    );

    enable_counter #(.ORDER(606), .UNIT("coef_reader"), .GROUP("tap_selection"), .WIDTH(32)) u_tap_selection (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_coef.select_load | (`ENGINE.u_coef.select_active & (`ENGINE.u_coef.select_tap == 5'd0))),
        .value({`ENGINE.u_coef.select_active, `ENGINE.u_coef.select_group, `ENGINE.u_coef.select_last_phase,
                `ENGINE.u_coef.lane_alpha})
    );

    enable_counter #(.ORDER(607), .UNIT("coef_reader"), .GROUP("select_tap"), .WIDTH(5)) u_select_tap (
        .clk(clk), .window(window),
        .enable(`ENGINE.u_coef.select_active),
        .value(`ENGINE.u_coef.select_tap)
    );

    enable_counter #(.ORDER(608), .UNIT("coef_reader"), .GROUP("capture"), .WIDTH(64)) u_coef_capture (
        .clk(clk), .window(window),
        .enable(1'b1),
        .value(`ENGINE.u_coef.capture)
    );

    // BANK WRITER
    genvar port;
    generate
        for (port = 0; port < 6; port = port + 1) begin : writer_ports
            enable_counter #(.ORDER(700 + port), .UNIT("bank_writer"), .GROUP("pending"), .INDEX(port), .WIDTH(37)) u_pending (
                .clk(clk), .window(window),
                .enable(`CORE.u_bank_writer.word_valid[port]),
                .value({`CORE.u_bank_writer.pending_bank[3*port +: 3], `CORE.u_bank_writer.pending_address[9*port +: 9],
                        `CORE.u_bank_writer.pending_half[port], `CORE.u_bank_writer.pending_sample[24*port +: 24]})
            );
        end

        for (bank = 0; bank < 6; bank = bank + 1) begin : writer_banks
            enable_counter #(.ORDER(710 + bank), .UNIT("bank_writer"), .GROUP("offer"), .INDEX(bank), .WIDTH(34)) u_offer (
                .clk(clk), .window(window),
                .enable(~`CORE.u_bank_writer.bw_valid[bank] & `CORE.u_bank_writer.chosen_valid[bank]),
                .value({`CORE.u_bank_writer.offer_address[9*bank +: 9], `CORE.u_bank_writer.offer_half[bank],
                        `CORE.u_bank_writer.offer_sample[24*bank +: 24]})
            );

            enable_counter #(.ORDER(720 + bank), .UNIT("bank_writer"), .GROUP("accepted_write"), .INDEX(bank), .WIDTH(1)) u_accepted (
                .clk(clk), .window(window),
                .enable(`CORE.u_bank_writer.bw_accept[bank]),
                .value(`CORE.u_bank_writer.bw_valid[bank])
            );
        end
    endgenerate

    // BANK PORTS
    `define BANK_PORT(bank) \
    enable_counter #(.ORDER(800 + 2 * bank), .UNIT("bank_port"), .GROUP("stage1_address"), .INDEX(bank), .WIDTH(9)) u_bank``bank``_address ( \
        .clk(clk), .window(window), \
        .enable(`ENGINE.u_bank``bank``.request_valid | `ENGINE.u_bank``bank``.init_write | `ENGINE.u_bank``bank``.write_accept), \
        .value(`ENGINE.u_bank``bank``.sram_address) \
    ); \
    enable_counter #(.ORDER(801 + 2 * bank), .UNIT("bank_port"), .GROUP("stage1_write"), .INDEX(bank), .WIDTH(128)) u_bank``bank``_write ( \
        .clk(clk), .window(window), \
        .enable(`ENGINE.u_bank``bank``.init_write | `ENGINE.u_bank``bank``.write_accept), \
        .value({`ENGINE.u_bank``bank``.sram_data, `ENGINE.u_bank``bank``.sram_mask}) \
    );

    `BANK_PORT(0)
    `BANK_PORT(1)
    `BANK_PORT(2)
    `BANK_PORT(3)
    `BANK_PORT(4)
    `BANK_PORT(5)

endmodule
