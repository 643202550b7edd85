// One group of the top-two select, registered at T1
//
// A group holds two or three neighbouring lanes. We register the order of each
// pair of lanes and the two best weights, and decode the lane indices from the
// registered order. In a group of two the second lane is always the other one,
// so a register for each index would only hold the complement of the other.
module qau_top_two_group
  import qau_pkg::*;
#(
  parameter int SIZE = 3,
  localparam int INDEX_BITS = $clog2(SIZE),
  localparam int PAIRS = SIZE * (SIZE - 1) / 2
) (
  input  logic clk,
  input  logic [SIZE-1:0][WEIGHT_BITS-1:0] weights,
  output logic [INDEX_BITS-1:0] best_index,
  output logic [WEIGHT_BITS-1:0] best_weight,
  output logic [INDEX_BITS-1:0] second_index,
  output logic [WEIGHT_BITS-1:0] second_weight
);

  logic [PAIRS-1:0] lower_first;
  logic [SIZE-1:0][INDEX_BITS-1:0] place;
  logic [WEIGHT_BITS-1:0] top_weight;
  logic [WEIGHT_BITS-1:0] next_weight;
  logic [PAIRS-1:0] t1_lower_first;
  logic [WEIGHT_BITS-1:0] t1_best_weight;
  logic [WEIGHT_BITS-1:0] t1_second_weight;
  logic [SIZE-1:0][INDEX_BITS-1:0] t1_place;

  // Place of each lane, the number of lanes ranked above it. Pairs are
  // numbered (0,1), (0,2), ..., (1,2), ... as the loops run.
  function automatic logic [SIZE-1:0][INDEX_BITS-1:0] places(input logic [PAIRS-1:0] order);
    int pair;
    places = '0;
    pair = 0;
    for (int j = 0; j < SIZE; j++) begin
      for (int k = j + 1; k < SIZE; k++) begin
        if (order[pair]) begin
          places[k] = places[k] + 1'b1;
        end else begin
          places[j] = places[j] + 1'b1;
        end
        pair = pair + 1;
      end
    end
  endfunction

  // pairwise order, the lower lane first on a tie
  always_comb begin
    int pair;
    pair = 0;
    for (int j = 0; j < SIZE; j++) begin
      for (int k = j + 1; k < SIZE; k++) begin
        lower_first[pair] = weights[j] >= weights[k];
        pair = pair + 1;
      end
    end
  end

  assign place = places(lower_first);

  // best two weights
  always_comb begin
    top_weight = '0;
    next_weight = '0;
    for (int j = 0; j < SIZE; j++) begin
      if (place[j] == INDEX_BITS'(0)) begin
        top_weight = weights[j];
      end
      if (place[j] == INDEX_BITS'(1)) begin
        next_weight = weights[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    t1_lower_first <= lower_first;
    t1_best_weight <= top_weight;
    t1_second_weight <= next_weight;
  end

  // lane indices from the registered order
  assign t1_place = places(t1_lower_first);

  always_comb begin
    best_index = '0;
    second_index = '0;
    for (int j = 0; j < SIZE; j++) begin
      if (t1_place[j] == INDEX_BITS'(0)) begin
        best_index = INDEX_BITS'(j);
      end
      if (t1_place[j] == INDEX_BITS'(1)) begin
        second_index = INDEX_BITS'(j);
      end
    end
  end

  assign best_weight = t1_best_weight;
  assign second_weight = t1_second_weight;

endmodule
