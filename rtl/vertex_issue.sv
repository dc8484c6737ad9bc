// ----------------------------------------------------------------------
// vertex_issue.sv: vertex slots, parameter tags, arc hand-off, order
// ----------------------------------------------------------------------

module vertex_issue
  import expander_pkg::FP_MUL_LATENCY;
  import expander_pkg::ORDER_DEPTH;
  import expander_pkg::ORDER_PATHS;
  import expander_pkg::ORDER_ARCS;
(
  input  logic             clk,
  input  logic             rst,

  // Record queue head
  input  logic             rq_valid,
  input  logic             rq_kind,
  input  logic             rq_mode,
  input  logic [8:0]       rq_count,
  input  logic [31:0]      rq_word0,
  input  logic [31:0]      rq_word1,
  input  logic [31:0]      rq_word2,
  input  logic [31:0]      rq_word3,
  input  logic [31:0]      rq_word4,
  input  logic [31:0]      rq_word5,
  output logic             rq_pop,

  // Point ring reads
  output logic [9:0]       ring_release,
  output logic [3:0]       ring_rd_en,
  output logic [3:0][6:0]  ring_rd_addr,
  input  logic [3:0][63:0] ring_rd_data,

  // Issue gating
  input  logic             issue_room,
  input  logic             vertex_retire,

  // Vertex datapath input
  output logic             vx_valid,
  output logic [31:0]      vx_ax,
  output logic [31:0]      vx_ay,
  output logic [31:0]      vx_bx,
  output logic [31:0]      vx_by,
  output logic [1:0]       vx_kind,
  output logic [2:0]       vx_tag,
  output logic [7:0]       vx_stamp,

  // Segment unit parameter write
  output logic             prm_we,
  output logic [1:0]       prm_tag,
  output logic [31:0]      prm_hw,
  output logic [31:0]      prm_es,
  output logic [31:0]      prm_ee,

  // Join unit parameter write
  output logic             join_prm_we,
  output logic [2:0]       join_prm_tag,
  output logic [31:0]      join_prm_hw2,
  output logic [31:0]      join_prm_l2,
  output logic             join_prm_mode,

  // Arc hand-off
  output logic             arc_valid,
  input  logic             arc_ready,
  output logic [31:0]      arc_cx,
  output logic [31:0]      arc_cy,
  output logic [31:0]      arc_r,
  output logic [31:0]      arc_a0,
  output logic [31:0]      arc_s,
  output logic [31:0]      arc_e,
  input  logic             arc_done,

  // Record order to the packer
  output logic             ord_valid,
  output logic             ord_kind,
  input  logic             ord_ready,

  // Cycle stamp, events and status
  output logic [7:0]       cycle_stamp,
  output logic             ev_vertex_issue,
  output logic             busy
);

  localparam logic [1:0] KIND_START    = 2'd0;
  localparam logic [1:0] KIND_INTERIOR = 2'd1;
  localparam logic [1:0] KIND_END      = 2'd2;

  // ====================================================================
  // Issue state
  // ====================================================================

  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int PATH_BITS  = $clog2(ORDER_PATHS + 1);
  localparam int ARC_BITS   = $clog2(ORDER_ARCS + 1);

  logic                ring_read;
  logic                current_active;
  logic [9:0]          current_pos;
  logic [8:0]          current_left;
  logic [2:0]          current_tag;
  logic                first_pending;
  logic [2:0]          alloc_tag;
  logic [3:0]          paths_in_flight;
  logic [5:0]          arcs_open;
  logic [ORDER_BITS:0] order_count;
  logic [ORDER_BITS:0] order_count_next;
  logic [PATH_BITS-1:0] order_paths;
  logic [ARC_BITS-1:0]  order_arcs;
  logic                 order_space;
  logic                 order_room;

  // Slot decision, made in the cycle before the ring read
  logic       path_head;
  logic       arc_head;
  logic       slot_next;
  logic       slot_first;
  logic       arc_fire;
  logic [9:0] slot_pos;
  logic [9:0] slot_pos_b;
  logic [8:0] slot_left;
  logic [1:0] slot_kind;
  logic [2:0] slot_tag;

  assign path_head = rq_valid && (rq_kind == 1'b0) && !first_pending;
  assign arc_head  = rq_valid && (rq_kind == 1'b1) && !first_pending;

  // Paths and arcs leave the queue in record order and need only a
  // place in the record order. An arc is handed off while the path
  // before it still issues, because the two write their own parts of
  // the left ring. Tags are never waited for: a tag comes round again
  // only after seven more records, and the units write their entries
  // late enough for every lookup of its last record to be over.
  assign slot_first = !ring_read && issue_room && !current_active && path_head
                      && order_space && (order_paths != PATH_BITS'(ORDER_PATHS));
  assign slot_next  = (!ring_read && issue_room && current_active) || slot_first;
  assign arc_valid  = arc_head && order_room && (arcs_open != '1);
  assign arc_fire   = arc_valid && arc_ready;

  assign slot_pos   = slot_first ? ring_release : current_pos;
  assign slot_pos_b = slot_pos + 10'd1;
  assign slot_left  = slot_first ? rq_count : current_left;
  assign slot_tag   = slot_first ? alloc_tag : current_tag;

  always_comb begin
    if (slot_first) begin
      slot_kind = KIND_START;
    end else if (slot_left == 9'd1) begin
      slot_kind = KIND_END;
    end else begin
      slot_kind = KIND_INTERIOR;
    end
  end

  // The last slot reads the same two points as the slot before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      current_active <= 1'b0;
      first_pending  <= 1'b0;
      ring_release   <= 10'd0;
    end else begin
      first_pending <= slot_first;
      if (slot_next) begin
        current_active <= (slot_left != 9'd1);
        ring_release   <= (slot_left == 9'd1) ? slot_pos + 10'd2 : slot_pos;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_next) begin
      current_pos  <= (slot_left == 9'd2) ? slot_pos : slot_pos_b;
      current_left <= slot_left - 9'd1;
      current_tag  <= slot_tag;
    end
  end

  // Tags in record order. A record counts in flight from its first slot
  // until its end vertex leaves the join unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_tag       <= 3'd0;
      paths_in_flight <= 4'd0;
      arcs_open       <= 6'd0;
    end else begin
      if (slot_first) begin
        alloc_tag <= alloc_tag + 3'd1;
      end
      if (slot_first && !vertex_retire) begin
        paths_in_flight <= paths_in_flight + 4'd1;
      end
      if (vertex_retire && !slot_first) begin
        paths_in_flight <= paths_in_flight - 4'd1;
      end
      if (arc_fire && !arc_done) begin
        arcs_open <= arcs_open + 6'd1;
      end
      if (arc_done && !arc_fire) begin
        arcs_open <= arcs_open - 6'd1;
      end
    end
  end

  // The head entry stays in the queue for one more cycle so that the
  // parameter write can take its fields straight from the queue. prm_we
  // and prm_tag are registers here; the segment and join units register
  // the whole write at their boundary and write their files one cycle
  // later. The arc unit registers the arc record at its boundary too,
  // and its ready comes from that register.
  assign rq_pop = first_pending || arc_fire;

  assign prm_we  = first_pending;
  assign prm_tag = current_tag[1:0];
  assign prm_hw  = rq_word0;
  assign prm_es  = rq_word4;
  assign prm_ee  = rq_word5;

  assign arc_cx = rq_word0;
  assign arc_cy = rq_word1;
  assign arc_r  = rq_word2;
  assign arc_a0 = rq_word3;
  assign arc_s  = rq_word4;
  assign arc_e  = rq_word5;

  // ====================================================================
  // Ring read and vertex pipeline
  // ====================================================================

  logic [3:0] macro_a;
  logic [3:0] macro_b;
  logic [6:0] even_addr;
  logic [6:0] odd_addr;

  // Macro m holds positions with {position[8], position[0]} = m
  assign macro_a   = 4'd1 << {slot_pos[8], slot_pos[0]};
  assign macro_b   = 4'd1 << {slot_pos_b[8], slot_pos_b[0]};
  assign even_addr = slot_pos[0] ? slot_pos_b[7:1] : slot_pos[7:1];
  assign odd_addr  = slot_pos[0] ? slot_pos[7:1] : slot_pos_b[7:1];

  logic [7:0] cycle_count;
  logic [6:0] read_even_addr;
  logic [6:0] read_odd_addr;
  logic [3:0] read_select_a;
  logic [3:0] read_select_b;
  logic [1:0] read_kind;
  logic [2:0] read_tag;
  logic       data_valid;
  logic [3:0] data_select_a;
  logic [3:0] data_select_b;
  logic [1:0] data_kind;
  logic [2:0] data_tag;
  logic [7:0] data_stamp;
  logic [3:0] vx_select_a;
  logic [3:0] vx_select_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 8'd0;
      ring_read   <= 1'b0;
      ring_rd_en  <= 4'd0;
      data_valid  <= 1'b0;
      vx_valid    <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      ring_read   <= slot_next;
      ring_rd_en  <= slot_next ? (macro_a | macro_b) : 4'd0;
      data_valid  <= ring_read;
      vx_valid    <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_next) begin
      read_even_addr <= even_addr;
      read_odd_addr  <= odd_addr;
      read_select_a  <= macro_a;
      read_select_b  <= macro_b;
      read_kind      <= slot_kind;
      read_tag       <= slot_tag;
    end
    data_select_a <= read_select_a;
    data_select_b <= read_select_b;
    data_kind     <= read_kind;
    data_tag      <= read_tag;
    data_stamp    <= cycle_count;
    vx_select_a   <= data_select_a;
    vx_select_b   <= data_select_b;
    vx_kind       <= data_kind;
    vx_tag        <= data_tag;
    vx_stamp      <= data_stamp;
  end

  assign ring_rd_addr[0] = read_even_addr;
  assign ring_rd_addr[1] = read_odd_addr;
  assign ring_rd_addr[2] = read_even_addr;
  assign ring_rd_addr[3] = read_odd_addr;

  // Point select, one-hot over the registered macro outputs
  logic [63:0] point_a;
  logic [63:0] point_b;

  always_comb begin
    point_a = 64'd0;
    point_b = 64'd0;
    for (int m = 0; m < 4; m++) begin
      point_a = point_a | (ring_rd_data[m] & {64{vx_select_a[m]}});
      point_b = point_b | (ring_rd_data[m] & {64{vx_select_b[m]}});
    end
  end

  assign vx_ax = point_a[31:0];
  assign vx_ay = point_a[63:32];
  assign vx_bx = point_b[31:0];
  assign vx_by = point_b[63:32];

  assign cycle_stamp     = cycle_count;
  assign ev_vertex_issue = ring_read;

  // ====================================================================
  // Join unit parameters
  // ====================================================================

  // hw^2 and then L^2 in one multiplier, from the queue head in the
  // first slot's read cycle. The operands wait in a delay line, so that
  // the join unit's write comes SQUARE_DELAY + FP_MUL_LATENCY + 1 cycles
  // after the segment unit's, when L^2 leaves the multiplier and hw^2
  // waits in its hold register. The join unit's eight entries rely on
  // this late write.
  localparam int SQUARE_DELAY     = 5;
  localparam int JOIN_WRITE_DELAY = SQUARE_DELAY + FP_MUL_LATENCY + 1;

  logic [31:0] limit_hold;
  logic [31:0] square_operand;
  logic [31:0] square;
  logic [31:0] hw2_hold;

  always_ff @(posedge clk) begin
    limit_hold <= rq_word1;
    hw2_hold   <= square;
  end

  delay_line #(
    .WIDTH (32),
    .DEPTH (SQUARE_DELAY)
  ) u_square_operand (
    .clk      (clk),
    .in_data  (first_pending ? rq_word0 : limit_hold),
    .out_data (square_operand)
  );

  fp_mul u_square (
    .clk    (clk),
    .a      (square_operand),
    .b      (square_operand),
    .result (square)
  );

  control_delay #(
    .WIDTH (1),
    .DEPTH (JOIN_WRITE_DELAY)
  ) u_join_write (
    .clk      (clk),
    .rst      (rst),
    .in_data  (first_pending),
    .out_data (join_prm_we)
  );

  delay_line #(
    .WIDTH (4),
    .DEPTH (JOIN_WRITE_DELAY)
  ) u_join_fields (
    .clk      (clk),
    .in_data  ({current_tag, rq_mode}),
    .out_data ({join_prm_tag, join_prm_mode})
  );

  assign join_prm_hw2 = hw2_hold;
  assign join_prm_l2  = square;

  // ====================================================================
  // Record order
  // ====================================================================

  logic                  order_kind [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_write;
  logic [ORDER_BITS-1:0] order_read;
  logic                  order_push;
  logic                  order_pop;

  // A path takes its place at its first slot and an arc at its hand-off,
  // both from the queue head, so never in the same cycle
  assign order_push = slot_first || arc_fire;
  assign order_pop  = ord_valid && ord_ready;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_kind[order_write] <= arc_fire;
    end
  end

  logic [ARC_BITS-1:0] order_arcs_next;

  always_comb begin
    order_arcs_next = order_arcs;
    if (arc_fire && !(order_pop && ord_kind)) begin
      order_arcs_next = order_arcs + ARC_BITS'(1);
    end else if (order_pop && ord_kind && !arc_fire) begin
      order_arcs_next = order_arcs - ARC_BITS'(1);
    end
  end

  // Room for an arc and for a path, from registers
  always_comb begin
    order_count_next = order_count;
    if (order_push && !order_pop) begin
      order_count_next = order_count + (ORDER_BITS + 1)'(1);
    end else if (order_pop && !order_push) begin
      order_count_next = order_count - (ORDER_BITS + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
      order_space <= 1'b1;
      order_room  <= 1'b1;
      order_paths <= '0;
      order_arcs  <= '0;
    end else begin
      if (order_push) begin
        order_write <= (order_write == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_write + ORDER_BITS'(1);
      end
      if (order_pop) begin
        order_read <= (order_read == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_read + ORDER_BITS'(1);
      end
      order_count <= order_count_next;
      order_space <= (order_count_next != (ORDER_BITS + 1)'(ORDER_DEPTH));
      order_room  <= (order_count_next != (ORDER_BITS + 1)'(ORDER_DEPTH))
                     && (order_arcs_next != ARC_BITS'(ORDER_ARCS));
      order_arcs  <= order_arcs_next;
      if (slot_first && !(order_pop && !ord_kind)) begin
        order_paths <= order_paths + PATH_BITS'(1);
      end
      if (order_pop && !ord_kind && !slot_first) begin
        order_paths <= order_paths - PATH_BITS'(1);
      end
    end
  end

  assign ord_valid = (order_count != '0);
  assign ord_kind  = order_kind[order_read];

  assign busy = current_active || first_pending || (paths_in_flight != 4'd0)
                || (arcs_open != 6'd0) || ord_valid;

  // ====================================================================
  // Assertions
  // ====================================================================

  // A record retires 50 cycles after its first slot at the earliest, and
  // first slots come four cycles apart at the least, so at most 13 path
  // records are in flight
  in_flight_bound: assert property (@(posedge clk) disable iff (rst)
    !(slot_first && !vertex_retire && (paths_in_flight == 4'd13)));

endmodule
