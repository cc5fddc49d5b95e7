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
    logic          partial_valid;
    logic          product_valid;
    logic          lane_enable;
    logic          lane_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            select_valid  <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            select_valid  <= issue_valid;
            partial_valid <= select_valid;
            product_valid <= partial_valid;
        end
    end

    assign lane_enable = issue_valid | select_valid | partial_valid | product_valid;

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
    // Partial products
    // ------------------------------------------------------------------

    logic signed [11:0] a_re;
    logic signed [11:0] a_im;
    logic signed [11:0] b_re;
    logic signed [11:0] b_im;

    logic signed [23:0] partial_rr;
    logic signed [23:0] partial_ii;
    logic signed [23:0] partial_ir;
    logic signed [23:0] partial_ri;
    logic               partial_clear;

    assign a_re = operand_a[23:12];
    assign a_im = operand_a[11:0];
    assign b_re = operand_b[23:12];
    assign b_im = operand_b[11:0];

    always_ff @(posedge lane_clock) begin
        partial_rr    <= a_re * b_re;
        partial_ii    <= a_im * b_im;
        partial_ir    <= a_im * b_re;
        partial_ri    <= a_re * b_im;
        partial_clear <= select_clear;
    end

    // ------------------------------------------------------------------
    // Product a x conj(b)
    // ------------------------------------------------------------------

    logic signed [24:0] product_re;
    logic signed [24:0] product_im;
    logic               product_clear;

    always_ff @(posedge lane_clock) begin
        product_re    <= 25'(partial_rr) + 25'(partial_ii);
        product_im    <= 25'(partial_ir) - 25'(partial_ri);
        product_clear <= partial_clear;
    end

    // ------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------

    // The first vector of a subband adds zero in place of the read data,
    // because no read is issued for it and the bank register holds an older word.
    logic signed [31:0] addend_re;
    logic signed [31:0] addend_im;
    logic signed [31:0] sum_re;
    logic signed [31:0] sum_im;

    assign addend_re = product_clear ? 32'sd0 : read_data[31:0];
    assign addend_im = product_clear ? 32'sd0 : read_data[63:32];

    always_ff @(posedge lane_clock) begin
        sum_re <= 32'(product_re) + addend_re;
        sum_im <= 32'(product_im) + addend_im;
    end

    assign result = {sum_im, sum_re};

endmodule
