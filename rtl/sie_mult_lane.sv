// ------------------------------------------------------------------
// sie_mult_lane.sv   Complex multiply lane with its P column
// ------------------------------------------------------------------

module sie_mult_lane (
    input  logic        clk,
    input  logic        reset,

    input  logic        fill_valid,
    input  logic [3:0]  fill_index,
    input  logic [31:0] fill_data,

    input  logic        term_valid,
    input  logic [3:0]  term_index,
    input  logic        term_first,
    input  logic        term_last,
    input  logic [31:0] term_inverse,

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
    // Operands
    // ------------------------------------------------------------------

    logic               operand_valid;
    logic               operand_first;
    logic               operand_last;
    logic signed [15:0] inverse_re;
    logic signed [15:0] inverse_im;
    logic signed [15:0] column_re;
    logic signed [15:0] column_im;

    always_ff @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= term_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (term_valid) begin
            operand_first <= term_first;
            operand_last  <= term_last;
            inverse_re    <= term_inverse[15:0];
            inverse_im    <= term_inverse[31:16];
            column_re     <= column[term_index][15:0];
            column_im     <= column[term_index][31:16];
        end
    end

    // ------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------

    logic               product_valid;
    logic               product_first;
    logic               product_last;
    logic signed [31:0] product_re_re;
    logic signed [31:0] product_im_im;
    logic signed [31:0] product_re_im;
    logic signed [31:0] product_im_re;

    always_ff @(posedge clk) begin
        if (reset) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid) begin
            product_first <= operand_first;
            product_last  <= operand_last;
            product_re_re <= inverse_re * column_re;
            product_im_im <= inverse_im * column_im;
            product_re_im <= inverse_re * column_im;
            product_im_re <= inverse_im * column_re;
        end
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
        if (product_valid) begin
            partial_first <= product_first;
            partial_last  <= product_last;
            partial_re    <= 33'(product_re_re) - 33'(product_im_im);
            partial_im    <= 33'(product_re_im) + 33'(product_im_re);
        end
    end

    // ------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------

    logic               accumulator_done;
    logic signed [39:0] accumulator_re;
    logic signed [39:0] accumulator_im;

    always_ff @(posedge clk) begin
        if (reset) begin
            accumulator_done <= 1'b0;
        end else begin
            accumulator_done <= partial_valid & partial_last;
        end
    end

    always_ff @(posedge clk) begin
        if (partial_valid) begin
            if (partial_first) begin
                accumulator_re <= 40'(partial_re);
                accumulator_im <= 40'(partial_im);
            end else begin
                accumulator_re <= accumulator_re + 40'(partial_re);
                accumulator_im <= accumulator_im + 40'(partial_im);
            end
        end
    end

    // ------------------------------------------------------------------
    // Rounding by 8 bits
    // ------------------------------------------------------------------

    // Adding 127 to a negative sum and 128 to a positive one rounds halves
    // away from zero. A sum of 16 products stays below 2^35, so the rounded
    // value always fits 32 bits and the write-back never saturates.
    logic signed [39:0] rounded_re;
    logic signed [39:0] rounded_im;

    assign rounded_re = accumulator_re + (accumulator_re[39] ? 40'sd127 : 40'sd128);
    assign rounded_im = accumulator_im + (accumulator_im[39] ? 40'sd127 : 40'sd128);

    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= accumulator_done;
        end
    end

    always_ff @(posedge clk) begin
        if (accumulator_done) begin
            result_data[31:0]  <= rounded_re[39:8];
            result_data[63:32] <= rounded_im[39:8];
        end
    end

endmodule
