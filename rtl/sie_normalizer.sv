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

    // Wants and addresses are registered from the state after this cycle's
    // takes, so a request leaves through one priority mux. A queue pop is
    // seen a cycle late, which only delays a want. pb_free comes from the
    // far side of the tile and is registered as it enters.
    logic       pb_free_held;
    logic       busy_next;
    logic [7:0] r_word_next;
    logic [7:0] pa_item_next;
    logic [7:0] pb_item_next;
    logic [5:0] r_space;
    logic [4:0] pa_space;
    logic [4:0] pb_space;
    logic [3:0] r_count;
    logic [2:0] pa_count;
    logic [2:0] pb_count;
    logic       r_want;
    logic       pa_want;
    logic       pb_want;
    logic       r_take;
    logic       pa_take;
    logic       pb_take;

    assign r_take  = r_want;
    assign pb_take = pb_want && !r_want;
    assign pa_take = pa_want && !r_want && !pb_want;

    assign busy_next    = solve_start || (busy && !solve_release);
    assign r_word_next  = solve_start ? 8'd0 : r_word + {7'd0, r_take};
    assign pa_item_next = solve_start ? 8'd0 : pa_item + {7'd0, pa_take};
    assign pb_item_next = solve_start ? 8'd0 : pb_item + {7'd0, pb_take};

    assign r_space  = {2'd0, r_count} + {2'd0, r_inflight, 1'b0} + {4'd0, r_take, 1'b0} + 6'd2;
    assign pa_space = {2'd0, pa_count} + {2'd0, pa_inflight} + {4'd0, pa_take} + 5'd1;
    assign pb_space = {2'd0, pb_count} + {2'd0, pb_inflight} + {4'd0, pb_take} + 5'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            pb_free_held <= 1'b0;
            busy         <= 1'b0;
            r_want       <= 1'b0;
            pa_want      <= 1'b0;
            pb_want      <= 1'b0;
        end else begin
            pb_free_held <= pb_free;
            busy         <= busy_next;
            r_want       <= busy_next && (r_word_next != 8'(R_WORDS)) && (r_space <= 6'(R_DEPTH));
            pa_want      <= busy_next && (pa_item_next != 8'(P_WORDS)) && (pa_space <= 5'(P_DEPTH));
            pb_want      <= busy_next && pb_free_held && (pb_item_next != 8'(P_WORDS))
                         && (pb_space <= 5'(P_DEPTH));
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            r_word  <= 8'd0;
            pa_item <= 8'd0;
            pb_item <= 8'd0;
        end else begin
            r_word  <= r_word_next;
            pa_item <= pa_item_next;
            pb_item <= pb_item_next;
        end
    end

    // Word r of the R stream is word r of subband A, or word r - 68 of B.
    // P[j][2p] and P[j][2p+1] share word 68 + 8j + p of the subband.
    logic       r_subband;
    logic [7:0] r_local;
    logic       r_memory;
    logic [7:0] r_address;
    logic [7:0] pa_address;
    logic [7:0] pb_address;

    always_ff @(posedge clk) begin
        r_subband  <= (r_word_next >= 8'(R_WORDS / 2));
        r_local    <= (r_word_next >= 8'(R_WORDS / 2)) ? r_word_next - 8'(R_WORDS / 2) : r_word_next;
        pa_address <= {1'b0, 7'd34 + {1'b0, pa_item_next[3:0], 2'b00} + {5'd0, pa_item_next[6:5]}};
        pb_address <= {1'b1, 7'd34 + {1'b0, pb_item_next[3:0], 2'b00} + {5'd0, pb_item_next[6:5]}};
    end

    assign r_memory  = r_local[0];
    assign r_address = {r_subband, r_local[7:1]};

    logic       read_any;
    logic       read_memory;
    logic [7:0] read_address;
    logic       read_subband;
    logic [1:0] read_stream;
    logic [6:0] read_item;

    always_comb begin
        read_any     = r_take || pa_take || pb_take;
        read_memory  = r_memory;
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

    // ------------------------------------------------------------------
    // Returned words
    // ------------------------------------------------------------------

    // The bank registers the request and reads a cycle later, so the word
    // is in its output register three cycles after the take.
    logic        tag_valid  [1:3];
    logic        tag_memory [1:3];
    logic        tag_subband [1:3];
    logic [1:0]  tag_stream [1:3];
    logic [6:0]  tag_item   [1:3];

    always_ff @(posedge clk) begin
        if (reset) begin
            tag_valid[1] <= 1'b0;
            tag_valid[2] <= 1'b0;
            tag_valid[3] <= 1'b0;
        end else begin
            tag_valid[1] <= read_any;
            tag_valid[2] <= tag_valid[1];
            tag_valid[3] <= tag_valid[2];
        end
    end

    always_ff @(posedge clk) begin
        tag_memory[1]  <= read_memory;
        tag_subband[1] <= read_subband;
        tag_stream[1]  <= read_stream;
        tag_item[1]    <= read_item;
        for (int k = 2; k <= 3; k++) begin
            tag_memory[k]  <= tag_memory[k - 1];
            tag_subband[k] <= tag_subband[k - 1];
            tag_stream[k]  <= tag_stream[k - 1];
            tag_item[k]    <= tag_item[k - 1];
        end
    end

    // ------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------

    // The returned word is registered before rounding, because the bank
    // select fans out to every data bit and the banks sit across the
    // channel. Its exponent and rounding bias are looked up alongside.
    logic         normalizer_clk;
    logic         word_valid;
    logic         round_valid;
    logic [1:0]   word_stream;
    logic [6:0]   word_item;
    logic [127:0] word;
    logic [4:0]   word_exponent;
    logic [31:0]  word_bias;
    logic         word_rounded;
    logic [4:0]   tag_exponent;

    assign tag_exponent = exponent[tag_subband[3]];

    sie_clock_gate u_normalizer_gate (
        .clk         (clk),
        .enable      (reset || tag_valid[3] || word_valid || round_valid),
        .test_enable (scan_en),
        .gated_clk   (normalizer_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= tag_valid[3];
        end
    end

    always_ff @(posedge normalizer_clk) begin
        word          <= tag_memory[3] ? solve_data1 : solve_data0;
        word_stream   <= tag_stream[3];
        word_item     <= tag_item[3];
        word_exponent <= tag_exponent;
        word_bias     <= (tag_exponent == 5'd0) ? 32'd0 : (32'd1 << (tag_exponent - 5'd1)) - 32'd1;
        word_rounded  <= (tag_exponent != 5'd0);
    end

    // ------------------------------------------------------------------
    // Rounding, first stage: bias
    // ------------------------------------------------------------------

    logic [1:0]   round_stream;
    logic [6:0]   round_item;
    logic [4:0]   round_exponent;
    logic [32:0]  round_biased [4];

    always_ff @(posedge clk) begin
        if (reset) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= word_valid;
        end
    end

    // A positive entry gets 2^(e-1) and a negative one 2^(e-1) - 1, so the
    // bias is held one low and the carry-in adds the difference.
    always_ff @(posedge normalizer_clk) begin
        for (int n = 0; n < 4; n++) begin
            round_biased[n] <= {word[32 * n + 31], word[32 * n +: 32]} + {1'b0, word_bias}
                             + {32'd0, word_rounded && !word[32 * n + 31]};
        end
        round_stream   <= word_stream;
        round_item     <= word_item;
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
                          && !tag_valid[1] && !tag_valid[2] && !tag_valid[3];
        end
    end

endmodule
