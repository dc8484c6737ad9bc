// ----------------------------------------------------------------------
// segment_unit.sv: segment tangent, extension and squared length
// ----------------------------------------------------------------------

module segment_unit
  import expander_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Vertex slots
  input  logic        vx_valid,
  input  logic [31:0] vx_ax,
  input  logic [31:0] vx_ay,
  input  logic [31:0] vx_bx,
  input  logic [31:0] vx_by,
  input  logic [1:0]  vx_kind,
  input  logic [2:0]  vx_tag,
  input  logic [7:0]  vx_stamp,

  // Parameter file write
  input  logic        prm_we,
  input  logic [1:0]  prm_tag,
  input  logic [31:0] prm_hw,
  input  logic [31:0] prm_es,
  input  logic [31:0] prm_ee,

  // Current segment to the join unit. sg_vx, sg_vy and sg_py are valid
  // one cycle after sg_valid, the other fields with it.
  output logic        sg_valid,
  output logic [1:0]  sg_kind,
  output logic [2:0]  sg_tag,
  output logic [7:0]  sg_stamp,
  output logic [31:0] sg_px,
  output logic [31:0] sg_py,
  output logic [31:0] sg_tx,
  output logic [31:0] sg_ty,
  output logic [31:0] sg_vx,
  output logic [31:0] sg_vy,
  output logic [31:0] sg_sq
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_END   = 2'd2;

  // ====================================================================
  // Stage positions, in cycles after vx_valid
  // ====================================================================

  // Slots come at most every second cycle, so every shared operator
  // takes the first operation of a vertex in one cycle and the second in
  // the next. The deltas are held for two cycles, so that the conversion,
  // squares, sum and reciprocal square root each run a vertex twice and
  // r stays on the rsqrt output for both final products.
  localparam int DELTA_DONE      = 1;
  localparam int CONVERT_DONE    = DELTA_DONE + FP_FROM_INT_LATENCY;
  localparam int SQUARE_DONE     = CONVERT_DONE + FP_MUL_LATENCY;
  localparam int SUM_DONE        = SQUARE_DONE + FP_ADD_LATENCY;
  localparam int RSQRT_DONE      = SUM_DONE + FP_RSQRT_LATENCY;
  localparam int SCALE_START     = RSQRT_DONE - FP_MUL_LATENCY;
  localparam int SEGMENT_LATENCY = RSQRT_DONE + FP_MUL_LATENCY;

  // Delta line, dx one cycle ahead of dy, read into the scale operand
  // registers. Tap j is delayed DELTA_DEPTH - j cycles.
  localparam int DELTA_DEPTH = SCALE_START - CONVERT_DONE;

  // ====================================================================
  // Control pipeline
  // ====================================================================

  logic [SEGMENT_LATENCY:1] valid_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[SEGMENT_LATENCY-1:1], vx_valid};
    end
  end

  assign sg_valid = valid_at[SEGMENT_LATENCY];

  logic [1:0] lookup_kind;
  logic [2:0] lookup_tag;
  logic [1:0] extension_kind;
  logic [2:0] extension_tag;

  control_delay #(
    .WIDTH (5),
    .DEPTH (SCALE_START - 1)
  ) u_lookup_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({vx_kind, vx_tag}),
    .out_data ({lookup_kind, lookup_tag})
  );

  control_delay #(
    .WIDTH (5),
    .DEPTH (1)
  ) u_extension_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({lookup_kind, lookup_tag}),
    .out_data ({extension_kind, extension_tag})
  );

  control_delay #(
    .WIDTH (5),
    .DEPTH (SEGMENT_LATENCY - SCALE_START)
  ) u_output_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({extension_kind, extension_tag}),
    .out_data ({sg_kind, sg_tag})
  );

  // ====================================================================
  // Vertex point and stamp
  // ====================================================================

  // x with the lower stamp half in the slot cycle, y with the upper half
  // in the next cycle, through one 36-bit line
  logic [31:0]      vertex_x;
  logic [31:0]      vertex_y;
  logic [35:0]      point_high;
  logic [1:0][35:0] point_tap;

  assign vertex_x = (vx_kind == KIND_END) ? vx_bx : vx_ax;
  assign vertex_y = (vx_kind == KIND_END) ? vx_by : vx_ay;

  always_ff @(posedge clk) begin
    point_high <= {vx_stamp[7:4], vertex_y};
  end

  delay_line #(
    .WIDTH (36),
    .DEPTH (SEGMENT_LATENCY),
    .TAPS  (2)
  ) u_point_line (
    .clk      (clk),
    .in_data  (vx_valid ? {vx_stamp[3:0], vertex_x} : point_high),
    .out_data (point_tap)
  );

  assign sg_px    = point_tap[0][31:0];
  assign sg_py    = point_tap[0][31:0];
  assign sg_stamp = {point_tap[1][35:32], point_tap[0][35:32]};

  // ====================================================================
  // Parameter file
  // ====================================================================

  // The write is registered at the unit's boundary: the issuer drives
  // one enable, one tag and one data register a word, and the entry
  // enables are decoded and fanned out from these registers inside the
  // unit. The data registers load in every cycle, so that nothing from
  // the issuer reaches their enables. A second stage holds the write one
  // cycle more, so that four entries serve on the low two tag bits: a
  // record's last read comes 16 cycles after its end slot's ring read,
  // and the record four on writes the same entry at that read's clock
  // edge at the earliest, when the read still takes the old value. The
  // issuer raises prm_we two cycles ahead of the record's first
  // vx_valid, so the entry holds the new record from the cycle after it
  // on, SCALE_START - 2 cycles before its first read.
  logic        prm_we_q;
  logic [1:0]  prm_tag_q;
  logic [31:0] prm_hw_q;
  logic [31:0] prm_es_q;
  logic [31:0] prm_ee_q;
  logic        file_we;
  logic [1:0]  file_tag;
  logic [31:0] file_hw;
  logic [31:0] file_es;
  logic [31:0] file_ee;

  always_ff @(posedge clk) begin
    if (rst) begin
      prm_we_q <= 1'b0;
      file_we  <= 1'b0;
    end else begin
      prm_we_q <= prm_we;
      file_we  <= prm_we_q;
    end
  end

  always_ff @(posedge clk) begin
    prm_tag_q <= prm_tag;
    prm_hw_q  <= prm_hw;
    prm_es_q  <= prm_es;
    prm_ee_q  <= prm_ee;
    file_tag  <= prm_tag_q;
    file_hw   <= prm_hw_q;
    file_es   <= prm_es_q;
    file_ee   <= prm_ee_q;
  end

  logic [31:0] hw_entry [4];
  logic [31:0] es_entry [4];
  logic [31:0] ee_entry [4];

  always_ff @(posedge clk) begin
    if (file_we) begin
      hw_entry[file_tag] <= file_hw;
      es_entry[file_tag] <= file_es;
      ee_entry[file_tag] <= file_ee;
    end
  end

  // ====================================================================
  // Delta and conversion
  // ====================================================================

  logic [32:0] delta_x;
  logic [32:0] delta_y;

  always_ff @(posedge clk) begin
    if (vx_valid) begin
      delta_x <= {vx_bx[31], vx_bx} - {vx_ax[31], vx_ax};
      delta_y <= {vx_by[31], vx_by} - {vx_ay[31], vx_ay};
    end
  end

  logic [31:0] dx;
  logic [31:0] dy;

  fp_from_int u_convert_x (
    .clk    (clk),
    .value  (delta_x),
    .result (dx)
  );

  fp_from_int u_convert_y (
    .clk    (clk),
    .value  (delta_y),
    .result (dy)
  );

  // ====================================================================
  // Squared length and reciprocal square root
  // ====================================================================

  logic [31:0] dx_squared;
  logic [31:0] dy_squared;
  logic [31:0] length_squared;
  logic [31:0] inverse_length;

  fp_mul u_square_x (
    .clk    (clk),
    .a      (dx),
    .b      (dx),
    .result (dx_squared)
  );

  fp_mul u_square_y (
    .clk    (clk),
    .a      (dy),
    .b      (dy),
    .result (dy_squared)
  );

  fp_add u_length_sum (
    .clk    (clk),
    .a      (dx_squared),
    .b      (dy_squared),
    .result (length_squared)
  );

  fp_rsqrt u_rsqrt (
    .clk    (clk),
    .x      (length_squared),
    .result (inverse_length)
  );

  // Upper half, then the lower half from the repeated sum
  logic [1:0][15:0] length_tap;

  delay_line #(
    .WIDTH (16),
    .DEPTH (SEGMENT_LATENCY - SUM_DONE),
    .TAPS  (2)
  ) u_length_line (
    .clk      (clk),
    .in_data  (valid_at[SUM_DONE] ? length_squared[31:16] : length_squared[15:0]),
    .out_data (length_tap)
  );

  assign sg_sq = {length_tap[0], length_tap[1]};

  // ====================================================================
  // Half width and extension scaling
  // ====================================================================

  // dx then dy from the repeated conversion, up to the scale products
  logic [2:0][31:0] delta_tap;

  delay_line #(
    .WIDTH (32),
    .DEPTH (DELTA_DEPTH),
    .TAPS  (3)
  ) u_delta_line (
    .clk      (clk),
    .in_data  (valid_at[CONVERT_DONE] ? dx : dy),
    .out_data (delta_tap)
  );

  // Operand registers, so that no select sits in front of the multipliers
  logic [31:0] scale_dx;
  logic [31:0] scale_dy;

  always_ff @(posedge clk) begin
    scale_dx <= valid_at[SCALE_START-1] ? delta_tap[1] : delta_tap[0];
    scale_dy <= valid_at[SCALE_START-1] ? delta_tap[2] : delta_tap[1];
  end

  // hw in the first cycle, the extension factor in the second
  logic [31:0] scale_factor;

  always_ff @(posedge clk) begin
    if (valid_at[SCALE_START-1]) begin
      scale_factor <= hw_entry[lookup_tag[1:0]];
    end else begin
      case (extension_kind)
        KIND_START: scale_factor <= {~es_entry[extension_tag[1:0]][31], es_entry[extension_tag[1:0]][30:0]};
        KIND_END:   scale_factor <= ee_entry[extension_tag[1:0]];
        default:    scale_factor <= FP_ZERO;
      endcase
    end
  end

  logic [31:0] scaled_dx;
  logic [31:0] scaled_dy;

  fp_mul u_scale_x (
    .clk    (clk),
    .a      (scale_factor),
    .b      (scale_dx),
    .result (scaled_dx)
  );

  fp_mul u_scale_y (
    .clk    (clk),
    .a      (scale_factor),
    .b      (scale_dy),
    .result (scaled_dy)
  );

  // Tangent, then extension vector
  logic [31:0] final_x;
  logic [31:0] final_y;

  fp_mul u_final_x (
    .clk    (clk),
    .a      (scaled_dx),
    .b      (inverse_length),
    .result (final_x)
  );

  fp_mul u_final_y (
    .clk    (clk),
    .a      (scaled_dy),
    .b      (inverse_length),
    .result (final_y)
  );

  assign sg_tx = final_x;
  assign sg_ty = final_y;
  assign sg_vx = final_x;
  assign sg_vy = final_y;

  // ====================================================================
  // Assertions
  // ====================================================================

  // Slots are issued at most every second cycle
  slot_spacing: assert property (@(posedge clk) disable iff (rst) !(vx_valid && $past(vx_valid)));

endmodule
