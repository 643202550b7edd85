// Reset synchronizer: asserts at once, releases after two edges
module qau_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out
);

  logic first_stage_n;
  logic second_stage_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // test_mode hands the pin straight to the synchronous resets
  assign reset_out = test_mode ? !reset_in_n : !second_stage_n;

endmodule
