// Top-two subband select in two levels, ties to the lower subband
//
// T1 splits the lanes into groups of two or three neighbours and registers the
// best two of each group. T2 takes the best of the group bests as the best
// subband, and as the second the better of the runner-up group's best and the
// winning group's own second. A tie between groups goes to the lower group,
// since all its lanes have lower subbands.
module qau_top_two
  import qau_pkg::*;
#(
  parameter int LANES = SUBBANDS,
  localparam int INDEX_BITS = $clog2(LANES)
) (
  input  logic t1_clk,
  input  logic t2_clk,
  input  logic [LANES-1:0][WEIGHT_BITS-1:0] weights,
  output logic [INDEX_BITS-1:0] best_index,
  output logic [WEIGHT_BITS-1:0] best_weight,
  output logic [INDEX_BITS-1:0] second_index,
  output logic [WEIGHT_BITS-1:0] second_weight
);

  localparam int GROUPS = (LANES + 2) / 3;
  localparam int PLACE_BITS = $clog2(GROUPS + 1);

  logic [GROUPS-1:0][INDEX_BITS-1:0] group_best_lane;
  logic [GROUPS-1:0][WEIGHT_BITS-1:0] group_best_weight;
  logic [GROUPS-1:0][INDEX_BITS-1:0] group_second_lane;
  logic [GROUPS-1:0][WEIGHT_BITS-1:0] group_second_weight;
  logic [GROUPS-1:0][PLACE_BITS-1:0] group_place;
  logic [INDEX_BITS-1:0] top_lane;
  logic [WEIGHT_BITS-1:0] top_weight;
  logic [INDEX_BITS-1:0] next_lane;
  logic [WEIGHT_BITS-1:0] next_weight;
  logic [INDEX_BITS-1:0] t2_best_index;
  logic [WEIGHT_BITS-1:0] t2_best_weight;
  logic [INDEX_BITS-1:0] t2_second_index;
  logic [WEIGHT_BITS-1:0] t2_second_weight;

  // candidate a ranks above candidate b
  function automatic logic ranks_above(
    input logic [WEIGHT_BITS-1:0] weight_a,
    input int group_a,
    input logic [WEIGHT_BITS-1:0] weight_b,
    input int group_b
  );
    ranks_above = (weight_a > weight_b) || (weight_a == weight_b && group_a < group_b);
  endfunction

  // T1, group sizes differ by one at most
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * LANES / GROUPS;
    localparam int SIZE = (g + 1) * LANES / GROUPS - FIRST;

    logic [$clog2(SIZE)-1:0] local_best;
    logic [$clog2(SIZE)-1:0] local_second;

    qau_top_two_group #(
      .SIZE(SIZE)
    ) u_group (
      .clk(t1_clk),
      .weights(weights[FIRST +: SIZE]),
      .best_index(local_best),
      .best_weight(group_best_weight[g]),
      .second_index(local_second),
      .second_weight(group_second_weight[g])
    );

    assign group_best_lane[g] = INDEX_BITS'(FIRST) + INDEX_BITS'(local_best);
    assign group_second_lane[g] = INDEX_BITS'(FIRST) + INDEX_BITS'(local_second);
  end

  // T2, place of each group's best among the group bests
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_place[g] = '0;
      for (int h = 0; h < GROUPS; h++) begin
        if (h != g && ranks_above(group_best_weight[h], h, group_best_weight[g], g)) begin
          group_place[g] = group_place[g] + 1'b1;
        end
      end
    end
  end

  // winner, and the runner-up's best if it ranks above the winner's second
  always_comb begin
    top_lane = '0;
    top_weight = '0;
    next_lane = '0;
    next_weight = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_place[g] == PLACE_BITS'(0)) begin
        top_lane = group_best_lane[g];
        top_weight = group_best_weight[g];
        next_lane = group_second_lane[g];
        next_weight = group_second_weight[g];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int h = 0; h < GROUPS; h++) begin
        if (h != g && group_place[g] == PLACE_BITS'(0) && group_place[h] == PLACE_BITS'(1)
            && ranks_above(group_best_weight[h], h, group_second_weight[g], g)) begin
          next_lane = group_best_lane[h];
          next_weight = group_best_weight[h];
        end
      end
    end
  end

  always_ff @(posedge t2_clk) begin
    t2_best_index <= top_lane;
    t2_best_weight <= top_weight;
    t2_second_weight <= next_weight;
  end

  // With two lanes the second is the other one, and its own register would
  // only hold the complement of the best.
  if (LANES == 2) begin : two_lanes
    assign t2_second_index = ~t2_best_index;
  end else begin : more_lanes
    always_ff @(posedge t2_clk) begin
      t2_second_index <= next_lane;
    end
  end

  assign best_index = t2_best_index;
  assign best_weight = t2_best_weight;
  assign second_index = t2_second_index;
  assign second_weight = t2_second_weight;

endmodule
