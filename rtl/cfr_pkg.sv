// Shared sizes of the Goldenrod-CFR datapath.
package cfr_pkg;

  // SHAPING FILTER
  localparam int SPAN = 6;                  // span in symbols, even, 6 to 10
  localparam int HALF_SPAN = SPAN / 2;
  localparam int TAPS = SPAN + 1;           // distinct taps t[0] to t[SPAN]
  localparam int TAP_WIDTH = 14;

  // SAMPLES AND SYMBOLS
  localparam int SAMPLE_WIDTH = 16;
  localparam int POINT_WIDTH = 14;
  localparam int RING_WIDTH = 3;
  localparam int CONTEXT_WIDTH = 9;
  localparam int SIDE_WIDTH = 14;           // {fill, bank, accept, start, acc, context}

  // SIDE BIT POSITIONS
  localparam int SIDE_FILL = 13;
  localparam int SIDE_BANK = 12;
  localparam int SIDE_ACCEPT = 11;
  localparam int SIDE_START = 10;
  localparam int SIDE_ACC = 9;

  // ADAPTATION
  localparam int BLOCK_SYMBOLS = 1440;
  localparam int SUM_WIDTH = 25;
  localparam int COUNT_WIDTH = 11;

  // CARRY-SAVE ARITHMETIC
  // Products and sums that end in a register are kept as two rows whose sum
  // modulo 2^CS_WIDTH is the value, and the carry chain runs a stage later.
  // Users keep the low bits they need, which is exact modulo their width.
  localparam int CS_WIDTH = 48;

  typedef logic [CS_WIDTH-1:0] cs_row_t;

  // Row k of a radix-4 Booth product: the multiplicand times the digit coded
  // by multiplier bits {2k+1, 2k, 2k-1}, shifted by 2k. A negative digit
  // leaves its +1 to the correction row (booth_neg).
  function automatic cs_row_t booth_row(input cs_row_t multiplicand, input logic [2:0] code, input int k);
    logic    one;
    logic    two;
    cs_row_t magnitude;
    one = code[1] ^ code[0];
    two = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
    magnitude = one ? multiplicand : (two ? multiplicand << 1 : '0);
    return (code[2] ? ~magnitude : magnitude) << (2 * k);
  endfunction

  function automatic cs_row_t booth_neg(input logic negative, input int k);
    return cs_row_t'(negative) << (2 * k);
  endfunction

  // Four rows to two, two full-adder levels.
  function automatic logic [2*CS_WIDTH-1:0] compress(input cs_row_t a, input cs_row_t b,
                                                     input cs_row_t c, input cs_row_t d);
    cs_row_t sum1;
    cs_row_t carry1;
    cs_row_t sum2;
    cs_row_t carry2;
    sum1 = a ^ b ^ c;
    carry1 = ((a & b) | (a & c) | (b & c)) << 1;
    sum2 = sum1 ^ carry1 ^ d;
    carry2 = ((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1;
    return {carry2, sum2};
  endfunction

  // Product of a multiplicand and a 14-bit two's complement multiplier:
  // seven Booth rows and the correction row, four full-adder levels. With
  // round set, 2^12 is added in the correction row, above its last bit.
  function automatic logic [2*CS_WIDTH-1:0] product14(input cs_row_t multiplicand, input logic [13:0] multiplier,
                                                      input logic round);
    cs_row_t     row [8];
    logic [14:0] code_bits;
    cs_row_t     low_carry;
    cs_row_t     low_sum;
    cs_row_t     high_carry;
    cs_row_t     high_sum;
    code_bits = {multiplier, 1'b0};
    row[7] = '0;
    for (int k = 0; k < 7; k++) begin
      row[k] = booth_row(multiplicand, code_bits[2*k +: 3], k);
      row[7] = row[7] | booth_neg(code_bits[2*k+2], k);
    end
    row[7][13] = row[7][12] & round;
    row[7][12] = row[7][12] ^ round;
    {low_carry, low_sum} = compress(row[0], row[1], row[2], row[3]);
    {high_carry, high_sum} = compress(row[4], row[5], row[6], row[7]);
    return compress(low_sum, low_carry, high_sum, high_carry);
  endfunction

  // Product of a multiplicand and a 16-bit two's complement multiplier plus
  // one more row: eight Booth rows, the correction row and the extra row,
  // six full-adder levels. With round set, 2^14 is added in the correction row.
  function automatic logic [2*CS_WIDTH-1:0] product16(input cs_row_t multiplicand, input logic [15:0] multiplier,
                                                      input cs_row_t extra, input logic round);
    cs_row_t     row [10];
    logic [16:0] code_bits;
    cs_row_t     low_carry;
    cs_row_t     low_sum;
    cs_row_t     high_carry;
    cs_row_t     high_sum;
    cs_row_t     upper_carry;
    cs_row_t     upper_sum;
    code_bits = {multiplier, 1'b0};
    row[8] = '0;
    row[9] = extra;
    for (int k = 0; k < 8; k++) begin
      row[k] = booth_row(multiplicand, code_bits[2*k +: 3], k);
      row[8] = row[8] | booth_neg(code_bits[2*k+2], k);
    end
    row[8][15] = row[8][14] & round;
    row[8][14] = row[8][14] ^ round;
    {low_carry, low_sum} = compress(row[0], row[1], row[2], row[3]);
    {high_carry, high_sum} = compress(row[4], row[5], row[6], row[7]);
    {upper_carry, upper_sum} = compress(low_sum, low_carry, row[8], row[9]);
    return compress(upper_sum, upper_carry, high_sum, high_carry);
  endfunction

  // Sum of the two rows by carry select: both upper sums are formed while the
  // carry out of the bits below split settles.
  function automatic cs_row_t add_select(input cs_row_t a, input cs_row_t b, input int split);
    cs_row_t mask;
    cs_row_t low;
    cs_row_t upper;
    cs_row_t upper_plus;
    mask = (cs_row_t'(1) << split) - cs_row_t'(1);
    low = (a & mask) + (b & mask);
    upper = (a >> split) + (b >> split);
    upper_plus = (a >> split) + (b >> split) + cs_row_t'(1);
    return (((low >> split) & cs_row_t'(1)) != '0) ? (upper_plus << split) | (low & mask) : (upper << split) | (low & mask);
  endfunction

  // FRAME STORE
  localparam int STORE_WORDS = 256;
  localparam int STORE_PTR_WIDTH = 9;       // word pointer with wrap bit

  // SCAN
  localparam int MOD_CHAINS = 8;
  localparam int FRM_CHAINS = 2;

endpackage
