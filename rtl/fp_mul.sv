// ----------------------------------------------------------------------
// fp_mul.sv: binary32 multiplier, three stages
// ----------------------------------------------------------------------

module fp_mul
  import expander_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // Majority of three rows, one place up
  function automatic logic [47:0] carry_row(input logic [46:0] first, input logic [46:0] second, input logic [46:0] third);
    logic [46:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority, 1'b0};
  endfunction

  // Kogge-Stone adder, carry out dropped
  function automatic logic [47:0] prefix_add(input logic [47:0] augend, input logic [47:0] addend);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    logic [47:0] half_sum;
    half_sum       = augend ^ addend;
    generate_bits  = augend & addend;
    propagate_bits = half_sum;
    for (int span = 1; span < 48; span = span * 2) begin
      for (int i = 47; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return half_sum ^ {generate_bits[46:0], 1'b0};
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

  // ====================================================================
  // Stage 1: classify, partial products, carry-save tree
  // ====================================================================

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero     = (a_exponent == 8'd0);
  assign b_zero     = (b_exponent == 8'd0);
  assign a_inf      = (a_exponent == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf      = (b_exponent == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan      = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan      = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);

  // Zero, infinite and NaN operands are replaced at the output, so the
  // hidden bit is always set here.
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // Special results
  logic special_nan;
  logic special_inf;
  logic special_zero;

  assign special_nan  = a_nan || b_nan || (a_zero && b_inf) || (a_inf && b_zero);
  assign special_inf  = !special_nan && (a_inf || b_inf);
  assign special_zero = !special_nan && !special_inf && (a_zero || b_zero);

  // Product exponent, biased, before normalisation
  logic signed [9:0] product_exponent;

  assign product_exponent = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd127;

  // Partial products
  logic [47:0] rows0 [24];

  for (genvar i = 0; i < 24; i++) begin : g_partial
    assign rows0[i] = b_significand[i] ? ({24'd0, a_significand} << i) : 48'd0;
  end

  // Carry-save reduction 24 to 16
  logic [47:0] rows1 [16];

  for (genvar g = 0; g < 8; g++) begin : g_level1
    assign rows1[2*g]   = rows0[3*g] ^ rows0[3*g+1] ^ rows0[3*g+2];
    assign rows1[2*g+1] = carry_row(rows0[3*g][46:0], rows0[3*g+1][46:0], rows0[3*g+2][46:0]);
  end

  // 16 to 11
  logic [47:0] rows2 [11];

  for (genvar g = 0; g < 5; g++) begin : g_level2
    assign rows2[2*g]   = rows1[3*g] ^ rows1[3*g+1] ^ rows1[3*g+2];
    assign rows2[2*g+1] = carry_row(rows1[3*g][46:0], rows1[3*g+1][46:0], rows1[3*g+2][46:0]);
  end
  assign rows2[10] = rows1[15];

  // 11 to 8
  logic [47:0] rows3 [8];

  for (genvar g = 0; g < 3; g++) begin : g_level3
    assign rows3[2*g]   = rows2[3*g] ^ rows2[3*g+1] ^ rows2[3*g+2];
    assign rows3[2*g+1] = carry_row(rows2[3*g][46:0], rows2[3*g+1][46:0], rows2[3*g+2][46:0]);
  end
  assign rows3[6] = rows2[9];
  assign rows3[7] = rows2[10];

  // 8 to 6
  logic [47:0] rows4 [6];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign rows4[2*g]   = rows3[3*g] ^ rows3[3*g+1] ^ rows3[3*g+2];
    assign rows4[2*g+1] = carry_row(rows3[3*g][46:0], rows3[3*g+1][46:0], rows3[3*g+2][46:0]);
  end
  assign rows4[4] = rows3[6];
  assign rows4[5] = rows3[7];

  // 6 to 4
  logic [47:0] rows5 [4];

  for (genvar g = 0; g < 2; g++) begin : g_level5
    assign rows5[2*g]   = rows4[3*g] ^ rows4[3*g+1] ^ rows4[3*g+2];
    assign rows5[2*g+1] = carry_row(rows4[3*g][46:0], rows4[3*g+1][46:0], rows4[3*g+2][46:0]);
  end

  // 4 to 3
  logic [47:0] rows6 [3];

  assign rows6[0] = rows5[0] ^ rows5[1] ^ rows5[2];
  assign rows6[1] = carry_row(rows5[0][46:0], rows5[1][46:0], rows5[2][46:0]);
  assign rows6[2] = rows5[3];

  // Stage 1 registers
  logic [47:0]       s1_rows [3];
  logic signed [9:0] s1_exponent;
  logic              s1_sign;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_zero;

  always_ff @(posedge clk) begin
    s1_rows     <= rows6;
    s1_exponent <= product_exponent;
    s1_sign     <= a[31] ^ b[31];
    s1_nan      <= special_nan;
    s1_inf      <= special_inf;
    s1_zero     <= special_zero;
  end

  // ====================================================================
  // Stage 2: last carry-save level, carry-propagate add
  // ====================================================================

  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  assign tree_sum   = s1_rows[0] ^ s1_rows[1] ^ s1_rows[2];
  assign tree_carry = carry_row(s1_rows[0][46:0], s1_rows[1][46:0], s1_rows[2][46:0]);

  // Exponent plus 0, 1 or 2, for the product MSB and the rounding carry,
  // with range flags, so stage 3 only selects
  logic signed [9:0] exponent_step [3];
  logic [2:0]        underflow_step;
  logic [2:0]        overflow_step;

  for (genvar k = 0; k < 3; k++) begin : g_exponent_step
    assign exponent_step[k]  = s1_exponent + 10'(k);
    assign underflow_step[k] = (exponent_step[k] <= 10'sd0);
    assign overflow_step[k]  = (exponent_step[k] >= 10'sd255);
  end

  logic [47:0] s2_product;
  logic [7:0]  s2_exponent [3];
  logic [2:0]  s2_underflow;
  logic [2:0]  s2_overflow;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_product   <= prefix_add(tree_sum, tree_carry);
    s2_exponent  <= '{exponent_step[0][7:0], exponent_step[1][7:0], exponent_step[2][7:0]};
    s2_underflow <= underflow_step;
    s2_overflow  <= overflow_step;
    s2_sign      <= s1_sign;
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_zero      <= s1_zero;
  end

  // ====================================================================
  // Stage 3: normalise, round, pack
  // ====================================================================

  // Both alignments are rounded in parallel and the product MSB selects.
  logic [22:0] mantissa_high;
  logic [22:0] mantissa_low;
  logic [23:0] ones_high;
  logic [23:0] ones_low;
  logic        sticky_low;
  logic        sticky_high;
  logic        round_up_high;
  logic        round_up_low;

  assign mantissa_high = s2_product[46:24];
  assign mantissa_low  = s2_product[45:23];
  assign ones_high     = trailing_ones(mantissa_high);
  assign ones_low      = trailing_ones(mantissa_low);
  assign sticky_low    = (s2_product[21:0] != 22'd0);
  assign sticky_high   = sticky_low || s2_product[22];
  assign round_up_high = s2_product[23] && (sticky_high || s2_product[24]);
  assign round_up_low  = s2_product[22] && (sticky_low || s2_product[23]);

  logic        product_high;
  logic        round_carry;
  logic [22:0] fraction;
  logic [1:0]  step;
  logic [7:0]  final_exponent;
  logic        underflow;
  logic        overflow;
  logic [31:0] packed_result;

  assign product_high = s2_product[47];

  // The selected mantissa always has its top bit set, so an all-ones
  // fraction that rounds up carries into the exponent with a zero fraction.
  always_comb begin
    if (product_high) begin
      fraction    = round_up_high ? (mantissa_high ^ ones_high[22:0]) : mantissa_high;
      round_carry = round_up_high && ones_high[23];
    end else begin
      fraction    = round_up_low ? (mantissa_low ^ ones_low[22:0]) : mantissa_low;
      round_carry = round_up_low && ones_low[23];
    end
  end

  assign step           = {1'b0, product_high} + {1'b0, round_carry};
  assign final_exponent = s2_exponent[step];
  assign underflow      = s2_underflow[step];
  assign overflow       = s2_overflow[step];

  always_comb begin
    if (s2_nan) begin
      packed_result = FP_QNAN;
    end else if (s2_inf || (!s2_zero && overflow)) begin
      packed_result = {s2_sign, FP_POS_INF[30:0]};
    end else if (s2_zero || underflow) begin
      packed_result = {s2_sign, 31'd0};
    end else begin
      packed_result = {s2_sign, final_exponent, fraction};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
