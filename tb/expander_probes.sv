// ----------------------------------------------------------------------
// expander_probes.sv: internal checks bound into a local bench build
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ======================================================================
// Datapath clock gate
// ======================================================================

// The bench marks the windows, and the gated clock is read just after
// each clk edge, where it is high exactly when the gate let the edge pass.
module clock_gate_check (
  input logic clk,
  input logic gated_clk
);

  int checked_edges;

  initial
    checked_edges = 0;

  always @(posedge clk) begin
    #0.02;
    case ($root.expander_tb.gate_expect)
      $root.expander_tb.GATE_STOPPED: begin
        checked_edges++;
        assert (!gated_clk)
          else $error("datapath clock ran while idle with scan_en low");
      end
      $root.expander_tb.GATE_RUNNING: begin
        checked_edges++;
        assert (gated_clk)
          else $error("datapath clock stopped while scan_en was high");
      end
      default: ;
    endcase
  end

  final
    $display("INFO clock gate: %0d clk edges checked", checked_edges);

endmodule

bind expander clock_gate_check u_clock_gate_check (
  .clk       (clk),
  .gated_clk (datapath_clk)
);

// ======================================================================
// Parameter-file order
// ======================================================================

// Every read of an entry must find the write of its own record. Records
// are counted at each read point by the change of tag, since consecutive
// records never share a tag, and writes are counted per entry. A read
// that finds fewer writes than records came ahead of its record's write,
// and one that finds more came after the next record's write.
module parameter_order_check #(
  parameter string UNIT     = "",
  parameter int    TAGS     = 4,
  parameter int    TAG_BITS = 2,
  parameter int    READS    = 1
) (
  input logic                         clk,
  input logic                         rst,
  input logic                         write,
  input logic [TAG_BITS-1:0]          write_tag,
  input logic [READS-1:0]             read_valid,
  input logic [READS*TAG_BITS-1:0]    read_tags
);

  int writes  [TAGS];
  int records [READS][TAGS];
  int last    [READS];
  int checked;

  initial begin
    foreach (writes[t])
      writes[t] = 0;
    foreach (records[r, t])
      records[r][t] = 0;
    foreach (last[r])
      last[r] = -1;
    checked = 0;
  end

  always @(posedge clk) begin
    if (rst) begin
      foreach (writes[t])
        writes[t] = 0;
      foreach (records[r, t])
        records[r][t] = 0;
      foreach (last[r])
        last[r] = -1;
    end else begin
      for (int r = 0; r < READS; r++) begin
        if (read_valid[r]) begin
          int tag;
          tag = int'(read_tags[r*TAG_BITS +: TAG_BITS]);
          if (tag != last[r])
            records[r][tag]++;
          last[r] = tag;
          checked++;
          assert (writes[tag] == records[r][tag])
            else $error("%s: read %0d of entry %0d at its record %0d finds %0d writes", UNIT, r, tag,
                        records[r][tag], writes[tag]);
        end
      end
      if (write)
        writes[int'(write_tag)]++;
    end
  end

  final
    $display("INFO parameter order, %s: %0d reads checked", UNIT, checked);

endmodule

// Segment unit: hw, then es or ee one cycle later, four entries
bind segment_unit parameter_order_check #(
  .UNIT     ("segment unit"),
  .TAGS     (4),
  .TAG_BITS (2),
  .READS    (2)
) u_parameter_order_check (
  .clk        (clk),
  .rst        (rst),
  .write      (file_we),
  .write_tag  (file_tag),
  .read_valid ({valid_at[SCALE_START], valid_at[SCALE_START-1]}),
  .read_tags  ({extension_tag[1:0], lookup_tag[1:0]})
);

// Join unit: hw2 for den, l2, hw2 for the inner length, then the mode
// for the square join, eight entries
bind join_unit parameter_order_check #(
  .UNIT     ("join unit"),
  .TAGS     (8),
  .TAG_BITS (3),
  .READS    (4)
) u_parameter_order_check (
  .clk        (clk),
  .rst        (rst),
  .write      (prm_we_q),
  .write_tag  (prm_tag_q),
  .read_valid ({valid_at[LIMIT_DONE-1], valid_at[LIMIT_START], valid_at[LIMIT_START-1], valid_at[DOT_DONE-1]}),
  .read_tags  ({squared_tag, inner_tag, limit_tag, den_tag})
);

// Arc unit: radius, centre, and the point count at the header
bind arc_unit parameter_order_check #(
  .UNIT     ("arc unit"),
  .TAGS     (ENTRIES),
  .TAG_BITS (TAG_BITS),
  .READS    (3)
) u_parameter_order_check (
  .clk        (clk),
  .rst        (rst),
  .write      (take_accept),
  .write_tag  (next_tag_q),
  .read_valid ({line_valid_q[LANE_LATENCY-2] && line_header_q[LANE_LATENCY-2],
                line_valid_q[LANE_GRID_AT-2], line_valid_q[LANE_MUL_AT-2]}),
  .read_tags  ({line_tag_q[LANE_LATENCY-2], line_tag_q[LANE_GRID_AT-2], line_tag_q[LANE_MUL_AT-2]})
);

// ======================================================================
// Record order counts
// ======================================================================

