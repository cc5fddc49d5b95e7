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
    logic          half_valid;
    logic          partial_valid;
    logic          product_valid;
    logic          lane_enable;
    logic          lane_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            select_valid  <= 1'b0;
            half_valid    <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            select_valid  <= issue_valid;
            half_valid    <= select_valid;
            partial_valid <= half_valid;
            product_valid <= partial_valid;
        end
    end

    assign lane_enable = issue_valid | select_valid | half_valid | partial_valid | product_valid;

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
    logic [23:0]   operand_a;
    logic [23:0]   operand_b;
    logic          select_clear;

    for (genvar k = 0; k < 32; k++) begin : g_sample
        assign sample[k] = vector_samples[24 * k +: 24];
    end

    always_ff @(posedge lane_clock) begin
        operand_a    <= sample[{1'b0, operand_a_index}];
        operand_b    <= sample[operand_b_index];
        select_clear <= issue_clear;
    end

    // ------------------------------------------------------------------
    // Half products
    // ------------------------------------------------------------------

    // Each 12 x 12 product is split at bit 6 of b, because a whole
    // multiplier does not close in one cycle.
    logic signed [11:0] a_re;
    logic signed [11:0] a_im;
    logic signed [5:0]  b_re_high;
    logic signed [5:0]  b_im_high;
    logic signed [6:0]  b_re_low;
    logic signed [6:0]  b_im_low;

    assign a_re      = operand_a[23:12];
    assign a_im      = operand_a[11:0];
    assign b_re_high = operand_b[23:18];
    assign b_re_low  = {1'b0, operand_b[17:12]};
    assign b_im_high = operand_b[11:6];
    assign b_im_low  = {1'b0, operand_b[5:0]};

    logic signed [17:0] half_rr_high;
    logic signed [18:0] half_rr_low;
    logic signed [17:0] half_ii_high;
    logic signed [18:0] half_ii_low;
    logic signed [17:0] half_ir_high;
    logic signed [18:0] half_ir_low;
    logic signed [17:0] half_ri_high;
    logic signed [18:0] half_ri_low;
    logic               half_clear;

    always_ff @(posedge lane_clock) begin
        half_rr_high <= a_re * b_re_high;
        half_rr_low  <= a_re * b_re_low;
        half_ii_high <= a_im * b_im_high;
        half_ii_low  <= a_im * b_im_low;
        half_ir_high <= a_im * b_re_high;
        half_ir_low  <= a_im * b_re_low;
        half_ri_high <= a_re * b_im_high;
        half_ri_low  <= a_re * b_im_low;
        half_clear   <= select_clear;
    end

    // ------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------

    logic signed [23:0] partial_rr;
    logic signed [23:0] partial_ii;
    logic signed [23:0] partial_ir;
    logic signed [23:0] partial_ri;
    logic               partial_clear;

    always_ff @(posedge lane_clock) begin
        partial_rr    <= (24'(half_rr_high) <<< 6) + 24'(half_rr_low);
        partial_ii    <= (24'(half_ii_high) <<< 6) + 24'(half_ii_low);
        partial_ir    <= (24'(half_ir_high) <<< 6) + 24'(half_ir_low);
        partial_ri    <= (24'(half_ri_high) <<< 6) + 24'(half_ri_low);
        partial_clear <= half_clear;
    end

    // ------------------------------------------------------------------
    // Product a x conj(b) and addend
    // ------------------------------------------------------------------

    // The bank's read word arrives in this stage and is registered here, so
    // that the accumulate starts from flops. The first vector of a subband
    // adds zero, because no read is issued for it and the bank register
    // holds an older word.
    logic signed [24:0] product_re;
    logic signed [24:0] product_im;
    logic signed [31:0] addend_re;
    logic signed [31:0] addend_im;

    always_ff @(posedge lane_clock) begin
        product_re <= 25'(partial_rr) + 25'(partial_ii);
        product_im <= 25'(partial_ir) - 25'(partial_ri);
        addend_re  <= partial_clear ? 32'sd0 : read_data[31:0];
        addend_im  <= partial_clear ? 32'sd0 : read_data[63:32];
    end

    // ------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------

    logic signed [31:0] sum_re;
    logic signed [31:0] sum_im;

    always_ff @(posedge lane_clock) begin
        sum_re <= 32'(product_re) + addend_re;
        sum_im <= 32'(product_im) + addend_im;
    end

    assign result = {sum_im, sum_re};

endmodule
