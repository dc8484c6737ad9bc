// ----------------------------------------------------------------------
// record_reader.sv: input framing, checks, point ring writes, record queue
// ----------------------------------------------------------------------

module record_reader
  import expander_pkg::QUEUE_DEPTH;
  import expander_pkg::ARC_QUEUE_DEPTH;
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
  input  logic [3:0]      ring_rd_en,
  input  logic [9:0]      ring_release,
  output logic [3:0]      ring_wr_en,
  output logic [3:0][6:0] ring_wr_addr,
  output logic [3:0][63:0] ring_wr_data,

  // Record queue head
  output logic            rq_valid,
  output logic            rq_kind,
  output logic            rq_mode,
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
  output logic            ev_input_wait,
  output logic            busy
);

  localparam logic [15:0] TYPE_PATH = 16'hC501;
  localparam logic [15:0] TYPE_ARC  = 16'hC502;

  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
  localparam int STORE_BITS  = $clog2(STORE_DEPTH);
  localparam int ARC_BITS    = $clog2(ARC_QUEUE_DEPTH);

  localparam logic KIND_PATH = 1'b0;
  localparam logic KIND_ARC  = 1'b1;

  typedef enum logic [2:0] {
    ST_HEADER,
    ST_DISCARD,
    ST_PATH_H1,
    ST_POINTS,
    ST_ARC_A1
  } state_t;

  // ====================================================================
  // Input registers and skid buffer
  // ====================================================================

  logic         in_ready;
  logic         ready_seen;
  logic         in_tvalid;
  logic [129:0] in_beat;
  logic         in_push;
  logic         head_free;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_read;
  logic         skid_write;
  logic [129:0] skid_beat [2];
  logic         beat_valid;
  logic         beat_valid_next;
  logic [129:0] beat;
  logic         beat_take;

  assign s_axis_tready = in_ready;

  // Port capture, no enable and no reset
  always_ff @(posedge clk) begin
    in_tvalid <= s_axis_tvalid;
    in_beat   <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  end

  // A beat counts only if the sender saw tready high. Ready falls one edge
  // into a reset, so a beat taken in the first reset cycle is dropped here
  // by clearing ready_seen with the same reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= in_ready;
    end
  end

  assign in_push   = in_tvalid & ready_seen;
  assign head_free = !beat_valid || beat_take;

  // Input waits: a record partly received, ready high and no beat
  // offered, each seen one cycle late through the input registers
  logic record_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_open <= 1'b0;
    end else if (in_push) begin
      record_open <= !in_beat[128] && (in_beat[129] || record_open);
    end
  end

  assign ev_input_wait = record_open && ready_seen && !in_tvalid;

  // Occupancy after this edge
  always_comb begin
    beat_valid_next = beat_valid;
    skid_count_next = skid_count;
    if (head_free) begin
      if (skid_count != 2'd0) begin
        beat_valid_next = 1'b1;
        skid_count_next = skid_count - 2'd1 + {1'b0, in_push};
      end else begin
        beat_valid_next = in_push;
      end
    end else if (in_push) begin
      skid_count_next = skid_count + 2'd1;
    end
  end

  // A beat taken on the ready set here reaches the buffer two edges later,
  // so ready is set only if the head, the skid, the beat that the current
  // ready may bring and one more fit in three places. The port's tvalid is
  // left out of the sum to keep it off the ready register.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready   <= 1'b0;
      beat_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      in_ready   <= ({2'b0, beat_valid_next} + {1'b0, skid_count_next} + {2'b0, in_ready}) <= 3'd2;
      beat_valid <= beat_valid_next;
      skid_count <= skid_count_next;
      if (head_free && (skid_count != 2'd0)) begin
        skid_read <= ~skid_read;
      end
      if (in_push && !(head_free && (skid_count == 2'd0))) begin
        skid_write <= ~skid_write;
      end
    end
  end

  // Skid entries are written on every push, also when the beat goes
  // straight to the head, to keep the take decision off their enables.
  always_ff @(posedge clk) begin
    if (in_push) begin
      skid_beat[skid_write] <= in_beat;
    end
    if (head_free) begin
      beat <= (skid_count != 2'd0) ? skid_beat[skid_read] : in_beat;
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

  // A write waits only for an issue read of one of its macros
  logic [3:0] write_macro;

  assign write_macro = {odd_valid & odd_bank, even_valid & even_bank, odd_valid & ~odd_bank, even_valid & ~even_bank};
  assign write_fire  = write_valid & ((ring_rd_en & write_macro) == 4'd0);
  assign write_free  = ~write_valid | write_fire;

  // Two positions must be free, counted from the oldest one the issuer
  // still needs.
  logic [9:0] ring_used;
  logic       ring_space;

  assign ring_used  = write_pos - ring_release;
  assign ring_space = (ring_used <= 10'd510);

  // ====================================================================
  // Beat handling
  // ====================================================================

  logic queue_full;
  logic arc_queue_full;
  logic header_free;
  logic take_header;
  logic take_h1;
  logic take_points;
  logic take_a1;
  logic abandon;
  logic commit;
  logic arc_commit;
  logic load_write;
  logic path_accept;
  logic arc_accept;

  assign header_free = !queue_full && !(arc_header && arc_queue_full);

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
      // ST_PATH_H1, ST_POINTS and ST_ARC_A1
      default: begin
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
    endcase
  end

  assign load_write   = take_points && (beat_last == last_beat) && (keep_count != 2'd0);
  assign path_accept  = !record_bad && (kept_next >= 9'd2);
  assign arc_accept   = !record_bad && arc_tail_ok;
  // A path is committed with its last point beat, while its last points
  // still wait in the write stage. The write goes in the next cycle
  // unless that cycle holds a ring read, in which no slot can start, so
  // the record's first read always follows the write.
  assign arc_commit = take_a1 && beat_last && arc_accept;
  assign commit     = (take_points && last_beat && beat_last && path_accept) || arc_commit;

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
            write_pos    <= write_pos + {8'd0, keep_count};
            record_start <= write_pos + {8'd0, keep_count};
            state        <= ST_HEADER;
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
  assign ring_wr_en      = write_macro & {4{write_fire}};
  assign ring_wr_addr[0] = even_addr;
  assign ring_wr_addr[1] = odd_addr;
  assign ring_wr_addr[2] = even_addr;
  assign ring_wr_addr[3] = odd_addr;
  assign ring_wr_data[0] = even_data;
  assign ring_wr_data[1] = odd_data;
  assign ring_wr_data[2] = even_data;
  assign ring_wr_data[3] = odd_data;

  // ====================================================================
  // Record queue
  // ====================================================================

  // The head record sits in a register, and the store behind it holds
  // the others. The record being received is assembled in the store's
  // tail entry, which is only counted once the record is committed.
  logic                  head_valid;
  logic                  head_kind;
  logic                  head_mode;
  logic [8:0]            head_count;
  logic [31:0]           head_word0;
  logic [31:0]           head_word1;
  logic [31:0]           head_word4;
  logic [31:0]           head_word5;
  logic [STORE_BITS:0]   store_count;
  logic [STORE_BITS-1:0] store_head;
  logic [STORE_BITS-1:0] store_tail;

  logic        entry_kind  [STORE_DEPTH];
  logic        entry_mode  [STORE_DEPTH];
  logic [8:0]  entry_count [STORE_DEPTH];
  logic [31:0] entry_word0 [STORE_DEPTH];
  logic [31:0] entry_word1 [STORE_DEPTH];
  logic [31:0] entry_word4 [STORE_DEPTH];
  logic [31:0] entry_word5 [STORE_DEPTH];

  // Half width and miter limit share words 0 and 1 with the arc center,
  // and the extensions words 4 and 5 with the sweep and the error bound
  always_ff @(posedge clk) begin
    if (take_header) begin
      entry_kind[store_tail]  <= path_header ? KIND_PATH : KIND_ARC;
      entry_mode[store_tail]  <= beat_data[25];
      entry_word0[store_tail] <= beat_data[63:32];
      entry_word1[store_tail] <= beat_data[95:64];
    end
    if (take_h1) begin
      entry_word4[store_tail] <= beat_data[31:0];
      entry_word5[store_tail] <= beat_data[63:32];
    end
    if (take_a1) begin
      entry_word4[store_tail] <= beat_data[63:32];
      entry_word5[store_tail] <= beat_data[95:64];
    end
    if (commit) begin
      entry_count[store_tail] <= kept_next;
    end
  end

  // Head refill. A record committed while the store is empty goes
  // straight to a free head register, taking the fields written at the
  // same edge from the beat, so that it is at the head one cycle after
  // its commit.
  logic head_open;
  logic refill;
  logic bypass;
  logic store_push;

  assign head_open  = !head_valid || rq_pop;
  assign refill     = head_open && (store_count != '0);
  assign bypass     = head_open && (store_count == '0) && commit;
  assign store_push = commit && !bypass;

  always_ff @(posedge clk) begin
    if (refill || bypass) begin
      head_kind  <= entry_kind[store_head];
      head_mode  <= entry_mode[store_head];
      head_count <= bypass ? kept_next : entry_count[store_head];
      head_word0 <= entry_word0[store_head];
      head_word1 <= entry_word1[store_head];
      head_word4 <= (bypass && take_a1) ? beat_data[63:32] : entry_word4[store_head];
      head_word5 <= (bypass && take_a1) ? beat_data[95:64] : entry_word5[store_head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      store_count <= '0;
      store_head  <= '0;
      store_tail  <= '0;
      queue_full  <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid <= refill || bypass;
      end
      if (commit) begin
        store_tail <= (store_tail == STORE_BITS'(STORE_DEPTH - 1)) ? '0 : store_tail + STORE_BITS'(1);
      end
      if (refill || bypass) begin
        store_head <= (store_head == STORE_BITS'(STORE_DEPTH - 1)) ? '0 : store_head + STORE_BITS'(1);
      end
      if (store_push && !refill) begin
        store_count <= store_count + (STORE_BITS + 1)'(1);
      end
      if (refill && !store_push) begin
        store_count <= store_count - (STORE_BITS + 1)'(1);
      end
      queue_full <= (store_count + (STORE_BITS + 1)'(store_push) - (STORE_BITS + 1)'(refill))
                    == (STORE_BITS + 1)'(STORE_DEPTH);
    end
  end

  // Arc queue: radius and start angle, which paths do not carry. An arc
  // header is taken only while an entry is free.
  logic [31:0]         arc_word2 [ARC_QUEUE_DEPTH];
  logic [31:0]         arc_word3 [ARC_QUEUE_DEPTH];
  logic [ARC_BITS:0]   arc_count;
  logic [ARC_BITS-1:0] arc_head;
  logic [ARC_BITS-1:0] arc_tail;
  logic                arc_pop;

  assign arc_pop = rq_pop && (head_kind == KIND_ARC);

  always_ff @(posedge clk) begin
    if (take_header && arc_header) begin
      arc_word2[arc_tail] <= beat_data[127:96];
    end
    if (take_a1) begin
      arc_word3[arc_tail] <= beat_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arc_count      <= '0;
      arc_head       <= '0;
      arc_tail       <= '0;
      arc_queue_full <= 1'b0;
    end else begin
      if (arc_commit) begin
        arc_tail <= (arc_tail == ARC_BITS'(ARC_QUEUE_DEPTH - 1)) ? '0 : arc_tail + ARC_BITS'(1);
      end
      if (arc_pop) begin
        arc_head <= (arc_head == ARC_BITS'(ARC_QUEUE_DEPTH - 1)) ? '0 : arc_head + ARC_BITS'(1);
      end
      if (arc_commit && !arc_pop) begin
        arc_count <= arc_count + (ARC_BITS + 1)'(1);
      end
      if (arc_pop && !arc_commit) begin
        arc_count <= arc_count - (ARC_BITS + 1)'(1);
      end
      arc_queue_full <= (arc_count + (ARC_BITS + 1)'(arc_commit) - (ARC_BITS + 1)'(arc_pop))
                        == (ARC_BITS + 1)'(ARC_QUEUE_DEPTH);
    end
  end

  assign rq_valid = head_valid;
  assign rq_kind  = head_kind;
  assign rq_mode  = head_mode;
  assign rq_count = head_count;
  assign rq_word0 = head_word0;
  assign rq_word1 = head_word1;
  assign rq_word2 = arc_word2[arc_head];
  assign rq_word3 = arc_word3[arc_head];
  assign rq_word4 = head_word4;
  assign rq_word5 = head_word5;

  assign busy = rq_valid || ((state != ST_HEADER) && (state != ST_DISCARD));

endmodule
