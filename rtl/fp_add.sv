// ----------------------------------------------------------------------
// fp_add.sv: binary32 adder, two stages
// ----------------------------------------------------------------------

module fp_add
  import expander_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // Kogge-Stone adder split over the two stages: spans 1 and 2 of the
  // prefix tree in stage 1, spans 4 to 16 and the carry in in stage 2.
  // Generate and propagate are kept for bits 0 to 26, which carry into
  // bits 1 to 27.
  typedef struct packed {
    logic [27:0] half_sum;
    logic [26:0] generate_bits;
    logic [26:0] propagate_bits;
  } partial_sum_t;

  function automatic partial_sum_t prefix_start(input logic [27:0] augend, input logic [27:0] addend);
    partial_sum_t partial;
    partial.half_sum       = augend ^ addend;
    partial.generate_bits  = augend[26:0] & addend[26:0];
    partial.propagate_bits = partial.half_sum[26:0];
    for (int span = 1; span < 4; span = span * 2) begin
      for (int i = 26; i >= span; i--) begin
        partial.generate_bits[i]  = partial.generate_bits[i] | (partial.propagate_bits[i] & partial.generate_bits[i-span]);
        partial.propagate_bits[i] = partial.propagate_bits[i] & partial.propagate_bits[i-span];
      end
    end
    return partial;
  endfunction

  function automatic logic [27:0] prefix_finish(input partial_sum_t partial, input logic carry_in);
    logic [26:0] generate_bits;
    logic [26:0] propagate_bits;
    generate_bits  = partial.generate_bits;
    propagate_bits = partial.propagate_bits;
    for (int span = 4; span < 27; span = span * 2) begin
      for (int i = 26; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return partial.half_sum ^ {generate_bits | (propagate_bits & {27{carry_in}}), carry_in};
  endfunction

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

  // Leading zeros of a nonzero 28-bit value
  function automatic logic [4:0] leading_zeros(input logic [27:0] bits);
    logic [31:0] padded;
    logic [4:0]  count;
    padded = {bits, 4'hF};
    count  = 5'd0;
    if (padded[31:16] == 16'd0) begin
      count[4] = 1'b1;
      padded   = padded << 16;
    end
    if (padded[31:24] == 8'd0) begin
      count[3] = 1'b1;
      padded   = padded << 8;
    end
    if (padded[31:28] == 4'd0) begin
      count[2] = 1'b1;
      padded   = padded << 4;
    end
    if (padded[31:30] == 2'd0) begin
      count[1] = 1'b1;
      padded   = padded << 2;
    end
    if (padded[31] == 1'b0) begin
      count[0] = 1'b1;
    end
    return count;
  endfunction

  // Smaller significand shifted right by distance, inverted for a
  // difference. Bits shifted out are kept as a sticky bit in the lowest
  // place. A sum takes it after the add, since the larger significand
  // has no bits there. A difference takes it by dropping the carry in
  // when the kept bits end in zero.
  typedef struct packed {
    logic [26:0] shifted;
    logic        carry_in;
    logic        jam;
  } aligned_t;

  // The shifter takes the low five distance bits, which settle first,
  // and a distance of 32 or more clears its output afterwards.
  function automatic aligned_t align(input logic [26:0] smaller, input logic [8:0] distance, input logic subtract);
    logic       far;
    logic       sticky;
    aligned_t   aligned;
    far              = (distance[8:5] != 4'd0);
    aligned.shifted  = far ? {27{subtract}} : 27'({{31{subtract}}, smaller ^ {27{subtract}}} >> distance[4:0]);
    sticky           = far || ((smaller & ~(27'h7FF_FFFF << distance[4:0])) != 27'd0);
    aligned.carry_in = subtract && !(sticky && aligned.shifted[0]);
    aligned.jam      = sticky && !subtract;
    return aligned;
  endfunction

  // ====================================================================
  // Stage 1: classify, align, start the add
  // ====================================================================

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero     = (a_exponent == 8'd0);
  assign b_zero     = (b_exponent == 8'd0);
  assign a_inf      = (a_exponent == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf      = (b_exponent == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan      = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan      = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);

  // Zero, infinite and NaN operands take the bypass below, so the hidden
  // bit is always set here. Three guard places follow the fraction.
  logic [26:0] a_significand;
  logic [26:0] b_significand;

  assign a_significand = {1'b1, a[22:0], 3'b000};
  assign b_significand = {1'b1, b[22:0], 3'b000};

  // Either operand is aligned as the smaller one, and the exponent
  // order, or the fraction order for equal exponents, selects.
  logic [8:0]   a_minus_b;
  logic [8:0]   b_minus_a;
  logic         subtract;
  aligned_t     a_aligned;
  aligned_t     b_aligned;
  logic         swap;
  aligned_t     smaller;
  partial_sum_t partial_sum;

  assign a_minus_b   = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a   = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign subtract    = a[31] ^ b[31];
  assign a_aligned   = align(a_significand, b_minus_a, subtract);
  assign b_aligned   = align(b_significand, a_minus_b, subtract);
  assign swap        = a_minus_b[8] || ((a_exponent == b_exponent) && (a[22:0] < b[22:0]));
  assign smaller     = swap ? a_aligned : b_aligned;
  assign partial_sum = prefix_start(swap ? {1'b0, b_significand} : {1'b0, a_significand}, {subtract, smaller.shifted});

  // Result exponent for each normalisation outcome, with range flags.
  // Entry k holds the larger exponent plus 2 - k.
  logic [7:0]        larger_exponent;
  logic signed [9:0] exponent_step [4];
  logic [3:0]        underflow_step;
  logic [3:0]        overflow_step;

  assign larger_exponent = swap ? b_exponent : a_exponent;

  for (genvar k = 0; k < 4; k++) begin : g_exponent_step
    assign exponent_step[k]  = $signed({2'b00, larger_exponent}) + 10'sd2 - 10'(k);
    assign underflow_step[k] = (exponent_step[k] <= 10'sd0);
    assign overflow_step[k]  = (exponent_step[k] >= 10'sd255);
  end

  // Operands of equal magnitude and opposite sign cancel to +0
  logic cancel;

  assign cancel = subtract && (a[30:0] == b[30:0]);

  // Special operands bypass the datapath
  logic        bypass;
  logic [31:0] bypass_value;

  assign bypass = a_nan || b_nan || a_inf || b_inf || a_zero || b_zero;

  always_comb begin
    if (a_nan || b_nan || (a_inf && b_inf && subtract)) begin
      bypass_value = FP_QNAN;
    end else if (a_inf) begin
      bypass_value = a;
    end else if (b_inf) begin
      bypass_value = b;
    end else if (a_zero && b_zero) begin
      bypass_value = {a[31] & b[31], 31'd0};
    end else if (a_zero) begin
      bypass_value = b;
    end else begin
      bypass_value = a;
    end
  end

  // Stage 1 registers
  partial_sum_t s1_partial_sum;
  logic         s1_carry_in;
  logic         s1_jam;
  logic         s1_cancel;
  logic         s1_low_exponent;
  logic [7:0]  s1_exponent;
  logic [7:0]  s1_exponent_step [4];
  logic [3:0]  s1_underflow;
  logic [3:0]  s1_overflow;
  logic        s1_sign;
  logic        s1_bypass;
  logic [31:0] s1_bypass_value;

  always_ff @(posedge clk) begin
    s1_partial_sum   <= partial_sum;
    s1_carry_in      <= smaller.carry_in;
    s1_jam           <= smaller.jam;
    s1_cancel        <= cancel;
    s1_low_exponent  <= (larger_exponent < 8'd28);
    s1_exponent      <= larger_exponent;
    s1_exponent_step <= '{exponent_step[0][7:0], exponent_step[1][7:0], exponent_step[2][7:0], exponent_step[3][7:0]};
    s1_underflow     <= underflow_step;
    s1_overflow      <= overflow_step;
    s1_sign          <= swap ? b[31] : a[31];
    s1_bypass        <= bypass;
    s1_bypass_value  <= bypass_value;
  end

  // ====================================================================
  // Stage 2: add, normalise, round, pack
  // ====================================================================

  logic [27:0] sum;

  assign sum = prefix_finish(s1_partial_sum, s1_carry_in) | {27'd0, s1_jam};

  // A sum with two or fewer leading zeros is rounded. More leading zeros
  // only follow a cancellation of operands at most one place apart, which
  // is exact, so that path shifts without rounding.
  logic [22:0] fraction_shift [3];
  logic        round_bit_shift [3];
  logic        sticky_shift [3];
  logic [22:0] rounded_shift [3];
  logic        carry_shift [3];

  assign fraction_shift[0]  = sum[26:4];
  assign fraction_shift[1]  = sum[25:3];
  assign fraction_shift[2]  = sum[24:2];
  assign round_bit_shift[0] = sum[3];
  assign round_bit_shift[1] = sum[2];
  assign round_bit_shift[2] = sum[1];
  assign sticky_shift[0]    = (sum[2:0] != 3'd0);
  assign sticky_shift[1]    = (sum[1:0] != 2'd0);
  assign sticky_shift[2]    = sum[0];

  for (genvar k = 0; k < 3; k++) begin : g_round
    logic [23:0] ones;
    logic        round_up;

    assign ones             = trailing_ones(fraction_shift[k]);
    assign round_up         = round_bit_shift[k] && (sticky_shift[k] || fraction_shift[k][0]);
    assign rounded_shift[k] = round_up ? (fraction_shift[k] ^ ones[22:0]) : fraction_shift[k];
    assign carry_shift[k]   = round_up && ones[23];
  end

  logic [1:0]  rounding_shift;
  logic        rounding_path;
  logic [22:0] rounded_fraction;
  logic [1:0]  rounded_step;

  assign rounding_shift   = sum[27] ? 2'd0 : (sum[26] ? 2'd1 : 2'd2);
  assign rounding_path    = (sum[27:25] != 3'd0);
  assign rounded_fraction = rounded_shift[rounding_shift];
  assign rounded_step     = rounding_shift + {1'b0, !carry_shift[rounding_shift]};

  // Exact path
  logic [4:0]  zeros;
  logic [22:0] exact_fraction;
  logic [7:0]  exact_exponent;
  logic        exact_underflow;

  // The exponent less the leading zeros, plus one, is zero or below when
  // the zeros exceed the exponent, which needs an exponent below 28.
  assign zeros           = leading_zeros(sum);
  assign exact_fraction  = 23'((sum << zeros) >> 4);
  assign exact_exponent  = s1_exponent + 8'd1 - {3'd0, zeros};
  assign exact_underflow = s1_low_exponent && (zeros > s1_exponent[4:0]);

  // Pack
  logic [31:0] packed_result;

  always_comb begin
    if (s1_bypass) begin
      packed_result = s1_bypass_value;
    end else if (rounding_path) begin
      if (s1_overflow[rounded_step]) begin
        packed_result = {s1_sign, FP_POS_INF[30:0]};
      end else if (s1_underflow[rounded_step]) begin
        packed_result = {s1_sign, 31'd0};
      end else begin
        packed_result = {s1_sign, s1_exponent_step[rounded_step], rounded_fraction};
      end
    end else if (s1_cancel) begin
      packed_result = FP_ZERO;
    end else if (exact_underflow) begin
      packed_result = {s1_sign, 31'd0};
    end else begin
      packed_result = {s1_sign, exact_exponent, exact_fraction};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
