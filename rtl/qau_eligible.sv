// Eligible bytes: the least of buffered bytes, MBR headroom and, for a GBR channel, deficit
module qau_eligible
  import qau_pkg::*;
(
  input  logic [BUFFERED_BITS-1:0] buffered,
  input  logic [BYTES_BITS-1:0] mbr,
  input  logic [BYTES_BITS-1:0] tentative,
  input  logic [BYTES_BITS-1:0] deficit,
  input  logic gbr_channel,
  output logic [BYTES_BITS-1:0] eligible
);

  logic [BYTES_BITS:0] headroom;
  logic [BYTES_BITS-1:0] cap;
  logic buffered_below_cap;
  logic deficit_below_cap;
  logic deficit_below_buffered;

  // MBR less the bytes in flight, at least zero
  assign headroom = {1'b0, mbr} - {1'b0, tentative};
  assign cap = headroom[BYTES_BITS] ? '0 : headroom[BYTES_BITS-1:0];

  // The three compares run side by side instead of as two chained minimums.
  assign buffered_below_cap = buffered < BUFFERED_BITS'(cap);
  assign deficit_below_cap = deficit < cap;
  assign deficit_below_buffered = BUFFERED_BITS'(deficit) < buffered;

  always_comb begin
    if (gbr_channel && deficit_below_cap && deficit_below_buffered) begin
      eligible = deficit;
    end else if (buffered_below_cap) begin
      eligible = buffered[BYTES_BITS-1:0];
    end else begin
      eligible = cap;
    end
  end

endmodule
