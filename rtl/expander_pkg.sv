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
  // vo_valid to the side-ring write. The join sum holds one stage for the
  // y component, which runs one cycle behind x through the shared
  // operators. Every bench run compares the measured latency with this
  // constant.
  localparam int PACKER_WRITE_LATENCY = 2;
  localparam int VERTEX_LATENCY       = 2
                                        + (1 + FP_FROM_INT_LATENCY + FP_MUL_LATENCY + FP_ADD_LATENCY
                                           + FP_RSQRT_LATENCY + FP_MUL_LATENCY)
                                        + (3 + FP_MUL_LATENCY + 2 * FP_ADD_LATENCY + FP_DIV_LATENCY
                                           + FP_MUL_LATENCY + FP_TO_GRID_LATENCY)
                                        + PACKER_WRITE_LATENCY;

  // Record queue: records received whole and not yet issued, with the
  // one being received. An arc holds a place but no issue cycle, so both
  // depths are set by a 256-point record received at full rate, with its
  // write stalls, behind two-point records with an arc after each.
  localparam int QUEUE_DEPTH     = 105;
  localparam int ARC_QUEUE_DEPTH = 52;

  // Records in order that the output packer has not started yet, at
  // most ORDER_PATHS of them paths and ORDER_ARCS arcs. A path enters at
  // its first vertex issue and an arc at its hand-off to the arc unit.
  // Paths of two vertices issued while a path of 256 is emitted keep up
  // to 97 paths in the order, and an arc after each of them as many arcs.
  localparam int ORDER_PATHS = 97;
  localparam int ORDER_ARCS  = 97;
  localparam int ORDER_DEPTH = ORDER_PATHS + ORDER_ARCS;

  // Arc records handed off while the arc unit's command register is full
  localparam int ARC_WAIT_DEPTH = 6;

  // Left-ring words: path left sides in the lower 192 addresses of the
  // two left macros, arc points in the upper 64
  localparam int PATH_LEFT_WORDS = 384;
  localparam int ARC_RING_WORDS  = 128;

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
