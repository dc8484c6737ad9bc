// ----------------------------------------------------------------------
// arc_setup.sv: chord count, angle step and scale per arc
// ----------------------------------------------------------------------

module arc_setup
  import expander_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Arc record from the issuer
  input  logic        arc_valid,
  output logic        arc_ready,
  input  logic [31:0] arc_cx,
  input  logic [31:0] arc_cy,
  input  logic [31:0] arc_r,
  // The start angle is taken modulo one turn, so its top byte is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] arc_a0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] arc_s,
  input  logic [31:0] arc_e,

  // Set-up record, held until taken
  output logic        setup_valid,
  input  logic        setup_take,
  output logic        setup_reject,
  output logic [15:0] setup_count,
  output logic [16:0] setup_points,
  output logic [41:0] setup_step,
  output logic        setup_backward,
  output logic [23:0] setup_start,
  output logic [23:0] setup_end,
  output logic [31:0] setup_rs,
  output logic [31:0] setup_cx,
  output logic [31:0] setup_cy
);

  // Radians per sweep unit, 2 pi 2^-24 (1 + 2^-14), rounded up
  localparam logic [31:0] SWEEP_RADIANS = 32'h34C9_12FF;

  // Margin per sweep unit, 3 (2 pi)^2 2^-50 (1 + 2^-14), rounded up
  localparam logic [31:0] MARGIN_SCALE = 32'h29EC_E28D;

  // Quotients from 2^43 up are rejected
  localparam logic [7:0] QUOTIENT_LIMIT_EXPONENT = 8'd170;

  // Float schedule, in cycles after the accept cycle. One multiplier
  // serves every product. Operand A comes from a register loaded in the
  // cycle before the issue, operand B from a second such register or
  // straight from the product, and a product issued in cycle c is read
  // in cycle c + 3.
  //   q   = r / (8 e)               serial divider, started on accept
  //   y0s = y0 y0                   y0 = seed(q) into A and B
  //   t   = (q / 2) y0s
  //   y1  = (1.5 - t) y0            rsqrt(q), the factor formed into A
  //   k   = q K
  //   sr  = float(|s|) C
  //   w   = q y1
  //   p   = float(|s|) k
  //   m   = sr w                    sr taken from the product into A
  localparam int QUOTIENT_AT      = 15;   // fp_div_serial latency
  localparam int SQUARE_ISSUE     = QUOTIENT_AT + 1;
  localparam int CORRECTION_ISSUE = SQUARE_ISSUE + FP_MUL_LATENCY;
  localparam int ROOT_ISSUE       = CORRECTION_ISSUE + FP_MUL_LATENCY + 1;
  localparam int SCALE_ISSUE      = ROOT_ISSUE + 1;
  localparam int INVERSE_ISSUE    = ROOT_ISSUE + FP_MUL_LATENCY;
  localparam int MARGIN_ISSUE     = SCALE_ISSUE + FP_MUL_LATENCY;
  localparam int MARGIN_AT        = MARGIN_ISSUE + FP_MUL_LATENCY;
  localparam int CHORDS_ISSUE     = INVERSE_ISSUE + FP_MUL_LATENCY;
  localparam int CHORDS_AT        = CHORDS_ISSUE + FP_MUL_LATENCY;
  localparam int SWEEP_ISSUE      = CHORDS_ISSUE - 1 - FP_MUL_LATENCY;

  typedef enum logic [1:0] {
    IDLE,
    FLOAT,
    DIVIDE,
    DONE
  } state_t;

  state_t state_q;
  logic   accept;
  logic   trivial;
  logic   count_done;
  logic   divide_done;

  assign arc_ready   = (state_q == IDLE);
  assign accept      = arc_valid && arc_ready;
  assign setup_valid = (state_q == DONE);

  // Zero radius or zero sweep: n = 1 without the float chain
  assign trivial = (arc_r[30:23] == 8'd0) || (arc_s == 32'd0);

  // ====================================================================
  // Record capture
  // ====================================================================

  logic [24:0] magnitude;
  logic [7:0]  e8_exponent;
  logic [31:0] e8;

  // |s| <= 2^24
  assign magnitude = arc_s[31] ? 25'(-arc_s) : arc_s[24:0];

  // e * 8 by exponent arithmetic. The fraction goes straight to the
  // divider's start-cycle adder, as the divider reads a zero exponent as
  // zero whatever the fraction. Where 8 e overflows, a fraction other
  // than zero gives a NaN rather than an infinity. Both reject the
  // record, since r / inf is 0 or NaN and a zero r skips the chain.
  always_comb begin
    if (arc_e[30:23] == 8'd0) begin
      e8_exponent = 8'd0;
    end else if (arc_e[30:23] >= 8'd252) begin
      e8_exponent = 8'hFF;
    end else begin
      e8_exponent = arc_e[30:23] + 8'd3;
    end
  end

  assign e8 = {arc_e[31], e8_exponent, arc_e[22:0]};

  logic [31:0] cx_q;
  logic [31:0] cy_q;
  logic [31:0] r_q;
  logic        negative_q;
  logic [23:0] a0_q;
  logic [23:0] sweep_low_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      cx_q        <= arc_cx;
      cy_q        <= arc_cy;
      r_q         <= arc_r;
      negative_q  <= arc_s[31];
      a0_q        <= arc_a0[23:0];
      sweep_low_q <= arc_s[23:0];
    end
  end

  // ====================================================================
  // Cycle counter
  // ====================================================================

  logic [5:0] count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (accept) begin
      count_q <= 6'd1;
    end else if (count_q != '1) begin
      count_q <= count_q + 6'd1;
    end
  end

  // The chord count is formed from the registered m, one cycle after the
  // product is ready
  assign count_done = (count_q == 6'(CHORDS_AT + 1));

  // ====================================================================
  // Quotient and seed
  // ====================================================================

  logic [31:0] quotient;

  // q = r / (8 e)
  fp_div_serial u_div (
    .clk    (clk),
    .rst    (rst),
    .start  (accept),
    .a      (arc_r),
    .b      (e8),
    .result (quotient)
  );

  // Every quotient that is not positive and normal ends in a NaN chord
  // count (w is 0 * inf, inf * 0 or NaN), so the chain below only serves
  // positive normal quotients and the record is rejected otherwise.
  logic [7:0] quotient_exponent;
  logic       quotient_invalid;
  logic       quotient_high;

  assign quotient_exponent = quotient[30:23];
  assign quotient_invalid  = quotient[31] || (quotient_exponent == 8'd0) || (quotient_exponent == 8'hFF);
  assign quotient_high     = (quotient_exponent >= QUOTIENT_LIMIT_EXPONENT);

  // With E the unbiased exponent, odd is E mod 2 and half is (E - odd) / 2
  logic              odd;
  logic signed [8:0] half;
  logic [7:0]        y0_exponent;
  logic [31:0]       y0;

  // The seed always has its top bit set
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]       seed;
  /* verilator lint_on UNUSEDSIGNAL */

  assign odd  = !quotient_exponent[0];
  assign half = $signed({2'b00, quotient_exponent[7:1]}) - 9'sd63 - $signed({8'd0, odd});

  // y0s comes from the shared multiplier here, so the table's square is unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] table_square;
  /* verilator lint_on UNUSEDSIGNAL */

  fp_rsqrt_seed u_seed (
    .index       ({odd, quotient[22:16]}),
    .seed        (seed),
    .seed_square (table_square)
  );

  // y0 = seed 2^(-12 - half)
  assign y0_exponent = 8'(9'sd126 - half);
  assign y0          = {1'b0, y0_exponent, seed[10:0], 12'd0};

  // h = q / 2, which flushes at the lowest exponent. The flush only
  // clears the exponent field, which the multiplier reads as zero.
  logic [7:0]  half_exponent;
  logic [31:0] quotient_half;

  assign half_exponent = (quotient_exponent == 8'd1) ? 8'd0 : quotient_exponent - 8'd1;
  assign quotient_half = {quotient[31], half_exponent, quotient[22:0]};

  // ====================================================================
  // Sweep normalization
  // ====================================================================

  // |s| is exact in binary32, so shifting it up to bit 23 converts it.
  // 2^24 starts there with one more in the exponent. A sweep of 1 takes
  // 23 shifts from cycle 1, ready in cycle 24, where operand A loads it.
  logic [23:0] sweep_q;
  logic [7:0]  sweep_exponent_q;
  logic [31:0] sweep_float;

  always_ff @(posedge clk) begin
    if (accept) begin
      sweep_q          <= {magnitude[24] | magnitude[23], magnitude[22:0]};
      sweep_exponent_q <= 8'd150 + 8'(magnitude[24]);
    end else if (!sweep_q[23]) begin
      sweep_q          <= {sweep_q[22:0], 1'b0};
      sweep_exponent_q <= sweep_exponent_q - 8'd1;
    end
  end

  assign sweep_float = {1'b0, sweep_exponent_q, sweep_q[22:0]};

  // ====================================================================
  // Shared multiplier
  // ====================================================================

  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic        product_to_b_q;
  logic [31:0] operand_b;
  logic [31:0] product;
  logic [31:0] factor;

  newton_factor u_factor (
    .correction (product),
    .factor     (factor)
  );

  // B keeps y0 from the square to the root product
  always_ff @(posedge clk) begin
    case (count_q)
      6'(SQUARE_ISSUE - 1): begin
        operand_a_q <= y0;
        operand_b_q <= y0;
      end
      6'(CORRECTION_ISSUE - 1): begin
        operand_a_q <= quotient_half;
      end
      6'(ROOT_ISSUE - 1): begin
        operand_a_q <= factor;
      end
      6'(SCALE_ISSUE - 1): begin
        operand_a_q <= quotient;
        operand_b_q <= MARGIN_SCALE;
      end
      6'(SWEEP_ISSUE - 1): begin
        operand_a_q <= sweep_float;
        operand_b_q <= SWEEP_RADIANS;
      end
      6'(INVERSE_ISSUE - 1): begin
        operand_a_q <= quotient;
      end
      6'(MARGIN_ISSUE - 1): begin
        operand_a_q <= sweep_float;
      end
      6'(CHORDS_ISSUE - 1): begin
        operand_a_q <= product;
      end
      default: begin
        operand_a_q <= operand_a_q;
        operand_b_q <= operand_b_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_to_b_q <= 1'b0;
    end else begin
      product_to_b_q <= (count_q == 6'(CORRECTION_ISSUE - 1))
                     || (count_q == 6'(INVERSE_ISSUE - 1))
                     || (count_q == 6'(MARGIN_ISSUE - 1))
                     || (count_q == 6'(CHORDS_ISSUE - 1));
    end
  end

  assign operand_b = product_to_b_q ? product : operand_b_q;

  fp_mul u_mul (
    .clk    (clk),
    .a      (operand_a_q),
    .b      (operand_b),
    .result (product)
  );

  // ====================================================================
  // Chord count
  // ====================================================================

  // n = floor(M + P) + 1, with M and P the products m and p truncated to
  // 16 fraction bits. Each product is converted off the multiplier output
  // and registered, P one cycle after it is ready and M in the cycle the
  // count is formed.
  logic [7:0]  product_exponent;
  logic [4:0]  product_shift;
  logic [31:0] product_fixed;
  logic [31:0] fixed_q;
  logic        over_q;

  assign product_exponent = product[30:23];
  assign product_shift    = 5'(8'd142 - product_exponent);
  assign product_fixed    = (product_exponent < 8'd111) ? 32'd0 : {1'b1, product[22:0], 8'd0} >> product_shift;

  always_ff @(posedge clk) begin
    fixed_q <= product_fixed;
    over_q  <= (product_exponent >= 8'd143);
  end

  // P + 1, held for the count
  logic [32:0] margin_sum;
  logic [31:0] margin_q;
  logic        margin_over_q;

  assign margin_sum = {1'b0, fixed_q} + 33'h0_0001_0000;

  always_ff @(posedge clk) begin
    if (count_q == 6'(MARGIN_AT + 1)) begin
      margin_q      <= margin_sum[31:0];
      margin_over_q <= over_q || margin_sum[32];
    end
  end

  // Only the integer part of the sum is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] count_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        chords_reject;
  logic [15:0] chords;

  assign count_sum     = {1'b0, fixed_q} + {1'b0, margin_q};
  assign chords        = count_sum[31:16];
  assign chords_reject = quotient_invalid || quotient_high || over_q || margin_over_q || count_sum[32];

  // ====================================================================
  // Step division
  // ====================================================================

  // floor(|s| 2^18 / n), restoring, one radix-4 digit a cycle from three
  // comparisons in parallel. The quotient register starts with the dividend
  // and shifts the quotient digits in behind it. 3n is formed in the first
  // cycle, whose partial remainder is at most 1, so that digit can only be
  // 0 or 1 and the 3n comparison is masked.
  localparam int QUOTIENT_BITS     = 44;
  localparam int DIVIDE_ITERATIONS = QUOTIENT_BITS / 2;

  logic [15:0]              count_n_q;
  logic [17:0]              three_n_q;
  logic [16:0]              points_q;
  logic                     reject_q;
  logic [15:0]              remainder_q;
  logic [QUOTIENT_BITS-1:0] quotient_q;
  logic [4:0]               divide_count_q;
  logic                     first_digit_q;

  logic [17:0]              partial;
  logic [17:0]              one_n;
  logic [17:0]              two_n;
  logic                     fits_one;
  logic                     fits_two;
  logic                     fits_three;
  logic [1:0]               digit;
  logic [15:0]              remainder_next;

  assign partial    = {remainder_q, quotient_q[QUOTIENT_BITS-1:QUOTIENT_BITS-2]};
  assign one_n      = {2'b00, count_n_q};
  assign two_n      = {1'b0, count_n_q, 1'b0};
  assign fits_one   = (partial >= one_n);
  assign fits_two   = (partial >= two_n);
  assign fits_three = !first_digit_q && (partial >= three_n_q);

  // The remainder stays below n, so 16 bits of each difference suffice
  always_comb begin
    if (fits_three) begin
      digit          = 2'd3;
      remainder_next = partial[15:0] - three_n_q[15:0];
    end else if (fits_two) begin
      digit          = 2'd2;
      remainder_next = partial[15:0] - two_n[15:0];
    end else if (fits_one) begin
      digit          = 2'd1;
      remainder_next = partial[15:0] - one_n[15:0];
    end else begin
      digit          = 2'd0;
      remainder_next = partial[15:0];
    end
  end

  assign divide_done = (divide_count_q == 5'(DIVIDE_ITERATIONS - 1));

  always_ff @(posedge clk) begin
    if (accept) begin
      count_n_q   <= 16'd1;
      remainder_q <= '0;
      quotient_q  <= QUOTIENT_BITS'({magnitude, 18'd0});
      reject_q    <= 1'b0;
    end else if (state_q == FLOAT && count_done) begin
      count_n_q   <= chords;
      reject_q    <= chords_reject;
    end else if (state_q == DIVIDE) begin
      remainder_q <= remainder_next;
      quotient_q  <= {quotient_q[QUOTIENT_BITS-3:0], digit};
    end
    if (first_digit_q) begin
      three_n_q   <= 18'(count_n_q) + 18'({count_n_q, 1'b0});
      points_q    <= {1'b0, count_n_q} + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_count_q <= '0;
    end else if (state_q == DIVIDE) begin
      divide_count_q <= divide_count_q + 5'd1;
    end else begin
      divide_count_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_digit_q <= 1'b0;
    end else begin
      first_digit_q <= (accept && trivial) || (state_q == FLOAT && count_done && !chords_reject);
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (arc_valid) begin
            if (trivial) begin
              state_q <= DIVIDE;
            end else begin
              state_q <= FLOAT;
            end
          end
        end
        FLOAT: begin
          if (count_done) begin
            state_q <= chords_reject ? DONE : DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_done) begin
            state_q <= DONE;
          end
        end
        DONE: begin
          if (setup_take) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  // rs = r 2^-24 on the exponent, exactly as the product rounds
  logic [31:0] rs;

  always_comb begin
    if (r_q[30:23] == 8'hFF) begin
      rs = (r_q[22:0] != 23'd0) ? FP_QNAN : r_q;
    end else if (r_q[30:23] <= 8'd24) begin
      rs = {r_q[31], 31'd0};
    end else begin
      rs = {r_q[31], r_q[30:23] - 8'd24, r_q[22:0]};
    end
  end

  assign setup_reject = reject_q;
  assign setup_count  = count_n_q;
  assign setup_points = points_q;
  assign setup_step     = quotient_q[41:0];
  assign setup_backward = negative_q;
  // Start and end angles plus an eighth of a turn, added behind the
  // capture registers to keep the three-input sum off the queue head
  assign setup_start  = a0_q + 24'h20_0000;
  assign setup_end    = a0_q + sweep_low_q + 24'h20_0000;
  assign setup_rs     = rs;
  assign setup_cx     = cx_q;
  assign setup_cy     = cy_q;

endmodule
