// ----------------------------------------------------------------------
// arc_unit.sv: arc set-up, point issue and CORDIC lanes
// ----------------------------------------------------------------------

module arc_unit
  import expander_pkg::*;
  import cordic_pkg::*;
#(
  parameter int ARC_LANES       = 1,   // 1 or 2
  parameter int ARC_FLOW_MARGIN = 16   // ring words kept free beyond those in flight
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane_clk,

  // Arc record from the issuer
  input  logic        arc_valid,
  output logic        arc_ready,
  input  logic [31:0] arc_cx,
  input  logic [31:0] arc_cy,
  input  logic [31:0] arc_r,
  input  logic [31:0] arc_a0,
  input  logic [31:0] arc_s,
  input  logic [31:0] arc_e,

  // Header report to the packer
  output logic        ah_valid,
  output logic        ah_reject,
  output logic [16:0] ah_points,

  // Points to the packer
  output logic        ao_valid,
  output logic [1:0]  ao_count,
  output logic [31:0] ao_p0_x,
  output logic [31:0] ao_p0_y,
  output logic [31:0] ao_p1_x,
  output logic [31:0] ao_p1_y,
  output logic        ao_last,
  output logic [3:0]  ao_clamped,
  input  logic [9:0]  left_free_words,

  // Events and status
  output logic [1:0]  ev_arc_points,
  output logic        arc_done,
  output logic        arc_busy,
  output logic        arc_idle,
  output logic        lane_clock_enable
);

  // Lane timing, in cycles after the issue cycle: angle register, one
  // register for iterations 0 to 2, one per later iteration, then the
  // converter, the multiplier and the grid rounding.
  localparam int LANE_CORDIC_DEPTH = CORDIC_ITERATIONS - 1;
  localparam int LANE_MUL_AT       = LANE_CORDIC_DEPTH + FP_FROM_INT_LATENCY;
  localparam int LANE_GRID_AT      = LANE_MUL_AT + FP_MUL_LATENCY;
  localparam int LANE_LATENCY      = LANE_GRID_AT + FP_TO_GRID_LATENCY;

  localparam int FLIGHT_BITS = $clog2(LANE_LATENCY + 2);

  // Angle plus or minus a step magnitude, modulo 2^42, in one adder
  function automatic logic [41:0] advance(input logic [41:0] angle, input logic [41:0] step, input logic backward);
    return 42'(({angle, 1'b1} + {step ^ {42{backward}}, backward}) >> 1);
  endfunction

  // ====================================================================
  // Set-up
  // ====================================================================

  logic        setup_valid;
  logic        setup_take;
  logic        setup_reject;
  logic [15:0] setup_count;
  logic [16:0] setup_points;
  logic [41:0] setup_step;
  logic        setup_backward;
  logic [23:0] setup_start;
  logic [23:0] setup_end;
  logic [31:0] setup_rs;
  logic [31:0] setup_cx;
  logic [31:0] setup_cy;

  arc_setup u_setup (
    .clk            (clk),
    .rst            (rst),
    .arc_valid      (arc_valid),
    .arc_ready      (arc_ready),
    .arc_cx         (arc_cx),
    .arc_cy         (arc_cy),
    .arc_r          (arc_r),
    .arc_a0         (arc_a0),
    .arc_s          (arc_s),
    .arc_e          (arc_e),
    .setup_valid    (setup_valid),
    .setup_take     (setup_take),
    .setup_reject   (setup_reject),
    .setup_count    (setup_count),
    .setup_points   (setup_points),
    .setup_step     (setup_step),
    .setup_backward (setup_backward),
    .setup_start    (setup_start),
    .setup_end      (setup_end),
    .setup_rs       (setup_rs),
    .setup_cx       (setup_cx),
    .setup_cy       (setup_cy)
  );

  // ====================================================================
  // Issue control
  // ====================================================================

  logic                   active_q;
  logic                   reject_q;
  logic                   first_q;
  logic                   tag_q;
  logic                   next_tag_q;
  logic [1:0]             entry_busy_q;
  logic                   flow_ok_q;
  logic [FLIGHT_BITS-1:0] flight_q;
  logic                   lane_enable_q;

  logic [41:0]            angle_q;
  logic [41:0]            step_q;
  logic                   backward_q;
  logic [15:0]            remaining_q;
  logic [23:0]            end_q;

  logic                   issue_group;
  logic                   issue_marker;
  logic                   last_group;
  logic                   pair;
  logic                   finish;
  logic                   take_accept;
  logic                   active_next;

  // A rejected record issues one header marker and no points
  assign issue_group  = active_q && !reject_q && flow_ok_q;
  assign issue_marker = active_q && reject_q;
  assign last_group   = (remaining_q < 16'(ARC_LANES));
  assign pair         = (ARC_LANES > 1) && (remaining_q != 16'd0);
  assign finish       = (issue_group && last_group) || issue_marker;

  // The next record is taken in the cycle of the last group, so records
  // follow without a gap. Its parameter entry must have drained first.
  assign setup_take   = setup_valid && (!active_q || finish)
                     && (setup_reject || !entry_busy_q[next_tag_q]);
  assign take_accept  = setup_take && !setup_reject;
  assign active_next  = setup_take || (active_q && !finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q   <= 1'b0;
      reject_q   <= 1'b0;
      first_q    <= 1'b0;
      next_tag_q <= 1'b0;
    end else begin
      active_q <= active_next;
      if (setup_take) begin
        reject_q <= setup_reject;
        first_q  <= 1'b1;
      end else if (issue_group) begin
        first_q  <= 1'b0;
      end
      if (take_accept) begin
        next_tag_q <= !next_tag_q;
      end
    end
  end

  // Angle accumulator holds angle42 + 2^15 + 2^39 of the lane 0 point, so
  // its top 26 bits are the rounded angle plus an eighth of a turn.
  always_ff @(posedge clk) begin
    if (take_accept) begin
      angle_q     <= {setup_start, 18'h0_8000};
      step_q      <= setup_step;
      backward_q  <= setup_backward;
      remaining_q <= setup_count;
      end_q       <= setup_end;
      tag_q       <= next_tag_q;
    end else if (issue_group) begin
      angle_q     <= advance(angle_q, 42'(step_q << (ARC_LANES - 1)), backward_q);
      remaining_q <= remaining_q - 16'(ARC_LANES);
    end
  end

  // ====================================================================
  // Record parameter entries
  // ====================================================================

  // Two entries, so that the points of two records can share the lanes
  logic [31:0] entry_rs     [2];
  logic [31:0] entry_cx     [2];
  logic [31:0] entry_cy     [2];
  logic [16:0] entry_points [2];

  always_ff @(posedge clk) begin
    if (take_accept) begin
      entry_rs[next_tag_q]     <= setup_rs;
      entry_cx[next_tag_q]     <= setup_cx;
      entry_cy[next_tag_q]     <= setup_cy;
      entry_points[next_tag_q] <= setup_points;
    end
  end

  // ====================================================================
  // Control line beside the lanes
  // ====================================================================

  // Stage k describes the group issued k + 1 cycles earlier
  logic [LANE_LATENCY-1:0] line_valid_q;
  logic [LANE_LATENCY-1:0] line_header_q;
  logic [LANE_LATENCY-1:0] line_last_q;
  logic [LANE_LATENCY-1:0] line_pair_q;
  logic [LANE_LATENCY-1:0] line_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid_q  <= '0;
      line_header_q <= '0;
    end else begin
      line_valid_q  <= {line_valid_q[LANE_LATENCY-2:0], issue_group};
      line_header_q <= {line_header_q[LANE_LATENCY-2:0], (issue_group && first_q) || issue_marker};
    end
  end

  always_ff @(posedge clk) begin
    line_last_q <= {line_last_q[LANE_LATENCY-2:0], last_group};
    line_pair_q <= {line_pair_q[LANE_LATENCY-2:0], pair};
    line_tag_q  <= {line_tag_q[LANE_LATENCY-2:0], tag_q};
  end

  logic out_valid;
  logic out_last;
  logic out_tag;
  logic out_pair;

  assign out_valid = line_valid_q[LANE_LATENCY-1];
  assign out_last  = line_last_q[LANE_LATENCY-1];
  assign out_tag   = line_tag_q[LANE_LATENCY-1];
  assign out_pair  = line_pair_q[LANE_LATENCY-1];

  // Entry release after the last point
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy_q <= '0;
    end else begin
      if (out_valid && out_last) begin
        entry_busy_q[out_tag] <= 1'b0;
      end
      if (take_accept) begin
        entry_busy_q[next_tag_q] <= 1'b1;
      end
    end
  end

  // ====================================================================
  // Flow control
  // ====================================================================

  // Every point in flight is counted as a whole ring word. Issue needs room
  // for those, the next group and the margin, which covers the one-cycle-old
  // free count and the packer's write delay.
  logic                   flight_in;
  logic                   flight_out;
  logic [FLIGHT_BITS-1:0] flight_next;
  logic [10:0]            words_needed;

  assign flight_in    = issue_group || issue_marker;
  assign flight_out   = line_valid_q[LANE_LATENCY-1] || line_header_q[LANE_LATENCY-1];
  assign flight_next  = flight_q + FLIGHT_BITS'(flight_in) - FLIGHT_BITS'(flight_out);
  assign words_needed = 11'((32'(flight_next) + 32'd1) * ARC_LANES + ARC_FLOW_MARGIN);

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_q      <= '0;
      flow_ok_q     <= 1'b0;
      lane_enable_q <= 1'b0;
    end else begin
      flight_q      <= flight_next;
      flow_ok_q     <= ({1'b0, left_free_words} >= words_needed);
      lane_enable_q <= active_next || (flight_next != '0);
    end
  end

  // The gate also opens in reset, so that every lane register sees the
  // reset clock edges.
  assign lane_clock_enable = lane_enable_q || rst;

  // ====================================================================
  // Lanes
  // ====================================================================

  // Record constants for the multiplier and grid stages, picked by the tag
  // of the group about to enter them
  logic [31:0] rs_select_q;
  logic [31:0] cx_select_q;
  logic [31:0] cy_select_q;

  always_ff @(posedge lane_clk) begin
    rs_select_q <= entry_rs[line_tag_q[LANE_MUL_AT-2]];
    cx_select_q <= entry_cx[line_tag_q[LANE_GRID_AT-2]];
    cy_select_q <= entry_cy[line_tag_q[LANE_GRID_AT-2]];
  end

  logic [31:0] lane_x       [ARC_LANES];
  logic [31:0] lane_y       [ARC_LANES];
  logic        lane_clamp_x [ARC_LANES];
  logic        lane_clamp_y [ARC_LANES];

  for (genvar j = 0; j < ARC_LANES; j++) begin : g_lane
    logic [25:0] stepped;
    logic [25:0] angle;

    if (j == 0) begin : g_base
      assign stepped = angle_q[41:16];
    end else begin : g_offset
      assign stepped = 26'(advance(angle_q, step_q, backward_q) >> 16);
    end

    // The last point of a record takes the exact end angle
    assign angle = (remaining_q == 16'(j)) ? {end_q, 2'b00} : stepped;

    cordic_lane u_lane (
      .clk       (lane_clk),
      .angle     (angle),
      .scale     (rs_select_q),
      .center_x  (cx_select_q),
      .center_y  (cy_select_q),
      .point_x   (lane_x[j]),
      .point_y   (lane_y[j]),
      .clamped_x (lane_clamp_x[j]),
      .clamped_y (lane_clamp_y[j])
    );
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  // The header leaves one stage ahead of the record's first group, so it
  // may share a cycle with the last group of the record before.
  assign ah_valid  = line_header_q[LANE_LATENCY-2];
  assign ah_reject = line_header_q[LANE_LATENCY-2] && !line_valid_q[LANE_LATENCY-2];
  assign ah_points = entry_points[line_tag_q[LANE_LATENCY-2]];

  assign ao_valid = out_valid;
  assign ao_last  = out_valid && out_last;
  assign ao_count = out_pair ? 2'd2 : 2'd1;
  assign ao_p0_x  = lane_x[0];
  assign ao_p0_y  = lane_y[0];

  if (ARC_LANES > 1) begin : g_second
    assign ao_p1_x    = lane_x[1];
    assign ao_p1_y    = lane_y[1];
    assign ao_clamped = 4'(lane_clamp_x[0]) + 4'(lane_clamp_y[0])
                      + (out_pair ? 4'(lane_clamp_x[1]) + 4'(lane_clamp_y[1]) : 4'd0);
  end else begin : g_single
    assign ao_p1_x    = '0;
    assign ao_p1_y    = '0;
    assign ao_clamped = 4'(lane_clamp_x[0]) + 4'(lane_clamp_y[0]);
  end

  // Events and status
  logic [1:0] issued_points_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_points_q <= '0;
    end else if (issue_group) begin
      issued_points_q <= pair ? 2'd2 : 2'd1;
    end else begin
      issued_points_q <= 2'd0;
    end
  end

  // One retirement a cycle at most: the last group of a record, or the
  // header marker of a rejected one
  assign arc_done      = (out_valid && out_last) || (line_header_q[LANE_LATENCY-1] && !out_valid);
  assign ev_arc_points = issued_points_q;
  assign arc_idle      = arc_ready && !active_q && (flight_q == '0);
  assign arc_busy      = !arc_idle;

endmodule
