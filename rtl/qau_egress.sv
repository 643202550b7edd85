// Output stages: the record is gathered at G and leaves from the port registers at E
//
// G places the top-two result into the fields of an ALLOC record and registers
// the record and its st event. E holds the al and st port registers. They load
// zero whenever no result leaves, so the ports read zero while their valid is low.
module qau_egress
  import qau_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(SUBBANDS)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic t2_valid,
  input  logic t2_response,
  input  logic [CHANNEL_HI-CHANNEL_LO:0] t2_channel,
  input  logic [GBR_HI:PRIORITY_LO] t2_fields,
  input  logic [BYTES_BITS-1:0] t2_stat_bytes,
  input  logic t2_late,
  input  logic [INDEX_BITS-1:0] best_index,
  input  logic [WEIGHT_BITS-1:0] best_weight,
  input  logic [INDEX_BITS-1:0] second_index,
  input  logic [WEIGHT_BITS-1:0] second_weight,
  output logic al_valid,
  output logic [RECORD_BITS-1:0] al_data,
  output logic st_valid,
  output logic [ALLOC_PRIORITY_HI-ALLOC_PRIORITY_LO:0] st_class,
  output logic [BYTES_BITS-1:0] st_bytes,
  output logic st_late
);

  logic [GBR_HI:PRIORITY_LO] fields;
  logic g_clk;
  logic g_valid;
  logic g_response;
  logic [CHANNEL_HI-CHANNEL_LO:0] g_channel;
  logic [GBR_HI:PRIORITY_LO] g_fields;
  logic [BYTES_BITS-1:0] g_stat_bytes;
  logic g_late;
  logic e_clk;
  logic e_enable;
  logic al_next;
  logic st_next;
  logic e_response;
  logic [CHANNEL_HI-CHANNEL_LO:0] e_channel;
  logic [GBR_HI:PRIORITY_LO] e_fields;

  // valids
  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
      al_valid <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      g_valid <= t2_valid;
      al_valid <= g_valid;
      st_valid <= g_valid && !g_response;
    end
  end

  // G, lane results into the ALLOC fields
  always_comb begin
    fields = t2_fields;
    if (!t2_response) begin
      fields[BEST_SUBBAND_HI:BEST_SUBBAND_LO] = 4'(best_index);
      fields[BEST_WEIGHT_HI:BEST_WEIGHT_LO] = best_weight;
      fields[SECOND_SUBBAND_HI:SECOND_SUBBAND_LO] = 4'(second_index);
      fields[SECOND_WEIGHT_HI:SECOND_WEIGHT_LO] = second_weight;
    end
  end

  qau_clock_gate u_g_gate (
    .clk(clk),
    .enable(t2_valid),
    .test_enable(scan_en),
    .gated_clk(g_clk)
  );

  always_ff @(posedge g_clk) begin
    g_response <= t2_response;
    g_channel <= t2_channel;
    g_fields <= fields;
    g_stat_bytes <= t2_stat_bytes;
    g_late <= t2_late;
  end

  // E, port registers
  assign al_next = g_valid && !rst;
  assign st_next = al_next && !g_response;

  // The port registers are also clocked in reset, so they read zero from the
  // first cycle after reset rather than whatever they powered up with.
  assign e_enable = g_valid || al_valid || rst;

  qau_clock_gate u_e_gate (
    .clk(clk),
    .enable(e_enable),
    .test_enable(scan_en),
    .gated_clk(e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_response <= al_next && g_response;
    e_channel <= al_next ? g_channel : '0;
    e_fields <= al_next ? g_fields : '0;
    st_class <= st_next ? g_fields[ALLOC_PRIORITY_HI:ALLOC_PRIORITY_LO] : '0;
    st_bytes <= st_next ? g_stat_bytes : '0;
    st_late <= st_next && g_late;
  end

  // Both output codes are odd (ALLOC 1, QOS_RSP 5), so bit 77 of the type is
  // the valid itself and bit 78 stays low.
  assign al_data = {e_response, 1'b0, al_valid, e_channel, e_fields, 4'b0000};

endmodule
