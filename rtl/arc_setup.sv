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

  // Radians per sweep unit (2 pi 2^-24) and 2^-24
  localparam logic [31:0] SWEEP_RADIANS = 32'h34C9_0FDB;
  localparam logic [31:0] RADIUS_SCALE  = 32'h3380_0000;

  // Largest accepted chord count, 65535.0
  localparam logic [30:0] COUNT_LIMIT = 31'h477F_FF00;

  // Float schedule, in cycles after the record is taken in. The divider and
  // the converter see constant operands for the whole record, so their
  // results stay valid from these cycles on.
  localparam int QUOTIENT_AT   = FP_DIV_LATENCY;
  localparam int RSQRT_AT      = QUOTIENT_AT + FP_RSQRT_LATENCY;
  localparam int SCALE_LOAD    = 0;
  localparam int SCALE_AT      = SCALE_LOAD + 1 + FP_MUL_LATENCY;
  localparam int SWEEP_LOAD    = FP_FROM_INT_LATENCY;
  localparam int SWEEP_AT      = SWEEP_LOAD + 1 + FP_MUL_LATENCY;
  localparam int INVERSE_LOAD  = RSQRT_AT;
  localparam int INVERSE_AT    = INVERSE_LOAD + 1 + FP_MUL_LATENCY;
  localparam int CHORDS_LOAD   = INVERSE_AT;
  localparam int CHORDS_AT     = CHORDS_LOAD + 1 + FP_MUL_LATENCY;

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
  logic [31:0] e8;
  logic        e_nan;

  // |s| <= 2^24
  assign magnitude = arc_s[31] ? 25'(-arc_s) : arc_s[24:0];

  // e * 8 by exponent arithmetic, exactly as the product rounds. This keeps
  // the shared multiplier off the critical chain.
  assign e_nan = (arc_e[30:23] == 8'hFF) && (arc_e[22:0] != 23'd0);

  always_comb begin
    if (arc_e[30:23] == 8'd0) begin
      e8 = {arc_e[31], 31'd0};
    end else if (e_nan) begin
      e8 = FP_QNAN;
    end else if (arc_e[30:23] >= 8'd252) begin
      e8 = {arc_e[31], FP_POS_INF[30:0]};
    end else begin
      e8 = {arc_e[31], arc_e[30:23] + 8'd3, arc_e[22:0]};
    end
  end

  logic [31:0] cx_q;
  logic [31:0] cy_q;
  logic [31:0] r_q;
  logic [31:0] e8_q;
  logic [24:0] magnitude_q;
  logic        negative_q;
  logic [23:0] start_q;
  logic [23:0] end_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      cx_q        <= arc_cx;
      cy_q        <= arc_cy;
      r_q         <= arc_r;
      e8_q        <= e8;
      magnitude_q <= magnitude;
      negative_q  <= arc_s[31];
      // Start and end angles plus an eighth of a turn
      start_q     <= arc_a0[23:0] + 24'h20_0000;
      end_q       <= arc_a0[23:0] + arc_s[23:0] + 24'h20_0000;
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
      count_q <= '0;
    end else if (count_q != '1) begin
      count_q <= count_q + 6'd1;
    end
  end

  assign count_done = (count_q == 6'(CHORDS_AT));

  // ====================================================================
  // Float operators
  // ====================================================================

  logic [31:0] quotient;
  logic [31:0] inverse_root;
  logic [31:0] sweep_float;
  logic [31:0] product;

  // q = r / (8 e)
  fp_div u_div (
    .clk    (clk),
    .a      (r_q),
    .b      (e8_q),
    .result (quotient)
  );

  fp_rsqrt u_rsqrt (
    .clk    (clk),
    .x      (quotient),
    .result (inverse_root)
  );

  fp_from_int u_from_int (
    .clk    (clk),
    .value  ({8'd0, magnitude_q}),
    .result (sweep_float)
  );

  // Shared multiplier with registered operands
  logic [31:0] mul_a_q;
  logic [31:0] mul_b_q;
  logic [31:0] sweep_radians_q;
  logic [31:0] rs_q;

  always_ff @(posedge clk) begin
    case (count_q)
      6'(SCALE_LOAD): begin
        mul_a_q <= r_q;
        mul_b_q <= RADIUS_SCALE;
      end
      6'(SWEEP_LOAD): begin
        mul_a_q <= sweep_float;
        mul_b_q <= SWEEP_RADIANS;
      end
      6'(INVERSE_LOAD): begin
        mul_a_q <= quotient;
        mul_b_q <= inverse_root;
      end
      6'(CHORDS_LOAD): begin
        mul_a_q <= sweep_radians_q;
        mul_b_q <= product;
      end
      default: begin
        mul_a_q <= mul_a_q;
        mul_b_q <= mul_b_q;
      end
    endcase
  end

  fp_mul u_mul (
    .clk    (clk),
    .a      (mul_a_q),
    .b      (mul_b_q),
    .result (product)
  );

  always_ff @(posedge clk) begin
    if (count_q == 6'(SCALE_AT)) begin
      rs_q <= product;
    end
    if (count_q == 6'(SWEEP_AT)) begin
      sweep_radians_q <= product;
    end
  end

  // ====================================================================
  // Chord count
  // ====================================================================

  // n = max(1, ceil(m)), with m on the multiplier output
  logic        chords_reject;
  logic        chords_small;
  logic [3:0]  chords_shift;
  logic [38:0] chords_shifted;
  logic [15:0] chords;

  assign chords_reject  = ((product[30:23] == 8'hFF) && (product[22:0] != 23'd0))
                       || (!product[31] && (product[30:0] > COUNT_LIMIT));
  assign chords_small   = product[31] || (product[30:23] < 8'd127);
  assign chords_shift   = 4'(product[30:23] - 8'd127);
  assign chords_shifted = {15'd0, 1'b1, product[22:0]} << chords_shift;
  assign chords         = chords_small ? 16'd1 : chords_shifted[38:23] + 16'(chords_shifted[22:0] != 23'd0);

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

  assign setup_reject = reject_q;
  assign setup_count  = count_n_q;
  assign setup_points = points_q;
  assign setup_step     = quotient_q[41:0];
  assign setup_backward = negative_q;
  assign setup_start  = start_q;
  assign setup_end    = end_q;
  assign setup_rs     = rs_q;
  assign setup_cx     = cx_q;
  assign setup_cy     = cy_q;

endmodule
