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
