// One weight lane: log of its subband's rate at R, weight with the boost at L
module qau_weight_lane
  import qau_pkg::*;
(
  input  logic r_clk,
  input  logic l_clk,
  input  logic [CQI_BITS-1:0] cqi,
  input  logic [LOG_BITS-1:0] avg_term,
  input  logic [BOOST_BITS-1:0] boost,
  output logic [WEIGHT_BITS-1:0] weight
);

  logic [12:0] rate;
  logic [8:0] rate_log;
  logic [8:0] r_rate_log;
  logic [WEIGHT_BITS-1:0] sum;
  logic [WEIGHT_BITS-1:0] l_weight;

  // R
  qau_rate_table u_rate (
    .cqi(cqi),
    .rate(rate)
  );

  qau_log2 #(
    .WIDTH(13)
  ) u_rate_log (
    .value(rate),
    .log(rate_log)
  );

  always_ff @(posedge r_clk) begin
    r_rate_log <= rate_log;
  end

  // L
  assign sum = WEIGHT_BITS'(r_rate_log) + avg_term + WEIGHT_BITS'(boost);

  // Every non-zero rate has a log of 232 or more, so a zero log marks CQI 0.
  always_ff @(posedge l_clk) begin
    l_weight <= (r_rate_log == '0) ? '0 : sum;
  end

  assign weight = l_weight;

endmodule
