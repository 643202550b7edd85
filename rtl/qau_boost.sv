// Delay boost: the value of the highest curve point whose threshold the delay ratio reaches
module qau_boost
  import qau_pkg::*;
(
  input  logic [THRESHOLD_BITS-1:0] ratio,
  input  logic budgeted,
  input  logic [CURVE_POINTS*THRESHOLD_BITS-1:0] curve_threshold,
  input  logic [CURVE_POINTS*BOOST_BITS-1:0] curve_boost,
  output logic [BOOST_BITS-1:0] boost
);

  logic [CURVE_POINTS-1:0] reached;

  // ratio and thresholds are two's complement
  always_comb begin
    for (int k = 0; k < CURVE_POINTS; k++) begin
      reached[k] = signed'(ratio) >= signed'(curve_threshold[k*THRESHOLD_BITS +: THRESHOLD_BITS]);
    end
  end

  // highest point reached, none without a budget
  always_comb begin
    boost = '0;
    for (int k = 0; k < CURVE_POINTS; k++) begin
      if (budgeted && reached[k]) begin
        boost = curve_boost[k*BOOST_BITS +: BOOST_BITS];
      end
    end
  end

endmodule
