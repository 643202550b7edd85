// Slot strobe crossing from tmg_clk to core_clk.
// Each tmg_slot pulse flips a toggle in the tmg domain. The toggle crosses through
// a two-flop synchronizer, and an edge detector on core_clk turns each change into
// a one-cycle pulse, registered as bc_slot for every slice. The tmg reset crosses
// as well and masks the detector, so clearing the toggle never looks like a slot.
module qau_slot_crossing (
  input  logic tmg_clk,
  input  logic tmg_rst_n,
  input  logic tmg_slot,
  input  logic test_mode,
  input  logic core_clk,
  input  logic strip_reset,
  output logic bc_slot
);

  logic tmg_reset;
  logic tmg_reset_d1;
  logic tmg_reset_d2;
  logic toggle_clear;
  logic slot_toggle;
  logic toggle_synced;
  logic toggle_reference;
  logic tmg_reset_synced;
  logic slot_pulse;

  // tmg reset
  qau_reset_sync u_tmg_reset_sync (
    .clk(tmg_clk),
    .reset_in_n(tmg_rst_n),
    .test_mode(test_mode),
    .reset_out(tmg_reset)
  );

  always_ff @(posedge tmg_clk) begin
    tmg_reset_d1 <= tmg_reset;
    tmg_reset_d2 <= tmg_reset_d1;
  end

  // The clear rises with the copy delayed by two cycles, so the mask on the core
  // side is up before the toggle can move. It falls with the one-cycle copy, so a
  // strobe at the third edge after tmg_rst_n rises is still counted.
  assign toggle_clear = tmg_reset_d1 && tmg_reset_d2;

  // slot toggle
  always_ff @(posedge tmg_clk) begin
    if (toggle_clear) begin
      slot_toggle <= 1'b0;
    end else begin
      slot_toggle <= slot_toggle ^ tmg_slot;
    end
  end

  // crossing
  qau_sync u_toggle_sync (
    .clk(core_clk),
    .data_in(slot_toggle),
    .data_out(toggle_synced)
  );

  qau_sync u_reset_mask_sync (
    .clk(core_clk),
    .data_in(tmg_reset),
    .data_out(tmg_reset_synced)
  );

  // The reference follows the toggle in every cycle, also in either reset, so a
  // toggle left set by a core reset or cleared under the mask gives no pulse.
  always_ff @(posedge core_clk) begin
    toggle_reference <= toggle_synced;
  end

  assign slot_pulse = (toggle_synced != toggle_reference) && !tmg_reset_synced && !strip_reset;

  always_ff @(posedge core_clk) begin
    bc_slot <= slot_pulse;
  end

endmodule
