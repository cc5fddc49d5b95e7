// ------------------------------------------------------------------
// sie_chol_tile.sv   Cholesky factor, inversion and inverse formation
// ------------------------------------------------------------------

module sie_chol_tile (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        solve_start,
    input  logic [15:0] meta_load_a,
    input  logic [15:0] meta_load_b,
    input  logic [2:0]  meta_shift_a,
    input  logic [2:0]  meta_shift_b,

    input  logic        r_valid,
    input  logic [31:0] r_data,
    output logic        r_ready,

    output logic        factor_mem_ce,
    output logic        factor_mem_we,
    output logic [7:0]  factor_mem_address,
    output logic [63:0] factor_mem_wdata,
    input  logic [63:0] factor_mem_rdata,

    input  logic        pbw_valid,
    input  logic [6:0]  pbw_address,
    input  logic [63:0] pbw_data,
    output logic        pbw_ready,

    input  logic        pbr_valid,
    input  logic [6:0]  pbr_address,
    output logic        pbr_ready,
    output logic        pbr_rdata_valid,
    output logic [63:0] pbr_rdata,

    output logic        inv_valid,
    output logic [7:0]  inv_address,
    output logic [63:0] inv_data,
    input  logic        inv_ready,
    output logic        inv_commit,
    output logic        inv_commit_sel,
    output logic        inv_commit_floor,
    output logic        inv_commit_saturated,
    output logic [15:0] inv_commit_cycles,
    input  logic [1:0]  inv_free,

    output logic        tile_busy
);

    // ------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------

    localparam logic [1:0] PHASE_IDLE   = 2'd0;
    localparam logic [1:0] PHASE_FACTOR = 2'd1;
    localparam logic [1:0] PHASE_INVERT = 2'd2;
    localparam logic [1:0] PHASE_FORM   = 2'd3;

    localparam logic [1:0] ITEM_BLOCK      = 2'd0;
    localparam logic [1:0] ITEM_PIVOT      = 2'd1;
    localparam logic [1:0] ITEM_LAST       = 2'd2;
    localparam logic [1:0] ITEM_PIVOT_NEXT = 2'd3;
    localparam logic [1:0] ITEM_DIAGONAL   = 2'd0;
    localparam logic [1:0] ITEM_RUN        = 2'd1;

    localparam logic [1:0] KIND_L  = 2'd0;
    localparam logic [1:0] KIND_D  = 2'd1;
    localparam logic [1:0] KIND_W  = 2'd2;
    localparam logic [1:0] KIND_RI = 2'd3;

    localparam logic [2:0] SOURCE_ZERO  = 3'd0;
    localparam logic [2:0] SOURCE_STORE = 3'd1;
    localparam logic [2:0] SOURCE_LOW   = 3'd2;
    localparam logic [2:0] SOURCE_HIGH  = 3'd3;
    localparam logic [2:0] SOURCE_RS    = 3'd4;

    localparam logic [1:0] MODE_CONJ_B = 2'd0;
    localparam logic [1:0] MODE_PLAIN  = 2'd1;
    localparam logic [1:0] MODE_CONJ_A = 2'd2;
    localparam logic [1:0] MODE_SQUARE = 2'd3;

    localparam logic [1:0] INIT_ZERO     = 2'd0;
    localparam logic [1:0] INIT_ENTRY    = 2'd1;
    localparam logic [1:0] INIT_DIAGONAL = 2'd2;

    localparam logic [1:0] DEST_OPERAND = 2'd0;
    localparam logic [1:0] DEST_LOAD    = 2'd1;
    localparam logic [1:0] DEST_CLIENT  = 2'd2;

    localparam int OPERAND_DEPTH = 5;
    localparam int INVERSE_DEPTH = 8;
    localparam int WRITE_DEPTH   = 4;
    localparam int CLIENT_LIMIT  = 30;

    // Word of row k holding entries 2m and 2m+1 of L or W, rows packed
    // without the diagonal. W overwrites L in place, row by row.
    function automatic logic [5:0] word_address(input logic [3:0] row, input logic [2:0] pair);
        logic [5:0] half;
        half = {3'd0, row[3:1]};
        return 6'(half * (half + {5'd0, row[0]})) + {3'd0, pair};
    endfunction

    // rnd(value, shift) is the shifted value plus a round-up bit, the
    // dropped half for a positive value and more than half for a negative
    // one, so no wide sum precedes the saturation.
    function automatic logic [15:0] round_saturate(input logic signed [39:0] value, input logic [4:0] shift);
        logic signed [39:0] shifted;
        logic [39:0]        half;
        logic               round_up;
        logic               high_zeros;
        logic               high_ones;
        shifted    = value >>> shift;
        half       = 40'd1 << (shift - 5'd1);
        round_up   = ((value & half) != 40'd0) && (!value[39] || ((value & (half - 40'd1)) != 40'd0));
        high_zeros = (shifted[39:15] == 25'd0);
        high_ones  = (shifted[39:15] == 25'h1ffffff);
        if (!high_zeros && !high_ones) begin
            return value[39] ? 16'h8000 : 16'h7fff;
        end else if (high_zeros && (shifted[14:0] == 15'h7fff) && round_up) begin
            return 16'h7fff;
        end else begin
            return shifted[15:0] + {15'd0, round_up};
        end
    endfunction

    // The write-back of an R^-1 entry clamps when rnd(value, 15) lies
    // outside the 16-bit range. At -32,769 a round-up brings it back in.
    function automatic logic inverse_clamps(input logic signed [39:0] value);
        logic signed [24:0] shifted;
        logic               round_up;
        shifted  = value[39:15];
        round_up = value[14] && (!value[39] || (value[13:0] != 14'd0));
        return (shifted > 25'sd32767) || (shifted == 25'sd32767 && round_up)
            || (shifted < -25'sd32769) || (shifted == -25'sd32769 && !round_up);
    endfunction

    function automatic logic [31:0] conj_saturate(input logic [31:0] value);
        logic [15:0] imaginary;
        imaginary = (value[31:16] == 16'h8000) ? 16'h7fff : 16'(-value[31:16]);
        return {imaginary, value[15:0]};
    endfunction

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    logic tile_clk;
    logic datapath_enable;

    sie_clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    // ------------------------------------------------------------------
    // Pass metadata
    // ------------------------------------------------------------------

    logic        pending_valid;
    // Small register arrays read at a register index are packed. Synthesis
    // would otherwise fold the index register into a memory read port and
    // rebuild it as an unnamed copy.
    logic [1:0][15:0] pending_load;
    logic [1:0][2:0]  pending_shift;
    logic [1:0][15:0] active_load;
    logic [1:0][2:0]  active_shift;
    logic        pass_start;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
        end else if (solve_start) begin
            pending_valid <= 1'b1;
        end else if (pass_start) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (solve_start) begin
            pending_load[0]  <= meta_load_a;
            pending_load[1]  <= meta_load_b;
            pending_shift[0] <= meta_shift_a;
            pending_shift[1] <= meta_shift_b;
        end
        if (pass_start) begin
            active_load[0]  <= pending_load[0];
            active_load[1]  <= pending_load[1];
            active_shift[0] <= pending_shift[0];
            active_shift[1] <= pending_shift[1];
        end
    end

    // ------------------------------------------------------------------
    // Issue walker state
    // ------------------------------------------------------------------

    logic [1:0] phase;
    logic       sel;
    logic [3:0] outer;
    logic [3:0] position;
    // Kept in its written code so that the netlist register carries this name
    (* fsm_encoding = "none" *)
    logic [1:0] item;
    logic [3:0] term_k;
    logic       term_h;

    logic [15:0] load_value;
    logic [2:0]  shift_value;

    assign load_value  = active_load[sel];
    assign shift_value = active_shift[sel];

    // ------------------------------------------------------------------
    // Shared state
    // ------------------------------------------------------------------

    // In the column store, the factorization keeps row r of R, then of L,
    // in slot r mod 4. The inversion loads rows of L into slots 2 and 3 and
    // gathers column 0 of W in slot 0. The formation alternates the columns
    // of W between slots 0 and 1 and keeps the results of an even column in
    // slot 2.
    logic [31:0] store_value [4][16];

    logic [15:0]     rs_file [16];
    logic [15:0]     rs_valid;
    logic [3:0][4:0] store_count;
    logic [4:0]      free_rows;
    logic [4:0]      rows_written;
    logic [6:0]      w_written;
    logic [3:0]      w0_count;
    logic [1:0][3:0] loaded_row;
    logic [1:0][3:0] loaded_words;

    logic        load_active;
    logic        load_done;
    logic [3:0]  load_row;
    logic [3:0]  load_column;

    logic [2:0]  operand_count;
    logic [1:0]  operand_inflight;
    logic [63:0] operand_head;

    logic [3:0]  inverse_count;
    logic [2:0]  result_inflight;

    function automatic logic entry_loaded(input logic [3:0] row, input logic [3:0] column,
                                          input logic done, input logic [3:0] at_row, input logic [3:0] at_column);
        return done || (at_row > row) || ((at_row == row) && (at_column > column));
    endfunction

    // ------------------------------------------------------------------
    // Issue decode
    // ------------------------------------------------------------------

    // The fields of the term at the walker are held in a register, loaded
    // with the decode of the next walker state at each issue, so that the
    // ready check and the operand select start from flops.
    typedef struct packed {
        logic       exists;
        logic [1:0] kind;
        logic [3:0] row;
        logic [3:0] column;
        logic [1:0] mode;
        logic       subtract;
        logic       first;
        logic       last;
        logic       pop;
        logic       empty;
        logic [1:0] init;
        logic [3:0] init_index;
        logic       a_slot_high;
        logic [2:0] b_source;
        logic [1:0] b_slot;
        logic [3:0] b_index;
        logic       capture;
        logic [1:0] capture_slot;
        logic       item_end;
        logic [3:0] remaining;
        logic       position_last;
        logic       need_entry;
        logic [3:0] entry_row;
        logic       need_store_a;
        logic       need_store_b;
        logic [3:0] store_least;
        logic       need_operand;
        logic       need_rs;
        logic [3:0] rs_index;
        logic       need_rs_b;
        logic       need_row;
        logic       need_column0;
        logic       need_capture_done;
        logic       need_room;
    } term_decode_t;

    function automatic term_decode_t decode_term(
        input logic [1:0] at_phase,
        input logic [3:0] at_outer,
        input logic [3:0] at_position,
        input logic [1:0] at_item,
        input logic [3:0] at_k,
        input logic       at_h
    );
        term_decode_t term;
        logic [3:0]   row_even;
        logic [3:0]   last_position;
        logic [3:0]   pivot_position;
        logic [3:0]   last_item_position;
        logic [3:0]   pivot_next_position;
        logic [3:0]   block_column;
        logic [3:0]   item_mask;
        logic [2:0]   pair;
        logic [3:0]   pair_low;
        logic [3:0]   pair_high;
        logic [3:0]   term_end;
        logic         pair_single;
        logic         pair_b_rs;

        // Factorization positions
        // Rows 2p and 2p+1 are factored as a pair, one block of terms for
        // each column. The pivot of row 2p-2, the last entry of row 2p-1
        // and its pivot follow blocks 0, 1 and 2 of pair p, so pivot
        // latency overlaps blocks.
        row_even            = {at_outer[2:0] - 3'd1, 1'b0};
        last_position       = (at_outer <= 4'd7) ? {at_outer[2:0], 1'b0} : 4'd0;
        pivot_position      = (at_outer == 4'd1 || at_outer == 4'd8) ? 4'd0 : 4'd1;
        last_item_position  = (at_outer == 4'd1 || at_outer == 4'd8) ? 4'd0 : 4'd2;
        pivot_next_position = (at_outer == 4'd1 || at_outer == 4'd8) ? 4'd0 : 4'd3;
        block_column        = at_position - 4'd1;

        item_mask[ITEM_BLOCK]      = (at_position != 4'd0) && (at_outer <= 4'd7);
        item_mask[ITEM_PIVOT]      = (at_position == pivot_position);
        item_mask[ITEM_LAST]       = (at_position == last_item_position);
        item_mask[ITEM_PIVOT_NEXT] = (at_position == pivot_next_position);

        // Inversion and formation pairs
        pair        = at_position[2:0];
        pair_low    = {pair, 1'b0};
        pair_high   = {pair, 1'b1};
        term_end    = (at_phase == PHASE_INVERT) ? at_outer - 4'd1 : 4'd15;
        pair_single = (pair_high > term_end);
        pair_b_rs   = (!at_h && at_k == pair_low) || (at_h && at_k == pair_high);

        term               = '0;
        term.kind          = KIND_L;
        term.mode          = MODE_CONJ_B;
        term.init          = INIT_ZERO;
        term.b_source      = SOURCE_ZERO;
        term.remaining     = item_mask & ~((4'd2 << at_item) - 4'd1);
        term.position_last = (at_position == last_position);

        case (at_phase)
            PHASE_FACTOR : begin
                term.exists   = 1'b1;
                term.subtract = 1'b1;
                term.first    = (at_k == 4'd0);
                term.need_entry = term.first;
                case (at_item)
                    ITEM_BLOCK : begin
                        term.kind         = KIND_L;
                        term.row          = {at_outer[2:0], at_h};
                        term.column       = block_column;
                        term.mode         = MODE_CONJ_B;
                        term.init         = INIT_ENTRY;
                        term.init_index   = block_column;
                        term.a_slot_high  = at_outer[0];
                        term.entry_row    = term.row;
                        if (block_column == 4'd0) begin
                            term.empty    = 1'b1;
                            term.b_source = SOURCE_ZERO;
                            term.last     = 1'b1;
                            term.item_end = at_h;
                        end else begin
                            term.b_source     = at_k[0] ? SOURCE_HIGH : SOURCE_LOW;
                            term.last         = (at_k == block_column - 4'd1);
                            term.pop          = at_h && (at_k[0] || term.last);
                            term.item_end     = at_h && term.last;
                            term.need_store_a = 1'b1;
                            term.store_least  = at_k;
                            term.need_operand = 1'b1;
                        end
                        term.need_rs  = term.last;
                        term.rs_index = block_column;
                    end
                    ITEM_PIVOT, ITEM_PIVOT_NEXT : begin
                        term.kind         = KIND_D;
                        term.row          = row_even + {3'd0, at_item == ITEM_PIVOT_NEXT};
                        term.mode         = MODE_SQUARE;
                        term.init         = INIT_DIAGONAL;
                        term.init_index   = term.row;
                        term.a_slot_high  = term.row[1];
                        term.b_slot       = term.row[1:0];
                        term.b_index      = at_k + 4'd1;
                        term.b_source     = (at_k + 4'd1 < term.row) ? SOURCE_STORE : SOURCE_ZERO;
                        term.last         = ({1'b0, at_k} + 5'd2 >= {1'b0, term.row});
                        term.empty        = (term.row == 4'd0);
                        term.item_end     = term.last;
                        term.entry_row    = term.row;
                        term.need_store_a = (term.row != 4'd0);
                        term.store_least  = (term.b_source == SOURCE_STORE) ? term.b_index : at_k;
                    end
                    default : begin
                        term.kind         = KIND_L;
                        term.row          = row_even + 4'd1;
                        term.column       = row_even;
                        term.mode         = MODE_CONJ_B;
                        term.init         = INIT_ENTRY;
                        term.init_index   = row_even;
                        term.a_slot_high  = row_even[1];
                        term.b_slot       = {row_even[1], 1'b0};
                        term.b_index      = at_k;
                        term.b_source     = (row_even == 4'd0) ? SOURCE_ZERO : SOURCE_STORE;
                        term.last         = (at_k + 4'd1 >= row_even);
                        term.empty        = (row_even == 4'd0);
                        term.item_end     = term.last;
                        term.entry_row    = term.row;
                        term.need_store_a = (row_even != 4'd0);
                        term.need_store_b = (row_even != 4'd0);
                        term.store_least  = at_k;
                        term.need_rs      = term.last;
                        term.rs_index     = row_even;
                    end
                endcase
            end

            PHASE_INVERT : begin
                term.exists       = 1'b1;
                term.kind         = KIND_W;
                term.row          = at_outer;
                term.column       = {pair, at_h};
                term.mode         = MODE_PLAIN;
                term.a_slot_high  = 1'b1;
                term.first        = pair_b_rs;
                term.last         = (at_k == term_end);
                term.pop          = at_h;
                term.item_end     = pair_single || (at_h && term.last);
                term.b_index      = at_h ? pair_high : pair_low;
                term.b_source     = pair_b_rs ? SOURCE_RS : (at_h ? SOURCE_HIGH : SOURCE_LOW);
                term.need_row     = 1'b1;
                term.need_rs_b    = pair_b_rs;
                term.need_operand = !pair_b_rs;
                term.need_rs      = term.last;
                term.rs_index     = at_outer;
            end

            PHASE_FORM : begin
                term.exists      = 1'b1;
                term.kind        = KIND_RI;
                term.row         = at_outer;
                term.a_slot_high = 1'b0;
                if (at_item == ITEM_DIAGONAL) begin
                    term.column            = at_outer;
                    term.mode              = MODE_SQUARE;
                    term.b_slot            = {1'b0, at_outer[0]};
                    term.b_index           = at_k + 4'd1;
                    term.b_source          = (at_k != 4'd15) ? SOURCE_STORE : SOURCE_ZERO;
                    term.first             = (at_k == at_outer);
                    term.last              = (at_k >= 4'd14);
                    term.item_end          = term.last;
                    term.need_column0      = (at_outer == 4'd0);
                    term.need_capture_done = term.first;
                    term.need_room         = term.last;
                end else begin
                    term.column       = {pair, at_h};
                    term.mode         = MODE_CONJ_A;
                    term.first        = pair_b_rs;
                    term.last         = (at_k == 4'd15);
                    term.pop          = at_h;
                    term.item_end     = at_h && term.last;
                    term.b_index      = at_h ? pair_high : pair_low;
                    term.b_source     = pair_b_rs ? SOURCE_RS : (at_h ? SOURCE_HIGH : SOURCE_LOW);
                    term.capture      = (pair == 3'(({1'b0, at_outer} + 5'd1) >> 1)) && (at_h == !at_outer[0]);
                    term.capture_slot = {1'b0, !at_outer[0]};
                    term.need_rs_b    = pair_b_rs;
                    term.need_operand = !pair_b_rs;
                    term.need_room    = term.last;
                end
            end

            default : begin
                term.exists = 1'b0;
            end
        endcase
        return term;
    endfunction

    term_decode_t term;
    logic         term_exists;
    logic         term_ready;
    logic [1:0]   term_kind;
    logic [3:0]   term_row;
    logic [3:0]   term_column;
    logic [1:0]   term_mode;
    logic         term_subtract;
    logic         term_first;
    logic         term_last;
    logic         term_pop;
    logic         term_empty;
    logic [1:0]   term_init;
    logic [3:0]   term_init_index;
    logic [1:0]   a_slot;
    logic [3:0]   a_index;
    logic [2:0]   b_source;
    logic [1:0]   b_slot;
    logic [3:0]   b_index;
    logic         capture;
    logic [1:0]   capture_slot;
    logic         capture_pending;
    logic [1:0]   capture_pending_slot;
    logic [3:0]   capture_pending_index;
    logic         item_end;

    assign term_exists     = term.exists;
    assign term_kind       = term.kind;
    assign term_row        = term.row;
    assign term_column     = term.column;
    assign term_mode       = term.mode;
    assign term_subtract   = term.subtract;
    assign term_first      = term.first;
    assign term_last       = term.last;
    assign term_pop        = term.pop;
    assign term_empty      = term.empty;
    assign term_init       = term.init;
    assign term_init_index = term.init_index;
    // The low bit of the A slot is the low bit of the row in every phase
    assign a_slot          = {term.a_slot_high, term.row[0]};
    assign a_index         = term_k;
    assign b_source        = term.b_source;
    assign b_slot          = term.b_slot;
    assign b_index         = term.b_index;
    assign capture         = term.capture;
    assign capture_slot    = term.capture_slot;
    assign item_end        = term.item_end;

    // ------------------------------------------------------------------
    // Issue check
    // ------------------------------------------------------------------

    logic row_loaded;
    logic inverse_room;

    // Each R^-1 result pushes up to two INVERSE words
    assign row_loaded   = (loaded_row[outer[0]] == outer)
                       && ({1'b0, loaded_words[outer[0]]} == (({1'b0, outer} + 5'd1) >> 1));
    assign inverse_room = ({1'b0, inverse_count} + {1'b0, result_inflight, 1'b0} + 5'd2 <= 5'(INVERSE_DEPTH));

    // The entry that a first term waits for is the one that initialises it
    assign term_ready = (!term.need_entry || entry_loaded(term.entry_row, term.init_index, load_done, load_row, load_column))
                     && (!term.need_store_a || store_count[a_slot] > {1'b0, term.store_least})
                     && (!term.need_store_b || store_count[term.b_slot] > {1'b0, term.store_least})
                     && (!term.need_operand || operand_count != 3'd0)
                     && (!term.need_rs || rs_valid[term.rs_index])
                     && (!term.need_rs_b || rs_valid[term.b_index])
                     && (!term.need_row || row_loaded)
                     && (!term.need_column0 || w0_count == 4'd15)
                     && (!term.need_capture_done || !capture_pending)
                     && (!term.need_room || inverse_room);

    logic issue;

    assign issue = term_exists && term_ready;

    // A captured entry of W is written from the operand register one cycle
    // after its issue. Only the diagonal of row 15 reads an entry captured
    // in the cycle before, and it waits one cycle for it.
    always_ff @(posedge clk) begin
        if (reset) begin
            capture_pending <= 1'b0;
        end else begin
            capture_pending <= issue && capture;
        end
    end

    always_ff @(posedge clk) begin
        capture_pending_slot  <= capture_slot;
        capture_pending_index <= term_k;
    end

    // ------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------

    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [31:0] init_entry;
    logic signed [15:0] init_re;
    logic signed [15:0] init_im;

    logic [31:0] a_row [16];
    logic [31:0] b_row [16];

    // A B operand from the store comes from the A slot, or for the last
    // entry of an odd row from the even slot beside it
    always_comb begin
        for (int x = 0; x < 16; x++) begin
            a_row[x] = store_value[a_slot][x];
            b_row[x] = (b_slot == a_slot) ? a_row[x] : store_value[{a_slot[1], 1'b0}][x];
        end
    end

    assign a_value    = term_empty ? 32'd0 : a_row[a_index];
    assign init_entry = a_row[term_init_index];

    always_comb begin
        case (b_source)
            SOURCE_STORE : b_value = b_row[b_index];
            SOURCE_LOW   : b_value = operand_head[31:0];
            SOURCE_HIGH  : b_value = operand_head[63:32];
            SOURCE_RS    : b_value = {16'd0, rs_file[b_index]};
            default      : b_value = 32'd0;
        endcase
    end

    always_comb begin
        case (term_init)
            INIT_ENTRY : begin
                init_re = init_entry[15:0];
                init_im = init_entry[31:16];
            end
            INIT_DIAGONAL : begin
                init_re = init_entry[15:0];
                init_im = 16'sd0;
            end
            default : begin
                init_re = 16'sd0;
                init_im = 16'sd0;
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Walker advance
    // ------------------------------------------------------------------

    logic [2:0] pair;
    logic [3:0] pair_low;
    logic [3:0] term_end;
    logic [2:0] first_run;
    logic       run_single;
    logic       pair_next;

    assign pair       = position[2:0];
    assign pair_low   = {pair, 1'b0};
    assign term_end   = (phase == PHASE_INVERT) ? outer - 4'd1 : 4'd15;
    assign first_run  = 3'(({1'b0, outer} + 5'd1) >> 1);
    assign run_single = !outer[0] && (pair == outer[3:1]);
    assign pair_next  = ({1'b0, pair_low} + 5'd2 <= {1'b0, term_end});

    logic       factor_done;
    logic       invert_done;
    logic       form_done;
    logic       factor_entry;
    logic       invert_entry;
    logic       form_entry;
    logic       pivot_next_issue;

    assign factor_done      = (phase == PHASE_FACTOR) && issue && item_end && (term.remaining == 4'd0)
                            && term.position_last && (outer == 4'd8);
    assign invert_done      = (phase == PHASE_INVERT) && issue && item_end && !pair_next && (outer == 4'd15);
    assign form_done        = (phase == PHASE_FORM) && issue && item_end && (outer == 4'd15);
    assign pass_start       = (phase == PHASE_IDLE) && pending_valid;
    assign factor_entry     = pass_start || (form_done && !sel);
    assign invert_entry     = factor_done;
    assign form_entry       = invert_done;
    assign pivot_next_issue = (phase == PHASE_FACTOR) && issue && (item == ITEM_PIVOT_NEXT) && term_last;

    // The state after an issue, formed whether or not the term issues
    logic [1:0] next_phase;
    logic       next_sel;
    logic [3:0] next_outer;
    logic [3:0] next_position;
    logic [1:0] next_item;
    logic [3:0] next_k;
    logic       next_h;

    always_comb begin
        next_phase    = phase;
        next_sel      = sel;
        next_outer    = outer;
        next_position = position;
        next_item     = item;
        next_k        = term_k;
        next_h        = term_h;
        case (phase)
            PHASE_FACTOR : begin
                if (!item_end) begin
                    if (item == ITEM_BLOCK) begin
                        next_h = !term_h;
                        if (term_h) begin
                            next_k = term_k + 4'd1;
                        end
                    end else if (item == ITEM_LAST) begin
                        next_k = term_k + 4'd1;
                    end else begin
                        next_k = term_k + 4'd2;
                    end
                end else begin
                    next_k = 4'd0;
                    next_h = 1'b0;
                    if (term.remaining[ITEM_PIVOT]) begin
                        next_item = ITEM_PIVOT;
                    end else if (term.remaining[ITEM_LAST]) begin
                        next_item = ITEM_LAST;
                    end else if (term.remaining[ITEM_PIVOT_NEXT]) begin
                        next_item = ITEM_PIVOT_NEXT;
                    end else if (!term.position_last) begin
                        next_position = position + 4'd1;
                        next_item     = ITEM_BLOCK;
                    end else if (outer != 4'd8) begin
                        next_outer    = outer + 4'd1;
                        next_position = (outer == 4'd7) ? 4'd0 : 4'd1;
                        next_item     = (outer == 4'd7) ? ITEM_PIVOT : ITEM_BLOCK;
                    end else begin
                        next_phase    = PHASE_INVERT;
                        next_outer    = 4'd1;
                        next_position = 4'd0;
                        next_item     = 2'd0;
                    end
                end
            end

            PHASE_INVERT : begin
                if (!item_end) begin
                    if (term_k == pair_low) begin
                        next_k = term_k + 4'd1;
                    end else if (!term_h) begin
                        next_h = 1'b1;
                    end else begin
                        next_h = 1'b0;
                        next_k = term_k + 4'd1;
                    end
                end else if (pair_next) begin
                    next_position = position + 4'd1;
                    next_k        = pair_low + 4'd2;
                    next_h        = 1'b0;
                end else if (outer != 4'd15) begin
                    next_outer    = outer + 4'd1;
                    next_position = 4'd0;
                    next_k        = 4'd0;
                    next_h        = 1'b0;
                end else begin
                    next_phase    = PHASE_FORM;
                    next_outer    = 4'd0;
                    next_position = 4'd0;
                    next_item     = ITEM_DIAGONAL;
                    next_k        = 4'd0;
                    next_h        = 1'b0;
                end
            end

            PHASE_FORM : begin
                if (!item_end) begin
                    if (item == ITEM_DIAGONAL) begin
                        next_k = term_k + 4'd2;
                    end else if (run_single) begin
                        next_k = term_k + 4'd1;
                    end else if (term_k == pair_low) begin
                        next_k = term_k + 4'd1;
                    end else if (!term_h) begin
                        next_h = 1'b1;
                    end else begin
                        next_h = 1'b0;
                        next_k = term_k + 4'd1;
                    end
                end else if (item == ITEM_DIAGONAL && outer != 4'd15) begin
                    next_item     = ITEM_RUN;
                    next_position = {1'b0, first_run};
                    next_k        = outer + 4'd1;
                    next_h        = !outer[0];
                end else if (item == ITEM_RUN && pair != 3'd7) begin
                    next_position = position + 4'd1;
                    next_k        = pair_low + 4'd2;
                    next_h        = 1'b0;
                end else if (outer != 4'd15) begin
                    next_outer    = outer + 4'd1;
                    next_position = 4'd0;
                    next_item     = ITEM_DIAGONAL;
                    next_k        = outer + 4'd1;
                    next_h        = 1'b0;
                end else if (!sel) begin
                    next_phase    = PHASE_FACTOR;
                    next_sel      = 1'b1;
                    next_outer    = 4'd1;
                    next_position = 4'd0;
                    next_item     = ITEM_PIVOT;
                    next_k        = 4'd0;
                    next_h        = 1'b0;
                end else begin
                    next_phase = PHASE_IDLE;
                    next_sel   = 1'b0;
                end
            end

            default : begin
                next_phase = phase;
            end
        endcase
    end

    term_decode_t next_term;

    assign next_term = decode_term(next_phase, next_outer, next_position, next_item, next_k, next_h);

    always_ff @(posedge clk) begin
        if (reset) begin
            phase    <= PHASE_IDLE;
            sel      <= 1'b0;
            outer    <= 4'd0;
            position <= 4'd0;
            item     <= 2'd0;
            term_k   <= 4'd0;
            term_h   <= 1'b0;
            term     <= decode_term(PHASE_IDLE, 4'd0, 4'd0, 2'd0, 4'd0, 1'b0);
        end else if (pass_start) begin
            phase    <= PHASE_FACTOR;
            sel      <= 1'b0;
            outer    <= 4'd1;
            position <= 4'd0;
            item     <= ITEM_PIVOT;
            term_k   <= 4'd0;
            term_h   <= 1'b0;
            term     <= decode_term(PHASE_FACTOR, 4'd1, 4'd0, ITEM_PIVOT, 4'd0, 1'b0);
        end else if (issue) begin
            phase    <= next_phase;
            sel      <= next_sel;
            outer    <= next_outer;
            position <= next_position;
            item     <= next_item;
            term_k   <= next_k;
            term_h   <= next_h;
            term     <= next_term;
        end
    end

    // ------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------

    logic               operand_valid;
    logic [31:0]        operand_a;
    logic [31:0]        operand_b;
    logic               operand_square;
    logic [3:0]         operand_negate;
    logic               operand_first;
    logic               operand_last;
    logic               operand_h;
    logic signed [15:0] operand_init_re;
    logic signed [15:0] operand_init_im;
    logic               operand_add_load;
    logic [1:0]         operand_kind;
    logic [3:0]         operand_row;
    logic [3:0]         operand_column;
    logic               operand_sel;

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= issue;
        end
    end

    always_ff @(posedge tile_clk) begin
        operand_a        <= a_value;
        operand_b        <= b_value;
        operand_square   <= (term_mode == MODE_SQUARE);
        operand_negate   <= {term_subtract ^ (term_mode == MODE_CONJ_B),
                             term_subtract ^ (term_mode == MODE_CONJ_A),
                             term_subtract ^ (term_mode == MODE_PLAIN),
                             term_subtract};
        operand_first    <= term_first;
        operand_last     <= term_last;
        operand_h        <= term_h;
        operand_init_re  <= init_re;
        operand_init_im  <= init_im;
        operand_add_load <= (term_init == INIT_DIAGONAL);
        operand_kind     <= term_kind;
        operand_row      <= term_row;
        operand_column   <= term_column;
        operand_sel      <= sel;
    end

    // ------------------------------------------------------------------
    // Products in carry-save form
    // ------------------------------------------------------------------

    // The four real products, with the multiplier of each Booth-coded
    // straight from the operand register:
    //   p1 = a.re x (a.re or b.re), p2 = a.im x (a.im or b.im)
    //   p3 = b.re x (b.re or a.im), p4 = b.im x (b.im or a.re)
    // A product that the mode or a subtraction negates is formed negated,
    // by its Booth digits, so that every later sum is a plain sum.
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im;
    logic [15:0]        multiplicand1;
    logic [15:0]        multiplicand2;
    logic [15:0]        multiplicand3;
    logic [15:0]        multiplicand4;
    logic [1:0][34:0]   product_words1;
    logic [1:0][34:0]   product_words2;
    logic [1:0][34:0]   product_words3;
    logic [1:0][34:0]   product_words4;

    assign a_re          = operand_a[15:0];
    assign a_im          = operand_a[31:16];
    assign b_re          = operand_b[15:0];
    assign b_im          = operand_b[31:16];
    assign multiplicand1 = operand_square ? a_re : b_re;
    assign multiplicand2 = operand_square ? a_im : b_im;
    assign multiplicand3 = operand_square ? b_re : a_im;
    assign multiplicand4 = operand_square ? b_im : a_re;
    assign product_words1 = booth_product(booth_digits(a_re, operand_negate[0]), multiplicand1);
    assign product_words2 = booth_product(booth_digits(a_im, operand_negate[1]), multiplicand2);
    assign product_words3 = booth_product(booth_digits(b_re, operand_negate[2]), multiplicand3);
    assign product_words4 = booth_product(booth_digits(b_im, operand_negate[3]), multiplicand4);

    logic               product_valid;
    logic [1:0][34:0]   product1;
    logic [1:0][34:0]   product2;
    logic [1:0][34:0]   product3;
    logic [1:0][34:0]   product4;
    logic               product_square;
    logic               product_first;
    logic               product_last;
    logic               product_h;
    logic signed [15:0] product_init_re;
    logic signed [15:0] product_init_im;
    logic [15:0]        product_load;
    logic [1:0]         product_kind;
    logic [3:0]         product_row;
    logic [3:0]         product_column;
    logic               product_sel;

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
        end
    end

    // The initial value of a result enters with its first term
    always_ff @(posedge tile_clk) begin
        product1        <= product_words1;
        product2        <= product_words2;
        product3        <= product_words3;
        product4        <= product_words4;
        product_square  <= operand_square;
        product_first   <= operand_first;
        product_last    <= operand_last;
        product_h       <= operand_h;
        product_init_re <= operand_first ? operand_init_re : 16'sd0;
        product_init_im <= operand_first ? operand_init_im : 16'sd0;
        product_load    <= (operand_first && operand_add_load) ? load_value : 16'd0;
        product_kind    <= operand_kind;
        product_row     <= operand_row;
        product_column  <= operand_column;
        product_sel     <= operand_sel;
    end

    // ------------------------------------------------------------------
    // Term sums in carry-save form
    // ------------------------------------------------------------------

    // The real part takes p1 and p2, and for a square also p3 and p4, whose
    // words are otherwise the imaginary part
    logic [34:0]      init_re_word;
    logic [34:0]      init_im_word;
    logic [34:0]      load_word;
    logic [1:0][34:0] square_words;
    logic [1:0][34:0] term_re_words;
    logic [1:0][34:0] term_im_words;
    logic [1:0][34:0] level_re1;
    logic [1:0][34:0] level_re2;
    logic [1:0][34:0] level_im1;

    assign init_re_word  = 35'(product_init_re) << 13;
    assign init_im_word  = 35'(product_init_im) << 13;
    assign load_word     = {6'd0, product_load, 13'd0};
    assign level_im1     = compress4(product3[0], product3[1], product4[0], product4[1]);
    assign square_words  = product_square ? level_im1 : 70'd0;
    assign level_re1     = compress4(product1[0], product1[1], product2[0], product2[1]);
    assign level_re2     = compress4(init_re_word, load_word, square_words[0], square_words[1]);
    assign term_re_words = compress4(level_re1[0], level_re1[1], level_re2[0], level_re2[1]);
    assign term_im_words = product_square ? {35'd0, init_im_word}
                                          : carry_save(level_im1[0], level_im1[1], init_im_word);

    logic               partial_valid;
    logic [1:0][34:0]   partial_re;
    logic [1:0][34:0]   partial_im;
    logic               partial_first;
    logic               partial_last;
    logic               partial_h;
    logic [1:0]         partial_kind;
    logic [3:0]         partial_row;
    logic [3:0]         partial_column;
    logic               partial_sel;

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= product_valid;
        end
    end

    always_ff @(posedge tile_clk) begin
        partial_re     <= term_re_words;
        partial_im     <= term_im_words;
        partial_first  <= product_first;
        partial_last   <= product_last;
        partial_h      <= product_h;
        partial_kind   <= product_kind;
        partial_row    <= product_row;
        partial_column <= product_column;
        partial_sel    <= product_sel;
    end

    // ------------------------------------------------------------------
    // Term sums
    // ------------------------------------------------------------------

    logic               sum_valid;
    logic signed [34:0] sum_re;
    logic signed [34:0] sum_im;
    logic               sum_first;
    logic               sum_last;
    logic               sum_h;
    logic [1:0]         sum_kind;
    logic [3:0]         sum_row;
    logic [3:0]         sum_column;
    logic               sum_sel;

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= partial_valid;
        end
    end

    always_ff @(posedge tile_clk) begin
        sum_re     <= 35'(prefix_sum(40'(partial_re[0]), 40'(partial_re[1]), 1'b0));
        sum_im     <= 35'(prefix_sum(40'(partial_im[0]), 40'(partial_im[1]), 1'b0));
        sum_first  <= partial_first;
        sum_last   <= partial_last;
        sum_h      <= partial_h;
        sum_kind   <= partial_kind;
        sum_row    <= partial_row;
        sum_column <= partial_column;
        sum_sel    <= partial_sel;
    end

    // ------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------

    logic signed [39:0] accumulator_re [2];
    logic signed [39:0] accumulator_im [2];
    logic signed [39:0] base_re;
    logic signed [39:0] base_im;
    logic signed [39:0] total_re;
    logic signed [39:0] total_im;
    logic signed [39:0] final_re;
    logic signed [39:0] final_im;

    assign base_re  = sum_first ? 40'sd0 : accumulator_re[sum_h];
    assign base_im  = sum_first ? 40'sd0 : accumulator_im[sum_h];
    assign total_re = prefix_sum(base_re, 40'(sum_re), 1'b0);
    assign total_im = prefix_sum(base_im, 40'(sum_im), 1'b0);

    // The last sum of a result is also kept apart, so that the write-back
    // reads it without the accumulator select
    always_ff @(posedge tile_clk) begin
        if (sum_valid) begin
            accumulator_re[sum_h] <= total_re;
            accumulator_im[sum_h] <= total_im;
        end
        if (sum_valid && sum_last) begin
            final_re <= total_re;
            final_im <= total_im;
        end
    end

    logic        done_valid;
    logic [1:0]  done_kind;
    logic [3:0]  done_row;
    logic [3:0]  done_column;
    logic        done_sel;
    logic [15:0] done_rs;

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= sum_valid && sum_last;
        end
    end

    always_ff @(posedge tile_clk) begin
        done_kind   <= sum_kind;
        done_row    <= sum_row;
        done_column <= sum_column;
        done_sel    <= sum_sel;
    end

    // The scale of a result is read a stage early. Its rs was valid when
    // the last term issued, so it is already in the rs file.
    always_ff @(posedge tile_clk) begin
        done_rs <= (sum_kind == KIND_L) ? rs_file[sum_column] : 16'(-rs_file[sum_row]);
    end

    // ------------------------------------------------------------------
    // Write-back rounding
    // ------------------------------------------------------------------

    logic [4:0]         final_shift;
    logic [31:0]        final_rounded;

    assign final_shift   = (done_kind == KIND_L) ? 5'd14 : 5'd15;
    assign final_rounded = {round_saturate(final_im, final_shift), round_saturate(final_re, final_shift)};

    logic        scale_valid;
    logic [15:0] scale_rs;
    logic [3:0]  scale_round;
    logic [1:0]  scale_kind;

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            scale_valid <= 1'b0;
        end else begin
            scale_valid <= done_valid && (done_kind == KIND_L || done_kind == KIND_W);
        end
    end

    always_ff @(posedge tile_clk) begin
        scale_rs    <= done_rs;
        scale_round <= (done_kind == KIND_L) ? 4'd15 - {1'b0, shift_value} : 4'd14 - {1'b0, shift_value};
        scale_kind  <= done_kind;
    end

    // Result stage, shared by the pivot scale and the inverse write
    logic        result_valid;
    logic [31:0] result_value;
    logic [3:0]  result_row;
    logic [3:0]  result_column;
    logic        result_sel;
    logic        result_saturated;

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= done_valid && (done_kind == KIND_RI);
        end
    end

    always_ff @(posedge tile_clk) begin
        result_value  <= final_rounded;
        result_row    <= done_row;
        result_column <= done_column;
        result_sel    <= done_sel;
    end

    always_ff @(posedge tile_clk) begin
        result_saturated <= (done_kind == KIND_RI) && (inverse_clamps(final_re) || inverse_clamps(final_im));
    end

    // ------------------------------------------------------------------
    // Pivot unit
    // ------------------------------------------------------------------

    logic        rs_out_valid;
    logic [15:0] rs_out_value;
    logic [3:0]  rs_out_row;
    logic        rs_out_floored;
    logic        scaled_valid;
    logic [31:0] scaled_value;
    logic        scaling_valid;
    logic [1:0]  scaling_kind;
    logic [3:0]  scaling_row;
    logic [3:0]  scaling_column;
    logic        rounding_valid;
    logic [1:0]  rounding_kind;
    logic [3:0]  rounding_row;
    logic [3:0]  rounding_column;
    logic [1:0]  scaled_kind;
    logic [3:0]  scaled_row;
    logic [3:0]  scaled_column;


    sie_pivot u_pivot (
        .clk                (tile_clk),
        .reset              (reset),
        .pivot_valid        (done_valid && (done_kind == KIND_D)),
        .pivot_d            (final_re),
        .pivot_row          (done_row),
        .pivot_load         (load_value),
        .pivot_shift        (shift_value),
        .rs_valid           (rs_out_valid),
        .rs_value           (rs_out_value),
        .rs_row             (rs_out_row),
        .rs_floored         (rs_out_floored),
        .scale_valid        (scale_valid),
        .scale_t            (result_value),
        .scale_rs           (scale_rs),
        .scale_round        (scale_round),
        .scale_result_valid (scaled_valid),
        .scale_result       (scaled_value)
    );

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            scaling_valid  <= 1'b0;
            rounding_valid <= 1'b0;
        end else begin
            scaling_valid  <= scale_valid;
            rounding_valid <= scaling_valid;
        end
    end

    always_ff @(posedge tile_clk) begin
        scaling_kind    <= scale_kind;
        scaling_row     <= result_row;
        scaling_column  <= result_column;
        rounding_kind   <= scaling_kind;
        rounding_row    <= scaling_row;
        rounding_column <= scaling_column;
        scaled_kind     <= rounding_kind;
        scaled_row      <= rounding_row;
        scaled_column   <= rounding_column;
    end

    logic floor_flag [2];
    logic saturated_flag [2];

    always_ff @(posedge clk) begin
        if (reset) begin
            rs_valid <= 16'd0;
        end else if (factor_entry) begin
            rs_valid <= 16'd0;
        end else if (rs_out_valid) begin
            rs_valid[rs_out_row] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rs_out_valid) begin
            rs_file[rs_out_row] <= rs_out_value;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            floor_flag[0] <= 1'b0;
            floor_flag[1] <= 1'b0;
        end else begin
            if (factor_entry) begin
                floor_flag[pass_start ? 1'b0 : 1'b1] <= 1'b0;
            end
            if (rs_out_valid && rs_out_floored) begin
                floor_flag[sel] <= 1'b1;
            end
        end
    end

    // The last inverse results are still in the pipeline when sel turns
    // to the next subband, so the flag follows the result's own select.
    always_ff @(posedge clk) begin
        if (reset) begin
            saturated_flag[0] <= 1'b0;
            saturated_flag[1] <= 1'b0;
        end else begin
            if (factor_entry) begin
                saturated_flag[pass_start ? 1'b0 : 1'b1] <= 1'b0;
            end
            if (result_valid && result_saturated) begin
                saturated_flag[result_sel] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Factor and inverse write-back
    // ------------------------------------------------------------------

    logic        l_writeback;
    logic        w_writeback;
    logic [1:0]  l_slot;
    logic [31:0] w_held;
    logic [31:0] l_held [2];
    logic        factor_push;
    logic [6:0]  factor_push_address;
    logic [63:0] factor_push_data;
    logic        factor_push_row_last;
    logic        factor_push_w;

    assign l_writeback = scaled_valid && (scaled_kind == KIND_L);
    assign w_writeback = scaled_valid && (scaled_kind == KIND_W);
    assign l_slot      = scaled_row[1:0];

    always_comb begin
        factor_push          = 1'b0;
        factor_push_address  = {sel, word_address(scaled_row, scaled_column[3:1])};
        factor_push_data     = {32'd0, scaled_value};
        factor_push_row_last = 1'b0;
        factor_push_w        = 1'b0;
        if (l_writeback) begin
            factor_push_row_last = (scaled_column + 4'd1 == scaled_row);
            if (scaled_column[0]) begin
                factor_push      = 1'b1;
                factor_push_data = {scaled_value, l_held[scaled_row[0]]};
            end else if (factor_push_row_last) begin
                factor_push = 1'b1;
            end
        end else if (w_writeback) begin
            factor_push_w = 1'b1;
            if (scaled_column[0]) begin
                factor_push      = 1'b1;
                factor_push_data = {scaled_value, w_held};
            end else if (scaled_column + 4'd1 == scaled_row) begin
                factor_push = 1'b1;
            end
        end
    end

    // The even entry of an L word waits here for its odd partner. Rows of
    // a pair alternate, so there is one register for each row parity.
    always_ff @(posedge clk) begin
        if (w_writeback && !scaled_column[0]) begin
            w_held <= scaled_value;
        end
        if (l_writeback && !scaled_column[0] && !factor_push_row_last) begin
            l_held[scaled_row[0]] <= scaled_value;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            w0_count <= 4'd0;
        end else if (invert_entry) begin
            w0_count <= 4'd0;
        end else if (w_writeback && scaled_column == 4'd0) begin
            w0_count <= w0_count + 4'd1;
        end
    end

    // ------------------------------------------------------------------
    // Inverse results
    // ------------------------------------------------------------------

    logic [31:0] result_held;
    logic [31:0] result_partner;
    logic        inverse_push0;
    logic        inverse_push1;
    logic [7:0]  inverse_address0;
    logic [7:0]  inverse_address1;
    logic [63:0] inverse_data0;
    logic [63:0] inverse_data1;
    logic        inverse_last0;

    assign result_partner = store_value[2][result_column];

    always_comb begin
        inverse_push0    = 1'b0;
        inverse_push1    = 1'b0;
        inverse_address0 = {result_sel, result_row, result_column[3:1]};
        inverse_address1 = {result_sel, result_row, result_column[3:1]};
        inverse_data0    = {result_value, result_held};
        inverse_data1    = {result_value, result_held};
        inverse_last0    = 1'b0;
        if (result_valid) begin
            if (!result_row[0]) begin
                inverse_push0 = result_column[0];
            end else if (result_column == result_row) begin
                inverse_push0 = 1'b1;
                inverse_data0 = {result_value, conj_saturate(result_partner)};
                inverse_last0 = (result_row == 4'd15);
            end else begin
                inverse_push0    = 1'b1;
                inverse_address0 = {result_sel, result_column, result_row[3:1]};
                inverse_data0    = {conj_saturate(result_value), conj_saturate(result_partner)};
                inverse_push1    = result_column[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid && !result_column[0]) begin
            result_held <= result_value;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            result_inflight <= 3'd0;
        end else begin
            result_inflight <= result_inflight
                             + {2'd0, issue && term_last && (term_kind == KIND_RI)}
                             - {2'd0, result_valid};
        end
    end

    // ------------------------------------------------------------------
    // Inverse write queue
    // ------------------------------------------------------------------

    logic [72:0] inverse_queue [INVERSE_DEPTH];
    logic [2:0]  inverse_read;
    logic [2:0]  inverse_write;
    logic [72:0] inverse_head;
    logic        inverse_head_sel;
    logic        inverse_pop;
    logic [1:0]  inverse_pushes;
    logic [72:0] inverse_entry0;
    logic [72:0] inverse_entry1;

    // The bank of an entry is the top bit of its INVERSE address
    assign inverse_entry0   = {inverse_last0, inverse_address0, inverse_data0};
    assign inverse_entry1   = {1'b0, inverse_address1, inverse_data1};
    assign inverse_head     = inverse_queue[inverse_read];
    assign inverse_head_sel = inverse_head[71];
    assign inv_valid        = (inverse_count != 4'd0) && inv_free[inverse_head_sel];
    assign inv_address      = inverse_head[71:64];
    assign inv_data         = inverse_head[63:0];
    assign inverse_pop      = inv_valid && inv_ready;
    assign inverse_pushes   = {1'b0, inverse_push0} + {1'b0, inverse_push1};

    always_ff @(posedge clk) begin
        if (inverse_push0) begin
            inverse_queue[inverse_write] <= inverse_entry0;
        end
        if (inverse_push1) begin
            inverse_queue[inverse_write + 3'd1] <= inverse_entry1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            inverse_read  <= 3'd0;
            inverse_write <= 3'd0;
            inverse_count <= 4'd0;
        end else begin
            inverse_write <= inverse_write + {1'b0, inverse_pushes};
            inverse_read  <= inverse_read + {2'd0, inverse_pop};
            inverse_count <= inverse_count + {2'd0, inverse_pushes} - {3'd0, inverse_pop};
        end
    end

    // ------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------

    logic [15:0] cycle_count [2];
    logic        cycle_running [2];

    always_ff @(posedge clk) begin
        if (reset) begin
            inv_commit        <= 1'b0;
            inv_commit_sel    <= 1'b0;
            inv_commit_floor  <= 1'b0;
            inv_commit_saturated <= 1'b0;
            inv_commit_cycles <= 16'd0;
        end else begin
            inv_commit <= inverse_pop && inverse_head[72];
            if (inverse_pop && inverse_head[72]) begin
                inv_commit_sel    <= inverse_head_sel;
                inv_commit_floor  <= floor_flag[inverse_head_sel];
                inv_commit_saturated <= saturated_flag[inverse_head_sel];
                inv_commit_cycles <= cycle_count[inverse_head_sel];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (reset) begin
                cycle_count[s]   <= 16'd0;
                cycle_running[s] <= 1'b0;
            end else if (factor_entry && (pass_start ? 1'b0 : 1'b1) == s[0]) begin
                cycle_count[s]   <= 16'd1;
                cycle_running[s] <= 1'b1;
            end else if (inverse_pop && inverse_head[72] && inverse_head_sel == s[0]) begin
                cycle_running[s] <= 1'b0;
            end else if (cycle_running[s] && cycle_count[s] != 16'hffff) begin
                cycle_count[s] <= cycle_count[s] + 16'd1;
            end
        end
    end

    assign tile_busy = (phase != PHASE_IDLE);

    // ------------------------------------------------------------------
    // Row loader
    // ------------------------------------------------------------------

    logic       load_take;
    logic [1:0] load_slot;

    assign load_slot = load_row[1:0];
    assign r_ready   = load_active && ({1'b0, load_row} < free_rows + 5'd4);
    assign load_take = r_valid && r_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            load_active <= 1'b0;
            load_done   <= 1'b0;
            load_row    <= 4'd0;
            load_column <= 4'd0;
        end else if (factor_entry) begin
            load_active <= 1'b1;
            load_done   <= 1'b0;
            load_row    <= 4'd0;
            load_column <= 4'd0;
        end else if (load_take) begin
            if (load_column == load_row) begin
                load_column <= 4'd0;
                load_row    <= load_row + 4'd1;
                if (load_row == 4'd15) begin
                    load_active <= 1'b0;
                    load_done   <= 1'b1;
                end
            end else begin
                load_column <= load_column + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            free_rows <= 5'd0;
        end else if (factor_entry) begin
            free_rows <= 5'd0;
        end else if (pivot_next_issue) begin
            free_rows <= {1'b0, term_row} + 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // Memory read return
    // ------------------------------------------------------------------

    logic        read_valid1;
    logic [1:0]  read_dest1;
    logic        read_slot1;
    logic [2:0]  read_word1;
    logic        read_valid2;
    logic [1:0]  read_dest2;
    logic        read_slot2;
    logic [2:0]  read_word2;
    logic [63:0] read_data;
    logic        load_return;

    assign load_return     = read_valid2 && (read_dest2 == DEST_LOAD);
    assign pbr_rdata_valid = read_valid2 && (read_dest2 == DEST_CLIENT);
    assign pbr_rdata       = read_data;

    // ------------------------------------------------------------------
    // Column store
    // ------------------------------------------------------------------

    logic        form_store;
    logic        form_corner;

    assign form_store  = result_valid && !result_row[0];
    assign form_corner = form_entry;

    // Write-back port: L, column 0 of W, and R^-1 of an even column
    logic        result_write;
    logic [1:0]  result_write_slot;
    logic [3:0]  result_write_index;
    logic [31:0] result_write_data;

    always_comb begin
        result_write       = l_writeback || (w_writeback && scaled_column == 4'd0) || form_store;
        result_write_slot  = l_slot;
        result_write_index = scaled_column;
        result_write_data  = scaled_value;
        if (w_writeback) begin
            result_write_slot  = 2'd0;
            result_write_index = scaled_row;
        end else if (!l_writeback) begin
            result_write_slot  = 2'd2;
            result_write_index = result_column;
            result_write_data  = result_value;
        end
    end

    // Fill port: rows of R, rows of L from FACTOR, and captured columns of W
    logic        fill_write;
    logic        fill_pair;
    logic [1:0]  fill_slot;
    logic [3:0]  fill_index;
    logic [31:0] fill_even;
    logic [31:0] fill_odd;

    always_comb begin
        fill_write = load_return || capture_pending || form_corner || load_take;
        fill_pair  = load_return;
        fill_slot  = load_slot;
        fill_index = load_column;
        fill_even  = r_data;
        if (load_return) begin
            fill_slot  = {1'b1, read_slot2};
            fill_index = {read_word2, 1'b0};
            fill_even  = read_data[31:0];
        end else if (capture_pending) begin
            fill_slot  = capture_pending_slot;
            fill_index = capture_pending_index;
            fill_even  = operand_b;
        end else if (form_corner) begin
            fill_slot  = 2'd0;
            fill_index = 4'd0;
            fill_even  = {16'd0, rs_file[0]};
        end
        fill_odd = fill_pair ? read_data[63:32] : fill_even;
    end

    // Every entry of the column store has its own clock gate, so an entry
    // holds its value without an enable multiplexer.
    for (genvar s = 0; s < 4; s++) begin : g_slot
        for (genvar x = 0; x < 16; x++) begin : g_entry
            logic entry_clk;
            logic result_hit;
            logic fill_hit;

            assign result_hit = result_write && (result_write_slot == s) && (result_write_index == x);
            assign fill_hit   = fill_write && (fill_slot == s)
                             && (fill_pair ? (fill_index[3:1] == 3'(x / 2)) : (fill_index == x));

            sie_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (result_hit || fill_hit),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            logic [31:0] column_store;

            always_ff @(posedge entry_clk) begin
                column_store <= result_hit ? result_write_data : ((x % 2 == 1) ? fill_odd : fill_even);
            end

            assign store_value[s][x] = column_store;
        end
    end


    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (reset) begin
                store_count[s] <= 5'd0;
            end else if (load_take && load_column == 4'd0 && load_slot == s[1:0]) begin
                store_count[s] <= 5'd0;
            end else if (l_writeback && l_slot == s[1:0]) begin
                store_count[s] <= {1'b0, scaled_column} + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Factor write queue
    // ------------------------------------------------------------------

    logic [76:0] write_queue [WRITE_DEPTH];
    logic [1:0]  write_read;
    logic [1:0]  write_write;
    logic [2:0]  write_count;
    logic [76:0] write_head;
    logic        write_grant;

    assign write_head = write_queue[write_read];

    always_ff @(posedge clk) begin
        if (factor_push) begin
            write_queue[write_write] <= {factor_push_w, factor_push_row_last, scaled_row, factor_push_address, factor_push_data};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_read  <= 2'd0;
            write_write <= 2'd0;
            write_count <= 3'd0;
        end else begin
            write_write <= write_write + {1'b0, factor_push};
            write_read  <= write_read + {1'b0, write_grant};
            write_count <= write_count + {2'd0, factor_push} - {2'd0, write_grant};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rows_written <= 5'd0;
        end else if (factor_entry) begin
            rows_written <= 5'd0;
        end else if (write_grant && write_head[75]) begin
            rows_written <= {1'b0, write_head[74:71]} + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            w_written <= 7'd0;
        end else if (invert_entry) begin
            w_written <= 7'd0;
        end else if (write_grant && write_head[76]) begin
            w_written <= w_written + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // Fetch walker
    // ------------------------------------------------------------------

    logic [1:0] fetch_phase;
    logic       fetch_sel;
    logic [3:0] fetch_outer;
    logic [3:0] fetch_middle;
    logic [3:0] fetch_inner;
    logic       fetch_loading;

    logic       fetch_exists;
    logic       fetch_allowed;
    logic       fetch_request;
    logic       fetch_grant;
    logic [5:0] fetch_word;
    logic [1:0] fetch_dest;
    logic [3:0] fetch_load_row;
    logic       same_subband;

    assign same_subband   = (phase == fetch_phase) && (sel == fetch_sel);
    assign fetch_load_row = fetch_outer + 4'd1;

    always_comb begin
        fetch_exists  = 1'b0;
        fetch_allowed = 1'b0;
        fetch_word    = 6'd0;
        fetch_dest    = DEST_OPERAND;
        case (fetch_phase)
            PHASE_FACTOR : begin
                fetch_exists  = 1'b1;
                fetch_word    = word_address(fetch_middle, fetch_inner[2:0]);
                fetch_allowed = same_subband && (rows_written > {1'b0, fetch_middle});
            end
            PHASE_INVERT : begin
                fetch_exists = 1'b1;
                if (fetch_loading) begin
                    fetch_dest    = DEST_LOAD;
                    fetch_word    = word_address(fetch_load_row, fetch_inner[2:0]);
                    fetch_allowed = same_subband && (outer >= fetch_outer)
                                 && (rows_written > {1'b0, fetch_load_row});
                end else begin
                    fetch_word    = word_address(fetch_inner, fetch_middle[2:0]);
                    fetch_allowed = same_subband && (w_written > {1'b0, fetch_word});
                end
            end
            PHASE_FORM : begin
                fetch_exists  = 1'b1;
                fetch_word    = word_address(fetch_inner, fetch_middle[2:0]);
                fetch_allowed = (sel == fetch_sel) && (phase == PHASE_INVERT || phase == PHASE_FORM)
                             && (w_written > {1'b0, fetch_word});
            end
            default : begin
                fetch_exists = 1'b0;
            end
        endcase
    end

    assign fetch_request = fetch_exists && fetch_allowed
                        && ((fetch_dest == DEST_LOAD) || ({1'b0, operand_count} + {2'd0, operand_inflight} < 4'(OPERAND_DEPTH)));

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_phase   <= PHASE_IDLE;
            fetch_sel     <= 1'b0;
            fetch_outer   <= 4'd0;
            fetch_middle  <= 4'd0;
            fetch_inner   <= 4'd0;
            fetch_loading <= 1'b0;
        end else if (fetch_phase == PHASE_IDLE) begin
            if (phase == PHASE_FACTOR && !sel) begin
                fetch_phase  <= PHASE_FACTOR;
                fetch_sel    <= 1'b0;
                fetch_outer  <= 4'd1;
                fetch_middle <= 4'd1;
                fetch_inner  <= 4'd0;
            end
        end else if (fetch_grant) begin
            case (fetch_phase)
                PHASE_FACTOR : begin
                    if ({1'b0, fetch_inner[2:0], 1'b0} + 5'd2 < {1'b0, fetch_middle}) begin
                        fetch_inner <= fetch_inner + 4'd1;
                    end else if (fetch_middle + 4'd1 < {fetch_outer[2:0], 1'b0}) begin
                        fetch_middle <= fetch_middle + 4'd1;
                        fetch_inner  <= 4'd0;
                    end else if (fetch_outer != 4'd7) begin
                        fetch_outer  <= fetch_outer + 4'd1;
                        fetch_middle <= 4'd1;
                        fetch_inner  <= 4'd0;
                    end else begin
                        fetch_phase   <= PHASE_INVERT;
                        fetch_outer   <= 4'd0;
                        fetch_middle  <= 4'd0;
                        fetch_inner   <= 4'd0;
                        fetch_loading <= 1'b1;
                    end
                end

                PHASE_INVERT : begin
                    if (fetch_loading) begin
                        if ({1'b0, fetch_inner[2:0], 1'b0} + 5'd2 < {1'b0, fetch_load_row}) begin
                            fetch_inner <= fetch_inner + 4'd1;
                        end else begin
                            fetch_outer <= fetch_load_row;
                            if (fetch_load_row >= 4'd2) begin
                                fetch_loading <= 1'b0;
                                fetch_middle  <= 4'd0;
                                fetch_inner   <= 4'd1;
                            end else begin
                                fetch_inner <= 4'd0;
                            end
                        end
                    end else if (fetch_inner + 4'd1 < fetch_outer) begin
                        fetch_inner <= fetch_inner + 4'd1;
                    end else if ({1'b0, fetch_middle[2:0], 1'b1} + 5'd3 <= {1'b0, fetch_outer}) begin
                        fetch_middle <= fetch_middle + 4'd1;
                        fetch_inner  <= {fetch_middle[2:0], 1'b1} + 4'd2;
                    end else if (fetch_outer != 4'd15) begin
                        fetch_loading <= 1'b1;
                        fetch_inner   <= 4'd0;
                    end else begin
                        fetch_phase  <= PHASE_FORM;
                        fetch_outer  <= 4'd0;
                        fetch_middle <= 4'd0;
                        fetch_inner  <= 4'd1;
                    end
                end

                default : begin
                    if (fetch_inner != 4'd15) begin
                        fetch_inner <= fetch_inner + 4'd1;
                    end else if (fetch_middle != 4'd7) begin
                        fetch_middle <= fetch_middle + 4'd1;
                        fetch_inner  <= {fetch_middle[2:0], 1'b1} + 4'd2;
                    end else if (fetch_outer < 4'd14) begin
                        fetch_outer  <= fetch_outer + 4'd1;
                        fetch_middle <= {1'b0, 3'((fetch_outer + 4'd2) >> 1)};
                        fetch_inner  <= {3'((fetch_outer + 4'd2) >> 1), 1'b1};
                    end else if (!fetch_sel) begin
                        fetch_phase  <= PHASE_FACTOR;
                        fetch_sel    <= 1'b1;
                        fetch_outer  <= 4'd1;
                        fetch_middle <= 4'd1;
                        fetch_inner  <= 4'd0;
                    end else begin
                        fetch_phase <= PHASE_IDLE;
                        fetch_sel   <= 1'b0;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (reset) begin
                loaded_row[s]   <= 4'd0;
                loaded_words[s] <= 4'd0;
            end else if (fetch_grant && fetch_phase == PHASE_INVERT && fetch_loading
                         && fetch_inner == 4'd0 && fetch_load_row[0] == s[0]) begin
                loaded_row[s]   <= fetch_load_row;
                loaded_words[s] <= 4'd0;
            end else if (load_return && read_slot2 == s[0]) begin
                loaded_words[s] <= loaded_words[s] + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // FACTOR port
    // ------------------------------------------------------------------

    logic [5:0]  client_wait;
    logic        client_request;
    logic        client_first;
    logic        client_slot;
    logic        client_taken;
    logic        prefer_read;
    logic        prefer_now;
    logic        pbw_take;
    logic        pbr_take;
    logic        port_write;
    logic        port_read;
    logic [6:0]  port_address;
    logic [63:0] port_wdata;
    logic [1:0]  port_dest;
    logic        port_slot;
    logic [2:0]  port_word;

    // The tile's own access is granted one cycle ahead and issued from
    // registers, and a cycle that no own access was granted is offered to
    // one client. Client ready thus comes from a register, and a client
    // request still meets the memory in the cycle it is taken.
    assign pbw_take       = pbw_valid && pbw_ready;
    assign pbr_take       = pbr_valid && pbr_ready;
    assign client_taken   = pbw_take || pbr_take;
    assign client_request = pbw_valid || pbr_valid;
    // A client that has waited CLIENT_LIMIT cycles gets the next cycle.
    // Two clients served in turn then wait at most 2 x 30 + 3 = 63 cycles.
    assign client_first   = client_request && !client_taken && (client_wait >= 6'(CLIENT_LIMIT));
    assign write_grant    = (write_count != 3'd0) && !client_first;
    assign fetch_grant    = fetch_request && !write_grant && !client_first;
    assign client_slot    = !write_grant && !fetch_grant;
    assign prefer_now     = client_taken ? pbw_take : prefer_read;

    always_ff @(posedge clk) begin
        if (reset) begin
            port_write  <= 1'b0;
            port_read   <= 1'b0;
            pbw_ready   <= 1'b0;
            pbr_ready   <= 1'b0;
            client_wait <= 6'd0;
            prefer_read <= 1'b0;
        end else begin
            port_write <= write_grant;
            port_read  <= fetch_grant;
            pbw_ready  <= client_slot && pbw_valid && !(pbr_valid && prefer_now);
            pbr_ready  <= client_slot && pbr_valid && !(pbw_valid && !prefer_now);
            if (client_taken) begin
                client_wait <= 6'd0;
                prefer_read <= pbw_take;
            end else if (client_request) begin
                client_wait <= client_wait + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        port_address <= write_grant ? write_head[70:64] : {fetch_sel, fetch_word};
        port_wdata   <= write_head[63:0];
        port_dest    <= fetch_dest;
        port_slot    <= fetch_load_row[0];
        port_word    <= fetch_inner[2:0];
    end

    always_comb begin
        factor_mem_ce      = port_write || port_read || client_taken;
        factor_mem_we      = port_write || pbw_take;
        factor_mem_address = {1'b0, port_address};
        factor_mem_wdata   = port_wdata;
        if (pbw_take) begin
            factor_mem_address = {1'b1, pbw_address};
            factor_mem_wdata   = pbw_data;
        end else if (pbr_take) begin
            factor_mem_address = {1'b1, pbr_address};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid1 <= 1'b0;
            read_valid2 <= 1'b0;
        end else begin
            read_valid1 <= port_read || pbr_take;
            read_valid2 <= read_valid1;
        end
    end

    always_ff @(posedge clk) begin
        read_dest1 <= pbr_take ? DEST_CLIENT : port_dest;
        read_slot1 <= port_slot;
        read_word1 <= port_word;
        read_dest2 <= read_dest1;
        read_slot2 <= read_slot1;
        read_word2 <= read_word1;
    end

    always_ff @(posedge clk) begin
        if (read_valid1) begin
            read_data <= factor_mem_rdata;
        end
    end

    // ------------------------------------------------------------------
    // Operand queue
    // ------------------------------------------------------------------

    logic [OPERAND_DEPTH-1:0][63:0] operand_queue;
    logic [2:0]                     operand_read;
    logic [2:0]                     operand_write;
    logic                           operand_push;
    logic                           operand_pop;

    assign operand_push     = read_valid2 && (read_dest2 == DEST_OPERAND);
    assign operand_pop      = issue && term_pop;
    assign operand_head     = operand_queue[operand_read];
    assign operand_inflight = {1'b0, port_read && port_dest == DEST_OPERAND}
                            + {1'b0, read_valid1 && read_dest1 == DEST_OPERAND}
                            + {1'b0, read_valid2 && read_dest2 == DEST_OPERAND};

    always_ff @(posedge clk) begin
        if (operand_push) begin
            operand_queue[operand_write] <= read_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            operand_read  <= 3'd0;
            operand_write <= 3'd0;
            operand_count <= 3'd0;
        end else begin
            if (operand_push) begin
                operand_write <= (operand_write == 3'(OPERAND_DEPTH - 1)) ? 3'd0 : operand_write + 3'd1;
            end
            if (operand_pop) begin
                operand_read <= (operand_read == 3'(OPERAND_DEPTH - 1)) ? 3'd0 : operand_read + 3'd1;
            end
            operand_count <= operand_count + {2'd0, operand_push} - {2'd0, operand_pop};
        end
    end

    assign datapath_enable = reset || (phase != PHASE_IDLE) || operand_valid || product_valid || partial_valid || sum_valid
                          || done_valid || scale_valid || scaling_valid || rounding_valid || result_valid || scaled_valid;

    // ------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------

    // Radix-4 Booth digits of a multiplier, {minus, two, one} for digits 7
    // to 0. A negated product flips the sign of every digit.
    function automatic logic [23:0] booth_digits(
        input logic [15:0] multiplier,
        input logic        negate
    );
        logic [7:0] one;
        logic [7:0] two;
        logic [7:0] minus;
        logic [2:0] digit;

        for (int k = 0; k < 8; k++) begin
            digit    = {multiplier[2*k+1], multiplier[2*k], (k == 0) ? 1'b0 : multiplier[2*k-1]};
            one[k]   = digit[1] ^ digit[0];
            two[k]   = (digit == 3'b011) | (digit == 3'b100);
            minus[k] = digit[2] ^ negate;
        end
        return {minus, two, one};
    endfunction

    // Booth rows of digits x multiplicand, reduced to two words modulo 2^35.
    // Each row has its sign bit inverted, which adds 2^17 at its position,
    // and one constant row takes all those offsets back, so no row is
    // sign-extended.
    function automatic logic [1:0][34:0] booth_product(
        input logic [23:0] digits,
        input logic [15:0] multiplicand
    );
        logic [8:0][34:0] rows;
        logic [17:0]      single;
        logic [17:0]      double;
        logic [17:0]      row;
        logic             one;
        logic             two;
        logic             minus;
        logic [1:0][34:0] level1_a;
        logic [1:0][34:0] level1_b;
        logic [1:0][34:0] level1_c;
        logic [1:0][34:0] level2_a;
        logic [1:0][34:0] level2_b;
        logic [1:0][34:0] level3;

        single = {{2{multiplicand[15]}}, multiplicand};
        double = {multiplicand[15], multiplicand, 1'b0};
        rows   = '0;

        for (int k = 0; k < 8; k++) begin
            one     = digits[k];
            two     = digits[8+k];
            minus   = digits[16+k];
            row     = (({18{one}} & single) | ({18{two}} & double)) ^ {18{minus}};
            row[17] = ~row[17];

            rows[k] = rows[k] | (35'(row) << (2 * k));
            rows[8] = rows[8] - (35'd1 << (17 + 2 * k));
            if (k < 7) begin
                rows[k+1] = rows[k+1] | (35'(minus) << (2 * k));
            end else begin
                rows[8] = rows[8] | (35'(minus) << (2 * k));
            end
        end

        level1_a = carry_save(rows[0], rows[1], rows[2]);
        level1_b = carry_save(rows[3], rows[4], rows[5]);
        level1_c = carry_save(rows[6], rows[7], rows[8]);
        level2_a = carry_save(level1_a[0], level1_a[1], level1_b[0]);
        level2_b = carry_save(level1_b[1], level1_c[0], level1_c[1]);
        level3   = carry_save(level2_a[0], level2_a[1], level2_b[0]);
        return carry_save(level3[0], level3[1], level2_b[1]);
    endfunction

    function automatic logic [1:0][34:0] compress4(
        input logic [34:0] a,
        input logic [34:0] b,
        input logic [34:0] c,
        input logic [34:0] d
    );
        logic [1:0][34:0] level1;

        level1 = carry_save(a, b, c);
        return carry_save(level1[0], level1[1], d);
    endfunction

    // Full adders on every bit, sum in [0] and the shifted carry in [1]
    function automatic logic [1:0][34:0] carry_save(
        input logic [34:0] a,
        input logic [34:0] b,
        input logic [34:0] c
    );
        logic [1:0][34:0] words;

        words[0] = a ^ b ^ c;
        words[1] = {((a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0])), 1'b0};
        return words;
    endfunction

    // Kogge-Stone carry tree, so that a 40-bit sum takes six levels
    function automatic logic [39:0] prefix_sum(
        input logic [39:0] a,
        input logic [39:0] b,
        input logic        carry
    );
        logic [39:0] generate_bits;
        logic [39:0] propagate_bits;

        generate_bits    = a & b;
        propagate_bits   = a ^ b;
        generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry);
        for (int distance = 1; distance < 40; distance = distance * 2) begin
            for (int i = 39; i >= distance; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
            end
        end
        return (a ^ b) ^ {generate_bits[38:0], carry};
    endfunction

endmodule
