// ----------------------------------------------------------------------
// packer_tb.sv: output packer and register block unit bench
// ----------------------------------------------------------------------

`timescale 1ps/100fs

module packer_tb;

  parameter int ARC_LANES = 1;

  localparam int BENCH_VERTEX_LATENCY = 46;
  localparam int WRITE_LATENCY        = 2;
  localparam int STAMP_OFFSET         = 40;
  localparam int ROOM                 = 6;
  localparam int LEFT_WORDS           = expander_pkg::PATH_LEFT_WORDS;
  localparam int RIGHT_WORDS          = 512;
  localparam int ARC_WORDS            = expander_pkg::ARC_RING_WORDS;

  localparam logic [1:0] KIND_START    = 2'd0;
  localparam logic [1:0] KIND_INTERIOR = 2'd1;
  localparam logic [1:0] KIND_END      = 2'd2;

  // ====================================================================
  // Clocks, resets, counts
  // ====================================================================

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always #416.5 clk = !clk;

  initial begin
    #1234;
    forever #2500 cfg_clk = !cfg_clk;
  end

  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rst;
  logic cfg_rst;
  logic cfg_core_rst;

  reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst(rst));
  reset_sync u_cfg_reset (.clk(cfg_clk), .rst_n(cfg_rst_n), .test_mode(1'b0), .rst(cfg_rst));
  reset_sync u_core_reset_cfg (.clk(cfg_clk), .rst_n(rst_n), .test_mode(1'b0), .rst(cfg_core_rst));

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %t: %s", $time, what);
    end
  endfunction

  // ====================================================================
  // Device under test
  // ====================================================================

  logic         vo_valid = 1'b0;
  logic [1:0]   vo_kind = 2'd0;
  logic [7:0]   vo_stamp = 8'd0;
  logic [1:0]   vo_left_count = 2'd0;
  logic [63:0]  vo_left0 = '0;
  logic [63:0]  vo_left1 = '0;
  logic [1:0]   vo_right_count = 2'd0;
  logic [63:0]  vo_right0 = '0;
  logic [63:0]  vo_right1 = '0;
  logic [3:0]   vo_clamped = 4'd0;
  logic         ah_valid = 1'b0;
  logic         ah_reject = 1'b0;
  logic [16:0]  ah_points = '0;
  logic         ao_valid = 1'b0;
  logic [1:0]   ao_count = 2'd0;
  logic [63:0]  ao_p0 = '0;
  logic [63:0]  ao_p1 = '0;
  logic         ao_last = 1'b0;
  logic [3:0]   ao_clamped = 4'd0;
  logic         ord_valid = 1'b0;
  logic         ord_kind = 1'b0;
  logic         ord_ready;
  logic [9:0]   left_free_words;
  logic [9:0]   right_free_words;
  logic [9:0]   arc_free_words;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready = 1'b1;
  logic         ev_record_out;
  logic [4:0]   ev_clamped;
  logic         ev_latency_valid;
  logic [7:0]   ev_latency;
  logic         packer_busy;

  output_packer #(.ARC_LANES(ARC_LANES)) u_packer (
    .clk              (clk),
    .rst              (rst),
    .vo_valid         (vo_valid),
    .vo_kind          (vo_kind),
    .vo_stamp         (vo_stamp),
    .vo_left_count    (vo_left_count),
    .vo_left0_x       (vo_left0[31:0]),
    .vo_left0_y       (vo_left0[63:32]),
    .vo_left1_x       (vo_left1[31:0]),
    .vo_left1_y       (vo_left1[63:32]),
    .vo_right_count   (vo_right_count),
    .vo_right0_x      (vo_right0[31:0]),
    .vo_right0_y      (vo_right0[63:32]),
    .vo_right1_x      (vo_right1[31:0]),
    .vo_right1_y      (vo_right1[63:32]),
    .vo_clamped       (vo_clamped),
    .ah_valid         (ah_valid),
    .ah_reject        (ah_reject),
    .ah_points        (ah_points),
    .ao_valid         (ao_valid),
    .ao_count         (ao_count),
    .ao_p0_x          (ao_p0[31:0]),
    .ao_p0_y          (ao_p0[63:32]),
    .ao_p1_x          (ao_p1[31:0]),
    .ao_p1_y          (ao_p1[63:32]),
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
    .ev_record_out    (ev_record_out),
    .ev_clamped       (ev_clamped),
    .ev_latency_valid (ev_latency_valid),
    .ev_latency       (ev_latency),
    .cycle_stamp      (cycle_count),
    .busy             (packer_busy)
  );

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        ev_record_in = 1'b0;
  logic        ev_record_dropped = 1'b0;
  logic [1:0]  ev_record_rejected = 2'd0;
  logic        status_arc_busy = 1'b0;
  logic [1:0]  arc_points_event;

  assign arc_points_event = ao_valid ? ao_count : 2'd0;

  reg_block #(.ARC_LANES(ARC_LANES), .VERTEX_LATENCY(BENCH_VERTEX_LATENCY)) u_regs (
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
    .ev_record_dropped  (ev_record_dropped),
    .ev_record_rejected (ev_record_rejected),
    .ev_clamped         (ev_clamped),
    .ev_vertex          (vo_valid),
    .ev_arc_points      (arc_points_event),
    .ev_latency_valid   (ev_latency_valid),
    .ev_latency         (ev_latency),
    .status_records     (packer_busy),
    .status_arc_busy    (status_arc_busy)
  );

  // ====================================================================
  // Reference and monitors
  // ====================================================================

  logic [129:0] expected [$];
  int           order_queue [$];
  logic [31:0]  expected_sequence = 0;
  logic [7:0]   cycle_count = 0;
  int unsigned  bench_cycle = 0;
  int           ready_percent = 100;

  // Totals since the last core reset
  int unsigned  sent_vertices = 0;
  int unsigned  sent_arc_points = 0;
  int unsigned  sent_clamped = 0;
  int unsigned  sent_records_in = 0;
  int unsigned  sent_rejected = 0;
  int unsigned  sent_dropped = 0;
  int unsigned  headers_out = 0;
  int unsigned  latency_events = 0;
  int unsigned  latency_errors = 0;
  int unsigned  clamped_seen = 0;
  int unsigned  record_out_events = 0;
  int unsigned  first_vertex_cycle = 0;
  int unsigned  last_vertex_cycle = 0;
  int unsigned  first_arc_cycle = 0;
  int unsigned  last_arc_cycle = 0;
  bit           vertex_seen = 0;
  bit           arc_seen = 0;

  // Per-record result of the output check
  bit           record_bad = 0;
  int           mismatches_printed = 0;
  bit           previous_valid = 0;
  bit           previous_ready = 0;
  logic [129:0] previous_word;
  bit           previous_rst = 1;
  bit           abort_traffic = 0;

  // Driver controls: the ring room a driver waits for, a path held before
  // its end vertex, an arc held before its header
  int           room = ROOM;
  bit           hold_end_vertex = 0;
  bit           path_waits_at_end = 0;
  bit           hold_arc_header = 0;
  bit           held_record_sent = 0;

  always @(posedge clk) begin
    if (rst) begin
      cycle_count <= 8'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
    bench_cycle <= bench_cycle + 1;
  end

  always @(posedge clk) begin
    #1;
    m_axis_tready = ($urandom_range(99) < ready_percent);
  end

  // Record order of the issuer
  always @(negedge clk) begin
    ord_valid = (order_queue.size() != 0);
    ord_kind  = (order_queue.size() != 0) ? (order_queue[0] != 0) : 1'b0;
  end

  always @(posedge clk) begin
    if (ord_valid && ord_ready) begin
      void'(order_queue.pop_front());
    end
  end

  // Output stream against the reference
  always @(posedge clk) begin
    logic [129:0] got;

    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (rst && m_axis_tvalid) begin
      check(0, "m_axis_tvalid high in reset");
    end
    if (!rst && previous_valid && !previous_ready && !previous_rst) begin
      if (!m_axis_tvalid || (got !== previous_word)) begin
        check(0, "output word changed before it was taken");
      end
    end
    if (!rst && m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        check(0, "output word with nothing expected");
      end else begin
        logic [129:0] want;
        want = expected.pop_front();
        if (got !== want) begin
          record_bad = 1;
          if (mismatches_printed < 8) begin
            mismatches_printed++;
            $display("  word %h_%h_%h, expected %h_%h_%h", got[129], got[128], got[127:0],
                     want[129], want[128], want[127:0]);
          end
        end
        if (want[128]) begin
          check(!record_bad, $sformatf("output record before sequence %0d", expected_sequence));
          record_bad = 0;
        end
      end
    end
    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_word  = got;
    previous_rst   = rst;
  end

  // Events from the packer
  always @(posedge clk) begin
    if (!rst) begin
      if (ev_latency_valid) begin
        latency_events++;
        if (ev_latency != 8'(STAMP_OFFSET + WRITE_LATENCY)) begin
          latency_errors++;
        end
      end
      clamped_seen += ev_clamped;
      record_out_events += ev_record_out;
      if (m_axis_tvalid && m_axis_tready && m_axis_tuser) begin
        headers_out++;
      end
      if (vo_valid) begin
        if (!vertex_seen) begin
          first_vertex_cycle = bench_cycle;
        end
        vertex_seen = 1;
        last_vertex_cycle = bench_cycle;
      end
      if (ao_valid) begin
        if (!arc_seen) begin
          first_arc_cycle = bench_cycle;
        end
        arc_seen = 1;
        last_arc_cycle = bench_cycle;
      end
    end
  end

  // Left macro inputs and free counts. A point in the input stage counts
  // as a word although it may complete a held half word, so a ring
  // filled past the producers' margin to its last word reads one word
  // over full for a cycle, and the free count wraps to 1023. The ring
  // fills below drive without a margin and allow that one word there.
  int unsigned inputs_together = 0;
  int unsigned points_after_vertex = 0;
  int unsigned vertex_after_points = 0;
  int unsigned free_count_errors = 0;
  int unsigned free_count_wraps = 0;
  bit          vertex_before = 0;
  bit          points_before = 0;

  function automatic bit free_count_ok(input logic [9:0] free, input int words);
    return (free <= 10'(words)) || ((room == 0) && (free == 10'h3FF));
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      inputs_together     += (vo_valid && ao_valid);
      points_after_vertex += (ao_valid && vertex_before);
      vertex_after_points += (vo_valid && points_before);
      if (!free_count_ok(left_free_words, LEFT_WORDS) || !free_count_ok(right_free_words, RIGHT_WORDS)
          || !free_count_ok(arc_free_words, ARC_WORDS)) begin
        free_count_errors++;
      end
      free_count_wraps += (left_free_words == 10'h3FF) + (right_free_words == 10'h3FF)
                          + (arc_free_words == 10'h3FF);
    end
    vertex_before = vo_valid;
    points_before = ao_valid;
  end

  // ====================================================================
  // Record drivers
  // ====================================================================

  // Stimulus changes just after the edge, never at it
  task automatic clock(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic cfg_clock(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #1;
  endtask

  function automatic logic [63:0] random_point();
    return {$urandom, $urandom};
  endfunction

  function automatic void expect_record(input bit arc, input logic [63:0] points [$]);
    logic [127:0] header;
    header = {32'd0, expected_sequence, 32'(points.size()), 16'd0, arc ? 16'hD502 : 16'hD501};
    expected.push_back({1'b1, 1'b0, header});
    expected_sequence++;
    for (int i = 0; i < points.size(); i += 2) begin
      logic [63:0] upper;
      upper = (i + 1 < points.size()) ? points[i + 1] : 64'd0;
      expected.push_back({1'b0, (i + 2 >= points.size()), upper, points[i]});
    end
  endfunction

  // A record waits while the order FIFO is full, a path also while
  // ORDER_PATHS paths are in it and an arc while ORDER_ARCS arcs are
  function automatic int count_paths();
    int paths;
    paths = 0;
    foreach (order_queue[i]) begin
      if (!order_queue[i]) begin
        paths++;
      end
    end
    return paths;
  endfunction

  // The expected words and the order entry are added in one step, so
  // that the path and arc drivers running side by side agree on the
  // record order. One claim a cycle, so that each record-in event is a
  // pulse of its own.
  int unsigned claim_cycle = 0;

  task automatic push_order(input int kind, input bit emitted, input logic [63:0] points [$]);
    while ((order_queue.size() >= expander_pkg::ORDER_DEPTH)
           || (!kind && (count_paths() >= expander_pkg::ORDER_PATHS))
           || (kind && (order_queue.size() - count_paths() >= expander_pkg::ORDER_ARCS))
           || (claim_cycle == bench_cycle)) begin
      clock(1);
    end
    claim_cycle = bench_cycle;
    if (emitted) begin
      expect_record(kind != 0, points);
    end
    order_queue.push_back(kind);
    ev_record_in <= 1'b1;
    sent_records_in++;
    clock(1);
    if (claim_cycle == bench_cycle - 1) begin
      ev_record_in <= 1'b0;
    end
  endtask

  // Paths: per-vertex left and right point counts, gap in extra cycles
  task automatic send_path(input int left_counts [$], input int right_counts [$], input int gap);
    logic [63:0] left [$];
    logic [63:0] right [$];
    logic [63:0] outline [$];
    int          n;
    int          left_at;
    int          right_at;

    n = left_counts.size();
    foreach (left_counts[v]) begin
      for (int i = 0; i < left_counts[v]; i++) begin
        left.push_back(random_point());
      end
      for (int i = 0; i < right_counts[v]; i++) begin
        right.push_back(random_point());
      end
    end
    outline = left;
    for (int i = right.size() - 1; i >= 0; i--) begin
      outline.push_back(right[i]);
    end

    push_order(0, 1, outline);
    left_at  = 0;
    right_at = 0;
    for (int v = 0; (v < n) && !abort_traffic; v++) begin
      while ((left_free_words < room) || (right_free_words < room)) begin
        clock(1);
      end
      if ((v == n - 1) && hold_end_vertex) begin
        path_waits_at_end = 1;
        while (hold_end_vertex) begin
          clock(1);
        end
        path_waits_at_end = 0;
      end
      vo_valid       <= 1'b1;
      vo_kind        <= (v == 0) ? KIND_START : ((v == n - 1) ? KIND_END : KIND_INTERIOR);
      vo_stamp       <= cycle_count - 8'(STAMP_OFFSET);
      vo_left_count  <= 2'(left_counts[v]);
      vo_right_count <= 2'(right_counts[v]);
      vo_left0       <= left[left_at];
      vo_left1       <= (left_counts[v] > 1) ? left[left_at + 1] : random_point();
      vo_right0      <= (right_counts[v] > 0) ? right[right_at] : random_point();
      vo_right1      <= (right_counts[v] > 1) ? right[right_at + 1] : random_point();
      vo_clamped     <= 4'($urandom_range(8));
      left_at  += left_counts[v];
      right_at += right_counts[v];
      sent_vertices++;
      clock(1);
      sent_clamped += vo_clamped;
      vo_valid <= 1'b0;
      vo_left0 <= random_point();
      clock(1 + ((gap > 0) ? $urandom_range(gap) : 0));
    end
  endtask

  task automatic random_path(input int n, input int gap);
    int left_counts [$];
    int right_counts [$];
    for (int v = 0; v < n; v++) begin
      if (v == 0) begin
        left_counts.push_back(1);
        right_counts.push_back(1);
      end else if (v == n - 1) begin
        left_counts.push_back(2);
        right_counts.push_back(0);
      end else begin
        left_counts.push_back(1 + $urandom_range(1));
        right_counts.push_back(1 + $urandom_range(1));
      end
    end
    send_path(left_counts, right_counts, gap);
  endtask

  task automatic send_arc(input int points, input bit reject, input int header_delay, input int gap);
    logic [63:0] list [$];
    int          sent;
    int          group;

    for (int i = 0; i < points; i++) begin
      list.push_back(random_point());
    end

    push_order(1, !reject, list);
    clock(header_delay);
    while (hold_arc_header) begin
      clock(1);
    end
    ah_valid  <= 1'b1;
    ah_reject <= reject;
    ah_points <= 17'(points);
    clock(1);
    ah_valid <= 1'b0;
    if (reject) begin
      ev_record_rejected <= 2'd1;
      sent_rejected++;
      clock(1);
      ev_record_rejected <= 2'd0;
      return;
    end

    // Points are decided after the vertex of the cycle, and give way to
    // it, as the arc unit does
    sent = 0;
    #1;
    while ((sent < points) && !abort_traffic) begin
      if (vo_valid) begin
        ao_valid <= 1'b0;
        clock(1);
        #1;
      end else if ((arc_free_words >= room) && ((gap == 0) || ($urandom_range(gap) == 0))) begin
        group = 1 + $urandom_range(ARC_LANES - 1);
        if (group > points - sent) begin
          group = points - sent;
        end
        ao_valid   <= 1'b1;
        ao_count   <= 2'(group);
        ao_p0      <= list[sent];
        ao_p1      <= (group > 1) ? list[sent + 1] : random_point();
        ao_last    <= (sent + group == points);
        ao_clamped <= 4'($urandom_range(2 * group));
        sent += group;
        sent_arc_points += group;
        clock(1);
        sent_clamped += ao_clamped;
        #1;
      end else begin
        ao_valid <= 1'b0;
        clock(1);
        #1;
      end
    end
    ao_valid <= 1'b0;
    ao_last  <= 1'b0;
  endtask

  task automatic drain(input int limit, input string phase);
    int waited;
    waited = 0;
    while (((expected.size() != 0) || packer_busy) && (waited < limit)) begin
      clock(1);
      waited++;
    end
    clock(4);
    check(expected.size() == 0, $sformatf("%s: every record emitted (%0d words left)", phase, expected.size()));
    check(!packer_busy, $sformatf("%s: packer idle", phase));
    check((left_free_words == 10'(LEFT_WORDS)) && (right_free_words == 10'(RIGHT_WORDS))
          && (arc_free_words == 10'(ARC_WORDS)),
          $sformatf("%s: rings empty (%0d, %0d, %0d free)", phase, left_free_words, right_free_words,
                    arc_free_words));
  endtask

  task automatic clear_totals();
    sent_vertices     = 0;
    sent_arc_points   = 0;
    sent_clamped      = 0;
    sent_records_in   = 0;
    sent_rejected     = 0;
    sent_dropped      = 0;
    headers_out       = 0;
    latency_events    = 0;
    latency_errors    = 0;
    clamped_seen      = 0;
    record_out_events = 0;
    vertex_seen       = 0;
    arc_seen          = 0;
  endtask

  // ====================================================================
  // Register port requester (cfg_clk)
  // ====================================================================

  bit requester_follows_cfg_reset = 0;

  // One transfer; returns 0 in ok if no acknowledge came in time. A
  // requester in the cfg reset domain drops its request in that reset
  // and raises it again afterwards.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit ok);
    int waited;
    ok = 0;
    rdata = 32'hX;
    cfg_clock(1);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    waited = 0;
    while (waited < 400) begin
      cfg_clock(1);
      waited++;
      if (requester_follows_cfg_reset && !cfg_rst_n) begin
        reg_req <= 1'b0;
        while (!cfg_rst_n) begin
          cfg_clock(1);
        end
        cfg_clock(1);
        reg_req <= 1'b1;
      end else if (reg_ack && reg_req) begin
        rdata = reg_rdata;
        ok = 1;
        break;
      end
    end
    reg_req <= 1'b0;
    waited = 0;
    while (waited < 400) begin
      cfg_clock(1);
      waited++;
      if (!reg_ack) begin
        break;
      end
    end
    cfg_clock(1);
  endtask

  task automatic reg_read_check(input logic [7:0] addr, input logic [31:0] want, input string name);
    logic [31:0] value;
    bit          ok;
    reg_access(0, addr, 32'd0, value, ok);
    check(ok && (value === want), $sformatf("read %s = %h, expected %h", name, value, want));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    bit          ok;
    reg_access(1, addr, data, value, ok);
    check(ok, $sformatf("write %h acknowledged", addr));
  endtask

  // reg_ack must be low once a pin has been seen low at two edges
  logic [2:0] core_pin_history = 3'b111;
  logic [2:0] cfg_pin_history  = 3'b111;

  always @(posedge cfg_clk) begin
    if (((core_pin_history[1:0] == 2'b00) || (cfg_pin_history[1:0] == 2'b00)) && reg_ack) begin
      check(0, "reg_ack high in reset");
    end
    core_pin_history <= {core_pin_history[1:0], rst_n};
    cfg_pin_history  <= {cfg_pin_history[1:0], cfg_rst_n};
  end

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic directed_paths(input int gap);
    // Left and right point counts of both parities: (NL, NR) = (3, 1),
    // (4, 2), (5, 2), (4, 3), (5, 3), (6, 4)
    send_path('{1, 2}, '{1, 0}, gap);
    send_path('{1, 1, 2}, '{1, 1, 0}, gap);
    send_path('{1, 2, 2}, '{1, 1, 0}, gap);
    send_path('{1, 1, 2}, '{1, 2, 0}, gap);
    send_path('{1, 2, 2}, '{1, 2, 0}, gap);
    send_path('{1, 2, 1, 2}, '{1, 1, 2, 0}, gap);
  endtask

  task automatic register_totals();
    reg_read_check(8'h08, sent_records_in, "RECORDS_IN");
    reg_read_check(8'h09, headers_out, "RECORDS_OUT");
    check(record_out_events == headers_out, "ev_record_out once per header");
    reg_read_check(8'h0A, sent_dropped, "RECORDS_DROPPED");
    reg_read_check(8'h0B, sent_rejected, "RECORDS_REJECTED");
    reg_read_check(8'h0C, sent_clamped, "POINTS_CLAMPED");
    check(clamped_seen == sent_clamped, "clamped events add up");
    reg_read_check(8'h10, sent_vertices, "PATH_VERTICES");
    reg_read_check(8'h11, last_vertex_cycle - first_vertex_cycle, "PATH_ISSUE_SPAN");
    reg_read_check(8'h12, sent_arc_points, "ARC_POINTS");
    reg_read_check(8'h13, last_arc_cycle - first_arc_cycle, "ARC_ISSUE_SPAN");
    reg_read_check(8'h14, STAMP_OFFSET + WRITE_LATENCY, "LATENCY_MIN");
    reg_read_check(8'h15, STAMP_OFFSET + WRITE_LATENCY, "LATENCY_MAX");
    check((latency_events == sent_vertices) && (latency_errors == 0),
          $sformatf("latency event per vertex (%0d of %0d, %0d wrong)", latency_events, sent_vertices, latency_errors));
  endtask

  task automatic register_map();
    reg_read_check(8'h00, 32'h5045_0002, "ID");
    reg_read_check(8'h03, BENCH_VERTEX_LATENCY, "VERTEX_LATENCY");
    reg_read_check(8'h04, ARC_LANES, "ARC_LANES");
    reg_read_check(8'h02, 32'd0, "SCRATCH after reset");
    reg_write(8'h02, 32'hA5C3_0F96);
    reg_read_check(8'h02, 32'hA5C3_0F96, "SCRATCH");
    reg_write(8'h00, 32'h1234_5678);
    reg_read_check(8'h00, 32'h5045_0002, "ID after write");
    reg_write(8'h01, 32'hFFFF_FFFF);
    reg_read_check(8'h01, 32'd0, "STATUS idle");
    for (int a = 0; a < 256; a++) begin
      if (!((a <= 4) || ((a >= 8) && (a <= 12)) || ((a >= 16) && (a <= 21)))) begin
        if ((a < 32) || (a == 8'h80) || (a == 8'hFF)) begin
          reg_read_check(8'(a), 32'd0, $sformatf("unmapped %h", a));
        end
      end
    end

    // Clearing writes
    for (int a = 8'h08; a <= 8'h15; a++) begin
      reg_write(8'(a), 32'hFFFF_FFFF);
    end
    for (int a = 8'h08; a <= 8'h13; a++) begin
      if ((a <= 8'h0C) || (a >= 8'h10)) begin
        reg_read_check(8'(a), 32'd0, $sformatf("register %h after clear", a));
      end
    end
    reg_read_check(8'h14, 32'hFFFF_FFFF, "LATENCY_MIN after clear");
    reg_read_check(8'h15, 32'd0, "LATENCY_MAX after clear");
    reg_read_check(8'h02, 32'hA5C3_0F96, "SCRATCH kept by clears");

    // Rejections may come from two units in one cycle
    clock(1);
    ev_record_rejected <= 2'd2;
    ev_record_dropped  <= 1'b1;
    clock(1);
    ev_record_rejected <= 2'd0;
    ev_record_dropped  <= 1'b0;
    reg_read_check(8'h0B, 32'd2, "RECORDS_REJECTED, two at once");
    reg_read_check(8'h0A, 32'd1, "RECORDS_DROPPED");

    // Status bits
    status_arc_busy = 1'b1;
    reg_read_check(8'h01, 32'd2, "STATUS arc busy");
    status_arc_busy = 1'b0;
    order_queue.push_back(1);
    clock(4);
    reg_read_check(8'h01, 32'd1, "STATUS records in the block");
    clock(1);
    ah_valid  <= 1'b1;
    ah_reject <= 1'b1;
    ah_points <= 17'd3;
    clock(1);
    ah_valid <= 1'b0;
    clock(4);
    reg_read_check(8'h01, 32'd0, "STATUS after a rejected arc");
  endtask

  // Core reset in the middle of output traffic, records one after the
  // other or paths and arcs side by side
  task automatic reset_mid_traffic(input int after, input bit side_by_side);
    bit traffic_done;
    traffic_done = 0;
    fork
      if (side_by_side) begin
        fork
          for (int r = 0; (r < 25) && !abort_traffic; r++) begin
            random_path(2 + $urandom_range(20), 1);
          end
          for (int r = 0; (r < 15) && !abort_traffic; r++) begin
            send_arc(2 + $urandom_range(60), 0, $urandom_range(3), 1);
          end
        join
        traffic_done = 1;
      end else begin
        for (int r = 0; (r < 40) && !abort_traffic; r++) begin
          if ($urandom_range(2) == 0) begin
            send_arc(2 + $urandom_range(60), 0, $urandom_range(3), 1);
          end else begin
            random_path(2 + $urandom_range(20), 1);
          end
        end
        traffic_done = 1;
      end
    join_none
    for (int c = 0; (c < after) && !traffic_done; c++) begin
      clock(1);
    end
    abort_traffic = 1;
    while (!traffic_done) begin
      clock(1);
    end
    abort_traffic = 0;
    rst_n = 1'b0;
    vo_valid <= 1'b0;
    ao_valid <= 1'b0;
    ah_valid <= 1'b0;
    ev_record_in <= 1'b0;
    ev_record_rejected <= 2'd0;
    clock(30);
    expected.delete();
    order_queue.delete();
    expected_sequence = 0;
    record_bad = 0;
    rst_n = 1'b1;
    clock(4);
    clear_totals();
    ready_percent = 60;
    directed_paths(0);
    send_arc(7, 0, 0, 0);
    drain(20000, "after core reset");
    check(headers_out == 7, "sequence restarts after core reset");
  endtask

  // Register port transfers with a reset in every cycle. Consecutive
  // reads return different values, so a stale answer is caught.
  task automatic reset_in_transfer(input int kind, input int offset, input bit follow);
    logic [31:0] value;
    bit          ok;
    logic [7:0]  address;
    logic [31:0] want;

    address = (offset % 2 == 0) ? 8'h03 : 8'h04;
    want    = (offset % 2 == 0) ? BENCH_VERTEX_LATENCY : ARC_LANES;
    reg_read_check(8'h00, 32'h5045_0002, "ID before the transfer");
    requester_follows_cfg_reset = follow;
    fork
      begin
        reg_access(0, address, 32'd0, value, ok);
      end
      begin
        cfg_clock(1);
        if (kind == 0) begin
          clock(offset);
          rst_n = 1'b0;
          clock(30);
          rst_n = 1'b1;
        end else begin
          cfg_clock(offset);
          #($urandom_range(4000));
          if (kind == 2) begin
            rst_n = 1'b0;
          end
          cfg_rst_n = 1'b0;
          #25000;
          cfg_rst_n = 1'b1;
          rst_n     = 1'b1;
        end
      end
    join
    requester_follows_cfg_reset = 0;
    check(ok && (value === want), $sformatf("reset %0d at %0d (follow %0d): read %h, expected %h",
                                           kind, offset, follow, value, want));

    // A write across the reset has taken effect or not
    fork
      begin
        reg_access(1, 8'h02, 32'h100 + offset, value, ok);
      end
      begin
        cfg_clock(1);
        if (kind == 0) begin
          clock(offset);
          rst_n = 1'b0;
          clock(30);
          rst_n = 1'b1;
        end else begin
          cfg_clock(offset);
          cfg_rst_n = 1'b0;
          #25000;
          cfg_rst_n = 1'b1;
        end
      end
    join
    reg_access(0, 8'h02, 32'd0, value, ok);
    check(ok && ((value == 32'h100 + offset) || ((kind == 0) && (value == 32'd0))),
          $sformatf("write across reset %0d at %0d: SCRATCH = %h", kind, offset, value));
  endtask

  // A request withdrawn before its acknowledge, followed at once by
  // another one, must not take the answer of the first
  task automatic withdrawn_request(input int hold);
    logic [31:0] value;
    bit          ok;
    cfg_clock(1);
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= 8'h00;
    cfg_clock(hold + 1);
    reg_req <= 1'b0;
    cfg_clock(1);
    while (reg_ack) begin
      cfg_clock(1);
    end
    reg_access(0, 8'h03, 32'd0, value, ok);
    check(ok && (value === BENCH_VERTEX_LATENCY),
          $sformatf("request after one withdrawn at %0d: read %h", hold, value));
  endtask

  // ====================================================================
  // Paths and arcs side by side
  // ====================================================================

  // Each driver claims its records in the order it sends them, so the
  // record order interleaves the two kinds as their timing falls. Arc
  // points fill the cycles without a vertex.
  task automatic check_side_by_side(input int unsigned after_vertex, input int unsigned after_points,
                                    input string phase);
    check(points_after_vertex > after_vertex,
          $sformatf("%s: arc points right after a vertex (%0d)", phase, points_after_vertex - after_vertex));
    check(vertex_after_points > after_points,
          $sformatf("%s: a vertex right after arc points (%0d)", phase, vertex_after_points - after_points));
  endtask

  task automatic short_side_by_side();
    int unsigned after_vertex;
    int unsigned after_points;
    after_vertex = points_after_vertex;
    after_points = vertex_after_points;
    ready_percent = 100;
    fork
      for (int r = 0; r < 60; r++) begin
        random_path(2 + (r % 2), 0);
      end
      for (int r = 0; r < 40; r++) begin
        send_arc(2 + (r % 4), 0, 0, 0);
      end
    join
    drain(10000, "short records side by side");
    check_side_by_side(after_vertex, after_points, "short records side by side");
  endtask

  task automatic long_side_by_side();
    int unsigned after_vertex;
    int unsigned after_points;
    int          left_counts [$];
    int          right_counts [$];
    after_vertex = points_after_vertex;
    after_points = vertex_after_points;
    ready_percent = 50;
    left_counts.push_back(1);
    right_counts.push_back(1);
    for (int v = 1; v < 255; v++) begin
      left_counts.push_back(2);
      right_counts.push_back(2);
    end
    left_counts.push_back(2);
    right_counts.push_back(0);
    fork
      begin
        send_arc(3001, 0, 2, 0);
        send_arc(2400, 0, 0, 1);
      end
      begin
        send_path(left_counts, right_counts, 0);
        random_path(2, 0);
        send_path(left_counts, right_counts, 0);
      end
    join
    drain(40000, "long records side by side");
    check_side_by_side(after_vertex, after_points, "long records side by side");
  endtask

  task automatic random_side_by_side();
    int unsigned after_vertex;
    int unsigned after_points;
    after_vertex = points_after_vertex;
    after_points = vertex_after_points;
    fork
      for (int r = 0; r < 120; r++) begin
        int choice;
        if (r % 20 == 0) begin
          ready_percent = 20 + $urandom_range(80);
        end
        choice = $urandom_range(4);
        random_path(2 + $urandom_range((choice == 0) ? 120 : 12), $urandom_range(2));
      end
      for (int r = 0; r < 100; r++) begin
        int choice;
        choice = $urandom_range(4);
        if (choice < 4) begin
          send_arc(2 + $urandom_range((choice == 0) ? 700 : 20), 0, $urandom_range(6), $urandom_range(2));
        end else begin
          send_arc(1 + $urandom_range(10), 1, $urandom_range(6), 0);
        end
      end
    join
    drain(200000, "random mix side by side");
    check_side_by_side(after_vertex, after_points, "random mix side by side");
  endtask

  // ====================================================================
  // Ring sizes
  // ====================================================================

  // The left ring filled to its last word behind an arc whose header is
  // held, so that nothing is read. The free counts must fall to zero and
  // the words come out whole after the full ring, whose pointers then
  // differ only in their lap bits.
  task automatic fill_left_ring();
    int          left_counts [$];
    int          right_counts [$];
    int unsigned claims;

    ready_percent = 100;
    hold_arc_header = 1;
    held_record_sent = 0;
    claims = sent_records_in;
    fork
      begin
        send_arc(5, 0, 0, 0);
        held_record_sent = 1;
      end
    join_none
    while (sent_records_in == claims) begin
      clock(1);
    end
    clock(1);

    room = 0;
    for (int v = 0; v < 256; v++) begin
      left_counts.push_back(2);
      right_counts.push_back(1);
    end
    send_path(left_counts, right_counts, 0);
    clock(4);
    check((left_free_words == 10'(LEFT_WORDS - 256)) && (right_free_words == 10'(RIGHT_WORDS - 128))
          && (arc_free_words == 10'(ARC_WORDS)),
          $sformatf("left ring fill: %0d, %0d, %0d free after 256 words", left_free_words, right_free_words,
                    arc_free_words));
    left_counts  = left_counts[0:LEFT_WORDS - 256 - 1];
    right_counts = right_counts[0:LEFT_WORDS - 256 - 1];
    send_path(left_counts, right_counts, 0);
    clock(4);
    check((left_free_words == 10'd0) && (right_free_words == 10'(RIGHT_WORDS - 128 - (LEFT_WORDS - 256) / 2))
          && (arc_free_words == 10'(ARC_WORDS)),
          $sformatf("left ring fill: %0d, %0d, %0d free when full", left_free_words, right_free_words,
                    arc_free_words));
    room = ROOM;
    hold_arc_header = 0;
    while (!held_record_sent) begin
      clock(1);
    end
    drain(20000, "left ring fill");
  endtask

  // The arc ring filled to its last word behind a path held before its
  // end vertex
  task automatic fill_arc_ring();
    int left_counts [$];
    int right_counts [$];

    ready_percent = 100;
    for (int v = 0; v < 20; v++) begin
      left_counts.push_back(2);
      right_counts.push_back(1);
    end
    hold_end_vertex = 1;
    held_record_sent = 0;
    fork
      begin
        send_path(left_counts, right_counts, 0);
        held_record_sent = 1;
      end
    join_none
    while (!path_waits_at_end) begin
      clock(1);
    end
    clock(4);

    room = 0;
    send_arc(2 * ARC_WORDS, 0, 0, 0);
    clock(4);
    check((arc_free_words == 10'd0) && (left_free_words == 10'(LEFT_WORDS - 19))
          && (right_free_words == 10'(RIGHT_WORDS - 10)),
          $sformatf("arc ring fill: %0d, %0d, %0d free when full", left_free_words, right_free_words,
                    arc_free_words));
    room = ROOM;
    hold_end_vertex = 0;
    while (!held_record_sent) begin
      clock(1);
    end
    drain(20000, "arc ring fill");
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    int unsigned seed;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    clock(40);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    clock(40);

    // Parities of left and right counts, the end cap
    ready_percent = 100;
    directed_paths(0);
    drain(5000, "directed paths");
    ready_percent = 35;
    directed_paths(3);
    drain(10000, "directed paths, random ready");

    // Back-to-back short records
    ready_percent = 100;
    for (int r = 0; r < 60; r++) begin
      random_path(2 + (r % 2), 0);
    end
    drain(10000, "short paths");
    ready_percent = 70;
    for (int r = 0; r < 60; r++) begin
      if (r % 3 == 2) begin
        send_arc(2 + (r % 4), 0, 0, 0);
      end else begin
        random_path(2 + (r % 2), 0);
      end
    end
    drain(10000, "short records, random ready");

    // A long arc through the ring, then the longest path
    ready_percent = 50;
    send_arc(3001, 0, 2, 0);
    send_arc(2400, 0, 0, 1);
    begin
      int left_counts [$];
      int right_counts [$];
      left_counts.push_back(1);
      right_counts.push_back(1);
      for (int v = 1; v < 255; v++) begin
        left_counts.push_back(2);
        right_counts.push_back(2);
      end
      left_counts.push_back(2);
      right_counts.push_back(0);
      send_path(left_counts, right_counts, 0);
    end
    random_path(2, 0);
    drain(40000, "long records");

    // Random mix
    for (int r = 0; r < 200; r++) begin
      int choice;
      if (r % 25 == 0) begin
        ready_percent = 20 + $urandom_range(80);
      end
      choice = $urandom_range(9);
      if (choice < 5) begin
        random_path(2 + $urandom_range((choice == 0) ? 120 : 12), $urandom_range(2));
      end else if (choice < 8) begin
        send_arc(2 + $urandom_range((choice == 5) ? 700 : 20), 0, $urandom_range(6), $urandom_range(2));
      end else begin
        send_arc(1 + $urandom_range(10), 1, $urandom_range(6), 0);
      end
      if ($urandom_range(9) == 0) begin
        ev_record_dropped <= 1'b1;
        sent_dropped++;
        clock(1);
        ev_record_dropped <= 1'b0;
      end
    end
    drain(200000, "random mix");

    // Paths and arcs side by side, and both rings filled
    short_side_by_side();
    long_side_by_side();
    random_side_by_side();
    fill_left_ring();
    fill_arc_ring();
    fill_left_ring();
    fill_arc_ring();
    check(inputs_together == 0, $sformatf("vertices and arc points never in one cycle (%0d)", inputs_together));
    check(free_count_errors == 0, $sformatf("free counts within the ring sizes (%0d cycles past)", free_count_errors));
    $display("INFO free count at 1023 in %0d cycles of the ring fills", free_count_wraps);

    // Registers after the traffic
    ready_percent = 100;
    clock(10);
    register_totals();
    register_map();

    // Core reset with records in flight
    reset_mid_traffic(3000, 0);
    reset_mid_traffic(417, 0);
    reset_mid_traffic(3000, 1);
    reset_mid_traffic(417, 1);
    check(inputs_together == 0, $sformatf("vertices and arc points never in one cycle (%0d)", inputs_together));
    check(free_count_errors == 0, $sformatf("free counts within the ring sizes (%0d cycles past)", free_count_errors));

    // Register port with resets in every cycle of a transfer
    for (int offset = 0; offset < 80; offset++) begin
      reset_in_transfer(0, offset, 0);
    end
    for (int offset = 0; offset < 14; offset++) begin
      reset_in_transfer(1, offset, 1);
      reset_in_transfer(1, offset, 0);
      reset_in_transfer(2, offset, 1);
    end

    for (int hold = 0; hold < 12; hold++) begin
      withdrawn_request(hold);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #300us;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
