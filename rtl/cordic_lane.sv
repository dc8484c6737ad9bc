// ----------------------------------------------------------------------
// cordic_lane.sv: CORDIC rotation, scaling and grid rounding
// ----------------------------------------------------------------------

module cordic_lane
  import expander_pkg::*;
  import cordic_pkg::*;
(
  input  logic        clk,
  input  logic [25:0] angle,
  input  logic [31:0] scale,
  input  logic [31:0] center_x,
  input  logic [31:0] center_y,
  output logic [31:0] point_x,
  output logic [31:0] point_y,
  output logic        clamped_x,
  output logic        clamped_y
);

  localparam int W = CORDIC_WIDTH;

  // The first register stage covers iterations 0 to 2. They start from the
  // constant vector (X0, 0), so they reduce to a table of eight vectors and
  // two short additions on z.
  localparam int FIRST_ITERATIONS = 3;
  localparam int LAST_ITERATION   = CORDIC_ITERATIONS - 1;

  typedef struct packed {
    logic [W-1:0] x;
    logic [W-1:0] y;
    logic [W-1:0] z;
  } vector_t;

  // Kogge-Stone adder with carry in, carry out dropped. Written out,
  // because the generic adder came out of mapping as a ripple chain.
  function automatic logic [W-1:0] prefix_add(input logic [W-1:0] augend, input logic [W-1:0] addend, input logic carry_in);
    logic [W-1:0] generate_bits;
    logic [W-1:0] propagate_bits;
    logic [W-1:0] half_sum;
    half_sum          = augend ^ addend;
    generate_bits     = augend & addend;
    propagate_bits    = half_sum;
    generate_bits[0]  = generate_bits[0] | (half_sum[0] & carry_in);
    for (int span = 1; span < W; span = span * 2) begin
      for (int j = W - 1; j >= span; j--) begin
        generate_bits[j]  = generate_bits[j] | (propagate_bits[j] & generate_bits[j-span]);
        propagate_bits[j] = propagate_bits[j] & propagate_bits[j-span];
      end
    end
    return half_sum ^ {generate_bits[W-2:0], carry_in};
  endfunction

  // One rotation step
  // Each add or subtract is one adder with an inverted operand and carry in.
  function automatic vector_t rotate(input vector_t v, input int i);
    logic         forward;
    logic [W-1:0] mask;
    logic [W-1:0] x_shift;
    logic [W-1:0] y_shift;
    logic [W-1:0] angle_step;
    vector_t      next;

    forward    = !v.z[W-1];
    mask       = {W{forward}};
    x_shift    = W'($signed(v.x) >>> i);
    y_shift    = W'($signed(v.y) >>> i);
    angle_step = forward ? W'(-CORDIC_ATAN[i]) : W'(CORDIC_ATAN[i]);
    next.x     = prefix_add(v.x, y_shift ^ mask, forward);
    next.y     = prefix_add(v.y, x_shift ^ ~mask, !forward);
    next.z     = prefix_add(v.z, angle_step, 1'b0);
    return next;
  endfunction

  // ====================================================================
  // Angle register
  // ====================================================================

  logic [25:0] angle_q;

  always_ff @(posedge clk) begin
    angle_q <= angle;
  end

  // ====================================================================
  // Iterations 0 to 2
  // ====================================================================

  // Angle in [-1/8, 1/8) turn around the quadrant centre
  vector_t start_vector;
  vector_t first_result;

  assign start_vector.x = W'(CORDIC_X0);
  assign start_vector.y = '0;
  assign start_vector.z = W'($signed({~angle_q[23], angle_q[22:0]}));
  assign first_result   = rotate(rotate(rotate(start_vector, 0), 1), 2);

  // ====================================================================
  // Iterations 3 to 22, one per stage
  // ====================================================================

  // Stage k holds the vector after iterations 0 .. k. z is kept at the width
  // its proven range needs.
  for (genvar k = FIRST_ITERATIONS - 1; k < LAST_ITERATION; k++) begin : g_stage
    localparam int ZW = CORDIC_Z_WIDTH[k+1];

    vector_t       result;
    logic [1:0]    quadrant_in;
    logic [W-1:0]  x_q;
    logic [W-1:0]  y_q;
    logic [ZW-1:0] z_q;
    logic [1:0]    quadrant_q;

    if (k == FIRST_ITERATIONS - 1) begin : g_from_angle
      assign result      = first_result;
      assign quadrant_in = angle_q[25:24];
    end else begin : g_from_stage
      vector_t source;

      assign source.x    = g_stage[k-1].x_q;
      assign source.y    = g_stage[k-1].y_q;
      assign source.z    = W'($signed(g_stage[k-1].z_q));
      assign result      = rotate(source, k);
      assign quadrant_in = g_stage[k-1].quadrant_q;
    end

    always_ff @(posedge clk) begin
      x_q        <= result.x;
      y_q        <= result.y;
      z_q        <= result.z[ZW-1:0];
      quadrant_q <= quadrant_in;
    end
  end

  // ====================================================================
  // Iteration 23 and quadrant mapping
  // ====================================================================

  // The quadrant negation is applied as a sign flip of the converted value.
  // from_int(-v) is -from_int(v) for v other than 0, and for v = 0 both
  // zeros give the centre after scaling and rounding, so the points match.
  vector_t      last_source;
  /* verilator lint_off UNUSEDSIGNAL */
  vector_t      last_result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   last_quadrant;
  logic [W-1:0] swap_x;
  logic [W-1:0] swap_y;
  logic [W-1:0] coord_x_q;
  logic [W-1:0] coord_y_q;
  logic         negate_x_q;
  logic         negate_y_q;

  assign last_source.x = g_stage[LAST_ITERATION-1].x_q;
  assign last_source.y = g_stage[LAST_ITERATION-1].y_q;
  assign last_source.z = W'($signed(g_stage[LAST_ITERATION-1].z_q));
  assign last_result   = rotate(last_source, LAST_ITERATION);
  assign last_quadrant = g_stage[LAST_ITERATION-1].quadrant_q;

  assign swap_x = last_quadrant[0] ? last_result.y : last_result.x;
  assign swap_y = last_quadrant[0] ? last_result.x : last_result.y;

  always_ff @(posedge clk) begin
    coord_x_q  <= swap_x;
    coord_y_q  <= swap_y;
    negate_x_q <= last_quadrant[0] ^ last_quadrant[1];
    negate_y_q <= last_quadrant[1];
  end

  // ====================================================================
  // Conversion to binary32
  // ====================================================================

  logic [31:0] float_x;
  logic [31:0] float_y;

  fp_from_int u_from_int_x (
    .clk    (clk),
    .value  (33'($signed(coord_x_q))),
    .result (float_x)
  );

  fp_from_int u_from_int_y (
    .clk    (clk),
    .value  (33'($signed(coord_y_q))),
    .result (float_y)
  );

  // Sign flips travel beside the conversion
  logic [FP_FROM_INT_LATENCY-1:0] negate_x_delay;
  logic [FP_FROM_INT_LATENCY-1:0] negate_y_delay;

  always_ff @(posedge clk) begin
    negate_x_delay <= FP_FROM_INT_LATENCY'({negate_x_delay, negate_x_q});
    negate_y_delay <= FP_FROM_INT_LATENCY'({negate_y_delay, negate_y_q});
  end

  // ====================================================================
  // Scaling by r * 2^-24
  // ====================================================================

  logic [31:0] signed_x;
  logic [31:0] signed_y;
  logic [31:0] offset_x;
  logic [31:0] offset_y;

  assign signed_x = {float_x[31] ^ negate_x_delay[FP_FROM_INT_LATENCY-1], float_x[30:0]};
  assign signed_y = {float_y[31] ^ negate_y_delay[FP_FROM_INT_LATENCY-1], float_y[30:0]};

  fp_mul u_scale_x (
    .clk    (clk),
    .a      (signed_x),
    .b      (scale),
    .result (offset_x)
  );

  fp_mul u_scale_y (
    .clk    (clk),
    .a      (signed_y),
    .b      (scale),
    .result (offset_y)
  );

  // ====================================================================
  // Rounding onto the grid
  // ====================================================================

  fp_to_grid u_grid_x (
    .clk     (clk),
    .point   (center_x),
    .offset  (offset_x),
    .result  (point_x),
    .clamped (clamped_x)
  );

  fp_to_grid u_grid_y (
    .clk     (clk),
    .point   (center_y),
    .offset  (offset_y),
    .result  (point_y),
    .clamped (clamped_y)
  );

endmodule
