// ------------------------------------------------------------------
// sie_tb.sv   Self-checking top-level testbench of sie
// ------------------------------------------------------------------

module sie_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int          MAX_IN_BEATS        = 65536;
  localparam int          MAX_OUT_BEATS       = 32768;
  localparam int          MAX_SUBBANDS        = 4096;
  localparam int          MAX_ORDINALS        = 1024;
  localparam int          PACKET_BEATS        = 130;
  localparam int          VECTOR_CYCLES       = 196;
  localparam int          VECTOR_SLACK        = 4;
  localparam int          CORE_RESET_CYCLES   = 24;
  localparam int          FABRIC_RESET_CYCLES = 12;
  localparam int          READY_AFTER_RESET   = 32;
  localparam int          ABORT_WINDOW        = 8;
  localparam int          ABORT_LIMIT         = 14;
  localparam int          IDLE_LIMIT          = 20000;
  localparam int          TILE_FLAG_CYCLES    = 2300;
  localparam int          DRAIN_CYCLES        = 3000;
  localparam int          TILE_CYCLES_LEAST   = 2000;
  localparam int          TILE_CYCLES_MOST    = 2400;
  localparam int          TILE_CYCLES_SPREAD  = 40;
  localparam int          CUT_READY_SPACING   = 10;
  localparam int          CUT_HOLD_CYCLES     = 40;
  localparam int          CUT_READY_DELAY     = 3;
  localparam int          CUT_EVENT_BEAT      = 10;
  localparam int          CUT_WAIT_CYCLES     = 3000;
  localparam int          HELD_RESET_DELAY    = 10;
  localparam int          HELD_ABORT_CYCLES   = 3;
  localparam int          HELD_WAIT_CYCLES    = 12000;
  localparam int          OVERLAP_FORM_CYCLES = 6000;
  localparam real         FABRIC_PERIOD       = 2.0;
  localparam real         FABRIC_PHASE        = 0.373;
  localparam real         NEVER               = 1.0e30;
  localparam logic [63:0] ABORT_BEAT          = 64'h2100_0000_0000_0000;
  localparam logic [63:0] TRAILER_COMPARED    = 64'hFFFF_FFFF_0000_FFFF;
  localparam logic [31:0] UNKNOWN_TAG         = 32'h9C00_0000;
  localparam logic [15:0] LOAD_AT_RESET       = 16'h0400;
  localparam logic [15:0] LOAD_MINIMUM        = 16'd256;

  typedef enum int {
    TEST_WORKLOAD,
    TEST_STREAM,
    TEST_GAPS,
    TEST_BACKPRESSURE,
    TEST_RESET_CORE,
    TEST_RESET_FABRIC,
    TEST_FABRIC_CUT,
    TEST_SATURATED
  } test_kind_t;

  typedef enum int {
    CUT_IDLE,
    CUT_BODY,
    CUT_HOLD,
    CUT_RESET
  } cut_stage_t;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_ready;
  logic         eg_valid;
  logic         eg_last;
  logic [63:0]  eg_data;
  logic         eg_ready;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  sie dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .eg_valid     (eg_valid),
    .eg_last      (eg_last),
    .eg_data      (eg_data),
    .eg_ready     (eg_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------
  // Run and case
  // ------------------------------------------------------------------

  string        test_name;
  string        case_name;
  string        case_directory;
  test_kind_t   test_kind;
  real          core_period;
  string        step;

  logic [127:0] in_beats  [MAX_IN_BEATS];
  logic [63:0]  out_beats [MAX_OUT_BEATS];
  logic [31:0]  info      [3];
  int           in_count;
  int           packet_count;
  logic [15:0]  expected_events;
  int           subband_starts [MAX_SUBBANDS];
  int           subband_count;
  logic         wrap;

  // ------------------------------------------------------------------
  // Ingress state
  // ------------------------------------------------------------------

  int           core_cycle;
  int           cycle_limit;
  int           last_activity;
  int           stream_position;
  int           stream_stop;
  logic [127:0] injected [$];
  logic         offer_active;
  logic         offer_from_stream;
  logic         take_pending;
  int           next_vector_cycle;
  int           vector_number;
  int           grid_origin;
  int           worst_lateness;
  int           vector_stall;
  logic         catch_up;

  int           core_reset_request;
  logic         core_reset_held;
  int           core_reset_first;
  int           core_reset_last;
  logic         restart_pending;
  int           reset_position;
  logic         awaiting_access;
  int           core_reset_count;

  // ------------------------------------------------------------------
  // Egress state
  // ------------------------------------------------------------------

  int           fabric_cycle;
  int           fabric_reset_request;
  logic         fabric_reset_held;
  int           fabric_reset_first;
  int           fabric_reset_last;
  int           fabric_reset_count;
  logic         egress_hold;
  logic         stalled_offer;
  logic [64:0]  stalled_beat;
  int           pattern_left;
  logic         pattern_low;

  int           packet_position;
  int           packet_ordinal;
  int           packet_pointer;
  int           segment_start;
  real          segment_time;
  logic         miss_allowed  [MAX_ORDINALS];
  real          header_time   [MAX_ORDINALS];
  int           tile_cycles   [MAX_ORDINALS];
  int           headers_seen;
  int           packets_complete;
  int           packets_cut;
  int           aborts_seen;
  int           status_packets;
  logic [15:0]  status_events;

  logic [31:0]  injected_tags [$];
  logic [31:0]  unknown_owed  [$];
  logic         unknown_tracked;

  logic         abort_expected;
  logic         abort_first;
  logic         abort_spare;
  real          abort_window_end;
  real          abort_deadline;

  // ------------------------------------------------------------------
  // Fabric reset against a held trailer
  // ------------------------------------------------------------------

  cut_stage_t   cut_stage;
  int           cut_ordinal;
  logic         cut_sparse;
  int           cut_take;
  int           cut_hold_start;
  int           cut_reset_cycle;
  string        cut_only;

  // ------------------------------------------------------------------
  // Core reset against a held beat
  // ------------------------------------------------------------------

  int           hold_position;
  logic         hold_through_reset;
  logic         held_across_reset;
  string        held_only;
  logic         overlap_reset;
  logic         overlap_take;

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  task automatic fail(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;

    // The caller would run on to the end of the time step, so the process stops here.
    forever
      @(negedge clk_core);
  endtask

  function automatic string progress();
    return $sformatf("%0d input beats taken, in_ready %0d, %0d headers, %0d packets complete, %0d aborts, packet beat %0d",
                     stream_position, in_ready, headers_seen, packets_complete, aborts_seen, packet_position);
  endfunction

  function automatic string beat_text(input logic [63:0] data, input logic last);
    return $sformatf("%016h last %0d", data, last);
  endfunction

  // ------------------------------------------------------------------
  // Stream helpers
  // ------------------------------------------------------------------

  function automatic logic [127:0] stream_beat(input int position);
    return in_beats[position % in_count];
  endfunction

  function automatic logic is_sample(input logic [127:0] beat);
    return beat[127:126] == 2'b00;
  endfunction

  function automatic logic is_subband_start(input logic [127:0] beat);
    return is_sample(beat) && beat[98:96] == 3'd0 && beat[99];
  endfunction

  function automatic int start_position(input int ordinal);
    if (wrap)
      return (ordinal / subband_count) * in_count + subband_starts[ordinal % subband_count];
    if (ordinal < subband_count)
      return subband_starts[ordinal];
    return in_count;
  endfunction

  // Subbands started before a position
  function automatic int ordinal_at(input int position);
    int lap;
    int local_position;
    int count;
    lap = wrap ? position / in_count : 0;
    local_position = wrap ? position % in_count : position;
    count = 0;
    for (int k = 0; k < subband_count; k++)
      if (subband_starts[k] < local_position)
        count++;
    return lap * subband_count + count;
  endfunction

  // LOAD in force at a position
  function automatic logic [15:0] load_before(input int position);
    logic [15:0] load;
    logic [127:0] beat;
    load = LOAD_AT_RESET;
    for (int i = 0; i < position; i++) begin
      beat = in_beats[i];
      if (beat[127:126] == 2'b01 && beat[103:96] == 8'h00 && beat[15:0] >= LOAD_MINIMUM)
        load = beat[15:0];
    end
    return load;
  endfunction

  function automatic logic [127:0] load_beat(input logic [15:0] load);
    return {32'h4000_0000, 80'd0, load};
  endfunction

  function automatic logic tag_in_case(input logic [31:0] tag);
    for (int i = 0; i < in_count; i++)
      if (in_beats[i][127:96] == tag)
        return 1'b1;
    foreach (injected_tags[i])
      if (injected_tags[i] == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int expected_base(input int ordinal);
    return (wrap ? ordinal % packet_count : ordinal) * PACKET_BEATS;
  endfunction

  function automatic logic [15:0] expected_flags(input int ordinal);
    logic [63:0] trailer;
    trailer = out_beats[expected_base(ordinal) + PACKET_BEATS - 1];
    return trailer[15:0];
  endfunction

  // Runs with resets in mid-traffic
  function automatic logic with_resets();
    return test_kind == TEST_RESET_CORE || test_kind == TEST_RESET_FABRIC || test_kind == TEST_FABRIC_CUT
        || test_kind == TEST_SATURATED;
  endfunction

  // ------------------------------------------------------------------
  // Setup
  // ------------------------------------------------------------------

  task automatic setup();
    int out_count;
    logic [63:0] header;
    logic [63:0] trailer;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.889;
    if (!$value$plusargs("cut=%s", cut_only))
      cut_only = "";
    if (!$value$plusargs("held=%s", held_only))
      held_only = "";

    case_name = test_name;
    case (test_name)
      "workload":                                             test_kind = TEST_WORKLOAD;
      "config", "loads", "singular", "fullscale", "framing",
      "coefficients":                                         test_kind = TEST_STREAM;
      "gaps":                                                 test_kind = TEST_GAPS;
      "backpressure":                                         test_kind = TEST_BACKPRESSURE;
      "reset_core":   begin test_kind = TEST_RESET_CORE;   case_name = "reset"; end
      "reset_fabric": begin test_kind = TEST_RESET_FABRIC; case_name = "reset"; end
      "fabric_cut":   begin test_kind = TEST_FABRIC_CUT;   case_name = "reset"; end
      "saturated":                                            test_kind = TEST_SATURATED;
      default:        fail({"unknown test ", test_name});
    endcase
    $display("test %s, case %s/%s, clk_core %0.3f ns", test_name, case_directory, case_name, core_period);

    // Case files
    $readmemh({case_directory, "/", case_name, ".info.hex"}, info);
    in_count = info[0];
    out_count = info[1];
    expected_events = info[2][15:0];
    if (in_count < 1 || in_count > MAX_IN_BEATS || out_count > MAX_OUT_BEATS || out_count % PACKET_BEATS != 0)
      fail($sformatf("case sizes out of range: %0d input beats, %0d output beats", in_count, out_count));
    packet_count = out_count / PACKET_BEATS;
    $readmemh({case_directory, "/", case_name, ".in.hex"}, in_beats);
    if (packet_count > 0)
      $readmemh({case_directory, "/", case_name, ".out.hex"}, out_beats);

    for (int k = 0; k < packet_count; k++) begin
      header = out_beats[k * PACKET_BEATS];
      trailer = out_beats[k * PACKET_BEATS + PACKET_BEATS - 1];
      if (header[63:60] != 4'h1 || trailer[63:56] != 8'h20 || header[43:32] != trailer[43:32])
        fail($sformatf("expected packet %0d is not a coefficient packet", k));
    end

    subband_count = 0;
    for (int i = 0; i < in_count; i++)
      if (is_subband_start(in_beats[i])) begin
        if (subband_count == MAX_SUBBANDS)
          fail("too many subbands in the case");
        subband_starts[subband_count] = i;
        subband_count++;
      end

    // Reset runs match each packet to a subband by its place in the stream, and repeat an even stream.
    wrap = 1'b0;
    stream_stop = in_count;
    if (with_resets()) begin
      if (packet_count < 2 || packet_count < subband_count - 1 || packet_count > subband_count)
        fail("reset case must be a stream of whole subbands with one packet each");
      for (int k = 0; k < packet_count; k++)
        if (out_beats[k * PACKET_BEATS][43:32] != in_beats[subband_starts[k]][111:100])
          fail($sformatf("reset case packet %0d does not belong to subband %0d of the stream", k, k));
      wrap = packet_count == subband_count && subband_count % 2 == 0;
      stream_stop = wrap ? 32'h7fff_ffff : start_position(packet_count);
    end
    cycle_limit = 100000 + 400 * in_count;

    // Signals and state
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    eg_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    core_cycle = 0;
    last_activity = 0;
    stream_position = 0;
    offer_active = 1'b0;
    offer_from_stream = 1'b0;
    take_pending = 1'b0;
    next_vector_cycle = 0;
    vector_number = -1;
    grid_origin = 0;
    worst_lateness = 0;
    vector_stall = 0;
    catch_up = 1'b0;

    core_reset_request = 0;
    core_reset_held = 1'b1;
    core_reset_first = 1;
    core_reset_last = CORE_RESET_CYCLES;
    restart_pending = 1'b0;
    reset_position = 0;
    awaiting_access = 1'b1;
    core_reset_count = 0;

    fabric_cycle = 0;
    fabric_reset_request = 0;
    fabric_reset_held = 1'b1;
    fabric_reset_first = 1;
    fabric_reset_last = FABRIC_RESET_CYCLES;
    fabric_reset_count = 0;
    egress_hold = 1'b0;
    stalled_offer = 1'b0;
    stalled_beat = '0;
    pattern_left = 0;
    pattern_low = 1'b1;

    packet_position = 0;
    packet_ordinal = 0;
    packet_pointer = 0;
    segment_start = 0;
    segment_time = 0.0;
    for (int k = 0; k < MAX_ORDINALS; k++) begin
      miss_allowed[k] = 1'b0;
      header_time[k] = 0.0;
      tile_cycles[k] = 0;
    end
    headers_seen = 0;
    packets_complete = 0;
    packets_cut = 0;
    aborts_seen = 0;
    status_packets = 0;
    status_events = '0;
    unknown_tracked = 1'b0;

    cut_stage = CUT_IDLE;
    cut_ordinal = -1;
    cut_sparse = 1'b0;
    cut_take = -1;
    cut_hold_start = 0;
    cut_reset_cycle = 0;

    hold_position = -1;
    hold_through_reset = 1'b0;
    held_across_reset = 1'b0;
    overlap_reset = 1'b0;
    overlap_take = 1'b0;

    // Both resets at once may end in one abort beat or in one for each domain.
    abort_expected = 1'b1;
    abort_first = 1'b1;
    abort_spare = 1'b1;
    abort_window_end = NEVER;
    abort_deadline = NEVER;
    step = "initial reset";
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  task automatic core_clock();
    real high_time;
    high_time = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high_time) clk_core = 1'b1;
      #(high_time) clk_core = 1'b0;
    end
  endtask

  task automatic fabric_clock();
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2.0) clk_fabric = 1'b1;
      #(FABRIC_PERIOD / 2.0) clk_fabric = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Ingress side, acting at every falling edge of clk_core
  // ------------------------------------------------------------------

  // Core cycle c counts rising edges. Values set at its falling edge meet edge c + 1.
  task automatic core_side();
    forever begin
      @(negedge clk_core);
      core_cycle++;
      core_reset_step();
      if (core_cycle - last_activity > IDLE_LIMIT)
        fail($sformatf("no transfer for %0d clk_core cycles during %s: %s", IDLE_LIMIT, step, progress()));
      if (core_cycle > cycle_limit)
        fail($sformatf("run exceeded %0d clk_core cycles during %s: %s", cycle_limit, step, progress()));
      offer_step();
    end
  endtask

  task automatic core_reset_step();
    if (core_cycle >= core_reset_first && core_cycle <= core_reset_last && in_ready !== 1'b0)
      fail($sformatf("in_ready high after clk_core edge %0d of a reset released at edge %0d",
                     core_cycle - core_reset_first, core_reset_last - core_reset_first));

    if (core_reset_held && core_cycle == core_reset_last - 1) begin
      rst_core_n = 1'b1;
      core_reset_held = 1'b0;
      abort_deadline = $realtime + core_period / 2.0 + ABORT_LIMIT * FABRIC_PERIOD;
    end

    if (restart_pending && core_cycle == core_reset_first)
      restart_stream();

    if (awaiting_access && core_cycle > core_reset_last + READY_AFTER_RESET)
      fail($sformatf("in_ready still low %0d clk_core cycles after a reset", READY_AFTER_RESET));
  endtask

  task automatic assert_core_reset(input int cycles);
    rst_core_n = 1'b0;
    core_reset_held = 1'b1;
    core_reset_first = core_cycle + 1;
    core_reset_last = core_cycle + 1 + cycles;
    reset_position = stream_position;
    restart_pending = 1'b1;
    awaiting_access = 1'b1;
    core_reset_request = 0;
    core_reset_count++;
    egress_hold = 1'b0;

    // Beats that the fabric side held before the handshake may still leave in a short window.
    if (abort_expected)
      fail("core reset while an abort beat is still owed");
    abort_expected = 1'b1;
    abort_first = 1'b0;
    abort_spare = 1'b0;
    abort_window_end = $realtime + core_period / 2.0 + ABORT_WINDOW * FABRIC_PERIOD;
    abort_deadline = NEVER;
    segment_time = abort_window_end;
  endtask

  // Restart at a whole subband
  task automatic restart_stream();
    int ordinal;
    logic [15:0] load;
    ordinal = ordinal_at(reset_position);
    segment_start = ordinal;
    stream_position = start_position(ordinal);
    if (stream_position >= stream_stop)
      fail("case too short to restart after a core reset");
    injected.delete();
    offer_active = 1'b0;
    take_pending = 1'b0;
    load = load_before(stream_position % in_count);
    if (load != LOAD_AT_RESET)
      injected.push_back(load_beat(load));
    restart_pending = 1'b0;
    $display("[%0.3f ns] core reset %0d, stream restarts at subband %0d", $realtime, core_reset_count, ordinal);
  endtask

  function automatic logic pacing_allows(input logic [127:0] beat);
    if (test_kind != TEST_WORKLOAD && test_kind != TEST_GAPS)
      return 1'b1;
    if (is_sample(beat) && beat[98:96] == 3'd0)
      return core_cycle >= next_vector_cycle;
    return 1'b1;
  endfunction

  task automatic offer_step();
    logic [127:0] beat;

    if (take_pending) begin
      offer_active = 1'b0;
      take_pending = 1'b0;
    end

    // Offers start after the initial reset and stay up through later resets.
    if (!offer_active && (core_reset_count > 0 || core_cycle >= core_reset_last)) begin
      if (injected.size() > 0) begin
        in_data = injected[0];
        offer_from_stream = 1'b0;
        offer_active = 1'b1;
      end
      else if (stream_position < stream_stop) begin
        beat = stream_beat(stream_position);
        if (pacing_allows(beat)) begin
          in_data = beat;
          offer_from_stream = 1'b1;
          offer_active = 1'b1;
        end
      end
    end
    in_valid = offer_active;

    if (core_reset_request > 0 && offer_active)
      assert_core_reset(core_reset_request);

    if (test_kind == TEST_WORKLOAD && offer_active && offer_from_stream && in_ready !== 1'b1) begin
      vector_stall++;
      if (vector_stall > VECTOR_SLACK)
        fail($sformatf("in_ready low for %0d cycles in vector %0d at one vector every %0d cycles: %s",
                       vector_stall, vector_number + (in_data[98:96] == 3'd0), VECTOR_CYCLES, progress()));
    end

    if (offer_active && in_ready === 1'b1) begin
      take_pending = 1'b1;
      last_activity = core_cycle;
      if (awaiting_access && core_cycle >= core_reset_last) begin
        awaiting_access = 1'b0;
        step = "traffic";
      end
      if (offer_from_stream) begin
        note_taken(stream_beat(stream_position));
        stream_position++;
        if (wrap && stream_position % in_count == 0 && load_before(in_count) != LOAD_AT_RESET)
          injected.push_back(load_beat(LOAD_AT_RESET));
      end
      else begin
        if (injected[0][127])
          unknown_owed.push_back(injected[0][127:96]);
        void'(injected.pop_front());
      end
    end
  endtask

  // Vector pacing
  task automatic note_taken(input logic [127:0] beat);
    int spacing;
    int lateness;
    if (!is_sample(beat))
      return;

    if (beat[98:96] == 3'd0) begin
      vector_number++;
      if (test_kind == TEST_WORKLOAD) begin
        if (vector_number == 0)
          grid_origin = core_cycle;
        next_vector_cycle = grid_origin + VECTOR_CYCLES * (vector_number + 1);
      end
      if (test_kind == TEST_GAPS) begin
        if (catch_up) begin
          spacing = 2 * VECTOR_CYCLES - 8 + 2 * $urandom_range(3, 0) + 1;
          catch_up = 1'b0;
        end
        else if ($urandom_range(3, 0) == 0) begin
          spacing = 8;
          catch_up = 1'b1;
        end
        else
          spacing = VECTOR_CYCLES + 2 * $urandom_range(3, 0) + 1;
        next_vector_cycle = core_cycle + spacing;
      end
    end

    if (test_kind == TEST_WORKLOAD && beat[98:96] == 3'd7) begin
      vector_stall = 0;
      lateness = core_cycle + 1 - (grid_origin + VECTOR_CYCLES * vector_number + 8);
      if (lateness > worst_lateness)
        worst_lateness = lateness;
      if (lateness > VECTOR_SLACK)
        fail($sformatf("vector %0d finished %0d clk_core cycles late at one vector every %0d cycles",
                       vector_number, lateness, VECTOR_CYCLES));
    end
  endtask

  // ------------------------------------------------------------------
  // Egress side, acting at every falling edge of clk_fabric
  // ------------------------------------------------------------------

  task automatic fabric_side();
    logic ready;
    int   reset_cycles;
    logic edge_take;
    forever begin
      @(negedge clk_fabric);
      fabric_cycle++;
      fabric_reset_step();

      // Offer held until taken
      if (stalled_offer && (eg_valid !== 1'b1 || {eg_last, eg_data} !== stalled_beat))
        fail($sformatf("egress offer changed before it was taken: %s, now valid %0d %s",
                       beat_text(stalled_beat[63:0], stalled_beat[64]), eg_valid, beat_text(eg_data, eg_last)));

      if (abort_expected && !held_across_reset && $realtime > abort_deadline)
        fail("no abort beat after a reset");

      ready = egress_ready();
      if (hold_position >= 0 || hold_through_reset)
        hold_step(ready);
      reset_cycles = fabric_reset_request;
      edge_take = overlap_take;
      if (cut_stage != CUT_IDLE)
        cut_step(ready, reset_cycles, edge_take);
      if (reset_cycles > 0)
        ready = edge_take;
      eg_ready = ready;

      stalled_offer = 1'b0;
      if (fabric_cycle > fabric_reset_last && eg_valid === 1'b1) begin
        if (ready) begin
          last_activity = core_cycle;
          take_beat(eg_data, eg_last);
        end
        else if (rst_fabric_n && reset_cycles == 0) begin
          stalled_offer = 1'b1;
          stalled_beat = {eg_last, eg_data};
        end
      end

      // A beat taken at the reset edge goes ahead of the abort.
      if (reset_cycles > 0)
        assert_fabric_reset(reset_cycles);
    end
  endtask

  // Ready one cycle in ten or always while the target packet leaves, then
  // its trailer held for CUT_HOLD_CYCLES, taken cut_take cycles before the
  // reset edge (0 at that edge, -1 never), and ready again from edge 3.
  task automatic cut_step(inout logic ready, inout int reset_cycles, inout logic edge_take);
    int held;
    case (cut_stage)
      CUT_BODY: begin
        if (cut_sparse && fabric_cycle % CUT_READY_SPACING != 0)
          ready = 1'b0;
        if (packet_ordinal == cut_ordinal && packet_position == PACKET_BEATS - 1) begin
          cut_stage = CUT_HOLD;
          cut_hold_start = fabric_cycle;
          ready = 1'b0;
        end
      end
      CUT_HOLD: begin
        held = fabric_cycle - cut_hold_start;
        ready = 1'b0;
        if (cut_take > 0 && held == CUT_HOLD_CYCLES - cut_take) begin
          check_trailer_waiting();
          ready = 1'b1;
        end
        if (held == CUT_HOLD_CYCLES) begin
          if (cut_take <= 0)
            check_trailer_waiting();
          $display("[%0.3f ns] port at the reset edge: valid %0d %s, ready %0d", $realtime,
                   eg_valid, beat_text(eg_data, eg_last), cut_take == 0);
          reset_cycles = 1;
          edge_take = cut_take == 0;
          cut_stage = CUT_RESET;
          cut_reset_cycle = fabric_cycle;
        end
      end
      CUT_RESET: begin
        if (fabric_cycle < cut_reset_cycle + CUT_READY_DELAY)
          ready = 1'b0;
        else
          cut_stage = CUT_IDLE;
      end
      default: ;
    endcase
  endtask

  // The packet at the port is held at the beat in hold_position (0 for a
  // header) from the cycle that offers it until hold_through_reset falls.
  task automatic hold_step(inout logic ready);
    if (hold_position >= 0 && eg_valid === 1'b1 && packet_position == hold_position
        && (hold_position != 0 || eg_data[63:60] == 4'h1)) begin
      hold_through_reset = 1'b1;
      hold_position = -1;
    end
    if (hold_through_reset)
      ready = 1'b0;
  endtask

  task automatic check_trailer_waiting();
    if (eg_valid !== 1'b1 || eg_last !== 1'b1 || eg_data[63:56] != 8'h20
        || packet_ordinal != cut_ordinal || packet_position != PACKET_BEATS - 1)
      fail($sformatf("%s: trailer of packet %0d not waiting at the port, valid %0d %s, packet %0d beat %0d",
                     step, cut_ordinal, eg_valid, beat_text(eg_data, eg_last), packet_ordinal, packet_position));
  endtask

  task automatic fabric_reset_step();
    if (fabric_cycle >= fabric_reset_first && fabric_cycle <= fabric_reset_last && eg_valid !== 1'b0)
      fail($sformatf("eg_valid high after clk_fabric edge %0d of a reset released at edge %0d",
                     fabric_cycle - fabric_reset_first, fabric_reset_last - fabric_reset_first));

    if (fabric_reset_held && fabric_cycle == fabric_reset_last - 1) begin
      rst_fabric_n = 1'b1;
      fabric_reset_held = 1'b0;
      abort_deadline = $realtime + FABRIC_PERIOD / 2.0 + ABORT_LIMIT * FABRIC_PERIOD;
    end
  endtask

  task automatic assert_fabric_reset(input int cycles);
    rst_fabric_n = 1'b0;
    fabric_reset_held = 1'b1;
    fabric_reset_first = fabric_cycle + 1;
    fabric_reset_last = fabric_cycle + 1 + cycles;
    fabric_reset_request = 0;
    fabric_reset_count++;
    egress_hold = 1'b0;

    // A header lost at the reset edge leaves its packet free to be cut.
    if (eg_valid === 1'b1 && packet_position == 0 && eg_data[63:60] == 4'h1)
      miss_allowed[next_required()] = 1'b1;

    // The abort of a core reset can still be owed behind a beat held at the
    // port, which this reset drops unless it was taken at this edge. One
    // abort beat then serves both resets, or one follows the other directly.
    if (abort_expected && !overlap_reset)
      fail("fabric reset while an abort beat is still owed");
    abort_spare = abort_expected;
    abort_expected = 1'b1;
    abort_first = 1'b1;
    held_across_reset = 1'b0;
    abort_window_end = NEVER;
    abort_deadline = NEVER;
    $display("[%0.3f ns] fabric reset %0d at packet beat %0d", $realtime, fabric_reset_count, packet_position);
  endtask

  function automatic logic egress_ready();
    if (egress_hold)
      return 1'b0;
    if (test_kind != TEST_BACKPRESSURE)
      return 1'b1;

    // Long stalls, then random ready
    if (pattern_left == 0) begin
      pattern_low = !pattern_low;
      pattern_left = pattern_low ? $urandom_range(2500, 500) : $urandom_range(1800, 200);
    end
    pattern_left--;
    return pattern_low ? 1'b0 : $urandom_range(1, 0) == 1;
  endfunction

  // ------------------------------------------------------------------
  // Packet checker
  // ------------------------------------------------------------------

  function automatic logic may_skip(input int ordinal);
    return ordinal < segment_start || miss_allowed[ordinal];
  endfunction

  function automatic int next_required();
    int ordinal;
    ordinal = packet_pointer;
    while (ordinal < MAX_ORDINALS - 1 && may_skip(ordinal))
      ordinal++;
    return ordinal;
  endfunction

  // Packets that can exist
  function automatic int ordinal_limit();
    if (wrap || with_resets())
      return ordinal_at(stream_position);
    return packet_count;
  endfunction

  task automatic take_beat(input logic [63:0] data, input logic last);
    logic [63:0] expected;
    logic [63:0] compared;
    int ordinal;

    // A beat that waited at the port through a core reset goes ahead of the
    // abort, which must then follow within HELD_ABORT_CYCLES.
    if (held_across_reset) begin
      held_across_reset = 1'b0;
      abort_window_end = $realtime;
      segment_time = $realtime;
      abort_deadline = $realtime + (HELD_ABORT_CYCLES + 1) * FABRIC_PERIOD;
      $display("[%0.3f ns] held beat taken: %s", $realtime, beat_text(data, last));
    end

    // Abort
    if (last && data == ABORT_BEAT) begin
      if (abort_expected) begin
        abort_expected = 1'b0;
        abort_first = 1'b0;
      end
      else if (abort_spare)
        abort_spare = 1'b0;
      else
        fail("abort beat without a reset");
      if (packet_position != 0) begin
        packets_cut++;
        packet_position = 0;
      end
      aborts_seen++;
      return;
    end

    if (abort_expected && (abort_first || $realtime > abort_window_end))
      fail($sformatf("first beat after a reset is not an abort beat: %s", beat_text(data, last)));
    abort_spare = 1'b0;

    // Header or status between packets
    if (packet_position == 0) begin
      case (data[63:60])
        4'h1: begin
          ordinal = packet_pointer;
          if ($realtime > segment_time && ordinal < segment_start)
            ordinal = segment_start;
          while (ordinal < ordinal_limit() && out_beats[expected_base(ordinal)][43:32] != data[43:32] && may_skip(ordinal))
            ordinal++;
          if (ordinal >= ordinal_limit())
            fail($sformatf("header of a packet that is not expected: %s", beat_text(data, last)));
          expected = out_beats[expected_base(ordinal)];
          if (data != expected || last)
            fail($sformatf("packet %0d header: expected %s, got %s",
                           ordinal, beat_text(expected, 1'b0), beat_text(data, last)));
          if (ordinal >= MAX_ORDINALS)
            fail("too many packets for the checker");
          packet_ordinal = ordinal;
          packet_pointer = ordinal + 1;
          packet_position = 1;
          header_time[ordinal] = $realtime;
          headers_seen++;
        end
        4'h3:
          check_status(data, last);
        default:
          fail($sformatf("beat between packets is neither a header nor a status beat: %s", beat_text(data, last)));
      endcase
      return;
    end

    // Coefficients and trailer
    expected = out_beats[expected_base(packet_ordinal) + packet_position];
    compared = packet_position == PACKET_BEATS - 1 ? TRAILER_COMPARED : '1;
    if ((data & compared) != (expected & compared) || last != (packet_position == PACKET_BEATS - 1))
      fail($sformatf("packet %0d (subband %03h) beat %0d: expected %s, got %s",
                     packet_ordinal, out_beats[expected_base(packet_ordinal)][43:32], packet_position,
                     beat_text(expected, packet_position == PACKET_BEATS - 1), beat_text(data, last)));
    packet_position++;
    if (packet_position == PACKET_BEATS) begin
      tile_cycles[packet_ordinal] = {16'd0, data[31:16]};
      check_tile_cycles(packet_ordinal);
      packets_complete++;
      packet_position = 0;
    end
  endtask

  // The tile-cycle count depends on timing, so it is held to a window
  // around the 2,191 (A) and 2,187 (B) that every workload pass shows. A
  // stalled egress can hold back the commit of R^-1 and lengthen the count,
  // so the backpressure run checks the lower bound alone.
  task automatic check_tile_cycles(input int ordinal);
    if (tile_cycles[ordinal] < TILE_CYCLES_LEAST
        || (test_kind != TEST_BACKPRESSURE && tile_cycles[ordinal] > TILE_CYCLES_MOST))
      fail($sformatf("packet %0d (subband %03h) reports %0d tile cycles, outside %0d to %0d",
                     ordinal, out_beats[expected_base(ordinal)][43:32], tile_cycles[ordinal],
                     TILE_CYCLES_LEAST, TILE_CYCLES_MOST));
  endtask

  // Balance of A and B
  task automatic check_tile_balance();
    int spread;
    for (int k = 0; k + 1 < packet_count; k += 2) begin
      spread = tile_cycles[k] - tile_cycles[k + 1];
      if (spread < 0)
        spread = -spread;
      if (spread > TILE_CYCLES_SPREAD)
        fail($sformatf("pass %0d reports %0d tile cycles for A and %0d for B", k / 2, tile_cycles[k], tile_cycles[k + 1]));
    end
  endtask

  task automatic check_status(input logic [63:0] data, input logic last);
    logic [15:0] mask;
    logic [31:0] tag;
    logic        kind_matches;

    mask = data[47:32];
    tag = data[31:0];
    if (!last || data[59:48] != '0 || mask[15:6] != '0 || mask == '0)
      fail($sformatf("malformed status beat: %s", beat_text(data, last)));

    // The tag must fit one of the events, and a vector framing event names beat 7.
    kind_matches = (mask[0] && tag[31])
                || (mask[1] && tag[31:30] == 2'b00)
                || (|mask[3:2] && tag[31:30] == 2'b00 && tag[2:0] == 3'd7)
                || (mask[4] && tag[31:30] == 2'b01 && tag[7:0] == 8'h00)
                || (mask[5] && tag[31:30] == 2'b01 && tag[7:0] != 8'h00);
    if (!kind_matches || !tag_in_case(tag))
      fail($sformatf("status tag %08h belongs to none of the events %04h", tag, mask));

    // Injected unknown beats, each reported exactly once
    if (unknown_tracked && mask[0]) begin
      if (unknown_owed.size() == 0)
        fail($sformatf("unknown_beat reported with no unknown beat outstanding: %s", beat_text(data, last)));
      if (mask == 16'h0001 && tag != unknown_owed[0])
        fail($sformatf("status tag %08h, expected %08h of the first unknown beat", tag, unknown_owed[0]));
      unknown_owed.delete();
    end

    status_events |= mask;
    status_packets++;
  endtask

  // ------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------

  task automatic wait_core_cycles(input int cycles);
    int target;
    target = core_cycle + cycles;
    while (core_cycle < target)
      @(negedge clk_core);
  endtask

  task automatic wait_fabric_cycles(input int cycles);
    int target;
    target = fabric_cycle + cycles;
    while (fabric_cycle < target)
      @(negedge clk_fabric);
  endtask

  task automatic wait_mid_packet(input int beats);
    int headers;
    headers = headers_seen;
    while (headers_seen <= headers || packet_position < beats)
      @(negedge clk_fabric);
  endtask

  task automatic core_reset(input int cycles);
    core_reset_request = cycles;
    while (core_reset_request != 0 || awaiting_access)
      @(negedge clk_core);
  endtask

  task automatic fabric_reset(input int cycles);
    fabric_reset_request = cycles;
    while (fabric_reset_request != 0 || fabric_reset_held)
      @(negedge clk_fabric);
  endtask

  task automatic core_scenarios();
    step = "core reset pulse in mid-packet";
    wait_mid_packet(40);
    core_reset(1);

    step = "long core reset with the egress stalled";
    wait_mid_packet(70);
    egress_hold = 1'b1;
    wait_fabric_cycles(5);
    core_reset(9);

    step = "core reset with the egress idle";
    wait_core_cycles(3000);
    core_reset(3);

    held_beat_scenario("header",  "header held through a core reset",            0,                2, 60);
    held_beat_scenario("first",   "first coefficient held through a core reset", 1,                3, 80);
    held_beat_scenario("body",    "coefficient held through a core reset",       64,               4, 100);
    held_beat_scenario("trailer", "trailer held through a core reset",           PACKET_BEATS - 1, 1, 300);
    overlap_scenario("overlap",      "held beat taken at a fabric reset after the core handshake",   1'b1);
    overlap_scenario("overlap_held", "held beat dropped by a fabric reset after the core handshake", 1'b0);
  endtask

  // A beat of a packet in progress waits at the port with eg_ready low, the
  // core is reset HELD_RESET_DELAY fabric cycles later while the stream goes
  // on at full rate, and eg_ready stays low for hold_cycles after the first
  // access. Then the held beat, the abort and the pair that the restarted
  // stream forms must all leave within HELD_WAIT_CYCLES.
  task automatic held_beat_scenario(input string name, input string description, input int position,
                                    input int reset_cycles, input int hold_cycles);
    logic [64:0] beat;

    if (held_only != "" && held_only != name)
      return;
    hold_across_core_reset(description, position, reset_cycles, beat);

    // The handshake ends at most 13 fabric cycles after the reset is
    // released, so every hold used here keeps the beat at the port well past
    // it and the abort can only come right after the held beat.
    wait_fabric_cycles(hold_cycles);
    hold_through_reset = 1'b0;

    wait_first_pair(beat);
    $display("[%0.3f ns] %s: held beat, abort and packets %0d and %0d received",
             $realtime, step, segment_start, segment_start + 1);
  endtask

  // As above, but the beat still waits once the restarted stream's first
  // pair is in and A has been formed. The fabric is then reset for one cycle,
  // with eg_ready high at edge 0 (take), which transfers the held beat, or
  // low, which drops it. None of A's beats has left, so the abort and then A
  // and B must follow complete.
  task automatic overlap_scenario(input string name, input string description, input logic take);
    int position;
    int deadline;
    int aborts;
    logic [64:0] beat;

    if (held_only != "" && held_only != name)
      return;
    position = 64;
    hold_across_core_reset(description, position, 2, beat);
    aborts = aborts_seen;

    // Pair in and A formed
    deadline = fabric_cycle + HELD_WAIT_CYCLES;
    while (stream_position < start_position(segment_start + 2) && fabric_cycle < deadline)
      @(negedge clk_fabric);
    if (stream_position < start_position(segment_start + 2))
      fail($sformatf("%s: subbands %0d and %0d not taken in %0d clk_fabric cycles: %s",
                     step, segment_start, segment_start + 1, HELD_WAIT_CYCLES, progress()));

    // A's packet is formed 4,500 to 5,500 clk_core cycles after B's last
    // beat is taken, so after this wait its header and first words fill the
    // FIFO behind the held beat. A hold much longer than 6,500 cycles stalls
    // the tile on the next pass and takes its cycle count out of the window.
    wait_core_cycles(OVERLAP_FORM_CYCLES);
    if (!held_across_reset || !stalled_offer || stalled_beat !== beat)
      fail($sformatf("%s: held beat %s no longer waits at the fabric reset, valid %0d %s",
                     step, beat_text(beat[63:0], beat[64]), eg_valid, beat_text(eg_data, eg_last)));

    // Fabric reset
    overlap_reset = 1'b1;
    overlap_take = take;
    fabric_reset_request = 1;
    while (fabric_reset_request != 0)
      @(negedge clk_fabric);
    overlap_reset = 1'b0;
    overlap_take = 1'b0;
    if (packet_position != position + int'(take))
      fail($sformatf("%s: packet beat %0d after the fabric reset edge with eg_ready %0d, expected %0d",
                     step, packet_position, take, position + int'(take)));
    wait_fabric_cycles(CUT_READY_DELAY);
    hold_through_reset = 1'b0;

    wait_first_pair(beat);
    $display("[%0.3f ns] %s: abort beats %0d, packets %0d and %0d received",
             $realtime, step, aborts_seen - aborts, segment_start, segment_start + 1);
  endtask

  // Hold at the chosen beat, then a core reset
  task automatic hold_across_core_reset(input string description, input int position, input int reset_cycles,
                                        output logic [64:0] beat);
    int deadline;

    step = description;
    while (abort_expected || held_across_reset)
      @(negedge clk_fabric);

    // Hold at the chosen beat
    hold_position = position;
    deadline = fabric_cycle + HELD_WAIT_CYCLES;
    while (hold_position >= 0 && fabric_cycle < deadline)
      @(negedge clk_fabric);
    if (hold_position >= 0)
      fail($sformatf("%s: no packet reached beat %0d in %0d clk_fabric cycles: %s",
                     step, position, HELD_WAIT_CYCLES, progress()));
    wait_fabric_cycles(HELD_RESET_DELAY);
    if (!stalled_offer)
      fail($sformatf("%s: no beat waits at the port before the reset, valid %0d %s",
                     step, eg_valid, beat_text(eg_data, eg_last)));
    beat = stalled_beat;
    $display("[%0.3f ns] %s, beat %0d waits: %s", $realtime, step, position, beat_text(beat[63:0], beat[64]));

    // Reset and hold
    held_across_reset = 1'b1;
    core_reset(reset_cycles);
    step = description;
  endtask

  // Held beat, abort and the first pair after the core reset
  task automatic wait_first_pair(input logic [64:0] beat);
    int deadline;
    int pair;
    int ordinal;

    pair = segment_start;
    deadline = fabric_cycle + HELD_WAIT_CYCLES;
    while ((held_across_reset || abort_expected || next_required() < pair + 2 || packet_position != 0)
           && fabric_cycle < deadline)
      @(negedge clk_fabric);
    if (held_across_reset)
      fail($sformatf("%s: held beat %s not taken after eg_ready rose", step, beat_text(beat[63:0], beat[64])));
    if (abort_expected)
      fail($sformatf("%s: no abort beat after the held beat", step));
    if (next_required() < pair + 2 || packet_position != 0) begin
      ordinal = packet_position != 0 ? packet_ordinal : next_required();
      fail($sformatf("%s: packet %0d (subband %03h) formed after the reset not complete %0d clk_fabric cycles after eg_ready rose: %s",
                     step, ordinal, out_beats[expected_base(ordinal)][43:32], HELD_WAIT_CYCLES, progress()));
    end
  endtask

  task automatic fabric_scenarios();
    int packets;

    step = "fabric reset pulse in mid-packet";
    wait_mid_packet(40);
    fabric_reset(1);

    step = "long fabric reset with the egress stalled";
    wait_mid_packet(70);
    egress_hold = 1'b1;
    wait_fabric_cycles(5);
    fabric_reset(6);

    step = "fabric reset with the egress idle";
    packets = packets_complete;
    while (packets_complete == packets)
      @(negedge clk_fabric);
    wait_core_cycles(500);
    fabric_reset(3);
  endtask

  // Pair (A, B) whose A has not started at the port
  task automatic cut_pair(output int first);
    forever begin
      while (packet_position != 0 || abort_expected)
        @(negedge clk_fabric);
      first = segment_start + 2 * ((next_required() - segment_start + 1) / 2);
      while (next_required() < first || packet_position != 0 || abort_expected)
        @(negedge clk_fabric);
      if (next_required() == first)
        return;
    end
  endtask

  // A leaves with eg_ready high one cycle in ten, or in every cycle, and the
  // fabric is reset while its trailer waits at the port or just after the
  // trailer was taken. At one cycle in ten the multiply array waits for COEF
  // words, so B is committed right behind A's last words. An unknown beat
  // taken during A raises a status event that waits for the trailer.
  task automatic cut_scenario(input string name, input string description,
                              input logic sparse, input logic with_event, input int take);
    int first;
    int headers;
    int deadline;
    int complete;
    int cut;
    int status;
    logic [31:0] tag;

    if (cut_only != "" && cut_only != name)
      return;
    step = description;
    cut_pair(first);

    // Target packet
    cut_ordinal = first;
    cut_sparse = sparse;
    cut_take = take;
    headers = headers_seen;
    complete = packets_complete;
    cut = packets_cut;
    status = status_packets;
    cut_stage = CUT_BODY;
    $display("[%0.3f ns] %s, packets %0d and %0d", $realtime, step, first, first + 1);

    if (with_event) begin
      while (headers_seen == headers || packet_position < CUT_EVENT_BEAT)
        @(negedge clk_fabric);
      tag = UNKNOWN_TAG | first;
      injected_tags.push_back(tag);
      unknown_tracked = 1'b1;
      expected_events |= 16'h0001;
      injected.push_back({tag, 96'd0});
    end

    while (cut_stage == CUT_BODY || cut_stage == CUT_HOLD)
      @(negedge clk_fabric);
    if (with_event && injected.size() > 0)
      fail($sformatf("%s: unknown beat %08h still not taken at the reset", step, tag));
    if (miss_allowed[first + 1])
      $display("[%0.3f ns] header of packet %0d offered at the reset edge, free to be cut", $realtime, first + 1);

    // B and the event within a bounded wait
    deadline = cut_reset_cycle + CUT_WAIT_CYCLES;
    while ((!pair_sent(first) || unknown_owed.size() > 0) && fabric_cycle < deadline)
      @(negedge clk_fabric);
    if (!pair_sent(first))
      fail($sformatf("%s: packet %0d (subband %03h) not complete %0d clk_fabric cycles after the reset: %s",
                     step, first + 1, out_beats[expected_base(first + 1)][43:32], CUT_WAIT_CYCLES, progress()));
    if (unknown_owed.size() > 0)
      fail($sformatf("%s: unknown_beat of tag %08h not reported %0d clk_fabric cycles after the reset",
                     step, unknown_owed[0], CUT_WAIT_CYCLES));
    $display("[%0.3f ns] %0d packets complete and %0d cut since packet %0d started, %0d status packets",
             $realtime, packets_complete - complete, packets_cut - cut, first, status_packets - status);
  endtask

  // B complete, or skipped after its header was offered at the reset edge
  function automatic logic pair_sent(input int first);
    return next_required() >= first + 2 && !(packet_position != 0 && packet_ordinal == first + 1);
  endfunction

  // The six-cycle case finds the status beat behind the trailer already
  // offered at the reset edge.
  task automatic cut_scenarios();
    cut_scenario("held",   "trailer held at a fabric reset",                   1'b1, 1'b0, -1);
    cut_scenario("edge",   "trailer taken at the reset edge",                  1'b1, 1'b0, 0);
    cut_scenario("status", "status event behind a held trailer",               1'b0, 1'b1, -1);
    cut_scenario("early1", "trailer taken one cycle before the reset edge",    1'b1, 1'b1, 1);
    cut_scenario("early2", "trailer taken two cycles before the reset edge",   1'b1, 1'b1, 2);
    cut_scenario("early3", "trailer taken three cycles before the reset edge", 1'b1, 1'b1, 3);
    cut_scenario("early6", "trailer taken six cycles before the reset edge",   1'b1, 1'b1, 6);
  endtask

  // A subband and its partner checked
  task automatic wait_pair_checked(input int ordinal);
    while (next_required() < ordinal + 2 || packet_position != 0)
      @(negedge clk_fabric);
  endtask

  // The case's first subband clamps Ri[0][0], and its third sets no flag. The
  // stream is held after the first lap until every packet is out, and again
  // after the first pass of the second lap. The tile commits that pass's A
  // about 2,660 cycles after its last beat and writes Ri[0][0] about 740
  // cycles before the commit, so the reset at TILE_FLAG_CYCLES falls between.
  task automatic saturated_scenarios();
    logic [15:0] flags;
    logic [15:0] next_flags;
    int cut;

    step = "first lap of the saturated case";
    flags = expected_flags(0);
    next_flags = expected_flags(2);
    if (!flags[1] || next_flags[1])
      fail("saturated case: bit 1 must be set in subband 0 and clear in subband 2");
    stream_stop = start_position(packet_count);
    wait_pair_checked(packet_count - 2);

    step = "core reset with bit 1 set in the tile";
    stream_stop = start_position(packet_count + 2);
    while (stream_position < stream_stop || offer_active)
      @(negedge clk_core);
    wait_core_cycles(TILE_FLAG_CYCLES);
    $display("[%0.3f ns] %s, stream held before subband %0d", $realtime, step, packet_count + 2);
    stream_stop = 32'h7fff_ffff;
    core_reset(2);
    check_restart();

    step = "core reset in mid-packet of a subband that sets bit 1";
    do begin
      @(negedge clk_fabric);
      flags = expected_flags(packet_ordinal);
      next_flags = expected_flags(ordinal_at(stream_position)) | expected_flags(ordinal_at(stream_position + 2));
    end while (packet_position < 64 || !flags[1] || next_flags[1]);
    $display("[%0.3f ns] %s, packet %0d at beat %0d", $realtime, step, packet_ordinal, packet_position);
    core_reset(1);
    check_restart();

    step = "fabric reset in mid-packet of a subband that sets bit 1";
    do begin
      @(negedge clk_fabric);
      flags = expected_flags(packet_ordinal);
      next_flags = expected_flags(packet_ordinal + 1);
    end while (packet_position < 64 || !flags[1] || next_flags[1]);
    cut = packet_ordinal;
    $display("[%0.3f ns] %s, packet %0d at beat %0d", $realtime, step, packet_ordinal, packet_position);
    fabric_reset(1);
    wait_pair_checked(cut + 1);
  endtask

  // A stale bit 1 would show in the first subband after the reset.
  task automatic check_restart();
    logic [15:0] flags;
    flags = expected_flags(segment_start);
    if (flags[1])
      fail($sformatf("saturated case: subband %0d after the reset sets bit 1", segment_start));
    wait_pair_checked(segment_start);
  endtask

  // End on a whole pair
  task automatic stop_stream_after_pair();
    int current;
    int last_ordinal;
    current = ordinal_at(stream_position) - 1;
    if (current < segment_start)
      current = segment_start;
    last_ordinal = segment_start + 2 * ((current - segment_start) / 2 + 1);
    if (!wrap && last_ordinal > packet_count)
      last_ordinal = packet_count;
    stream_stop = start_position(last_ordinal);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  task automatic print_figures();
    int first;
    int last;
    int pair;
    real interval;
    if (packet_count < 2)
      fail("workload case needs at least two packets");

    // Headers of A and B alternate between two spacings, so whole pairs are averaged.
    first = 2 * (packet_count / 4);
    last = first + 2 * ((packet_count - 1 - first) / 2);
    if (last == first) begin
      first = 0;
      last = packet_count - 1;
    end
    interval = (header_time[last] - header_time[first]) / (last - first) / core_period;
    pair = 2 * (packet_count / 2 - 1);
    $display("worst vector lateness %0d clk_core cycles", worst_lateness);
    $display("FIGURE cycles_per_subband %0d", $rtoi(interval + 0.5));
    $display("FIGURE tile_cycles_per_pass %0d", tile_cycles[pair] + tile_cycles[pair + 1]);
  endtask

  task automatic control();
    int required;
    int sent;

    while (awaiting_access || fabric_cycle <= fabric_reset_last)
      @(negedge clk_core);
    step = "traffic";
    if (test_kind == TEST_RESET_CORE)
      core_scenarios();
    if (test_kind == TEST_RESET_FABRIC)
      fabric_scenarios();
    if (test_kind == TEST_RESET_FABRIC || test_kind == TEST_FABRIC_CUT)
      cut_scenarios();
    if (test_kind == TEST_SATURATED)
      saturated_scenarios();
    if (with_resets())
      stop_stream_after_pair();

    step = "end of stream";
    while (stream_position < stream_stop || injected.size() > 0 || (offer_active && !take_pending))
      @(negedge clk_core);

    // Subbands are solved in pairs counted from the last core reset.
    required = packet_count;
    if (with_resets()) begin
      sent = ordinal_at(stream_stop);
      required = segment_start + 2 * ((sent - segment_start) / 2);
    end
    step = $sformatf("packets up to %0d", required);
    while (next_required() < required || packet_position != 0)
      @(negedge clk_fabric);

    step = "drain";
    wait_core_cycles(DRAIN_CYCLES);
    if (packet_position != 0)
      fail($sformatf("packet %0d left open at beat %0d", packet_ordinal, packet_position));
    if (abort_expected)
      fail("abort beat still owed at the end");
    if (unknown_owed.size() > 0)
      fail($sformatf("unknown_beat of tag %08h never reported", unknown_owed[0]));

    $display("%0d packets complete, %0d cut, %0d aborts, %0d status packets with events %04h (expected %04h)",
             packets_complete, packets_cut, aborts_seen, status_packets, status_events, expected_events);
    if (with_resets()) begin
      if ((status_events & ~expected_events) != '0)
        fail("status events that the stream does not cause");
    end
    else begin
      if (packets_complete != packet_count)
        fail($sformatf("%0d packets received, %0d expected", packets_complete, packet_count));
      if (status_events != expected_events)
        fail("status events differ from the expected");
    end

    if (test_kind == TEST_WORKLOAD) begin
      check_tile_balance();
      print_figures();
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Separate processes rather than fork and join, whose state the split
  // C++ functions of the sign-off build lose
  bit setup_done = 1'b0;

  initial begin
    setup();
    setup_done = 1'b1;
    control();
  end

  initial begin
    wait (setup_done);
    core_clock();
  end

  initial begin
    wait (setup_done);
    fabric_clock();
  end

  initial begin
    wait (setup_done);
    core_side();
  end

  initial begin
    wait (setup_done);
    fabric_side();
  end

endmodule
