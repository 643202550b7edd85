// CQI to rate: spectral efficiency of CQI table 1 (3GPP TS 38.214, section 5.2.2.1) times 1024, rounded
module qau_rate_table (
  input  logic [3:0] cqi,
  output logic [12:0] rate
);

  always_comb begin
    case (cqi)
      4'd0: rate = 13'd0;
      4'd1: rate = 13'd156;
      4'd2: rate = 13'd240;
      4'd3: rate = 13'd386;
      4'd4: rate = 13'd616;
      4'd5: rate = 13'd898;
      4'd6: rate = 13'd1204;
      4'd7: rate = 13'd1512;
      4'd8: rate = 13'd1960;
      4'd9: rate = 13'd2464;
      4'd10: rate = 13'd2796;
      4'd11: rate = 13'd3402;
      4'd12: rate = 13'd3996;
      4'd13: rate = 13'd4632;
      4'd14: rate = 13'd5238;
      4'd15: rate = 13'd5688;
    endcase
  end

endmodule
