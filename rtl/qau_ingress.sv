// Feedback and reset port registers, record decode and clear sweep (stage I).
// The record and core_rst are registered at the port, and the registered reset
// is the reset of the whole slice. A record is accepted when its type is legal
// and the reset was not sampled with it. The sweep counter runs freely and
// gives the address that the memories clear while the reset is asserted.
module qau_ingress
  import qau_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     core_rst,
  input  logic                     fb_valid,
  input  logic [RECORD_BITS-1:0]   fb_data,
  output logic                     rst,
  output logic [SWEEP_BITS-1:0]    sweep_address,
  output logic                     record_valid,
  output logic                     record_writes_state,
  output logic                     record_writes_qos,
  output logic [2:0]               record_type,
  output logic [CHANNEL_BITS-1:0]  record_channel,
  output logic [PAYLOAD_BITS-1:0]  record_payload,
  output logic [QOS_USED_BITS-1:0] record_entry
);

  logic                   rst_i;
  logic                   fb_valid_i;
  logic [RECORD_BITS-1:0] fb_data_i;
  logic [SWEEP_BITS-1:0]  sweep_count;
  logic                   fb_clk;
  logic                   type_legal;

  // port registers
  always_ff @(posedge clk) begin
    rst_i <= core_rst;
    fb_valid_i <= fb_valid;
  end

  qau_clock_gate u_fb_gate (
    .clk(clk),
    .enable(fb_valid),
    .test_enable(scan_en),
    .gated_clk(fb_clk)
  );

  always_ff @(posedge fb_clk) begin
    fb_data_i <= fb_data;
  end

  // The sweep counter has no reset. Any 256 consecutive reset cycles still
  // visit every address, wherever the count starts.
  always_ff @(posedge clk) begin
    sweep_count <= sweep_count + 1'b1;
  end

  // decode
  assign record_type = fb_data_i[TYPE_HI:TYPE_LO];
  assign record_channel = fb_data_i[CHANNEL_HI:CHANNEL_LO];
  assign record_payload = fb_data_i[PAYLOAD_BITS-1:0];

  always_comb begin
    case (record_type)
      TYPE_ACK,
      TYPE_TENT,
      TYPE_CSI,
      TYPE_QOS_WR,
      TYPE_QOS_RD: type_legal = 1'b1;
      default: type_legal = 1'b0;
    endcase
  end

  assign record_valid = fb_valid_i & type_legal & ~rst_i;
  assign record_writes_qos = (record_type == TYPE_QOS_WR);
  assign record_writes_state = (record_type == TYPE_ACK)
                             | (record_type == TYPE_TENT)
                             | (record_type == TYPE_CSI)
                             | (record_writes_qos & fb_data_i[NEW_BEARER]);

  // QoS entry of a QOS_WR
  always_comb begin
    record_entry = '0;
    record_entry[QE_GBR_LO +: QE_GBR_BITS] = fb_data_i[GBR_HI:GBR_LO];
    record_entry[QE_MBR_LO +: QE_MBR_BITS] = fb_data_i[MBR_HI:MBR_LO];
    record_entry[QE_BUDGET_LO +: QE_BUDGET_BITS] = fb_data_i[BUDGET_HI:BUDGET_LO];
    record_entry[QE_SHIFT_LO +: QE_SHIFT_BITS] = fb_data_i[SHIFT_HI:SHIFT_LO];
    record_entry[QE_PRIORITY_LO +: QE_PRIORITY_BITS] = fb_data_i[PRIORITY_HI:PRIORITY_LO];
  end

  assign rst = rst_i;
  assign sweep_address = sweep_count;

endmodule
