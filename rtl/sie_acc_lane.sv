// ------------------------------------------------------------------
// sie_acc_lane.sv   Complex 12x12 multiply-accumulate lane
// ------------------------------------------------------------------

module sie_acc_lane (
    input  logic           clk,
    input  logic           reset,
    input  logic           scan_en,

    input  logic [767:0]   vector_samples,
    input  logic           issue_valid,
    input  logic           issue_clear,
    input  logic [3:0]     operand_a_index,
    input  logic [4:0]     operand_b_index,

    input  logic [63:0]    read_data,
    output logic [63:0]    result
);

    // ------------------------------------------------------------------
    // Lane clock gate
    // ------------------------------------------------------------------

    logic          select_valid;
    logic          rows_valid;
    logic          pair_valid;
    logic          product_valid;
    logic          lane_enable;
    logic          lane_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            select_valid  <= 1'b0;
            rows_valid    <= 1'b0;
            pair_valid    <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            select_valid  <= issue_valid;
            rows_valid    <= select_valid;
            pair_valid    <= rows_valid;
            product_valid <= pair_valid;
        end
    end

    assign lane_enable = issue_valid | select_valid | rows_valid | pair_valid | product_valid;

    sie_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
    );

    // ------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------

    logic [23:0]   sample [32];
    logic [23:0]   selected_a;
    logic [23:0]   selected_b;
    logic          select_clear;
    logic [23:0]   real_a;
    logic [23:0]   real_b;
    logic [23:0]   imaginary_a;
    logic [23:0]   imaginary_b;

    for (genvar k = 0; k < 32; k++) begin : g_sample
        assign sample[k] = vector_samples[24 * k +: 24];
    end

    assign selected_a = sample[{1'b0, operand_a_index}];
    assign selected_b = sample[operand_b_index];

    // Each part of the product gets its own copy of both operands, so that
    // no operand flop drives more than one partial product tree. The keep
    // attribute stops synthesis from merging the copies again.
    (* keep *)
    always_ff @(posedge lane_clock) begin
        real_a       <= selected_a;
        real_b       <= selected_b;
        imaginary_a  <= selected_a;
        imaginary_b  <= selected_b;
        select_clear <= issue_clear;
    end

    // ------------------------------------------------------------------
    // Booth rows, reduced to four words
    // ------------------------------------------------------------------

    // re = a.re b.re + a.im b.im and im = a.im b.re - a.re b.im, each formed
    // as thirteen rows modulo 2^25 (two products of six Booth rows and one
    // constant row), which is exact because |re| and |im| stay below 2^24.
    logic [3:0][24:0] real_rows;
    logic [3:0][24:0] imaginary_rows;
    logic             rows_clear;

    always_ff @(posedge lane_clock) begin
        real_rows      <= product_rows(real_a[23:12], booth_digits(real_b[23:12], 1'b0),
                                       real_a[11:0], booth_digits(real_b[11:0], 1'b0));
        imaginary_rows <= product_rows(imaginary_a[11:0], booth_digits(imaginary_b[23:12], 1'b0),
                                       imaginary_a[23:12], booth_digits(imaginary_b[11:0], 1'b1));
        rows_clear     <= select_clear;
    end

    // ------------------------------------------------------------------
    // Carry-save pair
    // ------------------------------------------------------------------

    logic [1:0][24:0] real_pair;
    logic [1:0][24:0] imaginary_pair;
    logic             pair_clear;

    always_ff @(posedge lane_clock) begin
        real_pair      <= compress4(real_rows[0], real_rows[1], real_rows[2], real_rows[3]);
        imaginary_pair <= compress4(imaginary_rows[0], imaginary_rows[1], imaginary_rows[2], imaginary_rows[3]);
        pair_clear     <= rows_clear;
    end

    // ------------------------------------------------------------------
    // Product and addend
    // ------------------------------------------------------------------

    // The bank's read word arrives in this stage and is registered here, so
    // that the accumulate starts from flops. The first vector of a subband
    // adds zero, because no read is issued for it and the bank register
    // holds an older word.
    logic [24:0]   product_re;
    logic [24:0]   product_im;
    logic [31:0]   addend_re;
    logic [31:0]   addend_im;

    always_ff @(posedge lane_clock) begin
        product_re <= 25'(prefix_sum(32'(real_pair[0]), 32'(real_pair[1])));
        product_im <= 25'(prefix_sum(32'(imaginary_pair[0]), 32'(imaginary_pair[1])));
        addend_re  <= pair_clear ? 32'd0 : read_data[31:0];
        addend_im  <= pair_clear ? 32'd0 : read_data[63:32];
    end

    // ------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------

    logic [31:0]   sum_re;
    logic [31:0]   sum_im;

    always_ff @(posedge lane_clock) begin
        sum_re <= prefix_sum({{7{product_re[24]}}, product_re}, addend_re);
        sum_im <= prefix_sum({{7{product_im[24]}}, product_im}, addend_im);
    end

    assign result = {sum_im, sum_re};

    // ------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------

    // Radix-4 Booth digits of a 12-bit multiplier, {minus, two, one} for
    // digits 5 to 0. A negated product flips the sign of every digit.
    function automatic logic [17:0] booth_digits(
        input logic [11:0] multiplier,
        input logic        negate
    );
        logic [5:0] one;
        logic [5:0] two;
        logic [5:0] minus;
        logic [2:0] digit;

        for (int k = 0; k < 6; k++) begin
            digit    = {multiplier[2*k+1], multiplier[2*k], (k == 0) ? 1'b0 : multiplier[2*k-1]};
            one[k]   = digit[1] ^ digit[0];
            two[k]   = (digit == 3'b011) | (digit == 3'b100);
            minus[k] = digit[2] ^ negate;
        end
        return {minus, two, one};
    endfunction

    // Six Booth rows of one product, added into rows[0] to rows[5]. Each row
    // has its sign bit inverted, which adds 2^13 at its position, and the
    // constant row takes all those offsets back, so no row is sign-extended.
    // The +1 of a negative digit goes into the next row, below its first
    // bit, and that of the last digit is returned in rows[6].
    function automatic logic [6:0][24:0] booth_rows(
        input logic [11:0] multiplicand,
        input logic [17:0] digits
    );
        logic [6:0][24:0] rows;
        logic [13:0]      single;
        logic [13:0]      double;
        logic [13:0]      row;
        logic             one;
        logic             two;
        logic             minus;

        single = {{2{multiplicand[11]}}, multiplicand};
        double = {multiplicand[11], multiplicand, 1'b0};
        rows   = '0;

        for (int k = 0; k < 6; k++) begin
            one     = digits[k];
            two     = digits[6+k];
            minus   = digits[12+k];
            row     = (({14{one}} & single) | ({14{two}} & double)) ^ {14{minus}};
            row[13] = ~row[13];

            rows[k] = rows[k] | (25'(row) << (2 * k));
            rows[k+1] = rows[k+1] | (25'(minus) << (2 * k));
        end
        return rows;
    endfunction

    // Thirteen rows of two products, reduced by three levels of full adders
    function automatic logic [3:0][24:0] product_rows(
        input logic [11:0] first_multiplicand,
        input logic [17:0] first_digits,
        input logic [11:0] second_multiplicand,
        input logic [17:0] second_digits
    );
        logic [6:0][24:0] first;
        logic [6:0][24:0] second;
        logic [24:0]      offsets;
        logic [24:0]      constant;
        logic [1:0][24:0] level1 [4];
        logic [1:0][24:0] level2 [3];
        logic [1:0][24:0] level3 [2];

        first  = booth_rows(first_multiplicand, first_digits);
        second = booth_rows(second_multiplicand, second_digits);

        // Offsets of both products, 2^13 for each row
        offsets = '0;
        for (int k = 0; k < 6; k++) begin
            offsets = offsets + (25'd2 << (13 + 2 * k));
        end

        // Both last +1 bits sit at bit 10, below the first offset
        constant     = -offsets;
        constant[10] = first[6][10] ^ second[6][10];
        constant[11] = first[6][10] & second[6][10];

        level1[0] = carry_save(first[0], first[1], first[2]);
        level1[1] = carry_save(first[3], first[4], first[5]);
        level1[2] = carry_save(second[0], second[1], second[2]);
        level1[3] = carry_save(second[3], second[4], second[5]);
        level2[0] = carry_save(level1[0][0], level1[0][1], level1[1][0]);
        level2[1] = carry_save(level1[1][1], level1[2][0], level1[2][1]);
        level2[2] = carry_save(level1[3][0], level1[3][1], constant);
        level3[0] = carry_save(level2[0][0], level2[0][1], level2[1][0]);
        level3[1] = carry_save(level2[1][1], level2[2][0], level2[2][1]);
        return {level3[1][1], level3[1][0], level3[0][1], level3[0][0]};
    endfunction

    function automatic logic [1:0][24:0] compress4(
        input logic [24:0] a,
        input logic [24:0] b,
        input logic [24:0] c,
        input logic [24:0] d
    );
        logic [1:0][24:0] level1;

        level1 = carry_save(a, b, c);
        return carry_save(level1[0], level1[1], d);
    endfunction

    // Full adders on every bit, sum in [0] and the shifted carry in [1]
    function automatic logic [1:0][24:0] carry_save(
        input logic [24:0] a,
        input logic [24:0] b,
        input logic [24:0] c
    );
        logic [1:0][24:0] words;

        words[0] = a ^ b ^ c;
        words[1] = {((a[23:0] & b[23:0]) | (a[23:0] & c[23:0]) | (b[23:0] & c[23:0])), 1'b0};
        return words;
    endfunction

    // Kogge-Stone carry tree, so that a 32-bit sum takes five levels
    function automatic logic [31:0] prefix_sum(
        input logic [31:0] a,
        input logic [31:0] b
    );
        logic [31:0] generate_bits;
        logic [31:0] propagate_bits;

        generate_bits  = a & b;
        propagate_bits = a ^ b;
        for (int distance = 1; distance < 32; distance = distance * 2) begin
            for (int i = 31; i >= distance; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
            end
        end
        return (a ^ b) ^ {generate_bits[30:0], 1'b0};
    endfunction

endmodule
