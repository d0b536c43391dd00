module bank_multiplier #(
  parameter int          WIDTH    = 35,
  parameter bit          B_SIGNED = 1'b0,
  parameter logic [63:0] ADDEND   = 64'd0
) (
  input  logic signed [16:0] a,
  input  logic [15:0]        b,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // a x b + ADDEND in carry-save form: sum + carry equals it modulo 2^WIDTH, so the
  // caller adds the pair in the next cycle and the carry chain stays out of this one;
  // ADDEND costs nothing, because it is folded into the constant correction row
  localparam logic [WIDTH-1:0] Correction = WIDTH'(-(64'd65535 << 16)) + (B_SIGNED ? WIDTH'(32768) : '0) + WIDTH'(ADDEND);

  logic [16:0]      chunks [16];
  logic [WIDTH-1:0] rows [17];

  // each row carries its sign bit inverted, and the correction row restores the sign extension;
  // a signed b weighs its row 15 by -2^15, which inverts that whole row and adds 2^15
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++)
      chunks[bit_index] = {!(b[bit_index] && a[16]), b[bit_index] ? a[15:0] : 16'd0};
    if (B_SIGNED)
      chunks[15] = ~{!(b[15] && a[16]), b[15] ? a[15:0] : 16'd0};

    for (int bit_index = 0; bit_index < 16; bit_index++)
      rows[bit_index] = WIDTH'(chunks[bit_index]) << bit_index;
    rows[16] = Correction;
  end

  // Wallace tree, 17 rows to 2 in six levels of 3:2 compressors
  logic [WIDTH-1:0] level_1 [12];
  logic [WIDTH-1:0] level_2 [8];
  logic [WIDTH-1:0] level_3 [6];
  logic [WIDTH-1:0] level_4 [4];
  logic [WIDTH-1:0] level_5 [3];

  always_comb begin
    for (int group = 0; group < 5; group++)
      {level_1[2 * group + 1], level_1[2 * group]} =
        compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    level_1[10] = rows[15];
    level_1[11] = rows[16];

    for (int group = 0; group < 4; group++)
      {level_2[2 * group + 1], level_2[2 * group]} =
        compress(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);

    for (int group = 0; group < 2; group++)
      {level_3[2 * group + 1], level_3[2 * group]} =
        compress(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];

    for (int group = 0; group < 2; group++)
      {level_4[2 * group + 1], level_4[2 * group]} =
        compress(level_3[3 * group], level_3[3 * group + 1], level_3[3 * group + 2]);

    {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    {carry, sum} = compress(level_5[0], level_5[1], level_5[2]);
  end

  // full adders on whole words, carries moved up one place
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] bit_sum;
    logic [WIDTH-1:0] bit_carry;
    bit_sum   = x ^ y ^ z;
    bit_carry = (x & y) | (x & z) | (y & z);
    return {bit_carry << 1, bit_sum};
  endfunction

endmodule
