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
  input  logic [2:0]  prm_tag,
  input  logic [31:0] prm_hw2,
  input  logic [31:0] prm_l2,
  input  logic        prm_mode,

  // Current segment from the segment unit. sg_vx, sg_vy and sg_py are
  // valid one cycle after sg_valid, the other fields with it.
  input  logic        sg_valid,
  input  logic [1:0]  sg_kind,
  input  logic [2:0]  sg_tag,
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

  // Segments arrive at most every second cycle. Each shared operator
  // takes two operations of a vertex in consecutive cycles: the dot then
  // the cross product, the limit then the inner length, and the x then
  // the y component from the normal sum to the grid rounding. The y
  // component runs one cycle behind x from there on, and the vertex
  // output waits one stage for it.
  localparam int PRODUCT_DONE     = FP_MUL_LATENCY;
  localparam int DOT_DONE         = PRODUCT_DONE + FP_ADD_LATENCY;
  localparam int DEN_DONE         = DOT_DONE + FP_ADD_LATENCY;
  localparam int SQUARE_DONE      = DEN_DONE + FP_MUL_LATENCY;
  localparam int QUOTIENT_DONE    = DEN_DONE + FP_DIV_LATENCY;
  localparam int LIMIT_START      = QUOTIENT_DONE - 1;
  localparam int LIMIT_DONE       = LIMIT_START + FP_MUL_LATENCY;
  localparam int MITER_DONE       = QUOTIENT_DONE + FP_MUL_LATENCY;
  localparam int NORMAL_SUM_START = QUOTIENT_DONE - FP_ADD_LATENCY;
  localparam int FACTOR_DONE      = SQUARE_DONE + 1;
  localparam int SIDE_ADD_DONE    = MITER_DONE - 1;
  localparam int SIDE_OPERAND     = SIDE_ADD_DONE - FP_ADD_LATENCY - 1;
  localparam int GRID_DONE        = MITER_DONE + FP_TO_GRID_LATENCY;
  localparam int OUTPUT_DONE      = GRID_DONE + 2;

  // Latencies, sg_valid to vo_valid and vx_valid to vo_valid. The
  // segment part repeats the stage sum of segment_unit. The total is
  // not used here, only read from outside, so its lint warning is off.
  localparam int JOIN_LATENCY            = 1 + OUTPUT_DONE;
  localparam int SEGMENT_LATENCY         = 1 + FP_FROM_INT_LATENCY + FP_MUL_LATENCY + FP_ADD_LATENCY
                                           + FP_RSQRT_LATENCY + FP_MUL_LATENCY;
  /* verilator lint_off UNUSEDPARAM */
  localparam int VERTEX_DATAPATH_LATENCY = SEGMENT_LATENCY + JOIN_LATENCY;
  /* verilator lint_on UNUSEDPARAM */

  // Tangent line, read from the normal sum operands to the side
  // operands. Tap j is delayed TANGENT_DEPTH - j cycles.
  localparam int TANGENT_DEPTH = SIDE_OPERAND + 1;
  localparam int TANGENT_TAPS  = TANGENT_DEPTH - NORMAL_SUM_START + 3;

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
  logic [2:0]  cur_tag;
  logic [31:0] product_x_b;
  logic [31:0] product_y_b;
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

  // The tangent registers are the product operands: t2x and t2y for the
  // dot product, then t2y and -t2x for the cross product
  always_ff @(posedge clk) begin
    product_x_b <= sg_valid ? sg_tx : product_y_b;
    product_y_b <= sg_valid ? sg_ty : flip(product_x_b, 1'b1);
    cur_vx      <= sg_vx;
    cur_vy      <= sg_vy;
    cur_sq      <= sg_sq;
  end

  // Vertex point and stamp: x with the lower stamp half, then y with the
  // upper half one cycle later. The first stage of the line is the
  // keep-out register.
  logic [3:0]       stamp_high;
  logic [1:0][35:0] point_tap;

  always_ff @(posedge clk) begin
    stamp_high <= sg_stamp[7:4];
  end

  delay_line #(
    .WIDTH (36),
    .DEPTH (MITER_DONE + 1),
    .TAPS  (2)
  ) u_point_line (
    .clk      (clk),
    .in_data  (sg_valid ? {sg_stamp[3:0], sg_px} : {stamp_high, sg_py}),
    .out_data (point_tap)
  );

  // ====================================================================
  // Control pipeline
  // ====================================================================

  logic [OUTPUT_DONE:1] valid_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[OUTPUT_DONE-1:1], cur_valid};
    end
  end

  assign vo_valid = valid_at[OUTPUT_DONE];

  // Kind, one tap per station
  logic [1:0] kind_at1;
  logic [1:0] side_kind;
  logic [1:0] offset_kind;
  logic [1:0] grid_kind;
  logic [1:0] select_kind;
  logic [1:0] output_kind;

  control_delay #(
    .WIDTH (2),
    .DEPTH (1)
  ) u_kind_first (
    .clk      (clk),
    .rst      (rst),
    .in_data  (cur_kind),
    .out_data (kind_at1)
  );

  control_delay #(
    .WIDTH (2),
    .DEPTH (SIDE_OPERAND - 2)
  ) u_kind_side (
    .clk      (clk),
    .rst      (rst),
    .in_data  (kind_at1),
    .out_data (side_kind)
  );

  control_delay #(
    .WIDTH (2),
    .DEPTH (SIDE_ADD_DONE - SIDE_OPERAND)
  ) u_kind_offset (
    .clk      (clk),
    .rst      (rst),
    .in_data  (side_kind),
    .out_data (offset_kind)
  );

  control_delay #(
    .WIDTH (2),
    .DEPTH (LIMIT_DONE - SIDE_ADD_DONE + 1)
  ) u_kind_grid (
    .clk      (clk),
    .rst      (rst),
    .in_data  (offset_kind),
    .out_data (grid_kind)
  );

  control_delay #(
    .WIDTH (2),
    .DEPTH (MITER_DONE + 1 - LIMIT_DONE)
  ) u_kind_select (
    .clk      (clk),
    .rst      (rst),
    .in_data  (grid_kind),
    .out_data (select_kind)
  );

  control_delay #(
    .WIDTH (2),
    .DEPTH (OUTPUT_DONE - 1 - (MITER_DONE + 1))
  ) u_kind_output (
    .clk      (clk),
    .rst      (rst),
    .in_data  (select_kind),
    .out_data (output_kind)
  );

  // Parameter tags, one tap per lookup
  logic [2:0] den_tag;
  logic [2:0] limit_tag;
  logic [2:0] inner_tag;
  logic [2:0] squared_tag;

  control_delay #(
    .WIDTH (3),
    .DEPTH (DOT_DONE - 1)
  ) u_den_tag (
    .clk      (clk),
    .rst      (rst),
    .in_data  (cur_tag),
    .out_data (den_tag)
  );

  control_delay #(
    .WIDTH (3),
    .DEPTH (LIMIT_START - DOT_DONE)
  ) u_limit_tag (
    .clk      (clk),
    .rst      (rst),
    .in_data  (den_tag),
    .out_data (limit_tag)
  );

  control_delay #(
    .WIDTH (3),
    .DEPTH (1)
  ) u_inner_tag (
    .clk      (clk),
    .rst      (rst),
    .in_data  (limit_tag),
    .out_data (inner_tag)
  );

  control_delay #(
    .WIDTH (3),
    .DEPTH (LIMIT_DONE - LIMIT_START - 1)
  ) u_squared_tag (
    .clk      (clk),
    .rst      (rst),
    .in_data  (inner_tag),
    .out_data (squared_tag)
  );

  // ====================================================================
  // Parameter file
  // ====================================================================

  // The write is registered at the unit's boundary, as in the segment
  // unit: enable, tag and data registers, the data loaded in every cycle.
  // The first lookup, den_hw2, comes DOT_DONE - 1 cycles after the
  // keep-out register, long after the entry is written. Eight entries:
  // a record's last lookup comes 40 cycles after its end slot's ring
  // read, and the issuer writes the join unit late enough that the
  // record eight on writes the same entry at that lookup's clock edge at
  // the earliest, when the lookup still takes the old value.
  logic        prm_we_q;
  logic [2:0]  prm_tag_q;
  logic [31:0] prm_hw2_q;
  logic [31:0] prm_l2_q;
  logic        prm_mode_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      prm_we_q <= 1'b0;
    end else begin
      prm_we_q <= prm_we;
    end
  end

  always_ff @(posedge clk) begin
    prm_tag_q  <= prm_tag;
    prm_hw2_q  <= prm_hw2;
    prm_l2_q   <= prm_l2;
    prm_mode_q <= prm_mode;
  end

  logic [31:0] hw2_entry [8];
  logic [31:0] l2_entry  [8];
  logic [7:0]  mode_entry;

  always_ff @(posedge clk) begin
    if (prm_we_q) begin
      hw2_entry[prm_tag_q]  <= prm_hw2_q;
      l2_entry[prm_tag_q]   <= prm_l2_q;
      mode_entry[prm_tag_q] <= prm_mode_q;
    end
  end

  // 2 hw^2 is hw^2 with its exponent raised by one, infinite from an
  // exponent of 254 on. hw^2 is never negative, NaN or subnormal, so this
  // equals the binary32 product by two.
  function automatic logic [31:0] twice(input logic [31:0] x);
    if (x[30:23] == 8'd0) begin
      return x;
    end else if (x[30:23] >= 8'd254) begin
      return FP_POS_INF;
    end
    return {x[31], x[30:23] + 8'd1, x[22:0]};
  endfunction

  // Lookups, each registered one cycle ahead of its use. The limit
  // factor register gives l2 to the limit product and then hw2x2, or the
  // sharp join's 2hw2 (hw2 - dot), to the inner length product. It is
  // loaded with the sharp-join products further down. The divider's hw2
  // and the square join's hw2x2 are the values looked up a few cycles
  // before, kept in short delays rather than looked up again.
  logic [31:0] den_hw2;
  logic [31:0] den_hw2_held;
  logic [31:0] divide_hw2;
  logic [31:0] limit_factor;
  logic [31:0] squared_hw2x2;
  logic        squared_mode;

  // The divider's hw2 is den_hw2 two cycles on (DEN_DONE - DOT_DONE)
  always_ff @(posedge clk) begin
    den_hw2      <= hw2_entry[den_tag];
    den_hw2_held <= den_hw2;
    divide_hw2   <= den_hw2_held;
    squared_mode <= mode_entry[squared_tag];
  end

  delay_line #(
    .WIDTH (32),
    .DEPTH (LIMIT_DONE - LIMIT_START - 1)
  ) u_squared_hw2x2 (
    .clk      (clk),
    .in_data  (limit_factor),
    .out_data (squared_hw2x2)
  );

  // ====================================================================
  // Dot and cross products of the tangents
  // ====================================================================

  // The previous tangent is replaced after the cross products
  logic [31:0] prev_tx;
  logic [31:0] prev_ty;
  logic [31:0] prev_sq;

  always_ff @(posedge clk) begin
    if (valid_at[1]) begin
      prev_tx <= flip(product_y_b, 1'b1);
      prev_ty <= product_x_b;
    end
    if (cur_valid) begin
      prev_sq <= cur_sq;
    end
  end

  // t1x t2x and t1y t2y, then t1x t2y and t1y (-t2x)
  logic [31:0] product_x;
  logic [31:0] product_y;
  logic [31:0] dot_or_cross;

  fp_mul u_product_x (
    .clk    (clk),
    .a      (prev_tx),
    .b      (product_x_b),
    .result (product_x)
  );

  fp_mul u_product_y (
    .clk    (clk),
    .a      (prev_ty),
    .b      (product_y_b),
    .result (product_y)
  );

  fp_add u_dot_cross (
    .clk    (clk),
    .a      (product_x),
    .b      (product_y),
    .result (dot_or_cross)
  );

  // Bevel from the dot product, turn direction from the cross product.
  // turn_left marks a right turn (cross < 0), whose outer side is the
  // left side, so sigma = +1.
  logic bevel_at [DOT_DONE+1:SIDE_ADD_DONE-1];
  logic turn_at  [DOT_DONE+2:LIMIT_DONE];

  always_ff @(posedge clk) begin
    bevel_at[DOT_DONE+1] <= !dot_or_cross[31] && !is_zero(dot_or_cross[30:23]) && !is_nan(dot_or_cross[30:0]);
    for (int i = DOT_DONE + 2; i < SIDE_ADD_DONE; i++) begin
      bevel_at[i] <= bevel_at[i-1];
    end
    turn_at[DOT_DONE+2] <= dot_or_cross[31] && !is_zero(dot_or_cross[30:23]) && !is_nan(dot_or_cross[30:0]);
    for (int i = DOT_DONE + 3; i <= LIMIT_DONE; i++) begin
      turn_at[i] <= turn_at[i-1];
    end
  end

  // Reversal: dot < 0 and 2^20 |cross| <= |dot|. The bound 2^-20 |dot|
  // is taken exactly from dot, an infinite dot giving an infinite bound
  // and one below 2^-105 a bound of zero, and cross is compared with it
  // in the next cycle. Magnitude patterns order as their values do, and
  // a NaN cross lies above every bound. The flag is ready in the cycle
  // in which den leaves its adder.
  localparam int REVERSAL_SHIFT = 20;

  logic        dot_negative;
  logic [30:0] reversal_bound;
  logic        reversal;

  always_ff @(posedge clk) begin
    dot_negative <= dot_or_cross[31] && !is_zero(dot_or_cross[30:23]) && !is_nan(dot_or_cross[30:0]);
    if (dot_or_cross[30:23] == 8'hFF) begin
      reversal_bound <= {8'hFF, 23'd0};
    end else if (dot_or_cross[30:23] > 8'(REVERSAL_SHIFT)) begin
      reversal_bound <= dot_or_cross[30:0] - {8'(REVERSAL_SHIFT), 23'd0};
    end else begin
      reversal_bound <= 31'd0;
    end
    reversal <= dot_negative && (dot_or_cross[30:0] <= reversal_bound);
  end

  // ====================================================================
  // Denominator and sharp-join products
  // ====================================================================

  // den is hw2 + |dot|, which is hw2 - dot at a sharp join (dot < 0)
  logic [31:0] den;

  fp_add u_den (
    .clk    (clk),
    .a      (den_hw2),
    .b      ({1'b0, dot_or_cross[30:0]}),
    .result (den)
  );

  logic sharp_at [DEN_DONE:LIMIT_START];

  always_ff @(posedge clk) begin
    sharp_at[DEN_DONE] <= dot_negative;
    for (int i = DEN_DONE + 1; i <= LIMIT_START; i++) begin
      sharp_at[i] <= sharp_at[i-1];
    end
  end

  // cross^2, then 2hw2 (hw2 - dot). The operand registers hold cross in
  // the first cycle, which is also the divider's operand.
  logic [31:0] square_a;
  logic [31:0] square_b;
  logic [31:0] square_product;

  always_ff @(posedge clk) begin
    square_a <= valid_at[DOT_DONE+1] ? dot_or_cross : twice(divide_hw2);
    square_b <= valid_at[DOT_DONE+1] ? dot_or_cross : den;
  end

  fp_mul u_square (
    .clk    (clk),
    .a      (square_a),
    .b      (square_b),
    .result (square_product)
  );

  // 2hw2 (hw2 - dot) waits for the inner length product as two halves
  logic [15:0]      factor_low;
  logic [1:0][15:0] factor_line_tap;
  logic [31:0]      factor_tap;

  always_ff @(posedge clk) begin
    factor_low <= square_product[15:0];
  end

  delay_line #(
    .WIDTH (16),
    .DEPTH (LIMIT_START - FACTOR_DONE),
    .TAPS  (2)
  ) u_factor_line (
    .clk      (clk),
    .in_data  (valid_at[FACTOR_DONE] ? square_product[31:16] : factor_low),
    .out_data (factor_line_tap)
  );

  assign factor_tap = {factor_line_tap[0], factor_line_tap[1]};

  always_ff @(posedge clk) begin
    if (valid_at[LIMIT_START-1]) begin
      limit_factor <= l2_entry[limit_tag];
    end else if (sharp_at[LIMIT_START]) begin
      limit_factor <= factor_tap;
    end else begin
      limit_factor <= twice(hw2_entry[inner_tag]);
    end
  end

  // ====================================================================
  // Quotient, limit and inner length
  // ====================================================================

  // k = hw2 / cross at a sharp join, q = hw2 / den otherwise
  logic [31:0] divide_b;
  logic [31:0] quotient;

  assign divide_b = sharp_at[DEN_DONE] ? square_b : den;

  fp_div u_quotient (
    .clk    (clk),
    .a      (divide_hw2),
    .b      (divide_b),
    .result (quotient)
  );

  // No miter where den <= 0 or at a reversal
  logic no_miter_at [DEN_DONE+1:MITER_DONE];

  always_ff @(posedge clk) begin
    no_miter_at[DEN_DONE+1] <= ((den[31] || is_zero(den[30:23])) && !is_nan(den[30:0])) || reversal;
    for (int i = DEN_DONE + 2; i <= MITER_DONE; i++) begin
      no_miter_at[i] <= no_miter_at[i-1];
    end
  end

  // den waits for the limit product as two halves, the upper one ahead.
  // A sharp join replaces it with cross^2 on the way.
  logic [15:0]      den_low;
  logic [15:0]      den_early;
  logic [15:0]      cross_square_low;
  logic             den_swap;
  logic [15:0]      den_late_in;
  logic [1:0][15:0] den_tap;
  logic [31:0]      den_limit;

  always_ff @(posedge clk) begin
    den_low          <= den[15:0];
    cross_square_low <= square_product[15:0];
    if (valid_at[SQUARE_DONE-1]) begin
      den_swap <= sharp_at[SQUARE_DONE-1];
    end
  end

  delay_line #(
    .WIDTH (16),
    .DEPTH (SQUARE_DONE - DEN_DONE)
  ) u_den_line (
    .clk      (clk),
    .in_data  (valid_at[DEN_DONE] ? den[31:16] : den_low),
    .out_data (den_early)
  );

  always_comb begin
    if (!den_swap) begin
      den_late_in = den_early;
    end else if (valid_at[SQUARE_DONE]) begin
      den_late_in = square_product[31:16];
    end else begin
      den_late_in = cross_square_low;
    end
  end

  delay_line #(
    .WIDTH (16),
    .DEPTH (LIMIT_START - SQUARE_DONE),
    .TAPS  (2)
  ) u_den_late_line (
    .clk      (clk),
    .in_data  (den_late_in),
    .out_data (den_tap)
  );

  assign den_limit = {den_tap[0], den_tap[1]};

  // l2 den, then hw2x2 q
  logic [31:0] limit_b;
  logic [31:0] limit_or_inner;

  // The quotient selects are driven by stages of light load. No vertex
  // sits at the stage after a valid one. The inner length takes |k| at a
  // sharp join. Elsewhere q is never negative, so its sign is cleared
  // without a select.
  assign limit_b = valid_at[LIMIT_START+1] ? {1'b0, quotient[30:0]} : den_limit;

  fp_mul u_limit_inner (
    .clk    (clk),
    .a      (limit_factor),
    .b      (limit_b),
    .result (limit_or_inner)
  );

  // Squared join and turn, held over the x and y rounding cycles
  logic squared;
  logic grid_squared;
  logic grid_turn_left;
  logic grid_plain;

  assign squared = squared_mode || no_miter_at[LIMIT_DONE] || greater(squared_hw2x2, limit_or_inner);

  always_ff @(posedge clk) begin
    if (valid_at[LIMIT_DONE]) begin
      grid_squared   <= squared;
      grid_turn_left <= turn_at[LIMIT_DONE];
      grid_plain     <= squared || (grid_kind != KIND_INTERIOR);
    end
  end

  // ====================================================================
  // Shorter squared length
  // ====================================================================

  // Both lengths are finite and non-negative, so their magnitudes order
  // them, and one compare against the minimum equals the two compares.
  // The minimum waits for the inner length as two halves. A sharp join
  // replaces it on the way with min(sq1, sq2) |cross|.
  logic [31:0]      compare_prev_sq;
  logic [31:0]      compare_cur_sq;
  logic             prev_longer;
  logic [31:0]      shorter_sq;
  logic [15:0]      shorter_low;
  logic [4:0][15:0] shorter_early;
  logic [31:0]      shorter_cross;
  logic [15:0]      shorter_cross_low;
  logic             shorter_swap;
  logic [15:0]      shorter_late_in;
  logic [1:0][15:0] shorter_tap;
  logic [31:0]      shorter_inner;

  assign shorter_sq = prev_longer ? compare_cur_sq : compare_prev_sq;

  always_ff @(posedge clk) begin
    compare_prev_sq <= prev_sq;
    compare_cur_sq  <= cur_sq;
    prev_longer     <= (prev_sq[30:0] > cur_sq[30:0]);
    shorter_low     <= shorter_sq[15:0];
  end

  // Taps 3 and 4 give the whole minimum in the divider's first cycle
  delay_line #(
    .WIDTH (16),
    .DEPTH (SQUARE_DONE - 1),
    .TAPS  (SQUARE_DONE - DEN_DONE + 2)
  ) u_shorter_line (
    .clk      (clk),
    .in_data  (valid_at[1] ? shorter_sq[31:16] : shorter_low),
    .out_data (shorter_early)
  );

  fp_mul u_shorter_cross (
    .clk    (clk),
    .a      ({shorter_early[SQUARE_DONE-DEN_DONE], shorter_early[SQUARE_DONE-DEN_DONE+1]}),
    .b      ({1'b0, square_b[30:0]}),
    .result (shorter_cross)
  );

  always_ff @(posedge clk) begin
    shorter_cross_low <= shorter_cross[15:0];
    if (valid_at[SQUARE_DONE-1]) begin
      shorter_swap <= sharp_at[SQUARE_DONE-1];
    end
  end

  always_comb begin
    if (!shorter_swap) begin
      shorter_late_in = shorter_early[0];
    end else if (valid_at[SQUARE_DONE]) begin
      shorter_late_in = shorter_cross[31:16];
    end else begin
      shorter_late_in = shorter_cross_low;
    end
  end

  delay_line #(
    .WIDTH (16),
    .DEPTH (MITER_DONE - SQUARE_DONE),
    .TAPS  (2)
  ) u_shorter_late_line (
    .clk      (clk),
    .in_data  (shorter_late_in),
    .out_data (shorter_tap)
  );

  assign shorter_inner = {shorter_tap[0], shorter_tap[1]};

  logic inner_long;

  always_ff @(posedge clk) begin
    if (valid_at[MITER_DONE]) begin
      inner_long <= no_miter_at[MITER_DONE] || greater(limit_or_inner, shorter_inner);
    end
  end

  // ====================================================================
  // Tangent line
  // ====================================================================

  // Two vectors per vertex: t1 then t2 at an interior vertex, t then v at
  // a cap, which needs no previous tangent.
  logic                          cap_at1;
  logic [63:0]                   tangent_in;
  logic [TANGENT_TAPS-1:0][63:0] tangent_tap;

  always_ff @(posedge clk) begin
    cap_at1 <= cur_cap;
  end

  always_comb begin
    if (cur_valid) begin
      tangent_in = cur_cap ? {product_x_b, product_y_b} : {prev_tx, prev_ty};
    end else begin
      tangent_in = cap_at1 ? {cur_vx, cur_vy} : {flip(product_y_b, 1'b1), product_x_b};
    end
  end

  delay_line #(
    .WIDTH (64),
    .DEPTH (TANGENT_DEPTH),
    .TAPS  (TANGENT_TAPS)
  ) u_tangent_line (
    .clk      (clk),
    .in_data  (tangent_in),
    .out_data (tangent_tap)
  );

  // ====================================================================
  // Normal sum and miter offset
  // ====================================================================

  // x: -t1y + -t2y, then y: t1x + t2x. A sharp join takes t2 - t1:
  // -t1x + t2x, then -t1y + t2y.
  logic        normal_first;
  logic        normal_sharp;
  logic [63:0] normal_u;
  logic [63:0] normal_w;
  logic [31:0] normal_a;
  logic [31:0] normal_b;

  assign normal_first = valid_at[NORMAL_SUM_START-1];
  assign normal_u     = normal_first ? tangent_tap[TANGENT_DEPTH-NORMAL_SUM_START+1]
                                     : tangent_tap[TANGENT_DEPTH-NORMAL_SUM_START];
  assign normal_w     = normal_first ? tangent_tap[TANGENT_DEPTH-NORMAL_SUM_START+2]
                                     : tangent_tap[TANGENT_DEPTH-NORMAL_SUM_START+1];

  assign normal_sharp = normal_first ? sharp_at[NORMAL_SUM_START-1] : sharp_at[NORMAL_SUM_START];

  always_ff @(posedge clk) begin
    case ({normal_first, normal_sharp})
      2'b10: begin
        normal_a <= flip(normal_u[31:0], 1'b1);
        normal_b <= flip(normal_w[31:0], 1'b1);
      end
      2'b11: begin
        normal_a <= flip(normal_u[63:32], 1'b1);
        normal_b <= normal_w[63:32];
      end
      2'b01: begin
        normal_a <= flip(normal_u[31:0], 1'b1);
        normal_b <= normal_w[31:0];
      end
      default: begin
        normal_a <= normal_u[63:32];
        normal_b <= normal_w[63:32];
      end
    endcase
  end

  logic [31:0] normal_sum;
  logic [31:0] quotient_held;
  logic [31:0] miter_b;
  logic [31:0] miter;

  fp_add u_normal_sum (
    .clk    (clk),
    .a      (normal_a),
    .b      (normal_b),
    .result (normal_sum)
  );

  always_ff @(posedge clk) begin
    quotient_held <= quotient;
  end

  assign miter_b = valid_at[QUOTIENT_DONE+1] ? quotient_held : quotient;

  fp_mul u_miter (
    .clk    (clk),
    .a      (normal_sum),
    .b      (miter_b),
    .result (miter)
  );

  // ====================================================================
  // Side additions
  // ====================================================================

  // Adder A gives n + v for a cap and sigma*n1 + t1 for an interior
  // vertex, adder B gives -n + v and sigma*n2 - t2. Operand 0 of each
  // interior sum is sigma*n1 or sigma*n2, which the offsets reuse.
  logic       side_turn_left;
  logic [1:0] side_station_kind;

  always_ff @(posedge clk) begin
    if (valid_at[SIDE_OPERAND-1]) begin
      side_turn_left    <= turn_at[SIDE_OPERAND-1];
      side_station_kind <= side_kind;
    end
  end

  logic        side_first;
  logic        side_cap;
  logic        side_sigma_minus;
  logic [63:0] side_u;
  logic [63:0] side_w;
  logic [31:0] side_u_x;
  logic [31:0] side_u_y;
  logic [31:0] side_w_x;
  logic [31:0] side_w_y;

  assign side_first       = valid_at[SIDE_OPERAND];
  assign side_cap         = (side_station_kind != KIND_INTERIOR);
  assign side_sigma_minus = !side_turn_left && !side_cap;
  assign side_u           = side_first ? tangent_tap[1] : tangent_tap[0];
  assign side_w           = side_first ? tangent_tap[2] : tangent_tap[1];
  assign side_u_x         = side_u[63:32];
  assign side_u_y         = side_u[31:0];
  assign side_w_x         = side_w[63:32];
  assign side_w_y         = side_w[31:0];

  logic [31:0] side_a_op0;
  logic [31:0] side_a_op1;
  logic [31:0] side_b_op0;
  logic [31:0] side_b_op1;

  always_ff @(posedge clk) begin
    if (side_first) begin
      side_a_op0 <= flip(side_u_y, !side_sigma_minus);
      side_a_op1 <= side_cap ? side_w_x : side_u_x;
      side_b_op0 <= side_cap ? side_u_y : flip(side_w_y, side_turn_left);
      side_b_op1 <= side_cap ? side_w_x : flip(side_w_x, 1'b1);
    end else begin
      side_a_op0 <= flip(side_u_x, side_sigma_minus);
      side_a_op1 <= side_cap ? side_w_y : side_u_y;
      side_b_op0 <= side_cap ? flip(side_u_x, 1'b1) : flip(side_w_x, !side_turn_left);
      side_b_op1 <= side_cap ? side_w_y : flip(side_w_y, 1'b1);
    end
  end

  logic [31:0] side_a;
  logic [31:0] side_b;

  fp_add u_side_a (
    .clk    (clk),
    .a      (side_a_op0),
    .b      (side_a_op1),
    .result (side_a)
  );

  fp_add u_side_b (
    .clk    (clk),
    .a      (side_b_op0),
    .b      (side_b_op1),
    .result (side_b)
  );

  // sigma*n1 and sigma*n2 beside the adders, then one stage on to the
  // grid rounding
  logic [1:0][63:0] normal_tap;

  delay_line #(
    .WIDTH (64),
    .DEPTH (FP_ADD_LATENCY + 1),
    .TAPS  (2)
  ) u_normal_line (
    .clk      (clk),
    .in_data  ({side_a_op0, side_b_op0}),
    .out_data (normal_tap)
  );

  // ====================================================================
  // Side offsets
  // ====================================================================

  logic offset_side_sum;

  always_ff @(posedge clk) begin
    if (valid_at[SIDE_ADD_DONE-1]) begin
      offset_side_sum <= (offset_kind != KIND_INTERIOR) || !bevel_at[SIDE_ADD_DONE-1];
    end
  end

  logic [31:0] outer_first;
  logic [31:0] outer_second;

  always_ff @(posedge clk) begin
    outer_first  <= offset_side_sum ? side_a : normal_tap[1][63:32];
    outer_second <= offset_side_sum ? side_b : normal_tap[1][31:0];
  end

  // ====================================================================
  // Grid rounding, x then y
  // ====================================================================

  // The outer first point is P + sigma*m unless the join is squared or
  // the vertex is a cap. The inner first point is rounded both ways and
  // chosen afterwards, because the inner length arrives with the miter.
  logic [31:0] grid_point;
  logic [31:0] outer_first_offset;
  logic [31:0] inner_normal_offset;
  logic [31:0] inner_miter_offset;
  logic [31:0] inner_second_offset;

  assign grid_point          = point_tap[0][31:0];
  assign outer_first_offset  = grid_plain ? outer_first : flip(miter, !grid_turn_left);
  assign inner_normal_offset = flip(normal_tap[0][63:32], 1'b1);
  assign inner_miter_offset  = flip(miter, grid_turn_left);
  assign inner_second_offset = flip(normal_tap[0][31:0], 1'b1);

  logic [31:0] outer_first_point;
  logic [31:0] outer_second_point;
  logic [31:0] inner_normal_point;
  logic [31:0] inner_miter_point;
  logic [31:0] inner_second_point;
  logic [4:0]  clamped;

  fp_to_grid u_grid_outer_first (
    .clk     (clk),
    .point   (grid_point),
    .offset  (outer_first_offset),
    .result  (outer_first_point),
    .clamped (clamped[0])
  );

  fp_to_grid u_grid_outer_second (
    .clk     (clk),
    .point   (grid_point),
    .offset  (outer_second),
    .result  (outer_second_point),
    .clamped (clamped[1])
  );

  fp_to_grid u_grid_inner_normal (
    .clk     (clk),
    .point   (grid_point),
    .offset  (inner_normal_offset),
    .result  (inner_normal_point),
    .clamped (clamped[2])
  );

  fp_to_grid u_grid_inner_miter (
    .clk     (clk),
    .point   (grid_point),
    .offset  (inner_miter_offset),
    .result  (inner_miter_point),
    .clamped (clamped[3])
  );

  fp_to_grid u_grid_inner_second (
    .clk     (clk),
    .point   (grid_point),
    .offset  (inner_second_offset),
    .result  (inner_second_point),
    .clamped (clamped[4])
  );

  // ====================================================================
  // Point selection
  // ====================================================================

  // A cap has its outer side on the left: the start vertex puts its
  // second point on the right, the end vertex both on the left.
  logic [1:0] early_left_count;
  logic [1:0] early_right_count;

  always_comb begin
    case (select_kind)
      KIND_START: begin
        early_left_count  = 2'd1;
        early_right_count = 2'd1;
      end
      KIND_END: begin
        early_left_count  = 2'd2;
        early_right_count = 2'd0;
      end
      default: begin
        early_left_count  = (grid_turn_left ? grid_squared : inner_long) ? 2'd2 : 2'd1;
        early_right_count = (grid_turn_left ? inner_long : grid_squared) ? 2'd2 : 2'd1;
      end
    endcase
  end

  logic       select_outer_left;
  logic       select_start;
  logic       select_inner_long;
  logic [1:0] left_count;
  logic [1:0] right_count;

  always_ff @(posedge clk) begin
    if (valid_at[MITER_DONE+1]) begin
      select_outer_left <= grid_turn_left || (select_kind != KIND_INTERIOR);
      select_start      <= (select_kind == KIND_START);
      select_inner_long <= inner_long;
      left_count        <= early_left_count;
      right_count       <= early_right_count;
    end
  end

  logic [31:0] inner_first_point;
  logic        inner_first_clamped;
  logic [31:0] left0;
  logic [31:0] left1;
  logic [31:0] right0;
  logic [31:0] right1;
  logic [3:0]  point_clamped;
  logic [2:0]  clamped_count;

  assign inner_first_point   = select_inner_long ? inner_normal_point : inner_miter_point;
  assign inner_first_clamped = select_inner_long ? clamped[2] : clamped[3];

  always_comb begin
    if (select_outer_left) begin
      left0            = outer_first_point;
      left1            = outer_second_point;
      right1           = inner_second_point;
      point_clamped[0] = clamped[0];
      point_clamped[1] = clamped[1];
      point_clamped[3] = clamped[4];
    end else begin
      left0            = inner_first_point;
      left1            = inner_second_point;
      right1           = outer_second_point;
      point_clamped[0] = inner_first_clamped;
      point_clamped[1] = clamped[4];
      point_clamped[3] = clamped[1];
    end
    if (select_start) begin
      right0           = outer_second_point;
      point_clamped[2] = clamped[1];
    end else if (select_outer_left) begin
      right0           = inner_first_point;
      point_clamped[2] = inner_first_clamped;
    end else begin
      right0           = outer_first_point;
      point_clamped[2] = clamped[0];
    end
  end

  assign clamped_count = 3'(point_clamped[0])
                       + 3'(point_clamped[1] && (left_count == 2'd2))
                       + 3'(point_clamped[2] && (right_count != 2'd0))
                       + 3'(point_clamped[3] && (right_count == 2'd2));

  // ====================================================================
  // Vertex output
  // ====================================================================

  // x points wait one stage for y
  logic [2:0] clamped_x;

  always_ff @(posedge clk) begin
    clamped_x <= clamped_count;
  end

  delay_line #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_output_x (
    .clk      (clk),
    .in_data  ({left0, left1, right0, right1}),
    .out_data ({vo_left0_x, vo_left1_x, vo_right0_x, vo_right1_x})
  );

  logic [7:0] grid_stamp;

  assign grid_stamp = {point_tap[1][35:32], point_tap[0][35:32]};

  delay_line #(
    .WIDTH (8),
    .DEPTH (OUTPUT_DONE - MITER_DONE)
  ) u_stamp_delay (
    .clk      (clk),
    .in_data  (grid_stamp),
    .out_data (vo_stamp)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      vo_kind <= '0;
    end else begin
      vo_kind <= output_kind;
    end
  end

  // The y point registers hold the complement, so that each port is
  // driven by the inverted flop output without an inverter
  logic [127:0] points_y_n;

  always_ff @(posedge clk) begin
    points_y_n     <= ~{left0, left1, right0, right1};
    vo_left_count  <= left_count;
    vo_right_count <= right_count;
    vo_clamped     <= 4'(clamped_x) + 4'(clamped_count);
  end

  assign {vo_left0_y, vo_left1_y, vo_right0_y, vo_right1_y} = ~points_y_n;

  // ====================================================================
  // Assertions
  // ====================================================================

  // Segments arrive at most every second cycle
  segment_spacing: assert property (@(posedge clk) disable iff (rst) !(sg_valid && $past(sg_valid)));

endmodule
