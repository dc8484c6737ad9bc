// ----------------------------------------------------------------------
// expander.sv: curvilinear path and circle expander, top level
// ----------------------------------------------------------------------

module expander
  import expander_pkg::VERTEX_LATENCY;
#(
  parameter int ARC_LANES = 1
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // Input stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Words each side ring must have free before a vertex slot issues. A
  // slot is counted in the free words about VERTEX_LATENCY + 2 cycles
  // after it issues, at one slot every two cycles and at most one word
  // a side per slot, plus the registered room flag.
  localparam int ISSUE_ROOM_WORDS = VERTEX_LATENCY / 2 + 5;

  localparam logic [1:0] KIND_END = 2'd2;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ====================================================================
  // Resets and clock gates
  // ====================================================================

  logic rst;
  logic cfg_rst;
  logic cfg_core_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // The core reset seen from the register port side
  reset_sync u_core_reset_cfg (
    .clk       (cfg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (cfg_core_rst)
  );

  logic issue_busy;
  logic datapath_clk;
  logic setup_clock_enable;
  logic setup_clk;
  logic lane_clock_enable;
  logic lane_clk;

  // The issuer stays busy from a record's first slot until its end vertex
  // leaves the join unit, which covers every vertex in the datapath.
  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (issue_busy || rst),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // The arc set-up's clock stops while its result waits for the lanes.
  // setup_clock_enable and lane_clock_enable already include the reset.
  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ====================================================================
  // Input side
  // ====================================================================

  logic [9:0]       ring_release;
  logic [3:0]       ring_wr_en;
  logic [3:0][6:0]  ring_wr_addr;
  logic [3:0][63:0] ring_wr_data;
  logic [3:0]       ring_rd_en;
  logic [3:0][6:0]  ring_rd_addr;
  logic [3:0][63:0] ring_rd_data;

  logic             rq_valid;
  logic             rq_kind;
  logic             rq_mode;
  logic [8:0]       rq_count;
  logic [31:0]      rq_word0;
  logic [31:0]      rq_word1;
  logic [31:0]      rq_word2;
  logic [31:0]      rq_word3;
  logic [31:0]      rq_word4;
  logic [31:0]      rq_word5;
  logic             rq_pop;

  logic             ev_record_in;
  logic             ev_dropped;
  logic             ev_rejected;
  logic             ev_input_wait;
  logic             reader_busy;

  record_reader u_record_reader (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .ring_rd_en    (ring_rd_en),
    .ring_release  (ring_release),
    .ring_wr_en    (ring_wr_en),
    .ring_wr_addr  (ring_wr_addr),
    .ring_wr_data  (ring_wr_data),
    .rq_valid      (rq_valid),
    .rq_kind       (rq_kind),
    .rq_mode       (rq_mode),
    .rq_count      (rq_count),
    .rq_word0      (rq_word0),
    .rq_word1      (rq_word1),
    .rq_word2      (rq_word2),
    .rq_word3      (rq_word3),
    .rq_word4      (rq_word4),
    .rq_word5      (rq_word5),
    .rq_pop        (rq_pop),
    .ev_record_in  (ev_record_in),
    .ev_dropped    (ev_dropped),
    .ev_rejected   (ev_rejected),
    .ev_input_wait (ev_input_wait),
    .busy          (reader_busy)
  );

  // Point ring: macro m holds positions with {position[8], position[0]} = m
  for (genvar m = 0; m < 4; m++) begin : g_point_buffer
    point_buffer u_point_buffer (
      .clk        (clk),
      .read_en    (ring_rd_en[m]),
      .read_addr  (ring_rd_addr[m]),
      .write_en   (ring_wr_en[m]),
      .write_addr (ring_wr_addr[m]),
      .write_data (ring_wr_data[m]),
      .read_data  (ring_rd_data[m])
    );
  end

  // ====================================================================
  // Vertex issue
  // ====================================================================

  logic        issue_room;
  logic        vertex_retire;
  logic [9:0]  left_free_words;
  logic [9:0]  right_free_words;
  logic [9:0]  arc_free_words;

  logic        vx_valid;
  logic [31:0] vx_ax;
  logic [31:0] vx_ay;
  logic [31:0] vx_bx;
  logic [31:0] vx_by;
  logic [1:0]  vx_kind;
  logic [2:0]  vx_tag;
  logic [7:0]  vx_stamp;

  logic        prm_we;
  logic [1:0]  prm_tag;
  logic [31:0] prm_hw;
  logic [31:0] prm_es;
  logic [31:0] prm_ee;
  logic        join_prm_we;
  logic [2:0]  join_prm_tag;
  logic [31:0] join_prm_hw2;
  logic [31:0] join_prm_l2;
  logic        join_prm_mode;

  logic        arc_valid;
  logic        arc_ready;
  logic [31:0] arc_cx;
  logic [31:0] arc_cy;
  logic [31:0] arc_r;
  logic [31:0] arc_a0;
  logic [31:0] arc_s;
  logic [31:0] arc_e;
  logic        arc_done;

  logic        ord_valid;
  logic        ord_kind;
  logic        ord_ready;
  logic [7:0]  cycle_stamp;
  logic        ev_vertex_issue;

  logic        vo_valid;
  logic [1:0]  vo_kind;

  // Room flag registered, because the rings sit at the far side of the die
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_room <= 1'b0;
    end else begin
      issue_room <= (left_free_words >= 10'(ISSUE_ROOM_WORDS))
                    && (right_free_words >= 10'(ISSUE_ROOM_WORDS));
    end
  end

  assign vertex_retire = vo_valid && (vo_kind == KIND_END);

  vertex_issue u_vertex_issue (
    .clk             (clk),
    .rst             (rst),
    .rq_valid        (rq_valid),
    .rq_kind         (rq_kind),
    .rq_mode         (rq_mode),
    .rq_count        (rq_count),
    .rq_word0        (rq_word0),
    .rq_word1        (rq_word1),
    .rq_word2        (rq_word2),
    .rq_word3        (rq_word3),
    .rq_word4        (rq_word4),
    .rq_word5        (rq_word5),
    .rq_pop          (rq_pop),
    .ring_release    (ring_release),
    .ring_rd_en      (ring_rd_en),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_data    (ring_rd_data),
    .issue_room      (issue_room),
    .vertex_retire   (vertex_retire),
    .vx_valid        (vx_valid),
    .vx_ax           (vx_ax),
    .vx_ay           (vx_ay),
    .vx_bx           (vx_bx),
    .vx_by           (vx_by),
    .vx_kind         (vx_kind),
    .vx_tag          (vx_tag),
    .vx_stamp        (vx_stamp),
    .prm_we          (prm_we),
    .prm_tag         (prm_tag),
    .prm_hw          (prm_hw),
    .prm_es          (prm_es),
    .prm_ee          (prm_ee),
    .join_prm_we     (join_prm_we),
    .join_prm_tag    (join_prm_tag),
    .join_prm_hw2    (join_prm_hw2),
    .join_prm_l2     (join_prm_l2),
    .join_prm_mode   (join_prm_mode),
    .arc_valid       (arc_valid),
    .arc_ready       (arc_ready),
    .arc_cx          (arc_cx),
    .arc_cy          (arc_cy),
    .arc_r           (arc_r),
    .arc_a0          (arc_a0),
    .arc_s           (arc_s),
    .arc_e           (arc_e),
    .arc_done        (arc_done),
    .ord_valid       (ord_valid),
    .ord_kind        (ord_kind),
    .ord_ready       (ord_ready),
    .cycle_stamp     (cycle_stamp),
    .ev_vertex_issue (ev_vertex_issue),
    .busy            (issue_busy)
  );

  // ====================================================================
  // Vertex datapath (gated clock)
  // ====================================================================

  logic        sg_valid;
  logic [1:0]  sg_kind;
  logic [2:0]  sg_tag;
  logic [7:0]  sg_stamp;
  logic [31:0] sg_px;
  logic [31:0] sg_py;
  logic [31:0] sg_tx;
  logic [31:0] sg_ty;
  logic [31:0] sg_vx;
  logic [31:0] sg_vy;
  logic [31:0] sg_sq;

  segment_unit u_segment_unit (
    .clk      (datapath_clk),
    .rst      (rst),
    .vx_valid (vx_valid),
    .vx_ax    (vx_ax),
    .vx_ay    (vx_ay),
    .vx_bx    (vx_bx),
    .vx_by    (vx_by),
    .vx_kind  (vx_kind),
    .vx_tag   (vx_tag),
    .vx_stamp (vx_stamp),
    .prm_we   (prm_we),
    .prm_tag  (prm_tag),
    .prm_hw   (prm_hw),
    .prm_es   (prm_es),
    .prm_ee   (prm_ee),
    .sg_valid (sg_valid),
    .sg_kind  (sg_kind),
    .sg_tag   (sg_tag),
    .sg_stamp (sg_stamp),
    .sg_px    (sg_px),
    .sg_py    (sg_py),
    .sg_tx    (sg_tx),
    .sg_ty    (sg_ty),
    .sg_vx    (sg_vx),
    .sg_vy    (sg_vy),
    .sg_sq    (sg_sq)
  );

  logic [7:0]  vo_stamp;
  logic [1:0]  vo_left_count;
  logic [31:0] vo_left0_x;
  logic [31:0] vo_left0_y;
  logic [31:0] vo_left1_x;
  logic [31:0] vo_left1_y;
  logic [1:0]  vo_right_count;
  logic [31:0] vo_right0_x;
  logic [31:0] vo_right0_y;
  logic [31:0] vo_right1_x;
  logic [31:0] vo_right1_y;
  logic [3:0]  vo_clamped;

  join_unit u_join_unit (
    .clk            (datapath_clk),
    .rst            (rst),
    .prm_we         (join_prm_we),
    .prm_tag        (join_prm_tag),
    .prm_hw2        (join_prm_hw2),
    .prm_l2         (join_prm_l2),
    .prm_mode       (join_prm_mode),
    .sg_valid       (sg_valid),
    .sg_kind        (sg_kind),
    .sg_tag         (sg_tag),
    .sg_stamp       (sg_stamp),
    .sg_px          (sg_px),
    .sg_py          (sg_py),
    .sg_tx          (sg_tx),
    .sg_ty          (sg_ty),
    .sg_vx          (sg_vx),
    .sg_vy          (sg_vy),
    .sg_sq          (sg_sq),
    .vo_valid       (vo_valid),
    .vo_kind        (vo_kind),
    .vo_stamp       (vo_stamp),
    .vo_left_count  (vo_left_count),
    .vo_left0_x     (vo_left0_x),
    .vo_left0_y     (vo_left0_y),
    .vo_left1_x     (vo_left1_x),
    .vo_left1_y     (vo_left1_y),
    .vo_right_count (vo_right_count),
    .vo_right0_x    (vo_right0_x),
    .vo_right0_y    (vo_right0_y),
    .vo_right1_x    (vo_right1_x),
    .vo_right1_y    (vo_right1_y),
    .vo_clamped     (vo_clamped)
  );

  // ====================================================================
  // Arc unit (lanes on a gated clock)
  // ====================================================================

  logic        ah_valid;
  logic        ah_reject;
  logic [16:0] ah_points;
  logic        ao_valid;
  logic [1:0]  ao_count;
  logic [31:0] ao_p0_x;
  logic [31:0] ao_p0_y;
  logic [31:0] ao_p1_x;
  logic [31:0] ao_p1_y;
  logic        ao_last;
  logic [3:0]  ao_clamped;
  logic [1:0]  ev_arc_points;
  logic        arc_busy;

  /* verilator lint_off PINCONNECTEMPTY */
  arc_unit #(
    .ARC_LANES (ARC_LANES)
  ) u_arc_unit (
    .clk                (clk),
    .rst                (rst),
    .setup_clk          (setup_clk),
    .lane_clk           (lane_clk),
    .arc_valid          (arc_valid),
    .arc_ready          (arc_ready),
    .arc_cx             (arc_cx),
    .arc_cy             (arc_cy),
    .arc_r              (arc_r),
    .arc_a0             (arc_a0),
    .arc_s              (arc_s),
    .arc_e              (arc_e),
    .vertex_read        (ev_vertex_issue),
    .ah_valid           (ah_valid),
    .ah_reject          (ah_reject),
    .ah_points          (ah_points),
    .ao_valid           (ao_valid),
    .ao_count           (ao_count),
    .ao_p0_x            (ao_p0_x),
    .ao_p0_y            (ao_p0_y),
    .ao_p1_x            (ao_p1_x),
    .ao_p1_y            (ao_p1_y),
    .ao_last            (ao_last),
    .ao_clamped         (ao_clamped),
    .arc_free_words     (arc_free_words),
    .ev_arc_points      (ev_arc_points),
    .arc_done           (arc_done),
    .arc_busy           (arc_busy),
    .arc_idle           (),
    .setup_clock_enable (setup_clock_enable),
    .lane_clock_enable  (lane_clock_enable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ====================================================================
  // Output packer
  // ====================================================================

  logic       ev_record_out;
  logic       ev_output_stall;
  logic [4:0] ev_clamped;
  logic       ev_latency_valid;
  logic [7:0] ev_latency;
  logic       packer_busy;

  output_packer #(
    .ARC_LANES (ARC_LANES)
  ) u_output_packer (
    .clk              (clk),
    .rst              (rst),
    .vo_valid         (vo_valid),
    .vo_kind          (vo_kind),
    .vo_stamp         (vo_stamp),
    .vo_left_count    (vo_left_count),
    .vo_left0_x       (vo_left0_x),
    .vo_left0_y       (vo_left0_y),
    .vo_left1_x       (vo_left1_x),
    .vo_left1_y       (vo_left1_y),
    .vo_right_count   (vo_right_count),
    .vo_right0_x      (vo_right0_x),
    .vo_right0_y      (vo_right0_y),
    .vo_right1_x      (vo_right1_x),
    .vo_right1_y      (vo_right1_y),
    .vo_clamped       (vo_clamped),
    .ah_valid         (ah_valid),
    .ah_reject        (ah_reject),
    .ah_points        (ah_points),
    .ao_valid         (ao_valid),
    .ao_count         (ao_count),
    .ao_p0_x          (ao_p0_x),
    .ao_p0_y          (ao_p0_y),
    .ao_p1_x          (ao_p1_x),
    .ao_p1_y          (ao_p1_y),
    .ao_last          (ao_last),
    .ao_clamped       (ao_clamped),
    .ord_valid        (ord_valid),
    .ord_kind         (ord_kind),
    .ord_ready        (ord_ready),
    .left_free_words  (left_free_words),
    .right_free_words (right_free_words),
    .arc_free_words   (arc_free_words),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (m_axis_tready),
    .cycle_stamp      (cycle_stamp),
    .ev_record_out    (ev_record_out),
    .ev_output_stall  (ev_output_stall),
    .ev_clamped       (ev_clamped),
    .ev_latency_valid (ev_latency_valid),
    .ev_latency       (ev_latency),
    .busy             (packer_busy)
  );

  // ====================================================================
  // Register block
  // ====================================================================

  logic [1:0] ev_records_rejected;

  // Parameter checks in the reader and the chord limit in the arc unit
  // can reject a record each in the same cycle.
  assign ev_records_rejected = {1'b0, ev_rejected} + {1'b0, ah_valid && ah_reject};

  reg_block #(
    .ARC_LANES      (ARC_LANES),
    .VERTEX_LATENCY (VERTEX_LATENCY)
  ) u_reg_block (
    .clk                (clk),
    .rst                (rst),
    .cfg_clk            (cfg_clk),
    .cfg_rst            (cfg_rst),
    .cfg_core_rst       (cfg_core_rst),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .ev_record_in       (ev_record_in),
    .ev_record_out      (ev_record_out),
    .ev_record_dropped  (ev_dropped),
    .ev_record_rejected (ev_records_rejected),
    .ev_clamped         (ev_clamped),
    .ev_vertex          (ev_vertex_issue),
    .ev_arc_points      (ev_arc_points),
    .ev_latency_valid   (ev_latency_valid),
    .ev_latency         (ev_latency),
    .ev_output_stall    (ev_output_stall),
    .ev_input_wait      (ev_input_wait),
    .status_records     (reader_busy || issue_busy || arc_busy || packer_busy),
    .status_arc_busy    (arc_busy)
  );

endmodule
