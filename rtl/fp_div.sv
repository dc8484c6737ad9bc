// ----------------------------------------------------------------------
// fp_div.sv: binary32 divider, radix-2 SRT, nine stages
// ----------------------------------------------------------------------

module fp_div
  import expander_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // ====================================================================
  // Recurrence
  // ====================================================================
  //
  // The partial remainder is kept in carry-save form, 28 bits in two's
  // complement, scaled so that the divisor is twice the divisor
  // significand. Digits are -1, 0 or +1. Each step forms the three
  // candidate remainders and the next digit of each before the current
  // digit is known, so the digit only drives the final selection. The
  // digits are collected as a positive and a negative bit vector and
  // converted to the quotient after the last step.

  typedef struct packed {
    logic [27:0] sum;
    logic [27:0] carry;
    logic        digit_positive;
    logic        digit_zero;
    logic        digit_negative;
    logic [24:0] positive_digits;
    logic [24:0] negative_digits;
  } recurrence_t;

  // Digit for a remainder estimate in halves (sum of the top four bits).
  // The estimate is minus one half exactly when the two tops are
  // complements, which needs no carry.
  function automatic logic [2:0] select_digit(input logic [3:0] sum_top, input logic [3:0] carry_top);
    logic negative_estimate;
    logic minus_half;
    negative_estimate = 1'((sum_top + carry_top) >> 3);
    minus_half        = ((sum_top ^ carry_top) == 4'hF);
    return {negative_estimate && !minus_half, minus_half, !negative_estimate};
  endfunction

  function automatic recurrence_t recurrence_step(input recurrence_t state, input logic [27:0] divisor);
    logic [27:0] twice_sum;
    logic [27:0] twice_carry;
    logic [27:0] subtract_sum;
    logic [27:0] subtract_carry;
    logic [27:0] add_sum;
    logic [27:0] add_carry;
    logic [2:0]  next_subtract;
    logic [2:0]  next_keep;
    logic [2:0]  next_add;
    recurrence_t next;

    twice_sum   = {state.sum[26:0], 1'b0};
    twice_carry = {state.carry[26:0], 1'b0};

    // Remainder minus the divisor, with the +1 of the negation in the
    // free carry place
    subtract_sum   = twice_sum ^ twice_carry ^ ~divisor;
    subtract_carry = {(twice_sum[26:0] & twice_carry[26:0]) | (twice_sum[26:0] & ~divisor[26:0]) | (twice_carry[26:0] & ~divisor[26:0]), 1'b1};

    // Remainder plus the divisor
    add_sum   = twice_sum ^ twice_carry ^ divisor;
    add_carry = {(twice_sum[26:0] & twice_carry[26:0]) | (twice_sum[26:0] & divisor[26:0]) | (twice_carry[26:0] & divisor[26:0]), 1'b0};

    // Next digit of each candidate
    next_subtract = select_digit(subtract_sum[26:23], subtract_carry[26:23]);
    next_keep     = select_digit(twice_sum[26:23], twice_carry[26:23]);
    next_add      = select_digit(add_sum[26:23], add_carry[26:23]);

    // The digit is one-hot, so the selection is a plain AND-OR
    next.sum   = (subtract_sum & {28{state.digit_positive}}) | (twice_sum & {28{state.digit_zero}}) | (add_sum & {28{state.digit_negative}});
    next.carry = (subtract_carry & {28{state.digit_positive}}) | (twice_carry & {28{state.digit_zero}}) | (add_carry & {28{state.digit_negative}});
    {next.digit_negative, next.digit_zero, next.digit_positive} = (next_subtract & {3{state.digit_positive}}) | (next_keep & {3{state.digit_zero}}) | (next_add & {3{state.digit_negative}});
    next.positive_digits = {state.positive_digits[23:0], state.digit_positive};
    next.negative_digits = {state.negative_digits[23:0], state.digit_negative};
    return next;
  endfunction

  // Steps per stage for stages 1 to 7, 25 digits in all
  localparam int STAGE_STEPS [7] = '{2, 4, 4, 4, 4, 4, 3};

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

  // Quotient from its digit vectors: positive - negative, less one when
  // the final remainder is negative. The carry in arrives last, so it is
  // applied after the Kogge-Stone prefix tree.
  function automatic logic [24:0] convert(input logic [24:0] positive, input logic [24:0] negative, input logic carry_in);
    logic [24:0] half_sum;
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    half_sum       = positive ^ ~negative;
    generate_bits  = positive[23:0] & ~negative[23:0];
    propagate_bits = half_sum[23:0];
    for (int span = 1; span < 24; span = span * 2) begin
      for (int i = 23; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return half_sum ^ {generate_bits | (propagate_bits & {24{carry_in}}), carry_in};
  endfunction

  // Sum of a carry-save pair is zero modulo 2^28
  function automatic logic sum_is_zero(input logic [27:0] sum_bits, input logic [27:0] carry_bits);
    return ((sum_bits ^ carry_bits) == {sum_bits[26:0] | carry_bits[26:0], 1'b0});
  endfunction

  // ====================================================================
  // Stage 1: classify, prescale, first steps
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

  logic special_nan;
  logic special_inf;
  logic special_zero;

  assign special_nan  = a_nan || b_nan || (a_inf && b_inf) || (a_zero && b_zero);
  assign special_inf  = !special_nan && (a_inf || b_zero);
  assign special_zero = !special_nan && !special_inf && (a_zero || b_inf);

  // A dividend significand below the divisor significand is doubled, so
  // the quotient significand lies in [1, 2).
  logic              prescale;
  logic [27:0]       divisor;
  recurrence_t       initial_state;
  logic signed [9:0] quotient_exponent;

  assign prescale          = (a[22:0] < b[22:0]);
  assign divisor           = {3'b000, 1'b1, b[22:0], 1'b0};
  assign quotient_exponent = $signed({2'b00, a_exponent}) - $signed({2'b00, b_exponent}) + 10'sd127 - $signed({9'd0, prescale});

  assign initial_state.sum             = prescale ? {3'b000, 1'b1, a[22:0], 1'b0} : {4'b0000, 1'b1, a[22:0]};
  assign initial_state.carry           = 28'd0;
  assign initial_state.digit_positive  = 1'b1;
  assign initial_state.digit_zero      = 1'b0;
  assign initial_state.digit_negative  = 1'b0;
  assign initial_state.positive_digits = 25'd0;
  assign initial_state.negative_digits = 25'd0;

  // Exponent and its range flags, before and after a rounding carry
  logic [7:0] exponent_step [2];
  logic [1:0] underflow_step;
  logic [1:0] overflow_step;

  for (genvar k = 0; k < 2; k++) begin : g_exponent_step
    logic signed [9:0] exponent;

    assign exponent          = quotient_exponent + 10'(k);
    assign exponent_step[k]  = exponent[7:0];
    assign underflow_step[k] = (exponent <= 10'sd0);
    assign overflow_step[k]  = (exponent >= 10'sd255);
  end

  // ====================================================================
  // Stages 1 to 7: recurrence
  // ====================================================================

  // Entry k is the state entering stage k + 1
  recurrence_t stage_state [8];
  logic [27:0] stage_divisor [8];
  logic [7:0]  stage_exponent [8][2];
  logic [1:0]  stage_underflow [8];
  logic [1:0]  stage_overflow [8];
  logic        stage_sign [8];
  logic        stage_nan [8];
  logic        stage_inf [8];
  logic        stage_zero [8];

  assign stage_state[0]     = initial_state;
  assign stage_divisor[0]   = divisor;
  assign stage_exponent[0]  = exponent_step;
  assign stage_underflow[0] = underflow_step;
  assign stage_overflow[0]  = overflow_step;
  assign stage_sign[0]      = a[31] ^ b[31];
  assign stage_nan[0]       = special_nan;
  assign stage_inf[0]       = special_inf;
  assign stage_zero[0]      = special_zero;

  for (genvar s = 0; s < 7; s++) begin : g_stage
    recurrence_t stepped;

    always_comb begin
      stepped = stage_state[s];
      for (int k = 0; k < STAGE_STEPS[s]; k++) begin
        stepped = recurrence_step(stepped, stage_divisor[s]);
      end
    end

    always_ff @(posedge clk) begin
      stage_state[s+1]     <= stepped;
      stage_divisor[s+1]   <= stage_divisor[s];
      stage_exponent[s+1]  <= stage_exponent[s];
      stage_underflow[s+1] <= stage_underflow[s];
      stage_overflow[s+1]  <= stage_overflow[s];
      stage_sign[s+1]      <= stage_sign[s];
      stage_nan[s+1]       <= stage_nan[s];
      stage_inf[s+1]       <= stage_inf[s];
      stage_zero[s+1]      <= stage_zero[s];
    end
  end

  // ====================================================================
  // Stage 8: remainder sign and zero, quotient correction, round decision
  // ====================================================================

  // A negative final remainder takes one off the quotient. The true
  // remainder is then the final one plus the divisor.
  logic [27:0] final_sum;
  logic [27:0] final_carry;
  logic [27:0] restored_sum;
  logic [27:0] restored_carry;
  logic        remainder_negative;
  logic        sticky;
  logic [23:0] truncated;
  logic        round_up;

  assign final_sum          = stage_state[7].sum;
  assign final_carry        = stage_state[7].carry;
  assign remainder_negative = 1'((final_sum + final_carry) >> 27);
  assign restored_sum       = final_sum ^ final_carry ^ stage_divisor[7];
  assign restored_carry     = {(final_sum[26:0] & final_carry[26:0]) | (final_sum[26:0] & stage_divisor[7][26:0]) | (final_carry[26:0] & stage_divisor[7][26:0]), 1'b0};
  assign sticky             = remainder_negative ? !sum_is_zero(restored_sum, restored_carry) : !sum_is_zero(final_sum, final_carry);
  assign truncated          = 24'(convert(stage_state[7].positive_digits, stage_state[7].negative_digits, !remainder_negative));
  assign round_up           = truncated[0] && (sticky || truncated[1]);

  logic [22:0] s8_fraction;
  logic        s8_round_up;
  logic [7:0]  s8_exponent [2];
  logic [1:0]  s8_underflow;
  logic [1:0]  s8_overflow;
  logic        s8_sign;
  logic        s8_nan;
  logic        s8_inf;
  logic        s8_zero;

  always_ff @(posedge clk) begin
    s8_fraction  <= truncated[23:1];
    s8_round_up  <= round_up;
    s8_exponent  <= stage_exponent[7];
    s8_underflow <= stage_underflow[7];
    s8_overflow  <= stage_overflow[7];
    s8_sign      <= stage_sign[7];
    s8_nan       <= stage_nan[7];
    s8_inf       <= stage_inf[7];
    s8_zero      <= stage_zero[7];
  end

  // ====================================================================
  // Stage 9: round, pack
  // ====================================================================

  logic [23:0] ones;
  logic [22:0] fraction;
  logic        round_carry;
  logic [31:0] packed_result;

  assign ones        = trailing_ones(s8_fraction);
  assign fraction    = s8_round_up ? (s8_fraction ^ ones[22:0]) : s8_fraction;
  assign round_carry = s8_round_up && ones[23];

  always_comb begin
    if (s8_nan) begin
      packed_result = FP_QNAN;
    end else if (s8_inf || (!s8_zero && s8_overflow[round_carry])) begin
      packed_result = {s8_sign, FP_POS_INF[30:0]};
    end else if (s8_zero || s8_underflow[round_carry]) begin
      packed_result = {s8_sign, 31'd0};
    end else begin
      packed_result = {s8_sign, s8_exponent[round_carry], fraction};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
