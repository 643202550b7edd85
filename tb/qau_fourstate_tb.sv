// Four-state testbench of qau_top from unknown values, for unknown control outputs after reset
`timescale 1ns/1ps

module qau_fourstate_tb;

  localparam int SLICES = 8;
  localparam int CHANNELS = 16;
  localparam realtime RESET_TIME = 0.2ns;
  localparam int CORE_RESET_CYCLES = 272;
  localparam int TMG_RESET_CYCLES = 8;
  localparam int TRAFFIC_CYCLES = 2400;
  localparam int DRAIN_CYCLES = 40;
  localparam int SLOT_INTERVAL = 150;
  localparam int REPORT_LIMIT = 10;

  // A reset reaches the slices' and the strip's port registers at the fourth
  // core_clk edge after core_rst_n falls, and a record sampled at the fourth
  // edge after core_rst_n is sampled high is the first that is accepted.
  localparam int RESET_REACH_EDGES = 4;
  localparam int ACCEPT_EDGES = 4;

  // record types
  localparam logic [2:0] TYPE_ACK = 3'd1;
  localparam logic [2:0] TYPE_TENT = 3'd2;
  localparam logic [2:0] TYPE_CSI = 3'd3;
  localparam logic [2:0] TYPE_QOS_WR = 3'd4;
  localparam logic [2:0] TYPE_QOS_RD = 3'd5;

  // slices that carry traffic
  localparam logic [SLICES-1:0] BUSY_SLICES = 8'b1010_1001;

  // top ports
  logic        core_clk;
  logic        tmg_clk;
  logic        core_rst_n;
  logic        tmg_rst_n;
  logic        tmg_slot;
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

  logic [SLICES-1:0] fb_valid;
  logic [79:0]       fb_data [SLICES];
  logic [SLICES-1:0] al_valid;
  logic [79:0]       al_data [SLICES];

  qau_top dut (
    .fb0_valid(fb_valid[0]), .fb0_data(fb_data[0]),
    .fb1_valid(fb_valid[1]), .fb1_data(fb_data[1]),
    .fb2_valid(fb_valid[2]), .fb2_data(fb_data[2]),
    .fb3_valid(fb_valid[3]), .fb3_data(fb_data[3]),
    .fb4_valid(fb_valid[4]), .fb4_data(fb_data[4]),
    .fb5_valid(fb_valid[5]), .fb5_data(fb_data[5]),
    .fb6_valid(fb_valid[6]), .fb6_data(fb_data[6]),
    .fb7_valid(fb_valid[7]), .fb7_data(fb_data[7]),
    .al0_valid(al_valid[0]), .al0_data(al_data[0]),
    .al1_valid(al_valid[1]), .al1_data(al_data[1]),
    .al2_valid(al_valid[2]), .al2_data(al_data[2]),
    .al3_valid(al_valid[3]), .al3_data(al_data[3]),
    .al4_valid(al_valid[4]), .al4_data(al_data[4]),
    .al5_valid(al_valid[5]), .al5_data(al_data[5]),
    .al6_valid(al_valid[6]), .al6_data(al_data[6]),
    .al7_valid(al_valid[7]), .al7_data(al_data[7]),
    .core_clk(core_clk),
    .tmg_clk(tmg_clk),
    .core_rst_n(core_rst_n),
    .tmg_rst_n(tmg_rst_n),
    .tmg_slot(tmg_slot),
    .gcfg_valid(gcfg_valid),
    .gcfg_write(gcfg_write),
    .gcfg_addr(gcfg_addr),
    .gcfg_wdata(gcfg_wdata),
    .gcfg_rvalid(gcfg_rvalid),
    .gcfg_rdata(gcfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // edges and reset points, counted in core_clk rising edges from time zero
  int unsigned core_edges;
  int unsigned reset_edge;
  int unsigned reset_reach_edge;
  int unsigned accept_edge;
  bit          released;
  bit          accepting;
  bit          tmg_traffic;

  // expected and seen outputs
  int unsigned records_sent [SLICES];
  int unsigned records_out [SLICES];
  int unsigned reads_sent;
  int unsigned reads_out;
  int unsigned slots_sent;

  // failures
  int unsigned unknown_in_reset;
  int unsigned unknown_after_reset;
  int unsigned high_in_reset;
  int unsigned failures;

  // data outputs, cycles unknown with the valid high and low
  int unsigned al_unknown_high [SLICES];
  int unsigned al_unknown_low [SLICES];
  int unsigned rdata_unknown_high;
  int unsigned rdata_unknown_low;
  int unsigned scan_out_unknown;
  int unsigned cycles_checked;

  // clocks, tmg_clk at an offset to keep its edges apart from core_clk's
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.454 core_clk = 1'b1;
      #0.455 core_clk = 1'b0;
    end
  end

  initial begin
    tmg_clk = 1'b0;
    #0.3;
    forever begin
      #2.034 tmg_clk = 1'b1;
      #2.035 tmg_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  task automatic report(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("CHECK FAILED edge %0d: %s", core_edges, message);
    end
  endtask

  // stimulus
  function automatic logic [79:0] make_record(input int slice, input int step);
    logic [79:0] record;
    logic [2:0]  kind;
    int          draw;

    record = '0;

    // new bearers first, then their CQI, then a mix
    if (step < CHANNELS) begin
      kind = TYPE_QOS_WR;
      record[76:67] = 10'(slice * 64 + step);
    end else if (step < 2 * CHANNELS) begin
      kind = TYPE_CSI;
      record[76:67] = 10'(slice * 64 + step - CHANNELS);
    end else begin
      record[76:67] = 10'(slice * 64 + $urandom_range(CHANNELS - 1));
      draw = $urandom_range(99);
      if (draw < 40) begin
        kind = TYPE_ACK;
      end else if (draw < 70) begin
        kind = TYPE_TENT;
      end else if (draw < 78) begin
        kind = TYPE_CSI;
      end else if (draw < 86) begin
        kind = TYPE_QOS_RD;
      end else if (draw < 92) begin
        kind = TYPE_QOS_WR;
      end else if (draw < 96) begin
        kind = 3'd0;
      end else begin
        kind = 3'($urandom_range(6, 7));
      end
    end
    record[79:77] = kind;

    case (kind)
      TYPE_ACK, TYPE_TENT: begin
        record[66:47] = 20'($urandom_range(3000));
        record[46:23] = 24'($urandom_range(200000));
        record[22:7] = 16'($urandom_range(400));
      end
      TYPE_CSI: begin
        record[35:0] = {$urandom(), $urandom()};
      end
      TYPE_QOS_WR: begin
        record[66:47] = 20'($urandom_range(1) * $urandom_range(20000));
        record[46:27] = 20'($urandom_range(1000, 60000));
        record[26:11] = 16'($urandom_range(1) * $urandom_range(10, 300));
        record[10:7] = 4'($urandom_range(15));
        record[6:4] = 3'($urandom_range(7));
        record[3] = (step < CHANNELS);
      end
      TYPE_QOS_RD: ;
      default: record[76:0] = {$urandom(), $urandom(), $urandom()};
    endcase
    return record;
  endfunction

  function automatic bit makes_output(input logic [79:0] record);
    return record[79:77] inside {TYPE_ACK, TYPE_TENT, TYPE_QOS_RD};
  endfunction

  task automatic noise_inputs();
    for (int k = 0; k < SLICES; k++) begin
      fb_valid[k] = 1'bx;
      fb_data[k] = {$urandom(), $urandom(), $urandom()};
    end
    gcfg_valid = 1'bx;
    gcfg_write = 1'bx;
    gcfg_addr = 10'($urandom());
    gcfg_wdata = {$urandom(), $urandom()};
  endtask

  // Data are unknown whenever their valid is low, so that nothing can lean on them.
  task automatic idle_inputs();
    for (int k = 0; k < SLICES; k++) begin
      fb_valid[k] = 1'b0;
      fb_data[k] = 'x;
    end
    gcfg_valid = 1'b0;
    gcfg_write = 1'bx;
    gcfg_addr = 'x;
    gcfg_wdata = 'x;
  endtask

  task automatic drive_records(input int step);
    for (int k = 0; k < SLICES; k++) begin
      if (BUSY_SLICES[k] && $urandom_range(9) < 8) begin
        fb_valid[k] = 1'b1;
        fb_data[k] = make_record(k, step);
        if (makes_output(fb_data[k])) begin
          records_sent[k]++;
        end
      end
    end
  endtask

  task automatic drive_gcfg(input int step);
    int draw;
    int slice;

    // the curve first, then reads and writes of every kind
    if (step < 8) begin
      gcfg_valid = 1'b1;
      gcfg_write = 1'b1;
      gcfg_addr = 10'(step);
      gcfg_wdata = {$urandom(), $urandom()};
      return;
    end
    if ($urandom_range(9) >= 3) begin
      return;
    end
    draw = $urandom_range(99);
    slice = $urandom_range(SLICES - 1);
    gcfg_valid = 1'b1;
    gcfg_wdata = {$urandom(), $urandom()};
    if (draw < 15) begin
      gcfg_write = 1'b1;
      gcfg_addr = 10'($urandom_range(7));
    end else if (draw < 20) begin
      gcfg_write = 1'b1;
      gcfg_addr = 10'($urandom_range(1023));
    end else begin
      gcfg_write = 1'b0;
      if (draw < 35) begin
        gcfg_addr = 10'($urandom_range(7));
      end else if (draw < 60) begin
        gcfg_addr = 10'('h100 + 8 * slice + $urandom_range(7));
      end else if (draw < 85) begin
        gcfg_addr = 10'('h200 + 8 * slice + $urandom_range(7));
      end else begin
        gcfg_addr = 10'($urandom_range(1023));
      end
      reads_sent++;
    end
  endtask

  // slot strobes once the traffic runs
  initial begin
    tmg_slot = 1'bx;
    wait (tmg_traffic);
    forever begin
      repeat (SLOT_INTERVAL) @(negedge tmg_clk);
      tmg_slot = 1'b1;
      slots_sent++;
      @(negedge tmg_clk);
      tmg_slot = 1'b0;
    end
  end

  // tmg reset, with the strobe unknown until the reset ends
  initial begin
    tmg_rst_n = 1'bx;
    #(RESET_TIME);
    tmg_rst_n = 1'b0;
    repeat (TMG_RESET_CYCLES) @(posedge tmg_clk);
    @(negedge tmg_clk);
    tmg_rst_n = 1'b1;
    tmg_slot = 1'b0;
  end

  // output checks, half a cycle after each edge
  always @(negedge core_clk) begin
    accepting = released && core_edges >= accept_edge;
    if (core_edges >= reset_reach_edge) begin
      cycles_checked++;
      for (int k = 0; k < SLICES; k++) begin
        if ($isunknown(al_valid[k])) begin
          if (accepting) begin
            unknown_after_reset++;
          end else begin
            unknown_in_reset++;
          end
          report($sformatf("al%0d_valid is %b", k, al_valid[k]));
        end else if (al_valid[k] && !accepting) begin
          high_in_reset++;
          report($sformatf("al%0d_valid is high in reset", k));
        end
        if (al_valid[k] === 1'b1) begin
          records_out[k]++;
          al_unknown_high[k] += $isunknown(al_data[k]);
        end else begin
          al_unknown_low[k] += $isunknown(al_data[k]);
        end
      end

      if ($isunknown(gcfg_rvalid)) begin
        if (accepting) begin
          unknown_after_reset++;
        end else begin
          unknown_in_reset++;
        end
        report($sformatf("gcfg_rvalid is %b", gcfg_rvalid));
      end else if (gcfg_rvalid && !accepting) begin
        high_in_reset++;
        report("gcfg_rvalid is high in reset");
      end
      if (gcfg_rvalid === 1'b1) begin
        reads_out++;
        rdata_unknown_high += $isunknown(gcfg_rdata);
      end else begin
        rdata_unknown_low += $isunknown(gcfg_rdata);
      end
      scan_out_unknown += $isunknown(scan_out);
    end
  end

  task automatic summary();
    int unsigned sent;
    int unsigned seen;

    $display("cycles checked %0d, from edge %0d, records accepted from edge %0d",
             cycles_checked, reset_reach_edge, accept_edge);
    $display("control: unknown in reset %0d, unknown after reset %0d, high in reset %0d",
             unknown_in_reset, unknown_after_reset, high_in_reset);

    sent = 0;
    seen = 0;
    for (int k = 0; k < SLICES; k++) begin
      sent += records_sent[k];
      seen += records_out[k];
      if (records_out[k] != records_sent[k]) begin
        report($sformatf("slice %0d gave %0d output records for %0d", k, records_out[k], records_sent[k]));
      end
    end
    $display("output records %0d of %0d, read responses %0d of %0d, slot strobes %0d",
             seen, sent, reads_out, reads_sent, slots_sent);
    if (sent == 0 || reads_sent == 0 || slots_sent == 0) begin
      report("the traffic missed records, reads or slot strobes");
    end
    if (reads_out != reads_sent) begin
      report($sformatf("%0d read responses for %0d reads", reads_out, reads_sent));
    end

    // The clear sweep runs from a counter without reset, so it never writes a
    // known address here, and data read from a memory can be unknown.
    $display("data unknown, in cycles with the valid high / low:");
    for (int k = 0; k < SLICES; k++) begin
      $display("  al%0d_data %0d / %0d", k, al_unknown_high[k], al_unknown_low[k]);
    end
    $display("  gcfg_rdata %0d / %0d", rdata_unknown_high, rdata_unknown_low);
    $display("  scan_out %0d", scan_out_unknown);
  endtask

  // main sequence
  initial begin
    core_edges = 0;
    reset_reach_edge = '1;
    released = 1'b0;
    tmg_traffic = 1'b0;
    failures = 0;
    cycles_checked = 0;

    // Every register and input starts unknown, and both resets are asserted
    // before the first clock edge.
    core_rst_n = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    fb_valid = 'x;
    for (int k = 0; k < SLICES; k++) begin
      fb_data[k] = 'x;
    end
    gcfg_valid = 1'bx;
    gcfg_write = 1'bx;
    gcfg_addr = 'x;
    gcfg_wdata = 'x;
    #(RESET_TIME);
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reset_edge = core_edges;
    reset_reach_edge = reset_edge + RESET_REACH_EDGES;

    // The valids stay unknown up to the last edge that drops a request, over
    // records and requests of random content.
    while (!released || core_edges < accept_edge - 1) begin
      noise_inputs();
      @(negedge core_clk);
      if (core_edges == reset_edge + CORE_RESET_CYCLES) begin
        core_rst_n = 1'b1;
        accept_edge = core_edges + 1 + ACCEPT_EDGES;
        released = 1'b1;
      end
    end

    // traffic
    tmg_traffic = 1'b1;
    for (int step = 0; step < TRAFFIC_CYCLES; step++) begin
      idle_inputs();
      drive_records(step);
      drive_gcfg(step);
      @(negedge core_clk);
    end
    idle_inputs();
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    summary();
    if (unknown_in_reset + unknown_after_reset + high_in_reset > 0 || failures > 0) begin
      $error("four-state bench failed");
      $display("BENCH FAIL: %0d failed checks", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
