// ----------------------------------------------------------------------
// fp_div_folded.sv: binary32 divider, radix-4 restoring, two digits a stage
// ----------------------------------------------------------------------

module fp_div_folded
  import expander_pkg::*;
(
  input  logic        clk,

  // Operands are taken in the cycles with start set, at most every second
  // cycle. The quotient of operands taken in cycle c is on result in
  // cycle c + 15 alone.
  input  logic        start,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // Stage k forms digits 2k - 1 and 2k, the first from the stage before
  // and the second from its own register. Stage 7 forms digit 13, then
  // rounds.
  localparam int DIGITS = 13;
  localparam int STAGES = (DIGITS + 1) / 2;

  // Starts of the last cycles, which tell each stage whether it forms the
  // first digit of a pair. Each select has its own register, so that no
  // select fans out to every stage.
  logic [2*STAGES-4:0] started_q;

  always_ff @(posedge clk) begin
    started_q <= {started_q[2*STAGES-5:0], start};
  end

  // ====================================================================
  // Operand capture
  // ====================================================================

  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;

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

  // Special operands are replaced at the output, so the hidden bits are
  // always set here.
  logic [23:0] divisor;

  assign divisor = {1'b1, b[22:0]};

  // The digits form floor(A 2^25 / B) for significands A and B, a 25 or
  // 26-bit value. The remainder starts as A / 2, below B, and the last
  // bit of A enters with the first digit. The divisor's hidden bit is not
  // held, since a register that loads a constant is removed by synthesis.
  logic [22:0]       capture_fraction;
  logic [25:0]       capture_triple;
  logic [23:0]       capture_remainder;
  logic              capture_carry_bit;
  logic signed [9:0] capture_exponent;
  logic              capture_sign;
  logic              capture_nan;
  logic              capture_inf;
  logic              capture_zero;

  always_ff @(posedge clk) begin
    capture_fraction  <= divisor[22:0];
    capture_triple    <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    capture_remainder <= {1'b0, 1'b1, a[22:1]};
    capture_carry_bit <= a[0];
    capture_exponent  <= $signed({2'b00, a_exponent}) - $signed({2'b00, b_exponent}) + 10'sd126;
    capture_sign      <= a[31] ^ b[31];
    capture_nan       <= special_nan;
    capture_inf       <= special_inf;
    capture_zero      <= special_zero;
  end

  // ====================================================================
  // Digit stages
  // ====================================================================

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    localparam int DIGIT_BITS = (4 * k < 2 * DIGITS) ? 4 * k : 2 * DIGITS;

    // Operand of this cycle: the stage before in the first cycle of a
    // pair, the stage's own register in the second. Stage 7 takes only
    // the stage before, and rounds from its own register.
    logic [22:0]            source_fraction;
    logic [25:0]            source_triple;
    logic [23:0]            source_remainder;
    logic                   source_carry_bit;
    logic [DIGIT_BITS-1:0]  source_digits;
    logic signed [9:0]      source_exponent;
    logic                   source_sign;
    logic                   source_nan;
    logic                   source_inf;
    logic                   source_zero;

    logic [22:0]            fraction_q;
    logic [25:0]            triple_q;
    logic [23:0]            remainder_q;
    logic [DIGIT_BITS-1:0]  digits_q;
    logic signed [9:0]      exponent_q;
    logic                   sign_q;
    logic                   nan_q;
    logic                   inf_q;
    logic                   zero_q;

    logic                   from_before;

    if (k == STAGES) begin : g_last
      assign from_before = 1'b1;
    end else begin : g_pair
      assign from_before = started_q[2*k-2];
    end

    if (k == 1) begin : g_first
      assign source_fraction  = from_before ? capture_fraction : fraction_q;
      assign source_triple    = from_before ? capture_triple : triple_q;
      assign source_remainder = from_before ? capture_remainder : remainder_q;
      assign source_carry_bit = from_before && capture_carry_bit;
      assign source_digits    = from_before ? '0 : digits_q;
      assign source_exponent  = from_before ? capture_exponent : exponent_q;
      assign source_sign      = from_before ? capture_sign : sign_q;
      assign source_nan       = from_before ? capture_nan : nan_q;
      assign source_inf       = from_before ? capture_inf : inf_q;
      assign source_zero      = from_before ? capture_zero : zero_q;
    end else begin : g_later
      logic [DIGIT_BITS-1:0] before_digits;

      assign before_digits    = DIGIT_BITS'(g_stage[k-1].digits_q);
      assign source_fraction  = from_before ? g_stage[k-1].fraction_q : fraction_q;
      assign source_triple    = from_before ? g_stage[k-1].triple_q : triple_q;
      assign source_remainder = from_before ? g_stage[k-1].remainder_q : remainder_q;
      assign source_carry_bit = 1'b0;
      assign source_digits    = from_before ? before_digits : digits_q;
      assign source_exponent  = from_before ? g_stage[k-1].exponent_q : exponent_q;
      assign source_sign      = from_before ? g_stage[k-1].sign_q : sign_q;
      assign source_nan       = from_before ? g_stage[k-1].nan_q : nan_q;
      assign source_inf       = from_before ? g_stage[k-1].inf_q : inf_q;
      assign source_zero      = from_before ? g_stage[k-1].zero_q : zero_q;
    end

    // The remainder stays below the divisor, so only the borrow and 24
    // bits of each difference are used
    logic [25:0] partial;
    logic [23:0] divisor_held;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0] less_one;
    logic [26:0] less_two;
    logic [26:0] less_three;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  digit;
    logic [23:0] remainder_next;

    assign partial      = {source_remainder, source_carry_bit, 1'b0};
    assign divisor_held = {1'b1, source_fraction};
    assign less_one     = {1'b0, partial} - {3'b000, divisor_held};
    assign less_two     = {1'b0, partial} - {2'b00, divisor_held, 1'b0};
    assign less_three   = {1'b0, partial} - {1'b0, source_triple};

    always_comb begin
      if (!less_three[26]) begin
        digit          = 2'd3;
        remainder_next = less_three[23:0];
      end else if (!less_two[26]) begin
        digit          = 2'd2;
        remainder_next = less_two[23:0];
      end else if (!less_one[26]) begin
        digit          = 2'd1;
        remainder_next = less_one[23:0];
      end else begin
        digit          = 2'd0;
        remainder_next = partial[23:0];
      end
    end

    always_ff @(posedge clk) begin
      fraction_q  <= source_fraction;
      triple_q    <= source_triple;
      remainder_q <= remainder_next;
      digits_q    <= DIGIT_BITS'({source_digits, digit});
      exponent_q  <= source_exponent;
      sign_q      <= source_sign;
      nan_q       <= source_nan;
      inf_q       <= source_inf;
      zero_q      <= source_zero;
    end
  end

  // ====================================================================
  // Round and pack
  // ====================================================================

  // A quotient of 2 or more has 26 digit bits, else 25. The fraction
  // follows the leading one.
  logic [25:0]       last_digits;
  logic [23:0]       last_remainder;
  logic signed [9:0] last_exponent;
  logic              last_sign;
  logic              high;
  logic [22:0]       fraction;
  logic              round_bit;
  logic              sticky;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exponent;
  logic [31:0]       packed_result;

  assign last_digits    = g_stage[STAGES].digits_q;
  assign last_remainder = g_stage[STAGES].remainder_q;
  assign last_exponent  = g_stage[STAGES].exponent_q;
  assign last_sign      = g_stage[STAGES].sign_q;

  assign high      = last_digits[25];
  assign fraction  = high ? last_digits[24:2] : last_digits[23:1];
  assign round_bit = high ? last_digits[1] : last_digits[0];
  assign sticky    = (last_remainder != 24'd0) || (high && last_digits[0]);
  assign round_up  = round_bit && (sticky || fraction[0]);
  assign rounded   = {1'b0, fraction} + {23'd0, round_up};
  assign exponent  = last_exponent + 10'(high) + 10'(rounded[23]);

  // A rounding carry out of the fraction leaves it zero
  always_comb begin
    if (g_stage[STAGES].nan_q) begin
      packed_result = FP_QNAN;
    end else if (g_stage[STAGES].inf_q || (!g_stage[STAGES].zero_q && (exponent >= 10'sd255))) begin
      packed_result = {last_sign, FP_POS_INF[30:0]};
    end else if (g_stage[STAGES].zero_q || (exponent <= 10'sd0)) begin
      packed_result = {last_sign, 31'd0};
    end else begin
      packed_result = {last_sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
