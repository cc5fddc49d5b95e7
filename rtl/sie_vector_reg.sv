// ------------------------------------------------------------------
// sie_vector_reg.sv   Double-buffered subcarrier vector register
// ------------------------------------------------------------------

module sie_vector_reg (
    input  logic           clk,
    input  logic           reset,
    input  logic           scan_en,

    input  logic           beat_valid,
    output logic           beat_ready,
    input  logic [95:0]    beat_data,
    input  logic [2:0]     beat_index,
    input  logic           beat_first,
    input  logic [11:0]    beat_subband,
    input  logic [15:0]    beat_load,
    input  logic [2:0]     beat_shift,

    output logic           vector_valid,
    input  logic           vector_take,
    input  logic           vector_release,
    output logic           vector_first,
    output logic [11:0]    vector_subband,
    output logic [15:0]    vector_load,
    output logic [2:0]     vector_shift,
    output logic [767:0]   vector_samples
);

    // ------------------------------------------------------------------
    // Buffer ownership
    // ------------------------------------------------------------------

    // Buffers fill and drain in turn. A taken buffer stays full while the
    // lanes read it, and the head moves on at once so that the next vector
    // can be taken in the last issue cycle of this one. The buffer in use is
    // therefore always the one behind the head.
    logic [1:0]    buffer_full;
    logic          fill_select;
    logic          head_select;
    logic          sample_select;
    logic          beat_write;
    logic          vector_commit;

    assign beat_ready    = ~buffer_full[fill_select];
    assign beat_write    = beat_valid & beat_ready;
    assign vector_commit = beat_write & (beat_index == 3'd7);
    assign vector_valid  = buffer_full[head_select];
    assign sample_select = ~head_select;

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_full   <= 2'b00;
            fill_select   <= 1'b0;
            head_select   <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (vector_commit && fill_select == 1'(b)) begin
                    buffer_full[b] <= 1'b1;
                end else if (vector_release && sample_select == 1'(b)) begin
                    buffer_full[b] <= 1'b0;
                end
            end
            if (vector_commit) begin
                fill_select <= ~fill_select;
            end
            if (vector_take) begin
                head_select <= ~head_select;
            end
        end
    end

    // ------------------------------------------------------------------
    // Beat slots
    // ------------------------------------------------------------------

    logic [95:0]   slot_data [2][8];
    logic          slot_first [2];
    logic [11:0]   slot_subband [2];
    logic [15:0]   slot_load [2];
    logic [2:0]    slot_shift [2];

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        for (genvar k = 0; k < 8; k++) begin : g_slot
            logic          slot_enable;
            logic          slot_clock;
            logic [95:0]   samples;

            assign slot_enable = beat_write & (fill_select == 1'(b)) & (beat_index == 3'(k));

            sie_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (slot_enable),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always_ff @(posedge slot_clock) begin
                samples <= beat_data;
            end

            assign slot_data[b][k] = samples;

            if (k == 0) begin : g_header
                logic          first;
                logic [11:0]   subband;
                logic [15:0]   load;
                logic [2:0]    shift;

                always_ff @(posedge slot_clock) begin
                    first   <= beat_first;
                    subband <= beat_subband;
                    load    <= beat_load;
                    shift   <= beat_shift;
                end

                assign slot_first[b]   = first;
                assign slot_subband[b] = subband;
                assign slot_load[b]    = load;
                assign slot_shift[b]   = shift;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------

    assign vector_first   = slot_first[head_select];
    assign vector_subband = slot_subband[head_select];
    assign vector_load    = slot_load[head_select];
    assign vector_shift   = slot_shift[head_select];

    for (genvar k = 0; k < 8; k++) begin : g_samples
        assign vector_samples[96 * k +: 96] = slot_data[sample_select][k];
    end

endmodule
