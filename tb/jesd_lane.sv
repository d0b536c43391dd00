module jesd_lane (
  input  logic        tx_clk,
  input  real         tx_edge_ns,
  input  logic [31:0] tx_octets,
  input  logic [3:0]  tx_control,
  input  int          tx_word_count,
  input  real         lane_period_ns,
  output logic        lane_clk,
  output logic [39:0] lane_data
);

  // code groups that the transmitter sent, by code-group index
  localparam int HISTORY = 1024;

  logic [8:0] history [HISTORY];
  int         delay_groups;
  real        phase_ns;
  bit         running;
  logic       parked_level;
  bit         restart;
  logic       disparity_positive;
  int         stored_words;
  int         bit_offset;
  logic [39:0] previous_coded;
  bit         disparity_forced;
  logic       disparity_next;
  int         corrupt_left;

  initial begin
    lane_clk = 1'b0;
    lane_data = '0;
    delay_groups = 0;
    phase_ns = 10.0;
    running = 1'b0;
    parked_level = 1'b0;
    restart = 1'b1;
    disparity_positive = 1'b0;
    stored_words = 0;
    bit_offset = 0;
    previous_coded = '0;
    disparity_forced = 1'b0;
    disparity_next = 1'b0;
    corrupt_left = 0;
    for (int index = 0; index < HISTORY; index++)
      history[index] = {1'b1, 8'hBC};
  end

  // the whole delay from the transmitter, in code groups; the octet offset is delay modulo 4
  task automatic set_delay(input int groups);
    delay_groups = groups;
  endtask

  // serial bits by which the code groups lag the word grid, 0 to 9
  task automatic set_bit_offset(input int bits);
    bit_offset = bits;
  endtask

  // running disparity at the start of the next word, which fixes the comma polarity of the
  // first code group of every /K/ word that follows
  task automatic force_disparity(input logic positive);
    disparity_next = positive;
    disparity_forced = 1'b1;
  endtask

  // the next words carry all-zero code groups, which are invalid and leave the receiver at
  // negative disparity, so the encoder resumes from negative disparity
  task automatic corrupt(input int words);
    corrupt_left = words;
  endtask

  // stops the clock at the given level; lane_data keeps the last word
  task automatic park_clock(input logic level);
    parked_level = level;
    running = 1'b0;
  endtask

  task automatic stop_clock();
    park_clock(1'b0);
  endtask

  task automatic start_clock(input real phase);
    phase_ns = phase;
    restart = 1'b1;
    running = 1'b1;
  endtask

  // moves the running clock to a new phase; the low time before the next rising edge stays at
  // least half a period
  task automatic shift_phase(input real phase);
    phase_ns = phase;
    restart = 1'b1;
  endtask

  always @(negedge tx_clk) begin
    stored_words = tx_word_count;
    for (int octet = 0; octet < 4; octet++)
      history[(4 * (stored_words - 1) + octet) % HISTORY] = {tx_control[octet], tx_octets[8*octet +: 8]};
  end

  // clock: edges on a grid that follows the transmitter's word clock
  initial begin
    real origin;
    real used;
    real last_fall;
    longint edge_index;
    real next_edge;
    last_fall = 0.0;
    forever begin
      if (!running) begin
        lane_clk = parked_level;
        wait (running);
      end
      if (restart) begin
        // next rising edge at phase_ns after a transmitter word edge
        used = lane_period_ns;
        origin = tx_edge_ns + phase_ns;
        while (origin <= $realtime || origin < last_fall + used / 2.0)
          origin += used;
        edge_index = 0;
        restart = 1'b0;
      end
      if (lane_period_ns != used) begin
        origin += edge_index * used;
        used = lane_period_ns;
        edge_index = 0;
      end
      next_edge = origin + edge_index * used;
      #(next_edge - $realtime);
      if (!running)
        continue;
      if (restart)
        continue;
      lane_clk = 1'b1;
      next_edge = origin + (edge_index + 0.5) * used;
      #(next_edge - $realtime);
      lane_clk = 1'b0;
      last_fall = $realtime;
      edge_index++;
    end
  end

  function automatic logic [5:0] encode_6b(input logic [4:0] value);
    case (value)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] bits);
    int count;
    count = 0;
    for (int index = 0; index < 10; index++)
      count += int'(bits[index]);
    return count;
  endfunction

  // returns the next disparity and the code group with bit a in bit 0; tables are written abcdei fghj, a leftmost
  function automatic logic [10:0] encode(input logic [7:0] octet, input logic is_control, input logic disparity);
    logic       positive;
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] code;
    int         count;
    positive = disparity;
    if (is_control) begin
      // K28.y, written for negative disparity
      case (octet[7:5])
        3'd0:    four = 4'b0100;
        3'd1:    four = 4'b1001;
        3'd2:    four = 4'b0101;
        3'd3:    four = 4'b0011;
        3'd4:    four = 4'b0010;
        3'd5:    four = 4'b1010;
        3'd6:    four = 4'b0110;
        default: four = 4'b1000;
      endcase
      code = {6'b001111, four};
      if (positive)
        code = ~code;
    end else begin
      six = encode_6b(octet[4:0]);
      count = ones({4'b0000, six});
      if (positive && (count != 3 || six == 6'b111000))
        six = ~six;
      if (count != 3)
        positive = !positive;
      case (octet[7:5])
        3'd0: four = 4'b1011;
        3'd1: four = 4'b1001;
        3'd2: four = 4'b0101;
        3'd3: four = 4'b1100;
        3'd4: four = 4'b1101;
        3'd5: four = 4'b1010;
        3'd6: four = 4'b0110;
        default: begin
          if ((!positive && (octet[4:0] == 5'd17 || octet[4:0] == 5'd18 || octet[4:0] == 5'd20)) ||
              (positive && (octet[4:0] == 5'd11 || octet[4:0] == 5'd13 || octet[4:0] == 5'd14)))
            four = 4'b0111;
          else
            four = 4'b1110;
        end
      endcase
      if (positive && (four == 4'b1011 || four == 4'b1100 || four == 4'b1101 || four == 4'b1110 || four == 4'b0111))
        four = ~four;
      // positive was already advanced past the six-bit block, so undo that before the whole-code update below
      code = {six, four};
      if (count != 3)
        positive = !positive;
    end
    count = ones(code);
    if (count > 5)
      positive = 1'b1;
    else if (count < 5)
      positive = 1'b0;
    return {positive, code[0], code[1], code[2], code[3], code[4], code[5], code[6], code[7], code[8], code[9]};
  endfunction

  // the word changes half a period before the rising edge that takes it
  always @(negedge lane_clk) begin
    logic [39:0] word;
    logic [79:0] both;
    int          first;
    first = 4 * (stored_words - 1) - delay_groups;
    if (disparity_forced) begin
      disparity_positive = disparity_next;
      disparity_forced = 1'b0;
    end
    for (int group = 0; group < 4; group++) begin
      logic [8:0]  entry;
      logic [10:0] coded;
      entry = history[(first + group + 4 * HISTORY) % HISTORY];
      coded = encode(entry[7:0], entry[8], disparity_positive);
      word[10*group +: 10] = coded[9:0];
      disparity_positive = coded[10];
    end
    if (corrupt_left > 0) begin
      word = '0;
      disparity_positive = 1'b0;
      corrupt_left--;
    end
    both = {word, previous_coded};
    previous_coded = word;
    lane_data = both[40 - bit_offset +: 40];
  end

endmodule
