// Transmit buffer access, with fetches at fixed cycles ahead of each slot and result writes in between.
module txbuf_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_done,
    input  wire        frame_parity,
    input  wire        init_write,
    input  wire [7:0]  init_address,
    input  wire        write_valid,
    input  wire [7:0]  write_address,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] write_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire        write_accept,
    output wire [6:0]  fetch_index,
    input  wire [6:0]  fetch_channel,
    input  wire [31:0] answer_word,
    output wire        answer_taken,
    output reg  [5:0]  fetch_load,
    output reg  [31:0] fetch_word
);

    // Fetch kinds
    localparam [1:0] KIND_ZERO = 2'd0;
    localparam [1:0] KIND_BUFFER = 2'd1;
    localparam [1:0] KIND_ANSWER = 2'd2;

    reg [7:0] slot_position;
    reg [3:0] fetch_slot;

    reg       routed_valid;
    reg [2:0] routed_port;
    reg [6:0] routed_channel;
    reg       routed_answer;
    reg       routed_parity;

    reg        sram_enable;
    reg        sram_write;
    reg [7:0]  sram_address;
    reg [23:0] sram_data;     // bits 31:8, because the low byte of a result word is zero
    wire [31:0] sram_out;

    reg        sent_valid;
    reg [2:0]  sent_port;
    reg [1:0]  sent_kind;
    reg        accessed_valid;
    reg [2:0]  accessed_port;
    reg [1:0]  accessed_kind;
    reg        captured_valid;
    reg [2:0]  captured_port;
    reg [1:0]  captured_kind;
    reg [31:0] capture;

    wire       fetch;
    wire       routed_read;
    wire [7:0] routed_address;
    wire [1:0] routed_kind;

    // FETCH SCHEDULE
    // Slot s of port Q is fetched at frame cycle 160s - 24 + Q. The counters start at cycle 0 in
    // position 24 of slot 0, so slot 0 of the next frame is fetched at 2536 to 2541 of this one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_position <= 8'd24;
            fetch_slot <= 4'd0;
        end else if (slot_position == 8'd159) begin
            slot_position <= 8'd0;
            fetch_slot <= fetch_slot + 4'd1;
        end else begin
            slot_position <= slot_position + 8'd1;
        end
    end

    assign fetch = init_done & (slot_position < 8'd6);
    assign fetch_index = {slot_position[2:0], fetch_slot};

    // ROUTE
    // Slot 0 is fetched in the frame before its own, so it reads the half written in this frame.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            routed_valid <= 1'b0;
            routed_port <= 3'd0;
            routed_channel <= 7'd0;
            routed_answer <= 1'b0;
            routed_parity <= 1'b0;
        end else begin
            routed_valid <= fetch;
            routed_port <= slot_position[2:0];
            routed_channel <= fetch_channel;
            routed_answer <= (slot_position[2:0] == 3'd0) & (fetch_slot == 4'd15);
            routed_parity <= (fetch_slot == 4'd0) ? frame_parity : ~frame_parity;
        end
    end

    assign routed_read = routed_valid & ~routed_answer & (routed_channel < 7'd96);
    assign routed_address = routed_parity ? {1'b0, routed_channel} + 8'd96 : {1'b0, routed_channel};
    assign routed_kind = routed_answer ? KIND_ANSWER : (routed_read ? KIND_BUFFER : KIND_ZERO);
    assign write_accept = write_valid & ~routed_read & ~init_write;

    // SRAM INPUTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            sram_address <= 8'd0;
            sram_data <= 24'd0;
        end else begin
            sram_enable <= routed_read | init_write | write_accept;
            sram_write <= ~routed_read & (init_write | write_accept);
            if (routed_read) begin
                sram_address <= routed_address;
            end else if (init_write) begin
                sram_address <= init_address;
                sram_data <= 24'd0;
            end else if (write_accept) begin
                sram_address <= write_address;
                sram_data <= write_data[31:8];
            end
        end
    end

    txbuf_sram u_sram (
        .clk      (clk),
        .enable   (sram_enable),
        .write    (sram_write),
        .address  (sram_address),
        .data_in  ({sram_data, 8'h00}),
        .mask     ({32{1'b1}}),
        .data_out (sram_out)
    );

    // FETCH TRACKING
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent_valid <= 1'b0;
            sent_port <= 3'd0;
            sent_kind <= KIND_ZERO;
            accessed_valid <= 1'b0;
            accessed_port <= 3'd0;
            accessed_kind <= KIND_ZERO;
            captured_valid <= 1'b0;
            captured_port <= 3'd0;
            captured_kind <= KIND_ZERO;
            capture <= 32'd0;
        end else begin
            sent_valid <= routed_valid;
            sent_port <= routed_port;
            sent_kind <= routed_kind;
            accessed_valid <= sent_valid;
            accessed_port <= sent_port;
            accessed_kind <= sent_kind;
            captured_valid <= accessed_valid;
            captured_port <= accessed_port;
            captured_kind <= accessed_kind;
            capture <= sram_out;
        end
    end

    // SLOT WORD
    assign answer_taken = captured_valid & (captured_kind == KIND_ANSWER);

    integer port;
    always @(*) begin
        for (port = 0; port < 6; port = port + 1)
            fetch_load[port] = captured_valid & (captured_port == port[2:0]);
        case (captured_kind)
            KIND_BUFFER: fetch_word = capture;
            KIND_ANSWER: fetch_word = answer_word;
            default: fetch_word = 32'd0;
        endcase
    end

endmodule
