// Core reset synchronizer and equal-depth distribution to the slices and the strip.
// The synchronized reset passes one shared register and then one register per
// destination, so every slice's core_rst and the strip's own reset leave their
// last register at the same edge. Each slice registers core_rst once more at its
// port, and the strip does the same here, so the whole core leaves reset together.
module qau_reset_tree
  import qau_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic [SLICES-1:0] slice_reset,
  output logic strip_reset
);

  logic reset_synced;
  logic reset_d1;
  logic [SLICES-1:0] slice_reset_d2;
  logic strip_reset_d2;
  logic strip_reset_d3;

  qau_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out(reset_synced)
  );

  // shared stage
  always_ff @(posedge core_clk) begin
    reset_d1 <= reset_synced;
  end

  // one register per destination
  always_ff @(posedge core_clk) begin
    slice_reset_d2 <= {SLICES{reset_d1}};
    strip_reset_d2 <= reset_d1;
  end

  // strip port stage, matching the register at each slice's core_rst port
  always_ff @(posedge core_clk) begin
    strip_reset_d3 <= strip_reset_d2;
  end

  assign slice_reset = slice_reset_d2;
  assign strip_reset = strip_reset_d3;

endmodule
