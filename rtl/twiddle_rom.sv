module twiddle_rom (
  input  logic [5:0]  exponent,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  // round(32768 cos(2 pi e / 256)) and round(32768 sin(2 pi e / 256)); cosine 0x8000 is +1
  logic [31:0] value;

  always_comb begin
    case (exponent)
      6'd0 : value = 32'h8000_0000;
      6'd1 : value = 32'h7ff6_0324;
      6'd2 : value = 32'h7fd9_0648;
      6'd3 : value = 32'h7fa7_096b;
      6'd4 : value = 32'h7f62_0c8c;
      6'd5 : value = 32'h7f0a_0fab;
      6'd6 : value = 32'h7e9d_12c8;
      6'd7 : value = 32'h7e1e_15e2;
      6'd8 : value = 32'h7d8a_18f9;
      6'd9 : value = 32'h7ce4_1c0c;
      6'd10: value = 32'h7c2a_1f1a;
      6'd11: value = 32'h7b5d_2224;
      6'd12: value = 32'h7a7d_2528;
      6'd13: value = 32'h798a_2827;
      6'd14: value = 32'h7885_2b1f;
      6'd15: value = 32'h776c_2e11;
      6'd16: value = 32'h7642_30fc;
      6'd17: value = 32'h7505_33df;
      6'd18: value = 32'h73b6_36ba;
      6'd19: value = 32'h7255_398d;
      6'd20: value = 32'h70e3_3c57;
      6'd21: value = 32'h6f5f_3f17;
      6'd22: value = 32'h6dca_41ce;
      6'd23: value = 32'h6c24_447b;
      6'd24: value = 32'h6a6e_471d;
      6'd25: value = 32'h68a7_49b4;
      6'd26: value = 32'h66d0_4c40;
      6'd27: value = 32'h64e9_4ec0;
      6'd28: value = 32'h62f2_5134;
      6'd29: value = 32'h60ec_539b;
      6'd30: value = 32'h5ed7_55f6;
      6'd31: value = 32'h5cb4_5843;
      6'd32: value = 32'h5a82_5a82;
      6'd33: value = 32'h5843_5cb4;
      6'd34: value = 32'h55f6_5ed7;
      6'd35: value = 32'h539b_60ec;
      6'd36: value = 32'h5134_62f2;
      6'd37: value = 32'h4ec0_64e9;
      6'd38: value = 32'h4c40_66d0;
      6'd39: value = 32'h49b4_68a7;
      6'd40: value = 32'h471d_6a6e;
      6'd41: value = 32'h447b_6c24;
      6'd42: value = 32'h41ce_6dca;
      6'd43: value = 32'h3f17_6f5f;
      6'd44: value = 32'h3c57_70e3;
      6'd45: value = 32'h398d_7255;
      6'd46: value = 32'h36ba_73b6;
      6'd47: value = 32'h33df_7505;
      6'd48: value = 32'h30fc_7642;
      6'd49: value = 32'h2e11_776c;
      6'd50: value = 32'h2b1f_7885;
      6'd51: value = 32'h2827_798a;
      6'd52: value = 32'h2528_7a7d;
      6'd53: value = 32'h2224_7b5d;
      6'd54: value = 32'h1f1a_7c2a;
      6'd55: value = 32'h1c0c_7ce4;
      6'd56: value = 32'h18f9_7d8a;
      6'd57: value = 32'h15e2_7e1e;
      6'd58: value = 32'h12c8_7e9d;
      6'd59: value = 32'h0fab_7f0a;
      6'd60: value = 32'h0c8c_7f62;
      6'd61: value = 32'h096b_7fa7;
      6'd62: value = 32'h0648_7fd9;
      6'd63: value = 32'h0324_7ff6;
    endcase
  end

  assign cosine = value[31:16];
  assign sine   = value[15:0];

endmodule
