`timescale 1ns/1ps

module asrc_chip_tb;

  // CASE DATA
  localparam int PARAM_WORDS = 64;
  localparam int MAX_FRAMES = 512;
  localparam int STIM_WORDS = 6 * 16 * MAX_FRAMES;
  localparam int EXPECT_WORDS = 97 * MAX_FRAMES;
  localparam int SHOWN_MISMATCHES = 10;
  localparam int SHOWN_ERRORS = 20;
  localparam int CYCLE0_EDGE = 3;         // m of the clk edge that starts core cycle 0

  logic [31:0] param [0:PARAM_WORDS-1];
  logic [31:0] stim [0:STIM_WORDS-1];
  logic [31:0] expected [0:EXPECT_WORDS-1];

  string case_name;
  longint clock_period_ps;
  int input_frames;                       // NFI
  int output_frames;                      // NFO
  int first_compared;
  int compared_count;
  int final_segment;
  longint final_release_ps;
  bit test_run = 1'b0;
  int mark_slot = -1;                     // marked slot of every port, -1 for none
  int kernel_delay;
  bit exit_run;                           // measures the exit criterion's cycle count

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [5:0] rx_bclk = '0;
  logic [5:0] rx_fsync = '0;
  logic [5:0] rx_sdin = '0;
  wire [5:0] tx_bclk;
  wire [5:0] tx_fsync;
  wire [5:0] tx_sdout;
  wire irq;
  wire lock;
  wire [3:0] scan_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0000;

  asrc_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx0_bclk(rx_bclk[0]),
    .rx0_fsync(rx_fsync[0]),
    .rx0_sdin(rx_sdin[0]),
    .rx1_bclk(rx_bclk[1]),
    .rx1_fsync(rx_fsync[1]),
    .rx1_sdin(rx_sdin[1]),
    .rx2_bclk(rx_bclk[2]),
    .rx2_fsync(rx_fsync[2]),
    .rx2_sdin(rx_sdin[2]),
    .rx3_bclk(rx_bclk[3]),
    .rx3_fsync(rx_fsync[3]),
    .rx3_sdin(rx_sdin[3]),
    .rx4_bclk(rx_bclk[4]),
    .rx4_fsync(rx_fsync[4]),
    .rx4_sdin(rx_sdin[4]),
    .rx5_bclk(rx_bclk[5]),
    .rx5_fsync(rx_fsync[5]),
    .rx5_sdin(rx_sdin[5]),
    .tx0_bclk(tx_bclk[0]),
    .tx0_fsync(tx_fsync[0]),
    .tx0_sdout(tx_sdout[0]),
    .tx1_bclk(tx_bclk[1]),
    .tx1_fsync(tx_fsync[1]),
    .tx1_sdout(tx_sdout[1]),
    .tx2_bclk(tx_bclk[2]),
    .tx2_fsync(tx_fsync[2]),
    .tx2_sdout(tx_sdout[2]),
    .tx3_bclk(tx_bclk[3]),
    .tx3_fsync(tx_fsync[3]),
    .tx3_sdout(tx_sdout[3]),
    .tx4_bclk(tx_bclk[4]),
    .tx4_fsync(tx_fsync[4]),
    .tx4_sdout(tx_sdout[4]),
    .tx5_bclk(tx_bclk[5]),
    .tx5_fsync(tx_fsync[5]),
    .tx5_sdout(tx_sdout[5]),
    .irq(irq),
    .lock(lock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHECK STATE
  // Gate-level runs fill uninitialised bench variables at random, so the
  // flags that always blocks read before the first release are initialised here.
  bit loaded = 1'b0;
  bit clock_seen = 1'b0;
  int segment = 0;                        // rst_n releases so far
  int clock_edges = 0;                    // clk rising edges since the release, m
  longint cycle0_ps = 0;                  // start of core cycle 0
  bit base_known = 1'b0;

  int frame_number [6];
  int bit_count [6];
  logic [31:0] slot_word [6][16];
  longint fsync_ps [6];
  longint last_rise_ps [6];
  longint last_fall_ps [6];
  longint last_change_ps [6];

  int answer_left = 0;
  int answer_length = 0;
  logic [31:0] answer_word [4];
  bit compute_cycles_seen = 1'b0;
  longint compute_cycles = 0;

  int frames_compared [6];
  int slots_compared = 0;
  int slot_mismatches = 0;
  int frame_mismatches [MAX_FRAMES][6];
  int status_checks = 0;
  int status_mismatches = 0;
  int pin_errors = 0;
  int frame_errors = 0;
  int answer_errors = 0;
  int setup_errors = 0;
  int latency_errors = 0;
  int scan_errors = 0;
  int errors_shown = 0;

  bit latency_seen [6];
  real latency_frames [6];

  // Keep the two steps apart: Verilator 5.046 truncates $realtime to whole
  // nanoseconds when it is scaled in the same expression. The cast rounds to a
  // 64-bit count, because $rtoi gives 32 bits and wraps at 2.147 ms.
  function automatic longint now_ps();
    real scaled;
    scaled = $realtime;
    scaled = scaled * 1000.0;
    return longint'(scaled);
  endfunction

  task automatic wait_until(input longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now)
      #((time_ps - now) * 1ps);
  endtask

  function automatic void report_error(input string text);
    if (errors_shown < SHOWN_ERRORS)
      $display("[%0t] error: %s", $realtime, text);
    else if (errors_shown == SHOWN_ERRORS)
      $display("[%0t] further errors are counted but not printed", $realtime);
    errors_shown++;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  // Count the data lines first, so that a short or missing file fails the
  // run instead of leaving the arrays partly loaded.
  function automatic int count_words(input string name);
    int handle;
    int count;
    string line;
    handle = $fopen(name, "r");
    if (handle == 0)
      return -1;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      int first;
      first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t"))
        first++;
      if (first < line.len() && line[first] != "\n" && line[first] != "\r" && line.substr(first, first + 1) != "//")
        count++;
    end
    $fclose(handle);
    return count;
  endfunction

  // CASE LOADING
  task automatic load_case();
    string base;
    int words;
    real period_ns;

    if (!$value$plusargs("case=%s", case_name)) begin
      report_error("no +case=NAME given");
      setup_errors++;
      return;
    end
    clock_period_ps = 8138;
    if ($value$plusargs("period_ns=%f", period_ns))
      clock_period_ps = longint'(period_ns * 1000.0);
    if (clock_period_ps != 8138) begin
      report_error($sformatf("+period_ns gives %0d ps, the case files assume 8138 ps", clock_period_ps));
      return;
    end
    base = {"tests/cases/", case_name};

    words = count_words({base, ".param"});
    if (words < 0) begin
      report_error($sformatf("cannot open %s.param", base));
      return;
    end
    if (words != PARAM_WORDS) begin
      report_error($sformatf("%s.param holds %0d words, expected %0d", base, words, PARAM_WORDS));
      setup_errors++;
      return;
    end
    $readmemh({base, ".param"}, param);

    input_frames = param[31];
    output_frames = param[32];
    first_compared = param[15];
    compared_count = param[16];
    if (input_frames < 1 || input_frames > MAX_FRAMES || output_frames < 1 || output_frames > MAX_FRAMES) begin
      report_error($sformatf("frame counts NFI %0d and NFO %0d must lie in 1..%0d", input_frames, output_frames, MAX_FRAMES));
      setup_errors++;
      return;
    end
    if (compared_count < 1 || first_compared < 1 || first_compared + compared_count > output_frames) begin
      report_error($sformatf("compare range %0d + %0d frames does not fit %0d expected frames",
                             first_compared, compared_count, output_frames));
      setup_errors++;
    end

    words = count_words({base, ".stim"});
    if (words < 96 * input_frames) begin
      report_error($sformatf("%s.stim holds %0d words, expected %0d", base, words, 96 * input_frames));
      setup_errors++;
      return;
    end
    $readmemh({base, ".stim"}, stim, 0, 96 * input_frames - 1);

    words = count_words({base, ".expect"});
    if (words < 97 * output_frames) begin
      report_error($sformatf("%s.expect holds %0d words, expected %0d", base, words, 97 * output_frames));
      setup_errors++;
      return;
    end
    $readmemh({base, ".expect"}, expected, 0, 97 * output_frames - 1);

    // Stimulus rules
    if (param[1] % 2 != 0 || param[2] % 2 != 1) begin
      report_error("the rst_n release must be even and the first clk edge odd");
      setup_errors++;
    end
    if (param[29] != 0 && (param[30] <= param[29] || param[29] <= param[1] || param[29] % 2 != 0 || param[30] % 2 != 0)) begin
      report_error("the second reset must be even times after the first release");
      setup_errors++;
    end
    for (int word = 56; word < PARAM_WORDS; word++) begin
      if (param[word] != 0) begin
        report_error($sformatf("parameter word %0d is %0h, expected zero", word, param[word]));
        setup_errors++;
      end
    end
    if (param[46] > 1 || param[47] > 16 || param[55] > 1) begin
      report_error("parameter words 46, 47 and 55 are out of range");
      setup_errors++;
    end
    test_run = param[46][0];
    test_mode = test_run;
    mark_slot = int'(param[47]) - 1;
    kernel_delay = param[48];
    exit_run = param[55][0];

    // In test mode every port samples on clk. Word 9 + P is then the clk edge of frame 0's FSYNC, and
    // word 3 + P the spacing of the port's frames in cycles.
    for (int port = 0; port < 6; port++) begin
      if (test_run) begin
        if (param[9 + port] <= param[1] || (param[9 + port] - param[2]) % clock_period_ps != 0
            || param[3 + port] < 2557 || param[3 + port] > 2563
            || param[17 + port] != 0 || param[23 + port] != 0 || param[34 + port] != 0 || param[40 + port] != 0) begin
          report_error($sformatf("receive port %0d timing words do not describe a port on clk", port));
          setup_errors++;
        end
      end else if (param[3 + port] < 40670 || param[3 + port] > 40710 || param[3 + port] % 2 != 0
                   || param[9 + port] % 2 != 0 || param[23 + port] % 2 != 0 || param[34 + port] >= param[3 + port] / 2
                   || param[40 + port] > 1) begin
        report_error($sformatf("receive port %0d timing words are out of range", port));
        setup_errors++;
      end
    end
    if (test_run && (param[29] != 0 || mark_slot >= 0 || first_compared < 2)) begin
      report_error("a test-mode case has no second reset and no marks, and compares from frame 2 on");
      setup_errors++;
    end
    if (mark_slot >= 0)
      check_marks();

    final_segment = param[29] != 0 ? 2 : 1;
    final_release_ps = param[29] != 0 ? param[30] : param[1];
    loaded = 1'b1;
  endtask

  // Each marked channel must be zero before its step frame and hold one nonzero value from it on.
  task automatic check_marks();
    for (int port = 0; port < 6; port++) begin
      int step;
      logic [23:0] level;
      step = param[49 + port];
      if (mark_slot == 15 && port == 0 || step < 1 || step >= input_frames || param[17 + port] != 0 || kernel_delay > 31) begin
        report_error($sformatf("latency mark of port %0d is out of range", port));
        setup_errors++;
        continue;
      end
      level = stim[(port * input_frames + step) * 16 + mark_slot][31:8];
      for (int frame = 0; frame < input_frames; frame++) begin
        if (stim[(port * input_frames + frame) * 16 + mark_slot][31:8] != (frame < step ? 24'h0 : level) || level == 0) begin
          report_error($sformatf("port %0d slot %0d is no step in frame %0d", port, mark_slot, step));
          setup_errors++;
          break;
        end
      end
    end
  endtask

  // CLOCK AND RESET
  task automatic drive_clock();
    longint high_ps;
    high_ps = clock_period_ps / 2;
    wait_until(param[2]);
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #((clock_period_ps - high_ps) * 1ps);
    end
  endtask

  task automatic drive_reset();
    wait_until(param[1]);
    start_segment();
    if (param[29] != 0) begin
      wait_until(param[29]);
      rst_n = 1'b0;
      wait_until(param[30]);
      start_segment();
    end
  endtask

  task automatic start_segment();
    for (int q = 0; q < 6; q++) begin
      frame_number[q] = 0;
      bit_count[q] = 0;
    end
    answer_left = 0;
    clock_edges = 0;
    base_known = !test_run;
    segment++;
    rst_n = 1'b1;
  endtask

  // RECEIVE PORTS
  task automatic drive_bit(input int port, input longint index);
    longint frame;
    int position;
    logic [31:0] word;
    if (index < 0) begin
      rx_fsync[port] = 1'b0;
      rx_sdin[port] = 1'b0;
      return;
    end
    frame = index / 512;
    position = int'(index % 512);
    word = frame < input_frames ? stim[(port * input_frames + int'(frame)) * 16 + position / 32] : 32'h0;
    rx_fsync[port] = position == 0;
    rx_sdin[port] = word[31 - position % 32];
  endtask

  // Rise j of each BCLK stretch comes at base + j * period and samples bit
  // offset + j of the port's stream, which belongs to input frame (offset + j) / 512.
  task automatic drive_receive_port(input int port);
    longint period, half, out_delay;
    longint base, offset, j;
    longint stop_at, restart_at;
    longint rise_at, last_sampled, next_bit;
    bit stopped;

    period = param[3 + port];
    half = period / 2;
    out_delay = param[34 + port];
    stop_at = param[17 + port];
    restart_at = param[23 + port];
    base = param[9 + port];
    offset = 0;
    last_sampled = -1;

    // Level at time 0
    j = -(base / period) - 1;
    rise_at = base + j * period;
    rx_bclk[port] = rise_at + half > 0;
    drive_bit(port, offset + j + (rise_at + half + out_delay <= 0 ? 1 : 0));

    forever begin
      rise_at = base + j * period;
      stopped = 1'b0;

      if (rise_at >= 0) begin
        if (stop_at != 0 && rise_at >= stop_at)
          stopped = 1'b1;
        else begin
          wait_until(rise_at);
          rx_bclk[port] = 1'b1;
          last_sampled = offset + j;
        end
      end

      if (!stopped && rise_at + half >= 0) begin
        if (stop_at != 0 && rise_at + half >= stop_at)
          stopped = 1'b1;
        else begin
          wait_until(rise_at + half);
          rx_bclk[port] = 1'b0;
        end
      end

      if (!stopped && rise_at + half + out_delay >= 0) begin
        if (stop_at != 0 && rise_at + half + out_delay >= stop_at)
          stopped = 1'b1;
        else begin
          wait_until(rise_at + half + out_delay);
          drive_bit(port, offset + j + 1);
        end
      end

      if (stopped) begin
        wait_until(stop_at);
        rx_bclk[port] = 1'b0;
        if (restart_at == 0)
          return;

        // Restart point
        if (param[40 + port] == 0)
          next_bit = last_sampled < 0 ? 0 : (last_sampled / 512 + 1) * 512;
        else
          next_bit = last_sampled + 1;
        wait_until(restart_at - half + out_delay);
        drive_bit(port, next_bit);
        base = restart_at;
        offset = next_bit;
        stop_at = 0;
        j = 0;
      end else
        j++;
    end
  endtask

  // Bit b of frame f is sampled at the clk edge that lies (spacing * f + b) cycles after frame 0's, and
  // the lines change 1 ns after the clk fall before it. They stay low from bit 511 to the next frame.
  task automatic drive_test_port(input int port);
    longint first_edge, spacing, sample_at;
    first_edge = param[9 + port];
    spacing = param[3 + port];
    drive_bit(port, -1);
    for (longint index = 0; ; index++) begin
      sample_at = first_edge + ((index / 512) * spacing + index % 512) * clock_period_ps;
      wait_until(sample_at - clock_period_ps / 2 + 1000);
      drive_bit(port, index);
      if (index % 512 == 511) begin
        wait_until(sample_at + clock_period_ps / 2 + 1000);
        drive_bit(port, -1);
      end
    end
  endtask

  // CORE CYCLE COUNT
  always @(posedge clk) begin
    clock_seen <= 1'b1;
    if (rst_n) begin
      clock_edges <= clock_edges + 1;
      if (clock_edges == CYCLE0_EDGE - 1)
        cycle0_ps <= now_ps();
    end
  end

  function automatic bit judging();
    return loaded && rst_n && segment > 0 && clock_edges >= CYCLE0_EDGE;
  endfunction

  // In test mode the core time base is taken from the first transmit FSYNC, which opens frame 1.
  function automatic bit timed();
    return judging() && base_known;
  endfunction

  // TRANSMIT CLOCKS
  // Sample mid-cycle, where every BCLK shows the level of its whole cycle. Outside test mode the count runs from
  // every release, so the cycles before cycle 0 and a short first pulse are checked too.
  always @(negedge clk) begin
    if (loaded && clock_seen && !test_run) begin
      if (!rst_n)
        check_reset_outputs();
      else
        check_bclk(clock_edges - CYCLE0_EDGE);
    end else if (test_run && timed())
      check_bclk((now_ps() - cycle0_ps) / clock_period_ps);
  end

  always @(posedge clk) begin
    if (loaded && clock_seen && !test_run && !rst_n)
      check_reset_outputs();
  end

  function automatic void check_bclk(input longint cycle);
    logic high;
    high = cycle >= 0 && cycle % 5 < 2;
    for (int q = 0; q < 6; q++) begin
      if (tx_bclk[q] !== high) begin
        pin_errors++;
        report_error($sformatf("tx%0d_bclk is %b in cycle %0d, expected %b", q, tx_bclk[q], cycle, high));
      end
    end
  endfunction

  function automatic void check_reset_outputs();
    if (tx_bclk !== 6'b0 || tx_fsync !== 6'b0 || tx_sdout !== 6'b0) begin
      pin_errors++;
      report_error($sformatf("with rst_n low tx_bclk is %b, tx_fsync %b, tx_sdout %b, expected all low",
                             tx_bclk, tx_fsync, tx_sdout));
    end
  endfunction

  // SCAN OUTPUTS
  // Outside test mode every scan_out pin is low from the first clk edge on, in reset too. Only the first
  // violation is printed, so that it does not hide other errors.
  always @(negedge clk or scan_out) begin
    if (loaded && clock_seen && !test_mode && scan_out !== 4'b0000) begin
      if (scan_errors == 0)
        report_error($sformatf("scan_out is %b with test_mode low", scan_out));
      scan_errors++;
    end
  end

  // LOCK PIN
  always @(lock) begin
    if (judging()) begin
      longint offset;
      offset = now_ps() - cycle0_ps;
      if (!base_known) begin
        pin_errors++;
        report_error("lock changed before the first transmit FSYNC");
      end else if (offset % clock_period_ps != 0 || (offset / clock_period_ps) % 2560 != 929) begin
        pin_errors++;
        report_error($sformatf("lock changed %0d ps into cycle %0d (cyc %0d), expected at the start of cyc 929",
                               offset % clock_period_ps, offset / clock_period_ps, (offset / clock_period_ps) % 2560));
      end
    end
  end

  // TRANSMIT PORTS
  for (genvar q = 0; q < 6; q++) begin : transmit
    always @(posedge tx_bclk[q]) begin
      last_rise_ps[q] = now_ps();
      if (judging())
        check_sdout_gap(q);
      if (loaded && rst_n && segment > 0)
        receive_bit(q, tx_fsync[q], tx_sdout[q]);
    end

    always @(negedge tx_bclk[q])
      last_fall_ps[q] = now_ps();

    always @(tx_sdout[q]) begin
      last_change_ps[q] = now_ps();
      if (judging()) begin
        check_sdout_gap(q);
        check_output_delay(q, "sdout");
      end
    end

    always @(tx_fsync[q]) begin
      if (judging())
        check_output_delay(q, "fsync");
    end
  end

  // Called at every SDOUT change and every BCLK rise, so one assertion
  // covers changes shortly before and shortly after the edge.
  function automatic void check_sdout_gap(input int q);
    longint gap;
    gap = last_change_ps[q] - last_rise_ps[q];
    if (gap < 0)
      gap = -gap;
    assert (gap >= 2000)
      else $error("tx%0d_sdout changed %0d ps from a tx%0d_bclk rising edge", q, gap, q);
  endfunction

  function automatic void check_output_delay(input int q, input string name);
    longint delay;
    delay = now_ps() - last_fall_ps[q];
    if (delay < 0 || delay > 8000) begin
      pin_errors++;
      report_error($sformatf("tx%0d_%s changed %0d ps after tx%0d_bclk fell", q, name, delay, q));
    end
  endfunction

  // FRAME DECODING
  task automatic receive_bit(input int q, input logic fsync, input logic sdout);
    longint expected_ps;
    if (fsync) begin
      if (frame_number[q] > 0 && bit_count[q] != 512) begin
        frame_errors++;
        report_error($sformatf("tx%0d frame %0d has %0d bits", q, frame_number[q], bit_count[q]));
      end
      frame_number[q]++;
      bit_count[q] = 0;
      fsync_ps[q] = now_ps();

      if (!base_known && frame_number[q] == 1) begin
        cycle0_ps = now_ps() - 2560 * clock_period_ps;
        base_known = 1'b1;
      end
      expected_ps = cycle0_ps + longint'(frame_number[q]) * 2560 * clock_period_ps;
      if (!base_known || now_ps() != expected_ps) begin
        frame_errors++;
        report_error($sformatf("tx%0d FSYNC of frame %0d came %0d ps from cycle %0d", q, frame_number[q],
                               now_ps() - expected_ps, frame_number[q] * 2560));
      end

      if (q == 0)
        check_status(frame_number[q] - 1);
    end

    if (frame_number[q] == 0)
      return;
    if (bit_count[q] < 512)
      slot_word[q][bit_count[q] / 32] = {slot_word[q][bit_count[q] / 32][30:0], sdout};
    bit_count[q]++;
    if (bit_count[q] == 512)
      finish_frame(q);
  endtask

  function automatic bit in_compare_range(input int frame);
    return segment == final_segment && frame >= first_compared && frame < first_compared + compared_count;
  endfunction

  function automatic void check_status(input int frame);
    logic [31:0] want;
    logic [31:0] got;
    if (!in_compare_range(frame))
      return;
    want = expected[output_frames * 96 + frame];
    got = {30'b0, irq, lock};
    status_checks++;

    // The trackers, and with them the lock pin, are not specified in test mode.
    if (test_run) begin
      want[0] = 1'b0;
      got[0] = 1'b0;
    end
    if (got !== want) begin
      status_mismatches++;
      report_error($sformatf("frame %0d: irq, lock are %b, %b, expected %b, %b", frame, irq, lock, want[1], want[0]));
    end
  endfunction

  function automatic void finish_frame(input int q);
    int frame;
    logic [31:0] want;
    frame = frame_number[q];
    if (in_compare_range(frame)) begin
      // The audio slots carry nothing specified in test mode, so only the answers on tx0 slot 15 count.
      for (int s = 0; s < 16; s++) begin
        if (test_run && !(q == 0 && s == 15))
          continue;
        want = expected[(frame * 6 + q) * 16 + s];
        slots_compared++;
        if (slot_word[q][s] !== want) begin
          if (slot_mismatches < SHOWN_MISMATCHES)
            $display("[%0t] mismatch frame %0d port %0d slot %0d: got %08h expected %08h",
                     $realtime, frame, q, s, slot_word[q][s], want);
          slot_mismatches++;
          frame_mismatches[frame][q]++;
        end
      end
      frames_compared[q]++;
    end
    if (mark_slot >= 0 && segment == final_segment && !latency_seen[q] && slot_word[q][mark_slot][31:8] != 0)
      measure_latency(q);
    if (q == 0)
      read_answer(slot_word[0][15]);
  endfunction

  // LATENCY
  // The first nonzero output of a marked channel lies part way up its step, at a fraction x of the level,
  // so it carries the input of x - 1 frames after the FSYNC that opens the step's frame. The kernel's delay
  // is added to that position, and the latency runs from there to the FSYNC that opens the output frame.
  function automatic void measure_latency(input int q);
    int step;
    real fraction, position, input_ps;
    step = param[49 + q];
    fraction = real'($signed(slot_word[q][mark_slot][31:8]))
               / real'($signed(stim[(q * input_frames + step) * 16 + mark_slot][31:8]));
    latency_seen[q] = 1'b1;
    if (fraction <= 0.0 || fraction > 1.001) begin
      latency_errors++;
      report_error($sformatf("tx%0d slot %0d holds %08h, which is no part of its step", q, mark_slot,
                             slot_word[q][mark_slot]));
      return;
    end
    position = step - 1 + fraction + kernel_delay;
    input_ps = real'(param[9 + q]) + position * 512.0 * real'(param[3 + q]);
    latency_frames[q] = (real'(fsync_ps[q]) - input_ps) / (2560.0 * real'(clock_period_ps));
    if (latency_frames[q] > 2.0) begin
      latency_errors++;
      report_error($sformatf("port %0d latency is %.3f frames after the kernel's %0d samples, over two frames",
                             q, latency_frames[q], kernel_delay));
    end
  endfunction

  // CONFIGURATION ANSWERS
  function automatic void read_answer(input logic [31:0] word);
    logic [31:0] crc;
    if (answer_left == 0) begin
      if (word[31:24] == 8'h5A) begin
        answer_word[0] = word;
        answer_length = 1;
        if (word[19:16] != 4'h0 || word[23:20] < 4'h4 || word[23:20] > 4'h6) begin
          answer_errors++;
          report_error($sformatf("slot 15 answer header %08h is not a read answer", word));
        end else
          answer_left = word[23:20] == 4'h6 ? 3 : 2;
      end else if (word != 32'h0) begin
        answer_errors++;
        report_error($sformatf("slot 15 carries %08h outside an answer", word));
      end
      return;
    end

    answer_left--;
    if (answer_left > 0) begin
      answer_word[answer_length] = word;
      answer_length++;
      return;
    end

    crc = 32'hFFFFFFFF;
    for (int i = 0; i < answer_length; i++)
      crc = crc32_word(crc, answer_word[i]);
    if (word !== crc) begin
      answer_errors++;
      report_error($sformatf("answer %08h has check word %08h, expected %08h", answer_word[0], word, crc));
    end else if (answer_word[0] == 32'h5A400007) begin
      if (!compute_cycles_seen || answer_word[1] > compute_cycles)
        compute_cycles = answer_word[1];
      compute_cycles_seen = 1'b1;
    end
  endfunction

  // RUN
  task automatic clear_state();
    for (int q = 0; q < 6; q++) begin
      frame_number[q] = 0;
      bit_count[q] = 0;
      last_rise_ps[q] = 0;
      last_fall_ps[q] = 0;
      last_change_ps[q] = 0;
      frames_compared[q] = 0;
      fsync_ps[q] = 0;
      latency_seen[q] = 1'b0;
      latency_frames[q] = 0.0;
      for (int frame = 0; frame < MAX_FRAMES; frame++)
        frame_mismatches[frame][q] = 0;
      for (int s = 0; s < 16; s++)
        slot_word[q][s] = 32'h0;
    end
    for (int i = 0; i < 4; i++)
      answer_word[i] = 32'h0;
  endtask

  task automatic run_case();
    $display("case %s: %0d cycles after release, frames %0d to %0d compared", case_name, param[0],
             first_compared, first_compared + compared_count - 1);

    fork
      drive_clock();
      drive_reset();
    join_none
    for (int port = 0; port < 6; port++) begin
      automatic int this_port = port;
      fork
        if (test_run)
          drive_test_port(this_port);
        else
          drive_receive_port(this_port);
      join_none
    end

    // Watchdog
    fork
      begin
        wait_until(final_release_ps + (longint'(param[0]) + 64) * clock_period_ps);
        $display("[%0t] error: watchdog, the run did not end %0d cycles after the last release", $realtime, param[0]);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none

    wait (segment == final_segment);
    repeat (param[0]) @(posedge clk);
  endtask

  task automatic report_verdict();
    int failures;

    for (int q = 0; q < 6; q++) begin
      if (frames_compared[q] != compared_count) begin
        frame_errors++;
        report_error($sformatf("tx%0d: %0d of %0d frames compared before the run ended", q, frames_compared[q], compared_count));
      end
    end
    if (status_checks != compared_count) begin
      frame_errors++;
      report_error($sformatf("irq and lock checked in %0d of %0d frames", status_checks, compared_count));
    end
    if (param[33] != 0 && !compute_cycles_seen) begin
      answer_errors++;
      report_error("no COMPUTE_CYCLES answer was seen on slot 15 of tx0");
    end
    for (int q = 0; q < 6; q++) begin
      if (mark_slot >= 0 && !latency_seen[q]) begin
        latency_errors++;
        report_error($sformatf("the step on tx%0d slot %0d never arrived", q, mark_slot));
      end
    end

    // Mismatch map
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      string line;
      line = "";
      for (int q = 0; q < 6; q++)
        if (frame_mismatches[frame][q] != 0)
          line = {line, $sformatf(" tx%0d %0d", q, frame_mismatches[frame][q])};
      if (line != "")
        $display("frame %0d mismatched slots:%s", frame, line);
    end

    $display("slots compared %0d, mismatches %0d", slots_compared, slot_mismatches);
    $display("irq and lock checks %0d, mismatches %0d", status_checks, status_mismatches);
    $display("pin errors %0d, scan_out errors %0d, frame errors %0d, answer errors %0d, latency errors %0d, setup errors %0d",
             pin_errors, scan_errors, frame_errors, answer_errors, latency_errors, setup_errors);
    // Sign-off takes the first cycles figure as the exit criterion's, so only the exit runs print it.
    if (exit_run)
      $display("FIGURE cycles %0d", param[0]);
    else
      $display("FIGURE run_cycles %0d", param[0]);
    if (param[33] != 0 && compute_cycles_seen)
      $display("FIGURE compute_cycles %0d", compute_cycles);
    if (mark_slot >= 0) begin
      real worst;
      worst = 0.0;
      for (int q = 0; q < 6; q++) begin
        $display("FIGURE latency_frames_port%0d %.3f", q, latency_frames[q]);
        if (latency_frames[q] > worst)
          worst = latency_frames[q];
      end
      $display("FIGURE latency_frames_max %.3f", worst);
    end

    failures = slot_mismatches + status_mismatches + pin_errors + scan_errors + frame_errors + answer_errors
               + latency_errors + setup_errors;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d slot mismatches, %0d other errors)", slot_mismatches, failures - slot_mismatches);
  endtask

  // A process keeps running after $finish in Verilator, so the run has a single exit.
  initial begin
    clear_state();
    load_case();
    if (loaded) begin
      run_case();
      report_verdict();
    end else
      $display("BENCH FAIL (case not loaded)");
    $finish;
  end

endmodule
