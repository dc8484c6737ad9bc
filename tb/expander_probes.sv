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

// Segment unit: hw, then es or ee one cycle later
bind segment_unit parameter_order_check #(
  .UNIT  ("segment unit"),
  .READS (2)
) u_parameter_order_check (
  .clk        (clk),
  .rst        (rst),
  .write      (prm_we_q),
  .write_tag  (prm_tag_q),
  .read_valid ({valid_at[SCALE_START], valid_at[SCALE_START-1]}),
  .read_tags  ({extension_tag, lookup_tag})
);

// Join unit: hw2 for den and for the quotient, l2, hw2x2, then hw2x2 and
// the mode for the square join
bind join_unit parameter_order_check #(
  .UNIT  ("join unit"),
  .READS (5)
) u_parameter_order_check (
  .clk        (clk),
  .rst        (rst),
  .write      (prm_we_q),
  .write_tag  (prm_tag_q),
  .read_valid ({valid_at[LIMIT_DONE-1], valid_at[LIMIT_START], valid_at[LIMIT_START-1],
                valid_at[DEN_DONE-1], valid_at[DOT_DONE-1]}),
  .read_tags  ({squared_tag, inner_tag, limit_tag, divide_tag, den_tag})
);

// Arc unit: radius, centre, and the point count at the header
bind arc_unit parameter_order_check #(
  .UNIT     ("arc unit"),
  .TAGS     (2),
  .TAG_BITS (1),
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
