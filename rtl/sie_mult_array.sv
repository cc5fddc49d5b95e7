// ------------------------------------------------------------------
// sie_mult_array.sv   Coefficient multiply C = R^-1 P on two lanes
// ------------------------------------------------------------------

module sie_mult_array (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic [11:0] meta_index_a,
    input  logic [11:0] meta_index_b,
    input  logic [2:0]  meta_shift_a,
    input  logic [2:0]  meta_shift_b,

    input  logic        pa_valid,
    output logic        pa_ready,
    input  logic [63:0] pa_data,

    output logic        pbr_valid,
    input  logic        pbr_ready,
    output logic [6:0]  pbr_address,
    input  logic        pbr_rdata_valid,
    input  logic [63:0] pbr_rdata,

    output logic        pb_free,
    input  logic        pb_commit,

    input  logic        inv_valid,
    output logic        inv_ready,
    input  logic [7:0]  inv_address,
    input  logic [63:0] inv_data,
    input  logic        inv_commit,
    input  logic        inv_commit_sel,
    input  logic        inv_commit_floor,
    input  logic        inv_commit_saturated,
    input  logic [15:0] inv_commit_cycles,
    output logic [1:0]  inv_free,

    output logic        inverse_mem_ce,
    output logic        inverse_mem_we,
    output logic [7:0]  inverse_mem_address,
    output logic [63:0] inverse_mem_wdata,
    input  logic [63:0] inverse_mem_rdata,

    output logic        coef_mem_ce,
    output logic        coef_mem_we,
    output logic [7:0]  coef_mem_address,
    output logic [63:0] coef_mem_wdata,
    input  logic [63:0] coef_mem_rdata,

    input  logic        coef_valid,
    output logic        coef_ready,
    input  logic [7:0]  coef_address,
    output logic        coef_rdata_valid,
    output logic [63:0] coef_rdata,

    output logic        coef_commit,
    output logic [11:0] coef_index,
    output logic [4:0]  coef_exponent,
    output logic [2:0]  coef_shift,
    output logic [15:0] coef_flags,
    output logic [15:0] coef_cycles,
    input  logic [8:0]  coef_freed
);

    typedef enum logic [1:0] {
        STATE_WAIT,
        STATE_RUN,
        STATE_DRAIN
    } state_t;

    // Sequence and issue
    state_t      state;
    logic        subband;
    logic        start;
    logic        read_slot;
    logic        read_fire;
    logic        fill_ready;
    logic        coef_room;
    logic        issue_last;
    logic [2:0]  issue_column;
    logic [3:0]  issue_row;
    logic [2:0]  issue_pair;

    // Handed-over regions and subband values
    logic [1:0]  inverse_full;
    logic [1:0]  region_floor;
    logic [1:0]  region_saturated;
    logic [15:0] region_cycles [2];
    logic        current_floor;
    logic        current_saturated;
    logic [15:0] current_cycles;
    logic [11:0] subband_index [2];
    logic [2:0]  subband_shift [2];
    logic        pb_loaded;
    logic        pb_last;

    // P column fill
    logic [7:0]  fill_position;
    logic [7:0]  request_position;
    logic [7:0]  release_position;
    logic        pa_take;
    logic        pbr_take;
    logic        fill_arrive;
    logic        fill_valid;
    logic [3:0]  fill_index;
    logic [63:0] fill_word;

    // Broadcast and lane terms
    logic        read_valid;
    logic [2:0]  read_column;
    logic [3:0]  read_row;
    logic [2:0]  read_pair;
    logic        broadcast_valid;
    logic        broadcast_second;
    logic [2:0]  broadcast_column;
    logic [3:0]  broadcast_row;
    logic [2:0]  broadcast_pair;
    logic        term_valid;
    logic [3:0]  term_index;
    logic [2:0]  term_column;
    logic        term_release;
    logic        lane_clock;
    logic        lane_enable;
    logic [1:0]  result_valid;
    logic [63:0] result_data [2];

    // COEF writes and reads
    logic [1:0]  write_pending;
    logic        write_fire;
    logic [63:0] write_word;
    logic [8:0]  write_position;
    logic        write_done;
    logic [31:0] magnitude;
    logic        coef_take;
    logic        coef_read;

    // ------------------------------------------------------------------
    // Regions handed over by the tile and the normalizer
    // ------------------------------------------------------------------

    assign pb_last = pbr_rdata_valid & (state == STATE_RUN) & subband & (fill_position == 8'd127);

    always_ff @(posedge clk) begin
        if (reset) begin
            inverse_full <= 2'b00;
            inv_free     <= 2'b11;
            pb_loaded    <= 1'b0;
            pb_free      <= 1'b1;
        end else begin
            if (inv_commit) begin
                inverse_full[inv_commit_sel] <= 1'b1;
                inv_free[inv_commit_sel]     <= 1'b0;
            end
            if (start) begin
                inverse_full[subband] <= 1'b0;
            end
            if (read_fire & issue_last) begin
                inv_free[subband] <= 1'b1;
            end

            if (pb_commit) begin
                pb_loaded <= 1'b1;
                pb_free   <= 1'b0;
            end else if (start & subband) begin
                pb_loaded <= 1'b0;
            end
            if (pb_last) begin
                pb_free <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (inv_commit) begin
            region_floor[inv_commit_sel]  <= inv_commit_floor;
            region_saturated[inv_commit_sel] <= inv_commit_saturated;
            region_cycles[inv_commit_sel] <= inv_commit_cycles;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            current_floor  <= region_floor[subband];
            current_saturated <= region_saturated[subband];
            current_cycles <= region_cycles[subband];
        end
    end

    // ------------------------------------------------------------------
    // Subband sequence
    // ------------------------------------------------------------------

    // A subband waits one cycle after the previous commit, so that its first
    // row checks coef_freed only once egress has cleared it.
    assign start = (state == STATE_WAIT) & inverse_full[subband] & (~subband | pb_loaded) & ~coef_commit;

    always_ff @(posedge clk) begin
        if (reset) begin
            state   <= STATE_WAIT;
            subband <= 1'b0;
        end else begin
            case (state)
                STATE_WAIT: begin
                    if (start) begin
                        state <= STATE_RUN;
                    end
                end
                STATE_RUN: begin
                    if (read_fire & issue_last) begin
                        state <= STATE_DRAIN;
                    end
                end
                default: begin
                    if (write_done) begin
                        state   <= STATE_WAIT;
                        subband <= ~subband;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Subband index and shift
    // ------------------------------------------------------------------

    // Both are taken when subband A starts. Its R^-1 is committed after the
    // pass's solve_start, and the pass is released only after its P_A has
    // been read here, so the sequencer still holds the pass's values.
    always_ff @(posedge clk) begin
        if (start & ~subband) begin
            subband_index[0] <= meta_index_a;
            subband_index[1] <= meta_index_b;
            subband_shift[0] <= meta_shift_a;
            subband_shift[1] <= meta_shift_b;
        end
    end

    // ------------------------------------------------------------------
    // P column fill
    // ------------------------------------------------------------------

    // Positions count words of the subband (16 p + j). A word may overwrite
    // its column entry once the last row of the previous column has taken it.
    assign pa_ready    = (state == STATE_RUN) & ~subband & ~fill_position[7] & (fill_position < release_position);
    assign pbr_valid   = (state == STATE_RUN) & subband & ~request_position[7] & (request_position < release_position);
    assign pbr_address = request_position[6:0];
    assign pa_take     = pa_valid & pa_ready;
    assign pbr_take    = pbr_valid & pbr_ready;
    assign fill_arrive = pa_take | (pbr_rdata_valid & (state == STATE_RUN) & subband);

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_valid <= 1'b0;
        end else begin
            fill_valid <= fill_arrive;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            fill_position    <= 8'd0;
            request_position <= 8'd0;
            release_position <= 8'd16;
        end else begin
            if (fill_arrive) begin
                fill_position <= fill_position + 8'd1;
            end
            if (pbr_take) begin
                request_position <= request_position + 8'd1;
            end
            if (term_release) begin
                release_position <= {1'b0, term_column, 4'd0} + {4'd0, term_index} + 8'd17;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fill_arrive) begin
            fill_index <= fill_position[3:0];
            fill_word  <= subband ? pbr_rdata : pa_data;
        end
    end

    // ------------------------------------------------------------------
    // INVERSE port
    // ------------------------------------------------------------------

    // Reads and tile writes take alternate cycles. One read carries two
    // terms, so a read in every other cycle keeps both lanes busy.
    assign fill_ready      = fill_position > {1'b0, issue_column, issue_pair, 1'b1};
    assign coef_room       = coef_freed > {1'b0, issue_column, issue_row, 1'b1};
    assign read_fire       = (state == STATE_RUN) & read_slot & fill_ready & coef_room;
    assign issue_last      = (issue_column == 3'd7) & (issue_row == 4'd15) & (issue_pair == 3'd7);
    assign inv_ready       = ~read_slot;

    assign inverse_mem_ce      = read_fire | (inv_valid & ~read_slot);
    assign inverse_mem_we      = ~read_slot;
    assign inverse_mem_address = read_slot ? {subband, issue_row, issue_pair} : inv_address;
    assign inverse_mem_wdata   = inv_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_slot <= 1'b0;
        end else begin
            read_slot <= ~read_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            issue_column <= 3'd0;
            issue_row    <= 4'd0;
            issue_pair   <= 3'd0;
        end else if (read_fire) begin
            issue_pair <= issue_pair + 3'd1;
            if (issue_pair == 3'd7) begin
                issue_row <= issue_row + 4'd1;
                if (issue_row == 4'd15) begin
                    issue_column <= issue_column + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // R^-1 broadcast
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid       <= 1'b0;
            broadcast_valid  <= 1'b0;
            broadcast_second <= 1'b0;
        end else begin
            read_valid       <= read_fire;
            broadcast_valid  <= read_valid;
            broadcast_second <= broadcast_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_fire) begin
            read_column <= issue_column;
            read_row    <= issue_row;
            read_pair   <= issue_pair;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            broadcast_column <= read_column;
            broadcast_row    <= read_row;
            broadcast_pair   <= read_pair;
        end
    end

    assign term_valid   = broadcast_valid | broadcast_second;
    assign term_index   = {broadcast_pair, broadcast_second};
    assign term_column  = broadcast_column;
    assign term_release = term_valid & (broadcast_row == 4'd15);

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    assign lane_enable = reset | (state != STATE_WAIT) | fill_valid;

    sie_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
    );

    sie_mult_lane u_lane0 (
        .clk          (lane_clock),
        .reset        (reset),
        .fill_valid   (fill_valid),
        .fill_index   (fill_index),
        .fill_data    (fill_word[31:0]),
        .read_valid   (read_valid),
        .read_pair    (read_pair),
        .read_data    (inverse_mem_rdata),
        .result_valid (result_valid[0]),
        .result_data  (result_data[0])
    );

    sie_mult_lane u_lane1 (
        .clk          (lane_clock),
        .reset        (reset),
        .fill_valid   (fill_valid),
        .fill_index   (fill_index),
        .fill_data    (fill_word[63:32]),
        .read_valid   (read_valid),
        .read_pair    (read_pair),
        .read_data    (inverse_mem_rdata),
        .result_valid (result_valid[1]),
        .result_data  (result_data[1])
    );

    // ------------------------------------------------------------------
    // COEF port
    // ------------------------------------------------------------------

    // Lane results of one row arrive together and are written in the next
    // two cycles, lane 0 first. Egress reads take the remaining cycles.
    assign write_fire = |write_pending;
    assign write_done = write_position[8];
    assign write_word = write_pending[0] ? result_data[0] : result_data[1];
    assign coef_ready = ~write_fire;
    assign coef_take  = coef_valid & coef_ready;

    assign coef_mem_ce      = write_fire | coef_valid;
    assign coef_mem_we      = write_fire;
    assign coef_mem_address = write_fire ? write_position[7:0] : coef_address;
    assign coef_mem_wdata   = write_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pending <= 2'b00;
        end else if (|result_valid) begin
            write_pending <= result_valid;
        end else if (write_pending[0]) begin
            write_pending[0] <= 1'b0;
        end else begin
            write_pending[1] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            write_position <= 9'd0;
            magnitude      <= 32'd0;
        end else if (write_fire) begin
            write_position <= write_position + 9'd1;
            magnitude      <= magnitude | magnitude_code(write_word[31:0]) | magnitude_code(write_word[63:32]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            coef_read        <= 1'b0;
            coef_rdata_valid <= 1'b0;
        end else begin
            coef_read        <= coef_take;
            coef_rdata_valid <= coef_read;
        end
    end

    always_ff @(posedge clk) begin
        if (coef_read) begin
            coef_rdata <= coef_mem_rdata;
        end
    end

    // ------------------------------------------------------------------
    // Commit to egress
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            coef_commit <= 1'b0;
        end else begin
            coef_commit <= (state == STATE_DRAIN) & write_done;
        end
    end

    always_ff @(posedge clk) begin
        if ((state == STATE_DRAIN) & write_done) begin
            coef_index    <= subband_index[subband];
            coef_exponent <= exponent_of(magnitude);
            coef_shift    <= subband_shift[subband];
            coef_flags    <= {14'd0, current_saturated, current_floor};
            coef_cycles   <= current_cycles;
        end
    end

    function automatic logic [31:0] magnitude_code(input logic [31:0] value);
        return value[31] ? ~value : value;
    endfunction

    function automatic logic [4:0] exponent_of(input logic [31:0] bits);
        logic [4:0] exponent;
        exponent = 5'd0;
        for (int b = 15; b < 32; b++) begin
            if (bits[b]) begin
                exponent = 5'(b - 14);
            end
        end
        return exponent;
    endfunction

endmodule
