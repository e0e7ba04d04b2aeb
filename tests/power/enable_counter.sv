// Counts the window's cycles in which one register group's load enable is high or its contents change.
module enable_counter #(
    parameter int    ORDER = 0,
    parameter string UNIT = "",
    parameter string GROUP = "",
    parameter int    INDEX = -1,
    parameter int    WIDTH = 1
) (
    input wire             clk,
    input wire             window,
    input wire             enable,
    input wire [WIDTH-1:0] value
);

    longint active = 0;
    longint changes = 0;
    longint cycles = 0;
    logic [WIDTH-1:0] last;

    always @(posedge clk) begin
        if (window) begin
            cycles++;
            if (enable)
                active++;
            if (value !== last)
                changes++;
        end
        last <= value;
    end

    final begin
        string name;
        name = (INDEX >= 0) ? $sformatf("%s[%0d]", GROUP, INDEX) : GROUP;
        $display("ACTIVITY %4d %-16s %-24s %4d %9d %9d %9d", ORDER, UNIT, name, WIDTH, cycles, active, changes);
    end

endmodule
