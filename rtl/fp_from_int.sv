// ----------------------------------------------------------------------
// fp_from_int.sv: 33-bit signed integer to binary32, two stages
// ----------------------------------------------------------------------

module fp_from_int
  import expander_pkg::*;
(
  input  logic               clk,
  input  logic signed [32:0] value,
  output logic [31:0]        result
);

  // Bit i set when bits below i are all ones, the carry mask of an increment
  function automatic logic [23:0] trailing_ones(input logic [22:0] bits);
    logic [23:0] ones;
    ones = {bits, 1'b1};
    for (int span = 1; span < 24; span = span * 2) begin
      for (int i = 23; i >= span; i--) begin
        ones[i] = ones[i] & ones[i-span];
      end
    end
    return ones;
  endfunction

  // Leading zeros of a nonzero 33-bit value
  function automatic logic [5:0] leading_zeros(input logic [32:0] bits);
    logic [63:0] padded;
    logic [5:0]  count;
    padded = {bits, 31'h7FFF_FFFF};
    count  = 6'd0;
    for (int level = 5; level >= 0; level--) begin
      if ((padded >> (64 - (1 << level))) == 64'd0) begin
        count[level] = 1'b1;
        padded       = padded << (1 << level);
      end
    end
    return count;
  endfunction

  // ====================================================================
  // Stage 1: magnitude, leading zeros
  // ====================================================================

  logic [32:0] magnitude;

  assign magnitude = value[32] ? (~value + 33'd1) : value;

  logic [32:0] s1_magnitude;
  logic [5:0]  s1_zeros;
  logic        s1_sign;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_magnitude <= magnitude;
    s1_zeros     <= leading_zeros(magnitude);
    s1_sign      <= value[32];
    s1_zero      <= (value == 33'd0);
  end

  // ====================================================================
  // Stage 2: normalise, round, pack
  // ====================================================================

  // The magnitude is at most 2^32, so the exponent never overflows. The
  // top bit of the normalised magnitude is the hidden bit.
  logic [31:0] normalized;
  logic        sticky;
  logic        round_up;
  logic [23:0] ones;
  logic [22:0] fraction;
  logic [7:0]  exponent;

  assign normalized = 32'(s1_magnitude << s1_zeros);
  assign sticky     = (normalized[7:0] != 8'd0);
  assign round_up   = normalized[8] && (sticky || normalized[9]);
  assign ones       = trailing_ones(normalized[31:9]);
  assign fraction   = round_up ? (normalized[31:9] ^ ones[22:0]) : normalized[31:9];
  assign exponent   = 8'd159 - {2'b00, s1_zeros} + {7'd0, round_up && ones[23]};

  always_ff @(posedge clk) begin
    result <= s1_zero ? FP_ZERO : {s1_sign, exponent, fraction};
  end

endmodule
