// ------------------------------------------------------------------
// sie.sv   Heerlen-SIE top level
// ------------------------------------------------------------------

module sie #(
    parameter int ACC_LANES = 2
) (
    input  logic           clk_core,
    input  logic           clk_fabric,
    input  logic           rst_core_n,
    input  logic           rst_fabric_n,

    input  logic           in_valid,
    input  logic [127:0]   in_data,
    output logic           in_ready,

    output logic           eg_valid,
    output logic           eg_last,
    output logic [63:0]    eg_data,
    input  logic           eg_ready,

    input  logic           scan_en,
    input  logic [11:0]    scan_in,
    output logic [11:0]    scan_out
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic          core_reset;
    logic          fabric_reset;

    always_ff @(posedge clk_core) begin
        core_reset <= ~rst_core_n;
    end

    always_ff @(posedge clk_fabric) begin
        fabric_reset <= ~rst_fabric_n;
    end

    // The flow stitches the scan chains and replaces this tie.
    assign scan_out = 12'd0;

    // ------------------------------------------------------------------
    // Ingress and vector register
    // ------------------------------------------------------------------

    logic          beat_valid;
    logic          beat_ready;
    logic [95:0]   beat_data;
    logic [2:0]    beat_index;
    logic          beat_first;
    logic [11:0]   beat_subband;
    logic [15:0]   beat_load;
    logic [2:0]    beat_shift;

    logic          event_valid;
    logic [15:0]   event_mask;
    logic [31:0]   event_tag;

    sie_ingress u_ingress (
        .clk            (clk_core),
        .reset          (core_reset),
        .rst_core_n     (rst_core_n),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .in_ready       (in_ready),
        .beat_valid     (beat_valid),
        .beat_ready     (beat_ready),
        .beat_data      (beat_data),
        .beat_index     (beat_index),
        .beat_first     (beat_first),
        .beat_subband   (beat_subband),
        .beat_load      (beat_load),
        .beat_shift     (beat_shift),
        .event_valid    (event_valid),
        .event_mask     (event_mask),
        .event_tag      (event_tag)
    );

    logic          vector_valid;
    logic          vector_take;
    logic          vector_release;
    logic          vector_first;
    logic [11:0]   vector_subband;
    logic [15:0]   vector_load;
    logic [2:0]    vector_shift;
    logic [767:0]  vector_samples;

    sie_vector_reg u_vector_reg (
        .clk            (clk_core),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid),
        .beat_ready     (beat_ready),
        .beat_data      (beat_data),
        .beat_index     (beat_index),
        .beat_first     (beat_first),
        .beat_subband   (beat_subband),
        .beat_load      (beat_load),
        .beat_shift     (beat_shift),
        .vector_valid   (vector_valid),
        .vector_take    (vector_take),
        .vector_release (vector_release),
        .vector_first   (vector_first),
        .vector_subband (vector_subband),
        .vector_load    (vector_load),
        .vector_shift   (vector_shift),
        .vector_samples (vector_samples)
    );

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    logic                        issue_valid;
    logic                        issue_clear;
    logic [ACC_LANES-1:0][3:0]   operand_a_index;
    logic [ACC_LANES-1:0][4:0]   operand_b_index;
    logic [ACC_LANES-1:0][63:0]  lane_read_data;
    logic [ACC_LANES-1:0][63:0]  lane_result;

    logic [1:0]    bank_read;
    logic [7:0]    read_word;
    logic          read_slot;
    logic [1:0]    bank_write;
    logic [7:0]    write_word;
    logic          write_slot;
    logic [127:0]  write_data;
    logic [127:0]  bank0_data;
    logic [127:0]  bank1_data;

    logic          solve_start;
    logic          solve_bank;
    logic          solve_release;
    logic [11:0]   meta_index_a;
    logic [11:0]   meta_index_b;
    logic [15:0]   meta_load_a;
    logic [15:0]   meta_load_b;
    logic [2:0]    meta_shift_a;
    logic [2:0]    meta_shift_b;
    logic [4:0]    meta_exponent_a;
    logic [4:0]    meta_exponent_b;

    sie_sequencer #(
        .ACC_LANES (ACC_LANES)
    ) u_sequencer (
        .clk             (clk_core),
        .reset           (core_reset),
        .vector_valid    (vector_valid),
        .vector_take     (vector_take),
        .vector_release  (vector_release),
        .vector_first    (vector_first),
        .vector_subband  (vector_subband),
        .vector_load     (vector_load),
        .vector_shift    (vector_shift),
        .issue_valid     (issue_valid),
        .issue_clear     (issue_clear),
        .operand_a_index (operand_a_index),
        .operand_b_index (operand_b_index),
        .lane_read_data  (lane_read_data),
        .lane_result     (lane_result),
        .bank_read       (bank_read),
        .read_word       (read_word),
        .read_slot       (read_slot),
        .bank_write      (bank_write),
        .write_word      (write_word),
        .write_slot      (write_slot),
        .write_data      (write_data),
        .bank0_data      (bank0_data),
        .bank1_data      (bank1_data),
        .solve_start     (solve_start),
        .solve_bank      (solve_bank),
        .solve_release   (solve_release),
        .meta_index_a    (meta_index_a),
        .meta_index_b    (meta_index_b),
        .meta_load_a     (meta_load_a),
        .meta_load_b     (meta_load_b),
        .meta_shift_a    (meta_shift_a),
        .meta_shift_b    (meta_shift_b),
        .meta_exponent_a (meta_exponent_a),
        .meta_exponent_b (meta_exponent_b)
    );

    // ------------------------------------------------------------------
    // Accumulator lanes
    // ------------------------------------------------------------------

    sie_acc_lane u_acc_lane0 (
        .clk             (clk_core),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .vector_samples  (vector_samples),
        .issue_valid     (issue_valid),
        .issue_clear     (issue_clear),
        .operand_a_index (operand_a_index[0]),
        .operand_b_index (operand_b_index[0]),
        .read_data       (lane_read_data[0]),
        .result          (lane_result[0])
    );

    if (ACC_LANES == 2) begin : g_lane1
        sie_acc_lane u_acc_lane1 (
            .clk             (clk_core),
            .reset           (core_reset),
            .scan_en         (scan_en),
            .vector_samples  (vector_samples),
            .issue_valid     (issue_valid),
            .issue_clear     (issue_clear),
            .operand_a_index (operand_a_index[1]),
            .operand_b_index (operand_b_index[1]),
            .read_data       (lane_read_data[1]),
            .result          (lane_result[1])
        );
    end

    // ------------------------------------------------------------------
    // Statistics banks
    // ------------------------------------------------------------------

    logic [1:0]    solve_read;
    logic [7:0]    solve_address0;
    logic [7:0]    solve_address1;
    logic [127:0]  solve_data0;
    logic [127:0]  solve_data1;
    logic [127:0]  bank0_solve_data0;
    logic [127:0]  bank0_solve_data1;
    logic [127:0]  bank1_solve_data0;
    logic [127:0]  bank1_solve_data1;

    logic          stat0_mem0_ce;
    logic          stat0_mem0_we;
    logic [7:0]    stat0_mem0_address;
    logic [127:0]  stat0_mem0_wdata;
    logic [127:0]  stat0_mem0_rdata;
    logic          stat0_mem1_ce;
    logic          stat0_mem1_we;
    logic [7:0]    stat0_mem1_address;
    logic [127:0]  stat0_mem1_wdata;
    logic [127:0]  stat0_mem1_rdata;
    logic          stat1_mem0_ce;
    logic          stat1_mem0_we;
    logic [7:0]    stat1_mem0_address;
    logic [127:0]  stat1_mem0_wdata;
    logic [127:0]  stat1_mem0_rdata;
    logic          stat1_mem1_ce;
    logic          stat1_mem1_we;
    logic [7:0]    stat1_mem1_address;
    logic [127:0]  stat1_mem1_wdata;
    logic [127:0]  stat1_mem1_rdata;

    sie_stat_bank #(
        .BANK (1'b0)
    ) u_stat_bank0 (
        .clk                   (clk_core),
        .reset                 (core_reset),
        .accumulate_read       (bank_read[0]),
        .accumulate_read_word  (read_word),
        .accumulate_read_slot  (read_slot),
        .accumulate_write      (bank_write[0]),
        .accumulate_write_word (write_word),
        .accumulate_write_slot (write_slot),
        .accumulate_write_data (write_data),
        .accumulate_data       (bank0_data),
        .solve_bank            (solve_bank),
        .solve_read            (solve_read),
        .solve_address0        (solve_address0),
        .solve_address1        (solve_address1),
        .solve_data0           (bank0_solve_data0),
        .solve_data1           (bank0_solve_data1),
        .mem0_ce               (stat0_mem0_ce),
        .mem0_we               (stat0_mem0_we),
        .mem0_address          (stat0_mem0_address),
        .mem0_wdata            (stat0_mem0_wdata),
        .mem0_rdata            (stat0_mem0_rdata),
        .mem1_ce               (stat0_mem1_ce),
        .mem1_we               (stat0_mem1_we),
        .mem1_address          (stat0_mem1_address),
        .mem1_wdata            (stat0_mem1_wdata),
        .mem1_rdata            (stat0_mem1_rdata)
    );

    sie_stat_bank #(
        .BANK (1'b1)
    ) u_stat_bank1 (
        .clk                   (clk_core),
        .reset                 (core_reset),
        .accumulate_read       (bank_read[1]),
        .accumulate_read_word  (read_word),
        .accumulate_read_slot  (read_slot),
        .accumulate_write      (bank_write[1]),
        .accumulate_write_word (write_word),
        .accumulate_write_slot (write_slot),
        .accumulate_write_data (write_data),
        .accumulate_data       (bank1_data),
        .solve_bank            (solve_bank),
        .solve_read            (solve_read),
        .solve_address0        (solve_address0),
        .solve_address1        (solve_address1),
        .solve_data0           (bank1_solve_data0),
        .solve_data1           (bank1_solve_data1),
        .mem0_ce               (stat1_mem0_ce),
        .mem0_we               (stat1_mem0_we),
        .mem0_address          (stat1_mem0_address),
        .mem0_wdata            (stat1_mem0_wdata),
        .mem0_rdata            (stat1_mem0_rdata),
        .mem1_ce               (stat1_mem1_ce),
        .mem1_we               (stat1_mem1_we),
        .mem1_address          (stat1_mem1_address),
        .mem1_wdata            (stat1_mem1_wdata),
        .mem1_rdata            (stat1_mem1_rdata)
    );

    assign solve_data0 = solve_bank ? bank1_solve_data0 : bank0_solve_data0;
    assign solve_data1 = solve_bank ? bank1_solve_data1 : bank0_solve_data1;

    sie_sram_256x128 u_stat0_mem0 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (stat0_mem0_ce),
        .we      (stat0_mem0_we),
        .address (stat0_mem0_address),
        .wdata   (stat0_mem0_wdata),
        .rdata   (stat0_mem0_rdata)
    );

    sie_sram_256x128 u_stat0_mem1 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (stat0_mem1_ce),
        .we      (stat0_mem1_we),
        .address (stat0_mem1_address),
        .wdata   (stat0_mem1_wdata),
        .rdata   (stat0_mem1_rdata)
    );

    sie_sram_256x128 u_stat1_mem0 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (stat1_mem0_ce),
        .we      (stat1_mem0_we),
        .address (stat1_mem0_address),
        .wdata   (stat1_mem0_wdata),
        .rdata   (stat1_mem0_rdata)
    );

    sie_sram_256x128 u_stat1_mem1 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (stat1_mem1_ce),
        .we      (stat1_mem1_we),
        .address (stat1_mem1_address),
        .wdata   (stat1_mem1_wdata),
        .rdata   (stat1_mem1_rdata)
    );

    // ------------------------------------------------------------------
    // Normalizer and Cholesky tile
    // ------------------------------------------------------------------

    logic          r_valid;
    logic          r_ready;
    logic [31:0]   r_data;
    logic          pa_valid;
    logic          pa_ready;
    logic [63:0]   pa_data;
    logic          pbw_valid;
    logic          pbw_ready;
    logic [6:0]    pbw_address;
    logic [63:0]   pbw_data;
    logic          pb_free;
    logic          pb_commit;

    sie_normalizer u_normalizer (
        .clk             (clk_core),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .solve_start     (solve_start),
        .meta_exponent_a (meta_exponent_a),
        .meta_exponent_b (meta_exponent_b),
        .solve_release   (solve_release),
        .solve_read      (solve_read),
        .solve_address0  (solve_address0),
        .solve_address1  (solve_address1),
        .solve_data0     (solve_data0),
        .solve_data1     (solve_data1),
        .r_valid         (r_valid),
        .r_data          (r_data),
        .r_ready         (r_ready),
        .pa_valid        (pa_valid),
        .pa_data         (pa_data),
        .pa_ready        (pa_ready),
        .pbw_valid       (pbw_valid),
        .pbw_ready       (pbw_ready),
        .pbw_address     (pbw_address),
        .pbw_data        (pbw_data),
        .pb_free         (pb_free),
        .pb_commit       (pb_commit)
    );

    logic          factor_mem_ce;
    logic          factor_mem_we;
    logic [7:0]    factor_mem_address;
    logic [63:0]   factor_mem_wdata;
    logic [63:0]   factor_mem_rdata;

    logic          pbr_valid;
    logic          pbr_ready;
    logic [6:0]    pbr_address;
    logic          pbr_rdata_valid;
    logic [63:0]   pbr_rdata;

    logic          inv_valid;
    logic          inv_ready;
    logic [7:0]    inv_address;
    logic [63:0]   inv_data;
    logic          inv_commit;
    logic          inv_commit_sel;
    logic          inv_commit_floor;
    logic          inv_commit_saturated;
    logic [15:0]   inv_commit_cycles;
    logic [1:0]    inv_free;

    sie_chol_tile u_chol_tile (
        .clk                (clk_core),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .solve_start        (solve_start),
        .meta_load_a        (meta_load_a),
        .meta_load_b        (meta_load_b),
        .meta_shift_a       (meta_shift_a),
        .meta_shift_b       (meta_shift_b),
        .r_valid            (r_valid),
        .r_data             (r_data),
        .r_ready            (r_ready),
        .factor_mem_ce      (factor_mem_ce),
        .factor_mem_we      (factor_mem_we),
        .factor_mem_address (factor_mem_address),
        .factor_mem_wdata   (factor_mem_wdata),
        .factor_mem_rdata   (factor_mem_rdata),
        .pbw_valid          (pbw_valid),
        .pbw_address        (pbw_address),
        .pbw_data           (pbw_data),
        .pbw_ready          (pbw_ready),
        .pbr_valid          (pbr_valid),
        .pbr_address        (pbr_address),
        .pbr_ready          (pbr_ready),
        .pbr_rdata_valid    (pbr_rdata_valid),
        .pbr_rdata          (pbr_rdata),
        .inv_valid          (inv_valid),
        .inv_address        (inv_address),
        .inv_data           (inv_data),
        .inv_ready          (inv_ready),
        .inv_commit         (inv_commit),
        .inv_commit_sel     (inv_commit_sel),
        .inv_commit_floor   (inv_commit_floor),
        .inv_commit_saturated (inv_commit_saturated),
        .inv_commit_cycles  (inv_commit_cycles),
        .inv_free           (inv_free)
    );

    sie_sram_256x64 u_factor_mem (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (factor_mem_ce),
        .we      (factor_mem_we),
        .address (factor_mem_address),
        .wdata   (factor_mem_wdata),
        .rdata   (factor_mem_rdata)
    );

    // ------------------------------------------------------------------
    // Multiply array
    // ------------------------------------------------------------------

    logic          inverse_mem_ce;
    logic          inverse_mem_we;
    logic [7:0]    inverse_mem_address;
    logic [63:0]   inverse_mem_wdata;
    logic [63:0]   inverse_mem_rdata;

    logic          coef_mem_ce;
    logic          coef_mem_we;
    logic [7:0]    coef_mem_address;
    logic [63:0]   coef_mem_wdata;
    logic [63:0]   coef_mem_rdata;

    logic          coef_valid;
    logic          coef_ready;
    logic [7:0]    coef_address;
    logic          coef_rdata_valid;
    logic [63:0]   coef_rdata;
    logic          coef_commit;
    logic [11:0]   coef_index;
    logic [4:0]    coef_exponent;
    logic [2:0]    coef_shift;
    logic [15:0]   coef_flags;
    logic [15:0]   coef_cycles;
    logic [8:0]    coef_freed;

    sie_mult_array u_mult_array (
        .clk                 (clk_core),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .meta_index_a        (meta_index_a),
        .meta_index_b        (meta_index_b),
        .meta_shift_a        (meta_shift_a),
        .meta_shift_b        (meta_shift_b),
        .pa_valid            (pa_valid),
        .pa_data             (pa_data),
        .pa_ready            (pa_ready),
        .pbr_valid           (pbr_valid),
        .pbr_address         (pbr_address),
        .pbr_ready           (pbr_ready),
        .pbr_rdata_valid     (pbr_rdata_valid),
        .pbr_rdata           (pbr_rdata),
        .pb_free             (pb_free),
        .pb_commit           (pb_commit),
        .inv_valid           (inv_valid),
        .inv_address         (inv_address),
        .inv_data            (inv_data),
        .inv_ready           (inv_ready),
        .inv_commit          (inv_commit),
        .inv_commit_sel      (inv_commit_sel),
        .inv_commit_cycles   (inv_commit_cycles),
        .inv_commit_floor    (inv_commit_floor),
        .inv_commit_saturated (inv_commit_saturated),
        .inv_free            (inv_free),
        .inverse_mem_ce      (inverse_mem_ce),
        .inverse_mem_we      (inverse_mem_we),
        .inverse_mem_address (inverse_mem_address),
        .inverse_mem_wdata   (inverse_mem_wdata),
        .inverse_mem_rdata   (inverse_mem_rdata),
        .coef_mem_ce         (coef_mem_ce),
        .coef_mem_we         (coef_mem_we),
        .coef_mem_address    (coef_mem_address),
        .coef_mem_wdata      (coef_mem_wdata),
        .coef_mem_rdata      (coef_mem_rdata),
        .coef_valid          (coef_valid),
        .coef_address        (coef_address),
        .coef_ready          (coef_ready),
        .coef_rdata_valid    (coef_rdata_valid),
        .coef_rdata          (coef_rdata),
        .coef_commit         (coef_commit),
        .coef_index          (coef_index),
        .coef_exponent       (coef_exponent),
        .coef_shift          (coef_shift),
        .coef_flags          (coef_flags),
        .coef_cycles         (coef_cycles),
        .coef_freed          (coef_freed)
    );

    sie_sram_256x64 u_inverse_mem (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (inverse_mem_ce),
        .we      (inverse_mem_we),
        .address (inverse_mem_address),
        .wdata   (inverse_mem_wdata),
        .rdata   (inverse_mem_rdata)
    );

    sie_sram_256x64 u_coef_mem (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (coef_mem_ce),
        .we      (coef_mem_we),
        .address (coef_mem_address),
        .wdata   (coef_mem_wdata),
        .rdata   (coef_mem_rdata)
    );

    // ------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------

    sie_egress u_egress (
        .clk_core         (clk_core),
        .clk_fabric       (clk_fabric),
        .core_reset       (core_reset),
        .fabric_reset     (fabric_reset),
        .rst_fabric_n     (rst_fabric_n),
        .scan_en          (scan_en),
        .coef_valid       (coef_valid),
        .coef_address     (coef_address),
        .coef_ready       (coef_ready),
        .coef_rdata_valid (coef_rdata_valid),
        .coef_rdata       (coef_rdata),
        .coef_commit      (coef_commit),
        .coef_index       (coef_index),
        .coef_exponent    (coef_exponent),
        .coef_shift       (coef_shift),
        .coef_flags       (coef_flags),
        .coef_cycles      (coef_cycles),
        .coef_freed       (coef_freed),
        .event_valid      (event_valid),
        .event_mask       (event_mask),
        .event_tag        (event_tag),
        .eg_valid         (eg_valid),
        .eg_last          (eg_last),
        .eg_data          (eg_data),
        .eg_ready         (eg_ready)
    );

endmodule
