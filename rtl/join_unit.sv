// ----------------------------------------------------------------------
// join_unit.sv: vertex joins, end caps and grid rounding
// ----------------------------------------------------------------------

module join_unit
  import expander_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Parameter file write
  input  logic        prm_we,
  input  logic [1:0]  prm_tag,
  input  logic [31:0] prm_hw2,
  input  logic [31:0] prm_hw2x2,
  input  logic [31:0] prm_l2,
  input  logic        prm_mode,

  // Current segment from the segment unit
  input  logic        sg_valid,
  input  logic [1:0]  sg_kind,
  input  logic [1:0]  sg_tag,
  input  logic [7:0]  sg_stamp,
  input  logic [31:0] sg_px,
  input  logic [31:0] sg_py,
  input  logic [31:0] sg_tx,
  input  logic [31:0] sg_ty,
  input  logic [31:0] sg_vx,
  input  logic [31:0] sg_vy,
  input  logic [31:0] sg_sq,

  // Vertex points to the output packer
  output logic        vo_valid,
  output logic [1:0]  vo_kind,
  output logic [7:0]  vo_stamp,
  output logic [1:0]  vo_left_count,
  output logic [31:0] vo_left0_x,
  output logic [31:0] vo_left0_y,
  output logic [31:0] vo_left1_x,
  output logic [31:0] vo_left1_y,
  output logic [1:0]  vo_right_count,
  output logic [31:0] vo_right0_x,
  output logic [31:0] vo_right0_y,
  output logic [31:0] vo_right1_x,
  output logic [31:0] vo_right1_y,
  output logic [3:0]  vo_clamped
);

  localparam logic [1:0] KIND_START    = 2'd0;
  localparam logic [1:0] KIND_INTERIOR = 2'd1;
  localparam logic [1:0] KIND_END      = 2'd2;

  // ====================================================================
  // Stage positions, in cycles after the keep-out register
  // ====================================================================

  localparam int PRODUCT_DONE     = FP_MUL_LATENCY;
  localparam int DOT_DONE         = PRODUCT_DONE + FP_ADD_LATENCY;
  localparam int DEN_DONE         = DOT_DONE + FP_ADD_LATENCY;
  localparam int LIMIT_DONE       = DEN_DONE + FP_MUL_LATENCY;
  localparam int QUOTIENT_DONE    = DEN_DONE + FP_DIV_LATENCY;
  localparam int MITER_DONE       = QUOTIENT_DONE + FP_MUL_LATENCY;
  localparam int NORMAL_SUM_START = QUOTIENT_DONE - FP_ADD_LATENCY;
  localparam int SIDE_ADD_DONE    = MITER_DONE - 1;
  localparam int SIDE_ADD_START   = SIDE_ADD_DONE - FP_ADD_LATENCY;
  localparam int SIDE_OPERAND     = SIDE_ADD_START - 1;
  localparam int GRID_DONE        = MITER_DONE + FP_TO_GRID_LATENCY;
  localparam int OUTPUT_DONE      = GRID_DONE + 1;

  // Latencies, sg_valid to vo_valid and vx_valid to vo_valid. The
  // segment part repeats the stage sum of segment_unit. The total is
  // not used here, only read from outside, so its lint warning is off.
  localparam int JOIN_LATENCY            = 1 + OUTPUT_DONE;
  localparam int SEGMENT_LATENCY         = 1 + FP_FROM_INT_LATENCY + FP_MUL_LATENCY + FP_ADD_LATENCY
                                           + FP_RSQRT_LATENCY + FP_MUL_LATENCY;
  /* verilator lint_off UNUSEDPARAM */
  localparam int VERTEX_DATAPATH_LATENCY = SEGMENT_LATENCY + JOIN_LATENCY;
  /* verilator lint_on UNUSEDPARAM */

  // ====================================================================
  // Binary32 helpers (subnormals read as zero, NaN compares false)
  // ====================================================================

  function automatic logic [31:0] flip(input logic [31:0] x, input logic negate);
    return {x[31] ^ negate, x[30:0]};
  endfunction

  function automatic logic is_nan(input logic [30:0] magnitude);
    return (magnitude[30:23] == 8'hFF) && (magnitude[22:0] != 23'd0);
  endfunction

  function automatic logic is_zero(input logic [7:0] exponent);
    return (exponent == 8'd0);
  endfunction

  function automatic logic greater(input logic [31:0] a, input logic [31:0] b);
    logic a_mag_larger;
    logic b_mag_larger;
    logic both_zero;
    a_mag_larger = (a[30:0] > b[30:0]);
    b_mag_larger = (b[30:0] > a[30:0]);
    both_zero    = is_zero(a[30:23]) && is_zero(b[30:23]);
    if (is_nan(a[30:0]) || is_nan(b[30:0]) || both_zero) begin
      return 1'b0;
    end
    case ({a[31], b[31]})
      2'b00:   return a_mag_larger;
      2'b01:   return 1'b1;
      2'b10:   return 1'b0;
      default: return b_mag_larger;
    endcase
  endfunction

  // ====================================================================
  // Keep-out register
  // ====================================================================

  logic        cur_valid;
  logic [1:0]  cur_kind;
  logic        cur_cap;
  logic [1:0]  cur_tag;
  logic [7:0]  cur_stamp;
  logic [31:0] cur_px;
  logic [31:0] cur_py;
  logic [31:0] cur_tx;
  logic [31:0] cur_ty;
  logic [31:0] cur_vx;
  logic [31:0] cur_vy;
  logic [31:0] cur_sq;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_kind  <= '0;
      cur_cap   <= 1'b0;
      cur_tag   <= '0;
    end else begin
      cur_valid <= sg_valid;
      cur_kind  <= sg_kind;
      cur_cap   <= (sg_kind != KIND_INTERIOR);
      cur_tag   <= sg_tag;
    end
  end

  always_ff @(posedge clk) begin
    cur_stamp <= sg_stamp;
    cur_px    <= sg_px;
    cur_py    <= sg_py;
    cur_tx    <= sg_tx;
    cur_ty    <= sg_ty;
    cur_vx    <= sg_vx;
    cur_vy    <= sg_vy;
    cur_sq    <= sg_sq;
  end

  // Previous segment
  logic [31:0] prev_tx;
  logic [31:0] prev_ty;
  logic [31:0] prev_sq;

  always_ff @(posedge clk) begin
    if (cur_valid) begin
      prev_tx <= cur_tx;
      prev_ty <= cur_ty;
      prev_sq <= cur_sq;
    end
  end

  // ====================================================================
  // Control pipeline
  // ====================================================================

  logic       operand_valid;
  logic [1:0] operand_kind;
  logic       operand_cap;
  logic       select_valid;
  logic [1:0] select_kind;
  logic       select_cap;
  logic       miter_valid;
  logic [1:0] miter_kind;
  logic       grid_valid;
  logic [1:0] grid_kind;

  control_delay #(
    .WIDTH (4),
    .DEPTH (SIDE_OPERAND)
  ) u_operand_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({cur_valid, cur_kind, cur_cap}),
    .out_data ({operand_valid, operand_kind, operand_cap})
  );

  control_delay #(
    .WIDTH (4),
    .DEPTH (SIDE_ADD_DONE - SIDE_OPERAND)
  ) u_select_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({operand_valid, operand_kind, operand_cap}),
    .out_data ({select_valid, select_kind, select_cap})
  );

  control_delay #(
    .WIDTH (3),
    .DEPTH (MITER_DONE - SIDE_ADD_DONE)
  ) u_miter_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({select_valid, select_kind}),
    .out_data ({miter_valid, miter_kind})
  );

  control_delay #(
    .WIDTH (3),
    .DEPTH (GRID_DONE - MITER_DONE)
  ) u_grid_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({miter_valid, miter_kind}),
    .out_data ({grid_valid, grid_kind})
  );

  control_delay #(
    .WIDTH (3),
    .DEPTH (OUTPUT_DONE - GRID_DONE)
  ) u_output_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({grid_valid, grid_kind}),
    .out_data ({vo_valid, vo_kind})
  );

  delay_line #(
    .WIDTH (8),
    .DEPTH (OUTPUT_DONE)
  ) u_stamp_delay (
    .clk      (clk),
    .in_data  (cur_stamp),
    .out_data (vo_stamp)
  );

  // Parameter tags, one tap per lookup
  logic [1:0] den_tag;
  logic [1:0] divide_tag;
  logic [1:0] squared_tag;
  logic [1:0] inner_tag;

  control_delay #(
    .WIDTH (2),
    .DEPTH (DOT_DONE - 1)
  ) u_den_tag (
    .clk      (clk),
    .rst      (rst),
    .in_data  (cur_tag),
    .out_data (den_tag)
  );

  control_delay #(
    .WIDTH (2),
    .DEPTH (DEN_DONE - 1)
  ) u_divide_tag (
    .clk      (clk),
    .rst      (rst),
    .in_data  (cur_tag),
    .out_data (divide_tag)
  );

  control_delay #(
    .WIDTH (2),
    .DEPTH (LIMIT_DONE - 1)
  ) u_squared_tag (
    .clk      (clk),
    .rst      (rst),
    .in_data  (cur_tag),
    .out_data (squared_tag)
  );

  control_delay #(
    .WIDTH (2),
    .DEPTH (QUOTIENT_DONE - 1)
  ) u_inner_tag (
    .clk      (clk),
    .rst      (rst),
    .in_data  (cur_tag),
    .out_data (inner_tag)
  );

  // ====================================================================
  // Parameter file
  // ====================================================================

  logic [31:0] hw2_entry   [4];
  logic [31:0] hw2x2_entry [4];
  logic [31:0] l2_entry    [4];
  logic [3:0]  mode_entry;

  always_ff @(posedge clk) begin
    if (prm_we) begin
      hw2_entry[prm_tag]   <= prm_hw2;
      hw2x2_entry[prm_tag] <= prm_hw2x2;
      l2_entry[prm_tag]    <= prm_l2;
      mode_entry[prm_tag]  <= prm_mode;
    end
  end

  // Lookups, each registered one cycle ahead of its use
  logic [31:0] den_hw2;
  logic [31:0] divide_hw2;
  logic [31:0] limit_l2;
  logic [31:0] squared_hw2x2;
  logic        squared_mode;
  logic [31:0] inner_hw2x2;

  always_ff @(posedge clk) begin
    den_hw2       <= hw2_entry[den_tag];
    divide_hw2    <= hw2_entry[divide_tag];
    limit_l2      <= l2_entry[divide_tag];
    squared_hw2x2 <= hw2x2_entry[squared_tag];
    squared_mode  <= mode_entry[squared_tag];
    inner_hw2x2   <= hw2x2_entry[inner_tag];
  end

  // ====================================================================
  // Dot and cross products of the tangents
  // ====================================================================

  logic [31:0] dot_x_product;
  logic [31:0] dot_y_product;
  logic [31:0] cross_a_product;
  logic [31:0] cross_b_product;
  logic [31:0] dot;
  logic [31:0] cross_value;

  fp_mul u_dot_x (
    .clk    (clk),
    .a      (prev_tx),
    .b      (cur_tx),
    .result (dot_x_product)
  );

  fp_mul u_dot_y (
    .clk    (clk),
    .a      (prev_ty),
    .b      (cur_ty),
    .result (dot_y_product)
  );

  fp_mul u_cross_a (
    .clk    (clk),
    .a      (prev_tx),
    .b      (cur_ty),
    .result (cross_a_product)
  );

  fp_mul u_cross_b (
    .clk    (clk),
    .a      (prev_ty),
    .b      (cur_tx),
    .result (cross_b_product)
  );

  fp_add u_dot (
    .clk    (clk),
    .a      (dot_x_product),
    .b      (dot_y_product),
    .result (dot)
  );

  fp_add u_cross (
    .clk    (clk),
    .a      (cross_a_product),
    .b      (flip(cross_b_product, 1'b1)),
    .result (cross_value)
  );

  // Turn direction and bevel. turn_left marks a right turn (cross < 0),
  // whose outer side is the left side, so sigma = +1.
  logic turn_left_early;
  logic bevel_early;

  always_ff @(posedge clk) begin
    turn_left_early <= cross_value[31] && !is_zero(cross_value[30:23]) && !is_nan(cross_value[30:0]);
    bevel_early     <= !dot[31] && !is_zero(dot[30:23]) && !is_nan(dot[30:0]);
  end

  logic turn_left_operand;
  logic bevel_operand;
  logic turn_left_select;
  logic bevel_select;
  logic turn_left_miter;

  delay_line #(
    .WIDTH (2),
    .DEPTH (SIDE_OPERAND - DOT_DONE - 1)
  ) u_turn_operand (
    .clk      (clk),
    .in_data  ({turn_left_early, bevel_early}),
    .out_data ({turn_left_operand, bevel_operand})
  );

  delay_line #(
    .WIDTH (2),
    .DEPTH (SIDE_ADD_DONE - SIDE_OPERAND)
  ) u_turn_select (
    .clk      (clk),
    .in_data  ({turn_left_operand, bevel_operand}),
    .out_data ({turn_left_select, bevel_select})
  );

  delay_line #(
    .WIDTH (1),
    .DEPTH (MITER_DONE - SIDE_ADD_DONE)
  ) u_turn_miter (
    .clk      (clk),
    .in_data  (turn_left_select),
    .out_data (turn_left_miter)
  );

  // ====================================================================
  // Denominator, miter limit and quotient
  // ====================================================================

  logic [31:0] den;
  logic [31:0] limit;
  logic [31:0] quotient;

  fp_add u_den (
    .clk    (clk),
    .a      (den_hw2),
    .b      (dot),
    .result (den)
  );

  fp_div u_quotient (
    .clk    (clk),
    .a      (divide_hw2),
    .b      (den),
    .result (quotient)
  );

  fp_mul u_limit (
    .clk    (clk),
    .a      (limit_l2),
    .b      (den),
    .result (limit)
  );

  logic den_not_positive;
  logic den_not_positive_limit;
  logic den_not_positive_miter;

  always_ff @(posedge clk) begin
    den_not_positive <= (den[31] || is_zero(den[30:23])) && !is_nan(den[30:0]);
  end

  delay_line #(
    .WIDTH (1),
    .DEPTH (LIMIT_DONE - DEN_DONE - 1)
  ) u_den_limit (
    .clk      (clk),
    .in_data  (den_not_positive),
    .out_data (den_not_positive_limit)
  );

  delay_line #(
    .WIDTH (1),
    .DEPTH (MITER_DONE - LIMIT_DONE)
  ) u_den_miter (
    .clk      (clk),
    .in_data  (den_not_positive_limit),
    .out_data (den_not_positive_miter)
  );

  // Squared join
  logic squared_early;
  logic squared_miter;

  always_ff @(posedge clk) begin
    squared_early <= squared_mode || den_not_positive_limit || greater(squared_hw2x2, limit);
  end

  delay_line #(
    .WIDTH (1),
    .DEPTH (MITER_DONE - LIMIT_DONE - 1)
  ) u_squared_miter (
    .clk      (clk),
    .in_data  (squared_early),
    .out_data (squared_miter)
  );

  // ====================================================================
  // Segment data in flight
  // ====================================================================

  logic [31:0] sum_t1x;
  logic [31:0] sum_t1y;
  logic [31:0] sum_t2x;
  logic [31:0] sum_t2y;
  logic [31:0] operand_t1x;
  logic [31:0] operand_t1y;
  logic [31:0] operand_t2x;
  logic [31:0] operand_t2y;
  logic [31:0] operand_vx;
  logic [31:0] operand_vy;
  logic [31:0] select_t1x;
  logic [31:0] select_t1y;
  logic [31:0] select_t2x;
  logic [31:0] select_t2y;

  delay_line #(
    .WIDTH (128),
    .DEPTH (NORMAL_SUM_START)
  ) u_tangent_sum (
    .clk      (clk),
    .in_data  ({prev_tx, prev_ty, cur_tx, cur_ty}),
    .out_data ({sum_t1x, sum_t1y, sum_t2x, sum_t2y})
  );

  delay_line #(
    .WIDTH (128),
    .DEPTH (SIDE_OPERAND - NORMAL_SUM_START)
  ) u_tangent_operand (
    .clk      (clk),
    .in_data  ({sum_t1x, sum_t1y, sum_t2x, sum_t2y}),
    .out_data ({operand_t1x, operand_t1y, operand_t2x, operand_t2y})
  );

  delay_line #(
    .WIDTH (128),
    .DEPTH (SIDE_ADD_DONE - SIDE_OPERAND)
  ) u_tangent_select (
    .clk      (clk),
    .in_data  ({operand_t1x, operand_t1y, operand_t2x, operand_t2y}),
    .out_data ({select_t1x, select_t1y, select_t2x, select_t2y})
  );

  delay_line #(
    .WIDTH (64),
    .DEPTH (SIDE_OPERAND)
  ) u_extension_operand (
    .clk      (clk),
    .in_data  ({cur_vx, cur_vy}),
    .out_data ({operand_vx, operand_vy})
  );

  // Vertex point
  logic [31:0] grid_px;
  logic [31:0] grid_py;

  delay_line #(
    .WIDTH (64),
    .DEPTH (MITER_DONE)
  ) u_vertex_delay (
    .clk      (clk),
    .in_data  ({cur_px, cur_py}),
    .out_data ({grid_px, grid_py})
  );

  // Shorter squared length. Both lengths are finite and non-negative, so
  // their magnitudes order them, and one compare against the minimum
  // equals the two compares. Compare and select take one stage each.
  logic [31:0] compare_prev_sq;
  logic [31:0] compare_cur_sq;
  logic        prev_longer;
  logic [31:0] shorter_sq;
  logic [31:0] shorter_sq_miter;

  always_ff @(posedge clk) begin
    compare_prev_sq <= prev_sq;
    compare_cur_sq  <= cur_sq;
    prev_longer     <= (prev_sq[30:0] > cur_sq[30:0]);
    shorter_sq      <= prev_longer ? compare_cur_sq : compare_prev_sq;
  end

  delay_line #(
    .WIDTH (32),
    .DEPTH (MITER_DONE - 2)
  ) u_shorter_delay (
    .clk      (clk),
    .in_data  (shorter_sq),
    .out_data (shorter_sq_miter)
  );

  // ====================================================================
  // Miter offset and inner length
  // ====================================================================

  logic [31:0] normal_sum_x;
  logic [31:0] normal_sum_y;
  logic [31:0] miter_x;
  logic [31:0] miter_y;
  logic [31:0] inner_length;

  // n1 + n2 with n = (-ty, tx)
  fp_add u_normal_sum_x (
    .clk    (clk),
    .a      (flip(sum_t1y, 1'b1)),
    .b      (flip(sum_t2y, 1'b1)),
    .result (normal_sum_x)
  );

  fp_add u_normal_sum_y (
    .clk    (clk),
    .a      (sum_t1x),
    .b      (sum_t2x),
    .result (normal_sum_y)
  );

  fp_mul u_miter_x (
    .clk    (clk),
    .a      (normal_sum_x),
    .b      (quotient),
    .result (miter_x)
  );

  fp_mul u_miter_y (
    .clk    (clk),
    .a      (normal_sum_y),
    .b      (quotient),
    .result (miter_y)
  );

  fp_mul u_inner_length (
    .clk    (clk),
    .a      (inner_hw2x2),
    .b      (quotient),
    .result (inner_length)
  );

  // ====================================================================
  // Side additions
  // ====================================================================

  // Adder A gives n + v for a cap and sigma*n1 + t1 for an interior
  // vertex, adder B gives -n + v and sigma*n2 - t2.
  logic        operand_sigma_minus;
  logic [31:0] side_a_x_op0;
  logic [31:0] side_a_x_op1;
  logic [31:0] side_a_y_op0;
  logic [31:0] side_a_y_op1;
  logic [31:0] side_b_x_op0;
  logic [31:0] side_b_x_op1;
  logic [31:0] side_b_y_op0;
  logic [31:0] side_b_y_op1;

  assign operand_sigma_minus = !turn_left_operand;

  always_ff @(posedge clk) begin
    if (operand_cap) begin
      side_a_x_op0 <= flip(operand_t2y, 1'b1);
      side_a_x_op1 <= operand_vx;
      side_a_y_op0 <= operand_t2x;
      side_a_y_op1 <= operand_vy;
      side_b_x_op0 <= operand_t2y;
      side_b_x_op1 <= operand_vx;
      side_b_y_op0 <= flip(operand_t2x, 1'b1);
      side_b_y_op1 <= operand_vy;
    end else begin
      side_a_x_op0 <= flip(operand_t1y, turn_left_operand);
      side_a_x_op1 <= operand_t1x;
      side_a_y_op0 <= flip(operand_t1x, operand_sigma_minus);
      side_a_y_op1 <= operand_t1y;
      side_b_x_op0 <= flip(operand_t2y, turn_left_operand);
      side_b_x_op1 <= flip(operand_t2x, 1'b1);
      side_b_y_op0 <= flip(operand_t2x, operand_sigma_minus);
      side_b_y_op1 <= flip(operand_t2y, 1'b1);
    end
  end

  logic [31:0] side_a_x;
  logic [31:0] side_a_y;
  logic [31:0] side_b_x;
  logic [31:0] side_b_y;

  fp_add u_side_a_x (
    .clk    (clk),
    .a      (side_a_x_op0),
    .b      (side_a_x_op1),
    .result (side_a_x)
  );

  fp_add u_side_a_y (
    .clk    (clk),
    .a      (side_a_y_op0),
    .b      (side_a_y_op1),
    .result (side_a_y)
  );

  fp_add u_side_b_x (
    .clk    (clk),
    .a      (side_b_x_op0),
    .b      (side_b_x_op1),
    .result (side_b_x)
  );

  fp_add u_side_b_y (
    .clk    (clk),
    .a      (side_b_y_op0),
    .b      (side_b_y_op1),
    .result (side_b_y)
  );

  // ====================================================================
  // Side offsets without the miter
  // ====================================================================

  logic [31:0] outer1_x;
  logic [31:0] outer1_y;
  logic [31:0] outer2_x;
  logic [31:0] outer2_y;
  logic [31:0] inner1_x;
  logic [31:0] inner1_y;
  logic [31:0] inner2_x;
  logic [31:0] inner2_y;
  logic [31:0] outer_first_x;
  logic [31:0] outer_first_y;
  logic [31:0] outer_second_x;
  logic [31:0] outer_second_y;

  // sigma * n1, sigma * n2 and their negations
  assign outer1_x = flip(select_t1y, turn_left_select);
  assign outer1_y = flip(select_t1x, !turn_left_select);
  assign outer2_x = flip(select_t2y, turn_left_select);
  assign outer2_y = flip(select_t2x, !turn_left_select);
  assign inner1_x = flip(outer1_x, 1'b1);
  assign inner1_y = flip(outer1_y, 1'b1);
  assign inner2_x = flip(outer2_x, 1'b1);
  assign inner2_y = flip(outer2_y, 1'b1);

  assign outer_first_x  = bevel_select ? outer1_x : side_a_x;
  assign outer_first_y  = bevel_select ? outer1_y : side_a_y;
  assign outer_second_x = bevel_select ? outer2_x : side_b_x;
  assign outer_second_y = bevel_select ? outer2_y : side_b_y;

  logic [31:0] left0_offset_x;
  logic [31:0] left0_offset_y;
  logic [31:0] left1_offset_x;
  logic [31:0] left1_offset_y;
  logic [31:0] right0_offset_x;
  logic [31:0] right0_offset_y;
  logic [31:0] right1_offset_x;
  logic [31:0] right1_offset_y;

  always_ff @(posedge clk) begin
    if (select_cap) begin
      left0_offset_x  <= side_a_x;
      left0_offset_y  <= side_a_y;
      left1_offset_x  <= side_b_x;
      left1_offset_y  <= side_b_y;
      right0_offset_x <= side_b_x;
      right0_offset_y <= side_b_y;
    end else if (turn_left_select) begin
      left0_offset_x  <= outer_first_x;
      left0_offset_y  <= outer_first_y;
      left1_offset_x  <= outer_second_x;
      left1_offset_y  <= outer_second_y;
      right0_offset_x <= inner1_x;
      right0_offset_y <= inner1_y;
    end else begin
      left0_offset_x  <= inner1_x;
      left0_offset_y  <= inner1_y;
      left1_offset_x  <= inner2_x;
      left1_offset_y  <= inner2_y;
      right0_offset_x <= outer_first_x;
      right0_offset_y <= outer_first_y;
    end
    right1_offset_x <= turn_left_select ? inner2_x : outer_second_x;
    right1_offset_y <= turn_left_select ? inner2_y : outer_second_y;
  end

  // ====================================================================
  // Point selection
  // ====================================================================

  // The miter point is P + m on the left side and P - m on the right
  // side, whichever side is outer.
  logic       inner_long;
  logic       left_two;
  logic       right_two;
  logic       early_left_miter;
  logic       early_right_miter;
  logic [1:0] early_left_count;
  logic [1:0] early_right_count;

  assign inner_long     = den_not_positive_miter || greater(inner_length, shorter_sq_miter);
  assign left_two       = turn_left_miter ? squared_miter : inner_long;
  assign right_two      = turn_left_miter ? inner_long : squared_miter;

  always_comb begin
    early_left_miter  = 1'b0;
    early_right_miter = 1'b0;
    case (miter_kind)
      KIND_START: begin
        early_left_count  = 2'd1;
        early_right_count = 2'd1;
      end
      KIND_END: begin
        early_left_count  = 2'd2;
        early_right_count = 2'd0;
      end
      default: begin
        early_left_count  = left_two ? 2'd2 : 2'd1;
        early_right_count = right_two ? 2'd2 : 2'd1;
        early_left_miter  = !left_two;
        early_right_miter = !right_two;
      end
    endcase
  end

  logic       left_miter;
  logic       right_miter;
  logic [1:0] left_count;
  logic [1:0] right_count;

  delay_line #(
    .WIDTH (6),
    .DEPTH (GRID_DONE - MITER_DONE)
  ) u_select_delay (
    .clk      (clk),
    .in_data  ({early_left_miter, early_right_miter, early_left_count, early_right_count}),
    .out_data ({left_miter, right_miter, left_count, right_count})
  );

  // ====================================================================
  // Grid rounding
  // ====================================================================

  logic [31:0] left0_x;
  logic [31:0] left0_y;
  logic [31:0] left1_x;
  logic [31:0] left1_y;
  logic [31:0] right0_x;
  logic [31:0] right0_y;
  logic [31:0] right1_x;
  logic [31:0] right1_y;
  logic [31:0] miter_plus_x;
  logic [31:0] miter_plus_y;
  logic [31:0] miter_minus_x;
  logic [31:0] miter_minus_y;
  logic [11:0] clamped;

  fp_to_grid u_grid_left0_x (
    .clk     (clk),
    .point   (grid_px),
    .offset  (left0_offset_x),
    .result  (left0_x),
    .clamped (clamped[0])
  );

  fp_to_grid u_grid_left0_y (
    .clk     (clk),
    .point   (grid_py),
    .offset  (left0_offset_y),
    .result  (left0_y),
    .clamped (clamped[1])
  );

  fp_to_grid u_grid_left1_x (
    .clk     (clk),
    .point   (grid_px),
    .offset  (left1_offset_x),
    .result  (left1_x),
    .clamped (clamped[2])
  );

  fp_to_grid u_grid_left1_y (
    .clk     (clk),
    .point   (grid_py),
    .offset  (left1_offset_y),
    .result  (left1_y),
    .clamped (clamped[3])
  );

  fp_to_grid u_grid_right0_x (
    .clk     (clk),
    .point   (grid_px),
    .offset  (right0_offset_x),
    .result  (right0_x),
    .clamped (clamped[4])
  );

  fp_to_grid u_grid_right0_y (
    .clk     (clk),
    .point   (grid_py),
    .offset  (right0_offset_y),
    .result  (right0_y),
    .clamped (clamped[5])
  );

  fp_to_grid u_grid_right1_x (
    .clk     (clk),
    .point   (grid_px),
    .offset  (right1_offset_x),
    .result  (right1_x),
    .clamped (clamped[6])
  );

  fp_to_grid u_grid_right1_y (
    .clk     (clk),
    .point   (grid_py),
    .offset  (right1_offset_y),
    .result  (right1_y),
    .clamped (clamped[7])
  );

  fp_to_grid u_grid_miter_plus_x (
    .clk     (clk),
    .point   (grid_px),
    .offset  (miter_x),
    .result  (miter_plus_x),
    .clamped (clamped[8])
  );

  fp_to_grid u_grid_miter_plus_y (
    .clk     (clk),
    .point   (grid_py),
    .offset  (miter_y),
    .result  (miter_plus_y),
    .clamped (clamped[9])
  );

  fp_to_grid u_grid_miter_minus_x (
    .clk     (clk),
    .point   (grid_px),
    .offset  (flip(miter_x, 1'b1)),
    .result  (miter_minus_x),
    .clamped (clamped[10])
  );

  fp_to_grid u_grid_miter_minus_y (
    .clk     (clk),
    .point   (grid_py),
    .offset  (flip(miter_y, 1'b1)),
    .result  (miter_minus_y),
    .clamped (clamped[11])
  );

  // ====================================================================
  // Vertex output
  // ====================================================================

  // The miter candidates are rounded beside the other points and chosen
  // here, which saves a select stage in front of the grid rounding.
  logic [1:0] left0_clamped;
  logic [1:0] left1_clamped;
  logic [1:0] right0_clamped;
  logic [1:0] right1_clamped;

  assign left0_clamped  = left_miter ? clamped[9:8] : clamped[1:0];
  assign left1_clamped  = (left_count == 2'd2) ? clamped[3:2] : 2'b00;
  assign right0_clamped = (right_count == 2'd0) ? 2'b00 : (right_miter ? clamped[11:10] : clamped[5:4]);
  assign right1_clamped = (right_count == 2'd2) ? clamped[7:6] : 2'b00;

  always_ff @(posedge clk) begin
    vo_left_count  <= left_count;
    vo_right_count <= right_count;
    vo_left0_x     <= left_miter ? miter_plus_x : left0_x;
    vo_left0_y     <= left_miter ? miter_plus_y : left0_y;
    vo_left1_x     <= left1_x;
    vo_left1_y     <= left1_y;
    vo_right0_x    <= right_miter ? miter_minus_x : right0_x;
    vo_right0_y    <= right_miter ? miter_minus_y : right0_y;
    vo_right1_x    <= right1_x;
    vo_right1_y    <= right1_y;
    vo_clamped     <= 4'(left0_clamped[0]) + 4'(left0_clamped[1])
                    + 4'(left1_clamped[0]) + 4'(left1_clamped[1])
                    + 4'(right0_clamped[0]) + 4'(right0_clamped[1])
                    + 4'(right1_clamped[0]) + 4'(right1_clamped[1]);
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  // Segments arrive at most every second cycle
  segment_spacing: assert property (@(posedge clk) disable iff (rst) !(sg_valid && $past(sg_valid)));

endmodule
