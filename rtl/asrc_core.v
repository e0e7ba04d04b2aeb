// Core partition of the six-port TDM16 router and rate converter.
module asrc_core (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       rx0_bclk,
    input  wire       rx0_fsync,
    input  wire       rx0_sdin,
    input  wire       rx1_bclk,
    input  wire       rx1_fsync,
    input  wire       rx1_sdin,
    input  wire       rx2_bclk,
    input  wire       rx2_fsync,
    input  wire       rx2_sdin,
    input  wire       rx3_bclk,
    input  wire       rx3_fsync,
    input  wire       rx3_sdin,
    input  wire       rx4_bclk,
    input  wire       rx4_fsync,
    input  wire       rx4_sdin,
    input  wire       rx5_bclk,
    input  wire       rx5_fsync,
    input  wire       rx5_sdin,
    output wire       tx0_bclk,
    output wire       tx0_fsync,
    output wire       tx0_sdout,
    output wire       tx1_bclk,
    output wire       tx1_fsync,
    output wire       tx1_sdout,
    output wire       tx2_bclk,
    output wire       tx2_fsync,
    output wire       tx2_sdout,
    output wire       tx3_bclk,
    output wire       tx3_fsync,
    output wire       tx3_sdout,
    output wire       tx4_bclk,
    output wire       tx4_fsync,
    output wire       tx4_sdout,
    output wire       tx5_bclk,
    output wire       tx5_fsync,
    output wire       tx5_sdout,
    output wire       irq,
    output wire       lock,
    input  wire       test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire       scan_en,
    input  wire [3:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0] scan_out
);

    localparam LANES = 2;

    // SCAN OUTPUTS
    // Each chain's last flop is joined to its gate at placement. Outside test mode the pins stay low, so they carry
    // no activity into the 10 pF pads in functional operation.
    genvar chain;
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_scan_out
            scan_out_gate u_gate (
                .chain_out(1'b0),
                .test_mode(test_mode),
                .scan_out (scan_out[chain])
            );
        end
    endgenerate

    // CORE RESET
    // The synchronized reset releases the transmit BCLK registers, and one edge later the rest of the core. The
    // first BCLK pulse after a release is then two cycles long, as every later one.
    wire pad_rst_n;
    wire core_rst_n;
    reg  core_release;

    reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_n_out(pad_rst_n)
    );

    always @(posedge clk or negedge pad_rst_n) begin
        if (!pad_rst_n)
            core_release <= 1'b0;
        else
            core_release <= 1'b1;
    end

    // In test mode the pin drives the core directly, as in the synchronizer.
    assign core_rst_n = test_mode ? rst_n : core_release;

    // RECEIVE CLOCKS
    wire [5:0] rx_bclk;
    wire [5:0] rx_fsync;
    wire [5:0] rx_sdin;
    wire [5:0] rx_clock;

    assign rx_bclk[0] = rx0_bclk;
    assign rx_bclk[1] = rx1_bclk;
    assign rx_bclk[2] = rx2_bclk;
    assign rx_bclk[3] = rx3_bclk;
    assign rx_bclk[4] = rx4_bclk;
    assign rx_bclk[5] = rx5_bclk;
    assign rx_fsync[0] = rx0_fsync;
    assign rx_fsync[1] = rx1_fsync;
    assign rx_fsync[2] = rx2_fsync;
    assign rx_fsync[3] = rx3_fsync;
    assign rx_fsync[4] = rx4_fsync;
    assign rx_fsync[5] = rx5_fsync;
    assign rx_sdin[0] = rx0_sdin;
    assign rx_sdin[1] = rx1_sdin;
    assign rx_sdin[2] = rx2_sdin;
    assign rx_sdin[3] = rx3_sdin;
    assign rx_sdin[4] = rx4_sdin;
    assign rx_sdin[5] = rx5_sdin;

    clock_mux u_rx_clock0 (
        .clk0(rx_bclk[0]),
        .clk1(clk),
        .select(test_mode),
        .clk_out(rx_clock[0])
    );

    clock_mux u_rx_clock1 (
        .clk0(rx_bclk[1]),
        .clk1(clk),
        .select(test_mode),
        .clk_out(rx_clock[1])
    );

    clock_mux u_rx_clock2 (
        .clk0(rx_bclk[2]),
        .clk1(clk),
        .select(test_mode),
        .clk_out(rx_clock[2])
    );

    clock_mux u_rx_clock3 (
        .clk0(rx_bclk[3]),
        .clk1(clk),
        .select(test_mode),
        .clk_out(rx_clock[3])
    );

    clock_mux u_rx_clock4 (
        .clk0(rx_bclk[4]),
        .clk1(clk),
        .select(test_mode),
        .clk_out(rx_clock[4])
    );

    clock_mux u_rx_clock5 (
        .clk0(rx_bclk[5]),
        .clk1(clk),
        .select(test_mode),
        .clk_out(rx_clock[5])
    );

    // RECEIVE PORTS
    wire [5:0]   soft_reset;
    wire [5:0]   ack_toggle;
    wire [5:0]   frame_toggle;
    wire [5:0]   word_toggle;
    wire [143:0] word_sample;    // bits 31:8 of each port's slot word
    wire [7:0]   config_low;     // bits 7:0 of port 0's slot word
    wire [23:0]  word_slot;

    // Only port 0 keeps the low byte of its slot words, because its slot 15 carries the configuration packets.
    rx_port u_rx0 (
        .bclk(rx_clock[0]),
        .rst_n(rst_n),
        .soft_reset(soft_reset[0]),
        .test_mode(test_mode),
        .fsync(rx_fsync[0]),
        .sdin(rx_sdin[0]),
        .ack_toggle(ack_toggle[0]),
        .frame_toggle(frame_toggle[0]),
        .word_toggle(word_toggle[0]),
        .word_data({word_sample[23:0], config_low}),
        .word_slot(word_slot[3:0])
    );

    rx_port #(
        .WORD_WIDTH(24)
    ) u_rx1 (
        .bclk(rx_clock[1]),
        .rst_n(rst_n),
        .soft_reset(soft_reset[1]),
        .test_mode(test_mode),
        .fsync(rx_fsync[1]),
        .sdin(rx_sdin[1]),
        .ack_toggle(ack_toggle[1]),
        .frame_toggle(frame_toggle[1]),
        .word_toggle(word_toggle[1]),
        .word_data(word_sample[47:24]),
        .word_slot(word_slot[7:4])
    );

    rx_port #(
        .WORD_WIDTH(24)
    ) u_rx2 (
        .bclk(rx_clock[2]),
        .rst_n(rst_n),
        .soft_reset(soft_reset[2]),
        .test_mode(test_mode),
        .fsync(rx_fsync[2]),
        .sdin(rx_sdin[2]),
        .ack_toggle(ack_toggle[2]),
        .frame_toggle(frame_toggle[2]),
        .word_toggle(word_toggle[2]),
        .word_data(word_sample[71:48]),
        .word_slot(word_slot[11:8])
    );

    rx_port #(
        .WORD_WIDTH(24)
    ) u_rx3 (
        .bclk(rx_clock[3]),
        .rst_n(rst_n),
        .soft_reset(soft_reset[3]),
        .test_mode(test_mode),
        .fsync(rx_fsync[3]),
        .sdin(rx_sdin[3]),
        .ack_toggle(ack_toggle[3]),
        .frame_toggle(frame_toggle[3]),
        .word_toggle(word_toggle[3]),
        .word_data(word_sample[95:72]),
        .word_slot(word_slot[15:12])
    );

    rx_port #(
        .WORD_WIDTH(24)
    ) u_rx4 (
        .bclk(rx_clock[4]),
        .rst_n(rst_n),
        .soft_reset(soft_reset[4]),
        .test_mode(test_mode),
        .fsync(rx_fsync[4]),
        .sdin(rx_sdin[4]),
        .ack_toggle(ack_toggle[4]),
        .frame_toggle(frame_toggle[4]),
        .word_toggle(word_toggle[4]),
        .word_data(word_sample[119:96]),
        .word_slot(word_slot[19:16])
    );

    rx_port #(
        .WORD_WIDTH(24)
    ) u_rx5 (
        .bclk(rx_clock[5]),
        .rst_n(rst_n),
        .soft_reset(soft_reset[5]),
        .test_mode(test_mode),
        .fsync(rx_fsync[5]),
        .sdin(rx_sdin[5]),
        .ack_toggle(ack_toggle[5]),
        .frame_toggle(frame_toggle[5]),
        .word_toggle(word_toggle[5]),
        .word_data(word_sample[143:120]),
        .word_slot(word_slot[23:20])
    );

    // CROSSINGS INTO THE CORE CLOCK
    wire         init_done;
    wire [5:0]   frame_start;
    wire [5:0]   word_valid;
    wire [35:0]  frame_count;

    // The slot word and slot number are read straight from the port registers, which hold them until the
    // acknowledge returns.
    rx_crossing u_rxc0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .init_done(init_done),
        .port_reset(soft_reset[0]),
        .frame_toggle(frame_toggle[0]),
        .word_toggle(word_toggle[0]),
        .ack_toggle(ack_toggle[0]),
        .frame_start(frame_start[0]),
        .word_valid(word_valid[0]),
        .frame_count(frame_count[5:0])
    );

    rx_crossing u_rxc1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .init_done(init_done),
        .port_reset(soft_reset[1]),
        .frame_toggle(frame_toggle[1]),
        .word_toggle(word_toggle[1]),
        .ack_toggle(ack_toggle[1]),
        .frame_start(frame_start[1]),
        .word_valid(word_valid[1]),
        .frame_count(frame_count[11:6])
    );

    rx_crossing u_rxc2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .init_done(init_done),
        .port_reset(soft_reset[2]),
        .frame_toggle(frame_toggle[2]),
        .word_toggle(word_toggle[2]),
        .ack_toggle(ack_toggle[2]),
        .frame_start(frame_start[2]),
        .word_valid(word_valid[2]),
        .frame_count(frame_count[17:12])
    );

    rx_crossing u_rxc3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .init_done(init_done),
        .port_reset(soft_reset[3]),
        .frame_toggle(frame_toggle[3]),
        .word_toggle(word_toggle[3]),
        .ack_toggle(ack_toggle[3]),
        .frame_start(frame_start[3]),
        .word_valid(word_valid[3]),
        .frame_count(frame_count[23:18])
    );

    rx_crossing u_rxc4 (
        .clk(clk),
        .rst_n(core_rst_n),
        .init_done(init_done),
        .port_reset(soft_reset[4]),
        .frame_toggle(frame_toggle[4]),
        .word_toggle(word_toggle[4]),
        .ack_toggle(ack_toggle[4]),
        .frame_start(frame_start[4]),
        .word_valid(word_valid[4]),
        .frame_count(frame_count[29:24])
    );

    rx_crossing u_rxc5 (
        .clk(clk),
        .rst_n(core_rst_n),
        .init_done(init_done),
        .port_reset(soft_reset[5]),
        .frame_toggle(frame_toggle[5]),
        .word_toggle(word_toggle[5]),
        .ack_toggle(ack_toggle[5]),
        .frame_start(frame_start[5]),
        .word_valid(word_valid[5]),
        .frame_count(frame_count[35:30])
    );

    // BANK WRITES
    wire [5:0]   bw_valid;
    wire [53:0]  bw_address;
    wire [143:0] bw_sample;
    wire [11:0]  bw_half;
    wire [5:0]   bw_accept;

    bank_writer u_bank_writer (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .word_valid(word_valid),
        .sample(word_sample),
        .slot(word_slot),
        .frame_count(frame_count),
        .bw_accept(bw_accept),
        .bw_valid(bw_valid),
        .bw_address(bw_address),
        .bw_sample(bw_sample),
        .bw_half(bw_half)
    );

