// Hazard detection between the record at I and the three records ahead of it.
// The channel compares are made at I and registered, so the operand select at O
// and the bypass at U see only register outputs. A record one place behind a
// state writer of its channel takes the writer's result through the bypass at
// U, two places behind it takes U at O, and three places behind it takes the W
// copy at O, because its bank read would meet the write at the same edge. The
// youngest match wins, and the bank is read only when nothing matches.
module qau_forward
  import qau_pkg::*;
(
  input  logic                    clk,
  input  logic                    record_valid,
  input  logic [CHANNEL_BITS-1:0] record_channel,
  input  logic                    writer_a,
  input  logic [CHANNEL_BITS-1:0] channel_a,
  input  logic                    writer_o,
  input  logic [CHANNEL_BITS-1:0] channel_o,
  input  logic                    writer_u,
  input  logic [CHANNEL_BITS-1:0] channel_u,
  output logic [BANKS-1:0]        bank_read,
  output logic [BANKS-1:0]        bank_select_a,
  output logic                    forward_a,
  output logic                    forward_from_w_a,
  output logic                    bypass_o
);

  logic             match_a;
  logic             match_o;
  logic             match_u;
  logic [BANKS-1:0] bank_decode;
  logic             bypass_a;

  // compares at I
  assign match_a = writer_a & (channel_a == record_channel);
  assign match_o = writer_o & (channel_o == record_channel);
  assign match_u = writer_u & (channel_u == record_channel);

  always_comb begin
    bank_decode = '0;
    bank_decode[record_channel[CHANNEL_BITS-1:BANK_WORD_BITS]] = 1'b1;
  end

  assign bank_read = (record_valid & ~(match_a | match_o | match_u)) ? bank_decode : '0;

  // selects for O and U
  always_ff @(posedge clk) begin
    bank_select_a <= bank_read;
    forward_a <= match_o | match_u;
    forward_from_w_a <= ~match_o;
    bypass_a <= match_a;
    bypass_o <= bypass_a;
  end

endmodule
