// Self-checking testbench of one qau_slice, driven from the vectors in tests/cases
`timescale 1ns/1ps

module qau_slice_tb;

  import qau_pkg::SUBBANDS;

  localparam int DEPTH = 16384;
  localparam int LATENCY = 10;
  localparam int LATENCY_LIMIT = 11;
  localparam int ROUND_SIZE = 1024;
  localparam int DRAIN_CYCLES = 16;
  localparam int REPORT_LIMIT = 12;
  localparam int FULL_RESET_CYCLES = 256;

  // record types
  localparam logic [2:0] KIND_ACK = 3'd1;
  localparam logic [2:0] KIND_TENT = 3'd2;
  localparam logic [2:0] KIND_QOS_WR = 3'd4;
  localparam logic [2:0] KIND_QOS_RD = 3'd5;
  localparam logic [2:0] KIND_ALLOC = 3'd1;
  localparam logic [2:0] KIND_QOS_RSP = 3'd5;

  // slice ports
  logic        core_clk;
  logic        core_rst;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        fb_valid;
  logic [79:0] fb_data;
  logic        al_valid;
  logic [79:0] al_data;
  logic        bc_valid;
  logic [2:0]  bc_index;
  logic [17:0] bc_data;
  logic        bc_slot;
  logic        st_valid;
  logic [2:0]  st_class;
  logic [19:0] st_bytes;
  logic        st_late;

  qau_slice dut (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .fb_valid (fb_valid),
    .fb_data  (fb_data),
    .al_valid (al_valid),
    .al_data  (al_data),
    .bc_valid (bc_valid),
    .bc_index (bc_index),
    .bc_data  (bc_data),
    .bc_slot  (bc_slot),
    .st_valid (st_valid),
    .st_class (st_class),
    .st_bytes (st_bytes),
    .st_late  (st_late)
  );

  // clock
  real period_ns;
  int  period_ps;

  // vectors
  logic [107:0] stimulus [DEPTH];
  logic [107:0] expected [DEPTH];
  string        test_name;
  int           word_count;

  // records in flight, oldest first
  typedef struct packed {
    int unsigned edge_index;
    logic [2:0]  kind;
    logic [9:0]  channel;
    logic [19:0] acked;
    logic [23:0] buffered;
    logic [15:0] delay;
    logic        qos_known;
    logic [62:0] qos;
    logic        round_end;
    int unsigned round_start;
  } pending_t;

  pending_t pending [$];

  // QoS entries as written by QOS_WR, bits 66:4 of the record
  logic [62:0]   qos_shadow [1024];
  logic [1023:0] qos_known;
  int unsigned   reset_run;
  logic          reset_seen;
  logic          last_rst;

  // round tracking
  logic [1023:0] round_seen;
  int unsigned   round_length;
  int unsigned   round_start;
  int unsigned   round_last_edge;
  int unsigned   rounds_done;
  int unsigned   round_cycles_max;

  // results
  int unsigned expect_failures;
  int unsigned bench_failures;
  int unsigned outputs_seen;
  int unsigned latency_max;

  task automatic report_expect(input int unsigned edge_index, input string field,
                               input logic [79:0] want, input logic [79:0] got);
    expect_failures++;
    if (expect_failures <= REPORT_LIMIT) begin
      $display("MISMATCH edge %0d %s: expected 0x%0h, got 0x%0h", edge_index, field, want, got);
    end
  endtask

  task automatic report_bench(input int unsigned edge_index, input string message);
    bench_failures++;
    if (bench_failures <= REPORT_LIMIT) begin
      $display("CHECK FAILED edge %0d: %s", edge_index, message);
    end
  endtask

  task automatic compare_field(input int unsigned edge_index, input string field,
                               input logic [79:0] want, input logic [79:0] got);
    if (got !== want) begin
      report_expect(edge_index, field, want, got);
    end
  endtask

  // expected outputs of the cycle launched by this edge, field by field
  task automatic compare_expected(input int unsigned edge_index);
    logic [107:0] word;
    logic [79:0]  want;

    word = expected[edge_index];
    if (word[107] !== 1'b1) begin
      return;
    end

    want = word[105:26];
    compare_field(edge_index, "al_valid", 80'(word[106]), 80'(al_valid));
    if (word[106] === 1'b1 && want[79:77] == KIND_ALLOC) begin
      compare_field(edge_index, "alloc.type", 80'(want[79:77]), 80'(al_data[79:77]));
      compare_field(edge_index, "alloc.channel", 80'(want[76:67]), 80'(al_data[76:67]));
      compare_field(edge_index, "alloc.priority", 80'(want[66:64]), 80'(al_data[66:64]));
      compare_field(edge_index, "alloc.best_subband", 80'(want[63:60]), 80'(al_data[63:60]));
      compare_field(edge_index, "alloc.best_weight", 80'(want[59:49]), 80'(al_data[59:49]));
      compare_field(edge_index, "alloc.second_subband", 80'(want[48:45]), 80'(al_data[48:45]));
      compare_field(edge_index, "alloc.second_weight", 80'(want[44:34]), 80'(al_data[44:34]));
      compare_field(edge_index, "alloc.eligible", 80'(want[33:14]), 80'(al_data[33:14]));
      compare_field(edge_index, "alloc.spare", 80'(want[13:0]), 80'(al_data[13:0]));
    end else if (word[106] === 1'b1 && want[79:77] == KIND_QOS_RSP) begin
      compare_field(edge_index, "qos_rsp.type", 80'(want[79:77]), 80'(al_data[79:77]));
      compare_field(edge_index, "qos_rsp.channel", 80'(want[76:67]), 80'(al_data[76:67]));
      compare_field(edge_index, "qos_rsp.gbr", 80'(want[66:47]), 80'(al_data[66:47]));
      compare_field(edge_index, "qos_rsp.mbr", 80'(want[46:27]), 80'(al_data[46:27]));
      compare_field(edge_index, "qos_rsp.budget", 80'(want[26:11]), 80'(al_data[26:11]));
      compare_field(edge_index, "qos_rsp.shift", 80'(want[10:7]), 80'(al_data[10:7]));
      compare_field(edge_index, "qos_rsp.priority", 80'(want[6:4]), 80'(al_data[6:4]));
      compare_field(edge_index, "qos_rsp.spare", 80'(want[3:0]), 80'(al_data[3:0]));
    end else begin
      compare_field(edge_index, "al_data", want, al_data);
    end
    compare_field(edge_index, "st_valid", 80'(word[25]), 80'(st_valid));
    compare_field(edge_index, "st_class", 80'(word[24:22]), 80'(st_class));
    compare_field(edge_index, "st_bytes", 80'(word[21:2]), 80'(st_bytes));
    compare_field(edge_index, "st_late", 80'(word[1]), 80'(st_late));
  endtask

  // checks of our own, from the stimulus alone
  task automatic check_alloc(input int unsigned edge_index, input pending_t record);
    logic [19:0] eligible;
    logic [3:0]  best_subband;
    logic [3:0]  second_subband;
    logic [10:0] best_weight;
    logic [10:0] second_weight;
    logic [19:0] mbr;
    logic [15:0] budget;
    logic        late;

    eligible = al_data[33:14];
    best_subband = al_data[63:60];
    best_weight = al_data[59:49];
    second_subband = al_data[48:45];
    second_weight = al_data[44:34];
    mbr = record.qos[46-4:27-4];
    budget = record.qos[26-4:11-4];

    if (al_data[13:0] != 14'd0) begin
      report_bench(edge_index, $sformatf("ALLOC spare bits 0x%0h", al_data[13:0]));
    end
    if (best_subband >= 4'(SUBBANDS) || second_subband >= 4'(SUBBANDS)) begin
      report_bench(edge_index, $sformatf("subbands %0d and %0d, only %0d lanes", best_subband, second_subband, SUBBANDS));
    end
    if (best_subband == second_subband) begin
      report_bench(edge_index, $sformatf("best and second subband both %0d", best_subband));
    end
    if (second_weight > best_weight) begin
      report_bench(edge_index, $sformatf("second weight %0d above best weight %0d", second_weight, best_weight));
    end
    if (second_weight == best_weight && second_subband < best_subband) begin
      report_bench(edge_index, $sformatf("tie of weight %0d went to subband %0d over %0d", best_weight, best_subband, second_subband));
    end
    if (24'(eligible) > record.buffered) begin
      report_bench(edge_index, $sformatf("eligible %0d above buffered %0d", eligible, record.buffered));
    end

    // priority, MBR and budget are known only after a full reset or a QOS_WR
    if (record.qos_known) begin
      late = (budget != 16'd0) && (record.delay > budget);
      if (eligible > mbr) begin
        report_bench(edge_index, $sformatf("eligible %0d above MBR %0d", eligible, mbr));
      end
      if (al_data[66:64] != record.qos[6-4:4-4]) begin
        report_bench(edge_index, $sformatf("ALLOC priority %0d, entry holds %0d", al_data[66:64], record.qos[2:0]));
      end
      if (st_late !== late) begin
        report_bench(edge_index, $sformatf("st_late %b, delay %0d against budget %0d", st_late, record.delay, budget));
      end
    end

    if (st_valid !== 1'b1) begin
      report_bench(edge_index, "st_valid low in an ALLOC cycle");
    end else begin
      if (st_class !== al_data[66:64]) begin
        report_bench(edge_index, $sformatf("st_class %0d, ALLOC priority %0d", st_class, al_data[66:64]));
      end
      if (record.kind == KIND_ACK && st_bytes !== record.acked) begin
        report_bench(edge_index, $sformatf("st_bytes %0d, ACK carried %0d", st_bytes, record.acked));
      end
      if (record.kind == KIND_TENT && st_bytes !== 20'd0) begin
        report_bench(edge_index, $sformatf("st_bytes %0d for a TENT", st_bytes));
      end
    end
  endtask

  task automatic check_qos_response(input int unsigned edge_index, input pending_t record);
    if (al_data[3:0] != 4'd0) begin
      report_bench(edge_index, $sformatf("QOS_RSP spare bits 0x%0h", al_data[3:0]));
    end
    if (record.qos_known && al_data[66:4] !== record.qos) begin
      report_bench(edge_index, $sformatf("QOS_RSP entry 0x%0h, last written 0x%0h", al_data[66:4], record.qos));
    end
    if (st_valid !== 1'b0) begin
      report_bench(edge_index, "st_valid high in a QOS_RSP cycle");
    end
  endtask

  task automatic check_outputs(input int unsigned edge_index);
    pending_t    record;
    int unsigned latency;
    int unsigned age;

    // outputs mean nothing until a reset has been sampled
    if (!reset_seen) begin
      return;
    end

    if ($isunknown(al_valid) || $isunknown(st_valid)) begin
      report_bench(edge_index, "al_valid or st_valid unknown");
      return;
    end

    if (!al_valid) begin
      if (al_data !== 80'd0) begin
        report_bench(edge_index, $sformatf("al_data 0x%0h while al_valid is low", al_data));
      end
      if (st_valid) begin
        report_bench(edge_index, "st_valid high without an ALLOC");
      end
      if (pending.size() > 0) begin
        age = edge_index - pending[0].edge_index;
        if (age > LATENCY_LIMIT) begin
          report_bench(edge_index, $sformatf("no output for the record of edge %0d (channel %0d) within %0d cycles",
                                             pending[0].edge_index, pending[0].channel, LATENCY_LIMIT));
          void'(pending.pop_front());
        end
      end
    end else begin
      if ($isunknown(al_data)) begin
        report_bench(edge_index, $sformatf("al_data has unknown bits: 0x%0h", al_data));
      end
      if (al_data[79:77] != KIND_ALLOC && al_data[79:77] != KIND_QOS_RSP) begin
        report_bench(edge_index, $sformatf("output record type %0d", al_data[79:77]));
      end

      if (pending.size() == 0) begin
        report_bench(edge_index, "output with no record in flight");
      end else begin
        record = pending.pop_front();
        latency = edge_index - record.edge_index;
        outputs_seen++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency != LATENCY) begin
          report_bench(edge_index, $sformatf("latency %0d for the record of edge %0d, expected %0d (limit %0d)",
                                             latency, record.edge_index, LATENCY, LATENCY_LIMIT));
        end
        if (al_data[76:67] != record.channel) begin
          report_bench(edge_index, $sformatf("output channel %0d, record channel %0d", al_data[76:67], record.channel));
        end

        if (record.kind == KIND_QOS_RD) begin
          if (al_data[79:77] != KIND_QOS_RSP) begin
            report_bench(edge_index, $sformatf("QOS_RD answered with type %0d", al_data[79:77]));
          end else begin
            check_qos_response(edge_index, record);
          end
        end else begin
          if (al_data[79:77] != KIND_ALLOC) begin
            report_bench(edge_index, $sformatf("ACK or TENT answered with type %0d", al_data[79:77]));
          end else begin
            check_alloc(edge_index, record);
          end
        end

        if (record.round_end) begin
          rounds_done++;
          if (edge_index - record.round_start + 1 > round_cycles_max) begin
            round_cycles_max = edge_index - record.round_start + 1;
          end
        end
      end
    end

    if (!st_valid && (st_class !== 3'd0 || st_bytes !== 20'd0 || st_late !== 1'b0)) begin
      report_bench(edge_index, $sformatf("st fields %0d/%0d/%b while st_valid is low", st_class, st_bytes, st_late));
    end
  endtask

  // bookkeeping of the word sampled at this edge
  task automatic account_inputs(input logic [107:0] word, input int unsigned edge_index);
    logic        rst;
    logic        valid;
    logic [79:0] data;
    logic [2:0]  kind;
    logic [9:0]  channel;
    pending_t    record;

    rst = word[104];
    valid = word[103];
    data = word[102:23];
    kind = data[79:77];
    channel = data[76:67];

    // a reset drops every record still in flight
    if (rst) begin
      pending.delete();
      round_length = 0;
      if (reset_run == 0) begin
        qos_known = '0;
      end
      reset_run++;
      if (reset_run == FULL_RESET_CYCLES) begin
        for (int i = 0; i < 1024; i++) begin
          qos_shadow[i] = '0;
        end
        qos_known = '1;
      end
      reset_seen = 1'b1;
      return;
    end
    reset_run = 0;

    if (!valid || !(kind == KIND_ACK || kind == KIND_TENT)) begin
      round_length = 0;
    end
    if (!valid) begin
      return;
    end

    if (kind == KIND_ACK || kind == KIND_TENT || kind == KIND_QOS_RD) begin
      record = '0;
      record.edge_index = edge_index;
      record.kind = kind;
      record.channel = channel;
      record.acked = data[66:47];
      record.buffered = data[46:23];
      record.delay = data[22:7];
      record.qos_known = qos_known[channel];
      record.qos = qos_shadow[channel];

      // rounds of back-to-back ACK and TENT, one a channel
      if (kind != KIND_QOS_RD) begin
        if (round_length == 0 || edge_index != round_last_edge + 1 || round_seen[channel]) begin
          round_seen = '0;
          round_start = edge_index;
          round_length = 0;
        end
        round_seen[channel] = 1'b1;
        round_length++;
        round_last_edge = edge_index;
        if (round_length == ROUND_SIZE) begin
          record.round_end = 1'b1;
          record.round_start = round_start;
          round_length = 0;
        end
      end

      pending.push_back(record);
    end

    if (kind == KIND_QOS_WR) begin
      qos_shadow[channel] = data[66:4];
      qos_known[channel] = 1'b1;
    end
  endtask

  task automatic drive_word(input int unsigned index);
    logic [107:0] word;

    if (index < word_count) begin
      word = stimulus[index];
    end else begin
      word = '0;
      word[104] = last_rst;
    end
    last_rst = word[104];
    core_rst = word[104];
    fb_valid = word[103];
    fb_data = word[102:23];
    bc_valid = word[22];
    bc_index = word[21:19];
    bc_data = word[18:1];
    bc_slot = word[0];
  endtask

  task automatic finish_run(input string reason);
    if (reason != "") begin
      $display("BENCH FAIL: %s", reason);
      $error("slice bench failed: %s", reason);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // run set-up: plusargs and vectors, returning a reason to stop
  task automatic load_run(output string failure);
    string stimulus_file;
    string expected_file;

    failure = "";
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2) begin
      failure = $sformatf("core_clk period of %0f ns is too short", period_ns);
      return;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      failure = "no +test=NAME given";
      return;
    end

    // the expected words start as all ones to catch a short file
    for (int i = 0; i < DEPTH; i++) begin
      stimulus[i] = '0;
      expected[i] = '1;
    end
    stimulus_file = {"tests/cases/slice_", test_name, ".stim"};
    expected_file = {"tests/cases/slice_", test_name, ".expect"};
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    word_count = -1;
    for (int i = 0; i < DEPTH; i++) begin
      if (stimulus[i][107] === 1'b1) begin
        word_count = i;
        break;
      end
    end
    if (word_count <= 0) begin
      failure = $sformatf("%s holds no vectors or no end marker", stimulus_file);
      return;
    end
    for (int i = 0; i < word_count; i++) begin
      if (expected[i][0] !== 1'b0) begin
        failure = $sformatf("%s is shorter than its stimulus (%0d words)", expected_file, word_count);
        return;
      end
    end
    if (expected[word_count] !== '1) begin
      failure = $sformatf("%s is longer than its stimulus (%0d words)", expected_file, word_count);
    end
  endtask

  // main sequence
  initial begin
    string failure;

    core_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    core_rst = 1'b0;
    fb_valid = 1'b0;
    fb_data = '0;
    bc_valid = 1'b0;
    bc_index = '0;
    bc_data = '0;
    bc_slot = 1'b0;
    last_rst = 1'b0;
    qos_known = '0;
    reset_run = 0;
    reset_seen = 1'b0;
    round_seen = '0;
    round_length = 0;
    round_start = 0;
    round_last_edge = 0;
    rounds_done = 0;
    round_cycles_max = 0;
    expect_failures = 0;
    bench_failures = 0;
    outputs_seen = 0;
    latency_max = 0;
    pending.delete();
    for (int i = 0; i < 1024; i++) begin
      qos_shadow[i] = '0;
    end

    load_run(failure);
    if (failure != "") begin
      finish_run(failure);
    end else begin
      $display("test %s: %0d cycles", test_name, word_count);

      // clock and watchdog
      fork
        forever begin
          #((period_ps / 2) * 1.0e-3);
          core_clk = 1'b1;
          #((period_ps - period_ps / 2) * 1.0e-3);
          core_clk = 1'b0;
        end
        begin
          #((word_count + DRAIN_CYCLES + 64) * period_ns * 2.0);
          finish_run("watchdog: the run did not finish");
        end
      join_none

      // drive each word half a period before the edge that samples it
      drive_word(0);
      for (int edge_index = 0; edge_index < word_count + DRAIN_CYCLES; edge_index++) begin
        @(posedge core_clk);
        @(negedge core_clk);
        if (edge_index < word_count) begin
          compare_expected(edge_index);
        end
        check_outputs(edge_index);
        account_inputs(edge_index < word_count ? stimulus[edge_index] : {3'd0, last_rst, 104'd0}, edge_index);
        drive_word(edge_index + 1);
      end

      // end of run
      if (pending.size() > 0) begin
        report_bench(word_count, $sformatf("%0d records never produced an output", pending.size()));
      end
      if (!reset_seen) begin
        report_bench(word_count, "the vectors never reset the slice");
      end
      if (outputs_seen == 0) begin
        report_bench(word_count, "no output record was seen");
      end
      if (test_name == "workload" && rounds_done < 2) begin
        report_bench(word_count, $sformatf("only %0d complete rounds of %0d records", rounds_done, ROUND_SIZE));
      end

      $display("FIGURE latency_cycles %0d", latency_max);
      if (rounds_done > 0) begin
        $display("rounds %0d", rounds_done);
        $display("FIGURE round_cycles %0d", round_cycles_max);
      end
      $display("outputs %0d, mismatches against the vectors %0d, failed checks %0d",
               outputs_seen, expect_failures, bench_failures);

      if (expect_failures > 0 || bench_failures > 0) begin
        failure = $sformatf("%0d mismatches, %0d failed checks", expect_failures, bench_failures);
      end
      finish_run(failure);
    end
  end

endmodule
