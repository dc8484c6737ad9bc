// ----------------------------------------------------------------------
// record_reader.sv: input framing, checks, point ring writes, record queue
// ----------------------------------------------------------------------

module record_reader
  import expander_pkg::FP_MUL_LATENCY;
  import expander_pkg::FP_TWO;
(
  input  logic            clk,
  input  logic            rst,

  // Input stream
  input  logic [127:0]    s_axis_tdata,
  input  logic            s_axis_tvalid,
  input  logic            s_axis_tlast,
  input  logic            s_axis_tuser,
  output logic            s_axis_tready,

  // Point ring writes
  input  logic            ring_read,
  input  logic [9:0]      ring_release,
  output logic [3:0]      ring_wr_en,
  output logic [3:0][6:0] ring_wr_addr,
  output logic [3:0][63:0] ring_wr_data,

  // Record queue head
  output logic            rq_valid,
  output logic            rq_kind,
  output logic            rq_mode,
  output logic [9:0]      rq_start,
  output logic [8:0]      rq_count,
  output logic [31:0]     rq_word0,
  output logic [31:0]     rq_word1,
  output logic [31:0]     rq_word2,
  output logic [31:0]     rq_word3,
  output logic [31:0]     rq_word4,
  output logic [31:0]     rq_word5,
  input  logic            rq_pop,

  // Events and status
  output logic            ev_record_in,
  output logic            ev_dropped,
  output logic            ev_rejected,
  output logic            busy
);

  localparam logic [15:0] TYPE_PATH = 16'hC501;
  localparam logic [15:0] TYPE_ARC  = 16'hC502;

  localparam logic KIND_PATH = 1'b0;
  localparam logic KIND_ARC  = 1'b1;

  // Multiplier schedule: hw*hw enters in step 1, L*L in step 2, hw2*2 in
  // the step after hw2 returns.
  localparam int STEP_HW2   = 1 + FP_MUL_LATENCY;
  localparam int STEP_L2    = 2 + FP_MUL_LATENCY;
  localparam int STEP_HW2X2 = 2 + 2 * FP_MUL_LATENCY;

  typedef enum logic [2:0] {
    ST_HEADER,
    ST_DISCARD,
    ST_PATH_H1,
    ST_POINTS,
    ST_ARC_A1,
    ST_FINISH
  } state_t;

  // ====================================================================
  // Input skid buffer
  // ====================================================================

  logic         in_ready;
  logic         in_fire;
  logic         skid_valid;
  logic [129:0] skid_beat;
  logic         beat_valid;
  logic [129:0] beat;
  logic         beat_take;

  // The ready register follows the skid register, and the reset term keeps
  // the port closed from the first reset cycle on.
  assign s_axis_tready = in_ready & ~rst;
  assign in_fire       = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready   <= 1'b0;
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (!beat_valid || beat_take) begin
        beat_valid <= skid_valid | in_fire;
        skid_valid <= 1'b0;
        in_ready   <= 1'b1;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
        in_ready   <= 1'b0;
      end else begin
        in_ready   <= ~skid_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_valid || beat_take) begin
      beat <= skid_valid ? skid_beat : {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
    if (in_fire) begin
      skid_beat <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  // ====================================================================
  // Beat fields
  // ====================================================================

  logic         beat_user;
  logic         beat_last;
  logic [127:0] beat_data;

  assign beat_user = beat[129];
  assign beat_last = beat[128];
  assign beat_data = beat[127:0];

  // Header decode
  logic [8:0] header_count;
  logic       path_header;
  logic       arc_header;

  assign header_count = beat_data[24:16];
  assign path_header  = (beat_data[15:0] == TYPE_PATH)
                        && (beat_data[31:26] == 6'd0)
                        && (beat_data[127:96] == 32'd0)
                        && (header_count >= 9'd2)
                        && (header_count <= 9'd256);
  assign arc_header   = (beat_data[15:0] == TYPE_ARC)
                        && (beat_data[31:16] == 16'd0);

  // Parameter checks. A subnormal reads as zero, so a negative one passes
  // the sign test.
  function automatic logic finite(input logic [7:0] exponent);
    return exponent != 8'hFF;
  endfunction

  function automatic logic finite_not_negative(input logic sign, input logic [7:0] exponent);
    return (exponent != 8'hFF) && (!sign || (exponent == 8'h00));
  endfunction

  logic hw_ok;
  logic limit_ok;
  logic ext_ok;
  logic radius_ok;
  logic arc_tail_ok;

  assign hw_ok       = finite_not_negative(beat_data[63], beat_data[62:55]);
  assign limit_ok    = !beat_data[95] && (beat_data[94:64] >= 31'h3F80_0000) && finite(beat_data[94:87]);
  assign ext_ok      = finite(beat_data[30:23]) && finite(beat_data[62:55]);
  assign radius_ok   = finite_not_negative(beat_data[127], beat_data[126:119]);
  assign arc_tail_ok = !beat_data[95] && (beat_data[94:87] != 8'h00) && finite(beat_data[94:87])
                       && ($signed(beat_data[63:32]) >= -32'sd16777216)
                       && ($signed(beat_data[63:32]) <= 32'sd16777216)
                       && (beat_data[127:96] == 32'd0);

  // ====================================================================
  // Record state
  // ====================================================================

  state_t      state;
  logic [9:0]  write_pos;
  logic [9:0]  record_start;
  logic [8:0]  points_left;
  logic [8:0]  kept_count;
  logic        first_point;
  logic        record_bad;
  logic [63:0] last_point;
  logic [3:0]  mul_step;
  logic        mul_busy;
  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;

  assign mul_busy = (mul_step != 4'd0);

  // Duplicate removal
  logic [63:0] point0;
  logic [63:0] point1;
  logic        last_beat;
  logic        point1_valid;
  logic        keep0;
  logic        keep1;
  logic [1:0]  keep_count;
  logic [8:0]  kept_next;

  assign point0       = beat_data[63:0];
  assign point1       = beat_data[127:64];
  assign last_beat    = (points_left <= 9'd2);
  assign point1_valid = (points_left >= 9'd2);
  assign keep0        = first_point || (point0 != last_point);
  assign keep1        = point1_valid && (point1 != point0);
  assign keep_count   = {1'b0, keep0} + {1'b0, keep1};
  assign kept_next    = kept_count + {7'd0, keep_count};

  // Ring write stage
  logic        write_valid;
  logic        write_fire;
  logic        write_free;
  logic        even_valid;
  logic        even_bank;
  logic [6:0]  even_addr;
  logic [63:0] even_data;
  logic        odd_valid;
  logic        odd_bank;
  logic [6:0]  odd_addr;
  logic [63:0] odd_data;

  assign write_fire = write_valid & ~ring_read;
  assign write_free = ~write_valid | write_fire;

  // Two positions must be free, counted from the oldest one the issuer
  // still needs.
  logic [9:0] ring_used;
  logic       ring_space;

  assign ring_used  = write_pos - ring_release;
  assign ring_space = (ring_used <= 10'd510);

  // ====================================================================
  // Beat handling
  // ====================================================================

  logic header_free;
  logic take_header;
  logic take_h1;
  logic take_points;
  logic take_a1;
  logic abandon;
  logic commit;
  logic load_write;
  logic path_accept;
  logic arc_accept;
  logic finish_ready;

  assign header_free = ~mul_busy && (queue_count != 3'd4);

  always_comb begin
    take_header = 1'b0;
    take_h1     = 1'b0;
    take_points = 1'b0;
    take_a1     = 1'b0;
    abandon     = 1'b0;
    beat_take   = 1'b0;
    case (state)
      ST_HEADER,
      ST_DISCARD: begin
        if (beat_valid && !beat_user) begin
          beat_take = 1'b1;
        end
        if (beat_valid && beat_user && header_free) begin
          take_header = 1'b1;
          beat_take   = 1'b1;
        end
      end
      ST_PATH_H1,
      ST_POINTS,
      ST_ARC_A1: begin
        // A header inside a record ends the record first and is decoded in
        // the next cycle, so at most one drop is counted per cycle.
        if (beat_valid && beat_user) begin
          abandon = 1'b1;
        end
        if (beat_valid && !beat_user && (state == ST_PATH_H1)) begin
          take_h1   = 1'b1;
          beat_take = 1'b1;
        end
        if (beat_valid && !beat_user && (state == ST_ARC_A1)) begin
          take_a1   = 1'b1;
          beat_take = 1'b1;
        end
        if (beat_valid && !beat_user && (state == ST_POINTS) && write_free && ring_space) begin
          take_points = 1'b1;
          beat_take   = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign load_write   = take_points && (beat_last == last_beat) && (keep_count != 2'd0);
  assign path_accept  = !record_bad && (kept_next >= 9'd2);
  assign arc_accept   = !record_bad && arc_tail_ok;
  assign finish_ready = ~mul_busy && write_free;
  assign commit       = ((state == ST_FINISH) && finish_ready) || (take_a1 && beat_last && arc_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= ST_HEADER;
      write_pos    <= 10'd0;
      record_start <= 10'd0;
      ev_record_in <= 1'b0;
      ev_dropped   <= 1'b0;
      ev_rejected  <= 1'b0;
    end else begin
      ev_record_in <= 1'b0;
      ev_dropped   <= 1'b0;
      ev_rejected  <= 1'b0;

      // Expecting a header
      if ((state == ST_HEADER) && beat_valid && !beat_user) begin
        ev_dropped <= 1'b1;
        state      <= ST_DISCARD;
      end

      if (take_header) begin
        if (path_header && !beat_last) begin
          state <= ST_PATH_H1;
        end else if (arc_header && !beat_last) begin
          state <= ST_ARC_A1;
        end else begin
          ev_dropped <= 1'b1;
          state      <= ST_DISCARD;
        end
      end

      if (abandon) begin
        ev_dropped <= 1'b1;
        write_pos  <= record_start;
        state      <= ST_HEADER;
      end

      // Path second header
      if (take_h1) begin
        if (beat_last) begin
          ev_dropped <= 1'b1;
          state      <= ST_DISCARD;
        end else begin
          state <= ST_POINTS;
        end
      end

      // Point beats
      if (take_points) begin
        if (beat_last != last_beat) begin
          ev_dropped <= 1'b1;
          write_pos  <= record_start;
          state      <= ST_DISCARD;
        end else if (last_beat) begin
          ev_record_in <= 1'b1;
          if (path_accept) begin
            write_pos <= write_pos + {8'd0, keep_count};
            state     <= ST_FINISH;
          end else begin
            ev_rejected <= 1'b1;
            write_pos   <= record_start;
            state       <= ST_HEADER;
          end
        end else begin
          write_pos <= write_pos + {8'd0, keep_count};
        end
      end

      // Arc second beat
      if (take_a1) begin
        if (!beat_last) begin
          ev_dropped <= 1'b1;
          state      <= ST_DISCARD;
        end else begin
          ev_record_in <= 1'b1;
          ev_rejected  <= !arc_accept;
          state        <= ST_HEADER;
        end
      end

      // Path complete, parameters and points written
      if ((state == ST_FINISH) && finish_ready) begin
        record_start <= write_pos;
        state        <= ST_HEADER;
      end
    end
  end

  // Per-record counters and flags
  always_ff @(posedge clk) begin
    if (take_header) begin
      points_left <= header_count;
      kept_count  <= 9'd0;
      first_point <= 1'b1;
      record_bad  <= path_header ? !(hw_ok && limit_ok) : !radius_ok;
    end
    if (take_h1) begin
      record_bad <= record_bad | !ext_ok;
    end
    if (take_points) begin
      points_left <= points_left - 9'd2;
      kept_count  <= kept_next;
      first_point <= 1'b0;
      last_point  <= point1_valid ? point1 : point0;
    end
  end

  // ====================================================================
  // Ring write stage
  // ====================================================================

  logic [8:0]  first_pos;
  logic [7:0]  second_upper;
  logic [63:0] first_data;

  // Bank and word address of the position after the first one
  assign first_pos    = write_pos[8:0];
  assign second_upper = first_pos[8:1] + {7'd0, first_pos[0]};
  assign first_data = keep0 ? point0 : point1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (load_write) begin
      write_valid <= 1'b1;
    end else if (write_fire) begin
      write_valid <= 1'b0;
    end
  end

  // Consecutive positions alternate between even and odd macros, so the
  // two kept points of a beat never share a macro.
  always_ff @(posedge clk) begin
    if (load_write) begin
      if (first_pos[0]) begin
        odd_valid  <= 1'b1;
        odd_bank   <= first_pos[8];
        odd_addr   <= first_pos[7:1];
        odd_data   <= first_data;
        even_valid <= (keep_count == 2'd2);
        even_bank  <= second_upper[7];
        even_addr  <= second_upper[6:0];
        even_data  <= point1;
      end else begin
        even_valid <= 1'b1;
        even_bank  <= first_pos[8];
        even_addr  <= first_pos[7:1];
        even_data  <= first_data;
        odd_valid  <= (keep_count == 2'd2);
        odd_bank   <= second_upper[7];
        odd_addr   <= second_upper[6:0];
        odd_data   <= point1;
      end
    end
  end

  // Macro m holds positions with {position[8], position[0]} = m
  assign ring_wr_en[0]   = write_fire & even_valid & ~even_bank;
  assign ring_wr_en[1]   = write_fire & odd_valid & ~odd_bank;
  assign ring_wr_en[2]   = write_fire & even_valid & even_bank;
  assign ring_wr_en[3]   = write_fire & odd_valid & odd_bank;
  assign ring_wr_addr[0] = even_addr;
  assign ring_wr_addr[1] = odd_addr;
  assign ring_wr_addr[2] = even_addr;
  assign ring_wr_addr[3] = odd_addr;
  assign ring_wr_data[0] = even_data;
  assign ring_wr_data[1] = odd_data;
  assign ring_wr_data[2] = even_data;
  assign ring_wr_data[3] = odd_data;

  // ====================================================================
  // Derived path parameters
  // ====================================================================

  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_result;
  logic [31:0] limit_hold;
  logic        start_mul;

  assign start_mul = take_header && path_header && !beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_step <= 4'd0;
    end else if (start_mul) begin
      mul_step <= 4'd1;
    end else if (mul_step == 4'(STEP_HW2X2)) begin
      mul_step <= 4'd0;
    end else if (mul_busy) begin
      mul_step <= mul_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_mul) begin
      mul_a      <= beat_data[63:32];
      mul_b      <= beat_data[63:32];
      limit_hold <= beat_data[95:64];
    end
    if (mul_step == 4'd1) begin
      mul_a <= limit_hold;
      mul_b <= limit_hold;
    end
    if (mul_step == 4'(STEP_HW2)) begin
      mul_a <= mul_result;
      mul_b <= FP_TWO;
    end
  end

  fp_mul u_mul (
    .clk    (clk),
    .a      (mul_a),
    .b      (mul_b),
    .result (mul_result)
  );

  // ====================================================================
  // Record queue
  // ====================================================================

  // The record being received is assembled in the tail entry, which is
  // only counted once the record is committed.
  logic        entry_kind  [4];
  logic        entry_mode  [4];
  logic [9:0]  entry_start [4];
  logic [8:0]  entry_count [4];
  logic [31:0] entry_word0 [4];
  logic [31:0] entry_word1 [4];
  logic [31:0] entry_word2 [4];
  logic [31:0] entry_word3 [4];
  logic [31:0] entry_word4 [4];
  logic [31:0] entry_word5 [4];

  // Half width and arc center x share word 0
  always_ff @(posedge clk) begin
    if (take_header) begin
      entry_kind[queue_tail]  <= path_header ? KIND_PATH : KIND_ARC;
      entry_mode[queue_tail]  <= beat_data[25];
      entry_word0[queue_tail] <= beat_data[63:32];
    end
    if (take_header && !path_header) begin
      entry_word1[queue_tail] <= beat_data[95:64];
      entry_word2[queue_tail] <= beat_data[127:96];
    end
    if (take_h1) begin
      entry_word4[queue_tail] <= beat_data[31:0];
      entry_word5[queue_tail] <= beat_data[63:32];
    end
    if (take_a1) begin
      entry_word3[queue_tail] <= beat_data[31:0];
      entry_word4[queue_tail] <= beat_data[63:32];
      entry_word5[queue_tail] <= beat_data[95:64];
    end
    if (mul_step == 4'(STEP_HW2)) begin
      entry_word1[queue_tail] <= mul_result;
    end
    if (mul_step == 4'(STEP_L2)) begin
      entry_word3[queue_tail] <= mul_result;
    end
    if (mul_step == 4'(STEP_HW2X2)) begin
      entry_word2[queue_tail] <= mul_result;
    end
    if (commit) begin
      entry_start[queue_tail] <= record_start;
      entry_count[queue_tail] <= kept_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
    end else begin
      if (commit) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (rq_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (commit && !rq_pop) begin
        queue_count <= queue_count + 3'd1;
      end
      if (rq_pop && !commit) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  assign rq_valid = (queue_count != 3'd0);
  assign rq_kind  = entry_kind[queue_head];
  assign rq_mode  = entry_mode[queue_head];
  assign rq_start = entry_start[queue_head];
  assign rq_count = entry_count[queue_head];
  assign rq_word0 = entry_word0[queue_head];
  assign rq_word1 = entry_word1[queue_head];
  assign rq_word2 = entry_word2[queue_head];
  assign rq_word3 = entry_word3[queue_head];
  assign rq_word4 = entry_word4[queue_head];
  assign rq_word5 = entry_word5[queue_head];

  assign busy = rq_valid || ((state != ST_HEADER) && (state != ST_DISCARD));

endmodule
