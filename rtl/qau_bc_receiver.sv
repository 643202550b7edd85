// Breakpoint curve registers and slot epoch, driven from the bc port.
// The bc port is registered at I. A curve write lands in its point one edge
// later through a clock gate for that point, and a sampled slot strobe advances
// the epoch at the next edge. The epoch counts 1 to 15 and leaves reset at 1, so
// it never equals the tag of a cleared state word.
module qau_bc_receiver
  import qau_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   rst,
  input  logic                                   bc_valid,
  input  logic [2:0]                             bc_index,
  input  logic [CURVE_BITS-1:0]                  bc_data,
  input  logic                                   bc_slot,
  output logic [EPOCH_BITS-1:0]                  epoch,
  output logic [CURVE_POINTS*THRESHOLD_BITS-1:0] curve_threshold,
  output logic [CURVE_POINTS*BOOST_BITS-1:0]     curve_boost
);

  logic                  bc_valid_i;
  logic                  bc_slot_i;
  logic [2:0]            bc_index_i;
  logic [CURVE_BITS-1:0] bc_data_i;
  logic [EPOCH_BITS-1:0] epoch_q;
  logic                  bc_clk;

  // port registers
  always_ff @(posedge clk) begin
    bc_valid_i <= bc_valid;
    bc_slot_i <= bc_slot;
  end

  qau_clock_gate u_bc_gate (
    .clk(clk),
    .enable(bc_valid),
    .test_enable(scan_en),
    .gated_clk(bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_index_i <= bc_index;
    bc_data_i <= bc_data;
  end

  // slot epoch
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_q <= EPOCH_BITS'(1);
    end else if (bc_slot_i) begin
      if (epoch_q == {EPOCH_BITS{1'b1}}) begin
        epoch_q <= EPOCH_BITS'(1);
      end else begin
        epoch_q <= epoch_q + 1'b1;
      end
    end
  end

  assign epoch = epoch_q;

  // curve points
  for (genvar point = 0; point < CURVE_POINTS; point++) begin : g_point
    logic                      point_write;
    logic                      point_clk;
    logic [THRESHOLD_BITS-1:0] threshold_q;
    logic [BOOST_BITS-1:0]     boost_q;

    assign point_write = bc_valid_i & (bc_index_i == 3'(point));

    qau_clock_gate u_point_gate (
      .clk(clk),
      .enable(point_write | rst),
      .test_enable(scan_en),
      .gated_clk(point_clk)
    );

    always_ff @(posedge point_clk) begin
      if (rst) begin
        threshold_q <= '0;
        boost_q <= '0;
      end else begin
        threshold_q <= bc_data_i[THRESHOLD_BITS-1:0];
        boost_q <= bc_data_i[CURVE_BITS-1:THRESHOLD_BITS];
      end
    end

    assign curve_threshold[point*THRESHOLD_BITS +: THRESHOLD_BITS] = threshold_q;
    assign curve_boost[point*BOOST_BITS +: BOOST_BITS] = boost_q;
  end

endmodule
