// Base-2 logarithm with five fraction bits, 32 p + MANT[f], and 0 for 0
module qau_log2 #(
  parameter int WIDTH = 16,
  localparam int POSITION_BITS = $clog2(WIDTH),
  localparam int LOG_WIDTH = POSITION_BITS + 5
) (
  input  logic [WIDTH-1:0] value,
  output logic [LOG_WIDTH-1:0] log
);

  logic [POSITION_BITS-1:0] position;
  logic [3:0] fraction;
  logic [4:0] mantissa;

  // leading one
  always_comb begin
    position = '0;
    for (int i = 1; i < WIDTH; i++) begin
      if (value[i]) begin
        position = POSITION_BITS'(i);
      end
    end
  end

  // four bits below it, zero-filled on the right
  assign fraction = 4'({value, 4'b0000} >> position);

  qau_mantissa_table u_mantissa (
    .fraction(fraction),
    .mantissa(mantissa)
  );

  assign log = {position, mantissa};

endmodule
