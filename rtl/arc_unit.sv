// ----------------------------------------------------------------------
// arc_unit.sv: arc set-up, point issue and CORDIC lanes
// ----------------------------------------------------------------------

module arc_unit
  import expander_pkg::*;
  import cordic_pkg::*;
#(
  parameter int ARC_LANES       = 1,   // 1 or 2
  parameter int ARC_FLOW_MARGIN = 16   // arc-ring words kept free beyond those in flight
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        setup_clk,
  input  logic        lane_clk,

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

  // Vertex issue strobe, one per point-ring read
  input  logic        vertex_read,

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
  input  logic [9:0]  arc_free_words,

  // Events and status
  output logic [1:0]  ev_arc_points,
  output logic        arc_done,
  output logic        arc_busy,
  output logic        arc_idle,
  output logic        setup_clock_enable,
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

  // A vertex read in cycle t reaches the packer's input in the same cycle
  // as a group issued VERTEX_SHADOW cycles later
  localparam int VERTEX_SHADOW = VERTEX_LATENCY - PACKER_WRITE_LATENCY - LANE_LATENCY;

  // A record holds its entry from the cycle in which it is taken until
  // its last group has passed the header's read, LANE_LATENCY + 1 cycles
  // for a record of two groups. Records are taken at most every second
  // cycle, so 16 entries serve records of every length.
  localparam int ENTRIES  = 16;
  localparam int TAG_BITS = $clog2(ENTRIES);

  // Angle plus or minus a step magnitude, modulo 2^42, in one adder
  function automatic logic [41:0] advance(input logic [41:0] angle, input logic [41:0] step, input logic backward);
    return 42'(({angle, 1'b1} + {step ^ {42{backward}}, backward}) >> 1);
  endfunction

  // ====================================================================
  // Command register
  // ====================================================================

  // The arc record is registered at the unit's boundary, so that the
  // set-up's first stage and its divider are driven from this register
  // and not from the issuer. The command register takes a record
  // whenever it is empty and holds it until the set-up accepts it. The
  // fields load in every cycle in which the register is empty, so that
  // nothing from the issuer reaches their enables. The set-up takes a
  // record every second cycle, so the register costs one cycle of
  // latency and no throughput.
  logic        cmd_valid_q;
  logic        cmd_accept;
  logic [31:0] cmd_cx_q;
  logic [31:0] cmd_cy_q;
  logic [31:0] cmd_r_q;
  logic [23:0] cmd_a0_q;
  logic [31:0] cmd_s_q;
  logic [31:0] cmd_e_q;
  logic        setup_ready;

  // Wait queue ahead of the command register
  // Records that find the command register full wait here, so that a
  // set-up held by the lanes does not hold the paths behind the arc in
  // the record queue. A free entry loads in every cycle, so that the
  // issuer's valid reaches only the pointers.
  localparam int WAIT_BITS  = $clog2(ARC_WAIT_DEPTH + 1);
  localparam int WAIT_INDEX = (ARC_WAIT_DEPTH > 1) ? $clog2(ARC_WAIT_DEPTH) : 1;

  logic [183:0]          wait_entry [ARC_WAIT_DEPTH];
  logic [WAIT_INDEX-1:0] wait_head_q;
  logic [WAIT_INDEX-1:0] wait_tail_q;
  logic [WAIT_BITS-1:0]  wait_count_q;
  logic                  wait_full_q;
  logic                  wait_any;
  logic                  wait_push;
  logic                  wait_pop;
  logic [183:0]          arc_fields;

  assign arc_fields = {arc_cx, arc_cy, arc_r, arc_a0[23:0], arc_s, arc_e};
  assign wait_any   = (wait_count_q != '0);
  assign arc_ready  = !wait_full_q;
  assign wait_pop   = !cmd_valid_q && wait_any;
  assign wait_push  = arc_valid && !wait_full_q && (cmd_valid_q || wait_any);
  assign cmd_accept = cmd_valid_q && setup_ready;

  function automatic logic [WAIT_INDEX-1:0] wait_next(input logic [WAIT_INDEX-1:0] index);
    return (index == WAIT_INDEX'(ARC_WAIT_DEPTH - 1)) ? '0 : index + WAIT_INDEX'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!wait_full_q) begin
      wait_entry[wait_tail_q] <= arc_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_head_q  <= '0;
      wait_tail_q  <= '0;
      wait_count_q <= '0;
      wait_full_q  <= 1'b0;
    end else begin
      if (wait_push) begin
        wait_tail_q <= wait_next(wait_tail_q);
      end
      if (wait_pop) begin
        wait_head_q <= wait_next(wait_head_q);
      end
      wait_count_q <= wait_count_q + WAIT_BITS'(wait_push) - WAIT_BITS'(wait_pop);
      wait_full_q  <= (wait_count_q + WAIT_BITS'(wait_push) - WAIT_BITS'(wait_pop))
                      == WAIT_BITS'(ARC_WAIT_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q <= 1'b0;
    end else if (!cmd_valid_q) begin
      cmd_valid_q <= wait_any || arc_valid;
    end else if (cmd_accept) begin
      cmd_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!cmd_valid_q) begin
      {cmd_cx_q, cmd_cy_q, cmd_r_q, cmd_a0_q, cmd_s_q, cmd_e_q}
        <= wait_any ? wait_entry[wait_head_q] : arc_fields;
    end
  end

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
  logic        setup_busy;

  arc_setup u_setup (
    .clk            (setup_clk),
    .rst            (rst),
    .clock_enable   (setup_clock_enable),
    .busy           (setup_busy),
    .arc_valid      (cmd_valid_q),
    .arc_ready      (setup_ready),
    .arc_cx         (cmd_cx_q),
    .arc_cy         (cmd_cy_q),
    .arc_r          (cmd_r_q),
    .arc_a0         ({8'd0, cmd_a0_q}),
    .arc_s          (cmd_s_q),
    .arc_e          (cmd_e_q),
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
  logic [TAG_BITS-1:0]    tag_q;
  logic [TAG_BITS-1:0]    next_tag_q;
  logic [TAG_BITS:0]      entries_used_q;
  logic                   flow_ok_q;
  logic [FLIGHT_BITS-1:0] flight_q;
  logic                   lane_enable_q;

  logic [41:0]            angle_q;
  logic [41:0]            step_q;
  logic                   backward_q;
  logic [15:0]            remaining_q;
  logic [23:0]            end_q;

  logic                   vertex_shadow;
  logic                   issue_group;
  logic                   issue_marker;
  logic                   last_group;
  logic                   pair;
  logic                   finish;
  logic                   take_accept;
  logic                   active_next;

  // A rejected record issues one header marker and no points. A group
  // waits in a cycle whose result would meet a vertex at the packer,
  // which keeps the two inputs of the left ring apart.
  assign issue_group  = active_q && !reject_q && flow_ok_q && !vertex_shadow;
  assign issue_marker = active_q && reject_q;
  assign last_group   = (remaining_q < 16'(ARC_LANES));
  assign pair         = (ARC_LANES > 1) && (remaining_q != 16'd0);
  assign finish       = (issue_group && last_group) || issue_marker;

  // The next record is taken in the cycle of the last group, so records
  // follow without a gap. It needs a free parameter entry.
  assign setup_take   = setup_valid && (!active_q || finish)
                     && (setup_reject || (entries_used_q != (TAG_BITS + 1)'(ENTRIES)));
  assign take_accept  = setup_take && !setup_reject;
  assign active_next  = setup_take || (active_q && !finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q   <= 1'b0;
      reject_q   <= 1'b0;
      first_q    <= 1'b0;
      next_tag_q <= '0;
    end else begin
      active_q <= active_next;
      if (setup_take) begin
        reject_q <= setup_reject;
        first_q  <= 1'b1;
      end else if (issue_group) begin
        first_q  <= 1'b0;
      end
      if (take_accept) begin
        next_tag_q <= next_tag_q + TAG_BITS'(1);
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

  // Several short records share the lanes at once
  logic [31:0] entry_rs     [ENTRIES];
  logic [31:0] entry_cx     [ENTRIES];
  logic [31:0] entry_cy     [ENTRIES];
  logic [16:0] entry_points [ENTRIES];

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
  logic [TAG_BITS-1:0]     line_tag_q [LANE_LATENCY];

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
    line_last_q   <= {line_last_q[LANE_LATENCY-2:0], last_group};
    line_pair_q   <= {line_pair_q[LANE_LATENCY-2:0], pair};
    line_tag_q[0] <= tag_q;
    for (int i = 1; i < LANE_LATENCY; i++) begin
      line_tag_q[i] <= line_tag_q[i-1];
    end
  end

  logic out_valid;
  logic out_last;
  logic out_pair;

  assign out_valid = line_valid_q[LANE_LATENCY-1];
  assign out_last  = line_last_q[LANE_LATENCY-1];
  assign out_pair  = line_pair_q[LANE_LATENCY-1];

  // Entries are taken and released in record order. One is released
  // once the record's last group has passed every read of it, the
  // header's point count being the last.
  logic release_entry;

  assign release_entry = line_valid_q[LANE_LATENCY-2] && line_last_q[LANE_LATENCY-2];

  always_ff @(posedge clk) begin
    if (rst) begin
      entries_used_q <= '0;
    end else if (take_accept && !release_entry) begin
      entries_used_q <= entries_used_q + (TAG_BITS + 1)'(1);
    end else if (release_entry && !take_accept) begin
      entries_used_q <= entries_used_q - (TAG_BITS + 1)'(1);
    end
  end

  // ====================================================================
  // Flow control
  // ====================================================================

  // Vertex reads, delayed to the cycle in which a group would meet them
  logic [VERTEX_SHADOW-1:0] shadow_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_q <= '0;
    end else begin
      shadow_q <= {shadow_q[VERTEX_SHADOW-2:0], vertex_read};
    end
  end

  assign vertex_shadow = shadow_q[VERTEX_SHADOW-1];

  // A group fills one ring word at most, two points with two lanes and
  // one with one lane. Issue needs a word for every group in flight, one
  // for the next group and the margin, which covers the one-cycle-old
  // free count and the packer's write delay.
  logic                   flight_in;
  logic                   flight_out;
  logic [FLIGHT_BITS-1:0] flight_next;
  logic [10:0]            words_needed;

  assign flight_in    = issue_group || issue_marker;
  assign flight_out   = line_valid_q[LANE_LATENCY-1] || line_header_q[LANE_LATENCY-1];
  assign flight_next  = flight_q + FLIGHT_BITS'(flight_in) - FLIGHT_BITS'(flight_out);
  assign words_needed = 11'(32'(flight_next) + 32'd1 + ARC_FLOW_MARGIN);

  // With two lanes a group is written in every cycle, alternating between
  // the left macros, and the packer reads the macro not being written. A
  // stop of one cycle shifts the writes onto the macro that the packer
  // reads next, which costs it a read cycle, so the lanes stop for an even
  // number of cycles.
  logic stop_odd;
  logic stop_odd_q;

  assign stop_odd = (ARC_LANES > 1) && !flow_ok_q && !stop_odd_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_q      <= '0;
      flow_ok_q     <= 1'b0;
      stop_odd_q    <= 1'b0;
      lane_enable_q <= 1'b0;
    end else begin
      flight_q      <= flight_next;
      flow_ok_q     <= ({1'b0, arc_free_words} >= words_needed) && !stop_odd;
      stop_odd_q    <= stop_odd;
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
  assign arc_idle      = !cmd_valid_q && !wait_any && !setup_busy && !active_q && (flight_q == '0);
  assign arc_busy      = !arc_idle;

endmodule
