// ----------------------------------------------------------------------
// fp_div_serial.sv: binary32 divider, radix-4 restoring, one digit a cycle
// ----------------------------------------------------------------------

module fp_div_serial
  import expander_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Operands are taken in the start cycle. The quotient is on result 15
  // cycles later and stays there until the next start.
  input  logic        start,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // Phase 1 to 13 form one quotient digit each, phase 14 rounds
  localparam int DIGITS      = 13;
  localparam int ROUND_PHASE = DIGITS + 1;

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
  logic [25:0] divisor_triple;

  assign divisor        = {1'b1, b[22:0]};
  assign divisor_triple = {2'b00, divisor} + {1'b0, divisor, 1'b0};

  // The digits form floor(A 2^25 / B) for significands A and B, a 25 or
  // 26-bit value. The remainder starts as A / 2, below B, and the last
  // bit of A enters with the first digit.
  // The divisor's hidden bit is always 1, so only its fraction is held: a
  // register that loads a constant is removed by synthesis, and the netlist
  // then has no partner for it in the proof against the RTL
  logic [22:0]       fraction_q;
  logic [23:0]       divisor_q;
  logic [25:0]       triple_q;
  logic [23:0]       remainder_q;
  logic              carry_bit_q;
  logic [25:0]       digits_q;
  logic signed [9:0] exponent_q;
  logic              sign_q;
  logic              nan_q;
  logic              inf_q;
  logic              zero_q;

  // ====================================================================
  // Digit recurrence
  // ====================================================================

  logic [3:0]  phase_q;
  logic        iterate;
  logic [25:0] partial;
  logic [1:0]  digit;
  logic [23:0] remainder_next;

  assign iterate = (phase_q != 4'd0) && (phase_q != 4'(ROUND_PHASE));
  assign partial = {remainder_q, carry_bit_q, 1'b0};

  // The remainder stays below the divisor, so only the borrow and 24 bits
  // of each difference are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] less_one;
  logic [26:0] less_two;
  logic [26:0] less_three;
  /* verilator lint_on UNUSEDSIGNAL */

  assign divisor_q  = {1'b1, fraction_q};
  assign less_one   = {1'b0, partial} - {3'b000, divisor_q};
  assign less_two   = {1'b0, partial} - {2'b00, divisor_q, 1'b0};
  assign less_three = {1'b0, partial} - {1'b0, triple_q};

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
    if (start) begin
      fraction_q  <= divisor[22:0];
      triple_q    <= divisor_triple;
      remainder_q <= {1'b0, 1'b1, a[22:1]};
      carry_bit_q <= a[0];
      exponent_q  <= $signed({2'b00, a_exponent}) - $signed({2'b00, b_exponent}) + 10'sd126;
      sign_q      <= a[31] ^ b[31];
      nan_q       <= special_nan;
      inf_q       <= special_inf;
      zero_q      <= special_zero;
    end else if (iterate) begin
      remainder_q <= remainder_next;
      carry_bit_q <= 1'b0;
      digits_q    <= {digits_q[23:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= '0;
    end else if (start) begin
      phase_q <= 4'd1;
    end else if (phase_q == 4'(ROUND_PHASE)) begin
      phase_q <= '0;
    end else if (phase_q != 4'd0) begin
      phase_q <= phase_q + 4'd1;
    end
  end

  // ====================================================================
  // Round and pack
  // ====================================================================

  // A quotient of 2 or more has 26 digit bits, else 25. The fraction
  // follows the leading one.
  logic              high;
  logic [22:0]       fraction;
  logic              round_bit;
  logic              sticky;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exponent;
  logic [31:0]       packed_result;

  assign high      = digits_q[25];
  assign fraction  = high ? digits_q[24:2] : digits_q[23:1];
  assign round_bit = high ? digits_q[1] : digits_q[0];
  assign sticky    = (remainder_q != 24'd0) || (high && digits_q[0]);
  assign round_up  = round_bit && (sticky || fraction[0]);
  assign rounded   = {1'b0, fraction} + {23'd0, round_up};
  assign exponent  = exponent_q + 10'(high) + 10'(rounded[23]);

  // A rounding carry out of the fraction leaves it zero
  always_comb begin
    if (nan_q) begin
      packed_result = FP_QNAN;
    end else if (inf_q || (!zero_q && (exponent >= 10'sd255))) begin
      packed_result = {sign_q, FP_POS_INF[30:0]};
    end else if (zero_q || (exponent <= 10'sd0)) begin
      packed_result = {sign_q, 31'd0};
    end else begin
      packed_result = {sign_q, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == 4'(ROUND_PHASE)) begin
      result <= packed_result;
    end
  end

endmodule
