// Kit 512x64 SRAM for simulation, with a kernel preload for the coefficient table.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    reg [63:0] kernel [0:511];
    reg        preload;

    // KERNEL PRELOAD
    // A case that comes with a kernel file (tests/cases/NAME.kernel) has it stored in the coefficient table
    // in place of every word written there through the functional port, so the table holds it from
    // initialization on. The table is told apart from the history banks by its instance name, which both
    // netlists keep.
    string where;
    string case_name;
    string path;
    integer handle;

    initial begin
        preload = 1'b0;
        where = $sformatf("%m");
        if (has_text(where, "u_coef") && $value$plusargs("case=%s", case_name)) begin
            path = {"tests/cases/", case_name, ".kernel"};
            handle = $fopen(path, "r");
            if (handle != 0) begin
                $fclose(handle);
                $readmemh(path, kernel);
                preload = 1'b1;
                $display("%s: kernel preloaded from %s", where, path);
            end
        end
    end

    function automatic bit has_text(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    // ACCESS CHECK
    // The banks give each cycle to a lane read or to one port's write, and the coefficient table takes its
    // writes and reads apart too, so no access asks for the kit's write-through. One that does shows the
    // written word at A_DOUT in place of the word last read. The first edge is not judged, because a
    // netlist from a random start has its input registers reset only at that edge.
    bit clocked = 1'b0;

    always @(posedge A_CLK) begin
        if (clocked && A_MEN && A_WEN && A_REN)
            $error("read and write enabled together at address %0d", A_ADDR);
        clocked <= 1'b1;
    end

    // BANK WRITE CHECK
    // In test mode nothing that ports 1 to 5 receive reaches the pins, so each history bank compares its
    // writes with the stimulus. Writes before the first slot word of any port can arrive belong to
    // initialization. A later write takes the frame whose slot was received last, and that frame has
    // n = f + 1 because a test-mode case starts every port long after initialization.
    localparam int MAX_FRAMES = 512;
    localparam int CHECK_MARGIN = 256;       // cycles a write may take before it counts as missing
    localparam int MIN_FRAMES = 8;           // frames of each channel that a case must require
    localparam logic [63:0] SAMPLE_BITS = 64'h00FFFFFF_00FFFFFF;
    localparam logic [63:0] LOW_SAMPLE = 64'h00000000_00FFFFFF;
    localparam logic [63:0] HIGH_SAMPLE = 64'h00FFFFFF_00000000;

    int bank = -1;
    logic [31:0] param [0:63];
    logic [31:0] stim [0:6 * 16 * MAX_FRAMES - 1];
    int input_frames;
    longint clock_period_ps;
    longint release_ps;
    longint data_start_ps;
    int channel_at [16];                     // channel of each index of this bank
    bit written [16][MAX_FRAMES];
    bit initialized [512];
    int sample_writes = 0;

    // Two steps, because Verilator truncates $realtime to whole nanoseconds when it is scaled in one expression.
    function automatic longint now_ps();
        real scaled;
        scaled = $realtime;
        scaled = scaled * 1000.0;
        return longint'(scaled);
    endfunction

    function automatic longint slot_received_ps(input int channel, input int frame);
        int port;
        int slot;
        port = channel / 16;
        slot = channel % 16;
        return param[9 + port] + (longint'(frame) * param[3 + port] + 32 * slot + 31) * clock_period_ps;
    endfunction

    initial begin
        string name;
        string location;
        string param_path;
        real period_ns;
        int file;
        int count;
        longint wait_ps;

        location = $sformatf("%m");
        if ($value$plusargs("case=%s", name)) begin
            param_path = {"tests/cases/", name, ".param"};
            file = $fopen(param_path, "r");
            if (file == 0)
                $error("cannot open %s", param_path);
            else begin
                $fclose(file);

                // A short file leaves ones, which no test-mode case has in word 46. The bench fails such a file.
                for (int word = 0; word < 64; word++)
                    param[word] = 32'hFFFFFFFF;
                $readmemh(param_path, param);
                if (param[46] == 1) begin
                    for (int b = 0; b < 6; b++)
                        if (has_text(location, $sformatf("u_bank%0d", b)))
                            bank = b;
                    if (bank < 0 && !has_text(location, "u_coef"))
                        $error("%s is neither a history bank nor the coefficient table", location);
                end
            end
        end

        // Cleared here, because a gate-level run from a random start fills uninitialised variables too.
        for (int index = 0; index < 16; index++)
            for (int frame = 0; frame < MAX_FRAMES; frame++)
                written[index][frame] = 1'b0;
        for (int address = 0; address < 512; address++)
            initialized[address] = 1'b0;

        if (bank >= 0) begin
            clock_period_ps = 8138;
            if ($value$plusargs("period_ns=%f", period_ns))
                clock_period_ps = longint'(period_ns * 1000.0);
            input_frames = param[31];
            release_ps = param[1];
            if (input_frames < 1 || input_frames > MAX_FRAMES)
                $error("bank write check: %0d stimulus frames, at most %0d", input_frames, MAX_FRAMES);
            $readmemh({"tests/cases/", name, ".stim"}, stim, 0, 96 * input_frames - 1);

            count = 0;
            for (int channel = 0; channel < 96; channel++) begin
                if ((channel / 16 + channel % 16) % 6 == bank) begin
                    channel_at[count] = channel;
                    count++;
                end
            end

            // Frame 0 far from the end of initialization, so that every frame start is counted.
            data_start_ps = 0;
            for (int port = 0; port < 6; port++) begin
                if (param[9 + port] < release_ps + 1024 * clock_period_ps)
                    $error("bank write check: port %0d frame 0 starts within 1,024 cycles of the release", port);
                if (port == 0 || param[9 + port] + 31 * clock_period_ps < data_start_ps)
                    data_start_ps = param[9 + port] + 31 * clock_period_ps;
            end

            // The bench ends param[0] cycles after the release, so the count is taken 16 cycles before.
            wait_ps = release_ps + (longint'(param[0]) - 16) * clock_period_ps - now_ps();
            #(wait_ps * 1ps);
            check_complete();
        end
    end

    always @(posedge A_CLK) begin
        if (bank >= 0 && clocked && A_MEN && A_WEN && now_ps() > release_ps)
            check_write(now_ps());
    end

    function automatic void check_write(input longint time_ps);
        int index;
        int channel;
        int port;
        int slot;
        int frame;
        int position;
        longint since;
        logic [23:0] sample;
        logic [23:0] expected;

        if (time_ps < data_start_ps) begin
            if ((A_DIN & A_BM) != 64'h0 || (A_BM & SAMPLE_BITS) != SAMPLE_BITS)
                $error("bank %0d initialization writes %h under mask %h at address %0d", bank, A_DIN, A_BM, A_ADDR);
            initialized[A_ADDR] = 1'b1;
            return;
        end

        index = A_ADDR / 32;
        channel = channel_at[index];
        port = channel / 16;
        slot = channel % 16;
        position = (A_ADDR % 32) * 2;
        if ((A_BM & SAMPLE_BITS) == LOW_SAMPLE)
            sample = A_DIN[23:0];
        else if ((A_BM & SAMPLE_BITS) == HIGH_SAMPLE) begin
            sample = A_DIN[55:32];
            position++;
        end else begin
            $error("bank %0d writes address %0d under mask %h, which selects no single sample", bank, A_ADDR, A_BM);
            return;
        end
        if ((A_DIN & A_BM & ~SAMPLE_BITS) != 64'h0)
            $error("bank %0d writes %h at address %0d, bits 31:24 and 63:56 must be zero", bank, A_DIN, A_ADDR);

        since = time_ps - slot_received_ps(channel, 0);
        if (since <= 0) begin
            $error("bank %0d writes port %0d slot %0d before its first slot word", bank, port, slot);
            return;
        end
        frame = int'(since / (longint'(param[3 + port]) * clock_period_ps));
        if (frame >= MAX_FRAMES) begin
            $error("bank %0d writes port %0d slot %0d in frame %0d, beyond the check", bank, port, slot, frame);
            return;
        end
        expected = frame < input_frames ? stim[(port * input_frames + frame) * 16 + slot][31:8] : 24'h0;

        if (position != (frame + 1) % 64 || sample !== expected)
            $error("bank %0d port %0d slot %0d frame %0d: sample %h written at index %0d, expected %h at index %0d",
                   bank, port, slot, frame, sample, position, expected, (frame + 1) % 64);
        else if (written[index][frame])
            $error("bank %0d port %0d slot %0d frame %0d written twice", bank, port, slot, frame);
        written[index][frame] = 1'b1;
        sample_writes++;
    endfunction

    // Every frame whose slot was received CHECK_MARGIN cycles before the end must have been written.
    function automatic void check_complete();
        longint end_ps;
        int required;
        int missing;
        int words;

        end_ps = now_ps() - CHECK_MARGIN * clock_period_ps;
        required = 0;
        missing = 0;
        for (int index = 0; index < 16; index++) begin
            for (int frame = 0; frame < MAX_FRAMES; frame++) begin
                if (slot_received_ps(channel_at[index], frame) > end_ps)
                    break;
                required++;
                if (!written[index][frame]) begin
                    if (missing == 0)
                        $display("bank %0d: port %0d slot %0d frame %0d never written", bank, channel_at[index] / 16,
                                 channel_at[index] % 16, frame);
                    missing++;
                end
            end
        end
        words = 0;
        for (int address = 0; address < 512; address++)
            words += initialized[address];
        $display("bank %0d: %0d samples written as received, %0d of %0d required ones missing, %0d words initialized",
                 bank, sample_writes, missing, required, words);
        if (missing != 0 || words != 512 || required < 16 * MIN_FRAMES)
            $error("bank %0d: %0d of %0d required samples missing, %0d words initialized, at least %0d required",
                   bank, missing, required, words, 16 * MIN_FRAMES);
    endfunction

    // MEMORY
    // The kit's own behavioural core keeps the access rules (masked write, registered read, write-through
    // with both enables, BIST port), so the model differs from the kit's only in the written word and the
    // access check above.
    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(64),
        .P_ADDR_WIDTH(9)
    ) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK      (A_CLK),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_ADDR     (A_ADDR),
        .A_DLY      (A_DLY),
        .A_DIN      (preload ? kernel[A_ADDR] : A_DIN),
        .A_DOUT     (A_DOUT),
        .A_BM       (A_BM),
        .A_BIST_CLK (A_BIST_CLK),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_WEN (A_BIST_WEN),
        .A_BIST_REN (A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN (A_BIST_DIN),
        .A_BIST_BM  (A_BIST_BM)
    );

endmodule
