// ----------------------------------------------------------------------
// input_side_tb.sv: testbench of reader, issuer and point ring
// ----------------------------------------------------------------------

module input_side_tb;

  localparam int MAX_BEATS     = 8192;
  localparam int RETIRE_DELAY  = 44;
  localparam int TIMEOUT       = 400000;

  // Beat line: [127:0] data, [128] tlast, [129] tuser, [130] wait for idle
  // first, [131] core reset first, [132] that reset one cycle long,
  // [143:136] idle cycles before the beat
  logic [159:0] stimulus [MAX_BEATS];

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic [127:0]      s_axis_tdata;
  logic              s_axis_tvalid;
  logic              s_axis_tlast;
  logic              s_axis_tuser;
  logic              s_axis_tready;

  logic [9:0]        ring_release;
  logic [3:0]        ring_wr_en;
  logic [3:0][6:0]   ring_wr_addr;
  logic [3:0][63:0]  ring_wr_data;
  logic [3:0]        ring_rd_en;
  logic [3:0][6:0]   ring_rd_addr;
  logic [3:0][63:0]  ring_rd_data;

  logic              rq_valid;
  logic              rq_kind;
  logic              rq_mode;
  logic [8:0]        rq_count;
  logic [31:0]       rq_word0;
  logic [31:0]       rq_word1;
  logic [31:0]       rq_word2;
  logic [31:0]       rq_word3;
  logic [31:0]       rq_word4;
  logic [31:0]       rq_word5;
  logic              rq_pop;

  logic              ev_record_in;
  logic              ev_dropped;
  logic              ev_rejected;
  logic              reader_busy;

  logic              issue_room;
  logic              vertex_retire;
  logic              vx_valid;
  logic [31:0]       vx_ax;
  logic [31:0]       vx_ay;
  logic [31:0]       vx_bx;
  logic [31:0]       vx_by;
  logic [1:0]        vx_kind;
  logic [2:0]        vx_tag;
  logic [7:0]        vx_stamp;
  logic              prm_we;
  logic [1:0]        prm_tag;
  logic [31:0]       prm_hw;
  logic [31:0]       prm_es;
  logic [31:0]       prm_ee;
  logic              join_prm_we;
  logic [2:0]        join_prm_tag;
  logic [31:0]       join_prm_hw2;
  logic [31:0]       join_prm_l2;
  logic              join_prm_mode;
  logic              arc_valid;
  logic              arc_ready;
  logic [31:0]       arc_cx;
  logic [31:0]       arc_cy;
  logic [31:0]       arc_r;
  logic [31:0]       arc_a0;
  logic [31:0]       arc_s;
  logic [31:0]       arc_e;
  logic              arc_done;
  logic              ord_valid;
  logic              ord_kind;
  logic              ord_ready;
  logic [7:0]        cycle_stamp;
  logic              ev_vertex_issue;
  logic              issue_busy;

  record_reader u_reader (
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
    .busy          (reader_busy)
  );

  vertex_issue u_issue (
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

  for (genvar m = 0; m < 4; m++) begin : g_ring
    point_buffer u_buffer (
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
  // Downstream models
  // ====================================================================

  int          cycle;
  logic [31:0] lfsr;
  logic [RETIRE_DELAY-1:0] retire_line;
  int          workload_slots;
  int          slots_seen;
  int          arcs_held;
  int          arc_done_at [2];
  logic        arc_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end

  // End vertices leave the join unit a fixed time after vx_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_line <= '0;
    end else begin
      retire_line <= {retire_line[RETIRE_DELAY-2:0], vx_valid && (vx_kind == 2'd2)};
    end
  end

  assign vertex_retire = retire_line[RETIRE_DELAY-1];

  // The packer stops taking records for a while at each record number
  // given in +hold_paths, +hold_order and +hold_arcs: the fourth of a run
  // of two-point paths after the workload, which fills the order's path
  // places and then the record queue, the first of a run of paths
  // followed by arcs, which fills the whole order, and the fourth of a
  // run of arcs, which fills the arc places.
  int records_pushed;
  int order_hold;
  int holds [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_hold     <= 0;
      records_pushed <= 0;
    end else begin
      if (prm_we || (arc_valid && arc_ready)) begin
        records_pushed <= records_pushed + 1;
      end
      if (((records_pushed == holds[0]) || (records_pushed == holds[1]) || (records_pushed == holds[2]))
          && (prm_we || (arc_valid && arc_ready))) begin
        order_hold <= 4000;
      end else if (order_hold != 0) begin
        order_hold <= order_hold - 1;
      end
    end
  end

  // Full rate during the workload, random stalls afterwards
  assign issue_room = (slots_seen < workload_slots) || (lfsr[4:2] != 3'd0);
  assign ord_ready  = (lfsr[7:6] != 2'd0) && (order_hold == 0);
  assign arc_due    = (arcs_held != 0) && (cycle == arc_done_at[0]);
  assign arc_ready  = (arcs_held < 2) && lfsr[9] && !arc_due;

  // Arc unit: at most two records, each done 20 to 51 cycles after hand-off
  always_ff @(posedge clk) begin
    if (rst) begin
      arcs_held <= 0;
      arc_done  <= 1'b0;
    end else begin
      arc_done <= 1'b0;
      if (arc_valid && arc_ready) begin
        if (arcs_held == 0) begin
          arc_done_at[0] <= cycle + 20 + int'(lfsr[14:10]);
        end else begin
          arc_done_at[1] <= arc_done_at[0] + 2 + int'(lfsr[14:10]);
        end
      end
      if (arc_due) begin
        arc_done       <= 1'b1;
        arc_done_at[0] <= arc_done_at[1];
      end
      arcs_held <= arcs_held + ((arc_valid && arc_ready) ? 1 : 0) - (arc_due ? 1 : 0);
    end
  end

  // ====================================================================
  // Monitors
  // ====================================================================

  int   log_file;
  logic rst_seen;

  // Ready is a plain register, so it falls one edge into the reset
  always_ff @(posedge clk) begin
    rst_seen <= rst;
    if (rst && rst_seen && s_axis_tready) begin
      $fdisplay(log_file, "X %0d tready_in_reset", cycle);
    end
    if (!rst) begin
      if (s_axis_tvalid && s_axis_tready) begin
        $fdisplay(log_file, "B %0d", cycle);
      end
      if (vx_valid) begin
        slots_seen <= slots_seen + 1;
        $fdisplay(log_file, "V %0d %08x %08x %08x %08x %0d %0d %0d", cycle, vx_ax, vx_ay, vx_bx, vx_by, vx_kind, vx_tag, vx_stamp);
      end
      if (prm_we) begin
        $fdisplay(log_file, "P %0d %0d %08x %08x %08x", cycle, prm_tag, prm_hw, prm_es, prm_ee);
      end
      if (join_prm_we) begin
        $fdisplay(log_file, "J %0d %0d %08x %08x %0d", cycle, join_prm_tag, join_prm_hw2, join_prm_l2, join_prm_mode);
      end
      if (arc_valid && arc_ready) begin
        $fdisplay(log_file, "A %0d %08x %08x %08x %08x %08x %08x", cycle, arc_cx, arc_cy, arc_r, arc_a0, arc_s, arc_e);
      end
      // Arc held at the head with the stub ready
      if (rq_valid && rq_kind && arc_ready && !arc_valid) begin
        $fdisplay(log_file, "H %0d", cycle);
      end
      if (arc_done) begin
        $fdisplay(log_file, "D %0d", cycle);
      end
      if (vertex_retire) begin
        $fdisplay(log_file, "I %0d", cycle);
      end
      if (ord_valid && ord_ready) begin
        $fdisplay(log_file, "O %0d %0d", cycle, ord_kind);
      end
      if (ev_record_in) begin
        $fdisplay(log_file, "E %0d record_in", cycle);
      end
      if (ev_dropped) begin
        $fdisplay(log_file, "E %0d dropped", cycle);
      end
      if (ev_rejected) begin
        $fdisplay(log_file, "E %0d rejected", cycle);
      end
      if (ev_vertex_issue) begin
        $fdisplay(log_file, "E %0d vertex_issue", cycle);
      end
      if (cycle_stamp != cycle[7:0]) begin
        $fdisplay(log_file, "X %0d cycle_stamp", cycle);
      end
    end
  end

  // Coverage of the stall conditions
  int cover_ring_full;
  int cover_queue_full;
  int cover_arc_queue_full;
  int cover_deep_flight;
  int cover_order_full;
  int cover_path_order_full;
  int cover_arc_order_full;
  int cover_room_stall;
  int cover_two_arcs;
  int cover_reset_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      if (s_axis_tvalid && s_axis_tready) begin
        cover_reset_take <= cover_reset_take + 1;
      end
    end else begin
      if ((u_reader.state == u_reader.ST_POINTS) && u_reader.beat_valid && !u_reader.ring_space) begin
        cover_ring_full <= cover_ring_full + 1;
      end
      if (u_reader.beat_valid && u_reader.beat_user && u_reader.queue_full) begin
        cover_queue_full <= cover_queue_full + 1;
      end
      if (u_reader.beat_valid && u_reader.beat_user && u_reader.arc_header && u_reader.arc_queue_full
          && !u_reader.queue_full) begin
        cover_arc_queue_full <= cover_arc_queue_full + 1;
      end
      if (u_issue.paths_in_flight > 4'd8) begin
        cover_deep_flight <= cover_deep_flight + 1;
      end
      if (rq_valid && !u_issue.order_space) begin
        cover_order_full <= cover_order_full + 1;
      end
      if (rq_valid && !rq_kind && u_issue.order_space
          && (u_issue.order_paths == u_issue.PATH_BITS'(expander_pkg::ORDER_PATHS))) begin
        cover_path_order_full <= cover_path_order_full + 1;
      end
      if (u_issue.arc_head && u_issue.order_space && !u_issue.order_room) begin
        cover_arc_order_full <= cover_arc_order_full + 1;
      end
      if (u_issue.current_active && !issue_room) begin
        cover_room_stall <= cover_room_stall + 1;
      end
      if (arcs_held == 2) begin
        cover_two_arcs <= cover_two_arcs + 1;
      end
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  string beat_path;
  string log_path;
  int    beat_count;
  int    idle_run;

  always_ff @(posedge clk) begin
    if (reader_busy || issue_busy || (arcs_held != 0) || (retire_line != '0)) begin
      idle_run <= 0;
    end else begin
      idle_run <= idle_run + 1;
    end
  end

  // Inputs change at the falling edge, half a cycle clear of the
  // sampling edge, so the driver and the design never race.
  task automatic core_reset(input int length);
    rst = 1'b1;

    // A path header offered in the first reset cycle, while ready is
    // still high, must be lost with the reset
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = {32'd0, 32'h4000_0000, 32'h4080_0000, 32'h0004_C501};
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b1;
    @(negedge clk);
    s_axis_tvalid = 1'b0;

    repeat (length - 1) @(negedge clk);
    rst = 1'b0;
    $fdisplay(log_file, "R");
  endtask

  initial begin
    if (!$value$plusargs("beats=%s", beat_path)) begin
      $fatal(1, "missing +beats");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "missing +log");
    end
    if (!$value$plusargs("count=%d", beat_count)) begin
      $fatal(1, "missing +count");
    end
    if (!$value$plusargs("workload=%d", workload_slots)) begin
      workload_slots = 0;
    end
    if (!$value$plusargs("hold_paths=%d", holds[0]) || !$value$plusargs("hold_order=%d", holds[1])
        || !$value$plusargs("hold_arcs=%d", holds[2])) begin
      $fatal(1, "missing +hold_paths, +hold_order or +hold_arcs");
    end
    $readmemh(beat_path, stimulus);
    log_file   = $fopen(log_path, "w");
    lfsr       = 32'h1234_5679;
    cover_ring_full  = 0;
    cover_queue_full = 0;
    cover_arc_queue_full = 0;
    cover_deep_flight    = 0;
    cover_order_full     = 0;
    cover_path_order_full = 0;
    cover_arc_order_full  = 0;
    cover_room_stall = 0;
    cover_two_arcs   = 0;
    cover_reset_take = 0;
    slots_seen = 0;
    idle_run   = 0;

    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    repeat (30) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int i = 0; i < beat_count; i++) begin
      if (stimulus[i][130]) begin
        while (idle_run < 20) @(negedge clk);
      end
      if (stimulus[i][131]) begin
        core_reset(stimulus[i][132] ? 1 : 8);
      end
      repeat (int'(stimulus[i][143:136])) @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = stimulus[i][127:0];
      s_axis_tlast  = stimulus[i][128];
      s_axis_tuser  = stimulus[i][129];
      while (!s_axis_tready) @(negedge clk);
      @(negedge clk);
      s_axis_tvalid = 1'b0;
    end

    @(posedge clk);
    while (idle_run < 200) begin
      @(posedge clk);
      if (cycle > TIMEOUT) begin
        $fdisplay(log_file, "X %0d timeout", cycle);
        break;
      end
    end
    $fdisplay(log_file, "C ring_full %0d", cover_ring_full);
    $fdisplay(log_file, "C queue_full %0d", cover_queue_full);
    $fdisplay(log_file, "C arc_queue_full %0d", cover_arc_queue_full);
    $fdisplay(log_file, "C deep_flight %0d", cover_deep_flight);
    $fdisplay(log_file, "C order_full %0d", cover_order_full);
    $fdisplay(log_file, "C path_order_full %0d", cover_path_order_full);
    $fdisplay(log_file, "C arc_order_full %0d", cover_arc_order_full);
    $fdisplay(log_file, "C room_stall %0d", cover_room_stall);
    $fdisplay(log_file, "C two_arcs %0d", cover_two_arcs);
    $fdisplay(log_file, "C reset_take %0d", cover_reset_take);
    $fdisplay(log_file, "END %0d", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
