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
  // digit is known, so the digit only drives the final selection.

  typedef struct packed {
    logic [27:0] sum;
    logic [27:0] carry;
    logic        digit_positive;
    logic        digit_zero;
    logic        digit_negative;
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
    return next;
  endfunction

  // Steps per stage for stages 1 to 8, 25 digits in all. The first digit
  // is +1, so the first step of stage 1 has no selection.
  localparam int STAGE_STEPS [8] = '{4, 3, 3, 3, 3, 3, 3, 3};

  // On-the-fly conversion keeps the quotient and the quotient less one
  // (modulo 2^22), each digit adding a bit by a shift and a select
  typedef struct packed {
    logic [21:0] value;
    logic [21:0] less_one;
  } quotient_t;

  function automatic quotient_t append_digit(input quotient_t quotient, input logic positive, input logic negative);
    quotient_t next;
    next.value    = {(negative ? quotient.less_one[20:0] : quotient.value[20:0]), positive || negative};
    next.less_one = {(positive ? quotient.value[20:0] : quotient.less_one[20:0]), !positive && !negative};
    return next;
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
  logic signed [9:0] quotient_exponent;

  assign prescale          = (a[22:0] < b[22:0]);
  assign divisor           = {3'b000, 1'b1, b[22:0], 1'b0};
  assign quotient_exponent = $signed({2'b00, a_exponent}) - $signed({2'b00, b_exponent}) + 10'sd127 - $signed({9'd0, prescale});

  // The first steps run for both dividend scalings, and the comparison
  // picks one at the end of the stage. Selecting the dividend first would
  // put the 23-bit comparison ahead of four steps.
  recurrence_t first_state [2];
  logic [3:0]  first_positive [2];
  logic [3:0]  first_negative [2];

  for (genvar p = 0; p < 2; p++) begin : g_scaling
    recurrence_t stepped;

    always_comb begin
      stepped.sum            = (p == 1) ? {3'b000, 1'b1, a[22:0], 1'b0} : {4'b0000, 1'b1, a[22:0]};
      stepped.carry          = 28'd0;
      stepped.digit_positive = 1'b1;
      stepped.digit_zero     = 1'b0;
      stepped.digit_negative = 1'b0;
      for (int k = 0; k < STAGE_STEPS[0]; k++) begin
        first_positive[p][STAGE_STEPS[0]-1-k] = stepped.digit_positive;
        first_negative[p][STAGE_STEPS[0]-1-k] = stepped.digit_negative;
        stepped = recurrence_step(stepped, divisor);
      end
      first_state[p] = stepped;
    end
  end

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

  // Entry k is the state entering stage k + 1
  recurrence_t stage_state [1:8];
  logic [3:0]  stage_positive [1:8];
  logic [3:0]  stage_negative [1:8];
  quotient_t   stage_quotient [2:8];
  logic [27:0] stage_divisor [1:8];
  logic [7:0]  stage_exponent [1:8][2];
  logic [1:0]  stage_underflow [1:8];
  logic [1:0]  stage_overflow [1:8];
  logic        stage_sign [1:8];
  logic        stage_nan [1:8];
  logic        stage_inf [1:8];
  logic        stage_zero [1:8];

  always_ff @(posedge clk) begin
    stage_state[1]     <= prescale ? first_state[1] : first_state[0];
    stage_positive[1]  <= prescale ? first_positive[1] : first_positive[0];
    stage_negative[1]  <= prescale ? first_negative[1] : first_negative[0];
    stage_divisor[1]   <= divisor;
    stage_exponent[1]  <= exponent_step;
    stage_underflow[1] <= underflow_step;
    stage_overflow[1]  <= overflow_step;
    stage_sign[1]      <= a[31] ^ b[31];
    stage_nan[1]       <= special_nan;
    stage_inf[1]       <= special_inf;
    stage_zero[1]      <= special_zero;
  end

  // ====================================================================
  // Stages 2 to 8: recurrence, conversion of the digits before
  // ====================================================================

  for (genvar s = 1; s < 8; s++) begin : g_stage
    recurrence_t stepped;
    logic [3:0]  positive;
    logic [3:0]  negative;
    quotient_t   earlier;
    quotient_t   converted;

    always_comb begin
      stepped  = stage_state[s];
      positive = 4'd0;
      negative = 4'd0;
      for (int k = 0; k < STAGE_STEPS[s]; k++) begin
        positive[STAGE_STEPS[s]-1-k] = stepped.digit_positive;
        negative[STAGE_STEPS[s]-1-k] = stepped.digit_negative;
        stepped = recurrence_step(stepped, stage_divisor[s]);
      end
    end

    if (s == 1) begin : g_start
      assign earlier = '{value: 22'd0, less_one: {22{1'b1}}};
    end else begin : g_follow
      assign earlier = stage_quotient[s];
    end

    always_comb begin
      converted = earlier;
      for (int k = STAGE_STEPS[s-1] - 1; k >= 0; k--) begin
        converted = append_digit(converted, stage_positive[s][k], stage_negative[s][k]);
      end
    end

    always_ff @(posedge clk) begin
      stage_state[s+1]     <= stepped;
      stage_positive[s+1]  <= positive;
      stage_negative[s+1]  <= negative;
      stage_quotient[s+1]  <= converted;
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
  // Stage 9: remainder sign, last digits, round, pack
  // ====================================================================

  // A negative final remainder takes one off the quotient. The true
  // remainder is then the final one plus the divisor.
  logic [27:0] final_sum;
  logic [27:0] final_carry;
  logic [27:0] restored_sum;
  logic [27:0] restored_carry;
  logic        remainder_negative;
  logic        sticky;

  assign final_sum          = stage_state[8].sum;
  assign final_carry        = stage_state[8].carry;
  assign remainder_negative = 1'((final_sum + final_carry) >> 27);
  assign restored_sum       = final_sum ^ final_carry ^ stage_divisor[8];
  assign restored_carry     = {(final_sum[26:0] & final_carry[26:0]) | (final_sum[26:0] & stage_divisor[8][26:0]) | (final_carry[26:0] & stage_divisor[8][26:0]), 1'b0};
  assign sticky             = remainder_negative ? !sum_is_zero(restored_sum, restored_carry) : !sum_is_zero(final_sum, final_carry);

  // The last three digits less the correction, offset by 8, give the
  // three low quotient bits, which borrow from the converted part below
  // 8. The converted part plus one is formed while the remainder sign
  // settles, and the quotient less one plus one is the quotient itself.
  quotient_t   converted;
  logic [20:0] converted_next;
  logic [3:0]  tail;
  logic        borrow;
  logic        round_up;
  logic [2:0]  rounded_tail;
  logic [20:0] upper;
  logic        round_carry;
  logic [22:0] fraction;
  logic [31:0] packed_result;

  assign converted      = stage_quotient[8];
  assign converted_next = converted.value[20:0] + 21'd1;

  assign tail         = 4'd8 + 4'(stage_positive[8][2:0]) - 4'(stage_negative[8][2:0]) - 4'(remainder_negative);
  assign borrow       = !tail[3];
  assign round_up     = tail[0] && (sticky || tail[1]);
  assign rounded_tail = 3'(tail[2:1]) + 3'(round_up);
  assign round_carry  = round_up && (tail[2:1] == 2'b11) && (borrow ? (&converted.less_one[20:0]) : (&converted.value[20:0]));

  always_comb begin
    case ({borrow, rounded_tail[2]})
      2'b00:   upper = converted.value[20:0];
      2'b01:   upper = converted_next;
      2'b10:   upper = converted.less_one[20:0];
      default: upper = converted.value[20:0];
    endcase
  end

  assign fraction = {upper, rounded_tail[1:0]};

  always_comb begin
    if (stage_nan[8]) begin
      packed_result = FP_QNAN;
    end else if (stage_inf[8] || (!stage_zero[8] && stage_overflow[8][round_carry])) begin
      packed_result = {stage_sign[8], FP_POS_INF[30:0]};
    end else if (stage_zero[8] || stage_underflow[8][round_carry]) begin
      packed_result = {stage_sign[8], 31'd0};
    end else begin
      packed_result = {stage_sign[8], stage_exponent[8][round_carry], fraction};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
