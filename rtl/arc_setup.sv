// ----------------------------------------------------------------------
// arc_setup.sv: chord count, angle step and scale per arc
// ----------------------------------------------------------------------

module arc_setup
  import expander_pkg::*;
(
  // Set-up clock, stopped while a result waits to be taken
  input  logic        clk,
  input  logic        rst,
  output logic        clock_enable,
  output logic        busy,

  // Arc record from the command register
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

  // Schedule, in cycles after the cycle in which a record is taken.
  // Records are taken in even cycles alone, and each multiplier serves one
  // product of an arc in an even cycle and one in an odd cycle, which
  // holds for the multiplier's depth of three. A product issued in cycle c
  // is read in cycle c + 3. Its operands come from registers loaded in
  // cycle c - 1 or straight from products.
  //   q   = r / (8 e)           0 to 14, folded divider
  //   t   = (q / 2) y0s         16, y0 and y0s from the seed table
  //   y1  = (1.5 - t) y0        20
  //   k   = q Cm                22
  //   w   = q y1                23
  //   sr  = float(|s|) C        23
  //   p   = float(|s|) k        25
  //   m   = sr w                26
  //   n   = floor(M + P) + 1    30
  //   |s| 2^18 / n              31 to 52, folded step divider
  localparam int QUOTIENT_AT      = 15;
  localparam int CORRECTION_ISSUE = QUOTIENT_AT + 1;
  localparam int ROOT_ISSUE       = CORRECTION_ISSUE + FP_MUL_LATENCY + 1;
  localparam int SCALE_ISSUE      = ROOT_ISSUE + 2;
  localparam int INVERSE_ISSUE    = ROOT_ISSUE + FP_MUL_LATENCY;
  localparam int SWEEP_ISSUE      = INVERSE_ISSUE;
  localparam int MARGIN_ISSUE     = SCALE_ISSUE + FP_MUL_LATENCY;
  localparam int CHORDS_ISSUE     = INVERSE_ISSUE + FP_MUL_LATENCY;
  localparam int COUNT_AT         = CHORDS_ISSUE + FP_MUL_LATENCY + 1;
  localparam int DIVIDE_AT        = COUNT_AT + 1;
  localparam int DIVIDE_STAGES    = 11;
  localparam int SETUP_LATENCY    = DIVIDE_AT + 2 * DIVIDE_STAGES;

  // ====================================================================
  // Phase and record flow
  // ====================================================================

  // Every register of the set-up runs on the gated clock. It runs while a
  // record is in the set-up or waits to enter it, and stops while a result
  // waits to be taken, which holds the whole pipeline and its phase.
  // valid_q[c - 1] is set while a record is in cycle c, and the operand
  // selects take these bits rather than the phase, so that no select
  // fans out to the whole set-up.
  logic                     phase_q;
  logic                     advance;
  logic                     accept;
  logic [SETUP_LATENCY-1:0] valid_q;

  assign advance      = !setup_valid || setup_take;
  assign clock_enable = ((busy || arc_valid) && advance) || rst;
  assign arc_ready    = advance && !phase_q;
  assign accept       = arc_valid && arc_ready;
  assign setup_valid  = valid_q[SETUP_LATENCY-1];
  assign busy         = (valid_q != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      valid_q <= '0;
    end else begin
      phase_q <= !phase_q;
      valid_q <= {valid_q[SETUP_LATENCY-2:0], accept};
    end
  end

  // ====================================================================
  // Record capture
  // ====================================================================

  logic [24:0] magnitude;
  logic        trivial;
  logic [7:0]  e8_exponent;
  logic [31:0] e8;
  logic [31:0] rs;
  logic [23:0] start_angle;
  logic [23:0] end_angle;

  // |s| <= 2^24
  assign magnitude = arc_s[31] ? 25'(-arc_s) : arc_s[24:0];

  // Zero radius or zero sweep: n = 1 whatever the float chain gives
  assign trivial = (arc_r[30:23] == 8'd0) || (arc_s == 32'd0);

  // e * 8 by exponent arithmetic. The fraction goes straight to the
  // divider, as the divider reads a zero exponent as zero whatever the
  // fraction. Where 8 e overflows, a fraction other than zero gives a NaN
  // rather than an infinity. Both reject the record, since r / inf is 0
  // or NaN and a zero r gives n = 1.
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

  // rs = r 2^-24 on the exponent, exactly as the product rounds
  always_comb begin
    if (arc_r[30:23] == 8'hFF) begin
      rs = (arc_r[22:0] != 23'd0) ? FP_QNAN : arc_r;
    end else if (arc_r[30:23] <= 8'd24) begin
      rs = {arc_r[31], 31'd0};
    end else begin
      rs = {arc_r[31], arc_r[30:23] - 8'd24, arc_r[22:0]};
    end
  end

  // Start and end angles plus an eighth of a turn
  assign start_angle = arc_a0[23:0] + 24'h20_0000;
  assign end_angle   = arc_a0[23:0] + arc_s[23:0] + 24'h20_0000;

  // ====================================================================
  // Record delay lines
  // ====================================================================

  // The fields that wait for the result travel in lines of half width:
  // the low half enters in the cycle in which the record is taken, and
  // the high half one cycle later. |s| and the trivial flag leave the
  // sweep line where the sweep is converted, where the count is formed
  // and where the step division starts.
  localparam int RECORD_BITS = 145;
  localparam int RECORD_HALF = (RECORD_BITS + 1) / 2;
  localparam int SWEEP_BITS  = 26;
  localparam int SWEEP_HALF  = SWEEP_BITS / 2;

  logic [RECORD_BITS-1:0]      record_fields;
  logic [2*RECORD_HALF-1:0]    record_padded;
  logic [RECORD_HALF-1:0]      record_high_q;
  logic [1:0][RECORD_HALF-1:0] record_tap;
  logic [SWEEP_BITS-1:0]       sweep_fields;
  logic [SWEEP_HALF-1:0]       sweep_high_q;
  logic [1:0][SWEEP_HALF-1:0]  convert_tap;
  logic [2:0][SWEEP_HALF-1:0]  divide_tap;

  assign record_fields = {arc_cx, arc_cy, rs, start_angle, end_angle, arc_s[31]};
  assign record_padded = (2 * RECORD_HALF)'(record_fields);
  assign sweep_fields  = {trivial, magnitude};

  always_ff @(posedge clk) begin
    record_high_q <= record_padded[2*RECORD_HALF-1:RECORD_HALF];
    sweep_high_q  <= sweep_fields[SWEEP_BITS-1:SWEEP_HALF];
  end

  delay_line #(
    .WIDTH (RECORD_HALF),
    .DEPTH (SETUP_LATENCY),
    .TAPS  (2)
  ) u_record_line (
    .clk      (clk),
    .in_data  (valid_q[0] ? record_high_q : record_padded[RECORD_HALF-1:0]),
    .out_data (record_tap)
  );

  delay_line #(
    .WIDTH (SWEEP_HALF),
    .DEPTH (SWEEP_ISSUE - 1),
    .TAPS  (2)
  ) u_convert_line (
    .clk      (clk),
    .in_data  (valid_q[0] ? sweep_high_q : sweep_fields[SWEEP_HALF-1:0]),
    .out_data (convert_tap)
  );

  delay_line #(
    .WIDTH (SWEEP_HALF),
    .DEPTH (DIVIDE_AT - SWEEP_ISSUE + 1),
    .TAPS  (3)
  ) u_divide_line (
    .clk      (clk),
    .in_data  (convert_tap[0]),
    .out_data (divide_tap)
  );

  logic [24:0] sweep_magnitude;
  logic [24:0] divide_magnitude;
  logic        count_trivial;

  assign sweep_magnitude  = 25'({convert_tap[1], convert_tap[0]});
  assign divide_magnitude = 25'({divide_tap[1], divide_tap[0]});
  assign count_trivial    = divide_tap[2][SWEEP_HALF-1];

  // ====================================================================
  // Quotient and seed
  // ====================================================================

  logic [31:0] quotient;

  // q = r / (8 e)
  fp_div_folded u_div (
    .clk    (clk),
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

  // The seed always has its top bit set
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]       seed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0]       seed_square;

  assign odd  = !quotient_exponent[0];
  assign half = $signed({2'b00, quotient_exponent[7:1]}) - 9'sd63 - $signed({8'd0, odd});

  fp_rsqrt_seed u_seed (
    .index       ({odd, quotient[22:16]}),
    .seed        (seed),
    .seed_square (seed_square)
  );

  // y0 = seed 2^(-12 - half), held as its exponent and the eleven seed
  // bits below the leading one
  assign y0_exponent = 8'(9'sd126 - half);

  // y0s = seed^2 2^(-24 - 2 half), flushed below the normal range. It is
  // exact, so it equals the product y0 y0. Every seed with odd clear is
  // above sqrt(2^23) and every seed with odd set is below, so odd places
  // the leading bit of the square.
  logic signed [9:0] square_exponent;
  logic [22:0]       square_fraction;
  logic [31:0]       y0_square;

  assign square_exponent = (odd ? 10'sd125 : 10'sd126) - $signed({half, 1'b0});
  assign square_fraction = odd ? {seed_square[21:0], 1'b0} : seed_square[22:0];
  assign y0_square       = (square_exponent <= 10'sd0) ? FP_ZERO : {1'b0, square_exponent[7:0], square_fraction};

  // h = q / 2, which flushes at the lowest exponent. The flush only
  // clears the exponent field, which the multiplier reads as zero.
  logic [7:0]  half_exponent;
  logic [31:0] quotient_half;

  assign half_exponent = (quotient_exponent == 8'd1) ? 8'd0 : quotient_exponent - 8'd1;
  assign quotient_half = {quotient[31], half_exponent, quotient[22:0]};

  // q, y0 and the reject flags wait for their products
  logic [31:0] quotient_wait;
  logic [18:0] seed_wait;
  logic [1:0]  flag_wait;

  delay_line #(
    .WIDTH (32),
    .DEPTH (SCALE_ISSUE - 1 - QUOTIENT_AT)
  ) u_quotient_line (
    .clk      (clk),
    .in_data  (quotient),
    .out_data (quotient_wait)
  );

  delay_line #(
    .WIDTH (19),
    .DEPTH (ROOT_ISSUE - 1 - QUOTIENT_AT)
  ) u_seed_line (
    .clk      (clk),
    .in_data  ({y0_exponent, seed[10:0]}),
    .out_data (seed_wait)
  );

  delay_line #(
    .WIDTH (2),
    .DEPTH (COUNT_AT - QUOTIENT_AT)
  ) u_flag_line (
    .clk      (clk),
    .in_data  ({quotient_invalid, quotient_high}),
    .out_data (flag_wait)
  );

  // ====================================================================
  // Sweep conversion
  // ====================================================================

  // |s| is exact in binary32, so shifting it up to bit 23 converts it.
  // 2^24 starts there with one more in the exponent.
  logic [23:0] sweep_top;
  logic [4:0]  sweep_shift;
  logic [22:0] sweep_normal;
  logic [31:0] sweep_float;

  assign sweep_top = {sweep_magnitude[24] | sweep_magnitude[23], sweep_magnitude[22:0]};

  always_comb begin
    sweep_shift = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (sweep_top[i]) begin
        sweep_shift = 5'(23 - i);
      end
    end
  end

  assign sweep_normal = 23'(sweep_top << sweep_shift);
  assign sweep_float  = {1'b0, 8'd150 + 8'(sweep_magnitude[24]) - 8'(sweep_shift), sweep_normal};

  // ====================================================================
  // Multipliers
  // ====================================================================

  // Each multiplier serves one product of an arc in an even cycle and one
  // in an odd cycle: correction t and then sr, root y1 alone, quotient k
  // and then w, chords p and then m. An operand that differs between the
  // two comes from a register loaded for each, or from a select on the
  // valid bit of one of the two products, no two selects on the same bit.
  logic [31:0] correction_a_q;
  logic [31:0] correction_b_q;
  logic [31:0] correction_product;
  logic [31:0] root_a_q;
  logic [31:0] root_b_q;
  logic [31:0] root_product;
  logic [31:0] quotient_a_q;
  logic [31:0] quotient_b;
  logic [31:0] quotient_product;
  logic [31:0] sweep_delay_q;
  logic [31:0] chords_a_q;
  logic [31:0] chords_a;
  // The count reads the magnitudes of p and m alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] chords_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] factor;

  newton_factor u_factor (
    .correction (correction_product),
    .factor     (factor)
  );

  // q waits in quotient_a_q for both of its products
  always_ff @(posedge clk) begin
    correction_a_q <= valid_q[QUOTIENT_AT-1] ? quotient_half : sweep_float;
    correction_b_q <= valid_q[QUOTIENT_AT-1] ? y0_square : SWEEP_RADIANS;
    root_a_q       <= factor;
    root_b_q       <= {1'b0, seed_wait, 12'd0};
    quotient_a_q   <= valid_q[SCALE_ISSUE-2] ? quotient_wait : quotient_a_q;
    sweep_delay_q  <= correction_a_q;
    chords_a_q     <= sweep_delay_q;
  end

  assign quotient_b = valid_q[SCALE_ISSUE-1] ? MARGIN_SCALE : root_product;
  assign chords_a   = valid_q[MARGIN_ISSUE-1] ? chords_a_q : correction_product;

  fp_mul u_mul_correction (
    .clk    (clk),
    .a      (correction_a_q),
    .b      (correction_b_q),
    .result (correction_product)
  );

  fp_mul u_mul_root (
    .clk    (clk),
    .a      (root_a_q),
    .b      (root_b_q),
    .result (root_product)
  );

  fp_mul u_mul_quotient (
    .clk    (clk),
    .a      (quotient_a_q),
    .b      (quotient_b),
    .result (quotient_product)
  );

  fp_mul u_mul_chords (
    .clk    (clk),
    .a      (chords_a),
    .b      (quotient_product),
    .result (chords_product)
  );

  // ====================================================================
  // Chord count
  // ====================================================================

  // n = floor(M + P) + 1, with M and P the products m and p truncated to
  // 16 fraction bits. P comes one cycle ahead of M, and both are
  // converted off the multiplier output.
  logic [7:0]  product_exponent;
  logic [4:0]  product_shift;
  logic [31:0] product_fixed;
  logic [31:0] fixed_q;
  logic        over_q;

  assign product_exponent = chords_product[30:23];
  assign product_shift    = 5'(8'd142 - product_exponent);
  assign product_fixed    = (product_exponent < 8'd111) ? 32'd0 : {1'b1, chords_product[22:0], 8'd0} >> product_shift;

  always_ff @(posedge clk) begin
    fixed_q <= product_fixed;
    over_q  <= (product_exponent >= 8'd143);
  end

  // P + 1, formed while M is converted
  logic [32:0] margin_sum;
  logic [31:0] margin_q;
  logic        margin_over_q;

  assign margin_sum = {1'b0, fixed_q} + 33'h0_0001_0000;

  always_ff @(posedge clk) begin
    margin_q      <= margin_sum[31:0];
    margin_over_q <= over_q || margin_sum[32];
  end

  // Only the integer part of the sum is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] count_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        chords_reject;
  logic [15:0] chords;
  logic [15:0] chords_count_q;
  logic        chords_reject_q;

  assign count_sum     = {1'b0, fixed_q} + {1'b0, margin_q};
  assign chords        = count_sum[31:16];
  assign chords_reject = flag_wait[1] || flag_wait[0] || over_q || margin_over_q || count_sum[32];

  always_ff @(posedge clk) begin
    chords_count_q  <= count_trivial ? 16'd1 : chords;
    chords_reject_q <= !count_trivial && chords_reject;
  end

  // ====================================================================
  // Step division
  // ====================================================================

  // floor(|s| 2^18 / n), restoring, one radix-4 digit a cycle from three
  // differences formed in parallel. Digit j takes the next two bits of
  // the dividend {0, |s|, 18 zeros}, so digits 1 to 13 take |s| and the
  // later ones zeros. Stage k forms digits 2k - 1 and 2k and holds the
  // bits of |s| not yet taken and the quotient digits but the first: the
  // quotient is below 2^43, and a step of 2^42 is a full turn, the same
  // angle as 0.
  //
  // 3n is formed with the first digit, whose partial remainder is at
  // most 1, so that digit can only be 0 or 1 and the 3n difference is
  // ignored.
  localparam int SWEEP_DIGITS = 13;
  localparam int STEP_BITS    = 42;

  // Bits of |s| left after the first digit of stage k
  function automatic int left_bits(input int k);
    return (SWEEP_DIGITS + 1 > 2 * k) ? 2 * (SWEEP_DIGITS + 1 - 2 * k) : 0;
  endfunction

  for (genvar k = 1; k <= DIVIDE_STAGES; k++) begin : g_step
    localparam int LEFT_BITS   = left_bits(k);
    localparam int BEFORE_BITS = left_bits(k - 1);
    localparam int DIGIT_BITS  = (4 * k - 2 < STEP_BITS) ? 4 * k - 2 : STEP_BITS;

    logic [15:0]           source_count;
    logic [17:0]           source_three;
    logic [15:0]           source_remainder;
    logic [1:0]            source_chunk;
    logic [DIGIT_BITS-1:0] source_digits;
    logic                  source_reject;
    logic                  from_before;
    logic                  first_digit;

    logic [15:0]           count_q;
    logic [17:0]           three_q;
    logic [15:0]           remainder_q;
    logic [DIGIT_BITS-1:0] digits_q;
    logic                  reject_q;

    // A record in its first cycle of the stage comes from the stage before
    assign from_before = valid_q[DIVIDE_AT+2*k-3];

    if (k == 1) begin : g_first
      assign first_digit      = from_before;
      assign source_count     = from_before ? chords_count_q : count_q;
      assign source_three     = three_q;
      assign source_remainder = from_before ? 16'd0 : remainder_q;
      assign source_digits    = from_before ? '0 : digits_q;
      assign source_reject    = from_before ? chords_reject_q : reject_q;

      always_ff @(posedge clk) begin
        three_q <= from_before ? 18'(chords_count_q) + 18'({chords_count_q, 1'b0}) : three_q;
      end
    end else begin : g_later
      assign first_digit      = 1'b0;
      assign source_count     = from_before ? g_step[k-1].count_q : count_q;
      assign source_three     = from_before ? g_step[k-1].three_q : three_q;
      assign source_remainder = from_before ? g_step[k-1].remainder_q : remainder_q;
      assign source_digits    = from_before ? DIGIT_BITS'(g_step[k-1].digits_q) : digits_q;
      assign source_reject    = from_before ? g_step[k-1].reject_q : reject_q;

      always_ff @(posedge clk) begin
        three_q <= source_three;
      end
    end

    // The bits of |s| still to be taken, highest first
    if (LEFT_BITS > 0) begin : g_sweep
      logic [LEFT_BITS+1:0] source_left;
      logic [LEFT_BITS-1:0] left_q;

      if (k == 1) begin : g_from_record
        assign source_left = from_before ? {1'b0, divide_magnitude} : {left_q, 2'b00};
      end else begin : g_from_stage
        assign source_left = from_before ? g_step[k-1].g_sweep.left_q[BEFORE_BITS-1:2] : {left_q, 2'b00};
      end

      assign source_chunk = source_left[LEFT_BITS+1:LEFT_BITS];

      always_ff @(posedge clk) begin
        left_q <= source_left[LEFT_BITS-1:0];
      end
    end else if (BEFORE_BITS > 0) begin : g_last_chunk
      assign source_chunk = from_before ? g_step[k-1].g_sweep.left_q[BEFORE_BITS-1:BEFORE_BITS-2] : 2'b00;
    end else begin : g_zeros
      assign source_chunk = 2'b00;
    end

    // The remainder stays below n, so only the borrow and 16 bits of each
    // difference are used
    logic [17:0] partial;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] less_one;
    logic [18:0] less_two;
    logic [18:0] less_three;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  digit;
    logic [15:0] remainder_next;

    assign partial    = {source_remainder, source_chunk};
    assign less_one   = {1'b0, partial} - {3'b000, source_count};
    assign less_two   = {1'b0, partial} - {2'b00, source_count, 1'b0};
    assign less_three = {1'b0, partial} - {1'b0, source_three};

    always_comb begin
      if (!first_digit && !less_three[18]) begin
        digit          = 2'd3;
        remainder_next = less_three[15:0];
      end else if (!less_two[18]) begin
        digit          = 2'd2;
        remainder_next = less_two[15:0];
      end else if (!less_one[18]) begin
        digit          = 2'd1;
        remainder_next = less_one[15:0];
      end else begin
        digit          = 2'd0;
        remainder_next = partial[15:0];
      end
    end

    always_ff @(posedge clk) begin
      count_q     <= source_count;
      remainder_q <= remainder_next;
      digits_q    <= DIGIT_BITS'({source_digits, digit});
      reject_q    <= source_reject;
    end
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  logic [RECORD_BITS-1:0] record_out;

  assign record_out = RECORD_BITS'({record_tap[1], record_tap[0]});

  assign setup_reject   = g_step[DIVIDE_STAGES].reject_q;
  assign setup_count    = g_step[DIVIDE_STAGES].count_q;
  assign setup_points   = {1'b0, g_step[DIVIDE_STAGES].count_q} + 17'd1;
  assign setup_step     = g_step[DIVIDE_STAGES].digits_q;
  assign {setup_cx, setup_cy, setup_rs, setup_start, setup_end, setup_backward} = record_out;

endmodule
