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
  input  logic [1:0]  vx_tag,
  input  logic [7:0]  vx_stamp,

  // Parameter file write
  input  logic        prm_we,
  input  logic [1:0]  prm_tag,
  input  logic [31:0] prm_hw,
  input  logic [31:0] prm_es,
  input  logic [31:0] prm_ee,

  // Current segment to the join unit
  output logic        sg_valid,
  output logic [1:0]  sg_kind,
  output logic [1:0]  sg_tag,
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

  localparam int DELTA_DONE      = 1;
  localparam int CONVERT_DONE    = DELTA_DONE + FP_FROM_INT_LATENCY;
  localparam int SQUARE_DONE     = CONVERT_DONE + FP_MUL_LATENCY;
  localparam int SUM_DONE        = SQUARE_DONE + FP_ADD_LATENCY;
  localparam int RSQRT_DONE      = SUM_DONE + FP_RSQRT_LATENCY;
  localparam int SCALE_START     = RSQRT_DONE - FP_MUL_LATENCY;
  localparam int SEGMENT_LATENCY = RSQRT_DONE + FP_MUL_LATENCY;

  // ====================================================================
  // Control pipeline
  // ====================================================================

  logic       lookup_valid;
  logic [1:0] lookup_kind;
  logic [1:0] lookup_tag;

  control_delay #(
    .WIDTH (5),
    .DEPTH (SCALE_START - 1)
  ) u_lookup_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({vx_valid, vx_kind, vx_tag}),
    .out_data ({lookup_valid, lookup_kind, lookup_tag})
  );

  control_delay #(
    .WIDTH (5),
    .DEPTH (SEGMENT_LATENCY - SCALE_START + 1)
  ) u_output_control (
    .clk      (clk),
    .rst      (rst),
    .in_data  ({lookup_valid, lookup_kind, lookup_tag}),
    .out_data ({sg_valid, sg_kind, sg_tag})
  );

  // Vertex point and stamp
  logic [31:0] vertex_x;
  logic [31:0] vertex_y;

  assign vertex_x = (vx_kind == KIND_END) ? vx_bx : vx_ax;
  assign vertex_y = (vx_kind == KIND_END) ? vx_by : vx_ay;

  delay_line #(
    .WIDTH (72),
    .DEPTH (SEGMENT_LATENCY)
  ) u_vertex_delay (
    .clk      (clk),
    .in_data  ({vertex_x, vertex_y, vx_stamp}),
    .out_data ({sg_px, sg_py, sg_stamp})
  );

  // ====================================================================
  // Parameter file
  // ====================================================================

  logic [31:0] hw_entry [4];
  logic [31:0] es_entry [4];
  logic [31:0] ee_entry [4];

  always_ff @(posedge clk) begin
    if (prm_we) begin
      hw_entry[prm_tag] <= prm_hw;
      es_entry[prm_tag] <= prm_es;
      ee_entry[prm_tag] <= prm_ee;
    end
  end

  // ====================================================================
  // Delta and conversion
  // ====================================================================

  logic [32:0] delta_x;
  logic [32:0] delta_y;

  always_ff @(posedge clk) begin
    delta_x <= {vx_bx[31], vx_bx} - {vx_ax[31], vx_ax};
    delta_y <= {vx_by[31], vx_by} - {vx_ay[31], vx_ay};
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

  delay_line #(
    .WIDTH (32),
    .DEPTH (SEGMENT_LATENCY - SUM_DONE)
  ) u_length_delay (
    .clk      (clk),
    .in_data  (length_squared),
    .out_data (sg_sq)
  );

  // ====================================================================
  // Half width and extension scaling
  // ====================================================================

  // The scale products are started late so that they finish with the
  // reciprocal square root, which keeps only the deltas in flight.
  logic [31:0] dx_held;
  logic [31:0] dy_held;

  delay_line #(
    .WIDTH (64),
    .DEPTH (SCALE_START - CONVERT_DONE)
  ) u_delta_delay (
    .clk      (clk),
    .in_data  ({dx, dy}),
    .out_data ({dx_held, dy_held})
  );

  // Per-vertex factors
  logic [31:0] scale_hw;
  logic [31:0] scale_ext;

  always_ff @(posedge clk) begin
    scale_hw <= hw_entry[lookup_tag];
    case (lookup_kind)
      KIND_START: scale_ext <= {~es_entry[lookup_tag][31], es_entry[lookup_tag][30:0]};
      KIND_END:   scale_ext <= ee_entry[lookup_tag];
      default:    scale_ext <= FP_ZERO;
    endcase
  end

  logic [31:0] hw_dx;
  logic [31:0] hw_dy;
  logic [31:0] ext_dx;
  logic [31:0] ext_dy;

  fp_mul u_hw_dx (
    .clk    (clk),
    .a      (scale_hw),
    .b      (dx_held),
    .result (hw_dx)
  );

  fp_mul u_hw_dy (
    .clk    (clk),
    .a      (scale_hw),
    .b      (dy_held),
    .result (hw_dy)
  );

  fp_mul u_ext_dx (
    .clk    (clk),
    .a      (scale_ext),
    .b      (dx_held),
    .result (ext_dx)
  );

  fp_mul u_ext_dy (
    .clk    (clk),
    .a      (scale_ext),
    .b      (dy_held),
    .result (ext_dy)
  );

  // Tangent and extension vectors
  fp_mul u_tangent_x (
    .clk    (clk),
    .a      (hw_dx),
    .b      (inverse_length),
    .result (sg_tx)
  );

  fp_mul u_tangent_y (
    .clk    (clk),
    .a      (hw_dy),
    .b      (inverse_length),
    .result (sg_ty)
  );

  fp_mul u_extension_x (
    .clk    (clk),
    .a      (ext_dx),
    .b      (inverse_length),
    .result (sg_vx)
  );

  fp_mul u_extension_y (
    .clk    (clk),
    .a      (ext_dy),
    .b      (inverse_length),
    .result (sg_vy)
  );

  // ====================================================================
  // Assertions
  // ====================================================================

  // Slots are issued at most every second cycle
  slot_spacing: assert property (@(posedge clk) disable iff (rst) !(vx_valid && $past(vx_valid)));

endmodule
