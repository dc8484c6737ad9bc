// ----------------------------------------------------------------------
// output_packer.sv: side rings, record emission, output stream
// ----------------------------------------------------------------------

module output_packer
  import expander_pkg::ORDER_PATHS;
  import expander_pkg::ORDER_ARCS;
  import expander_pkg::PATH_LEFT_WORDS;
  import expander_pkg::ARC_RING_WORDS;
#(
  parameter int ARC_LANES = 1
) (
  input  logic         clk,
  input  logic         rst,

  // Vertex datapath output
  input  logic         vo_valid,
  input  logic [1:0]   vo_kind,
  input  logic [7:0]   vo_stamp,
  input  logic [1:0]   vo_left_count,
  input  logic [31:0]  vo_left0_x,
  input  logic [31:0]  vo_left0_y,
  input  logic [31:0]  vo_left1_x,
  input  logic [31:0]  vo_left1_y,
  input  logic [1:0]   vo_right_count,
  input  logic [31:0]  vo_right0_x,
  input  logic [31:0]  vo_right0_y,
  input  logic [31:0]  vo_right1_x,
  input  logic [31:0]  vo_right1_y,
  input  logic [3:0]   vo_clamped,

  // Arc header and points
  input  logic         ah_valid,
  input  logic         ah_reject,
  input  logic [16:0]  ah_points,
  input  logic         ao_valid,
  input  logic [1:0]   ao_count,
  input  logic [31:0]  ao_p0_x,
  input  logic [31:0]  ao_p0_y,
  input  logic [31:0]  ao_p1_x,
  input  logic [31:0]  ao_p1_y,
  input  logic         ao_last,
  input  logic [3:0]   ao_clamped,

  // Record order
  input  logic         ord_valid,
  input  logic         ord_kind,
  output logic         ord_ready,

  // Ring space
  output logic [9:0]   left_free_words,
  output logic [9:0]   right_free_words,
  output logic [9:0]   arc_free_words,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready,

  // Events and status
  input  logic [7:0]   cycle_stamp,
  output logic         ev_record_out,
  output logic         ev_output_stall,
  output logic [4:0]   ev_clamped,
  output logic         ev_latency_valid,
  output logic [7:0]   ev_latency,
  output logic         busy
);

  // Cycles from vo_valid to the cycle that drives the macro write pins
  /* verilator lint_off UNUSEDPARAM */
  localparam int PACKER_WRITE_LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  // The records in the issuer's order FIFO plus the local order register
  localparam int PATH_INFO_DEPTH = ORDER_PATHS + 1;
  localparam int ARC_INFO_DEPTH  = ORDER_ARCS + 1;
  localparam int PATH_INFO_BITS  = $clog2(PATH_INFO_DEPTH + 1);
  localparam int ARC_INFO_BITS   = $clog2(ARC_INFO_DEPTH + 1);

  // Three tokens in the read pipeline, one word queued, one being issued
  localparam int OUTPUT_DEPTH = 6;

  localparam logic [1:0]  KIND_END    = 2'd2;
  localparam logic [15:0] TYPE_PATH   = 16'hD501;
  localparam logic [15:0] TYPE_ARC    = 16'hD502;
  localparam logic [1:0]  PHASE_IDLE  = 2'd0;
  localparam logic [1:0]  PHASE_LEFT  = 2'd1;
  localparam logic [1:0]  PHASE_RIGHT = 2'd2;
  localparam logic [1:0]  PHASE_FLUSH = 2'd3;

  // ====================================================================
  // Input stage
  // ====================================================================

  // Streams: 0 the left side of a path, 1 its right side, 2 arc points.
  // Vertices and arc points never arrive in the same cycle, because the
  // arc unit holds back a group that would meet a vertex here.
  logic [1:0] lane_mask;
  logic [1:0] arc_count;
  logic [3:0] vertex_clamped;
  logic [3:0] arc_clamped;

  assign lane_mask      = (ARC_LANES > 1) ? 2'b11 : 2'b01;
  assign arc_count      = ao_valid ? (ao_count & lane_mask) : 2'd0;
  assign vertex_clamped = vo_valid ? vo_clamped : 4'd0;
  assign arc_clamped    = ao_valid ? ao_clamped : 4'd0;

  logic             a_vertex;
  logic             a_end;
  logic [7:0]       a_stamp;
  logic [4:0]       a_clamped;
  logic [2:0][1:0]  a_count;
  logic [2:0]       a_flush;
  logic [2:0][63:0] a_point0;
  logic [2:0][63:0] a_point1;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_vertex  <= 1'b0;
      a_end     <= 1'b0;
      a_clamped <= 5'd0;
      a_count   <= '0;
      a_flush   <= '0;
    end else begin
      a_vertex   <= vo_valid;
      a_end      <= vo_valid && (vo_kind == KIND_END);
      a_clamped  <= {1'b0, vertex_clamped} + {1'b0, arc_clamped};
      a_count[0] <= vo_valid ? vo_left_count : 2'd0;
      a_count[1] <= vo_valid ? vo_right_count : 2'd0;
      a_count[2] <= arc_count;
      a_flush[0] <= vo_valid && (vo_kind == KIND_END);
      a_flush[1] <= vo_valid && (vo_kind == KIND_END);
      a_flush[2] <= ao_valid && ao_last;
    end
  end

  always_ff @(posedge clk) begin
    a_stamp     <= vo_stamp;
    a_point0[0] <= {vo_left0_y, vo_left0_x};
    a_point1[0] <= {vo_left1_y, vo_left1_x};
    a_point0[1] <= {vo_right0_y, vo_right0_x};
    a_point1[1] <= {vo_right1_y, vo_right1_x};
    a_point0[2] <= {ao_p0_y, ao_p0_x};
    a_point1[2] <= {ao_p1_y, ao_p1_x};
  end

  assign ev_clamped = a_clamped;

  // ====================================================================
  // Word packing
  // ====================================================================

  // A pointer is a word index below the stream's size and a lap bit,
  // so that a full stream differs from an empty one
  function automatic logic [9:0] advance(input logic [9:0] pointer, input logic [1:0] count, input logic [9:0] words);
    logic [9:0] index;
    index = {1'b0, pointer[8:0]} + {8'd0, count};
    if (index >= words) begin
      return {!pointer[9], 9'(index - words)};
    end
    return {pointer[9], index[8:0]};
  endfunction

  function automatic logic [9:0] distance(input logic [9:0] ahead, input logic [9:0] behind, input logic [9:0] words);
    if (ahead[9] == behind[9]) begin
      return {1'b0, ahead[8:0]} - {1'b0, behind[8:0]};
    end
    return words + {1'b0, ahead[8:0]} - {1'b0, behind[8:0]};
  endfunction

  localparam int STREAM_WORDS [3] = '{PATH_LEFT_WORDS, 512, ARC_RING_WORDS};

  logic [2:0][9:0]   write_pointer;
  logic [2:0]        hold_valid;
  logic [2:0][63:0]  hold_point;
  logic [2:0][1:0]   macro_write;
  logic [2:0][1:0]   pack_words;
  logic [2:0][127:0] pack_word0;
  logic [2:0][127:0] pack_word1;
  logic [2:0][9:0]   second_pointer;

  for (genvar s = 0; s < 3; s++) begin : g_pack
    logic [1:0]  fill;
    logic [63:0] point_q0;
    logic [63:0] point_q1;
    logic [63:0] point_q2;

    // Points in write order: the held point first, then the new ones
    assign fill     = {1'b0, hold_valid[s]} + a_count[s];
    assign point_q0 = hold_valid[s] ? hold_point[s] : a_point0[s];
    assign point_q1 = hold_valid[s] ? a_point0[s] : a_point1[s];
    assign point_q2 = a_point1[s];

    assign pack_word0[s]     = {fill[1] ? point_q1 : 64'd0, point_q0};
    assign pack_word1[s]     = {64'd0, point_q2};
    assign pack_words[s]     = {1'b0, fill[1]} + {1'b0, a_flush[s] && fill[0]};
    assign second_pointer[s] = advance(write_pointer[s], 2'd1, 10'(STREAM_WORDS[s]));

    // Word w of a stream lives in macro w[0]
    assign macro_write[s][0] = pack_words[s][1] || (pack_words[s][0] && !write_pointer[s][0]);
    assign macro_write[s][1] = pack_words[s][1] || (pack_words[s][0] && write_pointer[s][0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[s] <= 10'd0;
        hold_valid[s]    <= 1'b0;
      end else begin
        write_pointer[s] <= advance(write_pointer[s], pack_words[s], 10'(STREAM_WORDS[s]));
        hold_valid[s]    <= fill[0] && !a_flush[s];
      end
    end

    always_ff @(posedge clk) begin
      if (fill[0]) begin
        hold_point[s] <= fill[1] ? point_q2 : point_q0;
      end
    end
  end

  // Point counts of the path being written
  logic [9:0] left_points;
  logic [9:0] right_points;
  logic [9:0] left_total;
  logic [9:0] right_total;

  assign left_total  = left_points + {8'd0, a_count[0]};
  assign right_total = right_points + {8'd0, a_count[1]};

  always_ff @(posedge clk) begin
    if (rst || a_end) begin
      left_points  <= 10'd0;
      right_points <= 10'd0;
    end else if (a_vertex) begin
      left_points  <= left_total;
      right_points <= right_total;
    end
  end

  // ====================================================================
  // Write stage and latency monitor
  // ====================================================================

  logic       b_vertex;
  logic [7:0] b_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_vertex <= 1'b0;
    end else begin
      b_vertex <= a_vertex;
    end
  end

  always_ff @(posedge clk) begin
    b_stamp <= a_stamp;
  end

  // cycle_stamp is the issuer's free-running counter, the same that
  // stamped the vertex at its ring read
  assign ev_latency_valid = b_vertex;
  assign ev_latency       = cycle_stamp - b_stamp;

  // ====================================================================
  // Record information
  // ====================================================================

  logic order_valid;
  logic order_kind;
  logic order_take;

  assign ord_ready = !order_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= 1'b0;
    end else if (ord_valid && !order_valid) begin
      order_valid <= 1'b1;
    end else if (order_take) begin
      order_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!order_valid) begin
      order_kind <= ord_kind;
    end
  end

  // Path counts, pushed when the end vertex is written
  logic [19:0]               path_info [PATH_INFO_DEPTH];
  logic [PATH_INFO_BITS-1:0] path_write;
  logic [PATH_INFO_BITS-1:0] path_read;
  logic [PATH_INFO_BITS-1:0] path_count;
  logic                      path_pop;
  logic [9:0]                head_left_points;
  logic [9:0]                head_right_points;

  always_ff @(posedge clk) begin
    if (a_end) begin
      path_info[path_write] <= {right_total, left_total};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      path_write <= '0;
      path_read  <= '0;
      path_count <= '0;
    end else begin
      if (a_end) begin
        path_write <= (path_write == PATH_INFO_BITS'(PATH_INFO_DEPTH - 1)) ? '0 : path_write + PATH_INFO_BITS'(1);
      end
      if (path_pop) begin
        path_read <= (path_read == PATH_INFO_BITS'(PATH_INFO_DEPTH - 1)) ? '0 : path_read + PATH_INFO_BITS'(1);
      end
      path_count <= path_count + PATH_INFO_BITS'(a_end) - PATH_INFO_BITS'(path_pop);
    end
  end

  assign head_left_points  = path_info[path_read][9:0];
  assign head_right_points = path_info[path_read][19:10];

  // Arc headers, as the arc unit reports them
  logic [17:0]              arc_info [ARC_INFO_DEPTH];
  logic [ARC_INFO_BITS-1:0] arc_write;
  logic [ARC_INFO_BITS-1:0] arc_read;
  logic [ARC_INFO_BITS-1:0] arc_info_count;
  logic                     arc_pop;
  logic                     head_arc_reject;
  logic [16:0]              head_arc_points;

  always_ff @(posedge clk) begin
    if (ah_valid) begin
      arc_info[arc_write] <= {ah_reject, ah_points};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arc_write      <= '0;
      arc_read       <= '0;
      arc_info_count <= '0;
    end else begin
      if (ah_valid) begin
        arc_write <= (arc_write == ARC_INFO_BITS'(ARC_INFO_DEPTH - 1)) ? '0 : arc_write + ARC_INFO_BITS'(1);
      end
      if (arc_pop) begin
        arc_read <= (arc_read == ARC_INFO_BITS'(ARC_INFO_DEPTH - 1)) ? '0 : arc_read + ARC_INFO_BITS'(1);
      end
      arc_info_count <= arc_info_count + ARC_INFO_BITS'(ah_valid) - ARC_INFO_BITS'(arc_pop);
    end
  end

  assign head_arc_reject = arc_info[arc_read][17];
  assign head_arc_points = arc_info[arc_read][16:0];

  // ====================================================================
  // Emission scheduler
  // ====================================================================

  logic [1:0]  phase;
  logic [15:0] left_words;
  logic        left_single;
  logic [9:0]  right_words;
  logic        right_single;
  logic        right_first;
  logic        flush_needed;
  logic [9:0]  left_read;
  logic [9:0]  arc_ring_read;
  logic        emit_arc;
  logic [9:0]  right_read;
  logic [9:0]  right_base;
  logic [9:0]  right_end;

  logic        p1_valid;
  logic        p2_valid;
  logic        p3_valid;
  logic [2:0]  output_count;
  logic [3:0]  tokens_in_flight;
  logic        credit;

  // A token is issued only if the output FIFO can take its word, counting
  // every token still in the read pipeline.
  assign tokens_in_flight = {1'b0, output_count} + {3'd0, p1_valid} + {3'd0, p2_valid} + {3'd0, p3_valid};
  assign credit           = tokens_in_flight < 4'(OUTPUT_DEPTH);

  logic        idle;
  logic        path_ready;
  logic        arc_ready;
  logic        start_path;
  logic        start_arc;
  logic        skip_arc;
  logic        left_go;
  logic        right_go;
  logic        flush_go;
  logic        read_go;
  logic        read_side;
  logic        read_macro;
  logic [7:0]  read_address;
  logic [1:0]  left_write;
  logic        left_available;
  logic        left_last;
  logic        right_last;
  logic [9:0]  path_left_words;
  logic [9:0]  path_right_words;

  assign idle       = (phase == PHASE_IDLE);
  assign path_ready = order_valid && !order_kind && (path_count != '0);
  assign arc_ready  = order_valid && order_kind && (arc_info_count != '0);
  assign start_path = idle && path_ready && credit;
  assign start_arc  = idle && arc_ready && !head_arc_reject && credit;
  assign skip_arc   = idle && arc_ready && head_arc_reject;
  assign order_take = start_path || start_arc || skip_arc;
  assign path_pop   = start_path;
  assign arc_pop    = start_arc || skip_arc;

  assign path_left_words  = (head_left_points + 10'd1) >> 1;
  assign path_right_words = (head_right_points + 10'd1) >> 1;

  // A word is read once its write has reached the macro pins. The left
  // macros take path and arc writes in different cycles.
  assign left_available = emit_arc ? (arc_ring_read != write_pointer[2]) : (left_read != write_pointer[0]);
  assign left_write     = macro_write[0] | macro_write[2];
  assign left_last      = (left_words == 16'd1);
  assign right_last     = (right_words == 10'd1);

  // A read never goes to a macro whose write pins are loaded this cycle
  assign left_go   = (phase == PHASE_LEFT) && credit && left_available && !left_write[read_macro];
  assign right_go  = (phase == PHASE_RIGHT) && credit && !macro_write[1][right_read[0]];
  assign flush_go  = (phase == PHASE_FLUSH) && credit;
  assign read_go   = left_go || right_go;
  assign read_side = (phase == PHASE_RIGHT);

  // Path left sides use the lower 192 addresses of the left macros, arc
  // points the upper 64
  always_comb begin
    if (read_side) begin
      read_macro   = right_read[0];
      read_address = right_read[8:1];
    end else if (emit_arc) begin
      read_macro   = arc_ring_read[0];
      read_address = {2'b11, arc_ring_read[6:1]};
    end else begin
      read_macro   = left_read[0];
      read_address = left_read[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= PHASE_IDLE;
      left_read  <= 10'd0;
      arc_ring_read <= 10'd0;
      emit_arc   <= 1'b0;
      right_base <= 10'd0;
    end else begin
      if (start_path || start_arc) begin
        phase    <= PHASE_LEFT;
        emit_arc <= start_arc;
      end
      if (left_go && !emit_arc) begin
        left_read <= advance(left_read, 2'd1, 10'(PATH_LEFT_WORDS));
      end
      if (left_go && emit_arc) begin
        arc_ring_read <= advance(arc_ring_read, 2'd1, 10'(ARC_RING_WORDS));
      end
      if (left_go && left_last) begin
        phase <= (right_words != 10'd0) ? PHASE_RIGHT : PHASE_IDLE;
      end
      if (right_go && right_last) begin
        phase      <= flush_needed ? PHASE_FLUSH : PHASE_IDLE;
        right_base <= right_end;
      end
      if (flush_go) begin
        phase <= PHASE_IDLE;
      end
    end
  end

  // The right words of a path are read backward, from right_end - 1 down
  // to right_base, and are released together after the last one.
  always_ff @(posedge clk) begin
    if (start_path) begin
      left_words   <= {6'd0, path_left_words};
      left_single  <= head_left_points[0];
      right_words  <= path_right_words;
      right_single <= head_right_points[0];
      right_first  <= 1'b1;
      right_read   <= right_base + path_right_words - 10'd1;
      right_end    <= right_base + path_right_words;
      flush_needed <= (head_left_points[0] ^ head_right_points[0]) && (head_right_points > 10'd1);
    end
    if (start_arc) begin
      left_words   <= 16'((18'(head_arc_points) + 18'd1) >> 1);
      left_single  <= head_arc_points[0];
      right_words  <= 10'd0;
      flush_needed <= 1'b0;
    end
    if (left_go) begin
      left_words <= left_words - 16'd1;
    end
    if (right_go) begin
      right_words <= right_words - 10'd1;
      right_read  <= right_read - 10'd1;
      right_first <= 1'b0;
    end
  end

  // ====================================================================
  // Macro pins and side rings
  // ====================================================================

  logic [3:0]        pin_ce;
  logic [3:0]        pin_we;
  logic [3:0][7:0]   pin_addr;
  logic [3:0][127:0] pin_wdata;
  logic [3:0][127:0] macro_rdata;

  // The write stream of each macro: stream 0 or 2 on the left, 1 on the
  // right
  logic [3:0]       write_now;
  logic [3:0]       write_first;
  logic [3:0][7:0]  write_address;
  logic [3:0][7:0]  second_address;
  logic [3:0][127:0] write_word0;
  logic [3:0][127:0] write_word1;

  for (genvar m = 0; m < 2; m++) begin : g_write_select
    always_comb begin
      if (macro_write[2][m]) begin
        write_now[m]      = 1'b1;
        write_first[m]    = (write_pointer[2][0] == 1'(m));
        write_address[m]  = {2'b11, write_pointer[2][6:1]};
        second_address[m] = {2'b11, second_pointer[2][6:1]};
        write_word0[m]    = pack_word0[2];
        write_word1[m]    = pack_word1[2];
      end else begin
        write_now[m]      = macro_write[0][m];
        write_first[m]    = (write_pointer[0][0] == 1'(m));
        write_address[m]  = write_pointer[0][8:1];
        second_address[m] = second_pointer[0][8:1];
        write_word0[m]    = pack_word0[0];
        write_word1[m]    = pack_word1[0];
      end
    end

    assign write_now[2 + m]      = macro_write[1][m];
    assign write_first[2 + m]    = (write_pointer[1][0] == 1'(m));
    assign write_address[2 + m]  = write_pointer[1][8:1];
    assign second_address[2 + m] = second_pointer[1][8:1];
    assign write_word0[2 + m]    = pack_word0[1];
    assign write_word1[2 + m]    = pack_word1[1];
  end

  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar m = 0; m < 2; m++) begin : g_macro
      localparam int INDEX = 2 * s + m;

      logic read_here;

      assign read_here = read_go && (read_side == 1'(s)) && (read_macro == 1'(m));

      always_ff @(posedge clk) begin
        if (rst) begin
          pin_ce[INDEX] <= 1'b0;
          pin_we[INDEX] <= 1'b0;
        end else begin
          pin_ce[INDEX] <= write_now[INDEX] || read_here;
          pin_we[INDEX] <= write_now[INDEX];
        end
      end

      always_ff @(posedge clk) begin
        if (write_now[INDEX]) begin
          pin_addr[INDEX]  <= write_first[INDEX] ? write_address[INDEX] : second_address[INDEX];
          pin_wdata[INDEX] <= write_first[INDEX] ? write_word0[INDEX] : write_word1[INDEX];
        end else if (read_here) begin
          pin_addr[INDEX] <= read_address;
        end
      end

      side_buffer u_side_buffer (
        .clk   (clk),
        .ce    (pin_ce[INDEX]),
        .we    (pin_we[INDEX]),
        .addr  (pin_addr[INDEX]),
        .wdata (pin_wdata[INDEX]),
        .rdata (macro_rdata[INDEX])
      );
    end
  end

  // ====================================================================
  // Read pipeline
  // ====================================================================

  // Token stages: P1 drives the macro pins, P2 sees the macro output,
  // P3 holds the registered read data.
  logic        p1_header;
  logic        p1_flush;
  logic        p1_side;
  logic        p1_macro;
  logic        p1_single;
  logic        p1_last;
  logic        p1_arc;
  logic [16:0] p1_count;
  logic        p2_header;
  logic        p2_flush;
  logic        p2_side;
  logic        p2_macro;
  logic        p2_single;
  logic        p2_last;
  logic        p2_arc;
  logic [16:0] p2_count;
  logic        p3_header;
  logic        p3_flush;
  logic        p3_side;
  logic        p3_single;
  logic        p3_last;
  logic        p3_arc;
  logic [16:0] p3_count;
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= start_path || start_arc || read_go || flush_go;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_header <= start_path || start_arc;
    p1_flush  <= flush_go;
    p1_side   <= read_side;
    p1_macro  <= read_macro;
    p1_single <= read_side ? (right_first && right_single) : (left_last && left_single);
    p1_last   <= read_side ? right_last : (left_last && (right_words == 10'd0));
    p1_arc    <= start_arc;
    p1_count  <= start_arc ? head_arc_points : {7'd0, head_left_points + head_right_points};

    p2_header <= p1_header;
    p2_flush  <= p1_flush;
    p2_side   <= p1_side;
    p2_macro  <= p1_macro;
    p2_single <= p1_single;
    p2_last   <= p1_last;
    p2_arc    <= p1_arc;
    p2_count  <= p1_count;

    p3_header <= p2_header;
    p3_flush  <= p2_flush;
    p3_side   <= p2_side;
    p3_single <= p2_single;
    p3_last   <= p2_last;
    p3_arc    <= p2_arc;
    p3_count  <= p2_count;
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      read_data <= macro_rdata[{p2_side, p2_macro}];
    end
  end

  // ====================================================================
  // Point realignment
  // ====================================================================

  // Right words are read backward, so their halves swap. A single point
  // (odd last left word or odd top right word) sits in the lower half.
  logic [63:0]  first_point;
  logic [63:0]  second_point;
  logic         carry_valid;
  logic [63:0]  carry_point;
  logic         carry_valid_next;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;
  logic         push_header;
  logic [31:0]  sequence_number;

  assign first_point  = (p3_side && !p3_single) ? read_data[127:64] : read_data[63:0];
  assign second_point = p3_side ? read_data[63:0] : read_data[127:64];

  always_comb begin
    push             = 1'b0;
    push_data        = {64'd0, carry_point};
    push_last        = 1'b0;
    push_header      = 1'b0;
    carry_valid_next = carry_valid;
    if (p3_valid) begin
      if (p3_header) begin
        push        = 1'b1;
        push_header = 1'b1;
        push_data   = {32'd0, sequence_number, 15'd0, p3_count, 16'd0, p3_arc ? TYPE_ARC : TYPE_PATH};
      end else if (p3_flush) begin
        push             = 1'b1;
        push_last        = 1'b1;
        carry_valid_next = 1'b0;
      end else if (carry_valid) begin
        push             = 1'b1;
        push_data        = {first_point, carry_point};
        push_last        = p3_last && p3_single;
        carry_valid_next = !p3_single;
      end else if (!p3_single) begin
        push      = 1'b1;
        push_data = {second_point, first_point};
        push_last = p3_last;
      end else if (p3_last) begin
        push      = 1'b1;
        push_data = {64'd0, first_point};
        push_last = 1'b1;
      end else begin
        carry_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid     <= 1'b0;
      sequence_number <= 32'd0;
    end else begin
      carry_valid <= carry_valid_next;
      if (push_header) begin
        sequence_number <= sequence_number + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid && !p3_header && !p3_flush) begin
      carry_point <= carry_valid ? second_point : first_point;
    end
  end

  // ====================================================================
  // Output FIFO and stream register
  // ====================================================================

  logic [129:0] output_entry [OUTPUT_DEPTH];
  logic [2:0]   output_write;
  logic [2:0]   output_read;
  logic         output_pop;
  logic         out_valid;
  logic         out_last;
  logic         out_user;
  logic [127:0] out_data;

  // m_axis_tready reaches only the pop enable and the stream registers
  assign output_pop = (output_count != 3'd0) && (!out_valid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (push) begin
      output_entry[output_write] <= {push_header, push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_write <= 3'd0;
      output_read  <= 3'd0;
      output_count <= 3'd0;
    end else begin
      if (push) begin
        output_write <= (output_write == 3'(OUTPUT_DEPTH - 1)) ? 3'd0 : output_write + 3'd1;
      end
      if (output_pop) begin
        output_read <= (output_read == 3'(OUTPUT_DEPTH - 1)) ? 3'd0 : output_read + 3'd1;
      end
      output_count <= output_count + {2'd0, push} - {2'd0, output_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid       <= 1'b0;
      out_last        <= 1'b0;
      out_user        <= 1'b0;
      ev_record_out   <= 1'b0;
      ev_output_stall <= 1'b0;
    end else begin
      if (output_pop) begin
        out_valid <= 1'b1;
        out_user  <= output_entry[output_read][129];
        out_last  <= output_entry[output_read][128];
      end else if (m_axis_tready) begin
        out_valid <= 1'b0;
      end
      ev_record_out   <= out_valid && m_axis_tready && out_user;
      ev_output_stall <= out_valid && !m_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (output_pop) begin
      out_data <= output_entry[output_read][127:0];
    end
  end

  // The reset gates tvalid so that it is low from the cycle in which the
  // synchronized reset asserts, one cycle before out_valid clears.
  assign m_axis_tdata  = out_data;
  assign m_axis_tvalid = out_valid && !rst;
  assign m_axis_tlast  = out_last;
  assign m_axis_tuser  = out_user;

  // ====================================================================
  // Ring space and status
  // ====================================================================

  // Words written, plus one for a held half word and one for points in
  // the input stage. The count lags vo_valid and ao_valid by two cycles.
  logic [9:0] left_used;
  logic [9:0] right_used;
  logic [9:0] arc_used;

  assign left_used  = distance(write_pointer[0], left_read, 10'(PATH_LEFT_WORDS))
                      + {9'd0, hold_valid[0]} + {9'd0, a_count[0] != 2'd0};
  assign right_used = (write_pointer[1] - right_base) + {9'd0, hold_valid[1]} + {9'd0, a_count[1] != 2'd0};
  assign arc_used   = distance(write_pointer[2], arc_ring_read, 10'(ARC_RING_WORDS))
                      + {9'd0, hold_valid[2]} + {9'd0, a_count[2] != 2'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      left_free_words  <= 10'(PATH_LEFT_WORDS);
      right_free_words <= 10'd512;
      arc_free_words   <= 10'(ARC_RING_WORDS);
    end else begin
      left_free_words  <= 10'(PATH_LEFT_WORDS) - left_used;
      right_free_words <= 10'd512 - right_used;
      arc_free_words   <= 10'(ARC_RING_WORDS) - arc_used;
    end
  end

  assign busy = order_valid || !idle || p1_valid || p2_valid || p3_valid
                || (output_count != 3'd0) || out_valid;

  // ====================================================================
  // Assertions
  // ====================================================================

  // The path and arc streams share the left macros' write pins
  left_inputs_apart: assert property (@(posedge clk) disable iff (rst)
    !(vo_valid && ao_valid));

endmodule
