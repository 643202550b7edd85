// Log mantissa: round(32 log2(1 + f/16)) for the four bits below the leading one
module qau_mantissa_table (
  input  logic [3:0] fraction,
  output logic [4:0] mantissa
);

  always_comb begin
    case (fraction)
      4'd0: mantissa = 5'd0;
      4'd1: mantissa = 5'd3;
      4'd2: mantissa = 5'd5;
      4'd3: mantissa = 5'd8;
      4'd4: mantissa = 5'd10;
      4'd5: mantissa = 5'd13;
      4'd6: mantissa = 5'd15;
      4'd7: mantissa = 5'd17;
      4'd8: mantissa = 5'd19;
      4'd9: mantissa = 5'd21;
      4'd10: mantissa = 5'd22;
      4'd11: mantissa = 5'd24;
      4'd12: mantissa = 5'd26;
      4'd13: mantissa = 5'd27;
      4'd14: mantissa = 5'd29;
      4'd15: mantissa = 5'd31;
    endcase
  end

endmodule
