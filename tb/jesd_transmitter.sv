module jesd_transmitter #(
  parameter int SAMPLES = 4096
) (
  input  logic             tx_clk,
  input  logic             sync_n,
  output logic [3:0][31:0] lane_octets,
  output logic [3:0][3:0]  lane_control,
  output int               word_count,
  output int               ilas_starts
);

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;

  typedef enum logic [1:0] {
    CGS,
    ILAS,
    DATA
  } state_t;

  // samples of each converter, lane-major; data word i carries samples 2i and 2i + 1
  logic [15:0] samples [4*SAMPLES];

  state_t state;
  int     lmfc_phase;
  int     ilas_word;
  int     data_word;
  logic   sync_seen;
  logic   sync_seen_high;
  logic [7:0] previous_last [4];
  logic       previous_control [4];

  initial begin
    state = CGS;
    lmfc_phase = 0;
    word_count = 0;
    ilas_starts = 0;
    sync_seen = 1'b0;
    sync_seen_high = 1'b0;
    lane_octets = '0;
    lane_control = '0;
    for (int index = 0; index < 4 * SAMPLES; index++)
      samples[index] = '0;
  end

  task automatic load(input string file_name);
    $readmemh(file_name, samples);
  endtask

  // multiframe boundaries fall on words with word_count % 16 == phase
  task automatic set_lmfc_phase(input int phase);
    lmfc_phase = phase;
  endtask

  function automatic logic [7:0] config_octet(input int lane, input int index);
    logic [7:0] fields [13];
    logic [7:0] sum;
    fields[0]  = 8'h00;
    fields[1]  = 8'h00;
    fields[2]  = 8'(lane);
    fields[3]  = 8'd3;
    fields[4]  = 8'd1;
    fields[5]  = 8'd31;
    fields[6]  = 8'd3;
    fields[7]  = 8'd15;
    fields[8]  = 8'h20 | 8'd15;
    fields[9]  = 8'h20;
    fields[10] = 8'h00;
    fields[11] = 8'h00;
    fields[12] = 8'h00;
    if (index < 13)
      return fields[index];
    // checksum of the fields, not of the octets
    sum = 8'(lane) + 8'd3 + 8'd1 + 8'd31 + 8'd3 + 8'd15 + 8'd1 + 8'd15 + 8'd1;
    return sum;
  endfunction

  function automatic logic [15:0] sample_of(input int lane, input int index);
    return samples[lane * SAMPLES + (index % SAMPLES)];
  endfunction

  always @(posedge tx_clk) begin
    int position;
    logic [3:0][31:0] octets;
    logic [3:0][3:0]  control;

    sync_seen = sync_n;
    position = (word_count - lmfc_phase) % 16;
    if (position < 0)
      position += 16;

    if (!sync_seen) begin
      state = CGS;
      sync_seen_high = 1'b0;
    end else if (state == CGS && sync_seen_high && position == 0) begin
      state = ILAS;
      ilas_word = 0;
      ilas_starts++;
    end
    if (sync_seen)
      sync_seen_high = 1'b1;

    for (int lane = 0; lane < 4; lane++) begin
      for (int octet = 0; octet < 4; octet++) begin
        int index;
        logic [7:0] value;
        logic       is_control;
        is_control = 1'b0;
        value = 8'h00;
        if (state == CGS) begin
          value = K28_5;
          is_control = 1'b1;
        end else if (state == ILAS) begin
          index = (ilas_word % 16) * 4 + octet;
          value = 8'((ilas_word * 4 + octet) & 255);
          if (index == 0) begin
            value = K28_0;
            is_control = 1'b1;
          end else if (index == 63) begin
            value = K28_3;
            is_control = 1'b1;
          end else if (ilas_word / 16 == 1 && index == 1) begin
            value = K28_4;
            is_control = 1'b1;
          end else if (ilas_word / 16 == 1 && index >= 2 && index <= 15) begin
            value = config_octet(lane, index - 2);
          end
          if (octet == 1 || octet == 3) begin
            previous_last[lane] = value;
            previous_control[lane] = is_control;
          end
        end else begin
          logic [15:0] sample;
          sample = sample_of(lane, 2 * data_word + octet / 2);
          value = (octet % 2 == 0) ? sample[15:8] : sample[7:0];
          if (octet % 2 == 1) begin
            // character replacement at frame ends, scrambling off
            if (octet == 3 && data_word % 16 == 15 && value == previous_last[lane]) begin
              is_control = 1'b1;
            end else if (value == previous_last[lane] && !previous_control[lane]) begin
              is_control = 1'b1;
            end
            previous_last[lane] = value;
            previous_control[lane] = is_control;
            if (is_control)
              value = (octet == 3 && data_word % 16 == 15) ? K28_3 : K28_7;
          end
        end
        octets[lane][8*octet +: 8] = value;
        control[lane][octet] = is_control;
      end
    end

    lane_octets <= octets;
    lane_control <= control;

    if (state == ILAS) begin
      ilas_word++;
      if (ilas_word == 64) begin
        state = DATA;
        data_word = 0;
      end
    end else if (state == DATA) begin
      data_word++;
    end
    word_count <= word_count + 1;
  end

endmodule
