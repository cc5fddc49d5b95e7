// ------------------------------------------------------------------
// sie_sequencer.sv   Pass sequencer and accumulation schedule
// ------------------------------------------------------------------

module sie_sequencer #(
    parameter int ACC_LANES = 2
) (
    input  logic                          clk,
    input  logic                          reset,

    input  logic                          vector_valid,
    output logic                          vector_take,
    output logic                          vector_release,
    input  logic                          vector_first,
    input  logic [11:0]                   vector_subband,
    input  logic [15:0]                   vector_load,
    input  logic [2:0]                    vector_shift,

    output logic                          issue_valid,
    output logic                          issue_clear,
    output logic [ACC_LANES-1:0][3:0]     operand_a_index,
    output logic [ACC_LANES-1:0][4:0]     operand_b_index,
    output logic [ACC_LANES-1:0][63:0]    lane_read_data,
    input  logic [ACC_LANES-1:0][63:0]    lane_result,

    output logic [1:0]                    bank_read,
    output logic [7:0]                    read_word,
    output logic                          read_slot,
    output logic [1:0]                    bank_write,
    output logic [7:0]                    write_word,
    output logic                          write_slot,
    output logic [127:0]                  write_data,
    input  logic [127:0]                  bank0_data,
    input  logic [127:0]                  bank1_data,

    output logic                          solve_start,
    output logic                          solve_bank,
    input  logic                          solve_release,
    output logic [11:0]                   meta_index_a,
    output logic [11:0]                   meta_index_b,
    output logic [15:0]                   meta_load_a,
    output logic [15:0]                   meta_load_b,
    output logic [2:0]                    meta_shift_a,
    output logic [2:0]                    meta_shift_b,
    output logic [4:0]                    meta_exponent_a,
    output logic [4:0]                    meta_exponent_b
);

    localparam int          ISSUE_CYCLES = 392 / ACC_LANES;
    localparam int          WRITE_STAGE  = (ACC_LANES == 2) ? 6 : 5;
    localparam logic [1:0]  PHASE_LAST   = (ACC_LANES == 2) ? 2'd1 : 2'd3;
    localparam logic [7:0]  LAST_WORD    = 8'd195;
    localparam logic [3:0]  VECTORS      = 4'd12;

    // ------------------------------------------------------------------
    // Start phase
    // ------------------------------------------------------------------

    // Starts fall on phase 0 only, so two starts are always an even number
    // of cycles apart (a multiple of four with one lane). Reads and the
    // write-backs of the previous vector then never meet on one memory.
    logic [1:0]    phase;
    logic          phase_last;

    assign phase_last = phase == PHASE_LAST;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= 2'd0;
        end else if (phase_last) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // ------------------------------------------------------------------
    // Bank and slot state
    // ------------------------------------------------------------------

    logic          accumulate_bank;
    logic          slot;
    logic [3:0]    slot_count;
    logic          solve_owned;
    logic          full_pending;
    logic          full_bank;
    logic          full_ready;

    logic          issuing;
    logic [8:0]    issue_count;
    logic          issue_end;
    logic          issue_bank;
    logic          issue_slot;
    logic          issue_last;

    logic          accumulate_blocked;
    logic          target_slot;
    logic [3:0]    target_count;
    logic          bank_complete;
    logic          handover;

    logic          exponent_store;
    logic          exponent_bank;
    logic          exponent_slot;

    assign issue_end      = issuing & (issue_count == 9'(ISSUE_CYCLES - 1));
    assign issue_valid    = issuing;
    assign vector_release = issue_end;

    assign accumulate_blocked = solve_owned & (solve_bank == accumulate_bank);
    assign vector_take        = vector_valid & (~issuing | issue_end) & phase_last & ~accumulate_blocked;

    assign target_slot   = vector_first ? (slot | (slot_count == VECTORS)) : slot;
    assign target_count  = vector_first ? 4'd1 : slot_count + 4'd1;
    assign bank_complete = target_slot & (target_count == VECTORS);

    assign handover = full_pending & full_ready & ~solve_owned;

    always_ff @(posedge clk) begin
        if (reset) begin
            accumulate_bank <= 1'b0;
            slot            <= 1'b0;
            slot_count      <= 4'd0;
            full_pending    <= 1'b0;
            full_bank       <= 1'b0;
        end else if (vector_take) begin
            if (bank_complete) begin
                accumulate_bank <= ~accumulate_bank;
                slot            <= 1'b0;
                slot_count      <= 4'd0;
                full_pending    <= 1'b1;
                full_bank       <= accumulate_bank;
            end else begin
                slot            <= target_slot;
                slot_count      <= target_count;
            end
        end else if (handover) begin
            full_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            issuing     <= 1'b0;
            issue_count <= 9'd0;
            issue_bank  <= 1'b0;
            issue_slot  <= 1'b0;
            issue_clear <= 1'b0;
            issue_last  <= 1'b0;
        end else if (vector_take) begin
            issuing     <= 1'b1;
            issue_count <= 9'd0;
            issue_bank  <= accumulate_bank;
            issue_slot  <= target_slot;
            issue_clear <= vector_first;
            issue_last  <= target_count == VECTORS;
        end else if (issue_end) begin
            issuing     <= 1'b0;
        end else if (issuing) begin
            issue_count <= issue_count + 9'd1;
        end
    end

    // ------------------------------------------------------------------
    // Entry walkers
    // ------------------------------------------------------------------

    // Lane l starts at entry l and steps ACC_LANES entries a cycle, first
    // along the rows of the lower triangle of R, then along the rows of P.
    for (genvar l = 0; l < ACC_LANES; l++) begin : g_walker
        logic          in_p;
        logic [3:0]    row;
        logic [3:0]    column;
        logic [4:0]    column_sum;
        logic          wrap;

        assign column_sum = {1'b0, column} + 5'(ACC_LANES);
        assign wrap       = in_p ? column_sum[4] : (column_sum > {1'b0, row});

        always_ff @(posedge clk) begin
            if (vector_take) begin
                in_p   <= 1'b0;
                row    <= 4'(l);
                column <= 4'd0;
            end else if (issuing) begin
                if (wrap) begin
                    in_p   <= in_p | (row == 4'd15);
                    row    <= row + 4'd1;
                    column <= in_p ? column_sum[3:0] : 4'(column_sum - {1'b0, row} - 5'd1);
                end else begin
                    column <= column_sum[3:0];
                end
            end
        end

        assign operand_a_index[l] = row;
        assign operand_b_index[l] = {in_p, column};
    end

    // ------------------------------------------------------------------
    // Access pipeline
    // ------------------------------------------------------------------

    // Stage 1 reads the word, the lanes register it in stage 3 and add it
    // in stage 4, and two lanes write the sums back from a register in
    // stage 6. One lane writes from stage 5 of the odd entry instead, one
    // cycle after the even entry's stage 5. Either way the read-to-write
    // distance is five cycles, and an odd distance keeps reads and writes
    // on different memories. The banks register every request, so reads
    // and writes are requested one stage ahead of their memory cycle.
    logic          issue_odd;
    logic [7:0]    issue_word;

    logic [6:1]    pipe_valid;
    logic [6:1]    pipe_odd;
    logic [6:1]    pipe_bank;
    logic [6:1]    pipe_slot;
    logic [6:1]    pipe_last;
    logic [7:0]    pipe_word [1:6];

    assign issue_odd  = (ACC_LANES == 1) & issue_count[0];
    assign issue_word = (ACC_LANES == 2) ? issue_count[7:0] : issue_count[8:1];

    always_ff @(posedge clk) begin
        if (reset) begin
            pipe_valid <= 6'd0;
        end else begin
            pipe_valid <= {pipe_valid[5:1], issuing};
        end
    end

    always_ff @(posedge clk) begin
        pipe_odd     <= {pipe_odd[5:1], issue_odd};
        pipe_bank    <= {pipe_bank[5:1], issue_bank};
        pipe_slot    <= {pipe_slot[5:1], issue_slot};
        pipe_last    <= {pipe_last[5:1], issue_last};
        pipe_word[1] <= issue_word;
        for (int k = 2; k < 7; k++) begin
            pipe_word[k] <= pipe_word[k - 1];
        end
    end

    // ------------------------------------------------------------------
    // Statistics reads
    // ------------------------------------------------------------------

    logic          read_request;

    assign read_request = issuing & ~issue_clear & ~issue_odd;

    assign bank_read[0] = read_request & ~issue_bank;
    assign bank_read[1] = read_request & issue_bank;
    assign read_word    = issue_word;
    assign read_slot    = issue_slot;

    logic [127:0]  read_selected;

    assign read_selected = pipe_bank[3] ? bank1_data : bank0_data;

    if (ACC_LANES == 2) begin : g_read_two
        assign lane_read_data[0] = read_selected[63:0];
        assign lane_read_data[1] = read_selected[127:64];
    end else begin : g_read_one
        assign lane_read_data[0] = pipe_odd[3] ? read_selected[127:64] : read_selected[63:0];
    end

    // ------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------

    logic          write_request;
    logic          write_valid;

    if (ACC_LANES == 2) begin : g_write_two
        logic [127:0]  result_word;

        always_ff @(posedge clk) begin
            if (pipe_valid[5]) begin
                result_word <= {lane_result[1], lane_result[0]};
            end
        end

        assign write_request = pipe_valid[WRITE_STAGE - 1];
        assign write_valid   = pipe_valid[WRITE_STAGE];
        assign write_data    = result_word;
    end else begin : g_write_one
        logic [63:0]   result_low;

        always_ff @(posedge clk) begin
            if (pipe_valid[5] & ~pipe_odd[5]) begin
                result_low <= lane_result[0];
            end
        end

        assign write_request = pipe_valid[WRITE_STAGE - 1] & pipe_odd[WRITE_STAGE - 1];
        assign write_valid   = pipe_valid[WRITE_STAGE] & pipe_odd[WRITE_STAGE];
        assign write_data    = {lane_result[0], result_low};
    end

    assign bank_write[0] = write_request & ~pipe_bank[WRITE_STAGE - 1];
    assign bank_write[1] = write_request & pipe_bank[WRITE_STAGE - 1];
    assign write_word    = pipe_word[WRITE_STAGE - 1];
    assign write_slot    = pipe_slot[WRITE_STAGE - 1];

    // ------------------------------------------------------------------
    // Exponent of a subband
    // ------------------------------------------------------------------

    // The twelfth vector writes every entry in its final value, so the
    // magnitude codes are gathered from its write-back.
    logic [30:0]   magnitude_or;
    logic [30:0]   word_magnitude;
    logic          exponent_write;
    logic [4:0]    exponent;

    always_comb begin
        word_magnitude = 31'd0;
        for (int part = 0; part < 4; part++) begin
            word_magnitude = word_magnitude | (write_data[32 * part +: 31] ^ {31{write_data[32 * part + 31]}});
        end
    end

    assign exponent_write = write_valid & pipe_last[WRITE_STAGE];

    always_ff @(posedge clk) begin
        if (exponent_write) begin
            magnitude_or <= (pipe_word[WRITE_STAGE] == 8'd0) ? word_magnitude : (magnitude_or | word_magnitude);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            exponent_store <= 1'b0;
        end else begin
            exponent_store <= exponent_write & (pipe_word[WRITE_STAGE] == LAST_WORD);
        end
    end

    always_ff @(posedge clk) begin
        if (exponent_write) begin
            exponent_bank <= pipe_bank[WRITE_STAGE];
            exponent_slot <= pipe_slot[WRITE_STAGE];
        end
    end

    always_comb begin
        exponent = 5'd0;
        for (int b = 15; b < 31; b++) begin
            if (magnitude_or[b]) begin
                exponent = 5'(b - 14);
            end
        end
    end

    // ------------------------------------------------------------------
    // Subband metadata
    // ------------------------------------------------------------------

    logic [11:0]   stored_index [2][2];
    logic [15:0]   stored_load [2][2];
    logic [2:0]    stored_shift [2][2];
    logic [4:0]    stored_exponent [2][2];

    always_ff @(posedge clk) begin
        if (vector_take & vector_first) begin
            stored_index[accumulate_bank][target_slot] <= vector_subband;
            stored_load[accumulate_bank][target_slot]  <= vector_load;
            stored_shift[accumulate_bank][target_slot] <= vector_shift;
        end
        if (exponent_store) begin
            stored_exponent[exponent_bank][exponent_slot] <= exponent;
        end
    end

    // ------------------------------------------------------------------
    // Hand-over to the solve side
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            full_ready <= 1'b0;
        end else if (handover) begin
            full_ready <= 1'b0;
        end else if (exponent_store & exponent_slot) begin
            full_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            solve_start <= 1'b0;
            solve_bank  <= 1'b1;
            solve_owned <= 1'b0;
        end else begin
            solve_start <= handover;
            if (handover) begin
                solve_bank  <= full_bank;
                solve_owned <= 1'b1;
            end else if (solve_release) begin
                solve_owned <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            meta_index_a    <= 12'd0;
            meta_index_b    <= 12'd0;
            meta_load_a     <= 16'd0;
            meta_load_b     <= 16'd0;
            meta_shift_a    <= 3'd0;
            meta_shift_b    <= 3'd0;
            meta_exponent_a <= 5'd0;
            meta_exponent_b <= 5'd0;
        end else if (handover) begin
            meta_index_a    <= stored_index[full_bank][0];
            meta_index_b    <= stored_index[full_bank][1];
            meta_load_a     <= stored_load[full_bank][0];
            meta_load_b     <= stored_load[full_bank][1];
            meta_shift_a    <= stored_shift[full_bank][0];
            meta_shift_b    <= stored_shift[full_bank][1];
            meta_exponent_a <= stored_exponent[full_bank][0];
            meta_exponent_b <= stored_exponent[full_bank][1];
        end
    end

endmodule
