// ----------------------------------------------------------------------
// vertex_issue.sv: vertex slots, parameter tags, arc hand-off, order
// ----------------------------------------------------------------------

module vertex_issue (
  input  logic             clk,
  input  logic             rst,

  // Record queue head
  input  logic             rq_valid,
  input  logic             rq_kind,
  input  logic             rq_mode,
  input  logic [9:0]       rq_start,
  input  logic [8:0]       rq_count,
  input  logic [31:0]      rq_word0,
  input  logic [31:0]      rq_word1,
  input  logic [31:0]      rq_word2,
  input  logic [31:0]      rq_word3,
  input  logic [31:0]      rq_word4,
  input  logic [31:0]      rq_word5,
  output logic             rq_pop,

  // Point ring reads
  output logic             ring_read,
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
  output logic [1:0]       vx_tag,
  output logic [7:0]       vx_stamp,

  // Parameter file write
  output logic             prm_we,
  output logic [1:0]       prm_tag,
  output logic [31:0]      prm_hw,
  output logic [31:0]      prm_hw2,
  output logic [31:0]      prm_hw2x2,
  output logic [31:0]      prm_l2,
  output logic [31:0]      prm_es,
  output logic [31:0]      prm_ee,
  output logic             prm_mode,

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

  // Record order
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

  logic       current_active;
  logic [9:0] current_pos;
  logic [8:0] current_left;
  logic [1:0] current_tag;
  logic       first_pending;
  logic [1:0] alloc_tag;
  logic [2:0] paths_in_flight;
  logic [2:0] arcs_open;
  logic [3:0] order_count;
  logic       order_full;

  assign order_full = (order_count == 4'd8);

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
  logic [1:0] slot_tag;

  assign path_head = rq_valid && (rq_kind == 1'b0) && !first_pending;
  assign arc_head  = rq_valid && (rq_kind == 1'b1) && !first_pending;

  // A path waits for the points of every earlier arc, and an arc waits
  // until no vertex is in flight.
  assign slot_first = !ring_read && issue_room && !current_active && path_head
                      && (paths_in_flight != 3'd4) && (arcs_open == 3'd0) && !order_full;
  assign slot_next  = (!ring_read && issue_room && current_active) || slot_first;
  assign arc_valid  = arc_head && !current_active && (paths_in_flight == 3'd0)
                      && (arcs_open != 3'd7) && !order_full;
  assign arc_fire   = arc_valid && arc_ready;

  assign slot_pos   = slot_first ? rq_start : current_pos;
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

  // Parameter tags are allocated in record order and freed in the same
  // order by the end vertex retiring from the join unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_tag       <= 2'd0;
      paths_in_flight <= 3'd0;
      arcs_open       <= 3'd0;
    end else begin
      if (slot_first) begin
        alloc_tag <= alloc_tag + 2'd1;
      end
      if (slot_first && !vertex_retire) begin
        paths_in_flight <= paths_in_flight + 3'd1;
      end
      if (vertex_retire && !slot_first) begin
        paths_in_flight <= paths_in_flight - 3'd1;
      end
      if (arc_fire && !arc_done) begin
        arcs_open <= arcs_open + 3'd1;
      end
      if (arc_done && !arc_fire) begin
        arcs_open <= arcs_open - 3'd1;
      end
    end
  end

  // The head entry stays in the queue for one more cycle so that the
  // parameter write can take its fields straight from the queue.
  assign rq_pop = first_pending || arc_fire;

  assign prm_we    = first_pending;
  assign prm_tag   = current_tag;
  assign prm_hw    = rq_word0;
  assign prm_hw2   = rq_word1;
  assign prm_hw2x2 = rq_word2;
  assign prm_l2    = rq_word3;
  assign prm_es    = rq_word4;
  assign prm_ee    = rq_word5;
  assign prm_mode  = rq_mode;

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
  logic [1:0] read_tag;
  logic       data_valid;
  logic [3:0] data_select_a;
  logic [3:0] data_select_b;
  logic [1:0] data_kind;
  logic [1:0] data_tag;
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
  // Record order
  // ====================================================================

  logic       order_kind [8];
  logic [2:0] order_write;
  logic [2:0] order_read;
  logic       order_push;
  logic       order_pop;

  assign order_push = slot_first || arc_fire;
  assign order_pop  = ord_valid && ord_ready;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_kind[order_write] <= arc_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= 3'd0;
      order_read  <= 3'd0;
      order_count <= 4'd0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 3'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 3'd1;
      end
      if (order_push && !order_pop) begin
        order_count <= order_count + 4'd1;
      end
      if (order_pop && !order_push) begin
        order_count <= order_count - 4'd1;
      end
    end
  end

  assign ord_valid = (order_count != 4'd0);
  assign ord_kind  = order_kind[order_read];

  assign busy = current_active || first_pending || (paths_in_flight != 3'd0)
                || (arcs_open != 3'd0) || ord_valid;

endmodule
