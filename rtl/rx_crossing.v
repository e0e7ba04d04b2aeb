// Core side of one receive port's frame and word handshakes.
module rx_crossing (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_done,
    input  wire        port_reset,
    input  wire        frame_toggle,
    input  wire        word_toggle,
    output wire        ack_toggle,
    output wire        frame_start,
    output wire        word_valid,
    output reg  [5:0]  frame_count
);

    // SYNCHRONIZERS
    wire frame_synced;
    wire word_synced;

    sync_cell u_frame_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(frame_toggle),
        .q(frame_synced)
    );

    sync_cell u_word_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(word_toggle),
        .q(word_synced)
    );

    // EVENTS
    reg frame_seen;
    reg word_seen;
    reg counting;

    wire accept;

    assign accept = init_done & ~port_reset;
    assign frame_start = (frame_synced ^ frame_seen) & accept;
    assign word_valid = (word_synced ^ word_seen) & accept & counting;
    assign ack_toggle = word_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen <= 1'b0;
            word_seen <= 1'b0;
            counting <= 1'b0;
            frame_count <= 6'd0;
        end else begin
            frame_seen <= frame_synced;
            word_seen <= word_synced;
            if (frame_start) begin
                counting <= 1'b1;
                frame_count <= frame_count + 6'd1;
            end
        end
    end

endmodule
