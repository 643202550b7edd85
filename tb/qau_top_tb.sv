// Self-checking testbench of qau_top, driven from the vectors in tests/cases
`timescale 1ns/1ps

module qau_top_tb;

  import qau_pkg::SUBBANDS;

  localparam int SLICES = 8;
  localparam int DEPTH = 8192;
  localparam int WORD_BITS = 768;
  localparam int LATENCY = 10;
  localparam int LATENCY_LIMIT = 13;
  localparam int ROUND_SIZE = 1024;
  localparam int ROUND_LIMIT = 1037;
  localparam int GCFG_LATENCY = 3;
  localparam int RESET_SETTLE = 3;
  localparam int OPENING_SETTLE = 8;
  localparam int RELEASE_DROPPED = 3;
  localparam int SLOT_DELIVERY = 10;
  localparam int SLOT_ACCEPT_EDGE = 3;
  localparam int PHASE_SEARCH = 22;
  localparam int PHASE_BINS = 8;
  localparam longint TMG_HIGH_PS = 2034;
  localparam longint TMG_LOW_PS = 2035;
  localparam longint TMG_PERIOD_PS = TMG_HIGH_PS + TMG_LOW_PS;
  localparam longint TMG_EDGE_GUARD_PS = 10;
  localparam int COUNTERS = 128;
  localparam int DRAIN_CYCLES = 16;
  localparam int REPORT_LIMIT = 12;
  localparam int BASE_PERIOD_PS = 909;

  // stimulus word
  localparam int END_BIT = 0;
  localparam int END_SUBBANDS_LOW = 8;
  localparam int END_PERIOD_LOW = 16;
  localparam int REPEAT_LOW = 1;
  localparam int OP_LOW = 13;
  localparam int OP_A_LOW = 17;
  localparam int OP_B_LOW = 25;
  localparam int CORE_RST_BIT = 33;
  localparam int TEST_MODE_BIT = 34;
  localparam int PROBE_BIT = 35;
  localparam int GCFG_VALID_BIT = 36;
  localparam int GCFG_WRITE_BIT = 37;
  localparam int GCFG_ADDR_LOW = 38;
  localparam int GCFG_WDATA_LOW = 48;
  localparam int FB_BROADCAST_BIT = 112;
  localparam int FB_LOW = 113;
  localparam int FB_BITS = 81;

  // expected word, per slice a skip flag, a data skip flag, al_valid and al_data[66:4]
  localparam int GCFG_SKIP_BIT = 13;
  localparam int GCFG_DATA_SKIP_BIT = 14;
  localparam int GCFG_RVALID_BIT = 15;
  localparam int GCFG_RDATA_LOW = 16;
  localparam int AL_BROADCAST_BIT = 80;
  localparam int AL_LOW = 81;
  localparam int AL_BITS = 66;

  // tmg_clk operations
  localparam int OP_SLOT = 1;
  localparam int OP_SLOT_RESET = 2;
  localparam int OP_TMG_RESET = 3;
  localparam int OP_TMG_ASSERT = 4;
  localparam int OP_TMG_RELEASE = 5;

  localparam int STROBE_DROPPED = 0;
  localparam int STROBE_MUST = 1;
  localparam int STROBE_MAY = 2;

  // records
  localparam logic [2:0] KIND_ACK = 3'd1;
  localparam logic [2:0] KIND_TENT = 3'd2;
  localparam logic [2:0] KIND_QOS_WR = 3'd4;
  localparam logic [2:0] KIND_QOS_RD = 3'd5;
  localparam logic [2:0] KIND_ALLOC = 3'd1;
  localparam logic [2:0] KIND_QOS_RSP = 3'd5;

  // ports
  logic        core_clk;
  logic        tmg_clk;
  logic        core_rst_n = 1'b0;
  logic        tmg_rst_n = 1'b0;
  logic        tmg_slot = 1'b0;
  logic        fb_valid [SLICES];
  logic [79:0] fb_data [SLICES];
  logic        al_valid [SLICES];
  logic [79:0] al_data [SLICES];
  logic        gcfg_valid;
  logic        gcfg_write;
  logic [9:0]  gcfg_addr;
  logic [63:0] gcfg_wdata;
  logic        gcfg_rvalid;
  logic [63:0] gcfg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  qau_top dut (
    .fb0_valid   (fb_valid[0]),
    .fb0_data    (fb_data[0]),
    .fb1_valid   (fb_valid[1]),
    .fb1_data    (fb_data[1]),
    .fb2_valid   (fb_valid[2]),
    .fb2_data    (fb_data[2]),
    .fb3_valid   (fb_valid[3]),
    .fb3_data    (fb_data[3]),
    .fb4_valid   (fb_valid[4]),
    .fb4_data    (fb_data[4]),
    .fb5_valid   (fb_valid[5]),
    .fb5_data    (fb_data[5]),
    .fb6_valid   (fb_valid[6]),
    .fb6_data    (fb_data[6]),
    .fb7_valid   (fb_valid[7]),
    .fb7_data    (fb_data[7]),
    .al0_valid   (al_valid[0]),
    .al0_data    (al_data[0]),
    .al1_valid   (al_valid[1]),
    .al1_data    (al_data[1]),
    .al2_valid   (al_valid[2]),
    .al2_data    (al_data[2]),
    .al3_valid   (al_valid[3]),
    .al3_data    (al_data[3]),
    .al4_valid   (al_valid[4]),
    .al4_data    (al_data[4]),
    .al5_valid   (al_valid[5]),
    .al5_data    (al_data[5]),
    .al6_valid   (al_valid[6]),
    .al6_data    (al_data[6]),
    .al7_valid   (al_valid[7]),
    .al7_data    (al_data[7]),
    .core_clk    (core_clk),
    .tmg_clk     (tmg_clk),
    .core_rst_n  (core_rst_n),
    .tmg_rst_n   (tmg_rst_n),
    .tmg_slot    (tmg_slot),
    .gcfg_valid  (gcfg_valid),
    .gcfg_write  (gcfg_write),
    .gcfg_addr   (gcfg_addr),
    .gcfg_wdata  (gcfg_wdata),
    .gcfg_rvalid (gcfg_rvalid),
    .gcfg_rdata  (gcfg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real period_ns;
  longint period_ps = 909;
  longint half_ps = 454;
  longint tmg_phase_ps = 1;

  initial begin : core_clock
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    half_ps = period_ps / 2;
    core_clk = 1'b0;
    forever begin
      #(half_ps * 1.0e-3);
      core_clk = 1'b1;
      #((period_ps - half_ps) * 1.0e-3);
      core_clk = 1'b0;
    end
  end

  // tmg_clk starts at a phase that follows the seed unless +tmg_phase_ps gives it
  initial begin : tmg_clock
    tmg_phase_ps = 1 + longint'($urandom_range(32'(TMG_PERIOD_PS - 1)));
    void'($value$plusargs("tmg_phase_ps=%d", tmg_phase_ps));
    if (tmg_phase_ps < 1 || tmg_phase_ps > TMG_PERIOD_PS) begin
      tmg_phase_ps = 1 + (tmg_phase_ps % TMG_PERIOD_PS + TMG_PERIOD_PS) % TMG_PERIOD_PS;
    end
    tmg_clk = 1'b0;
    #(tmg_phase_ps * 1.0e-3);
    forever begin
      tmg_clk = 1'b1;
      #(TMG_HIGH_PS * 1.0e-3);
      tmg_clk = 1'b0;
      #(TMG_LOW_PS * 1.0e-3);
    end
  end

  // $realtime goes through a real variable because Verilator truncates it to
  // whole nanoseconds when it stands inside a larger expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint edge_ps(input int edge_index);
    return half_ps + longint'(edge_index) * period_ps;
  endfunction

  // first core_clk edge strictly after a time, and last edge at or before it
  function automatic int edge_after(input longint time_ps);
    if (time_ps < half_ps) begin
      return 0;
    end
    return int'((time_ps - half_ps) / period_ps) + 1;
  endfunction

  function automatic int edge_until(input longint time_ps);
    return int'((time_ps - half_ps) / period_ps);
  endfunction

  function automatic int phase_bin(input longint sample_ps);
    longint lead;
    lead = edge_ps(edge_after(sample_ps)) - sample_ps;
    return int'((lead * PHASE_BINS - 1) / period_ps);
  endfunction

  // vectors
  logic [WORD_BITS-1:0] raw [DEPTH];
  logic [WORD_BITS-1:0] stimulus [DEPTH];
  logic [WORD_BITS-1:0] expected [DEPTH];
  logic [63:0]          sums_expected [COUNTERS];
  int                   edge_count = 0;
  int                   vector_subbands;
  int                   vector_period_ps;
  string                test_name;

  // per-edge facts of the reset sequence
  logic blocked [DEPTH];
  logic unjudged [DEPTH];
  logic reset_start [DEPTH];
  logic read_accepted [DEPTH];
  int   reset_lows [$];
  int   reset_highs [$];

  // records in flight per slice, oldest first
  typedef struct packed {
    int unsigned edge_index;
    logic [2:0]  kind;
    logic [9:0]  channel;
    logic        round_end;
    int unsigned round_start;
  } pending_t;

  pending_t pending [SLICES][$];

  // rounds of back-to-back ACK and TENT, one a channel
  logic [1023:0] round_seen [SLICES];
  int unsigned   round_length [SLICES];
  int unsigned   round_start [SLICES];
  int unsigned   round_last_edge [SLICES];
  int unsigned   rounds_done;
  int unsigned   round_cycles_max;

  // probe channel and slot strobes
  logic        probe_have [SLICES];
  logic [19:0] probe_last [SLICES];
  int          probe_last_edge;
  int          probe_gbr;
  int          probe_stream;
  int          stream_first [$];
  int          stream_last [$];
  int          topup_previous [$];
  int          topup_edge [$];
  longint      strobe_ps [$];
  int          strobe_kind [$];
  int          phase_wanted [$];
  int          phase_got [$];
  int          tmg_edges_released = -1;
  logic        slot_may_lose = 1'b0;
  int          ops_issued = 0;
  int          ops_done = 0;
  int          op_code;
  int          op_a;
  int          op_b;

  // counters
  logic [63:0] sums_seen [COUNTERS];

  // results
  int unsigned expect_failures;
  int unsigned bench_failures;
  int unsigned outputs_seen;
  int unsigned responses_seen;
  int unsigned compared;
  int unsigned latency_max;
  logic        finished = 1'b0;

  task automatic report_expect(input int edge_index, input string field,
                               input logic [79:0] want, input logic [79:0] got);
    expect_failures++;
    if (expect_failures <= REPORT_LIMIT) begin
      $display("MISMATCH edge %0d %s: expected 0x%0h, got 0x%0h", edge_index, field, want, got);
    end
  endtask

  task automatic report_bench(input int edge_index, input string message);
    bench_failures++;
    if (bench_failures <= REPORT_LIMIT) begin
      $display("CHECK FAILED edge %0d: %s", edge_index, message);
    end
  endtask

  task automatic compare_field(input int edge_index, input string field,
                               input logic [79:0] want, input logic [79:0] got);
    if (got !== want) begin
      report_expect(edge_index, field, want, got);
    end
  endtask

  function automatic int counter_index(input logic [9:0] address);
    if (address >= 10'h100 && address < 10'h140) begin
      return int'(address) - 256;
    end
    if (address >= 10'h200 && address < 10'h240) begin
      return 64 + int'(address) - 512;
    end
    return -1;
  endfunction

  // load and expand the vectors
  task automatic load_vectors(output string failure);
    string       stimulus_file;
    string       expected_file;
    string       sums_file;
    string       set_suffix;
    int          set_period_ps;
    int          file;
    int          expect_count;
    int          repeat_count;
    logic [WORD_BITS-1:0] word;

    // One vector set per core_clk period, since the records are kept clear
    // of each slot strobe in edges worked out from the period. The 909 ps
    // set has no suffix. +vectors_ps loads another period's set.
    failure = "";
    set_period_ps = int'(period_ps);
    void'($value$plusargs("vectors_ps=%d", set_period_ps));
    set_suffix = set_period_ps == BASE_PERIOD_PS ? "" : $sformatf("_%0dps", set_period_ps);
    stimulus_file = {"tests/cases/top_", test_name, set_suffix, ".stim"};
    expected_file = {"tests/cases/top_", test_name, set_suffix, ".expect"};
    sums_file = {"tests/cases/top_", test_name, set_suffix, ".sums"};
    file = $fopen(stimulus_file, "r");
    if (file == 0) begin
      failure = $sformatf("no vector set for core_clk %0d ps: %s is missing", set_period_ps, stimulus_file);
      return;
    end
    $fclose(file);

    for (int i = 0; i < DEPTH; i++) begin
      raw[i] = '1;
    end
    $readmemh(stimulus_file, raw);
    edge_count = 0;
    vector_subbands = -1;
    for (int i = 0; i < DEPTH; i++) begin
      word = raw[i];
      if (word === '1) begin
        break;
      end
      if (word[END_BIT]) begin
        vector_subbands = int'(word[END_SUBBANDS_LOW +: 8]);
        vector_period_ps = int'(word[END_PERIOD_LOW +: 16]);
        if (vector_period_ps == 0) begin
          vector_period_ps = BASE_PERIOD_PS;
        end
        break;
      end
      repeat_count = int'(word[REPEAT_LOW +: 12]) + 1;
      word[REPEAT_LOW +: 12] = '0;
      if (word[FB_BROADCAST_BIT]) begin
        word[FB_BROADCAST_BIT] = 1'b0;
        for (int k = 1; k < SLICES; k++) begin
          word[FB_LOW + FB_BITS * k +: FB_BITS] = word[FB_LOW +: FB_BITS];
        end
      end
      for (int r = 0; r < repeat_count; r++) begin
        if (edge_count < DEPTH) begin
          stimulus[edge_count] = word;
        end
        edge_count++;
      end
    end
    if (vector_subbands < 0) begin
      failure = $sformatf("%s holds no vectors or no end marker", stimulus_file);
      return;
    end
    if (edge_count > DEPTH - DRAIN_CYCLES) begin
      failure = $sformatf("%s has %0d cycles, the bench holds %0d", stimulus_file, edge_count, DEPTH - DRAIN_CYCLES);
      return;
    end
    if (vector_subbands != SUBBANDS) begin
      failure = $sformatf("%s was made for SUBBANDS = %0d, the design has %0d", stimulus_file, vector_subbands, SUBBANDS);
      return;
    end

    for (int i = 0; i < DEPTH; i++) begin
      raw[i] = '1;
    end
    $readmemh(expected_file, raw);
    expect_count = 0;
    for (int i = 0; i < DEPTH; i++) begin
      word = raw[i];
      if (word[END_BIT] !== 1'b0) begin
        break;
      end
      repeat_count = int'(word[REPEAT_LOW +: 12]) + 1;
      word[REPEAT_LOW +: 12] = '0;
      if (word[AL_BROADCAST_BIT]) begin
        word[AL_BROADCAST_BIT] = 1'b0;
        for (int k = 1; k < SLICES; k++) begin
          word[AL_LOW + AL_BITS * k +: AL_BITS] = word[AL_LOW +: AL_BITS];
        end
      end
      for (int r = 0; r < repeat_count; r++) begin
        if (expect_count < DEPTH) begin
          expected[expect_count] = word;
        end
        expect_count++;
      end
    end
    if (expect_count != edge_count) begin
      failure = $sformatf("%s covers %0d cycles, the stimulus %0d", expected_file, expect_count, edge_count);
      return;
    end

    for (int i = 0; i < COUNTERS; i++) begin
      sums_expected[i] = '1;
    end
    $readmemh(sums_file, sums_expected);
    for (int i = 0; i < COUNTERS; i++) begin
      if (sums_expected[i] === '1) begin
        failure = $sformatf("%s is short or missing", sums_file);
        return;
      end
    end
  endtask

  // when each reset starts and ends, and which transfers it drops
  task automatic plan_resets();
    int low;

    low = -1;
    for (int e = 0; e < DEPTH; e++) begin
      blocked[e] = 1'b0;
      unjudged[e] = 1'b0;
      reset_start[e] = 1'b0;
      read_accepted[e] = 1'b0;
    end
    reset_lows.delete();
    reset_highs.delete();
    for (int e = 0; e < edge_count; e++) begin
      if (stimulus[e][CORE_RST_BIT] && low < 0) begin
        low = e;
        reset_start[e] = 1'b1;
      end
      if (!stimulus[e][CORE_RST_BIT] && low >= 0) begin
        reset_lows.push_back(low);
        reset_highs.push_back(e);
        low = -1;
      end
    end
    if (low >= 0) begin
      reset_lows.push_back(low);
      reset_highs.push_back(DEPTH);
    end

    // Nothing is judged before the first reset has acted. Later resets leave
    // only the outputs of the first three edges after core_rst_n falls open.
    for (int e = 0; e < DEPTH; e++) begin
      unjudged[e] = reset_lows.size() == 0 || e < reset_lows[0] + OPENING_SETTLE;
    end
    foreach (reset_lows[i]) begin
      for (int e = reset_lows[i]; e < DEPTH && e <= reset_highs[i] + RELEASE_DROPPED; e++) begin
        blocked[e] = 1'b1;
      end
      for (int e = reset_lows[i]; e < DEPTH && e < reset_lows[i] + RESET_SETTLE; e++) begin
        unjudged[e] = 1'b1;
      end
    end
    for (int e = 0; e < edge_count; e++) begin
      read_accepted[e] = stimulus[e][GCFG_VALID_BIT] && !stimulus[e][GCFG_WRITE_BIT] && !blocked[e];
    end
  endtask

  task automatic drive_word(input int edge_index);
    logic [WORD_BITS-1:0] word;

    if (edge_index < edge_count) begin
      word = stimulus[edge_index];
    end else begin
      word = '0;
      word[CORE_RST_BIT] = !core_rst_n;
      word[TEST_MODE_BIT] = test_mode;
    end
    for (int k = 0; k < SLICES; k++) begin
      fb_data[k] = word[FB_LOW + FB_BITS * k +: 80];
      fb_valid[k] = word[FB_LOW + FB_BITS * k + 80];
    end
    gcfg_valid = word[GCFG_VALID_BIT];
    gcfg_write = word[GCFG_WRITE_BIT];
    gcfg_addr = word[GCFG_ADDR_LOW +: 10];
    gcfg_wdata = word[GCFG_WDATA_LOW +: 64];
    core_rst_n = !word[CORE_RST_BIT];
    test_mode = word[TEST_MODE_BIT];

    if (word[OP_LOW +: 4] != 4'd0) begin
      if (ops_issued != ops_done) begin
        report_bench(edge_index, "tmg operation while the last one still runs");
      end
      op_code = int'(word[OP_LOW +: 4]);
      op_a = int'(word[OP_A_LOW +: 8]);
      op_b = int'(word[OP_B_LOW +: 8]);
      ops_issued++;
    end
  endtask

  // expected outputs of the cycle launched by this edge
  task automatic compare_expected(input int edge_index);
    logic [WORD_BITS-1:0] word;
    logic [AL_BITS-1:0]   slot;
    logic [79:0]          want;
    logic [79:0]          got;
    string                name;

    word = expected[edge_index];
    for (int k = 0; k < SLICES; k++) begin
      slot = word[AL_LOW + AL_BITS * k +: AL_BITS];
      if (slot[0]) begin
        continue;
      end
      compared++;
      name = $sformatf("al%0d", k);
      compare_field(edge_index, {name, "_valid"}, 80'(slot[2]), 80'(al_valid[k]));
      if (!slot[2] || slot[1] || al_valid[k] !== 1'b1) begin
        continue;
      end

      // type and channel are checked against the record in flight
      want = 80'(slot[AL_BITS-1:3]) << 4;
      got = al_data[k];
      if (got[79:77] == KIND_QOS_RSP) begin
        compare_field(edge_index, {name, " qos_rsp.gbr"}, 80'(want[66:47]), 80'(got[66:47]));
        compare_field(edge_index, {name, " qos_rsp.mbr"}, 80'(want[46:27]), 80'(got[46:27]));
        compare_field(edge_index, {name, " qos_rsp.budget"}, 80'(want[26:11]), 80'(got[26:11]));
        compare_field(edge_index, {name, " qos_rsp.shift"}, 80'(want[10:7]), 80'(got[10:7]));
        compare_field(edge_index, {name, " qos_rsp.priority"}, 80'(want[6:4]), 80'(got[6:4]));
      end else begin
        compare_field(edge_index, {name, " alloc.priority"}, 80'(want[66:64]), 80'(got[66:64]));
        compare_field(edge_index, {name, " alloc.best_subband"}, 80'(want[63:60]), 80'(got[63:60]));
        compare_field(edge_index, {name, " alloc.best_weight"}, 80'(want[59:49]), 80'(got[59:49]));
        compare_field(edge_index, {name, " alloc.second_subband"}, 80'(want[48:45]), 80'(got[48:45]));
        compare_field(edge_index, {name, " alloc.second_weight"}, 80'(want[44:34]), 80'(got[44:34]));
        compare_field(edge_index, {name, " alloc.eligible"}, 80'(want[33:14]), 80'(got[33:14]));
      end
    end

    if (!word[GCFG_SKIP_BIT]) begin
      compare_field(edge_index, "gcfg_rvalid", 80'(word[GCFG_RVALID_BIT]), 80'(gcfg_rvalid));
      if (!word[GCFG_DATA_SKIP_BIT]) begin
        compare_field(edge_index, "gcfg_rdata", 80'(word[GCFG_RDATA_LOW +: 64]), 80'(gcfg_rdata));
      end
    end
  endtask

  // slot top-ups seen on the probe channel, the same in every slice
  task automatic follow_probe(input int edge_index);
    int          source;
    logic [79:0] record;
    int          eligible;
    int          step;

    source = edge_index - LATENCY;
    if (source < 0 || source >= edge_count || !stimulus[source][PROBE_BIT] || blocked[source]) begin
      return;
    end
    record = stimulus[source][FB_LOW +: 80];

    if (record[79:77] == KIND_QOS_WR) begin
      probe_gbr = int'(record[66:47]);
      for (int k = 0; k < SLICES; k++) begin
        probe_have[k] = 1'b0;
      end
      probe_stream++;
      return;
    end
    if (record[79:77] != KIND_TENT) begin
      for (int k = 0; k < SLICES; k++) begin
        probe_have[k] = 1'b0;
      end
      return;
    end

    for (int k = 0; k < SLICES; k++) begin
      if (al_valid[k] !== 1'b1) begin
        return;
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (al_data[k] !== al_data[0]) begin
        report_bench(edge_index, $sformatf("probe output of slice %0d differs from slice 0: 0x%0h against 0x%0h",
                                           k, al_data[k], al_data[0]));
      end
      eligible = int'(al_data[k][33:14]);
      if (probe_have[k]) begin
        step = eligible + int'(record[66:47]) - int'(probe_last[k]);
        if (step != 0 && step != probe_gbr) begin
          report_bench(edge_index, $sformatf("probe eligible of slice %0d moved from %0d to %0d, not by one top-up of %0d",
                                             k, probe_last[k], eligible, probe_gbr));
        end
        if (k == 0 && step == probe_gbr && probe_gbr != 0) begin
          topup_previous.push_back(probe_last_edge);
          topup_edge.push_back(source);
        end
      end
      probe_have[k] = 1'b1;
      probe_last[k] = al_data[k][33:14];
    end
    probe_last_edge = source;

    while (stream_first.size() <= probe_stream) begin
      stream_first.push_back(source);
      stream_last.push_back(source);
    end
    stream_last[probe_stream] = source;
  endtask

  // outputs launched by this edge
  task automatic check_outputs(input int edge_index);
    pending_t    record;
    int unsigned latency;
    int          request;
    int          index;

    if (reset_start[edge_index]) begin
      for (int k = 0; k < SLICES; k++) begin
        pending[k].delete();
        probe_have[k] = 1'b0;
        round_length[k] = 0;
      end
      probe_stream++;
      for (int i = 0; i < COUNTERS; i++) begin
        sums_seen[i] = '0;
      end
    end
    if (unjudged[edge_index]) begin
      return;
    end

    if (edge_index < edge_count) begin
      compare_expected(edge_index);
    end

    for (int k = 0; k < SLICES; k++) begin
      if ($isunknown(al_valid[k])) begin
        report_bench(edge_index, $sformatf("al%0d_valid unknown", k));
        continue;
      end
      if (!al_valid[k]) begin
        if (al_data[k] !== 80'd0) begin
          report_bench(edge_index, $sformatf("al%0d_data 0x%0h while al%0d_valid is low", k, al_data[k], k));
        end
        if (pending[k].size() > 0 && edge_index - int'(pending[k][0].edge_index) > LATENCY_LIMIT) begin
          report_bench(edge_index, $sformatf("slice %0d: no output for the record of edge %0d within %0d cycles",
                                             k, pending[k][0].edge_index, LATENCY_LIMIT));
          void'(pending[k].pop_front());
        end
        continue;
      end

      if ($isunknown(al_data[k])) begin
        report_bench(edge_index, $sformatf("al%0d_data has unknown bits: 0x%0h", k, al_data[k]));
      end
      if (pending[k].size() == 0) begin
        report_bench(edge_index, $sformatf("al%0d output with no record in flight", k));
        continue;
      end
      record = pending[k].pop_front();
      latency = edge_index - record.edge_index;
      outputs_seen++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency != LATENCY) begin
        report_bench(edge_index, $sformatf("slice %0d: latency %0d for the record of edge %0d, specified %0d, limit %0d",
                                           k, latency, record.edge_index, LATENCY, LATENCY_LIMIT));
      end
      if (al_data[k][76:67] != record.channel) begin
        report_bench(edge_index, $sformatf("slice %0d: output channel %0d, record channel %0d",
                                           k, al_data[k][76:67], record.channel));
      end
      if (al_data[k][79:77] != (record.kind == KIND_QOS_RD ? KIND_QOS_RSP : KIND_ALLOC)) begin
        report_bench(edge_index, $sformatf("slice %0d: output type %0d for a record of type %0d",
                                           k, al_data[k][79:77], record.kind));
      end
      if (al_data[k][79:77] == KIND_ALLOC ? al_data[k][13:0] != 14'd0 : al_data[k][3:0] != 4'd0) begin
        report_bench(edge_index, $sformatf("al%0d_data 0x%0h has spare bits set", k, al_data[k]));
      end
      if (record.round_end) begin
        rounds_done++;
        if (edge_index - record.round_start + 1 > round_cycles_max) begin
          round_cycles_max = edge_index - record.round_start + 1;
        end
      end
    end

    follow_probe(edge_index);

    // gcfg responses
    request = edge_index - GCFG_LATENCY;
    if ($isunknown(gcfg_rvalid)) begin
      report_bench(edge_index, "gcfg_rvalid unknown");
    end else if (!gcfg_rvalid) begin
      if (gcfg_rdata !== 64'd0) begin
        report_bench(edge_index, $sformatf("gcfg_rdata 0x%0h while gcfg_rvalid is low", gcfg_rdata));
      end
      if (request >= 0 && request < edge_count && read_accepted[request] && !unjudged[request]) begin
        report_bench(edge_index, $sformatf("no response %0d cycles after the read of edge %0d", GCFG_LATENCY, request));
      end
    end else begin
      responses_seen++;
      if (request < 0 || request >= edge_count || !read_accepted[request]) begin
        report_bench(edge_index, $sformatf("gcfg response %0d cycles after no accepted read", GCFG_LATENCY));
      end else begin
        index = counter_index(stimulus[request][GCFG_ADDR_LOW +: 10]);
        if (index >= 0) begin
          sums_seen[index] += gcfg_rdata;
        end
      end
    end
  endtask

  // bookkeeping of the records sampled at this edge
  task automatic account_inputs(input int edge_index);
    logic [79:0] data;
    pending_t    record;

    if (edge_index >= edge_count || blocked[edge_index]) begin
      return;
    end
    for (int k = 0; k < SLICES; k++) begin
      data = stimulus[edge_index][FB_LOW + FB_BITS * k +: 80];
      if (!stimulus[edge_index][FB_LOW + FB_BITS * k + 80] || !(data[79:77] inside {KIND_ACK, KIND_TENT, KIND_QOS_RD})) begin
        round_length[k] = 0;
        continue;
      end
      record = '0;
      record.edge_index = edge_index;
      record.kind = data[79:77];
      record.channel = data[76:67];

      if (data[79:77] == KIND_QOS_RD) begin
        round_length[k] = 0;
      end else begin
        if (round_length[k] == 0 || edge_index != round_last_edge[k] + 1 || round_seen[k][data[76:67]]) begin
          round_seen[k] = '0;
          round_start[k] = edge_index;
          round_length[k] = 0;
        end
        round_seen[k][data[76:67]] = 1'b1;
        round_length[k]++;
        round_last_edge[k] = edge_index;
        if (round_length[k] == ROUND_SIZE) begin
          record.round_end = 1'b1;
          record.round_start = round_start[k];
          round_length[k] = 0;
        end
      end
      pending[k].push_back(record);
    end
  endtask

  // tmg_clk side: pulses and resets asked for by the vectors
  function automatic longint clear_of_tmg_edge(input longint time_ps);
    longint offset;
    offset = ((time_ps - tmg_phase_ps) % TMG_PERIOD_PS + TMG_PERIOD_PS) % TMG_PERIOD_PS;
    if (offset < TMG_EDGE_GUARD_PS) begin
      return time_ps + TMG_EDGE_GUARD_PS - offset;
    end
    if (offset > TMG_PERIOD_PS - TMG_EDGE_GUARD_PS) begin
      return time_ps + TMG_PERIOD_PS - offset + TMG_EDGE_GUARD_PS;
    end
    return time_ps;
  endfunction

  task automatic assert_tmg_reset(input longint at_ps);
    longint start_ps;
    start_ps = clear_of_tmg_edge(at_ps);
    if (start_ps > now_ps()) begin
      #((start_ps - now_ps()) * 1.0e-3);
    end
    tmg_rst_n = 1'b0;
  endtask

  task automatic slot_pulse_at_next_edge();
    @(negedge tmg_clk);
    tmg_slot = 1'b1;
    @(posedge tmg_clk);
    @(negedge tmg_clk);
    tmg_slot = 1'b0;
  endtask

  // held for some tmg_clk edges, then released with a pulse at an edge after it
  task automatic release_tmg_reset(input int held_edges, input int pulse_edge);
    repeat (held_edges) @(posedge tmg_clk);
    @(negedge tmg_clk);
    tmg_rst_n = 1'b1;
    if (pulse_edge > 0) begin
      repeat (pulse_edge) @(posedge tmg_clk);
      slot_pulse_at_next_edge();
    end
  endtask

  task automatic slot_pulse(input int wanted_bin, input logic may_lose);
    int tries;

    tries = 0;
    forever begin
      @(negedge tmg_clk);
      if (wanted_bin == 0 || phase_bin(now_ps() + TMG_LOW_PS) == wanted_bin - 1) begin
        break;
      end
      tries++;
      if (tries > PHASE_SEARCH) begin
        break;
      end
    end
    if (wanted_bin > 0) begin
      phase_wanted.push_back(wanted_bin - 1);
      phase_got.push_back(phase_bin(now_ps() + TMG_LOW_PS));
    end
    slot_may_lose = may_lose;
    tmg_slot = 1'b1;
    @(posedge tmg_clk);
  endtask

  // tmg reset started within a given core_clk cycle after the edge that took the pulse
  task automatic slot_pulse_then_reset(input int cycle, input int held_edges);
    longint sample_ps;

    slot_pulse(0, 1'b1);
    sample_ps = now_ps();
    fork
      begin
        @(negedge tmg_clk);
        tmg_slot = 1'b0;
        slot_may_lose = 1'b0;
      end
      assert_tmg_reset(sample_ps + longint'(cycle) * period_ps + half_ps);
    join
    release_tmg_reset(held_edges, 0);
  endtask

  initial begin : tmg_sequencer
    forever begin
      wait (ops_issued > ops_done);
      case (op_code)
        OP_SLOT: begin
          slot_pulse(op_a, 1'b0);
          @(negedge tmg_clk);
          tmg_slot = 1'b0;
        end
        OP_SLOT_RESET: begin
          slot_pulse_then_reset(op_a, op_b);
        end
        OP_TMG_RESET: begin
          assert_tmg_reset(now_ps());
          release_tmg_reset(op_a, op_b);
        end
        OP_TMG_ASSERT: begin
          assert_tmg_reset(now_ps());
        end
        OP_TMG_RELEASE: begin
          release_tmg_reset(0, op_b);
        end
        default: begin
          report_bench(-1, $sformatf("unknown tmg operation %0d", op_code));
        end
      endcase
      ops_done++;
    end
  end

  // every pulse as tmg_clk samples it
  always @(posedge tmg_clk) begin
    if (!tmg_rst_n) begin
      tmg_edges_released = -1;
    end else if (tmg_edges_released < 1000) begin
      tmg_edges_released++;
    end
    if (tmg_slot) begin
      strobe_ps.push_back(now_ps());
      if (!tmg_rst_n || tmg_edges_released < SLOT_ACCEPT_EDGE) begin
        strobe_kind.push_back(STROBE_DROPPED);
      end else begin
        strobe_kind.push_back(slot_may_lose ? STROBE_MAY : STROBE_MUST);
      end
    end
  end

  // each top-up must come from one strobe within its delivery window
  task automatic judge_strobes();
    int first [$];
    int last [$];
    int hits [$];
    int kind;
    int found;
    logic observed;
    int must_count;
    int may_count;
    int dropped_count;
    int delivered_may;
    int phases_hit_count;
    logic [PHASE_BINS-1:0] phases_hit;
    logic show_strobes;

    show_strobes = $test$plusargs("show_strobes");

    foreach (strobe_ps[i]) begin
      first.push_back(edge_after(strobe_ps[i]));
      last.push_back(edge_until(strobe_ps[i] + longint'(SLOT_DELIVERY) * period_ps));
      hits.push_back(0);
    end

    foreach (topup_edge[j]) begin
      found = -1;
      foreach (strobe_ps[i]) begin
        if (strobe_kind[i] != STROBE_DROPPED && first[i] <= topup_edge[j] - 1 && last[i] >= topup_previous[j]) begin
          if (found < 0 || hits[found] > 0) begin
            found = i;
          end
        end
      end
      if (found < 0) begin
        report_bench(topup_edge[j], $sformatf("probe topped up between edges %0d and %0d with no strobe in reach",
                                              topup_previous[j], topup_edge[j]));
      end else begin
        hits[found]++;
      end
    end

    must_count = 0;
    may_count = 0;
    dropped_count = 0;
    delivered_may = 0;
    phases_hit = '0;
    foreach (strobe_ps[i]) begin
      kind = strobe_kind[i];
      foreach (reset_lows[r]) begin
        if (kind == STROBE_MUST && first[i] <= reset_highs[r] + RELEASE_DROPPED && last[i] >= reset_lows[r]) begin
          kind = STROBE_MAY;
        end
      end
      if (show_strobes) begin
        $display("strobe at %0d ps: kind %0d, phase bin %0d, edges %0d to %0d, seen %0d times",
                 strobe_ps[i], kind, phase_bin(strobe_ps[i]), first[i], last[i], hits[i]);
      end
      observed = 1'b0;
      foreach (stream_first[s]) begin
        if (stream_first[s] <= first[i] && stream_last[s] > last[i]) begin
          observed = 1'b1;
        end
      end
      case (kind)
        STROBE_MUST: begin
          must_count++;
          phases_hit[phase_bin(strobe_ps[i])] = 1'b1;
          if (observed && hits[i] != 1) begin
            report_bench(first[i], $sformatf("strobe sampled at %0d ps seen %0d times on the probe, expected once",
                                             strobe_ps[i], hits[i]));
          end
          if (!observed && test_name == "slot_crossing") begin
            report_bench(first[i], $sformatf("strobe sampled at %0d ps falls outside the probe stream", strobe_ps[i]));
          end
        end
        STROBE_MAY: begin
          may_count++;
          delivered_may += hits[i];
          if (hits[i] > 1) begin
            report_bench(first[i], $sformatf("strobe sampled at %0d ps next to a reset delivered %0d times",
                                             strobe_ps[i], hits[i]));
          end
        end
        default: begin
          dropped_count++;
        end
      endcase
    end

    foreach (phase_wanted[i]) begin
      if (phase_got[i] != phase_wanted[i]) begin
        report_bench(-1, $sformatf("no tmg_clk edge in phase bin %0d within %0d cycles", phase_wanted[i], PHASE_SEARCH));
      end
    end
    phases_hit_count = $countones(phases_hit);
    $display("slot strobes: %0d delivered once as required, %0d next to a reset (%0d of them delivered), %0d dropped as required",
             must_count, may_count, delivered_may, dropped_count);
    $display("probe top-ups %0d, tmg_clk phase %0d ps, phase bins of the required strobes %0d of %0d",
             topup_edge.size(), tmg_phase_ps, phases_hit_count, PHASE_BINS);
  endtask

  task automatic finish_run(input string reason);
    finished = 1'b1;
    if (reason != "") begin
      $display("BENCH FAIL: %s", reason);
      $error("top bench failed: %s", reason);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // main sequence
  initial begin : main_sequence
    string failure;

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    gcfg_valid = 1'b0;
    gcfg_write = 1'b0;
    gcfg_addr = '0;
    gcfg_wdata = '0;
    for (int k = 0; k < SLICES; k++) begin
      fb_valid[k] = 1'b0;
      fb_data[k] = '0;
      pending[k].delete();
      round_seen[k] = '0;
      round_length[k] = 0;
      round_start[k] = 0;
      round_last_edge[k] = 0;
      probe_have[k] = 1'b0;
      probe_last[k] = '0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      sums_seen[i] = '0;
    end
    rounds_done = 0;
    round_cycles_max = 0;
    probe_last_edge = 0;
    probe_gbr = 0;
    probe_stream = 0;
    expect_failures = 0;
    bench_failures = 0;
    outputs_seen = 0;
    responses_seen = 0;
    compared = 0;
    latency_max = 0;
    op_code = 0;
    op_a = 0;
    op_b = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      finish_run("no +test=NAME given");
    end
    load_vectors(failure);
    if (failure != "") begin
      finish_run(failure);
    end
    // A set keeps records clear of each slot strobe in core_clk cycles
    // worked out for its own period, so another period would misplace them.
    if (period_ps * 100 < vector_period_ps * 99 || period_ps * 100 > vector_period_ps * 101) begin
      finish_run($sformatf("core_clk of %0d ps, the vectors are made for %0d ps", period_ps, vector_period_ps));
    end
    plan_resets();
    $display("test %s: %0d cycles, core_clk %0d ps, tmg_clk phase %0d ps", test_name, edge_count, period_ps, tmg_phase_ps);

    // each word is driven half a period before the edge that samples it
    drive_word(0);
    for (int edge_index = 0; edge_index < edge_count + DRAIN_CYCLES; edge_index++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      check_outputs(edge_index);
      account_inputs(edge_index);
      drive_word(edge_index + 1);
    end

    // end of run
    for (int k = 0; k < SLICES; k++) begin
      if (pending[k].size() > 0) begin
        report_bench(edge_count, $sformatf("slice %0d: %0d records never produced an output", k, pending[k].size()));
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (sums_seen[i] !== sums_expected[i]) begin
        report_bench(edge_count, $sformatf("%s counter of slice %0d class %0d: reads add up to %0d, events to %0d",
                                           i < 64 ? "served-byte" : "violation", (i % 64) / 8, i % 8,
                                           sums_seen[i], sums_expected[i]));
      end
    end
    if (outputs_seen == 0 || responses_seen == 0) begin
      report_bench(edge_count, "no output record or no gcfg response was seen");
    end
    if (test_name == "workload" && rounds_done < 2 * SLICES) begin
      report_bench(edge_count, $sformatf("only %0d complete rounds of %0d records", rounds_done, ROUND_SIZE));
    end
    if (round_cycles_max > ROUND_LIMIT) begin
      report_bench(edge_count, $sformatf("a round took %0d cycles, limit %0d", round_cycles_max, ROUND_LIMIT));
    end
    judge_strobes();

    $display("FIGURE latency_cycles %0d", latency_max);
    if (rounds_done > 0) begin
      $display("rounds %0d", rounds_done);
      $display("FIGURE round_cycles %0d", round_cycles_max);
    end
    if (test_name == "counters") begin
      $display("counter saturation is not reached: it takes 2^32 violations or 2^48 bytes");
    end
    $display("outputs %0d, gcfg responses %0d, compared against the vectors %0d, mismatches %0d, failed checks %0d",
             outputs_seen, responses_seen, compared, expect_failures, bench_failures);

    failure = "";
    if (expect_failures > 0 || bench_failures > 0) begin
      failure = $sformatf("%0d mismatches, %0d failed checks", expect_failures, bench_failures);
    end
    finish_run(failure);
  end

  // watchdog
  initial begin
    wait (edge_count > 0);
    #((edge_count + DRAIN_CYCLES + 200) * period_ns * 2.0);
    if (!finished) begin
      finish_run("watchdog: the run did not finish");
    end
  end

endmodule
