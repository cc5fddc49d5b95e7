// ------------------------------------------------------------------
// sie_normalizer.sv   Solve bank reader, exponent shift and streams
// ------------------------------------------------------------------

module sie_normalizer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         solve_start,
    input  logic [4:0]   meta_exponent_a,
    input  logic [4:0]   meta_exponent_b,
    output logic         solve_release,

    output logic [1:0]   solve_read,
    output logic [7:0]   solve_address0,
    output logic [7:0]   solve_address1,
    input  logic [127:0] solve_data0,
    input  logic [127:0] solve_data1,

    output logic         r_valid,
    output logic [31:0]  r_data,
    input  logic         r_ready,

    output logic         pa_valid,
    output logic [63:0]  pa_data,
    input  logic         pa_ready,

    output logic         pbw_valid,
    input  logic         pbw_ready,
    output logic [6:0]   pbw_address,
    output logic [63:0]  pbw_data,

    input  logic         pb_free,
    output logic         pb_commit
);

    localparam logic [1:0] STREAM_R  = 2'd0;
    localparam logic [1:0] STREAM_PA = 2'd1;
    localparam logic [1:0] STREAM_PB = 2'd2;

    localparam int R_DEPTH  = 8;
    localparam int P_DEPTH  = 4;
    localparam int R_WORDS  = 136;
    localparam int P_WORDS  = 128;

    // ------------------------------------------------------------------
    // Pass state
    // ------------------------------------------------------------------

    logic       busy;
    logic [4:0] exponent [2];
    logic [7:0] r_word;
    logic [7:0] pa_item;
    logic [7:0] pb_item;
    logic [2:0] r_inflight;
    logic [2:0] pa_inflight;
    logic [2:0] pb_inflight;

    always_ff @(posedge clk) begin
        if (solve_start) begin
            exponent[0] <= meta_exponent_a;
            exponent[1] <= meta_exponent_b;
        end
    end

    // ------------------------------------------------------------------
    // Read selection
    // ------------------------------------------------------------------

    logic [3:0] r_count;
    logic [2:0] pa_count;
    logic [2:0] pb_count;
    logic       r_want;
    logic       pa_want;
    logic       pb_want;
    logic       r_take;
    logic       pa_take;
    logic       pb_take;

    assign r_want = busy && (r_word != 8'(R_WORDS))
                  && ({1'b0, r_count} + {1'b0, r_inflight, 1'b0} + 5'd2 <= 5'(R_DEPTH));
    assign pa_want = busy && (pa_item != 8'(P_WORDS))
                  && ({1'b0, pa_count} + {1'b0, pa_inflight} + 4'd1 <= 4'(P_DEPTH));
    assign pb_want = busy && pb_free && (pb_item != 8'(P_WORDS))
                  && ({1'b0, pb_count} + {1'b0, pb_inflight} + 4'd1 <= 4'(P_DEPTH));
    assign r_take  = r_want;
    assign pb_take = pb_want && !r_want;
    assign pa_take = pa_want && !r_want && !pb_want;

    logic       r_subband;
    logic [7:0] r_local;
    logic [7:0] r_address;
    logic [7:0] pa_address;
    logic [7:0] pb_address;
    logic       read_any;
    logic       read_memory;
    logic [7:0] read_address;
    logic       read_subband;
    logic [1:0] read_stream;
    logic [6:0] read_item;

    assign r_subband = (r_word >= 8'(R_WORDS / 2));
    assign r_local   = r_subband ? r_word - 8'(R_WORDS / 2) : r_word;
    assign r_address = {r_subband, r_local[7:1]};

    // P[j][2p] and P[j][2p+1] share word 68 + 8j + p of the subband
    assign pa_address = {1'b0, 7'd34 + {1'b0, pa_item[3:0], 2'b00} + {5'd0, pa_item[6:5]}};
    assign pb_address = {1'b1, 7'd34 + {1'b0, pb_item[3:0], 2'b00} + {5'd0, pb_item[6:5]}};

    always_comb begin
        read_any     = r_take || pa_take || pb_take;
        read_memory  = r_local[0];
        read_address = r_address;
        read_subband = r_subband;
        read_stream  = STREAM_R;
        read_item    = 7'd0;
        if (pb_take) begin
            read_memory  = pb_item[4];
            read_address = pb_address;
            read_subband = 1'b1;
            read_stream  = STREAM_PB;
            read_item    = pb_item[6:0];
        end else if (pa_take) begin
            read_memory  = pa_item[4];
            read_address = pa_address;
            read_subband = 1'b0;
            read_stream  = STREAM_PA;
            read_item    = pa_item[6:0];
        end
    end

    assign solve_read     = {read_any && read_memory, read_any && !read_memory};
    assign solve_address0 = read_address;
    assign solve_address1 = read_address;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy    <= 1'b0;
            r_word  <= 8'd0;
            pa_item <= 8'd0;
            pb_item <= 8'd0;
        end else if (solve_start) begin
            busy    <= 1'b1;
            r_word  <= 8'd0;
            pa_item <= 8'd0;
            pb_item <= 8'd0;
        end else begin
            if (solve_release) begin
                busy <= 1'b0;
            end
            r_word  <= r_word + {7'd0, r_take};
            pa_item <= pa_item + {7'd0, pa_take};
            pb_item <= pb_item + {7'd0, pb_take};
        end
    end

    // ------------------------------------------------------------------
    // Returned words
    // ------------------------------------------------------------------

    logic        tag_valid1;
    logic        tag_memory1;
    logic        tag_subband1;
    logic [1:0]  tag_stream1;
    logic [6:0]  tag_item1;
    logic [4:0]  tag_exponent1;
    logic        tag_valid2;
    logic        tag_memory2;
    logic [1:0]  tag_stream2;
    logic [6:0]  tag_item2;
    logic [4:0]  tag_exponent2;
    logic [31:0] tag_bias2;

    always_ff @(posedge clk) begin
        if (reset) begin
            tag_valid1 <= 1'b0;
            tag_valid2 <= 1'b0;
        end else begin
            tag_valid1 <= read_any;
            tag_valid2 <= tag_valid1;
        end
    end

    // The exponent and rounding bias of a word are looked up a cycle ahead
    assign tag_exponent1 = exponent[tag_subband1];

    always_ff @(posedge clk) begin
        tag_exponent2 <= tag_exponent1;
        tag_bias2     <= (tag_exponent1 == 5'd0) ? 32'd0 : (32'd1 << (tag_exponent1 - 5'd1));
    end

    always_ff @(posedge clk) begin
        tag_memory1  <= read_memory;
        tag_subband1 <= read_subband;
        tag_stream1  <= read_stream;
        tag_item1    <= read_item;
        tag_memory2  <= tag_memory1;
        tag_stream2  <= tag_stream1;
        tag_item2    <= tag_item1;
    end

    // ------------------------------------------------------------------
    // Rounding, first stage: bias
    // ------------------------------------------------------------------

    logic         normalizer_clk;
    logic         round_valid;
    logic [1:0]   round_stream;
    logic [6:0]   round_item;
    logic [4:0]   round_exponent;
    logic [32:0]  round_biased [4];
    logic [127:0] word;
    logic [4:0]   word_exponent;
    logic [31:0]  bias;

    assign word          = tag_memory2 ? solve_data1 : solve_data0;
    assign word_exponent = tag_exponent2;
    assign bias          = tag_bias2;

    sie_clock_gate u_normalizer_gate (
        .clk         (clk),
        .enable      (reset || tag_valid2 || round_valid),
        .test_enable (scan_en),
        .gated_clk   (normalizer_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= tag_valid2;
        end
    end

    always_ff @(posedge normalizer_clk) begin
        for (int n = 0; n < 4; n++) begin
            round_biased[n] <= {word[32 * n + 31], word[32 * n +: 32]} + {1'b0, bias}
                             - {32'd0, word[32 * n + 31] && (word_exponent != 5'd0)};
        end
        round_stream   <= tag_stream2;
        round_item     <= tag_item2;
        round_exponent <= word_exponent;
    end

    // ------------------------------------------------------------------
    // Rounding, second stage: shift and saturate
    // ------------------------------------------------------------------

    logic [15:0] part [4];
    logic [63:0] normalized;

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            logic signed [32:0] shifted;
            shifted = $signed(round_biased[n]) >>> round_exponent;
            if (shifted > 33'sd32767) begin
                part[n] = 16'h7fff;
            end else if (shifted < -33'sd32768) begin
                part[n] = 16'h8000;
            end else begin
                part[n] = 16'(shifted);
            end
        end
    end

    // An entry is {im, re} at 32 bits, so parts 0 and 1 form the lower entry
    assign normalized = {part[3], part[2], part[1], part[0]};

    logic r_push;
    logic pa_push;
    logic pb_push;

    assign r_push  = round_valid && (round_stream == STREAM_R);
    assign pa_push = round_valid && (round_stream == STREAM_PA);
    assign pb_push = round_valid && (round_stream == STREAM_PB);

    always_ff @(posedge clk) begin
        if (reset) begin
            r_inflight  <= 3'd0;
            pa_inflight <= 3'd0;
            pb_inflight <= 3'd0;
        end else begin
            r_inflight  <= r_inflight + {2'd0, r_take} - {2'd0, r_push};
            pa_inflight <= pa_inflight + {2'd0, pa_take} - {2'd0, pa_push};
            pb_inflight <= pb_inflight + {2'd0, pb_take} - {2'd0, pb_push};
        end
    end

    // ------------------------------------------------------------------
    // R queue
    // ------------------------------------------------------------------

    logic [31:0] r_queue [R_DEPTH];
    logic [2:0]  r_read;
    logic [2:0]  r_write;
    logic        r_pop;

    assign r_valid = (r_count != 4'd0);
    assign r_data  = r_queue[r_read];
    assign r_pop   = r_valid && r_ready;

    always_ff @(posedge normalizer_clk) begin
        if (r_push) begin
            r_queue[r_write] <= normalized[31:0];
            r_queue[r_write + 3'd1] <= normalized[63:32];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            r_read  <= 3'd0;
            r_write <= 3'd0;
            r_count <= 4'd0;
        end else begin
            r_write <= r_write + {1'b0, r_push, 1'b0};
            r_read  <= r_read + {2'd0, r_pop};
            r_count <= r_count + {2'd0, r_push, 1'b0} - {3'd0, r_pop};
        end
    end

    // ------------------------------------------------------------------
    // P_A queue
    // ------------------------------------------------------------------

    logic [63:0] pa_queue [P_DEPTH];
    logic [1:0]  pa_read;
    logic [1:0]  pa_write;
    logic        pa_pop;

    assign pa_valid = (pa_count != 3'd0);
    assign pa_data  = pa_queue[pa_read];
    assign pa_pop   = pa_valid && pa_ready;

    always_ff @(posedge normalizer_clk) begin
        if (pa_push) begin
            pa_queue[pa_write] <= normalized;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pa_read  <= 2'd0;
            pa_write <= 2'd0;
            pa_count <= 3'd0;
        end else begin
            pa_write <= pa_write + {1'b0, pa_push};
            pa_read  <= pa_read + {1'b0, pa_pop};
            pa_count <= pa_count + {2'd0, pa_push} - {2'd0, pa_pop};
        end
    end

    // ------------------------------------------------------------------
    // P_B queue
    // ------------------------------------------------------------------

    logic [70:0] pb_queue [P_DEPTH];
    logic [1:0]  pb_read;
    logic [1:0]  pb_write;
    logic        pb_pop;
    logic [7:0]  pb_sent;

    assign pbw_valid   = (pb_count != 3'd0);
    assign pbw_address = pb_queue[pb_read][70:64];
    assign pbw_data    = pb_queue[pb_read][63:0];
    assign pb_pop      = pbw_valid && pbw_ready;

    always_ff @(posedge normalizer_clk) begin
        if (pb_push) begin
            pb_queue[pb_write] <= {round_item, normalized};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pb_read  <= 2'd0;
            pb_write <= 2'd0;
            pb_count <= 3'd0;
        end else begin
            pb_write <= pb_write + {1'b0, pb_push};
            pb_read  <= pb_read + {1'b0, pb_pop};
            pb_count <= pb_count + {2'd0, pb_push} - {2'd0, pb_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pb_sent   <= 8'd0;
            pb_commit <= 1'b0;
        end else begin
            pb_commit <= pb_pop && (pb_sent == 8'(P_WORDS - 1));
            if (pb_pop) begin
                pb_sent <= (pb_sent == 8'(P_WORDS - 1)) ? 8'd0 : pb_sent + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------

    // The bank is released once its last word has left the bank's output
    // register, so a swap right after the pulse cannot disturb it.
    always_ff @(posedge clk) begin
        if (reset) begin
            solve_release <= 1'b0;
        end else begin
            solve_release <= busy && !solve_release
                          && (r_word == 8'(R_WORDS)) && (pa_item == 8'(P_WORDS)) && (pb_item == 8'(P_WORDS))
                          && !tag_valid1 && !tag_valid2;
        end
    end

endmodule
