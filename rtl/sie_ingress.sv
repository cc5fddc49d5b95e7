// ------------------------------------------------------------------
// sie_ingress.sv   West-edge skid buffer, tag decode and framing
// ------------------------------------------------------------------

module sie_ingress (
    input  logic           clk,
    input  logic           reset,
    input  logic           rst_core_n,

    input  logic           in_valid,
    input  logic [127:0]   in_data,
    output logic           in_ready,

    output logic           beat_valid,
    input  logic           beat_ready,
    output logic [95:0]    beat_data,
    output logic [2:0]     beat_index,
    output logic           beat_first,
    output logic [11:0]    beat_subband,
    output logic [15:0]    beat_load,
    output logic [2:0]     beat_shift,

    output logic           event_valid,
    output logic [15:0]    event_mask,
    output logic [31:0]    event_tag
);

    // ------------------------------------------------------------------
    // Event bits
    // ------------------------------------------------------------------

    localparam int EVENT_UNKNOWN_BEAT      = 0;
    localparam int EVENT_CUT_VECTOR        = 1;
    localparam int EVENT_OUTSIDE_SUBBAND   = 2;
    localparam int EVENT_SHORT_SUBBAND     = 3;
    localparam int EVENT_LOAD_REFUSED      = 4;
    localparam int EVENT_UNKNOWN_REGISTER  = 5;

    localparam logic [15:0] LOAD_RESET     = 16'h0400;
    localparam logic [2:0]  SHIFT_RESET    = 3'd3;

    // ------------------------------------------------------------------
    // Port capture
    // ------------------------------------------------------------------

    // The port flops load every cycle without enable or reset, so nothing
    // sits between the west-edge pins and their D inputs. A beat counts only
    // if in_ready was high at the edge that captured it.
    logic [127:0]  capture_data;
    logic          capture_offered;
    logic          capture_ready;
    logic          capture_valid;

    always_ff @(posedge clk) begin
        capture_data    <= in_data;
        capture_offered <= in_valid;
        capture_ready   <= in_ready;
    end

    assign capture_valid = capture_offered & capture_ready;

    // ------------------------------------------------------------------
    // Two-entry skid buffer
    // ------------------------------------------------------------------

    logic [127:0]  skid_entry [2];
    logic [1:0]    skid_count;
    logic [1:0]    skid_count_next;
    logic          skid_write;
    logic          skid_read;
    logic          skid_push;
    logic          skid_pop;
    logic          skid_empty;

    logic          head_valid;
    logic [127:0]  head_data;
    logic          head_take;

    assign skid_empty = skid_count == 2'd0;
    assign head_valid = capture_valid | ~skid_empty;
    assign head_data  = skid_empty ? capture_data : skid_entry[skid_read];
    assign head_take  = head_valid & (~beat_valid | beat_ready);

    assign skid_pop        = head_take & ~skid_empty;
    assign skid_push       = capture_valid & ~(head_take & skid_empty);
    assign skid_count_next = skid_count + {1'b0, capture_valid} - {1'b0, head_take};

    always_ff @(posedge clk) begin
        if (skid_push) begin
            skid_entry[skid_write] <= capture_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_count <= 2'd0;
            skid_write <= 1'b0;
            skid_read  <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            if (skid_push) begin
                skid_write <= ~skid_write;
            end
            if (skid_pop) begin
                skid_read <= ~skid_read;
            end
        end
    end

    // ------------------------------------------------------------------
    // Ready flop
    // ------------------------------------------------------------------

    // A beat may still arrive at the next edge and another at the one after,
    // so ready is granted only when both would fit without any further pop.
    // The raw rst_core_n clears the flop at the first edge that samples it low.
    always_ff @(posedge clk) begin
        if (!rst_core_n || reset) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~in_ready);
        end
    end

    // ------------------------------------------------------------------
    // Tag decode
    // ------------------------------------------------------------------

    logic [31:0]   head_tag;
    logic          head_sample;
    logic          head_config;
    logic          head_unknown;
    logic [2:0]    head_index;
    logic          head_first;
    logic [15:0]   config_value;
    logic          config_address_known;
    logic          config_value_low;

    assign head_tag     = head_data[127:96];
    assign head_sample  = head_tag[31:30] == 2'b00;
    assign head_config  = head_tag[31:30] == 2'b01;
    assign head_unknown = head_tag[31];
    assign head_index   = head_tag[2:0];
    assign head_first   = head_tag[3];

    assign config_value         = head_data[15:0];
    assign config_address_known = head_tag[7:0] == 8'h00;
    assign config_value_low     = config_value[15:8] == 8'd0;

    // ------------------------------------------------------------------
    // LOAD register
    // ------------------------------------------------------------------

    logic [15:0]   load_value;
    logic [2:0]    load_shift;
    logic [2:0]    config_shift;
    logic          load_write;

    always_comb begin
        if (config_value[15]) begin
            config_shift = 3'd0;
        end else if (config_value[14:13] != 2'd0) begin
            config_shift = 3'd1;
        end else if (config_value[12:11] != 2'd0) begin
            config_shift = 3'd2;
        end else if (config_value[10:9] != 2'd0) begin
            config_shift = 3'd3;
        end else begin
            config_shift = 3'd4;
        end
    end

    assign load_write = head_take & head_config & config_address_known & ~config_value_low;

    always_ff @(posedge clk) begin
        if (reset) begin
            load_value <= LOAD_RESET;
            load_shift <= SHIFT_RESET;
        end else if (load_write) begin
            load_value <= config_value;
            load_shift <= config_shift;
        end
    end

    // ------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------

    logic [2:0]    expected_index;
    logic          vector_forward;
    logic [3:0]    subband_count;
    logic          subband_open;

    logic          sample_take;
    logic          index_start;
    logic          index_match;
    logic          beat_accept;
    logic          beat_forward;
    logic          vector_complete;
    logic          vector_outside;
    logic          vector_short;

    assign subband_open = (subband_count != 4'd0) & (subband_count != 4'd12);

    assign sample_take     = head_take & head_sample;
    assign index_start     = head_index == 3'd0;
    assign index_match     = head_index == expected_index;
    assign beat_accept     = index_start | index_match;
    assign beat_forward    = beat_accept & (index_start ? (head_first | subband_open) : vector_forward);
    assign vector_complete = sample_take & index_match & (head_index == 3'd7);
    assign vector_short    = vector_complete & beat_first & subband_open;
    assign vector_outside  = vector_complete & ~beat_first & ~subband_open;

    always_ff @(posedge clk) begin
        if (reset) begin
            expected_index <= 3'd0;
            vector_forward <= 1'b0;
            subband_count  <= 4'd0;
        end else begin
            if (sample_take) begin
                expected_index <= beat_accept ? head_index + 3'd1 : 3'd0;
            end
            if (sample_take & index_start) begin
                vector_forward <= head_first | subband_open;
            end
            if (vector_complete & beat_first) begin
                subband_count <= 4'd1;
            end else if (vector_complete & subband_open) begin
                subband_count <= subband_count + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Beat to the vector register
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else if (head_take) begin
            beat_valid <= head_sample & beat_forward;
        end else if (beat_ready) begin
            beat_valid <= 1'b0;
        end
    end

    // Per-vector fields change only at beat 0, so they also serve as the
    // framing state of the vector in progress.
    always_ff @(posedge clk) begin
        if (reset) begin
            beat_first <= 1'b0;
        end else if (sample_take & index_start) begin
            beat_first <= head_first;
        end
    end

    always_ff @(posedge clk) begin
        if (sample_take) begin
            beat_data  <= head_data[95:0];
            beat_index <= head_index;
        end
        if (sample_take & index_start) begin
            beat_subband <= head_tag[15:4];
            beat_load    <= load_value;
            beat_shift   <= load_shift;
        end
    end

    // ------------------------------------------------------------------
    // Status events
    // ------------------------------------------------------------------

    logic [15:0]   event_found;
    logic [30:0]   event_tag_low;

    // Bit 31 of a tag marks an unknown beat, which the event mask already holds
    assign event_tag = {event_mask[EVENT_UNKNOWN_BEAT], event_tag_low};

    always_comb begin
        event_found                         = 16'd0;
        event_found[EVENT_UNKNOWN_BEAT]     = head_unknown;
        event_found[EVENT_CUT_VECTOR]       = head_sample & ~index_match;
        event_found[EVENT_OUTSIDE_SUBBAND]  = vector_outside;
        event_found[EVENT_SHORT_SUBBAND]    = vector_short;
        event_found[EVENT_LOAD_REFUSED]     = head_config & config_address_known & config_value_low;
        event_found[EVENT_UNKNOWN_REGISTER] = head_config & ~config_address_known;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            event_valid   <= 1'b0;
            event_mask    <= 16'd0;
            event_tag_low <= 31'd0;
        end else begin
            event_valid <= head_take & (event_found != 16'd0);
            if (head_take & (event_found != 16'd0)) begin
                event_mask    <= event_found;
                event_tag_low <= head_tag[30:0];
            end
        end
    end

endmodule
