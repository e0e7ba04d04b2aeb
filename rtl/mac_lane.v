// Multiply-accumulate lane for the 32 taps of one channel at a time.
module mac_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [47:0] word,
    input  wire [5:0]  control,       // half 0, zero 1, first 2, last 3, valid 4, mute 5
    input  wire [17:0] coefficient,
    output reg         tap_valid,
    output reg         result_valid,
    output reg  [23:0] result
);

    // The accumulator starts each channel at 2^15, which is the rounding offset of (acc + 2^15) >>> 16.
    localparam [46:0] ROUNDING = 47'd32768;

    reg [23:0] sample;
    reg        sample_first;
    reg        sample_last;
    reg        sample_mute;

    reg [46:0] product_sum;
    reg [46:0] product_carry;
    reg        product_valid;
    reg        product_first;
    reg        product_last;
    reg        product_mute;

    reg [46:0] total_sum;
    reg [46:0] total_carry;
    reg        total_done;
    reg        total_mute;

    reg [7:0]  low_part;
    reg        low_carry;
    reg [22:0] high_sum;
    reg [22:0] high_carry;
    reg        low_valid;
    reg        low_mute;

    reg [30:0] rounded;
    reg        rounded_valid;
    reg        rounded_mute;

    wire [18:0]     recoded;
    wire [47*9-1:0] partial;
    wire [8:0]      negative_digit;
    reg  [46:0]     negation;

    wire [46:0] level1_sum [0:2];
    wire [46:0] level1_carry [0:2];
    wire [46:0] level2_sum [0:1];
    wire [46:0] level2_carry [0:1];
    wire [46:0] level3_sum;
    wire [46:0] level3_carry;
    wire [46:0] level4_sum;
    wire [46:0] level4_carry;
    wire [46:0] level5_sum;
    wire [46:0] level5_carry;

    wire [46:0] base_sum;
    wire [46:0] base_carry;
    wire [46:0] merge_sum;
    wire [46:0] merge_carry;
    wire [46:0] next_sum;
    wire [46:0] next_carry;

    // verilator lint_off UNUSEDSIGNAL
    wire [24:0] low_total;
    // verilator lint_on UNUSEDSIGNAL
    wire [22:0] high_total;
    wire        positive_overflow;
    wire        negative_overflow;

    // Carry-save adder on whole words, carry word already shifted into place.
    function [93:0] compress;
        input [46:0] first;
        input [46:0] second;
        input [46:0] third;
        // verilator lint_off UNUSEDSIGNAL
        reg [46:0] majority;
        // verilator lint_on UNUSEDSIGNAL
        begin
            majority = (first & second) | (first & third) | (second & third);
            compress = {majority[45:0], 1'b0, first ^ second ^ third};
        end
    endfunction

    // SAMPLE (READ PIPELINE EDGE 5)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 24'd0;
            sample_first <= 1'b0;
            sample_last <= 1'b0;
            sample_mute <= 1'b0;
            tap_valid <= 1'b0;
        end else begin
            if (control[1])
                sample <= 24'd0;
            else if (control[0])
                sample <= word[47:24];
            else
                sample <= word[23:0];
            sample_first <= control[2];
            sample_last <= control[3];
            tap_valid <= control[4];
            sample_mute <= control[5];
        end
    end

    // BOOTH PARTIAL PRODUCTS
    // Nine radix-4 digits of the coefficient select 0, x or 2x, inverted for negative digits. The +1 of
    // each inversion goes into a separate word of negation bits. Every word is sign-extended to 47 bits,
    // so the sum and carry words below add up to the product modulo 2^47.
    assign recoded = {coefficient, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < 9; digit = digit + 1) begin : booth
            wire [2:0]  code;
            wire        single;
            wire        double;
            wire        negative;
            wire [24:0] magnitude;
            wire [24:0] term;
            wire [46:0] extended;

            assign code = recoded[2*digit +: 3];
            assign single = (code == 3'b001) | (code == 3'b010) | (code == 3'b101) | (code == 3'b110);
            assign double = (code == 3'b011) | (code == 3'b100);
            assign negative = code[2] & (code != 3'b111);
            assign magnitude = single ? {sample[23], sample} : (double ? {sample, 1'b0} : 25'd0);
            assign term = negative ? ~magnitude : magnitude;
            assign extended = {{22{term[24]}}, term};
            assign partial[47*digit +: 47] = extended << (2 * digit);
            assign negative_digit[digit] = negative;
        end
    endgenerate

    integer position;
    always @(*) begin
        negation = 47'd0;
        for (position = 0; position < 9; position = position + 1)
            negation[2*position] = negative_digit[position];
    end

    // PARTIAL PRODUCT TREE
    assign {level1_carry[0], level1_sum[0]} = compress(partial[0 +: 47], partial[47 +: 47], partial[94 +: 47]);
    assign {level1_carry[1], level1_sum[1]} = compress(partial[141 +: 47], partial[188 +: 47], partial[235 +: 47]);
    assign {level1_carry[2], level1_sum[2]} = compress(partial[282 +: 47], partial[329 +: 47], partial[376 +: 47]);
    assign {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
    assign {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], level1_sum[2], level1_carry[2]);
    assign {level3_carry, level3_sum} = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
    assign {level4_carry, level4_sum} = compress(level3_sum, level3_carry, level2_carry[1]);
    assign {level5_carry, level5_sum} = compress(level4_sum, level4_carry, negation);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_sum <= 47'd0;
            product_carry <= 47'd0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            product_mute <= 1'b0;
        end else begin
            product_sum <= level5_sum;
            product_carry <= level5_carry;
            product_valid <= tap_valid;
            product_first <= sample_first;
            product_last <= sample_last;
            product_mute <= sample_mute;
        end
    end

    // ACCUMULATE
    // The total stays in carry-save form until the channel's last tap.
    assign base_sum = product_first ? ROUNDING : total_sum;
    assign base_carry = product_first ? 47'd0 : total_carry;
    assign {merge_carry, merge_sum} = compress(base_sum, base_carry, product_sum);
    assign {next_carry, next_sum} = compress(merge_sum, merge_carry, product_carry);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_sum <= 47'd0;
            total_carry <= 47'd0;
            total_done <= 1'b0;
            total_mute <= 1'b0;
        end else begin
            if (product_valid) begin
                total_sum <= next_sum;
                total_carry <= next_carry;
            end
            total_done <= product_valid & product_last;
            total_mute <= product_mute;
        end
    end

    // RESOLVE, LOW HALF
    assign low_total = {1'b0, total_sum[23:0]} + {1'b0, total_carry[23:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_part <= 8'd0;
            low_carry <= 1'b0;
            high_sum <= 23'd0;
            high_carry <= 23'd0;
            low_valid <= 1'b0;
            low_mute <= 1'b0;
        end else begin
            if (total_done) begin
                low_part <= low_total[23:16];
                low_carry <= low_total[24];
                high_sum <= total_sum[46:24];
                high_carry <= total_carry[46:24];
            end
            low_valid <= total_done;
            low_mute <= total_mute;
        end
    end

    // RESOLVE, HIGH HALF
    assign high_total = high_sum + high_carry + {22'd0, low_carry};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded <= 31'd0;
            rounded_valid <= 1'b0;
            rounded_mute <= 1'b0;
        end else begin
            if (low_valid)
                rounded <= {high_total, low_part};
            rounded_valid <= low_valid;
            rounded_mute <= low_mute;
        end
    end

    // SATURATE AND MUTE
    assign positive_overflow = ~rounded[30] & (rounded[29:23] != 7'd0);
    assign negative_overflow = rounded[30] & (rounded[29:23] != 7'h7f);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 24'd0;
            result_valid <= 1'b0;
        end else begin
            result_valid <= rounded_valid;
            if (rounded_valid) begin
                if (rounded_mute)
                    result <= 24'd0;
                else if (positive_overflow)
                    result <= 24'h7fffff;
                else if (negative_overflow)
                    result <= 24'h800000;
                else
                    result <= rounded[23:0];
            end
        end
    end

endmodule
