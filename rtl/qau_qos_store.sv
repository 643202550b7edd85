// QoS store in four 256x128 single-port SRAMs, one entry per channel.
// An accepted record uses the single port of its macro at A. A QOS_WR writes the
// entry and any other type reads it, so a record sees the entries left by all
// earlier records and needs no forwarding. The read is registered at O after a
// one-hot 4:1 mux, and while the reset is asserted the macros write zeros at the
// sweep address instead.
module qau_qos_store
  import qau_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst,
  input  logic [SWEEP_BITS-1:0]       sweep_address,
  input  logic                        record_valid,
  input  logic                        record_writes_qos,
  input  logic [CHANNEL_BITS-1:0]     record_channel,
  input  logic [QOS_USED_BITS-1:0]    record_entry,
  input  logic                        valid_a,
  output logic [QE_GBR_BITS-1:0]      gbr_o,
  output logic [QE_MBR_BITS-1:0]      mbr_o,
  output logic [QE_BUDGET_BITS-1:0]   budget_o,
  output logic [QE_SHIFT_BITS-1:0]    shift_o,
  output logic [QE_PRIORITY_BITS-1:0] priority_o
);

  logic [QOS_MACROS-1:0]    macro_decode;
  logic [QOS_MACROS-1:0]    macro_enable;
  logic                     write_enable;
  logic [QOS_WORD_BITS-1:0] address;
  logic [QOS_BITS-1:0]      write_data;
  logic [QOS_BITS-1:0]      read_data [QOS_MACROS];
  logic [QOS_MACROS-1:0]    macro_select_a;
  logic [QOS_USED_BITS-1:0] entry_read;
  logic                     o_clk;

  // access at A, taken by the clear sweep during reset
  always_comb begin
    macro_decode = '0;
    macro_decode[record_channel[CHANNEL_BITS-1:QOS_WORD_BITS]] = 1'b1;
  end

  assign macro_enable = rst ? '1 : (record_valid ? macro_decode : '0);
  assign write_enable = rst | record_writes_qos;
  assign address = rst ? sweep_address : record_channel[QOS_WORD_BITS-1:0];
  assign write_data = rst ? '0 : QOS_BITS'(record_entry);

  for (genvar macro = 0; macro < QOS_MACROS; macro++) begin : g_macro
    qau_sram_1p_256x128 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(macro_enable[macro]),
      .write_enable(write_enable),
      .address(address),
      .write_data(write_data),
      .read_data(read_data[macro])
    );
  end

  // read select for O
  always_ff @(posedge clk) begin
    macro_select_a <= record_valid ? macro_decode : '0;
  end

  // macro mux
  always_comb begin
    entry_read = '0;
    for (int macro = 0; macro < QOS_MACROS; macro++) begin
      entry_read = entry_read | (read_data[macro][QOS_USED_BITS-1:0] & {QOS_USED_BITS{macro_select_a[macro]}});
    end
  end

  // entry register
  qau_clock_gate u_o_gate (
    .clk(clk),
    .enable(valid_a),
    .test_enable(scan_en),
    .gated_clk(o_clk)
  );

  always_ff @(posedge o_clk) begin
    gbr_o <= entry_read[QE_GBR_LO +: QE_GBR_BITS];
    mbr_o <= entry_read[QE_MBR_LO +: QE_MBR_BITS];
    budget_o <= entry_read[QE_BUDGET_LO +: QE_BUDGET_BITS];
    shift_o <= entry_read[QE_SHIFT_LO +: QE_SHIFT_BITS];
    priority_o <= entry_read[QE_PRIORITY_LO +: QE_PRIORITY_BITS];
  end

endmodule