// The issuer counts the paths and arcs in the record order as they enter
// and leave. After every edge both counts must equal the kinds of the
// entries held from the read index on.
module order_count_check #(
  parameter int DEPTH      = 2,
  parameter int INDEX_BITS = 1,
  parameter int COUNT_BITS = 2,
  parameter int PATH_BITS  = 1,
  parameter int ARC_BITS   = 1
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  kind [DEPTH],
  input logic [INDEX_BITS-1:0] read_index,
  input logic [COUNT_BITS-1:0] count,
  input logic [PATH_BITS-1:0]  paths,
  input logic [ARC_BITS-1:0]   arcs
);

  int checked;
  int most_paths;

  initial begin
    checked    = 0;
    most_paths = 0;
  end

  always @(posedge clk) begin
    int path_entries;
    int arc_entries;
    if (!rst) begin
      path_entries = 0;
      arc_entries  = 0;
      for (int i = 0; i < int'(count); i++) begin
        if (kind[(int'(read_index) + i) % DEPTH])
          arc_entries++;
        else
          path_entries++;
      end
      checked++;
      most_paths = (path_entries > most_paths) ? path_entries : most_paths;
      assert (int'(paths) == path_entries)
        else $error("record order: path count %0d, %0d path entries held", paths, path_entries);
      assert (int'(arcs) == arc_entries)
        else $error("record order: arc count %0d, %0d arc entries held", arcs, arc_entries);
    end
  end

  final
    $display("INFO record order: %0d edges checked, at most %0d paths held", checked, most_paths);

endmodule

bind vertex_issue order_count_check #(
  .DEPTH      (ORDER_DEPTH),
  .INDEX_BITS (ORDER_BITS),
  .COUNT_BITS (ORDER_BITS + 1),
  .PATH_BITS  (PATH_BITS),
  .ARC_BITS   (ARC_BITS)
) u_order_count_check (
  .clk        (clk),
  .rst        (rst),
  .kind       (order_kind),
  .read_index (order_read),
  .count      (order_count),
  .paths      (order_paths),
  .arcs       (order_arcs)
);

// ======================================================================
// Stream event counters
// ======================================================================

// Both events are followed from the ports. The event of cycle c enters
// the first stage at the edge that ends c and the counter at the edge that
// ends c + 2. A clearing write performed in cycle k zeroes the counter at
// the edge that ends k, and the event that arrives there, that of cycle
// k - 2, is lost. A core reset empties every stage and ends an open record.
module event_counter_check (
  input logic        clk,
  input logic        rst,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic        s_axis_tuser,
  input logic        s_axis_tlast,
  input logic        access_pending,
  input logic        access_we,
  input logic [7:0]  access_addr,
  input logic [31:0] output_stalls,
  input logic [31:0] input_waits
);

  localparam logic [7:0] ADDR_OUTPUT_STALLS = 8'h16;
  localparam logic [7:0] ADDR_INPUT_WAITS   = 8'h17;

  bit          started;
  bit          record_open;
  logic [1:0]  first_stage;
  logic [1:0]  second_stage;
  logic [31:0] expected_stalls;
  logic [31:0] expected_waits;
  int          checked_edges;
  int          checked_clears [2];
  int          counted [2];

  initial begin
    started        = 1'b0;
    record_open    = 1'b0;
    first_stage    = 2'b00;
    second_stage   = 2'b00;
    checked_edges  = 0;
    checked_clears = '{0, 0};
    counted        = '{0, 0};
  end

  always @(posedge clk) begin
    logic clear_stalls;
    logic clear_waits;

    // Values left by the previous edge
    if (started) begin
      checked_edges++;
      assert (output_stalls == expected_stalls)
        else $error("OUTPUT_STALLS holds %0d, expected %0d", output_stalls, expected_stalls);
      assert (input_waits == expected_waits)
        else $error("INPUT_WAITS holds %0d, expected %0d", input_waits, expected_waits);
    end

    // This edge
    if (rst) begin
      started         = 1'b1;
      record_open     = 1'b0;
      first_stage     = 2'b00;
      second_stage    = 2'b00;
      expected_stalls = 32'd0;
      expected_waits  = 32'd0;
    end else if (started) begin
      clear_stalls = access_pending && access_we && access_addr == ADDR_OUTPUT_STALLS;
      clear_waits  = access_pending && access_we && access_addr == ADDR_INPUT_WAITS;
      if (clear_stalls)
        checked_clears[0]++;
      if (clear_waits)
        checked_clears[1]++;
      counted[0] += int'(second_stage[0] && !clear_stalls);
      counted[1] += int'(second_stage[1] && !clear_waits);
      expected_stalls = clear_stalls ? 32'd0 : expected_stalls + {31'd0, second_stage[0]};
      expected_waits  = clear_waits ? 32'd0 : expected_waits + {31'd0, second_stage[1]};
      second_stage = first_stage;
      first_stage  = {record_open && s_axis_tready && !s_axis_tvalid, m_axis_tvalid && !m_axis_tready};
      if (s_axis_tvalid && s_axis_tready) begin
        if (s_axis_tuser)
          record_open = !s_axis_tlast;
        else if (s_axis_tlast)
          record_open = 1'b0;
      end
    end
  end

  final
    $display("INFO event counters: %0d clk edges checked, %0d stalls and %0d waits counted, %0d and %0d clears",
             checked_edges, counted[0], counted[1], checked_clears[0], checked_clears[1]);

endmodule

bind expander event_counter_check u_event_counter_check (
  .clk            (clk),
  .rst            (rst),
  .m_axis_tvalid  (m_axis_tvalid),
  .m_axis_tready  (m_axis_tready),
  .s_axis_tvalid  (s_axis_tvalid),
  .s_axis_tready  (s_axis_tready),
  .s_axis_tuser   (s_axis_tuser),
  .s_axis_tlast   (s_axis_tlast),
  .access_pending (u_reg_block.access_pending),
  .access_we      (u_reg_block.access_we),
  .access_addr    (u_reg_block.access_addr),
  .output_stalls  (u_reg_block.output_stalls),
  .input_waits    (u_reg_block.input_waits)
);
