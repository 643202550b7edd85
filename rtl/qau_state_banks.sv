// State banks and the operand register of stage O.
// Eight banks of two 128x64 register files hold the 128-bit state word of each
// channel, the low macro bits 63:0 and the high one bits 127:64. A bank is read
// at A, and at O a one-hot AND-OR over the banks and a two-input forward mux
// pick the operand from the bank, from U, or from W (a copy of U one cycle
// later). The U result is written back at W as a full word, and while the reset
// is asserted the banks write zeros at the sweep address instead.
module qau_state_banks
  import qau_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst,
  input  logic [BANK_WORD_BITS-1:0]  sweep_word,
  input  logic [BANKS-1:0]           bank_read,
  input  logic [BANK_WORD_BITS-1:0]  read_word,
  input  logic                       valid_a,
  input  logic [BANKS-1:0]           bank_select_a,
  input  logic                       forward_a,
  input  logic                       forward_from_w_a,
  input  logic                       write_u,
  input  logic [CHANNEL_BITS-1:0]    channel_u,
  input  logic [STATE_USED_BITS-1:0] state_u,
  output logic [STATE_USED_BITS-1:0] state_o
);

  localparam int HALF_BITS = STATE_BITS / 2;

  logic [BANKS-1:0]           bank_write;
  logic [BANK_WORD_BITS-1:0]  write_word;
  logic [STATE_BITS-1:0]      write_data;
  logic [STATE_BITS-1:0]      read_data [BANKS];
  logic [STATE_USED_BITS-1:0] bank_data;
  logic [STATE_USED_BITS-1:0] forward_data;
  logic [STATE_USED_BITS-1:0] operand;
  logic [STATE_USED_BITS-1:0] state_w;
  logic                       w_clk;
  logic                       o_clk;

  // write port, taken by the clear sweep during reset
  always_comb begin
    bank_write = '0;
    if (rst) begin
      bank_write = '1;
    end else if (write_u) begin
      bank_write[channel_u[CHANNEL_BITS-1:BANK_WORD_BITS]] = 1'b1;
    end
  end

  assign write_word = rst ? sweep_word : channel_u[BANK_WORD_BITS-1:0];
  assign write_data = rst ? '0 : STATE_BITS'(state_u);

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    qau_sram_2p_128x64 u_low (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(bank_read[bank]),
      .read_address(read_word),
      .read_data(read_data[bank][HALF_BITS-1:0]),
      .write_enable(bank_write[bank]),
      .write_address(write_word),
      .write_data(write_data[HALF_BITS-1:0]),
      .write_mask({HALF_BITS{1'b1}})
    );

    qau_sram_2p_128x64 u_high (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(bank_read[bank]),
      .read_address(read_word),
      .read_data(read_data[bank][STATE_BITS-1:HALF_BITS]),
      .write_enable(bank_write[bank]),
      .write_address(write_word),
      .write_data(write_data[STATE_BITS-1:HALF_BITS]),
      .write_mask({HALF_BITS{1'b1}})
    );
  end

  // bank mux
  always_comb begin
    bank_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_data = bank_data | (read_data[bank][STATE_USED_BITS-1:0] & {STATE_USED_BITS{bank_select_a[bank]}});
    end
  end

  // forward mux
  assign forward_data = forward_from_w_a ? state_w : state_u;
  assign operand = forward_a ? forward_data : bank_data;

  // W copy of U, kept only for the forward mux
  qau_clock_gate u_w_gate (
    .clk(clk),
    .enable(write_u),
    .test_enable(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    state_w <= state_u;
  end

  // operand register
  qau_clock_gate u_o_gate (
    .clk(clk),
    .enable(valid_a),
    .test_enable(scan_en),
    .gated_clk(o_clk)
  );

  always_ff @(posedge o_clk) begin
    state_o <= operand;
  end

endmodule
