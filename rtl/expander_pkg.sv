// ----------------------------------------------------------------------
// expander_pkg.sv: shared constants of the expander
// ----------------------------------------------------------------------

package expander_pkg;

  // Operator depths
  localparam int FP_ADD_LATENCY      = 2;
  localparam int FP_MUL_LATENCY      = 3;
  localparam int FP_DIV_LATENCY      = 9;
  localparam int FP_FROM_INT_LATENCY = 2;
  localparam int FP_RSQRT_LATENCY    = 9;
  localparam int FP_TO_GRID_LATENCY  = 2;

  // Vertex latency: two cycles from the point-ring read to vx_valid, the
  // segment and join stage sums (as in segment_unit and join_unit), and
  // vo_valid to the side-ring write. Every bench run compares the measured
  // latency with this constant.
  localparam int PACKER_WRITE_LATENCY = 2;
  localparam int VERTEX_LATENCY       = 2
                                        + (1 + FP_FROM_INT_LATENCY + FP_MUL_LATENCY + FP_ADD_LATENCY
                                           + FP_RSQRT_LATENCY + FP_MUL_LATENCY)
                                        + (2 + FP_MUL_LATENCY + 2 * FP_ADD_LATENCY + FP_DIV_LATENCY
                                           + FP_MUL_LATENCY + FP_TO_GRID_LATENCY)
                                        + PACKER_WRITE_LATENCY;

  // Binary32 constants
  localparam logic [31:0] FP_ZERO      = 32'h0000_0000;
  localparam logic [31:0] FP_HALF      = 32'h3F00_0000;
  localparam logic [31:0] FP_ONE       = 32'h3F80_0000;
  localparam logic [31:0] FP_ONE_HALF  = 32'h3FC0_0000;
  localparam logic [31:0] FP_TWO       = 32'h4000_0000;
  localparam logic [31:0] FP_EIGHT     = 32'h4100_0000;
  localparam logic [31:0] FP_QNAN      = 32'h7FC0_0000;
  localparam logic [31:0] FP_POS_INF   = 32'h7F80_0000;

endpackage
