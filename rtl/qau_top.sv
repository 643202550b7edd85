// QoS rate and delay accounting unit: eight slices and the south strip.
// Each slice takes its own feedback stream and drives its own output records, with
// no register at this level. The strip holds the shared logic: reset distribution,
// the slot strobe crossing from tmg_clk, the configuration port with the curve
// broadcast, and the per-slice counters fed by each slice's st bus.
module qau_top
  import qau_pkg::*;
(
  input  logic fb0_valid,
  input  logic [RECORD_BITS-1:0] fb0_data,
  input  logic fb1_valid,
  input  logic [RECORD_BITS-1:0] fb1_data,
  input  logic fb2_valid,
  input  logic [RECORD_BITS-1:0] fb2_data,
  input  logic fb3_valid,
  input  logic [RECORD_BITS-1:0] fb3_data,
  input  logic fb4_valid,
  input  logic [RECORD_BITS-1:0] fb4_data,
  input  logic fb5_valid,
  input  logic [RECORD_BITS-1:0] fb5_data,
  input  logic fb6_valid,
  input  logic [RECORD_BITS-1:0] fb6_data,
  input  logic fb7_valid,
  input  logic [RECORD_BITS-1:0] fb7_data,
  output logic al0_valid,
  output logic [RECORD_BITS-1:0] al0_data,
  output logic al1_valid,
  output logic [RECORD_BITS-1:0] al1_data,
  output logic al2_valid,
  output logic [RECORD_BITS-1:0] al2_data,
  output logic al3_valid,
  output logic [RECORD_BITS-1:0] al3_data,
  output logic al4_valid,
  output logic [RECORD_BITS-1:0] al4_data,
  output logic al5_valid,
  output logic [RECORD_BITS-1:0] al5_data,
  output logic al6_valid,
  output logic [RECORD_BITS-1:0] al6_data,
  output logic al7_valid,
  output logic [RECORD_BITS-1:0] al7_data,
  input  logic core_clk,
  input  logic tmg_clk,
  input  logic core_rst_n,
  input  logic tmg_rst_n,
  input  logic tmg_slot,

  input  logic gcfg_valid,
  input  logic gcfg_write,
  input  logic [GCFG_ADDR_BITS-1:0] gcfg_addr,
  input  logic [GCFG_DATA_BITS-1:0] gcfg_wdata,
  output logic gcfg_rvalid,
  output logic [GCFG_DATA_BITS-1:0] gcfg_rdata,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_PINS-1:0] scan_in,
  output logic [SCAN_PINS-1:0] scan_out
);

  logic [SLICES-1:0] fb_valid;
  logic [RECORD_BITS-1:0] fb_data [SLICES];
  logic [SLICES-1:0] al_valid;
  logic [RECORD_BITS-1:0] al_data [SLICES];

  logic [SLICES-1:0] slice_reset;
  logic strip_reset;

  logic bc_valid;
  logic [2:0] bc_index;
  logic [CURVE_BITS-1:0] bc_data;
  logic bc_slot;

  logic [SLICES-1:0] st_valid;
  logic [2:0] st_class [SLICES];
  logic [BYTES_BITS-1:0] st_bytes [SLICES];
  logic [SLICES-1:0] st_late;

  logic [2:0] counter_class;
  logic counter_violations;
  logic [SLICES-1:0] counter_clear;
  logic [SERVED_BITS-1:0] counter_value [SLICES];

  // record pins
  assign fb_valid[0] = fb0_valid;
  assign fb_data[0] = fb0_data;
  assign fb_valid[1] = fb1_valid;
  assign fb_data[1] = fb1_data;
  assign fb_valid[2] = fb2_valid;
  assign fb_data[2] = fb2_data;
  assign fb_valid[3] = fb3_valid;
  assign fb_data[3] = fb3_data;
  assign fb_valid[4] = fb4_valid;
  assign fb_data[4] = fb4_data;
  assign fb_valid[5] = fb5_valid;
  assign fb_data[5] = fb5_data;
  assign fb_valid[6] = fb6_valid;
  assign fb_data[6] = fb6_data;
  assign fb_valid[7] = fb7_valid;
  assign fb_data[7] = fb7_data;
  assign al0_valid = al_valid[0];
  assign al0_data = al_data[0];
  assign al1_valid = al_valid[1];
  assign al1_data = al_data[1];
  assign al2_valid = al_valid[2];
  assign al2_data = al_data[2];
  assign al3_valid = al_valid[3];
  assign al3_data = al_data[3];
  assign al4_valid = al_valid[4];
  assign al4_data = al_data[4];
  assign al5_valid = al_valid[5];
  assign al5_data = al_data[5];
  assign al6_valid = al_valid[6];
  assign al6_data = al_data[6];
  assign al7_valid = al_valid[7];
  assign al7_data = al_data[7];

  // The strip's five chains are stitched after placement, so their outputs are tied
  // low here.
  assign scan_out[SCAN_PINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

  // slices
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    qau_slice u_slice (
      .core_clk(core_clk),
      .core_rst(slice_reset[k]),
      .scan_en(scan_en),
      .scan_in(scan_in[SLICE_SCAN_CHAINS*k +: SLICE_SCAN_CHAINS]),
      .scan_out(scan_out[SLICE_SCAN_CHAINS*k +: SLICE_SCAN_CHAINS]),
      .fb_valid(fb_valid[k]),
      .fb_data(fb_data[k]),
      .al_valid(al_valid[k]),
      .al_data(al_data[k]),
      .bc_valid(bc_valid),
      .bc_index(bc_index),
      .bc_data(bc_data),
      .bc_slot(bc_slot),
      .st_valid(st_valid[k]),
      .st_class(st_class[k]),
      .st_bytes(st_bytes[k]),
      .st_late(st_late[k])
    );
  end

  // south strip
  qau_reset_tree u_reset_tree (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .slice_reset(slice_reset),
    .strip_reset(strip_reset)
  );

  qau_slot_crossing u_slot_crossing (
    .tmg_clk(tmg_clk),
    .tmg_rst_n(tmg_rst_n),
    .tmg_slot(tmg_slot),
    .test_mode(test_mode),
    .core_clk(core_clk),
    .strip_reset(strip_reset),
    .bc_slot(bc_slot)
  );

  qau_gcfg u_gcfg (
    .core_clk(core_clk),
    .strip_reset(strip_reset),
    .scan_en(scan_en),
    .gcfg_valid(gcfg_valid),
    .gcfg_write(gcfg_write),
    .gcfg_addr(gcfg_addr),
    .gcfg_wdata(gcfg_wdata),
    .gcfg_rvalid(gcfg_rvalid),
    .gcfg_rdata(gcfg_rdata),
    .bc_valid(bc_valid),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .counter_class(counter_class),
    .counter_violations(counter_violations),
    .counter_clear(counter_clear),
    .counter_value(counter_value)
  );

  for (genvar k = 0; k < SLICES; k++) begin : g_counters
    qau_counters u_counters (
      .core_clk(core_clk),
      .strip_reset(strip_reset),
      .scan_en(scan_en),
      .st_valid(st_valid[k]),
      .st_class(st_class[k]),
      .st_bytes(st_bytes[k]),
      .st_late(st_late[k]),
      .read_class(counter_class),
      .read_violations(counter_violations),
      .clear(counter_clear[k]),
      .read_value(counter_value[k])
    );
  end

endmodule
