// Weight path of a slice: ALLOC and QOS_RSP records from the updated state
//
// We take each record's state and QoS entry from the U registers and send an
// ALLOC for every ACK and TENT and a QOS_RSP for every QOS_RD to the al port
// seven cycles later, with the st event of ACK and TENT beside it. W copies the
// operands out to the lanes, R looks up rates and logs and works out the
// eligible bytes, L adds the boost to the lane weights, T1 and T2 pick the best
// two subbands and the egress gathers the record at G and registers it at E.
module qau_weight_path
  import qau_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic u_valid,
  input  logic [2:0] u_type,
  input  logic [9:0] u_channel,
  input  logic [19:0] u_bytes,
  input  logic [23:0] u_buffered,
  input  logic [15:0] u_delay,
  input  logic [34:0] u_avg,
  input  logic [19:0] u_deficit,
  input  logic [19:0] u_tentative,
  input  logic [35:0] u_cqi,
  input  logic [19:0] u_gbr,
  input  logic [19:0] u_mbr,
  input  logic [15:0] u_budget,
  input  logic [3:0] u_shift,
  input  logic [2:0] u_priority,
  input  logic [CURVE_POINTS*THRESHOLD_BITS-1:0] curve_threshold,
  input  logic [CURVE_POINTS*BOOST_BITS-1:0] curve_boost,
  output logic al_valid,
  output logic [79:0] al_data,
  output logic st_valid,
  output logic [2:0] st_class,
  output logic [19:0] st_bytes,
  output logic st_late
);

  localparam int INDEX_BITS = $clog2(SUBBANDS);
  localparam int CQI_LANE_BITS = SUBBANDS * CQI_BITS;

  // lg(avg) is 1119 at most, so every non-zero CQI keeps a weight of 1 or more
  localparam logic [LOG_BITS-1:0] WEIGHT_OFFSET = 11'd1120;

  logic u_output;
  logic w_clk;
  logic w_valid;
  logic w_response;
  logic [9:0] w_channel;
  logic [19:0] w_stat_bytes;
  logic [23:0] w_buffered;
  logic [15:0] w_delay;
  logic [34:0] w_avg;
  logic [19:0] w_deficit;
  logic [19:0] w_tentative;
  logic [CQI_LANE_BITS-1:0] w_cqi;
  logic [19:0] w_gbr;
  logic [19:0] w_mbr;
  logic [15:0] w_budget;
  logic [3:0] w_shift;
  logic [2:0] w_priority;

  logic [LOG_BITS-1:0] avg_log;
  logic [8:0] delay_log;
  logic [8:0] budget_log;
  logic [BYTES_BITS-1:0] eligible;

  // record bits between the channel and the spare bits that both formats keep
  logic [GBR_HI:PRIORITY_LO] fields;
  logic r_clk;
  logic r_valid;
  logic r_response;
  logic [9:0] r_channel;
  logic [GBR_HI:PRIORITY_LO] r_fields;
  logic [19:0] r_stat_bytes;
  logic r_late;
  logic [LOG_BITS-1:0] r_avg_term;
  logic [THRESHOLD_BITS-1:0] r_ratio;
  logic r_budgeted;

  logic [BOOST_BITS-1:0] boost;
  logic [SUBBANDS-1:0][WEIGHT_BITS-1:0] lane_weights;
  logic l_clk;
  logic l_valid;
  logic l_response;
  logic [9:0] l_channel;
  logic [GBR_HI:PRIORITY_LO] l_fields;
  logic [19:0] l_stat_bytes;
  logic l_late;

  logic t1_clk;
  logic t1_valid;
  logic t1_response;
  logic [9:0] t1_channel;
  logic [GBR_HI:PRIORITY_LO] t1_fields;
  logic [19:0] t1_stat_bytes;
  logic t1_late;

  logic [INDEX_BITS-1:0] best_index;
  logic [WEIGHT_BITS-1:0] best_weight;
  logic [INDEX_BITS-1:0] second_index;
  logic [WEIGHT_BITS-1:0] second_weight;
  logic t2_clk;
  logic t2_valid;
  logic t2_response;
  logic [9:0] t2_channel;
  logic [GBR_HI:PRIORITY_LO] t2_fields;
  logic [19:0] t2_stat_bytes;
  logic t2_late;

  // only ACK, TENT and QOS_RD leave a record
  assign u_output = u_valid && (u_type == TYPE_ACK || u_type == TYPE_TENT || u_type == TYPE_QOS_RD);

  // valids
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      r_valid <= 1'b0;
      l_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      w_valid <= u_output;
      r_valid <= w_valid;
      l_valid <= r_valid;
      t1_valid <= l_valid;
      t2_valid <= t1_valid;
    end
  end

  // W, copy of the U registers beside the lanes
  qau_clock_gate u_w_gate (
    .clk(clk),
    .enable(u_output),
    .test_enable(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_response <= u_type == TYPE_QOS_RD;
    w_channel <= u_channel;
    w_stat_bytes <= (u_type == TYPE_ACK) ? u_bytes : '0;
    w_buffered <= u_buffered;
    w_delay <= u_delay;
    w_avg <= u_avg;
    w_deficit <= u_deficit;
    w_tentative <= u_tentative;
    w_cqi <= u_cqi[CQI_LANE_BITS-1:0];
    w_gbr <= u_gbr;
    w_mbr <= u_mbr;
    w_budget <= u_budget;
    w_shift <= u_shift;
    w_priority <= u_priority;
  end

  // R, shared logs and eligible bytes
  qau_log2 #(
    .WIDTH(AVG_BITS)
  ) u_avg_log (
    .value(w_avg),
    .log(avg_log)
  );

  qau_log2 #(
    .WIDTH(DELAY_BITS)
  ) u_delay_log (
    .value(w_delay),
    .log(delay_log)
  );

  qau_log2 #(
    .WIDTH(DELAY_BITS)
  ) u_budget_log (
    .value(w_budget),
    .log(budget_log)
  );

  qau_eligible u_eligible (
    .buffered(w_buffered),
    .mbr(w_mbr),
    .tentative(w_tentative),
    .deficit(w_deficit),
    .gbr_channel(w_gbr != '0),
    .eligible(eligible)
  );

  // fields of the record apart from the lane results, which join at G
  always_comb begin
    if (w_response) begin
      fields = {w_gbr, w_mbr, w_budget, w_shift, w_priority};
    end else begin
      fields = '0;
      fields[ALLOC_PRIORITY_HI:ALLOC_PRIORITY_LO] = w_priority;
      fields[ELIGIBLE_HI:ELIGIBLE_LO] = eligible;
    end
  end

  qau_clock_gate u_r_gate (
    .clk(clk),
    .enable(w_valid),
    .test_enable(scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_response <= w_response;
    r_channel <= w_channel;
    r_fields <= fields;
    r_stat_bytes <= w_stat_bytes;
    r_late <= (w_budget != '0) && (w_delay > w_budget);
    r_avg_term <= WEIGHT_OFFSET - avg_log;
    r_ratio <= {1'b0, delay_log} - {1'b0, budget_log};
    r_budgeted <= w_budget != '0;
  end

  // R and L, one lane a subband
  qau_clock_gate u_l_gate (
    .clk(clk),
    .enable(r_valid),
    .test_enable(scan_en),
    .gated_clk(l_clk)
  );

  qau_boost u_boost (
    .ratio(r_ratio),
    .budgeted(r_budgeted),
    .curve_threshold(curve_threshold),
    .curve_boost(curve_boost),
    .boost(boost)
  );

  for (genvar i = 0; i < SUBBANDS; i++) begin : lane
    qau_weight_lane u_lane (
      .r_clk(r_clk),
      .l_clk(l_clk),
      .cqi(w_cqi[i*CQI_BITS +: CQI_BITS]),
      .avg_term(r_avg_term),
      .boost(boost),
      .weight(lane_weights[i])
    );
  end

  always_ff @(posedge l_clk) begin
    l_response <= r_response;
    l_channel <= r_channel;
    l_fields <= r_fields;
    l_stat_bytes <= r_stat_bytes;
    l_late <= r_late;
  end

  // T1 and T2, top-two select
  qau_clock_gate u_t1_gate (
    .clk(clk),
    .enable(l_valid),
    .test_enable(scan_en),
    .gated_clk(t1_clk)
  );

  qau_clock_gate u_t2_gate (
    .clk(clk),
    .enable(t1_valid),
    .test_enable(scan_en),
    .gated_clk(t2_clk)
  );

  qau_top_two #(
    .LANES(SUBBANDS)
  ) u_top_two (
    .t1_clk(t1_clk),
    .t2_clk(t2_clk),
    .weights(lane_weights),
    .best_index(best_index),
    .best_weight(best_weight),
    .second_index(second_index),
    .second_weight(second_weight)
  );

  always_ff @(posedge t1_clk) begin
    t1_response <= l_response;
    t1_channel <= l_channel;
    t1_fields <= l_fields;
    t1_stat_bytes <= l_stat_bytes;
    t1_late <= l_late;
  end

  always_ff @(posedge t2_clk) begin
    t2_response <= t1_response;
    t2_channel <= t1_channel;
    t2_fields <= t1_fields;
    t2_stat_bytes <= t1_stat_bytes;
    t2_late <= t1_late;
  end

  // G and E
  qau_egress #(
    .INDEX_BITS(INDEX_BITS)
  ) u_egress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .t2_valid(t2_valid),
    .t2_response(t2_response),
    .t2_channel(t2_channel),
    .t2_fields(t2_fields),
    .t2_stat_bytes(t2_stat_bytes),
    .t2_late(t2_late),
    .best_index(best_index),
    .best_weight(best_weight),
    .second_index(second_index),
    .second_weight(second_weight),
    .al_valid(al_valid),
    .al_data(al_data),
    .st_valid(st_valid),
    .st_class(st_class),
    .st_bytes(st_bytes),
    .st_late(st_late)
  );

endmodule
