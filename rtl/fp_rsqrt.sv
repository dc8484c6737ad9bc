// ----------------------------------------------------------------------
// fp_rsqrt.sv: binary32 reciprocal square root, one Newton step
// ----------------------------------------------------------------------

module fp_rsqrt
  import expander_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] result
);

  // ====================================================================
  // Seed stage
  // ====================================================================

  logic [7:0] x_exponent;
  logic       x_zero;
  logic       x_nan;
  logic       x_inf;
  logic       special;

  assign x_exponent = x[30:23];
  assign x_zero     = (x_exponent == 8'd0);
  assign x_nan      = (x_exponent == 8'hFF) && (x[22:0] != 23'd0);
  assign x_inf      = (x_exponent == 8'hFF) && (x[22:0] == 23'd0);
  assign special    = x_zero || (x_exponent == 8'hFF) || x[31];

  // With E the unbiased exponent, odd is E mod 2 and half is (E - odd) / 2.
  logic              odd;
  logic signed [8:0] half;
  // The leading seed bit is always set, so y0 takes the eleven below it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]       seed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0]       seed_square;

  assign odd  = !x_exponent[0];
  assign half = $signed({2'b00, x_exponent[7:1]}) - 9'sd63 - $signed({8'd0, odd});

  fp_rsqrt_seed u_seed (
    .index       ({odd, x[22:16]}),
    .seed        (seed),
    .seed_square (seed_square)
  );

  // y0 = seed * 2^(-12 - half) is always normal
  logic [7:0]  y0_exponent;
  logic [31:0] y0;

  assign y0_exponent = 8'(9'sd126 - half);
  assign y0          = {1'b0, y0_exponent, seed[10:0], 12'd0};

  // y0s = seed^2 * 2^(-24 - 2 half), flushed below the normal range.
  // Every seed with odd clear is above sqrt(2^23) and every seed with odd
  // set is below, so odd places the leading bit of the square.
  logic signed [9:0] square_exponent;
  logic [22:0]       square_fraction;
  logic [31:0]       y0_square;

  assign square_exponent = (odd ? 10'sd125 : 10'sd126) - $signed({half, 1'b0});
  assign square_fraction = odd ? {seed_square[21:0], 1'b0} : seed_square[22:0];
  assign y0_square       = (square_exponent <= 10'sd0) ? FP_ZERO : {1'b0, square_exponent[7:0], square_fraction};

  // h = x * 0.5, which flushes at the lowest exponent. Special operands
  // force h to zero, so that the factor is exactly 1.5 and the last
  // product passes the special result placed in the y0 slot.
  logic [31:0] x_half;
  logic [31:0] y0_or_special;

  assign x_half = (special || (x_exponent == 8'd1)) ? FP_ZERO : {x[31], x_exponent - 8'd1, x[22:0]};

  always_comb begin
    if (x_nan || (x[31] && !x_zero)) begin
      y0_or_special = FP_QNAN;
    end else if (x_zero) begin
      y0_or_special = FP_POS_INF;
    end else if (x_inf) begin
      y0_or_special = FP_ZERO;
    end else begin
      y0_or_special = y0;
    end
  end

  logic [31:0] seed_half;
  logic [31:0] seed_y0_square;
  logic [31:0] seed_y0;

  always_ff @(posedge clk) begin
    seed_half      <= x_half;
    seed_y0_square <= y0_square;
    seed_y0        <= y0_or_special;
  end

  // ====================================================================
  // Newton step: y1 = y0 * (1.5 - h * y0s)
  // ====================================================================

  logic [31:0] correction;
  logic [31:0] factor;

  fp_mul u_mul_correction (
    .clk    (clk),
    .a      (seed_half),
    .b      (seed_y0_square),
    .result (correction)
  );

  fp_add u_add_factor (
    .clk    (clk),
    .a      (FP_ONE_HALF),
    .b      ({~correction[31], correction[30:0]}),
    .result (factor)
  );

  // y0 waits for the factor
  localparam int Y0_DELAY = FP_MUL_LATENCY + FP_ADD_LATENCY;

  logic [31:0] y0_delay [Y0_DELAY];

  always_ff @(posedge clk) begin
    y0_delay[0] <= seed_y0;
    for (int i = 1; i < Y0_DELAY; i++) begin
      y0_delay[i] <= y0_delay[i-1];
    end
  end

  fp_mul u_mul_result (
    .clk    (clk),
    .a      (y0_delay[Y0_DELAY-1]),
    .b      (factor),
    .result (result)
  );

endmodule