`ifndef SYNTHESIS
    // SOFT RESET CHECK
    // A word that a port presents while its soft reset is asserted must be dropped before the bank writer,
    // because it would be written at the frame index of the port's old history.
    genvar checked_port;
    generate
        for (checked_port = 0; checked_port < 6; checked_port = checked_port + 1) begin : g_soft_reset_check
            assert property (@(posedge clk) disable iff (!core_rst_n)
                             !(word_valid[checked_port] && soft_reset[checked_port]));
        end
    endgenerate
`endif

    // RATE TRACKING
    // The trackers count their own elapsed cycles, so the cycle number stays inside the engine.
    // verilator lint_off UNUSEDSIGNAL
    wire [15:0]  cycle;
    // verilator lint_on UNUSEDSIGNAL
    wire         tick;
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
        .rst_n(core_rst_n),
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
    wire [6:0]  route_read_data;
    wire [31:0] answer_word;
    wire        answer_taken;
    wire [15:0] compute_cycles;

    config_unit u_config (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .tick(tick),
        .word_valid(word_valid[0]),
        .word({word_sample[23:0], config_low}),
        .word_slot(word_slot[3:0]),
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

    // CORE FRAME ENGINE
    wire [5:0] tx_bclk;
    wire [5:0] tx_fsync;
    wire [5:0] tx_sdout;

    engine #(
        .LANES(LANES)
    ) u_engine (
        .clk(clk),
        .rst_n(core_rst_n),
        .pad_rst_n(pad_rst_n),
        .test_mode(test_mode),
        .cycle(cycle),
        .tick(tick),
        .init_done(init_done),
        .read_phase(read_phase),
        .read_depth(read_depth),
        .read_mute(read_mute),
        .bw_valid(bw_valid),
        .bw_address(bw_address),
        .bw_sample(bw_sample),
        .bw_half(bw_half),
        .bw_accept(bw_accept),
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
        .compute_cycles(compute_cycles),
        .tx_bclk(tx_bclk),
        .tx_fsync(tx_fsync),
        .tx_sdout(tx_sdout)
    );

    assign tx0_bclk = tx_bclk[0];
    assign tx1_bclk = tx_bclk[1];
    assign tx2_bclk = tx_bclk[2];
    assign tx3_bclk = tx_bclk[3];
    assign tx4_bclk = tx_bclk[4];
    assign tx5_bclk = tx_bclk[5];
    assign tx0_fsync = tx_fsync[0];
    assign tx1_fsync = tx_fsync[1];
    assign tx2_fsync = tx_fsync[2];
    assign tx3_fsync = tx_fsync[3];
    assign tx4_fsync = tx_fsync[4];
    assign tx5_fsync = tx_fsync[5];
    assign tx0_sdout = tx_sdout[0];
    assign tx1_sdout = tx_sdout[1];
    assign tx2_sdout = tx_sdout[2];
    assign tx3_sdout = tx_sdout[3];
    assign tx4_sdout = tx_sdout[4];
    assign tx5_sdout = tx_sdout[5];

endmodule
