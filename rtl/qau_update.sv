// Read-modify-write update of a channel's state word at stage U.
// The operand is the O register, or the U register itself when the record just
// ahead wrote the same channel (the distance-1 bypass, on a registered select).
// ACK, TENT and CSI records take the slot step when the stored tag differs from
// their epoch and then apply their own change, and a new-bearer QOS_WR clears
// the word. The U registers also hold the record and its QoS entry for the
// weight path, which takes over at W.
module qau_update
  import qau_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst,
  input  logic                        valid_o,
  input  logic                        writes_o,
  input  logic [2:0]                  type_o,
  input  logic [CHANNEL_BITS-1:0]     channel_o,
  input  logic [PAYLOAD_BITS-1:0]     payload_o,
  input  logic [EPOCH_BITS-1:0]       epoch_o,
  input  logic                        bypass_o,
  input  logic [STATE_USED_BITS-1:0]  state_o,
  input  logic [QE_GBR_BITS-1:0]      gbr_o,
  input  logic [QE_MBR_BITS-1:0]      mbr_o,
  input  logic [QE_BUDGET_BITS-1:0]   budget_o,
  input  logic [QE_SHIFT_BITS-1:0]    shift_o,
  input  logic [QE_PRIORITY_BITS-1:0] priority_o,
  output logic                        valid_u,
  output logic                        writes_u,
  output logic [2:0]                  type_u,
  output logic [CHANNEL_BITS-1:0]     channel_u,
  output logic [BYTES_BITS-1:0]       bytes_u,
  output logic [BUFFERED_BITS-1:0]    buffered_u,
  output logic [DELAY_BITS-1:0]       delay_u,
  output logic [STATE_USED_BITS-1:0]  state_u,
  output logic [QE_GBR_BITS-1:0]      gbr_u,
  output logic [QE_MBR_BITS-1:0]      mbr_u,
  output logic [QE_BUDGET_BITS-1:0]   budget_u,
  output logic [QE_SHIFT_BITS-1:0]    shift_u,
  output logic [QE_PRIORITY_BITS-1:0] priority_u
);

  logic [STATE_USED_BITS-1:0]   operand;
  logic [AVG_BITS-1:0]          avg;
  logic [ST_DEFICIT_BITS-1:0]   deficit;
  logic [ST_TENTATIVE_BITS-1:0] tentative;
  logic [ST_CQI_BITS-1:0]       cqi;
  logic [EPOCH_BITS-1:0]        tag;

  logic                         is_ack;
  logic                         is_tent;
  logic                         is_csi;
  logic                         updates;
  logic                         clears;
  logic [BYTES_BITS-1:0]        bytes;
  logic                         slot_step;

  logic [AVG_BITS-1:0]          decay;
  logic [AVG_BITS-1:0]          ack_term;
  logic [AVG_BITS:0]            avg_sum;
  logic [AVG_BITS-1:0]          avg_next;
  logic [ST_DEFICIT_BITS:0]     topped_sum;
  logic [ST_DEFICIT_BITS-1:0]   deficit_topped;
  logic [ST_DEFICIT_BITS:0]     deficit_less;
  logic [ST_DEFICIT_BITS-1:0]   deficit_next;
  logic [ST_TENTATIVE_BITS-1:0] tentative_base;
  logic [ST_TENTATIVE_BITS:0]   tentative_sum;
  logic [ST_TENTATIVE_BITS-1:0] tentative_next;
  logic [ST_CQI_BITS-1:0]       cqi_next;
  logic [EPOCH_BITS-1:0]        tag_next;
  logic [STATE_USED_BITS-1:0]   state_next;
  logic                         u_clk;

  // distance-1 bypass
  assign operand = bypass_o ? state_u : state_o;

  assign avg = operand[ST_AVG_LO +: AVG_BITS];
  assign deficit = operand[ST_DEFICIT_LO +: ST_DEFICIT_BITS];
  assign tentative = operand[ST_TENTATIVE_LO +: ST_TENTATIVE_BITS];
  assign cqi = operand[ST_CQI_LO +: ST_CQI_BITS];
  assign tag = operand[ST_TAG_LO +: EPOCH_BITS];

  // record decode
  assign is_ack = (type_o == TYPE_ACK);
  assign is_tent = (type_o == TYPE_TENT);
  assign is_csi = (type_o == TYPE_CSI);
  assign updates = is_ack | is_tent | is_csi;
  assign clears = (type_o == TYPE_QOS_WR) & payload_o[NEW_BEARER];
  assign bytes = payload_o[BYTES_HI:BYTES_LO];

  // slot step
  assign slot_step = updates & (tag != epoch_o);

  // averaged rate: decay on the slot step, then the acked bytes
  assign decay = slot_step ? (avg >> shift_o) : '0;
  assign ack_term = is_ack ? (AVG_BITS'(bytes) << (QE_SHIFT_BITS'(AVG_FRACTION) - shift_o)) : '0;
  assign avg_sum = {1'b0, avg} - {1'b0, decay} + {1'b0, ack_term};
  assign avg_next = avg_sum[AVG_BITS] ? '1 : avg_sum[AVG_BITS-1:0];

  // deficit: top-up on the slot step, then the allocated bytes
  assign topped_sum = {1'b0, deficit} + {1'b0, gbr_o};
  assign deficit_topped = ~slot_step ? deficit : (topped_sum[ST_DEFICIT_BITS] ? '1 : topped_sum[ST_DEFICIT_BITS-1:0]);
  assign deficit_less = {1'b0, deficit_topped} - {1'b0, bytes};
  assign deficit_next = ~is_tent ? deficit_topped : (deficit_less[ST_DEFICIT_BITS] ? '0 : deficit_less[ST_DEFICIT_BITS-1:0]);

  // tentative bytes: cleared on the slot step, then the allocated bytes
  assign tentative_base = slot_step ? '0 : tentative;
  assign tentative_sum = {1'b0, tentative_base} + {1'b0, bytes};
  assign tentative_next = ~is_tent ? tentative_base : (tentative_sum[ST_TENTATIVE_BITS] ? '1 : tentative_sum[ST_TENTATIVE_BITS-1:0]);

  assign cqi_next = is_csi ? payload_o[CQI_HI:CQI_LO] : cqi;
  assign tag_next = slot_step ? epoch_o : tag;

  always_comb begin
    state_next = '0;
    if (!clears) begin
      state_next[ST_AVG_LO +: AVG_BITS] = avg_next;
      state_next[ST_DEFICIT_LO +: ST_DEFICIT_BITS] = deficit_next;
      state_next[ST_TENTATIVE_LO +: ST_TENTATIVE_BITS] = tentative_next;
      state_next[ST_CQI_LO +: ST_CQI_BITS] = cqi_next;
      state_next[ST_TAG_LO +: EPOCH_BITS] = tag_next;
    end
  end

  // U registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_u <= 1'b0;
    end else begin
      valid_u <= valid_o;
    end
  end

  qau_clock_gate u_u_gate (
    .clk(clk),
    .enable(valid_o),
    .test_enable(scan_en),
    .gated_clk(u_clk)
  );

  always_ff @(posedge u_clk) begin
    state_u <= state_next;
    writes_u <= writes_o;
    type_u <= type_o;
    channel_u <= channel_o;
    bytes_u <= payload_o[BYTES_HI:BYTES_LO];
    buffered_u <= payload_o[BUFFERED_HI:BUFFERED_LO];
    delay_u <= payload_o[DELAY_HI:DELAY_LO];
    gbr_u <= gbr_o;
    mbr_u <= mbr_o;
    budget_u <= budget_o;
    shift_u <= shift_o;
    priority_u <= priority_o;
  end

endmodule
