// ------------------------------------------------------------------
// sie_egress.sv   Packet former and asynchronous FIFO to clk_fabric
// ------------------------------------------------------------------

module sie_egress (
    input  logic        clk_core,
    input  logic        clk_fabric,
    input  logic        core_reset,
    input  logic        fabric_reset,
    input  logic        rst_fabric_n,
    input  logic        scan_en,

    output logic        coef_valid,
    input  logic        coef_ready,
    output logic [7:0]  coef_address,
    input  logic        coef_rdata_valid,
    input  logic [63:0] coef_rdata,
    input  logic        coef_commit,
    input  logic [11:0] coef_index,
    input  logic [4:0]  coef_exponent,
    input  logic [2:0]  coef_shift,
    input  logic [15:0] coef_flags,
    input  logic [15:0] coef_cycles,
    output logic [8:0]  coef_freed,

    input  logic        event_valid,
    input  logic [15:0] event_mask,
    input  logic [31:0] event_tag,

    output logic        eg_valid,
    output logic        eg_last,
    output logic [63:0] eg_data,
    input  logic        eg_ready
);

    localparam int          DEPTH      = 8;
    localparam logic [63:0] ABORT_BEAT = 64'h2100_0000_0000_0000;

    typedef enum logic [1:0] {
        PACKET_IDLE,
        PACKET_BODY,
        PACKET_TRAILER
    } packet_t;

    // Reset handshake
    logic        core_pending;
    logic        core_request;
    logic        core_release;
    logic [1:0]  core_pointer_cleared;
    logic        core_cut_seen;
    logic        core_ack;
    logic        core_link;
    logic [1:0]  fabric_flags_core;
    logic        fabric_request_core;
    logic        fabric_ack_core;
    logic        fabric_pending;
    logic        fabric_request;
    logic        fabric_release;
    logic        fabric_ack;
    logic        fabric_hold;
    logic [1:0]  core_flags_fabric;
    logic        core_request_fabric;
    logic        core_ack_fabric;

    // Packet former
    packet_t     packet_state;
    logic        pending_valid;
    logic [11:0] pending_index;
    logic [4:0]  pending_exponent;
    logic [4:0]  pending_scale_half;
    logic [15:0] pending_flags;
    logic [15:0] pending_cycles;
    logic [11:0] current_index;
    logic [4:0]  current_exponent;
    logic [15:0] current_flags;
    logic [15:0] current_cycles;
    logic [16:0] round_positive;
    logic [16:0] round_negative;
    logic        status_waiting;
    logic        status_first;
    logic        last_was_status;
    logic [15:0] status_mask;
    logic [31:0] status_tag;
    logic [8:0]  read_count;
    logic        packet_unsent;
    logic [3:0]  packet_start;
    logic        resend;
    logic [47:0] resent_status;
    logic        coef_take;
    logic        first_take;
    logic [3:0]  outstanding;
    logic [6:0]  beat_count;
    logic        send_status;
    logic        send_header;
    logic        send_trailer;
    logic        send_beat;
    logic        cut;

    // Output rounding
    logic        word_arrive;
    logic        arrival_high;
    logic        rounding_valid;
    logic        rounding_high;
    logic signed [32:0] rounding_re;
    logic signed [32:0] rounding_im;
    logic        rounded_valid;
    logic        rounded_high;
    logic [31:0] rounded_word;
    logic [31:0] beat_low;

    // FIFO
    logic        push;
    logic        push_last;
    logic [63:0] push_data;
    logic        space;
    logic        fifo_drained;
    logic [3:0]  used;
    logic        write_clear;
    logic [3:0]  write_pointer;
    logic [2:0]  write_gray;
    logic [3:0]  write_gray_fabric;
    logic [3:0]  read_pointer;
    logic [2:0]  read_gray;
    logic [3:0]  read_gray_core;
    logic [3:0]  read_pointer_core;
    logic [3:0]  load_pointer;
    logic [2:0]  load_gray;
    logic        sent_clear;
    logic        word_sent;
    logic        out_abort;
    logic        out_stale;
    logic [64:0] fifo_word [DEPTH];
    logic [DEPTH-1:0] word_clock;
    logic        fifo_empty;
    logic        out_free;
    logic        load_abort;
    logic        load_word;
    logic        abort_pending;

    // ==================================================================
    // Core domain
    // ==================================================================

    // ------------------------------------------------------------------
    // Reset handshake, core side
    // ------------------------------------------------------------------

    // These synchronizers are not reset, so that an acknowledge still held
    // by the other domain is never mistaken for a fresh one after a reset.
    sie_sync #(.WIDTH(2)) u_fabric_flags_sync (
        .clk      (clk_core),
        .reset    (1'b0),
        .async_in ({fabric_ack, fabric_request}),
        .sync_out (fabric_flags_core)
    );

    assign fabric_request_core = fabric_flags_core[0];
    assign fabric_ack_core     = fabric_flags_core[1];
    assign cut                 = fabric_request_core;

    // The request is raised only while the acknowledge is low, and dropped
    // two cycles after the write pointer has been cleared, so that the fabric
    // side samples the cleared pointer before it sees the request fall.
    assign core_release = core_request & fabric_ack_core & core_pointer_cleared[1] & ~core_reset;
    assign core_link    = ~core_pending & ~core_request & ~cut;

    always_ff @(posedge clk_core) begin
        core_pending         <= core_reset | (core_pending & ~core_release);
        core_request         <= (core_request & ~core_release) | ((core_reset | core_pending) & ~fabric_ack_core);
        core_pointer_cleared <= {core_pointer_cleared[0], core_request & fabric_ack_core};
    end

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            core_cut_seen <= 1'b0;
            core_ack      <= 1'b0;
        end else begin
            core_cut_seen <= cut;
            core_ack      <= cut & core_cut_seen;
        end
    end

    // ------------------------------------------------------------------
    // Commits and status events
    // ------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            pending_valid <= 1'b0;
        end else if (coef_commit | (resend & ~last_was_status)) begin
            pending_valid <= 1'b1;
        end else if (send_header) begin
            pending_valid <= 1'b0;
        end
    end

    // The scale is exponent + 2 x shift - 22, from -22 to 23. Its bit 0 is
    // bit 0 of the exponent, so only the half above it is kept.
    always_ff @(posedge clk_core) begin
        if (coef_commit) begin
            pending_index      <= coef_index;
            pending_exponent   <= coef_exponent;
            pending_scale_half <= 5'(coef_exponent[4:1]) + 5'(coef_shift) - 5'd11;
            pending_flags      <= coef_flags;
            pending_cycles     <= coef_cycles;
        end
    end

    always_ff @(posedge clk_core) begin
        if (send_header) begin
            current_index    <= pending_index;
            current_exponent <= pending_exponent;
            current_flags    <= pending_flags;
            current_cycles   <= pending_cycles;
            round_positive   <= half_of(pending_exponent);
            round_negative   <= half_of(pending_exponent) - 17'(pending_exponent != 5'd0);
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            status_waiting  <= 1'b0;
            last_was_status <= 1'b0;
        end else begin
            if (resend & last_was_status) begin
                status_waiting <= 1'b1;
            end else if (send_status) begin
                status_waiting <= event_valid;
            end else if (event_valid) begin
                status_waiting <= 1'b1;
            end
            if (send_status) begin
                last_was_status <= 1'b1;
            end else if (send_header) begin
                last_was_status <= 1'b0;
            end
        end
    end

    // A status packet sent again keeps its own tag and takes the events
    // that have waited behind it into its mask.
    assign resent_status = fifo_word[packet_start[2:0]][47:0];

    always_ff @(posedge clk_core) begin
        if (resend & last_was_status) begin
            status_mask <= resent_status[47:32] | (status_waiting ? status_mask : 16'd0) | (event_valid ? event_mask : 16'd0);
            status_tag  <= resent_status[31:0];
        end else if (event_valid & (send_status | ~status_waiting)) begin
            status_mask <= event_mask;
            status_tag  <= event_tag;
        end else if (event_valid) begin
            status_mask <= status_mask | event_mask;
        end
    end

    // ------------------------------------------------------------------
    // Packet sequence
    // ------------------------------------------------------------------

    // A waiting status packet goes ahead of a coefficient packet, but never
    // twice in a row while a coefficient packet waits. A packet starts only
    // once every beat of the previous one has been transferred at the port,
    // so a fabric reset finds at most one packet in the FIFO. That packet is
    // sent again whole after the abort unless a beat of it was transferred.
    assign status_first = status_waiting & (~pending_valid | ~last_was_status);
    assign send_status  = core_link & (packet_state == PACKET_IDLE) & status_first & fifo_drained;
    assign send_header  = core_link & (packet_state == PACKET_IDLE) & ~status_first & pending_valid & fifo_drained;
    assign send_trailer = core_link & (packet_state == PACKET_TRAILER) & space;
    assign send_beat    = core_link & rounded_valid & rounded_high;

    always_ff @(posedge clk_core) begin
        if (core_reset | cut) begin
            packet_state <= PACKET_IDLE;
        end else begin
            case (packet_state)
                PACKET_IDLE: begin
                    if (send_header) begin
                        packet_state <= PACKET_BODY;
                    end
                end
                PACKET_BODY: begin
                    if (send_beat & (beat_count == 7'd127)) begin
                        packet_state <= PACKET_TRAILER;
                    end
                end
                default: begin
                    if (send_trailer) begin
                        packet_state <= PACKET_IDLE;
                    end
                end
            endcase
        end
    end

    // A cut is seen here at least a fabric cycle before the transferred
    // count is cleared, so the count compared in the cut's first cycle
    // includes the transfer at the edge that sampled the reset.
    assign resend = cut & packet_unsent & (read_pointer_core == packet_start);

    always_ff @(posedge clk_core) begin
        if (core_reset | cut) begin
            packet_unsent <= 1'b0;
        end else if (send_status | send_header) begin
            packet_unsent <= 1'b1;
        end else if (read_pointer_core != packet_start) begin
            packet_unsent <= 1'b0;
        end
    end

    always_ff @(posedge clk_core) begin
        if (send_status | send_header) begin
            packet_start <= write_pointer;
        end
    end

    always_ff @(posedge clk_core) begin
        if (send_header) begin
            beat_count <= 7'd0;
        end else if (send_beat) begin
            beat_count <= beat_count + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // COEF reads
    // ------------------------------------------------------------------

    // A beat's first word is read only when the FIFO has room for the beat
    // counting every beat still in the rounding pipeline.
    assign coef_valid   = core_link & (packet_state == PACKET_BODY) & ~read_count[8] & (read_count[0] | space);
    assign coef_address = read_count[7:0];
    assign coef_take    = coef_valid & coef_ready;
    assign first_take   = coef_take & ~read_count[0];

    always_ff @(posedge clk_core) begin
        if (core_reset | cut | send_header) begin
            read_count <= 9'd0;
        end else if (coef_take) begin
            read_count <= read_count + 9'd1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_reset | cut) begin
            outstanding <= 4'd0;
        end else begin
            outstanding <= outstanding + 4'(first_take) - 4'(send_beat);
        end
    end

    // Words are freed only once a beat of the packet has been transferred,
    // because until then a cut sends the packet again from its first word.
    // A cut packet releases its words, unless the next commit has already
    // arrived, in which case the count belongs to that packet.
    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            coef_freed <= 9'd256;
        end else if (coef_commit) begin
            coef_freed <= 9'd0;
        end else if (cut & ~resend & (packet_state != PACKET_IDLE) & ~pending_valid) begin
            coef_freed <= 9'd256;
        end else if (~packet_unsent & (packet_state == PACKET_BODY) & ~pending_valid) begin
            coef_freed <= read_count + 9'(coef_take);
        end
    end

    // ------------------------------------------------------------------
    // Output rounding
    // ------------------------------------------------------------------

    assign word_arrive = coef_rdata_valid & (packet_state == PACKET_BODY);

    // Adding half a unit, less one for a negative part, and then shifting
    // arithmetically rounds halves away from zero.
    always_ff @(posedge clk_core) begin
        if (core_reset | cut) begin
            arrival_high   <= 1'b0;
            rounding_valid <= 1'b0;
            rounded_valid  <= 1'b0;
        end else begin
            if (word_arrive) begin
                arrival_high <= ~arrival_high;
            end
            rounding_valid <= word_arrive;
            rounded_valid  <= rounding_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        if (word_arrive) begin
            rounding_high <= arrival_high;
            rounding_re   <= 33'($signed(coef_rdata[31:0])) + 33'(coef_rdata[31] ? round_negative : round_positive);
            rounding_im   <= 33'($signed(coef_rdata[63:32])) + 33'(coef_rdata[63] ? round_negative : round_positive);
        end
    end

    always_ff @(posedge clk_core) begin
        if (rounding_valid) begin
            rounded_high <= rounding_high;
            rounded_word <= {clamp(rounding_im >>> current_exponent), clamp(rounding_re >>> current_exponent)};
        end
    end

    always_ff @(posedge clk_core) begin
        if (rounded_valid & ~rounded_high) begin
            beat_low <= rounded_word;
        end
    end

    // ------------------------------------------------------------------
    // FIFO write side
    // ------------------------------------------------------------------

    assign used         = write_pointer - read_pointer_core;
    assign space        = ({1'b0, used} + {1'b0, outstanding}) < 5'(DEPTH);
    assign fifo_drained = used == 4'd0;
    assign push         = ~core_reset & (send_beat | send_status | send_header | send_trailer);

    always_comb begin
        push_last = 1'b1;
        push_data = {4'h2, 4'h0, 12'd0, current_index, current_cycles, current_flags};
        if (send_beat) begin
            push_last = 1'b0;
            push_data = {rounded_word, beat_low};
        end else if (send_header) begin
            push_last = 1'b0;
            push_data = {4'h1, 16'd0, pending_index, 8'd0, {2{pending_scale_half[4]}}, pending_scale_half, pending_exponent[0], 16'd0};
        end else if (send_status) begin
            push_data = {4'h3, 12'd0, status_mask, status_tag};
        end
    end

    // The write pointer is cleared only once the fabric side holds its read
    // side empty, so the synchronized pointer never jumps while it is used.
    assign write_clear = (core_request & fabric_ack_core) | cut;

    always_ff @(posedge clk_core) begin
        if (write_clear) begin
            write_pointer <= 4'd0;
            write_gray    <= 3'd0;
        end else if (push) begin
            write_pointer <= write_pointer + 4'd1;
            write_gray    <= 3'(gray_of(write_pointer + 4'd1));
        end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_word
        sie_clock_gate u_word_gate (
            .clk         (clk_core),
            .enable      (push & (write_pointer[2:0] == 3'(k))),
            .test_enable (scan_en),
            .gated_clk   (word_clock[k])
        );

        logic [64:0] word;

        always_ff @(posedge word_clock[k]) begin
            word <= {push_last, push_data};
        end

        assign fifo_word[k] = word;
    end

    // The top bit of a Gray count is the top bit of its binary count
    sie_sync #(.WIDTH(4)) u_read_sync (
        .clk      (clk_core),
        .reset    (core_reset),
        .async_in ({read_pointer[3], read_gray}),
        .sync_out (read_gray_core)
    );

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            read_pointer_core <= 4'd0;
        end else begin
            read_pointer_core <= binary_of(read_gray_core);
        end
    end

    // ==================================================================
    // Fabric domain
    // ==================================================================

    // ------------------------------------------------------------------
    // Reset handshake, fabric side
    // ------------------------------------------------------------------

    sie_sync #(.WIDTH(2)) u_core_flags_sync (
        .clk      (clk_fabric),
        .reset    (1'b0),
        .async_in ({core_ack, core_request}),
        .sync_out (core_flags_fabric)
    );

    assign core_request_fabric = core_flags_fabric[0];
    assign core_ack_fabric     = core_flags_fabric[1];
    assign fabric_release      = fabric_request & core_ack_fabric & ~fabric_reset;

    always_ff @(posedge clk_fabric) begin
        fabric_pending <= fabric_reset | (fabric_pending & ~fabric_release);
        fabric_request <= (fabric_request & ~fabric_release) | ((fabric_reset | fabric_pending) & ~core_ack_fabric);
        fabric_ack     <= ~fabric_reset & core_request_fabric;
    end

    // ------------------------------------------------------------------
    // FIFO read side
    // ------------------------------------------------------------------

    // The core counts a word as read once it has been transferred at the
    // port (read_pointer), while the FIFO is read ahead into the output
    // register (load_pointer). Only words loaded since the last clear count.
    sie_sync #(.WIDTH(4)) u_write_sync (
        .clk      (clk_fabric),
        .reset    (fabric_reset),
        .async_in ({write_pointer[3], write_gray}),
        .sync_out (write_gray_fabric)
    );

    assign fabric_hold = fabric_reset | fabric_pending | fabric_request | core_request_fabric;
    assign fifo_empty  = {load_pointer[3], load_gray} == write_gray_fabric;
    assign out_free    = ~eg_valid | eg_ready;
    assign load_abort  = ~fabric_hold & abort_pending & out_free;
    assign load_word   = ~fabric_hold & ~abort_pending & ~fifo_empty & out_free;
    assign word_sent   = eg_valid & eg_ready & ~out_abort & ~out_stale;

    always_ff @(posedge clk_fabric) begin
        if (fabric_hold) begin
            load_pointer <= 4'd0;
            load_gray    <= 3'd0;
        end else if (load_word) begin
            load_pointer <= load_pointer + 4'd1;
            load_gray    <= 3'(gray_of(load_pointer + 4'd1));
        end
    end

    // Cleared one cycle after the request rises, not with the registered
    // reset, so that the core compares the count before it is cleared.
    assign sent_clear = fabric_pending | fabric_request | core_request_fabric;

    always_ff @(posedge clk_fabric) begin
        if (sent_clear) begin
            read_pointer <= 4'd0;
            read_gray    <= 3'd0;
        end else if (word_sent) begin
            read_pointer <= read_pointer + 4'd1;
            read_gray    <= 3'(gray_of(read_pointer + 4'd1));
        end
    end

    always_ff @(posedge clk_fabric) begin
        if (fabric_reset | core_request_fabric) begin
            abort_pending <= 1'b1;
        end else if (load_abort) begin
            abort_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------

    // The raw reset clears eg_valid at the first edge that samples it low,
    // one edge before the registered reset reaches the rest of the domain.
    always_ff @(posedge clk_fabric) begin
        if (~rst_fabric_n | fabric_reset) begin
            eg_valid <= 1'b0;
        end else if (load_abort | load_word) begin
            eg_valid <= 1'b1;
        end else if (eg_ready) begin
            eg_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk_fabric) begin
        if (fabric_reset) begin
            eg_last <= 1'b0;
        end else if (load_abort) begin
            eg_last <= 1'b1;
        end else if (load_word) begin
            eg_last <= fifo_word[load_pointer[2:0]][64];
        end
    end

    always_ff @(posedge clk_fabric) begin
        if (fabric_reset) begin
            out_abort <= 1'b0;
        end else if (load_abort | load_word) begin
            out_abort <= load_abort;
        end
    end

    // A beat held at the port across a core reset was loaded from the FIFO
    // that the handshake emptied, so its transfer is not counted as a read.
    always_ff @(posedge clk_fabric) begin
        if (fabric_reset | sent_clear) begin
            out_stale <= 1'b1;
        end else if (load_abort | load_word) begin
            out_stale <= 1'b0;
        end
    end

    always_ff @(posedge clk_fabric) begin
        if (load_abort) begin
            eg_data <= ABORT_BEAT;
        end else if (load_word) begin
            eg_data <= fifo_word[load_pointer[2:0]][63:0];
        end
    end

    // ------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------

    function automatic logic [3:0] gray_of(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] binary_of(input logic [3:0] gray);
        logic [3:0] value;
        value[3] = gray[3];
        for (int b = 2; b >= 0; b--) begin
            value[b] = value[b + 1] ^ gray[b];
        end
        return value;
    endfunction

    function automatic logic [16:0] half_of(input logic [4:0] exponent);
        return (exponent == 5'd0) ? 17'd0 : 17'd1 << (exponent - 5'd1);
    endfunction

    // Only +2^15 can leave the 16-bit range, because f is taken from the
    // largest magnitude code of the subband.
    function automatic logic [15:0] clamp(input logic signed [32:0] value);
        return (~value[32] & value[15]) ? 16'h7fff : value[15:0];
    endfunction

endmodule
