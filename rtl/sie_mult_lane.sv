// ------------------------------------------------------------------
// sie_mult_lane.sv   Complex multiply lane with its P column
// ------------------------------------------------------------------

module sie_mult_lane (
    input  logic        clk,
    input  logic        reset,

    input  logic        fill_valid,
    input  logic [3:0]  fill_index,
    input  logic [31:0] fill_data,

    input  logic        read_valid,
    input  logic [2:0]  read_pair,
    input  logic [63:0] read_data,

    output logic        result_valid,
    output logic [63:0] result_data
);

    // ------------------------------------------------------------------
    // P column
    // ------------------------------------------------------------------

    logic [31:0] column [16];

    always_ff @(posedge clk) begin
        if (fill_valid) begin
            column[fill_index] <= fill_data;
        end
    end

    // ------------------------------------------------------------------
    // R^-1 word
    // ------------------------------------------------------------------

    // Each lane registers the INVERSE read data itself, so that the word
    // and its term selects are driven from beside the lane's multipliers.
    logic        word_valid;
    logic        word_second;
    logic [2:0]  word_pair;
    logic [63:0] word;
    logic        term_valid;
    logic [3:0]  term_index;
    logic        term_first;
    logic        term_last;
    logic [31:0] term_inverse;

    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid  <= 1'b0;
            word_second <= 1'b0;
        end else begin
            word_valid  <= read_valid;
            word_second <= word_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            word      <= read_data;
            word_pair <= read_pair;
        end
    end

    assign term_valid   = word_valid | word_second;
    assign term_index   = {word_pair, word_second};
    assign term_first   = word_valid & (word_pair == 3'd0);
    assign term_last    = word_second & (word_pair == 3'd7);
    assign term_inverse = word_second ? word[63:32] : word[31:0];

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    // The complex product takes three real multiplies:
    //   k1 = a.re (b.re + b.im), k2 = b.im (a.re + a.im), k3 = b.re (a.im - a.re)
    //   re = k1 - k2, im = k1 + k3
    // with a the R^-1 entry and b the P entry. The sums and the Booth digits
    // of the three multipliers are formed here.
    logic               operand_valid;
    logic               operand_first;
    logic               operand_last;
    logic [23:0]        inverse_re_digits;
    logic signed [16:0] inverse_sum;
    logic signed [16:0] inverse_difference;
    logic [23:0]        column_re_digits;
    logic [23:0]        column_im_digits;
    logic signed [16:0] column_sum;
    logic signed [15:0] selected_re;
    logic signed [15:0] selected_im;
    logic signed [15:0] entry_re;
    logic signed [15:0] entry_im;

    assign selected_re = term_inverse[15:0];
    assign selected_im = term_inverse[31:16];
    assign entry_re    = column[term_index][15:0];
    assign entry_im    = column[term_index][31:16];

    always_ff @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= term_valid;
        end
    end

    // Data registers from here to the accumulators load in every cycle, and
    // only a valid stage is ever used.
    always_ff @(posedge clk) begin
        operand_first      <= term_first;
        operand_last       <= term_last;
        inverse_re_digits  <= booth_digits(selected_re, 1'b0);
        inverse_sum        <= 17'(prefix_sum(40'(selected_re), 40'(selected_im), 1'b0));
        inverse_difference <= 17'(prefix_sum(40'(selected_im), ~40'(selected_re), 1'b1));
        column_re_digits   <= booth_digits(entry_re, 1'b0);
        column_im_digits   <= booth_digits(entry_im, 1'b1);
        column_sum         <= 17'(prefix_sum(40'(entry_re), 40'(entry_im), 1'b0));
    end

    // ------------------------------------------------------------------
    // Products in carry-save form
    // ------------------------------------------------------------------

    logic               product_valid;
    logic               product_first;
    logic               product_last;
    logic [1:0][32:0]   product_k1;
    logic [1:0][32:0]   product_k2;
    logic [1:0][32:0]   product_k3;
    logic [1:0][32:0]   product_re;
    logic [1:0][32:0]   product_im;
    logic [32:0]        product_re_sum;
    logic [32:0]        product_re_carry;
    logic [32:0]        product_im_sum;
    logic [32:0]        product_im_carry;

    // k2 is formed negated, by its Booth digits, so that both parts are sums
    assign product_k1 = booth_product(inverse_re_digits, column_sum);
    assign product_k2 = booth_product(column_im_digits, inverse_sum);
    assign product_k3 = booth_product(column_re_digits, inverse_difference);
    assign product_re = compress4(product_k1[0], product_k1[1], product_k2[0], product_k2[1]);
    assign product_im = compress4(product_k1[0], product_k1[1], product_k3[0], product_k3[1]);

    always_ff @(posedge clk) begin
        if (reset) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_first    <= operand_first;
        product_last     <= operand_last;
        product_re_sum   <= product_re[0];
        product_re_carry <= product_re[1];
        product_im_sum   <= product_im[0];
        product_im_carry <= product_im[1];
    end

    // ------------------------------------------------------------------
    // Complex term
    // ------------------------------------------------------------------

    logic               partial_valid;
    logic               partial_first;
    logic               partial_last;
    logic signed [32:0] partial_re;
    logic signed [32:0] partial_im;

    always_ff @(posedge clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        partial_first <= product_first;
        partial_last  <= product_last;
        partial_re    <= 33'(prefix_sum(40'(product_re_sum), 40'(product_re_carry), 1'b0));
        partial_im    <= 33'(prefix_sum(40'(product_im_sum), 40'(product_im_carry), 1'b0));
    end

    // ------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------

    logic               accumulator_done;
    logic signed [39:0] accumulator_re;
    logic signed [39:0] accumulator_im;
    logic signed [39:0] base_re;
    logic signed [39:0] base_im;

    assign base_re = partial_first ? 40'sd0 : accumulator_re;
    assign base_im = partial_first ? 40'sd0 : accumulator_im;

    always_ff @(posedge clk) begin
        if (reset) begin
            accumulator_done <= 1'b0;
        end else begin
            accumulator_done <= partial_valid & partial_last;
        end
    end

    always_ff @(posedge clk) begin
        if (partial_valid) begin
            accumulator_re <= prefix_sum(base_re, 40'(partial_re), 1'b0);
            accumulator_im <= prefix_sum(base_im, 40'(partial_im), 1'b0);
        end
    end

    // ------------------------------------------------------------------
    // Rounding by 8 bits
    // ------------------------------------------------------------------

    // Adding 127 to a negative sum and 128 to a positive one rounds halves
    // away from zero. A sum of 16 products stays below 2^35, so the rounded
    // value always fits 32 bits and the write-back never saturates.
    logic round_up_re;
    logic round_up_im;

    assign round_up_re = accumulator_re[7] & (~accumulator_re[39] | (|accumulator_re[6:0]));
    assign round_up_im = accumulator_im[7] & (~accumulator_im[39] | (|accumulator_im[6:0]));

    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= accumulator_done;
        end
    end

    always_ff @(posedge clk) begin
        if (accumulator_done) begin
            result_data[31:0]  <= accumulator_re[39:8] + 32'(round_up_re);
            result_data[63:32] <= accumulator_im[39:8] + 32'(round_up_im);
        end
    end

    // ------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------

    // Radix-4 Booth digits of a multiplier, {minus, two, one} for digits 7
    // to 0. A negated product flips the sign of every digit.
    function automatic logic [23:0] booth_digits(
        input logic [15:0] multiplier,
        input logic        negate
    );
        logic [7:0] one;
        logic [7:0] two;
        logic [7:0] minus;
        logic [2:0] digit;

        for (int k = 0; k < 8; k++) begin
            digit    = {multiplier[2*k+1], multiplier[2*k], (k == 0) ? 1'b0 : multiplier[2*k-1]};
            one[k]   = digit[1] ^ digit[0];
            two[k]   = (digit == 3'b011) | (digit == 3'b100);
            minus[k] = digit[2] ^ negate;
        end
        return {minus, two, one};
    endfunction

    // Booth rows of digits x multiplicand, reduced to two words modulo 2^33.
    // Each row has its sign bit inverted, which adds 2^18 at its position,
    // and one constant row takes all those offsets back, so no row is
    // sign-extended.
    function automatic logic [1:0][32:0] booth_product(
        input logic [23:0] digits,
        input logic [16:0] multiplicand
    );
        logic [8:0][32:0] rows;
        logic [18:0]      single;
        logic [18:0]      double;
        logic [18:0]      row;
        logic             one;
        logic             two;
        logic             minus;
        logic [1:0][32:0] level1_a;
        logic [1:0][32:0] level1_b;
        logic [1:0][32:0] level1_c;
        logic [1:0][32:0] level2_a;
        logic [1:0][32:0] level2_b;
        logic [1:0][32:0] level3;

        single = {{2{multiplicand[16]}}, multiplicand};
        double = {multiplicand[16], multiplicand, 1'b0};
        rows   = '0;

        for (int k = 0; k < 8; k++) begin
            one   = digits[k];
            two   = digits[8+k];
            minus = digits[16+k];
            row   = (({19{one}} & single) | ({19{two}} & double)) ^ {19{minus}};
            row[18] = ~row[18];

            rows[k] = rows[k] | (33'(row) << (2 * k));
            rows[8] = rows[8] - (33'd1 << (18 + 2 * k));
            if (k < 7) begin
                rows[k+1] = rows[k+1] | (33'(minus) << (2 * k));
            end else begin
                rows[8] = rows[8] | (33'(minus) << (2 * k));
            end
        end

        level1_a = carry_save(rows[0], rows[1], rows[2]);
        level1_b = carry_save(rows[3], rows[4], rows[5]);
        level1_c = carry_save(rows[6], rows[7], rows[8]);
        level2_a = carry_save(level1_a[0], level1_a[1], level1_b[0]);
        level2_b = carry_save(level1_b[1], level1_c[0], level1_c[1]);
        level3   = carry_save(level2_a[0], level2_a[1], level2_b[0]);
        return carry_save(level3[0], level3[1], level2_b[1]);
    endfunction

    function automatic logic [1:0][32:0] compress4(
        input logic [32:0] a,
        input logic [32:0] b,
        input logic [32:0] c,
        input logic [32:0] d
    );
        logic [1:0][32:0] level1;

        level1 = carry_save(a, b, c);
        return carry_save(level1[0], level1[1], d);
    endfunction

    // Full adders on every bit, sum in [0] and the shifted carry in [1]
    function automatic logic [1:0][32:0] carry_save(
        input logic [32:0] a,
        input logic [32:0] b,
        input logic [32:0] c
    );
        logic [1:0][32:0] words;

        words[0] = a ^ b ^ c;
        words[1] = {((a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0])), 1'b0};
        return words;
    endfunction

    // Kogge-Stone carry tree, so that a 40-bit sum takes six levels
    function automatic logic [39:0] prefix_sum(
        input logic [39:0] a,
        input logic [39:0] b,
        input logic        carry
    );
        logic [39:0] generate_bits;
        logic [39:0] propagate_bits;

        generate_bits    = a & b;
        propagate_bits   = a ^ b;
        generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry);
        for (int distance = 1; distance < 40; distance = distance * 2) begin
            for (int i = 39; i >= distance; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
            end
        end
        return (a ^ b) ^ {generate_bits[38:0], carry};
    endfunction

endmodule
