// TDM16 receiver that runs on the port's own bit clock.
module rx_port #(
    parameter WORD_WIDTH = 32
) (
    input  wire        bclk,
    input  wire        rst_n,
    input  wire        soft_reset,
    input  wire        test_mode,
    input  wire        fsync,
    input  wire        sdin,
    input  wire        ack_toggle,
    output reg         frame_toggle,
    output reg         word_toggle,
    output reg  [WORD_WIDTH-1:0] word_data,    // upper bits of the slot word
    output reg  [3:0]  word_slot
);

    // RESET
    wire port_rst_n;
    wire domain_rst_n;

    assign port_rst_n = rst_n & ~soft_reset;

    reset_sync u_reset_sync (
        .clk(bclk),
        .rst_n(port_rst_n),
        .test_mode(test_mode),
        .rst_n_out(domain_rst_n)
    );

    // ACKNOWLEDGE
    wire ack_synced;

    sync_cell u_ack_sync (
        .clk(bclk),
        .rst_n(domain_rst_n),
        .d(ack_toggle),
        .q(ack_synced)
    );

    // FRAME AND SLOT COUNT
    reg        fsync_last;
    reg        in_frame;
    reg [4:0]  bit_count;
    reg [3:0]  slot;
    reg [30:0] shift;

    wire        frame_start;
    wire        slot_end;
    wire        word_busy;
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] received;
    // verilator lint_on UNUSEDSIGNAL

    assign frame_start = fsync & ~fsync_last;
    assign slot_end = in_frame & (bit_count == 5'd31);
    assign word_busy = word_toggle ^ ack_synced;
    assign received = {shift, sdin};

    // FSYNC counts as low before the first edge after reset, so a frame can start on that edge.
    always @(posedge bclk or negedge domain_rst_n) begin
        if (!domain_rst_n) begin
            fsync_last <= 1'b0;
            in_frame <= 1'b0;
            bit_count <= 5'd0;
            slot <= 4'd0;
            shift <= 31'd0;
            frame_toggle <= 1'b0;
        end else begin
            fsync_last <= fsync;
            shift <= {shift[29:0], sdin};

            if (frame_start) begin
                frame_toggle <= ~frame_toggle;
                in_frame <= 1'b1;
                bit_count <= 5'd1;
                slot <= 4'd0;
            end else if (in_frame) begin
                bit_count <= bit_count + 5'd1;
                if (slot_end) begin
                    slot <= slot + 4'd1;
                    if (slot == 4'd15)
                        in_frame <= 1'b0;
                end
            end
        end
    end

    // WORD HANDOVER
    always @(posedge bclk or negedge domain_rst_n) begin
        if (!domain_rst_n) begin
            word_toggle <= 1'b0;
            word_data <= {WORD_WIDTH{1'b0}};
            word_slot <= 4'd0;
        end else if (slot_end & ~frame_start & ~word_busy) begin
            word_toggle <= ~word_toggle;
            word_data <= received[31 -: WORD_WIDTH];
            word_slot <= slot;
        end
    end

endmodule
