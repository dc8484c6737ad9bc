// ----------------------------------------------------------------------
// arc_tb.sv: arc unit bench top, one and two lanes
// ----------------------------------------------------------------------

module arc_tb (
  input  logic        clk,
  input  logic [1:0]  rst,

  input  logic [1:0]  arc_valid,
  output logic [1:0]  arc_ready,
  input  logic [31:0] arc_cx,
  input  logic [31:0] arc_cy,
  input  logic [31:0] arc_r,
  input  logic [31:0] arc_a0,
  input  logic [31:0] arc_s,
  input  logic [31:0] arc_e,
  input  logic [31:0] arc_cx_2,
  input  logic [31:0] arc_cy_2,
  input  logic [31:0] arc_r_2,
  input  logic [31:0] arc_a0_2,
  input  logic [31:0] arc_s_2,
  input  logic [31:0] arc_e_2,

  input  logic [1:0]  vertex_read,

  output logic [1:0]  ah_valid,
  output logic [1:0]  ah_reject,
  output logic [16:0] ah_points,
  output logic [16:0] ah_points_2,

  output logic [1:0]  ao_valid,
  output logic [1:0]  ao_last,
  output logic [1:0]  ao_count,
  output logic [1:0]  ao_count_2,
  output logic [3:0]  ao_clamped,
  output logic [3:0]  ao_clamped_2,
  output logic [31:0] ao_p0_x,
  output logic [31:0] ao_p0_y,
  output logic [31:0] ao_p1_x,
  output logic [31:0] ao_p1_y,
  output logic [31:0] ao_p0_x_2,
  output logic [31:0] ao_p0_y_2,
  output logic [31:0] ao_p1_x_2,
  output logic [31:0] ao_p1_y_2,
  input  logic [9:0]  arc_free_words,
  input  logic [9:0]  arc_free_words_2,

  output logic [1:0]  ev_arc_points,
  output logic [1:0]  ev_arc_points_2,
  output logic [1:0]  arc_done,
  output logic [1:0]  arc_busy,
  output logic [1:0]  arc_idle,
  output logic [1:0]  lane_clock_enable
);

  // Clock gates, latch-based like the library cell
  logic [1:0] setup_clock_enable;
  logic [1:0] setup_latch;
  logic [1:0] enable_latch;
  logic       setup_clk_1;
  logic       setup_clk_2;
  logic       lane_clk_1;
  logic       lane_clk_2;

  always_latch begin
    if (!clk) begin
      setup_latch  = setup_clock_enable;
      enable_latch = lane_clock_enable;
    end
  end

  assign setup_clk_1 = clk & setup_latch[0];
  assign setup_clk_2 = clk & setup_latch[1];
  assign lane_clk_1  = clk & enable_latch[0];
  assign lane_clk_2  = clk & enable_latch[1];

  arc_unit #(.ARC_LANES(1)) u_one (
    .clk                (clk),
    .rst                (rst[0]),
    .setup_clk          (setup_clk_1),
    .lane_clk           (lane_clk_1),
    .arc_valid          (arc_valid[0]),
    .arc_ready          (arc_ready[0]),
    .arc_cx             (arc_cx),
    .arc_cy             (arc_cy),
    .arc_r              (arc_r),
    .arc_a0             (arc_a0),
    .arc_s              (arc_s),
    .arc_e              (arc_e),
    .vertex_read        (vertex_read[0]),
    .ah_valid           (ah_valid[0]),
    .ah_reject          (ah_reject[0]),
    .ah_points          (ah_points),
    .ao_valid           (ao_valid[0]),
    .ao_count           (ao_count),
    .ao_p0_x            (ao_p0_x),
    .ao_p0_y            (ao_p0_y),
    .ao_p1_x            (ao_p1_x),
    .ao_p1_y            (ao_p1_y),
    .ao_last            (ao_last[0]),
    .ao_clamped         (ao_clamped),
    .arc_free_words     (arc_free_words),
    .ev_arc_points      (ev_arc_points),
    .arc_done           (arc_done[0]),
    .arc_busy           (arc_busy[0]),
    .arc_idle           (arc_idle[0]),
    .setup_clock_enable (setup_clock_enable[0]),
    .lane_clock_enable  (lane_clock_enable[0])
  );

  arc_unit #(.ARC_LANES(2)) u_two (
    .clk                (clk),
    .rst                (rst[1]),
    .setup_clk          (setup_clk_2),
    .lane_clk           (lane_clk_2),
    .arc_valid          (arc_valid[1]),
    .arc_ready          (arc_ready[1]),
    .arc_cx             (arc_cx_2),
    .arc_cy             (arc_cy_2),
    .arc_r              (arc_r_2),
    .arc_a0             (arc_a0_2),
    .arc_s              (arc_s_2),
    .arc_e              (arc_e_2),
    .vertex_read        (vertex_read[1]),
    .ah_valid           (ah_valid[1]),
    .ah_reject          (ah_reject[1]),
    .ah_points          (ah_points_2),
    .ao_valid           (ao_valid[1]),
    .ao_count           (ao_count_2),
    .ao_p0_x            (ao_p0_x_2),
    .ao_p0_y            (ao_p0_y_2),
    .ao_p1_x            (ao_p1_x_2),
    .ao_p1_y            (ao_p1_y_2),
    .ao_last            (ao_last[1]),
    .ao_clamped         (ao_clamped_2),
    .arc_free_words     (arc_free_words_2),
    .ev_arc_points      (ev_arc_points_2),
    .arc_done           (arc_done[1]),
    .arc_busy           (arc_busy[1]),
    .arc_idle           (arc_idle[1]),
    .setup_clock_enable (setup_clock_enable[1]),
    .lane_clock_enable  (lane_clock_enable[1])
  );

endmodule
