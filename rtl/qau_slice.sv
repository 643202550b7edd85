// One slice of the QoS accounting unit, hardened once and placed per cell carrier
module qau_slice
  import qau_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  // The chains are stitched after placement, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,
  input  logic                   fb_valid,
  input  logic [RECORD_BITS-1:0] fb_data,
  output logic                   al_valid,
  output logic [RECORD_BITS-1:0] al_data,
  input  logic                   bc_valid,
  input  logic [2:0]             bc_index,
  input  logic [CURVE_BITS-1:0]  bc_data,
  input  logic                   bc_slot,
  output logic                   st_valid,
  output logic [2:0]             st_class,
  output logic [BYTES_BITS-1:0]  st_bytes,
  output logic                   st_late
);

  logic                                   rst;
  logic                                   u_valid;
  logic [2:0]                             u_type;
  logic [CHANNEL_BITS-1:0]                u_channel;
  logic [BYTES_BITS-1:0]                  u_bytes;
  logic [BUFFERED_BITS-1:0]               u_buffered;
  logic [DELAY_BITS-1:0]                  u_delay;
  logic [AVG_BITS-1:0]                    u_avg;
  logic [ST_DEFICIT_BITS-1:0]             u_deficit;
  logic [ST_TENTATIVE_BITS-1:0]           u_tentative;
  logic [ST_CQI_BITS-1:0]                 u_cqi;
  logic [QE_GBR_BITS-1:0]                 u_gbr;
  logic [QE_MBR_BITS-1:0]                 u_mbr;
  logic [QE_BUDGET_BITS-1:0]              u_budget;
  logic [QE_SHIFT_BITS-1:0]               u_shift;
  logic [QE_PRIORITY_BITS-1:0]            u_priority;
  logic [CURVE_POINTS*THRESHOLD_BITS-1:0] curve_threshold;
  logic [CURVE_POINTS*BOOST_BITS-1:0]     curve_boost;

  qau_slice_core u_core (
    .clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .fb_valid(fb_valid),
    .fb_data(fb_data),
    .bc_valid(bc_valid),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .bc_slot(bc_slot),
    .rst(rst),
    .u_valid(u_valid),
    .u_type(u_type),
    .u_channel(u_channel),
    .u_bytes(u_bytes),
    .u_buffered(u_buffered),
    .u_delay(u_delay),
    .u_avg(u_avg),
    .u_deficit(u_deficit),
    .u_tentative(u_tentative),
    .u_cqi(u_cqi),
    .u_gbr(u_gbr),
    .u_mbr(u_mbr),
    .u_budget(u_budget),
    .u_shift(u_shift),
    .u_priority(u_priority),
    .curve_threshold(curve_threshold),
    .curve_boost(curve_boost)
  );

  qau_weight_path u_weight_path (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .u_valid(u_valid),
    .u_type(u_type),
    .u_channel(u_channel),
    .u_bytes(u_bytes),
    .u_buffered(u_buffered),
    .u_delay(u_delay),
    .u_avg(u_avg),
    .u_deficit(u_deficit),
    .u_tentative(u_tentative),
    .u_cqi(u_cqi),
    .u_gbr(u_gbr),
    .u_mbr(u_mbr),
    .u_budget(u_budget),
    .u_shift(u_shift),
    .u_priority(u_priority),
    .curve_threshold(curve_threshold),
    .curve_boost(curve_boost),
    .al_valid(al_valid),
    .al_data(al_data),
    .st_valid(st_valid),
    .st_class(st_class),
    .st_bytes(st_bytes),
    .st_late(st_late)
  );

  // scan chains, stitched after placement
  assign scan_out = '0;

endmodule
