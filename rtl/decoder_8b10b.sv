module decoder_8b10b (
  input  logic [9:0] code_group,
  input  logic       disparity_in,
  output logic [7:0] octet,
  output logic       control,
  output logic       disparity_out,
  output logic       code_error,
  output logic       disparity_error
);

  // sub-blocks written as in the code tables, a and f leftmost
  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] four_decoded;

  assign six  = {code_group[0], code_group[1], code_group[2], code_group[3], code_group[4], code_group[5]};
  assign four = {code_group[6], code_group[7], code_group[8], code_group[9]};

  // K28 with positive disparity sends its neutral fghj inverted
  assign four_decoded = (six == 6'b110000) ? ~four : four;

  // 6b to 5b
  logic [4:0] low_bits;
  logic       six_valid;

  always_comb begin
    six_valid = 1'b1;
    case (six)
      6'b100111, 6'b011000: low_bits = 5'd0;
      6'b011101, 6'b100010: low_bits = 5'd1;
      6'b101101, 6'b010010: low_bits = 5'd2;
      6'b110001:            low_bits = 5'd3;
      6'b110101, 6'b001010: low_bits = 5'd4;
      6'b101001:            low_bits = 5'd5;
      6'b011001:            low_bits = 5'd6;
      6'b111000, 6'b000111: low_bits = 5'd7;
      6'b111001, 6'b000110: low_bits = 5'd8;
      6'b100101:            low_bits = 5'd9;
      6'b010101:            low_bits = 5'd10;
      6'b110100:            low_bits = 5'd11;
      6'b001101:            low_bits = 5'd12;
      6'b101100:            low_bits = 5'd13;
      6'b011100:            low_bits = 5'd14;
      6'b010111, 6'b101000: low_bits = 5'd15;
      6'b011011, 6'b100100: low_bits = 5'd16;
      6'b100011:            low_bits = 5'd17;
      6'b010011:            low_bits = 5'd18;
      6'b110010:            low_bits = 5'd19;
      6'b001011:            low_bits = 5'd20;
      6'b101010:            low_bits = 5'd21;
      6'b011010:            low_bits = 5'd22;
      6'b111010, 6'b000101: low_bits = 5'd23;
      6'b110011, 6'b001100: low_bits = 5'd24;
      6'b100110:            low_bits = 5'd25;
      6'b010110:            low_bits = 5'd26;
      6'b110110, 6'b001001: low_bits = 5'd27;
      6'b001110:            low_bits = 5'd28;
      6'b101110, 6'b010001: low_bits = 5'd29;
      6'b011110, 6'b100001: low_bits = 5'd30;
      6'b101011, 6'b010100: low_bits = 5'd31;
      6'b001111, 6'b110000: low_bits = 5'd28;
      default: begin
        low_bits  = 5'd0;
        six_valid = 1'b0;
      end
    endcase
  end

  // 4b to 3b
  logic [2:0] high_bits;
  logic       four_valid;

  always_comb begin
    four_valid = 1'b1;
    case (four_decoded)
      4'b1011, 4'b0100: high_bits = 3'd0;
      4'b1001:          high_bits = 3'd1;
      4'b0101:          high_bits = 3'd2;
      4'b1100, 4'b0011: high_bits = 3'd3;
      4'b1101, 4'b0010: high_bits = 3'd4;
      4'b1010:          high_bits = 3'd5;
      4'b0110:          high_bits = 3'd6;
      4'b1110, 4'b0001: high_bits = 3'd7;
      4'b0111, 4'b1000: high_bits = 3'd7;
      default: begin
        high_bits  = 3'd0;
        four_valid = 1'b0;
      end
    endcase
  end

  // control characters
  logic k28;
  logic k_other_six;
  logic alternate_seven;

  assign k28             = (six == 6'b001111) || (six == 6'b110000);
  assign alternate_seven = (four == 4'b0111) || (four == 4'b1000);

  always_comb begin
    case (six)
      6'b111010, 6'b000101: k_other_six = 1'b1;
      6'b110110, 6'b001001: k_other_six = 1'b1;
      6'b101110, 6'b010001: k_other_six = 1'b1;
      6'b011110, 6'b100001: k_other_six = 1'b1;
      default:              k_other_six = 1'b0;
    endcase
  end

  // D.x.A7 follows ei = 11 with 0111 and ei = 00 with 1000, K.x.7 follows its own 6b codes
  logic primary_seven;
  logic data_alternate;
  logic primary_run;
  logic alternate_misplaced;

  assign data_alternate      = ((four == 4'b0111) && (six[1:0] == 2'b11)) || ((four == 4'b1000) && (six[1:0] == 2'b00));
  assign primary_seven       = (four == 4'b1110) || (four == 4'b0001);
  assign primary_run         = primary_seven && (k28 || ((four == 4'b1110) && (six[1:0] == 2'b11)) || ((four == 4'b0001) && (six[1:0] == 2'b00)));
  assign alternate_misplaced = alternate_seven && !data_alternate && !k28 && !k_other_six;

  assign octet      = {high_bits, low_bits};
  assign control    = k28 || (alternate_seven && k_other_six);
  assign code_error = !six_valid || !four_valid || primary_run || alternate_misplaced;

  // running disparity at the sub-block boundaries
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       disparity_middle;
  logic       six_wrong;
  logic       four_wrong;

  assign six_ones  = 3'(code_group[0]) + 3'(code_group[1]) + 3'(code_group[2]) + 3'(code_group[3]) + 3'(code_group[4]) + 3'(code_group[5]);
  assign four_ones = 3'(code_group[6]) + 3'(code_group[7]) + 3'(code_group[8]) + 3'(code_group[9]);

  always_comb begin
    if (six_ones > 3'd3) begin
      disparity_middle = 1'b1;
      six_wrong        = disparity_in;
    end else if (six_ones < 3'd3) begin
      disparity_middle = 1'b0;
      six_wrong        = !disparity_in;
    end else if (six == 6'b000111) begin
      disparity_middle = 1'b1;
      six_wrong        = !disparity_in;
    end else if (six == 6'b111000) begin
      disparity_middle = 1'b0;
      six_wrong        = disparity_in;
    end else begin
      disparity_middle = disparity_in;
      six_wrong        = 1'b0;
    end
  end

  always_comb begin
    if (four_ones > 3'd2) begin
      disparity_out = 1'b1;
      four_wrong    = disparity_middle;
    end else if (four_ones < 3'd2) begin
      disparity_out = 1'b0;
      four_wrong    = !disparity_middle;
    end else if (four == 4'b0011) begin
      disparity_out = 1'b1;
      four_wrong    = !disparity_middle;
    end else if (four == 4'b1100) begin
      disparity_out = 1'b0;
      four_wrong    = disparity_middle;
    end else begin
      disparity_out = disparity_middle;
      four_wrong    = 1'b0;
    end
  end

  assign disparity_error = six_wrong || four_wrong;

endmodule
