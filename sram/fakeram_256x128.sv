// Behavioural model of the 256x128 single-port SRAM, with the pins of its LEF
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // The output after a write edge is undefined in the macro. We return the
  // old word inverted, so a design that uses it fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= ~memory[addr_in];
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
