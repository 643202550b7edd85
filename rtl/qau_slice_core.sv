// Read-modify-write pipeline of the slice, from the fb port to the U registers.
// A record is registered at I, reads its state bank and QoS entry at A, has its
// operand registered at O and is updated at U, one record per cycle and with no
// stall. A record that follows a state writer of its channel within three
// cycles takes the newer state by forwarding. The U registers feed the weight
// path and the bank write at W.
module qau_slice_core
  import qau_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_rst,
  input  logic                                   scan_en,
  input  logic                                   fb_valid,
  input  logic [RECORD_BITS-1:0]                 fb_data,
  input  logic                                   bc_valid,
  input  logic [2:0]                             bc_index,
  input  logic [CURVE_BITS-1:0]                  bc_data,
  input  logic                                   bc_slot,
  output logic                                   rst,
  output logic                                   u_valid,
  output logic [2:0]                             u_type,
  output logic [CHANNEL_BITS-1:0]                u_channel,
  output logic [BYTES_BITS-1:0]                  u_bytes,
  output logic [BUFFERED_BITS-1:0]               u_buffered,
  output logic [DELAY_BITS-1:0]                  u_delay,
  output logic [AVG_BITS-1:0]                    u_avg,
  output logic [ST_DEFICIT_BITS-1:0]             u_deficit,
  output logic [ST_TENTATIVE_BITS-1:0]           u_tentative,
  output logic [ST_CQI_BITS-1:0]                 u_cqi,
  output logic [QE_GBR_BITS-1:0]                 u_gbr,
  output logic [QE_MBR_BITS-1:0]                 u_mbr,
  output logic [QE_BUDGET_BITS-1:0]              u_budget,
  output logic [QE_SHIFT_BITS-1:0]               u_shift,
  output logic [QE_PRIORITY_BITS-1:0]            u_priority,
  output logic [CURVE_POINTS*THRESHOLD_BITS-1:0] curve_threshold,
  output logic [CURVE_POINTS*BOOST_BITS-1:0]     curve_boost
);

  // stage I
  logic [SWEEP_BITS-1:0]    sweep_address;
  logic                     record_valid;
  logic                     record_writes_state;
  logic                     record_writes_qos;
  logic [2:0]               record_type;
  logic [CHANNEL_BITS-1:0]  record_channel;
  logic [PAYLOAD_BITS-1:0]  record_payload;
  logic [QOS_USED_BITS-1:0] record_entry;
  logic [EPOCH_BITS-1:0]    epoch;
  logic [BANKS-1:0]         bank_read;

  // stage A
  logic                    valid_a;
  logic                    writes_a;
  logic [2:0]              type_a;
  logic [CHANNEL_BITS-1:0] channel_a;
  logic [PAYLOAD_BITS-1:0] payload_a;
  logic [EPOCH_BITS-1:0]   epoch_a;
  logic [BANKS-1:0]        bank_select_a;
  logic                    forward_a;
  logic                    forward_from_w_a;
  logic                    a_clk;

  // stage O
  logic                        valid_o;
  logic                        writes_o;
  logic [2:0]                  type_o;
  logic [CHANNEL_BITS-1:0]     channel_o;
  logic [PAYLOAD_BITS-1:0]     payload_o;
  logic [EPOCH_BITS-1:0]       epoch_o;
  logic                        bypass_o;
  logic [STATE_USED_BITS-1:0]  state_o;
  logic [QE_GBR_BITS-1:0]      gbr_o;
  logic [QE_MBR_BITS-1:0]      mbr_o;
  logic [QE_BUDGET_BITS-1:0]   budget_o;
  logic [QE_SHIFT_BITS-1:0]    shift_o;
  logic [QE_PRIORITY_BITS-1:0] priority_o;
  logic                        o_clk;

  // stage U
  logic                       writes_u;
  logic [STATE_USED_BITS-1:0] state_u;

  qau_ingress u_ingress (
    .clk(clk),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .fb_valid(fb_valid),
    .fb_data(fb_data),
    .rst(rst),
    .sweep_address(sweep_address),
    .record_valid(record_valid),
    .record_writes_state(record_writes_state),
    .record_writes_qos(record_writes_qos),
    .record_type(record_type),
    .record_channel(record_channel),
    .record_payload(record_payload),
    .record_entry(record_entry)
  );

  qau_bc_receiver u_bc_receiver (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .bc_valid(bc_valid),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .bc_slot(bc_slot),
    .epoch(epoch),
    .curve_threshold(curve_threshold),
    .curve_boost(curve_boost)
  );

  qau_forward u_forward (
    .clk(clk),
    .record_valid(record_valid),
    .record_channel(record_channel),
    .writer_a(valid_a & writes_a),
    .channel_a(channel_a),
    .writer_o(valid_o & writes_o),
    .channel_o(channel_o),
    .writer_u(u_valid & writes_u),
    .channel_u(u_channel),
    .bank_read(bank_read),
    .bank_select_a(bank_select_a),
    .forward_a(forward_a),
    .forward_from_w_a(forward_from_w_a),
    .bypass_o(bypass_o)
  );

  // stage A record registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= record_valid;
    end
  end

  qau_clock_gate u_a_gate (
    .clk(clk),
    .enable(record_valid),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    writes_a <= record_writes_state;
    type_a <= record_type;
    channel_a <= record_channel;
    payload_a <= record_payload;
    epoch_a <= epoch;
  end

  // stage O record registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_o <= 1'b0;
    end else begin
      valid_o <= valid_a;
    end
  end

  qau_clock_gate u_o_gate (
    .clk(clk),
    .enable(valid_a),
    .test_enable(scan_en),
    .gated_clk(o_clk)
  );

  always_ff @(posedge o_clk) begin
    writes_o <= writes_a;
    type_o <= type_a;
    channel_o <= channel_a;
    payload_o <= payload_a;
    epoch_o <= epoch_a;
  end

  // memories
  qau_state_banks u_state_banks (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .sweep_word(sweep_address[BANK_WORD_BITS-1:0]),
    .bank_read(bank_read),
    .read_word(record_channel[BANK_WORD_BITS-1:0]),
    .valid_a(valid_a),
    .bank_select_a(bank_select_a),
    .forward_a(forward_a),
    .forward_from_w_a(forward_from_w_a),
    .write_u(u_valid & writes_u),
    .channel_u(u_channel),
    .state_u(state_u),
    .state_o(state_o)
  );

  qau_qos_store u_qos_store (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .sweep_address(sweep_address),
    .record_valid(record_valid),
    .record_writes_qos(record_writes_qos),
    .record_channel(record_channel),
    .record_entry(record_entry),
    .valid_a(valid_a),
    .gbr_o(gbr_o),
    .mbr_o(mbr_o),
    .budget_o(budget_o),
    .shift_o(shift_o),
    .priority_o(priority_o)
  );

  // update
  qau_update u_update (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .valid_o(valid_o),
    .writes_o(writes_o),
    .type_o(type_o),
    .channel_o(channel_o),
    .payload_o(payload_o),
    .epoch_o(epoch_o),
    .bypass_o(bypass_o),
    .state_o(state_o),
    .gbr_o(gbr_o),
    .mbr_o(mbr_o),
    .budget_o(budget_o),
    .shift_o(shift_o),
    .priority_o(priority_o),
    .valid_u(u_valid),
    .writes_u(writes_u),
    .type_u(u_type),
    .channel_u(u_channel),
    .bytes_u(u_bytes),
    .buffered_u(u_buffered),
    .delay_u(u_delay),
    .state_u(state_u),
    .gbr_u(u_gbr),
    .mbr_u(u_mbr),
    .budget_u(u_budget),
    .shift_u(u_shift),
    .priority_u(u_priority)
  );

  assign u_avg = state_u[ST_AVG_LO +: AVG_BITS];
  assign u_deficit = state_u[ST_DEFICIT_LO +: ST_DEFICIT_BITS];
  assign u_tentative = state_u[ST_TENTATIVE_LO +: ST_TENTATIVE_BITS];
  assign u_cqi = state_u[ST_CQI_LO +: ST_CQI_BITS];

endmodule
